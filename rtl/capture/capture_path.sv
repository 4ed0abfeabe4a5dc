// Capture path and SDRAM controller
module capture_path #(
    parameter int VARIANT        = 0,
    parameter int INIT_CYCLES    = 15360,
    parameter int REFRESH_CYCLES = 600
) (
    // Datapath streams
    input  logic             dp_clk,
    input  logic             dp_rst,
    input  logic [3:0]       rx_valid,
    input  logic [3:0]       rx_stale,
    input  logic [3:0][13:0] rx_i,
    input  logic [3:0][13:0] rx_q,
    input  logic [1:0]       tx_valid,
    input  logic [1:0]       tx_stale,
    input  logic [1:0][13:0] tx_i,
    input  logic [1:0][13:0] tx_q,

    // SDRAM controller and pins
    input  logic             sdram_clk,
    input  logic             sdram_clk_shift,
    input  logic             sdram_rst,
    output logic             sdram_clk_pin,
    output logic             sdram_cke,
    output logic             sdram_cs_n,
    output logic             sdram_ras_n,
    output logic             sdram_cas_n,
    output logic             sdram_we_n,
    output logic [1:0]       sdram_ba,
    output logic [12:0]      sdram_a,
    output logic [3:0]       sdram_dqm,
    inout  wire  [31:0]      sdram_dq,

    // Register slave for 0x0400 to 0x040F
    input  logic             ctrl_clk,
    input  logic             ctrl_rst,
    input  logic [3:0]       reg_waddr,
    input  logic [15:0]      reg_wdata,
    input  logic             reg_write,
    output logic [1:0]       reg_write_error,
    input  logic [3:0]       reg_raddr,
    output logic [15:0]      reg_rdata,
    output logic             reg_rdata_valid,
    output logic [15:0]      reg_rdata_next,
    output logic             reg_rdata_next_valid,
    input  logic             reg_read,
    input  logic             reg_read_empty,
    output logic             cap_busy,
    output logic             cap_done,
    output logic             cap_aborted,
    output logic             cap_done_event,
    output logic             cap_abort_event
);

    // FIFO resets, each the union of its two domains, released on each side by its own clock
    logic capture_wr_rst;
    logic capture_rd_rst;
    logic xfer_sdram_rst;
    logic xfer_ctrl_rst;

    // Local copies of dp_rst and ctrl_rst for the SDRAM side. The placer puts each copy next to
    // its synchronizer, so the release crosses a short route. Taken straight from the shared
    // reset registers, the release took up to 6.84 ns of the 6.21 ns that the crossing check
    // allows. keep stops synthesis from merging a copy with another register of the same form.
    (* keep *) logic dp_rst_copy;
    (* keep *) logic ctrl_rst_copy;

    // Assert at once, release on the next edge
    always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) dp_rst_copy <= 1'b1;
        else        dp_rst_copy <= 1'b0;
    end

    always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) ctrl_rst_copy <= 1'b1;
        else          ctrl_rst_copy <= 1'b0;
    end

    reset_sync capture_wr_reset (.clk(dp_clk), .rst_in(dp_rst || sdram_rst), .rst_out(capture_wr_rst));
    reset_sync capture_rd_reset (.clk(sdram_clk), .rst_in(dp_rst_copy || sdram_rst), .rst_out(capture_rd_rst));
    reset_sync xfer_sdram_reset (.clk(sdram_clk), .rst_in(ctrl_rst_copy || sdram_rst), .rst_out(xfer_sdram_rst));
    reset_sync xfer_ctrl_reset (.clk(ctrl_clk), .rst_in(ctrl_rst || sdram_rst), .rst_out(xfer_ctrl_rst));

    // Capture writer and capture FIFO
    logic        writer_enable;
    logic        writer_generation;
    logic [2:0]  writer_select;
    logic [1:0]  writer_overflow;
    logic        push;
    logic [32:0] push_data;
    logic        fifo_full;
    logic        fifo_pop;
    logic        fifo_valid;
    logic        fifo_next_valid;
    logic [32:0] fifo_data;
    logic [32:0] fifo_next_data;
    logic [10:0] fifo_level;

    capture_writer #(.VARIANT(VARIANT)) writer (
        .dp_clk,
        .rst(capture_wr_rst),
        .rx_valid,
        .rx_stale,
        .rx_i,
        .rx_q,
        .tx_valid,
        .tx_stale,
        .tx_i,
        .tx_q,
        .enable_async(writer_enable),
        .generation_async(writer_generation),
        .select_async(writer_select),
        .overflow(writer_overflow),
        .push,
        .push_data,
        .fifo_full
    );

    capture_fifo #(.ADDR_BITS(10), .WIDTH(33), .DISTRIBUTED(1'b0)) capture_buffer (
        .wr_clk(dp_clk),
        .wr_rst(capture_wr_rst),
        .wr_en(push),
        .wr_data(push_data),
        .wr_full(fifo_full),
        .wr_used(),
        .rd_clk(sdram_clk),
        .rd_rst(capture_rd_rst),
        .rd_pop(fifo_pop),
        .rd_valid(fifo_valid),
        .rd_next_valid(fifo_next_valid),
        .rd_data(fifo_data),
        .rd_next_data(fifo_next_data),
        .rd_level(fifo_level)
    );

    // Sequencer, controller and readback engine
    logic        command_toggle;
    logic [1:0]  command_kind;
    logic [2:0]  command_select;
    logic [15:0] command_length;
    logic [20:0] command_address;
    logic [15:0] command_bursts;
    logic        ack_toggle;
    logic        ack_started;
    logic        ack_generation;
    logic        status_toggle;
    logic        status_generation;
    logic [1:0]  status_state;
    logic [1:0]  status_cause;
    logic [15:0] status_pages;
    logic        status_ack_toggle;
    logic        readback_push;
    logic [31:0] readback_data;
    logic [5:0]  readback_used;
    logic        next_cke;
    logic [3:0]  next_command;
    logic [1:0]  next_ba;
    logic [12:0] next_a;
    logic        next_dqm;
    logic [31:0] next_dq;
    logic        next_dq_enable;
    logic [31:0] dq_in;

    capture_sdram #(
        .INIT_CYCLES(INIT_CYCLES),
        .REFRESH_CYCLES(REFRESH_CYCLES)
    ) controller (
        .sdram_clk,
        .sdram_rst,
        .capture_rst(capture_rd_rst),
        .xfer_rst(xfer_sdram_rst),
        .fifo_valid,
        .fifo_next_valid,
        .fifo_data,
        .fifo_next_data,
        .fifo_level,
        .fifo_pop,
        .writer_enable,
        .writer_generation,
        .writer_select,
        .writer_overflow_async(writer_overflow),
        .command_toggle_async(command_toggle),
        .command_kind,
        .command_select,
        .command_length,
        .command_address,
        .command_bursts,
        .ack_toggle,
        .ack_started,
        .ack_generation,
        .status_toggle,
        .status_generation,
        .status_state,
        .status_cause,
        .status_pages,
        .status_ack_async(status_ack_toggle),
        .readback_push,
        .readback_data,
        .readback_used,
        .next_cke,
        .next_command,
        .next_ba,
        .next_a,
        .next_dqm,
        .next_dq,
        .next_dq_enable,
        .dq_in
    );

    capture_pins pins (
        .sdram_clk,
        .sdram_clk_shift,
        .sdram_rst,
        .next_cke,
        .next_command,
        .next_ba,
        .next_a,
        .next_dqm,
        .next_dq,
        .next_dq_enable,
        .dq_in,
        .sdram_clk_pin,
        .sdram_cke,
        .sdram_cs_n,
        .sdram_ras_n,
        .sdram_cas_n,
        .sdram_we_n,
        .sdram_ba,
        .sdram_a,
        .sdram_dqm,
        .sdram_dq
    );

    // Readback FIFO and register slave
    logic        readback_pop;
    logic        readback_valid;
    logic [31:0] readback_word;
    logic        readback_next_valid;
    logic [31:0] readback_next_word;

    capture_fifo #(.ADDR_BITS(5), .WIDTH(32), .DISTRIBUTED(1'b1)) readback_buffer (
        .wr_clk(sdram_clk),
        .wr_rst(xfer_sdram_rst),
        .wr_en(readback_push),
        .wr_data(readback_data),
        .wr_full(),
        .wr_used(readback_used),
        .rd_clk(ctrl_clk),
        .rd_rst(xfer_ctrl_rst),
        .rd_pop(readback_pop),
        .rd_valid(readback_valid),
        .rd_next_valid(readback_next_valid),
        .rd_data(readback_word),
        .rd_next_data(readback_next_word),
        .rd_level()
    );

    capture_regs #(.VARIANT(VARIANT)) registers (
        .ctrl_clk,
        .ctrl_rst,
        .xfer_rst(xfer_ctrl_rst),
        .reg_waddr,
        .reg_wdata,
        .reg_write,
        .reg_write_error,
        .reg_raddr,
        .reg_rdata,
        .reg_rdata_valid,
        .reg_rdata_next,
        .reg_rdata_next_valid,
        .reg_read,
        .reg_read_empty,
        .cap_busy,
        .cap_done,
        .cap_aborted,
        .cap_done_event,
        .cap_abort_event,
        .command_toggle,
        .command_kind,
        .command_select,
        .command_length,
        .command_address,
        .command_bursts,
        .ack_toggle_async(ack_toggle),
        .ack_started,
        .ack_generation,
        .status_toggle_async(status_toggle),
        .status_generation,
        .status_state,
        .status_cause,
        .status_pages,
        .status_ack_toggle,
        .readback_valid,
        .readback_data(readback_word),
        .readback_next_valid,
        .readback_next_data(readback_next_word),
        .readback_pop
    );

endmodule
