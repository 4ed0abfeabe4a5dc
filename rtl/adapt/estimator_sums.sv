// Leakage estimator window sums

module estimator_sums #(
  parameter int VARIANT        = 0,
  parameter int HALF           = 0,
  parameter int OUTPUT_LATENCY = 10
) (
  input  logic                dp_clk,
  input  logic                dp_rst,
  input  logic [3:0]          window_log2,

  input  logic                in_valid,
  input  logic [15:0]         in_slot,
  input  logic signed [15:0]  x_i,
  input  logic signed [15:0]  x_q,
  input  logic                x_stale,
  input  logic                x_lost,
  input  logic signed [13:0]  d_i,
  input  logic signed [13:0]  d_q,
  input  logic                d_stale,
  input  logic                precancel,
  input  logic signed [13:0]  o_i,
  input  logic signed [13:0]  o_q,
  input  logic signed [15:0]  peer_x_i,
  input  logic signed [15:0]  peer_x_q,
  input  logic                peer_x_stale,
  input  logic signed [13:0]  peer_d_i,
  input  logic signed [13:0]  peer_d_q,
  input  logic                peer_d_stale,
  input  logic signed [13:0]  peer_o_i,
  input  logic signed [13:0]  peer_o_q,
  input  logic                peer_word_valid,
  input  logic [47:0]         peer_word,

  output logic                window_start,
  output logic [15:0]         window_slot,
  output logic [15:0]         next_slot,
  output logic                window_end,
  output logic                flag_ref_stale,
  output logic                flag_ref_lost,
  output logic                flag_rx_stale,
  output logic                flag_precancelled,
  output logic                r0_valid,
  output logic [47:0]         r0,
  output logic                word_valid,
  output logic [5:0]          word_id,
  output logic [47:0]         word
);

  localparam bit SPLIT = VARIANT != 0;
  localparam int MODE  = SPLIT ? 1 + HALF : 0;
  localparam int UNITS = 6;

  // Operand sources: reference history H0 to H10, then the even samples' d and o
  localparam int D0 = 11;
  localparam int D1 = 12;
  localparam int O0 = 13;
  localparam int O1 = 14;

  // Word addresses of the sums
  localparam int P_BASE    = 0;
  localparam int EVEN_BASE = 16;
  localparam int ODD_BASE  = 32;
  localparam int RX_POWER  = 48;
  localparam int OUT_POWER = 50;

  // The received and output powers come from unit 4 in A, so they leave the drain before unit 5
  function automatic bit job_norm(int mode, int unit, int cycle);
    return cycle == 3 && (unit == 3 || unit == (mode == 0 ? 4 : 5));
  endfunction

  function automatic int job_a(int mode, int unit, int cycle);
    case (mode)
      0: case (unit)
           0, 1: return D0;
           2, 3: return 1;
           4:    return cycle == 3 ? D0 : 0;
           default: return 0;
         endcase
      1: case (unit)
           0: return D0;
           1: return D1;
           2, 3: return 3;
           default: return 1;
         endcase
      default: case (unit)
           0: return D0;
           1: return D1;
           2, 3: return 2;
           default: return 0;
         endcase
    endcase
  endfunction

  function automatic int job_b(int mode, int unit, int cycle);
    case (mode)
      0: case (unit)
           0: return 1 + cycle;
           1: return 5 + cycle;
           2: return 2 + cycle;
           3: return cycle == 3 ? 0 : 6 + cycle;
           4: return cycle == 3 ? O0 : 5 + cycle;
           default: return 1 + cycle;
         endcase
      1: case (unit)
           0: return 3 + cycle;
           1: return 1 + cycle;
           2: return 4 + cycle;
           3: return cycle == 3 ? D0 : 8 + cycle;
           4: return 2 + cycle;
           default: return cycle == 3 ? D1 : 6 + cycle;
         endcase
      default: case (unit)
           0: return 7 + cycle;
           1: return 5 + cycle;
           2: return 3 + cycle;
           3: return cycle == 3 ? O0 : 7 + cycle;
           4: return 1 + cycle;
           default: return cycle == 3 ? O1 : 5 + cycle;
         endcase
    endcase
  endfunction

  // Word of the I (or first norm) and Q (or second norm) output of a job
  function automatic int job_word(int mode, int unit, int cycle, int part);
    int base;
    case (mode)
      0: case (unit)
           0: base = P_BASE + 2 * cycle;
           1: base = P_BASE + 8 + 2 * cycle;
           2: base = EVEN_BASE + 2 * (1 + cycle);
           3: base = EVEN_BASE + 2 * (5 + cycle);
           4: base = ODD_BASE + 2 * (5 + cycle);
           default: base = ODD_BASE + 2 * (1 + cycle);
         endcase
      1: case (unit)
           0, 1: base = P_BASE + 2 * cycle;
           2, 4: base = EVEN_BASE + 2 * (1 + cycle);
           default: base = EVEN_BASE + 2 * (5 + cycle);
         endcase
      default: case (unit)
           0, 1: base = P_BASE + 8 + 2 * cycle;
           2, 4: base = ODD_BASE + 2 * (1 + cycle);
           default: base = ODD_BASE + 2 * (5 + cycle);
         endcase
    endcase
    if (!job_norm(mode, unit, cycle))
      return base + part;
    case (mode)
      0: return unit == 3 ? (part == 0 ? EVEN_BASE : ODD_BASE) : (part == 0 ? RX_POWER : OUT_POWER);
      1: return part == 0 ? EVEN_BASE : RX_POWER;
      default: return part == 0 ? ODD_BASE : OUT_POWER;
    endcase
  endfunction

  // Drain order: side A holds units 0, 2 and 3, side B units 1, 4 and 5
  function automatic int side_unit(int side, int group);
    case (group)
      0: return side == 0 ? 0 : 1;
      1: return side == 0 ? 2 : 4;
      default: return side == 0 ? 3 : 5;
    endcase
  endfunction

  // Delay the reference and received samples to meet the canceller output
  localparam int BUNDLE = 1 + 16 + 32 + 1 + 1 + 28 + 1 + 1 + 32 + 1 + 28 + 1;

  logic [OUTPUT_LATENCY-1:0][BUNDLE-1:0] delay_line;
  logic [BUNDLE-1:0] bundle_in;
  logic [BUNDLE-1:0] bundle;

  assign bundle_in = {in_valid, in_slot, x_i, x_q, x_stale, x_lost, d_i, d_q, d_stale, precancel,
                      peer_x_i, peer_x_q, peer_x_stale, peer_d_i, peer_d_q, peer_d_stale};
  assign bundle = delay_line[OUTPUT_LATENCY-1];

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) delay_line <= '0;
    else        delay_line <= {delay_line[OUTPUT_LATENCY-2:0], bundle_in};
  end

  logic               late_valid;
  logic [15:0]        late_slot;
  logic signed [15:0] late_x_i, late_x_q, late_px_i, late_px_q;
  logic signed [13:0] late_d_i, late_d_q, late_pd_i, late_pd_q;
  logic               late_x_stale, late_x_lost, late_d_stale, late_precancel;
  logic               late_px_stale, late_pd_stale;

  assign {late_valid, late_slot, late_x_i, late_x_q, late_x_stale, late_x_lost, late_d_i, late_d_q,
          late_d_stale, late_precancel, late_px_i, late_px_q, late_px_stale, late_pd_i, late_pd_q,
          late_pd_stale} = bundle;

  // Take the sample with its output, stale values zeroed
  logic signed [15:0] s_x_i, s_x_q, s_px_i, s_px_q;
  logic signed [13:0] s_d_i, s_d_q, s_o_i, s_o_q;
  logic               s_x_stale, s_px_stale, s_x_lost, s_d_stale, s_pd_stale, s_precancel;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      s_x_i       <= '0;
      s_x_q       <= '0;
      s_px_i      <= '0;
      s_px_q      <= '0;
      s_d_i       <= '0;
      s_d_q       <= '0;
      s_o_i       <= '0;
      s_o_q       <= '0;
      s_x_stale   <= 1'b0;
      s_px_stale  <= 1'b0;
      s_x_lost    <= 1'b0;
      s_d_stale   <= 1'b0;
      s_pd_stale  <= 1'b0;
      s_precancel <= 1'b0;
    end else begin
      s_x_i       <= late_x_stale ? 16'sd0 : late_x_i;
      s_x_q       <= late_x_stale ? 16'sd0 : late_x_q;
      s_px_i      <= late_px_stale ? 16'sd0 : late_px_i;
      s_px_q      <= late_px_stale ? 16'sd0 : late_px_q;
      s_x_stale   <= late_x_stale;
      s_px_stale  <= late_px_stale;
      s_x_lost    <= late_x_lost;
      s_d_stale   <= late_d_stale;
      s_pd_stale  <= late_pd_stale;
      s_precancel <= late_precancel;

      // The even sample of the slot is the other half's in half 1
      if (MODE == 2) begin
        s_d_i <= late_pd_stale ? 14'sd0 : (late_precancel ? peer_o_i : late_pd_i);
        s_d_q <= late_pd_stale ? 14'sd0 : (late_precancel ? peer_o_q : late_pd_q);
        s_o_i <= peer_o_i;
        s_o_q <= peer_o_q;
      end else begin
        s_d_i <= late_d_stale ? 14'sd0 : (late_precancel ? o_i : late_d_i);
        s_d_q <= late_d_stale ? 14'sd0 : (late_precancel ? o_q : late_d_q);
        s_o_i <= o_i;
        s_o_q <= o_q;
      end
    end
  end

  // Arm on a slot that is a multiple of the window, then count slots
  // The count is decided a stage early and registered, because take enables some 400 flip-flops.
  logic [9:0]  window_mask;
  logic        armed;
  logic [9:0]  next_position;
  logic        early_take;
  logic [9:0]  early_position;
  logic        take;
  logic [15:0] take_slot;
  logic [9:0]  position;
  logic        slot_first;
  logic        slot_last;

  assign early_take     = late_valid && (armed || (late_slot[9:0] & window_mask) == '0);
  assign early_position = armed ? next_position : 10'd0;

  // Show the slot of a window a cycle before its window_start
  assign next_slot = take_slot;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      window_mask   <= '0;
      armed         <= 1'b0;
      next_position <= '0;
      take          <= 1'b0;
      take_slot     <= '0;
      position      <= '0;
      slot_first    <= 1'b0;
      slot_last     <= 1'b0;
    end else begin
      window_mask <= 10'((11'd1 << window_log2) - 11'd1);
      take        <= early_take;
      take_slot   <= late_slot;
      position    <= early_position;
      slot_first  <= early_position == '0;
      slot_last   <= early_position == window_mask;
      if (take) begin
        armed         <= 1'b1;
        next_position <= (position + 10'd1) & window_mask;
      end
    end
  end

  // Reference history, newest first, full rate in B
  logic [9:0][15:0]  history_i, history_q;
  logic [10:0][15:0] next_history_i, next_history_q;

  if (!SPLIT) begin : one_sample
    logic unused_peer;

    assign unused_peer    = ^{s_px_i, s_px_q};
    assign next_history_i = {history_i, s_x_i};
    assign next_history_q = {history_q, s_x_q};
  end else begin : two_samples
    // The frame reads ten taps of history before the slot's own two, so the oldest register drops out
    logic unused_oldest;

    assign unused_oldest = ^{history_i[9], history_q[9]};

    if (HALF == 0) begin : even_half
      assign next_history_i = {history_i[8:0], s_x_i, s_px_i};
      assign next_history_q = {history_q[8:0], s_x_q, s_px_q};
    end else begin : odd_half
      assign next_history_i = {history_i[8:0], s_px_i, s_x_i};
      assign next_history_q = {history_q[8:0], s_px_q, s_x_q};
    end
  end


  // Window flags, both samples of a slot in B
  logic any_x_stale, any_d_stale;
  logic ref_stale, ref_lost, rx_stale, precancelled;

  assign any_x_stale = s_x_stale || (SPLIT && s_px_stale);
  assign any_d_stale = s_d_stale || (SPLIT && s_pd_stale);

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      history_i         <= '0;
      history_q         <= '0;
      ref_stale         <= 1'b0;
      ref_lost          <= 1'b0;
      rx_stale          <= 1'b0;
      precancelled      <= 1'b1;
      window_start      <= 1'b0;
      window_slot       <= '0;
      window_end        <= 1'b0;
      flag_ref_stale    <= 1'b0;
      flag_ref_lost     <= 1'b0;
      flag_rx_stale     <= 1'b0;
      flag_precancelled <= 1'b0;
    end else begin
      window_start <= take && slot_first;
      window_end   <= take && slot_last;
      if (take && slot_first)
        window_slot <= take_slot;
      if (take) begin
        history_i    <= next_history_i[9:0];
        history_q    <= next_history_q[9:0];
        ref_stale    <= (!slot_first && ref_stale) || any_x_stale;
        ref_lost     <= (!slot_first && ref_lost) || s_x_lost;
        rx_stale     <= (!slot_first && rx_stale) || any_d_stale;
        precancelled <= (slot_first || precancelled) && s_precancel;
      end
      if (take && slot_last) begin
        flag_ref_stale    <= (!slot_first && ref_stale) || any_x_stale;
        flag_ref_lost     <= (!slot_first && ref_lost) || s_x_lost;
        flag_rx_stale     <= (!slot_first && rx_stale) || any_d_stale;
        flag_precancelled <= (slot_first || precancelled) && s_precancel;
      end
    end
  end

  // Capture a frame of two slots with its even samples' d and o
  logic signed [13:0] even_d_i, even_d_q, even_o_i, even_o_q;
  logic [10:0][15:0]  frame_h_i, frame_h_q;
  logic signed [13:0] frame_d0_i, frame_d0_q, frame_d1_i, frame_d1_q;
  logic signed [13:0] frame_o0_i, frame_o0_q, frame_o1_i, frame_o1_q;
  logic               frame_first, frame_last;
  logic               job_on;
  logic [1:0]         job_cycle;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      even_d_i    <= '0;
      even_d_q    <= '0;
      even_o_i    <= '0;
      even_o_q    <= '0;
      frame_h_i   <= '0;
      frame_h_q   <= '0;
      frame_d0_i  <= '0;
      frame_d0_q  <= '0;
      frame_d1_i  <= '0;
      frame_d1_q  <= '0;
      frame_o0_i  <= '0;
      frame_o0_q  <= '0;
      frame_o1_i  <= '0;
      frame_o1_q  <= '0;
      frame_first <= 1'b0;
      frame_last  <= 1'b0;
      job_on      <= 1'b0;
      job_cycle   <= '0;
    end else begin
      job_cycle <= job_cycle + 2'd1;
      if (job_cycle == 2'd3) job_on <= 1'b0;
      if (take && !position[0]) begin
        even_d_i <= s_d_i;
        even_d_q <= s_d_q;
        even_o_i <= s_o_i;
        even_o_q <= s_o_q;
      end
      if (take && position[0]) begin
        frame_h_i   <= next_history_i;
        frame_h_q   <= next_history_q;
        frame_d0_i  <= even_d_i;
        frame_d0_q  <= even_d_q;
        frame_o0_i  <= even_o_i;
        frame_o0_q  <= even_o_q;
        frame_d1_i  <= s_d_i;
        frame_d1_q  <= s_d_q;
        frame_o1_i  <= s_o_i;
        frame_o1_q  <= s_o_q;
        frame_first <= position == 10'd1;
        frame_last  <= slot_last;
        job_on      <= 1'b1;
        job_cycle   <= '0;
      end
    end
  end

  // Operand sources as 18-bit I and Q
  logic [35:0] sources [15];

  for (genvar tap = 0; tap < 11; tap++) begin : history_source
    assign sources[tap] = {{2{frame_h_i[tap][15]}}, frame_h_i[tap], {2{frame_h_q[tap][15]}}, frame_h_q[tap]};
  end

  assign sources[D0] = {{4{frame_d0_i[13]}}, frame_d0_i, {4{frame_d0_q[13]}}, frame_d0_q};
  assign sources[D1] = {{4{frame_d1_i[13]}}, frame_d1_i, {4{frame_d1_q[13]}}, frame_d1_q};
  assign sources[O0] = {{4{frame_o0_i[13]}}, frame_o0_i, {4{frame_o0_q[13]}}, frame_o0_q};
  assign sources[O1] = {{4{frame_o1_i[13]}}, frame_o1_i, {4{frame_o1_q[13]}}, frame_o1_q};

  // Flags of each job down the pipeline: operands, product, pair sum
  logic [3:1] pipe_on, pipe_first, pipe_last;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      pipe_on    <= '0;
      pipe_first <= '0;
      pipe_last  <= '0;
    end else begin
      pipe_on    <= {pipe_on[2:1], job_on};
      pipe_first <= {pipe_first[2:1], job_on && frame_first};
      pipe_last  <= {pipe_last[2:1], job_on && frame_last};
    end
  end

  // Six complex units, each one product or two norms per cycle
  logic [UNITS-1:0][1:0] sum_valid;
  logic [UNITS-1:0][1:0][47:0] sum;

  for (genvar unit = 0; unit < UNITS; unit++) begin : correlator
    logic [3:0][35:0] a_choice, b_choice;
    logic [35:0] a_now, b_now;
    logic signed [17:0] m0_a, m0_b, m1_a, m1_b, m2_a, m2_b, m3_a, m3_b;
    logic signed [35:0] m0_p, m1_p, m2_p, m3_p;
    logic norm_op, norm_product;
    logic signed [32:0] sum_i, sum_q;
    logic unused_product;

    assign unused_product = ^{m0_p[35:33], m1_p[35:33], m2_p[35:33], m3_p[35:33]};

    for (genvar cycle = 0; cycle < 4; cycle++) begin : choice
      localparam int A_SOURCE = job_a(MODE, unit, cycle);
      localparam int B_SOURCE = job_b(MODE, unit, cycle);

      assign a_choice[cycle] = sources[A_SOURCE];
      assign b_choice[cycle] = sources[B_SOURCE];
    end

    assign a_now = a_choice[job_cycle];
    assign b_now = b_choice[job_cycle];

    // Load the four multipliers, a conj(b) or the norms of a and b
    always_ff @(posedge dp_clk) begin
      norm_op <= job_norm(MODE, unit, 3) && job_cycle == 2'd3;
      m0_a <= a_now[35:18];
      m1_a <= a_now[17:0];
      if (job_norm(MODE, unit, 3) && job_cycle == 2'd3) begin
        m0_b <= a_now[35:18];
        m1_b <= a_now[17:0];
        m2_a <= b_now[35:18];
        m3_a <= b_now[17:0];
      end else begin
        m0_b <= b_now[35:18];
        m1_b <= b_now[17:0];
        m2_a <= a_now[17:0];
        m3_a <= a_now[35:18];
      end
      m2_b <= b_now[35:18];
      m3_b <= b_now[17:0];
    end

    dsp_mult18 mult0 (.clk(dp_clk), .a(m0_a), .b(m0_b), .p(m0_p));
    dsp_mult18 mult1 (.clk(dp_clk), .a(m1_a), .b(m1_b), .p(m1_p));
    dsp_mult18 mult2 (.clk(dp_clk), .a(m2_a), .b(m2_b), .p(m2_p));
    dsp_mult18 mult3 (.clk(dp_clk), .a(m3_a), .b(m3_b), .p(m3_p));

    // Form I = m0 + m1 and Q = m2 - m3, or the second norm m2 + m3
    always_ff @(posedge dp_clk) begin
      norm_product <= norm_op;
      sum_i <= 33'(m0_p) + 33'(m1_p);
      sum_q <= norm_product ? 33'(m2_p) + 33'(m3_p) : 33'(m2_p) - 33'(m3_p);
    end

    estimator_accumulator acc_i (
      .clk(dp_clk), .rst(dp_rst), .add_first(pipe_first[3]), .add_last(pipe_last[3]),
      .addend(pipe_on[3] ? sum_i : 33'sd0), .sum_valid(sum_valid[unit][0]), .sum(sum[unit][0])
    );

    estimator_accumulator acc_q (
      .clk(dp_clk), .rst(dp_rst), .add_first(pipe_first[3]), .add_last(pipe_last[3]),
      .addend(pipe_on[3] ? sum_q : 33'sd0), .sum_valid(sum_valid[unit][1]), .sum(sum[unit][1])
    );
  end

  // Hold the last window's sums, four per output in job order
  logic [UNITS-1:0][1:0] drain_shift;
  logic [47:0]           held_tail [UNITS * 2];
  logic [47:0]           held_last [UNITS * 2];
  logic                  held_ready;
  logic [1:0]            held_count;

  for (genvar unit = 0; unit < UNITS; unit++) begin : hold
    for (genvar part = 0; part < 2; part++) begin : output_part
      logic [3:0][47:0] held;

      always_ff @(posedge dp_clk) begin
        if (sum_valid[unit][part] || drain_shift[unit][part])
          held <= {held[2:0], sum[unit][part]};
      end

      assign held_tail[2 * unit + part] = held[3];
      assign held_last[2 * unit + part] = held[0];
    end
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      held_count <= '0;
      held_ready <= 1'b0;
    end else begin
      held_ready <= sum_valid[0][0] && held_count == 2'd3;
      if (sum_valid[0][0]) held_count <= held_count + 2'd1;
    end
  end

  // Take r_even[0] from the norm outputs at once, for the normalization
  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      r0_valid <= 1'b0;
      r0       <= '0;
    end else begin
      r0_valid <= held_ready && MODE != 2;
      if (held_ready)
        r0 <= MODE == 1 ? held_last[6] + held_last[10] : held_last[6];
    end
  end

  // Drain the held sums one word per cycle, adding the two sides in B
  localparam int OWN_WORDS = SPLIT ? 24 : 48;

  logic        draining;
  logic [5:0]  drain_step;
  logic        peer_phase;
  logic [5:0]  peer_step;
  logic [1:0]  group;
  logic        part;
  logic        side_b_only;
  logic [47:0] side_a, side_b;
  logic        pick_valid;
  logic [5:0]  pick_id;
  logic [47:0] pick_a, pick_b;

  // Decode the next step a cycle ahead, because each select enables or steers 48-bit registers
  logic [5:0]  next_step;
  logic        next_draining;
  logic [2:0]  unit_a, unit_b;
  logic        use_a, use_b;

  logic [5:0]  ahead_step;

  assign next_step     = held_ready ? 6'd0 : ahead_step;
  assign next_draining = held_ready || (draining && drain_step != 6'(OWN_WORDS - 1));

  always_comb begin
    if (next_step >= 6'd40 || (next_step >= 6'd16 && next_step < 6'd24)) group = 2'd2;
    else if (next_step >= 6'd32 || (next_step >= 6'd8 && next_step < 6'd16)) group = 2'd1;
    else group = 2'd0;
  end

  assign side_b_only = !SPLIT && next_step >= 6'd24;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      part   <= 1'b0;
      unit_a <= '0;
      unit_b <= '0;
      use_a  <= 1'b0;
      use_b  <= 1'b0;
    end else begin
      part   <= next_step[0];
      unit_a <= 3'(side_unit(0, int'(group)));
      unit_b <= 3'(side_unit(1, int'(group)));
      use_a  <= next_draining && !side_b_only;
      use_b  <= next_draining && (SPLIT || side_b_only);
    end
  end

  assign side_a = use_a ? held_tail[{unit_a, part}] : 48'd0;
  assign side_b = use_b ? held_tail[{unit_b, part}] : 48'd0;

  for (genvar unit = 0; unit < UNITS; unit++) begin : shift_select
    for (genvar bit_part = 0; bit_part < 2; bit_part++) begin : output_part
      always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) drain_shift[unit][bit_part] <= 1'b0;
        else drain_shift[unit][bit_part] <= bit_part == int'(next_step[0]) &&
            ((next_draining && !side_b_only && unit == side_unit(0, int'(group))) ||
             (next_draining && (SPLIT || side_b_only) && unit == side_unit(1, int'(group))));
      end
    end
  end

  function automatic logic [5:0] drain_word(int mode, int step);
    int side, local_step, unit, cycle;
    side = mode == 0 && step >= 24 ? 1 : 0;
    local_step = step % 24;
    unit = side_unit(side, local_step / 8);
    cycle = (local_step % 8) / 2;
    return 6'(job_word(mode, unit, cycle, local_step % 2));
  endfunction

  logic [47:0][5:0] own_ids;
  logic [23:0][5:0] peer_ids;

  for (genvar step = 0; step < 48; step++) begin : own_id
    assign own_ids[step] = drain_word(MODE, step);
  end

  for (genvar step = 0; step < 24; step++) begin : peer_id
    assign peer_ids[step] = drain_word(2, step);
  end

  // Buffer the other half's words until this half's own are out
  logic [47:0] peer_buffer [32];
  logic [4:0]  peer_write;
  logic [4:0]  peer_read;

  always_ff @(posedge dp_clk) begin
    if (peer_word_valid) peer_buffer[peer_write] <= peer_word;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      peer_write <= '0;
    end else if (peer_word_valid) begin
      peer_write <= peer_write + 5'd1;
    end
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      draining   <= 1'b0;
      drain_step <= '0;
      ahead_step <= '0;
      peer_phase <= 1'b0;
      peer_step  <= '0;
      peer_read  <= '0;
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= 1'b0;
      if (held_ready) begin
        draining   <= 1'b1;
        drain_step <= '0;
        ahead_step <= 6'd1;
      end else if (draining) begin
        pick_valid <= 1'b1;
        drain_step <= drain_step + 6'd1;
        ahead_step <= ahead_step + 6'd1;
        if (drain_step == 6'(OWN_WORDS - 1)) begin
          draining   <= 1'b0;
          peer_phase <= MODE == 1;
          peer_step  <= '0;
        end
      end else if (peer_phase && peer_read != peer_write) begin
        pick_valid <= 1'b1;
        peer_read  <= peer_read + 5'd1;
        peer_step  <= peer_step + 6'd1;
        if (peer_step == 6'd23) peer_phase <= 1'b0;
      end
    end
  end

  // Load the words without an enable, so the wide registers see only a select
  always_ff @(posedge dp_clk) begin
    pick_id <= draining ? own_ids[drain_step] : peer_ids[peer_step[4:0]];
    pick_a  <= draining ? side_a : peer_buffer[peer_read];
    pick_b  <= draining ? side_b : 48'd0;
  end

  // Add the two sides with the carry registered at bit 24
  logic [24:0] low_add;
  logic        low_valid;
  logic [5:0]  low_id;
  logic [23:0] low_word;
  logic        low_carry;
  logic [23:0] high_a, high_b;

  assign low_add = {1'b0, pick_a[23:0]} + {1'b0, pick_b[23:0]};

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      low_valid  <= 1'b0;
      low_id     <= '0;
      low_word   <= '0;
      low_carry  <= 1'b0;
      high_a     <= '0;
      high_b     <= '0;
      word_valid <= 1'b0;
      word_id    <= '0;
      word       <= '0;
    end else begin
      low_valid  <= pick_valid;
      low_id     <= pick_id;
      low_word   <= low_add[23:0];
      low_carry  <= low_add[24];
      high_a     <= pick_a[47:24];
      high_b     <= pick_b[47:24];
      word_valid <= low_valid;
      word_id    <= low_id;
      word       <= {high_a + high_b + {23'd0, low_carry}, low_word};
    end
  end

endmodule
