`timescale 1ps/1ps
// PDPW16KD simulation model

module PDPW16KD (
  DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18,
  DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0, BE3, BE2, BE1, BE0, CEW, CLKW, CSW2, CSW1, CSW0,
  ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
  CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18,
  DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);
  // Only the 36-bit read width is modelled, the others stop the simulation
  parameter DATA_WIDTH_W = 36;
  parameter DATA_WIDTH_R = 36;
  parameter REGMODE      = "NOREG";
  parameter RESETMODE    = "SYNC";
  parameter CSDECODE_W   = "0b000";
  parameter CSDECODE_R   = "0b000";

  // GSR and the reset release are kept for port compatibility only
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR                 = "ENABLED";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  /* verilator lint_on UNUSEDPARAM */

  input  DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18;
  input  DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0;
  input  ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0;
  input  BE3, BE2, BE1, BE0;
  input  CEW, CLKW, CSW2, CSW1, CSW0;
  /* verilator lint_off UNUSEDSIGNAL */
  input  ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0;
  /* verilator lint_on UNUSEDSIGNAL */
  input  CER, OCER, CLKR, CSR2, CSR1, CSR0, RST;
  output DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18;
  output DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0;

  wire [35:0] write_data = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22,
                            DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8,
                            DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  wire [8:0]  write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  wire [3:0]  byte_enable   = {BE3, BE2, BE1, BE0};
  wire [8:0]  read_address  = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
  wire        write_select  = {CSW2, CSW1, CSW0} == decode(CSDECODE_W);
  wire        read_select   = {CSR2, CSR1, CSR0} == decode(CSDECODE_R);

  function [2:0] decode(input [8*5-1:0] text);
    integer i;
    begin
      for (i = 0; i < 3; i = i + 1) decode[i] = text[8*i +: 8] == "1";
    end
  endfunction

  // Compare the string parameters at their own lengths
  /* verilator lint_off WIDTHEXPAND */
  localparam OUTPUT_REGISTER = REGMODE == "OUTREG";
  localparam ASYNC_RESET     = RESETMODE == "ASYNC";
  /* verilator lint_on WIDTHEXPAND */

  reg [35:0] memory [0:511];
  reg [35:0] latch;
  reg [35:0] out_register;
  integer    i;

  initial begin
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36) begin
      $display("PDPW16KD %m: only DATA_WIDTH_W = 36 and DATA_WIDTH_R = 36 are modelled");
      $finish;
    end
    for (i = 0; i < 512; i = i + 1) memory[i] = 36'd0;
    latch        = 36'd0;
    out_register = 36'd0;
  end

  // Write each enabled 9-bit byte
  always @(posedge CLKW) begin
    if (CEW && write_select) begin
      for (i = 0; i < 4; i = i + 1) begin
        if (byte_enable[i]) memory[write_address][9*i +: 9] <= write_data[9*i +: 9];
      end
    end
  end

  // Read into the output latch, then into the output register one read clock later
  generate
    if (ASYNC_RESET) begin : async_reset
      always @(posedge CLKR or posedge RST) begin
        if (RST) begin
          latch        <= 36'd0;
          out_register <= 36'd0;
        end else begin
          if (CER && read_select) latch <= memory[read_address];
          if (OCER) out_register <= latch;
        end
      end
    end else begin : sync_reset
      always @(posedge CLKR) begin
        if (RST) begin
          latch        <= 36'd0;
          out_register <= 36'd0;
        end else begin
          if (CER && read_select) latch <= memory[read_address];
          if (OCER) out_register <= latch;
        end
      end
    end
  endgenerate

  wire [35:0] read_data = OUTPUT_REGISTER ? out_register : latch;

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19,
          DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1,
          DO0} = read_data;

endmodule
