// Capture testbench checkers

string  test_name = "capture_pages";
string  break_name = "none";
int     errors = 0;
int     checks = 0;
longint words_checked = 0;

function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("ERROR %s: %s (%0t ps)", test_name, text, $time);
endfunction

function automatic void expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    checks++;
    if (seen !== wanted) fail($sformatf("%s is %0d, expected %0d", what, seen, wanted));
endfunction

function automatic void expect_true(input string what, input logic condition);
    checks++;
    if (condition !== 1'b1) fail(what);
endfunction

// SDRAM command monitor at the pins of the part
localparam int CAS_LATENCY = 3;
localparam int T_RCD = 3;

longint pin_edge = 0;
logic [12:0] open_row [4];
longint write_start = -1;
logic [14:0] write_page;
longint read_start = -1;
longint last_read_data = -100;
longint read_commands = 0;
longint write_commands = 0;
longint full_page_writes = 0;
longint cut_page_writes = 0;
longint refresh_commands = 0;
longint refreshes_in_window = 0;
logic   refresh_window = 1'b0;
longint write_after_read_gap_min = 1000;
longint writes_right_after_read = 0;
longint page_end [1 << 15];
logic   watch_reads = 1'b0;
longint early_reads = 0;
int     first_state = 0;
longint first_activate = -1;
longint first_write_gap = -1;
logic [1:0] first_bank;
longint first_commands [4];

// Guard cycle, page order and bus gap checks of the pipeline traces
logic   watch_guard = 1'b0;
logic [3:0] previous_command = 4'b1111;
longint guard_commands = 0;
logic   watch_pages = 1'b0;
longint expected_page = 0;
longint writes_after_idle_cycle = 0;

function automatic string command_name(input logic [3:0] command);
    case (command)
        4'b0011: return "ACTIVATE";
        4'b0100: return "WRITE";
        4'b0101: return "READ";
        4'b0110: return "BURST TERMINATE";
        4'b0010: return "PRECHARGE";
        4'b0001: return "AUTO REFRESH";
        4'b0000: return "MODE";
        default: return "NOP";
    endcase
endfunction

function automatic logic changes_table(input logic [3:0] command);
    return command == 4'b0011 || command == 4'b0010 || command == 4'b0001 || command == 4'b0000 ||
           command == 4'b0101;
endfunction

function automatic void clear_page_ends();
    for (int page = 0; page < (1 << 15); page++) page_end[page] = -1;
endfunction

// Close the running write burst and record its page
function automatic void end_write(input longint edge_now);
    if (write_start < 0) return;
    if (edge_now - write_start == PAGE_WORDS) begin
        full_page_writes++;
        page_end[write_page] = (break_name == "early_read") ? edge_now + 100000 : edge_now;
    end else begin
        cut_page_writes++;
    end
    write_start = -1;
endfunction

function automatic void end_read(input longint edge_now);
    if (read_start < 0) return;
    last_read_data = edge_now + CAS_LATENCY - 1;
    read_start = -1;
endfunction

always @(posedge sdram_clk_pin) begin : command_monitor
    logic [3:0] command;
    logic [14:0] page;

    pin_edge++;
    command = part_cs_n ? 4'b1111 : {1'b0, part_ras_n, part_cas_n, part_we_n};
    if (!part_cke) begin
        end_write(pin_edge);
        read_start = -1;
        command = 4'b1111;
    end
    page = {open_row[part_ba], part_ba};

    // Expect a NOP in the cycle after every command that changes the bank table
    if (watch_guard && changes_table(previous_command)) begin
        guard_commands++;
        if (command != 4'b0111 && command != 4'b1111)
            fail($sformatf("%s in the guard cycle after %s", command_name(command), command_name(previous_command)));
    end
    previous_command = command;
    if (first_state == 2 && pin_edge - first_activate < 4) first_commands[pin_edge - first_activate] = command;

    case (command)
        4'b0011: begin
            open_row[part_ba] = part_a;
            if (first_state == 1) begin
                first_state = 2;
                first_activate = pin_edge;
                first_bank = part_ba;
                expect_true("first ACTIVATE of the capture opens bank 0 row 0", part_ba == 2'd0 && part_a == 13'd0);
            end else if (first_state == 2 && part_ba == first_bank) begin
                fail($sformatf("second ACTIVATE of bank %0d at t+%0d before the first page WRITE", part_ba,
                               pin_edge - first_activate));
                first_state = 3;
            end
        end
        4'b0100: begin
            end_write(pin_edge);
            end_read(pin_edge);
            write_commands++;
            if (part_a[8:0] != 9'd0) fail($sformatf("page WRITE at column %0d", part_a[8:0]));
            if (pin_edge - last_read_data < write_after_read_gap_min)
                write_after_read_gap_min = pin_edge - last_read_data;
            if (pin_edge - last_read_data == 1) writes_right_after_read++;
            if (pin_edge - last_read_data == 2) writes_after_idle_cycle++;
            if (watch_pages) begin
                if (page != expected_page)
                    fail($sformatf("page WRITE %0d goes to bank %0d row %0d (page %0d)", expected_page, part_ba,
                                   open_row[part_ba], page));
                expected_page++;
            end
            if (first_state == 2 && part_ba == first_bank) begin
                first_write_gap = pin_edge - first_activate;
                first_state = 3;
            end
            write_start = pin_edge;
            write_page = page;
        end
        4'b0101: begin
            end_write(pin_edge);
            end_read(pin_edge);
            read_commands++;
            if (part_a[2:0] != 3'd0) fail($sformatf("READ at column %0d, not a multiple of 8", part_a[8:0]));
            if (watch_reads && (page_end[page] < 0 || page_end[page] > pin_edge)) begin
                early_reads++;
                fail($sformatf("READ of page %0d before its page write has ended", page));
            end
            read_start = pin_edge;
        end
        4'b0110: begin
            end_write(pin_edge);
            end_read(pin_edge);
        end
        4'b0010: begin
            if (first_state == 2 && (part_a[10] || part_ba == first_bank)) begin
                fail("PRECHARGE before the first page WRITE");
                first_state = 3;
            end
        end
        4'b0001: begin
            refresh_commands++;
            if (refresh_window) refreshes_in_window++;
        end
        default: ;
    endcase
end

// Situations of the pipeline traces, seen inside the controller
longint chain_conflicts = 0;
longint bus_waits = 0;
longint spare_waits = 0;
longint level_peak = 0;
logic   watch_level = 1'b0;
longint capture_pushes = 0;

always @(posedge sdram_clk) begin : trace_coverage
    // A page burst ends with the next page ready while its bank holds another row
    if (dut.controller.burst_end && dut.controller.chain_wanted &&
            dut.controller.bank_open[dut.controller.page_bank] &&
            dut.controller.bank_row[dut.controller.page_bank] != dut.controller.page_row)
        chain_conflicts++;

    // A page WRITE that only the read data on the bus holds back
    if (dut.controller.pick_page && dut.controller.running && dut.controller.chain_next &&
            !dut.controller.static_bus)
        bus_waits++;

    // The level shows a page while the spare words are not yet in
    if (!stream_run && dut.controller.running && dut.fifo_level >= 11'(PAGE_WORDS) &&
            dut.fifo_level < 11'(PAGE_WORDS + 4))
        spare_waits++;
end

always @(posedge dp_clk) begin : push_count
    if (dut.writer.start) capture_pushes = 0;
    else if (dut.push) capture_pushes++;
    if (watch_level && longint'(dut.capture_buffer.wr_used) > level_peak) level_peak = dut.capture_buffer.wr_used;
end

// Stop a run that hangs
longint timeout_ps = 64'd400_000_000_000;

initial begin
    void'($value$plusargs("timeout_ps=%d", timeout_ps));
    #(timeout_ps);
    fail("time-out");
    finish_test();
end

task automatic finish_test();
    part.show_summary();
    $display("tb_capture: %0d commands seen, %0d page writes (%0d cut short), %0d reads, %0d refreshes",
             pin_edge, full_page_writes, cut_page_writes, read_commands, refresh_commands);
    $display("tb_capture: %0d words checked, %0d checks, %0d errors, %0d model errors",
             words_checked, checks, errors, part.errors);
    if (errors == 0 && part.errors == 0 && checks > 0) begin
        $display("PASS tb_capture %s variant %s", test_name, VARIANT == 0 ? "A" : "B");
        $finish;
    end else begin
        $display("FAIL tb_capture %s variant %s", test_name, VARIANT == 0 ? "A" : "B");
        $fatal(1);
    end
endtask
