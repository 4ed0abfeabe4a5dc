`timescale 1ps/1ps
// ODDRX1F simulation model

module ODDRX1F (SCLK, RST, D0, D1, Q);
  // GSR is kept for port compatibility only
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */

  input  SCLK;
  input  RST;
  input  D0;
  input  D1;
  output Q;

  reg first;
  reg second;

  initial begin
    first  = 1'b0;
    second = 1'b0;
  end

  // D0 goes out while SCLK is high, D1 while it is low
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;

endmodule
