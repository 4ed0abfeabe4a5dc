// Host SPI master model
`timescale 1ps/1ps

module tb_host_spi (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  real half_period;
  real gap;
  bit  busy;
  int  frames;

  initial begin
    int khz = 7680;
    void'($value$plusargs("spi_khz=%d", khz));
    half_period = 0.5e9 / khz;
    gap = 4.0 * half_period;
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    busy = 1'b0;
    frames = 0;
  end

  task automatic claim();
    while (busy) #(half_period);
    busy = 1'b1;
  endtask

  task automatic release_bus();
    busy = 1'b0;
  endtask

  // Shift bits out MSB first and sample MISO on each rising edge
  task automatic shift_bits(input logic [31:0] out, input int count, output logic [31:0] in);
    in = '0;
    for (int i = count - 1; i >= 0; i--) begin
      mosi = out[i];
      #(half_period);
      sclk = 1'b1;
      in = {in[30:0], miso};
      #(half_period);
      sclk = 1'b0;
    end
  endtask

  task automatic frame_start();
    cs_n = 1'b0;
    #(half_period);
  endtask

  task automatic frame_end();
    #(half_period);
    cs_n = 1'b1;
    mosi = 1'b0;
    frames++;
    #(gap);
  endtask

  task automatic write(input logic [15:0] address, input logic [15:0] data);
    logic [31:0] unused;
    claim();
    frame_start();
    shift_bits(32'h02, 8, unused);
    shift_bits({address, data}, 32, unused);
    frame_end();
    release_bus();
  endtask

  task automatic read(input logic [15:0] address, output logic [15:0] data);
    logic [31:0] unused, value;
    claim();
    frame_start();
    shift_bits(32'h03, 8, unused);
    shift_bits({16'h0, address}, 16, unused);
    shift_bits(32'h0, 8, unused);
    shift_bits(32'h0, 16, value);
    data = value[15:0];
    frame_end();
    release_bus();
  endtask

  task automatic burst_read(input logic [15:0] address, input int count, output logic [15:0] data [$]);
    logic [31:0] unused, value;
    data.delete();
    claim();
    frame_start();
    shift_bits(32'h0B, 8, unused);
    shift_bits({16'h0, address}, 16, unused);
    shift_bits(32'h0, 8, unused);
    for (int i = 0; i < count; i++) begin
      shift_bits(32'h0, 16, value);
      data.push_back(value[15:0]);
    end
    frame_end();
    release_bus();
  endtask

  // Read or burst read cut short after some data bits, with a partial word returned left-aligned
  task automatic cut_read(input logic [7:0] command, input logic [15:0] address, input int data_bits,
                          output logic [15:0] data [$]);
    logic [31:0] unused, value;
    data.delete();
    claim();
    frame_start();
    shift_bits({24'h0, command}, 8, unused);
    shift_bits({16'h0, address}, 16, unused);
    shift_bits(32'h0, 8, unused);
    for (int remaining = data_bits; remaining > 0; remaining -= 16) begin
      int count = remaining < 16 ? remaining : 16;
      shift_bits(32'h0, count, value);
      data.push_back(value[15:0] << (16 - count));
    end
    frame_end();
    release_bus();
  endtask

  // Send any command byte and payload, for illegal and cut-short frames
  task automatic raw_frame(input logic [7:0] command, input logic [31:0] payload, input int payload_bits);
    logic [31:0] unused;
    claim();
    frame_start();
    shift_bits({24'h0, command}, 8, unused);
    if (payload_bits > 0) shift_bits(payload, payload_bits, unused);
    frame_end();
    release_bus();
  endtask

endmodule
