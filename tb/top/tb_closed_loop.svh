// Closed loop at the pins

  // Tests whose links carry the analog model's samples
  localparam int CLOSED_TESTS = 8;
  localparam string CLOSED_NAMES [CLOSED_TESTS] = '{"closed_loop_harness", "closed_loop_standin", "closed_loop_cold",
                                                    "closed_loop_full", "restore_lost_reference", "step_limit_lowered",
                                                    "closed_loop_trigger", "closed_loop_trigger_load"};

  // Tests that judge the pins only: the analog path follows the DAC pins, and the lockstep model
  // neither runs the controllers nor is compared
  localparam int PINS_TESTS = 2;
  localparam string PINS_NAMES [PINS_TESTS] = '{"auto_cold_cut_lost_reference", "auto_off_clears_status"};

  bit     closed_pins_only;
  int     closed_reported;
  int     closed_copy_errors;
  int     closed_run_us;
  real    closed_cold_ms;
  string  closed_fault;
  int     closed_fault_us;
  int     leakage_step_us;
  real    leakage_step_db;
  int     power_drop_us;
  int     power_drop_len_us;
  real    power_drop_db;

  // Words as the links sent them, and as the model's own analog path makes them
  function automatic logic [31:0] stream_sent(int link, int group, longint c);
    if (!closed_source) return group_word(seed, VARIANT, link, group, c);
    return 32'(txlc_cl_sent(link, group, c));
  endfunction

  function automatic logic [31:0] stream_model(int link, int group, longint c);
    if (!closed_source) return group_word(seed, VARIANT, link, group, c);
    if (closed_pins_only) return stream_sent(link, group, c);
    return 32'(txlc_cl_model_word(link, group, c));
  endfunction

  // The datapath model alone, or in closed loop the lockstep model of datapath and tap controllers
  function automatic void model_new(longint c);
    if (closed_source) begin
      void'(txlc_cl_dp_new(VARIANT));
      void'(txlc_cl_dp_set_slot(int'(c)));
    end else begin
      if (model >= 0) void'(txlc_dp_free(model));
      model = txlc_dp_new(VARIANT);
      void'(txlc_dp_set_slot(model, int'(c)));
    end
  endfunction

  function automatic int model_load(int branch, int tap, int wi, int wq);
    if (closed_source) return txlc_cl_dp_load(branch, tap, wi, wq);
    return txlc_dp_load_coefficient(model, branch, tap, wi, wq);
  endfunction

  function automatic int model_configure(cfg_t c);
    if (closed_source)
      return txlc_cl_dp_configure(c.branch, c.dint, c.frac, c.gain_ii, c.gain_qq, c.gain_qi, c.mu_shift,
                                  c.active, c.adapt, closed_pins_only ? 0 : c.auto_mode);
    if (c.auto_mode != 0) return -1;
    return txlc_dp_configure_branch(model, c.branch, c.dint, c.frac, c.gain_ii, c.gain_qq, c.gain_qi,
                                    c.mu_shift, c.active, c.adapt);
  endfunction

  function automatic int model_slot(int w_r0a, int stale_r0a, int w_r0b, int stale_r0b,
                                    int w_r1a, int stale_r1a, int w_r1b, int stale_r1b,
                                    output int out_t0, output int out_t1);
    if (closed_source) begin
      int status = txlc_cl_dp_slot(w_r0a, stale_r0a, w_r0b, stale_r0b, w_r1a, stale_r1a, w_r1b, stale_r1b, out_t0, out_t1);
      closed_poll();
      return status;
    end
    return txlc_dp_slot(model, w_r0a, stale_r0a, w_r0b, stale_r0b, w_r1a, stale_r1a, w_r1b, stale_r1b,
                        out_t0, out_t1);
  endfunction

  // Count and print the C++ side's new errors apart from the sample errors, which would hide them
  function automatic void closed_poll();
    int total = txlc_cl_errors();
    while (closed_reported < total) begin
      string text = txlc_cl_message();
      errors++;
      closed_reported++;
      if (closed_reported <= 20) $display("[%0t] ERROR: closed loop: %s", $time, text);
    end
  endfunction

  // Suppression sums of every exact output sample, and the two analog copies compared
  function automatic void closed_output(int link, longint c, logic [31:0] word);
    logic [31:0] sent, made;
    if (!closed_source) return;
    void'(txlc_cl_output(link, c, int'(word)));
    if (closed_pins_only) return;
    sent = stream_sent(link, 1, c);
    made = stream_model(link, 1, c);
    if (sent != made) begin
      closed_copy_errors++;
      if (closed_copy_errors <= 10)
        $display("[%0t] ERROR: closed loop: slot %0d link %0d: the pins carried received I %0d Q %0d, the model's copy made I %0d Q %0d",
                 $time, c, link, word_i(sent), word_q(sent), word_i(made), word_q(made));
      errors++;
    end
  endfunction

  // Pick the source before the links plan their first slot
  initial begin
    string name = "bringup_traffic";
    int    closed_seed = 1;
    int    load_step_us = 0;
    closed_pins_only = 1'b0;
    closed_reported = 0;
    closed_copy_errors = 0;
    closed_cold_ms = 0.0;
    closed_run_us = 2000;
    closed_fault = "";
    closed_fault_us = 400;
    leakage_step_us = 0;
    leakage_step_db = 15.0;
    power_drop_us = 0;
    power_drop_len_us = 40;
    power_drop_db = 30.0;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", closed_seed));
    void'($value$plusargs("closed_run_us=%d", closed_run_us));
    void'($value$plusargs("load_step_us=%d", load_step_us));
    void'($value$plusargs("closed_fault=%s", closed_fault));
    void'($value$plusargs("closed_fault_us=%d", closed_fault_us));
    void'($value$plusargs("leakage_step_us=%d", leakage_step_us));
    void'($value$plusargs("leakage_step_db=%f", leakage_step_db));
    void'($value$plusargs("power_drop_us=%d", power_drop_us));
    void'($value$plusargs("power_drop_len_us=%d", power_drop_len_us));
    void'($value$plusargs("power_drop_db=%f", power_drop_db));
    foreach (CLOSED_NAMES[i])
      if (name == CLOSED_NAMES[i]) closed_source = 1'b1;
    foreach (PINS_NAMES[i])
      if (name == PINS_NAMES[i]) begin
        closed_source = 1'b1;
        closed_pins_only = 1'b1;
      end
    if (closed_source) begin
      if (txlc_cl_open(VARIANT, closed_seed, closed_run_us + 1000, load_step_us) != 0)
        fail("closed loop: the analog model refused its configuration");
      if (leakage_step_us > 0 && txlc_cl_leakage_step(leakage_step_us, leakage_step_db) != 0)
        fail("closed loop: the analog model refused the leakage step");

      // Drop the transmit power, and with it the reference, for a while
      if (power_drop_us > 0 && (txlc_cl_power_step(power_drop_us, -power_drop_db) != 0 ||
                                txlc_cl_power_step(power_drop_us + power_drop_len_us, 0.0) != 0))
        fail("closed loop: the analog model refused the power drop");
      if (power_drop_us > 0)
        $display("[%0t] closed loop: transmit power %0.1f dB down from %0d us for %0d us", $time, power_drop_db,
                 power_drop_us, power_drop_len_us);
      $display("[%0t] closed loop: links carry the analog path model, %0d branch%s%s%s%s", $time, txlc_cl_branches(),
               txlc_cl_branches() == 1 ? "" : "es",
               load_step_us > 0 ? $sformatf(", load change at %0d us", load_step_us) : "",
               leakage_step_us > 0 ? $sformatf(", leakage raised by %0.1f dB at %0d us", leakage_step_db, leakage_step_us) : "",
               closed_pins_only ? ", judged at the pins only" : "");
    end
  end

  // Every LDAC at the DAC pins, with its time and codes
  typedef struct {
    realtime               t;
    logic [7:0][15:0]      codes;
  } ldac_record_t;

  ldac_record_t dac_log [2][$];

  // Apply every LDAC at the DAC pins to the analog path
  // Tests judged at the pins apply it to the pin copy alone, because no model expects it.
  for (genvar d = 0; d < 2; d++) begin : closed_dac
    initial begin
      int seen = 0;
      int codes [8];
      forever begin
        wait (dac_ldacs[d] != seen);
        seen = dac_ldacs[d];
        if (!closed_source) continue;
        dac_log[d].push_back('{t: $realtime, codes: dac_outputs[d]});
        for (int j = 0; j < 8; j++) codes[j] = int'(dac_outputs[d][j]);
        if (closed_pins_only) void'(txlc_cl_plant_ldac(d, $realtime, codes));
        else void'(txlc_cl_ldac(d, $realtime, codes));
        closed_poll();
      end
    end
  end

  // Probe the restore domain's dp_clk ports, which the tap controllers drive
  // Every handshake is stamped with its dp_clk cycle counted from the SYSREF epoch, the cycle
  // grid on which the lockstep model places its slots.
  function automatic longint dp_cycle_now();
    return longint'($floor(($realtime - epoch0) / T_DP + 0.5));
  endfunction

  // Act slot of the step that issued each branch's newest codes, from the sequencer, -1 before any
  // The port alone cannot tell a step that acts a slot off from a step with a longer path.
  longint issue_act [2] = '{-1, -1};

  for (genvar b = 0; b < 2; b++) begin : closed_act
    if (VARIANT == 0 || b == 0) begin : probe
      always @(posedge dut.dp_clk)
        if (!dut.dp_rst && dut.branch[b].controlled.controller.sequencer.update_issue)
          issue_act[b] = longint'(dut.branch[b].controlled.controller.sequencer.act_slot);
    end
  end

  initial begin
    int codes [8];
    int settings [7];
    longint k, act, at;
    bit issue_planted;
    #1;
    issue_planted = 1'b0;
    if (closed_source && !closed_pins_only) forever begin
      @(posedge dut.dp_clk);
      if (dut.dp_rst) continue;
      k = dp_cycle_now();
      for (int b = 0; b < 2; b++) begin
        if (dut.restore.dp_update_valid[b] && dut.restore.dp_update_ready[b]) begin
          act = issue_act[b];
          at = k;
          for (int j = 0; j < 8; j++) codes[j] = int'(dut.restore.dp_update_codes[b][j]);

          // Plant a step one slot late, or an issue 97 cycles late, on the first issue of branch 0
          if (b == 0 && !issue_planted && (closed_fault == "act" || closed_fault == "late")) begin
            issue_planted = 1'b1;
            if (closed_fault == "act") begin
              act++;
              note("first issue of branch 0 moved one act slot later on purpose");
            end else begin
              at += 97;
              note("first issue of branch 0 moved 97 cycles later on purpose");
            end
          end
          if (b < txlc_cl_branches())
            void'(txlc_cl_rtl_issue(b, at, act, codes, int'(dut.restore.dp_update_limit[b])));
          else fail($sformatf("closed loop: DAC %0d takes an issued update, but has no tap controller in B", b));
        end
        if (b >= txlc_cl_branches()) continue;
        if (dut.restore.dp_return_valid[b]) begin
          for (int j = 0; j < 8; j++) codes[j] = int'(dut.restore.dp_return_codes[b][j]);
          settings[0] = int'(dut.restore.dp_return_step_limit[b]);
          settings[1] = int'(dut.restore.dp_return_det_window[b]);
          settings[2] = int'(dut.restore.dp_return_good_margin[b]);
          settings[3] = int'(dut.restore.dp_return_div_margin[b]);
          settings[4] = int'(dut.restore.dp_return_dig_margin[b]);
          settings[5] = int'(dut.restore.dp_return_ref_floor[b]);
          settings[6] = int'(dut.restore.dp_return_dither[b]);
          void'(txlc_cl_rtl_return(b, k, codes, settings));
        end
        if (dut.restore.dp_restore_done[b]) void'(txlc_cl_rtl_event(b, 1, k, 0));
        if (dut.restore.dp_update_done[b]) void'(txlc_cl_rtl_event(b, 2, k, int'(dut.restore.dp_update_dropped[b])));
      end
      closed_poll();
    end
  end

  // Print the lockstep model's notes as they come
  initial begin
    string text;
    #1;
    if (closed_source) forever begin
      wait_us(5.0);
      for (text = txlc_cl_note(); text != ""; text = txlc_cl_note()) begin
        note($sformatf("model: %s", text));
        trigger_note(text);
      end
    end
  end

  // ------------------------------------------------------------------
  // Supervisor trigger watch

  // Per branch: the model's detect slot of its first trigger, the state before it, and the restore
  bit     trigger_watch = 1'b0;
  int     trigger_count [2];
  int     trigger_phase [2];
  int     trigger_loads [2];
  longint trigger_slot [2] = '{-1, -1};
  bit     trigger_active [2];
  string  trigger_kind [2] = '{"", ""};
  longint restore_slot [2] = '{-1, -1};
  longint remeasure_slot [2] = '{-1, -1};

  // Per output stream, RTL and model: the start of the current run of samples equal to the
  // received sample, and the run reported as the bypass
  longint bypass_run [2][2] = '{'{-1, -1}, '{-1, -1}};
  longint bypass_from [2][2] = '{'{-1, -1}, '{-1, -1}};

  // Per output stream, RTL and model: samples of slots d + 1 to d + 7 that differ from the received sample
  int     changed_before_bypass [2][2] = '{'{0, 0}, '{0, 0}};

  // Slots from a detect decision to the first bypassed sample of its trigger (Supervisor rules)
  localparam int TRIGGER_BYPASS_SLOTS = 8;

  localparam string PHASE_NAMES [7] = '{"load", "measure", "ramp", "track", "canceller snapshot", "restore wait",
                                        "re-measure"};

  function automatic string phase_name(int phase);
    return (phase >= 0 && phase < 7) ? PHASE_NAMES[phase] : $sformatf("phase %0d", phase);
  endfunction

  function automatic int stream_branch(int stream);
    return VARIANT == 0 ? stream : 0;
  endfunction

  // Keep the kind of each branch's first trigger from the model's note
  function automatic void trigger_note(string text);
    int b;
    longint slot;
    if (!trigger_watch || text.len() < 18 || text.substr(text.len() - 17, text.len() - 1) != "restore requested") return;
    if ($sscanf(text, "branch %d:", b) != 1 || b < 0 || b > 1 || trigger_kind[b] != "") return;
    trigger_kind[b] = text;
    if ($sscanf(text, "branch %d: divergence at slot %d", b, slot) == 2) trigger_kind[b] = "divergence";
    if ($sscanf(text, "branch %d: lost reference at slot %d", b, slot) == 2) trigger_kind[b] = "lost reference";
  endfunction

  // Follow one run of outputs equal to the received sample, and report it once it has held 64 slots
  function automatic void follow_bypass(int stream, int side, longint c, bit equal);
    longint d = trigger_slot[stream_branch(stream)];
    string  who = "the RTL's";
    if (side != 0) who = "the lockstep model's";
    if (bypass_from[side][stream] >= 0) return;
    if (!equal) bypass_run[side][stream] = -1;
    else if (bypass_run[side][stream] < 0) bypass_run[side][stream] = c;
    if (bypass_run[side][stream] >= 0 && c - bypass_run[side][stream] >= 63) begin
      bypass_from[side][stream] = bypass_run[side][stream];
      note($sformatf("T%0d: %s output equals the received sample from slot %0d, detect slot %0d + %0d",
                     stream, who, bypass_from[side][stream], d,
                     bypass_from[side][stream] - d));
    end
  endfunction

  // Watch each checked slot for the model's trigger, then for the bypass of the RTL and the model
  function automatic void closed_trigger_watch(longint c, logic [31:0] got [2], int expected [2]);
    int running, issues, loads, triggers, phase;
    string state;
    if (!trigger_watch) return;
    for (int b = 0; b < txlc_cl_branches(); b++) begin
      void'(txlc_cl_controller(b, running, issues, loads, triggers, phase));
      if (triggers > trigger_count[b] && trigger_slot[b] < 0) begin
        trigger_slot[b] = c;
        trigger_active[b] = 1'b1;
        state = "pre-cancelling";
        for (int j = 0; j < 2; j++)
          if (stream_branch(j) == b && sample_of(expected[j]) == sample_of(stream_sent(j, 1, c))) begin
            trigger_active[b] = 1'b0;
            state = "not changing the output";
          end
        note($sformatf("branch %0d: model trigger at detect slot %0d in the %s phase after %0d canceller loads, canceller %s",
                       b, c, phase_name(trigger_phase[b]), trigger_loads[b], state));
      end else if (triggers > trigger_count[b]) begin
        note($sformatf("branch %0d: another model trigger at slot %0d", b, c));
      end
      trigger_count[b] = triggers;
      if (trigger_slot[b] < 0) begin
        if (loads > trigger_loads[b])
          note($sformatf("branch %0d: model canceller load %0d in force from slot %0d, %s phase", b, loads, c + 1,
                         phase_name(phase)));
        trigger_phase[b] = phase;
        trigger_loads[b] = loads;
      end else if (restore_slot[b] < 0 && phase == 6) begin
        restore_slot[b] = c;
        note($sformatf("branch %0d: restore done, the model re-measures from slot %0d", b, c));
      end else if (restore_slot[b] >= 0 && remeasure_slot[b] < 0 && phase != 6) begin
        remeasure_slot[b] = c;
        note($sformatf("branch %0d: re-measure over at slot %0d, %s phase", b, c, phase_name(phase)));
      end
    end
    for (int j = 0; j < 2; j++) begin
      logic [27:0] received = sample_of(stream_sent(j, 1, c));
      longint      d = trigger_slot[stream_branch(j)];
      if (d < 0) continue;
      follow_bypass(j, 0, c, sample_of(got[j]) == received);
      follow_bypass(j, 1, c, sample_of(expected[j]) == received);
      if (c > d && c < d + TRIGGER_BYPASS_SLOTS) begin
        if (sample_of(got[j]) != received) changed_before_bypass[0][j]++;
        if (sample_of(expected[j]) != received) changed_before_bypass[1][j]++;
      end
    end
  endfunction

  // Plant one fault when asked to: a wrong code in the analog path, or a wrong sample on link 0
  initial begin
    int codes [8];
    #1;
    if (closed_source && closed_fault != "") begin
      #(real'(closed_fault_us) * 1.0e6);
      case (closed_fault)
        "code": begin
          foreach (codes[j]) codes[j] = 32'h8000;
          codes[0] = 32'h8400;
          void'(txlc_cl_plant_ldac(0, $realtime, codes));
          note("code 0x8400 on DAC 0 channel 0 applied to the analog path on purpose, not at the pins");
        end
        "issue", "act", "late": ;
        "sample": begin
          link0.corrupt_slot = link0.slot_now + 16;
          note($sformatf("received sample of link 0 slot %0d to be corrupted on purpose", link0.slot_now + 16));
        end
        default: fail($sformatf("closed loop: no planted fault named %s", closed_fault));
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Suppression

  // Print the intervals since the cold start and, when asked, hold them to the targets
  task automatic closed_report(bit targets);
    real end_ms, analog_db, total_db;
    int  samples;
    real settled_ms, analog_min, digital_min, last_ms;
    int  counted;
    for (int b = 0; b < txlc_cl_branches(); b++) begin
      settled_ms = 0.0;
      analog_min = 1.0e9;
      digital_min = 1.0e9;
      last_ms = 0.0;
      counted = 0;
      for (int k = 0; txlc_cl_interval(b, k, end_ms, analog_db, total_db, samples) == 0; k++) begin
        real since = end_ms - closed_cold_ms;
        if (samples < 1000 || since <= 0.0) continue;
        counted++;
        last_ms = since;
        if (k % 4 == 3 || since < 1.0)
          note($sformatf("branch %0d at %6.2f ms after cold: analog %5.1f dB, total %5.1f dB, digital %5.1f dB",
                         b, since, analog_db, total_db, total_db - analog_db));
        if (analog_db < 25.0) settled_ms = since;
        if (since >= 20.0) begin
          if (analog_db < analog_min) analog_min = analog_db;
          if (total_db - analog_db < digital_min) digital_min = total_db - analog_db;
        end
      end
      if (last_ms >= 20.0)
        note($sformatf("branch %0d: %0d intervals to %0.2f ms, analog at 25 dB or more from %0.2f ms, from 20 ms analog min %0.1f dB, digital min %0.1f dB",
                       b, counted, last_ms, settled_ms, analog_min, digital_min));
      else
        note($sformatf("branch %0d: %0d intervals to %0.2f ms, last under 25 dB analog at %0.2f ms", b, counted, last_ms, settled_ms));
      if (targets) begin
        if (last_ms < 25.0) fail($sformatf("branch %0d: intervals reach only %0.2f ms after cold, 25 ms needed", b, last_ms));
        if (settled_ms > 20.0) fail($sformatf("branch %0d: analog stage under 25 dB until %0.2f ms", b, settled_ms));
        if (analog_min < 25.0) fail($sformatf("branch %0d: analog stage %0.1f dB after 20 ms, 25 dB needed", b, analog_min));
        if (digital_min < 20.0) fail($sformatf("branch %0d: digital stage %0.1f dB after 20 ms, 20 dB needed", b, digital_min));
      end
    end
  endtask

  // Every update that the model expects must have reached the pins, and no model error may go unseen
  task automatic closed_finish();
    int rtl_left, model_left;
    int running, issues, loads, triggers, phase;
    if (!closed_source) return;
    if (closed_pins_only) begin
      closed_poll();
      note($sformatf("closed loop: judged at the pins, %0d errors of the C++ side in all", closed_reported));
      return;
    end
    for (int b = 0; b < txlc_cl_branches(); b++) begin
      void'(txlc_cl_controller(b, running, issues, loads, triggers, phase));
      note($sformatf("branch %0d: model controller running %0d, %0d code sets issued, %0d canceller loads, %0d restores, phase %0d",
                     b, running, issues, loads, triggers, phase));

      // Allow the model's newest issues the time that the RTL needs to make them at the port
      void'(txlc_cl_unmatched(b, last_w - 256, rtl_left, model_left));
      if (rtl_left != 0) fail($sformatf("closed loop: branch %0d issued %0d code sets that the model did not", b, rtl_left));
      if (model_left != 0) fail($sformatf("closed loop: the model issued %0d code sets on branch %0d that the RTL did not", model_left, b));
    end
    // Allow an update issued in the last 1,280 slots its frames, up to 1,208 slots for eight
    for (int d = 0; d < 2; d++) begin
      int left = txlc_cl_outstanding(d, last_w - 1280);
      int in_flight = txlc_cl_outstanding(d, last_w) - left;
      if (in_flight != 0) note($sformatf("closed loop: %0d updates of DAC %0d still on its bus at the end", in_flight, d));
      if (left != 0)
        fail($sformatf("closed loop: %0d updates of DAC %0d expected by the model never reached the pins", left, d));
    end
    note($sformatf("closed loop: %0d received samples differ between the pin copy and the model's copy", closed_copy_errors));
    closed_poll();
    note($sformatf("closed loop: %0d errors of the C++ side in all", closed_reported));
  endtask

  // ------------------------------------------------------------------
  // Stand-in for the tap controllers

  // The model's own requests drive the restore domain's dp_clk ports in place of the missing
  // controllers, each a fixed number of cycles after its slot. The model runs behind the pins by
  // the checker's lag, well under this delay, so every request is known before it is due.
  localparam int STANDIN_DELAY = 400;

  logic [1:0]            standin_update_valid = '0;
  logic [1:0][7:0][15:0] standin_update_codes = '0;
  logic [1:0][12:0]      standin_update_limit = '0;
  logic [1:0]            standin_good_valid = '0;
  logic [1:0][7:0][15:0] standin_good_codes = '0;
  logic [1:0]            standin_return_request = '0;
  logic [1:0]            standin_loaded_valid = '0;
  logic [1:0]            standin_restore_valid = '0;
  logic [1:0]            standin_restore_cause = '0;
  int                    standin_transfers [2];
  bit                    standin_planted = 1'b0;

  task automatic standin_drive();
    force dut.restore.dp_update_valid = standin_update_valid;
    force dut.restore.dp_update_codes = standin_update_codes;
    force dut.restore.dp_update_limit = standin_update_limit;
    force dut.restore.dp_good_valid = standin_good_valid;
    force dut.restore.dp_good_codes = standin_good_codes;
    force dut.restore.dp_return_request = standin_return_request;
    force dut.restore.dp_loaded_valid = standin_loaded_valid;
    force dut.restore.dp_restore_valid = standin_restore_valid;
    force dut.restore.dp_restore_cause = standin_restore_cause;
  endtask

  function automatic bit standin_ready(int b, int kind);
    case (kind)
      1: return dut.restore.dp_good_ready[b];
      2: return dut.restore.dp_update_ready[b];
      3: return dut.restore.dp_return_ready[b];
      4: return dut.restore.dp_restore_ready[b];
      default: return 1'b0;
    endcase
  endfunction

  function automatic void standin_set(int b, int kind, bit level);
    case (kind)
      1: standin_good_valid[b] = level;
      2: standin_update_valid[b] = level;
      3: standin_return_request[b] = level;
      4: standin_restore_valid[b] = level;
      default: ;
    endcase
  endfunction

  // Make one transfer when its cycle has come, and acknowledge the returned codes after a return
  task automatic standin_transfer(int b, int kind, longint slot, int codes [8], int value);
    longint due = 2 * slot + 35 + STANDIN_DELAY;
    if (dp_cycle_now() > due)
      fail($sformatf("closed loop: stand-in request of kind %0d for slot %0d reached the port %0d cycles late",
                     kind, slot, dp_cycle_now() - due));
    while (dp_cycle_now() < due) @(posedge dut.dp_clk);
    #1;
    for (int j = 0; j < 8; j++) begin
      if (kind == 1) standin_good_codes[b][j] = 16'(codes[j]);
      if (kind == 2) standin_update_codes[b][j] = 16'(codes[j]);
    end
    if (kind == 2) standin_update_limit[b] = 13'(value);

    // Plant a wrong code in the first update when asked to
    // Lower the code, because the first measurement step is already at the step limit and the
    // master would clamp a raised code back to what the model expects.
    if (kind == 2 && closed_fault == "issue" && b == 0 && !standin_planted) begin
      standin_update_codes[b][0] = standin_update_codes[b][0] - 16'd1;
      standin_planted = 1'b1;
      note($sformatf("stand-in update of slot %0d sent with channel 0 one code off on purpose", slot));
    end
    if (kind == 4) standin_restore_cause[b] = value[0];
    standin_set(b, kind, 1'b1);
    standin_drive();
    do @(posedge dut.dp_clk); while (!standin_ready(b, kind));
    #1;
    standin_set(b, kind, 1'b0);
    standin_drive();
    standin_transfers[b]++;
    if (kind == 3) begin
      do @(posedge dut.dp_clk); while (!dut.restore.dp_return_valid[b]);
      #1;
      standin_loaded_valid[b] = 1'b1;
      standin_drive();
      do @(posedge dut.dp_clk); while (!dut.restore.dp_loaded_ready[b]);
      #1;
      standin_loaded_valid[b] = 1'b0;
      standin_drive();
    end
  endtask

  // Make the requests one after the other; two of one slot on different ports therefore start
  // a few cycles apart, which the lateness check reports
  task automatic standin_run(int b);
    longint slot;
    int     codes [8];
    int     value;
    int     kind;
    forever begin
      @(posedge dut.dp_clk);
      kind = txlc_cl_request(b, slot, codes, value);
      if (kind != 0) standin_transfer(b, kind, slot, codes, value);
    end
  endtask

  // Start the stand-in and the model's controllers together at a multiframe boundary
  task automatic standin_start();
    longint start = (mf_now() + 2) * MF_WORDS;
    standin_drive();
    for (int b = 0; b < txlc_cl_branches(); b++) begin
      void'(txlc_cl_standin(b, start));
      standin_transfers[b] = 0;
    end
    fork
      standin_run(0);
      if (txlc_cl_branches() > 1) standin_run(1);
    join_none
    note($sformatf("stand-in drives the restore domain for the model's controllers from slot %0d", start));
  endtask

  // ------------------------------------------------------------------
  // Tests

  function automatic cfg_t closed_cfg(int branch, bit active);
    cfg_t c = default_cfg(branch);
    c.dint = VARIANT == 0 ? 26 : 56;
    c.frac = VARIANT == 0 ? 0 : 16;
    c.mu_shift = 17;
    c.active = active;
    c.adapt = active;
    return c;
  endfunction

  // Host-configured canceller on the analog model's samples, DAC pins idle
  task automatic test_closed_loop_harness();
    cfg_t sets [$];
    bring_up();
    if (errors != 0) return;
    for (int b = 0; b < (VARIANT == 0 ? 2 : 1); b++) begin
      cfg_t c = closed_cfg(b, 1'b1);
      write_branch(c, 1'b0);
      sets.push_back(c);
    end
    check_no_error("configuration writes");
    commit(sets);
    closed_cold_ms = txlc_cl_now_ns(0) / 1.0e6;
    mark_checks();
    note($sformatf("canceller adapting on the analog path from zero, running %0d multiframes", run_mf));
    for (int m = 0; m < run_mf; m++) begin
      wait_mf(1);
      if (m % 8 == 7 || m == run_mf - 1)
        note($sformatf("multiframe %0d, exact checks T0 %0d T1 %0d, mismatches %0d", mf_now(),
                       exact_checks[0], exact_checks[1], mismatches));
    end
    require_recovery((run_mf - 1) * MF_WORDS, "closed loop");
    for (int j = 0; j < 2; j++)
      if (changed_checks[j] < (run_mf - 1) * MF_WORDS / 2)
        fail($sformatf("only %0d samples on T%0d differ from the received stream, the canceller looks idle", changed_checks[j], j));
    check_idle_pins("closed loop without AUTO");
    closed_report(1'b0);
    no_retrain("closed loop");
    check_no_error("closed loop");
  endtask

  // The model's controllers through the stand-in, the DAC masters, the pins and the analog path
  // The RTL's canceller stays in bypass while the model's follows its controller, so the cleaned
  // output is not compared here; the two analog copies and every frame are.
  task automatic test_closed_loop_standin();
    cfg_t sets [$];
    real  end_ns;
    int   running, issues, loads, triggers, phase;
    bring_up();
    if (errors != 0) return;
    for (int b = 0; b < (VARIANT == 0 ? 2 : 1); b++) begin
      cfg_t c = closed_cfg(b, 1'b0);
      write_branch(c, 1'b0);
      sets.push_back(c);
    end
    commit(sets);
    if (txlc_cl_host_settings(256, 8, 6492, 32535, 8173, 64, 16) != 0) fail("closed loop: host settings out of range");
    compare_outputs = 1'b0;
    standin_start();
    closed_cold_ms = txlc_cl_now_ns(0) / 1.0e6;
    end_ns = txlc_cl_now_ns(0) + real'(closed_run_us) * 1.0e3;
    mark_checks();
    while (txlc_cl_now_ns(0) < end_ns) begin
      wait_us(100.0);
      void'(txlc_cl_controller(0, running, issues, loads, triggers, phase));
      note($sformatf("%0.2f ms, exact checks T0 %0d T1 %0d, mismatches %0d, branch 0 phase %0d, %0d code sets, DAC 0 LDAC %0d",
                     txlc_cl_now_ns(0) / 1.0e6 - closed_cold_ms, exact_checks[0], exact_checks[1], mismatches,
                     phase, issues, dac_ldacs[0]));
    end
    for (int b = 0; b < txlc_cl_branches(); b++) begin
      void'(txlc_cl_controller(b, running, issues, loads, triggers, phase));
      if (issues < 2) fail($sformatf("stand-in: branch %0d issued %0d code sets, the loop did not run", b, issues));
      if (dac_ldacs[b] < 2) fail($sformatf("stand-in: DAC %0d saw %0d LDAC pulses", b, dac_ldacs[b]));
      note($sformatf("stand-in: branch %0d made %0d transfers", b, standin_transfers[b]));
    end
    require_recovery(MF_WORDS, "stand-in");
    closed_report(1'b0);
    check_no_error("stand-in");
  endtask

  // Hand the branches to their tap controllers with one commit
  task automatic closed_auto(int window_log2, output bit ok);
    logic [15:0] data;
    cfg_t sets [$];
    ok = 1'b0;

    // Set the detection window before AUTO, because the lockstep model takes no later setting write
    if (window_log2 != 8) begin
      for (int b = 0; b < (VARIANT == 0 ? 2 : 1); b++)
        reg_write(b == 0 ? REG_B0_DET_WINDOW : REG_B1_DET_WINDOW, 16'(window_log2));
      wait_us(10.0);
      for (int b = 0; b < (VARIANT == 0 ? 2 : 1); b++)
        reg_expect(b == 0 ? REG_B0_DET_WINDOW : REG_B1_DET_WINDOW, 16'(window_log2), 16'hFFFF,
                   $sformatf("DET_WINDOW %0d of branch %0d", window_log2, b));
    end
    reg_write(REG_ERROR, 16'h000F);
    reg_write(REG_B0_BR_MODE, 16'h0004);
    reg_read(REG_ERROR, data);
    if (data[0] || data[1]) begin
      fail($sformatf("closed loop cannot run: BR_MODE rejects AUTO (ERROR %04h), so the tap controller is not in the top level", data));
      return;
    end
    if (txlc_cl_host_settings(256, window_log2, 6492, 32535, 8173, 64, 16) != 0)
      fail("closed loop: host settings out of range");
    for (int b = 0; b < (VARIANT == 0 ? 2 : 1); b++) begin
      cfg_t c = closed_cfg(b, 1'b0);
      c.auto_mode = 1;
      write_branch(c, 1'b0);
      sets.push_back(c);
    end
    check_no_error("AUTO writes");
    commit(sets);
    ok = errors == 0;
  endtask

  // From cold under AUTO, every sample, code and frame compared with the model
  task automatic test_closed_loop_cold(bit targets);
    bit   ok;
    real  end_ns;
    bring_up();
    if (errors != 0) return;
    closed_auto(8, ok);
    if (!ok) return;
    closed_cold_ms = txlc_cl_now_ns(0) / 1.0e6;
    end_ns = txlc_cl_now_ns(0) + real'(closed_run_us) * 1.0e3;
    mark_checks();
    while (txlc_cl_now_ns(0) < end_ns) begin
      wait_us(100.0);
      note($sformatf("%0.2f ms after cold, exact checks T0 %0d T1 %0d, mismatches %0d",
                     txlc_cl_now_ns(0) / 1.0e6 - closed_cold_ms, exact_checks[0], exact_checks[1], mismatches));
    end
    closed_report(targets);
    no_retrain("closed loop");
    check_no_error("closed loop");
  endtask

  // A divergence (leakage step) or a lost reference (power drop) during the pre-cancelled response
  // measurement: the bypass, the restore and the re-measure compared with the model, and the slots
  // from which each output is bypassed
  task automatic test_closed_loop_trigger();
    bit    ok, done;
    real   end_ns, report_ns;
    string cause = "divergence";
    string change = "leakage step";
    if ((leakage_step_us > 0) == (power_drop_us > 0)) begin
      fail("closed_loop_trigger needs either a leakage step (+leakage_step_us) or a power drop (+power_drop_us)");
      return;
    end
    if (power_drop_us > 0) begin
      cause = "lost reference";
      change = "power drop";
    end
    bring_up();
    if (errors != 0) return;
    trigger_watch = 1'b1;
    closed_auto(6, ok);
    if (!ok) return;
    closed_cold_ms = txlc_cl_now_ns(0) / 1.0e6;
    note($sformatf("cold start at %0.1f us of analog time, %s %0.1f us after it", closed_cold_ms * 1.0e3, change,
                   real'(leakage_step_us + power_drop_us) - closed_cold_ms * 1.0e3));
    end_ns = txlc_cl_now_ns(0) + real'(closed_run_us) * 1.0e3;
    report_ns = txlc_cl_now_ns(0);
    mark_checks();

    // Run until every branch has re-measured and one more multiframe is checked
    done = 1'b0;
    while (!done && txlc_cl_now_ns(0) < end_ns) begin
      wait_us(5.0);
      done = 1'b1;
      for (int b = 0; b < txlc_cl_branches(); b++)
        if (remeasure_slot[b] < 0 || last_w < remeasure_slot[b] + MF_WORDS) done = 1'b0;
      if (txlc_cl_now_ns(0) >= report_ns + 50.0e3) begin
        report_ns = txlc_cl_now_ns(0);
        note($sformatf("%0.3f ms after cold, exact checks T0 %0d T1 %0d, mismatches %0d",
                       report_ns / 1.0e6 - closed_cold_ms, exact_checks[0], exact_checks[1], mismatches));
      end
    end

    // Report what never came
    for (int b = 0; b < txlc_cl_branches(); b++) begin
      if (trigger_slot[b] < 0) begin
        fail($sformatf("branch %0d: no trigger within %0d us of the cold start", b, closed_run_us));
        continue;
      end
      if (trigger_kind[b] != cause)
        fail($sformatf("branch %0d: the first trigger was not a %s (model note: %s)", b, cause, trigger_kind[b]));
      if (trigger_phase[b] != 1 || trigger_loads[b] == 0)
        fail($sformatf("branch %0d: trigger in the %s phase after %0d canceller loads, not in the pre-cancelled measurement",
                       b, phase_name(trigger_phase[b]), trigger_loads[b]));
      if (!trigger_active[b])
        fail($sformatf("branch %0d: the model's canceller left the output unchanged at the detect slot", b));
      if (restore_slot[b] < 0) fail($sformatf("branch %0d: no restore done after the trigger", b));
      else if (remeasure_slot[b] < 0) fail($sformatf("branch %0d: re-measure not over by the end", b));
    end
    for (int j = 0; j < 2; j++) begin
      if (trigger_slot[stream_branch(j)] < 0) continue;
      if (bypass_from[0][j] < 0) fail($sformatf("T%0d: no bypass of the RTL's output after the trigger", j));
      if (bypass_from[1][j] < 0) fail($sformatf("T%0d: no bypass of the lockstep model's output after the trigger", j));
    end
    require_recovery(MF_WORDS, "closed loop trigger");
    no_retrain("closed loop trigger");
    check_no_error("closed loop trigger");
  endtask

  // ------------------------------------------------------------------
  // Trigger judged in the slot of a canceller load

  // Canceller commands and snapshot starts of branch 0's tap controller, with the slot of each
  // Keep the low 25 bits of the datapath's slot count, which equal the model's slot as the act
  // slots of the issue port do.
  bit     load_watch = 1'b0;
  longint command_slots [$];
  bit     command_loads [$];
  longint snapshot_slots [$];
  int     snapshot_firsts [$];

  always @(posedge dut.dp_clk)
    if (load_watch && !dut.dp_rst) begin
      if (dut.branch[0].controlled.command_valid) begin
        command_slots.push_back(longint'(dut.sample_slot[24:0]));
        command_loads.push_back(dut.branch[0].controlled.command_active);
      end
      if (dut.snap_start[0]) begin
        snapshot_slots.push_back(longint'(dut.sample_slot[24:0]));
        snapshot_firsts.push_back(int'(dut.snapshot_tags.snap_first[0]));
      end
    end

  // Slot of the first command of a kind at or after a slot, -1 if none
  function automatic longint command_at(longint from, bit load);
    foreach (command_slots[k])
      if (command_slots[k] >= from && command_loads[k] == load) return command_slots[k];
    return -1;
  endfunction

  // A lost reference detected in the act slot of the baseline snapshot's close, which loads the
  // pre-canceller at the multiframe boundary right after it, before the trigger's bypass command
  // The set is taken at slot 512j. A bad reference CRC late in multiframe j + 3 makes its last
  // window a skipped member, so the baseline snapshot starts again with the window of F = 512(j + 5)
  // and its close acts in the last slot before a boundary. The reach of the aligner (DINT and
  // three interpolation taps) sets which reference words reach a window.
  task automatic test_closed_loop_trigger_load();
    cfg_t        sets [$];
    cfg_t        c;
    logic [15:0] data;
    bit          done;
    real         end_ns, report_ns;
    int          detect_slots, solve_slots, snapshot_samples, command_delay, per_slot, reach;
    int          window_log2 = 6;
    longint      j, crc_slot, snapshot_first, close_slot, window_first, window_last, drop_first;
    longint      load_slot, boundary, bypass_slot, restart_slot;
    int          restart_first, snapshots_seen, commands_seen;
    bit          restart_found;

    bring_up();
    if (errors != 0) return;
    trigger_watch = 1'b1;
    void'(txlc_cl_schedule(detect_slots, solve_slots, snapshot_samples, command_delay));
    per_slot = VARIANT == 0 ? 1 : 2;

    // Hand branch 0 alone to its controller at DET_WINDOW 6
    reg_write(REG_B0_DET_WINDOW, 16'(window_log2));
    wait_us(10.0);
    reg_expect(REG_B0_DET_WINDOW, 16'(window_log2), 16'hFFFF, "DET_WINDOW of branch 0");
    reg_write(REG_ERROR, 16'h000F);
    reg_write(REG_B0_BR_MODE, 16'h0004);
    reg_read(REG_ERROR, data);
    if (data[0] || data[1]) begin
      fail($sformatf("BR_MODE rejects AUTO (ERROR %04h), so the tap controller is not in the top level", data));
      return;
    end
    if (txlc_cl_host_settings(256, window_log2, 6492, 32535, 8173, 64, 16) != 0)
      fail("closed loop: host settings out of range");
    c = closed_cfg(0, 1'b0);
    c.auto_mode = 1;
    write_branch(c, 1'b0);
    sets.push_back(c);
    check_no_error("AUTO write");
    load_watch = 1'b1;
    commit(sets);
    if (errors != 0) return;
    closed_cold_ms = txlc_cl_now_ns(0) / 1.0e6;

    // Plan every slot from the set's first slot
    // The step on the skipped window restarts the snapshot in its act slot, with the next window.
    j = cfg_first_slot / MF_WORDS;
    crc_slot = (j + 3) * MF_WORDS + 470;
    reach = (c.dint + 3 + per_slot - 1) / per_slot;
    snapshot_first = ((crc_slot + reach) / (1 << window_log2) + 1) * (1 << window_log2) + solve_slots;
    close_slot = snapshot_first + snapshot_samples / per_slot + solve_slots - 1;
    window_last = close_slot - detect_slots;
    window_first = window_last - (1 << window_log2) + 1;
    note($sformatf("set taken at slot %0d (j = %0d): reference CRC error at slot %0d, baseline snapshot from slot %0d, its close and detect slot d = %0d",
                   cfg_first_slot, j, crc_slot, snapshot_first, close_slot));

    // Spoil one reference word of the branch
    link0.add_fault(FAULT_CRC, crc_slot, 1, 1);

    // Drop the reference that reaches the window of d through the aligner's delay and taps
    drop_first = window_first - reach;
    if (txlc_cl_reference_drop(0, drop_first, window_last, -30.0) != 0) begin
      fail($sformatf("closed loop: the analog model refused the reference drop for slots %0d to %0d", drop_first, window_last));
      return;
    end
    note($sformatf("reference 30 dB down in slots %0d to %0d, which the aligner (DINT %0d) delivers to the window of slots %0d to %0d",
                   drop_first, window_last, c.dint, window_first, window_last));

    end_ns = txlc_cl_now_ns(0) + real'(closed_run_us) * 1.0e3;
    report_ns = txlc_cl_now_ns(0);
    mark_checks();
    snapshots_seen = 0;
    commands_seen = 0;

    // Run until the re-measure is over and one more multiframe is checked
    done = 1'b0;
    while (!done && txlc_cl_now_ns(0) < end_ns) begin
      wait_us(5.0);
      for (; snapshots_seen < snapshot_slots.size(); snapshots_seen++)
        note($sformatf("RTL snap_start in slot %0d, first window %0d (low 16 bits)", snapshot_slots[snapshots_seen],
                       snapshot_firsts[snapshots_seen]));
      for (; commands_seen < command_slots.size(); commands_seen++)
        note($sformatf("RTL canceller command in slot %0d: %s", command_slots[commands_seen],
                       command_loads[commands_seen] ? "load" : "bypass"));
      done = remeasure_slot[0] >= 0 && last_w >= remeasure_slot[0] + MF_WORDS;
      if (txlc_cl_now_ns(0) >= report_ns + 50.0e3) begin
        report_ns = txlc_cl_now_ns(0);
        note($sformatf("%0.3f ms after cold, exact checks T0 %0d T1 %0d, mismatches %0d",
                       report_ns / 1.0e6 - closed_cold_ms, exact_checks[0], exact_checks[1], mismatches));
      end
    end
    load_watch = 1'b0;

    // Require the snapshot's restart with the window of F
    restart_found = 1'b0;
    foreach (snapshot_slots[k])
      if (snapshot_slots[k] < close_slot) begin
        restart_found = 1'b1;
        restart_slot = snapshot_slots[k];
        restart_first = snapshot_firsts[k];
      end
    if (!restart_found) fail($sformatf("no snap_start of branch 0 before slot %0d", close_slot));
    else if (restart_first != int'(snapshot_first % 65536))
      fail($sformatf("the last snapshot before slot %0d started in slot %0d with the window of slot %0d (low 16 bits), %0d planned",
                     close_slot, restart_slot, restart_first, snapshot_first % 65536));

    // Require a lost reference detected at d
    if (trigger_slot[0] < 0) begin
      fail($sformatf("branch 0: no trigger within %0d us of the cold start", closed_run_us));
    end else begin
      if (trigger_kind[0] != "lost reference")
        fail($sformatf("branch 0: the first trigger was not a lost reference (model note: %s)", trigger_kind[0]));
      if (trigger_slot[0] != close_slot)
        fail($sformatf("branch 0: trigger at detect slot %0d, %0d planned", trigger_slot[0], close_slot));
    end

    // Require the load in slot d, its boundary before the bypass command
    load_slot = command_at(close_slot, 1'b1);
    bypass_slot = command_at(close_slot, 1'b0);
    if (load_slot != close_slot) begin
      fail($sformatf("no RTL cfg_valid with cfg_active 1 in slot %0d (first load at or after it: %0d)", close_slot, load_slot));
    end else begin
      boundary = (load_slot / MF_WORDS + 1) * MF_WORDS;
      note($sformatf("RTL load sent in slot d = %0d, its boundary at d + %0d", close_slot, boundary - close_slot));
      if (boundary >= close_slot + command_delay)
        fail($sformatf("the load's boundary, slot %0d, is not before the bypass command slot %0d", boundary,
                       close_slot + command_delay));
    end
    if (bypass_slot != close_slot + command_delay)
      fail($sformatf("the RTL's bypass command after the trigger left in slot %0d, %0d expected", bypass_slot,
                     close_slot + command_delay));
    else note($sformatf("RTL bypass command in slot d + %0d", bypass_slot - close_slot));

    // Require both outputs bypassed from d + 8
    for (int s = 0; s < 2; s++) begin
      if (stream_branch(s) != 0) continue;
      note($sformatf("T%0d: %0d samples of the RTL and %0d of the model differ from the received sample in slots d + 1 to d + %0d",
                     s, changed_before_bypass[0][s], changed_before_bypass[1][s], TRIGGER_BYPASS_SLOTS - 1));
      for (int side = 0; side < 2; side++) begin
        string who = side == 0 ? "the RTL's" : "the lockstep model's";
        if (bypass_from[side][s] < 0) fail($sformatf("T%0d: no bypass of %s output after the trigger", s, who));
        else if (bypass_from[side][s] > close_slot + TRIGGER_BYPASS_SLOTS)
          fail($sformatf("T%0d: %s output is bypassed only from slot d + %0d", s, who, bypass_from[side][s] - close_slot));
      end
    end

    // Require the restore and the re-measure
    if (restore_slot[0] < 0) fail("branch 0: no restore done after the trigger");
    else if (remeasure_slot[0] < 0) fail("branch 0: re-measure not over by the end");
    require_recovery(MF_WORDS, "closed loop trigger load");
    no_retrain("closed loop trigger load");
    check_no_error("closed loop trigger load");
  endtask

  // Radio reference stopped in traffic under AUTO: restore of the last good codes within 100 us
  task automatic test_closed_restore_lost_reference();
    bit ok;
    bring_up();
    if (errors != 0) return;
    closed_auto(8, ok);
    if (!ok) return;
    fail("restore_lost_reference: not written yet, because the lockstep model does not follow a dp reset under AUTO");
  endtask

  // Step limit lowered under AUTO, then divergence
  task automatic test_closed_step_limit_lowered();
    bit ok;
    bring_up();
    if (errors != 0) return;
    closed_auto(8, ok);
    if (!ok) return;
    fail("step_limit_lowered: not written yet, because the lockstep model does not yet take host setting writes under AUTO");
  endtask

  // ------------------------------------------------------------------
  // Tap controller status at the pins

  // Measurement step min(N * STEP_LIMIT, 256) at the reset step limit
  localparam int MEASURE_DELTA = 256;
  localparam logic [15:0] IDLE_CODE = 16'h8000;

  // 30 us of link words
  localparam int STALL_30US_WORDS = 1843;

  localparam string TAP_STATUS_NAMES [7] = '{"TAP_STATE", "TAP_RESIDUAL_LO", "TAP_RESIDUAL_HI", "TAP_BASELINE_LO",
                                             "TAP_BASELINE_HI", "TAP_UPDATES", "TAP_RESTORES"};

  // Hand branch 0 to its tap controller, or take it back, with one commit
  task automatic pins_auto(bit on);
    cfg_t sets [$];
    cfg_t c = closed_cfg(0, 1'b0);
    c.auto_mode = on;
    write_branch(c, 1'b0);
    check_no_error(on ? "AUTO 1 writes" : "AUTO 0 writes");
    sets.push_back(c);
    commit(sets);
    note($sformatf("branch 0 committed with AUTO %0d", on));
  endtask

  // Request the smallest detection window for branch 0 and see it read back
  task automatic pins_window();
    reg_write(REG_B0_DET_WINDOW, 16'd6);
    wait_us(10.0);
    reg_expect(REG_B0_DET_WINDOW, 16'd6, 16'hFFFF, "DET_WINDOW 6 before AUTO");
    check_no_error("DET_WINDOW 6");
  endtask

  // Tell whether one channel alone moved from the base, by the measurement step
  function automatic bit measure_step(logic [7:0][15:0] codes, logic [15:0] base);
    int moved = 0;
    int off = 0;
    for (int j = 0; j < 8; j++)
      if (codes[j] != base) begin
        moved++;
        off = int'(codes[j]) - int'(base);
      end
    return moved == 1 && (off == MEASURE_DELTA || off == -MEASURE_DELTA);
  endfunction

  // Find the first LDAC of DAC 0 from a log index on that leaves every channel at the base but
  // channel 0, which is moved by the step, and give -1 if none comes before the deadline
  task automatic wait_ldac(int from, logic [15:0] base, int step, realtime deadline, output int index);
    logic [7:0][15:0] want = {8{base}};
    want[0] = 16'(int'(base) + step);
    index = -1;
    forever begin
      for (int k = from; k < dac_log[0].size(); k++)
        if (dac_log[0][k].codes == want) begin
          index = k;
          return;
        end
      from = dac_log[0].size();
      if ($realtime >= deadline) return;
      wait_us(1.0);
    end
  endtask

  // Read the tap controller registers +0x09 to +0x0F of a branch, low halves first
  task automatic read_tap_status(int branch, output logic [15:0] values [7]);
    logic [15:0] shift = branch == 0 ? 16'h0000 : REG_B1_BR_MODE - REG_B0_BR_MODE;
    for (int k = 0; k < 7; k++) reg_read(REG_B0_TAP_STATE + shift + 16'(k), values[k]);
  endtask

  // Every register +0x09 to +0x0F of a branch must read 0
  task automatic expect_tap_status_zero(int branch, string when);
    logic [15:0] values [7];
    read_tap_status(branch, values);
    note($sformatf("%s: branch %0d TAP_STATE %04h RESIDUAL %04h%04h BASELINE %04h%04h UPDATES %0d RESTORES %0d",
                   when, branch, values[0], values[2], values[1], values[4], values[3], values[5], values[6]));
    for (int k = 0; k < 7; k++)
      if (values[k] != 16'h0000)
        fail($sformatf("%s: branch %0d %s reads %04h, 0 while the controller is held in reset", when, branch,
                       TAP_STATUS_NAMES[k], values[k]));
  endtask

  // Status of a controller in reset: at power-on, and after AUTO 0 cut its cold start short
  task automatic test_auto_off_clears_status();
    logic [15:0] values [7];
    realtime deadline;
    int step_index;
    bring_up();
    if (errors != 0) return;
    compare_outputs = 1'b0;
    for (int b = 0; b < txlc_cl_branches(); b++) expect_tap_status_zero(b, "after power-on reset, before AUTO");

    pins_window();
    pins_auto(1'b1);
    deadline = $realtime + real'(closed_run_us) * 1.0e6;
    wait_ldac(0, IDLE_CODE, MEASURE_DELTA, deadline, step_index);
    if (step_index < 0) begin
      fail($sformatf("no first measurement step (channel 0 at %04h) at the DAC 0 pins within %0d us of AUTO",
                     int'(IDLE_CODE) + MEASURE_DELTA, closed_run_us));
      return;
    end
    note("first measurement step loaded at the DAC 0 pins");

    // The status must be live before the cut, or the test shows nothing
    read_tap_status(0, values);
    note($sformatf("under AUTO: TAP_STATE %04h RESIDUAL %04h%04h BASELINE %04h%04h UPDATES %0d RESTORES %0d",
                   values[0], values[2], values[1], values[4], values[3], values[5], values[6]));
    if ({values[4], values[3]} == 0) fail("TAP_BASELINE reads 0 during the measurement, so the status is not live");

    pins_auto(1'b0);
    wait_us(30.0);
    for (int b = 0; b < txlc_cl_branches(); b++) expect_tap_status_zero(b, "30 us after AUTO 0");
    check_no_error("AUTO cut");
  endtask

  // A lost reference during the cold-start measurement: restore, then a new cold start
  // The status reads are ordered TAP_UPDATES, TAP_STATE, TAP_UPDATES, so the count at the moment
  // of the state lies between the two.
  task automatic test_auto_cold_cut_lost_reference();
    string       goal = "ramp";
    realtime     deadline, t_stall;
    int          step_index, restore_index, scanned, measure_steps;
    logic [15:0] data, state, count_before, count_after;
    logic [15:0] measure_updates, ramp_updates;
    logic [7:0]  last_state = 8'hFF;
    bit          lost_seen, measure_phase, ramp_phase, ramp_update, converged_seen, bad_converged, missed, done;

    void'($value$plusargs("pins_goal=%s", goal));
    if (goal != "ramp" && goal != "converged") begin
      fail($sformatf("no goal named %s, ramp or converged", goal));
      return;
    end
    bring_up();
    if (errors != 0) return;
    compare_outputs = 1'b0;
    pins_window();
    pins_auto(1'b1);
    deadline = $realtime + real'(closed_run_us) * 1.0e6;
    reg_write(REG_IRQ_STATUS, 16'hFFFF);

    // Wait for the first measurement step of the cold start
    wait_ldac(0, IDLE_CODE, MEASURE_DELTA, deadline, step_index);
    if (step_index < 0) begin
      fail($sformatf("no first measurement step (channel 0 at %04h) at the DAC 0 pins within %0d us of AUTO",
                     int'(IDLE_CODE) + MEASURE_DELTA, closed_run_us));
      return;
    end

    // Stop the link that carries the branch's reference
    t_stall = $realtime;
    link0.add_fault(FAULT_STALL, link0.slot_now + 1, STALL_30US_WORDS, 0);
    note($sformatf("first measurement step loaded, link 0 clock stopped for 30 us from slot %0d", link0.slot_now + 1));

    restore_index = -1;
    scanned = step_index + 1;
    measure_steps = 0;
    measure_updates = '0;
    ramp_updates = '0;
    {lost_seen, measure_phase, ramp_phase, ramp_update, converged_seen, bad_converged, missed, done} = '0;
    while (!done && $realtime < deadline) begin

      // Scan the new LDACs: the restore to idle codes, then the steps of a new measurement
      for (; scanned < dac_log[0].size(); scanned++) begin
        logic [7:0][15:0] codes = dac_log[0][scanned].codes;
        if (restore_index < 0 && codes == {8{IDLE_CODE}}) begin
          restore_index = scanned;
          note($sformatf("restore to idle codes at the DAC 0 pins %0.1f us after the stop",
                         (dac_log[0][scanned].t - t_stall) / 1.0e6));
          if (dac_log[0][scanned].t - t_stall > 100.0e6) fail("restore ended more than 100 us after the stop");
        end else if (restore_index >= 0 && measure_step(codes, IDLE_CODE)) begin
          measure_steps++;
          if (measure_steps == 1)
            note($sformatf("measurement step at the DAC 0 pins after the restore (%04h %04h %04h %04h %04h %04h %04h %04h)",
                           codes[0], codes[1], codes[2], codes[3], codes[4], codes[5], codes[6], codes[7]));
        end
      end
      if (restore_index < 0 && $realtime - t_stall > 100.0e6 && !missed) begin
        fail("no LDAC with every code at 0x8000 on DAC 0 within 100 us of the stop");
        missed = 1'b1;
      end

      // Read the status
      reg_read(REG_B0_BR_STATUS, data);
      if (data[2] && !lost_seen) begin
        lost_seen = 1'b1;
        note($sformatf("BR_STATUS %04h shows the lost reference", data));
      end
      reg_read(REG_B0_TAP_UPDATES, count_before);
      reg_read(REG_B0_TAP_STATE, state);
      reg_read(REG_B0_TAP_UPDATES, count_after);
      if (state[7:0] != last_state) begin
        note($sformatf("TAP_STATE %04h, TAP_UPDATES %0d to %0d", state, count_before, count_after));
        last_state = state[7:0];
      end

      // Phases after the restore: measure, then ramp, then track
      if (restore_index >= 0 && !ramp_phase && state[2:0] == 3'd1) begin
        measure_phase = 1'b1;
        measure_updates = count_after;
      end
      if (measure_phase && state[2:0] == 3'd2) begin
        ramp_phase = 1'b1;
        ramp_updates = count_before;
      end
      if (ramp_phase && count_after > measure_updates) ramp_update = 1'b1;

      // Convergence only after the ramp and eight tracking updates
      if (state[3] && !bad_converged) begin
        if (count_after < 8 || !ramp_phase || count_after < ramp_updates + 8) begin
          fail($sformatf("TAP_STATE %04h reports convergence with TAP_UPDATES %0d, %s", state, count_after,
                         !ramp_phase ? "and no ramp since the restore" :
                         $sformatf("and the last poll in the ramp read %0d", ramp_updates)));
          bad_converged = 1'b1;
        end else if (!converged_seen) begin
          note($sformatf("convergence reported with TAP_UPDATES %0d, the last poll in the ramp read %0d",
                         count_after, ramp_updates));
        end
        converged_seen = 1'b1;
      end
      if (state[4]) begin
        fail($sformatf("TAP_STATE %04h shows a schedule miss", state));
        break;
      end

      if (goal == "ramp") done = measure_steps > 0 && measure_phase && ramp_phase && ramp_update;
      else done = converged_seen;
      if (!done) wait_us(10.0);
    end

    // Report what never came
    reg_read(REG_IRQ_STATUS, data);
    if (!data[8]) fail($sformatf("IRQ_STATUS %04h without the branch 0 lost reference event", data));
    if (!lost_seen) fail("BR_STATUS never showed the lost reference");
    if (restore_index < 0 && !missed) fail("no restore to idle codes at the DAC 0 pins");
    if (restore_index >= 0 && measure_steps == 0)
      fail($sformatf("no measurement step at the DAC 0 pins in %0.0f us after the restore",
                     ($realtime - dac_log[0][restore_index].t) / 1.0e6));
    if (restore_index >= 0 && !measure_phase) fail("TAP_STATE never showed the measure phase after the restore");
    if (goal == "ramp" && !(ramp_phase && ramp_update)) fail("no ramp update after the new measurement");
    if (goal == "converged" && !converged_seen) fail($sformatf("no convergence within %0d us of AUTO", closed_run_us));
    reg_read(REG_B0_TAP_RESTORES, data);
    note($sformatf("TAP_RESTORES %0d, %0d measurement steps after the restore, %0d LDACs on DAC 0",
                   data, measure_steps, dac_log[0].size()));
    if (data == 0) fail("TAP_RESTORES reads 0 after the lost reference");
    check_no_error("cold start cut by a lost reference");
  endtask
