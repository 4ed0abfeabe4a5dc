// Host register file

module ctrl_regs #(
    parameter int VARIANT = 0
) (
    input  logic                   ctrl_clk,
    input  logic                   ctrl_rst,

    input  logic                   write_enable,
    input  logic [15:0]            write_address,
    input  logic [15:0]            write_data,
    input  logic [15:0]            read_address,
    output logic [15:0]            read_data,
    output logic                   read_data_valid,
    output logic [15:0]            read_next_data,
    output logic                   read_next_valid,
    input  logic                   read_taken,
    input  logic [15:0]            read_taken_address,
    input  logic                   read_taken_empty,
    input  logic                   read_fetch,
    input  logic                   command_error,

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

    input  logic                   safety_write_hit,
    input  logic [1:0]             safety_write_error,
    input  logic                   safety_read_hit,
    input  logic [15:0]            safety_read_data,
    input  logic [3:0]             safety_events,
    input  logic [3:0]             safety_enables,
    output logic                   irq_enable_write,
    output logic                   irq_clear_write,

    input  logic                   dp_ready,
    input  logic                   cfg_ready,
    input  logic                   cfg_busy,
    input  logic                   cfg_done,
    output logic                   cfg_start,
    input  logic                   snap_ready,
    input  logic                   snap_busy,
    input  logic                   snap_done,
    output logic                   snap_start,
    input  logic                   arm_ready,
    output logic                   arm_start,
    input  logic                   clear_ready,
    output logic                   clear_start,

    input  logic [15:0]            applied_count,
    input  logic [15:0]            snap_count,
    input  logic [1:0][383:0]      coef_snapshot,
    input  logic                   status_valid,
    input  logic [1:0][7:0]        link_flags,
    input  logic [3:0]             group_locked,
    input  logic [3:0]             group_stale,
    input  logic [3:0][7:0]        group_margin,
    input  logic [3:0][15:0]       group_crc,
    input  logic                   sysref_armed,
    input  logic                   sysref_loaded,
    input  logic                   sysref_alarm,
    input  logic [7:0]             sysref_move_count,
    input  logic [15:0]            mf_count,
    input  logic [1:0]             branch_active,
    input  logic [1:0]             branch_adapting,
    input  logic [1:0]             lost_ref,
    input  logic [1:0]             diverge,
    input  logic                   divider_aligned,
    input  logic                   divider_fault,
    input  logic [3:0]             divider_slips,
    input  logic [1:0]             branch_auto,
    input  logic [1:0][2:0]        tap_phase,
    input  logic [1:0]             tap_converged,
    input  logic [1:0]             tap_schedule_miss,
    input  logic [1:0][31:0]       tap_residual,
    input  logic [1:0][31:0]       tap_baseline,
    input  logic [1:0][15:0]       tap_update_count,
    input  logic [1:0][15:0]       tap_restore_count,
    input  logic                   lock_llc,
    input  logic                   lock_lrc,
    input  logic                   lock_ulc,

    output logic [1:0]             set_active,
    output logic [1:0]             set_adapt,
    output logic [1:0][4:0]        set_mu_shift,
    output logic [1:0][7:0]        set_align_dint,
    output logic [1:0][5:0]        set_align_frac,
    output logic [1:0][15:0]       set_gain_ii,
    output logic [1:0][15:0]       set_gain_qq,
    output logic [1:0][15:0]       set_gain_qi,
    output logic [1:0][383:0]      set_coef_load,
    output logic [1:0]             set_auto,

    output logic                   host_irq_n
);

    localparam int BRANCHES = VARIANT == 0 ? 2 : 1;

    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_VERSION = 16'h0001;
    localparam logic [15:0] ADDR_SCRATCH = 16'h0002;
    localparam logic [15:0] ADDR_ERROR = 16'h0003;
    localparam logic [15:0] ADDR_ERROR_ADDR = 16'h0004;
    localparam logic [15:0] ADDR_STATUS = 16'h0008;
    localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0009;
    localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000A;
    localparam logic [15:0] ADDR_SYSREF_CTRL = 16'h0010;
    localparam logic [15:0] ADDR_SYSREF_STATUS = 16'h0011;
    localparam logic [15:0] ADDR_MF_COUNT = 16'h0012;
    localparam logic [15:0] ADDR_LINK_CLEAR = 16'h0013;
    localparam logic [15:0] ADDR_LINK_STATUS = 16'h0030;
    localparam logic [15:0] ADDR_CFG_COMMIT = 16'h0014;
    localparam logic [15:0] ADDR_CFG_APPLIED = 16'h0015;
    localparam logic [15:0] ADDR_COEF_SNAP = 16'h0016;
    localparam logic [15:0] ADDR_COEF_SNAP_MF = 16'h0017;
    localparam logic [15:0] ADDR_CLOCK_STATUS = 16'h0018;

    localparam logic [15:0] ID_VALUE = 16'h7C1C;
    localparam logic [15:0] VERSION_VALUE = 16'h0100 | 16'(VARIANT);
    localparam logic [15:0] IRQ_RESET = 16'h0020;

    // Storage
    logic [15:0]      scratch;
    logic [3:0]       error;
    logic [15:0]      error_address;
    logic [15:0]      irq_status;
    logic [15:0]      irq_enable;
    logic [15:0]      cfg_applied;
    logic [15:0]      coef_snap_mf;
    logic [1:0][2:0]  mode;
    logic [383:0]     coef_load [2];
    logic             lock_llc_sync;
    logic             lock_lrc_sync;
    logic             lock_ulc_sync;
    logic [15:0]      status;
    logic [5:0]       falling_previous;
    logic             rising_previous;
    logic [15:0]      clock_status;

    clk_bit_sync #(.WIDTH(3)) lock_sync (
        .clk(ctrl_clk),
        .rst(ctrl_rst),
        .in ({lock_llc, lock_lrc, lock_ulc}),
        .out({lock_llc_sync, lock_lrc_sync, lock_ulc_sync})
    );

    // Live status
    always_comb begin
        status = '0;
        status[0] = link_flags[0][1];
        status[1] = link_flags[1][1];
        status[2] = lock_llc_sync;
        status[3] = lock_lrc_sync;
        status[4] = lock_ulc_sync;
        status[5] = dp_ready;
        status[6] = sysref_loaded;
        status[7] = sysref_alarm;
        status[8] = lost_ref[0];
        status[9] = lost_ref[1];
        status[10] = diverge[0];
        status[11] = diverge[1];
        status[12] = cap_busy;
        status[13] = cap_done;
        status[14] = cap_aborted;
        status[15] = error != '0;
    end

    always_comb begin
        clock_status = '0;
        clock_status[0] = lock_llc_sync;
        clock_status[1] = lock_lrc_sync;
        clock_status[2] = 1'b1;
        clock_status[3] = lock_ulc_sync;
        clock_status[4] = status_valid && divider_aligned;
        clock_status[5] = status_valid && divider_fault;
        clock_status[11:8] = divider_slips;
    end

    // Decode a write
    logic [7:0] offset;
    logic       branch_space;
    logic       branch_ignored;
    int         branch;
    logic       is_set_register;
    logic       reject_range;
    logic       reject_address;
    logic       reject_busy;

    assign offset = write_address[7:0];

    // Capture block space
    logic capture_space;

    assign capture_space = write_address[15:4] == 12'h040;
    assign cap_waddr = write_address[3:0];
    assign cap_wdata = write_data;

    // Form 24 times the word index from shifts, so no multiplier is inferred
    logic [8:0] write_base;

    assign write_base = {offset[4:1], 4'd0} + {1'b0, offset[4:1], 3'd0};
    assign branch_space = write_address[15:8] == 8'h01 || write_address[15:8] == 8'h02;
    assign branch = write_address[15:8] == 8'h02 ? 1 : 0;
    assign branch_ignored = branch_space && branch >= BRANCHES;

    function automatic logic hi_in_range(input logic [8:0] upper);
        hi_in_range = upper == '0 || upper == '1;
    endfunction

    always_comb begin
        is_set_register = 1'b0;
        reject_range = 1'b0;
        reject_address = 1'b0;
        reject_busy = 1'b0;
        if (branch_space) begin
            if (branch_ignored) begin
                reject_address = 1'b0;
            end else if (offset <= 8'h06) begin
                is_set_register = 1'b1;
                case (offset)
                    8'h00: reject_range = write_data[15:3] != '0;
                    8'h01: reject_range = write_data < 16'd8 || write_data > 16'd23;
                    8'h02: reject_range = write_data > 16'd255;
                    8'h03: reject_range = write_data > 16'd63;
                    default: reject_range = 1'b0;
                endcase
            end else if (offset >= 8'h20 && offset <= 8'h3F) begin
                is_set_register = 1'b1;
                reject_range = offset[0] && !hi_in_range(write_data[15:7]);
            end else if (safety_write_hit) begin
                reject_range = safety_write_error == 2'd1;
                reject_address = safety_write_error == 2'd2;
                reject_busy = safety_write_error == 2'd3;
            end else begin
                reject_address = 1'b1;
            end
            if (is_set_register && cfg_busy) begin
                reject_busy = 1'b1;
                reject_range = 1'b0;
            end
        end else if (capture_space) begin
            reject_range = cap_write_error == 2'd1;
            reject_address = cap_write_error == 2'd2;
            reject_busy = cap_write_error == 2'd3;
        end else begin
            case (write_address)
                ADDR_SCRATCH, ADDR_ERROR, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: ;
                ADDR_SYSREF_CTRL: begin
                    reject_range = write_data != 16'h0001;
                    reject_busy = !reject_range && !arm_ready;
                end
                ADDR_LINK_CLEAR: begin
                    reject_range = write_data != 16'h0001;
                    reject_busy = !reject_range && !clear_ready;
                end
                ADDR_CFG_COMMIT: begin
                    reject_range = write_data != 16'h0001;
                    reject_busy = !reject_range && !cfg_ready;
                end
                ADDR_COEF_SNAP: begin
                    reject_range = write_data != 16'h0001;
                    reject_busy = !reject_range && !snap_ready;
                end
                default: reject_address = 1'b1;
            endcase
        end
    end

    logic write_accepted;
    logic write_rejected;

    assign write_rejected = write_enable && (reject_range || reject_address || reject_busy);
    assign write_accepted = write_enable && !write_rejected && !branch_ignored;

    assign arm_start = write_accepted && write_address == ADDR_SYSREF_CTRL;
    assign clear_start = write_accepted && write_address == ADDR_LINK_CLEAR;
    assign cfg_start = write_accepted && write_address == ADDR_CFG_COMMIT;
    assign snap_start = write_accepted && write_address == ADDR_COEF_SNAP;
    assign irq_enable_write = write_accepted && write_address == ADDR_IRQ_ENABLE;
    assign irq_clear_write = write_accepted && write_address == ADDR_IRQ_STATUS;

    // Pass rejected capture writes as well, because a trigger rejected with BUSY sets TRIGGER_REFUSED
    assign cap_write = write_enable && capture_space;

    // Capture reads, with the port register advanced on a taken word
    logic capture_read;

    assign capture_read = read_address[15:4] == 12'h040;
    assign cap_raddr = read_taken ? read_taken_address[3:0] : read_address[3:0];
    assign cap_read = read_taken && read_taken_address[15:4] == 12'h040;
    assign cap_read_empty = read_taken_empty;

    assign read_data_valid = !capture_read || cap_rdata_valid;
    assign read_next_data = capture_read ? cap_rdata_next : read_data;
    assign read_next_valid = !capture_read || cap_rdata_next_valid;

    // Global registers and interrupts
    logic [15:0] irq_events;
    logic        error_event;

    assign error_event = write_rejected || command_error;

    always_comb begin
        irq_events = '0;
        irq_events[5:0] = falling_previous & ~status[5:0];
        irq_events[7] = status[7] && !rising_previous;
        irq_events[13] = cap_done_event;
        irq_events[14] = cap_abort_event;
        irq_events[15] = error_event;
    end

    always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) begin
            scratch <= '0;
            error <= '0;
            error_address <= '0;
            irq_status <= IRQ_RESET;
            irq_enable <= '0;
            cfg_applied <= '0;
            coef_snap_mf <= '0;
            falling_previous <= '0;
            rising_previous <= '0;
            host_irq_n <= 1'b1;
        end else begin
            falling_previous <= status[5:0];
            rising_previous <= status[7];

            if (write_accepted && write_address == ADDR_SCRATCH) scratch <= write_data;
            if (write_accepted && write_address == ADDR_IRQ_ENABLE) irq_enable <= write_data;

            // Sticky bits clear on a written 1, but a new event in the same cycle wins
            if (write_accepted && write_address == ADDR_ERROR) error <= error & ~write_data[3:0];
            if (write_rejected) begin
                error_address <= write_address;
                error <= error | {1'b0, reject_busy, reject_address, reject_range};
            end
            if (command_error) error[3] <= 1'b1;

            if (write_accepted && write_address == ADDR_IRQ_STATUS)
                irq_status <= (irq_status & ~write_data) | irq_events;
            else
                irq_status <= irq_status | irq_events;

            if (cfg_done) cfg_applied <= applied_count;
            if (snap_done) coef_snap_mf <= snap_count;

            host_irq_n <= (irq_status & irq_enable) == '0;
        end
    end

    // Configuration set
    always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) begin
            mode <= '0;
            set_mu_shift <= {5'd16, 5'd16};
            set_align_dint <= '0;
            set_align_frac <= '0;
            set_gain_ii <= {16'h4000, 16'h4000};
            set_gain_qq <= {16'h4000, 16'h4000};
            set_gain_qi <= '0;
            coef_load[0] <= '0;
            coef_load[1] <= '0;
        end else if (write_accepted && branch_space && is_set_register) begin
            case (offset)
                8'h00: mode[branch] <= write_data[2:0];
                8'h01: set_mu_shift[branch] <= write_data[4:0];
                8'h02: set_align_dint[branch] <= write_data[7:0];
                8'h03: set_align_frac[branch] <= write_data[5:0];
                8'h04: set_gain_ii[branch] <= write_data;
                8'h05: set_gain_qq[branch] <= write_data;
                8'h06: set_gain_qi[branch] <= write_data;
                default: begin
                    if (offset[0]) coef_load[branch][write_base + 9'd16 +: 8] <= write_data[7:0];
                    else coef_load[branch][write_base +: 16] <= write_data;
                end
            endcase
        end
    end

    assign set_active = {mode[1][0], mode[0][0]};
    assign set_adapt = {mode[1][1], mode[0][1]};
    assign set_auto = {mode[1][2], mode[0][2]};
    assign set_coef_load[0] = coef_load[0];
    assign set_coef_load[1] = coef_load[1];

    // Latch the upper halves of the residual and the baseline when their lower half is fetched
    logic [1:0][15:0] residual_high;
    logic [1:0][15:0] baseline_high;
    logic             fetch_branch;

    logic [31:0]      fetch_residual;
    logic [31:0]      fetch_baseline;

    assign fetch_branch = read_address[15:8] == 8'h02;
    assign fetch_residual = fetch_branch ? tap_residual[1] : tap_residual[0];
    assign fetch_baseline = fetch_branch ? tap_baseline[1] : tap_baseline[0];

    always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) begin
            residual_high <= '0;
            baseline_high <= '0;
        end else if (read_fetch && (read_address[15:8] == 8'h01 || read_address[15:8] == 8'h02)) begin
            if (read_address[7:0] == 8'h0A) residual_high[fetch_branch] <= fetch_residual[31:16];
            if (read_address[7:0] == 8'h0C) baseline_high[fetch_branch] <= fetch_baseline[31:16];
        end
    end

    // Read back
    logic [7:0] read_offset;
    logic [1:0] read_branch;
    logic [23:0] read_load;
    logic [23:0] read_live;
    logic [3:0]  read_word;
    logic [7:0]  read_margin;
    logic [1:0]  read_group;

    assign read_offset = read_address[7:0];
    assign read_branch = read_address[15:8] == 8'h01 ? 2'd0 : read_address[15:8] == 8'h02 ? 2'd1 : 2'd2;
    assign read_word = read_offset[4:1];

    logic [8:0] read_base;

    assign read_base = {read_word, 4'd0} + {1'b0, read_word, 3'd0};
    assign read_group = read_address[3:2];
    assign read_margin = group_margin[read_group];
    logic [383:0] live_branch;

    assign live_branch = read_branch[0] ? coef_snapshot[1] : coef_snapshot[0];
    assign read_load = coef_load[read_branch[0]][read_base +: 24];
    assign read_live = live_branch[read_base +: 24];

    always_comb begin
        read_data = '0;
        if (read_branch < 2'(BRANCHES)) begin
            case (read_offset)
                8'h00: read_data = {13'd0, mode[read_branch[0]]};
                8'h01: read_data = {11'd0, set_mu_shift[read_branch[0]]};
                8'h02: read_data = {8'd0, set_align_dint[read_branch[0]]};
                8'h03: read_data = {10'd0, set_align_frac[read_branch[0]]};
                8'h04: read_data = set_gain_ii[read_branch[0]];
                8'h05: read_data = set_gain_qq[read_branch[0]];
                8'h06: read_data = set_gain_qi[read_branch[0]];
                8'h08: read_data = {11'd0, branch_auto[read_branch[0]], diverge[read_branch[0]],
                                    lost_ref[read_branch[0]], branch_adapting[read_branch[0]],
                                    branch_active[read_branch[0]]};
                8'h09: read_data = {11'd0, tap_schedule_miss[read_branch[0]], tap_converged[read_branch[0]],
                                    tap_phase[read_branch[0]]};
                8'h0A: read_data = fetch_residual[15:0];
                8'h0B: read_data = residual_high[read_branch[0]];
                8'h0C: read_data = fetch_baseline[15:0];
                8'h0D: read_data = baseline_high[read_branch[0]];
                8'h0E: read_data = tap_update_count[read_branch[0]];
                8'h0F: read_data = tap_restore_count[read_branch[0]];
                default: begin
                    if (safety_read_hit)
                        read_data = safety_read_data;
                    else if (read_offset >= 8'h20 && read_offset <= 8'h3F)
                        read_data = read_offset[0] ? {{8{read_load[23]}}, read_load[23:16]} : read_load[15:0];
                    else if (read_offset >= 8'h40 && read_offset <= 8'h5F)
                        read_data = read_offset[0] ? {{8{read_live[23]}}, read_live[23:16]} : read_live[15:0];
                end
            endcase
        end else if (capture_read) begin
            read_data = cap_rdata;
        end else if (read_address >= 16'h0020 && read_address <= 16'h002F) begin
            case (read_address[1:0])
                2'd0: read_data = {14'd0, group_stale[read_group], group_locked[read_group]};
                2'd1: read_data = {{8{read_margin[7]}}, read_margin};
                2'd2: read_data = group_crc[read_group];
                default: read_data = '0;
            endcase
        end else begin
            case (read_address)
                ADDR_ID: read_data = ID_VALUE;
                ADDR_VERSION: read_data = VERSION_VALUE;
                ADDR_SCRATCH: read_data = scratch;
                ADDR_ERROR: read_data = {12'd0, error};
                ADDR_ERROR_ADDR: read_data = error_address;
                ADDR_STATUS: read_data = status;
                ADDR_IRQ_STATUS: read_data = {irq_status[15:12], safety_events, irq_status[7:0]};
                ADDR_IRQ_ENABLE: read_data = {irq_enable[15:12], safety_enables, irq_enable[7:0]};
                ADDR_SYSREF_STATUS: read_data = {sysref_move_count, 5'd0, sysref_alarm, sysref_loaded, sysref_armed};
                ADDR_MF_COUNT: read_data = mf_count;
                ADDR_LINK_STATUS: read_data = {link_flags[1], link_flags[0]};
                ADDR_CFG_COMMIT: read_data = {15'd0, cfg_busy};
                ADDR_CFG_APPLIED: read_data = cfg_applied;
                ADDR_COEF_SNAP: read_data = {15'd0, snap_busy};
                ADDR_COEF_SNAP_MF: read_data = coef_snap_mf;
                ADDR_CLOCK_STATUS: read_data = clock_status;
                default: read_data = '0;
            endcase
        end
    end

endmodule
