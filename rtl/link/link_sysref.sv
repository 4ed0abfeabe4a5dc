// SYSREF and local multiframe counter

module link_sysref (
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        sysref_pad,
  input  logic        arm,
  input  logic        status_clear,

  output logic [9:0]  local_cycle,
  output logic [15:0] local_mf,
  output logic        armed,
  output logic        loaded,
  output logic        alarm,
  output logic        alarm_event,
  output logic        jump
);

  // The counter is loaded three edges after the first edge that sees SYSREF
  // high at the pin, so it is given the value it would have had counting from
  // zero at that edge.
  localparam logic [9:0] LOAD_CYCLE = 10'd2;

  (* syn_useioff = 1 *) logic sysref_io;
  logic sysref_sync;
  logic sysref_last;
  logic sysref_rise;
  logic on_grid;

  // sample the pin in the I/O cell
  always_ff @(posedge dp_clk) sysref_io <= sysref_pad;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      sysref_sync <= 1'b0;
      sysref_last <= 1'b0;
    end else begin
      sysref_sync <= sysref_io;
      sysref_last <= sysref_sync;
    end
  end

  // Accept a pulse on any multiframe boundary, so the SYSREF period can be
  // any whole number of multiframes. The multiframe count is not compared.
  assign sysref_rise = sysref_sync && !sysref_last;
  assign on_grid     = local_cycle == LOAD_CYCLE - 10'd1;

  // count, load while armed, compare otherwise
  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      local_cycle <= '0;
      local_mf    <= '0;
      armed       <= 1'b1;
      loaded      <= 1'b0;
      alarm       <= 1'b0;
      alarm_event <= 1'b0;
      jump        <= 1'b0;
    end else begin
      jump        <= 1'b0;
      alarm_event <= sysref_rise && !armed && !on_grid;

      // A load that lands on the running grid changes nothing, so a host arm
      // with a steady SYSREF leaves the links and buffers alone.
      if (sysref_rise && armed && !(on_grid && loaded)) begin
        local_cycle <= LOAD_CYCLE;
        local_mf    <= '0;
        jump        <= 1'b1;
      end else begin
        local_cycle <= local_cycle + 10'd1;
        if (local_cycle == 10'd1023) local_mf <= local_mf + 16'd1;
      end

      if (sysref_rise && armed) begin
        armed  <= 1'b0;
        loaded <= 1'b1;
      end

      if (arm) armed <= 1'b1;

      if (status_clear) alarm <= 1'b0;
      else if (sysref_rise && !armed && !on_grid) alarm <= 1'b1;
    end
  end

endmodule
