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

  // Storage, block RAM or distributed RAM. Either gives a fetched word two read
  // clocks after the fetch.
  logic [WIDTH-1:0] ram_out;

  if (DISTRIBUTED) begin : lut_ram
    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [2**ADDR_BITS];
    logic [WIDTH-1:0] ram_data;

    always_ff @(posedge wr_clk) begin
      if (push) memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) ram_data <= memory[rd_binary[ADDR_BITS-1:0]];
      ram_out <= ram_data;
    end
  end else begin : block_ram
    // Instantiate the EBRs with their own output register, because their
    // clock-to-output without it leaves almost no time at 204.8 MHz. Yosys
    // does not map a fabric register into the EBR.
    localparam int BLOCKS = 2 ** (ADDR_BITS - 9);

    logic [BLOCKS-1:0][35:0] block_data;
    logic [ADDR_BITS-1:0]    write_address;
    logic [ADDR_BITS-1:0]    read_address;
    logic [35:0]             write_word;

    assign write_address = wr_binary[ADDR_BITS-1:0];
    assign read_address  = rd_binary[ADDR_BITS-1:0];
    assign write_word    = 36'(wr_data);

    for (genvar k = 0; k < BLOCKS; k++) begin : block
      logic write_enable;

      if (BLOCKS == 1) begin : single
        assign write_enable = push;
      end else begin : bank
        assign write_enable = push && write_address[ADDR_BITS-1:9] == (ADDR_BITS - 9)'(k);
      end

      PDPW16KD #(
        .DATA_WIDTH_W(36), .DATA_WIDTH_R(36), .REGMODE("OUTREG"), .RESETMODE("SYNC"),
        .CSDECODE_W("0b000"), .CSDECODE_R("0b000"), .GSR("DISABLED")
      ) ebr (
        .DI35(write_word[35]), .DI34(write_word[34]), .DI33(write_word[33]), .DI32(write_word[32]),
        .DI31(write_word[31]), .DI30(write_word[30]), .DI29(write_word[29]), .DI28(write_word[28]),
        .DI27(write_word[27]), .DI26(write_word[26]), .DI25(write_word[25]), .DI24(write_word[24]),
        .DI23(write_word[23]), .DI22(write_word[22]), .DI21(write_word[21]), .DI20(write_word[20]),
        .DI19(write_word[19]), .DI18(write_word[18]), .DI17(write_word[17]), .DI16(write_word[16]),
        .DI15(write_word[15]), .DI14(write_word[14]), .DI13(write_word[13]), .DI12(write_word[12]),
        .DI11(write_word[11]), .DI10(write_word[10]), .DI9(write_word[9]), .DI8(write_word[8]),
        .DI7(write_word[7]), .DI6(write_word[6]), .DI5(write_word[5]), .DI4(write_word[4]),
        .DI3(write_word[3]), .DI2(write_word[2]), .DI1(write_word[1]), .DI0(write_word[0]),
        .ADW8(write_address[8]), .ADW7(write_address[7]), .ADW6(write_address[6]), .ADW5(write_address[5]),
        .ADW4(write_address[4]), .ADW3(write_address[3]), .ADW2(write_address[2]), .ADW1(write_address[1]),
        .ADW0(write_address[0]),
        .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
        .CEW(write_enable), .CLKW(wr_clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
        .ADR13(read_address[8]), .ADR12(read_address[7]), .ADR11(read_address[6]), .ADR10(read_address[5]),
        .ADR9(read_address[4]), .ADR8(read_address[3]), .ADR7(read_address[2]), .ADR6(read_address[1]),
        .ADR5(read_address[0]), .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
        .CER(fetch), .OCER(1'b1), .CLKR(rd_clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
        .DO35(block_data[k][35]), .DO34(block_data[k][34]), .DO33(block_data[k][33]), .DO32(block_data[k][32]),
        .DO31(block_data[k][31]), .DO30(block_data[k][30]), .DO29(block_data[k][29]), .DO28(block_data[k][28]),
        .DO27(block_data[k][27]), .DO26(block_data[k][26]), .DO25(block_data[k][25]), .DO24(block_data[k][24]),
        .DO23(block_data[k][23]), .DO22(block_data[k][22]), .DO21(block_data[k][21]), .DO20(block_data[k][20]),
        .DO19(block_data[k][19]), .DO18(block_data[k][18]), .DO17(block_data[k][17]), .DO16(block_data[k][16]),
        .DO15(block_data[k][15]), .DO14(block_data[k][14]), .DO13(block_data[k][13]), .DO12(block_data[k][12]),
        .DO11(block_data[k][11]), .DO10(block_data[k][10]), .DO9(block_data[k][9]), .DO8(block_data[k][8]),
        .DO7(block_data[k][7]), .DO6(block_data[k][6]), .DO5(block_data[k][5]), .DO4(block_data[k][4]),
        .DO3(block_data[k][3]), .DO2(block_data[k][2]), .DO1(block_data[k][1]), .DO0(block_data[k][0])
      );
    end

    // Follow the block of each fetch through the latch and the output register
    if (BLOCKS == 1) begin : single_out
      assign ram_out = block_data[0][WIDTH-1:0];
    end else begin : block_out
      logic [ADDR_BITS-10:0] latch_block;
      logic [ADDR_BITS-10:0] out_block;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [35:0]           out_word;
      /* verilator lint_on UNUSEDSIGNAL */

      always_ff @(posedge rd_clk) begin
        if (fetch) latch_block <= read_address[ADDR_BITS-1:9];
        out_block <= latch_block;
      end

      assign out_word = block_data[out_block];
      assign ram_out  = out_word[WIDTH-1:0];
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

  // Keep up to five words in registers ahead of the reader. A fetch is allowed
  // while the words held and in flight are fewer than five, which keeps two
  // words ready while the reader takes one on every cycle.
  localparam int SLOTS = 5;

  logic [WIDTH-1:0]    slot_data [SLOTS];
  logic [2:0]          slot_write;
  logic [2:0]          slot_read;
  logic [2:0]          slot_read_next;
  logic [2:0]          held;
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
    for (int i = 0; i < SLOTS; i++) begin
      if (move && slot_write == 3'(i)) slot_data[i] <= ram_out;
    end
  end

  assign rd_valid      = held != '0;
  assign rd_next_valid = held > 3'd1;
  assign rd_data       = slot_data[slot_read];
  assign rd_next_data  = slot_data[slot_read_next];

endmodule
