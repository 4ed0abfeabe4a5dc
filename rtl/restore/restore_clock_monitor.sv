// Clock monitor

module restore_clock_monitor #(
    parameter int MONITOR_BIT = 4,
    parameter int TIMEOUT_CYCLES = 64
) (
    input  logic monitored_clk,
    input  logic osc_clk,
    input  logic osc_rst,
    output logic running,
    output logic stopped
);

    localparam int QUIET_WIDTH = $clog2(TIMEOUT_CYCLES + 1);

    // Count on the monitored clock without a reset, so any reset of its domain leaves it running
    /* verilator lint_off PROCASSINIT */
    logic [MONITOR_BIT:0] count = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge monitored_clk) count <= count + 1'b1;

    // Bring the monitor bit to osc_clk
    logic monitor;
    logic monitor_last;
    logic [QUIET_WIDTH-1:0] quiet;

    clk_bit_sync monitor_sync (.clk(osc_clk), .rst(osc_rst), .in(count[MONITOR_BIT]), .out(monitor));

    // Flag a clock that was running and shows no edge for the timeout
    always_ff @(posedge osc_clk or posedge osc_rst) begin
        if (osc_rst) begin
            monitor_last <= 1'b0;
            quiet <= QUIET_WIDTH'(TIMEOUT_CYCLES);
            running <= 1'b0;
            stopped <= 1'b0;
        end else begin
            monitor_last <= monitor;
            stopped <= 1'b0;
            if (monitor != monitor_last) begin
                quiet <= '0;
                running <= 1'b1;
            end else if (quiet != QUIET_WIDTH'(TIMEOUT_CYCLES)) begin
                quiet <= quiet + 1'b1;
                if (quiet == QUIET_WIDTH'(TIMEOUT_CYCLES - 1)) begin
                    running <= 1'b0;
                    stopped <= running;
                end
            end
        end
    end

endmodule
