// Capture writer

module capture_writer #(
  parameter int VARIANT = 0
) (
  input  logic             dp_clk,
  input  logic             rst,

  input  logic [3:0]       rx_valid,
  input  logic [3:0]       rx_stale,
  input  logic [3:0][13:0] rx_i,
  input  logic [3:0][13:0] rx_q,
  input  logic [1:0]       tx_valid,
  input  logic [1:0]       tx_stale,
  input  logic [1:0][13:0] tx_i,
  input  logic [1:0][13:0] tx_q,

  input  logic             enable_async,
  input  logic             generation_async,
  input  logic [2:0]       select_async,
  output logic [1:0]       overflow,

  output logic             push,
  output logic [32:0]      push_data,
  input  logic             fifo_full
);

  localparam logic [1:0] STREAM_REFERENCE = 2'd0;
  localparam logic [1:0] STREAM_RECEIVED  = 2'd1;

  logic        enable_sync;
  logic        generation_sync;
  logic        enable_previous;
  logic        active;
  logic        stopped;
  logic        generation;
  logic [1:0]  stream;
  logic        branch;

  // Synchronize the enable and generation
  // The sequencer moves the generation one cycle before the enable, so both are
  // settled here when the enable rises.
  sync_2ff enable_bit (.clk(dp_clk), .rst(rst), .d(enable_async), .q(enable_sync));
  sync_2ff generation_bit (.clk(dp_clk), .rst(rst), .d(generation_async), .q(generation_sync));

  // Start on a rising enable or a new generation, never on the level seen at release
  logic start;

  assign start = enable_sync && (!enable_previous || (active && generation_sync != generation));

  always_ff @(posedge dp_clk or posedge rst) begin
    if (rst) begin
      enable_previous <= 1'b1;
      active          <= 1'b0;
      generation      <= 1'b0;
      stream          <= '0;
      branch          <= 1'b0;
    end else begin
      enable_previous <= enable_sync;
      if (start) begin
        active     <= 1'b1;
        generation <= generation_sync;
        // Take the selection while the enable is settled, it is held for the whole capture
        stream     <= select_async[1:0];
        branch     <= VARIANT == 0 ? select_async[2] : 1'b0;
      end else if (!enable_sync) begin
        active <= 1'b0;
      end
    end
  end

  // Select the stream
  logic             in_valid;
  logic [1:0]       in_stale;
  logic [1:0][13:0] in_i;
  logic [1:0][13:0] in_q;

  always_ff @(posedge dp_clk or posedge rst) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      case (stream)
        STREAM_REFERENCE: in_valid <= rx_valid[{branch, 1'b0}];
        STREAM_RECEIVED:  in_valid <= rx_valid[{branch, 1'b1}];
        default:          in_valid <= tx_valid[branch];
      endcase
      if (start || !active) in_valid <= 1'b0;
    end
  end

  // In A the branch picks the groups, in B the half does
  for (genvar half = 0; half < 2; half++) begin : half_select
    logic which;

    assign which = VARIANT == 0 ? branch : 1'(half);

    always_ff @(posedge dp_clk) begin
      case (stream)
        STREAM_REFERENCE: begin
          in_stale[half] <= rx_stale[{which, 1'b0}];
          in_i[half]     <= rx_i[{which, 1'b0}];
          in_q[half]     <= rx_q[{which, 1'b0}];
        end
        STREAM_RECEIVED: begin
          in_stale[half] <= rx_stale[{which, 1'b1}];
          in_i[half]     <= rx_i[{which, 1'b1}];
          in_q[half]     <= rx_q[{which, 1'b1}];
        end
        default: begin
          in_stale[half] <= tx_stale[which];
          in_i[half]     <= tx_i[which];
          in_q[half]     <= tx_q[which];
        end
      endcase
    end
  end

  // Reduce to 12 bits, sat(rnd(v, 2), 12), stale as zero
  // Bit 0 of the sample cannot change the rounded value
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [11:0] reduce(input logic [13:0] value);
    logic [12:0] rounded;
    rounded = {value[13], value[13:2]} + 13'(value[1]);
    reduce = rounded == 13'h0800 ? 12'h7FF : rounded[11:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic             reduced_valid;
  logic [1:0][23:0] reduced;

  always_ff @(posedge dp_clk or posedge rst) begin
    if (rst) reduced_valid <= 1'b0;
    else     reduced_valid <= in_valid && active && !start;
  end

  always_ff @(posedge dp_clk) begin
    for (int half = 0; half < 2; half++)
      reduced[half] <= in_stale[half] ? 24'd0 : {reduce(in_i[half]), reduce(in_q[half])};
  end

  // Pack four samples into three words, bits 95:64 first
  localparam int SAMPLES_PER_VALID = VARIANT == 0 ? 1 : 2;

  logic [71:0] group;
  logic [1:0]  group_count;
  logic [95:0] words;
  logic [1:0]  words_left;

  always_ff @(posedge dp_clk or posedge rst) begin
    if (rst) begin
      group       <= '0;
      group_count <= '0;
      words       <= '0;
      words_left  <= '0;
      stopped     <= 1'b0;
      overflow    <= '0;
      push        <= 1'b0;
      push_data   <= '0;
    end else begin
      push <= 1'b0;

      if (words_left != '0) begin
        words      <= {words[63:0], 32'd0};
        words_left <= words_left - 2'd1;
        // Stop at the first word that finds the FIFO full, so no page has a hole
        if (fifo_full || stopped) begin
          stopped <= 1'b1;
          if (!stopped) overflow[generation] <= 1'b1;
        end else begin
          push      <= 1'b1;
          push_data <= {generation, words[95:64]};
        end
      end

      if (reduced_valid) begin
        if (SAMPLES_PER_VALID == 1) begin
          group       <= {group[47:0], reduced[0]};
          group_count <= group_count + 2'd1;
          if (group_count == 2'd3) begin
            words      <= {group, reduced[0]};
            words_left <= 2'd3;
          end
        end else begin
          group       <= {group[23:0], reduced[0], reduced[1]};
          group_count <= group_count + 2'd2;
          if (group_count == 2'd2) begin
            words      <= {group[47:0], reduced[0], reduced[1]};
            words_left <= 2'd3;
          end
        end
      end

      if (start) begin
        group_count <= '0;
        words_left  <= '0;
        stopped     <= 1'b0;
        overflow    <= '0;
      end
    end
  end

endmodule
