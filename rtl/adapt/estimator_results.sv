// Leakage estimator results and snapshots

module estimator_results #(
  parameter int VARIANT        = 0,
  parameter int OUTPUT_LATENCY = 10
) (
  input  logic                dp_clk,
  input  logic                dp_rst,
  input  logic [3:0]          window_log2,

  input  logic                window_start,
  input  logic [15:0]         window_slot,
  input  logic [15:0]         next_slot,
  input  logic                window_end,
  input  logic                flag_ref_stale,
  input  logic                flag_ref_lost,
  input  logic                flag_rx_stale,
  input  logic                flag_precancelled,
  input  logic                r0_valid,
  input  logic [47:0]         r0,
  input  logic                word_valid,
  input  logic [5:0]          word_id,
  input  logic [47:0]         word,

  output logic                det_valid,
  output logic                det_solvable,
  output logic [31:0]         det_rho,
  output logic [31:0]         det_total,
  output logic [31:0]         det_spectrum,
  output logic [47:0]         det_rx_power,
  output logic [47:0]         det_ref_power,
  output logic [47:0]         det_out_power,
  output logic                det_ref_stale,
  output logic                det_ref_lost,
  output logic                det_rx_stale,
  output logic                det_precancelled,

  output logic                sol_valid,

  input  logic                snap_start,
  input  logic [15:0]         snap_first,
  output logic                snap_busy,
  output logic                snap_done,
  output logic                snap_solvable,
  output logic [31:0]         snap_rho,
  output logic [31:0]         snap_total,
  output logic [31:0]         snap_spectrum,

  // Snapshot totals and the solve slots, for the solve engine
  output logic                total_valid,
  output logic [5:0]          total_id,
  output logic [47:0]         total_word,
  output logic                total_end,
  output logic                solve_due,
  output logic                snapshot_due,
  output logic                snapshot_live,
  output logic                window_member,
  output logic [6:0]          window_remaining,

  input  logic [6:0]          rd_addr,
  output logic [47:0]         rd_data
);

  localparam bit SPLIT       = VARIANT != 0;
  localparam int START_DELAY = OUTPUT_LATENCY + 2;
  localparam int DET_DELAY   = 128 - START_DELAY;
  localparam int SOL_DELAY   = 1024 - START_DELAY;
  localparam int WORDS       = 48;
  localparam int R0_WORD     = 16;
  localparam int RX_WORD     = 48;
  localparam int OUT_WORD    = 50;

  // Bring snap_start into the time frame of the window starts
  logic [START_DELAY-1:0] start_delay;
  logic                   snap_start_late;
  logic                   recent;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      start_delay <= '0;
      recent      <= 1'b0;
    end else begin
      start_delay <= {start_delay[START_DELAY-2:0], snap_start};
      recent      <= snap_start || start_delay[START_DELAY-2:0] != '0;
    end
  end

  assign snap_start_late = start_delay[START_DELAY-1];

  // Count the windows of a snapshot, max(1, 4096 / samples per window)
  logic [6:0] snap_needed;
  logic       snap_pending;
  logic       snap_open;
  logic [6:0] snap_remaining;
  logic       open_member, open_first, open_last;
  logic       open_planned;
  logic [6:0] open_position;

  always_ff @(posedge dp_clk) begin
    snap_needed <= SPLIT ? 7'(7'd1 << (4'd11 - window_log2)) : 7'(7'd1 << (4'd12 - window_log2));
  end

  // First window of the newest snapshot, which may already be in progress when snap_start arrives
  logic [15:0] first_slot;
  logic        window_open;
  logic [15:0] open_slot;

  always_ff @(posedge dp_clk) begin
    if (snap_start) first_slot <= snap_first;
  end

  // Compare the slots a cycle ahead, with the values that they take in the next cycle, so that only
  // registered flags reach the enables of the snapshot state
  logic [15:0] first_next, open_next;
  logic        slot_match, slot_reached;

  assign first_next = snap_start ? snap_first : first_slot;
  assign open_next  = window_start ? window_slot : open_slot;

  always_ff @(posedge dp_clk) begin
    slot_match   <= open_next == first_next;
    slot_reached <= 16'(next_slot - first_next) < 16'h8000;
  end

  wire [15:0] start_past  = window_slot - first_slot;
  wire        start_first = window_start && (snap_pending || snap_start_late) && slot_reached;
  wire        late_first  = snap_start_late && window_open && !window_start && !window_end && slot_match;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      snap_pending   <= 1'b0;
      snap_open      <= 1'b0;
      snap_remaining <= '0;
      open_member    <= 1'b0;
      open_first     <= 1'b0;
      open_last      <= 1'b0;
      open_planned   <= 1'b0;
      open_position  <= '0;
      window_open    <= 1'b0;
      open_slot      <= '0;
    end else begin
      if (window_start) begin
        window_open <= 1'b1;
        open_slot   <= window_slot;
      end else if (window_end) begin
        window_open <= 1'b0;
      end

      // Drop the open snapshot at a new snap_start, whose first window may come later
      if (snap_start_late) begin
        snap_pending <= 1'b1;
        snap_open    <= 1'b0;
        open_last    <= 1'b0;
      end

      // Take the first window, also one in progress, or continue the open snapshot
      if (start_first || late_first) begin
        snap_pending   <= 1'b0;
        open_member    <= 1'b1;
        open_first     <= 1'b1;
        open_last      <= snap_needed == 7'd1;
        snap_open      <= snap_needed != 7'd1;
        snap_remaining <= snap_needed - 7'd1;
      end else if (window_start) begin
        if (snap_open && !snap_start_late) begin
          open_member    <= 1'b1;
          open_first     <= 1'b0;
          open_last      <= snap_remaining == 7'd1;
          snap_open      <= snap_remaining != 7'd1;
          snap_remaining <= snap_remaining - 7'd1;
        end else begin
          open_member <= 1'b0;
          open_first  <= 1'b0;
          open_last   <= 1'b0;
          snap_open   <= 1'b0;
        end
      end

      // Keep the position that the window gets at its start, which a later snap_start leaves alone
      if (window_start) begin
        open_planned  <= start_first || (snap_open && !snap_start_late);
        open_position <= start_first ? snap_needed - 7'd1 : snap_remaining - 7'd1;
      end
    end
  end

  // Follow the snapshot whose last window has ended until its result is shown. Any snap_start cancels
  // it at once, so the requests still in the delay line count as well.
  logic flight;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst)                       flight <= 1'b0;
    else if (snap_start)              flight <= 1'b0;
    else if (window_end && open_last) flight <= !recent;
  end

  // Keep the ended window's role while its words stream out
  logic       member, member_first, member_last;
  logic       member_planned;
  logic [6:0] member_position;
  logic       ref_stale, ref_lost, rx_stale, precancelled;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      member          <= 1'b0;
      member_first    <= 1'b0;
      member_last     <= 1'b0;
      member_planned  <= 1'b0;
      member_position <= '0;
      ref_stale       <= 1'b0;
      ref_lost        <= 1'b0;
      rx_stale        <= 1'b0;
      precancelled    <= 1'b0;
    end else if (window_end) begin
      member          <= open_member;
      member_first    <= open_first;
      member_last     <= open_last && !snap_start_late;
      member_planned  <= open_planned;
      member_position <= open_position;
      ref_stale       <= flag_ref_stale;
      ref_lost        <= flag_ref_lost;
      rx_stale        <= flag_rx_stale;
      precancelled    <= flag_precancelled;
    end
  end

  // Window words in two banks, one shown on the read port
  logic [47:0] window_memory [128];
  logic        window_bank;

  always_ff @(posedge dp_clk) begin
    if (word_valid) window_memory[{window_bank, word_id}] <= word;
  end

  // Snapshot sums, added word by word as each member window streams out
  logic [47:0] snap_memory [64];
  logic [47:0] view_memory [128];
  logic        view_bank;
  logic [47:0] snap_read;
  logic [5:0]  snap_read_addr;
  logic [5:0]  stream_count;
  logic        take_valid, take_first, take_last, take_end;
  logic [5:0]  take_id;
  logic [47:0] take_word;
  logic        add_valid, add_first, add_last, add_end;
  logic [5:0]  add_id;
  logic [47:0] add_word;
  logic [24:0] low_add;
  logic        low_valid, low_last, low_end;
  logic [5:0]  low_id;
  logic [23:0] low_sum;
  logic        low_carry;
  logic [23:0] high_a, high_b;
  logic [47:0] snap_sum;

  assign low_add  = {1'b0, add_first ? 24'd0 : snap_read[23:0]} + {1'b0, add_word[23:0]};
  assign snap_sum = {high_a + high_b + {23'd0, low_carry}, low_sum};

  always_ff @(posedge dp_clk) begin
    snap_read <= snap_memory[snap_read_addr];
    if (low_valid) snap_memory[low_id] <= snap_sum;
    if (low_valid && low_last) view_memory[{!view_bank, low_id}] <= snap_sum;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      take_valid <= 1'b0;
      take_first <= 1'b0;
      take_last  <= 1'b0;
      take_end   <= 1'b0;
      take_id    <= '0;
      take_word  <= '0;
      add_valid <= 1'b0;
      add_first <= 1'b0;
      add_last  <= 1'b0;
      add_end   <= 1'b0;
      add_id    <= '0;
      add_word  <= '0;
      low_valid <= 1'b0;
      low_last  <= 1'b0;
      low_end   <= 1'b0;
      low_id    <= '0;
      low_sum   <= '0;
      low_carry <= 1'b0;
      high_a    <= '0;
      high_b    <= '0;
    end else begin
      take_valid <= word_valid && member;
      take_first <= member_first;
      take_last  <= member_last;
      take_end   <= stream_count == 6'(WORDS - 1);
      take_id    <= word_id;
      take_word  <= word;
      add_valid  <= take_valid;
      add_first  <= take_first;
      add_last   <= take_last;
      add_end    <= take_end;
      add_id     <= take_id;
      add_word   <= take_word;
      low_valid <= add_valid;
      low_last  <= add_last;
      low_end   <= add_end;
      low_id    <= add_id;
      low_sum   <= low_add[23:0];
      low_carry <= low_add[24];
      high_a    <= add_first ? 24'd0 : snap_read[47:24];
      high_b    <= add_word[47:24];
    end
  end

  // Replay a completed snapshot through the energy unit once its last word is written
  // Leave two idle steps after r0, which the energy unit takes three cycles to turn into a shift.
  localparam int REPLAY_STEPS = 35;

  function automatic logic [5:0] replay_word(logic [5:0] step);
    if (step <= 6'd2 || step == 6'd19) return 6'(R0_WORD);
    if (step <= 6'd18) return step - 6'd3;
    if (step <= 6'd33) return step - 6'd2;
    return 6'(RX_WORD);
  endfunction

  logic [2:0] replay_wait;
  logic       replay_on;
  logic [5:0] replay_step;
  logic       replay_valid, replay_valid_early;
  logic       replay_r0, replay_r0_early;
  logic [5:0] replay_id, replay_id_early;

  // Register the read address, because the snapshot sums sit in distributed memory
  always_ff @(posedge dp_clk) begin
    snap_read_addr <= replay_on ? replay_word(replay_step) : word_id;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      stream_count <= '0;
      replay_wait  <= '0;
      replay_on    <= 1'b0;
      replay_step  <= '0;
      replay_valid       <= 1'b0;
      replay_r0          <= 1'b0;
      replay_id          <= '0;
      replay_valid_early <= 1'b0;
      replay_r0_early    <= 1'b0;
      replay_id_early    <= '0;
    end else begin
      replay_wait <= {replay_wait[1:0], 1'b0};
      if (word_valid) begin
        stream_count <= stream_count == 6'(WORDS - 1) ? 6'd0 : stream_count + 6'd1;
        if (stream_count == 6'(WORDS - 1) && member && member_last)
          replay_wait[0] <= 1'b1;
      end
      replay_valid_early <= replay_on && replay_step > 6'd2;
      replay_r0_early    <= replay_on && replay_step == 6'd0;
      replay_id_early    <= replay_word(replay_step);
      replay_valid       <= replay_valid_early;
      replay_r0          <= replay_r0_early;
      replay_id          <= replay_id_early;
      if (replay_wait[2]) begin
        replay_on   <= 1'b1;
        replay_step <= '0;
      end else if (replay_on) begin
        replay_step <= replay_step + 6'd1;
        if (replay_step == 6'(REPLAY_STEPS - 1)) replay_on <= 1'b0;
      end
    end
  end

  // Energies of the window, or of a replayed snapshot
  logic        energy_r0_valid;
  logic [47:0] energy_r0;
  logic        energy_word_valid;
  logic [5:0]  energy_word_id;
  logic [47:0] energy_word;
  logic        energy_done;
  logic        energy_solvable;
  logic [99:0] cross_energy, auto_side, auto_energy;
  logic [83:0] r0_energy;
  logic        out_of_range;
  logic        pass_snapshot;

  assign energy_r0_valid   = r0_valid || replay_r0;
  assign energy_r0         = replay_r0 ? snap_read : r0;
  assign energy_word_valid = word_valid || replay_valid;
  assign energy_word_id    = replay_valid ? replay_id : word_id;
  assign energy_word       = replay_valid ? snap_read : word;

  estimator_energy energy (
    .clk(dp_clk), .rst(dp_rst),
    .r0_valid(energy_r0_valid), .r0(energy_r0),
    .word_valid(energy_word_valid), .word_id(energy_word_id), .word(energy_word),
    .done(energy_done), .solvable(energy_solvable),
    .cross_energy, .auto_side, .r0_energy, .auto_energy, .out_of_range
  );

  // Powers of the window and of the snapshot
  logic [47:0] window_rx, window_ref, window_out;
  logic [47:0] snap_rx, snap_ref;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      pass_snapshot <= 1'b0;
      window_rx     <= '0;
      window_ref    <= '0;
      window_out    <= '0;
      snap_rx       <= '0;
      snap_ref      <= '0;
    end else begin
      if (energy_r0_valid) pass_snapshot <= replay_r0;
      if (r0_valid) window_ref <= r0;
      if (word_valid && word_id == 6'(RX_WORD)) window_rx <= word;
      if (word_valid && word_id == 6'(OUT_WORD)) window_out <= word;
      if (replay_r0) snap_ref <= snap_read;
      if (replay_valid && replay_id == 6'(RX_WORD)) snap_rx <= snap_read;
    end
  end

  // Ratios, one pass at a time
  logic        measure_done;
  logic [31:0] measure_rho, measure_total, measure_spectrum;
  logic        measure_snapshot;
  logic        measure_solvable;

  estimator_measure measure (
    .clk(dp_clk), .rst(dp_rst), .start(energy_done), .solvable(energy_solvable),
    .cross_energy, .auto_side, .r0_energy, .auto_energy,
    .rx_power(pass_snapshot ? snap_rx : window_rx), .ref_power(pass_snapshot ? snap_ref : window_ref),
    .done(measure_done), .rho(measure_rho), .total(measure_total), .spectrum(measure_spectrum)
  );

  logic        window_ready;
  logic        window_solvable;
  logic [31:0] window_rho, window_total, window_spectrum;
  logic        snap_ready;
  logic        snap_result_solvable;
  logic [31:0] snap_result_rho, snap_result_total, snap_result_spectrum;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      measure_snapshot     <= 1'b0;
      measure_solvable     <= 1'b0;
      window_ready         <= 1'b0;
      window_solvable      <= 1'b0;
      window_rho           <= '0;
      window_total         <= '0;
      window_spectrum      <= '0;
      snap_ready           <= 1'b0;
      snap_result_solvable <= 1'b0;
      snap_result_rho      <= '0;
      snap_result_total    <= '0;
      snap_result_spectrum <= '0;
    end else begin
      if (energy_done) begin
        measure_snapshot <= pass_snapshot;
        measure_solvable <= energy_solvable;
      end
      if (window_end) window_ready <= 1'b0;
      if (measure_done && !measure_snapshot) begin
        window_ready    <= 1'b1;
        window_solvable <= measure_solvable;
        window_rho      <= measure_rho;
        window_total    <= measure_total;
        window_spectrum <= measure_spectrum;
      end
      if (snap_start_late) snap_ready <= 1'b0;
      if (measure_done && measure_snapshot) begin
        snap_ready           <= 1'b1;
        snap_result_solvable <= measure_solvable;
        snap_result_rho      <= measure_rho;
        snap_result_total    <= measure_total;
        snap_result_spectrum <= measure_spectrum;
      end
    end
  end

  // Detect slot, 128 cycles after the window's last in_valid, its enable decided a cycle ahead because
  // it loads some 200 output registers
  logic [6:0] det_timer;
  logic       det_load;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      det_timer        <= '0;
      det_load         <= 1'b0;
      det_valid        <= 1'b0;
      det_solvable     <= 1'b0;
      det_rho          <= '0;
      det_total        <= '0;
      det_spectrum     <= '0;
      det_rx_power     <= '0;
      det_ref_power    <= '0;
      det_out_power    <= '0;
      det_ref_stale    <= 1'b0;
      det_ref_lost     <= 1'b0;
      det_rx_stale     <= 1'b0;
      det_precancelled <= 1'b0;
      window_bank      <= 1'b0;
    end else begin
      if (window_end) det_timer <= 7'(DET_DELAY - 1);
      else if (det_timer != '0) det_timer <= det_timer - 7'd1;
      det_load  <= det_timer == 7'd2;
      det_valid <= det_load;
      if (det_load) begin
        det_solvable     <= window_solvable;
        det_rho          <= window_rho;
        det_total        <= window_total;
        det_spectrum     <= window_spectrum;
        det_rx_power     <= window_rx;
        det_ref_power    <= window_ref;
        det_out_power    <= window_out;
        det_ref_stale    <= ref_stale;
        det_ref_lost     <= ref_lost;
        det_rx_stale     <= rx_stale;
        det_precancelled <= precancelled;
        window_bank      <= !window_bank;
      end
    end
  end

  // Solve slot, 1024 cycles after the window's last in_valid, with up to eight windows in flight
  logic [10:0] cycle_count;
  logic [10:0] due_time [8];
  logic [7:0]  due_last;
  logic [2:0]  due_write, due_read;
  logic [3:0]  due_count;
  logic        due_now;
  logic        due_snapshot;
  logic        snapshot_show;

  // Compare two cycles ahead and register the hit, since it enables the wide snapshot outputs. The head
  // of the queue is read into registers first and compared with the next cycle's count. It lags a
  // change of due_read by a cycle and the compare lags it by one more, which does not matter because
  // solve slots are at least 128 cycles apart. The hit counts only once the queue has held an entry
  // for two cycles, because an entry written into an empty queue reaches the compare two cycles late.
  logic [10:0] head_time;
  logic        head_last;
  logic        head_valid, head_ready;
  logic        head_match;

  always_ff @(posedge dp_clk) begin
    head_time       <= due_time[due_read];
    head_last       <= due_last[due_read];
    head_match      <= head_time == cycle_count + 11'd1;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      head_valid <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      head_valid <= due_count != '0;
      head_ready <= head_valid && due_count != '0;
    end
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      due_now      <= 1'b0;
      due_snapshot <= 1'b0;
    end else begin
      due_now      <= head_ready && due_count != '0 && head_match && !due_now;
      due_snapshot <= head_ready && due_count != '0 && head_match && !due_now && head_last && flight && !snap_start;
    end
  end

  // Show the snapshot unless a snap_start comes in the cycle before snap_done, which cancels it
  assign snapshot_show = due_snapshot && !snap_start;

  always_ff @(posedge dp_clk) begin
    if (window_end) due_time[due_write] <= cycle_count + 11'(SOL_DELAY - 2);
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      cycle_count   <= '0;
      due_last      <= '0;
      due_write     <= '0;
      due_read      <= '0;
      due_count     <= '0;
      sol_valid     <= 1'b0;
      snap_done     <= 1'b0;
      snap_busy     <= 1'b0;
      snap_solvable <= 1'b0;
      snap_rho      <= '0;
      snap_total    <= '0;
      snap_spectrum <= '0;
      view_bank     <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 11'd1;
      if (window_end) begin
        due_last[due_write] <= open_last;
        due_write <= due_write + 3'd1;
      end
      due_count <= due_count + 4'(window_end) - 4'(due_now);
      if (due_now) due_read <= due_read + 3'd1;

      sol_valid <= due_now;
      snap_done <= 1'b0;
      if (snapshot_show) begin
        snap_done     <= 1'b1;
        snap_busy     <= 1'b0;
        snap_solvable <= snap_result_solvable;
        snap_rho      <= snap_result_rho;
        snap_total    <= snap_result_total;
        snap_spectrum <= snap_result_spectrum;
        view_bank     <= !view_bank;
      end
      if (snap_start) snap_busy <= 1'b1;
    end
  end

  assign total_valid  = low_valid && low_last;
  assign total_end    = low_end;
  assign total_id     = low_id;
  assign total_word   = snap_sum;
  assign solve_due    = due_now;
  assign snapshot_due = snapshot_show;
  assign snapshot_live = flight;

  // Position that the ended window got at its start, for the solve queue
  assign window_member    = member_planned;
  assign window_remaining = member_position;

  // Raw words, 49 reads r_even[0] and the words that are always zero read as zero
  logic [5:0]  read_word;
  logic        read_zero, read_zero_late;
  logic        read_snapshot_late;
  logic [47:0] window_read, view_read;

  assign read_word = rd_addr[5:0] == 6'd49 ? 6'(R0_WORD) : rd_addr[5:0];
  assign read_zero = rd_addr[5:0] == 6'd17 || rd_addr[5:0] == 6'd33 || rd_addr[5:0] > 6'd50;

  always_ff @(posedge dp_clk) begin
    window_read <= window_memory[{!window_bank, read_word}];
    view_read   <= view_memory[{view_bank, read_word}];
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      read_zero_late     <= 1'b0;
      read_snapshot_late <= 1'b0;
      rd_data            <= '0;
    end else begin
      read_zero_late     <= read_zero;
      read_snapshot_late <= rd_addr[6];
      rd_data            <= read_zero_late ? 48'd0 : (read_snapshot_late ? view_read : window_read);
    end
  end

`ifndef SYNTHESIS
  // Flag a result that misses its slot, which the schedule does not allow
  always @(posedge dp_clk) begin
    if (det_load && !window_ready)
      $error("leakage_estimator: window measures not ready at the detect slot");
    if (due_snapshot && !snap_ready)
      $error("leakage_estimator: snapshot measures not ready at the solve slot");
    if (start_first && start_past != '0)
      $error("leakage_estimator: snap_start after the last sample of its first window %0d", first_slot);
    if (snap_start_late && window_open && window_end && open_slot == first_slot)
      $error("leakage_estimator: snap_start in the last sample of its first window %0d", first_slot);
  end
`endif

  logic unused_results;

  assign unused_results = ^{out_of_range, snap_ready};

endmodule
