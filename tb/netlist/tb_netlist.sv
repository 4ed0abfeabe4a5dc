// Netlist smoke test
`timescale 1ps/1ps

module tb_netlist #(
  parameter int VARIANT = 1
);
  import tb_pkg::*;

  `include "tb_regs.svh"

  // Inputs, shared by both copies
  logic        rx0_clk, rx1_clk;
  logic [7:0]  rx0_lane, rx1_lane;
  logic        ref_clk, ref_clk_sdram, sysref, rst_n;
  logic        host_sclk, host_cs_n, host_mosi;

  // Outputs of the RTL
  logic        rtl_tx_clk, rtl_sync_req, rtl_host_miso, rtl_host_irq_n;
  logic [7:0]  rtl_tx_lane;
  logic        rtl_dac0_sclk, rtl_dac0_sync_n, rtl_dac0_mosi, rtl_dac0_ldac_n;
  logic        rtl_dac1_sclk, rtl_dac1_sync_n, rtl_dac1_mosi, rtl_dac1_ldac_n;
  logic        rtl_sdram_clk, rtl_sdram_cke, rtl_sdram_cs_n, rtl_sdram_ras_n, rtl_sdram_cas_n, rtl_sdram_we_n;
  logic [1:0]  rtl_sdram_ba;
  logic [12:0] rtl_sdram_a;
  logic [3:0]  rtl_sdram_dqm;
  wire  [31:0] rtl_sdram_dq;

  // Outputs of the netlist
  logic        net_tx_clk, net_sync_req, net_host_miso, net_host_irq_n;
  logic [7:0]  net_tx_lane;
  logic        net_dac0_sclk, net_dac0_sync_n, net_dac0_mosi, net_dac0_ldac_n;
  logic        net_dac1_sclk, net_dac1_sync_n, net_dac1_mosi, net_dac1_ldac_n;
  logic        net_sdram_clk, net_sdram_cke, net_sdram_cs_n, net_sdram_ras_n, net_sdram_cas_n, net_sdram_we_n;
  logic [1:0]  net_sdram_ba;
  logic [12:0] net_sdram_a;
  logic [3:0]  net_sdram_dqm;
  wire  [31:0] net_sdram_dq;

  txlc_top #(.VARIANT(VARIANT), .ADAPT(0)) rtl (
    .rx0_clk, .rx0_lane, .rx1_clk, .rx1_lane,
    .tx_clk(rtl_tx_clk), .tx_lane(rtl_tx_lane), .sync_req(rtl_sync_req),
    .ref_clk, .ref_clk_sdram, .sysref,
    .host_sclk, .host_cs_n, .host_mosi, .host_miso(rtl_host_miso), .host_irq_n(rtl_host_irq_n),
    .dac0_sclk(rtl_dac0_sclk), .dac0_sync_n(rtl_dac0_sync_n), .dac0_mosi(rtl_dac0_mosi), .dac0_ldac_n(rtl_dac0_ldac_n),
    .dac1_sclk(rtl_dac1_sclk), .dac1_sync_n(rtl_dac1_sync_n), .dac1_mosi(rtl_dac1_mosi), .dac1_ldac_n(rtl_dac1_ldac_n),
    .rst_n,
    .sdram_clk(rtl_sdram_clk), .sdram_cke(rtl_sdram_cke), .sdram_cs_n(rtl_sdram_cs_n),
    .sdram_ras_n(rtl_sdram_ras_n), .sdram_cas_n(rtl_sdram_cas_n), .sdram_we_n(rtl_sdram_we_n),
    .sdram_ba(rtl_sdram_ba), .sdram_a(rtl_sdram_a), .sdram_dqm(rtl_sdram_dqm), .sdram_dq(rtl_sdram_dq)
  );

  txlc_top_netlist net (
    .rx0_clk, .rx0_lane, .rx1_clk, .rx1_lane,
    .tx_clk(net_tx_clk), .tx_lane(net_tx_lane), .sync_req(net_sync_req),
    .ref_clk, .ref_clk_sdram, .sysref,
    .host_sclk, .host_cs_n, .host_mosi, .host_miso(net_host_miso), .host_irq_n(net_host_irq_n),
    .dac0_sclk(net_dac0_sclk), .dac0_sync_n(net_dac0_sync_n), .dac0_mosi(net_dac0_mosi), .dac0_ldac_n(net_dac0_ldac_n),
    .dac1_sclk(net_dac1_sclk), .dac1_sync_n(net_dac1_sync_n), .dac1_mosi(net_dac1_mosi), .dac1_ldac_n(net_dac1_ldac_n),
    .rst_n,
    .sdram_clk(net_sdram_clk), .sdram_cke(net_sdram_cke), .sdram_cs_n(net_sdram_cs_n),
    .sdram_ras_n(net_sdram_ras_n), .sdram_cas_n(net_sdram_cas_n), .sdram_we_n(net_sdram_we_n),
    .sdram_ba(net_sdram_ba), .sdram_a(net_sdram_a), .sdram_dqm(net_sdram_dqm), .sdram_dq(net_sdram_dq)
  );

  // The bus models follow the netlist
  tb_asic_link #(.LINK(0), .VARIANT(VARIANT)) link0 (.clk(rx0_clk), .lane(rx0_lane), .sync_req(net_sync_req));
  tb_asic_link #(.LINK(1), .VARIANT(VARIANT)) link1 (.clk(rx1_clk), .lane(rx1_lane), .sync_req(net_sync_req));
  tb_fe_receiver receiver (.tx_clk(net_tx_clk), .tx_lane(net_tx_lane));
  tb_host_spi host (.sclk(host_sclk), .cs_n(host_cs_n), .mosi(host_mosi), .miso(net_host_miso));

  // ------------------------------------------------------------------
  // Radio reference, its SDRAM copy and SYSREF, timed as in the top-level testbench

  real epoch0;

  initial begin
    int epoch0_ns = 24000;
    void'($value$plusargs("epoch0_ns=%d", epoch0_ns));
    epoch0 = 1000.0 * epoch0_ns;
    ref_clk = 1'b0;
    ref_clk_sdram = 1'b0;
    sysref = 1'b0;
  end

  initial begin
    longint k;
    real    t;
    #1;
    k = longint'($ceil((1000.0 - epoch0) / (T_REF / 2.0)));
    forever begin
      t = epoch0 - T_DP + real'(k) * T_REF / 2.0;
      if (t > $realtime) #(t - $realtime);
      ref_clk = (mod_floor(k, 2) == 0);
      k++;
    end
  end

  initial begin
    longint k;
    real    t;
    #1;
    k = longint'($ceil((1000.0 - epoch0) / (T_REF / 2.0)));
    forever begin
      t = epoch0 - T_DP + real'(k) * T_REF / 2.0 + T_REF / 4.0;
      if (t > $realtime) #(t - $realtime);
      ref_clk_sdram = (mod_floor(k, 2) == 0);
      k++;
    end
  end

  initial begin
    longint k;
    real    t;
    #1;
    k = longint'($ceil((2000.0 - epoch0) / T_SYSREF));
    forever begin
      t = epoch0 + real'(k) * T_SYSREF - T_DP + 2000.0;
      if (t > $realtime) #(t - $realtime);
      sysref = 1'b1;
      #(T_REF);
      sysref = 1'b0;
      k++;
    end
  end

  // ------------------------------------------------------------------
  // Pin comparison

  localparam int PINS = 45;

  logic [PINS-1:0] rtl_pins, net_pins;
  assign rtl_pins = {rtl_tx_clk, rtl_tx_lane, rtl_sync_req, rtl_host_miso, rtl_host_irq_n,
                     rtl_dac0_sclk, rtl_dac0_sync_n, rtl_dac0_mosi, rtl_dac0_ldac_n,
                     rtl_dac1_sclk, rtl_dac1_sync_n, rtl_dac1_mosi, rtl_dac1_ldac_n,
                     rtl_sdram_clk, rtl_sdram_cke, rtl_sdram_cs_n, rtl_sdram_ras_n, rtl_sdram_cas_n, rtl_sdram_we_n,
                     rtl_sdram_ba, rtl_sdram_a, rtl_sdram_dqm};
  assign net_pins = {net_tx_clk, net_tx_lane, net_sync_req, net_host_miso, net_host_irq_n,
                     net_dac0_sclk, net_dac0_sync_n, net_dac0_mosi, net_dac0_ldac_n,
                     net_dac1_sclk, net_dac1_sync_n, net_dac1_mosi, net_dac1_ldac_n,
                     net_sdram_clk, net_sdram_cke, net_sdram_cs_n, net_sdram_ras_n, net_sdram_cas_n, net_sdram_we_n,
                     net_sdram_ba, net_sdram_a, net_sdram_dqm};

  function automatic string pin_name(int bit_index);
    string names [PINS];
    int n = 0;
    names[n++] = "tx_clk";
    for (int i = 7; i >= 0; i--) names[n++] = $sformatf("tx_lane[%0d]", i);
    names[n++] = "sync_req";
    names[n++] = "host_miso";
    names[n++] = "host_irq_n";
    names[n++] = "dac0_sclk";
    names[n++] = "dac0_sync_n";
    names[n++] = "dac0_mosi";
    names[n++] = "dac0_ldac_n";
    names[n++] = "dac1_sclk";
    names[n++] = "dac1_sync_n";
    names[n++] = "dac1_mosi";
    names[n++] = "dac1_ldac_n";
    names[n++] = "sdram_clk";
    names[n++] = "sdram_cke";
    names[n++] = "sdram_cs_n";
    names[n++] = "sdram_ras_n";
    names[n++] = "sdram_cas_n";
    names[n++] = "sdram_we_n";
    for (int i = 1; i >= 0; i--) names[n++] = $sformatf("sdram_ba[%0d]", i);
    for (int i = 12; i >= 0; i--) names[n++] = $sformatf("sdram_a[%0d]", i);
    for (int i = 3; i >= 0; i--) names[n++] = $sformatf("sdram_dqm[%0d]", i);
    if (n != PINS) $fatal(1, "pin_name: %0d names for %0d pins", n, PINS);
    return names[PINS - 1 - bit_index];
  endfunction

  bit              compare_on;
  bit              differ;
  real             differ_from;
  logic [PINS-1:0] differ_bits, differ_rtl, differ_net;
  int              mismatches;
  int              errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("[%0t] ERROR: %s", $time, message);
  endfunction

  function automatic void report_difference(real end_time);
    mismatches++;
    for (int b = 0; b < PINS; b++)
      if (differ_bits[b] && mismatches <= 20)
        fail($sformatf("%s differs from %0.0f ps to %0.0f ps, RTL %b netlist %b", pin_name(b), differ_from, end_time,
                       differ_rtl[b], differ_net[b]));
  endfunction

  // A difference counts once time has moved on, so the order of updates within one time step does not matter
  always @(rtl_pins or net_pins or compare_on) begin
    if (compare_on && rtl_pins !== net_pins) begin
      if (!differ) begin
        differ = 1'b1;
        differ_from = $realtime;
      end
      differ_bits = rtl_pins ^ net_pins;
      differ_rtl = rtl_pins;
      differ_net = net_pins;
    end else if (differ) begin
      differ = 1'b0;
      if ($realtime > differ_from) report_difference($realtime);
    end
  end

  // ------------------------------------------------------------------
  // Sequence

  task automatic wait_us(real us);
    #(us * 1.0e6);
  endtask

  function automatic longint word_now();
    return longint'($floor(($realtime - epoch0) / T_WORD));
  endfunction

  int run_mf;
  int bringup_mf;
  int words_checked;
  int words_nonzero;

  initial begin
    logic [15:0] data;
    real         t_release;
    longint      w_start;
    out_word_t   item;

    run_mf = 2;
    bringup_mf = 60;
    void'($value$plusargs("run_mf=%d", run_mf));
    void'($value$plusargs("bringup_mf=%d", bringup_mf));
    rst_n = 1'b0;
    compare_on = 1'b0;
    differ = 1'b0;
    mismatches = 0;
    errors = 0;
    link0.hold_unsure = 1'b1;
    link1.hold_unsure = 1'b1;

    // Release the board reset and compare every output pin from then on
    wait_us(2.0);
    rst_n = 1'b1;
    t_release = $realtime;
    compare_on = 1'b1;
    $display("[%0t] netlist: board reset released, comparing %0d output pins with the RTL", $time, PINS);

    // Wait for both links and the front-end receiver
    w_start = word_now();
    while (!(link0.mode == MODE_DATA && link1.mode == MODE_DATA && !net_sync_req && receiver.locked)) begin
      if (word_now() - w_start > longint'(bringup_mf) * MF_WORDS) begin
        fail($sformatf("links not up after %0d multiframes", bringup_mf));
        break;
      end
      #(64 * T_WORD);
    end
    $display("[%0t] netlist: links up %0.1f us after reset", $time, ($realtime - t_release) / 1.0e6);

    // Read the identity through the netlist's host port
    host.read(REG_ID, data);
    $display("[%0t] netlist: ID %04h", $time, data);

    // Make branch 0 cancel and adapt, then commit
    host.write(REG_B0_BR_MODE, 16'h0003);
    host.write(REG_B0_MU_SHIFT, 16'd14);
    host.write(REG_B0_ALIGN_DINT, 16'd1);
    host.write(REG_B0_GAIN_II, 16'd16384);
    host.write(REG_B0_GAIN_QQ, 16'd16200);
    host.write(REG_B0_GAIN_QI, 16'd120);
    host.write(REG_B0_COEF_LOAD_I_LO_T0, 16'hD620);
    host.write(REG_B0_COEF_LOAD_I_HI_T0, 16'h0013);
    host.write(REG_CFG_COMMIT, 16'h0001);
    do host.read(REG_CFG_COMMIT, data); while (data[0]);
    host.read(REG_STATUS, data);
    $display("[%0t] netlist: configuration committed, STATUS %04h", $time, data);

    // Count the words that reach the front end
    receiver.words.delete();
    receiver.crc_errors = 0;
    receiver.marker_errors = 0;
    words_checked = 0;
    words_nonzero = 0;
    repeat (run_mf) begin
      #(T_MF);
      while (receiver.words.size() > 0) begin
        item = receiver.words.pop_front();
        words_checked++;
        if (item.t0[31:4] != 28'd0 && item.t1[31:4] != 28'd0) words_nonzero++;
      end
      $display("[%0t] netlist: %0d words at the front end, %0d of them with both samples non-zero, %0d pin differences",
               $time, words_checked, words_nonzero, mismatches);
    end

    // Judge
    if (differ && $realtime > differ_from) report_difference($realtime);
    if (!receiver.locked) fail("front-end receiver not locked at the end");
    if (receiver.crc_errors != 0 || receiver.marker_errors != 0)
      fail($sformatf("front-end receiver saw %0d CRC and %0d marker errors", receiver.crc_errors, receiver.marker_errors));
    if (words_nonzero < run_mf * MF_WORDS * 3 / 4)
      fail($sformatf("only %0d non-zero words of %0d at the front end", words_nonzero, words_checked));
    $display("[%0t] netlist: %0d pin differences, %0d words, %0d non-zero", $time, mismatches, words_checked, words_nonzero);
    if (errors == 0) $display("TEST netlist_smoke %s PASS", VARIANT == 0 ? "A" : "B");
    else $display("TEST netlist_smoke %s FAIL (%0d errors)", VARIANT == 0 ? "A" : "B", errors);
    $finish;
  end

  // Report the simulated time as the run goes
  initial begin
    forever begin
      wait_us(10.0);
      $display("[%0t] netlist: %0.0f us simulated", $time, $realtime / 1.0e6);
    end
  end

  // Stop a run that hangs
  initial begin
    int timeout_us = 400;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    wait_us(real'(timeout_us));
    $display("TEST netlist_smoke %s FAIL (time-out at %0d us)", VARIANT == 0 ? "A" : "B", timeout_us);
    $finish;
  end

endmodule
