// SDRAM pin placement check
module smoke_pins (
    input  logic        ref_clk_sdram,
    input  logic        rst_n,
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
    logic clk, clk_shift, lock, rst;

    // PLL ULC as in the clocking module, every other clock of the unit tied to sdram_clk
    EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(25), .CLKOP_DIV(4), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
              .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")) pll (
        .CLKI(ref_clk_sdram), .CLKFB(clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(clk), .CLKOS(clk_shift), .CLKOS2(), .CLKOS3(), .LOCK(lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB());

    reset_sync reset (.clk(clk), .rst_in(!rst_n || !lock), .rst_out(rst));

    capture_path #(.VARIANT(1)) capture (
        .dp_clk(clk), .dp_rst(rst), .rx_valid('0), .rx_stale('0), .rx_i('0), .rx_q('0), .tx_valid('0), .tx_stale('0),
        .tx_i('0), .tx_q('0), .sdram_clk(clk), .sdram_clk_shift(clk_shift), .sdram_rst(rst), .sdram_clk_pin(sdram_clk),
        .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
        .ctrl_clk(clk), .ctrl_rst(rst), .reg_waddr(4'h0), .reg_wdata(16'h0000), .reg_write(1'b0), .reg_write_error(),
        .reg_raddr(4'h8), .reg_rdata(), .reg_rdata_valid(), .reg_rdata_next(), .reg_rdata_next_valid(),
        .reg_read(1'b0), .reg_read_empty(1'b0), .cap_busy(), .cap_done(), .cap_aborted(), .cap_done_event(),
        .cap_abort_event());
endmodule
