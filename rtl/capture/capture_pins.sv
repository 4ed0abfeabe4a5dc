// SDRAM pin registers

module capture_pins (
  input  logic        sdram_clk,
  input  logic        sdram_clk_shift,
  input  logic        sdram_rst,

  input  logic        next_cke,
  input  logic [3:0]  next_command,
  input  logic [1:0]  next_ba,
  input  logic [12:0] next_a,
  input  logic        next_dqm,
  input  logic [31:0] next_dq,
  input  logic        next_dq_enable,
  output logic [31:0] dq_in,

  output logic        sdram_clk_pin,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // Forward the shifted clock, which rises 270 degrees after sdram_clk
  ODDRX1F clock_out (.SCLK(sdram_clk_shift), .RST(sdram_rst), .D0(1'b1), .D1(1'b0), .Q(sdram_clk_pin));

  // Register every output once in the fabric next to the controller, so the long route to the
  // pads has a whole cycle. The pin registers follow in the I/O cells.
  logic        issue_cke;
  logic [3:0]  issue_command;
  logic [1:0]  issue_ba;
  logic [12:0] issue_a;
  logic        issue_dqm;
  logic [31:0] issue_dq;
  logic        issue_dq_enable;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      issue_cke       <= 1'b0;
      issue_command   <= 4'b0111;
      issue_ba        <= '0;
      issue_a         <= '0;
      issue_dqm       <= 1'b1;
      issue_dq_enable <= 1'b0;
    end else begin
      issue_cke       <= next_cke;
      issue_command   <= next_command;
      issue_ba        <= next_ba;
      issue_a         <= next_a;
      issue_dqm       <= next_dqm;
      issue_dq_enable <= next_dq_enable;
    end
  end

  always_ff @(posedge sdram_clk) begin
    issue_dq <= next_dq;
  end

  // Every pin register is a DDR cell with both halves equal, the only I/O register that
  // synthesis offers here. It resets to 0 only, so RAS_N, CAS_N, WE_N and DQM take their
  // high reset level from the stage before at the first sdram_clk edge of a reset.
  ODDRX1F cke_out (.SCLK(sdram_clk), .RST(sdram_rst), .D0(issue_cke), .D1(issue_cke), .Q(sdram_cke));
  ODDRX1F cs_out (.SCLK(sdram_clk), .RST(sdram_rst), .D0(issue_command[3]), .D1(issue_command[3]), .Q(sdram_cs_n));
  ODDRX1F ras_out (.SCLK(sdram_clk), .RST(1'b0), .D0(issue_command[2]), .D1(issue_command[2]), .Q(sdram_ras_n));
  ODDRX1F cas_out (.SCLK(sdram_clk), .RST(1'b0), .D0(issue_command[1]), .D1(issue_command[1]), .Q(sdram_cas_n));
  ODDRX1F we_out (.SCLK(sdram_clk), .RST(1'b0), .D0(issue_command[0]), .D1(issue_command[0]), .Q(sdram_we_n));

  for (genvar i = 0; i < 2; i++) begin : bank_address
    ODDRX1F ba_out (.SCLK(sdram_clk), .RST(sdram_rst), .D0(issue_ba[i]), .D1(issue_ba[i]), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : address
    ODDRX1F a_out (.SCLK(sdram_clk), .RST(sdram_rst), .D0(issue_a[i]), .D1(issue_a[i]), .Q(sdram_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : byte_mask
    ODDRX1F dqm_out (.SCLK(sdram_clk), .RST(1'b0), .D0(issue_dqm), .D1(issue_dqm), .Q(sdram_dqm[i]));
  end

  // Data pins, one output enable flop per byte
  // The I/O cell has no tristate register for this use, so the enables stay in the fabric.
  (* keep *) logic [3:0] dq_enable;
  logic [31:0] dq_out;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) dq_enable <= '0;
    else           dq_enable <= {4{issue_dq_enable}};
  end

  for (genvar i = 0; i < 32; i++) begin : data
    ODDRX1F dq_reg (.SCLK(sdram_clk), .RST(1'b0), .D0(issue_dq[i]), .D1(issue_dq[i]), .Q(dq_out[i]));

    assign sdram_dq[i] = dq_enable[i / 8] ? dq_out[i] : 1'bz;

    // Take read data on the falling edge, which the DDR input cell presents at the next rising edge
    IDDRX1F dq_in_reg (.SCLK(sdram_clk), .RST(1'b0), .D(sdram_dq[i]), .Q0(), .Q1(dq_in[i]));
  end

endmodule
