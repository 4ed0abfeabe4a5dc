// Tap controller smoke test

`timescale 1ns / 1ps

module tb_tap_sequencer_smoke;

  localparam int WINDOW_LOG2   = 8;
  localparam int WINDOW_SLOTS  = 1 << WINDOW_LOG2;
  localparam int SNAP_WINDOWS  = 4096 / WINDOW_SLOTS;
  localparam int RUN_SLOTS     = 600000;
  localparam int HOST_LIMIT    = 128;

  logic dp_clk = 1'b0;
  logic dp_rst = 1'b1;
  always #4 dp_clk = !dp_clk;

  // Slot count, one slot every two cycles
  logic [31:0] slot = '0;
  logic        slot_strobe = 1'b0;
  logic        half = 1'b0;
  longint      cycle = 0;

  always @(posedge dp_clk) begin
    cycle <= cycle + 1;
    slot_strobe <= 1'b0;
    if (!dp_rst) begin
      half <= !half;
      if (half) begin
        slot        <= slot + 32'd1;
        slot_strobe <= 1'b1;
      end
    end
  end

  // Ports of the unit
  logic               det_valid = 1'b0, det_solvable = 1'b1;
  logic [31:0]        det_rho = '0, det_total = '0, det_spectrum = '0, det_window_start = '0;
  logic [47:0]        det_rx_power = 48'd1 << 36, det_ref_power = 48'd1 << 40, det_out_power = 48'd1 << 30;
  logic               det_ref_stale = 1'b0, det_ref_lost = 1'b0, det_rx_stale = 1'b0, det_precancelled = 1'b0;
  logic               sol_valid = 1'b0;
  logic [6:0]         est_rd_addr;
  logic [47:0]        est_rd_data = '0;
  logic               snap_start, snap_done = 1'b0, snap_solvable = 1'b1;
  logic [31:0]        snap_rho = '0, snap_total = '0, snap_spectrum = '0;
  logic [7:0][23:0]   snap_w_i = '0, snap_w_q = '0;
  logic [3:0]         est_window_log2;
  logic               canceller_active = 1'b0;
  logic               cfg_valid, cfg_active, cfg_adapt;
  logic [7:0][23:0]   cfg_load_i, cfg_load_q;
  logic               update_valid, update_ready = 1'b0, update_done = 1'b0, update_dropped = 1'b0;
  logic [7:0][15:0]   update_codes;
  logic [12:0]        update_limit;
  logic               good_valid, good_ready = 1'b1;
  logic [7:0][15:0]   good_codes;
  logic               return_request, return_ready = 1'b1, return_valid = 1'b0;
  logic [7:0][15:0]   return_codes = {8{16'h8000}};
  logic               loaded_valid, loaded_ready = 1'b1;
  logic               restore_valid, restore_ready = 1'b1, restore_cause, restore_done = 1'b0, restore_running = 1'b0;
  logic               host_valid = 1'b0;
  logic [2:0]         phase;
  logic               converged, schedule_miss;
  logic [31:0]        residual, baseline;
  logic [15:0]        restore_count, update_count;

  tap_controller #(.VARIANT(0), .BRANCH(0)) dut (
    .dp_clk, .dp_rst, .slot, .slot_strobe,
    .det_valid, .det_solvable, .det_rho, .det_total, .det_spectrum, .det_rx_power, .det_ref_power,
    .det_out_power, .det_ref_stale, .det_ref_lost, .det_rx_stale, .det_precancelled, .det_window_start,
    .sol_valid, .est_rd_addr, .est_rd_data,
    .snap_start, .snap_done, .snap_solvable, .snap_rho, .snap_total, .snap_spectrum, .snap_w_i, .snap_w_q,
    .est_window_log2,
    .canceller_active, .cfg_valid, .cfg_active, .cfg_adapt, .cfg_load_i, .cfg_load_q,
    .update_valid, .update_ready, .update_codes, .update_limit, .update_done, .update_dropped,
    .good_valid, .good_ready, .good_codes,
    .return_request, .return_ready, .return_valid, .return_codes,
    .return_step_limit(13'd256), .return_det_window(4'(WINDOW_LOG2)), .return_good_margin(16'd6492),
    .return_div_margin(16'd32535), .return_dig_margin(16'd8173), .return_ref_floor(16'd64),
    .return_dither(5'd16),
    .loaded_valid, .loaded_ready,
    .restore_valid, .restore_ready, .restore_cause, .restore_done, .restore_running,
    .host_valid, .host_step_limit(13'(HOST_LIMIT)), .host_det_window(4'(WINDOW_LOG2)),
    .host_good_margin(16'd6492), .host_div_margin(16'd32535), .host_dig_margin(16'd8173),
    .host_ref_floor(16'd64), .host_dither(5'd16),
    .phase, .converged, .residual, .baseline, .restore_count, .update_count, .schedule_miss
  );

  // Estimator stand-in: windows aligned to the slot count, detect at 128 cycles, solve at 1024
  longint      detect_at [$];
  logic [31:0] detect_start [$];
  longint      solve_at [$];
  logic        precancel = 1'b0;
  int          window_count = 0;

  // Snapshot: the windows that start after snap_start
  logic        snap_armed = 1'b0;
  logic [31:0] snap_first, snap_last;
  longint      snap_at = -1;

  always @(posedge dp_clk) begin
    det_valid <= 1'b0;
    sol_valid <= 1'b0;
    snap_done <= 1'b0;

    if (slot_strobe && slot[WINDOW_LOG2-1:0] == '1) begin
      detect_at.push_back(cycle + 128);
      detect_start.push_back(slot - 32'(WINDOW_SLOTS - 1));
      solve_at.push_back(cycle + 1024);
      if (snap_armed && slot - 32'(WINDOW_SLOTS - 1) == snap_last) begin
        snap_at    <= cycle + 1024;
        snap_armed <= 1'b0;
      end
    end
    if (detect_at.size() != 0 && detect_at[0] == cycle) begin
      det_valid        <= 1'b1;
      det_window_start <= detect_start[0];
      det_rho          <= 32'd1000 + 32'(window_count % 7);
      det_total        <= 32'd1500;
      det_spectrum     <= 32'd5000;
      det_precancelled <= precancel;
      window_count     <= window_count + 1;
      void'(detect_at.pop_front());
      void'(detect_start.pop_front());
    end
    if (solve_at.size() != 0 && solve_at[0] == cycle) begin
      sol_valid <= 1'b1;
      void'(solve_at.pop_front());
    end
    if (snap_start) begin
      snap_armed <= 1'b1;
      snap_at    <= -1;
      snap_first <= ((slot >> WINDOW_LOG2) + 32'd1) << WINDOW_LOG2;
      snap_last  <= (((slot >> WINDOW_LOG2) + 32'd1) << WINDOW_LOG2) + 32'((SNAP_WINDOWS - 1) * WINDOW_SLOTS);
    end
    if (snap_at == cycle) begin
      snap_done     <= 1'b1;
      snap_rho      <= 32'd1000;
      snap_total    <= 32'd1500;
      snap_spectrum <= 32'd5000;
      for (int k = 0; k < 8; k++) begin
        snap_w_i[k] <= 24'(1000 * (k + 1));
        snap_w_q[k] <= 24'(-500 * (k + 1));
      end
    end

    // Canceller follows its configuration at once
    if (cfg_valid) begin
      precancel        <= cfg_active && !cfg_adapt;
      canceller_active <= cfg_active;
    end
  end

  // Raw words, two cycles after the address
  logic [6:0] rd_addr_q;
  always @(posedge dp_clk) begin
    rd_addr_q   <= est_rd_addr;
    est_rd_data <= 48'({rd_addr_q, 16'(window_count)});
  end

  // Restore domain stand-in
  int          update_busy = 0;
  int          return_wait = 0;
  int          restore_wait = 0;
  logic [7:0][15:0] written = {8{16'h8000}};
  int          violations = 0;
  int          updates_seen = 0;
  logic        loaded_seen = 1'b0;

  always @(posedge dp_clk) begin
    update_done  <= 1'b0;
    return_valid <= 1'b0;
    restore_done <= 1'b0;
    update_ready <= update_busy == 0 && !dp_rst;
    if (update_valid && update_ready) begin
      for (int j = 0; j < 8; j++) begin
        int change;
        change = int'(update_codes[j]) - int'(written[j]);
        if (change > int'(update_limit) || -change > int'(update_limit)) begin
          violations <= violations + 1;
          $display("tap-sequencer-smoke: FAIL code %0d steps by %0d over the limit %0d", j, change, update_limit);
        end
      end
      written      <= update_codes;
      updates_seen <= updates_seen + 1;
      update_busy  <= 200;
      update_ready <= 1'b0;
    end else if (update_busy > 0) begin
      update_busy <= update_busy - 1;
      if (update_busy == 1)
        update_done <= 1'b1;
    end
    if (return_request && return_ready)
      return_wait <= 40;
    else if (return_wait > 0) begin
      return_wait <= return_wait - 1;
      if (return_wait == 1) begin
        return_valid <= 1'b1;
        return_codes <= written;
      end
    end
    if (loaded_valid && loaded_ready)
      loaded_seen <= 1'b1;
    if (restore_valid && restore_ready)
      restore_wait <= 2000;
    else if (restore_wait > 0) begin
      restore_wait <= restore_wait - 1;
      if (restore_wait == 1)
        restore_done <= 1'b1;
    end
  end

  // Progress and checks
  logic [2:0] last_phase = 3'd0;
  logic [7:0] phases_seen = 8'd1;
  logic       adapt_loaded = 1'b0;
  logic       precancel_loaded = 1'b0;

  always @(posedge dp_clk) begin
    if (!dp_rst && phase != last_phase) begin
      $display("tap-sequencer-smoke: slot %0d  phase %0d -> %0d  updates %0d  baseline %0d", slot, last_phase,
               phase, update_count, baseline);
      last_phase <= phase;
      phases_seen[phase] <= 1'b1;
    end
    if (cfg_valid && cfg_active && cfg_adapt)
      adapt_loaded <= 1'b1;
    if (cfg_valid && cfg_active && !cfg_adapt)
      precancel_loaded <= 1'b1;
  end

  // Step trace on +trace
  bit trace;
  initial trace = $test$plusargs("trace");
  always @(posedge dp_clk) begin
    if (trace && snap_start)
      $display("trace: slot %0d snap_start", slot);
    if (trace && snap_done)
      $display("trace: slot %0d snap_done", slot);
    if (trace && dut.sequencer.commit == dut.sequencer.C_START)
      $display("trace: slot %0d step on window %0d at %0d, phase %0d, clean after %0d, class %0d, snapshot %0d after %0d last %0d",
               slot, dut.sequencer.front_start, dut.sequencer.result_slot, dut.sequencer.phase_q,
               dut.sequencer.clean_after, dut.sequencer.front_class, dut.sequencer.snap_open,
               dut.sequencer.snap_slot, dut.sequencer.snap_last_start);
    if (trace && dut.sequencer.commit != dut.sequencer.C_IDLE && $past(dut.sequencer.commit) != dut.sequencer.commit &&
        $test$plusargs("commits"))
      $display("trace: slot %0d commit state %0d ramp valid %0d", slot, dut.sequencer.commit, dut.sequencer.ramp_valid);
    if (trace && update_valid && update_ready)
      $display("trace: slot %0d update %h limit %0d", slot, update_codes, update_limit);
  end

  initial begin
    int failures;
    repeat (20) @(posedge dp_clk);
    dp_rst <= 1'b0;
    repeat (4) @(posedge dp_clk);
    host_valid <= 1'b1;
    @(posedge dp_clk);
    host_valid <= 1'b0;

    while (slot < RUN_SLOTS && !(adapt_loaded && converged && phase == 3'd3 && update_count > 16'd12))
      @(posedge dp_clk);
    repeat (100) @(posedge dp_clk);

    failures = violations;
    if (!loaded_seen)      begin failures++; $display("tap-sequencer-smoke: FAIL no loaded acknowledge"); end
    if (!phases_seen[1])   begin failures++; $display("tap-sequencer-smoke: FAIL measure not reached"); end
    if (!precancel_loaded) begin failures++; $display("tap-sequencer-smoke: FAIL no pre-canceller load"); end
    if (!phases_seen[2])   begin failures++; $display("tap-sequencer-smoke: FAIL ramp not reached"); end
    if (!phases_seen[3])   begin failures++; $display("tap-sequencer-smoke: FAIL track not reached"); end
    if (!phases_seen[4])   begin failures++; $display("tap-sequencer-smoke: FAIL canceller snapshot not reached"); end
    if (!adapt_loaded)     begin failures++; $display("tap-sequencer-smoke: FAIL canceller never loaded to adapt"); end
    if (!converged)        begin failures++; $display("tap-sequencer-smoke: FAIL no convergence"); end
    if (restore_count != 0) begin failures++; $display("tap-sequencer-smoke: FAIL %0d restores", restore_count); end
    if (schedule_miss)     begin failures++; $display("tap-sequencer-smoke: FAIL schedule_miss set"); end
    if (updates_seen < 20) begin failures++; $display("tap-sequencer-smoke: FAIL only %0d updates", updates_seen); end
    $display("tap-sequencer-smoke: %0d slots, %0d windows, %0d code updates at the restore domain, %0d steps",
             slot, window_count, updates_seen, update_count);
    if (failures == 0)
      $display("tap-sequencer-smoke: PASS");
    else
      $display("tap-sequencer-smoke: FAIL (%0d)", failures);
    $finish;
  end

endmodule
