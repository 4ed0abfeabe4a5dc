// Tap controller solve engine

module tap_engine (
  input  logic        dp_clk,
  input  logic        dp_rst,

  input  logic        start,
  input  logic [3:0]  kernel,
  output logic        busy,
  output logic        done,

  input  logic        mbox_wr_en,
  input  logic [5:0]  mbox_wr_addr,
  input  logic [63:0] mbox_wr_data,
  input  logic [5:0]  mbox_rd_addr,
  output logic [63:0] mbox_rd_data,

  output logic        sums_rd_en,
  output logic [2:0]  sums_rd_bank,
  output logic [5:0]  sums_rd_word,
  input  logic [63:0] sums_rd_data
);

  localparam int OP_BITS  = 51;
  localparam int FIN_BITS = 33;

  localparam logic [1:0] TYPE_WAIT    = 2'd0;
  localparam logic [1:0] TYPE_ISSUE   = 2'd1;
  localparam logic [1:0] TYPE_CONTROL = 2'd2;

  localparam logic [1:0] CONTROL_CALL   = 2'd0;
  localparam logic [1:0] CONTROL_RETURN = 2'd1;
  localparam logic [1:0] CONTROL_END    = 2'd2;
  localparam logic [1:0] CONTROL_BANK   = 2'd3;

  localparam logic [1:0] LIMB_FULL = 2'd0;
  localparam logic [1:0] LIMB_LOW  = 2'd1;
  localparam logic [1:0] LIMB_HIGH = 2'd2;
  localparam logic [1:0] LIMB_WORD = 2'd3;

  localparam logic [1:0] SRC_DM       = 2'd0;
  localparam logic [1:0] SRC_SUMS     = 2'd1;
  localparam logic [1:0] SRC_QUOTIENT = 2'd2;
  localparam logic [1:0] SRC_IMM      = 2'd3;

  localparam logic [2:0] SAT_36  = 3'd0;
  localparam logic [2:0] SAT_48  = 3'd1;
  localparam logic [2:0] SAT_62  = 3'd2;
  localparam logic [2:0] SAT_64  = 3'd3;

  localparam logic [3:0] POST_MAX1      = 4'd1;
  localparam logic [3:0] POST_MXSET     = 4'd2;
  localparam logic [3:0] POST_MXMAX     = 4'd3;
  localparam logic [3:0] POST_MXOUT     = 4'd4;
  localparam logic [3:0] POST_NSHIFT_MX = 4'd5;
  localparam logic [3:0] POST_NEGCLAMP  = 4'd7;
  localparam logic [3:0] POST_GT0       = 4'd8;
  localparam logic [3:0] POST_LT0       = 4'd9;
  localparam logic [3:0] POST_GE0       = 4'd10;
  localparam logic [3:0] POST_SIGN      = 4'd11;
  localparam logic [3:0] POST_BIT0      = 4'd12;
  localparam logic [3:0] POST_SETIX     = 4'd13;

  localparam logic [2:0] DIVIDE_LATCH_D  = 3'd1;
  localparam logic [2:0] DIVIDE_LATCH_NH = 3'd2;
  localparam logic [2:0] DIVIDE_START    = 3'd3;
  localparam logic [2:0] DIVIDE_RECIP    = 3'd4;

  typedef struct packed {
    logic [8:0] dest;
    logic [5:0] fkind;
    logic       fin;
    logic       s_sub;
    logic       s_init;
    logic       round30;
    logic       p_last;
    logic       p_first;
    logic       psub;
    logic [1:0] pshift;
    logic       product;
    logic [1:0] b_limb;
    logic [8:0] b_addr;
    logic [1:0] b_src;
    logic [1:0] a_limb;
    logic [8:0] a_addr;
    logic [1:0] kind;
  } op_t;

  typedef struct packed {
    logic       indexed;
    logic       write;
    logic [5:0] quotient_bits;
    logic [2:0] divide;
    logic [1:0] set_sh;
    logic [3:0] post;
    logic [2:0] sat;
    logic       wrap;
    logic       round;
    logic [1:0] var_shift;
    logic       shift_left;
    logic       shift_right;
    logic [6:0] shift_amount;
  } fin_t;

  // Program sequencing. The ROM answers three cycles after its address, so a call or a return drops the
  // two words fetched behind it. A wait freezes the whole fetch.
  logic [OP_BITS-1:0]  rom_word, op_word, op_bits;
  logic [FIN_BITS-1:0] fin_word;
  logic [13:0]         rom_addr, entry, pc, pc_next, fetched_pc, return_pc;
  logic [12:0]         wait_left;
  logic                running, rom_en, hold, op_valid, op_fresh;
  logic [1:0]          drop;
  logic [2:0]          bank;
  op_t                 op;
  fin_t                op_fin;
  logic [12:0]         wait_length;
  logic [13:0]         target;
  logic                is_call, is_return, is_end, is_bank;
  logic                word_call, word_return, word_end, word_bank;

  logic [5:0]          fin_kind;

  // A dropped word stays in the op register but is not valid
  assign op_bits     = op_valid ? op_word : '0;
  assign op          = op_t'(op_bits);
  assign op_fin      = fin_t'(fin_word);
  assign wait_length = op_bits[14:2];
  assign target      = op_bits[17:4];
  assign is_call     = op_valid && word_call;
  assign is_return   = op_valid && word_return;
  assign is_end      = op_valid && word_end;
  assign is_bank     = op_valid && word_bank;

  // A wait of n cycles holds the fetch for n - 1 cycles, counted down from its first cycle. The hold
  // is formed a cycle ahead from the word that enters the op register, because it enables every ROM bank.
  always_ff @(posedge dp_clk) begin
    if (dp_rst || !running) hold <= 1'b0;
    else if (hold) hold <= (op_fresh ? wait_length : wait_left) > 13'd2;
    else hold <= !is_end && !is_call && !is_return && drop == 2'd0 && rom_word[1:0] == TYPE_WAIT && |rom_word[14:3];
  end

  tap_engine_program program_rom (
    .dp_clk,
    .en(rom_en), .addr(rom_addr), .op(rom_word),
    .kernel, .entry,
    .kind(fin_kind), .fin(fin_word)
  );

  always_comb begin
    rom_en   = !hold;
    rom_addr = pc_next;
    if (!running) rom_addr = entry;
    else if (is_call) rom_addr = target;
    else if (is_return) rom_addr = return_pc;
  end

  // Decode the control words as they enter the op register
  always_ff @(posedge dp_clk) begin
    if (!hold) begin
      op_word        <= rom_word;
      fin_kind       <= rom_word[41:36];
      word_call      <= rom_word[1:0] == TYPE_CONTROL && rom_word[3:2] == CONTROL_CALL;
      word_return    <= rom_word[1:0] == TYPE_CONTROL && rom_word[3:2] == CONTROL_RETURN;
      word_end       <= rom_word[1:0] == TYPE_CONTROL && rom_word[3:2] == CONTROL_END;
      word_bank      <= rom_word[1:0] == TYPE_CONTROL && rom_word[3:2] == CONTROL_BANK;
    end
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      running    <= 1'b0;
      done       <= 1'b0;
      pc         <= '0;
      pc_next    <= '0;
      fetched_pc <= '0;
      return_pc  <= '0;
      wait_left  <= '0;
      op_fresh   <= 1'b0;
      drop       <= '0;
      bank       <= '0;
      op_valid   <= 1'b0;
    end else begin
      done     <= 1'b0;
      op_fresh <= !hold;
      if (!running) begin
        pc       <= entry;
        pc_next  <= entry + 14'd1;
        op_valid <= 1'b0;
        drop     <= 2'd1;
        if (start) running <= 1'b1;
      end else if (hold) begin
        wait_left <= (op_fresh ? wait_length : wait_left) - 13'd1;
      end else begin
        // Keep the next address ready, so that no increment lies on the ROM address path
        pc         <= rom_addr;
        pc_next    <= rom_addr + 14'd1;
        fetched_pc <= pc;
        op_valid   <= !(is_call || is_return) && drop == 2'd0;
        if (is_call || is_return) drop <= 2'd1;
        else if (drop != 2'd0) drop <= drop - 2'd1;
        if (is_call) return_pc <= fetched_pc;
        if (is_bank) bank <= target[2:0];
        if (is_end) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  assign busy = running;

  logic issue;

  assign issue = running && op.kind == TYPE_ISSUE;

  // Data memory: the mailbox in words 0 to 63, then the engine's state and working values. The program
  // never reads a word in the cycle that writes it, so the block RAM needs no collision bypass.
  (* no_rw_check *)
  logic [63:0] data_memory [512];
  logic [8:0]  read_a_addr;
  logic [63:0] read_a, read_b;
  logic        write_en;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic        engine_we;
  logic [8:0]  engine_waddr;
  logic [63:0] engine_wdata;

  assign read_a_addr = running ? op.a_addr : {3'b000, mbox_rd_addr};
  assign write_en    = running ? engine_we : mbox_wr_en;
  assign write_addr  = running ? engine_waddr : {3'b000, mbox_wr_addr};
  assign write_data  = running ? engine_wdata : mbox_wr_data;

  always_ff @(posedge dp_clk) begin
    if (write_en) data_memory[write_addr] <= write_data;
    read_a <= data_memory[read_a_addr];
    read_b <= data_memory[op.b_addr];
  end

  assign mbox_rd_data = read_a;

  // Sum banks answer two cycles after the request
  assign sums_rd_en   = issue && op.product && op.b_src == SRC_SUMS;
  assign sums_rd_bank = bank;
  assign sums_rd_word = op.b_addr[5:0];

  // Quotients of the divider
  logic [63:0] quotients [32];
  logic [63:0] read_quotient, quotient_word;
  logic        quotient_we;
  logic [4:0]  quotient_addr;
  logic [63:0] quotient_data;

  always_ff @(posedge dp_clk) begin
    if (quotient_we) quotients[quotient_addr] <= quotient_data;
    read_quotient <= quotients[op.b_addr[4:0]];
  end

  // Carry each op's fields down the pipeline
  localparam int STAGES = 16;

  op_t         stage_op [STAGES];
  fin_t        stage_fin [STAGES];
  logic [15:0] stage_valid;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[14:0], issue};
    end
  end

  always_ff @(posedge dp_clk) begin
    stage_op[0]  <= op;
    stage_fin[0] <= op_fin;
    for (int k = 1; k < STAGES; k++) begin
      stage_op[k]  <= stage_op[k-1];
      stage_fin[k] <= stage_fin[k-1];
    end
  end

  // Stage 1: register the read words (stage_op[0] is the op of cycle c + 1)
  logic [63:0] word_a, word_b_dm;

  always_ff @(posedge dp_clk) begin
    word_a        <= read_a;
    word_b_dm     <= read_b;
    quotient_word <= read_quotient;
  end

  // Stage 2: pick the limbs
  op_t                op2;
  logic [1:0]         b_source;
  logic [63:0]        word_b, b_immediate;
  logic signed [35:0] operand_a, operand_b;

  // Take the fields out of the struct here, because Icarus cannot follow a field select in an always_comb
  assign op2         = stage_op[1];
  assign b_source    = op2.b_src;
  assign b_immediate = 64'(signed'(op2.b_addr));

  always_comb begin
    case (b_source)
      SRC_DM:       word_b = word_b_dm;
      SRC_SUMS:     word_b = sums_rd_data;
      SRC_QUOTIENT: word_b = quotient_word;
      default:      word_b = b_immediate;
    endcase
  end

  function automatic logic signed [35:0] limb(logic [63:0] value, logic [1:0] select);
    case (select)
      LIMB_FULL: return value[35:0];
      LIMB_LOW:  return {1'b0, value[34:0]};
      LIMB_HIGH: return 36'(signed'(value[63:35]));
      default:   return 36'sd1;
    endcase
  endfunction

  assign operand_a = limb(word_a, op2.a_limb);
  assign operand_b = op2.b_src == SRC_IMM ? 36'(signed'(op2.b_addr)) : limb(word_b, op2.b_limb);

  // Stages 3 and 4: four 18x18 products with the block's input and output registers
  logic        [35:0] product_ll;
  logic signed [35:0] product_hl, product_lh, product_hh;

  tap_engine_mult18 mult_ll (
    .dp_clk, .signed_a(1'b0), .signed_b(1'b0),
    .a(operand_a[17:0]), .b(operand_b[17:0]), .p(product_ll)
  );

  tap_engine_mult18 mult_hl (
    .dp_clk, .signed_a(1'b1), .signed_b(1'b0),
    .a(operand_a[35:18]), .b(operand_b[17:0]), .p(product_hl)
  );

  tap_engine_mult18 mult_lh (
    .dp_clk, .signed_a(1'b0), .signed_b(1'b1),
    .a(operand_a[17:0]), .b(operand_b[35:18]), .p(product_lh)
  );

  tap_engine_mult18 mult_hh (
    .dp_clk, .signed_a(1'b1), .signed_b(1'b1),
    .a(operand_a[35:18]), .b(operand_b[35:18]), .p(product_hh)
  );

  // Stages 5 and 6: sum the partial products
  logic signed [36:0]  middle;
  logic signed [71:0]  outer, product;

  always_ff @(posedge dp_clk) begin
    middle  <= 37'(product_hl) + 37'(product_lh);
    outer   <= {product_hh, product_ll};
    product <= outer + (72'(middle) <<< 18);
  end

  // Carry the B word alongside the product, for ops that add it whole
  logic [3:0][63:0] word_delay;

  always_ff @(posedge dp_clk)
    word_delay <= {word_delay[2:0], word_b};

  // Stage 7: place the product or the whole word, and form its complement for a subtraction
  op_t                 op6;
  logic [1:0]          placement;
  logic signed [127:0] source, placed;
  logic [127:0]        addend;
  logic                addend_carry;

  assign op6       = stage_op[5];
  assign placement = op6.pshift;
  assign source    = op6.b_limb == LIMB_WORD && op6.b_src != SRC_IMM ? 128'(signed'(word_delay[3])) : 128'(product);

  always_comb begin
    case (placement)
      2'd0:    placed = source;
      2'd1:    placed = source <<< 1;
      2'd2:    placed = source <<< 35;
      default: placed = source <<< 70;
    endcase
  end

  always_ff @(posedge dp_clk) begin
    addend       <= op6.psub ? ~placed : placed;
    addend_carry <= op6.psub;
  end

  // Stages 8 and 9: product sum, low half then high half with the carry
  op_t          op7, op8;
  logic [63:0]  sum_p_low, sum_p_low_held, sum_p_high, addend_high;
  logic         carry_p;
  logic [64:0]  next_p_low;
  logic [63:0]  base_p_low;

  assign op7        = stage_op[6];
  assign op8        = stage_op[7];
  assign base_p_low = op7.p_first ? (op7.round30 ? 64'd1 << 29 : 64'd0) : sum_p_low;
  assign next_p_low = {1'b0, base_p_low} + {1'b0, addend[63:0]} + 65'(addend_carry);

  always_ff @(posedge dp_clk) begin
    if (stage_valid[6] && op7.product) begin
      sum_p_low <= next_p_low[63:0];
      carry_p   <= next_p_low[64];
    end
    addend_high    <= addend[127:64];
    sum_p_low_held <= sum_p_low;
    if (stage_valid[7] && op8.product)
      sum_p_high <= (op8.p_first ? 64'd0 : sum_p_high) + addend_high + 64'(carry_p);
  end

  // Stage 10: round the finished product sum to a term, and the rounding constant of a new sum
  op_t                 op9;
  fin_t                fin9;
  logic signed [127:0] sum_p, shifted_p;
  logic [127:0]        term;
  logic                term_carry;
  logic [63:0]         round_constant;
  // A shift is kept as its size and direction (right, left), so that no stage has to negate it
  typedef struct packed {
    logic [6:0] amount;
    logic       right;
    logic       left;
  } shift_t;

  shift_t              shift_register, setup_shift;

  // Rounding constants 2^(s-1) of both shift registers, formed when they are written, and of the
  // immediate a stage ahead, so that no decode lies in front of the sum of terms
  logic [63:0]         shift_round, setup_round, immediate_round;
  fin_t                fin8;

  assign fin8 = stage_fin[7];

  always_ff @(posedge dp_clk)
    for (int k = 0; k < 64; k++)
      immediate_round[k] <= fin8.shift_right && fin8.shift_amount == 7'(k + 1);

  assign op9       = stage_op[8];
  assign fin9      = stage_fin[8];
  assign sum_p     = {sum_p_high, sum_p_low_held};
  assign shifted_p = sum_p >>> 30;

  // Saturate by the bits above the sign, which avoids a wide compare
  function automatic shift_t shift_of(logic signed [6:0] value);
    shift_t result;
    result.amount = value[6] ? 7'(-value) : 7'(value);
    result.right  = !value[6] && value != 7'sd0;
    result.left   = value[6];
    return result;
  endfunction

  function automatic shift_t shift_source(logic [1:0] select, shift_t immediate);
    case (select)
      2'd1:    return shift_register;
      2'd2:    return setup_shift;
      default: return immediate;
    endcase
  endfunction

  function automatic logic signed [127:0] saturate(logic signed [127:0] value, int bits);
    logic [127:0] above;
    above = 128'(value) >> (bits - 1);
    if (value[127] ? &(above | ~(128'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF >> (bits - 1))) : ~|above)
      return value;
    return value[127] ? -(128'sd1 <<< (bits - 1)) : (128'sd1 <<< (bits - 1)) - 128'sd1;
  endfunction

  always_ff @(posedge dp_clk) begin
    logic signed [127:0] rounded;
    rounded        = op9.round30 ? saturate(shifted_p, 64) : sum_p;
    term          <= op9.s_sub ? ~rounded : rounded;
    term_carry    <= op9.s_sub;
    case (fin9.var_shift)
      2'd1:    round_constant <= fin9.round ? shift_round : '0;
      2'd2:    round_constant <= fin9.round ? setup_round : '0;
      default: round_constant <= fin9.round ? immediate_round : '0;
    endcase
  end

  // Stages 11 and 12: the sum of terms, low half then high half
  op_t          op10, op11;
  logic [63:0]  sum_s_low, sum_s_low_held, sum_s_high, term_high;
  logic         carry_s;
  logic [64:0]  next_s_low;
  logic [63:0]  base_s_low;
  logic         init_s_high;

  assign op10       = stage_op[9];
  assign op11       = stage_op[10];
  assign base_s_low = op10.s_init ? round_constant : sum_s_low;
  assign next_s_low = {1'b0, base_s_low} + {1'b0, term[63:0]} + 65'(term_carry);

  always_ff @(posedge dp_clk) begin
    if (stage_valid[9] && op10.product && op10.p_last) begin
      sum_s_low <= next_s_low[63:0];
      carry_s   <= next_s_low[64];
    end
    term_high      <= term[127:64];
    init_s_high    <= op10.s_init;
    sum_s_low_held <= sum_s_low;
    if (stage_valid[10] && op11.product && op11.p_last)
      sum_s_high <= (init_s_high ? 64'd0 : sum_s_high) + term_high + 64'(carry_s);
  end

  // Stages 13 and 14: shift right with the rounding already added, or left
  fin_t                fin11, fin14;
  logic signed [127:0] sum_s, coarse, fine;
  shift_t              shift11;
  logic [6:0]          amount;
  logic                right, left;
  logic [2:0]          fine_amount;
  logic                fine_right, fine_left;

  assign fin11   = stage_fin[10];
  assign fin14   = stage_fin[13];
  assign sum_s   = {sum_s_high, sum_s_low_held};
  assign shift11 = shift_source(fin11.var_shift, {fin11.shift_amount, fin11.shift_right, fin11.shift_left});

  // Take the shift's direction and size a stage ahead of the shifter
  always_ff @(posedge dp_clk) begin
    amount <= shift11.amount;
    right  <= shift11.right;
    left   <= shift11.left;
  end

  always_ff @(posedge dp_clk) begin
    if (right) coarse <= sum_s >>> {amount[6:3], 3'b000};
    else coarse <= sum_s <<< {amount[6:3], 3'b000};
    fine_amount <= amount[2:0];
    fine_right  <= right;
    fine_left   <= left;
  end

  always_ff @(posedge dp_clk) begin
    if (fine_right) fine <= coarse >>> fine_amount;
    else if (fine_left) fine <= coarse <<< fine_amount;
    else fine <= coarse;
  end

  // Stage 15: wrap, and find which widths the value fits
  op_t                 op14, op16;
  fin_t                fin16, fin15;
  logic signed [127:0] wrapped;
  logic [79:0]         wrapped_low;
  logic                high_equal, sign15;
  logic [2:0]          fits_low, fits;
  logic signed [63:0]  value, result;
  logic                negative, zero, above_one, above_clamp, below_clamp;
  logic [16:0]         negated;
  logic [79:0]         value_wide;
  logic signed [63:0]  max_register, max_value;
  logic                max_set, max_update, max_high_gt, max_high_eq, max_low_gt, max_nonpositive;
  logic [2:0]          index_register;

  assign op14    = stage_op[13];
  assign op16    = stage_op[15];
  assign fin15   = stage_fin[14];
  assign fin16   = stage_fin[15];
  assign wrapped = fin14.wrap ? 128'(signed'(fine[63:0])) : fine;

  // Bits 127 to 63 all equal, and bits 63 down to 35, 47 and 61 all equal
  always_ff @(posedge dp_clk) begin
    high_equal  <= fin14.wrap || &fine[127:63] || !(|fine[127:63]);
    fits_low[0] <= &fine[63:35] || !(|fine[63:35]);
    fits_low[1] <= &fine[63:47] || !(|fine[63:47]);
    fits_low[2] <= &fine[63:61] || !(|fine[63:61]);
    sign15      <= wrapped[127];
    wrapped_low <= wrapped[79:0];
  end

  // Stage 16: saturate
  assign fits = fits_low & {3{high_equal}};

  always_ff @(posedge dp_clk) begin
    logic overflow;
    case (fin15.sat)
      SAT_36:  overflow = !fits[0];
      SAT_48:  overflow = !fits[1];
      SAT_62:  overflow = !fits[2];
      SAT_64:  overflow = !high_equal;
      default: overflow = 1'b0;
    endcase
    value_wide <= wrapped_low;

    // Flags of the saturated value for the post-ops, which then need no carry chain or wide compare
    negative    <= overflow ? sign15 : wrapped_low[63];
    zero        <= !overflow && wrapped_low[63:0] == 64'd0;
    above_one   <= overflow ? !sign15 : !wrapped_low[63] && |wrapped_low[62:1];
    above_clamp <= overflow ? !sign15 : !wrapped_low[63] && |wrapped_low[62:16];
    below_clamp <= overflow ? sign15 : wrapped_low[63] && (!(&wrapped_low[62:16]) || wrapped_low[15:0] == 16'd0);
    negated     <= -wrapped_low[16:0];
    if (!overflow) value <= wrapped_low[63:0];
    else
      case (fin15.sat)
        SAT_36:  value <= sign15 ? -64'sd34359738368 : 64'sd34359738367;
        SAT_48:  value <= sign15 ? -64'sd140737488355328 : 64'sd140737488355327;
        SAT_62:  value <= sign15 ? -64'sd2305843009213693952 : 64'sd2305843009213693951;
        default: value <= sign15 ? 64'sh8000_0000_0000_0000 : 64'sh7FFF_FFFF_FFFF_FFFF;
      endcase
  end

  // Stage 17: every post-op but the normalize shift, and the first half of its priority encoder
  logic [63:0] simple, length_source;
  logic [3:0]  post16;
  logic        value_bit0;
  logic        finalize16;

  assign finalize16  = stage_valid[15] && op16.fin;
  assign post16      = fin16.post;
  assign value_bit0  = value[0];

  always_comb begin
    case (post16)
      POST_MAX1:     simple = above_one ? value : 64'sd1;
      POST_MXOUT:    simple = max_register;
      POST_NEGCLAMP: simple = above_clamp ? -64'sd65535 : (below_clamp ? 64'sd65535 : 64'(signed'(negated)));
      POST_GT0:      simple = 64'(!negative && !zero);
      POST_LT0:      simple = 64'(negative);
      POST_GE0:      simple = 64'(!negative);
      POST_SIGN:     simple = negative ? -64'sd1 : 64'sd1;
      POST_BIT0:     simple = 64'(value_bit0);
      default:       simple = value;
    endcase
  end

  // Normalize shift bit_length(max(x, 1)) - 30 by groups of four bits. Only the shift registers take it,
  // three stages on, so the write of the shift keeps the latency of the other results.
  logic [15:0]      group_any, group_any_held;
  logic [15:0][1:0] group_top, group_top_held;
  logic             nonpositive;

  assign length_source = fin16.post == POST_NSHIFT_MX ? max_register : value;
  assign nonpositive   = fin16.post == POST_NSHIFT_MX ? max_nonpositive : negative || zero;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |length_source[4*g +: 4];
      group_top[g] = length_source[4*g+3] ? 2'd3 : (length_source[4*g+2] ? 2'd2 : (length_source[4*g+1] ? 2'd1 : 2'd0));
    end
  end

  logic [63:0] simple_held;
  logic        nonpositive_held;
  logic [79:0] wide_held;
  logic        take_wide;
  logic        write16;
  logic [1:0]  set_sh16;
  logic [2:0]  divide16;
  logic [8:0]  dest16;
  logic [5:0]  bits16;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      max_register   <= '0;
      max_nonpositive <= 1'b1;
      max_set        <= 1'b0;
      max_update     <= 1'b0;
      max_high_gt    <= 1'b0;
      max_high_eq    <= 1'b0;
      max_low_gt     <= 1'b0;
      max_value      <= '0;
      index_register <= '0;
      write16        <= 1'b0;
      set_sh16       <= '0;
      divide16       <= '0;
    end else begin
      // Compare the halves in this stage and take the larger value in the next
      max_set     <= finalize16 && fin16.post == POST_MXSET;
      max_update  <= finalize16 && fin16.post == POST_MXMAX;
      max_high_gt <= $signed(value[63:32]) > $signed(max_register[63:32]);
      max_high_eq <= value[63:32] == max_register[63:32];
      max_low_gt  <= value[31:0] > max_register[31:0];
      max_value   <= value;
      if (max_set || (max_update && (max_high_gt || (max_high_eq && max_low_gt)))) begin
        max_register    <= max_value;
        max_nonpositive <= max_value[63] || max_value == 64'd0;
      end
      if (finalize16 && fin16.post == POST_SETIX) index_register <= value[2:0];
      write16  <= finalize16 && fin16.write && fin16.divide == 3'd0;
      set_sh16 <= finalize16 ? fin16.set_sh : 2'd0;
      divide16 <= finalize16 ? fin16.divide : 3'd0;
    end
  end

  always_ff @(posedge dp_clk) begin
    simple_held    <= simple;
    wide_held      <= value_wide;
    take_wide      <= fin16.sat == 3'd4;
    group_any_held   <= group_any;
    group_top_held   <= group_top;
    nonpositive_held <= nonpositive;
    dest16         <= op16.dest + (fin16.indexed ? {2'b00, index_register, 4'b0000} : 9'd0);
    bits16         <= fin16.quotient_bits;
  end

  // Stage 18: the highest group with a one, and each group's shift
  logic [15:0]             top_onehot;
  shift_t [15:0]           group_shift;
  logic                    nonpositive17;

  always_ff @(posedge dp_clk) begin
    for (int g = 0; g < 16; g++) begin
      top_onehot[g]  <= group_any_held[g] && (group_any_held >> (g + 1)) == 16'd0;
      group_shift[g] <= shift_of(7'(4 * g + 1 - 30) + 7'(group_top_held[g]));
    end
    nonpositive17 <= nonpositive_held;
  end

  assign result = simple_held;

  logic [79:0] result_wide;
  logic        result_write, result_start;
  logic [1:0]  result_set_sh;
  logic [2:0]  result_divide;
  logic [8:0]  result_dest;
  logic [5:0]  result_bits;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      result_write  <= 1'b0;
      result_set_sh <= '0;
      result_divide <= '0;
    end else begin
      result_write  <= write16;
      result_set_sh <= set_sh16;
      result_divide <= divide16;
    end
  end

  always_ff @(posedge dp_clk) begin
    result_wide <= take_wide ? wide_held : 80'(result);
    result_dest <= dest16;
    result_bits <= bits16;
  end

  assign result_start = result_divide == DIVIDE_START || result_divide == DIVIDE_RECIP;

  // Stage 19: write back
  assign engine_we    = result_write;
  assign engine_waddr = result_dest;
  assign engine_wdata = result_wide[63:0];

  // Stage 19: pick the normalize shift into the shift registers
  shift_t normalized, nonpositive_shift;

  assign nonpositive_shift = shift_of(7'sd1 - 7'sd30);

  always_comb begin
    shift_t picked;
    picked = '0;
    for (int g = 0; g < 16; g++)
      picked = picked | (top_onehot[g] ? group_shift[g] : '0);
    normalized = nonpositive17 ? nonpositive_shift : picked;
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      shift_register <= '0;
      setup_shift    <= '0;
      shift_round    <= '0;
      setup_round    <= '0;
    end else begin
      if (result_set_sh[0]) shift_register <= normalized;
      if (result_set_sh[1]) setup_shift <= normalized;
      for (int k = 0; k < 64; k++) begin
        if (result_set_sh[0]) shift_round[k] <= normalized.right && normalized.amount == 7'(k + 1);
        if (result_set_sh[1]) setup_round[k] <= normalized.right && normalized.amount == 7'(k + 1);
      end
    end
  end

  // Divider: floor((NH 2^Q + top Q bits of NL) / D), saturated to 2^Q - 1 when NH >= D. It does not
  // restore: a negative remainder adds the divisor in the next step, so no mux follows the adder. The
  // divisor has 76 bits, enough for the auto energy of 16 saturated 36-bit words.
  logic [75:0] latch_d, latch_nh;
  logic [75:0] divisor;
  logic [76:0] remainder;
  logic [77:0] divisor_add, divisor_subtract, next_remainder;
  logic [63:0] low_bits;
  logic [62:0] quotient_bits_value;
  logic [5:0]  divide_count;
  logic [63:0] saturated_quotient;
  logic [4:0]  divide_dest;
  logic        dividing, divide_first, divide_saturated, divide_write;

  // Copies of the remainder's sign, each for a quarter of the adder's inputs
  (* keep *) logic [3:0] remainder_negative;

  assign next_remainder = {remainder, low_bits[63]} + 78'(!remainder_negative[0]) +
                          {remainder_negative[3] ? divisor_add[77:60] : divisor_subtract[77:60],
                           remainder_negative[2] ? divisor_add[59:40] : divisor_subtract[59:40],
                           remainder_negative[1] ? divisor_add[39:20] : divisor_subtract[39:20],
                           remainder_negative[0] ? divisor_add[19:0] : divisor_subtract[19:0]};

  always_ff @(posedge dp_clk) begin
    if (result_divide == DIVIDE_LATCH_D) latch_d <= result_wide[75:0];
    if (result_divide == DIVIDE_LATCH_NH) latch_nh <= result_wide[75:0];
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      dividing     <= 1'b0;
      divide_write <= 1'b0;
    end else begin
      divide_write <= 1'b0;
      if (result_start) begin
        dividing           <= 1'b1;
        divide_first       <= 1'b1;
        divide_count       <= result_bits;
        for (int k = 0; k < 64; k++) saturated_quotient[k] <= 6'(k) < result_bits;
        divide_dest        <= result_dest[4:0];
        quotient_bits_value <= '0;
        remainder_negative <= '0;
        if (result_divide == DIVIDE_RECIP) begin
          divisor          <= result_wide[75:0];
          divisor_add      <= {2'b00, result_wide[75:0]};
          divisor_subtract <= ~{2'b00, result_wide[75:0]};
          remainder        <= '0;
          low_bits         <= 64'h8000_0000_0000_0000;
        end else begin
          divisor          <= latch_d;
          divisor_add      <= {2'b00, latch_d};
          divisor_subtract <= ~{2'b00, latch_d};
          remainder        <= {1'b0, latch_nh};
          low_bits         <= result_wide[63:0];
        end
      end else if (dividing) begin
        divide_first <= 1'b0;
        if (divide_first) divide_saturated <= remainder[75:0] >= divisor;
        remainder           <= next_remainder[76:0];
        remainder_negative  <= {4{next_remainder[77]}};
        quotient_bits_value <= {quotient_bits_value[61:0], !next_remainder[77]};
        low_bits            <= {low_bits[62:0], 1'b0};
        divide_count        <= divide_count - 6'd1;
        if (divide_count == 6'd1) begin
          dividing     <= 1'b0;
          divide_write <= 1'b1;
        end
      end
    end
  end

  assign quotient_we   = divide_write;
  assign quotient_addr = divide_dest;
  assign quotient_data = divide_saturated ? saturated_quotient : {1'b0, quotient_bits_value};

  // Each stage uses only part of the fields that it carries
  logic unused_engine;

  assign unused_engine = ^{op2, op6, op7, op8, op9, fin9, op10, op11, fin11, fin14, op14, op16, fin15, fin16,
                           wrapped[127:80], result_wide[79:64], fin8};

endmodule
