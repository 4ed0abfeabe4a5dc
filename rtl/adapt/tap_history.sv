// Tap-gradient history

module tap_history (
  input  logic                    dp_clk,
  input  logic                    dp_rst,

  // Entry write
  input  logic                    wr_valid,
  output logic                    wr_ready,
  input  logic [7:0][15:0]        wr_codes,
  input  logic [7:0][31:0]        wr_steps,
  input  logic [31:0]             wr_rho,
  input  logic                    wr_good,
  input  logic [1:0]              wr_kind,

  // Mark an entry good
  input  logic                    mark_valid,
  output logic                    mark_ready,
  input  logic [7:0]              mark_index,

  // Word read
  input  logic                    rd_valid,
  output logic                    rd_ready,
  input  logic [7:0]              rd_index,
  input  logic [3:0]              rd_word,
  output logic                    rd_data_valid,
  output logic [35:0]             rd_data,

  // Ring state
  output logic [7:0]              next_index,
  output logic                    last_good_valid,
  output logic [7:0]              last_good_index,
  output logic [7:0]              since_good,
  output logic                    full
);

  localparam logic [3:0] GOOD_WORD  = 4'd8;
  localparam logic [3:0] WRITE_LAST = 4'd9;
  localparam logic [3:0] MARK_LAST  = 4'd3;
  localparam logic [3:0] MARK_READY = 4'd2;

  typedef enum logic [1:0] {IDLE, WRITE, MARK} state_t;

  state_t      state;
  logic [3:0]  step;
  logic [7:0]  entry;

  logic [7:0][15:0] codes;
  logic [7:0][15:0] steps;
  logic [31:0]      rho;
  logic             good;
  logic [1:0]       kind;

  // Saturate a step to 16 bits by its upper bits
  function automatic logic [15:0] saturate_step(input logic [31:0] value);
    if (value[31:15] == '0 || value[31:15] == '1)
      return value[15:0];
    return value[31] ? 16'h8000 : 16'h7fff;
  endfunction

  // Accept one request at a time, writes first
  wire idle = state == IDLE && !dp_rst;
  assign wr_ready   = idle;
  assign mark_ready = idle && !wr_valid;
  assign rd_ready   = idle && !wr_valid && !mark_valid;

  wire write_take = wr_valid && wr_ready;
  wire mark_take  = mark_valid && mark_ready;
  wire read_take  = rd_valid && rd_ready;

  // Sequence the nine words of a write and the read-modify-write of a mark.
  // Both stay busy until their last EBR write has happened, so a read that
  // follows never meets a write to the same word.
  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      step <= step + 4'd1;
      case (state)
        IDLE: begin
          step <= '0;
          if (write_take)
            state <= WRITE;
          else if (mark_take)
            state <= MARK;
        end
        WRITE:
          if (step == WRITE_LAST)
            state <= IDLE;
        MARK:
          if (step == MARK_LAST)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // Hold the entry being written
  always_ff @(posedge dp_clk) begin
    if (write_take) begin
      entry <= next_index;
      codes <= wr_codes;
      for (int j = 0; j < 8; j++)
        steps[j] <= saturate_step(wr_steps[j]);
      rho  <= wr_rho;
      good <= wr_good;
      kind <= wr_kind;
    end else if (mark_take) begin
      entry <= mark_index;
    end
  end

  // Pointers and the run since the last good entry
  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      next_index      <= '0;
      last_good_valid <= 1'b0;
      last_good_index <= '0;
      since_good      <= '0;
    end else if (write_take) begin
      next_index <= next_index + 8'd1;
      if (wr_good) begin
        last_good_valid <= 1'b1;
        last_good_index <= next_index;
        since_good      <= '0;
      end else if (since_good != 8'hff) begin
        since_good <= since_good + 8'd1;
      end
    end else if (mark_take) begin
      last_good_valid <= 1'b1;
      last_good_index <= mark_index;
      since_good      <= '0;
    end
  end

  assign full = last_good_valid && since_good == 8'hff;

  // Form the word of this step
  logic [1:0]  pair;
  logic [2:0]  low_code;
  logic [2:0]  high_code;
  logic [35:0] entry_word;
  logic [35:0] mark_word;

  assign pair      = step[1:0];
  assign low_code  = {pair, 1'b0};
  assign high_code = {pair, 1'b1};

  always_comb begin
    if (step < 4'd4)
      entry_word = {4'd0, codes[high_code], codes[low_code]};
    else if (step < 4'd8)
      entry_word = {4'd0, steps[high_code], steps[low_code]};
    else
      entry_word = {1'b0, kind, good, rho};
  end

  // Register the EBR write, one cycle behind the step
  logic        write_en;
  logic [11:0] write_addr;
  logic [35:0] write_data;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      write_en <= 1'b0;
    end else begin
      write_en <= (state == WRITE && step <= GOOD_WORD) || (state == MARK && step == MARK_READY);
    end
    if (state == MARK) begin
      write_addr <= {entry, GOOD_WORD};
      write_data <= mark_word | 36'h1_0000_0000;
    end else begin
      write_addr <= {entry, step};
      write_data <= entry_word;
    end
  end

  // Eight 512x36 banks, an entry every 16 words, so bank = entry[7:5]
  logic [11:0]      read_addr;
  logic [7:0][35:0] bank_data;
  logic [7:0][35:0] bank_held;
  logic [2:0]       read_bank;
  logic [2:0]       held_bank;
  logic [1:0]       read_pending;

  assign read_addr = read_take ? {rd_index, rd_word} : {mark_index, GOOD_WORD};

  for (genvar b = 0; b < 8; b++) begin : g_bank
    (* no_rw_check *)
    logic [35:0] ring [512];

    always_ff @(posedge dp_clk) begin
      if (write_en && write_addr[11:9] == 3'(b))
        ring[write_addr[8:0]] <= write_data;
    end

    always_ff @(posedge dp_clk) begin
      bank_data[b] <= ring[read_addr[8:0]];
    end
  end

  // Take every bank's output into the fabric before the select, because the
  // EBR clock-to-output alone uses two thirds of the cycle at 164 MHz
  always_ff @(posedge dp_clk) begin
    bank_held <= bank_data;
    read_bank <= read_addr[11:9];
    held_bank <= read_bank;
    mark_word <= bank_held[held_bank];
    if (read_pending[1])
      rd_data <= bank_held[held_bank];
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      read_pending  <= '0;
      rd_data_valid <= 1'b0;
    end else begin
      read_pending  <= {read_pending[0], read_take};
      rd_data_valid <= read_pending[1];
    end
  end

endmodule
