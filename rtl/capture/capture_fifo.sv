// Dual-clock FIFO

module capture_fifo #(
  parameter int ADDR_BITS   = 10,
  parameter int WIDTH       = 33,
  parameter bit DISTRIBUTED = 1'b0
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst,
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  output logic                 wr_full,
  output logic [ADDR_BITS:0]   wr_used,

  input  logic                 rd_clk,
  input  logic                 rd_rst,
  input  logic                 rd_pop,
  output logic                 rd_valid,
  output logic                 rd_next_valid,
  output logic [WIDTH-1:0]     rd_data,
  output logic [WIDTH-1:0]     rd_next_data,
  output logic [ADDR_BITS:0]   rd_level
);

  localparam int PTR_BITS = ADDR_BITS + 1;

  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic [PTR_BITS-1:0] rd_binary_sync;
  logic [PTR_BITS-1:0] wr_binary_sync;
  logic                push;
  logic                fetch;
  logic                move;
  logic                taken_now;
  logic [WIDTH-1:0]    ram_data;
  logic                ram_valid;
  logic [PTR_BITS-1:0] taken;

  function automatic logic [PTR_BITS-1:0] decode(input logic [PTR_BITS-1:0] gray);
    for (int i = 0; i < PTR_BITS; i++) decode[i] = ^(gray >> i);
  endfunction

  // Write side
  assign push = wr_en && !wr_full;

  gray_counter #(.WIDTH(PTR_BITS)) write_pointer (
    .clk(wr_clk), .rst(wr_rst), .enable(push), .binary(wr_binary), .gray(wr_gray)
  );

  for (genvar i = 0; i < PTR_BITS; i++) begin : read_pointer_sync
    sync_2ff read_bit (.clk(wr_clk), .rst(wr_rst), .d(rd_gray[i]), .q(rd_gray_sync[i]));
  end

  assign rd_binary_sync = decode(rd_gray_sync);

  assign wr_full = wr_gray == {~rd_gray_sync[PTR_BITS-1:PTR_BITS-2], rd_gray_sync[PTR_BITS-3:0]};
  assign wr_used = wr_binary - rd_binary_sync;

  // Storage, block RAM or distributed RAM
  if (DISTRIBUTED) begin : lut_ram
    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [2**ADDR_BITS];

    always_ff @(posedge wr_clk) begin
      if (push) memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) ram_data <= memory[rd_binary[ADDR_BITS-1:0]];
    end
  end else begin : block_ram
    (* ram_style = "block" *) logic [WIDTH-1:0] memory [2**ADDR_BITS];

    always_ff @(posedge wr_clk) begin
      if (push) memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) ram_data <= memory[rd_binary[ADDR_BITS-1:0]];
    end
  end

  // Read side
  for (genvar i = 0; i < PTR_BITS; i++) begin : write_pointer_sync
    sync_2ff write_bit (.clk(rd_clk), .rst(rd_rst), .d(wr_gray[i]), .q(wr_gray_sync[i]));
  end

  // Decode the write pointer into a register, a cycle late only hides new words for a cycle
  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) wr_binary_sync <= '0;
    else        wr_binary_sync <= decode(wr_gray_sync);
  end

  gray_counter #(.WIDTH(PTR_BITS)) fetch_pointer (
    .clk(rd_clk), .rst(rd_rst), .enable(fetch), .binary(rd_binary), .gray(rd_gray)
  );

  // Keep up to five words in registers ahead of the reader. The RAM output goes
  // straight into a register, because the block RAM has a slow clock-to-output
  // without its own output register, and a fetch is allowed while the words
  // held and in flight are fewer than five, so two words stay ready while the
  // reader takes one on every cycle.
  localparam int SLOTS = 5;

  logic [WIDTH-1:0]    slot_data [SLOTS];
  logic [2:0]          slot_write;
  logic [2:0]          slot_read;
  logic [2:0]          slot_read_next;
  logic [2:0]          held;
  logic [WIDTH-1:0]    ram_out;
  logic                ram_out_valid;
  logic                available;
  logic [PTR_BITS-1:0] rd_binary_next;

  function automatic logic [2:0] slot_after(input logic [2:0] slot);
    slot_after = slot == 3'(SLOTS - 1) ? 3'd0 : slot + 3'd1;
  endfunction

  assign fetch          = available && 3'(held) + 3'(ram_valid) + 3'(ram_out_valid) < 3'(SLOTS);
  assign taken_now      = rd_pop && held != '0;
  assign move           = ram_out_valid;
  assign rd_binary_next = rd_binary + PTR_BITS'(1);
  assign slot_read_next = slot_after(slot_read);

  // Form both outcomes of a pop from registers, so the late pop only selects one
  logic [PTR_BITS-1:0] taken_next;
  logic [PTR_BITS-1:0] level_kept;
  logic [PTR_BITS-1:0] level_popped;

  assign taken_next   = taken + PTR_BITS'(1);
  assign level_kept   = wr_binary_sync - taken;
  assign level_popped = wr_binary_sync - taken_next;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      available     <= 1'b0;
      ram_valid     <= 1'b0;
      ram_out_valid <= 1'b0;
      slot_write    <= '0;
      slot_read     <= '0;
      held          <= '0;
      taken         <= '0;
      rd_level      <= '0;
    end else begin
      available     <= fetch ? rd_binary_next != wr_binary_sync : rd_binary != wr_binary_sync;
      ram_valid     <= fetch;
      ram_out_valid <= ram_valid;
      if (move) slot_write <= slot_after(slot_write);
      if (taken_now) slot_read <= slot_read_next;
      held     <= held + 3'(move) - 3'(taken_now);
      taken    <= taken_now ? taken_next : taken;
      rd_level <= taken_now ? level_popped : level_kept;
    end
  end

  always_ff @(posedge rd_clk) begin
    ram_out <= ram_data;
    for (int i = 0; i < SLOTS; i++) begin
      if (move && slot_write == 3'(i)) slot_data[i] <= ram_out;
    end
  end

  assign rd_valid      = held != '0;
  assign rd_next_valid = held > 3'd1;
  assign rd_data       = slot_data[slot_read];
  assign rd_next_data  = slot_data[slot_read_next];

endmodule
