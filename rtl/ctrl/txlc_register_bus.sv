// Register bus and domain crossings

module txlc_register_bus #(
    parameter int VARIANT = 0
) (
    input  logic                   ctrl_clk,
    input  logic                   ctrl_rst,
    input  logic                   dp_clk,
    input  logic                   dp_rst,

    input  logic                   host_sclk,
    input  logic                   host_cs_n,
    input  logic                   host_mosi,
    output logic                   host_miso,
    output logic                   host_irq_n,

    input  logic                   lock_llc,
    input  logic                   lock_lrc,
    input  logic                   lock_ulc,

    input  logic                   cfg_launch,
    input  logic                   snap_launch,
    input  logic [15:0]            mf_count,
    output logic                   cfg_apply,
    output logic [1:0]             cfg_active,
    output logic [1:0]             cfg_adapt,
    output logic [1:0][4:0]        cfg_mu_shift,
    output logic [1:0][7:0]        cfg_align_dint,
    output logic [1:0][5:0]        cfg_align_frac,
    output logic [1:0][15:0]       cfg_gain_ii,
    output logic [1:0][15:0]       cfg_gain_qq,
    output logic [1:0][15:0]       cfg_gain_qi,
    output logic [1:0][383:0]      cfg_coef_load,
    output logic [1:0]             cfg_auto,
    output logic                   sysref_arm,
    output logic                   link_clear,

    input  logic [1:0][383:0]      coef_live,
    input  logic [1:0][7:0]        link_flags,
    input  logic [3:0]             group_locked,
    input  logic [3:0]             group_stale,
    input  logic [3:0][7:0]        group_margin,
    input  logic [3:0][15:0]       group_crc,
    input  logic                   sysref_armed,
    input  logic                   sysref_loaded,
    input  logic                   sysref_alarm,
    input  logic [7:0]             sysref_move_count,
    input  logic [1:0]             branch_active,
    input  logic [1:0]             branch_adapt,
    input  logic [1:0]             lost_ref,
    input  logic [1:0]             diverge,
    input  logic                   divider_aligned,
    input  logic                   divider_fault,
    input  logic [3:0]             divider_slips,

    output logic [3:0]             cap_waddr,
    output logic [15:0]            cap_wdata,
    output logic                   cap_write,
    input  logic [1:0]             cap_write_error,
    output logic [3:0]             cap_raddr,
    input  logic [15:0]            cap_rdata,
    input  logic                   cap_rdata_valid,
    input  logic [15:0]            cap_rdata_next,
    input  logic                   cap_rdata_next_valid,
    output logic                   cap_read,
    output logic                   cap_read_empty,
    input  logic                   cap_busy,
    input  logic                   cap_done,
    input  logic                   cap_aborted,
    input  logic                   cap_done_event,
    input  logic                   cap_abort_event,

    output logic                   safety_write_valid,
    input  logic                   safety_write_ready,
    output logic [2:0]             safety_write_select,
    output logic                   safety_write_branch,
    output logic [15:0]            safety_write_data,
    output logic                   safety_status_request,
    input  logic                   safety_status_ready,
    input  logic                   safety_status_valid,
    input  logic [1:0][12:0]       safety_step_limit,
    input  logic [1:0][3:0]        safety_det_window,
    input  logic [1:0][15:0]       safety_good_margin,
    input  logic [1:0][15:0]       safety_div_margin,
    input  logic [1:0][15:0]       safety_dig_margin,
    input  logic [1:0][15:0]       safety_ref_floor,
    input  logic [1:0][4:0]        safety_dither,
    input  logic [3:0]             safety_irq_enable,
    input  logic [3:0]             safety_irq_events,
    input  logic [1:0]             safety_restore_event,
    input  logic [1:0]             safety_clamp_event,
    input  logic [1:0][7:0][15:0]  safety_tap_code,
    input  logic [1:0][1:0]        safety_master_state,
    input  logic [1:0][15:0]       safety_restore_count,
    input  logic [1:0][15:0]       safety_clamp_count,
    input  logic [1:0][15:0]       safety_drop_count,

    // Requested settings per branch, dp_clk
    output logic [1:0]             host_valid,
    output logic [1:0]             host_loaded,
    output logic [12:0]            host_step_limit,
    output logic [3:0]             host_det_window,
    output logic [15:0]            host_good_margin,
    output logic [15:0]            host_div_margin,
    output logic [15:0]            host_dig_margin,
    output logic [15:0]            host_ref_floor,
    output logic [4:0]             host_dither,

    // Tap controller status per branch, dp_clk
    input  logic [1:0][2:0]        tap_phase,
    input  logic [1:0]             tap_converged,
    input  logic [1:0]             tap_schedule_miss,
    input  logic [1:0][31:0]       tap_residual,
    input  logic [1:0][31:0]       tap_baseline,
    input  logic [1:0][15:0]       tap_update_count,
    input  logic [1:0][15:0]       tap_restore_count
);

    localparam int STATUS_WIDTH = 16 + 4 + 4 + 32 + 64 + 3 + 8 + 16 + 2 + 2 + 2 + 2 + 2 + 4 + 2 + 2 * (3 + 2 + 64 + 32);

    logic ctrl_pair_rst;
    logic dp_pair_rst;
    logic dp_ready;

    ctrl_pair_reset pair_reset (
        .a_clk(ctrl_clk),
        .a_rst(ctrl_rst),
        .b_clk(dp_clk),
        .b_rst(dp_rst),
        .a_pair_rst(ctrl_pair_rst),
        .b_pair_rst(dp_pair_rst),
        .a_peer_ready(dp_ready)
    );

    // Host port
    logic        write_enable;
    logic [15:0] write_address;
    logic [15:0] write_data;
    logic [15:0] read_address;
    logic [15:0] read_data;
    logic        read_data_valid;
    logic [15:0] read_next_data;
    logic        read_next_valid;
    logic        read_taken;
    logic [15:0] read_taken_address;
    logic        read_taken_empty;
    logic        read_fetch;
    logic        command_error;

    ctrl_host_spi host_spi (
        .ctrl_clk,
        .ctrl_rst,
        .host_sclk,
        .host_cs_n,
        .host_mosi,
        .miso(host_miso),
        .write_enable,
        .write_address,
        .write_data,
        .read_address,
        .read_data,
        .read_data_valid,
        .read_next_data,
        .read_next_valid,
        .read_taken,
        .read_taken_address,
        .read_taken_empty,
        .read_fetch,
        .command_error
    );

    // Handshakes to dp_clk
    logic cfg_start, cfg_ready, cfg_busy, cfg_done, cfg_take;
    logic snap_start, snap_ready, snap_busy, snap_done, snap_take;
    logic arm_start, arm_ready, arm_take;
    logic clear_start, clear_ready, clear_take;
    logic status_ready, status_done, status_take;

    ctrl_xfer cfg_xfer (
        .a_clk(ctrl_clk), .a_rst(ctrl_pair_rst), .a_peer_ready(dp_ready),
        .a_start(cfg_start), .a_ready(cfg_ready), .a_busy(cfg_busy), .a_done(cfg_done),
        .b_clk(dp_clk), .b_rst(dp_pair_rst), .b_launch(cfg_launch), .b_take(cfg_take)
    );

    ctrl_xfer snap_xfer (
        .a_clk(ctrl_clk), .a_rst(ctrl_pair_rst), .a_peer_ready(dp_ready),
        .a_start(snap_start), .a_ready(snap_ready), .a_busy(snap_busy), .a_done(snap_done),
        .b_clk(dp_clk), .b_rst(dp_pair_rst), .b_launch(snap_launch), .b_take(snap_take)
    );

    ctrl_xfer arm_xfer (
        .a_clk(ctrl_clk), .a_rst(ctrl_pair_rst), .a_peer_ready(dp_ready),
        .a_start(arm_start), .a_ready(arm_ready), .a_busy(), .a_done(),
        .b_clk(dp_clk), .b_rst(dp_pair_rst), .b_launch(1'b1), .b_take(arm_take)
    );

    ctrl_xfer clear_xfer (
        .a_clk(ctrl_clk), .a_rst(ctrl_pair_rst), .a_peer_ready(dp_ready),
        .a_start(clear_start), .a_ready(clear_ready), .a_busy(), .a_done(),
        .b_clk(dp_clk), .b_rst(dp_pair_rst), .b_launch(1'b1), .b_take(clear_take)
    );

    // Requested settings, one branch a transfer
    logic host_start, host_ready, host_take;

    ctrl_xfer host_xfer (
        .a_clk(ctrl_clk), .a_rst(ctrl_pair_rst), .a_peer_ready(dp_ready),
        .a_start(host_start), .a_ready(host_ready), .a_busy(), .a_done(),
        .b_clk(dp_clk), .b_rst(dp_pair_rst), .b_launch(1'b1), .b_take(host_take)
    );

    // Status runs a snapshot whenever its handshake is free
    ctrl_xfer status_xfer (
        .a_clk(ctrl_clk), .a_rst(ctrl_pair_rst), .a_peer_ready(dp_ready),
        .a_start(status_ready), .a_ready(status_ready), .a_busy(), .a_done(status_done),
        .b_clk(dp_clk), .b_rst(dp_pair_rst), .b_launch(1'b1), .b_take(status_take)
    );

    // Apply the set at the multiframe boundary
    logic [1:0]        set_active;
    logic [1:0]        set_adapt;
    logic [1:0][4:0]   set_mu_shift;
    logic [1:0][7:0]   set_align_dint;
    logic [1:0][5:0]   set_align_frac;
    logic [1:0][15:0]  set_gain_ii;
    logic [1:0][15:0]  set_gain_qq;
    logic [1:0][15:0]  set_gain_qi;
    logic [1:0][383:0] set_coef_load;
    logic [1:0]        set_auto;
    logic [15:0]       applied_count;

    always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) begin
            cfg_apply <= 1'b0;
            cfg_active <= '0;
            cfg_adapt <= '0;
            cfg_mu_shift <= {5'd16, 5'd16};
            cfg_align_dint <= '0;
            cfg_align_frac <= '0;
            cfg_gain_ii <= {16'h4000, 16'h4000};
            cfg_gain_qq <= {16'h4000, 16'h4000};
            cfg_gain_qi <= '0;
            cfg_coef_load <= '0;
            cfg_auto <= '0;
            applied_count <= '0;
        end else begin
            cfg_apply <= cfg_take;
            if (cfg_take) begin
                cfg_auto <= set_auto;
                cfg_active <= set_active;
                cfg_adapt <= set_adapt;
                cfg_mu_shift <= set_mu_shift;
                cfg_align_dint <= set_align_dint;
                cfg_align_frac <= set_align_frac;
                cfg_gain_ii <= set_gain_ii;
                cfg_gain_qq <= set_gain_qq;
                cfg_gain_qi <= set_gain_qi;
                cfg_coef_load <= set_coef_load;
                applied_count <= mf_count;
            end
        end
    end

    always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) begin
            sysref_arm <= 1'b0;
            link_clear <= 1'b0;
        end else begin
            sysref_arm <= arm_take;
            link_clear <= clear_take;
        end
    end

    // Take a branch's requested settings, held in ctrl_clk until the acknowledge
    logic              host_take_branch;
    logic [12:0]       send_step_limit;
    logic [3:0]        send_det_window;
    logic [15:0]       send_good_margin;
    logic [15:0]       send_div_margin;
    logic [15:0]       send_dig_margin;
    logic [15:0]       send_ref_floor;
    logic [4:0]        send_dither;

    always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) begin
            host_valid <= '0;
            host_loaded <= '0;
            host_step_limit <= '0;
            host_det_window <= '0;
            host_good_margin <= '0;
            host_div_margin <= '0;
            host_dig_margin <= '0;
            host_ref_floor <= '0;
            host_dither <= '0;
        end else begin
            host_valid <= '0;
            if (host_take) begin
                host_valid[host_take_branch] <= 1'b1;
                host_loaded[host_take_branch] <= 1'b1;
                host_step_limit <= send_step_limit;
                host_det_window <= send_det_window;
                host_good_margin <= send_good_margin;
                host_div_margin <= send_div_margin;
                host_dig_margin <= send_dig_margin;
                host_ref_floor <= send_ref_floor;
                host_dither <= send_dither;
            end
        end
    end

    // Hold the coefficient snapshot until the next command
    logic [1:0][383:0] coef_snapshot;
    logic [15:0]       snap_count;

    always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) begin
            coef_snapshot <= '0;
            snap_count <= '0;
        end else if (snap_take) begin
            coef_snapshot <= coef_live;
            snap_count <= mf_count;
        end
    end

    // Status snapshot, held in dp_clk and copied in ctrl_clk
    logic [STATUS_WIDTH-1:0] status_live;
    logic [STATUS_WIDTH-1:0] status_hold;
    logic [STATUS_WIDTH-1:0] status_copy;
    logic                    status_valid;

    assign status_live = {link_flags, group_locked, group_stale, group_margin, group_crc,
                          sysref_armed, sysref_loaded, sysref_alarm, sysref_move_count, mf_count,
                          branch_active, branch_adapt, lost_ref, diverge,
                          divider_aligned, divider_fault, divider_slips, cfg_auto,
                          tap_phase, tap_converged, tap_schedule_miss, tap_residual, tap_baseline,
                          tap_update_count, tap_restore_count};

    always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) status_hold <= '0;
        else if (status_take) status_hold <= status_live;
    end

    always_ff @(posedge ctrl_clk or posedge ctrl_pair_rst) begin
        if (ctrl_pair_rst) begin
            status_copy <= '0;
            status_valid <= 1'b0;
        end else if (status_done) begin
            status_copy <= status_hold;
            status_valid <= 1'b1;
        end
    end

    logic [1:0][7:0]  copy_link_flags;
    logic [3:0]       copy_group_locked;
    logic [3:0]       copy_group_stale;
    logic [3:0][7:0]  copy_group_margin;
    logic [3:0][15:0] copy_group_crc;
    logic             copy_sysref_armed;
    logic             copy_sysref_loaded;
    logic             copy_sysref_alarm;
    logic [7:0]       copy_sysref_move_count;
    logic [15:0]      copy_mf_count;
    logic [1:0]       copy_active;
    logic [1:0]       copy_adapt;
    logic [1:0]       copy_lost_ref;
    logic [1:0]       copy_diverge;
    logic             copy_divider_aligned;
    logic             copy_divider_fault;
    logic [3:0]       copy_divider_slips;
    logic [1:0]       copy_auto;
    logic [1:0][2:0]  copy_tap_phase;
    logic [1:0]       copy_tap_converged;
    logic [1:0]       copy_tap_schedule_miss;
    logic [1:0][31:0] copy_tap_residual;
    logic [1:0][31:0] copy_tap_baseline;
    logic [1:0][15:0] copy_tap_update_count;
    logic [1:0][15:0] copy_tap_restore_count;

    assign {copy_link_flags, copy_group_locked, copy_group_stale, copy_group_margin, copy_group_crc,
            copy_sysref_armed, copy_sysref_loaded, copy_sysref_alarm, copy_sysref_move_count, copy_mf_count,
            copy_active, copy_adapt, copy_lost_ref, copy_diverge,
            copy_divider_aligned, copy_divider_fault, copy_divider_slips, copy_auto,
            copy_tap_phase, copy_tap_converged, copy_tap_schedule_miss, copy_tap_residual, copy_tap_baseline,
            copy_tap_update_count, copy_tap_restore_count} = status_copy;

    // Register file
    // Safety settings and restore status
    logic        safety_write_hit;
    logic [1:0]  safety_write_error;
    logic        safety_read_hit;
    logic [15:0] safety_read_data;
    logic [3:0]  safety_events;
    logic [3:0]  safety_enables;
    logic        irq_enable_write;
    logic        irq_clear_write;

    ctrl_safety #(.VARIANT(VARIANT)) safety (
        .ctrl_clk,
        .ctrl_rst,
        .write_enable,
        .write_address,
        .write_data,
        .write_hit(safety_write_hit),
        .write_error(safety_write_error),
        .read_address,
        .read_hit(safety_read_hit),
        .read_data(safety_read_data),
        .irq_enable_write,
        .irq_clear_write,
        .events(safety_events),
        .enables(safety_enables),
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
        .dp_ready,
        .host_start,
        .host_ready,
        .host_branch(host_take_branch),
        .host_step_limit(send_step_limit),
        .host_det_window(send_det_window),
        .host_good_margin(send_good_margin),
        .host_div_margin(send_div_margin),
        .host_dig_margin(send_dig_margin),
        .host_ref_floor(send_ref_floor),
        .host_dither(send_dither)
    );

    ctrl_regs #(.VARIANT(VARIANT)) regs (
        .ctrl_clk,
        .ctrl_rst,
        .write_enable,
        .write_address,
        .write_data,
        .read_address,
        .read_data,
        .read_data_valid,
        .read_next_data,
        .read_next_valid,
        .read_taken,
        .read_taken_address,
        .read_taken_empty,
        .read_fetch,
        .command_error,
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
        .safety_write_hit,
        .safety_write_error,
        .safety_read_hit,
        .safety_read_data,
        .safety_events,
        .safety_enables,
        .irq_enable_write,
        .irq_clear_write,
        .dp_ready,
        .cfg_ready,
        .cfg_busy,
        .cfg_done,
        .cfg_start,
        .snap_ready,
        .snap_busy,
        .snap_done,
        .snap_start,
        .arm_ready,
        .arm_start,
        .clear_ready,
        .clear_start,
        .applied_count,
        .snap_count,
        .coef_snapshot,
        .status_valid,
        .link_flags(copy_link_flags),
        .group_locked(copy_group_locked),
        .group_stale(copy_group_stale),
        .group_margin(copy_group_margin),
        .group_crc(copy_group_crc),
        .sysref_armed(copy_sysref_armed),
        .sysref_loaded(copy_sysref_loaded),
        .sysref_alarm(copy_sysref_alarm),
        .sysref_move_count(copy_sysref_move_count),
        .mf_count(copy_mf_count),
        .branch_active(copy_active),
        .branch_adapting(copy_adapt),
        .lost_ref(copy_lost_ref),
        .diverge(copy_diverge),
        .divider_aligned(copy_divider_aligned),
        .divider_fault(copy_divider_fault),
        .divider_slips(copy_divider_slips),
        .branch_auto(copy_auto),
        .tap_phase(copy_tap_phase),
        .tap_converged(copy_tap_converged),
        .tap_schedule_miss(copy_tap_schedule_miss),
        .tap_residual(copy_tap_residual),
        .tap_baseline(copy_tap_baseline),
        .tap_update_count(copy_tap_update_count),
        .tap_restore_count(copy_tap_restore_count),
        .lock_llc,
        .lock_lrc,
        .lock_ulc,
        .set_active,
        .set_adapt,
        .set_mu_shift,
        .set_align_dint,
        .set_align_frac,
        .set_gain_ii,
        .set_gain_qq,
        .set_gain_qi,
        .set_coef_load,
        .set_auto,
        .host_irq_n
    );

endmodule
