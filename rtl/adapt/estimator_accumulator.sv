// Ring of exact 48-bit sums

module estimator_accumulator #(
  parameter int DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               add_first,
  input  logic               add_last,
  input  logic signed [32:0] addend,
  output logic               sum_valid,
  output logic [47:0]        sum
);

  // The high half runs one cycle behind the low half, with the carry registered between them
  logic [DEPTH-1:0][23:0] low_ring;
  logic [DEPTH-1:0][23:0] high_ring;
  logic [24:0]            low_sum;
  logic [23:0]            high_sum;
  logic                   carry;
  logic [23:0]            high_addend;
  logic                   high_first;
  logic                   high_last;
  logic [23:0]            low_result;

  assign low_sum  = {1'b0, add_first ? 24'd0 : low_ring[DEPTH-1]} + {1'b0, addend[23:0]};
  assign high_sum = (high_first ? 24'd0 : high_ring[DEPTH-1]) + high_addend + {23'd0, carry};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      low_ring    <= '0;
      high_ring   <= '0;
      carry       <= 1'b0;
      high_addend <= '0;
      high_first  <= 1'b0;
      high_last   <= 1'b0;
      low_result  <= '0;
      sum_valid   <= 1'b0;
      sum         <= '0;
    end else begin
      low_ring    <= {low_ring[DEPTH-2:0], low_sum[23:0]};
      carry       <= low_sum[24];
      high_addend <= {{15{addend[32]}}, addend[32:24]};
      high_first  <= add_first;
      high_last   <= add_last;
      low_result  <= low_sum[23:0];

      high_ring   <= {high_ring[DEPTH-2:0], high_sum};
      sum_valid   <= high_last;
      sum         <= {high_sum, low_result};
    end
  end

endmodule
