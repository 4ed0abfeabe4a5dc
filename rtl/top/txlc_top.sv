// Sunfish-txlc top level

module txlc_top #(
    parameter int VARIANT = 0,
    // 0 leaves out the estimators and tap controllers (host-configured canceller only)
    parameter int ADAPT   = 1
) (
    input  logic        rx0_clk,
    input  logic [7:0]  rx0_lane,
    input  logic        rx1_clk,
    input  logic [7:0]  rx1_lane,
    output logic        tx_clk,
    output logic [7:0]  tx_lane,
    output logic        sync_req,

    input  logic        ref_clk,
    input  logic        ref_clk_sdram,
    input  logic        sysref,
    input  logic        rst_n,

    input  logic        host_sclk,
    input  logic        host_cs_n,
    input  logic        host_mosi,
    output logic        host_miso,
    output logic        host_irq_n,

    output logic        dac0_sclk,
    output logic        dac0_sync_n,
    output logic        dac0_mosi,
    output logic        dac0_ldac_n,
    output logic        dac1_sclk,
    output logic        dac1_sync_n,
    output logic        dac1_mosi,
    output logic        dac1_ldac_n,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    localparam int RELEASE_OFFSET = 30;
    localparam int ALIGN_LATENCY = 12;

    // A sample leaves the shell five cycles after its buffer read, so it trails the local cycle by its read offset plus five
    localparam int READ_PIPELINE = 5;
    localparam logic [9:0] REFERENCE_DELAY = 10'(RELEASE_OFFSET - ALIGN_LATENCY + READ_PIPELINE);
    localparam logic [9:0] RECEIVED_DELAY = 10'(RELEASE_OFFSET + READ_PIPELINE);

    // Clocks and resets
    logic rx0_eclk, rx0_sclk, rx1_eclk, rx1_sclk, tx_eclk, dp_clk, ctrl_clk;
    logic rx0_rst, rx1_rst, dp_rst, ctrl_rst;
    logic lock_llc, lock_lrc, lock_ulc;

    logic sdram_clock, sdram_clock_shift, osc_clk, sdram_rst, osc_rst;
    logic divider_aligned, divider_fault;
    logic [3:0] divider_slips;

    txlc_clocking clocks (
        .rx0_clk,
        .rx1_clk,
        .ref_clk,
        .ref_clk_sdram,
        .rst_n,
        .rx0_eclk,
        .rx0_sclk,
        .rx1_eclk,
        .rx1_sclk,
        .tx_eclk,
        .dp_clk,
        .ctrl_clk,
        .sdram_clk(sdram_clock),
        .sdram_clk_shift(sdram_clock_shift),
        .osc_clk,
        .rx0_rst,
        .rx1_rst,
        .dp_rst,
        .ctrl_rst,
        .sdram_rst,
        .osc_rst,
        .lock_llc,
        .lock_lrc,
        .lock_urc(),
        .lock_ulc,
        .divider_aligned,
        .divider_fault,
        .divider_slips
    );

    // Sample-link shell
    logic [3:0]       rx_valid;
    logic             rx_valid_next;
    logic [3:0]       rx_stale;
    logic [3:0][13:0] rx_i;
    logic [3:0][13:0] rx_q;
    logic [1:0]       tx_valid;
    logic [1:0]       tx_stale;
    logic [1:0][13:0] tx_i;
    logic [1:0][13:0] tx_q;
    logic [8:0]       local_word;
    logic             local_phase;
    logic [15:0]      local_mf;
    logic             sysref_arm;
    logic             link_clear;
    logic [1:0]       link_trained, link_up, link_clock_ok, link_lock;
    logic [1:0]       link_drop_crc, link_drop_marker, link_drop_clock, sync_backoff;
    logic [3:0]       group_valid;
    logic [3:0][7:0]  group_margin;
    logic [3:0][15:0] group_crc_errors;
    logic             sysref_armed, sysref_loaded, sysref_alarm;
    logic [7:0]       sysref_moves;

    link_shell #(
        .RELEASE_OFFSET(RELEASE_OFFSET),
        .ALIGN_LATENCY(ALIGN_LATENCY)
    ) shell (
        .rx0_eclk,
        .rx1_eclk,
        .rx0_sclk,
        .rx1_sclk,
        .rx0_rst,
        .rx1_rst,
        .rx0_lock(lock_llc),
        .rx1_lock(lock_lrc),
        .rx0_lane,
        .rx1_lane,
        .tx_eclk,
        .dp_clk,
        .dp_rst,
        .sysref,
        .tx_lane,
        .tx_clk,
        .sync_req,
        .rx_valid,
        .rx_valid_next,
        .rx_stale,
        .rx_i,
        .rx_q,
        .tx_valid,
        .tx_stale,
        .tx_i,
        .tx_q,
        .local_word,
        .local_phase,
        .local_mf,
        .sync_force(1'b0),
        .link_enable(2'b11),
        .sysref_arm,
        .status_clear(link_clear),
        .link_trained,
        .link_up,
        .link_clock_ok,
        .link_lock,
        .link_drop_crc,
        .link_drop_marker,
        .link_drop_clock,
        .sync_backoff,
        .group_valid,
        .group_margin,
        .group_crc_errors,
        .sysref_armed,
        .sysref_loaded,
        .sysref_alarm,
        .sysref_move_count(sysref_moves),
        .rx0_tap(),
        .rx1_tap(),
        .rx0_failures(),
        .rx1_failures()
    );

    // Register bus
    logic              set_taken;
    logic [1:0]        cfg_active;
    logic [1:0]        cfg_adapt;
    logic [1:0][4:0]   cfg_mu_shift;
    logic [1:0][7:0]   cfg_align_dint;
    logic [1:0][5:0]   cfg_align_frac;
    logic [1:0][15:0]  cfg_gain_ii;
    logic [1:0][15:0]  cfg_gain_qq;
    logic [1:0][15:0]  cfg_gain_qi;
    logic [1:0][383:0] cfg_coef_load;
    logic [1:0]        cfg_auto;
    logic [1:0]        auto_built;
    logic [1:0][383:0] coef_live;
    logic [1:0][7:0]   link_flags;
    logic [3:0]        group_stale;
    logic [1:0]        lost_ref;
    logic [1:0]        diverge;
    logic              cfg_launch;
    logic              snap_launch;
    logic              miso;
    logic              register_irq_n;

    // Capture block registers
    logic [3:0]        cap_waddr;
    logic [15:0]       cap_wdata;
    logic              cap_write;
    logic [1:0]        cap_write_error;
    logic [3:0]        cap_raddr;
    logic [15:0]       cap_rdata;
    logic              cap_rdata_valid;
    logic [15:0]       cap_rdata_next;
    logic              cap_rdata_next_valid;
    logic              cap_read;
    logic              cap_read_empty;
    logic              cap_busy;
    logic              cap_done;
    logic              cap_aborted;
    logic              cap_done_event;
    logic              cap_abort_event;

    // Restore domain settings and status
    logic                  safety_write_valid;
    logic                  safety_write_ready;
    logic [2:0]            safety_write_select;
    logic                  safety_write_branch;
    logic [15:0]           safety_write_data;
    logic                  safety_status_request;
    logic                  safety_status_ready;
    logic                  safety_status_valid;
    logic [1:0][12:0]      safety_step_limit;
    logic [1:0][3:0]       safety_det_window;
    logic [1:0][15:0]      safety_good_margin;
    logic [1:0][15:0]      safety_div_margin;
    logic [1:0][15:0]      safety_dig_margin;
    logic [1:0][15:0]      safety_ref_floor;
    logic [1:0][4:0]       safety_dither;
    logic [3:0]            safety_irq_enable;
    logic [3:0]            safety_irq_events;
    logic [1:0]            safety_restore_event;
    logic [1:0]            safety_clamp_event;
    logic [1:0][7:0][15:0] safety_tap_code;
    logic [1:0][1:0]       safety_master_state;
    logic [1:0][15:0]      safety_restore_count;
    logic [1:0][15:0]      safety_clamp_count;
    logic [1:0][15:0]      safety_drop_count;

    // Requested settings and status of the tap controllers
    logic [1:0]            host_valid;
    logic [1:0]            host_loaded;
    logic [12:0]           host_step_limit;
    logic [3:0]            host_det_window;
    logic [15:0]           host_good_margin;
    logic [15:0]           host_div_margin;
    logic [15:0]           host_dig_margin;
    logic [15:0]           host_ref_floor;
    logic [4:0]            host_dither;
    logic [1:0][2:0]       tap_phase;
    logic [1:0]            tap_converged;
    logic [1:0]            tap_schedule_miss;
    logic [1:0][31:0]      tap_residual;
    logic [1:0][31:0]      tap_baseline;
    logic [1:0][15:0]      tap_update_count;
    logic [1:0][15:0]      tap_restore_count;
    logic [1:0]            branch_active;
    logic [1:0]            branch_adapt;

    txlc_register_bus #(.VARIANT(VARIANT)) register_bus (
        .ctrl_clk,
        .ctrl_rst,
        .dp_clk,
        .dp_rst,
        .host_sclk,
        .host_cs_n,
        .host_mosi,
        .host_miso(miso),
        .host_irq_n(register_irq_n),
        .lock_llc,
        .lock_lrc,
        .lock_ulc,
        .cfg_launch,
        .snap_launch,
        .mf_count(local_mf),
        .cfg_apply(set_taken),
        .cfg_active,
        .cfg_adapt,
        .cfg_mu_shift,
        .cfg_align_dint,
        .cfg_align_frac,
        .cfg_gain_ii,
        .cfg_gain_qq,
        .cfg_gain_qi,
        .cfg_coef_load,
        .cfg_auto,
        .sysref_arm,
        .link_clear,
        .coef_live,
        .link_flags,
        .group_locked(group_valid),
        .group_stale,
        .group_margin,
        .group_crc(group_crc_errors),
        .sysref_armed,
        .sysref_loaded,
        .sysref_alarm,
        .sysref_move_count(sysref_moves),
        .branch_active,
        .branch_adapt,
        .lost_ref,
        .diverge,
        .divider_aligned,
        .divider_fault,
        .divider_slips,
        .cap_waddr,
        .cap_wdata,
        .cap_write,
        .cap_write_error,
        .cap_raddr,
        .cap_rdata,
        .cap_rdata_valid,
        .cap_rdata_next,
        .cap_rdata_next_valid,
        .cap_read,
        .cap_read_empty,
        .cap_busy,
        .cap_done,
        .cap_aborted,
        .cap_done_event,
        .cap_abort_event,
        .safety_write_valid,
        .safety_write_ready,
        .safety_write_select,
        .safety_write_branch,
        .safety_write_data,
        .safety_status_request,
        .safety_status_ready,
        .safety_status_valid,
        .safety_step_limit,
        .safety_det_window,
        .safety_good_margin,
        .safety_div_margin,
        .safety_dig_margin,
        .safety_ref_floor,
        .safety_dither,
        .safety_irq_enable,
        .safety_irq_events,
        .safety_restore_event,
        .safety_clamp_event,
        .safety_tap_code,
        .safety_master_state,
        .safety_restore_count,
        .safety_clamp_count,
        .safety_drop_count,
        .host_valid,
        .host_loaded,
        .host_step_limit,
        .host_det_window,
        .host_good_margin,
        .host_div_margin,
        .host_dig_margin,
        .host_ref_floor,
        .host_dither,
        .tap_phase,
        .tap_converged,
        .tap_schedule_miss,
        .tap_residual,
        .tap_baseline,
        .tap_update_count,
        .tap_restore_count
    );

    // Drive MISO only inside a frame and outside the control reset
    assign host_miso = (!host_cs_n && !ctrl_rst) ? miso : 1'bz;

    // Link status for the host

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            link_flags[l] = {sync_backoff[l], link_drop_clock[l], link_drop_marker[l], link_drop_crc[l],
                             link_lock[l], link_clock_ok[l], link_up[l], link_trained[l]};
        end
    end

    // Track the run of stale words on each reference group
    // A lone stale word (one CRC error) only freezes the updates that use it. The reference
    // counts as lost after as many stale words in a row as it takes to drop a link.
    localparam int STALE_RUN_LOST = 4;
    logic [1:0][2:0] stale_run;
    logic [1:0]      stale_long;

    always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) begin
            group_stale <= '0;
            stale_run <= '0;
            stale_long <= '0;
        end else begin
            for (int g = 0; g < 4; g++) begin
                if (rx_valid[g]) group_stale[g] <= rx_stale[g];
            end
            for (int r = 0; r < 2; r++) begin
                if (rx_valid[2 * r]) begin
                    if (!rx_stale[2 * r]) stale_run[r] <= '0;
                    else if (stale_run[r] != 3'(STALE_RUN_LOST)) stale_run[r] <= stale_run[r] + 3'd1;
                    stale_long[r] <= !group_valid[2 * r] ||
                                     (rx_stale[2 * r] && stale_run[r] >= 3'(STALE_RUN_LOST - 1));
                end
            end
        end
    end

    logic [9:0]  local_cycle;

    assign local_cycle = {local_word, local_phase};

    // Apply a configuration set from word 0 of the multiframe in which it was taken
    // The slot strobes are decoded one cycle ahead from the next local cycle and registered,
    // so the wide enables and the unit apply inputs start at flip-flops. The aligner's apply
    // is decided a cycle early from the shell's next valid, because the valid register sits
    // at the far edge of the die.
    logic [9:0] next_cycle;
    logic       aligner_slot_early;
    logic       received_odd;
    logic       apply_pending;
    logic       aligner_apply;
    logic [ALIGN_LATENCY-2:0] apply_delay;
    logic       canceller_apply_next;

    assign next_cycle = local_cycle + 10'd1;

    always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) begin
            cfg_launch <= 1'b0;
            snap_launch <= 1'b0;
            aligner_slot_early <= 1'b0;
            received_odd <= 1'b0;
        end else begin
            cfg_launch <= next_cycle == '0;
            snap_launch <= next_cycle == RECEIVED_DELAY;
            aligner_slot_early <= next_cycle == REFERENCE_DELAY - 10'd1;
            // Take bit 1 of the next cycle minus the received delay, with the borrow of bit 0
            received_odd <= next_cycle[1] ^ RECEIVED_DELAY[1] ^ (!next_cycle[0] && RECEIVED_DELAY[0]);
        end
    end

    // The cancellers register their own apply, so they take it a cycle ahead
    assign canceller_apply_next = apply_delay[ALIGN_LATENCY-2];

    always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) begin
            apply_pending <= 1'b0;
            apply_delay <= '0;
            aligner_apply <= 1'b0;
        end else begin
            aligner_apply <= apply_pending && aligner_slot_early && rx_valid_next;
            if (set_taken) apply_pending <= 1'b1;
            else if (aligner_apply) apply_pending <= 1'b0;
            apply_delay <= {apply_delay[ALIGN_LATENCY-3:0], aligner_apply};
        end
    end

    // Datapath, two branches in A and two halves of one branch in B
    localparam int BRANCHES = VARIANT == 0 ? 2 : 1;

    logic [1:0]       x_valid;
    logic [1:0]       x_stale;
    logic [1:0][15:0] x_i;
    logic [1:0][15:0] x_q;
    logic [1:0][13:0] peer_i;
    logic [1:0][13:0] peer_q;
    logic [1:0]       peer_stale;
    logic [1:0][3:0][17:0] coef_peer_i;
    logic [1:0][3:0][17:0] coef_peer_q;
    logic [1:0][7:0][23:0] tap_w_i;
    logic [1:0][7:0][23:0] tap_w_q;

    // AUTO acts only where the controllers are built
    assign auto_built = ADAPT != 0 ? cfg_auto : 2'b00;

    // Canceller configuration of each unit, from the host set or, under AUTO, from the tap controller
    logic [1:0]            unit_apply_next;
    logic [1:0]            unit_reload;
    logic [1:0]            unit_active;
    logic [1:0]            unit_adapt;
    logic [1:0]            unit_precancel;
    logic [1:0]            mirror_taken;
    logic [1:0]            mirror_active;
    logic [1:0]            mirror_adapt;
    logic [1:0]            control_active;
    logic [1:0]            control_adapt;
    logic [1:0][7:0][23:0] control_load_i;
    logic [1:0][7:0][23:0] control_load_q;
    logic [1:0]            control_apply_next;
    logic [1:0]            control_reload;

    // Estimator results of each branch, from half 0 in B
    logic [1:0]            tap_hold;
    logic [1:0][3:0]       branch_window;
    logic [1:0]            det_valid;
    logic [1:0]            det_solvable;
    logic [1:0]            det_ref_stale;
    logic [1:0]            det_ref_lost;
    logic [1:0]            det_rx_stale;
    logic [1:0]            det_precancelled;
    logic [1:0][31:0]      det_rho;
    logic [1:0][31:0]      det_total;
    logic [1:0][31:0]      det_spectrum;
    logic [1:0][47:0]      det_rx_power;
    logic [1:0][47:0]      det_ref_power;
    logic [1:0][47:0]      det_out_power;
    logic [1:0]            sol_valid;
    logic [1:0][6:0]       est_rd_addr;
    logic [1:0][47:0]      est_rd_data;
    logic [1:0]            snap_start;
    logic [1:0]            snap_done;
    logic [1:0]            snap_solvable;
    logic [1:0][31:0]      snap_rho;
    logic [1:0][31:0]      snap_total;
    logic [1:0][31:0]      snap_spectrum;
    logic [1:0][7:0][23:0] snap_w_i;
    logic [1:0][7:0][23:0] snap_w_q;
    logic [1:0]            sum_peer_valid;
    logic [1:0][47:0]      sum_peer;
    logic [1:0]            reference_lost;

    // Slot of the received sample at the canceller input, extended to 32 bits past the multiframe count
    logic [25:0] sample_cycle_next;
    logic [24:0] sample_slot_next;
    logic [6:0]  slot_wraps_next;
    logic [6:0]  slot_wraps;
    logic [31:0] sample_slot;

    logic [9:0]  boundary_cycle;
    logic        boundary_next;

    // Flag the cycles whose next cycle can carry the sample of slot 512j + 1
    assign sample_cycle_next = {local_mf, local_cycle} - 26'(RECEIVED_DELAY - 10'd1);
    assign boundary_cycle = local_cycle - (RECEIVED_DELAY - 10'd2);
    assign boundary_next = boundary_cycle[9:1] == 9'd1;
    assign sample_slot_next = sample_cycle_next[25:1];
    assign slot_wraps_next = slot_wraps + 7'(sample_slot[24] && !sample_slot_next[24]);

    always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) begin
            slot_wraps <= '0;
            sample_slot <= '0;
        end else begin
            slot_wraps <= slot_wraps_next;
            sample_slot <= {slot_wraps_next, sample_slot_next};
        end
    end

    // Delay the lost-reference flag of the raw reference to the aligned sample of the same index
    logic [1:0] reference_down;
    logic [ALIGN_LATENCY-2:0][1:0] lost_delay;

    assign reference_down[0] = VARIANT == 0 ? !link_up[0] || stale_long[0]
                                            : !(&link_up) || stale_long[0] || stale_long[1];
    assign reference_down[1] = VARIANT == 0 ? !link_up[1] || stale_long[1] : 1'b0;

    always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) lost_delay <= '1;
        else lost_delay <= {lost_delay[ALIGN_LATENCY-3:0], reference_down};
    end

    assign reference_lost = lost_delay[ALIGN_LATENCY-2];

    for (genvar lane = 0; lane < 2; lane++) begin : lane_pair
        localparam int SET = VARIANT == 0 ? lane : 0;
        localparam int OTHER = 1 - lane;
        localparam bit TAKES_PEER = VARIANT != 0 && lane == 0;
        localparam bit READS = lane == SET;

        logic [7:0][23:0] load_i;
        logic [7:0][23:0] load_q;
        logic [7:0][23:0] unit_load_i;
        logic [7:0][23:0] unit_load_q;

        for (genvar k = 0; k < 8; k++) begin : tap
            assign load_i[k] = cfg_coef_load[SET][48 * k +: 24];
            assign load_q[k] = cfg_coef_load[SET][48 * k + 24 +: 24];
        end

        assign unit_active[lane] = auto_built[SET] ? control_active[SET] : cfg_active[SET];
        assign unit_adapt[lane] = auto_built[SET] ? control_adapt[SET] : cfg_adapt[SET];
        assign unit_load_i = auto_built[SET] ? control_load_i[SET] : load_i;
        assign unit_load_q = auto_built[SET] ? control_load_q[SET] : load_q;
        assign unit_apply_next[lane] = canceller_apply_next || control_apply_next[SET];
        assign unit_reload[lane] = auto_built[SET] && control_reload[SET];

        // Follow the canceller's applied state, so the estimator knows which samples it pre-cancels
        always_ff @(posedge dp_clk or posedge dp_rst) begin
            if (dp_rst) begin
                mirror_taken[lane] <= 1'b0;
                mirror_active[lane] <= 1'b0;
                mirror_adapt[lane] <= 1'b0;
            end else begin
                mirror_taken[lane] <= unit_apply_next[lane] && rx_valid_next;
                if (mirror_taken[lane]) begin
                    mirror_active[lane] <= unit_active[lane];
                    mirror_adapt[lane] <= unit_adapt[lane];
                end
            end
        end

        assign unit_precancel[lane] = mirror_taken[lane] ? unit_active[lane] && !unit_adapt[lane]
                                                         : mirror_active[lane] && !mirror_adapt[lane];

        ref_aligner #(.VARIANT(VARIANT), .HALF(lane)) aligner (
            .dp_clk,
            .dp_rst,
            .in_valid(rx_valid[2 * lane]),
            .in_stale(rx_stale[2 * lane]),
            .in_i(rx_i[2 * lane]),
            .in_q(rx_q[2 * lane]),
            .cfg_apply(aligner_apply),
            .cfg_dint(cfg_align_dint[SET]),
            .cfg_frac(cfg_align_frac[SET]),
            .cfg_gain_ii(cfg_gain_ii[SET]),
            .cfg_gain_qq(cfg_gain_qq[SET]),
            .cfg_gain_qi(cfg_gain_qi[SET]),
            .peer_out_i(peer_i[lane]),
            .peer_out_q(peer_q[lane]),
            .peer_out_stale(peer_stale[lane]),
            .peer_in_i(VARIANT == 0 ? 14'd0 : peer_i[OTHER]),
            .peer_in_q(VARIANT == 0 ? 14'd0 : peer_q[OTHER]),
            .peer_in_stale(VARIANT == 0 ? 1'b0 : peer_stale[OTHER]),
            .out_valid(x_valid[lane]),
            .out_stale(x_stale[lane]),
            .out_i(x_i[lane]),
            .out_q(x_q[lane])
        );

        residual_canceller #(.VARIANT(VARIANT), .HALF(lane)) canceller (
            .dp_clk,
            .dp_rst,
            .in_valid(rx_valid[2 * lane + 1]),
            .in_valid_next(rx_valid_next),
            .in_odd(received_odd),
            .x_i(x_i[lane]),
            .x_q(x_q[lane]),
            .x_stale(x_stale[lane] || !x_valid[lane]),
            .d_i(rx_i[2 * lane + 1]),
            .d_q(rx_q[2 * lane + 1]),
            .d_stale(rx_stale[2 * lane + 1]),
            .x_peer_i(VARIANT == 0 ? 16'd0 : x_i[OTHER]),
            .x_peer_q(VARIANT == 0 ? 16'd0 : x_q[OTHER]),
            .x_peer_stale(VARIANT == 0 ? 1'b0 : x_stale[OTHER]),
            .cfg_apply_next(unit_apply_next[lane]),
            .cfg_reload(unit_reload[lane]),
            .cfg_active(unit_active[lane]),
            .cfg_adapt(unit_adapt[lane]),
            .cfg_mu_shift(cfg_mu_shift[SET]),
            .cfg_load_i(unit_load_i),
            .cfg_load_q(unit_load_q),
            .coef_peer_out_i(coef_peer_i[lane]),
            .coef_peer_out_q(coef_peer_q[lane]),
            .coef_peer_in_i(VARIANT == 0 ? '0 : coef_peer_i[OTHER]),
            .coef_peer_in_q(VARIANT == 0 ? '0 : coef_peer_q[OTHER]),
            .out_valid(tx_valid[lane]),
            .out_stale(tx_stale[lane]),
            .out_active(),
            .out_i(tx_i[lane]),
            .out_q(tx_q[lane]),
            .err_i(),
            .err_q(),
            .tap_w_i(tap_w_i[lane]),
            .tap_w_q(tap_w_q[lane])
        );

        // Results of this lane
        logic             result_sum_peer_valid;
        logic [47:0]      result_sum_peer;
        logic             result_det_valid;
        logic             result_det_solvable;
        logic [31:0]      result_det_rho;
        logic [31:0]      result_det_total;
        logic [31:0]      result_det_spectrum;
        logic [47:0]      result_det_rx_power;
        logic [47:0]      result_det_ref_power;
        logic [47:0]      result_det_out_power;
        logic             result_det_ref_stale;
        logic             result_det_ref_lost;
        logic             result_det_rx_stale;
        logic             result_det_precancelled;
        logic             result_sol_valid;
        logic             result_snap_done;
        logic             result_snap_solvable;
        logic [31:0]      result_snap_rho;
        logic [31:0]      result_snap_total;
        logic [31:0]      result_snap_spectrum;
        logic [7:0][23:0] result_snap_w_i;
        logic [7:0][23:0] result_snap_w_q;
        logic [47:0]      result_rd_data;

        // Leakage estimator on the canceller's own samples, half 0 holding the results in B
        if (ADAPT != 0) begin : estimated
        leakage_estimator #(.VARIANT(VARIANT), .HALF(lane)) estimator (
            .dp_clk,
            .dp_rst(tap_hold[SET]),
            .cfg_det_window(branch_window[SET]),
            .in_valid(rx_valid[2 * lane + 1]),
            .in_slot(sample_slot[15:0]),
            .x_i(x_i[lane]),
            .x_q(x_q[lane]),
            .x_stale(x_stale[lane] || !x_valid[lane]),
            .x_lost(reference_lost[SET]),
            .d_i(rx_i[2 * lane + 1]),
            .d_q(rx_q[2 * lane + 1]),
            .d_stale(rx_stale[2 * lane + 1]),
            .precancel(unit_precancel[lane]),
            .o_i(tx_i[lane]),
            .o_q(tx_q[lane]),
            .peer_x_i(VARIANT == 0 ? 16'd0 : x_i[OTHER]),
            .peer_x_q(VARIANT == 0 ? 16'd0 : x_q[OTHER]),
            .peer_x_stale(VARIANT == 0 ? 1'b0 : x_stale[OTHER] || !x_valid[OTHER]),
            .peer_d_i(VARIANT == 0 ? 14'd0 : rx_i[2 * OTHER + 1]),
            .peer_d_q(VARIANT == 0 ? 14'd0 : rx_q[2 * OTHER + 1]),
            .peer_d_stale(VARIANT == 0 ? 1'b0 : rx_stale[2 * OTHER + 1]),
            .peer_o_i(VARIANT == 0 ? 14'd0 : tx_i[OTHER]),
            .peer_o_q(VARIANT == 0 ? 14'd0 : tx_q[OTHER]),
            .sum_peer_out_valid(result_sum_peer_valid),
            .sum_peer_out(result_sum_peer),
            .sum_peer_in_valid(TAKES_PEER ? sum_peer_valid[1] : 1'b0),
            .sum_peer_in(TAKES_PEER ? sum_peer[1] : 48'd0),
            .det_valid(result_det_valid),
            .det_solvable(result_det_solvable),
            .det_rho(result_det_rho),
            .det_total(result_det_total),
            .det_spectrum(result_det_spectrum),
            .det_rx_power(result_det_rx_power),
            .det_ref_power(result_det_ref_power),
            .det_out_power(result_det_out_power),
            .det_ref_stale(result_det_ref_stale),
            .det_ref_lost(result_det_ref_lost),
            .det_rx_stale(result_det_rx_stale),
            .det_precancelled(result_det_precancelled),
            .sol_valid(result_sol_valid),
            .sol_solved(),
            .sol_w_i(),
            .sol_w_q(),
            .snap_start(snap_start[SET]), .snap_first(snapshot_tags.snap_first[SET]),
            .snap_busy(),
            .snap_done(result_snap_done),
            .snap_solvable(result_snap_solvable),
            .snap_rho(result_snap_rho),
            .snap_total(result_snap_total),
            .snap_spectrum(result_snap_spectrum),
            .snap_w_i(result_snap_w_i),
            .snap_w_q(result_snap_w_q),
            .rd_addr(READS ? est_rd_addr[SET] : 7'd0),
            .rd_data(result_rd_data)
        );
        end else begin : not_estimated
            assign {result_sum_peer_valid, result_sum_peer, result_det_valid, result_det_solvable,
                    result_det_rho, result_det_total, result_det_spectrum, result_det_rx_power,
                    result_det_ref_power, result_det_out_power, result_det_ref_stale, result_det_ref_lost,
                    result_det_rx_stale, result_det_precancelled, result_sol_valid, result_snap_done,
                    result_snap_solvable, result_snap_rho, result_snap_total, result_snap_spectrum,
                    result_snap_w_i, result_snap_w_q, result_rd_data} = '0;

            logic unused_estimator;
            assign unused_estimator = unit_precancel[lane];
        end

        assign sum_peer_valid[lane] = result_sum_peer_valid;
        assign sum_peer[lane] = result_sum_peer;
        assign det_valid[lane] = result_det_valid;
        assign det_solvable[lane] = result_det_solvable;
        assign det_rho[lane] = result_det_rho;
        assign det_total[lane] = result_det_total;
        assign det_spectrum[lane] = result_det_spectrum;
        assign det_rx_power[lane] = result_det_rx_power;
        assign det_ref_power[lane] = result_det_ref_power;
        assign det_out_power[lane] = result_det_out_power;
        assign det_ref_stale[lane] = result_det_ref_stale;
        assign det_ref_lost[lane] = result_det_ref_lost;
        assign det_rx_stale[lane] = result_det_rx_stale;
        assign det_precancelled[lane] = result_det_precancelled;
        assign sol_valid[lane] = result_sol_valid;
        assign snap_done[lane] = result_snap_done;
        assign snap_solvable[lane] = result_snap_solvable;
        assign snap_rho[lane] = result_snap_rho;
        assign snap_total[lane] = result_snap_total;
        assign snap_spectrum[lane] = result_snap_spectrum;
        assign snap_w_i[lane] = result_snap_w_i;
        assign snap_w_q[lane] = result_snap_w_q;
        assign est_rd_data[lane] = result_rd_data;
    end

    // Live coefficients per branch, with the two halves merged in B
    for (genvar k = 0; k < 8; k++) begin : live_tap
        if (VARIANT == 0) begin : two_branches
            assign coef_live[0][48 * k +: 48] = {tap_w_q[0][k], tap_w_i[0][k]};
            assign coef_live[1][48 * k +: 48] = {tap_w_q[1][k], tap_w_i[1][k]};
        end else begin : one_branch
            assign coef_live[0][48 * k +: 48] = k % 2 == 0 ? {tap_w_q[0][k], tap_w_i[0][k]}
                                                             : {tap_w_q[1][k], tap_w_i[1][k]};
            assign coef_live[1][48 * k +: 48] = '0;
        end
    end

    // Canceller state as applied, for the status snapshot
    assign branch_active = VARIANT == 0 ? mirror_active : {1'b0, mirror_active[0]};
    assign branch_adapt = VARIANT == 0 ? mirror_adapt : {1'b0, mirror_adapt[0]};

    // Restore domain ports of the tap controllers
    logic [1:0]            update_valid, update_ready, update_done, update_dropped;
    logic [1:0][7:0][15:0] update_codes;
    logic [1:0][12:0]      update_limit;
    logic [1:0]            good_valid, good_ready;
    logic [1:0][7:0][15:0] good_codes;
    logic [1:0]            return_request, return_ready, return_valid;
    logic [1:0][7:0][15:0] return_codes;
    logic [1:0][12:0]      return_step_limit;
    logic [1:0][3:0]       return_det_window;
    logic [1:0][15:0]      return_good_margin, return_div_margin, return_dig_margin, return_ref_floor;
    logic [1:0][4:0]       return_dither;
    logic [1:0]            loaded_valid, loaded_ready;
    logic [1:0]            restore_valid, restore_ready, restore_cause, restore_done, restore_running;
    logic [1:0]            trigger_cause;
    logic [1:0]            in_restore;

    // Analog tap controllers, one per branch
    for (genvar b = 0; b < 2; b++) begin : branch
        if (ADAPT != 0 && b < BRANCHES) begin : controlled
            localparam int UNIT = b;

            // The hold is a register of dp_clk, so it also serves as the estimator's asynchronous reset.
            /* verilator lint_off SYNCASYNCNET */
            logic             hold;
            /* verilator lint_on SYNCASYNCNET */
            logic             hold_next;
            logic             loaded_before;
            logic             release_cycle;
            logic             controller_host_valid;
            logic [3:0]       window;
            logic [3:0]       window_in_force;
            logic [31:0]      window_start;
            logic [12:0]      set_step_limit;
            logic [15:0]      set_good_margin, set_div_margin, set_dig_margin, set_ref_floor;
            logic [4:0]       set_dither;
            logic             cause;

            logic             active;
            logic             adapt;
            logic [7:0][23:0] load_i;
            logic [7:0][23:0] load_q;
            logic             command_valid, command_active, command_adapt;
            logic [7:0][23:0] command_load_i, command_load_q;
            logic             boundary_pending, boundary_apply, bypass_apply;
            logic             request_active, request_adapt;
            logic [7:0][23:0] request_load_i, request_load_q;

            // Hold the controller and its estimator in reset until AUTO is set and the host's
            // settings have arrived, and give it those settings in its first cycle out of reset
            assign hold_next = !(cfg_auto[b] && loaded_before);
            assign tap_hold[b] = hold;
            assign branch_window[b] = window;

            always_ff @(posedge dp_clk or posedge dp_rst) begin
                if (dp_rst) begin
                    hold <= 1'b1;
                    loaded_before <= 1'b0;
                    release_cycle <= 1'b0;
                    controller_host_valid <= 1'b0;
                    window_in_force <= 4'd8;
                end else begin
                    hold <= hold_next;
                    loaded_before <= host_loaded[b];
                    release_cycle <= tap_hold[b] && !hold_next;
                    controller_host_valid <= (tap_hold[b] && !hold_next) || (host_valid[b] && !tap_hold[b]);
                    if (tap_hold[b] || release_cycle) window_in_force <= branch_window[b];
                end
            end

            // Keep the branch's own copy of the requested settings
            always_ff @(posedge dp_clk or posedge dp_rst) begin
                if (dp_rst) begin
                    window <= 4'd8;
                    set_step_limit <= 13'd256;
                    set_good_margin <= 16'd6492;
                    set_div_margin <= 16'd32535;
                    set_dig_margin <= 16'd8173;
                    set_ref_floor <= 16'd64;
                    set_dither <= 5'd16;
                end else if (host_valid[b]) begin
                    window <= host_det_window;
                    set_step_limit <= host_step_limit;
                    set_good_margin <= host_good_margin;
                    set_div_margin <= host_div_margin;
                    set_dig_margin <= host_dig_margin;
                    set_ref_floor <= host_ref_floor;
                    set_dither <= host_dither;
                end
            end

            // First slot of the window whose results come now, 64 slots after its last slot
            assign window_start = sample_slot - 32'd63 - (32'd1 << window_in_force);

            tap_controller #(.VARIANT(VARIANT), .BRANCH(b)) controller (
                .dp_clk,
                .dp_rst(tap_hold[b]),
                .slot(sample_slot),
                .slot_strobe(rx_valid[2 * UNIT + 1]),
                .det_valid(det_valid[UNIT]),
                .det_solvable(det_solvable[UNIT]),
                .det_rho(det_rho[UNIT]),
                .det_total(det_total[UNIT]),
                .det_spectrum(det_spectrum[UNIT]),
                .det_rx_power(det_rx_power[UNIT]),
                .det_ref_power(det_ref_power[UNIT]),
                .det_out_power(det_out_power[UNIT]),
                .det_ref_stale(det_ref_stale[UNIT]),
                .det_ref_lost(det_ref_lost[UNIT]),
                .det_rx_stale(det_rx_stale[UNIT]),
                .det_precancelled(det_precancelled[UNIT]),
                .det_window_start(window_start),
                .sol_valid(sol_valid[UNIT]),
                .est_rd_addr(est_rd_addr[b]),
                .est_rd_data(est_rd_data[UNIT]),
                .snap_start(snap_start[b]), .snap_first(snapshot_tags.snap_first[b]),
                .snap_done(snap_done[UNIT]),
                .snap_solvable(snap_solvable[UNIT]),
                .snap_rho(snap_rho[UNIT]),
                .snap_total(snap_total[UNIT]),
                .snap_spectrum(snap_spectrum[UNIT]),
                .snap_w_i(snap_w_i[UNIT]),
                .snap_w_q(snap_w_q[UNIT]),
                .est_window_log2(),
                .canceller_active(mirror_active[UNIT]),
                .cfg_valid(command_valid),
                .cfg_active(command_active),
                .cfg_adapt(command_adapt),
                .cfg_load_i(command_load_i),
                .cfg_load_q(command_load_q),
                .update_valid(update_valid[b]),
                .update_ready(update_ready[b]),
                .update_codes(update_codes[b]),
                .update_limit(update_limit[b]),
                .update_done(update_done[b]),
                .update_dropped(update_dropped[b]),
                .good_valid(good_valid[b]),
                .good_ready(good_ready[b]),
                .good_codes(good_codes[b]),
                .return_request(return_request[b]),
                .return_ready(return_ready[b]),
                .return_valid(return_valid[b]),
                .return_codes(return_codes[b]),
                .return_step_limit(return_step_limit[b]),
                .return_det_window(return_det_window[b]),
                .return_good_margin(return_good_margin[b]),
                .return_div_margin(return_div_margin[b]),
                .return_dig_margin(return_dig_margin[b]),
                .return_ref_floor(return_ref_floor[b]),
                .return_dither(return_dither[b]),
                .loaded_valid(loaded_valid[b]),
                .loaded_ready(loaded_ready[b]),
                .restore_valid(restore_valid[b]),
                .restore_ready(restore_ready[b]),
                .restore_cause(restore_cause[b]),
                .restore_done(restore_done[b]),
                .restore_running(restore_running[b]),
                .host_valid(controller_host_valid),
                .host_step_limit(set_step_limit),
                .host_det_window(branch_window[b]),
                .host_good_margin(set_good_margin),
                .host_div_margin(set_div_margin),
                .host_dig_margin(set_dig_margin),
                .host_ref_floor(set_ref_floor),
                .host_dither(set_dither),
                .phase(tap_phase[b]),
                .converged(tap_converged[b]),
                .residual(tap_residual[b]),
                .baseline(tap_baseline[b]),
                .restore_count(tap_restore_count[b]),
                .update_count(tap_update_count[b]),
                .schedule_miss(tap_schedule_miss[b])
            );

            // Apply a bypass from the next sample, and a load or a pre-canceller from the sample
            // after the next word 512j, as the model's loop loads the canceller
            always_ff @(posedge dp_clk or posedge dp_rst) begin
                if (dp_rst) begin
                    active <= 1'b0;
                    adapt <= 1'b0;
                    load_i <= '0;
                    load_q <= '0;
                    request_active <= 1'b0;
                    request_adapt <= 1'b0;
                    request_load_i <= '0;
                    request_load_q <= '0;
                    boundary_pending <= 1'b0;
                    boundary_apply <= 1'b0;
                    bypass_apply <= 1'b0;
                end else if (tap_hold[b]) begin
                    active <= 1'b0;
                    adapt <= 1'b0;
                    boundary_pending <= 1'b0;
                    boundary_apply <= 1'b0;
                    bypass_apply <= 1'b0;
                end else begin
                    if (bypass_apply && rx_valid_next) bypass_apply <= 1'b0;

                    // Offer the load in each cycle before a sample of slot 512j + 1 until the canceller takes it
                    boundary_apply <= boundary_pending && boundary_next && !(boundary_apply && rx_valid_next);
                    if (boundary_apply && rx_valid_next) boundary_pending <= 1'b0;
                    if (boundary_pending && boundary_next) begin
                        active <= request_active;
                        adapt <= request_adapt;
                        load_i <= request_load_i;
                        load_q <= request_load_q;
                    end
                    if (command_valid && !command_active) begin
                        boundary_pending <= 1'b0;
                        bypass_apply <= 1'b1;
                        active <= 1'b0;
                        adapt <= command_adapt;
                    end else if (command_valid) begin
                        boundary_pending <= 1'b1;
                        request_active <= 1'b1;
                        request_adapt <= command_adapt;
                        request_load_i <= command_load_i;
                        request_load_q <= command_load_q;
                    end
                end
            end

            assign control_apply_next[b] = bypass_apply || boundary_apply;
            assign control_reload[b] = boundary_apply;
            assign control_active[b] = active;
            assign control_adapt[b] = adapt;
            assign control_load_i[b] = load_i;
            assign control_load_q[b] = load_q;

            // Remember the cause of the last restore request for the live status
            always_ff @(posedge dp_clk or posedge dp_rst) begin
                if (dp_rst) cause <= 1'b0;
                else if (restore_valid[b] && restore_ready[b]) cause <= restore_cause[b];
            end

            assign trigger_cause[b] = cause;
        end else begin : idle
            assign tap_hold[b] = 1'b1;
            assign branch_window[b] = 4'd8;
            assign est_rd_addr[b] = '0;
            assign snap_start[b] = 1'b0;
            assign control_active[b] = 1'b0;
            assign control_adapt[b] = 1'b0;
            assign control_load_i[b] = '0;
            assign control_load_q[b] = '0;
            assign control_apply_next[b] = 1'b0;
            assign control_reload[b] = 1'b0;
            assign update_valid[b] = 1'b0;
            assign update_codes[b] = '0;
            assign update_limit[b] = '0;
            assign good_valid[b] = 1'b0;
            assign good_codes[b] = '0;
            assign return_request[b] = 1'b0;
            assign loaded_valid[b] = 1'b0;
            assign restore_valid[b] = 1'b0;
            assign restore_cause[b] = 1'b0;
            assign trigger_cause[b] = 1'b0;
            assign tap_phase[b] = '0;
            assign tap_converged[b] = 1'b0;
            assign tap_residual[b] = '0;
            assign tap_baseline[b] = '0;
            assign tap_restore_count[b] = '0;
            assign tap_update_count[b] = '0;
            assign tap_schedule_miss[b] = 1'b0;

            logic unused_branch;
            assign unused_branch = ^{host_valid[b], host_loaded[b], update_ready[b], update_done[b],
                                     update_dropped[b], good_ready[b], return_ready[b], return_valid[b],
                                     return_codes[b], return_step_limit[b], return_det_window[b],
                                     return_good_margin[b], return_div_margin[b], return_dig_margin[b],
                                     return_ref_floor[b], return_dither[b], loaded_ready[b], restore_ready[b],
                                     restore_done[b], restore_running[b], det_valid[b], det_solvable[b],
                                     det_rho[b], det_total[b], det_spectrum[b], det_rx_power[b],
                                     det_ref_power[b], det_out_power[b], det_ref_stale[b], det_ref_lost[b],
                                     det_rx_stale[b], det_precancelled[b], sol_valid[b], est_rd_data[b],
                                     snap_done[b], snap_solvable[b], snap_rho[b], snap_total[b],
                                     snap_spectrum[b], snap_w_i[b], snap_w_q[b], reference_lost[b]};
        end
    end

    // Settings that only the tap controllers take
    if (ADAPT == 0) begin : no_controllers
        logic unused_settings;
        assign unused_settings = ^{host_step_limit, host_det_window, host_good_margin, host_div_margin,
                                   host_dig_margin, host_ref_floor, host_dither, tap_hold, branch_window,
                                   est_rd_addr, snap_start, sample_slot, boundary_next};
    end

    // Half 0 of B sends no partial sums, and A has no peer
    logic unused_peer;
    assign unused_peer = ^{sum_peer_valid[0], sum_peer[0], VARIANT == 0 ? ^{sum_peer_valid[1], sum_peer[1]} : 1'b0,
                           sample_cycle_next[0], boundary_cycle[0]};

    // Lost reference and divergence as seen in dp_clk, the link's own state or the cause of a restore in progress
    for (genvar b = 0; b < 2; b++) begin : live_alarm
        assign in_restore[b] = tap_phase[b] == 3'd5 || tap_phase[b] == 3'd6;
        assign lost_ref[b] = reference_down[b] || (in_restore[b] && !trigger_cause[b]);
        assign diverge[b] = in_restore[b] && trigger_cause[b];
    end

    // Restore domain
    restore_domain #(.VARIANT(VARIANT)) restore (
        .osc_clk,
        .osc_rst,
        .dp_clk,
        .dp_rst,
        .ctrl_clk,
        .ctrl_rst,
        .rx0_sclk,
        .rx1_sclk,
        .sdram_clk(sdram_clock),
        .dp_update_valid(update_valid),
        .dp_update_ready(update_ready),
        .dp_update_codes(update_codes),
        .dp_update_limit(update_limit),
        .dp_update_done(update_done),
        .dp_update_dropped(update_dropped),
        .dp_good_valid(good_valid),
        .dp_good_ready(good_ready),
        .dp_good_codes(good_codes),
        .dp_return_request(return_request),
        .dp_return_ready(return_ready),
        .dp_return_valid(return_valid),
        .dp_return_codes(return_codes),
        .dp_return_step_limit(return_step_limit),
        .dp_return_det_window(return_det_window),
        .dp_return_good_margin(return_good_margin),
        .dp_return_div_margin(return_div_margin),
        .dp_return_dig_margin(return_dig_margin),
        .dp_return_ref_floor(return_ref_floor),
        .dp_return_dither(return_dither),
        .dp_loaded_valid(loaded_valid),
        .dp_loaded_ready(loaded_ready),
        .dp_restore_valid(restore_valid),
        .dp_restore_ready(restore_ready),
        .dp_restore_cause(restore_cause),
        .dp_restore_done(restore_done),
        .dp_restore_running(restore_running),
        .ctrl_write_valid(safety_write_valid),
        .ctrl_write_ready(safety_write_ready),
        .ctrl_write_select(safety_write_select),
        .ctrl_write_branch(safety_write_branch),
        .ctrl_write_data(safety_write_data),
        .ctrl_status_request(safety_status_request),
        .ctrl_status_ready(safety_status_ready),
        .ctrl_status_valid(safety_status_valid),
        .ctrl_step_limit(safety_step_limit),
        .ctrl_det_window(safety_det_window),
        .ctrl_good_margin(safety_good_margin),
        .ctrl_div_margin(safety_div_margin),
        .ctrl_dig_margin(safety_dig_margin),
        .ctrl_ref_floor(safety_ref_floor),
        .ctrl_dither(safety_dither),
        .ctrl_irq_enable(safety_irq_enable),
        .ctrl_irq_events(safety_irq_events),
        .ctrl_restore_event(safety_restore_event),
        .ctrl_clamp_event(safety_clamp_event),
        .ctrl_tap_code(safety_tap_code),
        .ctrl_master_state(safety_master_state),
        .ctrl_restore_count(safety_restore_count),
        .ctrl_clamp_count(safety_clamp_count),
        .ctrl_drop_count(safety_drop_count),
        .ctrl_clock_running(),
        .ctrl_irq_pending(!register_irq_n),
        .dac0_sclk,
        .dac0_sync_n,
        .dac0_mosi,
        .dac0_ldac_n,
        .dac1_sclk,
        .dac1_sync_n,
        .dac1_mosi,
        .dac1_ldac_n,
        .host_irq_n
    );

    // Capture path and SDRAM controller
    capture_path #(.VARIANT(VARIANT)) capture (
        .dp_clk,
        .dp_rst,
        .rx_valid,
        .rx_stale,
        .rx_i,
        .rx_q,
        .tx_valid,
        .tx_stale,
        .tx_i,
        .tx_q,
        .sdram_clk(sdram_clock),
        .sdram_clk_shift(sdram_clock_shift),
        .sdram_rst,
        .sdram_clk_pin(sdram_clk),
        .sdram_cke,
        .sdram_cs_n,
        .sdram_ras_n,
        .sdram_cas_n,
        .sdram_we_n,
        .sdram_ba,
        .sdram_a,
        .sdram_dqm,
        .sdram_dq,
        .ctrl_clk,
        .ctrl_rst,
        .reg_waddr(cap_waddr),
        .reg_wdata(cap_wdata),
        .reg_write(cap_write),
        .reg_write_error(cap_write_error),
        .reg_raddr(cap_raddr),
        .reg_rdata(cap_rdata),
        .reg_rdata_valid(cap_rdata_valid),
        .reg_rdata_next(cap_rdata_next),
        .reg_rdata_next_valid(cap_rdata_next_valid),
        .reg_read(cap_read),
        .reg_read_empty(cap_read_empty),
        .cap_busy,
        .cap_done,
        .cap_aborted,
        .cap_done_event,
        .cap_abort_event
    );

    // First windows of the tap controllers' snapshots, in a block of their own at the end and referred to
    // by name. A declaration among the signals above, even unused with ADAPT=0, changes how ABC maps the
    // ADAPT=0 build, and lines added above it change the source attributes of its netlist.
    if (ADAPT != 0) begin : snapshot_tags
        logic [1:0][15:0] snap_first;

        if (VARIANT != 0) begin : one_controller
            logic unused_first;

            assign snap_first[1] = '0;
            assign unused_first = ^snap_first[1];
        end
    end

endmodule
