// Tap controller sum banks

module tap_sums (
  input  logic        dp_clk,
  input  logic        dp_rst,

  // Estimator read port
  output logic [6:0]  est_rd_addr,
  input  logic [47:0] est_rd_data,

  // Window intake, requested before the estimator's next det_valid
  input  logic        win_start,
  input  logic        win_load,
  input  logic        win_first,
  input  logic        win_pair,
  output logic        win_done,

  // Snapshot bank copy, requested after snap_done
  input  logic        snap_load,
  output logic        snap_loaded,

  // Reference bank selection
  input  logic        ref_from_pair,
  input  logic        ref_from_snap,
  input  logic        ref_undo,

  // The engine has finished with the oldest FIRST bank, or the newest is not needed
  input  logic        first_done,
  input  logic        first_undo,

  // Engine read port
  input  logic        sums_rd_en,
  input  logic [2:0]  sums_rd_bank,
  input  logic [5:0]  sums_rd_word,
  output logic [63:0] sums_rd_data
);

  import tap_pkg::*;

  localparam int WIDTH = 50;
  localparam logic [5:0] LAST_WORD = 6'd50;

  // Physical banks of the EBR: 0 and 5 alternate as FIRST, 1 to 4 rotate among PAIR, REFERENCE and
  // SNAPSHOT. FIRST has two because the next first half can close before the engine has finished
  // the setup of the last one.
  logic [2:0] pair_bank, ref_bank, snap_bank, ref_before;
  logic       first_write, first_read;

  function automatic logic [2:0] free_bank(input logic [2:0] a, input logic [2:0] b, input logic [2:0] c);
    for (int p = 1; p <= 4; p++)
      if (3'(p) != a && 3'(p) != b && 3'(p) != c)
        return 3'(p);
    return 3'd1;
  endfunction

  // Stream requests
  logic       win_pending, snap_pending;
  logic       pend_load, pend_first, pend_pair;
  logic       streaming, stream_snap;
  logic       mode_load, mode_first, mode_pair;
  logic [5:0] issue_word;
  logic [2:0] target_bank;

  // Stream pipeline: address at t, words at t + 2, sum at t + 3, written at t + 4
  logic [3:0]       valid_pipe;
  logic [3:0][5:0]  word_pipe;
  logic [3:0]       last_pipe;

  // Running sum of the pair
  logic [WIDTH-1:0] run_ram [64];
  logic [WIDTH-1:0] run_read, run_word, window_word, sum_word;

  // EBR write port
  logic             bank_we;
  logic [8:0]       bank_waddr;
  logic [WIDTH-1:0] bank_wdata;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      win_pending  <= 1'b0;
      snap_pending <= 1'b0;
      streaming    <= 1'b0;
      stream_snap  <= 1'b0;
      issue_word   <= '0;
      valid_pipe   <= '0;
      last_pipe    <= '0;
      win_done     <= 1'b0;
      snap_loaded  <= 1'b0;
      pair_bank    <= 3'd1;
      ref_bank     <= 3'd2;
      snap_bank    <= 3'd3;
      ref_before   <= 3'd2;
      first_write  <= 1'b0;
      first_read   <= 1'b0;
    end else begin
      win_done    <= 1'b0;
      snap_loaded <= 1'b0;

      // Latch requests
      if (win_start) begin
        win_pending <= 1'b1;
        pend_load   <= win_load;
        pend_first  <= win_first;
        pend_pair   <= win_pair;
      end
      if (snap_load)
        snap_pending <= 1'b1;

      // Start a stream, window first because its words change at the next det_valid
      if (!streaming && valid_pipe == '0) begin
        if (win_pending) begin
          win_pending <= 1'b0;
          streaming   <= 1'b1;
          stream_snap <= 1'b0;
          mode_load   <= pend_load;
          mode_first  <= pend_first;
          mode_pair   <= pend_pair;
          issue_word  <= '0;
          if (pend_pair) begin
            target_bank <= free_bank(ref_bank, snap_bank, pair_bank);
            pair_bank   <= free_bank(ref_bank, snap_bank, pair_bank);
          end else begin
            target_bank <= first_write ? 3'd5 : 3'd0;
            first_write <= first_write ^ pend_first;
          end
        end else if (snap_pending) begin
          snap_pending <= 1'b0;
          streaming    <= 1'b1;
          stream_snap  <= 1'b1;
          mode_load    <= 1'b1;
          mode_first   <= 1'b0;
          mode_pair    <= 1'b0;
          issue_word   <= '0;
          target_bank  <= free_bank(ref_bank, snap_bank, pair_bank);
          snap_bank    <= free_bank(ref_bank, snap_bank, pair_bank);
        end
      end else if (streaming) begin
        issue_word <= issue_word + 6'd1;
        if (issue_word == LAST_WORD)
          streaming <= 1'b0;
      end

      valid_pipe <= {valid_pipe[2:0], streaming};
      last_pipe  <= {last_pipe[2:0], streaming && issue_word == LAST_WORD};
      if (last_pipe[3]) begin
        win_done    <= !stream_snap;
        snap_loaded <= stream_snap;
      end

      if (first_done)
        first_read <= !first_read;
      if (first_undo)
        first_write <= !first_write;

      // Point the reference at a bank, keeping the previous one for an undo
      if (ref_from_pair) begin
        ref_before <= ref_bank;
        ref_bank   <= pair_bank;
      end else if (ref_from_snap) begin
        ref_before <= ref_bank;
        ref_bank   <= snap_bank;
      end else if (ref_undo) begin
        ref_bank <= ref_before;
      end
    end
  end

  always_ff @(posedge dp_clk)
    word_pipe <= {word_pipe[2:0], issue_word};

  assign est_rd_addr = {stream_snap, issue_word};

  // Add the window into the running sum as its words arrive, with a register on each side of the adder
  always_ff @(posedge dp_clk) begin
    run_read    <= run_ram[word_pipe[0]];
    run_word    <= run_read;
    window_word <= WIDTH'($signed(est_rd_data));
    sum_word    <= mode_load ? window_word : run_word + window_word;
    if (valid_pipe[3] && !stream_snap)
      run_ram[word_pipe[3]] <= sum_word;
  end

  assign bank_we    = valid_pipe[3] && (stream_snap || mode_first || mode_pair);
  assign bank_waddr = {target_bank, word_pipe[3]};
  assign bank_wdata = sum_word;

  // Bank memory, written by the streams and read by the engine
  (* no_rw_check *)
  logic [WIDTH-1:0] bank_ram [384];
  logic [WIDTH-1:0] bank_rdata;
  logic [8:0]       bank_raddr;
  logic             read_zero;

  always_ff @(posedge dp_clk) begin
    if (bank_we)
      bank_ram[bank_waddr] <= bank_wdata;
  end

  always_comb begin
    case (sums_rd_bank)
      BANK_FIRST:     bank_raddr = {first_read ? 3'd5 : 3'd0, sums_rd_word};
      BANK_PAIR:      bank_raddr = {pair_bank, sums_rd_word};
      BANK_REFERENCE: bank_raddr = {ref_bank, sums_rd_word};
      BANK_SNAPSHOT:  bank_raddr = {snap_bank, sums_rd_word};
      default:        bank_raddr = {3'd0, sums_rd_word};
    endcase
  end

  // Answer two cycles after the request; the running sum is not an engine operand, so bank 0 reads zero
  always_ff @(posedge dp_clk) begin
    if (sums_rd_en) begin
      bank_rdata <= bank_ram[bank_raddr];
      read_zero  <= sums_rd_bank == BANK_HALF || sums_rd_bank > BANK_SNAPSHOT || sums_rd_word > LAST_WORD;
    end
    sums_rd_data   <= read_zero ? 64'd0 : 64'($signed(bank_rdata));
  end

endmodule
