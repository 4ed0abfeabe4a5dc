// Leakage estimator channel solve

module estimator_solve (
  input  logic             dp_clk,
  input  logic             dp_rst,

  // Words of every window, and the totals of a completed snapshot
  input  logic             window_end,
  input  logic [3:0]       window_log2,
  input  logic             window_member,
  input  logic [6:0]       window_remaining,
  input  logic             word_valid,
  input  logic [5:0]       word_id,
  input  logic [47:0]      word,
  input  logic             total_valid,
  input  logic [5:0]       total_id,
  input  logic [47:0]      total_word,
  input  logic             total_end,

  // One cycle ahead of sol_valid and of snap_done
  input  logic             solve_due,
  input  logic             snapshot_due,

  // The last snapshot is still wanted, and a snap_start in this cycle
  input  logic             snapshot_live,
  input  logic             snap_start,

  output logic             sol_solved,
  output logic [7:0][23:0] sol_w_i,
  output logic [7:0][23:0] sol_w_q,
  output logic [7:0][23:0] snap_w_i,
  output logic [7:0][23:0] snap_w_q
);

  localparam int WORDS   = 48;
  localparam int R0_WORD = 16;
  localparam int RO_WORD = 32;

  // A solve holds the engine for the program's steps and 20 cycles more, and a snapshot starts three
  // cycles later after its last window's end than a window does after its own
  localparam int TAIL_MARGIN = 20 - 3;

  // Tag each window in the order of its solve slot
  logic [7:0] window_count, stream_tag, due_tag;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      window_count <= '0;
      stream_tag   <= '0;
      due_tag      <= '0;
    end else begin
      if (window_end) begin
        window_count <= window_count + 8'd1;
        stream_tag   <= window_count;
      end
      if (solve_due) due_tag <= due_tag + 8'd1;
    end
  end

  // Find each stream's normalization as its r0 goes past, in stages: the word, the length of each byte,
  // the length L = bitlen(r0), then the right shift L - 1 of the word times 2^29 and the rounding
  // constant 2^(L - 31) that together give the model's shift by L - 30
  function automatic logic [5:0] byte_length(logic [7:0] value, int group);
    logic [5:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (value[bit_index]) length = 6'(8 * group + bit_index + 1);
    return length;
  endfunction

  function automatic logic [5:0] top_length(logic [5:0][5:0] lengths);
    logic [5:0] length;
    length = '0;
    for (int group = 0; group < 6; group++)
      if (lengths[group] != '0) length = lengths[group];
    return length;
  endfunction

  logic              window_r0_take, snapshot_r0_take;
  logic              window_bytes_take, snapshot_bytes_take;
  logic              window_length_take, snapshot_length_take;
  logic [47:0]       window_r0, snapshot_r0;
  logic [5:0][5:0]   window_bytes, snapshot_bytes;
  logic [5:0]        window_length, snapshot_length;
  logic [5:0]        window_amount, snapshot_amount;
  logic [63:0]       window_round, snapshot_round;

  always_ff @(posedge dp_clk) begin
    window_r0_take       <= word_valid && word_id == 6'(R0_WORD);
    snapshot_r0_take     <= total_valid && total_id == 6'(R0_WORD);
    window_bytes_take    <= window_r0_take;
    snapshot_bytes_take  <= snapshot_r0_take;
    window_length_take   <= window_bytes_take;
    snapshot_length_take <= snapshot_bytes_take;
    if (word_valid && word_id == 6'(R0_WORD)) window_r0 <= word;
    if (total_valid && total_id == 6'(R0_WORD)) snapshot_r0 <= total_word;
    for (int group = 0; group < 6; group++) begin
      if (window_r0_take) window_bytes[group] <= byte_length(window_r0[8 * group +: 8], group);
      if (snapshot_r0_take) snapshot_bytes[group] <= byte_length(snapshot_r0[8 * group +: 8], group);
    end
    if (window_bytes_take) window_length <= top_length(window_bytes);
    if (snapshot_bytes_take) snapshot_length <= top_length(snapshot_bytes);
    if (window_length_take) begin
      window_amount <= window_length - 6'd1;
      for (int position = 0; position < 64; position++)
        window_round[position] <= 7'(position) + 7'd31 == 7'(window_length);
    end
    if (snapshot_length_take) begin
      snapshot_amount <= snapshot_length - 6'd1;
      for (int position = 0; position < 64; position++)
        snapshot_round[position] <= 7'(position) + 7'd31 == 7'(snapshot_length);
    end
  end

  // Capture the raw words of the last two windows and of the last snapshot
  logic [47:0] window_raw_i [64];
  logic [47:0] window_raw_q [64];
  logic [47:0] snapshot_raw_i [32];
  logic [47:0] snapshot_raw_q [32];
  logic [5:0]  window_words;
  logic        window_ready, snapshot_ready;
  logic        window_positive, snapshot_positive;

  always_ff @(posedge dp_clk) begin
    if (word_valid && !word_id[0]) window_raw_i[{stream_tag[0], word_id[5:1]}] <= word;
    if (word_valid && word_id[0]) window_raw_q[{stream_tag[0], word_id[5:1]}] <= word;
    if (total_valid && !total_id[0]) snapshot_raw_i[total_id[5:1]] <= total_word;
    if (total_valid && total_id[0]) snapshot_raw_q[total_id[5:1]] <= total_word;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      window_words      <= '0;
      window_ready      <= 1'b0;
      snapshot_ready    <= 1'b0;
      window_positive   <= 1'b0;
      snapshot_positive <= 1'b0;
    end else begin
      window_ready   <= word_valid && window_words == 6'(WORDS - 1);
      snapshot_ready <= total_valid && total_end;
      if (word_valid) window_words <= window_words == 6'(WORDS - 1) ? 6'd0 : window_words + 6'd1;
      if (window_r0_take) window_positive <= !window_r0[47] && window_r0 != '0;
      if (snapshot_r0_take) snapshot_positive <= !snapshot_r0[47] && snapshot_r0 != '0;
    end
  end

  // Queue the work in two input banks. A window is taken only when the engine is free at the end of its
  // normalization, and the last windows of a snapshot are left out, so the snapshot never waits.
  logic             window_pending, snapshot_pending;
  logic [7:0]       pending_tag;
  logic [1:0]       bank_full, bank_snapshot;
  logic [1:0][7:0]  bank_tag;
  logic [1:0][63:0] bank_load;
  logic             running, running_bank, running_snapshot;
  logic [7:0]       running_tag;
  logic             loading, loading_bank, loading_snapshot;
  logic [7:0]       loading_tag;
  logic             loading_raw;
  logic [5:0]       load_step;
  logic             load_bank_pick;
  logic             take_snapshot, take_window;
  logic             start_bank_pick, start_now;
  logic [63:0]      even_r0, odd_r0;
  logic [4:0]       read_index;
  logic [47:0]      raw_i, raw_q;
  logic             load_valid;
  logic [4:0]       load_index;
  logic [63:0]      load_i, load_q;
  logic             engine_done;
  logic [9:0]       program_steps;
  logic [17:0]      tail_cycles, follow_cycles;
  logic [3:0]       tail_log2;
  logic             tail_member;
  logic [6:0]       tail_remaining;
  logic             window_tail;

  // Leave out a snapshot member when the windows that follow it in its snapshot end too soon for a
  // window solve started now to make way for the snapshot. The test has registers of its own and is
  // ready long before the window's words are in.
  always_ff @(posedge dp_clk) begin
    tail_cycles    <= 18'(int'(program_steps) + TAIL_MARGIN);
    tail_log2      <= window_log2;
    tail_member    <= window_member;
    tail_remaining <= window_remaining;
    follow_cycles  <= 18'(tail_remaining) << (tail_log2 + 4'd1);
    window_tail    <= tail_member && follow_cycles < tail_cycles;
  end

  // Load into the bank that the engine does not use, and start a snapshot first
  assign load_bank_pick  = running ? !running_bank : 1'b0;
  assign take_snapshot   = snapshot_pending && !loading;
  assign take_window     = window_pending && !snapshot_pending && !loading && bank_full == '0;
  assign start_bank_pick = bank_full[1] && (!bank_full[0] || bank_snapshot[1]);
  assign start_now       = bank_full != '0 && !running;

  // Read the I and Q words of one lag
  assign raw_i = loading_snapshot ? snapshot_raw_i[read_index] : window_raw_i[{loading_raw, read_index}];
  assign raw_q = loading_snapshot ? snapshot_raw_q[read_index] : window_raw_q[{loading_raw, read_index}];

  // Normalize a complex word in four stages: the words, the rounding constant added, and a shift right
  // of the word times 2^29 by shift + 29 in steps of eight and then of one
  logic [63:0]      round_constant;
  logic [5:0]       amount;
  logic [2:0]       norm_valid;
  logic [2:0][4:0]  norm_index;
  logic [47:0]      held_i, held_q;
  logic [63:0]      rounded_i, rounded_q;
  logic [92:0]      coarse_i, coarse_q;
  logic [63:0]      fine_i, fine_q;
  logic signed [63:0] trace;

  assign fine_i = 64'($signed(coarse_i) >>> amount[2:0]);
  assign fine_q = 64'($signed(coarse_q) >>> amount[2:0]);

  always_ff @(posedge dp_clk) begin
    held_i    <= raw_i;
    held_q    <= raw_q;
    rounded_i <= 64'($signed(held_i)) + round_constant;
    rounded_q <= 64'($signed(held_q)) + round_constant;
    coarse_i  <= 93'($signed({rounded_i, 29'd0}) >>> {amount[5:3], 3'b000});
    coarse_q  <= 93'($signed({rounded_q, 29'd0}) >>> {amount[5:3], 3'b000});
    trace     <= (even_r0 + odd_r0) << 2;
  end

  // Diagonal load max((trace / 8) >> 12, 0), with the model's 64-bit trace that wraps
  function automatic logic [63:0] diagonal_load(logic signed [63:0] value);
    logic signed [63:0] eighth, load;
    eighth = (value + (value < 0 ? 64'sd7 : 64'sd0)) >>> 3;
    load   = eighth >>> 12;
    return load < 0 ? 64'd0 : load;
  endfunction

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      window_pending   <= 1'b0;
      snapshot_pending <= 1'b0;
      pending_tag      <= '0;
      bank_full        <= '0;
      bank_snapshot    <= '0;
      bank_tag         <= '0;
      bank_load        <= '0;
      running          <= 1'b0;
      running_bank     <= 1'b0;
      running_snapshot <= 1'b0;
      running_tag      <= '0;
      loading          <= 1'b0;
      loading_bank     <= 1'b0;
      loading_snapshot <= 1'b0;
      loading_tag      <= '0;
      loading_raw      <= 1'b0;
      load_step        <= '0;
      read_index       <= '0;
      round_constant   <= '0;
      amount           <= '0;
      norm_valid       <= '0;
      norm_index       <= '0;
      even_r0          <= '0;
      odd_r0           <= '0;
      load_valid       <= 1'b0;
      load_index       <= '0;
      load_i           <= '0;
      load_q           <= '0;
    end else begin
      // Note the finished streams
      window_pending <= window_ready && window_positive && !window_tail;
      if (window_ready) pending_tag <= stream_tag;
      if (snapshot_ready) snapshot_pending <= snapshot_positive;

      // Drop a snapshot that a snap_start has cancelled before its solve could start
      for (int bank = 0; bank < 2; bank++)
        if (bank_full[bank] && bank_snapshot[bank] && (!snapshot_live || snap_start)) bank_full[bank] <= 1'b0;

      // Normalize the words into a bank, a complex word a cycle, with the shift found as r0 went past
      load_valid <= norm_valid[2];
      load_index <= norm_index[2];
      load_i     <= fine_i;
      load_q     <= fine_q;
      norm_valid <= {norm_valid[1:0], loading && load_step < 6'(WORDS / 2)};
      norm_index <= {norm_index[1:0], load_step[4:0]};
      if (norm_valid[2] && norm_index[2] == 5'(R0_WORD / 2)) even_r0 <= fine_i;
      if (norm_valid[2] && norm_index[2] == 5'(RO_WORD / 2)) odd_r0 <= fine_i;
      if (take_snapshot || take_window) begin
        loading          <= 1'b1;
        loading_snapshot <= take_snapshot;
        loading_bank     <= load_bank_pick;
        loading_tag      <= pending_tag;
        loading_raw      <= pending_tag[0];
        load_step        <= '0;
        read_index       <= '0;
        round_constant   <= take_snapshot ? snapshot_round : window_round;
        amount           <= take_snapshot ? snapshot_amount : window_amount;
        if (take_snapshot) snapshot_pending <= 1'b0;
      end else if (loading) begin
        load_step  <= load_step + 6'd1;
        read_index <= read_index + 5'd1;

        // A window that finds the engine busy is dropped, a snapshot waits for it. The last word
        // reaches the bank in this cycle, before the engine can read it.
        if (load_step == 6'(WORDS / 2 + 3)) begin
          loading                      <= 1'b0;
          bank_full[loading_bank]      <= loading_snapshot ? snapshot_live && !snap_start : !running;
          bank_snapshot[loading_bank]  <= loading_snapshot;
          bank_tag[loading_bank]       <= loading_tag;
          bank_load[loading_bank]      <= diagonal_load(trace);
        end
      end

      // Run a full bank, and free it when the engine is done
      if (start_now) begin
        running                      <= 1'b1;
        running_bank                 <= start_bank_pick;
        running_snapshot             <= bank_snapshot[start_bank_pick];
        running_tag                  <= bank_tag[start_bank_pick];
        bank_full[start_bank_pick]   <= 1'b0;
      end else if (engine_done) begin
        running <= 1'b0;
      end
    end
  end

  // Solve engine and its program
  logic [9:0]  pc;
  logic [45:0] op;
  logic        out_valid;
  logic [3:0]  out_index;
  logic [23:0] out_data;

  estimator_solve_program program_rom (.clk(dp_clk), .pc, .op, .steps(program_steps));

  estimator_solve_engine #(.PC_BITS(10)) engine (
    .clk(dp_clk), .rst(dp_rst),
    .load_valid, .load_bank(loading_bank), .load_index, .load_i, .load_q,
    .start(start_now), .start_bank(start_bank_pick), .diagonal_load(bank_load[start_bank_pick]),
    .done(engine_done), .pc, .op, .out_valid, .out_index, .out_data
  );

  // Collect the weights, then keep each window's solve in the slot of its parity until it is shown
  logic [15:0][23:0]      weights;
  logic [1:0][15:0][23:0] window_weights;
  logic [15:0][23:0]      snapshot_weights;
  logic [1:0]             window_result;
  logic [1:0][7:0]        window_result_tag;
  logic                   snapshot_take;
  logic [1:0]             window_take;
  logic [7:0]             finished_tag;
  logic                   due_hit;

  logic [15:0][23:0]      shown_weights;

  // Look up the due window's result in every cycle, so that solve_due only loads the registers
  always_ff @(posedge dp_clk) begin
    due_hit       <= window_result[due_tag[0]] && window_result_tag[due_tag[0]] == due_tag;
    shown_weights <= window_weights[due_tag[0]];
  end

  // Decode each weight's write a cycle ahead of its 24 registers
  logic [15:0] weight_write;
  logic [23:0] weight_data;
  logic        engine_over;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      weight_write <= '0;
      engine_over  <= 1'b0;
    end else begin
      weight_write <= out_valid ? 16'(16'd1 << out_index) : '0;
      engine_over  <= engine_done;
    end
  end

  always_ff @(posedge dp_clk) begin
    weight_data <= out_data;
    for (int index = 0; index < 16; index++)
      if (weight_write[index]) weights[index] <= weight_data;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      window_weights    <= '0;
      snapshot_weights  <= '0;
      window_result     <= '0;
      window_result_tag <= '0;
      snapshot_take     <= 1'b0;
      window_take       <= '0;
      finished_tag      <= '0;
    end else begin
      // Take the weights two cycles after the engine is done, once the last one is in, with each
      // destination's enable decoded a cycle ahead
      snapshot_take  <= engine_over && running_snapshot;
      window_take[0] <= engine_over && !running_snapshot && !running_tag[0];
      window_take[1] <= engine_over && !running_snapshot && running_tag[0];
      finished_tag   <= running_tag;
      if (snapshot_ready) snapshot_weights <= '0;
      if (snapshot_take) snapshot_weights <= weights;

      // Free a slot at its window's solve slot, or when its window has passed
      for (int slot = 0; slot < 2; slot++)
        if (solve_due && window_result[slot] && (window_result_tag[slot] == due_tag ||
                                                 8'(window_result_tag[slot] - due_tag) >= 8'd128))
          window_result[slot] <= 1'b0;
      for (int slot = 0; slot < 2; slot++)
        if (window_take[slot]) begin
          window_weights[slot]    <= weights;
          window_result[slot]     <= 1'b1;
          window_result_tag[slot] <= finished_tag;
        end
    end
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      sol_solved <= 1'b0;
      sol_w_i    <= '0;
      sol_w_q    <= '0;
      snap_w_i   <= '0;
      snap_w_q   <= '0;
    end else begin
      if (solve_due) begin
        sol_solved <= due_hit;
        for (int lag = 0; lag < 8; lag++) begin
          sol_w_i[lag] <= due_hit ? shown_weights[2 * lag] : '0;
          sol_w_q[lag] <= due_hit ? shown_weights[2 * lag + 1] : '0;
        end
      end
      if (snapshot_due) begin
        for (int lag = 0; lag < 8; lag++) begin
          snap_w_i[lag] <= snapshot_weights[2 * lag];
          snap_w_q[lag] <= snapshot_weights[2 * lag + 1];
        end
      end
    end
  end

endmodule
