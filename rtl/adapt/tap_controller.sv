// Analog tap controller

// BRANCH only names the instance, because every branch runs the same controller
/* verilator lint_off UNUSEDPARAM */
module tap_controller #(
  parameter int VARIANT = 0,
  parameter int BRANCH  = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic               dp_clk,
  input  logic               dp_rst,
  input  logic [31:0]        slot,
  input  logic               slot_strobe,

  // Estimator: window results at the detect slot
  input  logic               det_valid,
  input  logic               det_solvable,
  input  logic [31:0]        det_rho,
  input  logic [31:0]        det_total,
  input  logic [31:0]        det_spectrum,
  input  logic [47:0]        det_rx_power,
  input  logic [47:0]        det_ref_power,
  input  logic [47:0]        det_out_power,
  input  logic               det_ref_stale,
  input  logic               det_ref_lost,
  input  logic               det_rx_stale,
  input  logic               det_precancelled,
  input  logic [31:0]        det_window_start,

  // Estimator: solve slot of each window and its raw words
  input  logic               sol_valid,
  output logic [6:0]         est_rd_addr,
  input  logic [47:0]        est_rd_data,

  // Estimator: snapshots
  output logic               snap_start,
  output logic [15:0]        snap_first,
  input  logic               snap_done,
  input  logic               snap_solvable,
  input  logic [31:0]        snap_rho,
  input  logic [31:0]        snap_total,
  input  logic [31:0]        snap_spectrum,
  input  logic [7:0][23:0]   snap_w_i,
  input  logic [7:0][23:0]   snap_w_q,
  output logic [3:0]         est_window_log2,

  // Canceller
  input  logic               canceller_active,
  output logic               cfg_valid,
  output logic               cfg_active,
  output logic               cfg_adapt,
  output logic [7:0][23:0]   cfg_load_i,
  output logic [7:0][23:0]   cfg_load_q,

  // Restore domain, this branch
  output logic               update_valid,
  input  logic               update_ready,
  output logic [7:0][15:0]   update_codes,
  output logic [12:0]        update_limit,
  input  logic               update_done,
  input  logic               update_dropped,
  output logic               good_valid,
  input  logic               good_ready,
  output logic [7:0][15:0]   good_codes,
  output logic               return_request,
  input  logic               return_ready,
  input  logic               return_valid,
  input  logic [7:0][15:0]   return_codes,
  input  logic [12:0]        return_step_limit,
  input  logic [3:0]         return_det_window,
  input  logic [15:0]        return_good_margin,
  input  logic [15:0]        return_div_margin,
  input  logic [15:0]        return_dig_margin,
  input  logic [15:0]        return_ref_floor,
  input  logic [4:0]         return_dither,
  output logic               loaded_valid,
  input  logic               loaded_ready,
  output logic               restore_valid,
  input  logic               restore_ready,
  output logic               restore_cause,
  input  logic               restore_done,
  input  logic               restore_running,

  // Host settings request
  input  logic               host_valid,
  input  logic [12:0]        host_step_limit,
  input  logic [3:0]         host_det_window,
  input  logic [15:0]        host_good_margin,
  input  logic [15:0]        host_div_margin,
  input  logic [15:0]        host_dig_margin,
  input  logic [15:0]        host_ref_floor,
  input  logic [4:0]         host_dither,

  // Status
  output logic [2:0]         phase,
  output logic               converged,
  output logic [31:0]        residual,
  output logic [31:0]        baseline,
  output logic [15:0]        restore_count,
  output logic [15:0]        update_count,
  output logic               schedule_miss
);

  // Settings and state between the sequencer and the supervisor
  logic [3:0]  window_log2;
  logic [15:0] div_margin, dig_margin, ref_floor;
  logic        judging, remeasure, baseline_valid;
  logic [31:0] baseline_fixed;
  logic        decide_valid, restart_snapshot;
  logic [2:0]  trigger;
  logic        residual_valid;
  logic [31:0] supervisor_residual;

  // History
  logic             hist_wr_valid, hist_wr_ready, hist_wr_good, history_full;
  logic [7:0][15:0] hist_wr_codes;
  logic [7:0][31:0] hist_wr_steps;
  logic [31:0]      hist_wr_rho;
  logic [1:0]       hist_wr_kind;

  // Sum banks
  logic win_start, win_load, win_first, win_pair, win_done;
  logic snap_load, snap_loaded, ref_from_pair, ref_from_snap, ref_undo, first_done, first_undo;

  // Engine
  logic        eng_start, eng_busy, eng_done;
  logic [3:0]  eng_kernel;
  logic        mbox_wr_en;
  logic [5:0]  mbox_wr_addr, mbox_rd_addr;
  logic [63:0] mbox_wr_data, mbox_rd_data;
  logic        sums_rd_en;
  logic [2:0]  sums_rd_bank;
  logic [5:0]  sums_rd_word;
  logic [63:0] sums_rd_data;

  tap_sequencer #(.VARIANT(VARIANT)) sequencer (
    .dp_clk, .dp_rst, .slot,
    .det_valid, .det_rho, .det_ref_stale, .det_precancelled, .det_window_start,
    .snap_start, .snap_first, .snap_done, .snap_rho, .snap_total, .snap_spectrum, .snap_w_i, .snap_w_q,
    .est_window_log2,
    .cfg_valid, .cfg_active, .cfg_adapt, .cfg_load_i, .cfg_load_q,
    .update_valid, .update_ready, .update_codes, .update_limit, .update_done, .update_dropped,
    .good_valid, .good_ready, .good_codes,
    .return_request, .return_ready, .return_valid, .return_codes, .return_step_limit, .return_det_window,
    .return_good_margin, .return_div_margin, .return_dig_margin, .return_ref_floor, .return_dither,
    .loaded_valid, .loaded_ready,
    .restore_valid, .restore_ready, .restore_cause, .restore_done,
    .host_valid, .host_step_limit, .host_det_window, .host_good_margin, .host_div_margin, .host_dig_margin,
    .host_ref_floor, .host_dither,
    .window_log2, .div_margin, .dig_margin, .ref_floor, .judging, .remeasure, .baseline_valid, .baseline_fixed,
    .decide_valid, .trigger, .restart_snapshot,
    .hist_wr_valid, .hist_wr_ready, .hist_wr_codes, .hist_wr_steps, .hist_wr_rho, .hist_wr_good, .hist_wr_kind,
    .win_start, .win_load, .win_first, .win_pair, .win_done, .snap_load, .snap_loaded,
    .ref_from_pair, .ref_from_snap, .ref_undo, .first_done, .first_undo,
    .eng_start, .eng_kernel, .eng_busy, .eng_done,
    .mbox_wr_en, .mbox_wr_addr, .mbox_wr_data, .mbox_rd_addr, .mbox_rd_data,
    .phase, .converged, .baseline, .restore_count, .update_count, .schedule_miss
  );

  tap_sums sums (
    .dp_clk, .dp_rst,
    .est_rd_addr, .est_rd_data,
    .win_start, .win_load, .win_first, .win_pair, .win_done,
    .snap_load, .snap_loaded, .ref_from_pair, .ref_from_snap, .ref_undo, .first_done, .first_undo,
    .sums_rd_en, .sums_rd_bank, .sums_rd_word, .sums_rd_data
  );

  tap_engine engine (
    .dp_clk, .dp_rst,
    .start(eng_start), .kernel(eng_kernel), .busy(eng_busy), .done(eng_done),
    .mbox_wr_en, .mbox_wr_addr, .mbox_wr_data, .mbox_rd_addr, .mbox_rd_data,
    .sums_rd_en, .sums_rd_bank, .sums_rd_word, .sums_rd_data
  );

  tap_supervisor #(.VARIANT(VARIANT)) supervisor (
    .dp_clk, .dp_rst,
    .window_log2, .div_margin, .dig_margin, .ref_floor,
    .judging, .remeasure, .baseline_valid, .baseline(baseline_fixed), .history_full, .canceller_active,
    .det_valid, .det_solvable, .det_rho, .det_total, .det_rx_power, .det_ref_power, .det_out_power,
    .det_ref_stale, .det_ref_lost, .det_precancelled,
    .decide_valid, .trigger, .restart_snapshot, .residual_valid, .residual(supervisor_residual)
  );

  tap_history history (
    .dp_clk, .dp_rst,
    .wr_valid(hist_wr_valid), .wr_ready(hist_wr_ready), .wr_codes(hist_wr_codes), .wr_steps(hist_wr_steps),
    .wr_rho(hist_wr_rho), .wr_good(hist_wr_good), .wr_kind(hist_wr_kind),
    .mark_valid(1'b0), .mark_ready(), .mark_index(8'd0),
    .rd_valid(1'b0), .rd_ready(), .rd_index(8'd0), .rd_word(4'd0), .rd_data_valid(), .rd_data(),
    .next_index(), .last_good_valid(), .last_good_index(), .since_good(), .full(history_full)
  );

  // Keep the residual measure of the last judged window. The reset comes first, because
  // residual_valid is unknown at power-on until the supervisor's own reset has acted.
  always_ff @(posedge dp_clk) begin
    if (dp_rst)
      residual <= '0;
    else if (residual_valid)
      residual <= supervisor_residual;
  end

  // The snapshot, detect and solve slots are taken from the estimator's own timing, and a restore
  // that ends in a reset is seen through the returned codes, so these inputs are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = &{1'b0, slot_strobe, det_spectrum, det_rx_stale, sol_valid, snap_solvable, restore_running};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
