`timescale 1ps/1ps
// Octal SPI DAC bus model

module restore_dac_model #(
  parameter int    INDEX = 0,
  parameter bit    SELF_TEST = 1'b0
) (
  input  logic             osc_clk,
  input  logic             osc_rst,
  input  logic             sync_n,
  input  logic             sclk,
  input  logic             mosi,
  input  logic             ldac_n,
  input  int               step_limit,
  output logic [7:0][15:0] outputs,
  output int               ldac_count,
  output int               frame_count,
  output realtime          last_ldac_time,
  output int               errors,
  output int               error_kinds [10]
);

  // error kinds, also used by the model self-test
  localparam int KIND_FORMAT    = 0;
  localparam int KIND_COMMAND   = 1;
  localparam int KIND_ORDER     = 2;
  localparam int KIND_UNCHANGED = 3;
  localparam int KIND_STEP      = 4;
  localparam int KIND_FRAME     = 5;
  localparam int KIND_LDAC      = 6;
  localparam int KIND_PINS      = 7;
  localparam int KIND_PENDING   = 8;

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_FORMAT:    return "format";
      KIND_COMMAND:   return "command";
      KIND_ORDER:     return "order";
      KIND_UNCHANGED: return "unchanged";
      KIND_STEP:      return "step";
      KIND_FRAME:     return "frame timing";
      KIND_LDAC:      return "ldac";
      KIND_PINS:      return "pins";
      KIND_PENDING:   return "pending";
      default:        return "other";
    endcase
  endfunction

  localparam int SYNC_LOW_CYCLES = 50;
  localparam int SYNC_GAP_CYCLES = 2;
  localparam int LDAC_DELAY      = 2;
  localparam int LDAC_LOW        = 2;
  localparam int LDAC_RECOVERY   = 2;

  // planted checker faults for the break run
  int    limit_slack = 0;
  bit    order_descending = 1'b0;
  int    frame_low_expected = SYNC_LOW_CYCLES;

  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      if (fault == "dac_limit_plus_one") limit_slack = 1;
      if (fault == "dac_order_descending") order_descending = 1'b1;
      if (fault == "dac_frame_short") frame_low_expected = SYNC_LOW_CYCLES - 1;
    end
  end

  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  task automatic flag(input int kind, input string text);
    errors++;
    error_kinds[kind]++;
    if (errors <= 12)
      $display("%s dac%0d %s: %s at %0.3f us", choose(SELF_TEST, "flagged:", "ERROR:"), INDEX, kind_name(kind),
               text, $realtime / 1.0e6);
  endtask

  logic [7:0][15:0] input_registers;

  // pin history, sampled on every osc_clk edge
  logic sync_previous = 1'b1;
  logic sclk_previous = 1'b0;
  logic mosi_previous = 1'b0;
  logic ldac_previous = 1'b1;

  int   frame_cycle;
  int   sync_high_run;
  int   ldac_low_run;
  int   ldac_high_run;
  int   bits;
  logic [23:0] shift;
  int   frames_pending;
  int   last_channel;
  bit   pending_flagged;
  bit   started = 1'b0;

  initial begin
    outputs         = {8{16'h8000}};
    input_registers = {8{16'h8000}};
    ldac_count      = 0;
    frame_count     = 0;
    last_ldac_time  = 0;
    errors          = 0;
    for (int kind = 0; kind < 10; kind++) error_kinds[kind] = 0;
    frame_cycle     = 0;
    sync_high_run   = 1000;
    ldac_low_run    = 0;
    ldac_high_run   = 1000;
    frames_pending  = 0;
    last_channel    = -1;
    pending_flagged = 1'b0;
  end

  // decode one finished frame into the input register
  task automatic take_frame();
    logic [3:0]  command;
    logic [3:0]  channel;
    logic [15:0] code;
    {command, channel, code} = shift;
    frame_count++;

    if (bits != 24) begin
      flag(KIND_FORMAT, $sformatf("frame of %0d bits", bits));
      return;
    end
    if (command != 4'b0001) flag(KIND_COMMAND, $sformatf("command %b", command));
    if (channel > 7) begin
      flag(KIND_FORMAT, $sformatf("channel %0d", channel));
      return;
    end

    if (frames_pending > 0 &&
        (order_descending ? int'(channel) >= last_channel : int'(channel) <= last_channel))
      flag(KIND_ORDER, $sformatf("channel %0d after channel %0d", channel, last_channel));
    if (code == outputs[channel])
      flag(KIND_UNCHANGED, $sformatf("channel %0d written with its own code 0x%04h", channel, code));

    input_registers[channel] = code;
    last_channel = int'(channel);
    frames_pending++;
  endtask

  // apply the input registers and check the step of every channel
  task automatic take_ldac();
    int step;
    if (frames_pending == 0) flag(KIND_LDAC, "LDAC with no frame since the last one");
    for (int channel = 0; channel < 8; channel++) begin
      step = int'(input_registers[channel]) - int'(outputs[channel]);
      if (step < 0) step = -step;
      if (step > step_limit + limit_slack)
        flag(KIND_STEP, $sformatf("channel %0d steps %0d from 0x%04h to 0x%04h, limit %0d",
                                  channel, step, outputs[channel], input_registers[channel],
                                  step_limit));
    end
    outputs = input_registers;
    ldac_count++;
    last_ldac_time = $realtime;
    frames_pending = 0;
    last_channel = -1;
    pending_flagged = 1'b0;
  endtask

  always @(posedge osc_clk) begin
    if (osc_rst) begin
      started <= 1'b0;
    end else if ((^{sync_n, sclk, mosi, ldac_n}) === 1'bx) begin
      if (started) flag(KIND_PINS, $sformatf("unknown level sync_n %b sclk %b mosi %b ldac_n %b",
                                             sync_n, sclk, mosi, ldac_n));
      started <= 1'b1;
    end else begin
      started <= 1'b1;

      // frame start
      if (sync_previous && !sync_n) begin
        if (!ldac_n) flag(KIND_LDAC, "frame starts while LDAC_N is low");
        if (frames_pending > 0 && sync_high_run != SYNC_GAP_CYCLES)
          flag(KIND_FRAME, $sformatf("SYNC_N high for %0d cycles between frames", sync_high_run));
        if (frames_pending == 0 && ldac_count > 0 && ldac_high_run < LDAC_RECOVERY)
          flag(KIND_FRAME, $sformatf("update starts %0d cycles after LDAC_N rose", ldac_high_run));
        frame_cycle = 0;
        bits = 0;
        shift = '0;
      end

      // clock and data inside a frame
      if (!sync_n) begin
        if (sclk_previous && !sclk) begin
          bits++;
          shift = {shift[22:0], mosi_previous};
        end
        if (frame_cycle >= 1 && frame_cycle <= 48) begin
          if (sclk != frame_cycle[0])
            flag(KIND_FRAME, $sformatf("SCLK %b in cycle %0d of a frame", sclk, frame_cycle));
        end else if (sclk) begin
          flag(KIND_FRAME, $sformatf("SCLK high in cycle %0d of a frame", frame_cycle));
        end
        if (frame_cycle > 0 && mosi != mosi_previous && !(sclk && !sclk_previous))
          flag(KIND_FRAME, $sformatf("MOSI changes without a rising SCLK in cycle %0d", frame_cycle));
        frame_cycle++;
      end else if (sclk) begin
        flag(KIND_FRAME, "SCLK high while SYNC_N is high");
      end

      // frame end
      if (!sync_previous && sync_n) begin
        if (frame_cycle != frame_low_expected)
          flag(KIND_FRAME, $sformatf("SYNC_N low for %0d cycles", frame_cycle));
        take_frame();
      end

      // LDAC pulse
      if (ldac_previous && !ldac_n) begin
        if (!sync_n) flag(KIND_LDAC, "LDAC_N falls inside a frame");
        else if (frames_pending > 0 && sync_high_run != LDAC_DELAY)
          flag(KIND_FRAME, $sformatf("LDAC_N falls %0d cycles after the last frame", sync_high_run));
        take_ldac();
      end
      if (!ldac_previous && ldac_n && ldac_low_run != LDAC_LOW)
        flag(KIND_FRAME, $sformatf("LDAC_N low for %0d cycles", ldac_low_run));

      // an update goes on with a frame or ends with LDAC
      if (frames_pending > 0 && sync_n && ldac_n && sync_high_run >= LDAC_DELAY && !pending_flagged) begin
        flag(KIND_PENDING, $sformatf("%0d frames left without LDAC", frames_pending));
        pending_flagged = 1'b1;
      end

      // count the runs of each level up to this cycle
      sync_high_run = sync_n ? sync_high_run + 1 : 0;
      ldac_low_run  = ldac_n ? 0 : ldac_low_run + 1;
      ldac_high_run = ldac_n ? ldac_high_run + 1 : 0;

      sync_previous <= sync_n;
      sclk_previous <= sclk;
      mosi_previous <= mosi;
      ldac_previous <= ldac_n;
    end
  end

endmodule
