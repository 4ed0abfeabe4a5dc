// Capture testbench tests

localparam longint US = 1000000;
localparam longint READBACK_CHUNK = 1 << 18;
localparam longint ALIGN_WINDOW = 100000;

longint run_first_sample = -1;

// Faults planted in the RTL through forces, so that each trace test can be seen to fail
string rtl_fault = "none";
int    fault_fifo_depth = 530;

// Expected word w of the running capture
function automatic logic [31:0] expected_word(input longint w);
    logic [31:0] value;

    value = capture_word(VARIANT, run_kind, run_branch, run_first_sample, w);
    if (break_name == "data" && w == 5) value = value ^ 32'h0000_0001;
    return value;
endfunction

// Find the first sample of the running capture from its first three words
task automatic align_capture(input logic [31:0] word0, input logic [31:0] word1, input logic [31:0] word2);
    int     hits;
    longint first;
    longint n;

    hits = 0;
    first = -1;
    for (longint m = run_trigger_slot; m < slot && m < run_trigger_slot + ALIGN_WINDOW && hits < 2; m++) begin
        for (int half = 0; half < ((VARIANT == 0) ? 1 : 2); half++) begin
            n = (VARIANT == 0) ? m : 2 * m + half;
            if (capture_sample(VARIANT, run_kind, run_branch, n) == word0[31:8] &&
                    capture_word(VARIANT, run_kind, run_branch, n, 0) == word0 &&
                    capture_word(VARIANT, run_kind, run_branch, n, 1) == word1 &&
                    capture_word(VARIANT, run_kind, run_branch, n, 2) == word2) begin
                hits++;
                if (first < 0) first = n;
            end
        end
    end
    checks++;
    if (hits != 1) begin
        fail($sformatf("first words %h %h %h match %0d sample positions after slot %0d", word0, word1, word2,
                       hits, run_trigger_slot));
        run_first_sample = -1;
    end else begin
        run_first_sample = first;
        $display("tb_capture: capture starts at sample %0d, %0d slots after the trigger", first,
                 source_slot(VARIANT, first) - run_trigger_slot);
        if (VARIANT == 1 && first % 2 != 0) fail("capture in B starts on an odd sample");
    end
endtask

