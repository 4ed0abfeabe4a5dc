// Normalized correlation energies

module estimator_energy (
  input  logic        clk,
  input  logic        rst,

  input  logic        r0_valid,
  input  logic [47:0] r0,
  input  logic        word_valid,
  input  logic [5:0]  word_id,
  input  logic [47:0] word,

  output logic        done,
  output logic        solvable,
  output logic [99:0] cross_energy,
  output logic [99:0] auto_side,
  output logic [83:0] r0_energy,
  output logic [99:0] auto_energy,
  output logic        out_of_range
);

  localparam int CROSS_WORDS = 16;
  localparam int AUTO_WORDS  = 14;

  typedef enum logic [1:0] {NONE, CROSS, AUTO, R0} kind_t;

  function automatic kind_t word_kind(logic [5:0] id);
    if (id < 6'd16) return CROSS;
    if (id == 6'd16) return R0;
    if (id >= 6'd18 && id < 6'd32) return AUTO;
    return NONE;
  endfunction

  // Take the normalization from r0, as shift_round by bitlen(r0) - 30, over three cycles
  logic [47:0] r0_hold;
  logic [2:0]  r0_stage;
  logic        top_half, top_quarter;
  logic [15:1] r0_part;
  logic [5:0]  shift;

  function automatic logic [3:0] msb16(logic [15:1] value);
    logic [7:1] byte_part;
    logic [3:1] nibble;
    logic [3:0] position;
    position[3] = |value[15:8];
    byte_part = position[3] ? value[15:9] : value[7:1];
    position[2] = |byte_part[7:4];
    nibble = position[2] ? byte_part[7:5] : byte_part[3:1];
    position[1] = |nibble[3:2];
    position[0] = position[1] ? nibble[3] : nibble[1];
    return position;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      r0_hold     <= '0;
      r0_stage    <= '0;
      top_half    <= 1'b0;
      top_quarter <= 1'b0;
      r0_part     <= '0;
      shift       <= '0;
      solvable    <= 1'b0;
    end else begin
      r0_stage <= {r0_stage[1:0], r0_valid};
      if (r0_valid) r0_hold <= r0;
      if (r0_stage[0]) begin
        top_half    <= |r0_hold[47:32];
        top_quarter <= (|r0_hold[47:32]) ? 1'b0 : |r0_hold[31:16];
        r0_part     <= (|r0_hold[47:32]) ? r0_hold[47:33] : ((|r0_hold[31:16]) ? r0_hold[31:17] : r0_hold[15:1]);
        solvable    <= r0_hold != '0;
      end
      if (r0_stage[1]) shift <= {top_half, top_quarter, msb16(r0_part)};
    end
  end

  // Scale each word by 2^(29 - shift), rounding a right shift half up
  kind_t              n0_kind, n1_kind, n2_kind, n3_kind;
  logic [47:0]        n0_value;
  logic signed [48:0] n1_value;
  logic signed [77:0] n2_value;
  logic signed [47:0] n3_value;
  logic [48:0]        round_bit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)              round_bit <= '0;
    else if (r0_stage[2]) round_bit <= shift >= 6'd30 ? 49'd1 << (shift - 6'd30) : 49'd0;
  end
  logic signed [77:0] fine;

  logic unused_fine;

  assign unused_fine = ^fine[77:64];
  assign fine      = n2_value >>> shift[2:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      n0_kind      <= NONE;
      n0_value     <= '0;
      n1_kind      <= NONE;
      n2_kind      <= NONE;
      n3_kind      <= NONE;
      n1_value     <= '0;
      n2_value     <= '0;
      n3_value     <= '0;
      out_of_range <= 1'b0;
    end else begin
      if (word_valid) n0_kind <= word_kind(word_id);
      else            n0_kind <= NONE;
      n0_value <= word;

      n1_kind  <= n0_kind;
      n1_value <= $signed({n0_value[47], n0_value}) + $signed(round_bit);

      n2_kind  <= n1_kind;
      n2_value <= $signed({n1_value, 29'd0}) >>> {shift[5:3], 3'd0};

      n3_kind  <= n2_kind;
      n3_value <= fine[47:0];
      if (r0_valid)
        out_of_range <= 1'b0;
      else if (n2_kind != NONE && fine[63:47] != {17{fine[47]}})
        out_of_range <= 1'b1;
    end
  end

  // Square in 17-bit pieces, w = a2 2^34 + a1 2^17 + a0
  logic signed [17:0] a0, a1, a2;
  logic signed [35:0] p00, p01, p11, p02, p12, p22;
  kind_t              s1_kind, s2_kind;

  always_ff @(posedge clk) begin
    a0 <= {1'b0, n3_value[16:0]};
    a1 <= {1'b0, n3_value[33:17]};
    a2 <= {{4{n3_value[47]}}, n3_value[47:34]};
  end

  dsp_mult18 mult00 (.clk, .a(a0), .b(a0), .p(p00));
  dsp_mult18 mult01 (.clk, .a(a0), .b(a1), .p(p01));
  dsp_mult18 mult11 (.clk, .a(a1), .b(a1), .p(p11));
  dsp_mult18 mult02 (.clk, .a(a0), .b(a2), .p(p02));
  dsp_mult18 mult12 (.clk, .a(a1), .b(a2), .p(p12));
  dsp_mult18 mult22 (.clk, .a(a2), .b(a2), .p(p22));

  // Carry the word kind down the squarer, one-hot at the last stage
  logic s3_cross, s3_auto, s3_r0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s1_kind  <= NONE;
      s2_kind  <= NONE;
      s3_cross <= 1'b0;
      s3_auto  <= 1'b0;
      s3_r0    <= 1'b0;
    end else begin
      s1_kind  <= n3_kind;
      s2_kind  <= s1_kind;
      s3_cross <= s2_kind == CROSS;
      s3_auto  <= s2_kind == AUTO;
      s3_r0    <= s2_kind == R0;
    end
  end

  // Form the five 17-bit columns of the square
  logic signed [41:0] column_now [5];

  always_ff @(posedge clk) begin
    column_now[0] <= 42'(p00);
    column_now[1] <= 42'(p01) <<< 1;
    column_now[2] <= 42'(p11) + (42'(p02) <<< 1);
    column_now[3] <= 42'(p12) <<< 1;
    column_now[4] <= 42'(p22);
  end

  // Sum the columns of the cross and autocorrelation energies, keep r0's own
  logic               clear;
  logic signed [41:0] cross_column [5];
  logic signed [41:0] auto_column [5];
  logic signed [41:0] r0_column [5];
  logic [4:0]         cross_count;
  logic [4:0]         auto_count;
  logic               r0_seen;
  logic               energies_ready;
  logic               combine_load;
  logic               combining;
  logic               combined;
  logic [2:0]         combine_step;

  assign clear          = r0_stage[0];
  assign energies_ready = cross_count == 5'(CROSS_WORDS) && auto_count == 5'(AUTO_WORDS) && r0_seen;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      cross_column[j] <= (clear ? 42'sd0 : cross_column[j]) + (s3_cross ? column_now[j] : 42'sd0);
      auto_column[j]  <= (clear ? 42'sd0 : auto_column[j]) + (s3_auto ? column_now[j] : 42'sd0);
      if (s3_r0) r0_column[j] <= column_now[j];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cross_count <= '0;
      auto_count  <= '0;
      r0_seen     <= 1'b0;
    end else if (clear) begin
      cross_count <= '0;
      auto_count  <= '0;
      r0_seen     <= 1'b0;
    end else begin
      if (s3_cross) cross_count <= cross_count + 5'd1;
      if (s3_auto) auto_count <= auto_count + 5'd1;
      if (s3_r0) r0_seen <= 1'b1;
    end
  end

  // Copy the columns out once complete and resolve them 17 bits at a time into C, the one-sided
  // sum S, r0'^2 and A = r0'^2 + 2S
  logic signed [41:0] cross_shift [5];
  logic signed [41:0] auto_shift [5];
  logic signed [41:0] r0_shift [5];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      cross_shift[j] <= combine_load ? cross_column[j] : (j < 4 ? cross_shift[(j + 1) % 5] : 42'sd0);
      auto_shift[j]  <= combine_load ? auto_column[j] : (j < 4 ? auto_shift[(j + 1) % 5] : 42'sd0);
      r0_shift[j]    <= combine_load ? r0_column[j] : (j < 4 ? r0_shift[(j + 1) % 5] : 42'sd0);
    end
  end

  logic signed [44:0] cross_carry, auto_carry, r0_carry, all_carry;
  logic signed [44:0] cross_next, auto_next, r0_next, all_next;
  logic [67:0]        cross_digits, auto_digits, r0_digits, all_digits;

  assign cross_next = 45'(cross_shift[0]) + cross_carry;
  assign auto_next  = 45'(auto_shift[0]) + auto_carry;
  assign r0_next    = 45'(r0_shift[0]) + r0_carry;
  assign all_next   = 45'(r0_shift[0]) + (45'(auto_shift[0]) <<< 1) + all_carry;

  logic unused_carry;

  assign unused_carry = ^{cross_next[44:32], auto_next[44:32], r0_next[44:16], all_next[44:32]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      combine_load  <= 1'b0;
      combining     <= 1'b0;
      combined      <= 1'b0;
      combine_step  <= '0;
      cross_carry   <= '0;
      auto_carry    <= '0;
      r0_carry      <= '0;
      all_carry     <= '0;
      cross_digits  <= '0;
      auto_digits   <= '0;
      r0_digits     <= '0;
      all_digits    <= '0;
      cross_energy  <= '0;
      auto_side     <= '0;
      r0_energy     <= '0;
      auto_energy   <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      combine_load <= 1'b0;
      if (clear) begin
        combined <= 1'b0;
      end else if (energies_ready && !combined) begin
        combine_load <= 1'b1;
        combined     <= 1'b1;
      end
      if (combine_load) begin
        combining    <= 1'b1;
        combine_step <= '0;
        cross_carry  <= '0;
        auto_carry   <= '0;
        r0_carry     <= '0;
        all_carry    <= '0;
      end else if (combining) begin
        cross_carry  <= cross_next >>> 17;
        auto_carry   <= auto_next >>> 17;
        r0_carry     <= r0_next >>> 17;
        all_carry    <= all_next >>> 17;
        cross_digits <= {cross_next[16:0], cross_digits[67:17]};
        auto_digits  <= {auto_next[16:0], auto_digits[67:17]};
        r0_digits    <= {r0_next[16:0], r0_digits[67:17]};
        all_digits   <= {all_next[16:0], all_digits[67:17]};
        combine_step <= combine_step + 3'd1;
        if (combine_step == 3'd4) begin
          combining     <= 1'b0;
          done <= 1'b1;
          cross_energy  <= {cross_next[31:0], cross_digits};
          auto_side     <= {auto_next[31:0], auto_digits};
          r0_energy     <= {r0_next[15:0], r0_digits};
          auto_energy   <= {all_next[31:0], all_digits};
        end
      end
    end
  end

endmodule
