// Tap controller supervisor rules

module tap_supervisor #(
  parameter int VARIANT = 0
) (
  input  logic        dp_clk,
  input  logic        dp_rst,

  // Settings in force
  input  logic [3:0]  window_log2,
  input  logic [15:0] div_margin,
  input  logic [15:0] dig_margin,
  input  logic [15:0] ref_floor,

  // Controller state
  input  logic        judging,
  input  logic        remeasure,
  input  logic        baseline_valid,
  input  logic [31:0] baseline,
  input  logic        history_full,
  input  logic        canceller_active,

  // Window results
  input  logic        det_valid,
  input  logic        det_solvable,
  input  logic [31:0] det_rho,
  input  logic [31:0] det_total,
  input  logic [47:0] det_rx_power,
  input  logic [47:0] det_ref_power,
  input  logic [47:0] det_out_power,
  input  logic        det_ref_stale,
  input  logic        det_ref_lost,
  input  logic        det_precancelled,

  // Decision
  output logic        decide_valid,
  output logic [2:0]  trigger,
  output logic        restart_snapshot,
  output logic        residual_valid,
  output logic [31:0] residual
);

  localparam logic [2:0] TRIGGER_NONE       = 3'd0;
  localparam logic [2:0] TRIGGER_DIVERGENCE = 3'd1;
  localparam logic [2:0] TRIGGER_DIGITAL    = 3'd2;
  localparam logic [2:0] TRIGGER_LOST       = 3'd3;
  localparam logic [2:0] TRIGGER_STALLED    = 3'd4;

  // Half the window's samples is 2^(window_log2 - 1) in A and 2^window_log2 in B
  localparam int HALF_OFFSET = (VARIANT == 0) ? 1 : 0;

  // Stage flags, one per cycle after det_valid
  logic [6:0] stage;

  // Window and state taken at det_valid
  logic        solvable, ref_lost, ref_stale, precancelled;
  logic        in_remeasure, base_valid, full, active;
  logic [3:0]  log2;
  logic [15:0] floor_setting;
  logic [31:0] rho, total;
  logic [47:0] ref_power, out_power, floor_power;

  // Multiplicands and their triples
  logic [47:0] rx_power;
  logic [49:0] rx_triple;
  logic [31:0] base;
  logic [33:0] base_triple;
  logic [15:0] rx_margin, base_margin;

  // Partial products, high and low byte of each margin
  logic [55:0] rx_high, rx_low;
  logic [39:0] base_high, base_low;

  logic [63:0] rx_product;
  logic [35:0] base_scaled;

  logic [31:0] uncorrelated, allowance;
  logic [32:0] threshold;
  logic        lost, digital_over;

  // Multiple of a multiplicand for one radix-4 digit
  function automatic logic [49:0] rx_multiple(input logic [1:0] digit, input logic [47:0] value,
                                              input logic [49:0] triple);
    case (digit)
      2'd0:    return '0;
      2'd1:    return {2'b00, value};
      2'd2:    return {1'b0, value, 1'b0};
      default: return triple;
    endcase
  endfunction

  function automatic logic [33:0] base_multiple(input logic [1:0] digit, input logic [31:0] value,
                                                input logic [33:0] triple);
    case (digit)
      2'd0:    return '0;
      2'd1:    return {2'b00, value};
      2'd2:    return {1'b0, value, 1'b0};
      default: return triple;
    endcase
  endfunction

  // Scale the uncorrelated power by 128 over half the window's samples, saturated
  function automatic logic [31:0] noise_scale(input logic [31:0] value, input logic [3:0] window);
    logic [33:0] wide;
    case (4'(window - 4'(HALF_OFFSET)))
      4'd5:    wide = {value, 2'b00};
      4'd6:    wide = {1'b0, value, 1'b0};
      4'd7:    wide = {2'b00, value};
      4'd8:    wide = {3'b000, value[31:1]};
      4'd9:    wide = {4'h0, value[31:2]};
      default: wide = {5'h00, value[31:3]};
    endcase
    return (wide[33:32] != '0) ? 32'hffff_ffff : wide[31:0];
  endfunction

  // Reference floor of the window, the setting times half the samples times 4096
  function automatic logic [47:0] floor_scale(input logic [15:0] value, input logic [3:0] window);
    case (4'(window - 4'(HALF_OFFSET)))
      4'd5:    return {15'h0000, value, 17'h00000};
      4'd6:    return {14'h0000, value, 18'h00000};
      4'd7:    return {13'h0000, value, 19'h00000};
      4'd8:    return {12'h000, value, 20'h00000};
      4'd9:    return {11'h000, value, 21'h000000};
      default: return {10'h000, value, 22'h000000};
    endcase
  endfunction

  // Pipeline flags
  always_ff @(posedge dp_clk) begin
    if (dp_rst)
      stage <= '0;
    else
      stage <= {stage[5:0], det_valid & judging};
  end

  // Take the window, the state and the settings at det_valid
  // The next det_valid may come 8 cycles later at the earliest, because it overwrites these registers.
  // The estimator gives one every 128 cycles or more.
  always_ff @(posedge dp_clk) begin
    if (det_valid) begin
      solvable      <= det_solvable;
      ref_lost      <= det_ref_lost;
      ref_stale     <= det_ref_stale;
      precancelled  <= det_precancelled;
      in_remeasure  <= remeasure;
      base_valid    <= baseline_valid;
      full          <= history_full;
      active        <= canceller_active;
      log2          <= window_log2;
      floor_setting <= ref_floor;
      rho           <= det_rho;
      total         <= det_total;
      ref_power     <= det_ref_power;
      out_power     <= det_out_power;
      rx_power      <= det_rx_power;
      rx_triple     <= {2'b00, det_rx_power} + {1'b0, det_rx_power, 1'b0};
      base          <= baseline;
      base_triple   <= {2'b00, baseline} + {1'b0, baseline, 1'b0};
    end
  end

  // Multiply by the margins, two bits a round, most significant first
  always_ff @(posedge dp_clk) begin
    if (det_valid) begin
      rx_margin   <= dig_margin;
      base_margin <= det_precancelled ? div_margin - 16'd4096 : div_margin;
      rx_high     <= '0;
      rx_low      <= '0;
      base_high   <= '0;
      base_low    <= '0;
    end else if (stage[3:0] != '0) begin
      rx_margin   <= {rx_margin[13:8], 2'b00, rx_margin[5:0], 2'b00};
      base_margin <= {base_margin[13:8], 2'b00, base_margin[5:0], 2'b00};
      rx_high     <= {rx_high[53:0], 2'b00} + 56'(rx_multiple(rx_margin[15:14], rx_power, rx_triple));
      rx_low      <= {rx_low[53:0], 2'b00} + 56'(rx_multiple(rx_margin[7:6], rx_power, rx_triple));
      base_high   <= {base_high[37:0], 2'b00} + 40'(base_multiple(base_margin[15:14], base, base_triple));
      base_low    <= {base_low[37:0], 2'b00} + 40'(base_multiple(base_margin[7:6], base, base_triple));
    end
  end

  // Join the halves, judge the reference and the noise allowance
  always_ff @(posedge dp_clk) begin
    if (stage[0]) begin
      uncorrelated <= (total > rho) ? total - rho : '0;
      floor_power  <= floor_scale(floor_setting, log2);
    end
    if (stage[1]) begin
      allowance <= noise_scale(uncorrelated, log2);
      lost      <= ref_lost || !solvable || ref_power < floor_power;
    end
    if (stage[4]) begin
      rx_product   <= {rx_high, 8'h00} + 64'(rx_low);
      base_scaled  <= 36'(({base_high, 8'h00} + 48'(base_low)) >> 12);
    end
    if (stage[5]) begin
      // Keep the carry of the sum, so that a threshold beyond 32 bits acts as one saturated at 2^32 - 1
      threshold    <= {1'b0, (base_scaled[35:32] != '0) ? 32'hffff_ffff : base_scaled[31:0]} + {1'b0, allowance};
      digital_over <= {4'h0, out_power, 12'h000} > rx_product;
    end
  end

  // Apply the rules in the model's order
  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      decide_valid     <= 1'b0;
      trigger          <= TRIGGER_NONE;
      restart_snapshot <= 1'b0;
      residual_valid   <= 1'b0;
      residual         <= '0;
    end else begin
      decide_valid     <= stage[6];
      trigger          <= TRIGGER_NONE;
      restart_snapshot <= 1'b0;
      residual_valid   <= 1'b0;
      if (stage[6]) begin
        if (lost) begin
          restart_snapshot <= in_remeasure;
          if (!in_remeasure)
            trigger <= TRIGGER_LOST;
        end else if (!in_remeasure && !ref_stale) begin
          residual_valid <= 1'b1;
          residual       <= rho;

          if (base_valid && {1'b0, rho} > threshold)
            trigger <= TRIGGER_DIVERGENCE;
          else if (active && !precancelled && digital_over)
            trigger <= TRIGGER_DIGITAL;
          else if (full)
            trigger <= TRIGGER_STALLED;
        end
      end
    end
  end

endmodule
