// Fixed-point LDL^H solve engine

module estimator_solve_engine #(
  parameter int PC_BITS = 9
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
  input  logic [47:0]        op,

  // Results as they are written, saturated to 24 bits
  output logic               out_valid,
  output logic [3:0]         out_index,
  output logic [23:0]        out_data
);

  localparam logic [1:0] MODE_SAT64 = 2'd0;
  localparam logic [1:0] MODE_DIAG  = 2'd2;

  typedef struct packed {
    logic       dest_q;
    logic [6:0] dest;
    logic [5:0] init_addr;
    logic [6:0] b_addr;
    logic [6:0] a_addr;
    logic       b_inv;
    logic       last;
    logic       out;
    logic [1:0] mode;
    logic       write;
    logic       add_term;
    logic       shift36;
    logic       negate1;
    logic       b_sel1;
    logic       a_sel1;
    logic       b_sel0;
    logic       a_sel0;
    logic       single;
    logic       product;
    logic       add_load;
    logic       init_y;
    logic       init_zero;
    logic       init;
    logic       issue;
  } op_t;

  function automatic logic signed [63:0] sat64(logic signed [82:0] value);
    if (value > 83'sh0_7FFF_FFFF_FFFF_FFFF) return 64'sh7FFF_FFFF_FFFF_FFFF;
    if (value < -83'sh0_8000_0000_0000_0000) return -64'sh8000_0000_0000_0000;
    return value[63:0];
  endfunction

  function automatic logic signed [63:0] sat_result(logic signed [71:0] value, logic [1:0] mode);
    logic signed [63:0] result;
    if (mode == MODE_SAT64) begin
      if (value > 72'sh00_7FFF_FFFF_FFFF_FFFF) result = 64'sh7FFF_FFFF_FFFF_FFFF;
      else if (value < -72'sh00_8000_0000_0000_0000) result = -64'sh8000_0000_0000_0000;
      else result = value[63:0];
    end else begin
      if (value > 72'sh7FFF_FFFF_FFFF) result = 64'sh7FFF_FFFF_FFFF;
      else if (value < -72'sh8000_0000_0000) result = -64'sh8000_0000_0000;
      else result = value[63:0];
      if (mode == MODE_DIAG && result < 64'sd1) result = 64'sd1;
    end
    return result;
  endfunction

  // Step through the program
  logic running, fetched;
  logic bank;
  op_t  fetch_op;

  assign fetch_op = fetched ? op_t'(op) : '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running <= 1'b0;
      fetched <= 1'b0;
      bank    <= 1'b0;
      pc      <= '0;
    end else begin
      fetched <= running;
      if (start) begin
        running <= 1'b1;
        bank    <= start_bank;
        pc      <= '0;
      end else if (running) begin
        pc <= pc + PC_BITS'(1);
        if (fetch_op.last) running <= 1'b0;
      end
    end
  end

  // Register file in I and Q halves, one copy per operand, and the inputs in two banks
  logic [47:0]      file_a_i [128];
  logic [47:0]      file_a_q [128];
  logic [63:0]      file_b_i [128];
  logic [63:0]      file_b_q [128];
  logic [47:0]      file_y [16];
  logic [63:0]      input_i [64];
  logic [63:0]      input_q [64];
  logic [7:0][60:0] inverse;
  logic [7:0]       inverse_valid;
  logic             write_valid, write_q;
  logic [6:0]       write_addr;
  logic [63:0]      write_data;

  logic [47:0]      read_a_i, read_a_q;
  logic [63:0]      read_b_i, read_b_q;
  logic [63:0]      read_input_i, read_input_q;
  logic [47:0]      read_y;
  logic [60:0]      read_inverse;
  logic             divide_done;
  logic [2:0]       divide_index;
  logic [60:0]      divide_quotient;

  always_ff @(posedge clk) begin
    if (write_valid && !write_q) begin
      file_a_i[write_addr] <= write_data[47:0];
      file_b_i[write_addr] <= write_data;
    end
    if (write_valid && write_q) begin
      file_a_q[write_addr] <= write_data[47:0];
      file_b_q[write_addr] <= write_data;
    end
    if (write_valid && write_addr[6:3] == 4'b1110) file_y[{write_addr[2:0], write_q}] <= write_data[47:0];
    if (load_valid) begin
      input_i[{load_bank, load_index}] <= load_i;
      input_q[{load_bank, load_index}] <= load_q;
    end
    read_input_i <= input_i[{bank, fetch_op.init_addr[5:1]}];
    read_input_q <= input_q[{bank, fetch_op.init_addr[5:1]}];
  end

  // Pass a value written in the read cycle straight through, which saves a cycle on every dependency
  logic write_i_now, write_q_now;
  logic write_y_now;

  assign write_i_now = write_valid && !write_q;
  assign write_q_now = write_valid && write_q;
  assign write_y_now = write_valid && write_addr[6:3] == 4'b1110 && {write_addr[2:0], write_q} == fetch_op.init_addr[3:0];

  always_ff @(posedge clk) begin
    read_a_i     <= write_i_now && write_addr == fetch_op.a_addr ? write_data[47:0] : file_a_i[fetch_op.a_addr];
    read_a_q     <= write_q_now && write_addr == fetch_op.a_addr ? write_data[47:0] : file_a_q[fetch_op.a_addr];
    read_b_i     <= write_i_now && write_addr == fetch_op.b_addr ? write_data : file_b_i[fetch_op.b_addr];
    read_b_q     <= write_q_now && write_addr == fetch_op.b_addr ? write_data : file_b_q[fetch_op.b_addr];
    read_y       <= write_y_now ? write_data[47:0] : file_y[fetch_op.init_addr[3:0]];
    read_inverse <= divide_done && divide_index == fetch_op.b_addr[2:0] ? divide_quotient
                                                                       : inverse[fetch_op.b_addr[2:0]];
  end

  // Select the operands and multiply, two products a cycle
  op_t                 read_op, product_op, term_op;
  logic signed [47:0]  a0, a1;
  logic signed [63:0]  b0, b1;
  logic signed [111:0] product0, product1;
  logic signed [63:0]  initial_read, product_init;

  assign a0 = read_op.a_sel0 ? read_a_q : read_a_i;
  assign a1 = read_op.a_sel1 ? read_a_q : read_a_i;
  assign b0 = read_op.b_inv ? $signed({3'b000, read_inverse}) : (read_op.b_sel0 ? read_b_q : read_b_i);
  assign b1 = read_op.b_sel1 ? read_b_q : read_b_i;

  assign initial_read = read_op.init_y ? 64'(signed'(read_y))
                                       : (read_op.init_addr[0] ? read_input_q : read_input_i);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_op    <= '0;
      product_op <= '0;
      term_op    <= '0;
    end else begin
      read_op    <= fetch_op;
      product_op <= read_op;
      term_op    <= product_op;
    end
  end

  always_ff @(posedge clk) begin
    product0     <= a0 * b0;
    product1     <= a1 * b1;
    product_init <= initial_read;
  end

  // Round the single product or the pair
  logic signed [112:0] second, pair_sum;
  logic signed [82:0]  rounded;
  logic signed [63:0]  term;

  assign second   = product_op.single ? 113'sd0 : (product_op.negate1 ? -113'(product1) : 113'(product1));
  assign pair_sum = 113'(product0) + second;
  assign rounded  = product_op.shift36 ? 83'((pair_sum + (113'sd1 <<< 35)) >>> 36)
                                       : 83'((pair_sum + (113'sd1 <<< 29)) >>> 30);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) term <= '0;
    else     term <= sat64(rounded);
  end

  // Add the diagonal load to the initial value a stage ahead of the accumulator
  logic signed [71:0] initial_value;
  logic signed [63:0] load_held;

  always_ff @(posedge clk) begin
    initial_value <= (product_op.init_zero ? 72'sd0 : 72'(product_init)) +
                     (product_op.add_load ? 72'(load_held) : 72'sd0);
  end

  // Accumulate and write back
  logic signed [71:0] accumulator, base, accumulated;
  logic signed [63:0] result;

  assign base          = term_op.init ? initial_value : accumulator;
  assign accumulated   = !term_op.product ? base : (term_op.add_term ? base + 72'(term) : base - 72'(term));
  assign result        = sat_result(accumulated, term_op.mode);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) accumulator <= '0;
    else if (term_op.issue) accumulator <= accumulated;
  end

  always_ff @(posedge clk) begin
    if (start) load_held <= diagonal_load;
  end

  assign write_valid = term_op.issue && term_op.write;
  assign write_q     = term_op.dest_q;
  assign write_addr  = term_op.dest;
  assign write_data  = result;

  // Reciprocals of the diagonal

  estimator_solve_divider divider (
    .clk, .rst,
    .start(write_valid && term_op.mode == MODE_DIAG), .start_index(term_op.dest[2:0]),
    .divisor(result[46:0]),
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

  // Report each weight and the end of the program, saturated to 24 bits a cycle after the write
  logic               weight_valid, weight_last;
  logic [3:0]         weight_index;
  logic signed [47:0] weight;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      weight_valid <= 1'b0;
      weight_last  <= 1'b0;
      weight_index <= '0;
      weight       <= '0;
      out_valid    <= 1'b0;
      out_index    <= '0;
      out_data     <= '0;
      done         <= 1'b0;
    end else begin
      weight_valid <= write_valid && term_op.out;
      weight_last  <= term_op.issue && term_op.last;
      weight_index <= {term_op.dest[2:0], term_op.dest_q};
      weight       <= result[47:0];
      out_valid    <= weight_valid;
      out_index    <= weight_index;
      if (weight > 48'sd8388607) out_data <= 24'h7FFFFF;
      else if (weight < -48'sd8388608) out_data <= 24'h800000;
      else out_data <= weight[23:0];
      done <= weight_last;
    end
  end

  logic unused_engine;

  assign unused_engine = ^{term_op.init_addr, term_op.b_addr, term_op.a_addr, term_op.b_inv, term_op.negate1,
                           term_op.shift36, term_op.single, term_op.a_sel0, term_op.a_sel1, term_op.b_sel0,
                           term_op.b_sel1, term_op.init_y, term_op.init_zero, term_op.add_load, term_op.dest[6:3]};

`ifndef SYNTHESIS
  // Catch a program that reads a reciprocal before the divider has written it
  always @(posedge clk) begin
    if (fetch_op.issue && fetch_op.product && fetch_op.b_inv && !inverse_valid[fetch_op.b_addr[2:0]] &&
        !(divide_done && divide_index == fetch_op.b_addr[2:0]))
      $error("estimator_solve_engine: reciprocal %0d read before it is ready", fetch_op.b_addr[2:0]);
  end
`endif

endmodule
