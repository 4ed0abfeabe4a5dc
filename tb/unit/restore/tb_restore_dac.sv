`timescale 1ps/1ps
// DAC bus model self-test

module tb_restore_dac;

  localparam int LIMIT = 128;

  // deformations of a generated update
  localparam int LEGAL         = 0;
  localparam int OVER_LIMIT    = 1;
  localparam int DESCENDING    = 2;
  localparam int BAD_COMMAND   = 3;
  localparam int SHORT_FRAME   = 4;
  localparam int UNCHANGED     = 5;
  localparam int WIDE_GAP      = 6;
  localparam int LONG_LDAC     = 7;
  localparam int NO_LDAC       = 8;
  localparam int BARE_LDAC     = 9;
  localparam int HOLD_MISSED   = 10;
  localparam int LATE_LDAC     = 11;
  localparam int UNKNOWN_PIN   = 12;
  localparam int CASES         = 13;

  function automatic string case_name(input int deformation);
    case (deformation)
      LEGAL:       return "legal update";
      OVER_LIMIT:  return "step one over the limit";
      DESCENDING:  return "descending channels";
      BAD_COMMAND: return "wrong command";
      SHORT_FRAME: return "23-bit frame";
      UNCHANGED:   return "unchanged code written";
      WIDE_GAP:    return "three-cycle gap";
      LONG_LDAC:   return "three-cycle LDAC";
      NO_LDAC:     return "no LDAC";
      BARE_LDAC:   return "LDAC without frame";
      HOLD_MISSED: return "MOSI change at falling SCLK";
      LATE_LDAC:   return "late LDAC";
      default:     return "unknown MOSI level";
    endcase
  endfunction

  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  // error kind that each deformation must raise, -1 for none
  function automatic int expected_kind(input int deformation);
    case (deformation)
      OVER_LIMIT:  return 4;
      DESCENDING:  return 2;
      BAD_COMMAND: return 1;
      SHORT_FRAME: return 0;
      UNCHANGED:   return 3;
      NO_LDAC:     return 8;
      BARE_LDAC:   return 6;
      UNKNOWN_PIN: return 7;
      LEGAL:       return -1;
      default:     return 5;
    endcase
  endfunction

  logic osc_clk = 1'b0;
  logic osc_rst = 1'b1;
  logic sync_n  = 1'b1;
  logic sclk    = 1'b0;
  logic mosi    = 1'b0;
  logic ldac_n  = 1'b1;

  logic [7:0][15:0] outputs;
  int               ldac_count;
  int               frame_count;
  realtime          last_ldac_time;
  int               errors;
  int               error_kinds [10];

  int failed = 0;

  always #15427 osc_clk = !osc_clk;

  restore_dac_model #(.INDEX(0), .SELF_TEST(1'b1)) u_model (
    .osc_clk         (osc_clk),
    .osc_rst         (osc_rst),
    .sync_n          (sync_n),
    .sclk            (sclk),
    .mosi            (mosi),
    .ldac_n          (ldac_n),
    .step_limit      (LIMIT),
    .outputs         (outputs),
    .ldac_count      (ldac_count),
    .frame_count     (frame_count),
    .last_ldac_time  (last_ldac_time),
    .errors          (errors),
    .error_kinds     (error_kinds)
  );

  task automatic drive(input logic sync_value, input logic sclk_value, input logic mosi_value,
                       input logic ldac_value);
    @(posedge osc_clk);
    #1;
    sync_n = sync_value;
    sclk   = sclk_value;
    mosi   = mosi_value;
    ldac_n = ldac_value;
  endtask

  // send one frame as the master would, with optional deformations
  task automatic send_frame(input logic [23:0] frame, input int deformation, input int gap);
    int bits;
    bits = (deformation == SHORT_FRAME) ? 23 : 24;
    drive(1'b0, 1'b0, frame[23], 1'b1);
    for (int position = 0; position < bits; position++) begin
      drive(1'b0, 1'b1, frame[23 - position], 1'b1);
      if (deformation == HOLD_MISSED && position == 5) drive(1'b0, 1'b0, !frame[23 - position], 1'b1);
      else if (deformation == UNKNOWN_PIN && position == 7) drive(1'b0, 1'b0, 1'bx, 1'b1);
      else drive(1'b0, 1'b0, frame[23 - position], 1'b1);
    end
    drive(1'b0, 1'b0, frame[24 - bits], 1'b1);
    repeat (gap) drive(1'b1, 1'b0, 1'b0, 1'b1);
  endtask

  // write channels 1, 4 and 6 up by a step and pulse LDAC
  task automatic send_update(input int deformation);
    int          channels [3];
    logic [15:0] code;
    logic [3:0]  command;
    int          gap;
    int          step;

    if (deformation == DESCENDING) channels = '{6, 4, 1};
    else channels = '{1, 4, 6};
    command  = (deformation == BAD_COMMAND) ? 4'b0010 : 4'b0001;
    step     = (deformation == OVER_LIMIT) ? LIMIT + 1 : LIMIT - 5;

    if (deformation != BARE_LDAC) begin
      for (int index = 0; index < 3; index++) begin
        code = outputs[channels[index]] + 16'(step);
        if (deformation == UNCHANGED && index == 1) code = outputs[channels[index]];
        gap = 2;
        if (deformation == WIDE_GAP && index == 0) gap = 3;
        if (deformation == LATE_LDAC && index == 2) gap = 3;
        send_frame({command, 4'(channels[index]), code}, deformation, gap);
      end
    end

    if (deformation == NO_LDAC) begin
      repeat (6) drive(1'b1, 1'b0, 1'b0, 1'b1);
      return;
    end
    repeat ((deformation == LONG_LDAC) ? 3 : 2) drive(1'b1, 1'b0, 1'b0, 1'b0);
    repeat (2) drive(1'b1, 1'b0, 1'b0, 1'b1);
  endtask

  initial begin
    int kinds_before [10];
    int ldac_before;
    bit good;

    repeat (4) @(posedge osc_clk);
    osc_rst = 1'b0;
    repeat (4) @(posedge osc_clk);

    for (int deformation = 0; deformation < CASES; deformation++) begin
      for (int kind = 0; kind < 10; kind++) kinds_before[kind] = error_kinds[kind];
      ldac_before = ldac_count;
      send_update(deformation);
      repeat (4) drive(1'b1, 1'b0, 1'b0, 1'b1);

      good = 1'b1;
      for (int kind = 0; kind < 10; kind++) begin
        if (kind == expected_kind(deformation)) good &= error_kinds[kind] > kinds_before[kind];
      end
      if (deformation == LEGAL) begin
        good &= errors == 0 && ldac_count == ldac_before + 1;
      end
      if (good) begin
        $display("dac model: %s %s", case_name(deformation), choose(deformation == LEGAL, "accepted", "flagged"));
      end else begin
        $display("ERROR: dac model: %s %s", case_name(deformation),
                 choose(deformation == LEGAL, "not accepted", "not flagged"));
        failed++;
      end

      // resynchronize the model after a deformation that left frames pending
      if (deformation == NO_LDAC) begin
        repeat (2) drive(1'b1, 1'b0, 1'b0, 1'b0);
        repeat (4) drive(1'b1, 1'b0, 1'b0, 1'b1);
      end
    end

    $display("TEST dac_model %s", choose(failed == 0, "PASS", "FAIL"));
    $finish;
  end

endmodule
