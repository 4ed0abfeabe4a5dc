// Sunfish-txlc top level

module txlc_top #(
    parameter int VARIANT = 0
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
    logic             sysref_armed, sysref_loaded, sysref_alarm, sysref_alarm_event;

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
        .sysref_alarm_event,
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
    logic [1:0][383:0] coef_live;
    logic [1:0][7:0]   link_flags;
    logic [3:0]        group_stale;
    logic [1:0]        lost_ref;
    logic              cfg_launch;
    logic              snap_launch;
    logic              miso;
    logic [7:0]        sysref_alarms;
    logic              register_irq_n;

    // Capture block registers
    logic [3:0]        cap_waddr;
    logic [15:0]       cap_wdata;
    logic              cap_write;
    logic [1:0]        cap_write_error;
    logic [3:0]        cap_raddr;
    logic [15:0]       cap_rdata;
    logic              cap_read;
    logic              cap_busy;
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
        .sysref_alarm_count(sysref_alarms),
        .lost_ref,
        .diverge(2'b00),
        .divider_aligned,
        .divider_fault,
        .divider_slips,
        .cap_waddr,
        .cap_wdata,
        .cap_write,
        .cap_write_error,
        .cap_raddr,
        .cap_rdata,
        .cap_read,
        .cap_busy,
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
        .safety_drop_count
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

    // Count SYSREF pulses that disagreed with the counter while not armed
    logic [9:0]  local_cycle;

    assign local_cycle = {local_word, local_phase};

    always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) begin
            sysref_alarms <= '0;
        end else begin
            if (link_clear) sysref_alarms <= '0;
            else if (sysref_alarm_event && sysref_alarms != '1) sysref_alarms <= sysref_alarms + 8'd1;
        end
    end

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

    for (genvar unit = 0; unit < 2; unit++) begin : lane_pair
        localparam int SET = VARIANT == 0 ? unit : 0;
        localparam int OTHER = 1 - unit;

        logic [7:0][23:0] load_i;
        logic [7:0][23:0] load_q;

        for (genvar k = 0; k < 8; k++) begin : tap
            assign load_i[k] = cfg_coef_load[SET][48 * k +: 24];
            assign load_q[k] = cfg_coef_load[SET][48 * k + 24 +: 24];
        end

        ref_aligner #(.VARIANT(VARIANT), .HALF(unit)) aligner (
            .dp_clk,
            .dp_rst,
            .in_valid(rx_valid[2 * unit]),
            .in_stale(rx_stale[2 * unit]),
            .in_i(rx_i[2 * unit]),
            .in_q(rx_q[2 * unit]),
            .cfg_apply(aligner_apply),
            .cfg_dint(cfg_align_dint[SET]),
            .cfg_frac(cfg_align_frac[SET]),
            .cfg_gain_ii(cfg_gain_ii[SET]),
            .cfg_gain_qq(cfg_gain_qq[SET]),
            .cfg_gain_qi(cfg_gain_qi[SET]),
            .peer_out_i(peer_i[unit]),
            .peer_out_q(peer_q[unit]),
            .peer_out_stale(peer_stale[unit]),
            .peer_in_i(VARIANT == 0 ? 14'd0 : peer_i[OTHER]),
            .peer_in_q(VARIANT == 0 ? 14'd0 : peer_q[OTHER]),
            .peer_in_stale(VARIANT == 0 ? 1'b0 : peer_stale[OTHER]),
            .out_valid(x_valid[unit]),
            .out_stale(x_stale[unit]),
            .out_i(x_i[unit]),
            .out_q(x_q[unit])
        );

        residual_canceller #(.VARIANT(VARIANT), .HALF(unit)) canceller (
            .dp_clk,
            .dp_rst,
            .in_valid(rx_valid[2 * unit + 1]),
            .in_valid_next(rx_valid_next),
            .in_odd(received_odd),
            .x_i(x_i[unit]),
            .x_q(x_q[unit]),
            .x_stale(x_stale[unit] || !x_valid[unit]),
            .d_i(rx_i[2 * unit + 1]),
            .d_q(rx_q[2 * unit + 1]),
            .d_stale(rx_stale[2 * unit + 1]),
            .x_peer_i(VARIANT == 0 ? 16'd0 : x_i[OTHER]),
            .x_peer_q(VARIANT == 0 ? 16'd0 : x_q[OTHER]),
            .x_peer_stale(VARIANT == 0 ? 1'b0 : x_stale[OTHER]),
            .cfg_apply_next(canceller_apply_next),
            .cfg_active(cfg_active[SET]),
            .cfg_adapt(cfg_adapt[SET]),
            .cfg_mu_shift(cfg_mu_shift[SET]),
            .cfg_load_i(load_i),
            .cfg_load_q(load_q),
            .coef_peer_out_i(coef_peer_i[unit]),
            .coef_peer_out_q(coef_peer_q[unit]),
            .coef_peer_in_i(VARIANT == 0 ? '0 : coef_peer_i[OTHER]),
            .coef_peer_in_q(VARIANT == 0 ? '0 : coef_peer_q[OTHER]),
            .out_valid(tx_valid[unit]),
            .out_stale(tx_stale[unit]),
            .out_active(),
            .out_i(tx_i[unit]),
            .out_q(tx_q[unit]),
            .err_i(),
            .err_q(),
            .tap_w_i(tap_w_i[unit]),
            .tap_w_q(tap_w_q[unit])
        );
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

    // Lost reference as seen in dp_clk, before the supervisor
    assign lost_ref[0] = VARIANT == 0 ? !link_up[0] || stale_long[0]
                                      : !(&link_up) || stale_long[0] || stale_long[1];
    assign lost_ref[1] = VARIANT == 0 ? !link_up[1] || stale_long[1] : 1'b0;

    // Restore domain
    // The tap controller is not built, so every dp_clk port of the restore domain is idle.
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
        .dp_update_valid(2'b00),
        .dp_update_ready(),
        .dp_update_codes('0),
        .dp_update_limit('0),
        .dp_update_done(),
        .dp_update_dropped(),
        .dp_good_valid(2'b00),
        .dp_good_ready(),
        .dp_good_codes('0),
        .dp_return_request(2'b00),
        .dp_return_ready(),
        .dp_return_valid(),
        .dp_return_codes(),
        .dp_return_step_limit(),
        .dp_return_det_window(),
        .dp_return_good_margin(),
        .dp_return_div_margin(),
        .dp_return_dig_margin(),
        .dp_return_ref_floor(),
        .dp_return_dither(),
        .dp_loaded_valid(2'b00),
        .dp_loaded_ready(),
        .dp_restore_valid(2'b00),
        .dp_restore_ready(),
        .dp_restore_cause(2'b00),
        .dp_restore_done(),
        .dp_restore_running(),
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
        .reg_read(cap_read),
        .cap_busy,
        .cap_done_event,
        .cap_abort_event
    );

endmodule
