`timescale 1ps/1ps
// Link shell unit testbench

module tb_link;

  localparam int     RELEASE_OFFSET  = 30;
  localparam int     ALIGN_LATENCY   = 12;
  localparam int     CANCEL_LATENCY  = 16;
  localparam longint UI              = 2035;
  localparam longint CYCLE           = 4 * UI;
  localparam longint WORD            = 8 * UI;
  localparam longint MULTIFRAME      = 1024 * CYCLE;
  localparam longint LAUNCH          = 1000;
  localparam int     JITTER          = 60;
  localparam int     READ_PIPE       = 6;
  localparam longint ORIGIN          = UI + 400 * CYCLE;

  // lane skew in ps, up to three bits
  localparam longint SKEW [2][8] = '{
    '{0, 400, 900, 1400, 2100, 3300, 4500, 6000},
    '{5200, 0, 3000, 700, 6100, 2500, 1200, 4000}
  };
  localparam longint RX_PHASE [2] = '{700, 1500};

  // clocks and resets
  logic       tx_eclk = 1'b0;
  logic       dp_clk  = 1'b0;
  logic [1:0] rx_eclk = '0;
  logic [1:0] rx_sclk = '0;
  logic [1:0] rx_run  = '1;
  logic [1:0] rx_lock = '0;
  logic [1:0] rx_reset_request = '1;
  logic       dp_reset_request = 1'b1;
  logic [1:0] rx_rst;
  logic       dp_rst;
  logic       sysref = 1'b0;

  // shell ports
  logic [1:0][7:0]  rx_lane = '0;
  logic [7:0]       tx_lane;
  logic             tx_clk;
  logic             sync_req;
  logic [3:0]       rx_valid;
  logic [3:0]       rx_stale;
  logic [3:0][13:0] rx_i;
  logic [3:0][13:0] rx_q;
  logic [1:0]       tx_valid;
  logic [1:0]       tx_stale;
  logic [1:0][13:0] tx_i;
  logic [1:0][13:0] tx_q;
  logic [8:0]       local_word;
  logic             local_phase;
  logic [15:0]      local_mf;
  logic             sync_force = 1'b0;
  logic [1:0]       link_enable = '1;
  logic             sysref_arm = 1'b0;
  logic             status_clear = 1'b0;
  logic [1:0]       link_trained;
  logic [1:0]       link_up;
  logic [1:0]       link_clock_ok;
  logic [1:0]       link_lock;
  logic [1:0]       link_drop_crc;
  logic [1:0]       link_drop_marker;
  logic [1:0]       link_drop_clock;
  logic [1:0]       sync_backoff;
  logic [3:0]       group_valid;
  logic [3:0][7:0]  group_margin;
  logic [3:0][15:0] group_crc_errors;
  logic             sysref_armed;
  logic             sysref_loaded;
  logic             sysref_alarm;
  logic [7:0]       sysref_move_count;
  logic [7:0][6:0]  rx0_tap;
  logic [7:0][6:0]  rx1_tap;
  logic [7:0]       rx0_failures;
  logic [7:0]       rx1_failures;

  // ASIC model state, indexed by multiframe modulo 64
  logic   mf_training [2][64];
  longint corrupt_first [4];
  longint corrupt_last [4];
  longint unmarked_word [2];

  // checker state
  int     passed = 0;
  int     failed = 0;
  longint good_samples [4];
  longint stale_samples [4];
  longint wrong_samples [4];
  longint offset_seen [4];
  logic   offset_known [4];
  longint p2p_seen;
  logic   p2p_known = 1'b0;
  longint tx_words = 0;
  longint tx_bad = 0;
  longint tx_zero = 0;
  longint marker_phase;
  logic   marker_known = 1'b0;

  always #(UI) tx_eclk = ~tx_eclk;
  always @(posedge tx_eclk) dp_clk <= ~dp_clk;

  for (genvar link = 0; link < 2; link++) begin : g_clock
    initial begin
      #(RX_PHASE[link]);
      forever begin
        #(UI);
        if (rx_run[link]) rx_eclk[link] = ~rx_eclk[link];
      end
    end

    always @(posedge rx_eclk[link]) rx_sclk[link] <= ~rx_sclk[link];

    reset_sync u_rx_reset (
      .clk     (rx_sclk[link]),
      .rst_in  (rx_reset_request[link] || !rx_lock[link]),
      .rst_out (rx_rst[link])
    );
  end

  reset_sync u_dp_reset (
    .clk     (dp_clk),
    .rst_in  (dp_reset_request),
    .rst_out (dp_rst)
  );

  link_shell #(
    .RELEASE_OFFSET (RELEASE_OFFSET),
    .ALIGN_LATENCY  (ALIGN_LATENCY)
  ) dut (
    .rx0_eclk         (rx_eclk[0]),
    .rx0_sclk         (rx_sclk[0]),
    .rx0_rst          (rx_rst[0]),
    .rx0_lock         (rx_lock[0]),
    .rx0_lane         (rx_lane[0]),
    .rx1_eclk         (rx_eclk[1]),
    .rx1_sclk         (rx_sclk[1]),
    .rx1_rst          (rx_rst[1]),
    .rx1_lock         (rx_lock[1]),
    .rx1_lane         (rx_lane[1]),
    .tx_eclk          (tx_eclk),
    .dp_clk           (dp_clk),
    .dp_rst           (dp_rst),
    .sysref           (sysref),
    .tx_lane          (tx_lane),
    .tx_clk           (tx_clk),
    .sync_req         (sync_req),
    .rx_valid         (rx_valid),
    .rx_stale         (rx_stale),
    .rx_i             (rx_i),
    .rx_q             (rx_q),
    .tx_valid         (tx_valid),
    .tx_stale         (tx_stale),
    .tx_i             (tx_i),
    .tx_q             (tx_q),
    .local_word       (local_word),
    .local_phase      (local_phase),
    .local_mf         (local_mf),
    .sync_force       (sync_force),
    .link_enable      (link_enable),
    .sysref_arm       (sysref_arm),
    .status_clear     (status_clear),
    .link_trained     (link_trained),
    .link_up          (link_up),
    .link_clock_ok    (link_clock_ok),
    .link_lock        (link_lock),
    .link_drop_crc    (link_drop_crc),
    .link_drop_marker (link_drop_marker),
    .link_drop_clock  (link_drop_clock),
    .sync_backoff     (sync_backoff),
    .group_valid      (group_valid),
    .group_margin     (group_margin),
    .group_crc_errors (group_crc_errors),
    .sysref_armed     (sysref_armed),
    .sysref_loaded    (sysref_loaded),
    .sysref_alarm     (sysref_alarm),
    .sysref_move_count(sysref_move_count),
    .rx0_tap          (rx0_tap),
    .rx1_tap          (rx1_tap),
    .rx0_failures     (rx0_failures),
    .rx1_failures     (rx1_failures)
  );

  // ------------------------------------------------------------------
  // ASIC lane model

  // compute the CRC one bit at a time, written apart from the RTL
  function automatic logic [2:0] word_crc(input logic [31:0] word);
    logic [3:0] remainder;
    remainder = 4'b0111;
    for (int position = 31; position >= 3; position--) begin
      remainder = {remainder[2:0], 1'b0};
      if (remainder[3] ^ word[position]) remainder = remainder ^ 4'b1011;
      remainder[3] = 1'b0;
    end
    return remainder[2:0];
  endfunction

  function automatic longint floor_div(input longint value, input longint divisor);
    return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  function automatic longint modulo(input longint value, input longint divisor);
    return value - floor_div(value, divisor) * divisor;
  endfunction

  function automatic logic [31:0] data_word(input int group, input longint number);
    logic [31:0] word;
    logic [13:0] i_value;
    logic [13:0] q_value;
    longint      wrapped;
    wrapped = modulo(number, 64'd1 << 26);
    i_value = 14'(wrapped);
    q_value = {2'(group), 12'(wrapped >> 14)};
    word    = {i_value, q_value, modulo(number, 512) == 0 && number != unmarked_word[group / 2], 3'b000};
    word[2:0] = word_crc(word);
    if (number >= corrupt_first[group] && number <= corrupt_last[group]) word[18] = !word[18];
    return word;
  endfunction

  function automatic logic [7:0] lane_byte(input int link, input int lane, input longint number);
    logic [31:0] word;
    longint      frame;
    frame = floor_div(number, 512);
    if (mf_training[link][modulo(frame, 64)])
      return (modulo(number, 512) == 0) ? 8'hCC : 8'hF0;
    word = data_word(2 * link + lane / 4, number);
    return word[31 - 8 * (lane % 4) -: 8];
  endfunction

  task automatic drive_lane(input int link, input int lane);
    longint bit_count;
    longint edge_time;
    logic [7:0] value;
    bit_count = floor_div(longint'($time) - ORIGIN - LAUNCH, UI) + 1;
    forever begin
      edge_time = ORIGIN + LAUNCH + bit_count * UI + SKEW[link][lane] +
                  longint'($urandom_range(0, 2 * JITTER)) - JITTER;
      if (edge_time > $time) #(edge_time - $time);
      if (rx_run[link]) begin
        value = lane_byte(link, lane, floor_div(bit_count, 8));
        rx_lane[link][lane] = value[7 - modulo(bit_count, 8)];
      end
      bit_count++;
    end
  endtask

  // choose the mode of each multiframe two words before it starts
  task automatic drive_mode(input int link);
    longint frame;
    frame = floor_div(longint'($time) - ORIGIN - LAUNCH, MULTIFRAME) + 1;
    forever begin
      #(ORIGIN + LAUNCH + frame * MULTIFRAME - 2 * WORD - $time);
      mf_training[link][modulo(frame, 64)] = sync_req;
      frame++;
    end
  endtask

  // ------------------------------------------------------------------
  // SYSREF, one dp_clk cycle wide, half a cycle ahead of the edge that
  // samples it, every sysref_period_mf multiframes of the grid that starts at
  // ORIGIN plus sysref_shift

  int     sysref_period_mf = 8;
  longint sysref_shift = 0;
  longint sysref_pulses = 0;

  // The checkers follow the grid of the loaded counter, which moves only when
  // the test has seen the counter jump.
  longint grid_shift = 0;

  initial begin
    longint frame;
    frame = 0;
    #(ORIGIN - CYCLE / 2);
    forever begin
      sysref = 1'b1;
      sysref_pulses++;
      #(CYCLE);
      sysref = 1'b0;
      frame += sysref_period_mf;
      #(ORIGIN + sysref_shift - CYCLE / 2 + frame * MULTIFRAME - $time);
    end
  end

  // ------------------------------------------------------------------
  // canceller stand-in: received groups delayed into the transmit link

  logic [CANCEL_LATENCY-1:0][1:0]       pipe_valid;
  logic [CANCEL_LATENCY-1:0][1:0]       pipe_stale;
  logic [CANCEL_LATENCY-1:0][1:0][13:0] pipe_i;
  logic [CANCEL_LATENCY-1:0][1:0][13:0] pipe_q;

  always_ff @(posedge dp_clk) begin
    pipe_valid[0] <= {rx_valid[3], rx_valid[1]};
    pipe_stale[0] <= {rx_stale[3], rx_stale[1]};
    pipe_i[0]     <= {rx_i[3], rx_i[1]};
    pipe_q[0]     <= {rx_q[3], rx_q[1]};
    for (int stage = 1; stage < CANCEL_LATENCY; stage++) begin
      pipe_valid[stage] <= pipe_valid[stage-1];
      pipe_stale[stage] <= pipe_stale[stage-1];
      pipe_i[stage]     <= pipe_i[stage-1];
      pipe_q[stage]     <= pipe_q[stage-1];
    end
  end

  assign tx_valid = dp_rst ? 2'b00 : pipe_valid[CANCEL_LATENCY-1];
  assign tx_stale = pipe_stale[CANCEL_LATENCY-1];
  assign tx_i     = pipe_i[CANCEL_LATENCY-1];
  assign tx_q     = pipe_q[CANCEL_LATENCY-1];

  // ------------------------------------------------------------------
  // receive checker: every fresh sample must carry the word whose slot
  // lies a fixed number of cycles back, the same number after every drop,
  // reset and relock

  longint local_time;

  always @(posedge dp_clk) begin
    local_time = (longint'($time) - ORIGIN - grid_shift) / CYCLE;
    for (int group = 0; group < 4; group++) begin
      if (rx_valid[group] && !dp_rst) begin
        if (rx_stale[group]) begin
          stale_samples[group]++;
          if (rx_i[group] != 0 || rx_q[group] != 0) begin
            wrong_samples[group]++;
            $display("%0t ERROR group %0d stale sample is not zero", $time, group);
          end
        end else begin
          longint number;
          longint lag;
          number = (longint'(rx_q[group][11:0]) << 14) | longint'(rx_i[group]);
          lag    = modulo(local_time - 2 * number, 64'd2 << 26);
          if (rx_q[group][13:12] != 2'(group)) begin
            wrong_samples[group]++;
            $display("%0t ERROR group %0d carries group %0d", $time, group, rx_q[group][13:12]);
          end else if (!offset_known[group]) begin
            offset_known[group] = 1'b1;
            offset_seen[group]  = lag;
            $display("%0t group %0d first sample: word %0d read %0d cycles after its slot",
                     $time, group, number, lag);
          end else if (lag != offset_seen[group]) begin
            wrong_samples[group]++;
            if (wrong_samples[group] < 5)
              $display("%0t ERROR group %0d word %0d read %0d cycles after its slot, expected %0d",
                       $time, group, number, lag, offset_seen[group]);
          end
          good_samples[group]++;
        end
      end
    end
  end

  longint counter_jumps = 0;

  // Count counter moves in mid-cycle, where the one-cycle jump strobe is settled
  always @(negedge dp_clk) begin
    if (!dp_rst && dut.local_jump) counter_jumps++;
  end

  // ------------------------------------------------------------------
  // transmit checker: deserialize the lanes on the forwarded clock

  logic [1:0]       tx_bit_index;
  logic             tx_clock_last;
  logic [7:0][3:0]  tx_nibble;
  logic [7:0][3:0]  tx_nibble_last;
  int               tx_phase_good [2];
  int               tx_phase = -1;
  int               tx_nibbles = 0;
  longint           tx_first_bit_time;

  task automatic check_tx_word(input int group, input logic [31:0] word, input longint first_bit);
    longint number;
    longint p2p;
    tx_words++;
    if (word_crc(word) != word[2:0]) begin
      tx_bad++;
      if (tx_bad < 5) $display("%0t ERROR transmit group %0d bad CRC %h", $time, group, word);
      return;
    end
    if (word[3] && group == 0) begin
      if (!marker_known) begin
        marker_known = 1'b1;
        marker_phase = modulo(first_bit - ORIGIN - grid_shift, MULTIFRAME);
        $display("%0t transmit marker leaves %0d ps after local word 0", $time, marker_phase);
      end else if (modulo(first_bit - ORIGIN - grid_shift, MULTIFRAME) != marker_phase) begin
        tx_bad++;
        $display("%0t ERROR transmit marker off the local multiframe grid", $time);
      end
    end
    if (word[31:4] == 0) begin
      tx_zero++;
      return;
    end
    number = (longint'(word[15:4]) << 14) | longint'(word[31:18]);
    if (word[17:16] != 2'(2 * group + 1)) begin
      tx_bad++;
      $display("%0t ERROR transmit group %0d carries group %0d", $time, group, word[17:16]);
      return;
    end
    p2p = first_bit - ORIGIN - LAUNCH - number * WORD - grid_shift;
    if (!p2p_known) begin
      p2p_known = 1'b1;
      p2p_seen  = p2p;
      $display("%0t pin-to-pin latency %0d ps, %0.2f dp_clk cycles", $time, p2p,
               real'(p2p) / real'(CYCLE));
    end else if (p2p != p2p_seen) begin
      tx_bad++;
      if (tx_bad < 5) $display("%0t ERROR pin-to-pin latency %0d ps, expected %0d", $time, p2p, p2p_seen);
    end
  endtask

  always @(posedge dp_clk) begin
    if (dp_rst || dut.local_jump) begin
      tx_phase         = -1;
      tx_phase_good[0] = 0;
      tx_phase_good[1] = 0;
    end
  end

  always @(tx_eclk) begin
    #(UI / 2);
    if (!dp_rst) begin
      if (tx_clk && !tx_clock_last) begin
        tx_bit_index      = 0;
        tx_first_bit_time = $time - UI / 2;
      end
      for (int lane = 0; lane < 8; lane++) tx_nibble[lane][3 - tx_bit_index] = tx_lane[lane];
      if (tx_bit_index == 3) begin
        tx_nibbles++;
        for (int phase = 0; phase < 2; phase++) begin
          if (phase == tx_nibbles % 2) begin
            logic [31:0] word;
            word = {tx_nibble_last[0], tx_nibble[0], tx_nibble_last[1], tx_nibble[1],
                    tx_nibble_last[2], tx_nibble[2], tx_nibble_last[3], tx_nibble[3]};
            if (tx_phase < 0) begin
              if (word_crc(word) == word[2:0] && word[31:4] != 0) tx_phase_good[phase]++;
              else if (word_crc(word) != word[2:0]) tx_phase_good[phase] = 0;
              if (tx_phase_good[phase] == 64) tx_phase = phase;
            end else if (phase == tx_phase) begin
              check_tx_word(0, word, tx_first_bit_time - 4 * UI);
              word = {tx_nibble_last[4], tx_nibble[4], tx_nibble_last[5], tx_nibble[5],
                      tx_nibble_last[6], tx_nibble[6], tx_nibble_last[7], tx_nibble[7]};
              check_tx_word(1, word, tx_first_bit_time - 4 * UI);
            end
          end
        end
        tx_nibble_last = tx_nibble;
      end
      tx_bit_index  = tx_bit_index + 2'd1;
      tx_clock_last = tx_clk;
    end
  end

  // ------------------------------------------------------------------
  // progress: report every link state and group latch change

  for (genvar link = 0; link < 2; link++) begin : g_progress
    always @(dut.g_link[link].u_rx.state)
      $display("%0t link %0d state %s", $time, link, dut.g_link[link].u_rx.state.name());
  end

  for (genvar group = 0; group < 4; group++) begin : g_latch
    always @(dut.g_group[group].u_elastic.latch)
      $display("%0t group %0d latch %s", $time, group, dut.g_group[group].u_elastic.latch.name());
  end

  // ------------------------------------------------------------------
  // test steps

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("%0t PASS %s", $time, what);
    end else begin
      failed++;
      $display("%0t FAIL %s", $time, what);
    end
  endtask

  // compare the SYSREF state as the host reads it in SYSREF_STATUS
  task automatic check_status(input logic [15:0] expected, input string what);
    logic [15:0] status;
    status = {sysref_move_count, 5'd0, sysref_alarm, sysref_loaded, sysref_armed};
    check(status == expected, $sformatf("%s, status %h, expected %h", what, status, expected));
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge dp_clk);
  endtask

  task automatic wait_released(input int limit_mf, output bit released);
    released = 1'b0;
    for (int cycle = 0; cycle < limit_mf * 1024; cycle++) begin
      @(posedge dp_clk);
      if (&group_valid) begin
        released = 1'b1;
        break;
      end
    end
  endtask

  function automatic longint total_wrong();
    return wrong_samples[0] + wrong_samples[1] + wrong_samples[2] + wrong_samples[3];
  endfunction

  function automatic longint next_word(input int lead_words);
    return floor_div(longint'($time) - ORIGIN - LAUNCH, WORD) + lead_words;
  endfunction

  task automatic wait_pulses(input int count);
    repeat (count) @(negedge sysref);
  endtask

  // Drive the one-cycle commands from the falling edge, away from the edge
  // that samples them
  task automatic clear_status();
    @(negedge dp_clk);
    status_clear = 1'b1;
    @(negedge dp_clk);
    status_clear = 1'b0;
  endtask

  task automatic arm_sysref();
    @(negedge dp_clk);
    sysref_arm = 1'b1;
    @(negedge dp_clk);
    sysref_arm = 1'b0;
    wait_cycles(1);
  endtask

  int     period_list [4] = '{1, 3, 5, 4};
  longint mark_jumps;
  longint mark_pulses;
  longint mark_good [4];
  longint mark_stale [4];
  longint mark_errors;
  longint mark_time;
  longint next_pulse;
  bit     released;
  int     expected_lag;

  initial begin
    for (int link = 0; link < 2; link++) begin
      for (int frame = 0; frame < 64; frame++) mf_training[link][frame] = 1'b1;
      unmarked_word[link] = -1;
    end
    for (int group = 0; group < 4; group++) begin
      corrupt_first[group] = -1;
      corrupt_last[group]  = -2;
      offset_known[group]  = 1'b0;
      good_samples[group]  = 0;
      stale_samples[group] = 0;
      wrong_samples[group] = 0;
    end

    for (int link = 0; link < 2; link++) begin
      automatic int link_copy = link;
      fork drive_mode(link_copy); join_none
      for (int lane = 0; lane < 8; lane++) begin
        automatic int lane_copy = lane;
        fork drive_lane(link_copy, lane_copy); join_none
      end
    end

    // bring-up
    $display("%0t step: reset and bring-up", $time);
    #(20 * CYCLE);
    rx_lock = '1;
    #(20 * CYCLE);
    rx_reset_request = '0;
    dp_reset_request = 1'b0;
    wait_released(40, released);
    check(released, "both links up and all four groups released");
    check(&link_up && !sync_req, "links in data mode, sync request low");
    for (int lane = 0; lane < 8; lane++)
      $display("%0t lane %0d taps: link 0 %0d, link 1 %0d", $time, lane, rx0_tap[lane], rx1_tap[lane]);
    wait_cycles(3 * 1024);
    for (int group = 0; group < 4; group++) begin
      $display("%0t group %0d margin %0d cycles", $time, group, $signed(group_margin[group]));
      check($signed(group_margin[group]) >= 2, $sformatf("group %0d arrival margin at least 2 cycles", group));
      expected_lag = (group % 2 == 0) ? RELEASE_OFFSET - ALIGN_LATENCY + READ_PIPE : RELEASE_OFFSET + READ_PIPE;
      check(offset_known[group] && offset_seen[group] == expected_lag,
            $sformatf("group %0d reads each word %0d cycles after its slot", group, expected_lag));
    end
    check(good_samples[1] > 1000 && total_wrong() == 0, "fresh samples in order");
    check(p2p_known && tx_bad == 0, "transmit words framed, CRC good, latency fixed");

    // isolated CRC errors
    $display("%0t step: two bad words on R0a", $time);
    mark_errors = group_crc_errors[0];
    corrupt_first[0] = next_word(64);
    corrupt_last[0]  = corrupt_first[0] + 1;
    wait_cycles(400);
    check(group_crc_errors[0] == mark_errors + 2, "two CRC errors counted on R0a");
    check(link_up[0] && group_valid[0] && !link_drop_crc[0], "link 0 stays up");

    // a run of bad words drops the link
    $display("%0t step: four bad words in a row on R1b", $time);
    corrupt_first[3] = next_word(64);
    corrupt_last[3]  = corrupt_first[3] + 3;
    wait_cycles(400);
    check(link_drop_crc[1] && !group_valid[3], "run of bad words drops link 1");
    wait_released(40, released);
    check(released && total_wrong() == 0, "link 1 retrains, no wrong sample");

    // marker missing with a good CRC
    $display("%0t step: marker missing on link 0", $time);
    unmarked_word[0] = 512 * (floor_div(next_word(0), 512) + 2);
    wait_cycles(3 * 1024);
    check(link_drop_marker[0], "missing marker drops link 0");
    wait_released(40, released);
    check(released && total_wrong() == 0, "link 0 retrains, no wrong sample");

    // link 1 stopped for 17 multiframes with lock lost
    $display("%0t step: link 1 stopped for 17 multiframes, PLL unlocked", $time);
    for (int group = 0; group < 4; group++) mark_good[group] = good_samples[group];
    rx_run[1]  = 1'b0;
    rx_lock[1] = 1'b0;
    wait_cycles(200);
    for (int group = 2; group < 4; group++) mark_good[group] = good_samples[group];
    wait_cycles(17 * 1024);
    check(good_samples[2] == mark_good[2] && good_samples[3] == mark_good[3],
          "no fresh sample from a stopped link");
    check(link_drop_clock[1], "clock loss recorded");
    rx_run[1]  = 1'b1;
    rx_lock[1] = 1'b1;
    wait_released(40, released);
    check(released && total_wrong() == 0, "link 1 back, no old word read out");

    // link 0 clock stopped for exactly 16 multiframes, lock kept high, so
    // the epoch tags of the old words match again
    $display("%0t step: link 0 clock stopped for 16 multiframes, lock held", $time);
    status_clear = 1'b1;
    wait_cycles(1);
    status_clear = 1'b0;
    @(posedge dp_clk iff local_word == 9'd100);
    rx_run[0] = 1'b0;
    wait_cycles(100);
    for (int group = 0; group < 2; group++) mark_good[group] = good_samples[group];
    wait_cycles(16 * 1024 - 100);
    rx_run[0] = 1'b1;
    wait_cycles(2 * 1024);
    check(link_drop_clock[0], "stopped link clock detected with lock held");
    wait_released(40, released);
    check(released && total_wrong() == 0, "no old word replayed after an epoch wrap");

    // a stray SYSREF pulse raises the alarm and moves nothing
    $display("%0t step: stray SYSREF pulse", $time);
    mark_errors = total_wrong();
    wait_cycles(300);
    sysref = 1'b1;
    wait_cycles(1);
    sysref = 1'b0;
    wait_cycles(2048);
    check(sysref_alarm && &group_valid && total_wrong() == mark_errors, "alarm raised, counter kept");
    check_status(16'h0006, "stray pulse counted as no move");

    // SYSREF at periods of 1, 3, 5 and 4 multiframes, each on the grid
    foreach (period_list[index]) begin
      $display("%0t step: SYSREF every %0d multiframes", $time, period_list[index]);
      sysref_period_mf = period_list[index];
      wait_pulses(2);
      clear_status();
      mark_jumps  = counter_jumps;
      mark_errors = total_wrong();
      mark_pulses = sysref_pulses;
      for (int group = 0; group < 4; group++) mark_stale[group] = stale_samples[group];
      wait_pulses(3);
      check(sysref_pulses - mark_pulses >= 3 && !sysref_alarm && counter_jumps == mark_jumps,
            $sformatf("period %0d: %0d pulses, alarm %0d, %0d counter moves", period_list[index],
                      sysref_pulses - mark_pulses, sysref_alarm, counter_jumps - mark_jumps));
      check(&group_valid && total_wrong() == mark_errors && stale_samples[1] == mark_stale[1] &&
            stale_samples[3] == mark_stale[3], $sformatf("period %0d: groups released, no stale sample",
                                                       period_list[index]));
    end

    // a pulse off the multiframe boundary with a period of 3
    $display("%0t step: stray SYSREF pulse with a period of 3 multiframes", $time);
    sysref_period_mf = 3;
    wait_pulses(1);
    clear_status();
    mark_jumps  = counter_jumps;
    mark_errors = total_wrong();
    @(posedge dp_clk iff local_word == 9'd200);
    sysref = 1'b1;
    wait_cycles(1);
    sysref = 1'b0;
    wait_pulses(2);
    check(sysref_alarm && counter_jumps == mark_jumps && &group_valid && total_wrong() == mark_errors,
          "period 3: off-grid pulse raises the alarm, counter kept");
    check_status(16'h0006, "period 3: off-grid pulse counted as no move");

    // host arm in traffic with the pulse on the running grid
    $display("%0t step: host arm with SYSREF on the grid", $time);
    clear_status();
    mark_jumps  = counter_jumps;
    mark_errors = total_wrong();
    for (int group = 0; group < 4; group++) mark_stale[group] = stale_samples[group];
    arm_sysref();
    check(sysref_armed, "counter armed");
    check_status(16'h0001, "arm clears loaded");
    wait_pulses(1);
    wait_cycles(8);
    check(!sysref_armed && sysref_loaded && !sysref_alarm && counter_jumps == mark_jumps,
          $sformatf("armed pulse on the grid loads, armed %0d, loaded %0d, alarm %0d, %0d counter moves",
                    sysref_armed, sysref_loaded, sysref_alarm, counter_jumps - mark_jumps));
    check_status(16'h0002, "load on the grid counted as no move");
    wait_cycles(2048);
    check(&group_valid && total_wrong() == mark_errors && stale_samples[1] == mark_stale[1] &&
          stale_samples[3] == mark_stale[3] && tx_bad == 0, "no stale sample, latency unchanged");

    // receive reset alone
    $display("%0t step: rx0_sclk reset alone", $time);
    rx_reset_request[0] = 1'b1;
    wait_cycles(50);
    check(!link_up[0] && !group_valid[0] && !group_valid[1], "link 0 groups invalid in reset");
    rx_reset_request[0] = 1'b0;
    wait_released(40, released);
    check(released && total_wrong() == 0, "link 0 back after its reset");

    // Arm and pulse off the grid between two pulses 16 multiframes apart, so
    // every load moves the counter, and stop 100 cycles before the next pulse
    // of the grid, which brings the counter back
    $display("%0t step: armed loads off the grid until the move count saturates", $time);
    sysref_period_mf = 16;
    wait_pulses(1);
    next_pulse = longint'($time) - CYCLE + 16 * MULTIFRAME;
    mark_jumps  = counter_jumps;
    mark_errors = total_wrong();
    while (longint'($time) < next_pulse - 100 * CYCLE) begin
      wait_cycles(8);
      arm_sysref();
      @(negedge dp_clk);
      sysref = 1'b1;
      @(negedge dp_clk);
      sysref = 1'b0;
      wait_cycles(4);
      if ((counter_jumps - mark_jumps) % 100 == 0 && counter_jumps != mark_jumps)
        $display("%0t %0d counter moves, move count %0d", $time, counter_jumps - mark_jumps, sysref_move_count);
    end
    check(counter_jumps - mark_jumps > 300, $sformatf("%0d armed loads off the grid", counter_jumps - mark_jumps));
    check_status(16'hFF02, "move count saturates at 255");
    sysref_period_mf = 3;
    arm_sysref();
    wait_pulses(1);
    wait_cycles(8);
    check_status(16'hFF02, "load back onto the grid keeps the count at 255");
    wait_released(40, released);
    check(released && total_wrong() == mark_errors, "groups back on the grid, each word read at its offset");

    // datapath reset alone
    $display("%0t step: dp_clk reset alone", $time);
    mark_time = rx0_failures + rx1_failures;
    dp_reset_request = 1'b1;
    wait_cycles(50);
    check(rx_valid == 0 && group_valid == 0 && !sync_req, "datapath ports idle in reset");
    check_status(16'h0001, "SYSREF state at its reset value, move count cleared");
    dp_reset_request = 1'b0;
    @(posedge dp_clk iff !dp_rst);
    check(rx_valid == 0 || &rx_stale, "no fresh sample in the first cycle after reset");
    wait_released(40, released);
    check(released && total_wrong() == 0, "groups back after dp_clk reset, same latency");
    check_status(16'h0002, "first load after the reset counted as no move");
    check(rx0_failures + rx1_failures == mark_time && dut.g_link[0].u_rx.up && dut.g_link[1].u_rx.up,
          "links stay in data mode through a dp_clk reset");

    // host arm with SYSREF moved by 100 cycles: the counter follows it, the
    // groups refill, and every word keeps its read offset on the new grid
    $display("%0t step: host arm with SYSREF moved by 100 cycles", $time);
    mark_jumps  = counter_jumps;
    mark_errors = total_wrong();
    @(posedge sysref);
    sysref_shift = 100 * CYCLE;
    @(negedge sysref);

    // Arm only after the last pulse of the old grid has passed the
    // synchronizer, or that pulse takes the arm
    wait_cycles(8);
    arm_sysref();
    check_status(16'h0001, "arm clears loaded before the moved pulse");
    for (int cycle = 0; cycle < 4 * 1024 && counter_jumps == mark_jumps; cycle++) @(posedge dp_clk);
    wait_cycles(4);
    grid_shift = sysref_shift;
    check(counter_jumps == mark_jumps + 1 && sysref_loaded && !sysref_armed,
          $sformatf("armed pulse moved the counter, armed %0d, loaded %0d, %0d counter moves", sysref_armed,
                    sysref_loaded, counter_jumps - mark_jumps));
    check_status(16'h0102, "armed pulse off the grid counted as one move");
    wait_released(40, released);
    check(released && total_wrong() == mark_errors, "groups back, each word read at its offset on the new grid");
    wait_cycles(2048);
    check(tx_bad == 0, "pin-to-pin latency on the new grid as before");
    wait_pulses(2);
    check(!sysref_alarm && counter_jumps == mark_jumps + 1, "later pulses on the new grid raise no alarm");
    check_status(16'h0102, "later pulses on the new grid counted as no move");
    clear_status();
    check_status(16'h0002, "status clear empties the move count");

    wait_cycles(2048);
    check(tx_bad == 0 && tx_words > 10000, $sformatf("%0d transmit words checked, %0d zero", tx_words, tx_zero));
    for (int group = 0; group < 4; group++)
      $display("group %0d: %0d fresh, %0d stale, %0d wrong", group, good_samples[group],
               stale_samples[group], wrong_samples[group]);
    check(total_wrong() == 0, "no wrong sample in the whole run");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link unit test failed");
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(64'd400 * MULTIFRAME);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