// Wait until word w is committed, then give the readback engine time to fetch it
task automatic wait_committed(input longint w, input longint limit_us);
    status_t status;
    longint  start;

    start = $time;
    read_status(status);
    if ((status.pages > w / PAGE_WORDS) === 1'b1) return;
    while ((status.pages > w / PAGE_WORDS) !== 1'b1 && ($time - start) < limit_us * US) begin
        wait_ctrl(8);
        read_status(status);
    end
    if ((status.pages > w / PAGE_WORDS) !== 1'b1)
        fail($sformatf("word %0d not committed after %0d us (%0d pages)", w, limit_us, status.pages));
    wait_ctrl(64);
endtask

// Read words first to first + count - 1 through CAP_DATA and check each one
task automatic readback_body(input longint first, input longint count, input logic follow_capture,
                             input logic started);
    logic [31:0] word;
    logic [31:0] wanted;
    logic [31:0] head [3];
    int          shown;

    shown = 0;
    for (longint w = first; w < first + count; w++) begin
        // Start the readback in pieces that CAP_BURSTS can hold
        if (!started && (w - first) % READBACK_CHUNK == 0) begin
            start_readback(w, (first + count - w < READBACK_CHUNK) ? first + count - w : READBACK_CHUNK);
            wait_ctrl(64);
        end
        if (follow_capture && w % PAGE_WORDS == 0) wait_committed(w, 200);
        if (follow_capture) read_word_waiting(word);
        else read_word(word);
        words_checked++;
        if (first == 0 && w < 3) begin
            head[w] = word;
            if (w == 2) begin
                align_capture(head[0], head[1], head[2]);
                if (run_first_sample < 0) return;
            end
            continue;
        end
        if (run_first_sample < 0) begin
            fail("readback before the capture start is known");
            return;
        end
        wanted = expected_word(w);
        if (word !== wanted) begin
            fail($sformatf("word %0d reads %h, expected %h", w, word, wanted));
            shown++;
            if (shown >= 8) return;
        end
        if (w % (1 << 20) == 0 && w > 0) $display("tb_capture: %0d words read back", w);
    end
    $display("tb_capture: words %0d to %0d read back", first, first + count - 1);
endtask

// Run every readback from one process, because Verilator copies a task into each caller
longint readback_first;
longint readback_count;
logic   readback_follow;
logic   readback_started;
logic   readback_request = 1'b0;

initial forever begin
    wait (readback_request);
    readback_body(readback_first, readback_count, readback_follow, readback_started);
    readback_request = 1'b0;
end

task automatic read_back(input longint first, input longint count, input logic follow_capture,
                         input logic started);
    if (count <= 0) begin
        fail($sformatf("readback of %0d words", count));
        return;
    end
    readback_first = first;
    readback_count = count;
    readback_follow = follow_capture;
    readback_started = started;
    readback_request = 1'b1;
    wait (!readback_request);
endtask

task automatic check_readback(input longint first, input longint count, input logic follow_capture);
    read_back(first, count, follow_capture, 1'b0);
endtask

// Read the words of a readback that is already running
task automatic finish_readback(input longint first, input longint count);
    read_back(first, count, 1'b0, 1'b1);
endtask

// Expect the capture to end with this outcome and page count
task automatic expect_end(input int outcome, input int pages, input longint limit_us);
    status_t status;

    wait_capture_end(limit_us, status);
    show_status(status);
    if (break_name == "status" && outcome == OUTCOME_DONE) outcome = OUTCOME_OVERFLOW;
    expect_equal("capture outcome", status.outcome, outcome);
    if (pages >= 0) expect_equal("committed pages", status.pages, pages);
endtask

// Assert one domain reset long enough for every synchronizer, then release it
task automatic pulse_reset(input string domain, input longint length_ps);
    $display("tb_capture: %s reset for %0d ns", domain, length_ps / 1000);
    if (domain == "dp") dp_reset_request = 1'b1;
    else if (domain == "sdram") sdram_reset_request = 1'b1;
    else ctrl_reset_request = 1'b1;
    #(length_ps);
    if (domain == "dp") dp_reset_request = 1'b0;
    else if (domain == "sdram") sdram_reset_request = 1'b0;
    else ctrl_reset_request = 1'b0;
endtask

// Trigger until the sequencer takes it, for a capture that may still be ending
task automatic retrigger(input int kind, input int branch, input int pages);
    logic [1:0] answer;
    status_t    status;

    for (int attempt = 0; attempt < 20; attempt++) begin
        trigger_capture(kind, branch, pages, answer);
        wait_ctrl(200);
        read_status(status);
        if (answer === ACCEPT && (status.busy === 1'b1 || (status.outcome !== 3'(OUTCOME_NONE)))) return;
        $display("tb_capture: trigger not taken (answer %0d), again", answer);
        wait_ctrl(400);
    end
    fail("no trigger taken in 20 attempts");
endtask

// Time to fill one page at the stream rate
function automatic longint page_time_ps();
    return (VARIANT == 0) ? 512 * 4 * DP_PERIOD * 2 / 3 : 512 * 2 * DP_PERIOD * 2 / 3;
endfunction

task automatic run_power_up();
    status_t status;

    #(300 * US);
    read_status(status);
    show_status(status);
    expect_equal("initializations after power-up", part.initializations, 1);
    expect_true("refreshes after power-up", part.refreshes > 20);
    expect_true("idle status after power-up", status.busy === 1'b0 && status.outcome === 3'(OUTCOME_NONE));
endtask

task automatic run_register_answers();
    logic [15:0] value;

    write_expect(CAP_LENGTH, 16'd0, RANGE, "length 0");
    write_expect(CAP_LENGTH, 16'd32769, RANGE, "length 32769");
    write_expect(CAP_LENGTH, 16'd32768, ACCEPT, "length 32768");
    write_expect(CAP_SELECT, 16'd3, RANGE, "fourth stream");
    write_expect(CAP_ADDR_LO, 16'd4, RANGE, "start address off the 8-word grid");
    write_expect(CAP_STATUS, 16'd0, ADDRESS, "CAP_STATUS");
    write_expect(CAP_PAGES, 16'd0, ADDRESS, "CAP_PAGES");
    write_expect(4'hf, 16'd0, ADDRESS, "unmapped offset 0xF");
    reg_read_word(4'hf, value);
    expect_equal("read of unmapped offset 0xF", value, 0);
    reg_read_word(CAP_LENGTH, value);
    expect_equal("CAP_LENGTH after the refused writes", value, 32768);
endtask

task automatic run_capture_pages();
    int kinds [3];
    int pages [3];

    kinds = '{KIND_REFERENCE, KIND_RECEIVED, KIND_CLEANED};
    pages = '{2, 3, 1};
    for (int round = 0; round < 3; round++) begin
        start_capture(kinds[round], round % 2, pages[round]);
        expect_end(OUTCOME_DONE, pages[round], 300);
        check_readback(0, pages[round] * PAGE_WORDS, 1'b0);
    end
endtask

task automatic run_readback_during_capture();
    start_capture(KIND_RECEIVED, 0, 4);
    wait_running(300);
    watch_reads = 1'b1;
    check_readback(0, 4 * PAGE_WORDS, 1'b1);
    expect_end(OUTCOME_DONE, 4, 300);
    expect_true("a READ of a page before its write ended", early_reads == 0);
endtask

task automatic run_trigger_during_capture();
    logic [1:0] answer;
    status_t    status;
    int         kind;
    int         branch;
    int         pages;

    start_capture(KIND_CLEANED, 0, 3);
    wait_pages(1, 300);
    clear_flags();
    kind = run_kind;
    branch = run_branch;
    pages = run_pages;
    trigger_capture(KIND_REFERENCE, 1, 1, answer);
    expect_equal("trigger answer during a capture", answer, BUSY);
    run_kind = kind;
    run_branch = branch;
    run_pages = pages;
    read_status(status);
    expect_true("trigger-refused flag after a trigger during a capture", status.trigger_refused);
    expect_true("capture still running after a refused trigger", status.busy);
    expect_end(OUTCOME_DONE, 3, 300);
    check_readback(0, 3 * PAGE_WORDS, 1'b0);
endtask

task automatic run_trigger_during_readback();
    logic [1:0] answer;
    status_t    status;

    start_capture(KIND_REFERENCE, 0, 2);
    expect_end(OUTCOME_DONE, 2, 300);
    clear_flags();
    start_readback(0, 2 * PAGE_WORDS);
    trigger_capture(KIND_RECEIVED, 1, 1, answer);
    expect_equal("trigger answer during a readback", answer, BUSY);
    run_kind = KIND_REFERENCE;
    run_branch = 0;
    read_status(status);
    expect_true("trigger-refused flag after a trigger during a readback", status.trigger_refused);
    expect_true("no capture after a refused trigger", !status.busy);
    finish_readback(0, 2 * PAGE_WORDS);
    read_status(status);
    expect_equal("outcome after the refused trigger", status.outcome, OUTCOME_DONE);
    expect_equal("pages after the refused trigger", status.pages, 2);
endtask

task automatic run_host_abort();
    status_t status;
    longint  writes_before;

    start_capture(KIND_RECEIVED, 1, 8);
    wait_pages(2, 300);
    write_expect(CAP_CTRL, CTRL_ABORT, ACCEPT, "abort");
    writes_before = cut_page_writes;
    wait_capture_end(300, status);
    show_status(status);
    expect_equal("capture outcome after an abort", status.outcome, OUTCOME_HOST);
    expect_true("pages after an abort between 2 and 7", status.pages >= 2 && status.pages < 8);
    expect_equal("page writes cut short by the abort", cut_page_writes - writes_before, 0);
    expect_equal("full page writes against committed pages", full_page_writes, status.pages);
    check_readback(0, status.pages * PAGE_WORDS, 1'b0);
endtask

task automatic run_underrun();
    logic [31:0] word;
    status_t     status;

    start_capture(KIND_REFERENCE, 1, 2);
    expect_end(OUTCOME_DONE, 2, 300);
    check_readback(0, 8, 1'b0);
    check_readback(2 * PAGE_WORDS - 8, 8, 1'b0);
    read_status(status);
    expect_true("no underrun before the last word", !status.underrun);
    read_word(word);
    expect_equal("read past the last word", word, 0);
    read_status(status);
    expect_true("underrun flag after a read past the last word", status.underrun);
endtask

task automatic run_cap_data_take();
    logic [15:0] shown;
    logic        shown_valid;
    logic [15:0] following;
    logic        following_valid;
    logic [15:0] again;
    logic        again_valid;
    logic [15:0] unused_half;
    logic        unused_valid;
    logic [31:0] word;
    logic [31:0] wanted;
    status_t     status;

    start_capture(KIND_RECEIVED, 0, 1);
    expect_end(OUTCOME_DONE, 1, 300);
    check_readback(0, 8, 1'b0);
    clear_flags();

    // Show every half word twice, as a cut frame and its repeat would, then take it
    start_readback(0, 16);
    wait_ctrl(200);
    for (int half = 0; half < 32; half++) begin
        wanted = expected_word(half / 2);
        peek_data(shown, shown_valid, following, following_valid);
        peek_data(again, again_valid, unused_half, unused_valid);
        expect_true($sformatf("half %0d shown again unchanged", half), again === shown && again_valid === shown_valid);
        expect_true($sformatf("half %0d shown valid", half), shown_valid);
        expect_equal($sformatf("half %0d", half), shown, half % 2 == 0 ? wanted[31:16] : wanted[15:0]);
        take_data(1'b0);
        peek_data(again, again_valid, unused_half, unused_valid);
        expect_equal($sformatf("look-ahead valid after half %0d", half), following_valid, again_valid);
        expect_equal($sformatf("look-ahead after half %0d", half), following, again);
    end
    expect_true("FIFO shown empty after the readback", !again_valid);
    read_status(status);
    expect_true("no underrun after the readback", !status.underrun);
    expect_true("readback ended", !status.readback_busy);

    // A half shown empty stays untaken when words arrive before its take
    peek_data(shown, shown_valid, following, following_valid);
    expect_true("empty FIFO shown as not valid", !shown_valid && !following_valid && shown == 0);
    start_readback(0, 8);
    wait_ctrl(200);
    take_data(1'b1);
    read_status(status);
    expect_true("underrun after a take of a half shown empty", status.underrun);
    read_word(word);
    expect_equal("word 0 after the take of a half shown empty", word, expected_word(0));
endtask

task automatic run_refresh_during_burst();
    refresh_window = 1'b1;
    start_capture(KIND_RECEIVED, 0, 6);
    wait_running(300);
    check_readback(0, 6 * PAGE_WORDS, 1'b1);
    expect_end(OUTCOME_DONE, 6, 300);
    refresh_window = 1'b0;
    $display("tb_capture: %0d refreshes during the capture, worst gap %0d cycles", refreshes_in_window,
             part.refresh_gap_worst);
    expect_true("refreshes during the capture", refreshes_in_window >= 2);
endtask

task automatic run_reset_dp();
    status_t    status;
    logic [1:0] answer;

    start_capture(KIND_CLEANED, 1, 8);
    wait_pages(2, 300);

    // Read the outcome and the kept pages while dp_clk is held in reset
    $display("tb_capture: dp reset held");
    dp_reset_request = 1'b1;
    wait_capture_end(100, status);
    show_status(status);
    expect_equal("outcome after a dp reset", status.outcome, OUTCOME_RESET);
    expect_true("pages kept after a dp reset", status.pages >= 2 && status.pages < 8);
    check_readback(0, status.pages * PAGE_WORDS, 1'b0);
    setup_capture(KIND_REFERENCE, 0, 2);
    dp_reset_request = 1'b0;

    // Trigger in the first cycle after the release
    @(negedge dp_rst);
    fire_trigger(answer);
    expect_equal("trigger answer after a dp reset", answer, ACCEPT);
    expect_end(OUTCOME_DONE, 2, 300);
    check_readback(0, 2 * PAGE_WORDS, 1'b0);
endtask

task automatic run_reset_sdram();
    status_t    status;
    logic [1:0] answer;

    start_capture(KIND_RECEIVED, 1, 8);
    wait_pages(2, 300);
    start_readback(0, 8 * PAGE_WORDS);
    wait_ctrl(100);

    // Read the outcome while sdram_clk is held in reset
    $display("tb_capture: sdram reset held");
    sdram_reset_request = 1'b1;
    wait_ctrl(100);
    read_status(status);
    show_status(status);
    expect_equal("outcome after an sdram reset", status.outcome, OUTCOME_RESET);
    expect_true("readback-aborted flag after an sdram reset", status.readback_aborted);
    expect_true("pages kept after an sdram reset", status.pages >= 2 && status.pages < 8);
    setup_capture(KIND_REFERENCE, 1, 2);
    sdram_reset_request = 1'b0;

    // Trigger in the first cycle after the release
    @(negedge sdram_rst);
    fire_trigger(answer);
    expect_equal("trigger answer after an sdram reset", answer, ACCEPT);
    expect_end(OUTCOME_DONE, 2, 400);
    check_readback(0, 2 * PAGE_WORDS, 1'b0);

    // Reset the memory after a finished capture
    pulse_reset("sdram", 2 * US);
    wait_ctrl(100);
    read_status(status);
    show_status(status);
    expect_true("memory reset recorded after a finished capture", status.memory_reset);
    expect_equal("pages kept after a memory reset", status.pages, 2);
    wait_ctrl(4000);
    check_readback(0, 2 * PAGE_WORDS, 1'b0);
endtask

task automatic run_reset_ctrl();
    status_t status;
    longint  writes_before;

    start_capture(KIND_RECEIVED, 0, 8);
    wait_pages(2, 300);
    start_readback(0, 8 * PAGE_WORDS);
    wait_ctrl(100);
    writes_before = cut_page_writes;
    pulse_reset("ctrl", 2 * US);

    // Read in the first cycle after the release
    @(negedge ctrl_rst);
    read_status(status);
    show_status(status);
    expect_equal("outcome after a ctrl reset", status.outcome, OUTCOME_NONE);
    expect_equal("pages after a ctrl reset", status.pages, 0);
    expect_true("no capture after a ctrl reset", !status.busy);
    wait_ctrl(400);
    expect_equal("page writes cut by a ctrl reset", cut_page_writes - writes_before, 0);
    retrigger(KIND_CLEANED, 0, 2);
    expect_end(OUTCOME_DONE, 2, 300);
    check_readback(0, 2 * PAGE_WORDS, 1'b0);
endtask

// Stop the SDRAM clock until the capture FIFO must have filled
task automatic stall_sdram(input longint length_ps);
    $display("tb_capture: sdram_clk stopped for %0d ns", length_ps / 1000);
    sdram_clock_run = 1'b0;
    #(length_ps);
    sdram_clock_run = 1'b1;
endtask

task automatic run_overflow();
    status_t status;

    start_capture(KIND_REFERENCE, 0, 16);
    wait_pages(1, 300);
    stall_sdram(3 * page_time_ps());
    wait_capture_end(300, status);
    show_status(status);
    expect_equal("outcome after a stalled SDRAM", status.outcome, OUTCOME_OVERFLOW);
    expect_true("pages after an overflow between 1 and 15", status.pages >= 1 && status.pages < 16);
    check_readback(0, status.pages * PAGE_WORDS, 1'b0);
endtask

// Hold the stream at the next slot boundary, changing the request between dp_clk edges
task automatic hold_stream();
    @(negedge dp_clk);
    while (slot_phase) @(negedge dp_clk);
    stream_run = 1'b0;
endtask

// Let one slot of a held stream through, and wait until its words are pushed
task automatic step_slot();
    @(negedge dp_clk);
    stream_run = 1'b1;
    @(negedge dp_clk);
    stream_run = 1'b0;
    repeat (16) @(negedge dp_clk);
endtask

// Wait until the writer has pushed this many words of the capture, or has stopped
task automatic wait_pushes(input longint target);
    while (capture_pushes < target && !dut.writer.stopped) @(posedge dp_clk);
    if (capture_pushes < target) fail($sformatf("writer stopped at word %0d, before word %0d", capture_pushes, target));
endtask

// Counterexample traces of the message and pipeline models
task automatic run_murphi_dp_reset_write_pointer();
    start_capture(KIND_REFERENCE, 0, 4);
    wait_running(300);
    pulse_reset("dp", 1 * US);
    expect_end(OUTCOME_RESET, 0, 200);
endtask

task automatic run_murphi_fifo_depth();
    refresh_window = 1'b1;
    start_capture(KIND_RECEIVED, 1, 12);
    wait_running(300);
    check_readback(0, 12 * PAGE_WORDS, 1'b1);
    expect_end(OUTCOME_DONE, 12, 300);
    expect_true("refreshes during the capture", refreshes_in_window >= 2);
endtask

task automatic run_murphi_long_burst();
    start_capture(KIND_CLEANED, 1, 2);
    expect_end(OUTCOME_DONE, 2, 300);
    expect_equal("page writes of exactly 512 words", full_page_writes, 2);
    expect_equal("page writes of another length", cut_page_writes, 0);
    check_readback(0, 2 * PAGE_WORDS, 1'b0);
endtask

// With the guard the first WRITE still follows its ACTIVATE after exactly tRCD, and
// the two cycles between carry NOP
task automatic run_murphi_no_bypass();
    first_state = 1;
    start_capture(KIND_REFERENCE, 1, 2);
    expect_end(OUTCOME_DONE, 2, 300);
    expect_equal("cycles from the first ACTIVATE to the first WRITE",
                 first_write_gap, (break_name == "sequence") ? T_RCD + 1 : T_RCD);
    for (int offset = 1; offset < T_RCD; offset++)
        expect_equal($sformatf("command at t+%0d after the first ACTIVATE", offset), first_commands[offset],
                     4'b0111);
    check_readback(0, 2 * PAGE_WORDS, 1'b0);
endtask

// Every command that changes the bank table is followed by a NOP, through page writes,
// look-ahead, readback and refresh
task automatic run_murphi_no_guard();
    first_state = 1;
    watch_guard = 1'b1;
    start_capture(KIND_RECEIVED, 0, 4);
    wait_running(300);
    check_readback(0, 4 * PAGE_WORDS, 1'b1);
    expect_end(OUTCOME_DONE, 4, 300);
    watch_guard = 1'b0;
    $display("tb_capture: %0d guard cycles checked", guard_commands);
    expect_equal("cycles from the first ACTIVATE to the first WRITE", first_write_gap, T_RCD);
    expect_true("guard cycles after ACTIVATE, PRECHARGE, AUTO REFRESH and READ", guard_commands > 100);
endtask

// Fill the capture FIFO with the SDRAM clock stopped, so that page 1 is short of its
// last word when page 0 has been written, then hold the stream there
task automatic run_murphi_page_without_spare();
    status_t status;
    longint  pushed;
    longint  writes_before;

    start_capture(KIND_REFERENCE, 0, 3);
    wait_running(300);
    $display("tb_capture: sdram_clk stopped until the FIFO holds a page and %0d words", PAGE_WORDS - 1);
    sdram_clock_run = 1'b0;
    wait_pushes(2 * PAGE_WORDS - 1 - 12);
    hold_stream();
    repeat (16) @(negedge dp_clk);
    while (capture_pushes < 2 * PAGE_WORDS - 1 && !dut.writer.stopped) step_slot();
    pushed = capture_pushes;
    $display("tb_capture: stream held after %0d words", pushed);
    expect_equal("words in the FIFO while the stream is held", pushed, 2 * PAGE_WORDS - 1);
    writes_before = write_commands;
    sdram_clock_run = 1'b1;

    // Page 0 goes out, page 1 must wait for its last word
    #(20 * US);
    read_status(status);
    show_status(status);
    expect_equal("page WRITEs while page 1 lacks its last word", write_commands - writes_before, 1);
    expect_equal("pages committed while the stream is held", status.pages, 1);
    expect_equal("outcome while the stream is held", status.outcome, OUTCOME_RUNNING);
    $display("tb_capture: %0d cycles with a page but not its spare words in the FIFO level", spare_waits);
    expect_true("cycles with a page but not its spare words in the FIFO level", spare_waits > 0);
    stream_run = 1'b1;
    expect_end(OUTCOME_DONE, 3, 300);
    expect_equal("page writes cut short", cut_page_writes, 0);
    check_readback(0, 3 * PAGE_WORDS, 1'b0);
endtask

// Hold the stream while page 3 is short, read page 0 right after a refresh, which opens
// bank 0 at row 0, then stop the SDRAM clock until page 4 is ready at the end of page 3.
// Page 3 then ends with page 4 ready while bank 0 holds row 0 instead of row 1.
task automatic run_murphi_chain_to_wrong_row();
    logic [1:0] answer;
    longint     refreshes_before;
    longint     reads_before;

    watch_pages = 1'b1;
    expected_page = 0;
    start_capture(KIND_CLEANED, 1, 6);
    wait_pages(3, 300);
    hold_stream();
    $display("tb_capture: stream held at word %0d", capture_pushes);
    reg_write_word(CAP_ADDR_LO, 16'd0, answer);
    reg_write_word(CAP_ADDR_HI, 16'd0, answer);
    reg_write_word(CAP_BURSTS, 16'd1, answer);
    refreshes_before = refresh_commands;
    wait (refresh_commands > refreshes_before);
    reads_before = read_commands;
    write_expect(CAP_CTRL, CTRL_READBACK, ACCEPT, "readback start");
    wait (read_commands > reads_before);
    $display("tb_capture: READ of page 0 at cycle %0d, sdram_clk stopped", pin_edge);
    sdram_clock_run = 1'b0;
    stream_run = 1'b1;
    wait_pushes(4 * PAGE_WORDS + 480);
    sdram_clock_run = 1'b1;
    $display("tb_capture: sdram_clk running again at word %0d", capture_pushes);
    read_back(0, 8, 1'b1, 1'b1);
    expect_end(OUTCOME_DONE, 6, 300);
    watch_pages = 1'b0;
    $display("tb_capture: %0d page bursts ended with the next page ready and its bank on another row",
             chain_conflicts);
    expect_true("a page burst ending with the next page ready and its bank on another row", chain_conflicts > 0);
    expect_equal("page writes cut short", cut_page_writes, 0);
    check_readback(0, 6 * PAGE_WORDS, 1'b0);
endtask

// Start a one-burst readback shortly before every other page counts as ready, a few
// words earlier each time, so that some page WRITE waits for the read data. The burst
// is read from page 1, whose bank is never the bank of the page that waits, so that
// the look-ahead can keep that bank open.
task automatic aligned_readbacks(input int pages, input int lead_first, input int lead_step);
    logic [1:0] answer;
    int         lead;

    reg_write_word(CAP_ADDR_LO, 16'(PAGE_WORDS), answer);
    reg_write_word(CAP_ADDR_HI, 16'd0, answer);
    reg_write_word(CAP_BURSTS, 16'd1, answer);
    for (int page = 2; page < pages; page += 2) begin
        lead = lead_first + (page / 2 - 1) * lead_step;
        wait_pushes(page * PAGE_WORDS + PAGE_WORDS + 4 - lead);
        if (dut.writer.stopped) break;
        @(negedge ctrl_clk);
        write_expect(CAP_CTRL, CTRL_READBACK, ACCEPT, "readback start");
        read_back(PAGE_WORDS, 8, 1'b1, 1'b1);
    end
endtask

// Stop the SDRAM clock right after a refresh until the FIFO holds a page and a part of
// the next one, so that the next page counts as ready a few cycles after the first one
// has been written, and the look-ahead has opened its bank. A readback burst of page 1
// taken in that gap then holds the next page's WRITE until the bus is free. The fill
// grows a little in every attempt.
task automatic backlog_readbacks(input int attempts, input int fill_first, input int fill_step);
    logic [1:0] answer;
    longint     refreshes_before;
    int         fill;

    reg_write_word(CAP_ADDR_LO, 16'(PAGE_WORDS), answer);
    reg_write_word(CAP_ADDR_HI, 16'd0, answer);
    reg_write_word(CAP_BURSTS, 16'd1, answer);
    for (int attempt = 0; attempt < attempts; attempt++) begin
        fill = fill_first + attempt * fill_step;
        refreshes_before = refresh_commands;
        wait (refresh_commands > refreshes_before);
        sdram_clock_run = 1'b0;
        while (dut.capture_buffer.wr_used < 11'(fill) && !dut.writer.stopped) @(posedge dp_clk);
        if (dut.writer.stopped) begin
            fail($sformatf("writer stopped before the FIFO held %0d words", fill));
            sdram_clock_run = 1'b1;
            break;
        end
        write_expect(CAP_CTRL, CTRL_READBACK, ACCEPT, "readback start");
        sdram_clock_run = 1'b1;
        read_back(PAGE_WORDS, 8, 1'b1, 1'b1);
    end
endtask

task automatic run_bus_gap_capture(input int kind, input int branch, input int pages);
    start_capture(kind, branch, pages);
    wait_pages(2, 300);
    check_readback(0, 8, 1'b0);
    backlog_readbacks(5, (VARIANT == 0) ? 858 : 698, (VARIANT == 0) ? 1 : 4);
    $display("tb_capture: %0d cycles in which only the read data held a page WRITE back", bus_waits);
    expect_true("a page WRITE held back by read data", bus_waits > 0);
    expect_end(OUTCOME_DONE, pages, 300);
    check_readback(0, 4 * PAGE_WORDS, 1'b0);
    check_readback((pages - 1) * PAGE_WORDS, PAGE_WORDS, 1'b0);
endtask

// A page WRITE that follows a readback burst leaves one idle bus cycle after the last read word
task automatic run_murphi_write_after_read_data();
    run_bus_gap_capture(KIND_REFERENCE, 1, 16);
    $display("tb_capture: smallest gap from read data to WRITE %0d cycles, %0d WRITEs after one idle cycle",
             write_after_read_gap_min, writes_after_idle_cycle);
    expect_equal("smallest gap from the last read word to a WRITE", write_after_read_gap_min, 2);
    expect_true("WRITEs right after the idle bus cycle", writes_after_idle_cycle > 0);
endtask

// The stream runs on past the capture's last word, which supplies the last page's spare
// words, and the controller drops what comes after the end
task automatic run_murphi_last_page_spare();
    status_t status;

    start_capture(KIND_RECEIVED, 1, 3);
    expect_end(OUTCOME_DONE, 3, 300);
    expect_equal("page WRITEs of a 3-page capture", write_commands, 3);
    expect_equal("full page writes", full_page_writes, 3);
    $display("tb_capture: writer pushed %0d words for %0d", capture_pushes, 3 * PAGE_WORDS);
    expect_true("words pushed past the capture's end", capture_pushes >= 3 * PAGE_WORDS + 4);
    wait_ctrl(100);
    expect_equal("capture FIFO level after the end", dut.fifo_level, 0);
    check_readback(0, 3 * PAGE_WORDS, 1'b0);
endtask

// A ready page waits for a readback burst, a refresh and the page change, and the FIFO
// stays within the depth derived in the specification
localparam int FIFO_NEEDED = 545;

task automatic run_murphi_fifo_depth_registered();
    watch_level = 1'b1;
    refresh_window = 1'b1;
    start_capture(KIND_RECEIVED, 0, 16);
    wait_pages(2, 300);
    check_readback(0, 8, 1'b0);
    aligned_readbacks(16, (VARIANT == 0) ? 4 : 9, 1);
    expect_end(OUTCOME_DONE, 16, 300);
    watch_level = 1'b0;
    refresh_window = 1'b0;
    $display("tb_capture: capture FIFO peak %0d words against %0d needed, %0d refreshes", level_peak,
             FIFO_NEEDED, refreshes_in_window);
    expect_true("capture FIFO peak within the derived depth", level_peak <= FIFO_NEEDED);
    expect_true("capture FIFO peak above a page and its spare words", level_peak > PAGE_WORDS + 4);
    check_readback(15 * PAGE_WORDS, PAGE_WORDS, 1'b0);
endtask

task automatic run_murphi_overflow_hole();
    status_t status;

    start_capture(KIND_RECEIVED, 0, 8);
    wait_pages(1, 300);
    pulse_reset("ctrl", 2 * US);
    @(negedge ctrl_rst);
    retrigger(KIND_REFERENCE, 1, 8);
    wait_pages(1, 300);
    stall_sdram(3 * page_time_ps());
    wait_capture_end(300, status);
    show_status(status);
    expect_equal("outcome after a stalled SDRAM", status.outcome, OUTCOME_OVERFLOW);
    expect_true("pages after an overflow between 1 and 7", status.pages >= 1 && status.pages < 8);
    check_readback(0, status.pages * PAGE_WORDS, 1'b0);
endtask

task automatic run_murphi_readback_before_trigger();
    logic [1:0] answer;
    status_t    status;

    start_capture(KIND_CLEANED, 0, 1);
    expect_end(OUTCOME_DONE, 1, 300);
    clear_flags();
    start_readback(0, PAGE_WORDS);
    trigger_capture(KIND_REFERENCE, 0, 1, answer);
    expect_equal("trigger answer during a readback", answer, BUSY);
    run_kind = KIND_CLEANED;
    run_branch = 0;
    read_status(status);
    expect_true("trigger-refused flag", status.trigger_refused);
    finish_readback(0, PAGE_WORDS);
    read_status(status);
    expect_true("no capture started", !status.busy);
    expect_equal("outcome kept", status.outcome, OUTCOME_DONE);
endtask

task automatic run_murphi_readback_uncommitted();
    clear_page_ends();
    watch_reads = 1'b1;
    start_capture(KIND_RECEIVED, 1, 2);
    wait_running(300);
    check_readback(0, 2 * PAGE_WORDS, 1'b1);
    expect_end(OUTCOME_DONE, 2, 300);
endtask

task automatic run_murphi_reset_before_acknowledge();
    status_t status;
    longint  writes_before;

    start_capture(KIND_REFERENCE, 0, 8);
    wait_pages(1, 300);
    write_expect(CAP_CTRL, CTRL_ABORT, ACCEPT, "abort");
    expect_end(OUTCOME_HOST, -1, 300);
    writes_before = write_commands;
    start_capture(KIND_RECEIVED, 0, 8);

    // Reset while page 0 of the new capture is being written
    wait (write_commands > writes_before);
    pulse_reset("sdram", 2 * US);
    wait_ctrl(100);
    read_status(status);
    show_status(status);
    expect_equal("outcome after the reset", status.outcome, OUTCOME_RESET);
    expect_equal("pages after the reset", status.pages, 0);
endtask

task automatic run_murphi_sdram_reset_generation();
    start_capture(KIND_CLEANED, 1, 4);
    wait_running(300);
    pulse_reset("sdram", 1 * US);
    @(negedge sdram_rst);
    start_capture(KIND_CLEANED, 1, 2);
    expect_end(OUTCOME_DONE, 2, 400);
    check_readback(0, 2 * PAGE_WORDS, 1'b0);
endtask

task automatic run_murphi_stale_generation();
    start_capture(KIND_REFERENCE, 1, 8);
    wait_pages(1, 300);
    pulse_reset("ctrl", 2 * US);
    @(negedge ctrl_rst);
    retrigger(KIND_RECEIVED, 0, 2);
    expect_end(OUTCOME_DONE, 2, 300);
    check_readback(0, 2 * PAGE_WORDS, 1'b0);
endtask

// The idle bus cycle puts the earliest WRITE two cycles after the last read word
task automatic run_murphi_write_over_read_data();
    run_bus_gap_capture(KIND_CLEANED, 0, 16);
    $display("tb_capture: smallest gap from read data to WRITE %0d cycles, %0d WRITEs right after read data",
             write_after_read_gap_min, writes_right_after_read);
    expect_true("WRITE after the last read data word", write_after_read_gap_min >= 1);
    expect_true("WRITE after the idle bus cycle", write_after_read_gap_min >= 2);
    expect_true("WRITE within 8 cycles of the last read data word", write_after_read_gap_min <= 8);
endtask

// A trigger after an overflow clears the host's view of the lost capture and the writer's
// stop, and a trigger after a memory reset clears MEMORY_RESET
task automatic run_capture_lockout();
    status_t     status;
    logic [1:0]  answer;
    logic [15:0] state;
    logic [15:0] pages;

    start_capture(KIND_REFERENCE, 0, 16);
    wait_pages(1, 300);
    stall_sdram(3 * page_time_ps());
    wait_capture_end(300, status);
    show_status(status);
    expect_equal("outcome after a stalled SDRAM", status.outcome, OUTCOME_OVERFLOW);
    expect_true("pages after an overflow between 1 and 15", status.pages >= 1 && status.pages < 16);
    expect_true("writer stopped after the lost word", dut.writer.stopped === 1'b1);
    check_readback(0, status.pages * PAGE_WORDS, 1'b0);

    // Plant the faults once the lost capture has ended
    if (rtl_fault == "writer_stop_kept") force dut.writer.stopped = 1'b1;
    if (rtl_fault == "overflow_flag_kept") force dut.writer.overflow = 2'b11;

    // Trigger, and read the status in the first cycle after the write
    setup_capture(KIND_RECEIVED, 1, 2);
    if (rtl_fault == "state_kept") force dut.registers.state = 3'(OUTCOME_OVERFLOW);
    fire_trigger(answer);
    if (rtl_fault == "state_kept") release dut.registers.state;
    expect_equal("trigger answer after an overflow", answer, ACCEPT);
    reg_read_word(CAP_STATUS, state);
    reg_read_word(CAP_PAGES, pages);
    $display("tb_capture: CAP_STATUS 0x%04h, CAP_PAGES %0d after the trigger", state, pages);
    expect_true("STATE after the trigger none or running",
                state[2:0] == 3'(OUTCOME_NONE) || state[2:0] == 3'(OUTCOME_RUNNING));
    expect_equal("CAP_PAGES after the trigger", pages, 0);
    expect_end(OUTCOME_DONE, 2, 300);
    check_readback(0, 2 * PAGE_WORDS, 1'b0);
    expect_true("writer stop cleared by the new capture", dut.writer.stopped === 1'b0);

    // Reset the memory after the capture, then trigger in the first cycle after the release
    pulse_reset("sdram", 2 * US);
    wait_ctrl(100);
    read_status(status);
    show_status(status);
    expect_true("MEMORY_RESET after a memory reset", status.memory_reset);
    expect_equal("outcome kept through a memory reset", status.outcome, OUTCOME_DONE);
    setup_capture(KIND_CLEANED, 0, 1);
    fire_trigger(answer);
    expect_equal("trigger answer after a memory reset", answer, ACCEPT);
    reg_read_word(CAP_STATUS, state);
    $display("tb_capture: CAP_STATUS 0x%04h after the trigger", state);
    expect_equal("MEMORY_RESET after the trigger", state[5], 0);
    expect_equal("STATE after the trigger", state[2:0], OUTCOME_NONE);
    expect_end(OUTCOME_DONE, 1, 400);
    check_readback(0, PAGE_WORDS, 1'b0);
endtask

// Replace the next value of one flag register of the controller at every edge, from the
// values before the edge. A constant force is exact in Verilator, where a forced expression
// follows its operands a cycle late.
logic fault_next;

task automatic force_flag(input logic value);
    if (rtl_fault == "no_spare") begin
        if (value) force dut.controller.page_ready = 1'b1;
        else force dut.controller.page_ready = 1'b0;
    end else if (rtl_fault == "chain_ending_page") begin
        if (value) force dut.controller.chain_ok = 1'b1;
        else force dut.controller.chain_ok = 1'b0;
    end else begin
        if (value) force dut.controller.bus_low = 1'b1;
        else force dut.controller.bus_low = 1'b0;
    end
endtask

always @(posedge sdram_clk or posedge sdram_rst) begin : flag_faults
    if (rtl_fault == "no_spare" || rtl_fault == "chain_ending_page" || rtl_fault == "bus_one_short") begin
        if (sdram_rst) begin
            fault_next = rtl_fault == "bus_one_short";
        end else if (rtl_fault == "no_spare") begin
            // Page ready without the spare words
            fault_next = dut.controller.running && !dut.controller.abort_pending &&
                         dut.fifo_level >= 11'(PAGE_WORDS) && dut.fifo_valid && dut.fifo_next_valid &&
                         dut.fifo_data[32] == dut.controller.generation;
        end else if (rtl_fault == "chain_ending_page") begin
            // Chained WRITE checked against the page that is ending
            fault_next = dut.controller.page_access && dut.controller.static_rfc;
        end else begin
            // Bus count of a READ one short
            fault_next = !dut.controller.issued_read && dut.controller.read_bus <= 4'd4;
        end
        force_flag(fault_next);
    end
end

// Show the writer a smaller FIFO, set between dp_clk edges so that the writer takes it at the next edge
always @(negedge dp_clk) begin : small_fifo
    if (rtl_fault == "fifo_small") begin
        if (dut.capture_buffer.wr_full || dut.capture_buffer.wr_used >= 11'(fault_fifo_depth))
            force dut.writer.fifo_full = 1'b1;
        else
            force dut.writer.fifo_full = 1'b0;
    end
end

// Plant the chosen RTL fault. Icarus evaluates a forced expression only once, so the
// faults are planted in the Verilator builds alone.
`ifdef VERILATOR
initial begin
    void'($value$plusargs("rtl_fault=%s", rtl_fault));
    void'($value$plusargs("fault_fifo_depth=%d", fault_fifo_depth));
    #1;
    if (rtl_fault != "none") $display("tb_capture: RTL fault %s planted", rtl_fault);
    if (rtl_fault == "no_guard") force dut.controller.guard = 1'b0;
    if (rtl_fault == "no_bypass") force dut.controller.open_now = dut.controller.bank_open;
    if (rtl_fault == "no_bus_wait") force dut.controller.static_bus = 1'b1;
    if (rtl_fault == "writer_stops_at_end") begin
        wait (dut.controller.running);
        wait (capture_pushes >= run_pages * PAGE_WORDS);
        force dut.push = 1'b0;
        $display("tb_capture: writer stopped after word %0d", capture_pushes);
    end
end
`else
initial begin
    void'($value$plusargs("rtl_fault=%s", rtl_fault));
    if (rtl_fault != "none" && rtl_fault != "writer_stop_kept" && rtl_fault != "overflow_flag_kept" &&
            rtl_fault != "state_kept")
        fail($sformatf("RTL fault %s needs the Verilator build", rtl_fault));
end
`endif

// Full memory at the stream rate, read back whole or in one slice of a deterministic run
task automatic run_full_depth();
    longint pages;
    longint start;
    longint slice_first;
    longint slice_words;

    pages = 1 << 15;
    void'($value$plusargs("pages=%d", pages));
    slice_first = 0;
    slice_words = pages * PAGE_WORDS;
    void'($value$plusargs("slice_first=%d", slice_first));
    void'($value$plusargs("slice_words=%d", slice_words));
    refresh_window = 1'b1;
    start = $time;
    start_capture(KIND_RECEIVED, 0, int'(pages));
    expect_end(OUTCOME_DONE, int'(pages), 1000000);
    refresh_window = 1'b0;
    $display("tb_capture: capture of %0d pages took %0d us, %0d refreshes during it", pages,
             ($time - start) / US, refreshes_in_window);

    // Find the start of the capture from its first words before a slice further on
    if (slice_first > 0) check_readback(0, 8, 1'b0);
    check_readback(slice_first, slice_words, 1'b0);
endtask

// Release the resets in turn and run the selected test
initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("break=%s", break_name));
    bus_fight = break_name == "contention";
    clear_page_ends();
    for (int bank = 0; bank < 4; bank++) open_row[bank] = '0;
    $display("tb_capture: test %s, variant %s, planted fault %s", test_name, VARIANT == 0 ? "A" : "B", break_name);

    #(200000);
    sdram_reset_request = 1'b0;
    #(37000);
    ctrl_reset_request = 1'b0;
    #(51000);
    dp_reset_request = 1'b0;
    wait_ctrl(20);

    if (test_name == "power_up") run_power_up();
    else if (test_name == "register_answers") run_register_answers();
    else if (test_name == "capture_pages") run_capture_pages();
    else if (test_name == "readback_during_capture") run_readback_during_capture();
    else if (test_name == "trigger_during_capture") run_trigger_during_capture();
    else if (test_name == "trigger_during_readback") run_trigger_during_readback();
    else if (test_name == "host_abort") run_host_abort();
    else if (test_name == "underrun") run_underrun();
    else if (test_name == "cap_data_take") run_cap_data_take();
    else if (test_name == "refresh_during_burst") run_refresh_during_burst();
    else if (test_name == "reset_dp") run_reset_dp();
    else if (test_name == "reset_sdram") run_reset_sdram();
    else if (test_name == "reset_ctrl") run_reset_ctrl();
    else if (test_name == "overflow") run_overflow();
    else if (test_name == "murphi_dp_reset_write_pointer") run_murphi_dp_reset_write_pointer();
    else if (test_name == "murphi_fifo_depth") run_murphi_fifo_depth();
    else if (test_name == "murphi_long_burst") run_murphi_long_burst();
    else if (test_name == "murphi_no_bypass") run_murphi_no_bypass();
    else if (test_name == "murphi_overflow_hole") run_murphi_overflow_hole();
    else if (test_name == "murphi_readback_before_trigger") run_murphi_readback_before_trigger();
    else if (test_name == "murphi_readback_uncommitted") run_murphi_readback_uncommitted();
    else if (test_name == "murphi_reset_before_acknowledge") run_murphi_reset_before_acknowledge();
    else if (test_name == "murphi_sdram_reset_generation") run_murphi_sdram_reset_generation();
    else if (test_name == "murphi_stale_generation") run_murphi_stale_generation();
    else if (test_name == "murphi_write_over_read_data") run_murphi_write_over_read_data();
    else if (test_name == "murphi_no_guard") run_murphi_no_guard();
    else if (test_name == "murphi_page_without_spare") run_murphi_page_without_spare();
    else if (test_name == "murphi_chain_to_wrong_row") run_murphi_chain_to_wrong_row();
    else if (test_name == "murphi_write_after_read_data") run_murphi_write_after_read_data();
    else if (test_name == "murphi_last_page_spare") run_murphi_last_page_spare();
    else if (test_name == "murphi_fifo_depth_registered") run_murphi_fifo_depth_registered();
    else if (test_name == "capture_lockout") run_capture_lockout();
    else if (test_name == "full_depth") run_full_depth();
    else fail($sformatf("unknown test %s", test_name));
    wait_ctrl(20);
    finish_test();
end
