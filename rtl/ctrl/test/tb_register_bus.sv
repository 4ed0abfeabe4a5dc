// Register bus testbench
`timescale 1ps/1ps

module tb_register_bus;

    parameter int VARIANT = 0;

    localparam real CTRL_HALF = 16276.0;
    localparam real DP_HALF = 4069.0;
    localparam real SCLK_HALF = 65104.0;

    // Sample MISO this long before the rising edge, the output and board delay that the slave's
    // timing leaves at the fastest host clock
    localparam real MISO_SETUP = 32000.0;

    logic ctrl_clk = 1'b0;
    logic dp_clk = 1'b0;
    logic ctrl_rst = 1'b1;
    logic dp_rst = 1'b1;
    logic host_sclk = 1'b0;
    logic host_cs_n = 1'b1;
    logic host_mosi = 1'b0;
    logic host_miso;
    logic host_irq_n;

    logic [9:0]  local_cycle;
    logic [15:0] local_mf;
    logic        cfg_apply;
    logic [1:0]  cfg_active;
    logic [1:0]  cfg_adapt;
    logic [1:0][4:0]   cfg_mu_shift;
    logic [1:0][7:0]   cfg_align_dint;
    logic [1:0][5:0]   cfg_align_frac;
    logic [1:0][15:0]  cfg_gain_ii;
    logic [1:0][15:0]  cfg_gain_qq;
    logic [1:0][15:0]  cfg_gain_qi;
    logic [1:0][383:0] cfg_coef_load;
    logic [1:0][383:0] coef_live;
    logic        sysref_arm;
    logic        link_clear;
    logic        launch_enable = 1'b1;

    int passed = 0;
    int failed = 0;

    always #(CTRL_HALF) ctrl_clk = !ctrl_clk;
    always #(DP_HALF) dp_clk = !dp_clk;

    // Local multiframe counter as the link shell runs it
    always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) begin
            local_cycle <= '0;
            local_mf <= '0;
        end else begin
            local_cycle <= local_cycle + 10'd1;
            if (local_cycle == 10'd1023) local_mf <= local_mf + 16'd1;
        end
    end

    // Live coefficients follow the applied load registers plus the multiframe count
    always_comb begin
        coef_live = cfg_coef_load;
        coef_live[0][23:0] = cfg_coef_load[0][23:0] + 24'(local_mf);
    end

    // Capture block stand-in. CAP_DATA (0x0408) counts the half words taken from those supplied,
    // CAP_FLAGS (0x0404) holds TRIGGER_REFUSED, and a trigger and 0x0409 are rejected with BUSY.
    logic [3:0]  cap_waddr;
    logic [15:0] cap_wdata;
    logic        cap_write;
    logic [1:0]  cap_write_error;
    logic [3:0]  cap_raddr;
    logic [15:0] cap_rdata;
    logic        cap_rdata_valid;
    logic [15:0] cap_rdata_next;
    logic        cap_rdata_next_valid;
    logic        cap_read;
    logic        cap_read_empty;
    logic [15:0] cap_port;
    logic [15:0] cap_last_write;
    logic        cap_refused;
    logic [2:0]  cap_state = 3'd0;
    int          cap_supplied = 1 << 20;
    int          cap_taken;
    int          cap_available;
    int          cap_underruns;

    always_ff @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            cap_taken <= 0;
            cap_underruns <= 0;
            cap_refused <= 1'b0;
            cap_last_write <= '0;
        end else begin
            if (cap_read && cap_raddr == 4'h8) begin
                if (cap_read_empty || cap_available == 0) cap_underruns <= cap_underruns + 1;
                else cap_taken <= cap_taken + 1;
            end
            if (cap_write && cap_write_error == 2'd0) cap_last_write <= cap_wdata;
            if (cap_write && cap_write_error == 2'd3 && cap_waddr == 4'h0) cap_refused <= 1'b1;
        end
    end

    assign cap_available = cap_supplied - cap_taken;
    assign cap_port = 16'h0100 + 16'(cap_taken);

    always_comb begin
        cap_write_error = 2'd0;
        if (cap_waddr == 4'h9 || (cap_waddr == 4'h0 && cap_wdata == 16'h0001)) cap_write_error = 2'd3;
        else if (cap_waddr == 4'h8) cap_write_error = 2'd2;

        cap_rdata_valid = 1'b1;
        cap_rdata_next_valid = 1'b1;
        case (cap_raddr)
            4'h4: cap_rdata = {15'd0, cap_refused};
            4'h7: cap_rdata = 16'h0777;
            4'h8: begin
                cap_rdata_valid = cap_available > 0;
                cap_rdata_next_valid = cap_available > 1;
                cap_rdata = cap_rdata_valid ? cap_port : 16'h0000;
            end
            default: cap_rdata = cap_last_write;
        endcase
        cap_rdata_next = cap_raddr != 4'h8 ? cap_rdata : cap_rdata_next_valid ? cap_port + 16'd1 : 16'h0000;
    end

    // Restore domain stand-in: a write handshake with a few cycles of flight and a status snapshot
    logic                  safety_write_valid;
    logic                  safety_write_ready;
    logic [2:0]            safety_write_select;
    logic                  safety_write_branch;
    logic [15:0]           safety_write_data;
    logic                  safety_status_request;
    logic                  safety_status_valid;
    logic [1:0][15:0]      safety_setting [6];
    logic [3:0]            safety_enable;
    logic [3:0]            safety_events;
    logic [2:0]            safety_flight;
    logic [1:0][7:0][15:0] safety_codes;

    logic                  events_raise = 1'b0;

    always_ff @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            safety_flight <= '0;
            safety_status_valid <= 1'b0;
            safety_enable <= '0;
            safety_events <= '0;
            for (int index = 0; index < 6; index++) safety_setting[index] <= '0;
        end else begin
            safety_status_valid <= safety_status_request;
            if (events_raise) safety_events <= 4'b0101;
            if (safety_flight != '0) safety_flight <= safety_flight - 3'd1;
            if (safety_write_valid && safety_write_ready) begin
                safety_flight <= 3'd5;
                if (safety_write_select == 3'd6) safety_enable <= safety_write_data[11:8];
                else if (safety_write_select == 3'd7) safety_events <= safety_events & ~safety_write_data[11:8];
                else safety_setting[safety_write_select][safety_write_branch] <= safety_write_data;
            end
        end
    end

    assign safety_write_ready = safety_flight == '0;

    for (genvar dac = 0; dac < 2; dac++) begin : stand_in_dac
        for (genvar channel = 0; channel < 8; channel++) begin : stand_in_channel
            assign safety_codes[dac][channel] = 16'h8000 + 16'(dac * 16 + channel);
        end
    end

    // Requested settings as the tap controller of branch 0 would see them
    logic [1:0]  host_valid;
    logic [12:0] host_step_limit;
    logic [12:0] requested_limit = '0;

    always_ff @(posedge dp_clk) if (host_valid[0]) requested_limit <= host_step_limit;

    txlc_register_bus #(.VARIANT(VARIANT)) dut (
        .ctrl_clk, .ctrl_rst, .dp_clk, .dp_rst,
        .host_sclk, .host_cs_n, .host_mosi, .host_miso, .host_irq_n,
        .lock_llc(1'b1), .lock_lrc(1'b1), .lock_ulc(1'b0),
        .cfg_launch(local_cycle == 10'd0 && launch_enable), .snap_launch(local_cycle == 10'd33), .mf_count(local_mf),
        .cfg_apply, .cfg_active, .cfg_adapt, .cfg_mu_shift, .cfg_align_dint, .cfg_align_frac,
        .cfg_gain_ii, .cfg_gain_qq, .cfg_gain_qi, .cfg_coef_load,
        .sysref_arm, .link_clear,
        .coef_live,
        .link_flags({8'h00, 8'h03}), .group_locked(4'b0011), .group_stale(4'b0000),
        .group_margin({8'd0, 8'd0, 8'hFE, 8'd5}), .group_crc({16'd0, 16'd0, 16'd0, 16'd7}),
        .sysref_armed(1'b0), .sysref_loaded(1'b1), .sysref_alarm(1'b0), .sysref_move_count(8'd0),
        .branch_active(cfg_active), .branch_adapt(cfg_adapt), .lost_ref(2'b00), .diverge(2'b00),
        .divider_aligned(1'b1), .divider_fault(1'b0), .divider_slips(4'd1),
        .cap_waddr, .cap_wdata, .cap_write, .cap_write_error, .cap_raddr, .cap_rdata,
        .cap_rdata_valid, .cap_rdata_next, .cap_rdata_next_valid,
        .cap_read, .cap_read_empty,
        .cap_busy(1'b1),
        .cap_done(cap_state == 3'd2), .cap_aborted(cap_state >= 3'd3 && cap_state <= 3'd5),
        .cap_done_event(1'b0), .cap_abort_event(1'b0),
        .safety_write_valid, .safety_write_ready, .safety_write_select, .safety_write_branch, .safety_write_data,
        .safety_status_request, .safety_status_ready(1'b1), .safety_status_valid,
        .safety_step_limit({13'd300, 13'd256}),
        .safety_det_window({safety_setting[0][1][3:0], safety_setting[0][0][3:0]}),
        .safety_good_margin({safety_setting[1][1], safety_setting[1][0]}),
        .safety_div_margin({safety_setting[2][1], safety_setting[2][0]}),
        .safety_dig_margin({safety_setting[3][1], safety_setting[3][0]}),
        .safety_ref_floor({safety_setting[4][1], safety_setting[4][0]}),
        .safety_dither({safety_setting[5][1][4:0], safety_setting[5][0][4:0]}),
        .safety_irq_enable(safety_enable), .safety_irq_events(safety_events), .safety_restore_event(2'b01), .safety_clamp_event(2'b00),
        .safety_tap_code(safety_codes), .safety_master_state({2'd2, 2'd1}),
        .safety_restore_count({16'd0, 16'd3}), .safety_clamp_count('0), .safety_drop_count('0),
        .host_valid, .host_loaded(), .host_step_limit, .host_det_window(), .host_good_margin(),
        .host_div_margin(), .host_dig_margin(), .host_ref_floor(), .host_dither(),
        .tap_phase({3'd0, 3'd3}), .tap_converged(2'b01), .tap_schedule_miss(2'b00),
        .tap_residual({32'd0, 32'h1234_5678}), .tap_baseline({32'd0, 32'h0009_ABCD}),
        .tap_update_count({16'd0, 16'd42}), .tap_restore_count({16'd0, 16'd2})
    );

    // Record one check
    task automatic check(input string name, input logic [15:0] got, input logic [15:0] expected);
        if (got === expected) begin
            passed++;
            $display("ok    %s: 0x%04h", name, got);
        end else begin
            failed++;
            $display("FAIL  %s: got 0x%04h, expected 0x%04h", name, got, expected);
        end
    endtask

    // Shift one byte or word, mode 0, and return what MISO carried
    task automatic shift(input int bits, input logic [15:0] value, output logic [15:0] received);
        received = '0;
        for (int index = bits - 1; index >= 0; index--) begin
            host_mosi = value[index];
            #(SCLK_HALF - MISO_SETUP);
            received = {received[14:0], host_miso};
            #(MISO_SETUP);
            host_sclk = 1'b1;
            #(SCLK_HALF);
            host_sclk = 1'b0;
        end
    endtask

    // Delay before a frame, which moves the host clock against ctrl_clk
    int frame_skew = 0;

    task automatic frame_start;
        #(frame_skew);
        host_cs_n = 1'b0;
        #(SCLK_HALF);
    endtask

    task automatic frame_end;
        #(SCLK_HALF);
        host_cs_n = 1'b1;
        #(4 * SCLK_HALF);
    endtask

    task automatic write_register(input logic [15:0] address, input logic [15:0] data);
        logic [15:0] ignored;
        frame_start();
        shift(8, 16'h02, ignored);
        shift(16, address, ignored);
        shift(16, data, ignored);
        frame_end();
    endtask

    task automatic read_register(input logic [15:0] address, output logic [15:0] data);
        logic [15:0] ignored;
        frame_start();
        shift(8, 16'h03, ignored);
        shift(16, address, ignored);
        shift(8, 16'h00, ignored);
        shift(16, 16'h0000, data);
        frame_end();
    endtask

    task automatic expect_register(input string name, input logic [15:0] address, input logic [15:0] expected);
        logic [15:0] data;
        read_register(address, data);
        check(name, data, expected);
    endtask

    // Clock a read frame bit by bit and cut it after total_bits, keeping what MISO carried.
    // Half words arrive at the capture stand-in when the given bit is clocked.
    logic frame_miso [256];
    int   supply_bit = -1;
    int   supply_halves = 0;

    task automatic frame_bits(input logic [7:0] command, input logic [15:0] address, input int total_bits);
        logic [31:0] header;
        header = {command, address, 8'h00};
        frame_start();
        for (int index = 0; index < total_bits; index++) begin
            if (index == supply_bit) cap_supplied = cap_taken + supply_halves;
            host_mosi = index < 32 ? header[31 - index] : 1'b0;
            #(SCLK_HALF - MISO_SETUP);
            frame_miso[index] = host_miso;
            #(MISO_SETUP);
            host_sclk = 1'b1;
            #(SCLK_HALF);
            host_sclk = 1'b0;
        end
        frame_end();
        supply_bit = -1;
    endtask

    // Data word of the last frame, with the bits that were not clocked as 0
    function automatic logic [15:0] frame_word(input int word, input int total_bits);
        frame_word = '0;
        for (int index = 0; index < 16; index++)
            if (32 + 16 * word + index < total_bits) frame_word[15 - index] = frame_miso[32 + 16 * word + index];
    endfunction

    // Keep the given bits of a word, counted from bit 15
    function automatic logic [15:0] leading_bits(input logic [15:0] value, input int bits);
        leading_bits = bits >= 16 ? value : bits <= 0 ? 16'h0000 : value & ~(16'hFFFF >> bits);
    endfunction

    task automatic supply(input int halves);
        cap_supplied = cap_taken + halves;
    endtask

    task automatic clear_errors;
        write_register(16'h0003, 16'h000F);
    endtask

    task automatic wait_not_pending(input logic [15:0] address);
        logic [15:0] data;
        repeat (200) begin
            read_register(address, data);
            if (data == 16'h0000) return;
        end
        check("command completes", data, 16'h0000);
    endtask

    logic [15:0] data;
    logic [15:0] word0;
    logic [15:0] word1;
    logic [15:0] word2;
    logic [15:0] ignored;
    logic [15:0] applied;
    logic [15:0] head;
    logic [15:0] status_base;
    int          mismatches;
    int          bits;
    int          underruns;

    initial begin
        $display("tb_register_bus: VARIANT=%0d", VARIANT);

        // Release both domains
        #(200000);
        @(posedge ctrl_clk) ctrl_rst <= 1'b0;
        @(posedge dp_clk) dp_rst <= 1'b0;
        #(2000000);

        $display("-- identity and scratch");
        expect_register("ID", 16'h0000, 16'h7C1C);
        expect_register("VERSION", 16'h0001, 16'h0100 | 16'(VARIANT));
        write_register(16'h0002, 16'hA5C3);
        expect_register("SCRATCH", 16'h0002, 16'hA5C3);
        expect_register("IRQ_STATUS after reset", 16'h0009, 16'h0020);

        $display("-- burst read");
        frame_start();
        shift(8, 16'h0B, ignored);
        shift(16, 16'h0000, ignored);
        shift(8, 16'h00, ignored);
        shift(16, 16'h0000, word0);
        shift(16, 16'h0000, word1);
        shift(16, 16'h0000, word2);
        frame_end();
        check("burst word 0 (ID)", word0, 16'h7C1C);
        check("burst word 1 (VERSION)", word1, 16'h0100 | 16'(VARIANT));
        check("burst word 2 (SCRATCH)", word2, 16'hA5C3);

        $display("-- capture port register");
        expect_register("CAP_DATA single read", 16'h0408, 16'h0100);
        expect_register("CAP_DATA advanced once", 16'h0408, 16'h0101);
        frame_start();
        shift(8, 16'h0B, ignored);
        shift(16, 16'h0408, ignored);
        shift(8, 16'h00, ignored);
        shift(16, 16'h0000, word0);
        shift(16, 16'h0000, word1);
        shift(16, 16'h0000, word2);
        frame_end();
        check("CAP_DATA burst word 0", word0, 16'h0102);
        check("CAP_DATA burst word 1", word1, 16'h0103);
        check("CAP_DATA burst word 2", word2, 16'h0104);
        expect_register("CAP_DATA after a burst of three", 16'h0408, 16'h0105);
        frame_start();
        shift(8, 16'h0B, ignored);
        shift(16, 16'h0407, ignored);
        shift(8, 16'h00, ignored);
        shift(16, 16'h0000, word0);
        frame_end();
        check("burst from 0x0407 word 0", word0, 16'h0777);
        expect_register("CAP_DATA not taken by a prefetch", 16'h0408, 16'h0106);
        write_register(16'h0408, 16'h1234);
        expect_register("CAP_DATA write rejected with ADDRESS", 16'h0003, 16'h0002);
        expect_register("CAP_DATA not taken by a write", 16'h0408, 16'h0107);
        clear_errors();
        write_register(16'h0409, 16'h0001);
        expect_register("capture write rejected with BUSY", 16'h0003, 16'h0004);
        clear_errors();
        write_register(16'h0401, 16'h0002);
        expect_register("capture write accepted", 16'h0401, 16'h0002);
        read_register(16'h0008, data);
        check("STATUS CAP_BUSY", data & 16'h1000, 16'h1000);

        $display("-- CAP_DATA reads cut short");
        head = cap_port;
        mismatches = 0;
        for (int bits = 1; bits < 48; bits++) begin
            frame_skew = (bits * 4069) % 32552;
            frame_bits(8'h03, 16'h0408, bits);
            if (frame_word(0, bits) !== leading_bits(head, bits - 32) || cap_port !== head) begin
                mismatches++;
                $display("      read cut after %0d bits: 0x%04h shown, port at 0x%04h", bits, frame_word(0, bits), cap_port);
            end
        end
        check("single reads cut at every bit take nothing", 16'(mismatches), 16'd0);
        frame_skew = 0;
        expect_register("CAP_DATA after the cut single reads", 16'h0408, head);
        check("CAP_DATA taken once by the whole read", cap_port, head + 16'd1);

        head = cap_port;
        mismatches = 0;
        for (int word = 0; word < 4; word++) begin
            for (int bit_index = 0; bit_index < 16; bit_index++) begin
                bits = 32 + 16 * word + bit_index;
                frame_skew = (bits * 4069) % 32552;
                frame_bits(8'h0B, 16'h0408, bits);
                for (int index = 0; index <= word; index++) begin
                    if (frame_word(index, bits) !== leading_bits(head + 16'(index), bits - 32 - 16 * index)) begin
                        mismatches++;
                        $display("      burst cut after %0d bits: word %0d shows 0x%04h", bits, index,
                                 frame_word(index, bits));
                    end
                end
                if (cap_port !== head + 16'(word)) begin
                    mismatches++;
                    $display("      burst cut after %0d bits: port at 0x%04h, expected 0x%04h", bits, cap_port,
                             head + 16'(word));
                end
                head = cap_port;
            end
        end
        check("burst reads cut at every bit take their whole words only", 16'(mismatches), 16'd0);
        frame_skew = 0;

        $display("-- CAP_DATA bursts");
        head = cap_port;
        frame_bits(8'h0B, 16'h0408, 32 + 16 * 6);
        mismatches = 0;
        for (int index = 0; index < 6; index++)
            if (frame_word(index, 32 + 16 * 6) !== head + 16'(index)) mismatches++;
        check("burst of six shows six half words in order", 16'(mismatches), 16'd0);
        check("burst of six takes six half words", cap_port, head + 16'd6);
        head = cap_port;
        frame_bits(8'h0B, 16'h0407, 32 + 16 * 3);
        check("three-word burst from 0x0407 word 0", frame_word(0, 80), 16'h0777);
        check("three-word burst from 0x0407 word 1", frame_word(1, 80), head);
        check("three-word burst from 0x0407 word 2", frame_word(2, 80), head + 16'd1);
        check("three-word burst from 0x0407 takes two half words", cap_port, head + 16'd2);

        $display("-- CAP_DATA with the readback FIFO empty");
        supply(0);
        head = cap_port;
        underruns = cap_underruns;
        expect_register("CAP_DATA empty", 16'h0408, 16'h0000);
        check("empty read takes nothing", cap_port, head);
        check("empty read counts an underrun", 16'(cap_underruns - underruns), 16'd1);
        supply_bit = 40;
        supply_halves = 4;
        frame_bits(8'h03, 16'h0408, 48);
        check("read shown empty before a word arrives", frame_word(0, 48), 16'h0000);
        check("word arriving during an empty read is kept", cap_port, head);
        expect_register("CAP_DATA after the word arrived", 16'h0408, head);
        head = cap_port;
        supply(2);
        underruns = cap_underruns;
        frame_bits(8'h0B, 16'h0408, 32 + 16 * 4);
        check("burst past the FIFO word 0", frame_word(0, 96), head);
        check("burst past the FIFO word 1", frame_word(1, 96), head + 16'd1);
        check("burst past the FIFO word 2", frame_word(2, 96), 16'h0000);
        check("burst past the FIFO word 3", frame_word(3, 96), 16'h0000);
        check("burst past the FIFO takes what it showed", cap_port, head + 16'd2);
        check("burst past the FIFO counts two underruns", 16'(cap_underruns - underruns), 16'd2);
        head = cap_port;
        supply(1);
        supply_bit = 40;
        supply_halves = 3;
        frame_bits(8'h0B, 16'h0408, 32 + 16 * 3);
        check("burst with a late word, word 0", frame_word(0, 80), head);
        check("burst with a late word, word 1 shown empty", frame_word(1, 80), 16'h0000);
        check("burst with a late word, word 2", frame_word(2, 80), head + 16'd1);
        check("burst with a late word takes two half words", cap_port, head + 16'd2);
        supply(1 << 20);

        $display("-- capture status and flags");
        write_register(16'h0400, 16'h0001);
        expect_register("trigger rejected with BUSY", 16'h0003, 16'h0004);
        expect_register("TRIGGER_REFUSED after the rejected trigger", 16'h0404, 16'h0001);
        clear_errors();
        read_register(16'h0008, status_base);
        for (int state = 0; state < 6; state++) begin
            cap_state = 3'(state);
            #(200000);
            read_register(16'h0008, data);
            check($sformatf("STATUS CAP_DONE and CAP_ABORT in STATE %0d", state), data & 16'h6000,
                  state == 2 ? 16'h2000 : state >= 3 ? 16'h4000 : 16'h0000);
            check($sformatf("STATUS other bits in STATE %0d", state), data & ~16'h6000, status_base & ~16'h6000);
        end
        cap_state = 3'd0;

        $display("-- safety settings");
        write_register(16'h0181, 16'd100);
        expect_register("DIV_MARGIN 100 rejected with RANGE", 16'h0003, 16'h0001);
        clear_errors();
        write_register(16'h0181, 16'd20000);
        expect_register("DIV_MARGIN 20000 in force", 16'h0181, 16'd20000);
        write_register(16'h0183, 16'd11);
        expect_register("DET_WINDOW 11 rejected with RANGE", 16'h0003, 16'h0001);
        clear_errors();
        write_register(16'h0183, 16'd10);
        expect_register("DET_WINDOW 10 in force", 16'h0183, 16'd10);
        write_register(16'h0186, 16'd24);
        expect_register("DITHER 24 in force", 16'h0186, 16'd24);
        write_register(16'h0187, 16'd1);
        expect_register("0x0187 rejected with ADDRESS", 16'h0003, 16'h0002);
        clear_errors();
        expect_register("STEP_LIMIT reads the limit in force", 16'h0180, 16'd256);
        expect_register("TAP_STATUS", 16'h0188, 16'h0005);
        expect_register("RESTORE_COUNT", 16'h0189, 16'd3);
        expect_register("TAP_CODE 5", 16'h0195, 16'h8005);
        events_raise = 1'b1;
        #(1000000);
        events_raise = 1'b0;
        read_register(16'h0009, data);
        check("IRQ_STATUS supervisor events", data & 16'h0F00, 16'h0500);
        write_register(16'h0009, 16'h0100);
        read_register(16'h0009, data);
        check("IRQ_STATUS LOST_REF0 cleared", data & 16'h0F00, 16'h0400);
        write_register(16'h000A, 16'h0A00);
        read_register(16'h000A, data);
        check("supervisor enables sent", {12'd0, safety_enable}, 16'h000A);
        check("IRQ_ENABLE bits 11:8 read from the restore domain", data, 16'h0A00);

        $display("-- illegal writes");
        write_register(16'h0101, 16'd7);
        expect_register("MU_SHIFT keeps 16 after 7", 16'h0101, 16'd16);
        expect_register("ERROR RANGE", 16'h0003, 16'h0001);
        expect_register("ERROR_ADDR", 16'h0004, 16'h0101);
        write_register(16'h0101, 16'd23);
        expect_register("MU_SHIFT 23 accepted", 16'h0101, 16'd23);
        write_register(16'h0121, 16'h0080);
        expect_register("COEF_LOAD_I_HI keeps 0 after 0x0080", 16'h0121, 16'h0000);
        write_register(16'h0121, 16'hFF80);
        expect_register("COEF_LOAD_I_HI -128 accepted", 16'h0121, 16'hFF80);
        clear_errors();
        write_register(16'h0000, 16'h1234);
        expect_register("ERROR ADDRESS on ID write", 16'h0003, 16'h0002);
        write_register(16'h0180, 16'h0010);
        expect_register("ERROR RANGE on STEP_LIMIT 16", 16'h0003, 16'h0003);
        expect_register("ERROR_ADDR of STEP_LIMIT", 16'h0004, 16'h0180);
        clear_errors();
        write_register(16'h0180, 16'd300);
        expect_register("STEP_LIMIT 300 accepted", 16'h0003, 16'h0000);
        #(1000000);
        check("requested STEP_LIMIT reaches dp_clk", {3'd0, requested_limit}, 16'd300);
        expect_register("STEP_LIMIT still reads the limit in force", 16'h0180, 16'd256);
        expect_register("TAP_STATE", 16'h0109, 16'h000B);
        expect_register("TAP_RESIDUAL_LO", 16'h010A, 16'h5678);
        expect_register("TAP_RESIDUAL_HI", 16'h010B, 16'h1234);
        expect_register("TAP_BASELINE_LO", 16'h010C, 16'hABCD);
        expect_register("TAP_BASELINE_HI", 16'h010D, 16'h0009);
        expect_register("TAP_UPDATES", 16'h010E, 16'd42);
        expect_register("TAP_RESTORES", 16'h010F, 16'd2);
        frame_start();
        shift(8, 16'h55, ignored);
        frame_end();
        expect_register("ERROR COMMAND", 16'h0003, 16'h0008);
        clear_errors();
        expect_register("ERROR cleared", 16'h0003, 16'h0000);

        $display("-- frame cut short");
        frame_start();
        shift(8, 16'h02, ignored);
        shift(16, 16'h0002, ignored);
        shift(8, 16'hFF, ignored);
        frame_end();
        expect_register("SCRATCH after a cut frame", 16'h0002, 16'hA5C3);

        $display("-- configuration set");
        write_register(16'h0100, 16'h0003);
        write_register(16'h0102, 16'd200);
        write_register(16'h0104, 16'h2000);
        write_register(16'h0120, 16'h1111);
        launch_enable = 1'b0;
        write_register(16'h0014, 16'h0001);
        read_register(16'h0014, data);
        check("CFG_COMMIT pending", data, 16'h0001);
        write_register(16'h0103, 16'd5);
        expect_register("set register BUSY while pending", 16'h0003, 16'h0004);
        write_register(16'h0014, 16'h0001);
        expect_register("second commit BUSY while pending", 16'h0003, 16'h0004);
        check("dp still in bypass while pending", {14'd0, cfg_adapt[0], cfg_active[0]}, 16'h0000);
        clear_errors();
        launch_enable = 1'b1;
        wait_not_pending(16'h0014);
        check("dp ACTIVE and ADAPT", {14'd0, cfg_adapt[0], cfg_active[0]}, 16'h0003);
        check("dp ALIGN_DINT", {8'd0, cfg_align_dint[0]}, 16'd200);
        check("dp GAIN_II", cfg_gain_ii[0], 16'h2000);
        check("dp MU_SHIFT", {11'd0, cfg_mu_shift[0]}, 16'd23);
        check("dp COEF_LOAD tap 0 I", cfg_coef_load[0][15:0], 16'h1111);
        read_register(16'h0015, applied);
        check("CFG_APPLIED is an earlier multiframe", {15'd0, applied <= local_mf}, 16'h0001);

        $display("-- coefficient snapshot");
        write_register(16'h0016, 16'h0001);
        wait_not_pending(16'h0016);
        read_register(16'h0017, data);
        read_register(16'h0140, word0);
        check("COEF_LIVE tap 0 I", word0, 16'h1111 + data);
        expect_register("COEF_LIVE tap 0 I_HI", 16'h0141, 16'hFF80);

        $display("-- status");
        expect_register("STATUS", 16'h0008, 16'h106D);
        expect_register("GROUP_MARGIN R0b", 16'h0025, 16'hFFFE);
        expect_register("GROUP_CRC R0a", 16'h0022, 16'h0007);
        expect_register("LINK_STATUS link 1 high, link 0 low", 16'h0030, 16'h0003);
        expect_register("CLOCK_STATUS", 16'h0018, 16'h0117);

        $display("-- branch 1");
        write_register(16'h0201, 16'd9);
        expect_register("branch 1 MU_SHIFT", 16'h0201, VARIANT == 0 ? 16'd9 : 16'd0);
        expect_register("no error on branch 1", 16'h0003, 16'h0000);

        $display("-- dp reset alone with a commit pending");
        write_register(16'h0009, 16'hFFFF);
        write_register(16'h000A, 16'h0020);
        check("host_irq_n high", {15'd0, host_irq_n}, 16'h0001);
        write_register(16'h0014, 16'h0001);
        @(posedge dp_clk) dp_rst <= 1'b1;
        #(1000000);
        expect_register("CFG_COMMIT dropped", 16'h0014, 16'h0000);
        write_register(16'h0014, 16'h0001);
        expect_register("commit BUSY in dp reset", 16'h0003, 16'h0004);
        check("dp set back to bypass", {14'd0, cfg_adapt[0], cfg_active[0]}, 16'h0000);
        check("host_irq_n low on DP_RESET", {15'd0, host_irq_n}, 16'h0000);
        expect_register("IRQ_STATUS DP_RESET, LINK0_DOWN and ERROR", 16'h0009, 16'h8021);
        @(posedge dp_clk) dp_rst <= 1'b0;
        #(1000000);
        clear_errors();
        write_register(16'h0014, 16'h0001);
        wait_not_pending(16'h0014);
        check("set applied after dp release", {14'd0, cfg_adapt[0], cfg_active[0]}, 16'h0003);

        $display("-- ctrl reset alone in mid-frame");
        frame_start();
        shift(8, 16'h02, ignored);
        shift(8, 16'h00, ignored);
        @(posedge ctrl_clk) ctrl_rst <= 1'b1;
        shift(8, 16'h02, ignored);
        @(posedge ctrl_clk) ctrl_rst <= 1'b0;
        shift(16, 16'h5A5A, ignored);
        frame_end();
        expect_register("SCRATCH reset, frame ignored", 16'h0002, 16'h0000);
        check("datapath keeps its set", {14'd0, cfg_adapt[0], cfg_active[0]}, 16'h0003);

        $display("-- access in the first cycle after a ctrl reset");
        @(posedge ctrl_clk) ctrl_rst <= 1'b1;
        #(500000);
        @(posedge ctrl_clk) ctrl_rst <= 1'b0;
        host_cs_n = 1'b0;
        #(SCLK_HALF);
        shift(8, 16'h02, ignored);
        shift(16, 16'h0002, ignored);
        shift(16, 16'h3C3C, ignored);
        frame_end();
        expect_register("first frame after release", 16'h0002, 16'h3C3C);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_register_bus failed");
        $finish;
    end

endmodule
