// Capture path smoke test
`timescale 1ps/1ps

module smoke_capture;

`ifdef VARIANT_B
  localparam int VARIANT = 1;
`else
  localparam int VARIANT = 0;
`endif
  localparam int INIT_CYCLES = 300;

  // Planted faults for the check of this test: 1 corrupts one read word, 2 asks for a longer tRCD
`ifdef SMOKE_FAULT
  localparam int FAULT = `SMOKE_FAULT;
`else
  localparam int FAULT = 0;
`endif
  localparam int T_RCD = FAULT == 2 ? 4 : 3;
  localparam int PAGES       = 3;
  localparam int WORDS       = PAGES * 512;

  // Clocks with unrelated phases, the shifted SDRAM clock 270 degrees late
  logic dp_clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic sdram_clk_shift = 1'b0;
  logic ctrl_clk = 1'b0;

  always #4069 dp_clk = !dp_clk;
  initial begin
    #1700;
    forever #3255 sdram_clk = !sdram_clk;
  end
  always @(sdram_clk) sdram_clk_shift <= #4883 sdram_clk;
  initial begin
    #900;
    forever #16276 ctrl_clk = !ctrl_clk;
  end

  logic dp_rst = 1'b1;
  logic sdram_rst = 1'b1;
  logic ctrl_rst = 1'b1;

  // Datapath streams
  logic [3:0]       rx_valid = '0;
  logic [3:0]       rx_stale = '0;
  logic [3:0][13:0] rx_i = '0;
  logic [3:0][13:0] rx_q = '0;
  logic [1:0]       tx_valid = '0;
  logic [1:0]       tx_stale = '0;
  logic [1:0][13:0] tx_i = '0;
  logic [1:0][13:0] tx_q = '0;

  // SDRAM pins
  logic        sdram_clk_pin;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  // Register slave
  logic [3:0]  reg_waddr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_write = 1'b0;
  logic [1:0]  reg_write_error;
  logic [3:0]  reg_raddr = '0;
  logic [15:0] reg_rdata;
  logic        reg_rdata_valid;
  logic [15:0] reg_rdata_next;
  logic        reg_rdata_next_valid;
  logic        reg_read = 1'b0;
  logic        reg_read_empty = 1'b0;
  logic        cap_busy;
  logic        cap_done;
  logic        cap_aborted;
  logic        cap_done_event;
  logic        cap_abort_event;

  capture_path #(.VARIANT(VARIANT), .INIT_CYCLES(INIT_CYCLES)) dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("smoke: ERROR at %0t ps: %s", $time, message);
  endtask

  // Stream pattern: sample k carries I = 4 * (k mod 2048 - 1024), which the
  // reduction maps to k mod 2048 - 1024 exactly, and Q from 7k + 3
  function automatic logic [13:0] pattern_i(input int k);
    pattern_i = 14'(4 * ((k % 2048) - 1024));
  endfunction

  function automatic logic [13:0] pattern_q(input int k);
    pattern_q = 14'(4 * (((7 * k + 3) % 2048) - 1024));
  endfunction

  // Drive one sample per group every other cycle; in B the odd half carries k + 1
  int slot = 0;
  int k;

  always @(posedge dp_clk) begin
    if (dp_rst) begin
      rx_valid <= '0;
      tx_valid <= '0;
    end else begin
      slot <= slot + 1;
      rx_valid <= {4{slot[0]}};
      tx_valid <= {2{slot[0]}};
      for (int g = 0; g < 4; g++) begin
        k = VARIANT == 0 ? slot / 2 + 100000 * g : slot + (g / 2) + 100000 * (g % 2);
        rx_i[g] <= pattern_i(k);
        rx_q[g] <= pattern_q(k);
      end
      for (int t = 0; t < 2; t++) begin
        k = VARIANT == 0 ? slot / 2 + 300000 * (t + 1) : slot + t + 300000;
        tx_i[t] <= pattern_i(k);
        tx_q[t] <= pattern_q(k);
      end
    end
  end

  // SDRAM model with CAS latency 3, full-page bursts and access time 5.4 ns
  // Rows 0 to 3 of every bank are enough for this test
  logic [32:0] memory [8192];
  logic [3:0]  open_bank = '0;
  logic [12:0] open_row [4];
  int          activated_at [4];
  int          precharged_at [4];
  int          edge_count = 0;
  int          refresh_at = -1;
  int          refreshes = 0;
  int          worst_refresh_gap = 0;
  int          mode_set = 0;
  logic        write_burst = 1'b0;
  logic        read_burst = 1'b0;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;
  logic [32:0] read_pipe [2];
  logic [31:0] dq_drive = '0;
  logic        dq_drive_enable = 1'b0;

  assign sdram_dq = dq_drive_enable ? dq_drive : 'z;

  initial begin
    read_pipe[0] = '0;
    read_pipe[1] = '0;
    for (int i = 0; i < 8192; i++) memory[i] = '0;
  end

  function automatic logic [31:0] read_word(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    logic [32:0] entry;
    entry = memory[{bank, row[1:0], column}];
    read_word = entry[32] && row[12:2] == '0 ? entry[31:0] : 32'hDEAD_BEEF;
    if (FAULT == 1 && bank == 2'd0 && row == '0 && column == 9'd5) read_word[0] = !read_word[0];
  endfunction

  logic [3:0]  command;
  logic [32:0] out;

  always @(posedge sdram_clk_pin) begin
    command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    out = read_pipe[0];
    edge_count++;

    // Drive read data at the access time after this edge
    read_pipe[0] = read_pipe[1];
    read_pipe[1] = '0;
    dq_drive_enable <= #5400 out[32];
    dq_drive <= #5400 out[31:0];

    // An ACTIVATE or NOP leaves a running burst going
    if (write_burst && (command == 4'b0111 || command == 4'b0011)) begin
      memory[{burst_bank, open_row[burst_bank][1:0], burst_column}] = {1'b1, sdram_dq};
      burst_column++;
    end
    if (read_burst && (command == 4'b0111 || command == 4'b0011)) begin
      read_pipe[1] = {1'b1, read_word(burst_bank, open_row[burst_bank], burst_column)};
      burst_column++;
    end

    if (sdram_cke && command != 4'b0111) begin
      if (refresh_at >= 0 && edge_count - refresh_at < 11) fail("command during tRFC");
      if (command != 4'b0011) begin
        write_burst = 1'b0;
        read_burst = 1'b0;
      end
      case (command)
        4'b0011: begin
          if (open_bank[sdram_ba]) fail("ACTIVATE to an open bank");
          if (edge_count - precharged_at[sdram_ba] < 3) fail("ACTIVATE before tRP");
          if (mode_set == 0) fail("ACTIVATE before the mode register");
          open_bank[sdram_ba] = 1'b1;
          open_row[sdram_ba] = sdram_a;
          activated_at[sdram_ba] = edge_count;
        end
        4'b0100, 4'b0101: begin
          if (!open_bank[sdram_ba]) fail("READ or WRITE to an idle bank");
          if (edge_count - activated_at[sdram_ba] < T_RCD) fail("READ or WRITE before tRCD");
          burst_bank = sdram_ba;
          burst_column = sdram_a[8:0];
          if (command == 4'b0100) begin
            if (sdram_dqm != 4'h0) fail("write with byte masks set");
            if (sdram_a[12:2] != '0) fail("row outside the modelled rows");
            memory[{burst_bank, open_row[burst_bank][1:0], burst_column}] = {1'b1, sdram_dq};
            burst_column++;
            write_burst = 1'b1;
          end else begin
            read_pipe[1] = {1'b1, read_word(burst_bank, open_row[burst_bank], burst_column)};
            burst_column++;
            read_burst = 1'b1;
          end
        end
        4'b0110: ;
        4'b0010: begin
          for (int b = 0; b < 4; b++) begin
            if (sdram_a[10] || sdram_ba == 2'(b)) begin
              if (open_bank[b] && edge_count - activated_at[b] < 7) fail("PRECHARGE before tRAS");
              open_bank[b] = 1'b0;
              precharged_at[b] = edge_count;
            end
          end
        end
        4'b0001: begin
          if (open_bank != '0) fail("AUTO REFRESH with a bank open");
          if (refresh_at >= 0 && mode_set > 0 && edge_count - refresh_at > worst_refresh_gap)
            worst_refresh_gap = edge_count - refresh_at;
          refresh_at = edge_count;
          refreshes++;
        end
        4'b0000: begin
          if (sdram_a != 13'h0037) fail("mode register value");
          if (refreshes < 2) fail("mode register before two refreshes");
          mode_set++;
        end
        default: fail("unknown command");
      endcase
    end
  end

  // Register bus
  task automatic write_register(input logic [3:0] address, input logic [15:0] value, input logic [1:0] expected);
    @(negedge ctrl_clk);
    reg_waddr = address;
    reg_wdata = value;
    reg_write = 1'b1;
    #1;
    if (reg_write_error != expected)
      fail($sformatf("write 0x%04x to 0x04%02x gave error %0d, expected %0d", value, address, reg_write_error, expected));
    @(negedge ctrl_clk);
    reg_write = 1'b0;
  endtask

  task automatic read_register(input logic [3:0] address, output logic [15:0] value);
    @(negedge ctrl_clk);
    reg_raddr = address;
    reg_read = 1'b1;
    #1;
    value = reg_rdata;
    @(negedge ctrl_clk);
    reg_read = 1'b0;
  endtask

  // Unpack four samples from three words and check that k runs on by one
  int expected_k = -1;
  int samples_checked = 0;

  task automatic check_sample(input logic [23:0] sample);
    automatic int i_value = $signed(sample[23:12]);
    automatic int q_value = $signed(sample[11:0]);
    automatic int k_low = i_value + 1024;
    if (expected_k < 0) begin
      expected_k = k_low;
      $display("smoke: capture starts at sample k mod 2048 = %0d", k_low);
    end
    if (k_low != expected_k % 2048)
      fail($sformatf("sample %0d: I gives k mod 2048 = %0d, expected %0d", samples_checked, k_low, expected_k % 2048));
    else if (q_value != ((7 * k_low + 3) % 2048) - 1024)
      fail($sformatf("sample %0d: Q %0d does not match I", samples_checked, q_value));
    expected_k++;
    samples_checked++;
  endtask

  logic [15:0] value;
  logic [15:0] flags;
  logic [95:0] group;
  logic [31:0] word;

  initial begin
    for (int b = 0; b < 4; b++) begin
      activated_at[b] = -100;
      precharged_at[b] = -100;
    end

    // Release the resets
    #200000;
    dp_rst = 1'b0;
    sdram_rst = 1'b0;
    ctrl_rst = 1'b0;
    $display("smoke: resets released, variant %s", VARIANT == 0 ? "A" : "B");

    // Check some writes that must be refused
    write_register(4'h2, 16'h0000, 2'd1);
    write_register(4'h2, 16'h8001, 2'd1);
    write_register(4'h3, 16'h0000, 2'd2);
    write_register(4'h1, 16'h0003, 2'd1);
    write_register(4'h6, 16'h0004, 2'd1);

    // Capture the received stream of branch 0
    write_register(4'h1, 16'h0001, 2'd0);
    write_register(4'h2, 16'(PAGES), 2'd0);
    write_register(4'h0, 16'h0001, 2'd0);
    $display("smoke: capture of %0d pages triggered", PAGES);
    write_register(4'h0, 16'h0001, 2'd3);

    fork
      begin
        wait (cap_done_event);
        $display("smoke: capture done at %0t ps", $time);
      end
      begin
        wait (cap_abort_event);
        fail("capture aborted");
      end
      begin
        #3000000000;
        fail("capture timed out");
      end
    join_any
    disable fork;

    read_register(4'h3, value);
    if (value[2:0] != 3'd2) fail($sformatf("CAP_STATUS 0x%04x, expected done", value));
    read_register(4'h5, value);
    if (value != 16'(PAGES)) fail($sformatf("CAP_PAGES %0d, expected %0d", value, PAGES));
    read_register(4'h4, value);
    if (value != 16'h0001) fail($sformatf("CAP_FLAGS 0x%04x, expected the trigger-refused flag alone", value));
    write_register(4'h4, 16'h0001, 2'd0);

    // Read everything back
    write_register(4'h6, 16'h0000, 2'd0);
    write_register(4'h7, 16'h0000, 2'd0);
    write_register(4'h9, 16'(WORDS / 8), 2'd0);
    write_register(4'h0, 16'h0004, 2'd0);
    write_register(4'h0, 16'h0001, 2'd3);
    $display("smoke: readback of %0d words started", WORDS);

    for (int w = 0; w < WORDS; w++) begin
      while (1) begin
        read_register(4'h8, value);
        read_register(4'h4, flags);
        if (!flags[1]) break;
        write_register(4'h4, 16'h0002, 2'd0);
      end
      word[31:16] = value;
      read_register(4'h8, value);
      word[15:0] = value;
      group = {group[63:0], word};
      if (w % 3 == 2) begin
        check_sample(group[95:72]);
        check_sample(group[71:48]);
        check_sample(group[47:24]);
        check_sample(group[23:0]);
      end
    end

    read_register(4'h3, value);
    if (value[4]) fail("readback still running after its last word");
    read_register(4'h8, value);
    read_register(4'h4, flags);
    if (!flags[1]) fail("read past the last word did not set the underrun flag");

    // Read back during a capture, then abort it
    if (samples_checked != (WORDS / 3) * 4) fail("not every sample of the first readback was checked");
    write_register(4'h2, 16'd16, 2'd0);
    write_register(4'h0, 16'h0001, 2'd0);
    $display("smoke: capture of 16 pages triggered, readback of 128 words during it");
    value = 16'h0040;
    while (value[6]) read_register(4'h3, value);
    write_register(4'h9, 16'd16, 2'd0);
    write_register(4'h0, 16'h0004, 2'd0);
    expected_k = -1;
    samples_checked = 0;
    for (int w = 0; w < 128; w++) begin
      while (1) begin
        read_register(4'h8, value);
        read_register(4'h4, flags);
        if (!flags[1]) break;
        write_register(4'h4, 16'h0002, 2'd0);
      end
      word[31:16] = value;
      read_register(4'h8, value);
      word[15:0] = value;
      group = {group[63:0], word};
      if (w % 3 == 2) begin
        check_sample(group[95:72]);
        check_sample(group[71:48]);
        check_sample(group[47:24]);
        check_sample(group[23:0]);
      end
    end
    read_register(4'h5, value);
    $display("smoke: readback during the capture done with %0d pages committed", value);
    write_register(4'h0, 16'h0002, 2'd0);
    wait (cap_abort_event);
    read_register(4'h3, value);
    if (value[2:0] != 3'd3) fail($sformatf("CAP_STATUS 0x%04x after the host abort", value));
    read_register(4'h5, value);
    if (value < 16'd1 || value >= 16'd16) fail($sformatf("CAP_PAGES %0d after the host abort", value));
    $display("smoke: host abort ends the capture with %0d pages", value);

    // Reset dp_clk alone in mid-capture, then trigger again
    write_register(4'h0, 16'h0001, 2'd0);
    $display("smoke: capture of 16 pages triggered, dp_clk reset once a page is committed");
    wait (dut.registers.pages != '0);
    @(posedge dp_clk);
    dp_rst = 1'b1;
    repeat (20) @(posedge dp_clk);
    dp_rst = 1'b0;
    wait (cap_abort_event);
    read_register(4'h3, value);
    if (value[2:0] != 3'd5) fail($sformatf("CAP_STATUS 0x%04x after the dp_clk reset", value));
    $display("smoke: dp_clk reset aborts the capture with status 0x%04x", value);
    write_register(4'h2, 16'd2, 2'd0);
    write_register(4'h0, 16'h0001, 2'd0);
    $display("smoke: capture of 2 pages triggered after the dp_clk reset");
    fork
      wait (cap_done_event);
      begin
        #300000000;
        fail("capture after the dp_clk reset timed out");
      end
    join_any
    disable fork;
    read_register(4'h5, value);
    if (value != 16'd2) fail($sformatf("CAP_PAGES %0d after the capture that followed the reset", value));

    $display("smoke: %0d samples checked in the last readback, %0d refreshes, worst refresh gap %0d cycles",
             samples_checked, refreshes, worst_refresh_gap);
    if (worst_refresh_gap > 1198) fail("refresh gap over 1198 cycles");
    if (samples_checked != (128 / 3) * 4) fail("not every sample of the second readback was checked");
    if (errors == 0) $display("smoke: PASS");
    else $display("smoke: FAIL, %0d errors", errors);
    $finish(errors != 0);
  end

endmodule
