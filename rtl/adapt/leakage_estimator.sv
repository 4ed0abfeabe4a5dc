// Leakage estimator

module leakage_estimator #(
  parameter int VARIANT        = 0,
  parameter int HALF           = 0,
  parameter int OUTPUT_LATENCY = 10
) (
  input  logic                dp_clk,
  input  logic                dp_rst,

  // Window setting
  input  logic [3:0]          cfg_det_window,

  // Sample of this unit
  input  logic                in_valid,
  input  logic [15:0]         in_slot,
  input  logic signed [15:0]  x_i,
  input  logic signed [15:0]  x_q,
  input  logic                x_stale,
  input  logic                x_lost,
  input  logic signed [13:0]  d_i,
  input  logic signed [13:0]  d_q,
  input  logic                d_stale,
  input  logic                precancel,
  input  logic signed [13:0]  o_i,
  input  logic signed [13:0]  o_q,

  // Other half in B
  input  logic signed [15:0]  peer_x_i,
  input  logic signed [15:0]  peer_x_q,
  input  logic                peer_x_stale,
  input  logic signed [13:0]  peer_d_i,
  input  logic signed [13:0]  peer_d_q,
  input  logic                peer_d_stale,
  input  logic signed [13:0]  peer_o_i,
  input  logic signed [13:0]  peer_o_q,
  output logic                sum_peer_out_valid,
  output logic [47:0]         sum_peer_out,
  input  logic                sum_peer_in_valid,
  input  logic [47:0]         sum_peer_in,

  // Window results at the detect slot
  output logic                det_valid,
  output logic                det_solvable,
  output logic [31:0]         det_rho,
  output logic [31:0]         det_total,
  output logic [31:0]         det_spectrum,
  output logic [47:0]         det_rx_power,
  output logic [47:0]         det_ref_power,
  output logic [47:0]         det_out_power,
  output logic                det_ref_stale,
  output logic                det_ref_lost,
  output logic                det_rx_stale,
  output logic                det_precancelled,

  // Window solve at the solve slot
  output logic                sol_valid,
  output logic                sol_solved,
  output logic [7:0][23:0]    sol_w_i,
  output logic [7:0][23:0]    sol_w_q,

  // Snapshot
  input  logic                snap_start,
  input  logic [15:0]         snap_first,
  output logic                snap_busy,
  output logic                snap_done,
  output logic                snap_solvable,
  output logic [31:0]         snap_rho,
  output logic [31:0]         snap_total,
  output logic [31:0]         snap_spectrum,
  output logic [7:0][23:0]    snap_w_i,
  output logic [7:0][23:0]    snap_w_q,

  // Raw sums
  input  logic [6:0]          rd_addr,
  output logic [47:0]         rd_data
);

  localparam bit SPLIT = VARIANT != 0;
  localparam bit LEAD  = !SPLIT || HALF == 0;

  // Take DET_WINDOW while the reset is asserted and in the cycle of its release
  logic       taking;
  logic [3:0] window_log2;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) taking <= 1'b1;
    else        taking <= 1'b0;
  end

  always_ff @(posedge dp_clk) begin
    if (taking) window_log2 <= cfg_det_window;
  end

  // Window sums, with the other half's words taken into a register
  logic        peer_valid;
  logic [47:0] peer_word;
  logic        window_start, window_end;
  logic [15:0] window_slot, next_slot;
  logic        flag_ref_stale, flag_ref_lost, flag_rx_stale, flag_precancelled;
  logic        r0_valid;
  logic [47:0] r0;
  logic        word_valid;
  logic [5:0]  word_id;
  logic [47:0] word;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      peer_valid <= 1'b0;
      peer_word  <= '0;
    end else begin
      peer_valid <= SPLIT && HALF == 0 && sum_peer_in_valid;
      peer_word  <= sum_peer_in;
    end
  end

  estimator_sums #(.VARIANT(VARIANT), .HALF(HALF), .OUTPUT_LATENCY(OUTPUT_LATENCY)) sums (
    .dp_clk, .dp_rst, .window_log2,
    .in_valid, .in_slot, .x_i, .x_q, .x_stale, .x_lost, .d_i, .d_q, .d_stale, .precancel, .o_i, .o_q,
    .peer_x_i, .peer_x_q, .peer_x_stale, .peer_d_i, .peer_d_q, .peer_d_stale, .peer_o_i, .peer_o_q,
    .peer_word_valid(peer_valid), .peer_word,
    .window_start, .window_slot, .next_slot, .window_end, .flag_ref_stale, .flag_ref_lost, .flag_rx_stale,
    .flag_precancelled, .r0_valid, .r0, .word_valid, .word_id, .word
  );

  if (!LEAD) begin : share
    // Send the partial sums to half 0
    always_ff @(posedge dp_clk or posedge dp_rst) begin
      if (dp_rst) begin
        sum_peer_out_valid <= 1'b0;
        sum_peer_out       <= '0;
      end else begin
        sum_peer_out_valid <= word_valid;
        sum_peer_out       <= word;
      end
    end

    logic unused_share;

    assign unused_share = ^{window_start, window_slot, next_slot, window_end, flag_ref_stale, flag_ref_lost, flag_rx_stale,
                            flag_precancelled, r0_valid, r0, word_id, snap_start, snap_first, rd_addr};

    assign det_valid        = 1'b0;
    assign det_solvable     = 1'b0;
    assign det_rho          = '0;
    assign det_total        = '0;
    assign det_spectrum     = '0;
    assign det_rx_power     = '0;
    assign det_ref_power    = '0;
    assign det_out_power    = '0;
    assign det_ref_stale    = 1'b0;
    assign det_ref_lost     = 1'b0;
    assign det_rx_stale     = 1'b0;
    assign det_precancelled = 1'b0;
    assign sol_valid        = 1'b0;
    assign sol_solved       = 1'b0;
    assign sol_w_i          = '0;
    assign sol_w_q          = '0;
    assign snap_busy        = 1'b0;
    assign snap_done        = 1'b0;
    assign snap_solvable    = 1'b0;
    assign snap_rho         = '0;
    assign snap_total       = '0;
    assign snap_spectrum    = '0;
    assign snap_w_i         = '0;
    assign snap_w_q         = '0;
    assign rd_data          = '0;
  end else begin : results
    logic        total_valid;
    logic [5:0]  total_id;
    logic [47:0] total_word;
    logic        total_end;
    logic        solve_due, snapshot_due, snapshot_live;
    logic        window_member;
    logic [6:0]  window_remaining;

    assign sum_peer_out_valid = 1'b0;
    assign sum_peer_out       = '0;

    estimator_results #(.VARIANT(VARIANT), .OUTPUT_LATENCY(OUTPUT_LATENCY)) results (
      .dp_clk, .dp_rst, .window_log2,
      .window_start, .window_slot, .next_slot, .window_end, .flag_ref_stale, .flag_ref_lost, .flag_rx_stale,
      .flag_precancelled, .r0_valid, .r0, .word_valid, .word_id, .word,
      .det_valid, .det_solvable, .det_rho, .det_total, .det_spectrum, .det_rx_power, .det_ref_power,
      .det_out_power, .det_ref_stale, .det_ref_lost, .det_rx_stale, .det_precancelled,
      .sol_valid,
      .snap_start, .snap_first, .snap_busy, .snap_done, .snap_solvable, .snap_rho, .snap_total, .snap_spectrum,
      .total_valid, .total_id, .total_word, .total_end, .solve_due, .snapshot_due, .snapshot_live,
      .window_member, .window_remaining, .rd_addr, .rd_data
    );

    // Channel solve of the windows and snapshots
    estimator_solve channel (
      .dp_clk, .dp_rst, .window_end, .window_log2, .window_member, .window_remaining,
      .word_valid, .word_id, .word, .total_valid, .total_id, .total_word, .total_end, .solve_due, .snapshot_due,
      .snapshot_live, .snap_start, .sol_solved, .sol_w_i, .sol_w_q, .snap_w_i, .snap_w_q
    );
  end

endmodule
