// Saturating 32-bit quotient, two bits per three cycles

module estimator_divider #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [WIDTH-1:0] high,
  input  logic [31:0]      low,
  input  logic [WIDTH-1:0] divisor,
  output logic             done,
  output logic [31:0]      quotient
);

  // The remainder R stays below D, so the trial 4R + b and 3D fit in FULL bits, cut in three segments
  localparam int FULL = WIDTH + 2;
  // The top segment also decodes the choice, so it gets the fewest bits and the middle one the most
  localparam int SA   = FULL / 3;
  localparam int SB   = SA + 3 * (FULL - SA) / 5;
  localparam int W0   = SA;
  localparam int W1   = SB - SA;
  localparam int W2   = FULL - SB;
  localparam int WM   = W1;

  // Each pass takes three phases, one segment each. A phase takes its segment of the last pass's
  // chosen candidate, shifts it into the new trial and subtracts D, 2D and 3D from it, so the choice
  // never has to be assembled across the full width in one cycle.
  logic            busy;
  logic [1:0]      phase;
  logic [4:0]      pass;
  logic            check;
  logic [31:0]     bits;
  logic [29:0]     digits;
  logic            saturate;
  logic [2:0]      low_fits, low_signs, mid_signs, top_signs;
  logic            check0, check1, check2;
  logic            run0, run1, run2;
  logic            shift0;
  logic            finishing;
  logic [FULL-1:0] single, double, triple;
  logic            triple_carry;
  logic [W0-1:0]   trial0;
  logic [W1-1:0]   trial1;
  logic [W2-1:0]   trial2;
  logic [1:0]      carry_bits0, carry_bits1;
  logic [2:0]      borrow0, borrow1;
  logic [2:0][W0-1:0] diff0;
  logic [2:0][W1-1:0] diff1;
  logic [2:0][W2-1:0] diff2;

  // Pick a segment of the chosen candidate: the trial kept, or D, 2D or 3D subtracted. The three signs
  // are ordered, so two levels of two-way selects do.
  function automatic logic [WM-1:0] pick(logic [2:0] fits, logic [WM-1:0] keep, logic [WM-1:0] one,
                                         logic [WM-1:0] two, logic [WM-1:0] three);
    return fits[1] ? (fits[2] ? three : two) : (fits[0] ? one : keep);
  endfunction

  logic [W1-1:0] chosen1, next1, kept1;
  logic [W2-1:0] chosen2, next2, kept2;

  assign chosen1 = pick(~mid_signs, trial1, diff1[0], diff1[1], diff1[2]);
  assign chosen2 = W2'(pick(~top_signs, WM'(trial2), WM'(diff2[0]), WM'(diff2[1]), WM'(diff2[2])));

  // Form the low segment's next trial and its three differences for all four candidates in phase 1,
  // while the candidates and the dividend bits stand still, so that phase 0 only picks one of them
  logic [3:0][W0-1:0]      candidate, ahead_next;
  logic [3:0][2:0][W0-1:0] ahead_diff;
  logic [3:0][2:0]         ahead_borrow;
  logic [3:0][1:0]         ahead_top;

  assign candidate = {diff0[2], diff0[1], diff0[0], trial0};

  function automatic logic [W0-1:0] pick_low(logic [2:0] fits, logic [3:0][W0-1:0] value);
    return fits[1] ? (fits[2] ? value[3] : value[2]) : (fits[0] ? value[1] : value[0]);
  endfunction

  function automatic logic [2:0] pick_borrow(logic [2:0] fits, logic [3:0][2:0] value);
    return fits[1] ? (fits[2] ? value[3] : value[2]) : (fits[0] ? value[1] : value[0]);
  endfunction

  function automatic logic [1:0] pick_top(logic [2:0] fits, logic [3:0][1:0] value);
    return fits[1] ? (fits[2] ? value[3] : value[2]) : (fits[0] ? value[1] : value[0]);
  endfunction

  for (genvar c = 0; c < 4; c++) begin : ahead
    logic [W0-1:0]    trial, trial_held;
    logic [2:0][W0:0] difference, difference_held;
    logic [1:0]       top_held;

    assign trial         = {candidate[c][W0-3:0], bits[31:30]};
    assign difference[0] = {1'b0, trial} - {1'b0, single[SA-1:0]};
    assign difference[1] = {1'b0, trial} - {1'b0, double[SA-1:0]};
    assign difference[2] = {1'b0, trial} - {1'b0, triple[SA-1:0]};

    always_ff @(posedge clk) begin
      if (check1 || run1) begin
        trial_held      <= trial;
        top_held        <= candidate[c][W0-1:W0-2];
        difference_held <= difference;
      end
    end

    assign ahead_next[c]   = trial_held;
    assign ahead_top[c]    = top_held;
    assign ahead_diff[c]   = {difference_held[2][W0-1:0], difference_held[1][W0-1:0], difference_held[0][W0-1:0]};
    assign ahead_borrow[c] = {difference_held[2][W0], difference_held[1][W0], difference_held[0][W0]};
  end

  assign next1 = {kept1[W1-3:0], carry_bits0};
  assign next2 = {kept2[W2-3:0], carry_bits1};

  // Saturate when the quotient reaches 2^32, that is when the high part is at least D, which includes D = 0
  logic [W0:0] check_low;
  logic [W1:0] check_mid;
  logic [W2:0] check_top;
  logic        check_borrow;

  assign check_low = {1'b0, trial0} - {1'b0, single[SA-1:0]};
  assign check_mid = {1'b0, trial1} - {1'b0, single[SB-1:SA]} - (W1+1)'(check_borrow);
  assign check_top = {1'b0, trial2} - {1'b0, single[FULL-1:SB]} - (W2+1)'(check_borrow);

  logic unused_top;

  assign unused_top = ^kept2[W2-1:W2-2];

  logic [2:0][W1:0] mid_diff;
  logic [2:0][W2:0] top_diff;
  logic [2:0]       negative;
  logic [1:0]       digit;

  for (genvar k = 0; k < 3; k++) begin : subtract
    logic [FULL-1:SA] multiple;

    assign multiple    = k == 0 ? single[FULL-1:SA] : (k == 1 ? double[FULL-1:SA] : triple[FULL-1:SA]);
    assign mid_diff[k] = {1'b0, next1} - {1'b0, multiple[SB-1:SA]} - (W1+1)'(borrow0[k]);
    assign top_diff[k] = {1'b0, next2} - {1'b0, multiple[FULL-1:SB]} - (W2+1)'(borrow1[k]);
    assign negative[k] = top_diff[k][W2];
  end


  logic [W0:0] triple_low;
  logic [W1:0] triple_mid;

  // Keep the digit and the signs out of the reset and mux logic, so only the sign decode sits behind the
  // carry chain
  always_ff @(posedge clk) begin
    if (!busy) digit <= 2'b00;
    else if (run2) digit <= {!negative[1], !negative[2] || (negative[1] && !negative[0])};
  end

  // Give each segment's picks the signs in a copy of their own, and the low segment two, one of them
  // complemented. Each copy is cleared in a different phase of the check pass, so synthesis merges none
  // of them, and the digit register, which feeds the digits alone, shares no logic with a pick.
  always_ff @(posedge clk) begin
    if (check0) top_signs <= 3'b111;
    else if (run2) top_signs <= negative;
    if (check1) mid_signs <= 3'b111;
    else if (run2) mid_signs <= negative;
    if (check2) begin
      low_fits <= 3'b000;
      low_signs <= 3'b111;
    end else if (run2) begin
      low_fits <= ~negative;
      low_signs <= negative;
    end
  end

  // Decode the phases a cycle ahead, because each one enables a hundred or more registers. The check
  // pass comes first, then sixteen passes, each of phases 0, 1 and 2.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      check0 <= 1'b0;
      check1 <= 1'b0;
      check2 <= 1'b0;
      run0   <= 1'b0;
      run1   <= 1'b0;
      run2   <= 1'b0;
      shift0 <= 1'b0;
    end else begin
      check0 <= !busy && start;
      check1 <= check0;
      check2 <= check1;
      run0   <= check2 || (run2 && pass != 5'd15);
      run1   <= run0;
      run2   <= run1;
      shift0 <= run2 && pass != 5'd15;
    end
  end

  assign triple_low = {1'b0, single[SA-1:0]} + {1'b0, double[SA-1:0]};
  assign triple_mid = {1'b0, single[SB-1:SA]} + {1'b0, double[SB-1:SA]} + (W1+1)'(triple_carry);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy         <= 1'b0;
      phase        <= '0;
      pass         <= '0;
      check        <= 1'b0;
      bits         <= '0;
      digits       <= '0;
      saturate     <= 1'b0;
      finishing    <= 1'b0;
      check_borrow <= 1'b0;
      single       <= '0;
      double       <= '0;
      triple       <= '0;
      triple_carry <= 1'b0;
      trial0       <= '0;
      trial1       <= '0;
      trial2       <= '0;
      carry_bits0  <= '0;
      carry_bits1  <= '0;
      kept1        <= '0;
      kept2        <= '0;
      borrow0      <= '0;
      borrow1      <= '0;
      diff0        <= '0;
      diff1        <= '0;
      diff2        <= '0;
      done         <= 1'b0;
      quotient     <= '0;
    end else begin
      done <= 1'b0;
      if (finishing) begin
        finishing <= 1'b0;
        done      <= 1'b1;
        quotient  <= saturate ? 32'hFFFF_FFFF : {digits, digit};
      end

      // Follow the operands while idle, so that start enables none of the wide registers
      if (!busy) begin
        if (start) busy <= 1'b1;
        phase    <= '0;
        pass     <= '0;
        check    <= 1'b1;
        bits     <= low;
        trial0   <= W0'({2'b00, high});
        trial1   <= W1'({2'b00, high} >> SA);
        trial2   <= W2'({2'b00, high} >> SB);
        single   <= {2'b00, divisor};
        double   <= {1'b0, divisor, 1'b0};
        saturate <= 1'b0;
      end
      if (check0) begin
        triple[SA-1:0] <= triple_low[W0-1:0];
        triple_carry   <= triple_low[W0];
        check_borrow   <= check_low[W0];
      end
      if (shift0) digits <= {digits[27:0], digit};

      // Pick the upper segments now, a phase before they are needed
      if (run0) begin
        kept1       <= chosen1;
        kept2       <= chosen2;
        trial0      <= pick_low(low_fits, ahead_next);
        carry_bits0 <= pick_top(low_fits, ahead_top);
        diff0       <= {pick_low(~low_signs, {ahead_diff[3][2], ahead_diff[2][2], ahead_diff[1][2], ahead_diff[0][2]}),
                        pick_low(~low_signs, {ahead_diff[3][1], ahead_diff[2][1], ahead_diff[1][1], ahead_diff[0][1]}),
                        pick_low(low_fits, {ahead_diff[3][0], ahead_diff[2][0], ahead_diff[1][0], ahead_diff[0][0]})};
        borrow0     <= pick_borrow(low_fits, ahead_borrow);
        bits        <= {bits[29:0], 2'b00};
      end
      if (check1) begin
        triple[SB-1:SA] <= triple_mid[W1-1:0];
        triple_carry    <= triple_mid[W1];
        check_borrow    <= check_mid[W1];
      end
      if (run1) begin
        trial1      <= next1;
        carry_bits1 <= kept1[W1-1:W1-2];
        diff1       <= {mid_diff[2][W1-1:0], mid_diff[1][W1-1:0], mid_diff[0][W1-1:0]};
        borrow1     <= {mid_diff[2][W1], mid_diff[1][W1], mid_diff[0][W1]};
      end
      if (check2) begin
        triple[FULL-1:SB] <= single[FULL-1:SB] + double[FULL-1:SB] + W2'(triple_carry);
        if (!check_top[W2]) saturate <= 1'b1;
      end
      if (run2) begin
        trial2 <= next2;
        diff2  <= {top_diff[2][W2-1:0], top_diff[1][W2-1:0], top_diff[0][W2-1:0]};
      end

      // Step the phase and the pass
      if (busy) begin
        phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
        if (phase == 2'd2) begin
          if (check) check <= 1'b0;
          else       pass  <= pass + 5'd1;
          if (!check && pass == 5'd15) begin
            busy      <= 1'b0;
            finishing <= 1'b1;
          end
        end
      end
    end
  end

endmodule
