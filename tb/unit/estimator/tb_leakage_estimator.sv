// Leakage estimator test wrapper

module tb_leakage_estimator #(
  parameter int VARIANT = 0
) (
  input  logic               dp_clk,
  input  logic               dp_rst,
  input  logic [3:0]         cfg_det_window,
  input  logic               in_valid,
  input  logic [15:0]        in_slot,

  input  logic [1:0][15:0]   x_i,
  input  logic [1:0][15:0]   x_q,
  input  logic [1:0]         x_stale,
  input  logic [1:0]         x_lost,
  input  logic [1:0][13:0]   d_i,
  input  logic [1:0][13:0]   d_q,
  input  logic [1:0]         d_stale,
  input  logic [1:0]         precancel,
  input  logic [1:0][13:0]   o_i,
  input  logic [1:0][13:0]   o_q,

  output logic               det_valid,
  output logic               det_solvable,
  output logic [31:0]        det_rho,
  output logic [31:0]        det_total,
  output logic [31:0]        det_spectrum,
  output logic [47:0]        det_rx_power,
  output logic [47:0]        det_ref_power,
  output logic [47:0]        det_out_power,
  output logic               det_ref_stale,
  output logic               det_ref_lost,
  output logic               det_rx_stale,
  output logic               det_precancelled,

  output logic               sol_valid,
  output logic               sol_solved,
  output logic [7:0][23:0]   sol_w_i,
  output logic [7:0][23:0]   sol_w_q,

  input  logic               snap_start,
  input  logic [15:0]        snap_first,
  output logic               snap_busy,
  output logic               snap_done,
  output logic               snap_solvable,
  output logic [31:0]        snap_rho,
  output logic [31:0]        snap_total,
  output logic [31:0]        snap_spectrum,
  output logic [7:0][23:0]   snap_w_i,
  output logic [7:0][23:0]   snap_w_q,

  input  logic [6:0]         rd_addr,
  output logic [47:0]        rd_data,

  // Any result output of half 1 away from zero
  output logic               odd_results_active
);

  localparam int HALVES = 1 + VARIANT;

  // Result outputs per half
  logic               det_valid_h [2];
  logic               det_solvable_h [2];
  logic [31:0]        det_rho_h [2];
  logic [31:0]        det_total_h [2];
  logic [31:0]        det_spectrum_h [2];
  logic [47:0]        det_rx_power_h [2];
  logic [47:0]        det_ref_power_h [2];
  logic [47:0]        det_out_power_h [2];
  logic               det_ref_stale_h [2];
  logic               det_ref_lost_h [2];
  logic               det_rx_stale_h [2];
  logic               det_precancelled_h [2];
  logic               sol_valid_h [2];
  logic               sol_solved_h [2];
  logic [7:0][23:0]   sol_w_i_h [2];
  logic [7:0][23:0]   sol_w_q_h [2];
  logic               snap_busy_h [2];
  logic               snap_done_h [2];
  logic               snap_solvable_h [2];
  logic [31:0]        snap_rho_h [2];
  logic [31:0]        snap_total_h [2];
  logic [31:0]        snap_spectrum_h [2];
  logic [7:0][23:0]   snap_w_i_h [2];
  logic [7:0][23:0]   snap_w_q_h [2];
  logic [47:0]        rd_data_h [2];

  // Partial sums from half 1 to half 0
  logic               sum_peer_valid [2];
  logic [47:0]        sum_peer [2];

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    localparam int PEER = 1 - h;

    // Tie the peer inputs to zero in A, and the sum input of half 1
    logic signed [15:0] peer_x_i;
    logic signed [15:0] peer_x_q;
    logic               peer_x_stale;
    logic signed [13:0] peer_d_i;
    logic signed [13:0] peer_d_q;
    logic               peer_d_stale;
    logic signed [13:0] peer_o_i;
    logic signed [13:0] peer_o_q;
    logic               sum_in_valid;
    logic [47:0]        sum_in;

    if (VARIANT == 1) begin : g_peer
      assign peer_x_i     = x_i[PEER];
      assign peer_x_q     = x_q[PEER];
      assign peer_x_stale = x_stale[PEER];
      assign peer_d_i     = d_i[PEER];
      assign peer_d_q     = d_q[PEER];
      assign peer_d_stale = d_stale[PEER];
      assign peer_o_i     = o_i[PEER];
      assign peer_o_q     = o_q[PEER];
      assign sum_in_valid = (h == 0) ? sum_peer_valid[1] : 1'b0;
      assign sum_in       = (h == 0) ? sum_peer[1] : 48'd0;
    end else begin : g_tie
      assign peer_x_i     = '0;
      assign peer_x_q     = '0;
      assign peer_x_stale = 1'b0;
      assign peer_d_i     = '0;
      assign peer_d_q     = '0;
      assign peer_d_stale = 1'b0;
      assign peer_o_i     = '0;
      assign peer_o_q     = '0;
      assign sum_in_valid = 1'b0;
      assign sum_in       = '0;
    end

    leakage_estimator #(.VARIANT(VARIANT), .HALF(h)) dut (
      .dp_clk             (dp_clk),
      .dp_rst             (dp_rst),
      .cfg_det_window     (cfg_det_window),
      .in_valid           (in_valid),
      .in_slot            (in_slot),
      .x_i                (x_i[h]),
      .x_q                (x_q[h]),
      .x_stale            (x_stale[h]),
      .x_lost             (x_lost[h]),
      .d_i                (d_i[h]),
      .d_q                (d_q[h]),
      .d_stale            (d_stale[h]),
      .precancel          (precancel[h]),
      .o_i                (o_i[h]),
      .o_q                (o_q[h]),
      .peer_x_i           (peer_x_i),
      .peer_x_q           (peer_x_q),
      .peer_x_stale       (peer_x_stale),
      .peer_d_i           (peer_d_i),
      .peer_d_q           (peer_d_q),
      .peer_d_stale       (peer_d_stale),
      .peer_o_i           (peer_o_i),
      .peer_o_q           (peer_o_q),
      .sum_peer_out_valid (sum_peer_valid[h]),
      .sum_peer_out       (sum_peer[h]),
      .sum_peer_in_valid  (sum_in_valid),
      .sum_peer_in        (sum_in),
      .det_valid          (det_valid_h[h]),
      .det_solvable       (det_solvable_h[h]),
      .det_rho            (det_rho_h[h]),
      .det_total          (det_total_h[h]),
      .det_spectrum       (det_spectrum_h[h]),
      .det_rx_power       (det_rx_power_h[h]),
      .det_ref_power      (det_ref_power_h[h]),
      .det_out_power      (det_out_power_h[h]),
      .det_ref_stale      (det_ref_stale_h[h]),
      .det_ref_lost       (det_ref_lost_h[h]),
      .det_rx_stale       (det_rx_stale_h[h]),
      .det_precancelled   (det_precancelled_h[h]),
      .sol_valid          (sol_valid_h[h]),
      .sol_solved         (sol_solved_h[h]),
      .sol_w_i            (sol_w_i_h[h]),
      .sol_w_q            (sol_w_q_h[h]),
      .snap_start         (snap_start),
      .snap_first         (snap_first),
      .snap_busy          (snap_busy_h[h]),
      .snap_done          (snap_done_h[h]),
      .snap_solvable      (snap_solvable_h[h]),
      .snap_rho           (snap_rho_h[h]),
      .snap_total         (snap_total_h[h]),
      .snap_spectrum      (snap_spectrum_h[h]),
      .snap_w_i           (snap_w_i_h[h]),
      .snap_w_q           (snap_w_q_h[h]),
      .rd_addr            (rd_addr),
      .rd_data            (rd_data_h[h])
    );
  end

  // Half 0 gives every result
  assign det_valid        = det_valid_h[0];
  assign det_solvable     = det_solvable_h[0];
  assign det_rho          = det_rho_h[0];
  assign det_total        = det_total_h[0];
  assign det_spectrum     = det_spectrum_h[0];
  assign det_rx_power     = det_rx_power_h[0];
  assign det_ref_power    = det_ref_power_h[0];
  assign det_out_power    = det_out_power_h[0];
  assign det_ref_stale    = det_ref_stale_h[0];
  assign det_ref_lost     = det_ref_lost_h[0];
  assign det_rx_stale     = det_rx_stale_h[0];
  assign det_precancelled = det_precancelled_h[0];
  assign sol_valid        = sol_valid_h[0];
  assign sol_solved       = sol_solved_h[0];
  assign sol_w_i          = sol_w_i_h[0];
  assign sol_w_q          = sol_w_q_h[0];
  assign snap_busy        = snap_busy_h[0];
  assign snap_done        = snap_done_h[0];
  assign snap_solvable    = snap_solvable_h[0];
  assign snap_rho         = snap_rho_h[0];
  assign snap_total       = snap_total_h[0];
  assign snap_spectrum    = snap_spectrum_h[0];
  assign snap_w_i         = snap_w_i_h[0];
  assign snap_w_q         = snap_w_q_h[0];
  assign rd_data          = rd_data_h[0];

  // Check that half 1 keeps its results at zero
  if (VARIANT == 1) begin : g_odd_check
    assign odd_results_active =
        det_valid_h[1] | det_solvable_h[1] | (|det_rho_h[1]) | (|det_total_h[1]) | (|det_spectrum_h[1]) |
        (|det_rx_power_h[1]) | (|det_ref_power_h[1]) | (|det_out_power_h[1]) | det_ref_stale_h[1] |
        det_ref_lost_h[1] | det_rx_stale_h[1] | det_precancelled_h[1] | sol_valid_h[1] | sol_solved_h[1] |
        (|sol_w_i_h[1]) | (|sol_w_q_h[1]) | snap_done_h[1] | snap_solvable_h[1] | (|snap_rho_h[1]) |
        (|snap_total_h[1]) | (|snap_spectrum_h[1]) | (|snap_w_i_h[1]) | (|snap_w_q_h[1]);
  end else begin : g_odd_none
    assign odd_results_active = 1'b0;
  end

endmodule
