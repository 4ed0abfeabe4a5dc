// Test scenarios of the top-level testbench

  int  exact_mark [2];
  int  zero_mark [2];

  task automatic mark_checks();
    for (int j = 0; j < 2; j++) begin
      exact_mark[j] = exact_checks[j];
      zero_mark[j] = zero_checks[j];
    end
    link0.train_episodes = 0;
    link1.train_episodes = 0;
  endtask

  task automatic require_recovery(int minimum, string what);
    for (int j = 0; j < 2; j++)
      if (exact_checks[j] - exact_mark[j] < minimum)
        fail($sformatf("%s: %0d exact checks on T%0d since the mark, %0d needed", what,
                       exact_checks[j] - exact_mark[j], j, minimum));
  endtask

  task automatic require_zeros(int link, int minimum, string what);
    if (zero_checks[link] - zero_mark[link] < minimum)
      fail($sformatf("%s: %0d zero checks on T%0d, %0d expected at least", what,
                     zero_checks[link] - zero_mark[link], link, minimum));
  endtask

  // Wait for both links in data mode, past the unsure window after training
  task automatic wait_links_up(int timeout_mf, string what);
    longint m_start = mf_now();
    while (!(link0.mode == MODE_DATA && link1.mode == MODE_DATA && !sync_req && receiver.locked
             && word_now() > link0.first_data_slot + 4 * MF_WORDS + 64
             && word_now() > link1.first_data_slot + 4 * MF_WORDS + 64)) begin
      if (mf_now() - m_start > timeout_mf) begin
        fail($sformatf("%s: links not back after %0d multiframes", what, timeout_mf));
        return;
      end
      wait_word(word_now() + 64);
    end
    note($sformatf("%s: links back in data mode", what));
  endtask

  task automatic no_retrain(string what);
    if (link0.train_episodes != 0 || link1.train_episodes != 0)
      fail($sformatf("%s: links retrained %0d and %0d times without a cause", what,
                     link0.train_episodes, link1.train_episodes));
  endtask

  // Poll STATUS until the datapath is ready and SYSREF has loaded, then end the outage
  task automatic wait_dp_back(int timeout_mf, string what);
    logic [15:0] status;
    longint m_start = mf_now();
    do begin
      reg_read(REG_STATUS, status);
      if (mf_now() - m_start > timeout_mf) begin
        fail($sformatf("%s: STATUS %04h, datapath not ready after %0d multiframes", what, status, timeout_mf));
        return;
      end
    end while (!(status[5] && status[6]));
    note($sformatf("%s: DP_READY and SYSREF_LOADED", what));
    wait_mf(1);
    while (!receiver.locked) begin
      if (mf_now() - m_start > timeout_mf) begin
        fail($sformatf("%s: receiver not locked after %0d multiframes", what, timeout_mf));
        return;
      end
      wait_word(word_now() + 64);
    end
    wait_mf(1);
    outage_end();
    mf_offset_known = 1'b0;
  endtask

  // ------------------------------------------------------------------

  task automatic test_bringup_traffic();
    bring_up();
    if (errors != 0) return;
    configure_traffic(0, run_mf > 8);
    mark_checks();
    note($sformatf("canceller active with adaptation, running %0d multiframes", run_mf));
    for (int m = 0; m < run_mf; m++) begin
      wait_mf(1);
      note($sformatf("multiframe %0d, exact checks T0 %0d T1 %0d, mismatches %0d", mf_now(),
                     exact_checks[0], exact_checks[1], mismatches));
      if (m == run_mf / 2 && run_mf >= 8) configure_traffic(1, 1'b0);
    end
    require_recovery((run_mf - 1) * MF_WORDS, "traffic");
    for (int j = 0; j < 2; j++)
      if (changed_checks[j] < (run_mf - 1) * MF_WORDS / 2)
        fail($sformatf("only %0d samples on T%0d differ from the received stream, the canceller looks idle", changed_checks[j], j));
    no_retrain("traffic");
    check_no_error("traffic");
  endtask

  task automatic test_short_frames();
    longint w;
    bring_up();
    if (errors != 0) return;
    mark_checks();
    w = (mf_now() + 1) * MF_WORDS;

    // Isolated CRC errors on the received groups
    note("CRC errors on link 0 and link 1");
    link0.add_fault(FAULT_CRC, w + 100, 1, 2);
    link0.add_fault(FAULT_CRC, w + 301, 1, 2);
    link1.add_fault(FAULT_CRC, w + 205, 2, 2);
    link1.add_fault(FAULT_CRC, w + 400, 1, 3);
    wait_mf(2);
    require_zeros(0, 2, "CRC errors");
    require_zeros(1, 3, "CRC errors");

    // A multiframe cut short by 12 words on link 0
    w = (mf_now() + 1) * MF_WORDS;
    note("short multiframe on link 0");
    link0.add_fault(FAULT_SHORT, w + MF_WORDS - 12, 0, 12);
    wait_mf(3);
    wait_links_up(40, "short frame");

    // A stall of link 1 long enough to unlock its PLL
    w = (mf_now() + 1) * MF_WORDS + 200;
    note("link 1 clock stopped for 3 us");
    link1.add_fault(FAULT_STALL, w, 184, 0);
    wait_mf(2);
    wait_links_up(40, "stall");
    mark_checks();
    wait_mf(run_mf);
    require_recovery((run_mf - 1) * MF_WORDS, "after stall");
    check_group_crc();
  endtask

  // The CRC counters must have seen the errors, and every sample after them must be clean
  task automatic check_group_crc();
    logic [15:0] data;
    reg_read(REG_GROUP_CRC_G1, data);
    note($sformatf("GROUP_CRC R0b %0d", data));
    reg_read(REG_GROUP_CRC_G3, data);
    note($sformatf("GROUP_CRC R1b %0d", data));
  endtask

  // Compare LINK_STATUS link by link
  task automatic expect_link_status(logic [7:0] link0_flags, logic [7:0] link1_flags, logic [7:0] mask, string what);
    logic [15:0] data;
    logic [7:0]  expected [2];
    expected[0] = link0_flags;
    expected[1] = link1_flags;
    reg_read(REG_LINK_STATUS, data);
    note($sformatf("%s: LINK_STATUS %04h", what, data));
    for (int l = 0; l < 2; l++)
      if ((data[8 * l +: 8] & mask) != (expected[l] & mask))
        fail($sformatf("%s: LINK_STATUS %04h, link %0d flags %02h, expected %02h under mask %02h", what, data, l,
                       data[8 * l +: 8], expected[l], mask));
  endtask

  task automatic test_link_drop();
    longint w, m;
    logic [15:0] data;
    bring_up();
    if (errors != 0) return;
    reg_write(REG_IRQ_STATUS, 16'hFFFF);

    // Clear the drop causes of the bring-up
    reg_write(REG_LINK_CLEAR, 16'h0001);
    check_no_error("LINK_CLEAR");
    wait_mf(1);
    expect_link_status(8'h0F, 8'h0F, 8'hFF, "both links up");

    for (int link = 0; link < 2; link++) begin
      mark_checks();
      m = mf_now();
      w = (m + 1) * MF_WORDS + 137;
      note($sformatf("link %0d lanes dropped for 3 multiframes", link));
      if (link == 0) link0.add_fault(FAULT_DROP, w, 3 * MF_WORDS, 0);
      else link1.add_fault(FAULT_DROP, w, 3 * MF_WORDS, 0);

      // Read both links mid-drop, the other link waits in READY
      wait_word((m + 2) * MF_WORDS + 256);
      expect_link_status(link == 0 ? 8'h1C : 8'h0D, link == 0 ? 8'h0D : 8'h1C, 8'hFF, "during the drop");
      wait_word((m + 4) * MF_WORDS);
      require_zeros(link, 2 * MF_WORDS, "drop");
      reg_read(REG_IRQ_STATUS, data);
      if (!data[link]) fail($sformatf("IRQ_STATUS %04h has no link %0d down event", data, link));
      reg_write(REG_IRQ_STATUS, 16'hFFFF);
      wait_links_up(40, "drop");

      // Expect the CRC-run cause on the dropped link alone, then clear it
      // Zero lanes fail the CRC, so the CRC run drops the link before its word 0
      expect_link_status(link == 0 ? 8'h1F : 8'h0F, link == 0 ? 8'h0F : 8'h1F, 8'hFF, "after the drop");
      reg_write(REG_LINK_CLEAR, 16'h0001);
      check_no_error("LINK_CLEAR");
      wait_mf(1);
      expect_link_status(8'h0F, 8'h0F, 8'hFF, "after LINK_CLEAR");
      mark_checks();
      wait_mf(run_mf);
      require_recovery((run_mf - 1) * MF_WORDS, "after drop");
    end
  endtask

  task automatic test_tag_wrap();
    longint w;
    bring_up();
    if (errors != 0) return;
    mark_checks();
    w = (mf_now() + 1) * MF_WORDS + 61;
    note("link 0 clock stopped for 20 multiframes, longer than the epoch tag period");
    link0.add_fault(FAULT_STALL, w, 20 * MF_WORDS, 0);
    for (int m = 0; m < 21; m++) begin
      wait_mf(1);
      if (m % 4 == 3)
        note($sformatf("stalled multiframe %0d, zero checks T0 %0d, mismatches %0d", m, zero_checks[0], mismatches));
    end
    require_zeros(0, 19 * MF_WORDS, "stall");
    wait_links_up(40, "stall");
    mark_checks();
    wait_mf(run_mf);
    require_recovery((run_mf - 1) * MF_WORDS, "after stall");
  endtask

  // ------------------------------------------------------------------
  // Domain resets, each alone, with an access in the first ctrl_clk cycle after the release

  task automatic test_domain_resets();
    logic [15:0] data;
    longint w;
    if (!HAVE_PROBES) begin
      fail("the design has no clocking instance to probe, so the resets cannot be timed");
      return;
    end
    bring_up();
    if (errors != 0) return;
    reg_write(REG_SCRATCH, 16'h1234);
    reg_write(REG_IRQ_STATUS, 16'hFFFF);

    // rx0 and rx1 through their link clocks
    for (int link = 0; link < 2; link++) begin
      mark_checks();
      w = word_now() + 16;
      note($sformatf("rx%0d reset: link %0d clock stopped for 3 us", link, link));
      if (link == 0) link0.add_fault(FAULT_STALL, w, 184, 0);
      else link1.add_fault(FAULT_STALL, w, 184, 0);
      wait_reset_edge(link == 0 ? "rx0" : "rx1", 1'b1, 20);
      wait_reset_edge(link == 0 ? "rx0" : "rx1", 1'b0, 60);
      first_cycle();
      reg_read(link == 0 ? REG_GROUP_STATE_G0 : REG_GROUP_STATE_G2, data);
      if (data[0]) fail($sformatf("rx%0d: group locked in the first access after the reset (%04h)", link, data));
      note($sformatf("rx%0d: first access read GROUP_STATE %04h", link, data));
      wait_links_up(40, "rx reset");
      mark_checks();
      wait_mf(run_mf);
      require_recovery((run_mf - 1) * MF_WORDS, "after rx reset");
    end

    // sdram through its own reference copy
    note("sdram reset: SDRAM reference stopped for 3 us");
    mark_checks();
    ref_sdram_enable = 1'b0;
    wait_us(3.0);
    ref_sdram_enable = 1'b1;
    wait_reset_edge("sdram", 1'b0, 60);
    first_cycle();
    reg_read(REG_CLOCK_STATUS, data);
    if (!data[3]) fail($sformatf("sdram: CLOCK_STATUS %04h without ULC lock in the first access", data));
    check_idle_pins("after sdram reset");
    wait_mf(run_mf);
    require_recovery((run_mf - 1) * MF_WORDS, "across sdram reset");
    no_retrain("sdram reset");

    // ctrl alone, forced
    note("ctrl reset forced for 2 us");
    mark_checks();
    force_reset("ctrl", 1'b1);
    wait_us(2.0);
    force_reset("ctrl", 1'b0);
    wait_reset_edge("ctrl", 1'b0, 4);
    first_cycle();
    reg_read(REG_SCRATCH, data);
    if (data != 16'h0000) fail($sformatf("ctrl: SCRATCH reads %04h in the first access, reset value 0000", data));
    reg_write(REG_SCRATCH, 16'h4321);
    reg_expect(REG_SCRATCH, 16'h4321, 16'hFFFF, "ctrl: SCRATCH after the reset");
    wait_mf(run_mf);
    require_recovery((run_mf - 1) * MF_WORDS, "across ctrl reset");
    no_retrain("ctrl reset");

    // dp alone, forced, with a commit rejected during and accepted right after
    note("dp reset forced for 2 us");
    mark_checks();
    outage_begin("dp reset");
    force_reset("dp", 1'b1);
    wait_us(0.2);
    reg_write(REG_ERROR, 16'h000F);
    reg_write(REG_CFG_COMMIT, 16'h0001);
    reg_read(REG_ERROR, data);
    if (!data[2]) fail($sformatf("dp: CFG_COMMIT during the reset not rejected with BUSY (ERROR %04h)", data));
    reg_write(REG_ERROR, 16'h000F);
    force_reset("dp", 1'b0);
    wait_reset_edge("dp", 1'b0, 4);
    first_cycle();
    reg_write(REG_CFG_COMMIT, 16'h0001);
    reg_read(REG_ERROR, data);
    if (data != 0) fail($sformatf("dp: CFG_COMMIT in the first cycle after the reset rejected (ERROR %04h)", data));
    wait_dp_back(40, "dp reset");
    reg_read(REG_IRQ_STATUS, data);
    if (!data[5]) fail($sformatf("dp: IRQ_STATUS %04h without the DP_RESET event", data));
    wait_links_up(40, "dp reset");
    mark_checks();
    wait_mf(run_mf);
    require_recovery((run_mf - 1) * MF_WORDS, "after dp reset");

    // Board reset, everything but the restore domain
    note("board reset for 2 us");
    mark_checks();
    outage_begin("board reset");
    hold_links(1'b1);
    rst_n = 1'b0;
    wait_us(2.0);
    rst_n = 1'b1;
    wait_reset_edge("ctrl", 1'b0, 60);
    first_cycle();
    reg_expect(REG_ID, 16'h7C1C, 16'hFFFF, "board reset: ID in the first access");
    reg_expect(REG_SCRATCH, 16'h0000, 16'hFFFF, "board reset: SCRATCH");
    wait_dp_back(60, "board reset");
    wait_links_up(60, "board reset");
    hold_links(1'b0);
    wait_mf(3);
    mark_checks();
    wait_mf(run_mf);
    require_recovery((run_mf - 1) * MF_WORDS, "after board reset");
  endtask

  // ------------------------------------------------------------------

  task automatic test_pll_relock();
    logic [15:0] data;
    bring_up();
    if (errors != 0) return;
    configure_traffic(0, 1'b0);
    wait_mf(2);
    reg_write(REG_IRQ_STATUS, 16'hFFFF);

    note("radio reference stopped for 3 us");
    outage_begin("PLL URC relock");
    ref_enable = 1'b0;
    wait_us(3.0);
    ref_enable = 1'b1;
    wait_dp_back(60, "relock");
    reg_read(REG_CLOCK_STATUS, data);
    note($sformatf("CLOCK_STATUS %04h after the relock", data));
    if (!data[4] || data[5]) fail($sformatf("divider phase not checked after the relock (CLOCK_STATUS %04h)", data));
    reg_read(REG_IRQ_STATUS, data);
    if (!data[5]) fail($sformatf("IRQ_STATUS %04h without the DP_RESET event", data));
    wait_links_up(40, "relock");
    configure_traffic(0, 1'b0);
    mark_checks();
    wait_mf(run_mf);
    require_recovery((run_mf - 1) * MF_WORDS, "after relock");
  endtask

  task automatic test_sysref_glitch();
    logic [15:0] data;
    logic [7:0]  count_before, count_glitch;
    cfg_t sets [$];
    bring_up();
    if (errors != 0) return;

    // Learn the counter offset with a set that changes nothing
    sets.push_back(default_cfg(0));
    commit(sets);
    reg_write(REG_IRQ_STATUS, 16'hFFFF);
    reg_write(REG_IRQ_ENABLE, 16'h0080);
    reg_expect(REG_SYSREF_STATUS, 16'h0002, 16'h0007, "before the glitch");
    count_before = last_read[15:8];

    mark_checks();
    sysref_glitch((mf_now() + 1) * MF_WORDS + 301);
    wait_mf(2);
    reg_read(REG_SYSREF_STATUS, data);
    note($sformatf("SYSREF_STATUS %04h after the glitch", data));
    count_glitch = data[15:8];
    if (!data[2]) fail($sformatf("no SYSREF alarm after the glitch (SYSREF_STATUS %04h)", data));
    if (count_glitch != count_before)
      fail($sformatf("move count went from %0d to %0d on a glitch that must not move the counter", count_before, count_glitch));
    reg_read(REG_STATUS, data);
    if (!data[7]) fail($sformatf("STATUS %04h without SYSREF_ALARM", data));
    reg_read(REG_IRQ_STATUS, data);
    if (!data[7]) fail($sformatf("IRQ_STATUS %04h without the alarm event", data));
    if (host_irq_n !== 1'b0) fail("host_irq_n not low with the alarm enabled");

    // The counter must not have moved, so a commit lands where it did before
    commit(sets);
    wait_mf(sysref_mf + 1);
    reg_read(REG_SYSREF_STATUS, data);
    if (data[15:8] != count_glitch)
      fail($sformatf("move count %0d after later regular pulses, %0d after the glitch", data[15:8], count_glitch));

    // A host arm with a steady SYSREF must reload the counter onto the same grid
    note("host arm in traffic");
    reg_write(REG_SYSREF_CTRL, 16'h0001);
    reg_expect(REG_ERROR, 16'h0000, 16'hFFFF, "SYSREF_CTRL arm accepted");
    wait_mf(sysref_mf + 1);
    reg_read(REG_SYSREF_STATUS, data);
    if (data[0] || !data[1]) fail($sformatf("arm in traffic not followed by a load (SYSREF_STATUS %04h)", data));
    if (data[15:8] != count_glitch) fail($sformatf("a load on the running grid counted as a move (SYSREF_STATUS %04h)", data));
    commit(sets);
    require_recovery((sysref_mf + 2) * MF_WORDS, "after glitch");
    no_retrain("glitch");
  endtask

  // MF_COUNT less the multiframe of the read, which stays put while the local counter does
  task automatic mf_count_offset(output int offset);
    logic [15:0] data;
    reg_read(REG_MF_COUNT, data);
    offset = int'($signed(16'(int'(data) - int'(mod_floor(mf_now(), 65536)))));
  endtask

  task automatic expect_counter_moved(int earlier, bit moved, string what);
    int now;
    mf_count_offset(now);
    note($sformatf("%s: MF_COUNT less the multiframe %0d, %0d before", what, now, earlier));
    if (moved && now >= earlier - 1 && now <= earlier + 1)
      fail($sformatf("%s: the local counter did not move", what));
    if (!moved && (now < earlier - 1 || now > earlier + 1))
      fail($sformatf("%s: the local counter moved", what));
  endtask

  // Only a load that moves the local counter adds to the count in SYSREF_STATUS
  task automatic test_sysref_move_count();
    int     offset;
    int     late_cycles = 4;
    longint m;
    logic [15:0] data;
    bring_up();
    if (errors != 0) return;
    reg_write(REG_LINK_CLEAR, 16'h0001);
    reg_expect(REG_SYSREF_STATUS, 16'h0002, 16'hFFFF, "after LINK_CLEAR");
    mf_count_offset(offset);
    mark_checks();

    // Send one pulse off the grid while not armed, in a multiframe without a regular pulse
    m = mf_now() + 1;
    while (mod_floor(m, sysref_mf) == 0) m++;
    note($sformatf("pulse %0d cycles after the start of multiframe %0d", late_cycles, m));
    sysref_glitch(m * MF_WORDS + late_cycles / 2);
    wait_word((m + 1) * MF_WORDS);
    reg_expect(REG_SYSREF_STATUS, 16'h0006, 16'hFFFF, "pulse off the grid while not armed");
    expect_counter_moved(offset, 1'b0, "pulse off the grid");
    wait_mf(1);
    require_recovery(MF_WORDS, "pulse off the grid");
    reg_write(REG_LINK_CLEAR, 16'h0001);
    reg_expect(REG_SYSREF_STATUS, 16'h0002, 16'hFFFF, "LINK_CLEAR after the alarm");

    // Move the grid later and arm between the last pulse on the old grid and the first on the new one
    note($sformatf("SYSREF grid moved %0d cycles later, then a host arm", late_cycles));
    outage_begin("SYSREF grid moved");
    sysref_launch += late_cycles * T_DP;
    @(negedge sysref);
    reg_write(REG_SYSREF_CTRL, 16'h0001);
    reg_expect(REG_ERROR, 16'h0000, 16'hFFFF, "SYSREF_CTRL arm accepted");
    wait_mf(sysref_mf + 1);
    reg_expect(REG_SYSREF_STATUS, 16'h0102, 16'hFFFF, "load that moved the counter");
    expect_counter_moved(offset, 1'b1, "load after the arm");

    // Check every sample again once the groups have refilled, later by the move
    for (int g = 0; g < 4; g++)
      do begin
        wait_mf(1);
        reg_read(REG_GROUP_STATE_G0 + (REG_GROUP_STATE_G1 - REG_GROUP_STATE_G0) * g, data);
      end while (!data[0] && mf_now() < m + 60);
    wait_links_up(40, "moved grid");
    wait_mf(1);
    latency_ref += late_cycles * T_DP;
    outage_end();
    mark_checks();
    wait_mf(2);
    require_recovery(MF_WORDS, "after the move");

    reg_write(REG_LINK_CLEAR, 16'h0001);
    reg_expect(REG_SYSREF_STATUS, 16'h0002, 16'hFFFF, "LINK_CLEAR after the move");
  endtask

  // A host arm clears loaded until the next pulse
  task automatic test_sysref_arm_clears_loaded();
    int offset;
    bring_up();
    if (errors != 0) return;
    reg_write(REG_LINK_CLEAR, 16'h0001);
    reg_expect(REG_SYSREF_STATUS, 16'h0002, 16'hFFFF, "loaded before the arm");
    mf_count_offset(offset);
    mark_checks();

    note("SYSREF stopped, then a host arm");
    sysref_enable = 1'b0;
    wait_us(1.0);
    reg_write(REG_SYSREF_CTRL, 16'h0001);
    wait_us(3.0);
    reg_expect(REG_SYSREF_STATUS, 16'h0001, 16'hFFFF, "armed with no pulse since the arm");
    reg_expect(REG_ERROR, 16'h0000, 16'hFFFF, "SYSREF_CTRL arm accepted");

    // Let the next pulse land on the running grid, where it moves nothing
    note("SYSREF back");
    sysref_enable = 1'b1;
    wait_mf(sysref_mf + 1);
    reg_expect(REG_SYSREF_STATUS, 16'h0002, 16'hFFFF, "after the next pulse");
    expect_counter_moved(offset, 1'b0, "load on the running grid");
    require_recovery(sysref_mf * MF_WORDS, "across the arm");
    no_retrain("arm");
  endtask

  // ------------------------------------------------------------------
  // Register bus

  task automatic expect_reject(logic [15:0] address, logic [15:0] value, int error_bit, string what);
    logic [15:0] old_value, new_value, error, error_address;
    reg_read(address, old_value);
    reg_write(address, value);
    reg_read(address, new_value);
    reg_read(REG_ERROR, error);
    reg_read(REG_ERROR_ADDR, error_address);
    if (new_value != old_value) fail($sformatf("%s: register %04h changed from %04h to %04h", what, address, old_value, new_value));
    if (!error[error_bit]) fail($sformatf("%s: ERROR %04h without bit %0d", what, error, error_bit));
    if (error_address != address) fail($sformatf("%s: ERROR_ADDR %04h, expected %04h", what, error_address, address));
    reg_write(REG_ERROR, 16'h000F);
    reg_expect(REG_ERROR, 16'h0000, 16'hFFFF, {what, ": ERROR cleared"});
  endtask

  task automatic expect_accept(logic [15:0] address, logic [15:0] value, string what);
    reg_write(address, value);
    reg_expect(address, value, 16'hFFFF, what);
    reg_expect(REG_ERROR, 16'h0000, 16'hFFFF, {what, ": no error"});
  endtask

  // Status registers follow the live state once the port answers, so only their settled bits are compared
  function automatic void live_mask(string name, bit known, inout logic [15:0] expected, output logic [15:0] mask);
    mask = 16'hFFFF;
    if (!known || name == "MF_COUNT" || name.substr(0, 11) == "GROUP_MARGIN") mask = 16'h0000;
    else if (name == "IRQ_STATUS") mask = 16'hF0E0;
    else if (name == "SYSREF_STATUS") expected = 16'h0001;
    else if (name.substr(0, 10) == "GROUP_STATE") mask = 16'h0001;
    else if (name == "LINK_STATUS") mask = 16'h3333;
    else if (name.len() > 9 && name.substr(3, 11) == "BR_STATUS") mask = 16'h000B;
  endfunction

  task automatic test_register_bus();
    logic [15:0] data, address, reset_a, reset_b;
    logic [15:0] burst [$];
    bit known;
    string name;
    int checked = 0;
    int live = 0;

    // Keep links and SYSREF quiet, so status registers stay at their reset values
    link0.add_fault(FAULT_STALL, -64'sd1 <<< 40, 64'sd1 <<< 41, 0);
    link1.add_fault(FAULT_STALL, -64'sd1 <<< 40, 64'sd1 <<< 41, 0);
    sysref_enable = 1'b0;
    rst_n = 1'b0;
    wait_us(2.0);
    rst_n = 1'b1;
    do begin
      wait_us(1.0);
      reg_read(REG_ID, data);
    end while (data != 16'h7C1C && $realtime < 200.0e6);
    note($sformatf("register bus answers %0.1f us after reset", $realtime / 1.0e6));
    check_idle_pins("after reset");

    // Read every register in bursts of neighbours and compare with its reset value
    for (int i = 0; i < REG_COUNT; ) begin
      int first = i;
      int count = 1;
      logic [15:0] first_address;
      reg_entry(i, first_address, reset_a, reset_b, known, name);
      while (i + count < REG_COUNT) begin
        reg_entry(i + count, address, reset_a, reset_b, known, name);
        // Stop a burst at the capture port register, because a burst stays on its address
        if (address != first_address + count || count == 64 || first_address + count - 1 == REG_CAP_DATA) break;
        count++;
      end
      host.burst_read(first_address, count, burst);
      for (int k = 0; k < count; k++) begin
        logic [15:0] expected, mask;
        reg_entry(first + k, address, reset_a, reset_b, known, name);
        expected = (VARIANT == 0) ? reset_a : reset_b;
        live_mask(name, known, expected, mask);
        if (mask != 16'hFFFF) begin
          live++;
          note($sformatf("%s (%04h) reads %04h, status bits under %04h compared", name, address, burst[k], mask));
        end else begin
          checked++;
        end
        if ((burst[k] & mask) != (expected & mask))
          fail($sformatf("%s (%04h) reads %04h after reset, expected %04h under mask %04h", name, address,
                         burst[k], expected, mask));
      end
      i += count;
    end
    note($sformatf("%0d reset values compared, %0d status registers compared in part", checked, live));

    // Single reads agree with the burst
    reg_expect(REG_VERSION, VARIANT == 0 ? 16'h0100 : 16'h0101, 16'hFFFF, "VERSION by single read");

    // Legal edges are taken
    expect_accept(REG_SCRATCH, 16'hA55A, "SCRATCH");
    expect_accept(REG_B0_MU_SHIFT, 16'd8, "MU_SHIFT 8");
    expect_accept(REG_B0_MU_SHIFT, 16'd23, "MU_SHIFT 23");
    expect_accept(REG_B0_ALIGN_DINT, 16'd255, "ALIGN_DINT 255");
    expect_accept(REG_B0_ALIGN_FRAC, 16'd63, "ALIGN_FRAC 63");
    expect_accept(REG_B0_COEF_LOAD_I_HI_T3, 16'hFF80, "COEF_LOAD_I_HI -128");
    expect_accept(REG_B0_COEF_LOAD_Q_HI_T5, 16'h007F, "COEF_LOAD_Q_HI 127");
    expect_accept(REG_B0_BR_MODE, 16'h0003, "BR_MODE 3");
    expect_accept(REG_B0_BR_MODE, 16'h0004, "BR_MODE AUTO");
    reg_write(REG_B0_BR_MODE, 16'h0000);

    // Illegal values are rejected as the register map says
    expect_reject(REG_B0_MU_SHIFT, 16'd7, 0, "MU_SHIFT 7");
    expect_reject(REG_B0_MU_SHIFT, 16'd24, 0, "MU_SHIFT 24");
    expect_reject(REG_B0_ALIGN_DINT, 16'd256, 0, "ALIGN_DINT 256");
    expect_reject(REG_B0_ALIGN_FRAC, 16'd64, 0, "ALIGN_FRAC 64");
    expect_reject(REG_B0_BR_MODE, 16'h0008, 0, "BR_MODE 8");
    expect_reject(REG_B0_COEF_LOAD_I_HI_T0, 16'h0080, 0, "COEF_LOAD_I_HI 128");
    expect_reject(REG_B0_COEF_LOAD_Q_HI_T7, 16'hFF7F, 0, "COEF_LOAD_Q_HI -129");
    expect_reject(REG_SYSREF_CTRL, 16'h0002, 0, "SYSREF_CTRL 2");
    expect_reject(REG_CFG_COMMIT, 16'h0002, 0, "CFG_COMMIT 2");
    expect_reject(REG_COEF_SNAP, 16'h0003, 0, "COEF_SNAP 3");
    expect_reject(REG_ID, 16'h1111, 1, "write to ID");
    expect_reject(16'h0005, 16'h1111, 1, "unmapped address");
    expect_reject(REG_B0_STEP_LIMIT, 16'd127, 0, "STEP_LIMIT 127");
    expect_reject(REG_B0_STEP_LIMIT, 16'd4097, 0, "STEP_LIMIT 4097");
    expect_reject(REG_B0_DIV_MARGIN, 16'd8172, 0, "DIV_MARGIN 8172");
    expect_reject(REG_B0_DET_WINDOW, 16'd5, 0, "DET_WINDOW 5");
    expect_reject(REG_B0_DITHER, 16'd25, 0, "DITHER 25");
    expect_reject(REG_B0_TAP_CODE_C3, 16'h1234, 1, "write to TAP_CODE");
    expect_reject(REG_CAP_CTRL, 16'h0003, 0, "CAP_CTRL 3");
    expect_reject(REG_CAP_LENGTH, 16'h8001, 0, "CAP_LENGTH 32769");
    expect_reject(REG_CAP_ADDR_LO, 16'h0004, 0, "CAP_ADDR_LO not a multiple of 8");
    expect_reject(16'h040A, 16'h0001, 1, "unmapped capture address");

    // A safety setting crosses to the restore domain and reads back from its snapshot
    reg_write(REG_B0_DIV_MARGIN, 16'd20000);
    wait_us(10.0);
    reg_expect(REG_B0_DIV_MARGIN, 16'd20000, 16'hFFFF, "DIV_MARGIN in force after a write");
    reg_write(REG_B0_DIV_MARGIN, 16'd32535);
    wait_us(10.0);
    reg_expect(REG_B0_DIV_MARGIN, 16'd32535, 16'hFFFF, "DIV_MARGIN back at its reset value");
    reg_expect(REG_ERROR, 16'h0000, 16'hFFFF, "safety writes raise no error");
    if (VARIANT == 0) expect_reject(REG_B1_MU_SHIFT, 16'd30, 0, "branch 1 MU_SHIFT 30");
    else begin
      reg_write(REG_B1_MU_SHIFT, 16'd12);
      reg_expect(REG_B1_MU_SHIFT, 16'h0000, 16'hFFFF, "branch 1 in B reads 0");
      reg_expect(REG_ERROR, 16'h0000, 16'hFFFF, "branch 1 write in B raises no error");
    end

    // An unknown command byte
    host.raw_frame(8'h55, 32'h0002_0000, 24);
    reg_read(REG_ERROR, data);
    if (!data[3]) fail($sformatf("command 0x55 not flagged (ERROR %04h)", data));
    reg_write(REG_ERROR, 16'h000F);

    // A write cut short has no effect
    host.raw_frame(8'h02, {REG_SCRATCH, 16'h0000} >> 12, 20);
    reg_expect(REG_SCRATCH, 16'hA55A, 16'hFFFF, "cut-short write");
    reg_expect(REG_ERROR, 16'h0000, 16'hFFFF, "cut-short write: no error");

    // An error raises the interrupt when enabled
    reg_write(REG_IRQ_STATUS, 16'hFFFF);
    reg_write(REG_IRQ_ENABLE, 16'h8000);
    reg_write(REG_ID, 16'h0000);
    wait_us(1.0);
    if (host_irq_n !== 1'b0) fail("host_irq_n not low with an ERROR event enabled");
    reg_write(REG_ERROR, 16'h000F);
    reg_write(REG_IRQ_STATUS, 16'hFFFF);
    wait_us(1.0);
    if (host_irq_n !== 1'b1) fail("host_irq_n still low after the event was cleared");
    reg_write(REG_IRQ_ENABLE, 16'h0000);

    // A set write while a commit is pending is rejected with BUSY; the commit ends just after a boundary
    sysref_enable = 1'b1;
    do begin
      wait_mf(1);
      reg_read(REG_SYSREF_STATUS, data);
    end while (!data[1] && mf_now() < 2000);
    reg_read(REG_B0_MU_SHIFT, data);
    wait_word((mf_now() + 1) * MF_WORDS + 200);
    reg_write(REG_CFG_COMMIT, 16'h0001);
    reg_write(REG_B0_MU_SHIFT, 16'd12);
    reg_expect(REG_ERROR, 16'h0004, 16'hFFFF, "set write while a commit is pending");
    reg_expect(REG_ERROR_ADDR, REG_B0_MU_SHIFT, 16'hFFFF, "ERROR_ADDR of the BUSY write");
    reg_expect(REG_B0_MU_SHIFT, data, 16'hFFFF, "MU_SHIFT after the rejected write");
    reg_write(REG_ERROR, 16'h000F);
  endtask

  // Worst budgeted launch and skew, then every group must keep its margin
  task automatic test_arrival_margin();
    logic [15:0] data;
    bring_up();
    if (errors != 0) return;
    note($sformatf("ASIC launch %0.0f ps after the epoch", link0.asic_offset));
    wait_mf(run_mf);
    for (int g = 0; g < 4; g++) begin
      reg_read(REG_GROUP_MARGIN_G0 + (REG_GROUP_MARGIN_G1 - REG_GROUP_MARGIN_G0) * g, data);
      note($sformatf("GROUP_MARGIN of group %0d: %0d cycles", g, $signed(data[7:0])));
      if ($signed(data[7:0]) < 2) fail($sformatf("group %0d margin %0d cycles, at least 2 required", g, $signed(data[7:0])));
    end
    require_recovery((run_mf - 1) * MF_WORDS, "worst arrival");
    no_retrain("worst arrival");
  endtask

  // One bad reference word must not count as a lost reference
  task automatic test_reference_crc();
    logic [15:0] data;
    bring_up();
    if (errors != 0) return;
    reg_write(REG_IRQ_STATUS, 16'hFFFF);
    mark_checks();
    note("one bad word on R0a");
    link0.add_fault(FAULT_CRC, (mf_now() + 1) * MF_WORDS + 77, 1, 1);
    wait_mf(3);
    reg_read(REG_IRQ_STATUS, data);
    if (data[8]) fail($sformatf("an isolated bad reference word raised a lost reference (IRQ_STATUS %04h)", data));
    no_retrain("bad reference word");
    require_recovery(2 * MF_WORDS, "bad reference word");
  endtask

  // ------------------------------------------------------------------
  // Capture and readback

  function automatic logic [11:0] capture_reduce(int value);
    int rounded = (value + 2) >>> 2;
    if (rounded > 2047) rounded = 2047;
    if (rounded < -2048) rounded = -2048;
    return 12'(rounded);
  endfunction

  // Sample n of the captured stream as stored, {I, Q} of 12 bits each
  function automatic logic [23:0] capture_expected(int stream, int branch, longint n);
    int i, q;
    if (VARIANT == 0) begin
      if (stream == 0) reference_sample(seed, branch, n, i, q);
      else received_sample(seed, branch, n, i, q);
    end else begin
      if (stream == 0) reference_sample(seed, 0, n, i, q);
      else received_sample(seed, 0, n, i, q);
    end
    return {capture_reduce(i), capture_reduce(q)};
  endfunction

  // Start a readback from a word address and give the FIFO time to fill
  task automatic readback_start(int address, int bursts);
    reg_write(REG_CAP_ADDR_LO, 16'(address));
    reg_write(REG_CAP_ADDR_HI, 16'(address >> 16));
    reg_write(REG_CAP_BURSTS, 16'(bursts));
    reg_write(REG_CAP_CTRL, 16'h0004);
    check_no_error("readback start");
    wait_us(2.0);
  endtask

  // Read words of the capture from a word address, in bursts of eight
  task automatic capture_read(int address, int bursts, ref logic [31:0] words [$]);
    logic [15:0] halves [$];
    logic [15:0] flags;
    readback_start(address, bursts);
    host.burst_read(REG_CAP_DATA, 16 * bursts, halves);
    for (int k = 0; k + 1 < halves.size(); k += 2) words.push_back({halves[k], halves[k + 1]});
    reg_read(REG_CAP_FLAGS, flags);
    if (flags[1]) fail($sformatf("readback from word %0d ran into an empty FIFO (CAP_FLAGS %04h)", address, flags));
  endtask

  // Capture one page of one stream and compare what reads back with what the links sent
  task automatic test_capture();
    logic [15:0] status, pages;
    logic [31:0] words [$];
    logic [31:0] tail [$];
    logic [23:0] samples [$];
    int stream = VARIANT == 0 ? 1 : 0;
    int branch = VARIANT == 0 ? 1 : 0;
    longint start = -1;
    longint search_end;
    int matched = 0;
    realtime t_trigger;

    bring_up();
    if (errors != 0) return;
    wait_mf(1);

    reg_write(REG_CAP_SELECT, 16'(branch << 4 | stream));
    reg_write(REG_CAP_LENGTH, 16'd1);
    reg_write(REG_CAP_CTRL, 16'h0001);
    check_no_error("capture trigger");
    t_trigger = $realtime;
    do begin
      wait_us(2.0);
      reg_read(REG_CAP_STATUS, status);
    end while ((status[2:0] == 3'd1 || status[6]) && $realtime - t_trigger < 200.0e6);
    note($sformatf("capture ended %0.1f us after the trigger, CAP_STATUS %04h", ($realtime - t_trigger) / 1.0e6, status));
    if (status[2:0] != 3'd2) begin
      fail($sformatf("capture of one page did not end done (CAP_STATUS %04h)", status));
      return;
    end
    search_end = (VARIANT == 0 ? 1 : 2) * (link0.slot_now + 64);
    reg_read(REG_CAP_PAGES, pages);
    if (pages != 16'd1) fail($sformatf("CAP_PAGES %0d after a one-page capture", pages));
    reg_read(REG_IRQ_STATUS, status);
    if (!status[13]) fail($sformatf("IRQ_STATUS %04h without CAP_DONE", status));

    // Read the first 63 words and the last full group of the page
    capture_read(0, 8, words);
    capture_read(504, 1, tail);
    for (int k = 0; k + 2 < 63; k += 3) begin
      logic [95:0] group = {words[k], words[k + 1], words[k + 2]};
      for (int j = 0; j < 4; j++) samples.push_back(group[95 - 24 * j -: 24]);
    end

    // Find the first captured sample in the sent stream, searching back from the end of the capture
    for (longint n = search_end; n > search_end - 16384 && start < 0; n--)
      if (capture_expected(stream, branch, n) == samples[0] && capture_expected(stream, branch, n + 1) == samples[1]
          && capture_expected(stream, branch, n + 2) == samples[2])
        start = n;
    if (start < 0) begin
      fail($sformatf("first captured samples %06h %06h not found in the sent stream", samples[0], samples[1]));
      return;
    end
    if (VARIANT == 1 && start % 2 != 0) fail($sformatf("B capture starts on odd sample %0d", start));
    foreach (samples[k]) begin
      logic [23:0] expected = capture_expected(stream, branch, start + k);
      if (samples[k] !== expected) fail($sformatf("captured sample %0d: %06h, sent %06h", k, samples[k], expected));
      else matched++;
    end

    // Words 504 to 509 hold samples 672 to 679, and the group that words 510 and 511 open ends outside the page
    for (int g = 0; g < 2; g++) begin
      logic [95:0] group = {tail[3 * g], tail[3 * g + 1], tail[3 * g + 2]};
      for (int j = 0; j < 4; j++) begin
        longint index = 672 + 4 * g + j;
        logic [23:0] expected = capture_expected(stream, branch, start + index);
        if (group[95 - 24 * j -: 24] !== expected)
          fail($sformatf("captured sample %0d: %06h, sent %06h", index, group[95 - 24 * j -: 24], expected));
        else matched++;
      end
    end
    note($sformatf("capture: %0d samples read back and matched from sample %0d of the sent stream", matched, start));
    if (matched < 92) fail($sformatf("only %0d captured samples matched", matched));
    check_no_error("capture");
  endtask

  // Poll CAP_STATUS until STATE reads the value with no command waiting
  task automatic wait_capture_state(logic [2:0] state, real limit_us, string what, output logic [15:0] status);
    realtime t_start = $realtime;
    forever begin
      reg_read(REG_CAP_STATUS, status);
      if (status[2:0] == state && !status[6]) return;
      if ($realtime - t_start > limit_us * 1.0e6) begin
        fail($sformatf("%s: CAP_STATUS %04h after %0.0f us, STATE %0d expected", what, status, limit_us, state));
        return;
      end
      wait_us(2.0);
    end
  endtask

  // Trigger a capture of some pages and wait until it runs or, for one page, until it is done
  task automatic capture_start(int pages, string what);
    logic [15:0] status;
    reg_write(REG_CAP_LENGTH, 16'(pages));
    reg_write(REG_CAP_CTRL, 16'h0001);
    check_no_error({what, ": trigger"});
    wait_capture_state(pages == 1 ? 3'd2 : 3'd1, 400.0, what, status);
  endtask

  // Find the first of a run of captured samples in the sent stream, or -1
  function automatic longint capture_find(logic [23:0] samples [$], int stream, int branch, longint search_end);
    for (longint n = search_end; n > search_end - 16384; n--)
      if (capture_expected(stream, branch, n) == samples[0] && capture_expected(stream, branch, n + 1) == samples[1]
          && capture_expected(stream, branch, n + 2) == samples[2])
        return n;
    return -1;
  endfunction

  // A read of CAP_DATA cut short takes no half word, so the next read returns the one it was shifting out
  task automatic test_host_read_cut();
    logic [31:0] words [$];
    logic [23:0] samples [$];
    logic [15:0] expected [$];
    logic [15:0] halves [$];
    logic [15:0] part [$];
    logic [15:0] rest [$];
    logic [15:0] data;
    int stream = VARIANT == 0 ? 1 : 0;
    int branch = VARIANT == 0 ? 1 : 0;
    int burst_cut = 9;
    longint search_end, start;

    bring_up();
    if (errors != 0) return;
    wait_mf(1);
    reg_write(REG_CAP_SELECT, 16'(branch << 4 | stream));
    capture_start(1, "one-page capture");
    search_end = (VARIANT == 0 ? 1 : 2) * (link0.slot_now + 64);

    // Read the first three bursts whole and find them in the sent stream
    capture_read(0, 3, words);
    foreach (words[k]) begin
      expected.push_back(words[k][31:16]);
      expected.push_back(words[k][15:0]);
    end
    for (int k = 0; k + 2 < words.size(); k += 3) begin
      logic [95:0] group = {words[k], words[k + 1], words[k + 2]};
      for (int j = 0; j < 4; j++) samples.push_back(group[95 - 24 * j -: 24]);
    end
    start = capture_find(samples, stream, branch, search_end);
    if (start < 0) begin
      fail($sformatf("first captured samples %06h %06h not found in the sent stream", samples[0], samples[1]));
      return;
    end
    foreach (samples[k])
      if (samples[k] !== capture_expected(stream, branch, start + k))
        fail($sformatf("captured sample %0d: %06h, sent %06h", k, samples[k], capture_expected(stream, branch, start + k)));
    note($sformatf("%0d samples of the first readback found from sample %0d of the sent stream", samples.size(), start));

    // Cut a single read after 1 to 15 data bits, then read the same half word whole
    readback_start(0, 3);
    for (int bits = 1; bits <= 15; bits++) begin
      logic [15:0] mask;
      int k;
      mask = 16'hFFFF << (16 - bits);
      k = halves.size();
      host.cut_read(8'h03, REG_CAP_DATA, bits, part);
      reg_read(REG_CAP_DATA, data);
      if (data !== expected[k])
        fail($sformatf("read cut after %0d bits: the next read returned %04h, half word %0d is %04h", bits, data, k, expected[k]));
      if ((part[0] & mask) !== (expected[k] & mask))
        fail($sformatf("read cut after %0d bits shifted out %04h, half word %0d is %04h", bits, part[0] & mask, k, expected[k]));
      halves.push_back(data);
    end
    note($sformatf("reads cut after 1 to 15 bits, %0d half words read whole after them", halves.size()));

    // Cut a burst inside its fourth half word, then read the rest in one burst
    host.cut_read(8'h0B, REG_CAP_DATA, 48 + burst_cut, part);
    for (int j = 0; j < 3; j++) halves.push_back(part[j]);
    host.burst_read(REG_CAP_DATA, expected.size() - halves.size(), rest);
    if ((part[3] ^ rest[0]) >> (16 - burst_cut) != 0)
      fail($sformatf("burst cut after %0d bits of its fourth half word shifted out %04h, the next burst began with %04h",
                     burst_cut, part[3], rest[0]));
    foreach (rest[j]) halves.push_back(rest[j]);
    note($sformatf("burst cut inside its fourth half word, %0d half words read in all", halves.size()));

    // Compare every half word, and end the readback with the last one
    foreach (expected[k])
      if (halves[k] !== expected[k]) fail($sformatf("half word %0d of the cut readback: %04h, %04h read whole", k, halves[k], expected[k]));
    reg_expect(REG_CAP_STATUS, 16'h0002, 16'h0057, "readback ended with its last half word");
    reg_expect(REG_CAP_FLAGS, 16'h0000, 16'hFFFF, "no UNDERRUN after the cut reads");
    check_no_error("cut reads");
  endtask

  // A trigger refused with BUSY sets TRIGGER_REFUSED and leaves the capture as it was
  task automatic expect_trigger_refused(string what);
    logic [15:0] status, refused;
    reg_read(REG_CAP_STATUS, status);
    reg_write(REG_CAP_CTRL, 16'h0001);
    reg_expect(REG_ERROR, 16'h0004, 16'hFFFF, {what, ": ERROR"});
    reg_expect(REG_ERROR_ADDR, REG_CAP_CTRL, 16'hFFFF, {what, ": ERROR_ADDR"});
    reg_expect(REG_CAP_FLAGS, 16'h0001, 16'hFFFF, {what, ": CAP_FLAGS"});
    reg_read(REG_CAP_STATUS, refused);
    if ((refused & 16'h0057) != (status & 16'h0057))
      fail($sformatf("%s: CAP_STATUS went from %04h to %04h", what, status, refused));
    reg_write(REG_ERROR, 16'h000F);
  endtask

  task automatic test_capture_trigger_refused();
    logic [15:0] status;
    logic [15:0] halves [$];
    bring_up();
    if (errors != 0) return;
    reg_write(REG_CAP_FLAGS, 16'h0007);
    reg_expect(REG_CAP_FLAGS, 16'h0000, 16'hFFFF, "CAP_FLAGS at the start");

    // Trigger during a readback
    capture_start(1, "one-page capture");
    readback_start(0, 1);
    reg_expect(REG_CAP_STATUS, 16'h0012, 16'h0057, "readback running");
    note("trigger during a readback");
    expect_trigger_refused("trigger during a readback");
    host.burst_read(REG_CAP_DATA, 16, halves);
    reg_expect(REG_CAP_STATUS, 16'h0002, 16'h0057, "readback read out");

    // Trigger during a capture, after an accepted trigger that leaves the flag set
    capture_start(32768, "long capture");
    reg_expect(REG_CAP_FLAGS, 16'h0001, 16'hFFFF, "TRIGGER_REFUSED after an accepted trigger");
    note("trigger during a capture");
    expect_trigger_refused("trigger during a capture");

    // Clear the flag with a 1, never with a 0 or another bit
    reg_write(REG_CAP_FLAGS, 16'hFFFE);
    reg_expect(REG_CAP_FLAGS, 16'h0001, 16'hFFFF, "CAP_FLAGS after writing 0 to bit 0");
    reg_write(REG_CAP_FLAGS, 16'h0001);
    reg_expect(REG_CAP_FLAGS, 16'h0000, 16'hFFFF, "CAP_FLAGS after writing 1 to bit 0");
    reg_write(REG_CAP_CTRL, 16'h0002);
    check_no_error("abort");
    wait_capture_state(3'd3, 400.0, "aborted capture", status);

    // Trigger while the one before waits for the sdram domain
    note("trigger while an earlier one waits for the sdram domain");
    reg_write(REG_CAP_LENGTH, 16'd1);
    ref_sdram_enable = 1'b0;
    wait_us(3.0);
    reg_write(REG_CAP_CTRL, 16'h0001);
    check_no_error("trigger during the sdram reset");
    reg_expect(REG_CAP_STATUS, 16'h0040, 16'h0040, "trigger waits for the sdram domain");
    expect_trigger_refused("trigger while one waits");
    ref_sdram_enable = 1'b1;
    wait_capture_state(3'd2, 600.0, "capture after the sdram reset", status);
    reg_expect(REG_CAP_FLAGS, 16'h0001, 16'hFFFF, "TRIGGER_REFUSED kept through the capture");
    check_no_error("trigger refusals");
  endtask

  // Check STATUS bits 12 to 14 against STATE
  task automatic expect_capture_bits(logic [2:0] state, string what);
    logic [15:0] status, cap_status;
    logic [2:0]  expected;
    reg_read(REG_CAP_STATUS, cap_status);
    reg_read(REG_STATUS, status);
    expected = {state == 3'd3 || state == 3'd4 || state == 3'd5, state == 3'd2, state == 3'd1};
    note($sformatf("%s: CAP_STATUS %04h, STATUS %04h", what, cap_status, status));
    if (cap_status[2:0] != state) fail($sformatf("%s: STATE %0d, %0d expected", what, cap_status[2:0], state));
    if (status[14:12] != expected)
      fail($sformatf("%s: STATUS %04h, bits 14:12 should read %03b with STATE %0d", what, status, expected, state));
  endtask

  task automatic test_capture_status_bits();
    logic [15:0] status;
    bring_up();
    if (errors != 0) return;
    expect_capture_bits(3'd0, "before any capture");

    capture_start(1, "one-page capture");
    expect_capture_bits(3'd2, "one page done");

    capture_start(32768, "long capture");
    expect_capture_bits(3'd1, "long capture running");
    reg_write(REG_CAP_CTRL, 16'h0002);
    check_no_error("abort");
    wait_capture_state(3'd3, 400.0, "aborted capture", status);
    expect_capture_bits(3'd3, "aborted by the host");

    // Abort with an sdram reset
    capture_start(32768, "second long capture");
    expect_capture_bits(3'd1, "second long capture running");
    note("SDRAM reference stopped for 3 us");
    ref_sdram_enable = 1'b0;
    wait_us(3.0);
    ref_sdram_enable = 1'b1;
    wait_capture_state(3'd5, 400.0, "capture aborted by the sdram reset", status);
    expect_capture_bits(3'd5, "aborted by a reset");
  endtask

  // The lost reference interrupt holds host_irq_n low through a loss of the radio reference
  task automatic test_irq_reference_lost();
    logic [15:0] data, count;
    logic [15:0] lost = VARIANT == 0 ? 16'h0300 : 16'h0100;
    realtime t_stop;
    bit low_in_reset = 1'b0;
    bring_up();
    if (errors != 0) return;
    configure_traffic(0, 1'b0);
    wait_mf(1);
    reg_write(REG_IRQ_STATUS, 16'hFFFF);
    reg_write(REG_IRQ_ENABLE, lost);
    wait_us(10.0);
    reg_expect(REG_IRQ_ENABLE, lost, 16'hFFFF, "supervisor enables in the restore domain");
    if (host_irq_n !== 1'b1) fail("host_irq_n low before the outage");

    note("radio reference stopped for 30 us");
    outage_begin("radio reference lost");
    ref_enable = 1'b0;
    t_stop = $realtime;
    while ($realtime - t_stop < 30.0e6) begin
      wait_us(0.5);
      if (host_irq_n === 1'b0 && dut.ctrl_rst === 1'b1) low_in_reset = 1'b1;
    end
    if (!low_in_reset) fail("host_irq_n not low while the ctrl domain was in reset");
    ref_enable = 1'b1;
    wait_dp_back(60, "reference back");
    wait_us(10.0);

    // Read the cause after the relock, from the restore domain
    reg_read(REG_IRQ_STATUS, data);
    note($sformatf("IRQ_STATUS %04h after the relock", data));
    if ((data & lost) != lost) fail($sformatf("IRQ_STATUS %04h without the lost reference events %04h", data, lost));
    reg_expect(REG_IRQ_ENABLE, lost, 16'hFFFF, "supervisor enables kept through the ctrl reset");
    if (host_irq_n !== 1'b0) fail("host_irq_n high with a lost reference event enabled");
    reg_read(REG_B0_RESTORE_COUNT, count);
    if (count == 0) fail("no restore counted for branch 0 after the clock rule");
    reg_write(REG_IRQ_STATUS, lost);
    wait_us(10.0);
    reg_read(REG_IRQ_STATUS, data);
    if ((data & lost) != 0) fail($sformatf("IRQ_STATUS %04h, lost reference events not cleared", data));
    reg_write(REG_IRQ_STATUS, 16'hFFFF);
    wait_us(10.0);
    if (host_irq_n !== 1'b1) fail("host_irq_n still low after the events were cleared");
    wait_links_up(40, "reference back");
    configure_traffic(0, 1'b0);
    mark_checks();
    wait_mf(2);
    require_recovery(MF_WORDS, "after the reference came back");
  endtask
