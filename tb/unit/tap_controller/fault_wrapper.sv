// Tap controller with a planted port fault

module tap_controller #(
    parameter int VARIANT = 0,
    parameter int BRANCH  = 0
) (
    input  logic               dp_clk,
    input  logic               dp_rst,
    input  logic [31:0]        slot,
    input  logic               slot_strobe,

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
    input  logic               sol_valid,
    output logic [6:0]         est_rd_addr,
    input  logic [47:0]        est_rd_data,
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

    input  logic               canceller_active,
    output logic               cfg_valid,
    output logic               cfg_active,
    output logic               cfg_adapt,
    output logic [7:0][23:0]   cfg_load_i,
    output logic [7:0][23:0]   cfg_load_q,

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

    input  logic               host_valid,
    input  logic [12:0]        host_step_limit,
    input  logic [3:0]         host_det_window,
    input  logic [15:0]        host_good_margin,
    input  logic [15:0]        host_div_margin,
    input  logic [15:0]        host_dig_margin,
    input  logic [15:0]        host_ref_floor,
    input  logic [4:0]         host_dither,

    output logic [2:0]         phase,
    output logic               converged,
    output logic [31:0]        residual,
    output logic [31:0]        baseline,
    output logic [15:0]        restore_count,
    output logic [15:0]        update_count,
    output logic               schedule_miss
);


    // Fault selected at run time with +fault=NAME
    typedef enum int {
        NONE, READBACK_DROPPED, MEASURE_CODE, PRECANCEL_ADAPT, RAMP_LIMIT, TRACK_GOOD, CAUSE_SWAPPED, LOAD_COEFFICIENT, REMEASURE_PHASE, SNAP_START_DROPPED, SCHEDULE_MISS, UPDATE_COUNT, WINDOW_AFTER_RESET,
        TRIGGER_BYPASS_LATE, SNAP_FIRST_LATE, EARLY_LOAD_DROPPED
    } fault_t;

    fault_t fault = NONE;
    string  name;

    initial begin
        if ($value$plusargs("fault=%s", name)) begin
            case (name)
                "readback_dropped":   fault = READBACK_DROPPED;
                "measure_code":       fault = MEASURE_CODE;
                "precancel_adapt":    fault = PRECANCEL_ADAPT;
                "ramp_limit":         fault = RAMP_LIMIT;
                "track_good":         fault = TRACK_GOOD;
                "cause_swapped":      fault = CAUSE_SWAPPED;
                "load_coefficient":   fault = LOAD_COEFFICIENT;
                "remeasure_phase":    fault = REMEASURE_PHASE;
                "snap_start_dropped": fault = SNAP_START_DROPPED;
                "schedule_miss":      fault = SCHEDULE_MISS;
                "update_count":       fault = UPDATE_COUNT;
                "window_after_reset": fault = WINDOW_AFTER_RESET;
                "trigger_bypass_late": fault = TRIGGER_BYPASS_LATE;
                "snap_first_late":    fault = SNAP_FIRST_LATE;
                "early_load_dropped": fault = EARLY_LOAD_DROPPED;
                default: $fatal(1, "fault_wrapper: unknown fault %s", name);
            endcase
            $display("fault_wrapper: fault %s planted", name);
        end
    end

    logic [6:0] core_est_rd_addr;
    logic core_snap_start;
    logic [15:0] core_snap_first;
    logic [3:0] core_est_window_log2;
    logic core_cfg_valid;
    logic core_cfg_active;
    logic core_cfg_adapt;
    logic [7:0][23:0] core_cfg_load_i;
    logic [7:0][23:0] core_cfg_load_q;
    logic core_update_valid;
    logic [7:0][15:0] core_update_codes;
    logic [12:0] core_update_limit;
    logic core_good_valid;
    logic [7:0][15:0] core_good_codes;
    logic core_return_request;
    logic core_loaded_valid;
    logic core_restore_valid;
    logic core_restore_cause;
    logic [2:0] core_phase;
    logic core_converged;
    logic [31:0] core_residual;
    logic [31:0] core_baseline;
    logic [15:0] core_restore_count;
    logic [15:0] core_update_count;
    logic core_schedule_miss;

    tap_controller_core #(
        .VARIANT(VARIANT),
        .BRANCH(BRANCH)
    ) core (
        .*,
        .est_rd_addr(core_est_rd_addr),
        .snap_start(core_snap_start),
        .snap_first(core_snap_first),
        .est_window_log2(core_est_window_log2),
        .cfg_valid(core_cfg_valid),
        .cfg_active(core_cfg_active),
        .cfg_adapt(core_cfg_adapt),
        .cfg_load_i(core_cfg_load_i),
        .cfg_load_q(core_cfg_load_q),
        .update_valid(core_update_valid),
        .update_codes(core_update_codes),
        .update_limit(core_update_limit),
        .good_valid(core_good_valid),
        .good_codes(core_good_codes),
        .return_request(core_return_request),
        .loaded_valid(core_loaded_valid),
        .restore_valid(core_restore_valid),
        .restore_cause(core_restore_cause),
        .phase(core_phase),
        .converged(core_converged),
        .residual(core_residual),
        .baseline(core_baseline),
        .restore_count(core_restore_count),
        .update_count(core_update_count),
        .schedule_miss(core_schedule_miss)
    );

    // Count the events that some faults act on
    int   return_requests = 0;
    int   snap_starts = 0;
    int   releases = 0;
    logic reset_seen = 1'b0;
    logic converged_seen = 1'b0;

    always_ff @(posedge dp_clk) begin
        if (core_return_request && return_ready)
            return_requests <= return_requests + 1;
        if (core_snap_start)
            snap_starts <= snap_starts + 1;
        reset_seen <= dp_rst;
        if (reset_seen && !dp_rst)
            releases <= releases + 1;
        if (core_converged)
            converged_seen <= 1'b1;
    end

    localparam logic [2:0] MEASURE      = 3'd1;
    localparam logic [2:0] RAMP         = 3'd2;
    localparam logic [2:0] TRACK        = 3'd3;
    localparam logic [2:0] RESTORE_WAIT = 3'd5;
    localparam logic [2:0] REMEASURE    = 3'd6;

    // Hold a trigger's bypass for one slot, to the same cycle of the next slot
    logic        trigger_bypass, late_pending, late_fire, late_strobe;
    logic [31:0] late_slot;

    assign trigger_bypass = core_cfg_valid && !core_cfg_active && core_phase == RESTORE_WAIT;
    assign late_fire = late_pending && slot == late_slot + 32'd1 && slot_strobe == late_strobe;

    always_ff @(posedge dp_clk) begin
        if (dp_rst)
            late_pending <= 1'b0;
        else if (trigger_bypass) begin
            late_pending <= 1'b1;
            late_slot    <= slot;
            late_strobe  <= slot_strobe;
        end else if (late_fire)
            late_pending <= 1'b0;
    end

    // Mark the slot of a detect that reports a lost reference
    logic        lost_detect, lost_pending;
    logic [31:0] lost_slot;

    assign lost_detect = det_valid && det_ref_lost;

    always_ff @(posedge dp_clk) begin
        if (dp_rst)
            lost_pending <= 1'b0;
        else if (lost_detect) begin
            lost_pending <= 1'b1;
            lost_slot    <= slot;
        end
    end

    // Pass every output, with the planted change
    always_comb begin
        est_rd_addr     = core_est_rd_addr;
        snap_start      = core_snap_start;
        snap_first      = core_snap_first;
        est_window_log2 = core_est_window_log2;
        cfg_valid       = core_cfg_valid;
        cfg_active      = core_cfg_active;
        cfg_adapt       = core_cfg_adapt;
        cfg_load_i      = core_cfg_load_i;
        cfg_load_q      = core_cfg_load_q;
        update_valid    = core_update_valid;
        update_codes    = core_update_codes;
        update_limit    = core_update_limit;
        good_valid      = core_good_valid;
        good_codes      = core_good_codes;
        return_request  = core_return_request;
        loaded_valid    = core_loaded_valid;
        restore_valid   = core_restore_valid;
        restore_cause   = core_restore_cause;
        phase           = core_phase;
        converged       = core_converged;
        residual        = core_residual;
        baseline        = core_baseline;
        restore_count   = core_restore_count;
        update_count    = core_update_count;
        schedule_miss   = core_schedule_miss;
        case (fault)
            READBACK_DROPPED:   if (return_requests == 0) return_request = 1'b0;
            MEASURE_CODE:       if (core_phase == MEASURE) update_codes[0] = core_update_codes[0] + 16'd1;
            PRECANCEL_ADAPT:    if (core_cfg_active) cfg_adapt = !core_cfg_adapt;
            RAMP_LIMIT:         if (core_phase == RAMP) update_limit = core_update_limit + 13'd1;
            TRACK_GOOD:         if (core_phase == TRACK) good_codes[2] = core_good_codes[2] ^ 16'd1;
            CAUSE_SWAPPED:      restore_cause = !core_restore_cause;
            LOAD_COEFFICIENT:   if (core_cfg_adapt) cfg_load_i[3] = core_cfg_load_i[3] ^ 24'd1;
            REMEASURE_PHASE:    if (core_phase == REMEASURE) phase = RESTORE_WAIT;
            SNAP_START_DROPPED: if (snap_starts == 2) snap_start = 1'b0;
            SCHEDULE_MISS:      if (converged_seen) schedule_miss = 1'b1;
            UPDATE_COUNT:       if (core_update_count >= 16'd20) update_count = core_update_count + 16'd1;
            WINDOW_AFTER_RESET: if (releases >= 2) est_window_log2 = core_est_window_log2 + 4'd1;
            TRIGGER_BYPASS_LATE: begin
                if (trigger_bypass)
                    cfg_valid = 1'b0;
                if (late_fire) begin
                    cfg_valid  = 1'b1;
                    cfg_active = 1'b0;
                    cfg_adapt  = 1'b0;
                end
            end
            SNAP_FIRST_LATE:    if (core_snap_start) snap_first = core_snap_first + (16'd1 << core_est_window_log2);
            EARLY_LOAD_DROPPED: if (core_cfg_active && (lost_detect || (lost_pending && slot == lost_slot)))
                                    cfg_valid = 1'b0;
            default: ;
        endcase
    end

endmodule
