// Residual measure, total and spectrum ratios

module estimator_measure (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        solvable,
  input  logic [99:0] cross_energy,
  input  logic [99:0] auto_side,
  input  logic [83:0] r0_energy,
  input  logic [99:0] auto_energy,
  input  logic [47:0] rx_power,
  input  logic [47:0] ref_power,
  output logic        done,
  output logic [31:0] rho,
  output logic [31:0] total,
  output logic [31:0] spectrum
);

  // rho = 2^28 C / A, spectrum = 2^16 S / r0'^2, total = 2^28 Pd / Px
  logic        rho_done, spectrum_done, total_done;
  logic [31:0] rho_quotient, spectrum_quotient, total_quotient;
  logic        keep_solvable;

  estimator_divider #(.WIDTH(100)) rho_divider (
    .clk, .rst, .start, .high({4'd0, cross_energy[99:4]}), .low({cross_energy[3:0], 28'd0}),
    .divisor(auto_energy), .done(rho_done), .quotient(rho_quotient)
  );

  estimator_divider #(.WIDTH(84)) spectrum_divider (
    .clk, .rst, .start, .high(auto_side[99:16]), .low({auto_side[15:0], 16'd0}),
    .divisor(r0_energy), .done(spectrum_done), .quotient(spectrum_quotient)
  );

  estimator_divider #(.WIDTH(48)) total_divider (
    .clk, .rst, .start, .high({4'd0, rx_power[47:4]}), .low({rx_power[3:0], 28'd0}),
    .divisor(ref_power), .done(total_done), .quotient(total_quotient)
  );

`ifndef SYNTHESIS
  // Flag a start while a division runs, which the schedule does not allow
  logic running;

  always @(posedge clk or posedge rst) begin
    if (rst) running <= 1'b0;
    else if (start) running <= 1'b1;
    else if (rho_done) running <= 1'b0;
  end

  always @(posedge clk) begin
    if (start && running && !rho_done)
      $error("leakage_estimator: division started while one runs");
  end
`endif

  logic unused_done;

  assign unused_done = spectrum_done ^ total_done;

  // All three take the same number of cycles
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      keep_solvable <= 1'b0;
      done          <= 1'b0;
      rho           <= '0;
      total         <= '0;
      spectrum      <= '0;
    end else begin
      if (start) keep_solvable <= solvable;
      done <= rho_done;
      if (rho_done) begin
        rho      <= keep_solvable ? rho_quotient : 32'd0;
        spectrum <= keep_solvable ? spectrum_quotient : 32'd0;
        total    <= total_quotient;
      end
    end
  end

endmodule
