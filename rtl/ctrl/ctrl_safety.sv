// Safety settings and restore status registers

module ctrl_safety #(
    parameter int VARIANT = 0
) (
    input  logic                  ctrl_clk,
    input  logic                  ctrl_rst,

    // Register access
    input  logic                  write_enable,
    input  logic [15:0]           write_address,
    input  logic [15:0]           write_data,
    output logic                  write_hit,
    output logic [1:0]            write_error,
    input  logic [15:0]           read_address,
    output logic                  read_hit,
    output logic [15:0]           read_data,
    input  logic                  irq_enable_write,
    input  logic                  irq_clear_write,
    output logic [3:0]            events,
    output logic [3:0]            enables,

    // Restore domain, ctrl_clk side
    output logic                  safety_write_valid,
    input  logic                  safety_write_ready,
    output logic [2:0]            safety_write_select,
    output logic                  safety_write_branch,
    output logic [15:0]           safety_write_data,
    output logic                  safety_status_request,
    input  logic                  safety_status_ready,
    input  logic                  safety_status_valid,
    input  logic [1:0][12:0]      safety_step_limit,
    input  logic [1:0][3:0]       safety_det_window,
    input  logic [1:0][15:0]      safety_good_margin,
    input  logic [1:0][15:0]      safety_div_margin,
    input  logic [1:0][15:0]      safety_dig_margin,
    input  logic [1:0][15:0]      safety_ref_floor,
    input  logic [1:0][4:0]       safety_dither,
    input  logic [3:0]            safety_irq_enable,
    input  logic [3:0]            safety_irq_events,
    input  logic [1:0]            safety_restore_event,
    input  logic [1:0]            safety_clamp_event,
    input  logic [1:0][7:0][15:0] safety_tap_code,
    input  logic [1:0][1:0]       safety_master_state,
    input  logic [1:0][15:0]      safety_restore_count,
    input  logic [1:0][15:0]      safety_clamp_count,
    input  logic [1:0][15:0]      safety_drop_count,

    // Requested settings to the tap controllers, ctrl_clk side
    input  logic                  dp_ready,
    output logic                  host_start,
    input  logic                  host_ready,
    output logic                  host_branch,
    output logic [12:0]           host_step_limit,
    output logic [3:0]            host_det_window,
    output logic [15:0]           host_good_margin,
    output logic [15:0]           host_div_margin,
    output logic [15:0]           host_dig_margin,
    output logic [15:0]           host_ref_floor,
    output logic [4:0]            host_dither
);

    localparam int BRANCHES = VARIANT == 0 ? 2 : 1;

    localparam logic [2:0] SELECT_IRQ_ENABLE = 3'd6;
    localparam logic [2:0] SELECT_CLEAR = 3'd7;

    // Snapshot of the restore domain
    logic                  snapshot_valid;
    logic [1:0][12:0]      step_limit;
    logic [1:0][3:0]       det_window;
    logic [1:0][15:0]      good_margin;
    logic [1:0][15:0]      div_margin;
    logic [1:0][15:0]      dig_margin;
    logic [1:0][15:0]      ref_floor;
    logic [1:0][4:0]       dither;
    logic [3:0]            irq_enable;
    logic [3:0]            irq_events;
    logic [1:0]            restore_event;
    logic [1:0]            clamp_event;
    logic [1:0][7:0][15:0] tap_code;
    logic [1:0][1:0]       master_state;
    logic [1:0][15:0]      restore_count;
    logic [1:0][15:0]      clamp_count;
    logic [1:0][15:0]      drop_count;

    assign safety_status_request = safety_status_ready;

    always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) begin
            snapshot_valid <= 1'b0;
            step_limit <= '0;
            det_window <= '0;
            good_margin <= '0;
            div_margin <= '0;
            dig_margin <= '0;
            ref_floor <= '0;
            dither <= '0;
            irq_enable <= '0;
            irq_events <= '0;
            restore_event <= '0;
            clamp_event <= '0;
            tap_code <= '0;
            master_state <= '0;
            restore_count <= '0;
            clamp_count <= '0;
            drop_count <= '0;
        end else if (safety_status_valid) begin
            snapshot_valid <= 1'b1;
            step_limit <= safety_step_limit;
            det_window <= safety_det_window;
            good_margin <= safety_good_margin;
            div_margin <= safety_div_margin;
            dig_margin <= safety_dig_margin;
            ref_floor <= safety_ref_floor;
            dither <= safety_dither;
            irq_enable <= safety_irq_enable;
            irq_events <= safety_irq_events;
            restore_event <= safety_restore_event;
            clamp_event <= safety_clamp_event;
            tap_code <= safety_tap_code;
            master_state <= safety_master_state;
            restore_count <= safety_restore_count;
            clamp_count <= safety_clamp_count;
            drop_count <= safety_drop_count;
        end
    end

    assign events = irq_events;
    assign enables = irq_enable;

    // Decode a write
    logic       branch_space;
    logic       write_branch;
    logic [7:0] offset;
    logic       setting;
    logic       limit_write;
    logic [2:0] select;
    logic       out_of_range;

    assign branch_space = write_address[15:8] == 8'h01 || (write_address[15:8] == 8'h02 && BRANCHES == 2);
    assign write_branch = write_address[15:8] == 8'h02;
    assign offset = write_address[7:0];
    assign write_hit = branch_space && offset >= 8'h80 && offset <= 8'h9F;

    always_comb begin
        setting = 1'b1;
        limit_write = 1'b0;
        select = 3'd0;
        out_of_range = 1'b0;
        case (offset)
            8'h80: begin limit_write = 1'b1; out_of_range = write_data < 16'd128 || write_data > 16'd4096; end
            8'h81: begin select = 3'd2; out_of_range = write_data < 16'd8173; end
            8'h82: begin select = 3'd1; out_of_range = write_data < 16'd4096 || write_data > 16'd8192; end
            8'h83: begin select = 3'd0; out_of_range = write_data < 16'd6 || write_data > 16'd10; end
            8'h84: begin select = 3'd4; out_of_range = write_data == 16'd0; end
            8'h85: begin select = 3'd3; out_of_range = write_data < 16'd4096; end
            8'h86: begin select = 3'd5; out_of_range = write_data > 16'd24; end
            default: setting = 1'b0;
        endcase
    end

    // Take TAP_STATUS bits 3:2 as clears of the restore and clamp events
    logic status_clear;

    assign status_clear = offset == 8'h88;

    always_comb begin
        write_error = 2'd0;
        if (write_hit) begin
            if (!setting && !status_clear) write_error = 2'd2;
            else if (setting && out_of_range) write_error = 2'd1;
            else if (!snapshot_valid || (!limit_write && (safety_write_valid || !safety_write_ready)))
                write_error = 2'd3;
        end
    end

    // Queue enable writes and event clears, which the register file never rejects
    logic        enable_pending;
    logic [15:0] enable_value;
    logic        clear_pending;
    logic [15:0] clear_mask;
    logic        host_write;

    assign host_write = write_enable && write_hit && write_error == 2'd0;

    // The step limit goes to the tap controller only, which forwards it once it takes effect
    logic osc_write;

    assign osc_write = host_write && !limit_write;

    always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) begin
            enable_pending <= 1'b0;
            enable_value <= '0;
            clear_pending <= 1'b0;
            clear_mask <= '0;
            safety_write_valid <= 1'b0;
            safety_write_select <= '0;
            safety_write_branch <= 1'b0;
            safety_write_data <= '0;
        end else begin
            if (irq_enable_write) begin
                enable_pending <= 1'b1;
                enable_value <= write_data;
            end
            if (irq_clear_write && write_data[11:8] != '0) begin
                clear_pending <= 1'b1;
                clear_mask[11:8] <= clear_mask[11:8] | write_data[11:8];
            end

            // Send one write when the handshake is free, host settings first
            if (safety_write_valid && safety_write_ready) begin
                safety_write_valid <= 1'b0;
            end else if (!safety_write_valid && safety_write_ready) begin
                if (osc_write) begin
                    safety_write_valid <= 1'b1;
                    safety_write_branch <= write_branch;
                    if (status_clear) begin
                        safety_write_select <= SELECT_CLEAR;
                        safety_write_data <= {write_data[3] && write_branch, write_data[3] && !write_branch,
                                              write_data[2] && write_branch, write_data[2] && !write_branch, 12'd0};
                    end else begin
                        safety_write_select <= select;
                        safety_write_data <= write_data;
                    end
                end else if (enable_pending && !irq_enable_write) begin
                    safety_write_valid <= 1'b1;
                    safety_write_select <= SELECT_IRQ_ENABLE;
                    safety_write_data <= enable_value;
                    enable_pending <= 1'b0;
                end else if (clear_pending && !irq_clear_write) begin
                    safety_write_valid <= 1'b1;
                    safety_write_select <= SELECT_CLEAR;
                    safety_write_data <= clear_mask;
                    clear_pending <= 1'b0;
                    clear_mask <= '0;
                end
            end
        end
    end

    // Requested settings per branch, loaded from the first snapshot after a reset
    logic             requested_valid;
    logic [1:0][12:0] requested_step_limit;
    logic [1:0][3:0]  requested_det_window;
    logic [1:0][15:0] requested_good_margin;
    logic [1:0][15:0] requested_div_margin;
    logic [1:0][15:0] requested_dig_margin;
    logic [1:0][15:0] requested_ref_floor;
    logic [1:0][4:0]  requested_dither;
    logic [1:0]       send_pending;
    logic             dp_ready_previous;
    logic             send_branch;

    always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) begin
            requested_valid <= 1'b0;
            requested_step_limit <= '0;
            requested_det_window <= '0;
            requested_good_margin <= '0;
            requested_div_margin <= '0;
            requested_dig_margin <= '0;
            requested_ref_floor <= '0;
            requested_dither <= '0;
        end else if (safety_status_valid && !requested_valid) begin
            requested_valid <= 1'b1;
            requested_step_limit <= safety_step_limit;
            requested_det_window <= safety_det_window;
            requested_good_margin <= safety_good_margin;
            requested_div_margin <= safety_div_margin;
            requested_dig_margin <= safety_dig_margin;
            requested_ref_floor <= safety_ref_floor;
            requested_dither <= safety_dither;
        end else if (host_write && setting) begin
            case (offset)
                8'h80: requested_step_limit[write_branch] <= write_data[12:0];
                8'h81: requested_div_margin[write_branch] <= write_data;
                8'h82: requested_good_margin[write_branch] <= write_data;
                8'h83: requested_det_window[write_branch] <= write_data[3:0];
                8'h84: requested_ref_floor[write_branch] <= write_data;
                8'h85: requested_dig_margin[write_branch] <= write_data;
                default: requested_dither[write_branch] <= write_data[4:0];
            endcase
        end
    end

    // Send a branch's whole request after each setting write and whenever dp_clk comes out of reset
    // Only the last request counts, so a write never waits for the handshake and is never rejected by it.
    assign send_branch = !send_pending[0] && BRANCHES == 2;
    assign host_start = requested_valid && host_ready && send_pending != '0;

    always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) begin
            send_pending <= '0;
            dp_ready_previous <= 1'b0;
            host_branch <= 1'b0;
            host_step_limit <= '0;
            host_det_window <= '0;
            host_good_margin <= '0;
            host_div_margin <= '0;
            host_dig_margin <= '0;
            host_ref_floor <= '0;
            host_dither <= '0;
        end else begin
            dp_ready_previous <= dp_ready;
            if (host_start) begin
                send_pending[send_branch] <= 1'b0;
                host_branch <= send_branch;
                host_step_limit <= requested_step_limit[send_branch];
                host_det_window <= requested_det_window[send_branch];
                host_good_margin <= requested_good_margin[send_branch];
                host_div_margin <= requested_div_margin[send_branch];
                host_dig_margin <= requested_dig_margin[send_branch];
                host_ref_floor <= requested_ref_floor[send_branch];
                host_dither <= requested_dither[send_branch];
            end
            if (dp_ready && !dp_ready_previous) send_pending <= BRANCHES == 2 ? 2'b11 : 2'b01;
            if (host_write && setting) send_pending[write_branch] <= 1'b1;
        end
    end

    // Read back
    logic [7:0] read_offset;
    logic       read_branch;
    logic [2:0] read_tap;
    logic [127:0] read_codes;

    assign read_branch = read_address[15:8] == 8'h02;
    assign read_offset = read_address[7:0];
    assign read_tap = read_offset[2:0];
    assign read_codes = read_branch ? tap_code[1] : tap_code[0];
    assign read_hit = (read_address[15:8] == 8'h01 || (read_address[15:8] == 8'h02 && BRANCHES == 2))
                      && read_offset >= 8'h80 && read_offset <= 8'h9F;

    always_comb begin
        read_data = '0;
        case (read_offset)
            8'h80: read_data = {3'd0, step_limit[read_branch]};
            8'h81: read_data = div_margin[read_branch];
            8'h82: read_data = good_margin[read_branch];
            8'h83: read_data = {12'd0, det_window[read_branch]};
            8'h84: read_data = ref_floor[read_branch];
            8'h85: read_data = dig_margin[read_branch];
            8'h86: read_data = {11'd0, dither[read_branch]};
            8'h88: read_data = {12'd0, clamp_event[read_branch], restore_event[read_branch],
                                master_state[read_branch]};
            8'h89: read_data = restore_count[read_branch];
            8'h8A: read_data = clamp_count[read_branch];
            8'h8B: read_data = drop_count[read_branch];
            default: if (read_offset >= 8'h90 && read_offset <= 8'h97) read_data = read_codes[16 * read_tap +: 16];
        endcase
    end

endmodule
