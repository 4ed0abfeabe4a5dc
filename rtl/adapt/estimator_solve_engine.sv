// Fixed-point LDL^H solve engine

module estimator_solve_engine #(
  parameter int PC_BITS = 10
) (
  input  logic               clk,
  input  logic               rst,

  // Operands into either input bank, one complex word a cycle
  input  logic               load_valid,
  input  logic               load_bank,
  input  logic [4:0]         load_index,
  input  logic [63:0]        load_i,
  input  logic [63:0]        load_q,

  input  logic               start,
  input  logic               start_bank,
  input  logic [63:0]        diagonal_load,
  output logic               done,

  // Program
  output logic [PC_BITS-1:0] pc,
  input  logic [45:0]        op,

  // Results as they are written, saturated to 24 bits
  output logic               out_valid,
  output logic [3:0]         out_index,
  output logic [23:0]        out_data
);

  localparam logic [1:0] MODE_SAT64 = 2'd0;
  localparam logic [1:0] MODE_DIAG  = 2'd2;

  // Stages after the op leaves its fabric register (stage 0)
  localparam int STAGES = 15;

  typedef struct packed {
    logic       dest_q;
    logic [6:0] dest;
    logic [5:0] init_addr;
    logic [6:0] b_addr;
    logic [6:0] a_addr;
    logic       b_part;
    logic       a_part;
    logic       b_inv;
    logic       last;
    logic       out;
    logic [1:0] mode;
    logic       write;
    logic       add_term;
    logic       shift36;
    logic       negate;
    logic       hold;
    logic       product;
    logic       add_load;
    logic       init_y;
    logic       init_zero;
    logic       init;
    logic       issue;
  } op_t;

  // Step through the program
  logic running, fetch_valid;
  logic bank;
  op_t  fetched;
  op_t  [STAGES-1:1] stage;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running     <= 1'b0;
      fetch_valid <= 1'b0;
      bank        <= 1'b0;
      pc          <= '0;
    end else begin
      fetch_valid <= running;
      if (start) begin
        running <= 1'b1;
        bank    <= start_bank;
        pc      <= '0;
      end else if (running) begin
        pc <= pc + PC_BITS'(1);
        if (fetched.last) running <= 1'b0;
      end
    end
  end

  // Take the op from the ROM into the fabric, cleared while no program runs
  always_ff @(posedge clk) begin
    if (!fetch_valid) fetched <= '0;
    else              fetched <= op_t'(op);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage[1] <= fetched;
      for (int index = 2; index < STAGES; index++) stage[index] <= stage[index - 1];
    end
  end

  // Register file with the I or Q half in the address, one copy per operand. No read is used that meets
  // a write to its address, so Yosys is told to add no bypass behind the memories.
  (* no_rw_check *) logic [47:0] file_a [256];
  (* no_rw_check *) logic [63:0] file_b [256];
  logic [47:0] file_y [16];
  (* no_rw_check *) logic [63:0] input_i [64];
  (* no_rw_check *) logic [63:0] input_q [64];
  logic [7:0][60:0] inverse;
  logic [7:0]       inverse_valid;

  logic        write_valid, write_out, write_last, write_diagonal;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic        write_valid_1;
  logic [7:0]  write_addr_1;
  logic [63:0] write_data_1, write_data_2;

  logic [47:0] file_a_read, read_a;
  logic [63:0] file_b_read, read_b;
  logic [63:0] input_i_read, input_q_read, read_input_i, read_input_q;
  logic [47:0] read_y;
  logic [2:0]  inverse_index;
  logic [60:0] read_inverse;
  logic        divide_done;
  logic [2:0]  divide_index;
  logic [60:0] divide_quotient;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      file_a[write_addr] <= write_data[47:0];
      file_b[write_addr] <= write_data;
    end
    if (write_valid && write_addr[7:4] == 4'b1110) file_y[{write_addr[3:1], write_addr[0]}] <= write_data[47:0];
    if (load_valid) begin
      input_i[{load_bank, load_index}] <= load_i;
      input_q[{load_bank, load_index}] <= load_q;
    end
  end

  // Read the operands in stage 0 and move every memory output straight into a fabric register. The
  // reciprocal is picked a stage later from its index, which then also sees a quotient written in
  // stage 0, so it needs no bypass.
  always_ff @(posedge clk) begin
    file_a_read   <= file_a[{fetched.a_addr, fetched.a_part}];
    file_b_read   <= file_b[{fetched.b_addr, fetched.b_part}];
    inverse_index <= fetched.b_addr[2:0];
    read_a        <= file_a_read;
    read_b        <= file_b_read;
    read_inverse  <= inverse[inverse_index];
  end

  // Forward the three newest writes, which the file does not yet return, chosen a stage ahead
  logic [2:0] forward_a, forward_b;
  logic [7:0] next_addr;
  logic       next_valid;

  assign next_valid = stage[14].issue && stage[14].write;
  assign next_addr  = {stage[14].dest, stage[14].dest_q};

  always_ff @(posedge clk) begin
    forward_a[0] <= next_valid && next_addr == {stage[1].a_addr, stage[1].a_part};
    forward_a[1] <= write_valid && write_addr == {stage[1].a_addr, stage[1].a_part};
    forward_a[2] <= write_valid_1 && write_addr_1 == {stage[1].a_addr, stage[1].a_part};
    forward_b[0] <= next_valid && next_addr == {stage[1].b_addr, stage[1].b_part};
    forward_b[1] <= write_valid && write_addr == {stage[1].b_addr, stage[1].b_part};
    forward_b[2] <= write_valid_1 && write_addr_1 == {stage[1].b_addr, stage[1].b_part};
  end

  // Select the operands
  logic signed [47:0] a_operand;
  logic signed [63:0] b_operand;

  always_ff @(posedge clk) begin
    if (forward_a[0])      a_operand <= write_data[47:0];
    else if (forward_a[1]) a_operand <= write_data_1[47:0];
    else if (forward_a[2]) a_operand <= write_data_2[47:0];
    else                   a_operand <= read_a;
    if (stage[2].b_inv)    b_operand <= {3'b000, read_inverse};
    else if (forward_b[0]) b_operand <= write_data;
    else if (forward_b[1]) b_operand <= write_data_1;
    else if (forward_b[2]) b_operand <= write_data_2;
    else                   b_operand <= read_b;
  end

  // Multiply in twelve 18x18 pieces, 17 unsigned bits each below a signed top piece
  logic signed [17:0] a_piece [3];
  logic signed [17:0] b_piece [4];
  logic signed [35:0] piece [3][4];

  assign a_piece[0] = {1'b0, a_operand[16:0]};
  assign a_piece[1] = {1'b0, a_operand[33:17]};
  assign a_piece[2] = 18'(signed'(a_operand[47:34]));
  assign b_piece[0] = {1'b0, b_operand[16:0]};
  assign b_piece[1] = {1'b0, b_operand[33:17]};
  assign b_piece[2] = {1'b0, b_operand[50:34]};
  assign b_piece[3] = 18'(signed'(b_operand[63:51]));

  for (genvar i = 0; i < 3; i++) begin : row
    for (genvar j = 0; j < 4; j++) begin : column
      dsp_mult18 mult (.clk, .a(a_piece[i]), .b(b_piece[j]), .p(piece[i][j]));
    end
  end

  // Add the pieces in three levels, each a single carry chain
  logic signed [53:0] pair_sum [4];
  logic signed [35:0] top_piece [4];
  logic signed [66:0] row_sum [4];
  logic signed [83:0] low_half, high_half;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      pair_sum[j]  <= 54'(piece[0][j]) + (54'(piece[1][j]) <<< 17);
      top_piece[j] <= piece[2][j];
      row_sum[j]   <= 67'(pair_sum[j]) + (67'(top_piece[j]) <<< 34);
    end
  end

  assign low_half  = 84'(row_sum[0]) + (84'(row_sum[1]) <<< 17);
  assign high_half = 84'(row_sum[2]) + (84'(row_sum[3]) <<< 17);

  // Form the term sum S = held + P, or held - P, in a low and a high segment a stage apart. With
  // -P = ~low + ~(high << 34) + 2, the last adder level already applies the negation, and a carry-save
  // step then folds the held first product in, so that the negate flag reaches only its own registers.
  // A first product is held for the op that follows it.
  localparam int SPLIT = 60;
  localparam int TOP   = 113;
  localparam int SHIFT = 34;

  logic [TOP-1:0]       low_wide, high_wide;
  logic [SPLIT-1:SHIFT] u_low, v_low;
  logic [SPLIT-1:0]     sum_low, carry_low;
  logic [SHIFT-1:0]     low_propagate, low_generate, low_xor;
  logic [SPLIT:0]       s_low_next;
  logic [SPLIT-1:0]     s_low, held_low;
  logic [TOP-SPLIT-1:0] u_high, v_high, sum_high, carry_high;
  logic [TOP-SPLIT-1:0] u_high_in, v_high_in;
  logic [TOP-SPLIT-1:0] s_high_next, s_high, held_high;
  logic                 s_low_carry, carry_split;
  logic                 negate_low;

  assign low_wide  = TOP'(low_half) ^ {TOP{stage[6].negate}};
  assign high_wide = (TOP'(high_half) << SHIFT) ^ {TOP{stage[6].negate}};

  // Below bit 34 the shifted high half is all negate flags, so its carry-save terms are registered here
  always_ff @(posedge clk) begin
    u_low         <= low_wide[SPLIT-1:SHIFT];
    v_low         <= high_wide[SPLIT-1:SHIFT];
    low_xor       <= low_wide[SHIFT-1:0] ^ high_wide[SHIFT-1:0];
    low_propagate <= low_wide[SHIFT-1:0] | {SHIFT{stage[6].negate}};
    low_generate  <= low_wide[SHIFT-1:0] & {SHIFT{stage[6].negate}};
    u_high_in     <= low_wide[TOP-1:SPLIT];
    v_high_in     <= high_wide[TOP-1:SPLIT];
    negate_low    <= stage[6].negate;
  end

  assign sum_low[SHIFT-1:0]       = low_xor ^ held_low[SHIFT-1:0];
  assign carry_low[SHIFT-1:0]     = low_generate | (held_low[SHIFT-1:0] & low_propagate);
  assign sum_low[SPLIT-1:SHIFT]   = u_low[SPLIT-1:SHIFT] ^ v_low[SPLIT-1:SHIFT] ^ held_low[SPLIT-1:SHIFT];
  assign carry_low[SPLIT-1:SHIFT] = (u_low[SPLIT-1:SHIFT] & v_low[SPLIT-1:SHIFT]) |
                                    (u_low[SPLIT-1:SHIFT] & held_low[SPLIT-1:SHIFT]) |
                                    (v_low[SPLIT-1:SHIFT] & held_low[SPLIT-1:SHIFT]);
  assign s_low_next = {1'b0, sum_low} + {carry_low[SPLIT-2:0], negate_low} + (SPLIT+1)'(negate_low);

  logic [TOP-SPLIT-1:0] u_high_late, v_high_late;

  always_ff @(posedge clk) begin
    s_low       <= s_low_next[SPLIT-1:0];
    s_low_carry <= s_low_next[SPLIT];
    carry_split <= carry_low[SPLIT-1];
    u_high_late <= u_high_in;
    v_high_late <= v_high_in;
    if (!stage[7].hold) held_low <= '0;
    else                held_low <= s_low_next[SPLIT-1:0];
  end

  assign u_high      = u_high_late;
  assign v_high      = v_high_late;
  assign sum_high    = u_high ^ v_high ^ held_high;
  assign carry_high  = (u_high & v_high) | (u_high & held_high) | (v_high & held_high);
  assign s_high_next = sum_high + {carry_high[TOP-SPLIT-2:0], carry_split} + (TOP-SPLIT)'(s_low_carry);

  logic [SPLIT-1:0] s_low_late;

  always_ff @(posedge clk) begin
    s_high     <= s_high_next;
    s_low_late <= s_low;
    if (!stage[8].hold) held_high <= '0;
    else                held_high <= s_high_next;
  end

  // Round and saturate the term: rnd(S, n) = floor(S / 2^n) + S[n-1], limited to 64 bits
  logic [TOP-1:0] s_full;
  logic [63:0]    quotient30, quotient36;
  logic           top30_zero, top30_ones, top36_zero, top36_ones, middle30_ones, middle36_ones;
  logic           over30, under30, over36, under36;

  assign s_full        = {s_high, s_low_late};
  assign quotient30    = s_full[93:30];
  assign quotient36    = s_full[99:36];
  assign top30_zero    = s_full[112:93] == '0;
  assign top30_ones    = &s_full[112:93];
  assign top36_zero    = s_full[112:99] == '0;
  assign top36_ones    = &s_full[112:99];
  assign middle30_ones = &s_full[92:29];
  assign middle36_ones = &s_full[98:35];
  assign over30        = !s_full[112] && (!top30_zero || middle30_ones);
  assign under30       = s_full[112] && !top30_ones;
  assign over36        = !s_full[112] && (!top36_zero || middle36_ones);
  assign under36       = s_full[112] && !top36_ones;

  logic [63:0] quotient;
  logic        round_bit;
  logic [1:0]  over_by, under_by;

  always_ff @(posedge clk) begin
    quotient  <= stage[9].shift36 ? quotient36 : quotient30;
    round_bit <= stage[9].shift36 ? s_full[35] : s_full[29];
    over_by   <= {over36, over30};
    under_by  <= {under36, under30};
  end

  // Turn the term into the addend of the accumulator, complemented for a subtraction
  logic        term_valid, subtract, saturated, over, under;
  logic [71:0] addend;
  logic        addend_carry;

  assign term_valid = stage[10].product && !stage[10].hold;
  assign subtract   = !stage[10].add_term;
  assign over       = over_by[stage[10].shift36];
  assign under      = under_by[stage[10].shift36];
  assign saturated  = over || under;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 72; k++) begin
      if (!term_valid)   addend[k] <= 1'b0;
      else if (saturated) addend[k] <= (k < 63 ? over : under) ^ subtract;
      else               addend[k] <= quotient[k < 63 ? k : 63] ^ subtract;
    end
    addend_carry <= term_valid && (saturated ? subtract : round_bit ^ subtract);
  end

  // Initial value from an input bank or from y, with the diagonal load added
  logic signed [63:0] load_held;
  logic [63:0]        initial_select;
  logic [36:0]        initial_low_sum;
  logic [35:0]        initial_low, initial_high;
  logic [35:0]        initial_select_high, load_high;

  always_ff @(posedge clk) begin
    if (start) load_held <= diagonal_load;
    input_i_read <= input_i[{bank, stage[7].init_addr[5:1]}];
    input_q_read <= input_q[{bank, stage[7].init_addr[5:1]}];
    read_input_i <= input_i_read;
    read_input_q <= input_q_read;
    read_y       <= file_y[stage[8].init_addr[3:0]];

    if (stage[9].init_zero)          initial_select <= '0;
    else if (stage[9].init_y)        initial_select <= 64'(signed'(read_y));
    else if (stage[9].init_addr[0])  initial_select <= read_input_q;
    else                             initial_select <= read_input_i;

    initial_low_sum     <= {1'b0, initial_select[35:0]} + {1'b0, stage[10].add_load ? load_held[35:0] : 36'd0};
    initial_select_high <= 36'(signed'(initial_select[63:36]));
    load_high           <= stage[10].add_load ? 36'(signed'(load_held[63:36])) : 36'd0;

    initial_high <= initial_select_high + load_high + 36'(initial_low_sum[36]);
  end

  assign initial_low = initial_low_sum[35:0];

  // Accumulate in two 36-bit halves, the high half a stage behind with the carry registered
  logic [35:0] accumulator_low, accumulator_high;
  logic [36:0] low_next;
  logic [35:0] high_next, low_later;
  logic        low_zero;
  logic [35:0] addend_high;
  logic        low_carry;

  assign low_next = {1'b0, stage[11].init ? initial_low : accumulator_low} + {1'b0, addend[35:0]} +
                    37'(addend_carry);

  always_ff @(posedge clk) begin
    accumulator_low <= low_next[35:0];
    low_carry       <= low_next[36];
    addend_high     <= addend[71:36];
  end

  assign high_next = (stage[12].init ? initial_high : accumulator_high) + addend_high + 36'(low_carry);

  always_ff @(posedge clk) begin
    accumulator_high <= high_next;
    low_later        <= accumulator_low;
    low_zero         <= accumulator_low == '0;
  end

  // Saturate the value to 64 or 48 bits, or to [1, 2^47 - 1] for a diagonal entry, the range tests a
  // stage ahead of the selection, and write it back
  logic [71:0] value;
  logic [63:0] value_held;
  logic        wide_over, wide_under, narrow_over, narrow_under, not_positive;
  logic [63:0] result;

  assign value = {accumulator_high, low_later};

  always_ff @(posedge clk) begin
    value_held   <= value[63:0];
    wide_over    <= !value[71] && value[70:63] != '0;
    wide_under   <= value[71] && !(&value[70:63]);
    narrow_over  <= !value[71] && value[70:47] != '0;
    narrow_under <= value[71] && !(&value[70:47]);
    not_positive <= value[71] || (low_zero && value[71:36] == '0);
  end

  logic [1:0]  result_mode;
  logic [63:0] wide_result, diagonal_result, narrow_result;

  assign result_mode     = stage[14].mode;
  assign wide_result     = wide_over ? 64'h7FFF_FFFF_FFFF_FFFF : (wide_under ? 64'h8000_0000_0000_0000 : value_held);
  assign diagonal_result = not_positive ? 64'd1 : (narrow_over ? 64'h0000_7FFF_FFFF_FFFF : value_held);
  assign narrow_result   = narrow_over ? 64'h0000_7FFF_FFFF_FFFF :
                           (narrow_under ? 64'hFFFF_8000_0000_0000 : 64'(signed'(value_held[47:0])));
  assign result          = result_mode == MODE_SAT64 ? wide_result :
                           (result_mode == MODE_DIAG ? diagonal_result : narrow_result);

  always_ff @(posedge clk) begin
    write_data   <= result;
    write_addr   <= next_addr;
    write_data_1 <= write_data;
    write_addr_1 <= write_addr;
    write_data_2 <= write_data_1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_valid    <= 1'b0;
      write_out      <= 1'b0;
      write_last     <= 1'b0;
      write_diagonal <= 1'b0;
      write_valid_1  <= 1'b0;
    end else begin
      write_valid    <= next_valid;
      write_out      <= next_valid && stage[14].out;
      write_last     <= stage[14].issue && stage[14].last;
      write_diagonal <= next_valid && stage[14].mode == MODE_DIAG;
      write_valid_1  <= write_valid;
    end
  end

  // Reciprocals of the diagonal

  estimator_solve_divider divider (
    .clk, .rst,
    .start(write_diagonal), .start_index(write_addr[3:1]),
    .divisor(write_data[46:0]),
    .done(divide_done), .done_index(divide_index), .quotient(divide_quotient)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      inverse       <= '0;
      inverse_valid <= '0;
    end else begin
      if (start) inverse_valid <= '0;
      if (divide_done) begin
        inverse[divide_index]       <= divide_quotient;
        inverse_valid[divide_index] <= 1'b1;
      end
    end
  end

  // Report each weight and the end of the program, saturated to 24 bits two cycles after the write
  logic        weight_valid, weight_last, weight_over, weight_under;
  logic [3:0]  weight_index;
  logic [23:0] weight;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      weight_valid <= 1'b0;
      weight_last  <= 1'b0;
      weight_over  <= 1'b0;
      weight_under <= 1'b0;
      weight_index <= '0;
      weight       <= '0;
      out_valid    <= 1'b0;
      out_index    <= '0;
      out_data     <= '0;
      done         <= 1'b0;
    end else begin
      weight_valid <= write_out;
      weight_last  <= write_last;
      weight_over  <= !write_data[47] && write_data[46:23] != '0;
      weight_under <= write_data[47] && !(&write_data[46:23]);
      weight_index <= write_addr[3:0];
      weight       <= write_data[23:0];
      out_valid    <= weight_valid;
      out_index    <= weight_index;
      if (weight_over) out_data <= 24'h7FFFFF;
      else if (weight_under) out_data <= 24'h800000;
      else out_data <= weight;
      done <= weight_last;
    end
  end

  logic unused_engine;

  assign unused_engine = ^{carry_high[TOP-SPLIT-1], s_full[28:0]};

`ifndef SYNTHESIS
  logic fetched_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) fetched_valid <= 1'b0;
    else     fetched_valid <= fetch_valid;
  end

  // Catch a program that reads a reciprocal before the divider has written it
  always @(posedge clk) begin
    if (fetched_valid && fetched.issue && fetched.product && fetched.b_inv && !inverse_valid[fetched.b_addr[2:0]] &&
        !(divide_done && divide_index == fetched.b_addr[2:0]))
      $error("estimator_solve_engine: reciprocal %0d read before it is ready", fetched.b_addr[2:0]);
  end
`endif

endmodule
