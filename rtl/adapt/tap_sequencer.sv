// Tap controller sequencer

module tap_sequencer #(
  parameter int VARIANT = 0
) (
  input  logic               dp_clk,
  input  logic               dp_rst,
  input  logic [31:0]        slot,

  // Window results
  input  logic               det_valid,
  input  logic [31:0]        det_rho,
  input  logic               det_ref_stale,
  input  logic               det_precancelled,
  input  logic [31:0]        det_window_start,

  // Estimator snapshots
  output logic               snap_start,
  output logic [15:0]        snap_first,
  input  logic               snap_done,
  input  logic [31:0]        snap_rho,
  input  logic [31:0]        snap_total,
  input  logic [31:0]        snap_spectrum,
  input  logic [7:0][23:0]   snap_w_i,
  input  logic [7:0][23:0]   snap_w_q,
  output logic [3:0]         est_window_log2,

  // Canceller
  output logic               cfg_valid,
  output logic               cfg_active,
  output logic               cfg_adapt,
  output logic [7:0][23:0]   cfg_load_i,
  output logic [7:0][23:0]   cfg_load_q,

  // Restore domain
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

  // Host settings request
  input  logic               host_valid,
  input  logic [12:0]        host_step_limit,
  input  logic [3:0]         host_det_window,
  input  logic [15:0]        host_good_margin,
  input  logic [15:0]        host_div_margin,
  input  logic [15:0]        host_dig_margin,
  input  logic [15:0]        host_ref_floor,
  input  logic [4:0]         host_dither,

  // Supervisor
  output logic [3:0]         window_log2,
  output logic [15:0]        div_margin,
  output logic [15:0]        dig_margin,
  output logic [15:0]        ref_floor,
  output logic               judging,
  output logic               remeasure,
  output logic               baseline_valid,
  output logic [31:0]        baseline_fixed,
  input  logic               decide_valid,
  input  logic [2:0]         trigger,
  input  logic               restart_snapshot,

  // History
  output logic               hist_wr_valid,
  input  logic               hist_wr_ready,
  output logic [7:0][15:0]   hist_wr_codes,
  output logic [7:0][31:0]   hist_wr_steps,
  output logic [31:0]        hist_wr_rho,
  output logic               hist_wr_good,
  output logic [1:0]         hist_wr_kind,

  // Sum banks
  output logic               win_start,
  output logic               win_load,
  output logic               win_first,
  output logic               win_pair,
  input  logic               win_done,
  output logic               snap_load,
  input  logic               snap_loaded,
  output logic               ref_from_pair,
  output logic               ref_from_snap,
  output logic               ref_undo,
  output logic               first_done,
  output logic               first_undo,

  // Engine
  output logic               eng_start,
  output logic [3:0]         eng_kernel,
  input  logic               eng_busy,
  input  logic               eng_done,
  output logic               mbox_wr_en,
  output logic [5:0]         mbox_wr_addr,
  output logic [63:0]        mbox_wr_data,
  output logic [5:0]         mbox_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        mbox_rd_data,   // every result fits in 32 bits
  /* verilator lint_on UNUSEDSIGNAL */

  // Status
  output logic [2:0]         phase,
  output logic               converged,
  output logic [31:0]        baseline,
  output logic [15:0]        restore_count,
  output logic [15:0]        update_count,
  output logic               schedule_miss
);

  import tap_pkg::*;

  // Phases in the order of the model's enum
  localparam logic [2:0] PHASE_LOAD      = 3'd0;
  localparam logic [2:0] PHASE_MEASURE   = 3'd1;
  localparam logic [2:0] PHASE_RAMP      = 3'd2;
  localparam logic [2:0] PHASE_TRACK     = 3'd3;
  localparam logic [2:0] PHASE_SNAPSHOT  = 3'd4;
  localparam logic [2:0] PHASE_RESTORE   = 3'd5;
  localparam logic [2:0] PHASE_REMEASURE = 3'd6;

  // Triggers in the order of the model's enum
  localparam logic [2:0] TRIGGER_LOST_REF   = 3'd3;

  // History entry kinds
  localparam logic [1:0] KIND_TRACK   = 2'd0;
  localparam logic [1:0] KIND_RAMP    = 2'd1;
  localparam logic [1:0] KIND_MEASURE = 2'd2;
  localparam logic [1:0] KIND_RESTORE = 2'd3;

  // Model constants
  localparam logic [8:0]  MEASURE_DELTA_MAX = 9'd256;
  localparam logic [3:0]  CONVERGED_UPDATES = 4'd8;
  localparam logic [15:0] ONE_DECIBEL       = 16'd5157;
  localparam logic [6:0]  RETAKE_LIMIT      = 7'd64;
  localparam logic [6:0]  HOLD_LIMIT        = 7'd64;
  localparam logic [4:0]  CHANGE_HALVINGS   = 5'd16;
  localparam logic [31:0] SOLVE_SLOTS       = 32'd512;
  localparam logic [32:0] SUMS_READY_CYCLES = 33'd190;

  // Engine work charged by the model's schedule, in dp_clk cycles. These must equal the model's
  // constants, which tap-controller-lint checks.
  localparam logic [32:0] WORK_RESPONSE_CLEAR = 33'd224;
  localparam logic [32:0] WORK_SET_COLUMN     = 33'd144;
  localparam logic [32:0] WORK_MEASURE_SOLVE  = 33'd4736;
  localparam logic [32:0] WORK_PAIR_MEASURE   = 33'd256;
  localparam logic [32:0] WORK_TAP_SETUP      = 33'd3952;
  localparam logic [32:0] WORK_PROJECTION     = 33'd336;
  localparam logic [32:0] WORK_STEP           = 33'd544;
  localparam logic [32:0] WORK_FOLLOW         = 33'd1976;
  localparam logic [32:0] WORK_CHANGE_LIMIT   = 33'd895;
  localparam logic [32:0] WORK_CAPTURE        = 33'd784;
  localparam logic [32:0] WORK_RAMP_DIVIDE    = 33'd256;
  localparam logic [32:0] WORK_MEASURE_END    = WORK_SET_COLUMN + WORK_MEASURE_SOLVE + WORK_RAMP_DIVIDE;
  localparam logic [32:0] SNAPSHOT_READY      = 33'd1086;

  localparam logic [31:0] DETECT_SLOTS      = 32'd64;

  // Slots from a trigger's detect slot, or from the act slot of a held pair, to its bypass command
  localparam logic [31:0] TRIGGER_COMMAND_SLOTS = 32'd6;
  localparam logic [31:0] HELD_COMMAND_SLOTS    = 32'd48;

  // Intake classes of a window
  localparam logic [1:0] CLASS_NONE  = 2'd0;
  localparam logic [1:0] CLASS_ADD   = 2'd1;
  localparam logic [1:0] CLASS_FIRST = 2'd2;
  localparam logic [1:0] CLASS_PAIR  = 2'd3;

  // Engine jobs
  localparam logic [2:0] JOB_CLEAR   = 3'd0;
  localparam logic [2:0] JOB_COLUMN  = 3'd1;
  localparam logic [2:0] JOB_MEASURE = 3'd2;
  localparam logic [2:0] JOB_SETUP   = 3'd3;
  localparam logic [2:0] JOB_PAIR    = 3'd4;
  localparam logic [2:0] JOB_FOLLOW  = 3'd5;
  localparam logic [2:0] JOB_REPAIR  = 3'd6;

  // ---------------------------------------------------------------------------
  // Helpers

  function automatic logic precedes(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 0;
  endfunction

  function automatic logic [31:0] later(input logic [31:0] a, input logic [31:0] b);
    return precedes(a, b) ? b : a;
  endfunction

  function automatic logic [32:0] later_cycle(input logic [32:0] a, input logic [32:0] b);
    return $signed(a - b) < 0 ? b : a;
  endfunction

  function automatic logic [10:0] guard_slots(input logic [3:0] frames);
    case (frames)
      4'd1:    return 11'd275;
      4'd2:    return 11'd408;
      4'd3:    return 11'd541;
      4'd4:    return 11'd675;
      4'd5:    return 11'd808;
      4'd6:    return 11'd942;
      4'd7:    return 11'd1075;
      default: return 11'd1208;
    endcase
  endfunction

  function automatic logic [1:0] reach_updates(input logic [3:0] log2);
    case (log2)
      4'd6, 4'd7, 4'd8: return 2'd3;
      4'd9:             return 2'd2;
      default:          return 2'd1;
    endcase
  endfunction

  function automatic logic [23:0] sat24(input logic signed [31:0] value);
    if (value[31:23] != {9{value[31]}})
      return {value[31], {23{!value[31]}}};
    return value[23:0];
  endfunction

  // Saturation of a 25-bit sum by its two top bits
  function automatic logic [23:0] sat25(input logic [24:0] value);
    if (value[24] != value[23])
      return {value[24], {23{!value[24]}}};
    return value[23:0];
  endfunction

  function automatic logic signed [31:0] rnd32(input logic signed [31:0] value, input logic [2:0] shift);
    logic signed [31:0] half;
    half = 32'sd1 <<< (shift - 3'd1);
    return (value + half) >>> shift;
  endfunction

  function automatic logic [3:0] count_frames(input logic [7:0][15:0] a, input logic [7:0][15:0] b);
    logic [3:0] frames;
    frames = '0;
    for (int j = 0; j < 8; j++)
      frames = frames + 4'(a[j] != b[j]);
    return frames;
  endfunction

  // ---------------------------------------------------------------------------
  // Settings

  logic [12:0] step_limit, limit_sent, requested_limit;
  logic [15:0] good_margin;
  logic [4:0]  dither;

  // Windows per snapshot and per half pair, as log2
  logic [3:0] samples_log2;
  logic [3:0] snapshot_log2;
  logic [3:0] half_log2;

  assign samples_log2  = window_log2 + 4'(VARIANT);
  assign snapshot_log2 = samples_log2 >= 4'd12 ? 4'd0 : 4'd12 - samples_log2;
  assign half_log2     = snapshot_log2 == 4'd0 ? 4'd0 : snapshot_log2 - 4'd1;

  wire [5:0]  half_last   = 6'((7'd1 << half_log2) - 7'd1);
  wire [6:0]  snap_last   = 7'((8'd1 << snapshot_log2) - 8'd1);
  wire [31:0] window_span = 32'd1 << window_log2;

  // Reach in codes, N times a limit for N of 1 to 3
  function automatic logic [15:0] reach_of(input logic [1:0] updates, input logic [12:0] limit);
    return (updates[1] ? {2'b0, limit, 1'b0} : 16'd0) + (updates[0] ? {3'b0, limit} : 16'd0);
  endfunction

  wire [15:0] reach_codes = reach_of(reach_updates(window_log2), step_limit);

  // ---------------------------------------------------------------------------
  // Committed controller state

  logic [2:0]        phase_q;
  logic [7:0][15:0]  codes, issued, last_good, base_codes, target;

  // Anchor codes in distributed RAM, set from the codes one code a cycle or by the follow passes
  logic [15:0]       anchor [8];
  logic [3:0]        anchor_copy;
  logic [31:0]       clean_after;
  logic              readback_requested, readback_done;
  logic [7:0][16:0]  last_step;
  logic signed [4:0] measure_code;
  logic              measure_minus;
  logic [8:0]        delta;
  logic [39:0]       noise_sum;

  // Plus side and residual sums of the measurement in distributed RAM, I at 0 to 7 and Q at 8 to 15.
  // A residual entry reads as zero until its first write after a clear.
  logic [23:0]       plus_ram [16];
  logic [27:0]       residual_ram [16];
  logic [15:0]       residual_live;
  logic [4:0]        plus_copy;
  logic [6:0]        retakes;
  logic              snap_wanted, snap_open;
  logic [31:0]       snap_slot, snap_last_start;
  logic [31:0]       snap_from, return_slot;
  logic              trigger_command;
  logic [31:0]       trigger_slot;
  logic [2:0]        dither_code;
  logic              dither_half;
  logic [5:0]        half_count;
  logic [3:0]        quiet_updates;
  logic [31:0]       run_start_baseline;
  logic [31:0]       baseline_q;
  logic [31:0]       baseline_status;
  logic              baseline_valid_q;
  logic [31:0]       baseline_spectrum, reference_spectrum;
  logic              narrowed, capture_pending;
  logic [6:0]        held_updates;
  logic              converged_q;

  // Progress of the cold start, which decides what follows a restore
  logic              ramp_done, convergence_met;
  logic [32:0]       engine_free;
  logic [31:0]       last_act;
  logic              anchor_changed;

  // Codes at the target, registered. Only the issue right after a move reads the comparison itself,
  // and every other reader comes at least two cycles after the codes or the target last changed.
  logic              at_target;
  always_ff @(posedge dp_clk)
    at_target <= codes == target;
  logic              idle_point;

  assign phase           = phase_q;
  assign converged       = converged_q;
  assign baseline        = baseline_status;
  assign baseline_valid  = baseline_valid_q;
  assign baseline_fixed  = baseline_q;
  assign judging         = phase_q != PHASE_LOAD && phase_q != PHASE_RESTORE;
  assign remeasure       = phase_q == PHASE_REMEASURE;
  // The host's window holds from the first cycle of the load phase, when the estimator takes it
  assign est_window_log2 = host_valid && phase_q == PHASE_LOAD ? host_det_window : window_log2;

  // Codes with the dither on one code
  function automatic logic [7:0][15:0] dithered(input logic [7:0][15:0] value, input logic [2:0] code,
                                                input logic [4:0] amount, input logic minus);
    logic [7:0][15:0] result;
    result = value;
    result[code] = minus ? value[code] - 16'(amount) : value[code] + 16'(amount);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Snapshot results. The estimator holds them from snap_done until its next snap_done, so the
  // sequencer reads them from its ports.

  logic              snap_held;

  // Copy the weights into distributed RAM, one value a cycle from the cycle after snap_done. Every
  // reader comes at least two cycles after the step that closes the snapshot has seen snap_done.
  logic [23:0] snap_ram [16];
  logic [4:0]  snap_copy;
  always_ff @(posedge dp_clk) begin
    if (dp_rst)
      snap_copy <= 5'd16;
    else if (snap_done)
      snap_copy <= '0;
    else if (!snap_copy[4])
      snap_copy <= snap_copy + 5'd1;
    if (!snap_copy[4])
      snap_ram[snap_copy[3:0]] <= snap_copy[3] ? snap_w_q[snap_copy[2:0]] : snap_w_i[snap_copy[2:0]];
  end

  // Copy only the controller's own snapshot into the snapshot bank, never one sent early and not taken
  assign snap_load = snap_done && snap_open;

  // The end of the measurement reads the snapshot bank only once it is copied
  logic snap_bank_ready;
  always_ff @(posedge dp_clk) begin
    if (dp_rst || snap_load)
      snap_bank_ready <= 1'b0;
    else if (snap_loaded)
      snap_bank_ready <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Window intake
  //
  // The sums of a track window go into the banks as they leave the estimator, ahead of the window's
  // step. A look-ahead copy of the half count decides this. While the dither is on, every half close
  // and every entry into track issues codes, so the windows taken in before that step are not clean
  // and are blocked. With the dither at 0 a half close or an entry may leave the codes unchanged, so
  // the look-ahead predicts the entry and counts the windows after a pair close speculatively, and
  // the pair close's step sets the count back if it moved the codes. The steps check the look-ahead
  // and raise schedule_miss where it failed.

  logic        la_track, la_block, la_dither_half;
  logic [5:0]  la_half_count;
  logic [31:0] la_clean_after, la_sync_clean;
  logic        la_sync, la_confirm, la_enter_track, la_leave_track;
  logic        la_busy, la_predicted, la_spec_pair;

  logic        intake_valid;
  logic [31:0] intake_start, intake_rho;
  logic [10:0] intake_span;
  logic        intake_stale, intake_pre;
  logic [1:0]  intake_class;
  logic        intake_load;

  logic        fifo_push;
  logic [80:0] fifo_push_data;
  logic        job_setup_push, job_pair_push;
  logic        win_first_q, win_pair_q;
  logic        setup_wait, pair_wait, pair_retired;
  logic [1:0]  pairs_in_flight, pairs_before;

  assign la_busy = la_sync || la_confirm || la_enter_track || la_leave_track;

  // Entry into track without an issue, with the dither at 0: the first clean window at the end of the
  // ramp makes the entry, and every window after a canceller snapshot or re-measure is a track window
  wire intake_hold       = dither == '0 && !la_track && !idle_point;
  wire intake_clean_now  = !intake_stale && !precedes(intake_start, clean_after);
  wire intake_ramp_entry = dither == '0 && !la_track && phase_q == PHASE_RAMP && at_target && intake_clean_now;
  wire intake_snap_entry = dither == '0 && !la_track && (phase_q == PHASE_SNAPSHOT || phase_q == PHASE_REMEASURE) &&
                           snap_open && precedes(snap_last_start, intake_start);

  wire intake_taken = (la_track && !la_block && !intake_stale && !precedes(intake_start, la_clean_after)) ||
                      (intake_snap_entry && intake_clean_now);

  wire [5:0] intake_count  = la_track ? la_half_count : 6'd0;
  wire       intake_second = la_track && la_dither_half;

  assign intake_load  = intake_count == '0 && !intake_second;
  assign intake_class = !intake_taken ? CLASS_NONE :
                        intake_count != half_last ? CLASS_ADD :
                        !intake_second ? CLASS_FIRST : CLASS_PAIR;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      la_track       <= 1'b0;
      la_block       <= 1'b0;
      la_dither_half <= 1'b0;
      la_half_count  <= '0;
      la_clean_after <= '0;
      la_predicted   <= 1'b0;
      la_spec_pair   <= 1'b0;
      setup_wait     <= 1'b0;
      pair_wait      <= 1'b0;
      first_undo     <= 1'b0;
      pairs_in_flight <= '0;
      pairs_before   <= '0;
      intake_valid   <= 1'b0;
      win_start      <= 1'b0;
      fifo_push      <= 1'b0;
      job_setup_push <= 1'b0;
      job_pair_push  <= 1'b0;
    end else begin
      win_start      <= 1'b0;
      fifo_push      <= 1'b0;
      job_setup_push <= 1'b0;
      job_pair_push  <= 1'b0;

      // Hold the window's results for one cycle or more
      if (det_valid) begin
        intake_valid <= 1'b1;
        intake_start <= det_window_start;
        intake_rho   <= det_rho;
        intake_span  <= 11'(slot - DETECT_SLOTS - det_window_start);
        intake_stale <= det_ref_stale;
        intake_pre   <= det_precancelled;
      end

      // Follow the committed state where a step has decided it
      if (la_leave_track) begin
        la_track     <= 1'b0;
        la_block     <= 1'b0;
        la_predicted <= 1'b0;
        la_spec_pair <= 1'b0;
      end
      if (la_enter_track) begin
        la_track       <= 1'b1;
        la_block       <= 1'b0;
        la_predicted   <= 1'b0;
        la_clean_after <= la_sync_clean;
        if (!la_predicted) begin
          la_half_count  <= '0;
          la_dither_half <= 1'b0;
        end
      end
      // A pair close that moved the codes leaves the windows counted after it not clean, so a first
      // half closed among them gives back its bank and its setup
      first_undo <= 1'b0;
      if (la_sync) begin
        la_block       <= 1'b0;
        la_clean_after <= la_sync_clean;
        la_spec_pair   <= 1'b0;
        if (la_spec_pair) begin
          la_half_count  <= '0;
          la_dither_half <= 1'b0;
          if (setup_wait) begin
            setup_wait <= 1'b0;
            first_undo <= 1'b1;
          end
        end
      end
      if (la_confirm)
        la_spec_pair <= 1'b0;

      // Classify the window and start its bank stream
      if (intake_valid && !la_busy && !det_valid && !intake_hold) begin
        intake_valid   <= 1'b0;
        fifo_push      <= 1'b1;
        fifo_push_data <= {la_spec_pair, 12'(intake_span) + 12'(SOLVE_SLOTS), intake_class, intake_stale, intake_pre,
                           intake_rho, intake_start};

        // Predicted entry into track
        if (intake_ramp_entry || intake_snap_entry) begin
          la_track       <= 1'b1;
          la_predicted   <= 1'b1;
          la_block       <= 1'b0;
          la_half_count  <= '0;
          la_dither_half <= 1'b0;
          la_clean_after <= clean_after;
        end
        if (intake_class != CLASS_NONE) begin
          win_start   <= 1'b1;
          win_load    <= intake_load;
          win_first   <= intake_class == CLASS_FIRST;
          win_pair    <= intake_class == CLASS_PAIR;
          win_first_q <= intake_class == CLASS_FIRST;
          win_pair_q  <= intake_class == CLASS_PAIR;
          if (intake_class == CLASS_ADD) begin
            la_half_count <= intake_count + 6'd1;
          end else begin
            la_half_count  <= '0;
            la_dither_half <= intake_class == CLASS_FIRST;
            la_block       <= dither != '0;
            if (intake_class == CLASS_PAIR && dither == '0)
              la_spec_pair <= 1'b1;
          end
        end
      end

      // Queue the engine work of a half close once its bank is written. A setup waits for the pair
      // closes taken in before it, so that the engine runs their follow passes on their own factor
      // first, and a pair close waits for the setup of its own first half.
      pairs_in_flight <= pairs_in_flight + 2'(fifo_push && fifo_push_data[67:66] == CLASS_PAIR) - 2'(pair_retired);
      if (setup_wait && pair_retired)
        pairs_before <= pairs_before - 2'd1;
      if (win_done && win_first_q) begin
        setup_wait   <= 1'b1;
        pairs_before <= pairs_in_flight - 2'(pair_retired);
      end
      if (win_done && win_pair_q)
        pair_wait <= 1'b1;
      if (setup_wait && !win_done && pairs_before == '0) begin
        setup_wait     <= 1'b0;
        job_setup_push <= 1'b1;
      end
      if (pair_wait && !setup_wait && !job_setup_push) begin
        pair_wait     <= 1'b0;
        job_pair_push <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pending windows, in order, until their step

  localparam int FIFO_DEPTH = 128;

  (* no_rw_check *)
  logic [80:0] fifo_ram [FIFO_DEPTH];
  logic [6:0]  fifo_wr_ptr, fifo_rd_ptr;
  logic [7:0]  fifo_count;
  logic        front_valid, front_loading;
  logic [1:0]  front_staged;
  logic [80:0] front, fifo_rd_data;
  logic [31:0] front_solved, front_due;
  logic        front_pop;
  logic        fifo_overflow;
  logic        fifo_take;

  assign fifo_take = !front_valid && !front_loading && front_staged == '0 && fifo_count != '0;

  always_ff @(posedge dp_clk) begin
    if (fifo_push)
      fifo_ram[fifo_wr_ptr] <= fifo_push_data;
    fifo_rd_data <= fifo_ram[fifo_rd_ptr];
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      fifo_wr_ptr   <= '0;
      fifo_rd_ptr   <= '0;
      fifo_count    <= '0;
      front_valid   <= 1'b0;
      front_loading <= 1'b0;
      front_staged  <= '0;
      fifo_overflow <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_wr_ptr <= fifo_wr_ptr + 7'd1;
        if (fifo_count == 8'(FIFO_DEPTH))
          fifo_overflow <= 1'b1;
      end
      if (fifo_take)
        fifo_rd_ptr <= fifo_rd_ptr + 7'd1;
      fifo_count    <= fifo_count + 8'(fifo_push) - 8'(fifo_take);
      // Take the front in stages: the word, its solve slot, its due slot
      front_loading <= fifo_take;
      front_staged  <= {front_staged[0], front_loading};
      if (front_loading)
        front <= fifo_rd_data;
      if (front_staged[1]) begin
        front_valid <= 1'b1;
        front_due   <= later(front_solved, last_act);
      end
      if (front_pop)
        front_valid <= 1'b0;
    end
  end

  wire [1:0]  front_class = front[67:66];
  wire        front_stale = front[65];
  wire        front_pre   = front[64];
  wire [31:0] front_rho   = front[63:32];
  wire [31:0] front_start = front[31:0];
  wire [11:0] front_solve = front[79:68];
  wire        front_spec  = front[80];

  // A window that ended before a reset can be longer than the setting in force. Its step comes
  // kSolveSlots after its real end, which det_valid marks, while the act slot and the engine
  // schedule use the end that the setting gives, as the model's on_window does.
  wire [31:0] front_end   = front_start + window_span - 32'd1;
  always_ff @(posedge dp_clk)
    front_solved <= front_start + 32'(front_solve);

  // ---------------------------------------------------------------------------
  // Detect decisions, each tagged with its detect slot so that it meets the steps in the model's order

  logic        detect_open;
  logic [31:0] detect_slot;
  logic [3:0]  detect_age;
  logic        decide_pending, decide_restart;
  logic [2:0]  decide_trigger;
  logic [31:0] decide_slot;
  logic        decide_apply;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      detect_open    <= 1'b0;
      decide_pending <= 1'b0;
    end else begin
      if (decide_apply)
        decide_pending <= 1'b0;
      if (detect_open)
        detect_age <= detect_age + 4'd1;
      if (decide_valid || (detect_open && detect_age == 4'd15))
        detect_open <= 1'b0;
      if (decide_valid && (trigger != '0 || restart_snapshot)) begin
        decide_pending <= 1'b1;
        decide_trigger <= trigger;
        decide_restart <= restart_snapshot && trigger == '0;
        decide_slot    <= detect_slot;
      end
      if (det_valid && judging) begin
        detect_open <= 1'b1;
        detect_age  <= '0;
        detect_slot <= det_window_start + window_span - 32'd1 + DETECT_SLOTS;
      end
    end
  end

  // A step at slot t waits for every decision of a detect at slot t or before. A det_valid of this
  // cycle holds it as well, because detect_open is set only at the next edge.
  function automatic logic detects_before(input logic [31:0] step_slot);
    return (det_valid && judging) ||
           (detect_open && !precedes(step_slot, detect_slot)) ||
           (decide_pending && !precedes(step_slot, decide_slot));
  endfunction

  // ---------------------------------------------------------------------------
  // Engine jobs, in the order they are queued

  logic [2:0] job_fifo [8];
  logic [2:0] job_wr_ptr, job_rd_ptr;
  logic [3:0] job_count;
  logic       job_commit_push;
  logic [2:0] job_commit_kind;
  logic       job_pop;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      job_wr_ptr <= '0;
      job_rd_ptr <= '0;
      job_count  <= '0;
    end else begin
      if (job_commit_push && (job_setup_push || job_pair_push)) begin
        job_fifo[job_wr_ptr]        <= job_commit_kind;
        job_fifo[job_wr_ptr + 3'd1] <= job_pair_push ? JOB_PAIR : JOB_SETUP;
        job_wr_ptr <= job_wr_ptr + 3'd2;
      end else if (job_commit_push || job_setup_push || job_pair_push) begin
        job_fifo[job_wr_ptr] <= job_commit_push ? job_commit_kind : job_pair_push ? JOB_PAIR : JOB_SETUP;
        job_wr_ptr <= job_wr_ptr + 3'd1;
      end
      if (job_pop)
        job_rd_ptr <= job_rd_ptr + 3'd1;
      job_count <= job_count + 4'(job_commit_push) + 4'(job_setup_push || job_pair_push) - 4'(job_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Engine driver

  typedef enum logic [3:0] {
    D_IDLE, D_WRITE, D_START, D_WAIT, D_READ, D_RULES, D_DECIDE, D_SHIFT, D_HALVE, D_FINISH
  } drive_t;

  drive_t      drive;
  logic [2:0]  job;
  logic [3:0]  kernel;
  logic [5:0]  write_index;
  logic [3:0]  read_index;
  logic        read_wait;
  logic        repair_second;

  // Job arguments and results
  logic [2:0]        column_code;
  logic [31:0]       measure_noise;
  logic [16:0]       follow_ram [8];
  logic [31:0]       steps_ram [8];
  logic              follow_done, measure_ready, measure_take;

  logic              pair_ready, pair_take, pair_drop, pair_drop_pending;
  logic [31:0]       pair_ready_slot;
  logic [31:0]       pair_rho, pair_total, pair_spectrum;
  logic              pair_jump, pair_widest, pair_narrowed, pair_capture_pending, pair_captured, pair_settled;
  logic              pair_within;
  // Raw steps of the pair closes, two banks so that a step can clamp one while the next pair fills the other
  logic [31:0]       raw_ram [16];
  logic              raw_bank;
  logic [1:0]        raw_live;
  logic [4:0]        pair_evaluations;
  logic [32:0]       pair_cycles;
  logic [2:0]        shift_amount;
  logic [2:0]        raw_index;
  logic [1:0]        rule_wait;

  // Gain shift: one more halving for each factor of four of total over residual, at most four
  function automatic logic [2:0] gain_shift(input logic [31:0] total, input logic [31:0] measure);
    logic [39:0] level;
    logic [2:0]  shift;
    level = 40'(measure == '0 ? 32'd1 : measure);
    shift = 3'd1;
    for (int step = 1; step < 4; step++)
      if (40'(total) >= level << (2 * step))
        shift = 3'(step + 1);
    return shift;
  endfunction

  // Residual channel of the end of the measurement, formed in three register stages: the sum with
  // its rounding half and the two sides, the whole sum, the rounded sum plus the pre-canceller
  wire [2:0]  channel_lag  = 3'((write_index - 6'd1) >> 1);
  wire        channel_imag = !write_index[0];
  wire [27:0] channel_read = residual_live[{channel_imag, channel_lag}] ? residual_ram[{channel_imag, channel_lag}] : '0;
  logic signed [28:0] channel_sums;
  logic signed [24:0] channel_sides;
  logic signed [23:0] channel_base, channel_base_late;
  logic signed [29:0] channel_whole;
  logic signed [31:0] channel_total;
  wire  [23:0]        channel_word = sat24(channel_total);

  always_ff @(posedge dp_clk) begin
    channel_sums      <= 29'($signed(channel_read)) + 29'sd8;
    channel_sides     <= 25'($signed(plus_ram[{channel_imag, channel_lag}])) +
                         25'($signed(snap_ram[{channel_imag, channel_lag}]));
    channel_base      <= $signed(channel_imag ? cfg_load_q[channel_lag] : cfg_load_i[channel_lag]);
    channel_whole     <= 30'(channel_sums) + 30'(channel_sides);
    channel_base_late <= channel_base;
    channel_total     <= 32'(channel_whole >>> 4) + 32'(channel_base_late);
  end

  // Mailbox word of the current write
  wire [2:0]  write_lag    = 3'((write_index - 6'd2) >> 1);
  wire        write_imag   = write_index[0];
  wire [2:0]  write_code   = write_index[2:0];
  wire [23:0] column_value = write_index < 6'd18 ? plus_ram[{write_imag, write_lag}]
                                                 : snap_ram[{write_imag, write_lag}];
  // Solve the step of a capturing pair from a zero offset, because its anchor copy comes only when the
  // pair acts, after the step kernel has run.
  wire [16:0] step_offset  = pair_captured ? '0 : 17'({1'b0, codes[write_code]}) - 17'({1'b0, anchor[write_code]});

  logic [5:0]  write_addr;
  // Every argument fits a signed 33-bit word, widened on the way out
  logic [32:0] write_word;
  always_comb begin
    write_addr = MBOX_CODES_IN + write_index;
    write_word = '0;
    case (kernel)
      KERNEL_SET_COLUMN: begin
        write_addr = write_index == 6'd0 ? MBOX_CODE : write_index == 6'd1 ? MBOX_DELTA : 6'd14 + write_index;
        write_word = write_index == 6'd0 ? (job == JOB_REPAIR ? 33'd7 : 33'(column_code)) :
                     write_index == 6'd1 ? 33'(delta) :
                     job == JOB_REPAIR   ? 33'd0 : 33'($signed(column_value));
      end
      KERNEL_MEASURE_SOLVE: begin
        write_addr = write_index == 6'd0 ? MBOX_NOISE : 6'd15 + write_index;
        write_word = job == JOB_REPAIR   ? 33'd0 :
                     write_index == 6'd0 ? 33'(measure_noise) : 33'd0;
      end
      KERNEL_PROJECT: begin
        write_addr = MBOX_NARROWED;
        write_word = 33'(pair_narrowed);
      end
      KERNEL_STEP:         write_word = 33'($signed(step_offset));
      KERNEL_CHANGE_LIMIT: write_word = 33'($signed(raw_ram[{raw_bank, write_code}]));
      KERNEL_FOLLOW:       write_word = 33'($signed(follow_ram[write_code]));
      default: ;
    endcase
  end

  // Mailbox write pipeline
  logic [2:0]       write_pipe;
  logic [2:0][5:0]  write_addr_pipe;
  logic [2:0][32:0] write_word_pipe;
  logic [2:0]       write_channel_pipe;
  wire              write_channel = kernel == KERNEL_MEASURE_SOLVE && job != JOB_REPAIR && write_index != 6'd0;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      write_pipe <= '0;
    end else begin
      write_pipe <= {write_pipe[1:0], drive == D_WRITE && write_index != writes_of(kernel)};
    end
    write_addr_pipe    <= {write_addr_pipe[1:0], write_addr};
    write_word_pipe    <= {write_word_pipe[1:0], write_word};
    write_channel_pipe <= {write_channel_pipe[1:0], write_channel};
  end

  function automatic logic [5:0] writes_of(input logic [3:0] value);
    case (value)
      KERNEL_SET_COLUMN:    return 6'd34;
      KERNEL_MEASURE_SOLVE: return 6'd17;
      KERNEL_PROJECT:       return 6'd1;
      KERNEL_STEP,
      KERNEL_CHANGE_LIMIT,
      KERNEL_FOLLOW:        return 6'd8;
      default:              return 6'd0;
    endcase
  endfunction

  function automatic logic [3:0] reads_of(input logic [3:0] value);
    case (value)
      KERNEL_MEASURE_SOLVE,
      KERNEL_STEP,
      KERNEL_FOLLOW:        return 4'd8;
      KERNEL_PAIR_MEASURE:  return 4'd4;
      KERNEL_CHANGE_LIMIT:  return 4'd1;
      default:              return 4'd0;
    endcase
  endfunction

  function automatic logic [5:0] read_base(input logic [3:0] value);
    case (value)
      KERNEL_PAIR_MEASURE: return MBOX_PAIR_VALID;
      KERNEL_CHANGE_LIMIT: return MBOX_WITHIN;
      default:             return MBOX_STEPS;
    endcase
  endfunction

  // Spectrum rules of a pair close, on the state that its step will find, in three register stages.
  // A pair that becomes the widest is never narrower than itself plus the margin, so the narrow rule
  // only needs the old reference.
  logic [31:0] rule_rise, rule_fall, rule_margin, rule_drift;
  logic [32:0] rule_jump_limit, rule_pair_margin, rule_reference_margin;
  logic        rule_above, rule_jump, rule_widest, rule_beyond;

  always_ff @(posedge dp_clk) begin
    rule_rise       <= pair_spectrum - baseline_spectrum;
    rule_fall       <= baseline_spectrum - pair_spectrum;
    rule_above      <= pair_spectrum > baseline_spectrum;
    rule_jump_limit <= {3'b0, baseline_spectrum[31:2]} + 33'd256;
    rule_margin     <= {2'b0, reference_spectrum[31:2]} + 32'd256;

    rule_drift            <= rule_above ? rule_rise : rule_fall;
    rule_pair_margin      <= {1'b0, pair_spectrum} + {1'b0, rule_margin};
    rule_reference_margin <= {1'b0, reference_spectrum} + {1'b0, rule_margin};

    rule_jump   <= {1'b0, rule_drift} > rule_jump_limit;
    rule_widest <= rule_pair_margin < {1'b0, reference_spectrum};
    rule_beyond <= {1'b0, pair_spectrum} > rule_reference_margin;
  end

  wire        rule_narrow     = !rule_widest && rule_beyond;
  wire        rule_new_narrow = rule_narrow && (rule_jump || !narrowed);
  wire        rule_capture    = rule_narrow && !rule_new_narrow && capture_pending;
  wire        rule_settled    = !rule_jump && !rule_new_narrow;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      drive             <= D_IDLE;
      eng_start         <= 1'b0;
      mbox_wr_en        <= 1'b0;
      job_pop           <= 1'b0;
      pair_ready        <= 1'b0;
      pair_drop_pending <= 1'b0;
      measure_ready     <= 1'b0;
      follow_done       <= 1'b0;
      ref_from_pair     <= 1'b0;
      ref_undo          <= 1'b0;
      first_done        <= 1'b0;
      read_wait         <= 1'b0;
      raw_index         <= '0;
      raw_bank          <= 1'b0;
      raw_live          <= '0;
      shift_amount      <= '0;
    end else begin
      eng_start     <= 1'b0;
      mbox_wr_en    <= write_pipe[2];
      mbox_wr_addr  <= write_addr_pipe[2];
      mbox_wr_data  <= write_channel_pipe[2] ? 64'($signed(channel_word)) : 64'($signed(write_word_pipe[2]));
      job_pop       <= 1'b0;
      follow_done   <= 1'b0;
      ref_from_pair <= 1'b0;
      ref_undo      <= 1'b0;
      first_done    <= 1'b0;

      // The step takes the results, or drops those of a pair close it does not make
      if (pair_take)
        pair_ready <= 1'b0;
      if (measure_take)
        measure_ready <= 1'b0;
      if (pair_drop || pair_drop_pending) begin
        if (pair_ready) begin
          pair_ready        <= 1'b0;
          pair_drop_pending <= 1'b0;
          ref_undo          <= pair_widest;
        end else begin
          pair_drop_pending <= 1'b1;
        end
      end

      case (drive)
        D_IDLE: begin
          if (job_count != '0 && !job_pop) begin
            job           <= job_fifo[job_rd_ptr];
            job_pop       <= 1'b1;
            repair_second <= 1'b0;
            write_index   <= '0;
            drive         <= D_WRITE;
            case (job_fifo[job_rd_ptr])
              JOB_CLEAR:   kernel <= KERNEL_RESPONSE_CLEAR;
              JOB_MEASURE: kernel <= KERNEL_MEASURE_SOLVE;
              JOB_SETUP:   kernel <= KERNEL_TAP_SETUP;
              JOB_PAIR:    kernel <= KERNEL_PAIR_MEASURE;
              JOB_FOLLOW:  kernel <= KERNEL_FOLLOW;
              default:     kernel <= KERNEL_SET_COLUMN;
            endcase
            if (job_fifo[job_rd_ptr] == JOB_PAIR) begin
              pair_evaluations <= '0;
              pair_cycles      <= WORK_PAIR_MEASURE;
            end
          end
        end

        // Arguments into the mailbox while the engine is idle
        // Words go out four cycles after their index, when the channel stages have them
        D_WRITE: begin
          if (write_index == writes_of(kernel)) begin
            if (write_pipe == '0)
              drive <= D_START;
          end else begin
            write_index <= write_index + 6'd1;
          end
        end

        D_START: begin
          if (!eng_busy && !mbox_wr_en && (kernel != KERNEL_MEASURE_SOLVE || snap_bank_ready || job == JOB_REPAIR)) begin
            eng_start  <= 1'b1;
            eng_kernel <= kernel;
            drive      <= D_WAIT;
          end
        end

        D_WAIT: begin
          if (eng_done) begin
            read_index   <= '0;
            read_wait    <= 1'b0;
            mbox_rd_addr <= read_base(kernel);
            if (reads_of(kernel) == '0)
              drive <= D_FINISH;
            else
              drive <= D_READ;
          end
        end

        // Results, one cycle behind each address
        D_READ: begin
          read_wait    <= 1'b1;
          mbox_rd_addr <= mbox_rd_addr + 6'd1;
          if (read_wait) begin
            read_index <= read_index + 4'd1;
            case (kernel)
              KERNEL_PAIR_MEASURE:
                case (read_index)
                  4'd1:    pair_rho      <= mbox_rd_data[31:0];
                  4'd2:    pair_total    <= mbox_rd_data[31:0];
                  4'd3:    pair_spectrum <= mbox_rd_data[31:0];
                  default: ;
                endcase
              KERNEL_CHANGE_LIMIT:
                pair_within <= mbox_rd_data[0];
              default: ;
            endcase
            if (read_index == reads_of(kernel) - 4'd1) begin
              raw_index <= '0;
              if (kernel == KERNEL_PAIR_MEASURE) begin
                rule_wait <= '0;
                drive     <= D_RULES;
              end else if (kernel == KERNEL_CHANGE_LIMIT) begin
                pair_evaluations <= pair_evaluations + 5'd1;
                pair_cycles      <= pair_cycles + WORK_CHANGE_LIMIT;
                drive            <= D_HALVE;
              end else if (kernel == KERNEL_STEP) begin
                shift_amount <= gain_shift(pair_total, pair_rho);
                drive        <= D_SHIFT;
              end else begin
                drive <= D_FINISH;
              end
            end
          end
        end

        // Spectrum rules, then the kernels that they call for
        D_RULES: begin
          rule_wait <= rule_wait + 2'd1;
          if (rule_wait == 2'd3)
            drive <= D_DECIDE;
        end

        D_DECIDE: begin
          pair_jump            <= rule_jump;
          pair_widest          <= rule_widest;
          ref_from_pair        <= rule_widest;
          pair_narrowed        <= rule_narrow;
          pair_capture_pending <= rule_new_narrow;
          pair_captured        <= rule_capture;
          pair_settled         <= rule_settled;
          pair_cycles          <= pair_cycles + (rule_capture ? WORK_CAPTURE : 33'd0) +
                                  (rule_settled ? WORK_PROJECTION + WORK_STEP : 33'd0);
          raw_bank             <= !raw_bank;
          raw_live[!raw_bank]  <= 1'b0;
          write_index          <= '0;
          if (rule_capture) begin
            kernel <= KERNEL_HELD_CROSS;
            drive  <= D_WRITE;
          end else if (rule_settled) begin
            kernel <= KERNEL_PROJECT;
            drive  <= D_WRITE;
          end else begin
            drive <= D_FINISH;
          end
        end

        // Gain shift on the raw steps, one code a cycle
        D_SHIFT: begin
          raw_live[raw_bank] <= 1'b1;
          raw_index <= raw_index + 3'd1;
          if (raw_index == 3'd7) begin
            write_index <= '0;
            if (converged_q) begin
              kernel <= KERNEL_CHANGE_LIMIT;
              drive  <= D_WRITE;
            end else begin
              drive <= D_FINISH;
            end
          end
        end

        // Halve the step until its change is within the limit, at most sixteen evaluations
        D_HALVE: begin
          if (pair_within) begin
            drive <= D_FINISH;
          end else begin
            raw_index <= raw_index + 3'd1;
            if (raw_index == 3'd7) begin
              write_index <= '0;
              if (pair_evaluations == CHANGE_HALVINGS)
                drive <= D_FINISH;
              else
                drive <= D_WRITE;
            end
          end
        end

        D_FINISH: begin
          drive       <= D_IDLE;
          write_index <= '0;
          first_done  <= kernel == KERNEL_TAP_SETUP;
          case (job)
            JOB_PAIR:
              if (kernel == KERNEL_HELD_CROSS) begin
                kernel <= KERNEL_PROJECT;
                drive  <= D_WRITE;
              end else if (kernel == KERNEL_PROJECT) begin
                kernel <= KERNEL_STEP;
                drive  <= D_WRITE;
              end else begin
                pair_ready      <= 1'b1;
                pair_ready_slot <= slot;
              end
            JOB_MEASURE:
              measure_ready <= 1'b1;
            JOB_FOLLOW:
              follow_done <= 1'b1;
            JOB_REPAIR:
              if (!repair_second) begin
                repair_second <= 1'b1;
                kernel        <= KERNEL_MEASURE_SOLVE;
                drive         <= D_WRITE;
              end
            default: ;
          endcase
        end

        default:
          drive <= D_IDLE;
      endcase
    end
  end

  // Write the engine's results into their RAMs
  wire read_steps = drive == D_READ && read_wait && kernel != KERNEL_PAIR_MEASURE && kernel != KERNEL_CHANGE_LIMIT;
  wire [31:0] raw_halve = 32'(rnd32(raw_ram[{raw_bank, raw_index}], 3'd1));
  always_ff @(posedge dp_clk) begin
    if (!dp_rst && read_steps)
      steps_ram[read_index[2:0]] <= mbox_rd_data[31:0];
    if (!dp_rst && drive == D_SHIFT)
      raw_ram[{raw_bank, raw_index}] <= rnd32(steps_ram[raw_index], shift_amount);
    else if (!dp_rst && drive == D_HALVE && !pair_within)
      raw_ram[{raw_bank, raw_index}] <= raw_halve;
  end

  // ---------------------------------------------------------------------------
  // Ramp straight line: trunc((target - code) * STEP_LIMIT / largest), a code at a time

  logic [7:0][16:0] ramp_step;
  logic             ramp_valid, ramp_dirty;
  logic [3:0]       ramp_code;
  logic [3:0]       ramp_bit;
  logic [1:0]       ramp_stage;
  logic [16:0]      ramp_largest;
  logic [28:0]      ramp_numerator;
  logic [11:0]      ramp_quotient;
  logic [16:0]      ramp_distance;
  logic             ramp_negative;

  wire [16:0] ramp_difference = 17'({1'b0, target[ramp_code[2:0]]}) - 17'({1'b0, codes[ramp_code[2:0]]});
  wire [16:0] ramp_magnitude  = ramp_difference[16] ? -ramp_difference : ramp_difference;
  logic [29:0] ramp_divisor;
  wire         ramp_fits      = 30'(ramp_numerator) >= ramp_divisor;

  always_ff @(posedge dp_clk) begin
    if (dp_rst || ramp_dirty) begin
      ramp_valid   <= 1'b0;
      ramp_stage   <= '0;
      ramp_code    <= '0;
      ramp_largest <= '0;
    end else if (!ramp_valid) begin
      case (ramp_stage)
        // Largest distance of any code
        2'd0: begin
          if (ramp_magnitude > ramp_largest)
            ramp_largest <= ramp_magnitude;
          ramp_code <= ramp_code + 4'd1;
          if (ramp_code == 4'd7) begin
            ramp_code  <= '0;
            ramp_stage <= 2'd1;
          end
        end

        // Start a code; within the limit it moves all the way
        2'd1: begin
          ramp_negative  <= ramp_difference[16];
          ramp_distance  <= ramp_magnitude;
          ramp_numerator <= '0;
          ramp_quotient  <= '0;
          ramp_bit       <= 4'd12;
          if (ramp_largest <= 17'(step_limit)) begin
            ramp_step[ramp_code[2:0]] <= ramp_difference;
            ramp_code <= ramp_code + 4'd1;
            if (ramp_code == 4'd7)
              ramp_valid <= 1'b1;
          end else begin
            ramp_stage <= 2'd2;
          end
        end

        // Distance times the limit by shift and add
        2'd2: begin
          ramp_numerator <= {ramp_numerator[27:0], 1'b0} + (step_limit[ramp_bit] ? 29'(ramp_distance) : 29'd0);
          ramp_bit <= ramp_bit - 4'd1;
          if (ramp_bit == 4'd0) begin
            ramp_divisor <= {1'b0, ramp_largest, 12'd0};
            ramp_bit   <= 4'd12;
            ramp_stage <= 2'd3;
          end
        end

        // Restoring division, a quotient bit a cycle
        2'd3: begin
          if (ramp_fits) begin
            ramp_numerator <= ramp_numerator - 29'(ramp_divisor);
          end
          ramp_quotient <= {ramp_quotient[10:0], ramp_fits};
          ramp_divisor  <= ramp_divisor >> 1;
          ramp_bit <= ramp_bit - 4'd1;
          if (ramp_bit == 4'd0) begin
            ramp_step[ramp_code[2:0]] <= ramp_negative ? -17'({ramp_quotient[11:0], ramp_fits})
                                                       : 17'({ramp_quotient[11:0], ramp_fits});
            ramp_stage <= 2'd1;
            ramp_code  <= ramp_code + 4'd1;
            if (ramp_code == 4'd7)
              ramp_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Shared multiplier for the margins: min((value * margin) >> 12, 2^32 - 1)

  logic        mul_start, mul_busy;
  logic [31:0] mul_value;
  logic [15:0] mul_margin;
  logic [47:0] mul_product;
  logic [3:0]  mul_bit;
  logic [31:0] mul_result;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      mul_busy <= 1'b0;
    end else if (mul_start) begin
      mul_busy    <= 1'b1;
      mul_product <= '0;
      mul_bit     <= 4'd15;
    end else if (mul_busy) begin
      mul_product <= {mul_product[46:0], 1'b0} + (mul_margin[mul_bit] ? 48'(mul_value) : 48'd0);
      mul_bit <= mul_bit - 4'd1;
      if (mul_bit == 4'd0)
        mul_busy <= 1'b0;
    end
  end

  assign mul_result = mul_product[47:44] != '0 ? 32'hffff_ffff : mul_product[43:12];

  // B * DIV_MARGIN, kept up to date in the background for the re-measure's early snapshot
  logic [31:0] div_threshold, div_baseline;
  logic [15:0] div_setting;
  logic [47:0] div_product;
  logic [4:0]  div_bit;
  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      div_bit      <= 5'd16;
      div_baseline <= '0;
      div_setting  <= '0;
    end else if (div_bit == 5'd16) begin
      if (div_baseline != baseline_q || div_setting != div_margin) begin
        div_baseline <= baseline_q;
        div_setting  <= div_margin;
        div_product  <= '0;
        div_bit      <= 5'd15;
      end
    end else begin
      div_product <= {div_product[46:0], 1'b0} + (div_setting[div_bit[3:0]] ? 48'(div_baseline) : 48'd0);
      div_bit <= div_bit == 5'd0 ? 5'd16 : div_bit - 5'd1;
    end
    if (div_bit == 5'd16)
      div_threshold <= div_product[47:44] != '0 ? 32'hffff_ffff : div_product[43:12];
  end
  // The steps read the product's comparisons, which are registered, two cycles after it is done
  logic [1:0]  mul_settle;
  logic [31:0] mul_saturated;
  logic        mul_record_good, mul_quiet, mul_remeasure_fail;
  wire   mul_ready  = !mul_busy && !mul_start && mul_settle == 2'b11;

  // ---------------------------------------------------------------------------
  // Steps at the act slot

  typedef enum logic [5:0] {
    C_IDLE, C_START, C_LIMIT, C_LIMIT_DONE, C_DISPATCH, C_MOVE, C_ISSUE,
    C_MEASURE, C_PRECANCEL, C_MEASURE_STEP, C_RESIDUAL_SUM, C_END_PREPARE, C_END_TARGET, C_END_WAIT,
    C_RAMP_BODY, C_RAMP_CLAMP, C_RAMP_DONE,
    C_TRACK, C_PAIR_WAIT, C_PAIR_ACT, C_PAIR_RULES, C_PAIR_RECORDED, C_PAIR_CLAMP, C_PAIR_DONE,
    C_PAIR_CONVERGED, C_SNAP_CLOSE, C_REMEASURE_CHECK, C_TRACK_SYNC,
    C_RECORD, C_RECORD_WRITE, C_START_MEASURE, C_START_MEASURE_DONE, C_DONE
  } commit_t;

  commit_t          commit, record_return, measure_return;
  logic [31:0]      result_slot, act_slot;
  logic [32:0]      sums_in, pair_work;
  logic [3:0]       code_index;
  logic [16:0]      distance;
  logic             moved, bound, entering_track, close_checked, pair_used;
  logic [31:0]      record_value;
  logic [1:0]       record_kind;
  logic             record_force, record_good;
  logic             record_zero;
  logic             update_issue;
  logic [7:0][15:0] issue_codes;
  logic             step_from_ramp, step_bank, step_live;
  logic [4:0]       step_dither;
  logic [32:0]      after_work;
  logic             pair_late;
  logic [3:0]       follow_index;
  logic             status_step;
  logic             issue_moved;
  logic             early_sent, early_cfg_sent;
  logic [31:0]      early_slot, early_last, early_cfg_slot;

  // Async events other than the detect decisions, applied between steps
  logic        return_pending, host_pending, ack_pending;
  logic [12:0] ack_value;

  // Restore domain handshakes
  logic        update_pending, update_in_flight, update_limit_new;
  logic [12:0] limit_transferred;
  logic        good_pending;
  logic        return_wait_load, return_wait_restore;
  logic        restore_pending;

  wire waiting    = commit == C_END_WAIT || commit == C_PAIR_ACT;
  assign idle_point = commit == C_IDLE || commit == C_PAIR_WAIT || waiting;
  wire front_due_now = front_valid && !precedes(slot, front_due);

  // A decision goes before any step at its detect slot or later
  assign decide_apply = decide_pending && !update_issue &&
                        ((commit == C_IDLE && !(front_due_now && precedes(front_due, decide_slot))) ||
                         (waiting && !precedes(act_slot, decide_slot)) ||
                         commit == C_PAIR_WAIT);

  wire events_apply = idle_point && !update_issue && !decide_pending;

  // Clamp of one code of an update, by the step limit and the reach of the last good codes, in three
  // stages: the limits of code_index, the moved code, then the clamp of the code two before it
  wire [2:0]          clamp_code  = code_index[2:0];
  // Limits of the ramp (no dither) and of a pair (with the dither), registered from the settings
  logic signed [18:0] limit_ramp, limit_pair, limit_ramp_neg, limit_pair_neg, reach_ramp, reach_pair;
  always_ff @(posedge dp_clk) begin
    limit_ramp     <= 19'(step_limit);
    limit_pair     <= 19'(step_limit) - 19'(dither);
    limit_ramp_neg <= -19'(step_limit);
    limit_pair_neg <= 19'(dither) - 19'(step_limit);
    reach_ramp     <= 19'(reach_codes);
    reach_pair     <= 19'(reach_codes) - 19'(dither);
  end

  wire signed [18:0]  clamp_limit = step_from_ramp ? limit_ramp : limit_pair;
  wire signed [18:0]  clamp_floor = step_from_ramp ? limit_ramp_neg : limit_pair_neg;
  wire signed [18:0]  clamp_reach = step_from_ramp ? reach_ramp : reach_pair;
  wire signed [18:0]  clamp_good  = 19'({3'b0, last_good[clamp_code]});
  wire signed [31:0]  clamp_raw   = step_from_ramp ? 32'($signed(ramp_step[clamp_code])) :
                                    step_live ? $signed(raw_ram[{step_bank, clamp_code}]) : '0;
  wire               raw_above   = !clamp_raw[31] && clamp_raw[30:19] != '0;
  wire               raw_below   = clamp_raw[31] && clamp_raw[30:19] != '1;
  wire signed [19:0]  clamp_raw20 = raw_above ? 20'sh7ffff : raw_below ? 20'sh80000 : clamp_raw[19:0];
  wire signed [18:0]  clamp_low_d = clamp_good - clamp_reach > 19'(step_dither) ? clamp_good - clamp_reach
                                                                                : 19'(step_dither);
  wire signed [18:0]  clamp_high_d = clamp_good + clamp_reach < 19'sd65535 - 19'(step_dither)
                                   ? clamp_good + clamp_reach : 19'sd65535 - 19'(step_dither);

  logic signed [18:0] clamp_value, clamp_low, clamp_high, clamp_code_value;
  logic [2:0]         clamp_index;
  always_ff @(posedge dp_clk) begin
    clamp_value      <= clamp_raw20 > 20'(clamp_limit) ? clamp_limit :
                        clamp_raw20 < 20'(clamp_floor) ? clamp_floor : clamp_raw20[18:0];
    clamp_low        <= clamp_low_d;
    clamp_high       <= clamp_high_d;
    clamp_code_value <= 19'({3'b0, codes[clamp_code]});
    clamp_index      <= clamp_code;
  end

  // Second stage: the moved code and both distances to its bounds, so that the third stage only
  // compares and selects
  logic signed [18:0] clamp_sum, clamp_low_step, clamp_high_step, clamp_bound_low, clamp_bound_high, clamp_wanted;
  logic [2:0]         clamp_target;
  always_ff @(posedge dp_clk) begin
    clamp_sum        <= clamp_code_value + clamp_value;
    clamp_low_step   <= clamp_low - clamp_code_value;
    clamp_high_step  <= clamp_high - clamp_code_value;
    clamp_bound_low  <= clamp_low;
    clamp_bound_high <= clamp_high;
    clamp_wanted     <= clamp_value;
    clamp_target     <= clamp_index;
  end

  wire                clamp_below = clamp_sum < clamp_bound_low;
  wire                clamp_above = clamp_sum > clamp_bound_high;
  wire signed [18:0]  clamp_next  = clamp_below ? clamp_bound_low : clamp_above ? clamp_bound_high : clamp_sum;
  wire signed [18:0]  clamp_step  = clamp_below ? clamp_low_step : clamp_above ? clamp_high_step : clamp_wanted;

  // Distance of a code from the last good codes
  wire [16:0] code_distance = codes[code_index[2:0]] > last_good[code_index[2:0]]
                            ? 17'(codes[code_index[2:0]] - last_good[code_index[2:0]])
                            : 17'(last_good[code_index[2:0]] - codes[code_index[2:0]]);

  // Move toward the measurement point within the limit
  wire [15:0] move_gap  = target[code_index[2:0]] > codes[code_index[2:0]]
                        ? target[code_index[2:0]] - codes[code_index[2:0]]
                        : codes[code_index[2:0]] - target[code_index[2:0]];
  wire [15:0] move_code = move_gap <= 16'(step_limit) ? target[code_index[2:0]]
                        : target[code_index[2:0]] > codes[code_index[2:0]] ? codes[code_index[2:0]] + 16'(step_limit)
                        : codes[code_index[2:0]] - 16'(step_limit);

  // One code of a move or a clamp
  wire        code_write       = commit == C_MOVE ||
                                 ((commit == C_RAMP_CLAMP || commit == C_PAIR_CLAMP) && code_index >= 4'd2);
  wire [2:0]  code_write_index = commit == C_MOVE ? code_index[2:0] : clamp_target;
  wire [15:0] code_write_value = commit == C_MOVE ? move_code : 16'(clamp_next);

  // Measurement point of a code's step: the base codes with one code moved by delta
  wire [2:0]  offset_code  = commit == C_PRECANCEL ? 3'd0 :
                             commit == C_MEASURE_STEP ? measure_code[2:0] : measure_code[2:0] + 3'd1;
  wire [15:0] offset_value = commit == C_MEASURE_STEP ? base_codes[offset_code] - 16'(delta)
                                                      : base_codes[offset_code] + 16'(delta);

  // Least-squares target of the end of the measurement
  wire signed [33:0] target_sum  = 34'({1'b0, base_codes[code_index[2:0]]}) + 34'($signed(steps_ram[code_index[2:0]]));
  wire               target_low  = target_sum[33] || (target_sum[32:16] == '0 && target_sum[15:0] < 16'(dither));
  wire               target_high = !target_sum[33] && (target_sum[32:16] != '0 || target_sum[15:0] > 16'hffff - 16'(dither));
  wire [15:0]        target_code = target_low ? 16'(dither) : target_high ? 16'hffff - 16'(dither) : target_sum[15:0];

  // Plus and minus sides of one value of a code's step
  wire [27:0] residual_term = 28'($signed(plus_ram[code_index])) +
                              28'($signed(snap_ram[code_index]));

  // Snapshot membership of the front window
  wire front_member = snap_open && precedes(snap_slot, front_start);
  wire front_closes = snap_open && snap_held && front_start == snap_last_start;

  // Steps that ask for a snapshot at once, decided from the state at the start of their slot. A detect
  // decision in the same slot can still stop the step, which then leaves the snapshot unused.
  wire        early_clean   = !precedes(front_start, clean_after) && !precedes(front_due, clean_after) && !front_stale;
  wire        early_member  = snap_open && precedes(snap_slot, front_start);
  wire        early_closing = snap_open && front_start == snap_last_start && (snap_held || snap_done);
  wire [31:0] early_rho     = snap_rho;
  wire [31:0] early_total   = snap_total;
  wire        early_retake  = {2'b0, early_total} > {early_rho, 2'b00} && retakes < RETAKE_LIMIT;
  // The re-measure fails when rho > B * DIV_MARGIN + (total - rho) / 16 (floored, for total above rho),
  // which for integers is 17 rho > total + 16 B * DIV_MARGIN. This form keeps the subtraction and its
  // shift off the path from the estimator's ports.
  wire [37:0] early_rho17   = {2'b0, early_rho, 4'b0} + 38'(early_rho);
  wire [37:0] early_bound   = 38'(early_total) + {2'b0, div_threshold, 4'b0};
  wire        early_remeasure_fail = early_total > early_rho ? early_rho17 > early_bound : early_rho > div_threshold;
  wire        early_snapshot_phase = phase_q == PHASE_SNAPSHOT || phase_q == PHASE_REMEASURE;
  wire        early_skipped = !precedes(front_due, clean_after) && front_stale && early_member;
  wire        early_request = !snap_wanted && front_valid && (
      (phase_q == PHASE_LOAD && readback_done && !precedes(front_due, clean_after)) ||
      (phase_q == PHASE_MEASURE && at_target && (
          early_skipped ||
          (early_clean && measure_code > -5'sd3 && !front_pre && early_member) ||
          (early_clean && (measure_code > -5'sd3 ? front_pre : 1'b1) && early_closing && measure_code >= 0 &&
           early_retake) ||
          (early_clean && (measure_code == -5'sd3 || front_pre) && !snap_open))) ||
      (early_snapshot_phase && (
          early_skipped ||
          (early_clean && early_closing && phase_q == PHASE_REMEASURE && (early_remeasure_fail || !ramp_done)) ||
          (early_clean && !snap_open))));

  // Steps that load the canceller, decided at the start of their slot: the baseline and the
  // refinements of the measurement, and the close of the canceller snapshot or of a re-measure
  // that keeps the baseline
  // The pre-canceller of the measurement is the load in force, which only its own steps change
  logic [7:0][23:0] early_w_i, early_w_q, early_refined_i, early_refined_q;
  assign early_w_i = snap_w_i;
  assign early_w_q = snap_w_q;
  for (genvar k = 0; k < 8; k++) begin : g_refine
    assign early_refined_i[k] = sat25(25'($signed(cfg_load_i[k])) + 25'($signed(early_w_i[k])));
    assign early_refined_q[k] = sat25(25'($signed(cfg_load_q[k])) + 25'($signed(early_w_q[k])));
  end
  wire early_precancel = phase_q == PHASE_MEASURE && at_target && early_clean && early_closing &&
                         measure_code < 0 && (measure_code == -5'sd3 || front_pre);
  wire early_load      = early_snapshot_phase && early_clean && early_closing &&
                         (phase_q == PHASE_SNAPSHOT || (convergence_met && !early_remeasure_fail));

  // Canceller load registers, one writer
  wire early_cfg_fire = commit == C_IDLE && front_valid && !front_pop && slot == front_due && !early_cfg_sent &&
                        (early_precancel || early_load);
  wire cfg_load_en    = early_cfg_fire ||
                        (commit == C_PRECANCEL && !early_cfg_sent) ||
                        (commit == C_SNAP_CLOSE && !(phase_q == PHASE_REMEASURE && !close_checked) && !early_cfg_sent &&
                         convergence_met);
  wire cfg_refined    = commit == C_SNAP_CLOSE ? 1'b0 :
                        early_cfg_fire ? !(measure_code == -5'sd3 || early_load) : measure_code != -5'sd3;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      cfg_load_i <= '0;
      cfg_load_q <= '0;
    end else if (cfg_load_en) begin
      cfg_load_i <= cfg_refined ? early_refined_i : early_w_i;
      cfg_load_q <= cfg_refined ? early_refined_q : early_w_q;
    end
  end

  // Last window of a snapshot that starts at this slot
  logic [31:0] snap_mask, snap_offset;
  always_ff @(posedge dp_clk) begin
    snap_mask   <= ~(window_span - 32'd1);
    snap_offset <= window_span + (32'(snap_last) << window_log2);
  end
  wire [31:0] snap_last_at = (slot & snap_mask) + snap_offset;
  wire [15:0] snap_next_first = 16'((slot & snap_mask) + window_span);

  // First and last windows of a snapshot that the model starts at the request's slot or later
  wire [31:0] snap_begin       = later(snap_from, clean_after);
  wire [31:0] snap_begin_first = (snap_begin & snap_mask) + window_span;
  wire [31:0] snap_begin_last  = (snap_begin & snap_mask) + snap_offset;
  // Engine schedule, registered. The steps read these at least two cycles after engine_free, sums_in
  // or pair_cycles last changed.
  logic [32:0] work_start, snapshot_start;
  logic [31:0] measure_half, pair_half;
  always_ff @(posedge dp_clk) begin
    work_start     <= later_cycle(engine_free, sums_in);
    snapshot_start <= later_cycle(engine_free, sums_in + (SNAPSHOT_READY - SUMS_READY_CYCLES));
    measure_half   <= 32'((snapshot_start + WORK_MEASURE_END + 33'd1) >> 1);
    pair_half      <= 32'((work_start + pair_cycles + 33'd1) >> 1);
  end

  // Sums that the steps read many cycles after their inputs settle: the reach of a requested limit
  // (set only between steps), the baseline lowered toward a record (read after the record's product),
  // and the engine-free count at the act slot (read only by a step that queued work, long after
  // act_slot and engine_free were set)
  logic [15:0] requested_reach;
  logic [31:0] baseline_gap, baseline_lowered;
  logic        record_below;
  logic [32:0] engine_free_base;
  always_ff @(posedge dp_clk) begin
    requested_reach  <= reach_of(reach_updates(window_log2), requested_limit);
    record_below     <= record_value < baseline_q;
    baseline_gap     <= (baseline_q - record_value) >> 3;
    baseline_lowered <= baseline_q - baseline_gap;
    engine_free_base <= later_cycle(engine_free, {act_slot, 1'b0});
  end

  // Act slot of a step: the later of its result slot and the slot that the engine gives
  wire [31:0] act_candidate = commit == C_START ? act_slot : commit == C_END_TARGET ? measure_half : pair_half;
  wire [31:0] act_later     = later(result_slot, act_candidate);
  wire        act_passed    = precedes(result_slot, slot) && precedes(act_candidate, slot);
  wire [3:0]  issue_frames = count_frames(issue_codes, issued);
  // Noise of the snapshot, registered. A step reads it at least two cycles after snap_done.
  logic [31:0] noise_step;
  logic [39:0] noise_total;
  always_ff @(posedge dp_clk) begin
    noise_step  <= snap_total > snap_rho ? snap_total - snap_rho : 32'd0;
    noise_total <= noise_sum + 40'(noise_step);
  end

  wire [2:0]         follow_code   = 3'(follow_index - 4'd1);
  wire signed [33:0] follow_sum    = 34'({1'b0, anchor[follow_code]}) + 34'($signed(steps_ram[follow_code]));
  wire [15:0]        follow_anchor = follow_sum[33] ? 16'd0 : follow_sum[32:16] != '0 ? 16'hffff : follow_sum[15:0];

  // Compare the product with the values of the three steps that use it
  always_ff @(posedge dp_clk) begin
    mul_settle         <= {mul_settle[0], !mul_busy && !mul_start};
    mul_saturated      <= mul_result;
    mul_record_good    <= record_value <= mul_saturated;
    mul_quiet          <= mul_saturated >= run_start_baseline;
    mul_remeasure_fail <= {1'b0, snap_rho} > {1'b0, mul_saturated} + {5'b0, noise_step[31:4]};
  end

  // Follow offset of a clamped code, a cycle after the clamp
  logic              follow_write;
  logic [2:0]        follow_target;
  logic signed [18:0] follow_next;
  always_ff @(posedge dp_clk) begin
    follow_write  <= !dp_rst && commit == C_PAIR_CLAMP && code_index >= 4'd2;
    follow_target <= clamp_target;
    follow_next   <= clamp_next;
  end

  // Write the anchor. A copy sets anchor_changed, which holds off the follow passes.
  always_ff @(posedge dp_clk)
    if (!anchor_copy[3])
      anchor[anchor_copy[2:0]] <= codes[anchor_copy[2:0]];
    else if (!dp_rst && follow_index != '0 && !anchor_changed)
      anchor[follow_code] <= follow_anchor;

  // Write the follow offsets of a pair's clamp
  always_ff @(posedge dp_clk)
    if (follow_write)
      follow_ram[follow_target] <= 17'(follow_next - 19'({3'b0, anchor[follow_target]}));

  // Write the measurement's RAMs
  wire [27:0] residual_old = residual_live[code_index] ? residual_ram[code_index] : '0;
  always_ff @(posedge dp_clk) begin
    if (!dp_rst && commit == C_RESIDUAL_SUM)
      residual_ram[code_index] <= residual_old + residual_term;
    if (!plus_copy[4])
      plus_ram[plus_copy[3:0]] <= snap_ram[plus_copy[3:0]];
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      commit             <= C_IDLE;
      phase_q            <= PHASE_LOAD;
      converged_q        <= 1'b0;
      ramp_done          <= 1'b0;
      convergence_met    <= 1'b0;
      baseline_status    <= '0;
      restore_count      <= '0;
      update_count       <= '0;
      codes              <= {8{16'h8000}};
      issued             <= {8{16'h8000}};
      last_good          <= {8{16'h8000}};
      base_codes         <= {8{16'h8000}};
      target             <= {8{16'h8000}};
      anchor_copy        <= '0;
      clean_after        <= '0;
      readback_requested <= 1'b0;
      readback_done      <= 1'b0;
      last_step          <= '0;
      snap_wanted        <= 1'b0;
      snap_open          <= 1'b0;
      snap_held          <= 1'b0;
      snap_from          <= '0;
      return_slot        <= '0;
      trigger_command    <= 1'b0;
      trigger_slot       <= '0;
      early_sent         <= 1'b0;
      early_cfg_sent     <= 1'b0;
      follow_index       <= '0;
      status_step        <= 1'b0;
      after_work         <= '0;
      dither_code        <= '0;
      dither_half        <= 1'b0;
      half_count         <= '0;
      quiet_updates      <= '0;
      baseline_q         <= '0;
      baseline_valid_q   <= 1'b0;
      baseline_spectrum  <= '0;
      reference_spectrum <= '0;
      narrowed           <= 1'b0;
      capture_pending    <= 1'b0;
      held_updates       <= '0;
      engine_free        <= '0;
      last_act           <= '0;
      schedule_miss      <= 1'b0;
      measure_code       <= '0;
      measure_minus      <= 1'b0;
      retakes            <= '0;
      delta              <= '0;
      noise_sum          <= '0;
      residual_live      <= '0;
      plus_copy          <= 5'd16;

      step_limit         <= 13'd256;
      limit_sent         <= 13'd256;
      requested_limit    <= 13'd256;
      window_log2        <= 4'd8;
      good_margin        <= 16'd6492;
      div_margin         <= 16'd32535;
      dig_margin         <= 16'd8173;
      ref_floor          <= 16'd64;
      dither             <= 5'd16;

      return_pending     <= 1'b0;
      host_pending       <= 1'b0;
      ack_pending        <= 1'b0;
      update_pending     <= 1'b0;
      update_in_flight   <= 1'b0;
      update_limit_new   <= 1'b0;
      update_valid       <= 1'b0;
      limit_transferred  <= 13'd256;
      good_pending       <= 1'b0;
      good_valid         <= 1'b0;
      return_request     <= 1'b0;
      return_wait_load   <= 1'b0;
      return_wait_restore<= 1'b0;
      loaded_valid       <= 1'b0;
      restore_valid      <= 1'b0;
      restore_pending    <= 1'b0;
      restore_cause      <= 1'b0;
      hist_wr_valid      <= 1'b0;
      cfg_valid          <= 1'b0;
      cfg_active         <= 1'b0;
      cfg_adapt          <= 1'b0;
      snap_start         <= 1'b0;
      snap_first         <= '0;
      ref_from_snap      <= 1'b0;
      front_pop          <= 1'b0;
      job_commit_push    <= 1'b0;
      pair_take          <= 1'b0;
      pair_drop          <= 1'b0;
      pair_retired       <= 1'b0;
      measure_take       <= 1'b0;
      mul_start          <= 1'b0;
      la_sync            <= 1'b0;
      la_confirm         <= 1'b0;
      la_enter_track     <= 1'b0;
      la_leave_track     <= 1'b0;
      ramp_dirty         <= 1'b1;
      anchor_changed     <= 1'b0;
      update_issue       <= 1'b0;
    end else begin
      cfg_valid       <= 1'b0;
      snap_start      <= 1'b0;
      ref_from_snap   <= 1'b0;
      front_pop       <= 1'b0;
      job_commit_push <= 1'b0;
      pair_take       <= 1'b0;
      pair_drop       <= 1'b0;
      pair_retired    <= 1'b0;
      measure_take    <= 1'b0;
      mul_start       <= 1'b0;
      la_sync         <= 1'b0;
      la_confirm      <= 1'b0;
      la_enter_track  <= 1'b0;
      la_leave_track  <= 1'b0;
      ramp_dirty      <= 1'b0;
      update_issue    <= 1'b0;

      if (fifo_overflow)
        schedule_miss <= 1'b1;

      // Latch the async events
      if (return_valid && (return_wait_load || return_wait_restore)) begin
        return_pending <= 1'b1;
        return_slot    <= slot + 32'd1;
        loaded_valid   <= 1'b1;
      end
      if (host_valid)
        host_pending <= 1'b1;
      if (update_done && update_in_flight) begin
        update_in_flight <= 1'b0;
        if (update_limit_new && !update_dropped) begin
          ack_pending <= 1'b1;
          ack_value   <= update_limit;
        end
        if (update_limit_new && update_dropped)
          limit_transferred <= '0;
      end

      // Tap code updates: the newest codes and the limit in force, one transfer at a time, sent once the
      // step is complete so that a new limit rides with the step's codes
      if (update_valid && update_ready) begin
        update_valid      <= 1'b0;
        update_in_flight  <= 1'b1;
        update_limit_new  <= update_limit != limit_transferred;
        limit_transferred <= update_limit;
      end else if (update_pending && !update_valid && !update_in_flight && !update_issue && idle_point) begin
        update_valid   <= 1'b1;
        update_codes   <= issued;
        update_limit   <= limit_sent;
        update_pending <= 1'b0;
      end

      // Other handshakes
      if (good_valid && good_ready)
        good_valid <= 1'b0;
      else if (good_pending && !good_valid && idle_point) begin
        good_valid   <= 1'b1;
        good_pending <= 1'b0;
      end
      if (return_request && return_ready)
        return_request <= 1'b0;
      if (loaded_valid && loaded_ready)
        loaded_valid <= 1'b0;
      if (restore_valid && restore_ready)
        restore_valid <= 1'b0;
      else if (restore_pending && !restore_valid) begin
        restore_valid   <= 1'b1;
        restore_pending <= 1'b0;
      end
      if (hist_wr_valid && hist_wr_ready)
        hist_wr_valid <= 1'b0;
      if (restore_done && phase_q == PHASE_RESTORE && !return_wait_restore) begin
        return_request      <= 1'b1;
        return_wait_restore <= 1'b1;
      end

      // Copy the plus side from the snapshot, one value a cycle
      if (!plus_copy[4])
        plus_copy <= plus_copy + 5'd1;

      // Anchor after the follow passes, one code a cycle, unless a step has set it since
      if (follow_done)
        follow_index <= 4'd8;
      else if (follow_index != '0)
        follow_index <= follow_index - 4'd1;
      if (!anchor_copy[3])
        anchor_copy <= anchor_copy + 4'd1;

      // Codes issued by a step, with the guard of their frames
      if (update_issue) begin
        issued      <= issue_codes;
        issue_moved <= issue_frames != '0;
        if (issue_frames != '0) begin
          update_pending <= 1'b1;
          clean_after    <= result_slot + 32'(guard_slots(issue_frames));
        end
      end

      // Detect decisions and the restore domain's answers, between steps
      if (decide_apply) begin
        if (decide_trigger != '0) begin
          phase_q         <= PHASE_RESTORE;
          converged_q     <= 1'b0;
          quiet_updates   <= '0;
          restore_count   <= restore_count + 16'd1;
          restore_pending <= 1'b1;
          restore_cause   <= decide_trigger != TRIGGER_LOST_REF;
          la_leave_track  <= 1'b1;
          snap_wanted     <= 1'b0;
          snap_open       <= 1'b0;
          snap_held       <= 1'b0;
        end
        if (decide_restart) begin
          snap_wanted <= 1'b1;
          snap_from   <= decide_slot;
          snap_open   <= 1'b0;
          snap_held   <= 1'b0;
        end
      end else if (events_apply && return_pending) begin
        return_pending <= 1'b0;
        if (return_wait_load && phase_q == PHASE_LOAD) begin
          codes         <= return_codes;
          issued        <= return_codes;
          step_limit    <= return_step_limit;
          limit_sent    <= return_step_limit;
          window_log2   <= return_det_window;
          good_margin   <= return_good_margin;
          div_margin    <= return_div_margin;
          dig_margin    <= return_dig_margin;
          ref_floor     <= return_ref_floor;
          dither        <= return_dither;
          readback_done <= 1'b1;
          ramp_dirty    <= 1'b1;
        end else if (return_wait_restore && phase_q == PHASE_RESTORE) begin
          codes       <= return_codes;
          issued      <= return_codes;
          phase_q     <= PHASE_REMEASURE;
          snap_wanted <= 1'b1;
          snap_from   <= return_slot;
          snap_open   <= 1'b0;
          snap_held   <= 1'b0;
          ramp_dirty  <= 1'b1;
        end
        return_wait_load    <= 1'b0;
        return_wait_restore <= 1'b0;
      end else if (events_apply && host_pending) begin
        host_pending    <= 1'b0;
        requested_limit <= host_step_limit;
        good_margin     <= host_good_margin;
        div_margin      <= host_div_margin;
        dig_margin      <= host_dig_margin;
        ref_floor       <= host_ref_floor;
        dither          <= host_dither;
        if (phase_q == PHASE_LOAD)
          window_log2 <= host_det_window;
      end else if (events_apply && ack_pending) begin
        ack_pending <= 1'b0;
        step_limit  <= ack_value;
        ramp_dirty  <= 1'b1;
      end

      // Snapshot result of the open snapshot
      if (snap_done && snap_open)
        snap_held <= 1'b1;

      // Start a wanted snapshot once the codes are clean, between steps. A step that asks for it on
      // clean codes takes the snap_start sent early in its slot. Any other start names the slot at
      // which the model starts it, the later of the request's slot and the clean-window bound, so
      // the estimator can take a first window that is already in progress.
      if (snap_wanted && !precedes(slot, clean_after) && !update_issue && !decide_pending) begin
        snap_wanted <= 1'b0;
        snap_open   <= 1'b1;
        snap_held   <= 1'b0;
        if (early_sent && !precedes(early_slot, clean_after)) begin
          early_sent      <= 1'b0;
          snap_slot       <= early_slot;
          snap_last_start <= early_last;
        end else begin
          snap_start      <= 1'b1;
          snap_first      <= snap_begin_first[15:0];
          snap_slot       <= snap_begin;
          snap_last_start <= snap_begin_last;
          if (!precedes(slot, snap_begin_first + window_span))
            schedule_miss <= 1'b1;
        end
      end

      // Send snap_start at the start of the slot of a step that will ask for a snapshot on clean codes,
      // because the next window starts in the slot after
      if (commit == C_IDLE && front_valid && !front_pop && slot == front_due && !early_sent && early_request) begin
        snap_start <= 1'b1;
        snap_first <= snap_next_first;
        early_sent <= 1'b1;
        early_slot <= slot;
        early_last <= snap_last_at;
      end

      // Load the canceller at the start of the slot of a step that will load it, because the load
      // applies at the next multiframe boundary, which can be the next slot
      if (early_cfg_fire) begin
        cfg_valid      <= 1'b1;
        cfg_active     <= 1'b1;
        cfg_adapt      <= early_load;
        early_cfg_sent <= 1'b1;
        early_cfg_slot <= slot;
      end

      // Write one code of a move or a clamp
      if (code_write)
        codes[code_write_index] <= code_write_value;

      case (commit)
        C_IDLE: begin
          if (front_due_now && !front_pop && !detects_before(front_due) && !decide_apply && !return_pending &&
              !host_pending && !ack_pending && !update_issue) begin
            result_slot <= front_due;
            act_slot    <= front_end + SOLVE_SLOTS;
            sums_in     <= {front_end, 1'b0} + SUMS_READY_CYCLES;
            pair_used   <= 1'b0;
            commit      <= C_START;
          end
        end

        C_START: begin
          act_slot   <= act_later;
          code_index <= '0;
          distance   <= '0;
          if (early_slot != result_slot)
            early_sent <= 1'b0;
          if (early_cfg_slot != result_slot)
            early_cfg_sent <= 1'b0;
          if (phase_q == PHASE_LOAD) begin
            if (!readback_requested) begin
              return_request     <= 1'b1;
              return_wait_load   <= 1'b1;
              readback_requested <= 1'b1;
              commit             <= C_DONE;
            end else if (readback_done) begin
              measure_return <= C_DONE;
              commit         <= C_START_MEASURE;
            end else begin
              commit <= C_DONE;
            end
          end else if (phase_q == PHASE_RESTORE) begin
            commit <= C_DONE;
          end else if (front_stale || precedes(front_start, clean_after) || precedes(result_slot, clean_after)) begin
            // A skipped window inside a snapshot restarts it
            if (front_member) begin
              snap_wanted <= 1'b1;
              snap_from   <= result_slot;
              snap_open   <= 1'b0;
              snap_held   <= 1'b0;
            end
            if (phase_q == PHASE_TRACK && front_class != CLASS_NONE && !front_spec)
              schedule_miss <= 1'b1;
            commit <= C_DONE;
          end else begin
            status_step <= 1'b1;
            commit      <= C_LIMIT;
          end
        end

        // Pending step limit: a lower limit waits until the taps are within its reach
        C_LIMIT: begin
          if (code_distance > distance)
            distance <= code_distance;
          code_index <= code_index + 4'd1;
          if (code_index == 4'd7)
            commit <= C_LIMIT_DONE;
        end

        C_LIMIT_DONE: begin
          if (requested_limit != limit_sent &&
              (requested_limit > limit_sent ||
               {1'b0, distance} + 18'(dither) <= 18'(requested_reach))) begin
            limit_sent     <= requested_limit;
            update_pending <= 1'b1;
            if (requested_limit < step_limit) begin
              step_limit <= requested_limit;
              ramp_dirty <= 1'b1;
            end
          end
          code_index <= '0;
          commit     <= C_DISPATCH;
        end

        C_DISPATCH: begin
          case (phase_q)
            PHASE_MEASURE:
              if (!at_target)
                commit <= C_MOVE;
              else
                commit <= C_MEASURE;
            PHASE_RAMP: begin
              record_value  <= front_rho;
              record_kind   <= KIND_RAMP;
              record_force  <= 1'b0;
              record_zero   <= 1'b0;
              record_return <= C_RAMP_BODY;
              commit        <= C_RECORD;
            end
            PHASE_TRACK:
              commit <= C_TRACK;
            default:
              // Canceller snapshot and re-measure
              if (front_closes) begin
                snap_open     <= 1'b0;
                snap_held     <= 1'b0;
                close_checked <= 1'b0;
                commit        <= C_SNAP_CLOSE;
              end else begin
                if (!snap_wanted && !snap_open) begin
                  snap_wanted <= 1'b1;
                  snap_from   <= result_slot;
                end
                if (snap_open && !snap_held && front_start == snap_last_start)
                  schedule_miss <= 1'b1;
                commit <= C_DONE;
              end
          endcase
        end

        C_MOVE: begin
          code_index <= code_index + 4'd1;
          if (code_index == 4'd7)
            commit <= C_ISSUE;
        end

        C_ISSUE: begin
          issue_codes  <= codes;
          update_issue <= 1'b1;
          ramp_dirty   <= 1'b1;
          if (codes == target) begin
            snap_wanted <= 1'b1;
            snap_from   <= result_slot;
            snap_open   <= 1'b0;
            snap_held   <= 1'b0;
          end
          commit <= C_DONE;
        end

        // Snapshots of the measurement
        C_MEASURE: begin
          code_index <= '0;
          if (measure_code > -5'sd3 && !front_pre) begin
            // Steps are measured only through the pre-canceller
            if (front_member) begin
              snap_wanted <= 1'b1;
              snap_from   <= result_slot;
              snap_open   <= 1'b0;
              snap_held   <= 1'b0;
            end
            commit <= C_DONE;
          end else if (!front_closes) begin
            if (!snap_wanted && !snap_open) begin
              snap_wanted <= 1'b1;
              snap_from   <= result_slot;
            end
            if (snap_open && !snap_held && front_start == snap_last_start)
              schedule_miss <= 1'b1;
            commit <= C_DONE;
          end else begin
            snap_open <= 1'b0;
            snap_held <= 1'b0;
            if (measure_code == -5'sd3) begin
              baseline_q         <= snap_rho;
              baseline_valid_q   <= 1'b1;
              baseline_spectrum  <= snap_spectrum;
              reference_spectrum <= snap_spectrum;
              narrowed           <= 1'b0;
              capture_pending    <= 1'b0;
              record_value       <= snap_rho;
              record_kind        <= KIND_MEASURE;
              record_force       <= 1'b1;
              record_zero        <= 1'b1;
              record_return      <= C_PRECANCEL;
              commit             <= C_RECORD;
            end else if (measure_code < 0) begin
              commit <= C_PRECANCEL;
            end else begin
              commit <= C_MEASURE_STEP;
            end
          end
        end

        // Load the pre-canceller, and after the last refinement move to the first step
        C_PRECANCEL: begin
          if (!early_cfg_sent) begin
            cfg_valid  <= 1'b1;
            cfg_active <= 1'b1;
            cfg_adapt  <= 1'b0;
          end
          clean_after  <= later(clean_after, (result_slot & ~32'd511) + 32'd512);
          measure_code <= measure_code + 5'sd1;
          code_index   <= '0;
          if (measure_code == -5'sd1) begin
            measure_minus <= 1'b0;
            target        <= base_codes;
            target[offset_code] <= offset_value;
            commit        <= C_MOVE;
          end else begin
            snap_wanted <= 1'b1;
            snap_from   <= result_slot;
            commit      <= C_DONE;
          end
        end

        C_MEASURE_STEP: begin
          code_index <= '0;
          if ({2'b0, snap_total} > {snap_rho, 2'b00} && retakes < RETAKE_LIMIT) begin
            // Take the step snapshot again while uncorrelated power buries the step
            retakes     <= retakes + 7'd1;
            snap_wanted <= 1'b1;
            snap_from   <= result_slot;
            commit      <= C_DONE;
          end else begin
            noise_sum <= noise_total;
            if (!measure_minus) begin
              plus_copy     <= '0;
              measure_minus <= 1'b1;
              target        <= base_codes;
              target[offset_code] <= offset_value;
              commit        <= C_MOVE;
            end else begin
              column_code     <= measure_code[2:0];
              job_commit_push <= 1'b1;
              job_commit_kind <= JOB_COLUMN;
              if (measure_code != 5'sd7) begin
                after_work <= after_work + WORK_SET_COLUMN;
                commit     <= C_RESIDUAL_SUM;
              end else begin
                // The last column, then the least-squares codes
                measure_noise <= noise_total[39:4] > 36'hffff_ffff ? 32'hffff_ffff : noise_total[35:4];
                commit        <= C_END_PREPARE;
              end
            end
          end
        end

        // Residual sums of the two sides, one value a cycle, then the next code's plus side
        C_RESIDUAL_SUM: begin
          residual_live[code_index] <= 1'b1;
          code_index <= code_index + 4'd1;
          if (code_index == 4'd15) begin
            code_index    <= '0;
            measure_code  <= measure_code + 5'sd1;
            measure_minus <= 1'b0;
            target        <= base_codes;
            target[offset_code] <= offset_value;
            commit        <= C_MOVE;
          end
        end

        C_END_PREPARE: begin
          job_commit_push <= 1'b1;
          job_commit_kind <= JOB_MEASURE;
          code_index      <= '0;
          commit          <= C_END_TARGET;
        end

        // Target from the solve, then wait for the slot that the schedule gives
        C_END_TARGET: begin
          if (measure_ready) begin
            target[code_index[2:0]] <= target_code;
            code_index <= code_index + 4'd1;
            if (code_index == 4'd7) begin
              measure_take <= 1'b1;
              ramp_dirty   <= 1'b1;
              act_slot     <= act_later;
              if (act_passed)
                schedule_miss <= 1'b1;
              commit       <= C_END_WAIT;
            end
          end
        end

        C_END_WAIT: begin
          if (!precedes(slot, act_slot) && !detects_before(act_slot) && !decide_apply) begin
            if (phase_q != PHASE_MEASURE) begin
              job_commit_push <= 1'b1;
              job_commit_kind <= JOB_REPAIR;
              commit          <= C_DONE;
            end else begin
              result_slot   <= act_slot;
              engine_free   <= snapshot_start + WORK_MEASURE_END;
              ref_from_snap <= 1'b1;
              cfg_valid     <= 1'b1;
              cfg_active    <= 1'b0;
              phase_q       <= PHASE_RAMP;
              last_step     <= '0;
              measure_code  <= measure_code + 5'sd1;
              commit        <= C_RAMP_BODY;
            end
          end
        end

        // Ramp on a straight line to the target
        C_RAMP_BODY: begin
          code_index <= '0;
          if (at_target) begin
            ramp_done      <= 1'b1;
            phase_q        <= PHASE_TRACK;
            anchor_copy    <= '0;
            anchor_changed <= 1'b1;
            dither_half    <= 1'b0;
            half_count     <= '0;
            issue_codes    <= dithered(codes, dither_code, dither, 1'b0);
            update_issue   <= 1'b1;
            entering_track <= 1'b1;
            commit         <= C_TRACK_SYNC;
          end else if (ramp_valid && !ramp_dirty) begin
            step_from_ramp <= 1'b1;
            step_dither <= '0;
            moved       <= 1'b0;
            commit      <= C_RAMP_CLAMP;
          end
        end

        C_RAMP_CLAMP: begin
          if (code_index >= 4'd2) begin
            last_step[clamp_target] <= 17'(clamp_step);
            if (clamp_step != '0)
              moved <= 1'b1;
          end
          code_index <= code_index + 4'd1;
          if (code_index == 4'd9)
            commit <= C_RAMP_DONE;
        end

        C_RAMP_DONE: begin
          ramp_dirty <= 1'b1;
          code_index <= '0;
          if (!moved)
            held_updates <= held_updates + 7'd1;
          if (!moved && held_updates + 7'd1 >= HOLD_LIMIT) begin
            measure_return <= C_DONE;
            commit         <= C_START_MEASURE;
          end else begin
            update_count <= update_count + 16'd1;
            issue_codes  <= codes;
            update_issue <= 1'b1;
            commit       <= C_DONE;
          end
        end

        // Track: halves and pairs
        C_TRACK: begin
          entering_track <= 1'b0;
          if (half_count != half_last) begin
            if (front_class != CLASS_ADD)
              schedule_miss <= 1'b1;
            half_count <= half_count + 6'd1;
            commit     <= C_DONE;
          end else if (!dither_half) begin
            if (front_class != CLASS_FIRST)
              schedule_miss <= 1'b1;
            half_count   <= '0;
            dither_half  <= 1'b1;
            engine_free  <= work_start + WORK_TAP_SETUP;
            issue_codes  <= dithered(codes, dither_code, dither, 1'b1);
            update_issue <= 1'b1;
            commit       <= C_TRACK_SYNC;
          end else begin
            // A pair close that the look-ahead missed gets its engine work only now
            if (front_class != CLASS_PAIR) begin
              schedule_miss   <= 1'b1;
              job_commit_push <= 1'b1;
              job_commit_kind <= JOB_PAIR;
            end
            half_count <= '0;
            commit     <= C_PAIR_WAIT;
          end
        end

        C_PAIR_WAIT: begin
          if (pair_ready && !decide_apply) begin
            pair_work <= pair_cycles;
            act_slot  <= act_later;
            pair_late <= 1'b1;
            commit    <= C_PAIR_ACT;
          end
        end

        // The schedule is missed only if the pair's results came after its act slot. A pair close with no
        // projection acts at its result slot, which has passed by the time the step gets here.
        C_PAIR_ACT: begin
          pair_late <= 1'b0;
          if (pair_late && precedes(act_slot, pair_ready_slot))
            schedule_miss <= 1'b1;
          if (!pair_late && !precedes(slot, act_slot) && !detects_before(act_slot) && !decide_apply) begin
            result_slot <= act_slot;
            pair_take   <= 1'b1;
            pair_used   <= 1'b1;
            if (phase_q != PHASE_TRACK) begin
              pair_drop <= 1'b1;
              commit    <= C_DONE;
            end else begin
              engine_free <= work_start + pair_work;
              commit      <= C_PAIR_RULES;
            end
          end
        end

        // Spectrum rules and the record of the pair
        C_PAIR_RULES: begin
          if (pair_jump) begin
            baseline_q        <= pair_rho > baseline_q ? pair_rho : baseline_q;
            baseline_spectrum <= pair_spectrum;
          end
          if (pair_widest)
            reference_spectrum <= pair_spectrum;
          narrowed        <= pair_narrowed;
          capture_pending <= pair_capture_pending;
          if (pair_captured) begin
            anchor_copy    <= '0;
            anchor_changed <= 1'b1;
          end
          record_value  <= pair_rho;
          record_kind   <= KIND_TRACK;
          record_force  <= 1'b0;
          record_zero   <= 1'b0;
          record_return <= C_PAIR_RECORDED;
          commit        <= C_RECORD;
        end

        C_PAIR_RECORDED: begin
          if (quiet_updates == '0)
            run_start_baseline <= baseline_q;
          quiet_updates <= quiet_updates + 4'd1;
          step_from_ramp <= 1'b0;
          step_bank     <= raw_bank;
          step_live     <= raw_live[raw_bank];
          step_dither   <= dither;
          bound         <= 1'b0;
          code_index    <= '0;
          commit        <= C_PAIR_CLAMP;
        end

        C_PAIR_CLAMP: begin
          if (code_index >= 4'd2) begin
            last_step[clamp_target] <= 17'(clamp_step);
            if (clamp_step != clamp_wanted)
              bound <= 1'b1;
          end
          code_index <= code_index + 4'd1;
          if (code_index == 4'd9)
            commit <= C_PAIR_DONE;
        end

        C_PAIR_DONE: begin
          update_count <= update_count + 16'd1;

          // Let the anchor follow the codes where the pair's spectrum sees them
          if (pair_settled && !narrowed) begin
            job_commit_push <= 1'b1;
            job_commit_kind <= JOB_FOLLOW;
            anchor_changed  <= 1'b0;
            after_work      <= after_work + WORK_FOLLOW;
          end

          if (!record_good && bound)
            held_updates <= held_updates + 7'd1;
          if (!record_good && bound && held_updates + 7'd1 >= 7'(CONVERGED_UPDATES)) begin
            // Held at the reach for one convergence run, which is a divergence
            snap_wanted     <= 1'b0;
            snap_open       <= 1'b0;
            snap_held       <= 1'b0;
            phase_q         <= PHASE_RESTORE;
            converged_q     <= 1'b0;
            quiet_updates   <= '0;
            restore_count   <= restore_count + 16'd1;
            restore_pending <= 1'b1;
            restore_cause   <= 1'b1;
            trigger_command <= 1'b1;
            trigger_slot    <= result_slot + HELD_COMMAND_SLOTS;
            la_leave_track  <= 1'b1;
            commit          <= C_DONE;
          end else begin
            dither_code <= dither_code + 3'd1;
            dither_half <= 1'b0;
            mul_start   <= 1'b1;
            mul_value   <= baseline_q;
            mul_margin  <= ONE_DECIBEL;
            commit      <= C_PAIR_CONVERGED;
          end
        end

        // Converged once a run of updates lowered the baseline by less than 1 dB
        C_PAIR_CONVERGED: begin
          if (mul_ready) begin
            if (quiet_updates >= CONVERGED_UPDATES)
              quiet_updates <= '0;
            if (quiet_updates >= CONVERGED_UPDATES && !converged_q && mul_quiet) begin
              convergence_met <= 1'b1;
              phase_q        <= PHASE_SNAPSHOT;
              snap_wanted    <= 1'b1;
              snap_from      <= result_slot;
              snap_open      <= 1'b0;
              snap_held      <= 1'b0;
              la_leave_track <= 1'b1;
              issue_codes    <= codes;
            end else begin
              issue_codes <= dithered(codes, dither_code, dither, 1'b0);
            end
            update_issue <= 1'b1;
            commit       <= C_TRACK_SYNC;
          end
        end

        // Canceller snapshot and re-measure close
        C_SNAP_CLOSE: begin
          if (phase_q == PHASE_REMEASURE && !close_checked) begin
            close_checked <= 1'b1;
            mul_start     <= 1'b1;
            mul_value     <= baseline_q;
            mul_margin    <= div_margin;
            commit        <= C_REMEASURE_CHECK;
          end else begin
            // Start the canceller, and report convergence, only once the convergence rule has been met
            // since the cold start. A re-measure after a restore in the ramp or in tracking before that
            // resumes tracking in bypass.
            if (!early_cfg_sent && convergence_met) begin
              cfg_valid  <= 1'b1;
              cfg_active <= 1'b1;
              cfg_adapt  <= 1'b1;
            end
            converged_q    <= convergence_met;
            phase_q        <= PHASE_TRACK;
            dither_half    <= 1'b0;
            half_count     <= '0;
            issue_codes    <= dithered(codes, dither_code, dither, 1'b0);
            update_issue   <= 1'b1;
            entering_track <= 1'b1;
            commit         <= C_TRACK_SYNC;
          end
        end

        C_REMEASURE_CHECK: begin
          code_index <= '0;
          if (mul_ready) begin
            // Start over after a restore that came before the ramp reached the codes that the measurement
            // solved for
            if (mul_remeasure_fail || !ramp_done) begin
              measure_return <= C_DONE;
              commit         <= C_START_MEASURE;
            end else begin
              // The restored residual becomes the baseline
              baseline_q        <= snap_rho;
              baseline_valid_q  <= 1'b1;
              baseline_spectrum <= snap_spectrum;
              anchor_copy       <= '0;
              anchor_changed    <= 1'b1;
              capture_pending   <= narrowed;
              record_value      <= snap_rho;
              record_kind       <= KIND_RESTORE;
              record_force      <= 1'b1;
              record_zero       <= 1'b1;
              record_return     <= C_SNAP_CLOSE;
              commit            <= C_RECORD;
            end
          end
        end

        // Bring the look-ahead up to date once the issue has set the guard
        C_TRACK_SYNC: begin
          if (!update_issue) begin
            la_sync_clean <= clean_after;
            if (entering_track)
              la_enter_track <= 1'b1;
            else if (phase_q == PHASE_TRACK && issue_moved)
              la_sync <= 1'b1;
            else if (phase_q == PHASE_TRACK)
              la_confirm <= 1'b1;
            entering_track <= 1'b0;
            commit <= C_DONE;
          end
        end

        // History entry, good against the baseline
        C_RECORD: begin
          mul_start  <= 1'b1;
          mul_value  <= baseline_q;
          mul_margin <= good_margin;
          commit     <= C_RECORD_WRITE;
        end

        C_RECORD_WRITE: begin
          if (mul_ready && !hist_wr_valid) begin
            logic good;
            good = record_force || mul_record_good;
            record_good   <= good;
            hist_wr_valid <= 1'b1;
            hist_wr_codes <= codes;
            for (int j = 0; j < 8; j++)
              hist_wr_steps[j] <= record_zero ? '0 : 32'($signed(last_step[j]));
            hist_wr_rho   <= record_value;
            hist_wr_good  <= good;
            hist_wr_kind  <= record_kind;
            if (good) begin
              last_good    <= codes;
              good_codes   <= codes;
              good_pending <= 1'b1;
              held_updates <= '0;

              // Lower the baseline an eighth of the way toward a better entry under the reference spectrum
              if (record_below && !narrowed)
                baseline_q <= baseline_lowered;
            end
            commit <= record_return;
          end
        end

        // Cold start at the codes the DAC holds
        C_START_MEASURE: begin
          if (code_index == 4'd0) begin
            phase_q          <= PHASE_MEASURE;
            converged_q      <= 1'b0;
            ramp_done        <= 1'b0;
            convergence_met  <= 1'b0;
            base_codes       <= codes;
            last_good        <= codes;
            target           <= codes;
            good_codes       <= codes;
            good_pending     <= 1'b1;
            baseline_valid_q <= 1'b0;
            residual_live    <= '0;
            noise_sum        <= '0;
            retakes          <= '0;
            measure_code     <= -5'sd3;
            measure_minus    <= 1'b0;
            quiet_updates    <= '0;
            held_updates     <= '0;
            dither_half      <= 1'b0;
            snap_wanted      <= 1'b1;
            snap_from        <= result_slot;
            snap_open        <= 1'b0;
            snap_held        <= 1'b0;
            la_leave_track   <= 1'b1;
            after_work       <= after_work + WORK_RESPONSE_CLEAR;
            delta            <= reach_codes > 16'(MEASURE_DELTA_MAX) ? MEASURE_DELTA_MAX : 9'(reach_codes);
            job_commit_push  <= 1'b1;
            job_commit_kind  <= JOB_CLEAR;
          end else begin
            if (17'(delta) > {1'b0, codes[code_index[2:0] - 3'd1]})
              delta <= 9'(codes[code_index[2:0] - 3'd1]);
            else if (17'(delta) > 17'(16'hffff - codes[code_index[2:0] - 3'd1]))
              delta <= 9'(16'hffff - codes[code_index[2:0] - 3'd1]);
          end
          code_index <= code_index + 4'd1;
          if (code_index == 4'd8)
            commit <= C_START_MEASURE_DONE;
        end

        C_START_MEASURE_DONE: begin
          issue_codes  <= codes;
          update_issue <= 1'b1;
          ramp_dirty   <= 1'b1;
          commit       <= measure_return;
        end

        C_DONE: begin
          if (!update_issue) begin
            if (front_class == CLASS_PAIR && !pair_used)
              pair_drop <= 1'b1;
            pair_retired <= front_class == CLASS_PAIR;
            front_pop       <= 1'b1;
            last_act        <= act_slot;
            after_work      <= '0;
            status_step     <= 1'b0;
            if (status_step)
              baseline_status <= baseline_q;
            if (after_work != '0)
              engine_free <= engine_free_base + after_work;
            commit          <= C_IDLE;
          end
        end

        default:
          commit <= C_IDLE;
      endcase

      // Bypass the canceller in the trigger's command slot, which the detect decision and a held pair
      // reach in time. The command goes last, so no other command of that cycle replaces it.
      if (decide_valid && trigger != '0) begin
        trigger_command <= 1'b1;
        trigger_slot    <= detect_slot + TRIGGER_COMMAND_SLOTS;
      end
      if (trigger_command && !precedes(slot, trigger_slot)) begin
        trigger_command <= 1'b0;
        cfg_valid       <= 1'b1;
        cfg_active      <= 1'b0;
        if (slot != trigger_slot)
          schedule_miss <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Flag a trigger command that comes after its slot
  always @(posedge dp_clk) begin
    if (!dp_rst && trigger_command && !precedes(slot, trigger_slot) && slot != trigger_slot)
      $error("tap_sequencer: trigger bypass command for slot %0d sent in slot %0d", trigger_slot, slot);
    if (!dp_rst && decide_valid && trigger != '0 && !precedes(slot, detect_slot + TRIGGER_COMMAND_SLOTS))
      $error("tap_sequencer: detect decision of slot %0d too late for its command slot", detect_slot);
  end
`endif

endmodule
