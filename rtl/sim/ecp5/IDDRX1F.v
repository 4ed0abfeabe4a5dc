`timescale 1ps/1ps
// IDDRX1F simulation model

module IDDRX1F (D, SCLK, RST, Q0, Q1);
  // GSR is kept for port compatibility only
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */

  input      D;
  input      SCLK;
  input      RST;
  output reg Q0;
  output reg Q1;

  reg falling;

  initial begin
    Q0      = 1'b0;
    Q1      = 1'b0;
    falling = 1'b0;
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) falling <= 1'b0;
    else     falling <= D;
  end

  // Present both samples at the rising edge, the falling one from the half cycle before
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= D;
      Q1 <= falling;
    end
  end

endmodule
