// Digital residual canceller

module residual_canceller #(
  parameter int VARIANT = 0,
  parameter int HALF    = 0
) (
  input  logic                dp_clk,
  input  logic                dp_rst,

  input  logic                in_valid,
  input  logic                in_valid_next,
  input  logic                in_odd,
  input  logic signed [15:0]  x_i,
  input  logic signed [15:0]  x_q,
  input  logic                x_stale,
  input  logic signed [13:0]  d_i,
  input  logic signed [13:0]  d_q,
  input  logic                d_stale,
  input  logic signed [15:0]  x_peer_i,
  input  logic signed [15:0]  x_peer_q,
  input  logic                x_peer_stale,

  input  logic                cfg_apply_next,
  input  logic                cfg_reload,
  input  logic                cfg_active,
  input  logic                cfg_adapt,
  input  logic [4:0]          cfg_mu_shift,
  input  logic [7:0][23:0]    cfg_load_i,
  input  logic [7:0][23:0]    cfg_load_q,

  output logic [3:0][17:0]    coef_peer_out_i,
  output logic [3:0][17:0]    coef_peer_out_q,
  input  logic [3:0][17:0]    coef_peer_in_i,
  input  logic [3:0][17:0]    coef_peer_in_q,

  output logic                out_valid,
  output logic                out_stale,
  output logic                out_active,
  output logic signed [13:0]  out_i,
  output logic signed [13:0]  out_q,
  output logic signed [15:0]  err_i,
  output logic signed [15:0]  err_q,
  output logic [7:0][23:0]    tap_w_i,
  output logic [7:0][23:0]    tap_w_q
);

  localparam bit SPLIT    = VARIANT != 0;
  localparam int TAPS     = 8;
  localparam int DEPTH    = 12;
  localparam int FIR_BASE = (SPLIT && HALF == 0) ? 1 : 0;

  // Cycle C_k of a sample is the k-th cycle after its in_valid. The filter
  // runs the I products in C2 and the Q products in C3, and every stage below
  // it carries I and Q in consecutive cycles.
  logic [9:1]  valid_pipe;
  logic [9:1]  stale_pipe;
  logic [9:1]  active_pipe;
  logic [10:1] odd_pipe;
  logic signed [13:0] d_i_pipe [1:8];
  logic signed [13:0] d_q_pipe [1:8];

  logic       active_now;
  logic       active_next;
  logic       adapt_now;
  logic [3:0] mu_select;
  logic       cfg_apply;
  logic       apply_taken;
  logic       load_start;
  logic       load_pending;

  // Decide the apply and the load a cycle early from the next valid, so the
  // strobe that selects the load into every accumulator starts at a flip-flop
  // of this unit. The valid register sits at the far edge of the die.
  assign active_next = apply_taken ? cfg_active : active_now;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      cfg_apply   <= 1'b0;
      apply_taken <= 1'b0;
      load_start  <= 1'b0;
    end else begin
      cfg_apply   <= cfg_apply_next;
      apply_taken <= cfg_apply_next && in_valid_next;
      load_start  <= cfg_apply_next && in_valid_next && cfg_active && (cfg_reload || !active_next);
    end
  end

  // Track each sample down the pipeline
  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      valid_pipe  <= '0;
      stale_pipe  <= '0;
      active_pipe <= '0;
      odd_pipe    <= '0;
    end else begin
      valid_pipe  <= {valid_pipe[8:1], in_valid};
      stale_pipe  <= {stale_pipe[8:1], d_stale};
      active_pipe <= {active_pipe[8:1], cfg_apply ? cfg_active : active_now};
      odd_pipe    <= {odd_pipe[9:1], in_odd};
    end
  end

  always_ff @(posedge dp_clk) begin
    d_i_pipe[1] <= d_i;
    d_q_pipe[1] <= d_q;
    for (int k = 2; k <= 8; k++) begin
      d_i_pipe[k] <= d_i_pipe[k-1];
      d_q_pipe[k] <= d_q_pipe[k-1];
    end
  end

  // Take a new configuration with its first sample
  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      active_now   <= 1'b0;
      adapt_now    <= 1'b0;
      mu_select    <= 4'd8;
      load_pending <= 1'b0;
    end else begin
      load_pending <= load_start;
      if (apply_taken) begin
        active_now <= cfg_active;
        adapt_now  <= cfg_adapt;
        mu_select  <= 4'(cfg_mu_shift - 5'd8);
      end
    end
  end

  // Reference history, newest first
  logic signed [15:0] hist_i [DEPTH];
  logic signed [15:0] hist_q [DEPTH];
  logic               hist_stale [DEPTH];
  logic signed [15:0] own_i, own_q, peer_i, peer_q;

  assign own_i  = x_stale ? 16'sd0 : x_i;
  assign own_q  = x_stale ? 16'sd0 : x_q;
  assign peer_i = x_peer_stale ? 16'sd0 : x_peer_i;
  assign peer_q = x_peer_stale ? 16'sd0 : x_peer_q;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      for (int k = 0; k < DEPTH; k++) begin
        hist_i[k]     <= '0;
        hist_q[k]     <= '0;
        hist_stale[k] <= 1'b0;
      end
    end else if (in_valid) begin
      if (SPLIT) begin
        hist_i[0]     <= HALF == 1 ? own_i : peer_i;
        hist_q[0]     <= HALF == 1 ? own_q : peer_q;
        hist_stale[0] <= HALF == 1 ? x_stale : x_peer_stale;
        hist_i[1]     <= HALF == 1 ? peer_i : own_i;
        hist_q[1]     <= HALF == 1 ? peer_q : own_q;
        hist_stale[1] <= HALF == 1 ? x_peer_stale : x_stale;
        for (int k = 2; k < DEPTH; k++) begin
          hist_i[k]     <= hist_i[k-2];
          hist_q[k]     <= hist_q[k-2];
          hist_stale[k] <= hist_stale[k-2];
        end
      end else begin
        hist_i[0]     <= own_i;
        hist_q[0]     <= own_q;
        hist_stale[0] <= x_stale;
        for (int k = 1; k < DEPTH; k++) begin
          hist_i[k]     <= hist_i[k-1];
          hist_q[k]     <= hist_q[k-1];
          hist_stale[k] <= hist_stale[k-1];
        end
      end
    end
  end

  // Tap accumulators and the other half's coefficients
  logic signed [17:0] coef_i [TAPS];
  logic signed [17:0] coef_q [TAPS];
  logic signed [26:0] update_i [TAPS];
  logic signed [26:0] update_q [TAPS];

  function automatic logic signed [23:0] accumulate(input logic signed [23:0] w,
                                                    input logic signed [26:0] step);
    logic signed [27:0] sum;
    logic signed [26:0] half_sum;
    sum      = 28'($signed({w, 1'b1})) + 28'(step);
    half_sum = 27'(sum >>> 1);
    if (half_sum[26:23] != {4{half_sum[26]}})
      accumulate = half_sum[26] ? 24'sh800000 : 24'sh7fffff;
    else
      accumulate = half_sum[23:0];
  endfunction

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    if (!SPLIT || (k % 2) == HALF) begin : g_own
      logic signed [23:0] acc_i, acc_q;

      // Accumulate W_k
      always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) begin
          acc_i <= '0;
          acc_q <= '0;
        end else begin
          acc_i <= accumulate(acc_i, update_i[k]);
          acc_q <= accumulate(acc_q, update_q[k]);
        end
      end

      assign coef_i[k]  = acc_i[23:6];
      assign coef_q[k]  = acc_q[23:6];
      assign tap_w_i[k] = acc_i;
      assign tap_w_q[k] = acc_q;
    end else begin : g_peer
      logic signed [17:0] copy_i, copy_q;

      // Copy the owner's taps once per slot, at the edge where own updates land
      always_ff @(posedge dp_clk or posedge dp_rst) begin
        if (dp_rst) begin
          copy_i <= '0;
          copy_q <= '0;
        end else if (load_pending) begin
          copy_i <= cfg_load_i[k][23:6];
          copy_q <= cfg_load_q[k][23:6];
        end else if (valid_pipe[1]) begin
          copy_i <= coef_peer_in_i[k/2];
          copy_q <= coef_peer_in_q[k/2];
        end
      end

      assign coef_i[k]  = copy_i;
      assign coef_q[k]  = copy_q;
      assign tap_w_i[k] = '0;
      assign tap_w_q[k] = '0;
    end
  end

  // Send own coefficients to the other half
  if (SPLIT) begin : g_coef_out
    always_ff @(posedge dp_clk or posedge dp_rst) begin
      if (dp_rst) begin
        coef_peer_out_i <= '0;
        coef_peer_out_q <= '0;
      end else begin
        for (int j = 0; j < 4; j++) begin
          coef_peer_out_i[j] <= coef_i[2*j + HALF];
          coef_peer_out_q[j] <= coef_q[2*j + HALF];
        end
      end
    end
  end else begin : g_no_coef_out
    logic unused_coef_peer;

    assign unused_coef_peer = ^{coef_peer_in_i, coef_peer_in_q, load_pending};
    assign coef_peer_out_i  = '0;
    assign coef_peer_out_q  = '0;
  end

  // Load filter operands, I products first
  logic signed [16:0] fir_a [TAPS];
  logic signed [16:0] fir_b [TAPS];

  always_ff @(posedge dp_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (valid_pipe[1]) begin
        fir_a[k] <= -17'(hist_i[FIR_BASE + k]);
        fir_b[k] <=  17'(hist_q[FIR_BASE + k]);
      end else begin
        fir_a[k] <= -17'(hist_q[FIR_BASE + k]);
        fir_b[k] <= -17'(hist_i[FIR_BASE + k]);
      end
    end
  end

  // Multiply, giving -S term by term
  logic signed [35:0] fir_pa [TAPS];
  logic signed [35:0] fir_pb [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_fir_mult
    dsp_mult18 mult_a (.clk(dp_clk), .a(coef_i[k]), .b(18'(fir_a[k])), .p(fir_pa[k]));
    dsp_mult18 mult_b (.clk(dp_clk), .a(coef_q[k]), .b(18'(fir_b[k])), .p(fir_pb[k]));
  end

  // Sum with 4 d and the rounding offset, T = 4 d 2^16 - S + 2^15 - 1
  logic signed [39:0] term [17];
  logic signed [39:0] sum_1 [6];
  logic signed [39:0] sum_2 [2];
  logic signed [39:0] total;
  logic signed [13:0] d_term;

  assign d_term = valid_pipe[3] ? d_i_pipe[3] : d_q_pipe[4];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      term[2*k]     = 40'(fir_pa[k]);
      term[2*k + 1] = 40'(fir_pb[k]);
    end
    term[16] = 40'($signed({d_term, 18'h07fff}));
  end

  always_ff @(posedge dp_clk) begin
    for (int g = 0; g < 5; g++)
      sum_1[g] <= term[3*g] + term[3*g + 1] + term[3*g + 2];
    sum_1[5] <= term[15] + term[16];
    sum_2[0] <= sum_1[0] + sum_1[1] + sum_1[2];
    sum_2[1] <= sum_1[3] + sum_1[4] + sum_1[5];
    total    <= sum_2[0] + sum_2[1];
  end

  // Saturate the error, zero for a stale d or an empty slot
  logic signed [15:0] error;
  logic signed [15:0] error_sat;
  logic signed [23:0] error_wide;
  logic               error_keep;

  assign error_wide = 24'(total >>> 16);
  assign error_keep = valid_pipe[6] ? !stale_pipe[6] : (valid_pipe[7] && !stale_pipe[7]);
  assign error_sat  = error_wide[23:15] != {9{error_wide[23]}} ?
                      (error_wide[23] ? 16'sh8000 : 16'sh7fff) : error_wide[15:0];

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst)
      error <= '0;
    else
      error <= error_keep ? error_sat : 16'sd0;
  end

  // Pick the update operands of this sample's tap parity
  logic signed [16:0] upd_a [4];
  logic signed [16:0] upd_b [4];
  logic signed [16:0] upd_q_hold [4];
  logic               upd_stale [4];
  logic [3:0]         upd_index [4];

  for (genvar j = 0; j < 4; j++) begin : g_upd_index
    assign upd_index[j] = SPLIT ? 4'(5 + 2*j) : 4'(2 + 2*j) + {3'd0, odd_pipe[6]};
  end

  always_ff @(posedge dp_clk) begin
    for (int j = 0; j < 4; j++) begin
      if (valid_pipe[6]) begin
        upd_a[j]      <=  17'(hist_i[upd_index[j]]);
        upd_b[j]      <= -17'(hist_q[upd_index[j]]);
        upd_q_hold[j] <=  17'(hist_q[upd_index[j]]);
        upd_stale[j]  <= hist_stale[upd_index[j]];
      end else begin
        upd_b[j] <= upd_q_hold[j];
      end
    end
  end

  // Keep a copy of e next to each multiplier pair, each also zeroed when the
  // x of its own tap is stale. The product would be zero anyway, but the
  // distinct gate stops synthesis from merging the copies back into one
  // register with a fanout of eight multipliers.
  logic signed [15:0] error_copy [4];

  for (genvar j = 0; j < 4; j++) begin : g_error_copy
    logic x_stale_now;

    assign x_stale_now = valid_pipe[6] ? hist_stale[upd_index[j]] : upd_stale[j];

    always_ff @(posedge dp_clk or posedge dp_rst) begin
      if (dp_rst)
        error_copy[j] <= '0;
      else
        error_copy[j] <= (error_keep && !x_stale_now) ? error_sat : 16'sd0;
    end
  end

  // Multiply e by x, e_I in the first cycle and e_Q in the second
  logic signed [35:0] upd_pa [4];
  logic signed [35:0] upd_pb [4];
  logic signed [35:0] upd_pa_hold [4];
  logic signed [35:0] upd_pb_hold [4];
  logic signed [33:0] grad_i [4];
  logic signed [33:0] grad_q [4];

  for (genvar j = 0; j < 4; j++) begin : g_update_mult
    dsp_mult18 mult_a (.clk(dp_clk), .a(18'(error_copy[j])), .b(18'(upd_a[j])), .p(upd_pa[j]));
    dsp_mult18 mult_b (.clk(dp_clk), .a(18'(error_copy[j])), .b(18'(upd_b[j])), .p(upd_pb[j]));
  end

  always_ff @(posedge dp_clk) begin
    for (int j = 0; j < 4; j++) begin
      upd_pa_hold[j] <= upd_pa[j];
      upd_pb_hold[j] <= upd_pb[j];
      grad_i[j]      <= 34'(upd_pa_hold[j]) + 34'(upd_pb[j]);
      grad_q[j]      <= 34'(upd_pa[j]) + 34'(upd_pb_hold[j]);
    end
  end

  // Shift the gradient by MU_SHIFT - 1; the accumulator adds the last half LSB
  logic update_enable;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst)
      update_enable <= 1'b0;
    else
      update_enable <= valid_pipe[9] && active_now && adapt_now;
  end

  function automatic logic signed [26:0] gradient_step(input logic signed [33:0] grad,
                                                       input logic [3:0] shift);
    logic signed [26:0] coarse;
    coarse        = 27'(grad >>> 7);
    gradient_step = coarse >>> shift;
  endfunction

  // A load passes 2 (L - W) through the update register, which the
  // accumulator turns into exactly L. This keeps the load select off the
  // accumulator loop. A reload while adapting replaces the update that would
  // land at the same edge, which the model's load overwrites as well.
  function automatic logic signed [26:0] load_step(input logic [23:0] load,
                                                   input logic signed [23:0] w);
    load_step = 27'($signed(load)) - 27'(w);
    load_step = load_step <<< 1;
  endfunction

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      for (int k = 0; k < TAPS; k++) begin
        update_i[k] <= '0;
        update_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        if (load_start) begin
          update_i[k] <= load_step(cfg_load_i[k], tap_w_i[k]);
          update_q[k] <= load_step(cfg_load_q[k], tap_w_q[k]);
        end else if (update_enable && (SPLIT || odd_pipe[10] == (k % 2 == 1))) begin
          update_i[k] <= gradient_step(grad_i[k/2], mu_select);
          update_q[k] <= gradient_step(grad_q[k/2], mu_select);
        end else begin
          update_i[k] <= '0;
          update_q[k] <= '0;
        end
      end
    end
  end

  // Form the output, d in bypass and zero for a stale d
  function automatic logic signed [13:0] clean(input logic signed [15:0] e,
                                               input logic signed [13:0] d,
                                               input logic stale, input logic active);
    logic signed [16:0] rounded;
    rounded = (17'(e) + 17'sd2) >>> 2;
    if (stale)
      clean = '0;
    else if (!active)
      clean = d;
    else if (rounded[16:13] != {4{rounded[16]}})
      clean = rounded[16] ? 14'sh2000 : 14'sh1fff;
    else
      clean = rounded[13:0];
  endfunction

  logic signed [13:0] clean_i, clean_q;
  logic signed [15:0] error_i, error_q;

  always_ff @(posedge dp_clk) begin
    if (valid_pipe[7]) begin
      clean_i <= clean(error, d_i_pipe[7], stale_pipe[7], active_pipe[7]);
      error_i <= error;
    end
    if (valid_pipe[8]) begin
      clean_q <= clean(error, d_q_pipe[8], stale_pipe[8], active_pipe[8]);
      error_q <= error;
    end
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      out_valid  <= 1'b0;
      out_stale  <= 1'b0;
      out_active <= 1'b0;
      out_i      <= '0;
      out_q      <= '0;
      err_i      <= '0;
      err_q      <= '0;
    end else begin
      out_valid <= valid_pipe[9];
      if (valid_pipe[9]) begin
        out_stale  <= stale_pipe[9];
        out_active <= active_pipe[9];
        out_i      <= clean_i;
        out_q      <= clean_q;
        err_i      <= error_i;
        err_q      <= error_q;
      end
    end
  end

endmodule
