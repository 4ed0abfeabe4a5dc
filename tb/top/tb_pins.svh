// SDRAM part and DAC bus models on the pins

  // Board delays from the pins to the part and back, assumed
  localparam realtime SDRAM_BOARD_DELAY = 1000;

  logic        part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n;
  logic [1:0]  part_ba;
  logic [12:0] part_a;
  logic [3:0]  part_dqm;
  logic [31:0] part_dq_in;
  logic        part_clk;

  assign #(SDRAM_BOARD_DELAY) part_clk = sdram_clk;
  assign #(SDRAM_BOARD_DELAY) part_cke = sdram_cke;
  assign #(SDRAM_BOARD_DELAY) part_cs_n = sdram_cs_n;
  assign #(SDRAM_BOARD_DELAY) part_ras_n = sdram_ras_n;
  assign #(SDRAM_BOARD_DELAY) part_cas_n = sdram_cas_n;
  assign #(SDRAM_BOARD_DELAY) part_we_n = sdram_we_n;
  assign #(SDRAM_BOARD_DELAY) part_ba = sdram_ba;
  assign #(SDRAM_BOARD_DELAY) part_a = sdram_a;
  assign #(SDRAM_BOARD_DELAY) part_dqm = sdram_dqm;
  assign #(SDRAM_BOARD_DELAY) part_dq_in = sdram_dq;

  sdram_model #(.FLIGHT_PS(2000)) sdram (
    .clk(part_clk),
    .cke(part_cke),
    .cs_n(part_cs_n),
    .ras_n(part_ras_n),
    .cas_n(part_cas_n),
    .we_n(part_we_n),
    .ba(part_ba),
    .a(part_a),
    .dqm(part_dqm),
    .dq_in(part_dq_in),
    .dq(sdram_dq)
  );

  // DAC buses, checked against the step limit in force
  // The limit in force keeps its reset value until the tap controller is built, because only its
  // updates carry a new limit to the restore domain.
  localparam int DAC_STEP_LIMIT = 256;

  // Hold the bus models in reset until the power-on reset of the restore domain has run once,
  // because two-state simulation starts every register at 0 before that reset arrives.
  logic dac_model_rst = 1'b1;

  initial begin
    wait (dut.osc_rst === 1'b1);
    wait (dut.osc_rst === 1'b0);
    dac_model_rst = 1'b0;
  end

  logic [1:0][7:0][15:0] dac_outputs;
  int                    dac_ldacs [2];
  int                    dac_frames [2];
  realtime               dac_last_ldac [2];
  int                    dac_errors [2];
  int                    dac_error_kinds0 [10];
  int                    dac_error_kinds1 [10];

  restore_dac_model #(.INDEX(0)) dac0 (
    .osc_clk(dut.osc_clk), .osc_rst(dac_model_rst || dut.osc_rst),
    .sync_n(dac0_sync_n), .sclk(dac0_sclk), .mosi(dac0_mosi), .ldac_n(dac0_ldac_n),
    .step_limit(DAC_STEP_LIMIT), .outputs(dac_outputs[0]), .ldac_count(dac_ldacs[0]),
    .frame_count(dac_frames[0]), .last_ldac_time(dac_last_ldac[0]), .errors(dac_errors[0]),
    .error_kinds(dac_error_kinds0)
  );

  restore_dac_model #(.INDEX(1)) dac1 (
    .osc_clk(dut.osc_clk), .osc_rst(dac_model_rst || dut.osc_rst),
    .sync_n(dac1_sync_n), .sclk(dac1_sclk), .mosi(dac1_mosi), .ldac_n(dac1_ldac_n),
    .step_limit(DAC_STEP_LIMIT), .outputs(dac_outputs[1]), .ldac_count(dac_ldacs[1]),
    .frame_count(dac_frames[1]), .last_ldac_time(dac_last_ldac[1]), .errors(dac_errors[1]),
    .error_kinds(dac_error_kinds1)
  );

  // Fail the test on any error of the part or bus models
  function automatic void check_pin_models();
    if (sdram.errors != 0) fail($sformatf("SDRAM model reported %0d errors", sdram.errors));
    if (dac_errors[0] != 0 || dac_errors[1] != 0)
      fail($sformatf("DAC bus models reported %0d and %0d errors", dac_errors[0], dac_errors[1]));
    note($sformatf("SDRAM model: %0d refreshes, worst gap %0d cycles; DAC frames %0d and %0d, LDAC %0d and %0d",
                   sdram.refreshes, sdram.refresh_gap_worst, dac_frames[0], dac_frames[1], dac_ldacs[0], dac_ldacs[1]));
  endfunction
