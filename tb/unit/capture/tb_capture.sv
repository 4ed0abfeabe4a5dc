`timescale 1ps/1ps
// Capture path testbench

module tb_capture;

    parameter int VARIANT = 0;

    localparam int DP_PERIOD = 8138;
    localparam int SDRAM_PERIOD = 6510;
    localparam int CTRL_PERIOD = 32552;
    localparam int PAGE_WORDS = 512;

    // FPGA clock-to-out plus trace to the SDRAM, assumed
    localparam int BOARD_DELAY = 1000;

    `include "capture_stream.svh"

    // Clocks with unrelated phases
    logic dp_clk = 1'b0;
    logic sdram_clk = 1'b0;
    logic ctrl_clk = 1'b0;
    logic sdram_clock_run = 1'b1;

    initial begin
        #1700;
        forever #(DP_PERIOD / 2) dp_clk = ~dp_clk;
    end

    initial begin
        #2900;
        forever begin
            #(SDRAM_PERIOD / 2);
            if (sdram_clock_run || sdram_clk) sdram_clk = ~sdram_clk;
        end
    end

    initial begin
        #11300;
        forever #(CTRL_PERIOD / 2) ctrl_clk = ~ctrl_clk;
    end

    // Shifted SDRAM clock, 270 degrees late unless +shift_ps asks for another delay
    int   shift_ps = 3 * SDRAM_PERIOD / 4;
    logic sdram_clk_delayed = 1'b0;
    logic sdram_clk_shift;

    initial void'($value$plusargs("shift_ps=%d", shift_ps));

    // Toggle the copy once per edge, which needs no value carried across the delay
    always @(posedge sdram_clk or negedge sdram_clk) begin
        fork
            begin
                #(shift_ps);
                sdram_clk_delayed = ~sdram_clk_delayed;
            end
        join_none
    end
    assign sdram_clk_shift = (shift_ps == 0) ? sdram_clk : sdram_clk_delayed;

    // Domain resets, asserted at once and released through three stages
    logic dp_reset_request = 1'b0;
    logic sdram_reset_request = 1'b0;
    logic ctrl_reset_request = 1'b0;
    logic dp_rst;
    logic sdram_rst;
    logic ctrl_rst;

    // Raise the requests after time zero, so that the synchronizers see an edge
    initial begin
        #1;
        dp_reset_request = 1'b1;
        sdram_reset_request = 1'b1;
        ctrl_reset_request = 1'b1;
    end

    reset_sync dp_reset_sync (.clk(dp_clk), .rst_in(dp_reset_request), .rst_out(dp_rst));
    reset_sync sdram_reset_sync (.clk(sdram_clk), .rst_in(sdram_reset_request), .rst_out(sdram_rst));
    reset_sync ctrl_reset_sync (.clk(ctrl_clk), .rst_in(ctrl_reset_request), .rst_out(ctrl_rst));

    // Datapath streams
    logic [3:0]       rx_valid = '0;
    logic [3:0]       rx_stale = '0;
    logic [3:0][13:0] rx_i = '0;
    logic [3:0][13:0] rx_q = '0;
    logic [1:0]       tx_valid = '0;
    logic [1:0]       tx_stale = '0;
    logic [1:0][13:0] tx_i = '0;
    logic [1:0][13:0] tx_q = '0;
    longint           slot = 0;
    logic             slot_phase = 1'b0;
    logic             stream_run = 1'b1;

    // Drive one sample per group in every two-cycle slot, the receive groups first. A pause
    // starts only at a slot boundary and holds the slot count, so the samples stay consecutive.
    always @(posedge dp_clk) begin
        logic [28:0] sample;

        rx_valid <= '0;
        tx_valid <= '0;
        if (stream_run || slot_phase) begin
            if (!slot_phase) begin
                for (int group = 0; group < 4; group++) begin
                    sample = source_sample(group, slot);
                    rx_stale[group] <= sample[28];
                    rx_i[group] <= sample[27:14];
                    rx_q[group] <= sample[13:0];
                end
                if (!dp_rst) rx_valid <= '1;
            end else begin
                for (int group = 0; group < 2; group++) begin
                    sample = source_sample(4 + group, slot);
                    tx_stale[group] <= sample[28];
                    tx_i[group] <= sample[27:14];
                    tx_q[group] <= sample[13:0];
                end
                if (!dp_rst) tx_valid <= '1;
                slot <= slot + 1;
            end
            slot_phase <= !slot_phase;
        end
    end

    // Register slave
    logic [3:0]  reg_waddr = '0;
    logic [15:0] reg_wdata = '0;
    logic        reg_write = 1'b0;
    logic [1:0]  reg_write_error;
    logic [3:0]  reg_raddr = '0;
    logic [15:0] reg_rdata;
    logic        reg_rdata_valid;
    logic [15:0] reg_rdata_next;
    logic        reg_rdata_next_valid;
    logic        reg_read = 1'b0;
    logic        reg_read_empty = 1'b0;
    logic        cap_busy;
    logic        cap_done;
    logic        cap_aborted;
    logic        cap_done_event;
    logic        cap_abort_event;

    // SDRAM pins
    logic        sdram_clk_pin;
    logic        sdram_cke;
    logic        sdram_cs_n;
    logic        sdram_ras_n;
    logic        sdram_cas_n;
    logic        sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;

    logic        part_cke;
    logic        part_cs_n;
    logic        part_ras_n;
    logic        part_cas_n;
    logic        part_we_n;
    logic [1:0]  part_ba;
    logic [12:0] part_a;
    logic [3:0]  part_dqm;
    logic [31:0] part_dq_in;

    capture_path #(
        .VARIANT (VARIANT)
    ) dut (
        .dp_clk               (dp_clk),
        .dp_rst               (dp_rst),
        .rx_valid             (rx_valid),
        .rx_stale             (rx_stale),
        .rx_i                 (rx_i),
        .rx_q                 (rx_q),
        .tx_valid             (tx_valid),
        .tx_stale             (tx_stale),
        .tx_i                 (tx_i),
        .tx_q                 (tx_q),
        .sdram_clk            (sdram_clk),
        .sdram_clk_shift      (sdram_clk_shift),
        .sdram_rst            (sdram_rst),
        .sdram_clk_pin        (sdram_clk_pin),
        .sdram_cke            (sdram_cke),
        .sdram_cs_n           (sdram_cs_n),
        .sdram_ras_n          (sdram_ras_n),
        .sdram_cas_n          (sdram_cas_n),
        .sdram_we_n           (sdram_we_n),
        .sdram_ba             (sdram_ba),
        .sdram_a              (sdram_a),
        .sdram_dqm            (sdram_dqm),
        .sdram_dq             (sdram_dq),
        .ctrl_clk             (ctrl_clk),
        .ctrl_rst             (ctrl_rst),
        .reg_waddr            (reg_waddr),
        .reg_wdata            (reg_wdata),
        .reg_write            (reg_write),
        .reg_write_error      (reg_write_error),
        .reg_raddr            (reg_raddr),
        .reg_rdata            (reg_rdata),
        .reg_rdata_valid      (reg_rdata_valid),
        .reg_rdata_next       (reg_rdata_next),
        .reg_rdata_next_valid (reg_rdata_next_valid),
        .reg_read             (reg_read),
        .reg_read_empty       (reg_read_empty),
        .cap_busy             (cap_busy),
        .cap_done             (cap_done),
        .cap_aborted          (cap_aborted),
        .cap_done_event       (cap_done_event),
        .cap_abort_event      (cap_abort_event)
    );

    // Delay the FPGA outputs to the part, so that the part samples the command of the previous edge
    assign #(BOARD_DELAY) part_cke = sdram_cke;
    assign #(BOARD_DELAY) part_cs_n = sdram_cs_n;
    assign #(BOARD_DELAY) part_ras_n = sdram_ras_n;
    assign #(BOARD_DELAY) part_cas_n = sdram_cas_n;
    assign #(BOARD_DELAY) part_we_n = sdram_we_n;
    assign #(BOARD_DELAY) part_ba = sdram_ba;
    assign #(BOARD_DELAY) part_a = sdram_a;
    assign #(BOARD_DELAY) part_dqm = sdram_dqm;
    assign #(BOARD_DELAY) part_dq_in = sdram_dq;

    // Pin clock output delay plus both flights, assumed within the 4.0 to 5.5 ns of the interface budget
    sdram_model #(
        .FLIGHT_PS (4500)
    ) part (
        .clk   (sdram_clk_pin),
        .cke   (part_cke),
        .cs_n  (part_cs_n),
        .ras_n (part_ras_n),
        .cas_n (part_cas_n),
        .we_n  (part_we_n),
        .ba    (part_ba),
        .a     (part_a),
        .dqm   (part_dqm),
        .dq_in (part_dq_in),
        .dq    (sdram_dq)
    );

    // Fight the part on the data bus when asked to, to show the contention check
    logic bus_fight = 1'b0;

    assign sdram_dq = (bus_fight && part.drive_enable) ? 32'h0 : 'z;

    `include "tb_capture_checks.svh"
    `include "tb_capture_host.svh"
    `include "tb_capture_tests.svh"

endmodule
