// ASIC receive link model
`timescale 1ps/1ps

module tb_asic_link #(
  parameter int LINK = 0,
  parameter int VARIANT = 0
) (
  output logic       clk,
  output logic [7:0] lane,
  input  logic       sync_req
);
  import tb_pkg::*;
  import tb_closed_pkg::*;

  localparam int RING = 64;
  localparam int LEAD = 4;

  // Unsure windows around a disturbance, in words
  localparam int PRE_TRAIN  = 48;
  localparam int PRE_FAULT  = 4;
  localparam int POST_CRC   = 4;
  localparam int POST_LINK  = 4 * MF_WORDS;

  typedef struct {
    fault_kind_t kind;
    longint      start;
    longint      length;
    int          param;
  } fault_t;

  // Settings
  int              variant;
  longint unsigned seed;
  real             epoch0;
  real             asic_offset;
  real             jitter_lane;
  real             jitter_clock;
  real             clock_phase;
  real             skew [8];
  real             wander_amp [2];
  real             wander_period [2];
  real             wander_phase [2];
  bit              ready;
  longint          first_slot;

  // Slot ring, written LEAD words ahead of the pins
  logic [7:0] ring_byte [RING][8];
  bit         ring_quiet [RING];
  bit         ring_drop [RING];
  real        ring_wander [RING];
  longint     ring_slot [RING];

  // Sent history by content index
  longint sent_tag [HIST];
  bit     sent_clean_a [HIST];
  bit     sent_clean_b [HIST];
  bit     sent_unsure [HIST];

  // Controller state
  fault_t     faults [$];
  longint     slot_now;
  link_mode_t mode;
  longint     content_offset;
  longint     unsure_until;
  bit         hold_unsure;
  int         train_episodes;
  longint     last_train_slot;
  longint     first_data_slot;
  int         crc_injected;
  int         short_injected;
  longint     corrupt_slot = -1;

  // Add a fault at slot start
  function automatic void add_fault(fault_kind_t kind, longint start, longint length, int param);
    fault_t f;
    f.kind = kind;
    f.start = start;
    f.length = length;
    f.param = param;
    faults.push_back(f);
  endfunction

  function automatic void clear_faults();
    faults.delete();
  endfunction

  function automatic bit sent_clean(int group, longint c);
    int idx = int'(mod_floor(c, HIST));
    if (sent_tag[idx] != c) return 1'b0;
    return (group == 0) ? sent_clean_a[idx] : sent_clean_b[idx];
  endfunction

  function automatic bit unsure(longint c);
    int idx = int'(mod_floor(c, HIST));
    if (sent_tag[idx] != c) return 1'b1;
    return sent_unsure[idx];
  endfunction

  function automatic real slot_time(longint w);
    return epoch0 + asic_offset + real'(w) * T_WORD;
  endfunction

  function automatic real wander(real t);
    return wander_amp[0] * $sin(2.0 * 3.14159265358979 * t / wander_period[0] + wander_phase[0])
         + wander_amp[1] * $sin(2.0 * 3.14159265358979 * t / wander_period[1] + wander_phase[1]);
  endfunction

  // Triangular jitter within +-span
  function automatic real jitter(real span, int source, longint count);
    int a = hash_range(seed, 64'h5000 + LINK * 16 + source, count, 65536);
    int b = hash_range(seed, 64'h5800 + LINK * 16 + source, count, 65536);
    return span * (real'(a + b) / 65536.0 - 1.0);
  endfunction

  function automatic void mark_unsure(longint c, int pre, int post);
    for (longint k = c - pre; k < c; k++) begin
      int idx = int'(mod_floor(k, HIST));
      if (sent_tag[idx] == k) sent_unsure[idx] = 1'b1;
    end
    if (c + post > unsure_until) unsure_until = c + post;
  endfunction

  initial begin
    int   epoch0_ns, offset_ps, jitter_ps, jitter_clock_ps, skew_max_centi_ui, drift_ppm;
    int   phase_ps;
    real  ppm [2];
    epoch0_ns = 24000;
    offset_ps = 0;
    jitter_ps = 30;
    jitter_clock_ps = 5;
    skew_max_centi_ui = 250;
    drift_ppm = 40;
    phase_ps = 500;
    variant = VARIANT;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("epoch0_ns=%d", epoch0_ns));
    void'($value$plusargs("asic_offset_ps=%d", offset_ps));
    void'($value$plusargs("lane_jitter_ps=%d", jitter_ps));
    void'($value$plusargs("clock_jitter_ps=%d", jitter_clock_ps));
    void'($value$plusargs("skew_max_centi_ui=%d", skew_max_centi_ui));
    void'($value$plusargs("drift_ppm=%d", drift_ppm));
    void'($value$plusargs("clock_phase_ps=%d", phase_ps));
    epoch0 = 1000.0 * epoch0_ns;
    asic_offset = offset_ps;
    jitter_lane = jitter_ps;
    jitter_clock = jitter_clock_ps;
    clock_phase = phase_ps;

    // Draw lane skews and the wander of this link
    for (int l = 0; l < 8; l++)
      skew[l] = T_UI * skew_max_centi_ui / 100.0 * hash_range(seed, 64'h6000 + LINK * 8 + l, 0, 1001) / 1000.0;
    ppm[0] = 0.7 * drift_ppm;
    ppm[1] = 0.3 * drift_ppm;
    wander_period[0] = 3.0e8;
    wander_period[1] = 9.0e7;
    for (int k = 0; k < 2; k++) begin
      wander_amp[k] = ppm[k] * 1.0e-6 * wander_period[k] / (2.0 * 3.14159265358979);
      wander_phase[k] = 6.2831853 * hash_range(seed, 64'h6100 + LINK * 2 + k, 0, 1000) / 1000.0;
    end

    $display("[%0t] link%0d: skew %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f ps, drift %0d ppm peak, wander %0.0f ps peak",
             $time, LINK, skew[0], skew[1], skew[2], skew[3], skew[4], skew[5], skew[6], skew[7],
             drift_ppm, wander_amp[0] + wander_amp[1]);

    for (int i = 0; i < HIST; i++) sent_tag[i] = -64'sd1 <<< 62;
    clk = 1'b0;
    lane = '0;
    mode = MODE_DATA;
    content_offset = 0;
    unsure_until = 0;
    hold_unsure = 1'b1;
    train_episodes = 0;
    last_train_slot = -64'sd1 <<< 62;
    first_data_slot = -64'sd1 <<< 62;
    crc_injected = 0;
    short_injected = 0;
    first_slot = longint'($ceil((200000.0 - epoch0 - asic_offset) / T_WORD)) + LEAD;
    slot_now = first_slot - 1;
    ready = 1'b1;
    controller();
  end

  // Decide each word slot ahead of the pins
  task automatic controller();
    longint w = first_slot;
    forever begin
      real t = slot_time(w) - LEAD * T_WORD;
      if (t > $realtime) #(t - $realtime);
      plan_slot(w);
      slot_now = w;
      w++;
    end
  endtask

  task automatic plan_slot(longint w);
    int         idx = int'(mod_floor(w, RING));
    int         hidx;
    longint     c;
    bit         quiet = 1'b0;
    bit         drop = 1'b0;
    int         crc_mask = 0;
    int         wmf = int'(mod_floor(w, MF_WORDS));
    logic [31:0] word [2];
    int          closed_word [2];

    // Follow the sync request
    if (sync_req) begin
      if (mode != MODE_TRAIN) begin
        train_episodes++;
        $display("[%0t] link%0d: sync request seen, training from slot %0d", $time, LINK, w);
      end
      mode = MODE_TRAIN;
    end else if (mode == MODE_TRAIN && wmf == 0) begin
      mode = MODE_DATA;
      first_data_slot = w;
      $display("[%0t] link%0d: data from slot %0d (multiframe %0d)", $time, LINK, w, div_floor(w, MF_WORDS));
    end

    // Realign the framer on training and on every SYSREF epoch
    if (mode == MODE_TRAIN || mod_floor(w, SYSREF_MF * MF_WORDS) == 0) content_offset = 0;

    // Apply faults of this slot
    foreach (faults[i]) begin
      if (faults[i].kind == FAULT_SHORT && faults[i].start == w) begin
        content_offset += faults[i].param;
        short_injected++;
      end
      if (w >= faults[i].start && w < faults[i].start + faults[i].length) begin
        case (faults[i].kind)
          FAULT_CRC:   crc_mask |= faults[i].param;
          FAULT_STALL: quiet = 1'b1;
          FAULT_DROP:  drop = 1'b1;
          default: ;
        endcase
      end
    end
    c = w + content_offset;

    // Build the lane bytes
    if (mode == MODE_TRAIN) begin
      for (int l = 0; l < 8; l++) ring_byte[idx][l] = (wmf == 0) ? 8'hCC : 8'hF0;
    end else begin
      if (closed_source) void'(txlc_cl_send(LINK, c, slot_time(c), closed_word[0], closed_word[1]));
      for (int g = 0; g < 2; g++) begin
        word[g] = closed_source ? closed_word[g] : group_word(seed, variant, LINK, g, c);

        // Send one wrong received sample when asked to
        if (g == 1 && c == corrupt_slot) begin
          word[g] = link_word(word_i(word[g]) ^ 8, word_q(word[g]), mod_floor(c, MF_WORDS) == 0);
          $display("[%0t] link%0d: received sample of slot %0d corrupted on purpose", $time, LINK, c);
        end
        if (crc_mask[g]) begin
          word[g] ^= 32'h0000_0400;
          if (mode == MODE_DATA && !quiet && !drop) crc_injected++;
        end
        for (int l = 0; l < 4; l++) ring_byte[idx][4 * g + l] = word[g][31 - 8 * l -: 8];
      end
    end
    ring_quiet[idx] = quiet;
    ring_drop[idx] = drop;
    ring_wander[idx] = wander(slot_time(w));
    ring_slot[idx] = w;

    // Record what went out under content index c
    hidx = int'(mod_floor(c, HIST));
    if (sent_tag[hidx] != c) begin
      sent_tag[hidx] = c;
      sent_clean_a[hidx] = 1'b0;
      sent_clean_b[hidx] = 1'b0;
      sent_unsure[hidx] = 1'b0;
    end
    if (mode == MODE_DATA && !quiet && !drop) begin
      if (!crc_mask[0]) sent_clean_a[hidx] = 1'b1;
      if (!crc_mask[1]) sent_clean_b[hidx] = 1'b1;
    end

    // Widen the unsure window around every disturbance
    if (mode == MODE_TRAIN) mark_unsure(c, (w == last_train_slot + 1) ? 0 : PRE_TRAIN, POST_LINK);
    else if (quiet || drop || content_offset != 0) mark_unsure(c, PRE_FAULT, POST_LINK);
    else if (crc_mask != 0) mark_unsure(c, PRE_FAULT, POST_CRC);
    if (mode == MODE_TRAIN) last_train_slot = w;
    if (hold_unsure || c <= unsure_until) sent_unsure[hidx] = 1'b1;
  endtask

  // Forwarded link clock, two periods per word
  initial begin
    longint w;
    longint count;
    int     idx;
    real    t;
    wait (ready);
    w = first_slot;
    count = 0;
    forever begin
      idx = int'(mod_floor(w, RING));
      while (ring_slot[idx] != w) #(T_WORD / 8.0);
      for (int k = 0; k < 4; k++) begin
        t = slot_time(w) + k * T_DP / 2.0 + clock_phase + ring_wander[idx]
            + jitter(jitter_clock, 15, count);
        count++;
        if (t > $realtime) #(t - $realtime);
        if (ring_quiet[idx]) clk = 1'b0;
        else clk = (k % 2 == 0);
      end
      w++;
    end
  end

  // Serial lanes with their own skew and jitter
  for (genvar l = 0; l < 8; l++) begin : g_lane
    initial begin
      longint w;
      longint count;
      int     idx;
      real    t;
      wait (ready);
      w = first_slot;
      count = 0;
      forever begin
        idx = int'(mod_floor(w, RING));
        while (ring_slot[idx] != w) #(T_WORD / 8.0);
        for (int b = 0; b < 8; b++) begin
          t = slot_time(w) + b * T_UI + ring_wander[idx] + skew[l] + jitter(jitter_lane, l, count);
          count++;
          if (t > $realtime) #(t - $realtime);
          if (!ring_quiet[idx]) lane[l] = ring_drop[idx] ? 1'b0 : ring_byte[idx][l][7 - b];
        end
        w++;
      end
    end
  end

endmodule
