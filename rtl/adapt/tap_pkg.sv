// Tap controller constants

package tap_pkg;

  // Every user reads only part of this table, so unused entries are not flagged.
  /* verilator lint_off UNUSEDPARAM */

  // Engine kernels
  localparam logic [3:0] KERNEL_RESPONSE_CLEAR = 4'd1;
  localparam logic [3:0] KERNEL_SET_COLUMN     = 4'd2;
  localparam logic [3:0] KERNEL_MEASURE_SOLVE  = 4'd3;
  localparam logic [3:0] KERNEL_PAIR_MEASURE   = 4'd4;
  localparam logic [3:0] KERNEL_TAP_SETUP      = 4'd5;
  localparam logic [3:0] KERNEL_PROJECT        = 4'd6;
  localparam logic [3:0] KERNEL_STEP           = 4'd7;
  localparam logic [3:0] KERNEL_FOLLOW         = 4'd8;
  localparam logic [3:0] KERNEL_CHANGE_LIMIT   = 4'd9;
  localparam logic [3:0] KERNEL_HELD_CROSS     = 4'd10;

  // Cycles from start to done of each kernel
  localparam int KERNEL_CYCLES_RESPONSE_CLEAR = 156;
  localparam int KERNEL_CYCLES_SET_COLUMN     = 77;
  localparam int KERNEL_CYCLES_MEASURE_SOLVE  = 4327;
  localparam int KERNEL_CYCLES_PAIR_MEASURE   = 189;
  localparam int KERNEL_CYCLES_TAP_SETUP      = 3548;
  localparam int KERNEL_CYCLES_PROJECT        = 270;
  localparam int KERNEL_CYCLES_STEP           = 476;
  localparam int KERNEL_CYCLES_FOLLOW         = 1900;
  localparam int KERNEL_CYCLES_CHANGE_LIMIT   = 544;
  localparam int KERNEL_CYCLES_HELD_CROSS     = 703;

  // Mailbox words
  localparam logic [5:0] MBOX_CODE        = 6'd0;   // SET_COLUMN code j
  localparam logic [5:0] MBOX_NARROWED    = 6'd0;   // PROJECT bit 0
  localparam logic [5:0] MBOX_DELTA       = 6'd1;   // SET_COLUMN delta
  localparam logic [5:0] MBOX_NOISE       = 6'd1;   // MEASURE_SOLVE noise
  localparam logic [5:0] MBOX_VECTOR      = 6'd16;  // complex vector, word 2k = I, 2k + 1 = Q
  localparam logic [5:0] MBOX_PLUS        = 6'd16;  // SET_COLUMN plus
  localparam logic [5:0] MBOX_RESIDUAL_CH = 6'd16;  // MEASURE_SOLVE residual channel
  localparam logic [5:0] MBOX_CODES_IN    = 6'd16;  // STEP offset, FOLLOW follow, CHANGE_LIMIT step
  localparam logic [5:0] MBOX_MINUS       = 6'd32;  // SET_COLUMN minus
  localparam logic [5:0] MBOX_STEPS       = 6'd48;  // STEP, FOLLOW and MEASURE_SOLVE results
  localparam logic [5:0] MBOX_PAIR_VALID  = 6'd56;
  localparam logic [5:0] MBOX_PAIR_RHO    = 6'd57;
  localparam logic [5:0] MBOX_PAIR_TOTAL  = 6'd58;
  localparam logic [5:0] MBOX_PAIR_SPEC   = 6'd59;
  localparam logic [5:0] MBOX_WITHIN      = 6'd60;

  // Sum banks
  localparam logic [2:0] BANK_HALF      = 3'd0;
  localparam logic [2:0] BANK_FIRST     = 3'd1;
  localparam logic [2:0] BANK_PAIR      = 3'd2;
  localparam logic [2:0] BANK_REFERENCE = 3'd3;
  localparam logic [2:0] BANK_SNAPSHOT  = 3'd4;

  // Sum bank words
  localparam logic [5:0] WORD_CROSS        = 6'd0;
  localparam logic [5:0] WORD_AUTOCORR     = 6'd16;
  localparam logic [5:0] WORD_AUTOCORR_ODD = 6'd32;
  localparam logic [5:0] WORD_RX_POWER     = 6'd48;
  localparam logic [5:0] WORD_REF_POWER    = 6'd49;
  localparam logic [5:0] WORD_OUT_POWER    = 6'd50;

  /* verilator lint_on UNUSEDPARAM */

endpackage
