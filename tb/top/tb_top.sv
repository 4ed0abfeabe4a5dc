// Top-level testbench
`timescale 1ps/1ps

module tb_top #(
  parameter int VARIANT = 0
);
  import tb_pkg::*;
  import tb_closed_pkg::*;

  `include "tb_regs.svh"

  // Pins
  logic        rx0_clk, rx1_clk;
  logic [7:0]  rx0_lane, rx1_lane;
  logic        tx_clk;
  logic [7:0]  tx_lane;
  logic        sync_req;
  logic        ref_clk, ref_clk_sdram, sysref, rst_n;
  logic        host_sclk, host_cs_n, host_mosi, host_miso, host_irq_n;
  logic        dac0_sclk, dac0_sync_n, dac0_mosi, dac0_ldac_n;
  logic        dac1_sclk, dac1_sync_n, dac1_mosi, dac1_ldac_n;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  txlc_top #(.VARIANT(VARIANT)) dut (
    .rx0_clk, .rx0_lane, .rx1_clk, .rx1_lane,
    .tx_clk, .tx_lane, .sync_req,
    .ref_clk, .ref_clk_sdram, .sysref,
    .host_sclk, .host_cs_n, .host_mosi, .host_miso, .host_irq_n,
    .dac0_sclk, .dac0_sync_n, .dac0_mosi, .dac0_ldac_n,
    .dac1_sclk, .dac1_sync_n, .dac1_mosi, .dac1_ldac_n,
    .rst_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // Bus models
  tb_asic_link #(.LINK(0), .VARIANT(VARIANT)) link0 (.clk(rx0_clk), .lane(rx0_lane), .sync_req);
  tb_asic_link #(.LINK(1), .VARIANT(VARIANT)) link1 (.clk(rx1_clk), .lane(rx1_lane), .sync_req);
  tb_fe_receiver receiver (.tx_clk, .tx_lane);
  tb_host_spi host (.sclk(host_sclk), .cs_n(host_cs_n), .mosi(host_mosi), .miso(host_miso));

  `include "tb_probes.svh"
  `include "tb_pins.svh"

  // Bit-exact model
  import "DPI-C" function int txlc_dp_new(input int variant);
  import "DPI-C" function int txlc_dp_free(input int handle);
  import "DPI-C" function int txlc_dp_configure_branch(input int handle, input int branch,
      input int dint, input int frac, input int gain_ii, input int gain_qq, input int gain_qi,
      input int mu_shift, input int active, input int adapt);
  import "DPI-C" function int txlc_dp_load_coefficient(input int handle, input int branch,
      input int tap, input int wi, input int wq);
  import "DPI-C" function int txlc_dp_set_slot(input int handle, input int m);
  import "DPI-C" function int txlc_dp_slot(input int handle,
      input int w_r0a, input int stale_r0a, input int w_r0b, input int stale_r0b,
      input int w_r1a, input int stale_r1a, input int w_r1b, input int stale_r1b,
      output int out_t0, output int out_t1);
  import "DPI-C" function int txlc_crc3(input int word);

  // ------------------------------------------------------------------
  // Settings and results

  string           test_name;
  longint unsigned seed;
  real             epoch0;
  int              run_mf;
  int              errors;
  int              error_prints;
  bit              finished;

  function automatic void fail(string message);
    errors++;
    if (error_prints < 40) $display("[%0t] ERROR: %s", $time, message);
    else if (error_prints == 40) $display("[%0t] ERROR: further errors are counted only", $time);
    error_prints++;
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // Nominal word index at the pins at this moment
  function automatic longint word_now();
    return longint'($floor(($realtime - epoch0) / T_WORD));
  endfunction

  function automatic longint mf_now();
    return div_floor(word_now(), MF_WORDS);
  endfunction

  // Land just past the word start, so word_now() has moved on despite rounding to 1 ps
  task automatic wait_word(longint w);
    real t = epoch0 + real'(w) * T_WORD;
    if (t >= $realtime) #($ceil(t - $realtime) + 1.0);
  endtask

  task automatic wait_mf(int count);
    wait_word((mf_now() + count) * MF_WORDS);
  endtask

  task automatic wait_us(real us);
    #(us * 1.0e6);
  endtask

  // ------------------------------------------------------------------
  // Radio reference, its SDRAM copy, SYSREF and board reset

  bit  ref_enable;
  bit  ref_sdram_enable;
  bit  sysref_enable;
  real sysref_launch;
  int  sysref_mf;
  real glitch_at [$];

  initial begin
    int epoch0_ns = 24000;
    int launch_ps = 2000;
    void'($value$plusargs("epoch0_ns=%d", epoch0_ns));
    void'($value$plusargs("sysref_launch_ps=%d", launch_ps));
    sysref_mf = SYSREF_MF;
    void'($value$plusargs("sysref_mf=%d", sysref_mf));
    epoch0 = 1000.0 * epoch0_ns;
    sysref_launch = launch_ps;
    ref_enable = 1'b1;
    ref_sdram_enable = 1'b1;
    sysref_enable = 1'b1;
    ref_clk = 1'b0;
    ref_clk_sdram = 1'b0;
    sysref = 1'b0;
  end

  // A reference edge launches SYSREF one dp_clk period before the epoch, and a gated pin stays low
  initial begin
    longint k;
    #1;
    k = longint'($ceil((1000.0 - epoch0) / (T_REF / 2.0)));
    forever begin
      real t;
      t = epoch0 - T_DP + real'(k) * T_REF / 2.0;
      if (t > $realtime) #(t - $realtime);
      ref_clk = ref_enable && (mod_floor(k, 2) == 0);
      k++;
    end
  end

  // The SDRAM copy trails by a quarter period
  initial begin
    longint k;
    #1;
    k = longint'($ceil((1000.0 - epoch0) / (T_REF / 2.0)));
    forever begin
      real t;
      t = epoch0 - T_DP + real'(k) * T_REF / 2.0 + T_REF / 4.0;
      if (t > $realtime) #(t - $realtime);
      ref_clk_sdram = ref_sdram_enable && (mod_floor(k, 2) == 0);
      k++;
    end
  end

  // One reference period high, so the first dp_clk edge that sees it is the epoch
  initial begin
    longint k;
    real    t;
    #1;
    k = longint'($ceil((2000.0 - epoch0) / (sysref_mf * T_MF)));
    forever begin
      t = epoch0 + real'(k) * sysref_mf * T_MF - T_DP + sysref_launch;
      if (t > $realtime) #(t - $realtime);
      if (sysref_enable) sysref = 1'b1;
      #(T_REF);
      sysref = 1'b0;
      k++;
    end
  end

  initial begin
    real t;
    forever begin
      wait (glitch_at.size() > 0);
      t = glitch_at.pop_front();
      if (t > $realtime) #(t - $realtime);
      note($sformatf("SYSREF glitch at word %0d", word_now()));
      sysref = 1'b1;
      #(T_REF);
      sysref = 1'b0;
    end
  end

  // Extra SYSREF pulse seen first at the start of word w; w must be a multiple of 2 words
  task automatic sysref_glitch(longint w);
    glitch_at.push_back(epoch0 + real'(w) * T_WORD - T_DP + sysref_launch);
  endtask

  // ------------------------------------------------------------------
  // Checker

  typedef struct {
    longint from_word;
    int     branch;
    int     dint, frac, gain_ii, gain_qq, gain_qi, mu_shift, active, adapt, auto_mode;
    int     coef_i [8];
    int     coef_q [8];
  } cfg_t;

  cfg_t   cfg_queue [$];
  bit     cfg_pending;
  int     model;
  bit     model_fresh;
  bit     check_enable;
  real    check_from;
  real    outage_from [$];
  real    outage_to [$];
  bit     outage_open;
  longint last_w;
  real    latency_ref;
  bit     latency_known;
  real    latency_worst;
  int     corrupt_at;
  bit     corrupted;
  int     expected_latency_centi;
  bit     compare_outputs = 1'b1;

  // Counts per output group
  int exact_checks [2];
  int changed_checks [2];
  int zero_checks [2];
  int loose_checks [2];
  int loose_zero [2];
  int mismatches;
  int words_seen;
  int words_missing;

  function automatic bit in_outage(real t);
    foreach (outage_from[i])
      if (t >= outage_from[i] && (t <= outage_to[i] || (outage_open && i == outage_from.size() - 1)))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic outage_begin(string why);
    outage_from.push_back($realtime);
    outage_to.push_back(0.0);
    outage_open = 1'b1;
    note($sformatf("output outage begins (%s)", why));
  endtask

  // Output checks restart with a fresh model, since the datapath was reset
  task automatic outage_end();
    outage_to[outage_to.size() - 1] = $realtime;
    outage_open = 1'b0;
    model_fresh = 1'b1;
    note("output outage ends, model restarted");
  endtask

  function automatic bit is_zero(logic [31:0] word);
    return word[31:4] == '0;
  endfunction

  function automatic logic [27:0] sample_of(logic [31:0] word);
    return word[31:4];
  endfunction

  function automatic void apply_configs(longint w);
    while (cfg_queue.size() > 0 && cfg_queue[0].from_word <= w) begin
      cfg_t c = cfg_queue.pop_front();
      if (c.from_word < w) fail($sformatf("configuration for word %0d reached the checker at word %0d", c.from_word, w));
      for (int k = 0; k < 8; k++)
        void'(model_load(c.branch, k, c.coef_i[k], c.coef_q[k]));
      if (model_configure(c) != 0)
        fail("model refused a configuration");
    end
  endfunction

  function automatic expect_t classify(int link, longint w);
    if (link == 0) begin
      if (!link0.sent_clean(1, w)) return EXPECT_ZERO;
      if (link0.unsure(w)) return EXPECT_D_OR_0;
    end else begin
      if (!link1.sent_clean(1, w)) return EXPECT_ZERO;
      if (link1.unsure(w)) return EXPECT_D_OR_0;
    end
    return EXPECT_EXACT;
  endfunction

  function automatic bit clean_a(int link, longint w);
    return (link == 0) ? link0.sent_clean(0, w) : link1.sent_clean(0, w);
  endfunction

  // The output word that carries received word c lags it by a fixed number of words
  longint word_offset;
  longint offset_candidate;
  int     offset_run;
  int     offset_tries;

  function automatic longint offset_of(out_word_t item);
    longint found = -1;
    int     count = 0;
    logic [31:0] d0, d1;
    for (int d = 0; d < 256; d++) begin
      d0 = stream_sent(0, 1, item.w - d);
      d1 = stream_sent(1, 1, item.w - d);
      if (sample_of(item.t0) == sample_of(d0) && sample_of(item.t1) == sample_of(d1)) begin
        found = d;
        count++;
      end
    end
    return (count == 1) ? found : -1;
  endfunction

  // Find the offset once, on bypassed traffic after the first bring-up
  function automatic void learn_offset(out_word_t item);
    longint d = offset_of(item);
    offset_tries++;
    if (d >= 0 && d == offset_candidate) offset_run++;
    else begin
      offset_candidate = d;
      offset_run = (d >= 0) ? 1 : 0;
    end
    if (offset_run == 16) begin
      word_offset = d;
      note($sformatf("output word u carries received word u - %0d", d));
    end else if (offset_tries == 4 * MF_WORDS) begin
      fail("no fixed offset between received and output samples in 4 multiframes");
    end
  endfunction

  task automatic check_word(out_word_t item);
    longint      c = item.w - word_offset;
    expect_t     cls [2];
    logic [31:0] got [2];
    int          expected [2];
    int          stale_a [2];
    int          stale_b [2];
    real         latency;

    // Restart the model after reset or outage
    if (model_fresh) begin
      model_new(c);
      model_fresh = 1'b0;
      last_w = c - 1;
    end
    if (c != last_w + 1) begin
      words_missing += int'(c - last_w - 1);
      fail($sformatf("output words for %0d to %0d missing", last_w + 1, c - 1));
      for (longint k = last_w + 1; k < c; k++) feed_model(k);
    end
    last_w = c;
    words_seen++;

    // Check the latency of every word, from the launch of the received word at the pins
    latency = item.t_start - (epoch0 + real'(c) * T_WORD + link0.asic_offset);
    if (!latency_known) begin
      real expected_cycles = expected_latency_centi / 100.0 - link0.asic_offset / T_DP;
      latency_ref = latency;
      latency_known = 1'b1;
      note($sformatf("pin-to-pin latency %0.1f ps, %0.3f dp_clk cycles", latency, latency / T_DP));
      if (expected_latency_centi >= 0 && (latency / T_DP < expected_cycles - 0.1 || latency / T_DP > expected_cycles + 0.1))
        fail($sformatf("latency %0.3f cycles, the specification gives %0.2f", latency / T_DP, expected_cycles));
    end else if (latency - latency_ref > T_DP / 8.0 || latency_ref - latency > T_DP / 8.0) begin
      fail($sformatf("latency of word %0d is %0.1f ps, first seen %0.1f ps", c, latency, latency_ref));
    end
    if (latency - latency_ref > latency_worst) latency_worst = latency - latency_ref;
    if (latency_ref - latency > latency_worst) latency_worst = latency_ref - latency;

    got[0] = item.t0;
    got[1] = item.t1;
    for (int j = 0; j < 2; j++) cls[j] = classify(j, c);

    // Tell the model what the design could have seen
    for (int j = 0; j < 2; j++) begin
      stale_b[j] = (cls[j] == EXPECT_ZERO);
      stale_a[j] = !clean_a(j, c);
      if (cls[j] == EXPECT_D_OR_0 && is_zero(got[j])) begin
        stale_a[j] = 1;
        stale_b[j] = 1;
      end
    end
    apply_configs(c);
    void'(model_slot(
        int'(stream_model(0, 0, c)), stale_a[0],
        int'(stream_model(0, 1, c)), stale_b[0],
        int'(stream_model(1, 0, c)), stale_a[1],
        int'(stream_model(1, 1, c)), stale_b[1],
        expected[0], expected[1]));

    // Plant one wrong expected sample when asked to
    if (corrupt_at >= 0 && !corrupted && cls[0] == EXPECT_EXACT && exact_checks[0] == corrupt_at) begin
      expected[0] = int'(link_word(word_i(expected[0]) ^ 1, word_q(expected[0]), 1'b0));
      corrupted = 1'b1;
      note($sformatf("expected T0 sample of word %0d corrupted on purpose", c));
    end

    for (int j = 0; j < 2; j++) begin
      case (cls[j])
        EXPECT_EXACT, EXPECT_ZERO: begin
          if (cls[j] == EXPECT_ZERO) zero_checks[j]++;
          else begin
            exact_checks[j]++;
            if (sample_of(expected[j]) != sample_of(stream_sent(j, 1, c))) changed_checks[j]++;
          end
          if (cls[j] == EXPECT_EXACT) closed_output(j, c, got[j]);
          if (compare_outputs && sample_of(got[j]) != sample_of(expected[j])) begin
            mismatches++;
            fail($sformatf("word %0d T%0d: got I %0d Q %0d, expected I %0d Q %0d%s",
                           c, j, word_i(got[j]), word_q(got[j]), word_i(expected[j]), word_q(expected[j]),
                           cls[j] == EXPECT_ZERO ? ", the word was never delivered" : ""));
          end
        end
        default: begin
          loose_checks[j]++;
          if (is_zero(got[j])) loose_zero[j]++;
          else if (compare_outputs && sample_of(got[j]) != sample_of(expected[j])) begin
            mismatches++;
            fail($sformatf("word %0d T%0d: got I %0d Q %0d, expected I %0d Q %0d or zero",
                           c, j, word_i(got[j]), word_q(got[j]), word_i(expected[j]), word_q(expected[j])));
          end
        end
      endcase
    end
    closed_trigger_watch(c, got, expected);
  endtask

  // Keep the model in step over words that never arrived
  task automatic feed_model(longint c);
    int unused0, unused1;
    apply_configs(c);
    void'(model_slot(
        int'(stream_model(0, 0, c)), 1, int'(stream_model(0, 1, c)), 1,
        int'(stream_model(1, 0, c)), 1, int'(stream_model(1, 1, c)), 1,
        unused0, unused1));
  endtask

  initial begin
    model = -1;
    model_fresh = 1'b1;
    check_enable = 1'b0;
    cfg_pending = 1'b0;
    outage_open = 1'b0;
    latency_known = 1'b0;
    latency_worst = 0.0;
    corrupt_at = -1;
    corrupted = 1'b0;
    expected_latency_centi = -1;
    word_offset = -1;
    offset_candidate = -1;
    offset_run = 0;
    offset_tries = 0;
    void'($value$plusargs("corrupt_expected=%d", corrupt_at));
    void'($value$plusargs("latency_centi=%d", expected_latency_centi));
    forever begin
      out_word_t item;
      wait (receiver.words.size() > 0);
      item = receiver.words.pop_front();
      if (!check_enable || item.t_start < check_from || in_outage(item.t_start)) continue;
      if (word_offset < 0) begin
        learn_offset(item);
        continue;
      end

      // Hold at a multiframe boundary while a configuration is in flight
      if (mod_floor(item.w - word_offset, MF_WORDS) == 0) wait (!cfg_pending);

      // Let the link models settle what they sent around this word
      wait (link0.slot_now >= item.w - word_offset + 64 && link1.slot_now >= item.w - word_offset + 64);
      if (in_outage(item.t_start)) continue;
      check_word(item);
    end
  end

  // ------------------------------------------------------------------
  // Register access helpers

  logic [15:0] last_read;

  task automatic reg_write(logic [15:0] address, logic [15:0] data);
    host.write(address, data);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [15:0] data);
    host.read(address, data);
    last_read = data;
  endtask

  task automatic reg_expect(logic [15:0] address, logic [15:0] expected, logic [15:0] mask, string what);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %04h reads %04h, expected %04h under mask %04h", what, address, data, expected, mask));
  endtask

  // Clear ERROR and check that it stays clear
  task automatic check_no_error(string what);
    logic [15:0] data;
    reg_read(REG_ERROR, data);
    if (data != 0) begin
      logic [15:0] address;
      reg_read(REG_ERROR_ADDR, address);
      fail($sformatf("%s: ERROR %04h at address %04h", what, data, address));
      reg_write(REG_ERROR, 16'h000F);
    end
  endtask

  // ------------------------------------------------------------------
  // Configuration through the register map

  int     mf_offset;
  bit     mf_offset_known;
  longint cfg_first_slot = -1;

  function automatic cfg_t default_cfg(int branch);
    cfg_t c;
    c.from_word = 0;
    c.branch = branch;
    c.dint = 0;
    c.frac = 0;
    c.gain_ii = 16384;
    c.gain_qq = 16384;
    c.gain_qi = 0;
    c.mu_shift = 16;
    c.active = 0;
    c.adapt = 0;
    c.auto_mode = 0;
    for (int k = 0; k < 8; k++) begin
      c.coef_i[k] = 0;
      c.coef_q[k] = 0;
    end
    return c;
  endfunction

  // Near the leakage of the stream generator, with the aligner at two samples
  function automatic cfg_t traffic_cfg(int branch, int variation);
    cfg_t c = default_cfg(branch);
    c.dint = 1;
    c.frac = 0;
    c.gain_ii = 16384;
    c.gain_qq = 16200 + variation;
    c.gain_qi = 120;
    c.mu_shift = 14 + variation;
    c.active = 1;
    c.adapt = 1;
    c.coef_i[0] = 1300000;
    c.coef_q[0] = 450000;
    c.coef_i[1] = -380000;
    c.coef_q[1] = 190000;
    return c;
  endfunction

  task automatic write_branch(cfg_t c, bit full);
    logic [15:0] shift = (c.branch == 0) ? 16'h0000 : REG_B1_BR_MODE - REG_B0_BR_MODE;
    reg_write(REG_B0_BR_MODE + shift, {13'b0, c.auto_mode[0], c.adapt[0], c.active[0]});
    reg_write(REG_B0_MU_SHIFT + shift, c.mu_shift[15:0]);
    reg_write(REG_B0_ALIGN_DINT + shift, c.dint[15:0]);
    reg_write(REG_B0_ALIGN_FRAC + shift, c.frac[15:0]);
    reg_write(REG_B0_GAIN_II + shift, c.gain_ii[15:0]);
    reg_write(REG_B0_GAIN_QQ + shift, c.gain_qq[15:0]);
    reg_write(REG_B0_GAIN_QI + shift, c.gain_qi[15:0]);
    for (int k = 0; k < 8; k++) begin
      logic [15:0] tap = shift + (REG_B0_COEF_LOAD_I_LO_T1 - REG_B0_COEF_LOAD_I_LO_T0) * k;
      if (!full && c.coef_i[k] == 0 && c.coef_q[k] == 0) continue;
      reg_write(REG_B0_COEF_LOAD_I_LO_T0 + tap, c.coef_i[k][15:0]);
      reg_write(REG_B0_COEF_LOAD_I_HI_T0 + tap, {{8{c.coef_i[k][23]}}, c.coef_i[k][23:16]});
      reg_write(REG_B0_COEF_LOAD_Q_LO_T0 + tap, c.coef_q[k][15:0]);
      reg_write(REG_B0_COEF_LOAD_Q_HI_T0 + tap, {{8{c.coef_q[k][23]}}, c.coef_q[k][23:16]});
    end
  endtask

  // Commit a set early in a multiframe, so it must apply at the next boundary
  task automatic commit(cfg_t sets [$]);
    logic [15:0] data;
    longint      m_commit, m_apply;
    int          polls = 0;

    while (mod_floor(word_now(), MF_WORDS) > 40) wait_word((mf_now() + 1) * MF_WORDS);
    cfg_pending = 1'b1;
    reg_write(REG_CFG_COMMIT, 16'h0001);
    m_commit = div_floor(word_now(), MF_WORDS);
    if (mod_floor(word_now(), MF_WORDS) > 480) fail("commit frame ended too close to a multiframe boundary");

    do begin
      reg_read(REG_CFG_COMMIT, data);
      polls++;
    end while (data[0] && polls < 20);
    if (data[0]) fail("CFG_COMMIT still pending after 20 polls");
    reg_read(REG_CFG_APPLIED, data);

    m_apply = m_commit + 1;
    if (!mf_offset_known) begin
      mf_offset = int'(data) - int'(mod_floor(m_apply, 65536));
      mf_offset_known = 1'b1;
      note($sformatf("CFG_APPLIED %0d is multiframe %0d here, offset %0d", data, m_apply, mf_offset));
    end else begin
      longint reported = m_apply + longint'($signed(16'(int'(data) - mf_offset - int'(mod_floor(m_apply, 65536)))));
      if (reported != m_apply)
        fail($sformatf("CFG_APPLIED %0d means multiframe %0d, the commit ended in %0d", data, reported, m_commit));
      m_apply = reported;
    end
    foreach (sets[i]) begin
      cfg_t c = sets[i];
      c.from_word = m_apply * MF_WORDS;
      cfg_queue.push_back(c);
    end
    cfg_pending = 1'b0;
    cfg_first_slot = m_apply * MF_WORDS;
    note($sformatf("configuration applied from multiframe %0d", m_apply));
  endtask

  task automatic configure_traffic(int variation, bit full);
    cfg_t sets [$];
    for (int b = 0; b < (VARIANT == 0 ? 2 : 1); b++) begin
      cfg_t c = traffic_cfg(b, variation);
      write_branch(c, full);
      sets.push_back(c);
    end
    check_no_error("configuration writes");
    commit(sets);
  endtask

  // ------------------------------------------------------------------
  // Bring-up and idle pins

  task automatic check_idle_pins(string when);
    if (dac0_sync_n !== 1'b1 || dac0_ldac_n !== 1'b1 || dac0_sclk !== 1'b0)
      fail($sformatf("%s: DAC 0 pins not idle (SYNC_N %b LDAC_N %b SCLK %b)", when, dac0_sync_n, dac0_ldac_n, dac0_sclk));
    if (dac1_sync_n !== 1'b1 || dac1_ldac_n !== 1'b1 || dac1_sclk !== 1'b0)
      fail($sformatf("%s: DAC 1 pins not idle (SYNC_N %b LDAC_N %b SCLK %b)", when, dac1_sync_n, dac1_ldac_n, dac1_sclk));
  endtask

  task automatic hold_links(bit hold);
    link0.hold_unsure = hold;
    link1.hold_unsure = hold;
  endtask

  int bringup_mf;

  // Reset, wait for both links in data mode and a locked receiver, then start checking
  task automatic bring_up();
    real t_release;
    longint m_start;
    hold_links(1'b1);
    rst_n = 1'b0;
    wait_us(2.0);
    rst_n = 1'b1;
    t_release = $realtime;
    note("board reset released");
    wait_us(1.0);
    check_idle_pins("after reset");

    m_start = mf_now();
    while (!(link0.mode == MODE_DATA && link1.mode == MODE_DATA && !sync_req && receiver.locked
             && link0.first_data_slot > 0 && link1.first_data_slot > 0
             && word_now() > link0.first_data_slot + MF_WORDS && word_now() > link1.first_data_slot + MF_WORDS)) begin
      if (mf_now() - m_start > bringup_mf) begin
        fail($sformatf("links not up after %0d multiframes (link0 %s, link1 %s, sync_req %b, receiver %s)",
                       bringup_mf, link0.mode == MODE_DATA ? "data" : "training",
                       link1.mode == MODE_DATA ? "data" : "training", sync_req,
                       receiver.locked ? "locked" : "searching"));
        return;
      end
      wait_word(word_now() + 64);
    end
    hold_links(1'b0);
    note($sformatf("links up %0.1f us after reset, checking from multiframe %0d",
                   ($realtime - t_release) / 1.0e6, mf_now() + 1));
    check_from = $realtime;
    check_enable = 1'b1;
    link0.train_episodes = 0;
    link1.train_episodes = 0;
    while (word_offset < 0 && offset_tries < 4 * MF_WORDS) wait_word(word_now() + 32);
  endtask

  // ------------------------------------------------------------------
  // Test end

  task automatic require_checks(int minimum, string what);
    for (int j = 0; j < 2; j++)
      if (exact_checks[j] < minimum)
        fail($sformatf("%s: only %0d exact checks on T%0d, %0d needed", what, exact_checks[j], j, minimum));
  endtask

  task automatic finish_test();
    wait_us(4.0);
    finished = 1'b1;
    note($sformatf("checked words %0d, exact T0 %0d T1 %0d, zero T0 %0d T1 %0d, loose T0 %0d (%0d zero) T1 %0d (%0d zero), missing %0d",
                   words_seen, exact_checks[0], exact_checks[1], zero_checks[0], zero_checks[1],
                   loose_checks[0], loose_zero[0], loose_checks[1], loose_zero[1], words_missing));
    note($sformatf("exact samples that the canceller changed: T0 %0d T1 %0d", changed_checks[0], changed_checks[1]));
    note($sformatf("latency %0.1f ps (%0.3f cycles), worst deviation %0.1f ps, receiver CRC errors %0d, marker errors %0d, locks %0d",
                   latency_ref, latency_ref / T_DP, latency_worst, receiver.crc_errors, receiver.marker_errors, receiver.locks));
    if (corrupt_at >= 0 && !corrupted) fail("the planted wrong sample was never reached");
    closed_finish();
    check_pin_models();
    if (errors == 0) $display("TEST %s %s PASS", test_name, VARIANT == 0 ? "A" : "B");
    else $display("TEST %s %s FAIL (%0d errors)", test_name, VARIANT == 0 ? "A" : "B", errors);
    $finish;
  endtask

  // Receiver errors outside declared outages are failures
  initial begin
    int seen = 0;
    forever begin
      real t;
      wait (receiver.error_times.size() > seen);
      t = receiver.error_times[seen];
      seen++;
      if (check_enable && t >= check_from && !in_outage(t) && !finished)
        fail($sformatf("receiver error at %0.1f us outside any outage", t / 1.0e6));
    end
  end

  `include "tb_closed_loop.svh"
  `include "tb_tests.svh"

  // ------------------------------------------------------------------
  // Test selection

  // Run each test in a process of its own. Verilator inlines every task, and a single process
  // that called them all became one C++ function that took about 16 minutes to compile.
  bit test_go = 1'b0;
  bit test_claimed = 1'b0;

  initial begin
    int timeout_us = 4000;
    rst_n = 1'b0;
    errors = 0;
    error_prints = 0;
    finished = 1'b0;
    mf_offset_known = 1'b0;
    run_mf = 4;
    bringup_mf = 60;
    seed = 1;
    test_name = "bringup_traffic";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_mf=%d", run_mf));
    void'($value$plusargs("bringup_mf=%d", bringup_mf));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    $display("[%0t] %s: variant %s, seed %0d, %0d multiframes of traffic", $time, test_name,
             VARIANT == 0 ? "A" : "B", seed, run_mf);
    timeout = real'(timeout_us) * 1.0e6;
    test_go = 1'b1;

    // Fail a name that no test claims
    #1;
    if (!test_claimed) begin
      fail($sformatf("no test named %s", test_name));
      finish_test();
    end
  end

`define TB_TEST(NAME, CALL) \
  initial begin \
    wait (test_go); \
    if (test_name == NAME) begin \
      test_claimed = 1'b1; \
      CALL; \
      finish_test(); \
    end \
  end

  `TB_TEST("bringup_traffic", test_bringup_traffic())
  `TB_TEST("short_frames", test_short_frames())
  `TB_TEST("link_drop", test_link_drop())
  `TB_TEST("tag_wrap", test_tag_wrap())
  `TB_TEST("domain_resets", test_domain_resets())
  `TB_TEST("pll_relock", test_pll_relock())
  `TB_TEST("sysref_glitch", test_sysref_glitch())
  `TB_TEST("register_bus", test_register_bus())
  `TB_TEST("arrival_margin", test_arrival_margin())
  `TB_TEST("reference_crc", test_reference_crc())
  `TB_TEST("capture", test_capture())
  `TB_TEST("irq_reference_lost", test_irq_reference_lost())
  `TB_TEST("host_read_cut", test_host_read_cut())
  `TB_TEST("capture_trigger_refused", test_capture_trigger_refused())
  `TB_TEST("capture_status_bits", test_capture_status_bits())
  `TB_TEST("sysref_move_count", test_sysref_move_count())
  `TB_TEST("sysref_arm_clears_loaded", test_sysref_arm_clears_loaded())
  `TB_TEST("restore_lost_reference", test_closed_restore_lost_reference())
  `TB_TEST("step_limit_lowered", test_closed_step_limit_lowered())
  `TB_TEST("closed_loop_harness", test_closed_loop_harness())
  `TB_TEST("closed_loop_standin", test_closed_loop_standin())
  `TB_TEST("closed_loop_cold", test_closed_loop_cold(1'b0))
  `TB_TEST("closed_loop_full", test_closed_loop_cold(1'b1))
  `TB_TEST("closed_loop_trigger", test_closed_loop_trigger())
  `TB_TEST("closed_loop_trigger_load", test_closed_loop_trigger_load())
  `TB_TEST("auto_cold_cut_lost_reference", test_auto_cold_cut_lost_reference())
  `TB_TEST("auto_off_clears_status", test_auto_off_clears_status())

`undef TB_TEST

  // Watchdog
  real timeout;
  initial begin
    #1;
    #(timeout);
    fail($sformatf("time-out after %0.0f us", timeout / 1.0e6));
    finish_test();
  end

endmodule
