// Restore domain

module restore_domain #(
    parameter int VARIANT = 0
) (
    // Clocks and resets
    input  logic                  osc_clk,
    input  logic                  osc_rst,
    input  logic                  dp_clk,
    input  logic                  dp_rst,
    input  logic                  ctrl_clk,
    input  logic                  ctrl_rst,

    // Monitored link and SDRAM clocks
    input  logic                  rx0_sclk,
    input  logic                  rx1_sclk,
    input  logic                  sdram_clk,

    // Tap code updates per DAC, dp_clk
    input  logic [1:0]            dp_update_valid,
    output logic [1:0]            dp_update_ready,
    input  logic [1:0][7:0][15:0] dp_update_codes,
    input  logic [1:0][12:0]      dp_update_limit,
    output logic [1:0]            dp_update_done,
    output logic [1:0]            dp_update_dropped,

    // Good entries per DAC, dp_clk
    input  logic [1:0]            dp_good_valid,
    output logic [1:0]            dp_good_ready,
    input  logic [1:0][7:0][15:0] dp_good_codes,

    // Returned codes and settings per DAC, dp_clk
    input  logic [1:0]            dp_return_request,
    output logic [1:0]            dp_return_ready,
    output logic [1:0]            dp_return_valid,
    output logic [1:0][7:0][15:0] dp_return_codes,
    output logic [1:0][12:0]      dp_return_step_limit,
    output logic [1:0][3:0]       dp_return_det_window,
    output logic [1:0][15:0]      dp_return_good_margin,
    output logic [1:0][15:0]      dp_return_div_margin,
    output logic [1:0][15:0]      dp_return_dig_margin,
    output logic [1:0][15:0]      dp_return_ref_floor,
    output logic [1:0][4:0]       dp_return_dither,
    input  logic [1:0]            dp_loaded_valid,
    output logic [1:0]            dp_loaded_ready,

    // Restore requests per branch and restore state per DAC, dp_clk
    input  logic [1:0]            dp_restore_valid,
    output logic [1:0]            dp_restore_ready,
    input  logic [1:0]            dp_restore_cause,
    output logic [1:0]            dp_restore_done,
    output logic [1:0]            dp_restore_running,

    // Host setting writes and event clears, ctrl_clk
    input  logic                  ctrl_write_valid,
    output logic                  ctrl_write_ready,
    input  logic [2:0]            ctrl_write_select,
    input  logic                  ctrl_write_branch,
    input  logic [15:0]           ctrl_write_data,

    // Status snapshot, ctrl_clk
    input  logic                  ctrl_status_request,
    output logic                  ctrl_status_ready,
    output logic                  ctrl_status_valid,
    output logic [1:0][12:0]      ctrl_step_limit,
    output logic [1:0][3:0]       ctrl_det_window,
    output logic [1:0][15:0]      ctrl_good_margin,
    output logic [1:0][15:0]      ctrl_div_margin,
    output logic [1:0][15:0]      ctrl_dig_margin,
    output logic [1:0][15:0]      ctrl_ref_floor,
    output logic [1:0][4:0]       ctrl_dither,
    output logic [3:0]            ctrl_irq_enable,
    output logic [3:0]            ctrl_irq_events,
    output logic [1:0]            ctrl_restore_event,
    output logic [1:0]            ctrl_clamp_event,
    output logic [1:0][7:0][15:0] ctrl_tap_code,
    output logic [1:0][1:0]       ctrl_master_state,
    output logic [1:0][15:0]      ctrl_restore_count,
    output logic [1:0][15:0]      ctrl_clamp_count,
    output logic [1:0][15:0]      ctrl_drop_count,
    output logic [4:0]            ctrl_clock_running,

    // Pending enabled event of the register file, ctrl_clk
    input  logic                  ctrl_irq_pending,

    // DAC pins
    output logic                  dac0_sclk,
    output logic                  dac0_sync_n,
    output logic                  dac0_mosi,
    output logic                  dac0_ldac_n,
    output logic                  dac1_sclk,
    output logic                  dac1_sync_n,
    output logic                  dac1_mosi,
    output logic                  dac1_ldac_n,

    // Host interrupt pin
    output logic                  host_irq_n
);

    localparam logic [1:0] BRANCHES = VARIANT == 0 ? 2'b11 : 2'b01;

    localparam logic [3:0] DET_WINDOW_RESET = 4'd8;
    localparam logic [15:0] GOOD_MARGIN_RESET = 16'd6492;
    localparam logic [15:0] DIV_MARGIN_RESET = 16'd32535;
    localparam logic [15:0] DIG_MARGIN_RESET = 16'd8173;
    localparam logic [15:0] REF_FLOOR_RESET = 16'd64;
    localparam logic [4:0] DITHER_RESET = 5'd16;

    // Handshake pair resets
    logic dp_pair_rst, dp_peer_ready, osc_dp_ready;
    /* verilator lint_off SYNCASYNCNET */
    logic osc_dp_rst;
    /* verilator lint_on SYNCASYNCNET */
    logic ctrl_pair_rst, osc_ctrl_rst, ctrl_peer_ready;
    logic dp_down;

    ctrl_pair_reset dp_pair (
        .a_clk(dp_clk), .a_rst(dp_rst), .b_clk(osc_clk), .b_rst(osc_rst),
        .a_pair_rst(dp_pair_rst), .b_pair_rst(osc_dp_rst), .a_peer_ready(dp_peer_ready)
    );

    clk_bit_sync osc_dp_ready_sync (.clk(osc_clk), .rst(osc_dp_rst), .in(!dp_pair_rst), .out(osc_dp_ready));

    // Sample the pair reset as data through two stages, because it asserts asynchronously to osc_clk
    // and the master state machines are reset by power-on only.
    clk_bit_sync dp_down_sync (.clk(osc_clk), .rst(osc_rst), .in(osc_dp_rst), .out(dp_down));

    ctrl_pair_reset ctrl_pair (
        .a_clk(ctrl_clk), .a_rst(ctrl_rst), .b_clk(osc_clk), .b_rst(osc_rst),
        .a_pair_rst(ctrl_pair_rst), .b_pair_rst(osc_ctrl_rst), .a_peer_ready(ctrl_peer_ready)
    );

    // Clock monitors
    logic [4:0] clock_running;
    logic dp_clock_stopped;

    restore_clock_monitor #(.MONITOR_BIT(4)) dp_monitor (
        .monitored_clk(dp_clk), .osc_clk, .osc_rst, .running(clock_running[0]), .stopped(dp_clock_stopped)
    );
    restore_clock_monitor #(.MONITOR_BIT(2)) ctrl_monitor (
        .monitored_clk(ctrl_clk), .osc_clk, .osc_rst, .running(clock_running[1]), .stopped()
    );
    restore_clock_monitor #(.MONITOR_BIT(4)) rx0_monitor (
        .monitored_clk(rx0_sclk), .osc_clk, .osc_rst, .running(clock_running[2]), .stopped()
    );
    restore_clock_monitor #(.MONITOR_BIT(4)) rx1_monitor (
        .monitored_clk(rx1_sclk), .osc_clk, .osc_rst, .running(clock_running[3]), .stopped()
    );
    restore_clock_monitor #(.MONITOR_BIT(4)) sdram_monitor (
        .monitored_clk(sdram_clk), .osc_clk, .osc_rst, .running(clock_running[4]), .stopped()
    );

    // Safety settings in force
    logic [1:0][3:0] det_window;
    logic [1:0][15:0] good_margin;
    logic [1:0][15:0] div_margin;
    logic [1:0][15:0] dig_margin;
    logic [1:0][15:0] ref_floor;
    logic [1:0][4:0] dither;
    logic [3:0] irq_enable;

    // Sticky events
    logic [3:0] irq_events;
    logic [1:0] restore_event;
    logic [1:0] clamp_event;

    // Per DAC signals in osc_clk
    logic [1:0] update_take, update_launch, update_finished, update_dropped;
    logic [1:0] good_take;
    logic [1:0] return_take, return_launch;
    logic [1:0] loaded_take;
    logic [1:0] restore_take, restore_start, restore_running, restore_finished;
    logic [1:0][1:0] master_state;
    logic [1:0][12:0] limit_in_force;
    logic [1:0][7:0][15:0] written;
    logic [1:0] master_clamp;
    logic [1:0][15:0] restore_count, clamp_count, drop_count;
    logic [1:0] dac_sclk, dac_sync_n, dac_mosi, dac_ldac_n;

    // Data held in dp_clk while its transfer is in flight
    logic [1:0] update_xfer_ready, update_free, update_waiting, tap_busy, tap_busy_dp, loaded_busy;
    logic [1:0] good_xfer_ready, restore_xfer_ready;
    logic [1:0][7:0][15:0] update_codes_held;
    logic [1:0][12:0] update_limit_held;
    logic [1:0][7:0][15:0] good_codes_held;
    logic [1:0] restore_cause_held;

    // Results held in osc_clk for dp_clk
    logic [1:0] update_open, done_pending, done_ready, done_busy, done_take, dropped_held;
    logic [1:0] finished_pending, finished_ready, finished_take;

    for (genvar d = 0; d < 2; d++) begin : dac

        // Tap code update, whose codes the master reads until the update is done
        ctrl_xfer update_xfer (
            .a_clk(dp_clk), .a_rst(dp_pair_rst), .a_peer_ready(dp_peer_ready),
            .a_start(dp_update_valid[d] && dp_update_ready[d]), .a_ready(update_xfer_ready[d]), .a_busy(), .a_done(),
            .b_clk(osc_clk), .b_rst(osc_dp_rst),
            .b_launch(update_launch[d] && !done_pending[d] && !done_busy[d]), .b_take(update_take[d])
        );

        // Keep an update behind the acknowledge of the loaded codes, so the master is in Run when it arrives
        assign update_free[d] = !update_waiting[d] && !tap_busy_dp[d] && !loaded_busy[d]
                                && !(dp_loaded_valid[d] && dp_loaded_ready[d]);
        assign dp_update_ready[d] = BRANCHES[d] && update_xfer_ready[d] && update_free[d];

        always_ff @(posedge dp_clk) begin
            if (dp_update_valid[d] && dp_update_ready[d]) begin
                update_codes_held[d] <= dp_update_codes[d];
                update_limit_held[d] <= dp_update_limit[d];
            end
        end

        always_ff @(posedge dp_clk or posedge dp_pair_rst) begin
            if (dp_pair_rst) update_waiting[d] <= 1'b0;
            else if (dp_update_valid[d] && dp_update_ready[d]) update_waiting[d] <= 1'b1;
            else if (done_take[d]) update_waiting[d] <= 1'b0;
        end

        // Hold off the next update after a dp reset until the master has finished the one it still reads
        clk_bit_sync #(.RESET_VALUE(1'b1)) tap_busy_sync (
            .clk(dp_clk), .rst(dp_pair_rst), .in(tap_busy[d]), .out(tap_busy_dp[d])
        );

        // Good entry
        ctrl_xfer good_xfer (
            .a_clk(dp_clk), .a_rst(dp_pair_rst), .a_peer_ready(dp_peer_ready),
            .a_start(dp_good_valid[d] && dp_good_ready[d]), .a_ready(good_xfer_ready[d]), .a_busy(), .a_done(),
            .b_clk(osc_clk), .b_rst(osc_dp_rst), .b_launch(1'b1), .b_take(good_take[d])
        );

        // Leave the ports of the unused branch in B without ready
        assign dp_good_ready[d] = BRANCHES[d] && good_xfer_ready[d];

        always_ff @(posedge dp_clk) begin
            if (dp_good_valid[d] && dp_good_ready[d]) good_codes_held[d] <= dp_good_codes[d];
        end

        // Returned codes, answered once the master is free
        ctrl_xfer return_xfer (
            .a_clk(dp_clk), .a_rst(dp_pair_rst), .a_peer_ready(dp_peer_ready),
            .a_start(dp_return_request[d]), .a_ready(dp_return_ready[d]), .a_busy(), .a_done(dp_return_valid[d]),
            .b_clk(osc_clk), .b_rst(osc_dp_rst), .b_launch(return_launch[d]), .b_take(return_take[d])
        );

        // Acknowledge of the loaded codes
        ctrl_xfer loaded_xfer (
            .a_clk(dp_clk), .a_rst(dp_pair_rst), .a_peer_ready(dp_peer_ready),
            .a_start(dp_loaded_valid[d]), .a_ready(dp_loaded_ready[d]), .a_busy(loaded_busy[d]), .a_done(),
            .b_clk(osc_clk), .b_rst(osc_dp_rst), .b_launch(1'b1), .b_take(loaded_take[d])
        );

        // Restore request of the branch
        ctrl_xfer restore_xfer (
            .a_clk(dp_clk), .a_rst(dp_pair_rst), .a_peer_ready(dp_peer_ready),
            .a_start(dp_restore_valid[d] && dp_restore_ready[d]), .a_ready(restore_xfer_ready[d]), .a_busy(), .a_done(),
            .b_clk(osc_clk), .b_rst(osc_dp_rst), .b_launch(1'b1), .b_take(restore_take[d])
        );

        assign dp_restore_ready[d] = BRANCHES[d] && restore_xfer_ready[d];

        always_ff @(posedge dp_clk) begin
            if (dp_restore_valid[d] && dp_restore_ready[d]) restore_cause_held[d] <= dp_restore_cause[d];
        end

        assign restore_start[d] = BRANCHES[d] && (restore_take[d] || dp_clock_stopped);

        // Master and sequencer
        restore_dac_master #(.ENABLED(BRANCHES[d])) master (
            .osc_clk,
            .osc_rst,
            .update_take(update_take[d]),
            .update_codes(update_codes_held[d]),
            .update_limit(update_limit_held[d]),
            .update_launch(update_launch[d]),
            .update_finished(update_finished[d]),
            .update_dropped(update_dropped[d]),
            .good_take(good_take[d]),
            .good_codes(good_codes_held[d]),
            .return_launch(return_launch[d]),
            .return_take(return_take[d]),
            .loaded_take(loaded_take[d]),
            .dp_down,
            .tap_busy(tap_busy[d]),
            .restore_start(restore_start[d]),
            .restore_running(restore_running[d]),
            .restore_done(restore_finished[d]),
            .master_state(master_state[d]),
            .limit_in_force(limit_in_force[d]),
            .written(written[d]),
            .clamp_event(master_clamp[d]),
            .restore_count(restore_count[d]),
            .clamp_count(clamp_count[d]),
            .drop_count(drop_count[d]),
            .dac_sclk(dac_sclk[d]),
            .dac_sync_n(dac_sync_n[d]),
            .dac_mosi(dac_mosi[d]),
            .dac_ldac_n(dac_ldac_n[d])
        );

        // Report only updates taken since the last reset of either side
        always_ff @(posedge osc_clk or posedge osc_dp_rst) begin
            if (osc_dp_rst) begin
                update_open[d] <= 1'b0;
                done_pending[d] <= 1'b0;
                dropped_held[d] <= 1'b0;
                finished_pending[d] <= 1'b0;
            end else begin
                if (update_take[d]) update_open[d] <= 1'b1;
                if (done_pending[d] && done_ready[d]) done_pending[d] <= 1'b0;
                if (update_finished[d] && update_open[d]) begin
                    update_open[d] <= 1'b0;
                    done_pending[d] <= 1'b1;
                    dropped_held[d] <= update_dropped[d];
                end
                if (finished_pending[d] && finished_ready[d]) finished_pending[d] <= 1'b0;
                if (restore_finished[d]) finished_pending[d] <= 1'b1;
            end
        end

        // Update done and restore done toward dp_clk
        ctrl_xfer done_xfer (
            .a_clk(osc_clk), .a_rst(osc_dp_rst), .a_peer_ready(osc_dp_ready),
            .a_start(done_pending[d]), .a_ready(done_ready[d]), .a_busy(done_busy[d]), .a_done(),
            .b_clk(dp_clk), .b_rst(dp_pair_rst), .b_launch(1'b1), .b_take(done_take[d])
        );

        ctrl_xfer finished_xfer (
            .a_clk(osc_clk), .a_rst(osc_dp_rst), .a_peer_ready(osc_dp_ready),
            .a_start(finished_pending[d]), .a_ready(finished_ready[d]), .a_busy(), .a_done(),
            .b_clk(dp_clk), .b_rst(dp_pair_rst), .b_launch(1'b1), .b_take(finished_take[d])
        );

        always_ff @(posedge dp_clk or posedge dp_pair_rst) begin
            if (dp_pair_rst) begin
                dp_update_done[d] <= 1'b0;
                dp_update_dropped[d] <= 1'b0;
                dp_restore_done[d] <= 1'b0;
            end else begin
                dp_update_done[d] <= done_take[d];
                dp_update_dropped[d] <= done_take[d] && dropped_held[d];
                dp_restore_done[d] <= finished_take[d];
            end
        end

        clk_bit_sync running_sync (.clk(dp_clk), .rst(dp_rst), .in(restore_running[d]), .out(dp_restore_running[d]));

        // Capture the codes and settings for the controller
        always_ff @(posedge osc_clk or posedge osc_rst) begin
            if (osc_rst) begin
                dp_return_codes[d] <= {8{16'h8000}};
                dp_return_step_limit[d] <= 13'd256;
                dp_return_det_window[d] <= DET_WINDOW_RESET;
                dp_return_good_margin[d] <= GOOD_MARGIN_RESET;
                dp_return_div_margin[d] <= DIV_MARGIN_RESET;
                dp_return_dig_margin[d] <= DIG_MARGIN_RESET;
                dp_return_ref_floor[d] <= REF_FLOOR_RESET;
                dp_return_dither[d] <= DITHER_RESET;
            end else if (return_take[d]) begin
                dp_return_codes[d] <= written[d];
                dp_return_step_limit[d] <= limit_in_force[d];
                dp_return_det_window[d] <= det_window[d];
                dp_return_good_margin[d] <= good_margin[d];
                dp_return_div_margin[d] <= div_margin[d];
                dp_return_dig_margin[d] <= dig_margin[d];
                dp_return_ref_floor[d] <= ref_floor[d];
                dp_return_dither[d] <= dither[d];
            end
        end
    end

    assign {dac1_sclk, dac0_sclk} = dac_sclk;
    assign {dac1_sync_n, dac0_sync_n} = dac_sync_n;
    assign {dac1_mosi, dac0_mosi} = dac_mosi;
    assign {dac1_ldac_n, dac0_ldac_n} = dac_ldac_n;

    // Host writes
    logic write_take;
    logic [2:0] write_select_held;
    logic write_branch_held;
    logic [15:0] write_data_held;

    ctrl_xfer write_xfer (
        .a_clk(ctrl_clk), .a_rst(ctrl_pair_rst), .a_peer_ready(ctrl_peer_ready),
        .a_start(ctrl_write_valid), .a_ready(ctrl_write_ready), .a_busy(), .a_done(),
        .b_clk(osc_clk), .b_rst(osc_ctrl_rst), .b_launch(1'b1), .b_take(write_take)
    );

    always_ff @(posedge ctrl_clk) begin
        if (ctrl_write_valid && ctrl_write_ready) begin
            write_select_held <= ctrl_write_select;
            write_branch_held <= ctrl_write_branch;
            write_data_held <= ctrl_write_data;
        end
    end

    // Apply settings, set and clear events
    logic clear_take;
    logic [3:0] event_set;
    logic [3:0] event_clear;

    assign clear_take = write_take && write_select_held == 3'd7;
    assign event_clear = clear_take ? write_data_held[11:8] : 4'd0;

    for (genvar b = 0; b < 2; b++) begin : branch
        assign event_set[b] = BRANCHES[b] && ((restore_take[b] && !restore_cause_held[b]) || dp_clock_stopped);
        assign event_set[b + 2] = BRANCHES[b] && restore_take[b] && restore_cause_held[b];
    end

    always_ff @(posedge osc_clk or posedge osc_rst) begin
        if (osc_rst) begin
            det_window <= {2{DET_WINDOW_RESET}};
            good_margin <= {2{GOOD_MARGIN_RESET}};
            div_margin <= {2{DIV_MARGIN_RESET}};
            dig_margin <= {2{DIG_MARGIN_RESET}};
            ref_floor <= {2{REF_FLOOR_RESET}};
            dither <= {2{DITHER_RESET}};
            irq_enable <= '0;
            irq_events <= '0;
            restore_event <= '0;
            clamp_event <= '0;
        end else begin
            if (write_take) begin
                case (write_select_held)
                    3'd0: det_window[write_branch_held] <= write_data_held[3:0];
                    3'd1: good_margin[write_branch_held] <= write_data_held;
                    3'd2: div_margin[write_branch_held] <= write_data_held;
                    3'd3: dig_margin[write_branch_held] <= write_data_held;
                    3'd4: ref_floor[write_branch_held] <= write_data_held;
                    3'd5: dither[write_branch_held] <= write_data_held[4:0];
                    3'd6: irq_enable <= write_data_held[11:8];
                    default: ;
                endcase
            end

            // An event and its clear in the same cycle leave the event set
            irq_events <= (irq_events & ~event_clear) | event_set;
            restore_event <= (restore_event & ~(clear_take ? write_data_held[13:12] : 2'd0)) | restore_finished;
            clamp_event <= (clamp_event & ~(clear_take ? write_data_held[15:14] : 2'd0)) | master_clamp;
        end
    end

    // Interrupt pin
    logic irq_pending_sync;

    // Mask the register file's pending event with ctrl_rst, because the file may hold it while its domain is in reset

    clk_bit_sync irq_pending_sync_bit (.clk(osc_clk), .rst(osc_rst), .in(ctrl_irq_pending && !ctrl_rst), .out(irq_pending_sync));

    always_ff @(posedge osc_clk or posedge osc_rst) begin
        if (osc_rst) host_irq_n <= 1'b1;
        else host_irq_n <= !((irq_events & irq_enable) != '0 || irq_pending_sync);
    end

    // Status snapshot for the register bus
    logic status_take;

    ctrl_xfer status_xfer (
        .a_clk(ctrl_clk), .a_rst(ctrl_pair_rst), .a_peer_ready(ctrl_peer_ready),
        .a_start(ctrl_status_request), .a_ready(ctrl_status_ready), .a_busy(), .a_done(ctrl_status_valid),
        .b_clk(osc_clk), .b_rst(osc_ctrl_rst), .b_launch(1'b1), .b_take(status_take)
    );

    always_ff @(posedge osc_clk or posedge osc_rst) begin
        if (osc_rst) begin
            ctrl_step_limit <= {2{13'd256}};
            ctrl_det_window <= {2{DET_WINDOW_RESET}};
            ctrl_good_margin <= {2{GOOD_MARGIN_RESET}};
            ctrl_div_margin <= {2{DIV_MARGIN_RESET}};
            ctrl_dig_margin <= {2{DIG_MARGIN_RESET}};
            ctrl_ref_floor <= {2{REF_FLOOR_RESET}};
            ctrl_dither <= {2{DITHER_RESET}};
            ctrl_irq_enable <= '0;
            ctrl_irq_events <= '0;
            ctrl_restore_event <= '0;
            ctrl_clamp_event <= '0;
            ctrl_tap_code <= {16{16'h8000}};
            ctrl_master_state <= '0;
            ctrl_restore_count <= '0;
            ctrl_clamp_count <= '0;
            ctrl_drop_count <= '0;
            ctrl_clock_running <= '0;
        end else if (status_take) begin
            ctrl_step_limit <= limit_in_force;
            ctrl_det_window <= det_window;
            ctrl_good_margin <= good_margin;
            ctrl_div_margin <= div_margin;
            ctrl_dig_margin <= dig_margin;
            ctrl_ref_floor <= ref_floor;
            ctrl_dither <= dither;
            ctrl_irq_enable <= irq_enable;
            ctrl_irq_events <= irq_events;
            ctrl_restore_event <= restore_event;
            ctrl_clamp_event <= clamp_event;
            ctrl_tap_code <= written;
            ctrl_master_state <= master_state;
            ctrl_restore_count <= restore_count;
            ctrl_clamp_count <= clamp_count;
            ctrl_drop_count <= drop_count;
            ctrl_clock_running <= clock_running;
        end
    end

endmodule
