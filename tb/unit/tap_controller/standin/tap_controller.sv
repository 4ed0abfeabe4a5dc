// Tap controller stand-in on the C++ model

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

    import "DPI-C" function void standin_init(input int variant, input int branch);
    import "DPI-C" function void standin_bits(input int which, input longint value);
    import "DPI-C" function void standin_vector(input int which, input bit [191:0] value);
    import "DPI-C" function void standin_edge();
    import "DPI-C" function longint standin_out(input int which);
    import "DPI-C" function void standin_out_vector(input int which, output bit [191:0] value);

    bit [191:0] load_i;
    bit [191:0] load_q;
    bit [191:0] codes_update;
    bit [191:0] codes_good;

    initial standin_init(VARIANT, BRANCH);

    // Hand the inputs of this edge to the model, then take its outputs
    always_ff @(posedge dp_clk) begin
        standin_bits(0, 64'(dp_rst));
        standin_bits(1, 64'(slot));
        standin_bits(2, 64'(slot_strobe));
        standin_bits(3, 64'(det_valid));
        standin_bits(4, 64'(det_solvable));
        standin_bits(5, 64'(det_rho));
        standin_bits(6, 64'(det_total));
        standin_bits(7, 64'(det_spectrum));
        standin_bits(8, 64'(det_rx_power));
        standin_bits(9, 64'(det_ref_power));
        standin_bits(10, 64'(det_out_power));
        standin_bits(11, 64'({det_ref_stale, det_ref_lost, det_rx_stale, det_precancelled}));
        standin_bits(12, 64'(det_window_start));
        standin_bits(13, 64'(sol_valid));
        standin_bits(14, 64'(est_rd_data));
        standin_bits(15, 64'(snap_done));
        standin_bits(16, 64'({snap_solvable}));
        standin_bits(17, 64'(snap_rho));
        standin_bits(18, 64'(snap_total));
        standin_bits(19, 64'(snap_spectrum));
        standin_vector(0, snap_w_i);
        standin_vector(1, snap_w_q);
        standin_bits(20, 64'(canceller_active));
        standin_bits(21, 64'({update_valid, update_ready}));
        standin_bits(22, 64'({update_dropped, update_done}));
        standin_bits(23, 64'({good_valid, good_ready}));
        standin_bits(24, 64'({return_request, return_ready}));
        standin_bits(25, 64'(return_valid));
        standin_vector(2, 192'(return_codes));
        standin_bits(26, 64'({return_step_limit, return_det_window, return_dither}));
        standin_bits(27, {return_good_margin, return_div_margin, return_dig_margin, return_ref_floor});
        standin_bits(28, 64'({loaded_valid, loaded_ready}));
        standin_bits(29, 64'({restore_valid, restore_ready}));
        standin_bits(30, 64'({restore_running, restore_done}));
        standin_bits(31, 64'(host_valid));
        standin_bits(32, 64'({host_step_limit, host_det_window, host_dither}));
        standin_bits(33, {host_good_margin, host_div_margin, host_dig_margin, host_ref_floor});
        standin_edge();

        est_rd_addr     <= 7'(standin_out(0));
        snap_start      <= standin_out(1) != 0;
        snap_first      <= 16'(standin_out(20));
        est_window_log2 <= 4'(standin_out(2));
        cfg_valid       <= standin_out(3) != 0;
        cfg_active      <= standin_out(4) != 0;
        cfg_adapt       <= standin_out(5) != 0;
        update_valid    <= standin_out(6) != 0;
        update_limit    <= 13'(standin_out(7));
        good_valid      <= standin_out(8) != 0;
        return_request  <= standin_out(9) != 0;
        loaded_valid    <= standin_out(10) != 0;
        restore_valid   <= standin_out(11) != 0;
        restore_cause   <= standin_out(12) != 0;
        phase           <= 3'(standin_out(13));
        converged       <= standin_out(14) != 0;
        residual        <= 32'(standin_out(15));
        baseline        <= 32'(standin_out(16));
        restore_count   <= 16'(standin_out(17));
        update_count    <= 16'(standin_out(18));
        schedule_miss   <= standin_out(19) != 0;
        standin_out_vector(0, load_i);
        standin_out_vector(1, load_q);
        standin_out_vector(2, codes_update);
        standin_out_vector(3, codes_good);
        cfg_load_i      <= load_i;
        cfg_load_q      <= load_q;
        update_codes    <= codes_update[127:0];
        good_codes      <= codes_good[127:0];
    end

endmodule
