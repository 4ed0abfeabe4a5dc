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
  output logic        counter_loaded,
  output logic        alarm,
  output logic [7:0]  move_count,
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
  logic load;
  logic move;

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

  // The first load after a reset starts the counter and is not a move.
  assign load = sysref_rise && armed;
  assign move = load && counter_loaded && !on_grid;

  // count, load while armed, compare otherwise
  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      local_cycle    <= '0;
      local_mf       <= '0;
      armed          <= 1'b1;
      loaded         <= 1'b0;
      counter_loaded <= 1'b0;
      alarm          <= 1'b0;
      move_count     <= '0;
      jump           <= 1'b0;
    end else begin
      jump <= 1'b0;

      // A load that lands on the running grid changes nothing, so a host arm
      // with a steady SYSREF leaves the links and buffers alone.
      if (load && !(on_grid && counter_loaded)) begin
        local_cycle <= LOAD_CYCLE;
        local_mf    <= '0;
        jump        <= 1'b1;
      end else begin
        local_cycle <= local_cycle + 10'd1;
        if (local_cycle == 10'd1023) local_mf <= local_mf + 16'd1;
      end

      if (load) begin
        armed          <= 1'b0;
        loaded         <= 1'b1;
        counter_loaded <= 1'b1;
      end

      // An arm in the same cycle as a pulse waits for the next pulse.
      if (arm) begin
        armed  <= 1'b1;
        loaded <= 1'b0;
      end

      if (status_clear) alarm <= 1'b0;
      else if (sysref_rise && !armed && !on_grid) alarm <= 1'b1;

      if (status_clear) move_count <= '0;
      else if (move && move_count != 8'hFF) move_count <= move_count + 8'd1;
    end
  end

endmodule
