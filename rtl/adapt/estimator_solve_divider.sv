// Reciprocal divider, floor(2^60 / D) two bits a cycle

module estimator_solve_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [2:0]  start_index,
  input  logic [46:0] divisor,
  output logic        done,
  output logic [2:0]  done_index,
  output logic [60:0] quotient
);

  // The remainder stays below D < 2^47, so the trial 4R + b and 3D fit in 49 bits
  logic        busy;
  logic [4:0]  step;
  logic [46:0] single;
  logic [48:0] triple;
  logic [46:0] remainder;
  logic [58:0] bits;
  logic [48:0] trial;
  logic [49:0] less_one, less_two, less_three;
  logic [1:0]  digit;
  logic [46:0] next;

  assign trial      = {remainder, 2'(step == '0)};
  assign less_one   = {1'b0, trial} - {3'b000, single};
  assign less_two   = {1'b0, trial} - {2'b00, single, 1'b0};
  assign less_three = {1'b0, trial} - {1'b0, triple};

  assign digit = !less_three[49] ? 2'd3 : (!less_two[49] ? 2'd2 : (!less_one[49] ? 2'd1 : 2'd0));
  assign next  = !less_three[49] ? less_three[46:0] :
                 (!less_two[49] ? less_two[46:0] : (!less_one[49] ? less_one[46:0] : trial[46:0]));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy       <= 1'b0;
      step       <= '0;
      single     <= '0;
      triple     <= '0;
      remainder  <= '0;
      bits       <= '0;
      done       <= 1'b0;
      done_index <= '0;
      quotient   <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy       <= 1'b1;
        step       <= '0;
        single     <= divisor;
        triple     <= 49'(divisor) + {1'b0, divisor, 1'b0};
        remainder  <= '0;
        done_index <= start_index;
      end else if (busy) begin
        remainder <= next;
        bits      <= {bits[56:0], digit};
        step      <= step + 5'd1;
        if (step == 5'd30) begin
          busy     <= 1'b0;
          done     <= 1'b1;
          quotient <= {bits, digit};
        end
      end
    end
  end

  logic unused_divider;

  assign unused_divider = ^{less_one[48:47], less_two[48:47], less_three[48:47]};

endmodule
