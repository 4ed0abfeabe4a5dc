// Residual canceller vector replay
`timescale 1ns/1ps

module tb_residual_canceller;

  localparam int LATENCY   = 10;
  localparam int MAX_SLOTS = 8192;
  localparam int FLUSH     = 16;

`ifdef VARIANT_B
  localparam int VARIANT = 1;
`else
  localparam int VARIANT = 0;
`endif
  localparam int HALVES = 1 + VARIANT;

  logic dp_clk = 1'b0;
  logic dp_rst = 1'b1;

  always #4.069 dp_clk = !dp_clk;

  // Stimulus per half
  logic               in_valid;
  logic               in_valid_next;
  logic               in_odd;
  logic signed [15:0] x_i [2];
  logic signed [15:0] x_q [2];
  logic               x_stale [2];
  logic signed [13:0] d_i [2];
  logic signed [13:0] d_q [2];
  logic               d_stale [2];
  logic               cfg_apply_next;
  logic               cfg_reload;
  logic               cfg_active;
  logic               cfg_adapt;
  logic [4:0]         cfg_mu_shift;
  logic [7:0][23:0]   cfg_load_i;
  logic [7:0][23:0]   cfg_load_q;

  logic [3:0][17:0]   coef_i [2];
  logic [3:0][17:0]   coef_q [2];
  logic               out_valid [2];
  logic               out_stale [2];
  logic               out_active [2];
  logic signed [13:0] out_i [2];
  logic signed [13:0] out_q [2];
  logic signed [15:0] err_i [2];
  logic signed [15:0] err_q [2];
  logic [7:0][23:0]   tap_w_i [2];
  logic [7:0][23:0]   tap_w_q [2];

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    residual_canceller #(.VARIANT(VARIANT), .HALF(h)) dut (
      .dp_clk         (dp_clk),
      .dp_rst         (dp_rst),
      .in_valid       (in_valid),
      .in_valid_next  (in_valid_next),
      .in_odd         (in_odd),
      .x_i            (x_i[h]),
      .x_q            (x_q[h]),
      .x_stale        (x_stale[h]),
      .d_i            (d_i[h]),
      .d_q            (d_q[h]),
      .d_stale        (d_stale[h]),
      .x_peer_i       (VARIANT != 0 ? x_i[1-h] : 16'sd0),
      .x_peer_q       (VARIANT != 0 ? x_q[1-h] : 16'sd0),
      .x_peer_stale   (VARIANT != 0 ? x_stale[1-h] : 1'b0),
      .cfg_apply_next (cfg_apply_next),
      .cfg_reload     (cfg_reload),
      .cfg_active     (cfg_active),
      .cfg_adapt      (cfg_adapt),
      .cfg_mu_shift   (cfg_mu_shift),
      .cfg_load_i     (cfg_load_i),
      .cfg_load_q     (cfg_load_q),
      .coef_peer_out_i(coef_i[h]),
      .coef_peer_out_q(coef_q[h]),
      .coef_peer_in_i (VARIANT != 0 ? coef_i[1-h] : '0),
      .coef_peer_in_q (VARIANT != 0 ? coef_q[1-h] : '0),
      .out_valid      (out_valid[h]),
      .out_stale      (out_stale[h]),
      .out_active     (out_active[h]),
      .out_i          (out_i[h]),
      .out_q          (out_q[h]),
      .err_i          (err_i[h]),
      .err_q          (err_q[h]),
      .tap_w_i        (tap_w_i[h]),
      .tap_w_q        (tap_w_q[h])
    );
  end

  // Expected results per slot row
  logic [13:0] expect_i [2][MAX_SLOTS];
  logic [13:0] expect_q [2][MAX_SLOTS];
  logic        expect_stale [2][MAX_SLOTS];
  logic [23:0] slot_index [MAX_SLOTS];
  longint      sent_cycle [MAX_SLOTS];
  logic [7:0]  coef_given [MAX_SLOTS];
  logic [23:0] coef_w_i [MAX_SLOTS][8];
  logic [23:0] coef_w_q [MAX_SLOTS][8];
  int          rows;
  int          checked [2];
  int          passed;
  int          failed;
  int          taps_checked;
  int          taps_hidden;
  longint      cycle;

  always @(posedge dp_clk) cycle <= cycle + 1;

  // Compare every output sample with the model
  for (genvar h = 0; h < HALVES; h++) begin : g_check
    int k;

    always @(posedge dp_clk) begin
      if (!dp_rst && out_valid[h] === 1'b1) begin
        k = checked[h];
        if (k < rows) begin
          if (cycle - sent_cycle[k] != LATENCY) begin
            $display("MISMATCH slot %06h half %0d: latency expected %0d, got %0d", slot_index[k],
                     h, LATENCY, cycle - sent_cycle[k]);
            failed++;
          end else if (out_i[h] !== expect_i[h][k] || out_q[h] !== expect_q[h][k] ||
                       out_stale[h] !== expect_stale[h][k]) begin
            $display("MISMATCH slot %06h half %0d: expected %04h %04h %0d, got %04h %04h %0d",
                     slot_index[k], h, expect_i[h][k], expect_q[h][k], expect_stale[h][k],
                     out_i[h], out_q[h], out_stale[h]);
            failed++;
          end else begin
            passed++;
          end
        end
        checked[h] = k + 1;
      end
    end
  end

  // Check the accumulators given after row r while row r + 2 goes in
  task automatic check_taps(input int row);
    int h;
    if (row >= 0 && row < rows) begin
      for (int t = 0; t < 8; t++) begin
        if (coef_given[row][t]) begin
          h = VARIANT != 0 ? t % 2 : 0;
          taps_checked++;
          if (tap_w_i[h][t] !== coef_w_i[row][t] || tap_w_q[h][t] !== coef_w_q[row][t]) begin
            $display("MISMATCH slot %06h tap %0d: expected W %06h %06h, got %06h %06h",
                     slot_index[row], t, coef_w_i[row][t], coef_w_q[row][t], tap_w_i[h][t],
                     tap_w_q[h][t]);
            failed++;
          end else begin
            passed++;
          end
        end
      end
    end
  endtask

  logic        row_odd;
  logic        row_x_stale [2];
  logic        row_d_stale [2];
  logic [15:0] row_x_i [2];
  logic [15:0] row_x_q [2];
  logic [13:0] row_d_i [2];
  logic [13:0] row_d_q [2];

  // Drive one slot: noise with the next valid and apply in the first cycle,
  // then in_valid in the second. A row that loads the taps overwrites them in
  // the cycle after its in_valid, so the accumulators of the row before it are
  // checked one slot early. That is exact when the taps held in that row. A
  // reload while adapting drops the update of the row before it, in the model
  // as well, so the model's accumulators after that row never appear in the
  // RTL and are counted as hidden instead.
  logic loads_now;
  logic loaded_last;
  logic active_last;
  logic adapt_last;

  task automatic drive_noise(input logic valid_next, input logic apply_next);
    in_valid       = 1'b0;
    in_valid_next  = valid_next;
    cfg_apply_next = apply_next;
    in_odd         = 1'($urandom);
    for (int h = 0; h < 2; h++) begin
      x_stale[h] = 1'($urandom);
      x_i[h]     = 16'($urandom);
      x_q[h]     = 16'($urandom);
      d_stale[h] = 1'($urandom);
      d_i[h]     = 14'($urandom);
      d_q[h]     = 14'($urandom);
    end
  endtask

  task automatic drive_slot(input logic apply, input int row);
    drive_noise(1'b1, apply);
    @(posedge dp_clk);
    #1;
    in_valid       = 1'b1;
    in_valid_next  = 1'b0;
    cfg_apply_next = 1'b0;
    in_odd         = row_odd;
    for (int h = 0; h < 2; h++) begin
      x_stale[h] = row_x_stale[h];
      x_i[h]     = row_x_i[h];
      x_q[h]     = row_x_q[h];
      d_stale[h] = row_d_stale[h];
      d_i[h]     = row_d_i[h];
      d_q[h]     = row_d_q[h];
    end
    if (row < MAX_SLOTS)
      sent_cycle[row] = cycle;
    loads_now = apply && cfg_active && (cfg_reload || !active_last);
    if (!loaded_last)
      check_taps(row - 2);
    if (loads_now && active_last && adapt_last) begin
      if (row >= 1 && coef_given[row - 1] != '0)
        taps_hidden++;
    end else if (loads_now) begin
      check_taps(row - 1);
    end
    loaded_last = loads_now;
    if (apply) begin
      active_last = cfg_active;
      adapt_last  = cfg_adapt;
    end
    @(posedge dp_clk);
    #1;
  endtask

  initial begin
    string path;
    string line;
    string word;
    int    fd;
    int    count;
    int    frame;
    int    field [20];
    int    last_row;
    logic  apply_next;
    int    reset_at;
    int    passes;

    cycle        = 0;
    rows         = 0;
    passed       = 0;
    failed       = 0;
    taps_checked = 0;
    taps_hidden  = 0;
    last_row     = -1;
    apply_next   = 1'b0;
    loaded_last  = 1'b0;
    active_last  = 1'b0;
    adapt_last   = 1'b0;
    for (int h = 0; h < 2; h++) checked[h] = 0;
    for (int r = 0; r < MAX_SLOTS; r++) coef_given[r] = '0;
    in_valid       = 1'b0;
    in_valid_next  = 1'b0;
    in_odd         = 1'b0;
    cfg_apply_next = 1'b0;
    cfg_reload   = 1'b0;
    cfg_active   = 1'b0;
    cfg_adapt    = 1'b0;
    cfg_mu_shift = 5'd16;
    cfg_load_i   = '0;
    cfg_load_q   = '0;
    for (int h = 0; h < 2; h++) begin
      x_stale[h] = 1'b0;
      x_i[h]     = '0;
      x_q[h]     = '0;
      d_stale[h] = 1'b0;
      d_i[h]     = '0;
      d_q[h]     = '0;
    end

    if (!$value$plusargs("vec=%s", path)) begin
      $display("FAIL no +vec=<file> given");
      $fatal(1);
    end
    $display("tb_residual_canceller: variant %s, vectors %s", VARIANT != 0 ? "B" : "A", path);

    // With +reset_at=N the unit is reset after N rows and the file starts again
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 0;
    passes = reset_at > 0 ? 2 : 1;

    repeat (4) @(posedge dp_clk);
    #1 dp_rst = 1'b0;
    repeat (3) @(posedge dp_clk);
    #1;

    for (int pass = 0; pass < passes; pass++) begin
      fd = $fopen(path, "r");
      if (fd == 0) begin
        $display("FAIL cannot open %s", path);
        $fatal(1);
      end

      // Read the records in order; a slot row is driven as soon as it is read
      frame = 0;
      while ($fgets(line, fd) > 0) begin
        if (line.len() == 0 || line.substr(0, 0) == "#")
          continue;
        count = $sscanf(line, "%s", word);
        if (word == "variant") begin
          count = $sscanf(line, "variant %s", word);
          if ((VARIANT == 1 && word != "B") || (VARIANT == 0 && word != "A")) begin
            $display("FAIL vector file is for variant %s", word);
            $fatal(1);
          end
        end else if (word == "unit") begin
          count = $sscanf(line, "unit %s", word);
          if (word != "canceller") begin
            $display("FAIL vector file is for unit %s", word);
            $fatal(1);
          end
        end else if (word == "frame") begin
          count = $sscanf(line, "frame %d", frame);
        end else if (word == "cfg") begin
          count = $sscanf(line, "cfg %h %h %h %h", field[0], field[1], field[2], field[3]);
          if (count != 4) begin
            $display("FAIL unparsed line: %s", line);
            $fatal(1);
          end
          cfg_mu_shift = field[0][4:0];
          cfg_active   = field[1][0];
          cfg_adapt    = field[2][0];
          cfg_reload   = field[3][0];
          apply_next   = 1'b1;
          $display("  slot %06h: MU_SHIFT %0d ACTIVE %0d ADAPT %0d RELOAD %0d, %0d passed, %0d failed",
                   24'(rows), cfg_mu_shift, cfg_active, cfg_adapt, cfg_reload, passed, failed);
        end else if (word == "load") begin
          count = $sscanf(line, "load %h %h %h", field[0], field[1], field[2]);
          if (count != 3 || field[0] > 7) begin
            $display("FAIL unparsed line: %s", line);
            $fatal(1);
          end
          cfg_load_i[field[0]] = field[1][23:0];
          cfg_load_q[field[0]] = field[2][23:0];
        end else if (word == "coef") begin
          count = $sscanf(line, "coef %h %h %h", field[0], field[1], field[2]);
          if (count != 3 || field[0] > 7 || last_row < 0) begin
            $display("FAIL unparsed line: %s", line);
            $fatal(1);
          end
          coef_given[last_row][field[0]] = 1'b1;
          coef_w_i[last_row][field[0]]   = field[1][23:0];
          coef_w_q[last_row][field[0]]   = field[2][23:0];
        end else begin
          if (pass == 0 && reset_at > 0 && rows >= reset_at)
            break;
          if (VARIANT == 0)
            count = $sscanf(line, "%h %h %h %h %h %h %h %h %h", field[0], field[1], field[2],
                            field[3], field[4], field[5], field[6], field[7], field[8]);
          else
            count = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                            field[0], field[1], field[2], field[3], field[4], field[5], field[6],
                            field[7], field[8], field[9], field[10], field[11], field[12],
                            field[13], field[14], field[15], field[16]);
          if (count != 1 + 8 * HALVES || rows >= MAX_SLOTS) begin
            $display("FAIL unparsed line: %s", line);
            $fatal(1);
          end
          if (field[0] != rows) begin
            $display("FAIL slot %06h out of order, expected %06h", 24'(field[0]), 24'(rows));
            $fatal(1);
          end
          if (frame == 0 || (apply_next && rows % frame != 0)) begin
            $display("FAIL cfg record not at a frame start, slot %06h", 24'(rows));
            $fatal(1);
          end
          row_odd = field[0][0];
          for (int h = 0; h < HALVES; h++) begin
            row_x_i[h]     = field[1 + 6*h][15:0];
            row_x_q[h]     = field[2 + 6*h][15:0];
            row_x_stale[h] = field[3 + 6*h][0];
            row_d_i[h]     = field[4 + 6*h][13:0];
            row_d_q[h]     = field[5 + 6*h][13:0];
            row_d_stale[h] = field[6 + 6*h][0];
            expect_i[h][rows]     = field[1 + 6*HALVES + 2*h][13:0];
            expect_q[h][rows]     = field[2 + 6*HALVES + 2*h][13:0];
            expect_stale[h][rows] = field[6 + 6*h][0];
          end
          slot_index[rows] = 24'(field[0]);
          last_row = rows;
          rows++;
          drive_slot(apply_next, rows - 1);
          apply_next = 1'b0;
        end
      end
      $fclose(fd);

      // Reset in mid-traffic, asserted between clock edges
      if (pass == 0 && passes == 2) begin
        $display("  reset after %0d rows, then the file again from its start, %0d passed, %0d failed",
                 rows, passed, failed);
        #2 dp_rst = 1'b1;
        in_valid       = 1'b0;
        in_valid_next  = 1'b0;
        cfg_apply_next = 1'b0;
        repeat (3) @(posedge dp_clk);
        for (int h = 0; h < HALVES; h++)
          if (out_valid[h] !== 1'b0) begin
            $display("MISMATCH half %0d: out_valid not low in reset", h);
            failed++;
          end
        for (int h = 0; h < 2; h++) checked[h] = 0;
        for (int r = 0; r < MAX_SLOTS; r++) coef_given[r] = '0;
        rows        = 0;
        last_row    = -1;
        loaded_last = 1'b0;
        active_last = 1'b0;
        adapt_last  = 1'b0;
        #1 dp_rst = 1'b0;
        @(posedge dp_clk);
        #1;
      end
    end

    // Flush the pipeline with idle slots
    for (int h = 0; h < 2; h++) begin
      row_x_stale[h] = 1'b0;
      row_d_stale[h] = 1'b0;
      row_x_i[h]     = '0;
      row_x_q[h]     = '0;
      row_d_i[h]     = '0;
      row_d_q[h]     = '0;
    end
    for (int r = 0; r < FLUSH; r++) begin
      row_odd = 1'(rows + r);
      drive_slot(1'b0, rows + r);
    end

    for (int h = 0; h < HALVES; h++)
      if (checked[h] < rows) begin
        $display("MISMATCH half %0d: only %0d of %0d samples came out", h, checked[h], rows);
        failed++;
      end
    if (rows == 0) begin
      $display("FAIL no slot rows in %s", path);
      failed++;
    end
    $display("%0d accumulator values compared, %0d records before a reload while adapting not observable",
             taps_checked, taps_hidden);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
