// DAC master and restore sequencer

module restore_dac_master #(
    parameter logic ENABLED = 1'b1,
    parameter int SETTLE_CYCLES = 65
) (
    input  logic             osc_clk,
    input  logic             osc_rst,

    // Tap code updates
    input  logic             update_take,
    input  logic [7:0][15:0] update_codes,
    input  logic [12:0]      update_limit,
    output logic             update_launch,
    output logic             update_finished,
    output logic             update_dropped,

    // Good entries
    input  logic             good_take,
    input  logic [7:0][15:0] good_codes,

    // Returned codes and their acknowledge
    output logic             return_launch,
    input  logic             return_take,
    input  logic             loaded_take,
    input  logic             dp_down,

    // Restore
    input  logic             restore_start,
    output logic             restore_running,
    output logic             restore_done,

    // State and counters
    output logic             tap_busy,
    output logic [1:0]       master_state,
    output logic [12:0]      limit_in_force,
    output logic [7:0][15:0] written,
    output logic             clamp_event,
    output logic [15:0]      restore_count,
    output logic [15:0]      clamp_count,
    output logic [15:0]      drop_count,

    // Pins
    output logic             dac_sclk,
    output logic             dac_sync_n,
    output logic             dac_mosi,
    output logic             dac_ldac_n
);

    localparam logic [15:0] IDLE_CODE = 16'h8000;
    localparam logic [12:0] LIMIT_RESET = 13'd256;
    localparam int SETTLE_WIDTH = $clog2(SETTLE_CYCLES + 1);

    typedef enum logic [1:0] {
        WAIT_LOAD = 2'd0,
        RUN = 2'd1,
        RESTORE = 2'd2
    } master_state_t;

    master_state_t state;
    logic returned;
    logic settling;
    logic [SETTLE_WIDTH-1:0] settle_count;
    logic [7:0][15:0] last_good;
    logic tap_update;
    logic drop_pending;

    // Frame engine
    logic restore_active;
    logic run_take;
    logic ramp_start;
    logic engine_start;
    logic engine_free;
    logic engine_done;
    logic at_good;

    assign run_take = update_take && state == RUN;
    assign restore_active = state == RESTORE || (restore_start && !run_take);
    assign ramp_start = restore_active && !settling && engine_free && !at_good;
    assign engine_start = ramp_start || run_take;

    restore_dac_frame frame (
        .osc_clk,
        .osc_rst,
        .start(engine_start),
        .ramp(ramp_start),
        .good_codes(last_good),
        .update_codes,
        .limit(ramp_start ? limit_in_force : update_limit),
        .free(engine_free),
        .done(engine_done),
        .clamp(clamp_event),
        .at_good,
        .written,
        .dac_sclk,
        .dac_sync_n,
        .dac_mosi,
        .dac_ldac_n
    );

    // Take nothing while an update is in progress or its result is pending
    assign update_launch = engine_free && !tap_update && !drop_pending && !update_finished;
    assign return_launch = state != RESTORE && engine_free && !update_take && !drop_pending;

    assign master_state = state;
    assign restore_running = state == RESTORE;
    assign tap_busy = tap_update;

    // Count with saturation
    function automatic logic [15:0] count_up(input logic [15:0] count);
        count_up = count == '1 ? count : count + 16'd1;
    endfunction

    always_ff @(posedge osc_clk or posedge osc_rst) begin
        if (osc_rst) begin
            state <= WAIT_LOAD;
            returned <= 1'b0;
            settling <= 1'b0;
            settle_count <= '0;
            last_good <= {8{IDLE_CODE}};
            limit_in_force <= LIMIT_RESET;
            tap_update <= 1'b0;
            drop_pending <= 1'b0;
            update_finished <= 1'b0;
            update_dropped <= 1'b0;
            restore_done <= 1'b0;
            restore_count <= '0;
            clamp_count <= '0;
            drop_count <= '0;
        end else begin
            update_finished <= 1'b0;
            restore_done <= 1'b0;

            // Finish a tap update or report a dropped one
            if (tap_update && engine_done) begin
                tap_update <= 1'b0;
                update_finished <= 1'b1;
                update_dropped <= 1'b0;
            end
            if (drop_pending) begin
                drop_pending <= 1'b0;
                update_finished <= 1'b1;
                update_dropped <= 1'b1;
            end

            // Start or drop a tap code update
            if (update_take) begin
                if (state == RUN) begin
                    tap_update <= 1'b1;
                    limit_in_force <= update_limit;
                end else begin
                    drop_pending <= 1'b1;
                    drop_count <= count_up(drop_count);
                end
            end

            // Count clamped tap codes
            if (clamp_event) clamp_count <= count_up(clamp_count);

            // Keep the last good codes unless a restore has frozen them
            if (good_take && state != RESTORE && !restore_start) last_good <= good_codes;

            // Return the codes, then run once the controller has loaded them
            if (return_take) begin
                state <= WAIT_LOAD;
                returned <= 1'b1;
            end
            if (loaded_take && state == WAIT_LOAD && returned && ENABLED) state <= RUN;
            if (dp_down && state == RUN) begin
                state <= WAIT_LOAD;
                returned <= 1'b0;
            end

            // Ramp to the last good codes, then wait for the DAC to settle
            if (restore_active && !settling && engine_free && at_good) begin
                settling <= 1'b1;
                settle_count <= '0;
            end
            if (settling) begin
                settle_count <= settle_count + 1'b1;
                if (settle_count == SETTLE_WIDTH'(SETTLE_CYCLES - 1)) begin
                    settling <= 1'b0;
                    state <= WAIT_LOAD;
                    restore_done <= 1'b1;
                end
            end

            // Start a restore unless one runs
            if (restore_start && state != RESTORE) begin
                state <= RESTORE;
                returned <= 1'b0;
                restore_count <= count_up(restore_count);
            end
        end
    end

endmodule
