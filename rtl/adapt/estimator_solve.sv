// Leakage estimator channel solve

module estimator_solve (
  input  logic             dp_clk,
  input  logic             dp_rst,

  // Words of every window, and the totals of a completed snapshot
  input  logic             window_end,
  input  logic             word_valid,
  input  logic [5:0]       word_id,
  input  logic [47:0]      word,
  input  logic             total_valid,
  input  logic [5:0]       total_id,
  input  logic [47:0]      total_word,

  // One cycle ahead of sol_valid and of snap_done
  input  logic             solve_due,
  input  logic             snapshot_due,

  output logic             sol_solved,
  output logic [7:0][23:0] sol_w_i,
  output logic [7:0][23:0] sol_w_q,
  output logic [7:0][23:0] snap_w_i,
  output logic [7:0][23:0] snap_w_q
);

  localparam int WORDS   = 48;
  localparam int R0_WORD = 16;
  localparam int RO_WORD = 32;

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

  // Capture the raw words of the last two windows and of the last snapshot
  logic [47:0] window_raw [128];
  logic [47:0] snapshot_raw [64];
  logic [5:0]  window_words, snapshot_words;
  logic        window_ready, snapshot_ready;
  logic        window_positive, snapshot_positive;

  always_ff @(posedge dp_clk) begin
    if (word_valid) window_raw[{stream_tag[0], word_id}] <= word;
    if (total_valid) snapshot_raw[total_id] <= total_word;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      window_words      <= '0;
      snapshot_words    <= '0;
      window_ready      <= 1'b0;
      snapshot_ready    <= 1'b0;
      window_positive   <= 1'b0;
      snapshot_positive <= 1'b0;
    end else begin
      window_ready   <= word_valid && window_words == 6'(WORDS - 1);
      snapshot_ready <= total_valid && snapshot_words == 6'(WORDS - 1);
      if (word_valid) window_words <= window_words == 6'(WORDS - 1) ? 6'd0 : window_words + 6'd1;
      if (total_valid) snapshot_words <= snapshot_words == 6'(WORDS - 1) ? 6'd0 : snapshot_words + 6'd1;
      if (word_valid && word_id == 6'(R0_WORD)) window_positive <= !word[47] && word != '0;
      if (total_valid && total_id == 6'(R0_WORD)) snapshot_positive <= !total_word[47] && total_word != '0;
    end
  end

  // Normalization shift bitlen(r0) - 30, and shift_round of one word
  function automatic logic signed [6:0] normalize_shift(logic [47:0] value);
    logic signed [6:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < 48; bit_index++)
      if (value[bit_index]) length = 7'(bit_index + 1);
    return length - 7'sd30;
  endfunction

  function automatic logic [63:0] shift_round(logic [47:0] value, logic signed [6:0] shift);
    logic signed [63:0] wide;
    wide = 64'($signed(value));
    if (shift > 7'sd0) return 64'((wide + (64'sd1 <<< (shift - 7'sd1))) >>> shift);
    return wide << (-shift);
  endfunction

  // Diagonal load max((trace / 8) >> 12, 0), with the model's 64-bit trace that wraps
  function automatic logic [63:0] diagonal_load(logic [63:0] even, logic [63:0] odd);
    logic signed [63:0] trace, eighth, load;
    trace  = (even + odd) << 2;
    eighth = (trace + (trace < 0 ? 64'sd7 : 64'sd0)) >>> 3;
    load   = eighth >>> 12;
    return load < 0 ? 64'd0 : load;
  endfunction

  // Queue the work in two input banks, a snapshot ahead of any window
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
  logic [1:0]       bank_free;
  logic             load_bank_pick;
  logic             take_snapshot, evict_window, take_window;
  logic             start_pick, start_bank_pick, start_now;
  logic [1:0]       startable;
  logic             bank_older;
  logic [1:0]       queued_window;
  logic             evict_bank;
  logic [1:0]       window_result;
  logic signed [6:0] shift;
  logic [63:0]      even_r0, odd_r0;
  logic [5:0]       read_index;
  logic [47:0]      raw_i, raw_q;
  logic             load_valid;
  logic [4:0]       load_index;
  logic [63:0]      load_i, load_q;
  logic             engine_done;

  for (genvar index = 0; index < 2; index++) begin : free
    assign bank_free[index] = !bank_full[index] && !(running && running_bank == index) &&
                              !(loading && loading_bank == index);
  end

  // Take a snapshot into a free bank or in place of a queued window, and a window only into a free bank
  assign load_bank_pick = !bank_free[0];
  assign take_snapshot  = snapshot_pending && !loading && (bank_free != '0 || evict_window);
  assign evict_window   = bank_free == '0 && (bank_full & ~bank_snapshot) != '0;
  assign take_window    = window_pending && !snapshot_pending && !loading && bank_free != '0;

  // Start a snapshot first, then the older window, which waits until its parity's result slot is free
  for (genvar index = 0; index < 2; index++) begin : ready_bank
    assign startable[index] = bank_full[index] && (bank_snapshot[index] || !window_result[bank_tag[index][0]]);
  end

  assign bank_older      = 8'(bank_tag[1] - bank_tag[0]) >= 8'd128;
  assign start_bank_pick = !startable[1] ? 1'b0 :
                           (!startable[0] ? 1'b1 :
                           (bank_snapshot[0] != bank_snapshot[1] ? bank_snapshot[1] : bank_older));
  assign start_pick      = startable != '0 && !running;
  assign start_now       = start_pick && !(loading && loading_bank == start_bank_pick);

  // Evict the queued window that would run last
  assign queued_window = bank_full & ~bank_snapshot;
  assign evict_bank    = queued_window == 2'b01 ? 1'b0 : (queued_window == 2'b10 ? 1'b1 : !start_bank_pick);

  // Read the I and Q words of one lag
  assign read_index = load_step == '0 ? 6'(R0_WORD) : {load_step[4:0], 1'b0} - 6'd2;
  assign raw_i      = loading_snapshot ? snapshot_raw[read_index] : window_raw[{loading_raw, read_index}];
  assign raw_q      = loading_snapshot ? snapshot_raw[read_index | 6'd1]
                                       : window_raw[{loading_raw, read_index | 6'd1}];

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
      shift            <= '0;
      even_r0          <= '0;
      odd_r0           <= '0;
      load_valid       <= 1'b0;
      load_index       <= '0;
      load_i           <= '0;
      load_q           <= '0;
    end else begin
      // Note the finished streams, the newest window replacing one that waits
      if (window_ready && window_positive) begin
        window_pending <= 1'b1;
        pending_tag    <= stream_tag;
      end
      if (snapshot_ready) snapshot_pending <= snapshot_positive;

      // Drop a queued window whose slot has come
      for (int index = 0; index < 2; index++)
        if (solve_due && bank_full[index] && !bank_snapshot[index] && bank_tag[index] == due_tag &&
            !(start_now && start_bank_pick == 1'(index)))
          bank_full[index] <= 1'b0;

      // Normalize the words into a bank, a complex word a cycle after the shift
      load_valid <= 1'b0;
      if (take_snapshot || take_window) begin
        loading          <= 1'b1;
        loading_snapshot <= take_snapshot;
        loading_bank     <= bank_free != '0 ? load_bank_pick : evict_bank;
        loading_tag      <= pending_tag;
        loading_raw      <= pending_tag[0];
        load_step        <= '0;
        if (take_snapshot) snapshot_pending <= 1'b0;
        else window_pending <= window_ready && window_positive;
        if (take_snapshot && bank_free == '0) bank_full[evict_bank] <= 1'b0;
      end else if (loading) begin
        load_step <= load_step + 6'd1;
        if (load_step == '0) shift <= normalize_shift(raw_i);
        if (load_step != '0 && load_step <= 6'(WORDS / 2)) begin
          load_valid <= 1'b1;
          load_index <= 5'(load_step - 6'd1);
          load_i     <= shift_round(raw_i, shift);
          load_q     <= shift_round(raw_q, shift);
          if (read_index == 6'(R0_WORD)) even_r0 <= shift_round(raw_i, shift);
          if (read_index == 6'(RO_WORD)) odd_r0 <= shift_round(raw_i, shift);
        end
        if (load_step == 6'(WORDS / 2 + 2)) begin
          loading                      <= 1'b0;
          bank_full[loading_bank]      <= 1'b1;
          bank_snapshot[loading_bank]  <= loading_snapshot;
          bank_tag[loading_bank]       <= loading_tag;
          bank_load[loading_bank]      <= diagonal_load(even_r0, odd_r0);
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
  logic [8:0]  pc;
  logic [47:0] op;
  logic        out_valid;
  logic [3:0]  out_index;
  logic [23:0] out_data;

  estimator_solve_program program_rom (.clk(dp_clk), .pc, .op);

  estimator_solve_engine #(.PC_BITS(9)) engine (
    .clk(dp_clk), .rst(dp_rst),
    .load_valid, .load_bank(loading_bank), .load_index, .load_i, .load_q,
    .start(start_now), .start_bank(start_bank_pick), .diagonal_load(bank_load[start_bank_pick]),
    .done(engine_done), .pc, .op, .out_valid, .out_index, .out_data
  );

  // Collect the weights, then keep each window's solve in the slot of its parity until it is shown
  logic [15:0][23:0]      weights;
  logic [1:0][15:0][23:0] window_weights;
  logic [15:0][23:0]      snapshot_weights;
  logic [1:0][7:0]        window_result_tag;
  logic                   finished, finished_snapshot;
  logic [7:0]             finished_tag;
  logic                   due_slot, due_hit;

  logic [15:0][23:0]      shown_weights;

  assign due_slot      = due_tag[0];
  assign due_hit       = window_result[due_slot] && window_result_tag[due_slot] == due_tag;
  assign shown_weights = window_weights[due_slot];

  always_ff @(posedge dp_clk) begin
    if (out_valid) weights[out_index] <= out_data;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      window_weights    <= '0;
      snapshot_weights  <= '0;
      window_result     <= '0;
      window_result_tag <= '0;
      finished          <= 1'b0;
      finished_snapshot <= 1'b0;
      finished_tag      <= '0;
    end else begin
      // Take the weights a cycle after the engine is done, once the last one is in
      finished          <= engine_done;
      finished_snapshot <= running_snapshot;
      finished_tag      <= running_tag;
      if (snapshot_ready) snapshot_weights <= '0;
      if (finished && finished_snapshot) snapshot_weights <= weights;

      // Free a slot at its window's solve slot, or when its window has passed
      for (int slot = 0; slot < 2; slot++)
        if (solve_due && window_result[slot] && (window_result_tag[slot] == due_tag ||
                                                 8'(window_result_tag[slot] - due_tag) >= 8'd128))
          window_result[slot] <= 1'b0;
      if (finished && !finished_snapshot) begin
        window_weights[finished_tag[0]]    <= weights;
        window_result[finished_tag[0]]     <= 1'b1;
        window_result_tag[finished_tag[0]] <= finished_tag;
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
