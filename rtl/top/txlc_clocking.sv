// Clocks and resets

module txlc_clocking (
    input  logic       rx0_clk,
    input  logic       rx1_clk,
    input  logic       ref_clk,
    input  logic       ref_clk_sdram,
    input  logic       rst_n,

    output logic       rx0_eclk,
    output logic       rx0_sclk,
    output logic       rx1_eclk,
    output logic       rx1_sclk,
    output logic       tx_eclk,
    output logic       dp_clk,
    output logic       ctrl_clk,
    output logic       sdram_clk,
    output logic       sdram_clk_shift,
    output logic       osc_clk,

    output logic       rx0_rst,
    output logic       rx1_rst,
    output logic       dp_rst,
    output logic       ctrl_rst,
    output logic       sdram_rst,
    output logic       osc_rst,

    output logic       lock_llc,
    output logic       lock_lrc,
    output logic       lock_urc,
    output logic       lock_ulc,
    output logic       divider_aligned,
    output logic       divider_fault,
    output logic [3:0] divider_slips
);

    logic rx0_pll_op;
    logic rx1_pll_op;
    logic tx_pll_op;
    logic phase_ref;
    logic rx0_eclk_stop;
    logic rx1_eclk_stop;
    logic tx_eclk_stop;
    logic rx0_divider_rst;
    logic rx1_divider_rst;
    logic tx_divider_rst;
    logic rx0_ready;
    logic rx1_ready;
    logic tx_ready;
    logic check_rst;
    logic check_rst_sync;
    logic check_done;
    logic align_word;

    // Receive link 0, PLL LLC
    (* FREQUENCY_PIN_CLKI = "122.88" *)
    (* FREQUENCY_PIN_CLKOP = "245.76" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(2),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(0),
        .CLKOP_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP")
    ) pll_llc (
        .CLKI(rx0_clk), .CLKFB(rx0_pll_op),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(rx0_pll_op), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(lock_llc), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    ECLKSYNCB rx0_eclk_sync (.ECLKI(rx0_pll_op), .STOP(rx0_eclk_stop), .ECLKO(rx0_eclk));
    CLKDIVF #(.DIV("2.0")) rx0_divider (.CLKI(rx0_eclk), .RST(rx0_divider_rst), .ALIGNWD(1'b0), .CDIVX(rx0_sclk));

    // Receive link 1, PLL LRC
    (* FREQUENCY_PIN_CLKI = "122.88" *)
    (* FREQUENCY_PIN_CLKOP = "245.76" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(2),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(0),
        .CLKOP_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP")
    ) pll_lrc (
        .CLKI(rx1_clk), .CLKFB(rx1_pll_op),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(rx1_pll_op), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(lock_lrc), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    ECLKSYNCB rx1_eclk_sync (.ECLKI(rx1_pll_op), .STOP(rx1_eclk_stop), .ECLKO(rx1_eclk));
    CLKDIVF #(.DIV("2.0")) rx1_divider (.CLKI(rx1_eclk), .RST(rx1_divider_rst), .ALIGNWD(1'b0), .CDIVX(rx1_sclk));

    // Transmit, datapath and control, PLL URC
    // CLKOS2 is 122.88 MHz shifted by one VCO period (90 degrees) and is only sampled as data
    (* FREQUENCY_PIN_CLKI = "30.72" *)
    (* FREQUENCY_PIN_CLKOP = "245.76" *)
    (* FREQUENCY_PIN_CLKOS = "30.72" *)
    (* FREQUENCY_PIN_CLKOS2 = "122.88" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(8),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(0),
        .CLKOP_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOS_DIV(16),
        .CLKOS_CPHASE(0),
        .CLKOS_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS2_DIV(4),
        .CLKOS2_CPHASE(1),
        .CLKOS2_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP")
    ) pll_urc (
        .CLKI(ref_clk), .CLKFB(tx_pll_op),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_pll_op), .CLKOS(ctrl_clk), .CLKOS2(phase_ref), .CLKOS3(),
        .LOCK(lock_urc), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    ECLKSYNCB tx_eclk_sync (.ECLKI(tx_pll_op), .STOP(tx_eclk_stop), .ECLKO(tx_eclk));
    CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(tx_eclk), .RST(tx_divider_rst), .ALIGNWD(align_word), .CDIVX(dp_clk));

    // SDRAM, PLL ULC
    // CLKOS lags CLKOP by three VCO periods (270 degrees) and clocks the SDRAM pin clock only
    (* FREQUENCY_PIN_CLKI = "30.72" *)
    (* FREQUENCY_PIN_CLKOP = "153.6" *)
    (* FREQUENCY_PIN_CLKOS = "153.6" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(5),
        .CLKFB_DIV(25),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP")
    ) pll_ulc (
        .CLKI(ref_clk_sdram), .CLKFB(sdram_clk),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(sdram_clk), .CLKOS(sdram_clk_shift), .CLKOS2(), .CLKOS3(),
        .LOCK(lock_ulc), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Restore domain oscillator, 310 MHz / 11
    OSCG #(.DIV(11)) oscillator (.OSC(osc_clk));

    // Hold the restore domain in reset for 16 cycles after configuration only
    // The counter takes its value from configuration, so it needs no reset input.
    /* verilator lint_off PROCASSINIT */
    logic [3:0] power_on_count = '0;
    logic power_on_done = 1'b0;

    always_ff @(posedge osc_clk) begin
        if (!power_on_done) power_on_count <= power_on_count + 4'd1;
        if (power_on_count == '1) power_on_done <= 1'b1;
    end
    /* verilator lint_on PROCASSINIT */

    clk_reset_sync osc_reset (.clk(osc_clk), .rst_async(!power_on_done), .rst(osc_rst));

    // Start each edge clock in a fixed order after lock
    clk_edge_sequencer #(.CHECK_PHASE(1'b0)) rx0_sequencer (
        .osc_clk, .osc_rst, .restart(!rst_n || !lock_llc), .check_done(1'b0),
        .eclk_stop(rx0_eclk_stop), .divider_rst(rx0_divider_rst), .check_rst(),
        .ready(rx0_ready)
    );

    clk_edge_sequencer #(.CHECK_PHASE(1'b0)) rx1_sequencer (
        .osc_clk, .osc_rst, .restart(!rst_n || !lock_lrc), .check_done(1'b0),
        .eclk_stop(rx1_eclk_stop), .divider_rst(rx1_divider_rst), .check_rst(),
        .ready(rx1_ready)
    );

    clk_edge_sequencer #(.CHECK_PHASE(1'b1)) tx_sequencer (
        .osc_clk, .osc_rst, .restart(!rst_n || !lock_urc), .check_done,
        .eclk_stop(tx_eclk_stop), .divider_rst(tx_divider_rst), .check_rst,
        .ready(tx_ready)
    );

    // Correct the dp_clk divider phase against the PLL
    clk_reset_sync check_reset (.clk(dp_clk), .rst_async(check_rst), .rst(check_rst_sync));

    clk_phase_check phase_check (
        .dp_clk,
        .rst(check_rst_sync),
        .phase_ref,
        .align_word,
        .done(check_done),
        .fault(divider_fault),
        .slips(divider_slips)
    );

    assign divider_aligned = check_done && !divider_fault;

    // Domain resets follow the pin, their PLL lock and the start-up order
    clk_reset_sync rx0_reset   (.clk(rx0_sclk),  .rst_async(!rst_n || !lock_llc || !rx0_ready), .rst(rx0_rst));
    clk_reset_sync rx1_reset   (.clk(rx1_sclk),  .rst_async(!rst_n || !lock_lrc || !rx1_ready), .rst(rx1_rst));
    clk_reset_sync dp_reset    (.clk(dp_clk),    .rst_async(!rst_n || !lock_urc || !tx_ready),  .rst(dp_rst));
    clk_reset_sync ctrl_reset  (.clk(ctrl_clk),  .rst_async(!rst_n || !lock_urc),               .rst(ctrl_rst));
    clk_reset_sync sdram_reset (.clk(sdram_clk), .rst_async(!rst_n || !lock_ulc),               .rst(sdram_rst));

endmodule
