// Capture testbench tests

localparam longint US = 1000000;
localparam longint READBACK_CHUNK = 1 << 18;
localparam longint ALIGN_WINDOW = 100000;

longint run_first_sample = -1;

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

task automatic run_murphi_no_bypass();
    first_state = 1;
    start_capture(KIND_REFERENCE, 1, 2);
    expect_end(OUTCOME_DONE, 2, 300);
    expect_equal("cycles from the first ACTIVATE to the first WRITE",
                 first_write_gap, (break_name == "sequence") ? T_RCD + 1 : T_RCD);
    check_readback(0, 2 * PAGE_WORDS, 1'b0);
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

task automatic run_murphi_write_over_read_data();
    start_capture(KIND_CLEANED, 0, 8);
    wait_running(300);
    check_readback(0, 8 * PAGE_WORDS, 1'b1);
    expect_end(OUTCOME_DONE, 8, 300);
    $display("tb_capture: smallest gap from read data to WRITE %0d cycles, %0d WRITEs right after read data",
             write_after_read_gap_min, writes_right_after_read);
    expect_true("WRITE after the last read data word", write_after_read_gap_min >= 1);
endtask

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
    else if (test_name == "full_depth") run_full_depth();
    else fail($sformatf("unknown test %s", test_name));
    wait_ctrl(20);
    finish_test();
end
