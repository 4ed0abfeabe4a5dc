`timescale 1ps/1ps
// SDR SDRAM model, 512 Mbit x32

module sdram_model #(
    parameter longint FLIGHT_PS = 2000
) (
    input  logic        clk,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    input  logic [3:0]  dqm,
    input  logic [31:0] dq_in,
    inout  wire  [31:0] dq
);

    // Part timing in clock cycles at 153.6 MHz, assumed
    localparam longint CAS_LATENCY = 3;
    localparam longint T_RCD = 3;           // 18 ns, assumed
    localparam longint T_RP = 3;            // 18 ns, assumed
    localparam longint T_RAS = 7;           // 42 ns, assumed
    localparam longint T_RC = 10;           // 60 ns, assumed
    localparam longint T_RRD = 2;           // 12 ns, assumed
    localparam longint T_WR = 2;            // 12 ns, assumed
    localparam longint T_RFC = 11;          // 70 ns, assumed
    localparam longint T_MRD = 2;           // assumed
    localparam longint T_REFI = 1198;       // 7.8 us average, assumed
    localparam longint POWER_UP = 15360;    // 100 us, assumed

    // Output timing in ps, assumed for a CAS latency 3 part
    localparam longint T_AC = 5400;
    localparam longint T_OH = 2500;
    localparam longint T_LZ = 1000;
    localparam longint T_HZ = 5400;

    // Clock output delay and trace delays of the board, added to every output time
    longint t_flight = FLIGHT_PS;

    localparam logic [12:0] MODE_WORD = 13'h0037;
    localparam int PAGE_WORDS = 512;
    localparam int READ_BURST = 8;
    localparam int SHOWN_ERRORS = 20;

    // Limits in force, raised one at a time by +sdram_break
    longint t_rcd = T_RCD;
    longint t_rp = T_RP;
    longint t_ras = T_RAS;
    longint t_rc = T_RC;
    longint t_rrd = T_RRD;
    longint t_wr = T_WR;
    longint t_rfc = T_RFC;
    longint t_mrd = T_MRD;
    longint t_refi = T_REFI;
    longint power_up = POWER_UP;
    longint cas_latency = CAS_LATENCY;

    // Statistics and errors
    int      errors = 0;
    longint  cycle = 0;
    longint  refreshes = 0;
    longint  refresh_gap_worst = 0;
    longint  refresh_last = -1;
    longint  refresh_origin = 0;
    longint  refresh_first_count = 0;
    longint  refresh_gaps = 0;
    longint  refresh_gap_sum = 0;
    longint  words_written = 0;
    longint  words_read = 0;
    longint  write_bursts = 0;
    longint  read_bursts = 0;
    int      short_write_bursts = 0;
    int      bursts_cut_by_cke = 0;
    int      initializations = 0;

    // Memory in page frames, allocated at the first write of a page
    int          page_frame [1 << 15];
    logic [31:0] frames [];
    int          frame_count = 0;

    // Bank and sequence state
    typedef enum logic [2:0] {
        WAIT_POWER_UP, WAIT_PRECHARGE, WAIT_REFRESH_1, WAIT_REFRESH_2, WAIT_MODE, READY
    } init_state_t;

    init_state_t init_state = WAIT_POWER_UP;
    logic        bank_open [4];
    logic [12:0] bank_row [4];
    longint      last_activate [4];
    longint      last_precharge [4];
    longint      last_write_data [4];
    longint      last_activate_any = -1000;
    longint      last_refresh_cmd = -1000;
    longint      last_mode = -1000;

    // Running burst
    logic        write_burst = 1'b0;
    logic        read_burst = 1'b0;
    logic [1:0]  burst_bank;
    logic [12:0] burst_row;
    logic [9:0]  burst_column;
    longint      burst_start;

    // Read data by the edge at which it is sampled
    logic        due_valid [8];
    logic [31:0] due_data [8];
    logic        due_masked [8];
    logic [3:0]  dqm_history [8];

    // Pin driver
    logic [31:0] drive_value = 'x;
    logic        drive_enable = 1'b0;

    assign dq = drive_enable ? drive_value : 'z;

    // Words in flight to the pins, in order, because every event of one kind has the same delay
    logic [31:0] launch_queue [16];
    logic [31:0] probe_queue [16];
    int          launch_head = 0;
    int          launch_tail = 0;
    int          probe_head = 0;
    int          probe_tail = 0;

    // Compare the bus with the driven word, so that a second driver shows
    task automatic check_probe();
        logic [31:0] value;

        value = probe_queue[probe_head[3:0]];
        probe_head++;
        if (dq !== value) report("contention", $sformatf("DQ reads %h while the part drives %h", dq, value));
    endtask

    initial begin
        string name;

        for (int bank = 0; bank < 4; bank++) begin
            bank_open[bank] = 1'b0;
            bank_row[bank] = '0;
            last_activate[bank] = -1000;
            last_precharge[bank] = -1000;
            last_write_data[bank] = -1000;
        end
        for (int slot = 0; slot < 8; slot++) begin
            due_valid[slot] = 1'b0;
            due_data[slot] = '0;
            due_masked[slot] = 1'b0;
            dqm_history[slot] = '1;
        end
        for (int page = 0; page < (1 << 15); page++) page_frame[page] = -1;

        void'($value$plusargs("flight_ps=%d", t_flight));

        // Raise one limit so that its check must fire
        if ($value$plusargs("sdram_break=%s", name)) begin
            if (name == "trcd") t_rcd = T_RCD + 1;
            else if (name == "trp") t_rp = T_RP + 1;
            else if (name == "tras") t_ras = 600;
            else if (name == "trc") t_rc = 600;
            else if (name == "trrd") t_rrd = 600;
            else if (name == "twr") t_wr = 20;
            else if (name == "trfc") t_rfc = 40;
            else if (name == "tmrd") t_mrd = 20;
            else if (name == "trefi") t_refi = 400;
            else if (name == "powerup") power_up = POWER_UP + 2000;
            else if (name == "cas") cas_latency = CAS_LATENCY + 1;
            else $fatal(1, "sdram_model: unknown +sdram_break=%s", name);
            $display("sdram_model: planted fault %s", name);
        end
    end

    function automatic void report(input string tag, input string text);
        errors++;
        if (errors <= SHOWN_ERRORS)
            $display("ERROR sdram_model %s: %s (cycle %0d, %0t ps)", tag, text, cycle, $time);
    endfunction

    // Backdoor access for the testbench
    function automatic logic [31:0] peek(input logic [23:0] address);
        int frame;
        int index;

        frame = page_frame[address[23:9]];
        if (frame < 0) return 'x;
        index = frame * PAGE_WORDS + {23'd0, address[8:0]};
        return frames[index];
    endfunction

    function automatic logic [23:0] word_address(input logic [1:0] bank, input logic [12:0] row,
                                                 input logic [8:0] column);
        return {row, bank, column};
    endfunction

    function automatic void store(input logic [23:0] address, input logic [31:0] data,
                                  input logic [3:0] mask);
        logic [31:0] word;
        int          size;
        int          index;

        word = peek(address);
        for (int lane = 0; lane < 4; lane++)
            if (!mask[lane]) word[8*lane +: 8] = data[8*lane +: 8];
        if (page_frame[address[23:9]] < 0) begin
            size = frames.size();
            if (frame_count * PAGE_WORDS >= size) begin
                size = (size == 0) ? 16 * PAGE_WORDS : 2 * size;
                frames = new[size](frames);
            end
            page_frame[address[23:9]] = frame_count;
            for (int column = 0; column < PAGE_WORDS; column++) frames[frame_count * PAGE_WORDS + column] = 'x;
            frame_count++;
        end
        index = page_frame[address[23:9]] * PAGE_WORDS + {23'd0, address[8:0]};
        frames[index] = word;
    endfunction

    function automatic logic [31:0] fetch(input logic [23:0] address);
        return peek(address);
    endfunction

    function automatic logic [2:0] ring(input longint edge_count);
        return edge_count[2:0];
    endfunction

    function automatic logic any_bank_open();
        return bank_open[0] || bank_open[1] || bank_open[2] || bank_open[3];
    endfunction

    // Copy each byte before the test, because Icarus misreads $isunknown of a variable part-select
    function automatic void check_write_data();
        logic [7:0] byte_value;

        for (int lane = 0; lane < 4; lane++) begin
            byte_value = dq_in[8*lane +: 8];
            if (!dqm[lane] && $isunknown(byte_value))
                report("data", $sformatf("write data byte %0d not driven", lane));
        end
    endfunction

    // Check the command spacing common to every command
    function automatic void check_common(input string command);
        if (cycle - last_refresh_cmd < t_rfc)
            report("tRFC", $sformatf("%s %0d cycles after AUTO REFRESH", command, cycle - last_refresh_cmd));
        if (cycle - last_mode < t_mrd)
            report("tMRD", $sformatf("%s %0d cycles after LOAD MODE", command, cycle - last_mode));
    endfunction

    // End the running burst at this edge
    function automatic void end_burst(input string reason);
        longint length;

        length = cycle - burst_start;
        if (write_burst) begin
            if (length != longint'(PAGE_WORDS)) short_write_bursts++;
            write_bursts++;
        end
        if (read_burst) begin
            if (length != longint'(READ_BURST))
                report("burst", $sformatf("read burst of %0d words ended by %s", length, reason));
            read_bursts++;
        end
        write_burst = 1'b0;
        read_burst = 1'b0;
    endfunction

    // Allow one refresh to be due and waiting, because the controller serves it after the running job.
    // A second one due breaks the 7.8 us average.
    function automatic void check_refresh_debt();
        longint due;

        if (init_state != READY) return;
        due = (cycle - refresh_origin) / t_refi;
        if (due - (refreshes - refresh_first_count) > 1)
            report("tREFI", $sformatf("%0d refreshes due since initialization, %0d made",
                                      due, refreshes - refresh_first_count));
    endfunction

    // Decode the command at every rising edge
    always @(posedge clk) begin : decode
        logic [3:0]  command;
        longint      age;
        logic        current;
        logic        next;

        cycle++;

        // Check the read word at the pins just before its hold time ends
        current = due_valid[ring(cycle)] && !due_masked[ring(cycle)];
        if (current && !$isunknown(due_data[ring(cycle)])) begin
            probe_queue[probe_tail[3:0]] = due_data[ring(cycle)];
            probe_tail++;
            fork
                begin
                    #(T_OH + t_flight - 100);
                    check_probe();
                end
            join_none
        end
        due_valid[ring(cycle)] = 1'b0;

        // Drive the next word from T_AC after this edge, holding this one for T_OH
        due_masked[ring(cycle + 1)] = dqm_history[ring(cycle - 1)] == 4'hf;
        next = due_valid[ring(cycle + 1)] && !due_masked[ring(cycle + 1)];
        if (current) begin
            fork
                begin
                    #(T_OH + t_flight);
                    drive_value = 'x;
                end
            join_none
        end
        if (next) begin
            launch_queue[launch_tail[3:0]] = due_data[ring(cycle + 1)];
            launch_tail++;
            if (!current) begin
                fork
                    begin
                        #(T_LZ + t_flight);
                        drive_enable = 1'b1;
                    end
                join_none
            end
            fork
                begin
                    #(T_AC + t_flight);
                    drive_value = launch_queue[launch_head[3:0]];
                    launch_head++;
                end
            join_none
        end else if (current) begin
            fork
                begin
                    #(T_HZ + t_flight);
                    drive_enable = 1'b0;
                end
            join_none
        end
        dqm_history[ring(cycle)] = dqm;

        // Treat CKE low as power-down and demand a new initialization
        if (!cke) begin
            if (write_burst || read_burst) begin
                bursts_cut_by_cke++;
                write_burst = 1'b0;
                read_burst = 1'b0;
            end
            if (init_state != WAIT_POWER_UP) init_state = WAIT_PRECHARGE;
            if (!cs_n && {ras_n, cas_n, we_n} != 3'b111)
                report("cke", "command other than NOP with CKE low");
        end else begin
            command = cs_n ? 4'b1111 : {1'b0, ras_n, cas_n, we_n};

            // Take write data of the running burst
            if (write_burst && command != 4'b0110 && command != 4'b0100 && command != 4'b0101
                    && !(command == 4'b0010 && (a[10] || ba == burst_bank))) begin
                if (burst_column[9]) begin
                    report("burst", "write burst runs past the end of the page");
                    end_burst("the page end");
                end else begin
                    check_write_data();
                    store(word_address(burst_bank, burst_row, burst_column[8:0]), dq_in, dqm);
                    words_written++;
                    last_write_data[burst_bank] = cycle;
                    burst_column++;
                end
            end

            // Hold every command back for the power-up wait
            if (init_state == WAIT_POWER_UP && command != 4'b1111 && command != 4'b0111 && cycle <= power_up)
                report("powerup", $sformatf("first command at cycle %0d, before %0d", cycle, power_up));

            case (command)
                4'b1111, 4'b0111: ;

                // ACTIVATE
                4'b0011: begin
                    if (init_state != READY) report("init", "ACTIVATE before the initialization sequence");
                    check_common("ACTIVATE");
                    if (bank_open[ba]) report("state", $sformatf("ACTIVATE to open bank %0d", ba));
                    if (cycle - last_precharge[ba] < t_rp)
                        report("tRP", $sformatf("ACTIVATE bank %0d %0d cycles after PRECHARGE", ba,
                                                cycle - last_precharge[ba]));
                    if (cycle - last_activate[ba] < t_rc)
                        report("tRC", $sformatf("ACTIVATE bank %0d %0d cycles after its last ACTIVATE", ba,
                                                cycle - last_activate[ba]));
                    if (cycle - last_activate_any < t_rrd)
                        report("tRRD", $sformatf("ACTIVATE bank %0d %0d cycles after another ACTIVATE", ba,
                                                 cycle - last_activate_any));
                    bank_open[ba] = 1'b1;
                    bank_row[ba] = a;
                    last_activate[ba] = cycle;
                    last_activate_any = cycle;
                end

                // READ and WRITE
                4'b0101, 4'b0100: begin
                    if (init_state != READY) report("init", "READ or WRITE before the initialization sequence");
                    check_common(command[0] ? "READ" : "WRITE");
                    if (!bank_open[ba]) report("state", $sformatf("READ or WRITE to idle bank %0d", ba));
                    if (cycle - last_activate[ba] < t_rcd)
                        report("tRCD", $sformatf("READ or WRITE bank %0d %0d cycles after ACTIVATE", ba,
                                                 cycle - last_activate[ba]));
                    if (a[10]) report("state", "auto precharge with full-page bursts");
                    if (!command[0] && (current || read_due_from(cycle)))
                        report("contention", "WRITE while read data is still due on the bus");
                    end_burst(command[0] ? "READ" : "WRITE");
                    burst_bank = ba;
                    burst_row = bank_row[ba];
                    burst_column = {1'b0, a[8:0]};
                    burst_start = cycle;
                    if (command[0]) begin
                        read_burst = 1'b1;
                    end else begin
                        write_burst = 1'b1;
                        store(word_address(ba, bank_row[ba], a[8:0]), dq_in, dqm);
                        check_write_data();
                        words_written++;
                        last_write_data[ba] = cycle;
                        burst_column++;
                    end
                end

                // PRECHARGE, one bank or all
                4'b0010: begin
                    check_common("PRECHARGE");
                    if ((write_burst || read_burst) && (a[10] || ba == burst_bank)) begin
                        report("burst", "PRECHARGE of the bank whose burst runs");
                        end_burst("PRECHARGE");
                    end
                    for (int bank = 0; bank < 4; bank++) begin
                        if (a[10] || int'(ba) == bank) begin
                            if (bank_open[bank]) begin
                                age = cycle - last_activate[bank];
                                if (age < t_ras)
                                    report("tRAS", $sformatf("PRECHARGE bank %0d %0d cycles after ACTIVATE",
                                                             bank, age));
                                if (cycle - last_write_data[bank] < t_wr)
                                    report("tWR", $sformatf("PRECHARGE bank %0d %0d cycles after write data",
                                                            bank, cycle - last_write_data[bank]));
                            end
                            bank_open[bank] = 1'b0;
                            last_precharge[bank] = cycle;
                        end
                    end
                    if (init_state == WAIT_POWER_UP && !a[10]) report("init", "first command is not PRECHARGE ALL");
                    if ((init_state == WAIT_POWER_UP || init_state == WAIT_PRECHARGE) && a[10])
                        init_state = WAIT_REFRESH_1;
                end

                // AUTO REFRESH
                4'b0001: begin
                    check_common("AUTO REFRESH");
                    if (any_bank_open()) report("state", "AUTO REFRESH with a bank open");
                    for (int bank = 0; bank < 4; bank++)
                        if (cycle - last_precharge[bank] < t_rp)
                            report("tRP", $sformatf("AUTO REFRESH %0d cycles after PRECHARGE of bank %0d",
                                                    cycle - last_precharge[bank], bank));
                    if (init_state == WAIT_POWER_UP || init_state == WAIT_PRECHARGE)
                        report("init", "AUTO REFRESH before PRECHARGE ALL");
                    else if (init_state == WAIT_REFRESH_1)
                        init_state = WAIT_REFRESH_2;
                    else if (init_state == WAIT_REFRESH_2)
                        init_state = WAIT_MODE;
                    if (init_state == READY) begin
                        if (refresh_last >= 0) begin
                            refresh_gaps++;
                            refresh_gap_sum += cycle - refresh_last;
                            if (cycle - refresh_last > refresh_gap_worst) refresh_gap_worst = cycle - refresh_last;
                        end
                        refresh_last = cycle;
                        refreshes++;
                    end
                    last_refresh_cmd = cycle;
                end

                // LOAD MODE REGISTER
                4'b0000: begin
                    check_common("LOAD MODE");
                    if (any_bank_open()) report("state", "LOAD MODE with a bank open");
                    for (int bank = 0; bank < 4; bank++)
                        if (cycle - last_precharge[bank] < t_rp)
                            report("tRP", "LOAD MODE too soon after PRECHARGE");
                    if (ba != 2'b00 || a != MODE_WORD)
                        report("mode", $sformatf("mode register 0x%04h bank %0d, expected 0x%04h", a, ba, MODE_WORD));
                    if (init_state == WAIT_MODE) begin
                        init_state = READY;
                        initializations++;
                        refresh_origin = cycle;
                        refresh_first_count = refreshes;
                        refresh_last = -1;
                    end else if (init_state != READY) begin
                        report("init", "LOAD MODE before PRECHARGE ALL and two AUTO REFRESH");
                    end
                    last_mode = cycle;
                end

                // BURST TERMINATE
                4'b0110: begin
                    check_common("BURST TERMINATE");
                    end_burst("BURST TERMINATE");
                end

                default: report("command", $sformatf("unknown command %b", command));
            endcase

            // Schedule the read data that is sampled CAS latency later
            if (read_burst) begin
                due_valid[ring(cycle + cas_latency)] = 1'b1;
                due_data[ring(cycle + cas_latency)] = fetch(word_address(burst_bank, burst_row, burst_column[8:0]));
                burst_column = {1'b0, burst_column[8:0] + 9'd1};
                words_read++;
            end
        end

        check_refresh_debt();
    end

    function automatic logic read_due_from(input longint from);
        for (longint later = from; later < from + 8; later++)
            if (due_valid[ring(later)]) return 1'b1;
        return 1'b0;
    endfunction

    // Summary for the testbench
    function automatic longint refresh_gap_average_x10();
        if (refresh_gaps == 0) return 0;
        return (refresh_gap_sum * 10) / refresh_gaps;
    endfunction

    function automatic void show_summary();
        $display("sdram_model: %0d cycles, %0d initializations, %0d words written, %0d read, %0d write bursts (%0d short), %0d read bursts",
                 cycle, initializations, words_written, words_read, write_bursts, short_write_bursts, read_bursts);
        $display("sdram_model: %0d refreshes, worst gap %0d cycles, average gap %0d.%0d cycles, %0d errors",
                 refreshes, refresh_gap_worst, refresh_gap_average_x10() / 10, refresh_gap_average_x10() % 10, errors);
    endfunction

endmodule
