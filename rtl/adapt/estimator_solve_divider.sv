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

  logic [58:0] quotient_high;

  // The dividend 2^60 is a single 1 in the top base-4 digit, so the first digit is D == 1 and every later
  // trial is 4R with R < D < 2^47. The three trial subtractions then start straight from registers.
  logic        busy, prepare;
  logic [4:0]  step;
  logic [46:0] single;
  logic [48:0] triple;
  logic [46:0] remainder;
  logic [55:0] bits;
  logic [48:0] trial;
  logic [49:0] less_one, less_two, less_three;
  logic [1:0]  digit;
  logic [46:0] next;

  assign trial      = {remainder, 2'b00};
  assign less_one   = {1'b0, trial} - {3'b000, single};
  assign less_two   = {1'b0, trial} - {2'b00, single, 1'b0};
  assign less_three = {1'b0, trial} - {1'b0, triple};

  // Form the three subtractions a second time for the upper remainder bits, from complemented copies of
  // D and 3D that Yosys cannot merge with the originals, which halves the fanout of each sign
  logic [46:0] single_inverse;
  logic [48:0] triple_inverse;
  logic [49:0] upper_one, upper_two, upper_three;

  always_ff @(posedge clk) begin
    if (start) single_inverse <= ~divisor;
    if (prepare) triple_inverse <= ~(49'(single) + {1'b0, single, 1'b0});
  end

  assign upper_one   = {1'b0, trial} + {3'b111, single_inverse} + 50'd1;
  assign upper_two   = {1'b0, trial} + {2'b11, single_inverse, 1'b1} + 50'd1;
  assign upper_three = {1'b0, trial} + {1'b1, triple_inverse} + 50'd1;

  // Select the new remainder in two levels, since the three signs are ordered
  logic [23:0] low_pick, high_pick;
  logic [46:24] upper_low_pick, upper_high_pick;

  assign low_pick        = !less_one[49] ? less_one[23:0] : trial[23:0];
  assign high_pick       = !less_three[49] ? less_three[23:0] : less_two[23:0];
  assign upper_low_pick  = !upper_one[49] ? upper_one[46:24] : trial[46:24];
  assign upper_high_pick = !upper_three[49] ? upper_three[46:24] : upper_two[46:24];
  assign next            = {!upper_two[49] ? upper_high_pick : upper_low_pick, !less_two[49] ? high_pick : low_pick};

  // Register the three signs beside the remainder and decode each digit a cycle later. The digit shift
  // register sits near the reciprocal registers, and a decode of the live signs drew them across the die.
  logic [2:0] signs;

  always_ff @(posedge clk) begin
    if (busy) signs <= {less_three[49], less_two[49], less_one[49]};
  end

  assign digit = {!signs[1], !signs[2] || (signs[1] && !signs[0])};

  // Keep the prepare step out of the loop's multiplexers: it clears the upper remainder bits through the
  // register reset and puts the first digit in a register of its own
  logic first_digit;

  always_ff @(posedge clk) begin
    if (start) single <= divisor;
    if (prepare) begin
      triple      <= 49'(single) + {1'b0, single, 1'b0};
      first_digit <= single == 47'd1;
    end
    if (prepare) remainder[46:1] <= '0;
    else if (busy) remainder[46:1] <= next[46:1];
    if (prepare) remainder[0] <= single != 47'd1;
    else if (busy) remainder[0] <= next[0];
    if (busy) bits <= {bits[53:0], digit};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy       <= 1'b0;
      prepare    <= 1'b0;
      step       <= '0;
      done       <= 1'b0;
      done_index <= '0;
      quotient_high <= '0;
    end else begin
      done    <= 1'b0;
      prepare <= start;
      if (start) done_index <= start_index;
      if (prepare) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == 5'd29) begin
          busy     <= 1'b0;
          done     <= 1'b1;
          quotient_high <= {first_digit, bits[55:0], digit};
        end
      end
    end
  end

  // Take the last digit from the signs, which hold until the next division starts
  assign quotient = {quotient_high, digit};

  logic unused_divider;

  assign unused_divider = ^{less_one[48:24], less_two[48:24], less_three[48:24], upper_one[48:47], upper_two[48:47],
                            upper_three[48:47], upper_one[23:0], upper_two[23:0], upper_three[23:0]};

endmodule
