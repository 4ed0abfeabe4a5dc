`timescale 1ps/1ps
// Restore domain unit testbench

module tb_restore #(
  parameter int VARIANT = 0
);

  typedef logic [7:0][15:0] codes_t;

  localparam logic [15:0] IDLE = 16'h8000;
  localparam codes_t IDLE_CODES = {8{IDLE}};
  localparam int DACS = 2;

  // clock half periods in ps, rounded so that the oscillator stays outside its range
  localparam longint OSC_SLOW_HALF = 20873;
  localparam longint OSC_FAST_HALF = 15427;
  localparam longint DP_HALF       = 4069;
  localparam longint CTRL_HALF     = 16276;
  localparam longint RX_HALF       = 4069;
  localparam longint SDRAM_HALF    = 3255;
  localparam real    SLOT_PS       = 1.0e12 / 61.44e6;

  // frame and restore figures of the specification
  localparam int  UPDATE_CYCLES   = 420;
  localparam int  SYNC_CYCLES     = 3;
  localparam int  CLOCK_SEEN      = 67;
  localparam real SETTLE_PS       = 2.0e6;
  localparam real BUDGET_PS       = 100.0e6;
  localparam int  DETECT_SLOTS    = 64;
  localparam int  SWEEP_SPAN      = 40;

  // reset values of the safety settings
  localparam int RESET_STEP_LIMIT  = 256;
  localparam int RESET_DET_WINDOW  = 8;
  localparam int RESET_GOOD_MARGIN = 6492;
  localparam int RESET_DIV_MARGIN  = 32535;
  localparam int RESET_DIG_MARGIN  = 8173;
  localparam int RESET_REF_FLOOR   = 64;
  localparam int RESET_DITHER      = 16;

  // write selects, causes and master states
  localparam int SELECT_DET_WINDOW  = 0;
  localparam int SELECT_GOOD_MARGIN = 1;
  localparam int SELECT_DIV_MARGIN  = 2;
  localparam int SELECT_DIG_MARGIN  = 3;
  localparam int SELECT_REF_FLOOR   = 4;
  localparam int SELECT_DITHER      = 5;
  localparam int SELECT_IRQ_ENABLE  = 6;
  localparam int SELECT_CLEAR       = 7;

  localparam int CAUSE_LOST_REF = 0;
  localparam int CAUSE_DIVERGE  = 1;

  localparam int STATE_WAIT    = 0;
  localparam int STATE_RUN     = 1;
  localparam int STATE_RESTORE = 2;

  // ------------------------------------------------------------------
  // run options

  string  test_name = "normal_updates";
  string  fault = "";
  longint osc_half = OSC_FAST_HALF;
  int     seed = 1;

  initial begin
    string speed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("osc=%s", speed)) begin
      if (speed == "slow") osc_half = OSC_SLOW_HALF;
      if (speed == "ctrl") osc_half = CTRL_HALF;
    end
    void'($urandom(seed));
  end

  // ------------------------------------------------------------------
  // clocks and resets

  logic osc_clk   = 1'b0;
  logic dp_clk    = 1'b0;
  logic ctrl_clk  = 1'b0;
  logic rx0_sclk  = 1'b0;
  logic rx1_sclk  = 1'b0;
  logic sdram_clk = 1'b0;
  logic dp_run    = 1'b1;
  logic ctrl_run  = 1'b1;

  logic osc_power_on  = 1'b0;
  logic dp_reset_in   = 1'b0;
  logic ctrl_reset_in = 1'b0;
  logic osc_rst;
  logic dp_rst;
  logic ctrl_rst;

  always #(osc_half) osc_clk = !osc_clk;

  // stop a gated clock only while it is low
  initial begin
    #(1500);
    forever begin
      #(DP_HALF);
      if (dp_run || dp_clk) dp_clk = !dp_clk;
    end
  end

  initial begin
    #(7000);
    forever begin
      #(CTRL_HALF);
      if (ctrl_run || ctrl_clk) ctrl_clk = !ctrl_clk;
    end
  end

  initial begin
    #(2300);
    forever #(RX_HALF) rx0_sclk = !rx0_sclk;
  end
  initial begin
    #(3100);
    forever #(RX_HALF + 3) rx1_sclk = !rx1_sclk;
  end
  always #(SDRAM_HALF) sdram_clk = !sdram_clk;

  reset_sync u_osc_reset  (.clk(osc_clk),  .rst_in(osc_power_on),  .rst_out(osc_rst));
  reset_sync u_dp_reset   (.clk(dp_clk),   .rst_in(dp_reset_in),   .rst_out(dp_rst));
  reset_sync u_ctrl_reset (.clk(ctrl_clk), .rst_in(ctrl_reset_in), .rst_out(ctrl_rst));

  // ------------------------------------------------------------------
  // unit under test

  logic [1:0]            dp_update_valid = '0;
  logic [1:0]            dp_update_ready;
  codes_t [1:0]          dp_update_codes = {2{IDLE_CODES}};
  logic [1:0][12:0]      dp_update_limit = {2{13'(RESET_STEP_LIMIT)}};
  logic [1:0]            dp_update_done;
  logic [1:0]            dp_update_dropped;
  logic [1:0]            dp_good_valid = '0;
  logic [1:0]            dp_good_ready;
  codes_t [1:0]          dp_good_codes = {2{IDLE_CODES}};
  logic [1:0]            dp_return_request = '0;
  logic [1:0]            dp_return_ready;
  logic [1:0]            dp_return_valid;
  codes_t [1:0]          dp_return_codes;
  logic [1:0][12:0]      dp_return_step_limit;
  logic [1:0][3:0]       dp_return_det_window;
  logic [1:0][15:0]      dp_return_good_margin;
  logic [1:0][15:0]      dp_return_div_margin;
  logic [1:0][15:0]      dp_return_dig_margin;
  logic [1:0][15:0]      dp_return_ref_floor;
  logic [1:0][4:0]       dp_return_dither;
  logic [1:0]            dp_loaded_valid = '0;
  logic [1:0]            dp_loaded_ready;
  logic [1:0]            dp_restore_valid = '0;
  logic [1:0]            dp_restore_ready;
  logic [1:0]            dp_restore_cause = '0;
  logic [1:0]            dp_restore_done;
  logic [1:0]            dp_restore_running;

  logic                  ctrl_write_valid = 1'b0;
  logic                  ctrl_write_ready;
  logic [2:0]            ctrl_write_select = '0;
  logic                  ctrl_write_branch = 1'b0;
  logic [15:0]           ctrl_write_data = '0;
  logic                  ctrl_status_request = 1'b0;
  logic                  ctrl_status_ready;
  logic                  ctrl_status_valid;
  logic [1:0][12:0]      ctrl_step_limit;
  logic [1:0][3:0]       ctrl_det_window;
  logic [1:0][15:0]      ctrl_good_margin;
  logic [1:0][15:0]      ctrl_div_margin;
  logic [1:0][15:0]      ctrl_dig_margin;
  logic [1:0][15:0]      ctrl_ref_floor;
  logic [1:0][4:0]       ctrl_dither;
  logic [3:0]            ctrl_irq_enable;
  logic [3:0]            ctrl_irq_events;
  logic [1:0]            ctrl_restore_event;
  logic [1:0]            ctrl_clamp_event;
  codes_t [1:0]          ctrl_tap_code;
  logic [1:0][1:0]       ctrl_master_state;
  logic [1:0][15:0]      ctrl_restore_count;
  logic [1:0][15:0]      ctrl_clamp_count;
  logic [1:0][15:0]      ctrl_drop_count;
  logic [4:0]            ctrl_clock_running;
  logic                  ctrl_irq_pending = 1'b0;

  logic [1:0]            dac_sclk;
  logic [1:0]            dac_sync_n;
  logic [1:0]            dac_mosi;
  logic [1:0]            dac_ldac_n;
  logic                  host_irq_n;

  restore_domain #(.VARIANT(VARIANT)) dut (
    .osc_clk               (osc_clk),
    .osc_rst               (osc_rst),
    .dp_clk                (dp_clk),
    .dp_rst                (dp_rst),
    .ctrl_clk              (ctrl_clk),
    .ctrl_rst              (ctrl_rst),
    .rx0_sclk              (rx0_sclk),
    .rx1_sclk              (rx1_sclk),
    .sdram_clk             (sdram_clk),
    .dp_update_valid       (dp_update_valid),
    .dp_update_ready       (dp_update_ready),
    .dp_update_codes       (dp_update_codes),
    .dp_update_limit       (dp_update_limit),
    .dp_update_done        (dp_update_done),
    .dp_update_dropped     (dp_update_dropped),
    .dp_good_valid         (dp_good_valid),
    .dp_good_ready         (dp_good_ready),
    .dp_good_codes         (dp_good_codes),
    .dp_return_request     (dp_return_request),
    .dp_return_ready       (dp_return_ready),
    .dp_return_valid       (dp_return_valid),
    .dp_return_codes       (dp_return_codes),
    .dp_return_step_limit  (dp_return_step_limit),
    .dp_return_det_window  (dp_return_det_window),
    .dp_return_good_margin (dp_return_good_margin),
    .dp_return_div_margin  (dp_return_div_margin),
    .dp_return_dig_margin  (dp_return_dig_margin),
    .dp_return_ref_floor   (dp_return_ref_floor),
    .dp_return_dither      (dp_return_dither),
    .dp_loaded_valid       (dp_loaded_valid),
    .dp_loaded_ready       (dp_loaded_ready),
    .dp_restore_valid      (dp_restore_valid),
    .dp_restore_ready      (dp_restore_ready),
    .dp_restore_cause      (dp_restore_cause),
    .dp_restore_done       (dp_restore_done),
    .dp_restore_running    (dp_restore_running),
    .ctrl_write_valid      (ctrl_write_valid),
    .ctrl_write_ready      (ctrl_write_ready),
    .ctrl_write_select     (ctrl_write_select),
    .ctrl_write_branch     (ctrl_write_branch),
    .ctrl_write_data       (ctrl_write_data),
    .ctrl_status_request   (ctrl_status_request),
    .ctrl_status_ready     (ctrl_status_ready),
    .ctrl_status_valid     (ctrl_status_valid),
    .ctrl_step_limit       (ctrl_step_limit),
    .ctrl_det_window       (ctrl_det_window),
    .ctrl_good_margin      (ctrl_good_margin),
    .ctrl_div_margin       (ctrl_div_margin),
    .ctrl_dig_margin       (ctrl_dig_margin),
    .ctrl_ref_floor        (ctrl_ref_floor),
    .ctrl_dither           (ctrl_dither),
    .ctrl_irq_enable       (ctrl_irq_enable),
    .ctrl_irq_events       (ctrl_irq_events),
    .ctrl_restore_event    (ctrl_restore_event),
    .ctrl_clamp_event      (ctrl_clamp_event),
    .ctrl_tap_code         (ctrl_tap_code),
    .ctrl_master_state     (ctrl_master_state),
    .ctrl_restore_count    (ctrl_restore_count),
    .ctrl_clamp_count      (ctrl_clamp_count),
    .ctrl_drop_count       (ctrl_drop_count),
    .ctrl_clock_running    (ctrl_clock_running),
    .ctrl_irq_pending      (ctrl_irq_pending),
    .dac0_sclk             (dac_sclk[0]),
    .dac0_sync_n           (dac_sync_n[0]),
    .dac0_mosi             (dac_mosi[0]),
    .dac0_ldac_n           (dac_ldac_n[0]),
    .dac1_sclk             (dac_sclk[1]),
    .dac1_sync_n           (dac_sync_n[1]),
    .dac1_mosi             (dac_mosi[1]),
    .dac1_ldac_n           (dac_ldac_n[1]),
    .host_irq_n            (host_irq_n)
  );

  // ------------------------------------------------------------------
  // error reporting

  int errors = 0;

  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR: %s at %0.3f us", text, $realtime / 1.0e6);
  endfunction

  function automatic void expect_equal(input string what, input longint got, input longint wanted);
    if (got != wanted) fail($sformatf("%s is %0d, expected %0d", what, got, wanted));
  endfunction

  function automatic string show(input codes_t codes);
    string text = "";
    for (int channel = 0; channel < 8; channel++) text = {text, $sformatf(" %04h", codes[channel])};
    return text;
  endfunction

  // ------------------------------------------------------------------
  // expected DAC behaviour

  int     dac_limit [DACS] = '{RESET_STEP_LIMIT, RESET_STEP_LIMIT};
  codes_t board [DACS] = '{IDLE_CODES, IDLE_CODES};
  codes_t last_good [DACS] = '{IDLE_CODES, IDLE_CODES};
  int     limit_in_force [DACS] = '{RESET_STEP_LIMIT, RESET_STEP_LIMIT};

  // expected LDACs of tap code updates, in order
  codes_t expected [DACS][64];
  bit     expected_optional [DACS][64];
  int     expected_head [DACS] = '{0, 0};
  int     expected_tail [DACS] = '{0, 0};
  int     expected_matched [DACS] = '{0, 0};

  // ramp towards the last good codes while a restore runs
  bit     ramp_allowed [DACS] = '{0, 0};
  codes_t ramp_target [DACS];
  int     ramp_limit [DACS];
  int     ramp_steps [DACS] = '{0, 0};

  // clamp the change of every code against the codes last written
  function automatic codes_t clamp_codes(input codes_t wanted, input codes_t from, input int limit,
                                         output int clamped);
    codes_t result;
    int     change;
    clamped = 0;
    for (int channel = 0; channel < 8; channel++) begin
      change = int'(wanted[channel]) - int'(from[channel]);
      if (fault != "expect_unclamped") begin
        if (change > limit) begin change = limit; clamped++; end
        if (change < -limit) begin change = -limit; clamped++; end
      end
      result[channel] = 16'(int'(from[channel]) + change);
    end
    return result;
  endfunction

  function automatic int distance(input codes_t first, input codes_t second);
    int largest = 0;
    int gap;
    for (int channel = 0; channel < 8; channel++) begin
      gap = int'(first[channel]) - int'(second[channel]);
      if (gap < 0) gap = -gap;
      if (gap > largest) largest = gap;
    end
    return largest;
  endfunction

  function automatic void push_expected(input int dac, input codes_t codes, input bit optional);
    expected[dac][expected_tail[dac] % 64] = codes;
    expected_optional[dac][expected_tail[dac] % 64] = optional;
    expected_tail[dac]++;
  endfunction

  // explain one LDAC by the next expected update or by a ramp step
  function automatic void check_ldac(input int dac, input codes_t codes);
    int     unused;
    codes_t step;
    forever begin
      if (expected_head[dac] != expected_tail[dac] && codes == expected[dac][expected_head[dac] % 64]) begin
        expected_head[dac]++;
        expected_matched[dac]++;
        break;
      end
      if (ramp_allowed[dac]) begin
        step = clamp_codes(ramp_target[dac], board[dac], ramp_limit[dac], unused);
        if (codes == step) begin
          ramp_steps[dac]++;
          break;
        end
      end
      if (expected_head[dac] != expected_tail[dac] && expected_optional[dac][expected_head[dac] % 64]) begin
        expected_head[dac]++;
        continue;
      end
      fail($sformatf("dac%0d unexpected LDAC codes%s after%s", dac, show(codes), show(board[dac])));
      break;
    end
    board[dac] = codes;
  endfunction

  // ------------------------------------------------------------------
  // DAC bus models

  codes_t       dac_outputs [DACS];
  int           dac_ldac_count [DACS];
  int           dac_frame_count [DACS];
  realtime      dac_last_ldac [DACS];
  int           dac_errors [DACS];
  int           dac_error_kinds [DACS][10];
  int           frame_starts [DACS] = '{0, 0};
  bit           frame_watch [DACS] = '{0, 0};
  realtime      frame_first [DACS];

  for (genvar dac = 0; dac < DACS; dac++) begin : g_dac
    restore_dac_model #(.INDEX(dac)) u_model (
      .osc_clk         (osc_clk),
      .osc_rst         (osc_rst),
      .sync_n          (dac_sync_n[dac]),
      .sclk            (dac_sclk[dac]),
      .mosi            (dac_mosi[dac]),
      .ldac_n          (dac_ldac_n[dac]),
      .step_limit      (dac_limit[dac]),
      .outputs         (dac_outputs[dac]),
      .ldac_count      (dac_ldac_count[dac]),
      .frame_count     (dac_frame_count[dac]),
      .last_ldac_time  (dac_last_ldac[dac]),
      .errors          (dac_errors[dac]),
      .error_kinds     (dac_error_kinds[dac])
    );

    int   ldac_taken = 0;
    logic sync_previous = 1'b1;

    // hand every LDAC to the scoreboard between osc_clk edges
    always @(negedge osc_clk) begin
      if (dac_ldac_count[dac] != ldac_taken) begin
        ldac_taken = dac_ldac_count[dac];
        check_ldac(dac, dac_outputs[dac]);
      end
      if (sync_previous && dac_sync_n[dac] === 1'b0) begin
        frame_starts[dac]++;
        if (frame_watch[dac]) frame_first[dac] = $realtime;
        frame_watch[dac] = 1'b0;
      end
      sync_previous = dac_sync_n[dac];
    end

    // keep the pins idle during the power-on reset and, in B, on DAC 1
    int reset_edges = 0;
    always @(posedge osc_clk) begin
      if (osc_rst) reset_edges++;
      else reset_edges = 0;
      if ((reset_edges > 2 || (VARIANT == 1 && (dac == 1) != (fault == "b_idle_swapped") && $realtime > 1.0e6)) &&
          {dac_sync_n[dac], dac_sclk[dac], dac_ldac_n[dac]} !== 3'b101)
        fail($sformatf("dac%0d pins not idle (sync_n %b sclk %b ldac_n %b)%s", dac, dac_sync_n[dac],
                       dac_sclk[dac], dac_ldac_n[dac], choose(osc_rst, " during the power-on reset", " in B")));
    end
  end

  // ------------------------------------------------------------------
  // dp_clk monitors

  int      update_outstanding [DACS] = '{0, 0};
  int      update_done_count [DACS] = '{0, 0};
  int      update_dropped_count [DACS] = '{0, 0};
  int      return_outstanding [DACS] = '{0, 0};
  int      return_count [DACS] = '{0, 0};
  int      restore_outstanding [DACS] = '{0, 0};
  int      restore_done_count [DACS] = '{0, 0};
  realtime restore_done_time [DACS];
  bit      restore_expected [DACS] = '{0, 0};
  int      running_rises [DACS] = '{0, 0};
  logic [1:0] running_previous = '0;

  always @(posedge dp_clk) begin
    for (int dac = 0; dac < DACS; dac++) begin
      if (dp_rst === 1'b1 && (dp_update_done[dac] || dp_return_valid[dac] || dp_restore_done[dac]))
        fail($sformatf("dac%0d pulse while dp is in reset", dac));

      if (dp_update_done[dac] === 1'b1) begin
        update_done_count[dac]++;
        if (dp_update_dropped[dac]) update_dropped_count[dac]++;
        if (update_outstanding[dac] == 0) fail($sformatf("dac%0d update done with no update taken", dac));
        else update_outstanding[dac]--;
      end else if (dp_update_dropped[dac] === 1'b1) begin
        fail($sformatf("dac%0d dropped without done", dac));
      end

      if (dp_return_valid[dac] === 1'b1) begin
        return_count[dac]++;
        if (return_outstanding[dac] == 0 || fault == "phantom_strict")
          fail($sformatf("dac%0d returned codes with no request", dac));
        else return_outstanding[dac]--;
      end

      if (dp_restore_done[dac] === 1'b1) begin
        restore_done_count[dac]++;
        restore_done_time[dac] = $realtime;
        if (restore_outstanding[dac] == 0) fail($sformatf("dac%0d restore done with no request", dac));
        else restore_outstanding[dac]--;
      end

      if (dp_restore_running[dac] === 1'b1 && running_previous[dac] !== 1'b1) begin
        running_rises[dac]++;
        if (!restore_expected[dac]) fail($sformatf("dac%0d restore running with no request", dac));
      end
      running_previous[dac] = dp_restore_running[dac];

      if (VARIANT == 1 && dac == 1 && (dp_update_done[1] || dp_restore_done[1] || dp_restore_running[1] ||
                                       dp_update_ready[1] || dp_good_ready[1] || dp_restore_ready[1]))
        fail("index 1 port of the dp side not idle in B");
    end

    // no dp port is ready while either side of its handshake is in reset
    if ((fault == "ready_inverted" ? !(dp_rst || osc_rst) : (dp_rst || osc_rst)) &&
        (dp_update_ready | dp_good_ready | dp_return_ready | dp_loaded_ready | dp_restore_ready) != 0)
      fail($sformatf("dp port ready during a reset (dp_rst %b osc_rst %b)", dp_rst, osc_rst));
  end

  // ------------------------------------------------------------------
  // ctrl_clk monitors

  int  status_outstanding = 0;
  int  status_count = 0;

  // snapshot as last seen
  int     snap_step_limit [DACS];
  int     snap_det_window [DACS];
  int     snap_good_margin [DACS];
  int     snap_div_margin [DACS];
  int     snap_dig_margin [DACS];
  int     snap_ref_floor [DACS];
  int     snap_dither [DACS];
  logic [3:0] snap_irq_enable;
  logic [3:0] snap_irq_events;
  logic [1:0] snap_restore_event;
  logic [1:0] snap_clamp_event;
  codes_t snap_tap_code [DACS];
  int     snap_master_state [DACS];
  int     snap_restore_count [DACS];
  int     snap_clamp_count [DACS];
  int     snap_drop_count [DACS];
  logic [4:0] snap_clock_running;

  always @(posedge ctrl_clk) begin
    if (ctrl_rst === 1'b1 && ctrl_status_valid === 1'b1) fail("status pulse while ctrl is in reset");
    if (ctrl_status_valid === 1'b1) begin
      status_count++;
      if (status_outstanding == 0) fail("status snapshot with no request");
      else status_outstanding--;
      for (int dac = 0; dac < DACS; dac++) begin
        snap_step_limit[dac]    = ctrl_step_limit[dac];
        snap_det_window[dac]    = ctrl_det_window[dac];
        snap_good_margin[dac]   = ctrl_good_margin[dac];
        snap_div_margin[dac]    = ctrl_div_margin[dac];
        snap_dig_margin[dac]    = ctrl_dig_margin[dac];
        snap_ref_floor[dac]     = ctrl_ref_floor[dac];
        snap_dither[dac]        = ctrl_dither[dac];
        snap_tap_code[dac]      = ctrl_tap_code[dac];
        snap_master_state[dac]  = ctrl_master_state[dac];
        snap_restore_count[dac] = ctrl_restore_count[dac];
        snap_clamp_count[dac]   = ctrl_clamp_count[dac];
        snap_drop_count[dac]    = ctrl_drop_count[dac];
      end
      snap_irq_enable    = ctrl_irq_enable;
      snap_irq_events    = ctrl_irq_events;
      snap_restore_event = ctrl_restore_event;
      snap_clamp_event   = ctrl_clamp_event;
      snap_clock_running = ctrl_clock_running;
    end

    if ((fault == "ctrl_ready_inverted" ? !(ctrl_rst || osc_rst) : (ctrl_rst || osc_rst)) &&
        (ctrl_write_ready || ctrl_status_ready))
      fail($sformatf("ctrl port ready during a reset (ctrl_rst %b osc_rst %b)", ctrl_rst, osc_rst));
  end

  // ------------------------------------------------------------------
  // dp_clk driver, playing the tap controllers

  int settings [DACS][6];
  logic [3:0] enables_expected = '0;
  logic [3:0] events_expected = '0;
  logic [1:0] restore_events_expected = '0;
  logic [1:0] clamp_events_expected = '0;
  int restores_expected [DACS] = '{0, 0};


  task automatic dp_cycles(input int count);
    repeat (count) @(posedge dp_clk);
    #1;
  endtask

  task automatic osc_cycles(input int count);
    repeat (count) @(posedge osc_clk);
    #1;
  endtask

  task automatic ctrl_cycles(input int count);
    repeat (count) @(posedge ctrl_clk);
    #1;
  endtask

  localparam int COUNT_UPDATE_DONE  = 0;
  localparam int COUNT_RETURN       = 1;
  localparam int COUNT_RESTORE_DONE = 2;
  localparam int COUNT_STATUS       = 3;

  function automatic int counter_value(input int counter, input int dac);
    case (counter)
      COUNT_UPDATE_DONE:  return update_done_count[dac];
      COUNT_RETURN:       return return_count[dac];
      COUNT_RESTORE_DONE: return restore_done_count[dac];
      default:            return status_count;
    endcase
  endfunction

  // wait for a counter to reach a value, failing after a time-out in us
  task automatic wait_count(input int counter, input int dac, input int value, input real timeout_us,
                            input string what);
    realtime limit;
    limit = $realtime + timeout_us * 1.0e6;
    while (counter_value(counter, dac) < value && $realtime < limit) #(1000);
    if (counter_value(counter, dac) < value) fail($sformatf("time-out waiting for %s", what));
  endtask

  int clamps_expected [DACS] = '{0, 0};
  int drops_expected [DACS] = '{0, 0};
  bit update_expect_drop [DACS] = '{0, 0};
  int update_done_target [DACS] = '{0, 0};
  bit last_done_dropped [DACS] = '{0, 0};

  always @(posedge dp_clk) begin
    for (int dac = 0; dac < DACS; dac++)
      if (dp_update_done[dac] === 1'b1) last_done_dropped[dac] = dp_update_dropped[dac];
  end

  // hand one update to the master and return once it is taken
  task automatic update_send(input int dac, input codes_t codes, input int limit, input bit taken,
                             input bit optional = 1'b0);
    int      clamped;
    codes_t  result;
    realtime limit_time;

    limit_time = $realtime + 200.0e6;
    while (update_outstanding[dac] != 0 && $realtime < limit_time) dp_cycles(1);
    result = clamp_codes(codes, board[dac], limit, clamped);
    if (taken) begin
      if (result != board[dac]) push_expected(dac, result, optional);
      clamps_expected[dac] += clamped;
      if (clamped > 0) clamp_events_expected[dac] = 1'b1;
      dac_limit[dac] = limit;
      limit_in_force[dac] = limit;
    end else begin
      drops_expected[dac]++;
    end
    update_expect_drop[dac] = !taken;
    update_done_target[dac] = update_done_count[dac] + 1;

    dp_update_codes[dac] = codes;
    dp_update_limit[dac] = 13'(limit);
    dp_update_valid[dac] = 1'b1;
    while (dp_update_ready[dac] !== 1'b1 && $realtime < limit_time) dp_cycles(1);
    update_outstanding[dac]++;
    dp_cycles(1);
    dp_update_valid[dac] = 1'b0;
    if ($realtime >= limit_time) begin
      update_outstanding[dac]--;
      fail($sformatf("dac%0d update never taken", dac));
    end
  endtask

  // wait for the done pulse of the update in flight and check its drop flag
  task automatic update_finish(input int dac);
    bit expect_drop;
    wait_count(COUNT_UPDATE_DONE, dac, update_done_target[dac], 100.0, $sformatf("dac%0d update done", dac));
    if (update_done_count[dac] < update_done_target[dac]) return;
    expect_drop = update_expect_drop[dac] ^ (fault == "drop_ignored");
    if (last_done_dropped[dac] != expect_drop)
      fail($sformatf("dac%0d update %s, expected %s", dac, choose(last_done_dropped[dac], "dropped", "taken"),
                     choose(expect_drop, "dropped", "taken")));
    if (!update_expect_drop[dac] && expected_head[dac] != expected_tail[dac] &&
        !expected_optional[dac][expected_head[dac] % 64])
      fail($sformatf("dac%0d update done before its LDAC", dac));
  endtask

  task automatic update(input int dac, input codes_t codes, input int limit, input bit taken = 1'b1);
    update_send(dac, codes, limit, taken);
    update_finish(dac);
  endtask

  task automatic good(input int dac, input codes_t codes, input bit taken = 1'b1);
    realtime limit_time;
    dp_good_codes[dac] = codes;
    dp_good_valid[dac] = 1'b1;
    limit_time = $realtime + 100.0e6;
    while (dp_good_ready[dac] !== 1'b1 && $realtime < limit_time) dp_cycles(1);
    dp_cycles(1);
    dp_good_valid[dac] = 1'b0;
    if ($realtime >= limit_time) fail($sformatf("dac%0d good entry never taken", dac));
    if (taken) last_good[dac] = codes;
  endtask

  // request the returned codes and check them against the DAC
  task automatic return_codes(input int dac, input bit first_cycle = 1'b0);
    realtime limit_time;
    int      count_before;
    count_before = return_count[dac];
    if (!first_cycle) dp_cycles(1);
    dp_return_request[dac] = 1'b1;
    limit_time = $realtime + 100.0e6;
    while (dp_return_ready[dac] !== 1'b1 && $realtime < limit_time) dp_cycles(1);
    return_outstanding[dac]++;
    dp_cycles(1);
    dp_return_request[dac] = 1'b0;
    if ($realtime >= limit_time) begin
      return_outstanding[dac]--;
      fail($sformatf("dac%0d return request never taken", dac));
      return;
    end
    wait_count(COUNT_RETURN, dac, count_before + 1, 100.0, $sformatf("dac%0d returned codes", dac));
    if (dp_return_codes[dac] !== board[dac] || fault == "return_idle" && board[dac] != IDLE_CODES)
      fail($sformatf("dac%0d returned codes%s, DAC holds%s", dac, show(dp_return_codes[dac]),
                     show(board[dac])));
    expect_equal($sformatf("dac%0d returned step limit", dac), dp_return_step_limit[dac],
                 limit_in_force[dac]);
    expect_equal($sformatf("dac%0d returned DET_WINDOW", dac), dp_return_det_window[dac],
                 settings[dac][SELECT_DET_WINDOW]);
    expect_equal($sformatf("dac%0d returned GOOD_MARGIN", dac), dp_return_good_margin[dac],
                 settings[dac][SELECT_GOOD_MARGIN]);
    expect_equal($sformatf("dac%0d returned DIV_MARGIN", dac), dp_return_div_margin[dac],
                 settings[dac][SELECT_DIV_MARGIN]);
    expect_equal($sformatf("dac%0d returned DIG_MARGIN", dac), dp_return_dig_margin[dac],
                 settings[dac][SELECT_DIG_MARGIN]);
    expect_equal($sformatf("dac%0d returned REF_FLOOR", dac), dp_return_ref_floor[dac],
                 settings[dac][SELECT_REF_FLOOR]);
    expect_equal($sformatf("dac%0d returned DITHER", dac), dp_return_dither[dac],
                 settings[dac][SELECT_DITHER]);
  endtask

  task automatic loaded(input int dac);
    realtime limit_time;
    dp_loaded_valid[dac] = 1'b1;
    limit_time = $realtime + 100.0e6;
    while (dp_loaded_ready[dac] !== 1'b1 && $realtime < limit_time) dp_cycles(1);
    dp_cycles(1);
    dp_loaded_valid[dac] = 1'b0;
    if ($realtime >= limit_time) fail($sformatf("dac%0d loaded acknowledge never taken", dac));
  endtask

  // load the returned codes as the controller does after a reset or restore
  task automatic load(input int dac);
    return_codes(dac);
    loaded(dac);
    dp_cycles(4);
  endtask

  realtime restore_arrival [DACS];
  int      rises_at_request [DACS];

  // request a restore, whose ramp heads for the last good codes with the limit in force
  task automatic restore_request(input int dac, input int cause, input bit new_restore = 1'b1);
    realtime limit_time;
    if (new_restore) begin
      ramp_allowed[dac] = 1'b1;
      ramp_target[dac]  = last_good[dac];
      ramp_limit[dac]   = limit_in_force[dac];
      ramp_steps[dac]   = 0;
      restore_expected[dac] = 1'b1;
      restore_outstanding[dac]++;
      rises_at_request[dac] = running_rises[dac];
      for (int index = expected_head[dac]; index < expected_tail[dac]; index++)
        expected_optional[dac][index % 64] = 1'b1;
    end
    dp_restore_cause[dac] = 1'(cause);
    dp_restore_valid[dac] = 1'b1;
    restore_arrival[dac] = $realtime;
    limit_time = $realtime + 100.0e6;
    while (dp_restore_ready[dac] !== 1'b1 && $realtime < limit_time) dp_cycles(1);
    dp_cycles(1);
    dp_restore_valid[dac] = 1'b0;
    if ($realtime >= limit_time) fail($sformatf("dac%0d restore request never taken", dac));
    events_expected[cause == CAUSE_LOST_REF ? dac : 2 + dac] = 1'b1;
    if (new_restore) begin
      restore_events_expected[dac] = 1'b1;
      restores_expected[dac]++;
    end
  endtask

  // wait for the end of a restore and check where it left the DAC
  task automatic restore_finish(input int dac, input int done_target);
    int steps_needed;
    wait_count(COUNT_RESTORE_DONE, dac, done_target, 300.0, $sformatf("dac%0d restore done", dac));
    if (board[dac] != ramp_target[dac])
      fail($sformatf("dac%0d restore ended at%s, last good%s", dac, show(board[dac]),
                     show(ramp_target[dac])));
    dp_cycles(4);
    ramp_allowed[dac] = 1'b0;
    restore_expected[dac] = 1'b0;
    if (dp_restore_running[dac] !== 1'b0) fail($sformatf("dac%0d still running after done", dac));
    if (running_rises[dac] == rises_at_request[dac]) fail($sformatf("dac%0d restore never seen running", dac));
  endtask

  // ------------------------------------------------------------------
  // ctrl_clk driver, playing the register file


  initial begin
    for (int dac = 0; dac < DACS; dac++) begin
      settings[dac][SELECT_DET_WINDOW]  = RESET_DET_WINDOW;
      settings[dac][SELECT_GOOD_MARGIN] = RESET_GOOD_MARGIN;
      settings[dac][SELECT_DIV_MARGIN]  = RESET_DIV_MARGIN;
      settings[dac][SELECT_DIG_MARGIN]  = RESET_DIG_MARGIN;
      settings[dac][SELECT_REF_FLOOR]   = RESET_REF_FLOOR;
      settings[dac][SELECT_DITHER]      = RESET_DITHER;
    end
  end

  task automatic ctrl_write(input int select, input int branch, input int data,
                            input bit first_cycle = 1'b0);
    realtime limit_time;
    if (!first_cycle) ctrl_cycles(1);
    ctrl_write_select = 3'(select);
    ctrl_write_branch = 1'(branch);
    ctrl_write_data   = 16'(data);
    ctrl_write_valid  = 1'b1;
    limit_time = $realtime + 50.0e6;
    while (ctrl_write_ready !== 1'b1 && $realtime < limit_time) ctrl_cycles(1);
    ctrl_cycles(1);
    ctrl_write_valid = 1'b0;
    if ($realtime >= limit_time) begin
      fail($sformatf("ctrl write of select %0d never taken", select));
      return;
    end

    // wait for the restore domain to take it, unless a reset intervenes
    while (ctrl_write_ready !== 1'b1 && !ctrl_rst && !osc_rst && $realtime < limit_time) ctrl_cycles(1);
    if (select < 6) settings[branch][select] = data;
    if (select == SELECT_IRQ_ENABLE) enables_expected = 4'(data >> 8);
    if (select == SELECT_CLEAR) begin
      events_expected &= ~4'(data >> 8);
      restore_events_expected &= ~2'(data >> 12);
      clamp_events_expected &= ~2'(data >> 14);
    end
  endtask

  task automatic snapshot(input bit first_cycle = 1'b0);
    realtime limit_time;
    int      count_before;
    count_before = status_count;
    if (!first_cycle) ctrl_cycles(1);
    ctrl_status_request = 1'b1;
    limit_time = $realtime + 50.0e6;
    while (ctrl_status_ready !== 1'b1 && $realtime < limit_time) ctrl_cycles(1);
    status_outstanding++;
    ctrl_cycles(1);
    ctrl_status_request = 1'b0;
    if ($realtime >= limit_time) begin
      status_outstanding--;
      fail("status request never taken");
      return;
    end
    wait_count(COUNT_STATUS, 0, count_before + 1, 50.0, "status snapshot");
  endtask

  // compare the snapshot with everything the testbench expects
  task automatic check_status(input string when);
    snapshot();
    for (int dac = 0; dac < 1 + (VARIANT == 0); dac++) begin
      expect_equal($sformatf("%s: dac%0d STEP_LIMIT", when, dac), snap_step_limit[dac], limit_in_force[dac]);
      expect_equal($sformatf("%s: dac%0d DET_WINDOW", when, dac), snap_det_window[dac],
                   settings[dac][SELECT_DET_WINDOW]);
      expect_equal($sformatf("%s: dac%0d GOOD_MARGIN", when, dac), snap_good_margin[dac],
                   settings[dac][SELECT_GOOD_MARGIN]);
      expect_equal($sformatf("%s: dac%0d DIV_MARGIN", when, dac), snap_div_margin[dac],
                   settings[dac][SELECT_DIV_MARGIN]);
      expect_equal($sformatf("%s: dac%0d DIG_MARGIN", when, dac), snap_dig_margin[dac],
                   settings[dac][SELECT_DIG_MARGIN]);
      expect_equal($sformatf("%s: dac%0d REF_FLOOR", when, dac), snap_ref_floor[dac],
                   settings[dac][SELECT_REF_FLOOR]);
      expect_equal($sformatf("%s: dac%0d DITHER", when, dac), snap_dither[dac], settings[dac][SELECT_DITHER]);
      if (snap_tap_code[dac] != board[dac])
        fail($sformatf("%s: dac%0d TAP_CODE%s, DAC holds%s", when, dac, show(snap_tap_code[dac]),
                       show(board[dac])));
      expect_equal($sformatf("%s: dac%0d restore count", when, dac), snap_restore_count[dac],
                   restores_expected[dac]);
      expect_equal($sformatf("%s: dac%0d clamp count", when, dac), snap_clamp_count[dac], clamps_expected[dac]);
      expect_equal($sformatf("%s: dac%0d drop count", when, dac), snap_drop_count[dac], drops_expected[dac]);
    end
    expect_equal($sformatf("%s: IRQ_ENABLE 11:8", when), snap_irq_enable, enables_expected);
    expect_equal($sformatf("%s: supervisor events", when), snap_irq_events, events_expected);
    expect_equal($sformatf("%s: restore events", when), snap_restore_event, restore_events_expected);
    expect_equal($sformatf("%s: clamp events", when), snap_clamp_event, clamp_events_expected);
  endtask

  // ------------------------------------------------------------------
  // power-on and bring-up

  task automatic power_on(input int osc_reset_cycles = 12);
    dp_reset_in = 1'b1;
    ctrl_reset_in = 1'b1;
    osc_power_on = 1'b1;
    osc_cycles(osc_reset_cycles);
    osc_power_on = 1'b0;
    dp_cycles(8);
    dp_reset_in = 1'b0;
    ctrl_reset_in = 1'b0;
    wait (!dp_rst && !ctrl_rst && !osc_rst);
    dp_cycles(20);
  endtask

  function automatic codes_t offset_codes(input codes_t base, input int step [8]);
    codes_t result;
    for (int channel = 0; channel < 8; channel++) result[channel] = 16'(int'(base[channel]) + step[channel]);
    return result;
  endfunction

  function automatic int dac_count();
    return VARIANT == 0 ? 2 : 1;
  endfunction

  // check the end state shared by every test
  task automatic final_checks();
    if (fault == "ldac_unseen") push_expected(0, IDLE_CODES, 1'b0);
    for (int dac = 0; dac < DACS; dac++) begin
      for (int index = expected_head[dac]; index < expected_tail[dac]; index++)
        if (!expected_optional[dac][index % 64])
          fail($sformatf("dac%0d expected LDAC%s never seen", dac, show(expected[dac][index % 64])));
      if (dac_errors[dac] != 0) fail($sformatf("dac%0d bus model saw %0d errors", dac, dac_errors[dac]));
      if (update_outstanding[dac] != 0) fail($sformatf("dac%0d update still outstanding", dac));
      if (return_outstanding[dac] != 0) fail($sformatf("dac%0d return still outstanding", dac));
      if (restore_outstanding[dac] != 0) fail($sformatf("dac%0d restore still outstanding", dac));
    end
    if (VARIANT == 1 && (dac_frame_count[1] != 0 || dac_ldac_count[1] != 0))
      fail("DAC 1 written in B");
  endtask

  `include "restore_tests.svh"

  // ------------------------------------------------------------------
  // run one test

  initial begin
    string variant_name;
    variant_name = VARIANT == 0 ? "A" : "B";
    #(1);
    $display("tb_restore: test %s, variant %s, osc_clk %0.2f MHz%s", test_name, variant_name,
             1.0e6 / (2 * osc_half), choose(fault == "", "", {", planted fault ", fault}));
    osc_power_on = 1'b1;
    dp_reset_in = 1'b1;
    ctrl_reset_in = 1'b1;

    case (test_name)
      "normal_updates":        test_normal_updates();
      "clamp":                 test_clamp();
      "restore_reach":         test_restore_reach();
      "good_dropped":          test_good_dropped();
      "clock_rule":            test_clock_rule();
      "returned_codes":        test_returned_codes();
      "step_limit":            test_step_limit();
      "dp_reset":              test_dp_reset();
      "ctrl_reset":            test_ctrl_reset();
      "osc_power_on":          test_osc_power_on();
      "events":                test_events();
      "event_clear_same_cycle": test_event_clear_sweep();
      "update_meets_restore":  test_update_meets_restore();
      "variant_b":             test_variant_b();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    final_checks();
    $display("TEST %s %s %s", test_name, variant_name, choose(errors == 0, "PASS", "FAIL"));
    $finish;
  end

  // stop a test that hangs
  initial begin
    #(64'd5_000_000_000);
    fail("simulation time-out at 5 ms");
    $display("TEST %s %s FAIL", test_name, VARIANT == 0 ? "A" : "B");
    $finish;
  end

endmodule
