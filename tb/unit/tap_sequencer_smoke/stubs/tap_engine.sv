// Tap engine stand-in for the smoke test

module tap_engine (
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        start,
  input  logic [3:0]  kernel,
  output logic        busy,
  output logic        done,
  input  logic        mbox_wr_en,
  input  logic [5:0]  mbox_wr_addr,
  input  logic [63:0] mbox_wr_data,
  input  logic [5:0]  mbox_rd_addr,
  output logic [63:0] mbox_rd_data,
  output logic        sums_rd_en,
  output logic [2:0]  sums_rd_bank,
  output logic [5:0]  sums_rd_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] sums_rd_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  import tap_pkg::*;

  logic [63:0] mbox [64];
  logic [3:0]  running;
  logic [15:0] remaining;
  logic [3:0]  bank_word;
  logic [1:0]  read_pipe;

  function automatic logic [15:0] cycles_of(input logic [3:0] value);
    case (value)
      KERNEL_RESPONSE_CLEAR: return 16'(KERNEL_CYCLES_RESPONSE_CLEAR);
      KERNEL_SET_COLUMN:     return 16'(KERNEL_CYCLES_SET_COLUMN);
      KERNEL_MEASURE_SOLVE:  return 16'(KERNEL_CYCLES_MEASURE_SOLVE);
      KERNEL_PAIR_MEASURE:   return 16'(KERNEL_CYCLES_PAIR_MEASURE);
      KERNEL_TAP_SETUP:      return 16'(KERNEL_CYCLES_TAP_SETUP);
      KERNEL_PROJECT:        return 16'(KERNEL_CYCLES_PROJECT);
      KERNEL_STEP:           return 16'(KERNEL_CYCLES_STEP);
      KERNEL_FOLLOW:         return 16'(KERNEL_CYCLES_FOLLOW);
      KERNEL_CHANGE_LIMIT:   return 16'(KERNEL_CYCLES_CHANGE_LIMIT);
      default:               return 16'(KERNEL_CYCLES_HELD_CROSS);
    endcase
  endfunction

  // Read one word of the kernel's bank at the start, to exercise the sum port
  always_comb begin
    sums_rd_en   = start;
    sums_rd_word = 6'd49;
    case (kernel)
      KERNEL_MEASURE_SOLVE: sums_rd_bank = BANK_SNAPSHOT;
      KERNEL_TAP_SETUP:     sums_rd_bank = BANK_FIRST;
      KERNEL_CHANGE_LIMIT:  sums_rd_bank = BANK_REFERENCE;
      default:              sums_rd_bank = BANK_PAIR;
    endcase
  end

  always_ff @(posedge dp_clk) begin
    mbox_rd_data <= mbox[mbox_rd_addr];
    if (mbox_wr_en && !busy)
      mbox[mbox_wr_addr] <= mbox_wr_data;
    read_pipe <= {read_pipe[0], start};
    if (read_pipe[1])
      bank_word <= sums_rd_data[3:0];
    if (dp_rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy      <= 1'b1;
        running   <= kernel;
        remaining <= cycles_of(kernel) - 16'd1;
      end else if (busy) begin
        remaining <= remaining - 16'd1;
        if (remaining == 16'd1) begin
          busy <= 1'b0;
          done <= 1'b1;

          // Results that move the codes a little each time
          case (running)
            KERNEL_MEASURE_SOLVE:
              for (int j = 0; j < 8; j++)
                mbox[48 + j] <= 64'(j % 2 == 0 ? 1500 + 100 * j : -1200 - 50 * j);
            KERNEL_PAIR_MEASURE: begin
              mbox[56] <= 64'd1;
              mbox[57] <= 64'd900;
              mbox[58] <= 64'd1400;
              mbox[59] <= 64'd5000 + 64'(bank_word);
            end
            KERNEL_STEP:
              for (int j = 0; j < 8; j++)
                mbox[48 + j] <= 64'(j < 4 ? 40 : -40);
            KERNEL_FOLLOW:
              for (int j = 0; j < 8; j++)
                mbox[48 + j] <= mbox[16 + j];
            KERNEL_CHANGE_LIMIT:
              mbox[60] <= 64'd1;
            default: ;
          endcase
        end
      end
    end
  end

endmodule
