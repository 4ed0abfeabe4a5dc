// Estimator smoke testbench

`timescale 1ns / 1ps

module smoke_tb;

`ifdef VARIANT_B
  localparam int VARIANT = 1;
`else
  localparam int VARIANT = 0;
`endif
  localparam int LATENCY = 10;
  localparam int MAX_SLOTS = 20000;
  localparam int MAX_WINDOWS = 400;

  logic dp_clk = 1'b0;
  logic dp_rst = 1'b1;
  logic [3:0] cfg_det_window;

  always #4 dp_clk = !dp_clk;

  // Stimulus per slot: sample 0 is the even one, sample 1 the odd one in B
  logic [15:0] slot_number [MAX_SLOTS];
  logic        slot_lost [MAX_SLOTS];
  logic        slot_precancel [MAX_SLOTS];
  logic        slot_snapshot [MAX_SLOTS];
  logic [15:0] slot_x_i [2][MAX_SLOTS];
  logic [15:0] slot_x_q [2][MAX_SLOTS];
  logic        slot_x_stale [2][MAX_SLOTS];
  logic [13:0] slot_d_i [2][MAX_SLOTS];
  logic [13:0] slot_d_q [2][MAX_SLOTS];
  logic        slot_d_stale [2][MAX_SLOTS];
  logic [13:0] slot_o_i [2][MAX_SLOTS];
  logic [13:0] slot_o_q [2][MAX_SLOTS];
  int          slots;

  // Expected windows and snapshots
  logic [47:0] window_words [MAX_WINDOWS][51];
  logic [3:0]  window_flags [MAX_WINDOWS];
  logic        window_solvable [MAX_WINDOWS];
  logic [31:0] window_rho [MAX_WINDOWS];
  logic [31:0] window_total [MAX_WINDOWS];
  logic [31:0] window_spectrum [MAX_WINDOWS];
  int          window_last [MAX_WINDOWS];
  int          windows;
  logic [47:0] snap_words [16][51];
  logic        snap_valid_expected [16];
  logic [31:0] snap_rho_expected [16];
  logic [31:0] snap_total_expected [16];
  logic [31:0] snap_spectrum_expected [16];
  int          snap_last [16];
  int          snapshots;

  // Inputs of the one unit in A, or of the two halves in B
  logic              in_valid;
  logic [15:0]       in_slot;
  logic [15:0]       snap_first;
  logic [1:0][15:0]  x_i, x_q;
  logic [1:0]        x_stale, d_stale;
  logic [1:0][13:0]  d_i, d_q, o_i, o_q;
  logic              x_lost, precancel, snap_start;
  logic [6:0]        rd_addr;

  logic [1:0]        det_valid, det_solvable, sol_valid, sol_solved, snap_busy, snap_done, snap_solvable;
  logic [1:0][31:0]  det_rho, det_total, det_spectrum, snap_rho, snap_total, snap_spectrum;
  logic [1:0][47:0]  det_rx_power, det_ref_power, det_out_power, rd_data;
  logic [1:0]        det_ref_stale, det_ref_lost, det_rx_stale, det_precancelled;
  logic [1:0]        peer_out_valid;
  logic [1:0][47:0]  peer_out;

  for (genvar half = 0; half < VARIANT + 1; half++) begin : unit
    localparam int OTHER = 1 - half;

    leakage_estimator #(.VARIANT(VARIANT), .HALF(half), .OUTPUT_LATENCY(LATENCY)) dut (
      .dp_clk, .dp_rst, .cfg_det_window,
      .in_valid, .in_slot, .x_i(x_i[half]), .x_q(x_q[half]), .x_stale(x_stale[half]), .x_lost,
      .d_i(d_i[half]), .d_q(d_q[half]), .d_stale(d_stale[half]), .precancel,
      .o_i(o_i[half]), .o_q(o_q[half]),
      .peer_x_i(VARIANT == 0 ? 16'd0 : x_i[OTHER]), .peer_x_q(VARIANT == 0 ? 16'd0 : x_q[OTHER]),
      .peer_x_stale(VARIANT == 0 ? 1'b0 : x_stale[OTHER]),
      .peer_d_i(VARIANT == 0 ? 14'd0 : d_i[OTHER]), .peer_d_q(VARIANT == 0 ? 14'd0 : d_q[OTHER]),
      .peer_d_stale(VARIANT == 0 ? 1'b0 : d_stale[OTHER]),
      .peer_o_i(VARIANT == 0 ? 14'd0 : o_i[OTHER]), .peer_o_q(VARIANT == 0 ? 14'd0 : o_q[OTHER]),
      .sum_peer_out_valid(peer_out_valid[half]), .sum_peer_out(peer_out[half]),
      .sum_peer_in_valid(VARIANT == 0 ? 1'b0 : peer_out_valid[OTHER]),
      .sum_peer_in(VARIANT == 0 ? 48'd0 : peer_out[OTHER]),
      .det_valid(det_valid[half]), .det_solvable(det_solvable[half]), .det_rho(det_rho[half]),
      .det_total(det_total[half]), .det_spectrum(det_spectrum[half]), .det_rx_power(det_rx_power[half]),
      .det_ref_power(det_ref_power[half]), .det_out_power(det_out_power[half]),
      .det_ref_stale(det_ref_stale[half]), .det_ref_lost(det_ref_lost[half]),
      .det_rx_stale(det_rx_stale[half]), .det_precancelled(det_precancelled[half]),
      .sol_valid(sol_valid[half]), .sol_solved(sol_solved[half]), .sol_w_i(), .sol_w_q(),
      .snap_start, .snap_first, .snap_busy(snap_busy[half]), .snap_done(snap_done[half]),
      .snap_solvable(snap_solvable[half]), .snap_rho(snap_rho[half]), .snap_total(snap_total[half]),
      .snap_spectrum(snap_spectrum[half]), .snap_w_i(), .snap_w_q(),
      .rd_addr, .rd_data(rd_data[half])
    );
  end

  if (VARIANT == 0) begin : tie_off
    assign peer_out_valid[1] = 1'b0;
    assign peer_out[1]       = '0;
    assign det_valid[1]      = 1'b0;
    assign sol_valid[1]      = 1'b0;
    assign snap_done[1]      = 1'b0;
  end

  // Read the vector files
  string stimulus_path, expected_path;
  int    window_log2;

  task automatic read_files();
    int file, count, half;
    string kind;
    int index, last, request;
    logic [31:0] flags [5];
    logic [31:0] values [3];
    logic [23:0] weight;
    logic [47:0] value;
    logic [31:0] field [8];
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path) ||
        !$value$plusargs("window=%d", window_log2)) begin
      $display("smoke: missing +stimulus, +expected or +window");
      $fatal(1);
    end
    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      $display("smoke: cannot open %s", stimulus_path);
      $fatal(1);
    end
    slots = 0;
    while (!$feof(file) && slots < MAX_SLOTS) begin
      count = $fscanf(file, "%h %d %d %d", field[0], field[1], field[2], field[3]);
      if (count != 4) break;
      slot_number[slots] = field[0][15:0];
      slot_lost[slots] = field[1][0];
      slot_precancel[slots] = field[2][0];
      slot_snapshot[slots] = field[3][0];
      for (half = 0; half < 2; half++) begin
        count = $fscanf(file, " %h %h %d %h %h %d %h %h", field[0], field[1], field[2], field[3], field[4],
                        field[5], field[6], field[7]);
        if (count != 8) begin
          $display("smoke: unparsed stimulus line %0d", slots + 1);
          $fatal(1);
        end
        slot_x_i[half][slots] = field[0][15:0];
        slot_x_q[half][slots] = field[1][15:0];
        slot_x_stale[half][slots] = field[2][0];
        slot_d_i[half][slots] = field[3][13:0];
        slot_d_q[half][slots] = field[4][13:0];
        slot_d_stale[half][slots] = field[5][0];
        slot_o_i[half][slots] = field[6][13:0];
        slot_o_q[half][slots] = field[7][13:0];
      end
      slots++;
    end
    $fclose(file);

    file = $fopen(expected_path, "r");
    if (file == 0) begin
      $display("smoke: cannot open %s", expected_path);
      $fatal(1);
    end
    windows = 0;
    snapshots = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, " %s", kind);
      if (count != 1) break;
      if (kind == "W") begin
        count = $fscanf(file, " %d %d", index, last);
        window_last[windows] = last;
        for (int w = 0; w < 51; w++) begin
          count = $fscanf(file, " %h", value);
          window_words[windows][w] = value;
        end
        for (int f = 0; f < 5; f++) count = $fscanf(file, " %d", flags[f]);
        for (int v = 0; v < 3; v++) count = $fscanf(file, " %h", values[v]);
        for (int k = 0; k < 16; k++) count = $fscanf(file, " %h", weight);
        window_flags[windows] = {flags[0][0], flags[1][0], flags[2][0], flags[3][0]};
        window_solvable[windows] = flags[4][0];
        window_rho[windows] = values[0];
        window_total[windows] = values[1];
        window_spectrum[windows] = values[2];
        windows++;
      end else begin
        count = $fscanf(file, " %d %d", request, last);
        snap_last[snapshots] = last;
        for (int w = 0; w < 51; w++) begin
          count = $fscanf(file, " %h", value);
          snap_words[snapshots][w] = value;
        end
        count = $fscanf(file, " %d", flags[0]);
        for (int v = 0; v < 3; v++) count = $fscanf(file, " %h", values[v]);
        for (int k = 0; k < 16; k++) count = $fscanf(file, " %h", weight);
        snap_valid_expected[snapshots] = flags[0][0];
        snap_rho_expected[snapshots] = values[0];
        snap_total_expected[snapshots] = values[1];
        snap_spectrum_expected[snapshots] = values[2];
        snapshots++;
      end
    end
    $fclose(file);
    $display("smoke: %0d slots, %0d windows and %0d snapshots expected", slots, windows, snapshots);
  endtask

  // Drive one slot every two cycles, with o LATENCY cycles after its in_valid
  longint cycle = 0;
  longint slot_cycle [MAX_SLOTS];
  int     slot_index = -1;
  logic [LATENCY-1:0] o_pending;
  int     o_slot [LATENCY];

  always @(posedge dp_clk) cycle <= cycle + 1;

  always @(posedge dp_clk) begin
    o_pending <= {o_pending[LATENCY-2:0], in_valid};
    for (int k = LATENCY - 1; k > 0; k--) o_slot[k] <= o_slot[k - 1];
    o_slot[0] <= slot_index;
  end

  // Register o for the cycle in which its in_valid is LATENCY cycles old
  always @(posedge dp_clk) begin
    for (int half = 0; half < 2; half++) begin
      o_i[half] <= '0;
      o_q[half] <= '0;
      if (o_pending[LATENCY-2] && o_slot[LATENCY-2] >= 0) begin
        o_i[half] <= slot_o_i[half][o_slot[LATENCY-2]];
        o_q[half] <= slot_o_q[half][o_slot[LATENCY-2]];
      end
    end
  end

  // Checks
  int checks = 0;
  int failures = 0;
  int det_seen = 0;
  int sol_seen = 0;
  int snap_seen = 0;

  task automatic check(string what, logic [63:0] got, logic [63:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      if (failures <= 20) $display("MISMATCH %s: got %h, expected %h", what, got, expected);
    end
  endtask

  task automatic read_words(int bank, int index);
    for (int w = 0; w < 53; w++) begin
      @(negedge dp_clk);
      rd_addr = w < 51 ? 7'(bank * 64 + w) : 7'd0;
      if (w >= 2) begin
        if (bank == 0) check($sformatf("window %0d word %0d", index, w - 2), rd_data[0], window_words[index][w - 2]);
        else           check($sformatf("snapshot %0d word %0d", index, w - 2), rd_data[0], snap_words[index][w - 2]);
      end
    end
  endtask

  always @(posedge dp_clk) begin
    if (!dp_rst && det_valid[0]) begin
      if (det_seen < windows) begin
        check($sformatf("window %0d detect slot", det_seen), 64'(cycle - slot_cycle[window_last[det_seen]]), 64'd128);
        check($sformatf("window %0d solvable", det_seen), 64'(det_solvable[0]), 64'(window_solvable[det_seen]));
        check($sformatf("window %0d rho", det_seen), 64'(det_rho[0]), 64'(window_rho[det_seen]));
        check($sformatf("window %0d total", det_seen), 64'(det_total[0]), 64'(window_total[det_seen]));
        check($sformatf("window %0d spectrum", det_seen), 64'(det_spectrum[0]), 64'(window_spectrum[det_seen]));
        check($sformatf("window %0d Pd", det_seen), 64'(det_rx_power[0]), 64'(window_words[det_seen][48]));
        check($sformatf("window %0d Px", det_seen), 64'(det_ref_power[0]), 64'(window_words[det_seen][49]));
        check($sformatf("window %0d Po", det_seen), 64'(det_out_power[0]), 64'(window_words[det_seen][50]));
        check($sformatf("window %0d flags", det_seen),
              64'({det_ref_stale[0], det_ref_lost[0], det_rx_stale[0], det_precancelled[0]}),
              64'(window_flags[det_seen]));
      end
      det_seen <= det_seen + 1;
    end
    if (!dp_rst && sol_valid[0]) begin
      if (sol_seen < windows)
        check($sformatf("window %0d solve slot", sol_seen), 64'(cycle - slot_cycle[window_last[sol_seen]]), 64'd1024);
      sol_seen <= sol_seen + 1;
    end
    if (!dp_rst && snap_done[0]) begin
      if (snap_seen < snapshots) begin
        check($sformatf("snapshot %0d slot", snap_seen), 64'(cycle - slot_cycle[snap_last[snap_seen]]), 64'd1024);
        check($sformatf("snapshot %0d solvable", snap_seen), 64'(snap_solvable[0]), 64'(snap_valid_expected[snap_seen]));
        check($sformatf("snapshot %0d rho", snap_seen), 64'(snap_rho[0]), 64'(snap_rho_expected[snap_seen]));
        check($sformatf("snapshot %0d total", snap_seen), 64'(snap_total[0]), 64'(snap_total_expected[snap_seen]));
        check($sformatf("snapshot %0d spectrum", snap_seen), 64'(snap_spectrum[0]),
              64'(snap_spectrum_expected[snap_seen]));
      end
      snap_seen <= snap_seen + 1;
    end
  end

  // Read the raw words back after every detect slot and snapshot
  initial begin
    rd_addr = '0;
    forever begin
      @(posedge dp_clk);
      if (!dp_rst && det_valid[0] && det_seen < windows) read_words(0, det_seen);
      else if (!dp_rst && snap_done[0] && snap_seen < snapshots) read_words(1, snap_seen);
    end
  end

  initial begin
    read_files();
    cfg_det_window = 4'(window_log2);
    in_valid = 1'b0;
    in_slot = '0;
    x_i = '0;
    x_q = '0;
    x_stale = '0;
    d_i = '0;
    d_q = '0;
    d_stale = '0;
    x_lost = 1'b0;
    precancel = 1'b0;
    snap_start = 1'b0;
    snap_first = '0;
    repeat (8) @(negedge dp_clk);
    dp_rst = 1'b0;
    repeat (3) @(negedge dp_clk);
    $display("smoke: variant %s, window 2^%0d slots, driving %0d slots", VARIANT == 0 ? "A" : "B", window_log2, slots);

    for (int s = 0; s < slots; s++) begin
      @(negedge dp_clk);
      slot_index = s;
      slot_cycle[s] = cycle;
      in_valid = 1'b1;
      in_slot = slot_number[s];
      x_lost = slot_lost[s];
      precancel = slot_precancel[s];
      snap_start = slot_snapshot[s];
      snap_first = 16'(((slot_number[s] >> window_log2) + 16'd1) << window_log2);
      for (int half = 0; half < 2; half++) begin
        x_i[half] = slot_x_i[half][s];
        x_q[half] = slot_x_q[half][s];
        x_stale[half] = slot_x_stale[half][s];
        d_i[half] = slot_d_i[half][s];
        d_q[half] = slot_d_q[half][s];
        d_stale[half] = slot_d_stale[half][s];
      end
      @(negedge dp_clk);
      in_valid = 1'b0;
      snap_start = 1'b0;
      slot_index = -1;
      if (s % 2000 == 1999) $display("smoke: %0d slots driven, %0d windows checked", s + 1, det_seen);
    end
    repeat (1200) @(negedge dp_clk);

    check("windows seen at the detect slot", 64'(det_seen), 64'(windows));
    check("windows seen at the solve slot", 64'(sol_seen), 64'(windows));
    check("snapshots done", 64'(snap_seen), 64'(snapshots));
    $display("smoke: %0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("smoke: PASS");
      $finish;
    end
    $display("smoke: FAIL");
    $fatal(1);
  end

endmodule
