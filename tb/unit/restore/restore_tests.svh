// Restore domain tests

  // step from the DAC codes towards a target, never more than the limit per update
  task automatic walk_to(input int dac, input codes_t target, input int limit);
    int     unused;
    codes_t next;
    while (board[dac] != target && errors == 0) begin
      next = clamp_codes(target, board[dac], limit, unused);
      update(dac, next, limit);
    end
  endtask

  function automatic codes_t spread(input codes_t base, input int size);
    int step [8];
    for (int channel = 0; channel < 8; channel++) step[channel] = (channel % 2 == 0) ? size : -size;
    return offset_codes(base, step);
  endfunction

  // wait for host_irq_n to reach the level that the events, enables and pending input give
  task automatic check_irq(input string when);
    logic    wanted;
    realtime limit;
    if (fault == "irq_enable_ignored") wanted = !((events_expected != 0) || ctrl_irq_pending && !ctrl_rst);
    else wanted = !(((events_expected & enables_expected) != 0) || ctrl_irq_pending && !ctrl_rst);
    limit = $realtime + 40 * 2 * osc_half;
    while (host_irq_n !== wanted && $realtime < limit) osc_cycles(1);
    repeat (20) begin
      if (host_irq_n !== wanted) begin
        fail($sformatf("%s: host_irq_n %b, expected %b", when, host_irq_n, wanted));
        break;
      end
      osc_cycles(1);
    end
  endtask

  // ------------------------------------------------------------------

  task automatic run_updates(input int dac, input int count);
    codes_t codes;
    int     change;
    for (int index = 0; index < count; index++) begin
      codes = board[dac];
      if (index != count / 2) begin
        for (int channel = 0; channel < 8; channel++) begin
          if ($urandom_range(0, 2) == 0) continue;
          change = int'($urandom_range(1, RESET_STEP_LIMIT));
          if ($urandom_range(0, 1) == 0) change = -change;
          codes[channel] = 16'(int'(codes[channel]) + change);
        end
      end
      update(dac, codes, RESET_STEP_LIMIT);
    end
  endtask

  task automatic test_normal_updates();
    codes_t codes;
    int     ldac_before [DACS];
    power_on();

    $display("tb_restore: updates before the first load are dropped");
    for (int dac = 0; dac < dac_count(); dac++) begin
      codes = board[dac];
      codes[0] = codes[0] + 16'd100;
      update(dac, codes, RESET_STEP_LIMIT, 1'b0);
    end
    expect_equal("LDAC before the first load", dac_ldac_count[0] + dac_ldac_count[1], 0);

    $display("tb_restore: loading the power-on codes");
    for (int dac = 0; dac < dac_count(); dac++) load(dac);
    check_status("after load");
    for (int dac = 0; dac < dac_count(); dac++)
      expect_equal($sformatf("dac%0d master state", dac), snap_master_state[dac], STATE_RUN);

    $display("tb_restore: twelve updates on every DAC, one without a change");
    for (int dac = 0; dac < dac_count(); dac++) ldac_before[dac] = dac_ldac_count[dac];
    if (VARIANT == 0) begin
      fork
        run_updates(0, 12);
        run_updates(1, 12);
      join
    end else begin
      run_updates(0, 12);
    end
    for (int dac = 0; dac < dac_count(); dac++) begin
      expect_equal($sformatf("dac%0d LDAC pulses", dac), dac_ldac_count[dac] - ldac_before[dac], 11);
      expect_equal($sformatf("dac%0d done pulses", dac), update_done_count[dac], 13);
    end
    check_status("after updates");
  endtask

  // ------------------------------------------------------------------

  task automatic clamp_one(input int dac);
    codes_t codes;
    int     limit;
    limit = RESET_STEP_LIMIT;
    codes = board[dac];
    codes[0] = codes[0] + 16'd200;
    update(dac, codes, limit);

    $display("tb_restore: dac%0d update asking more than the limit on two channels", dac);
    codes = board[dac];
    codes[2] = 16'(int'(codes[2]) + limit + 50);
    codes[5] = 16'(int'(codes[5]) - limit - 1);
    codes[7] = 16'(int'(codes[7]) + limit);
    update(dac, codes, limit);
    update(dac, codes, limit);
  endtask

  task automatic test_clamp();
    power_on();
    for (int dac = 0; dac < dac_count(); dac++) load(dac);
    if (VARIANT == 0) begin
      fork
        clamp_one(0);
        clamp_one(1);
      join
    end else begin
      clamp_one(0);
    end
    check_status("after the clamp");
    expect_equal("dac0 clamped code changes", clamps_expected[0], 2);

    $display("tb_restore: clearing the clamp events");
    ctrl_write(SELECT_CLEAR, 0, 16'hC000);
    ctrl_cycles(20);
    check_status("after the clear");
  endtask

  // ------------------------------------------------------------------

  // move a DAC out to the reach and restore it with the last update still on the bus
  task automatic reach_one(input int dac, input int cause, input int reach, input int limit);
    codes_t  good_codes;
    codes_t  far;
    int      start_frames;
    int      ldac_before;
    int      ramp_before;
    int      done_before;
    real     period;
    real     end_of_update;
    real     settled;
    real     planned;
    real     measured;
    real     outside;
    real     budget;
    real     unit_time;
    real     wait_time;

    good_codes = spread(IDLE_CODES, 300);
    good_codes[3] = good_codes[3] + 16'd77;
    walk_to(dac, good_codes, limit);
    good(dac, good_codes);

    $display("tb_restore: dac%0d walking out to %0d codes, dither included", dac, reach * limit);
    far = spread(good_codes, -reach * limit);
    for (int step = 1; step < reach; step++) update(dac, spread(good_codes, -step * limit), limit);

    start_frames = frame_starts[dac];
    update_send(dac, far, limit, 1'b1);
    while (frame_starts[dac] == start_frames) dp_cycles(1);
    ldac_before = dac_ldac_count[dac];
    done_before = restore_done_count[dac];
    restore_request(dac, cause);
    update_finish(dac);
    expect_equal($sformatf("dac%0d codes after the update in flight", dac), distance(board[dac], far), 0);
    restore_finish(dac, done_before + 1);

    expect_equal($sformatf("dac%0d ramp updates", dac), ramp_steps[dac], reach + (fault == "ramp_count_plus_one"));
    expect_equal($sformatf("dac%0d LDAC pulses from the request", dac), dac_ldac_count[dac] - ldac_before,
                 reach + 1);

    // figures from the request at the port
    period        = 2.0 * osc_half;
    end_of_update = dac_last_ldac[dac] + 3.0 * period;
    settled       = dac_last_ldac[dac] - period + SETTLE_PS;
    planned       = ((reach + (fault == "plan_short" ? 0 : 1)) * UPDATE_CYCLES + SYNC_CYCLES) * period +
                    2.0 * DP_HALF;
    measured      = end_of_update - restore_arrival[dac];
    outside       = ((2 << settings[dac][SELECT_DET_WINDOW]) + DETECT_SLOTS) * SLOT_PS;
    budget        = BUDGET_PS - outside - (fault == "budget_short" ? 30.0e6 : 0.0);
    unit_time     = ((settled > restore_done_time[dac]) ? settled : restore_done_time[dac]) - restore_arrival[dac];
    wait_time     = restore_done_time[dac] - (dac_last_ldac[dac] - period);

    $display("tb_restore: dac%0d request to end of last update %0.2f us (%0.1f cycles), planned %0.2f us",
             dac, measured / 1.0e6, measured / period, planned / 1.0e6);
    $display("tb_restore: dac%0d request to DAC settled and done %0.2f us, settling wait %0.2f us",
             dac, unit_time / 1.0e6, wait_time / 1.0e6);
    $display("tb_restore: dac%0d budget %0.3f us, the 100 us less %0.3f us of detection in dp_clk",
             dac, budget / 1.0e6, outside / 1.0e6);
    if (measured > planned)
      fail($sformatf("dac%0d ramp took %0.2f us, more than the planned %0.2f us", dac, measured / 1.0e6,
                     planned / 1.0e6));
    if (unit_time > budget)
      fail($sformatf("dac%0d restore took %0.2f us, over the budget of %0.2f us", dac, unit_time / 1.0e6,
                     budget / 1.0e6));
    if (wait_time < SETTLE_PS + (fault == "settle_long" ? 1.0e6 : 0.0))
      fail($sformatf("dac%0d restore done %0.2f us after the last LDAC, before the DAC settled", dac,
                     wait_time / 1.0e6));

    $display("tb_restore: dac%0d returned codes, with an update before the acknowledge", dac);
    return_codes(dac);
    update(dac, spread(board[dac], 5), limit, 1'b0);
    loaded(dac);
    update(dac, spread(board[dac], 5), limit);
  endtask

  // reach N of the restore timeline for each DET_WINDOW
  function automatic int reach_for(input int window);
    case (window)
      9:       return 2;
      10:      return 1;
      default: return 3;
    endcase
  endfunction

  task automatic test_restore_reach();
    int limit;
    int window;
    limit = 128;
    window = RESET_DET_WINDOW;
    void'($value$plusargs("window=%d", window));
    power_on();
    for (int dac = 0; dac < dac_count(); dac++) begin
      ctrl_write(SELECT_DITHER, dac, 24);
      if (window != RESET_DET_WINDOW) ctrl_write(SELECT_DET_WINDOW, dac, window);
      load(dac);
    end
    $display("tb_restore: DET_WINDOW %0d, reach %0d updates of %0d codes", window, reach_for(window), limit);
    if (VARIANT == 0) begin
      fork
        reach_one(0, CAUSE_DIVERGE, reach_for(window), limit);
        reach_one(1, CAUSE_LOST_REF, reach_for(window), limit);
      join
    end else begin
      reach_one(0, CAUSE_DIVERGE, reach_for(window), limit);
    end
    check_status("after the restore");
  endtask

  // ------------------------------------------------------------------

  task automatic good_dropped_one(input int dac);
    codes_t first_good;
    codes_t late_good;
    int     done_before;

    first_good = spread(IDLE_CODES, 200);
    walk_to(dac, first_good, RESET_STEP_LIMIT);
    good(dac, first_good);
    update(dac, spread(first_good, -200), RESET_STEP_LIMIT);
    update(dac, spread(first_good, -400), RESET_STEP_LIMIT);

    $display("tb_restore: dac%0d good entries during a restore", dac);
    done_before = restore_done_count[dac];
    restore_request(dac, CAUSE_DIVERGE);
    while (dp_restore_running[dac] !== 1'b1 && restore_done_count[dac] == done_before) dp_cycles(1);
    good(dac, spread(first_good, 50), 1'b0);
    while (ramp_steps[dac] == 0 && restore_done_count[dac] == done_before) dp_cycles(1);
    good(dac, spread(first_good, 60), 1'b0);
    snapshot();
    expect_equal($sformatf("dac%0d master state during the ramp", dac), snap_master_state[dac], STATE_RESTORE);
    restore_finish(dac, done_before + 1);
    load(dac);

    $display("tb_restore: dac%0d good entries taken again after the restore", dac);
    late_good = spread(board[dac], 30);
    walk_to(dac, late_good, RESET_STEP_LIMIT);
    good(dac, late_good);
    update(dac, spread(late_good, 250), RESET_STEP_LIMIT);
    restore_request(dac, CAUSE_LOST_REF);
    restore_finish(dac, done_before + 2);
    load(dac);
  endtask

  task automatic test_good_dropped();
    power_on();
    for (int dac = 0; dac < dac_count(); dac++) load(dac);
    if (VARIANT == 0) begin
      fork
        good_dropped_one(0);
        good_dropped_one(1);
      join
    end else begin
      good_dropped_one(0);
    end
    check_status("after the restores");
  endtask

  // ------------------------------------------------------------------

  task automatic test_clock_rule();
    codes_t  good_codes;
    realtime stopped;
    realtime limit;
    realtime settled;
    real     period;
    real     seen;
    bit      done;
    int      frames_before [DACS];

    power_on();
    ctrl_write(SELECT_GOOD_MARGIN, 0, 7000);
    ctrl_write(SELECT_IRQ_ENABLE, 0, 16'h0F00);
    for (int dac = 0; dac < dac_count(); dac++) begin
      load(dac);
      good_codes = spread(IDLE_CODES, 150 + 40 * dac);
      walk_to(dac, good_codes, RESET_STEP_LIMIT);
      good(dac, good_codes);
      update(dac, spread(good_codes, -RESET_STEP_LIMIT), RESET_STEP_LIMIT);
      update(dac, spread(good_codes, -2 * RESET_STEP_LIMIT), RESET_STEP_LIMIT);
    end
    check_irq("before the stop");

    // expect a restore of every branch and a lost reference on each
    for (int dac = 0; dac < dac_count(); dac++) begin
      ramp_allowed[dac] = 1'b1;
      ramp_target[dac] = last_good[dac];
      ramp_limit[dac] = limit_in_force[dac];
      ramp_steps[dac] = 0;
      restore_expected[dac] = 1'b1;
      restores_expected[dac]++;
      restore_events_expected[dac] = 1'b1;
      if (fault != "clock_rule_one_branch" || dac == 0) events_expected[dac] = 1'b1;
      frames_before[dac] = frame_starts[dac];
      frame_watch[dac] = 1'b1;
    end

    $display("tb_restore: PLL URC loses lock, dp_clk and ctrl_clk stop with their resets asserted");
    ctrl_irq_pending = 1'b1;
    stopped = $realtime;
    dp_run = 1'b0;
    ctrl_run = 1'b0;
    dp_reset_in = 1'b1;
    ctrl_reset_in = 1'b1;

    limit = $realtime + 150.0e6;
    do begin
      osc_cycles(1);
      done = 1'b1;
      for (int dac = 0; dac < dac_count(); dac++) done &= board[dac] == last_good[dac];
    end while (!done && $realtime < limit);

    period = 2.0 * osc_half;
    for (int dac = 0; dac < dac_count(); dac++) begin
      if (board[dac] != last_good[dac]) fail($sformatf("dac%0d not restored after the clock stopped", dac));
      if (frame_starts[dac] == frames_before[dac]) continue;
      seen = frame_first[dac] - stopped;
      settled = dac_last_ldac[dac] - period + SETTLE_PS;
      $display("tb_restore: dac%0d first ramp frame %0.2f us (%0.1f cycles) after the stop, settled after %0.2f us",
               dac, seen / 1.0e6, seen / period, (settled - stopped) / 1.0e6);
      if (seen > (CLOCK_SEEN + SYNC_CYCLES - (fault == "clock_seen_short" ? 10 : 0)) * period)
        fail($sformatf("dac%0d clock rule tripped %0.1f cycles after the stop", dac, seen / period));
      if (settled - stopped > BUDGET_PS)
        fail($sformatf("dac%0d settled %0.2f us after the stop", dac, (settled - stopped) / 1.0e6));
      expect_equal($sformatf("dac%0d ramp updates", dac), ramp_steps[dac], 2);
    end

    $display("tb_restore: host_irq_n with the ctrl domain in reset");
    osc_cycles(150);
    check_irq("ctrl in reset after the restore");

    $display("tb_restore: clocks back, resets released, accesses in the first cycle");
    ctrl_run = 1'b1;
    dp_run = 1'b1;
    dp_cycles(10);
    dp_reset_in = 1'b0;
    ctrl_reset_in = 1'b0;
    fork
      begin
        @(negedge ctrl_rst);
        #1;
        snapshot(1'b1);
      end
      begin
        @(negedge dp_rst);
        #1;
        return_codes(0, 1'b1);
      end
    join
    if (VARIANT == 0) return_codes(1);
    for (int dac = 0; dac < dac_count(); dac++) begin
      ramp_allowed[dac] = 1'b0;
      restore_expected[dac] = 1'b0;
      update(dac, spread(board[dac], 3), RESET_STEP_LIMIT, 1'b0);
      loaded(dac);
      update(dac, spread(board[dac], 3), RESET_STEP_LIMIT);
    end
    check_status("after the relock");
    expect_equal("clocks seen running", snap_clock_running, 5'b11111);

    ctrl_irq_pending = 1'b0;
    ctrl_write(SELECT_CLEAR, 0, 16'hFF00);
    ctrl_cycles(20);
    check_irq("after the clear");
  endtask

  // ------------------------------------------------------------------

  task automatic test_returned_codes();
    codes_t good_codes;
    int     done_before;
    power_on();
    for (int dac = 0; dac < dac_count(); dac++) begin
      load(dac);
      good_codes = spread(IDLE_CODES, 100);
      walk_to(dac, good_codes, RESET_STEP_LIMIT);
      good(dac, good_codes);
      update(dac, spread(good_codes, 200), RESET_STEP_LIMIT);

      $display("tb_restore: dac%0d returned codes after a restore", dac);
      done_before = restore_done_count[dac];
      restore_request(dac, CAUSE_DIVERGE);
      restore_finish(dac, done_before + 1);
      snapshot();
      expect_equal($sformatf("dac%0d master state after the restore", dac), snap_master_state[dac], STATE_WAIT);
      return_codes(dac);
      update(dac, spread(board[dac], 7), RESET_STEP_LIMIT, 1'b0);
      update(dac, spread(board[dac], 9), RESET_STEP_LIMIT, 1'b0);
      loaded(dac);
      update(dac, spread(board[dac], 7), RESET_STEP_LIMIT);
    end

    $display("tb_restore: returned codes after a reset of the dp domain alone");
    dp_reset_in = 1'b1;
    dp_cycles(30);
    dp_reset_in = 1'b0;
    @(negedge dp_rst);
    #1;
    for (int dac = 0; dac < dac_count(); dac++) begin
      return_codes(dac, dac == 0);
      update(dac, spread(board[dac], -7), RESET_STEP_LIMIT, 1'b0);
      loaded(dac);
      update(dac, spread(board[dac], -7), RESET_STEP_LIMIT);
    end
    check_status("after the dp reset");
  endtask

  // ------------------------------------------------------------------

  task automatic test_step_limit();
    codes_t codes;
    codes_t good_codes;
    int     done_before;
    power_on();
    load(0);

    $display("tb_restore: the limit changes between the same two updates as the controller");
    codes = board[0];
    codes[1] = codes[1] + 16'd300;
    update(0, codes, RESET_STEP_LIMIT);
    codes = board[0];
    codes[1] = codes[1] + 16'd500;
    codes[3] = codes[3] - 16'd512;
    update(0, codes, 512);
    codes = board[0];
    codes[4] = codes[4] + 16'd128;
    update(0, codes, 128);
    codes = board[0];
    codes[4] = codes[4] + 16'd200;
    update(0, codes, 128);
    expect_equal("clamped code changes", clamps_expected[0], 2);
    check_status("after the limit changes");

    $display("tb_restore: a restore keeps the limit in force when it started");
    good_codes = board[0];
    good(0, good_codes);
    update(0, spread(good_codes, 128), 128);
    update(0, spread(good_codes, 256), 128);
    done_before = restore_done_count[0];
    restore_request(0, CAUSE_DIVERGE);
    while (dp_restore_running[0] !== 1'b1 && restore_done_count[0] == done_before) dp_cycles(1);
    update(0, spread(board[0], 1000), 1024, 1'b0);
    restore_finish(0, done_before + 1);
    expect_equal("ramp updates at the old limit", ramp_steps[0], 2);
    load(0);
    check_status("after the restore");
  endtask

  // ------------------------------------------------------------------

  // reset the dp domain with an update crossing, or already on the DAC bus
  task automatic dp_reset_round(input bit on_bus);
    codes_t crossing [DACS];
    int     frames [DACS];

    for (int dac = 0; dac < dac_count(); dac++) begin
      crossing[dac] = spread(board[dac], on_bus ? 120 : -150);
      frames[dac] = frame_starts[dac];
      update_send(dac, crossing[dac], RESET_STEP_LIMIT, 1'b1, !on_bus);
    end
    if (on_bus) begin
      for (int dac = 0; dac < dac_count(); dac++)
        while (frame_starts[dac] == frames[dac]) dp_cycles(1);
    end
    dp_reset_in = 1'b1;
    for (int dac = 0; dac < dac_count(); dac++) update_outstanding[dac] = 0;

    // hold requests up during the reset, none may be taken
    dp_cycles(2);
    dp_update_valid = 2'b11;
    dp_good_valid = 2'b11;
    dp_return_request = 2'b11;
    dp_restore_valid = 2'b11;
    dp_cycles(30);
    dp_update_valid = '0;
    dp_good_valid = '0;
    dp_return_request = '0;
    dp_restore_valid = '0;
    dp_reset_in = 1'b0;

    $display("tb_restore: return request and update in the first cycle after the release");
    @(negedge dp_rst);
    #1;
    fork
      return_codes(0, 1'b1);
      update(0, spread(board[0], 11), RESET_STEP_LIMIT, 1'b0);
    join
    if (VARIANT == 0) return_codes(1);
    for (int dac = 0; dac < dac_count(); dac++) begin
      $display("tb_restore: dac%0d update %s at the reset was %s", dac,
               choose(on_bus, "on the bus", "in the crossing"),
               choose(board[dac] == crossing[dac], "written", "dropped"));
      loaded(dac);
      update(dac, spread(board[dac], 11), RESET_STEP_LIMIT);
    end
  endtask

  task automatic test_dp_reset();
    codes_t good_codes;
    power_on();
    for (int dac = 0; dac < dac_count(); dac++) begin
      load(dac);
      good_codes = spread(IDLE_CODES, 90);
      walk_to(dac, good_codes, RESET_STEP_LIMIT);
      good(dac, good_codes);
      update(dac, spread(good_codes, 100), RESET_STEP_LIMIT);
    end

    $display("tb_restore: dp reset while an update crosses to the master");
    dp_reset_round(1'b0);
    check_status("after the first dp reset");

    $display("tb_restore: dp reset while the master writes an update");
    dp_reset_round(1'b1);
    check_status("after the second dp reset");
  endtask

  // ------------------------------------------------------------------

  task automatic test_ctrl_reset();
    int dither_seen;
    power_on();
    for (int dac = 0; dac < dac_count(); dac++) load(dac);
    ctrl_write(SELECT_GOOD_MARGIN, 0, 7000);
    ctrl_write(SELECT_DIV_MARGIN, 0, 40000);
    ctrl_write(SELECT_REF_FLOOR, VARIANT == 0, 100);
    ctrl_write(SELECT_IRQ_ENABLE, 0, 16'h0500);

    fork
      run_updates(0, 10);
      begin
        $display("tb_restore: ctrl reset while a DITHER write crosses");
        ctrl_cycles(3);
        ctrl_write_select = 3'(SELECT_DITHER);
        ctrl_write_branch = 1'b0;
        ctrl_write_data = 16'd20;
        ctrl_write_valid = 1'b1;
        while (ctrl_write_ready !== 1'b1) ctrl_cycles(1);
        ctrl_cycles(1);
        ctrl_write_valid = 1'b0;
        ctrl_reset_in = 1'b1;
        ctrl_cycles(2);
        ctrl_write_valid = 1'b1;
        ctrl_status_request = 1'b1;
        ctrl_cycles(12);
        ctrl_write_valid = 1'b0;
        ctrl_status_request = 1'b0;
        ctrl_reset_in = 1'b0;

        $display("tb_restore: status request in the first ctrl cycle after the release");
        @(negedge ctrl_rst);
        #1;
        snapshot(1'b1);
        dither_seen = snap_dither[0];
        if (dither_seen != 20 && dither_seen != RESET_DITHER)
          fail($sformatf("DITHER reads %0d after a ctrl reset, neither the old nor the new value", dither_seen));
        settings[0][SELECT_DITHER] = dither_seen;
        if (fault == "settings_reset_expected") settings[0][SELECT_GOOD_MARGIN] = RESET_GOOD_MARGIN;

        $display("tb_restore: ctrl reset while a snapshot crosses, then a write in the first cycle");
        ctrl_status_request = 1'b1;
        while (ctrl_status_ready !== 1'b1) ctrl_cycles(1);
        ctrl_cycles(1);
        ctrl_status_request = 1'b0;
        ctrl_reset_in = 1'b1;
        ctrl_cycles(12);
        ctrl_reset_in = 1'b0;
        @(negedge ctrl_rst);
        #1;
        ctrl_write(SELECT_REF_FLOOR, 0, 90, 1'b1);
      end
    join
    ctrl_cycles(20);
    check_status("after the ctrl resets");
    expect_equal("dp updates done through the ctrl resets", update_done_count[0], 10);
    expect_equal("dp updates dropped through the ctrl resets", update_dropped_count[0], 0);
  endtask

  // ------------------------------------------------------------------

  task automatic test_osc_power_on();
    codes_t early_good;
    codes_t codes;
    int     done_before;

    $display("tb_restore: dp and ctrl leave reset while the restore domain is still at power-on");
    osc_power_on = 1'b1;
    dp_reset_in = 1'b1;
    ctrl_reset_in = 1'b1;
    dp_cycles(10);
    dp_reset_in = 1'b0;
    ctrl_reset_in = 1'b0;
    wait (!dp_rst && !ctrl_rst);
    dp_cycles(2);

    early_good = spread(IDLE_CODES, 100);
    codes = spread(IDLE_CODES, 40);
    fork
      update(0, codes, RESET_STEP_LIMIT, 1'b0);
      good(0, early_good);
      return_codes(0, 1'b1);
      ctrl_write(SELECT_IRQ_ENABLE, 0, 16'h0300, 1'b1);
      begin
        #(4.0e6);
        $display("tb_restore: power-on reset of the restore domain released");
        osc_power_on = 1'b0;
      end
    join
    expect_equal("frames written before the first load", dac_frame_count[0] + dac_frame_count[1], 0);
    check_status("after power-on");
    loaded(0);
    update(0, codes, RESET_STEP_LIMIT);

    $display("tb_restore: restore to the good entry sent during power-on");
    done_before = restore_done_count[0];
    restore_request(0, CAUSE_LOST_REF);
    restore_finish(0, done_before + 1);
    load(0);
    check_status("after the restore");
  endtask

  // ------------------------------------------------------------------

  task automatic test_events();
    int done_before;
    power_on();
    for (int dac = 0; dac < dac_count(); dac++) load(dac);
    check_irq("after power-on");

    $display("tb_restore: lost reference with its interrupt disabled, then enabled");
    done_before = restore_done_count[0];
    restore_request(0, CAUSE_LOST_REF);
    restore_finish(0, done_before + 1);
    load(0);
    check_irq("lost reference, interrupts disabled");
    check_status("after the lost reference");
    ctrl_write(SELECT_IRQ_ENABLE, 0, 16'h0100);
    check_irq("LOST_REF0 enabled");
    ctrl_write(SELECT_IRQ_ENABLE, 0, 16'h0400);
    check_irq("only DIVERGE0 enabled");

    $display("tb_restore: divergence, then a lost reference during the same restore");
    update(0, spread(board[0], 200), RESET_STEP_LIMIT);
    update(0, spread(board[0], 200), RESET_STEP_LIMIT);
    done_before = restore_done_count[0];
    restore_request(0, CAUSE_DIVERGE);
    while (ramp_steps[0] == 0) dp_cycles(1);
    restore_request(0, CAUSE_LOST_REF, 1'b0);
    restore_finish(0, done_before + 1);
    dp_cycles(200);
    expect_equal("restore done pulses for two requests", restore_done_count[0], done_before + 1);
    load(0);
    check_irq("DIVERGE0 enabled and set");
    check_status("after two requests");

    $display("tb_restore: clears of single events");
    ctrl_write(SELECT_CLEAR, 0, 16'h0400);
    check_irq("DIVERGE0 cleared");
    ctrl_write(SELECT_CLEAR, 0, 16'h1000);
    ctrl_cycles(20);
    check_status("after the clears");

    $display("tb_restore: clamp event and its clear");
    update(0, spread(board[0], RESET_STEP_LIMIT + 20), RESET_STEP_LIMIT);
    check_status("after a clamp");
    ctrl_write(SELECT_CLEAR, 0, 16'h4000);
    ctrl_cycles(20);
    check_status("after the clamp clear");

    $display("tb_restore: pending event of the register file");
    ctrl_write(SELECT_CLEAR, 0, 16'hFF00);
    ctrl_write(SELECT_IRQ_ENABLE, 0, 16'h0F00);
    check_irq("all clear");
    ctrl_irq_pending = 1'b1;
    check_irq("register file pending");
    ctrl_irq_pending = 1'b0;
    check_irq("register file no longer pending");

    $display("tb_restore: ctrl domain in reset with its pending input high");
    ctrl_irq_pending = 1'b1;
    ctrl_reset_in = 1'b1;
    ctrl_cycles(4);
    check_irq("ctrl in reset");
    done_before = restore_done_count[0];
    restore_request(0, CAUSE_LOST_REF);
    restore_finish(0, done_before + 1);
    load(0);
    check_irq("lost reference while ctrl is in reset");
    ctrl_reset_in = 1'b0;
    @(negedge ctrl_rst);
    #1;
    snapshot(1'b1);
    ctrl_irq_pending = 1'b0;
    check_status("after the ctrl reset");

    if (VARIANT == 0) begin
      $display("tb_restore: divergence of branch 1");
      done_before = restore_done_count[1];
      restore_request(1, CAUSE_DIVERGE);
      restore_finish(1, done_before + 1);
      load(1);
      check_irq("DIVERGE1");
    end
    ctrl_write(SELECT_CLEAR, 0, 16'hFF00);
    check_irq("everything cleared");
    ctrl_cycles(20);
    check_status("at the end");
  endtask

  // ------------------------------------------------------------------

  // start a sweep step on an osc_clk edge, so every clock has the same phase in each step
  task automatic align(output realtime reference);
    @(posedge osc_clk);
    #1;
    reference = $realtime;
  endtask

  task automatic clear_lost_ref(input realtime reference);
    #(reference + SWEEP_SPAN * 2 * DP_HALF - $realtime);
    @(posedge ctrl_clk);
    #1;
    ctrl_write(SELECT_CLEAR, 0, 16'h0100, 1'b1);
  endtask

  task automatic request_lost_ref(input realtime reference, input int offset);
    #(reference + (SWEEP_SPAN + offset) * 2 * DP_HALF - $realtime);
    dp_cycles(1);
    restore_request(0, CAUSE_LOST_REF);
  endtask

  // osc_clk cycle, counted from the reference, in which host_irq_n changes to a level
  task automatic irq_cycle(input realtime reference, input logic level, output int cycle);
    realtime limit;
    limit = $realtime + 20.0e6;
    while (host_irq_n !== level && $realtime < limit) #(100);
    cycle = int'(($realtime - reference) / (2.0 * osc_half));
    if (host_irq_n !== level) fail($sformatf("host_irq_n never went %b", level));
  endtask

  task automatic lost_ref_restore(input realtime reference, input int offset, output int cycle);
    int done_before;
    done_before = restore_done_count[0];
    fork
      request_lost_ref(reference, offset);
      irq_cycle(reference, 1'b0, cycle);
    join
    restore_finish(0, done_before + 1);
  endtask

  // Sweep a lost reference across a clear of LOST_REF0 in dp_clk steps. With
  // osc_clk at the ctrl_clk period every step repeats the clock phases, so the
  // osc_clk cycle in which each one reaches the sticky bit can be measured alone
  // at host_irq_n and compared with the outcome when both meet.
  task automatic test_event_clear_sweep();
    int      event_cycle;
    int      clear_cycle;
    int      unused;
    int      meetings;
    bit      wanted;
    realtime reference;

    power_on();
    load(0);
    if (osc_half != CTRL_HALF) fail("the sweep needs +osc=ctrl");
    ctrl_write(SELECT_IRQ_ENABLE, 0, 16'h0100);

    $display("tb_restore: cycle in which a clear of LOST_REF0 reaches the bit");
    align(reference);
    lost_ref_restore(reference, 0, unused);
    align(reference);
    fork
      clear_lost_ref(reference);
      irq_cycle(reference, 1'b1, clear_cycle);
    join

    $display("tb_restore: sweeping a lost reference of branch 0 over the clear");
    meetings = 0;
    for (int offset = -SWEEP_SPAN; offset <= SWEEP_SPAN; offset++) begin
      align(reference);
      lost_ref_restore(reference, offset, event_cycle);
      ctrl_write(SELECT_CLEAR, 0, 16'h0100);
      irq_cycle($realtime, 1'b1, unused);

      align(reference);
      fork
        clear_lost_ref(reference);
        lost_ref_restore(reference, offset, unused);
      join
      ctrl_cycles(4);
      snapshot();

      wanted = (event_cycle >= clear_cycle) ^ (fault == "sweep_reversed");
      if (event_cycle == clear_cycle) meetings++;
      if (snap_irq_events[0] !== wanted)
        fail($sformatf("LOST_REF0 reads %b with the event in cycle %0d and the clear in cycle %0d, expected %b",
                       snap_irq_events[0], event_cycle, clear_cycle, wanted));
      events_expected[0] = snap_irq_events[0];
      if (snap_irq_events[0]) begin
        ctrl_write(SELECT_CLEAR, 0, 16'h0100);
        irq_cycle($realtime, 1'b1, unused);
      end
    end
    $display("tb_restore: clear in cycle %0d, %0d of %0d offsets met it in the same cycle", clear_cycle,
             meetings, 2 * SWEEP_SPAN + 1);
    if (meetings == 0) fail("no offset brought the event and the clear into the same cycle");
    load(0);
    check_status("after the sweep");
  endtask

  // send an update and a restore request a few dp_clk cycles apart, in either order
  task automatic race_one(input int dac, input int offset, input int limit, output bit written);
    codes_t  good_codes;
    int      matched_before;
    int      done_before;
    realtime reference;

    good_codes = last_good[dac];
    update(dac, spread(good_codes, limit), limit);
    matched_before = expected_matched[dac];
    done_before = restore_done_count[dac];
    dp_cycles(1);
    reference = $realtime;
    fork
      begin
        #(reference + (8 + offset) * 2 * DP_HALF - $realtime);
        update_send(dac, spread(good_codes, 2 * limit), limit, 1'b1, 1'b1);
      end
      begin
        #(reference + 8 * 2 * DP_HALF - $realtime);
        restore_request(dac, CAUSE_DIVERGE);
      end
    join
    wait_count(COUNT_UPDATE_DONE, dac, update_done_target[dac], 100.0, $sformatf("dac%0d update done", dac));
    restore_finish(dac, done_before + 1);

    written = expected_matched[dac] > matched_before;
    if (last_done_dropped[dac]) drops_expected[dac]++;
    if (written == (last_done_dropped[dac] ^ (fault == "race_flag_inverted")))
      fail($sformatf("dac%0d update %s on the bus but reported %s", dac, choose(written, "written", "not written"),
                     choose(last_done_dropped[dac], "dropped", "taken")));
    load(dac);
  endtask

  task automatic test_update_meets_restore();
    bit    written;
    string pattern;
    power_on();
    load(0);
    walk_to(0, spread(IDLE_CODES, 160), RESET_STEP_LIMIT);
    good(0, board[0]);

    $display("tb_restore: update and restore request from 6 cycles apart to 6 the other way");
    pattern = "";
    for (int offset = -6; offset <= 6; offset++) begin
      race_one(0, offset, RESET_STEP_LIMIT, written);
      pattern = {pattern, choose(written, "W", "d")};
    end
    $display("tb_restore: update written (W) or dropped (d) for each offset: %s", pattern);
    check_status("after the races");
  endtask

  // ------------------------------------------------------------------

  task automatic test_variant_b();
    codes_t codes;
    power_on();
    if (VARIANT != 1) begin
      fail("variant_b runs in B only");
      return;
    end
    load(0);

    $display("tb_restore: requests on every index 1 port");
    codes = spread(IDLE_CODES, 60);
    dp_update_codes[1] = codes;
    dp_good_codes[1] = codes;
    dp_update_valid[1] = 1'b1;
    dp_good_valid[1] = 1'b1;
    dp_restore_valid[1] = 1'b1;
    fork
      run_updates(0, 6);
      dp_cycles(2000);
    join
    dp_update_valid[1] = 1'b0;
    dp_good_valid[1] = 1'b0;
    dp_restore_valid[1] = 1'b0;

    $display("tb_restore: DAC 1 returns its idle codes");
    return_codes(1);
    osc_cycles(100);
    check_status("after the index 1 requests");
  endtask
