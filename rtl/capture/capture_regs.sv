// Capture register slave

module capture_regs #(
  parameter int VARIANT = 0
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        xfer_rst,

  input  logic [3:0]  reg_waddr,
  input  logic [15:0] reg_wdata,
  input  logic        reg_write,
  output logic [1:0]  reg_write_error,
  input  logic [3:0]  reg_raddr,
  output logic [15:0] reg_rdata,
  output logic        reg_rdata_valid,
  output logic [15:0] reg_rdata_next,
  output logic        reg_rdata_next_valid,
  input  logic        reg_read,
  input  logic        reg_read_empty,
  output logic        cap_busy,
  output logic        cap_done,
  output logic        cap_aborted,
  output logic        cap_done_event,
  output logic        cap_abort_event,

  output logic        command_toggle,
  output logic [1:0]  command_kind,
  output logic [2:0]  command_select,
  output logic [15:0] command_length,
  output logic [20:0] command_address,
  output logic [15:0] command_bursts,
  input  logic        ack_toggle_async,
  input  logic        ack_started,
  input  logic        ack_generation,

  input  logic        status_toggle_async,
  input  logic        status_generation,
  input  logic [1:0]  status_state,
  input  logic [1:0]  status_cause,
  input  logic [15:0] status_pages,
  output logic        status_ack_toggle,

  input  logic        readback_valid,
  input  logic [31:0] readback_data,
  input  logic        readback_next_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] readback_next_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        readback_pop
);

  // Register offsets from 0x0400
  localparam logic [3:0] CAP_CTRL    = 4'h0;
  localparam logic [3:0] CAP_SELECT  = 4'h1;
  localparam logic [3:0] CAP_LENGTH  = 4'h2;
  localparam logic [3:0] CAP_STATUS  = 4'h3;
  localparam logic [3:0] CAP_FLAGS   = 4'h4;
  localparam logic [3:0] CAP_PAGES   = 4'h5;
  localparam logic [3:0] CAP_ADDR_LO = 4'h6;
  localparam logic [3:0] CAP_ADDR_HI = 4'h7;
  localparam logic [3:0] CAP_DATA    = 4'h8;
  localparam logic [3:0] CAP_BURSTS  = 4'h9;

  localparam logic [1:0] ACCEPT        = 2'd0;
  localparam logic [1:0] REJECT_RANGE   = 2'd1;
  localparam logic [1:0] REJECT_ADDRESS = 2'd2;
  localparam logic [1:0] REJECT_BUSY    = 2'd3;

  localparam logic [1:0] COMMAND_TRIGGER = 2'd1;
  localparam logic [1:0] COMMAND_ABORT   = 2'd2;
  localparam logic [1:0] COMMAND_READ    = 2'd3;

  // Capture state as the host sees it
  localparam logic [2:0] STATE_NONE     = 3'd0;
  localparam logic [2:0] STATE_RUNNING  = 3'd1;
  localparam logic [2:0] STATE_DONE     = 3'd2;
  localparam logic [2:0] STATE_BY_HOST  = 3'd3;
  localparam logic [2:0] STATE_OVERFLOW = 3'd4;
  localparam logic [2:0] STATE_BY_RESET = 3'd5;

  logic [1:0]  stream;
  logic        branch;
  logic [15:0] length;
  logic [15:0] address_low;
  logic [7:0]  address_high;
  logic [15:0] bursts;

  logic [2:0]  state;
  logic        generation;
  logic [15:0] pages;
  logic        memory_reset;
  logic        refused;
  logic        underrun;
  logic        readback_aborted;
  logic        reading;
  logic [18:0] read_left;
  logic        read_half;

  // Handshake halves, reset with either domain
  logic        port_up;
  logic        ack_sync;
  logic        ack_seen;
  logic        status_sync;
  logic        pending;
  logic        queued;
  logic        launch;
  logic        waiting;
  logic        trigger_waiting;

  always_ff @(posedge ctrl_clk or posedge xfer_rst) begin
    if (xfer_rst) port_up <= 1'b0;
    else          port_up <= 1'b1;
  end

  sync_2ff ack_bit (.clk(ctrl_clk), .rst(xfer_rst), .d(ack_toggle_async), .q(ack_sync));
  sync_2ff status_bit (.clk(ctrl_clk), .rst(xfer_rst), .d(status_toggle_async), .q(status_sync));

  assign pending = command_toggle != ack_seen;
  assign waiting = queued || pending;

  // Notice a reset of the sdram domain from this side of the handshake
  logic up_sync;
  logic up_previous;
  logic sdram_reset_seen;

  sync_2ff up_bit (.clk(ctrl_clk), .rst(ctrl_rst), .d(port_up), .q(up_sync));

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) up_previous <= 1'b0;
    else          up_previous <= up_sync;
  end

  assign sdram_reset_seen = up_previous && !up_sync;

  // Check a write against the present state
  logic capture_running;
  logic command_legal;
  logic select_legal;
  logic address_aligned;
  logic address_in_range;

  assign capture_running  = state == STATE_RUNNING;
  assign command_legal    = reg_wdata == 16'h0001 || reg_wdata == 16'h0002 || reg_wdata == 16'h0004;
  assign select_legal     = (reg_wdata & ~16'h0013) == '0 && reg_wdata[1:0] != 2'd3 &&
                            (VARIANT == 0 || !reg_wdata[4]);
  assign address_aligned  = reg_wdata[2:0] == '0;
  assign address_in_range = reg_wdata[15:8] == '0;

  always_comb begin
    reg_write_error = ACCEPT;
    case (reg_waddr)
      CAP_CTRL: begin
        if (!command_legal)
          reg_write_error = REJECT_RANGE;
        else if (waiting)
          reg_write_error = REJECT_BUSY;
        else if (reg_wdata == 16'h0001 && (capture_running || reading))
          reg_write_error = REJECT_BUSY;
        else if (reg_wdata == 16'h0004 && reading)
          reg_write_error = REJECT_BUSY;
      end
      CAP_SELECT: begin
        if (!select_legal) reg_write_error = REJECT_RANGE;
      end
      CAP_LENGTH: begin
        if (reg_wdata == '0 || reg_wdata > 16'h8000) reg_write_error = REJECT_RANGE;
      end
      CAP_FLAGS: ;
      CAP_ADDR_LO: begin
        if (!address_aligned) reg_write_error = REJECT_RANGE;
        else if (reading)     reg_write_error = REJECT_BUSY;
      end
      CAP_ADDR_HI: begin
        if (!address_in_range) reg_write_error = REJECT_RANGE;
        else if (reading)      reg_write_error = REJECT_BUSY;
      end
      CAP_BURSTS: begin
        if (reg_wdata == '0) reg_write_error = REJECT_RANGE;
        else if (reading)    reg_write_error = REJECT_BUSY;
      end
      default: reg_write_error = REJECT_ADDRESS;
    endcase
  end

  logic accepted;
  logic trigger;
  logic abort;
  logic read_start;
  logic data_read;

  assign accepted   = reg_write && reg_write_error == ACCEPT;
  assign trigger    = accepted && reg_waddr == CAP_CTRL && reg_wdata == 16'h0001;
  assign abort      = accepted && reg_waddr == CAP_CTRL && reg_wdata == 16'h0002 && capture_running;
  assign read_start = accepted && reg_waddr == CAP_CTRL && reg_wdata == 16'h0004;
  assign data_read  = reg_read && reg_raddr == CAP_DATA;

  // Host settings
  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      stream       <= '0;
      branch       <= 1'b0;
      length       <= 16'd1;
      address_low  <= '0;
      address_high <= '0;
      bursts       <= 16'd1;
    end else if (accepted) begin
      case (reg_waddr)
        CAP_SELECT: begin
          stream <= reg_wdata[1:0];
          branch <= reg_wdata[4];
        end
        CAP_LENGTH:  length       <= reg_wdata;
        CAP_ADDR_LO: address_low  <= reg_wdata;
        CAP_ADDR_HI: address_high <= reg_wdata[7:0];
        CAP_BURSTS:  bursts       <= reg_wdata;
        default: ;
      endcase
    end
  end

  // Send a command
  always_ff @(posedge ctrl_clk or posedge xfer_rst) begin
    if (xfer_rst) begin
      command_toggle    <= 1'b0;
      ack_seen          <= 1'b0;
      status_ack_toggle <= 1'b0;
    end else begin
      if (launch) command_toggle <= !command_toggle;
      ack_seen          <= ack_sync;
      status_ack_toggle <= status_sync;
    end
  end

  // Hold an accepted command until its handshake is out of reset, so a trigger written
  // while the sdram domain is in reset waits and is sent after the release
  assign launch = queued && port_up && !pending;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) queued <= 1'b0;
    else if (trigger || abort || read_start) queued <= 1'b1;
    else if (launch) queued <= 1'b0;
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      command_kind    <= '0;
      command_select  <= '0;
      command_length  <= '0;
      command_address <= '0;
      command_bursts  <= '0;
    end else begin
      if (trigger) begin
        command_kind   <= COMMAND_TRIGGER;
        command_select <= {branch, stream};
        command_length <= length;
      end
      if (abort) command_kind <= COMMAND_ABORT;
      if (read_start) begin
        command_kind    <= COMMAND_READ;
        command_address <= {address_high, address_low[15:3]};
        command_bursts  <= bursts;
      end
    end
  end

  // Follow the capture
  logic ack_new;
  logic status_new;

  assign ack_new    = port_up && ack_sync != ack_seen;
  assign status_new = port_up && status_sync != status_ack_toggle;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      state           <= STATE_NONE;
      trigger_waiting <= 1'b0;
      generation      <= 1'b0;
      pages           <= '0;
      memory_reset    <= 1'b0;
      cap_done_event  <= 1'b0;
      cap_abort_event <= 1'b0;
    end else begin
      cap_done_event  <= 1'b0;
      cap_abort_event <= 1'b0;

      // Keep the trigger until its acknowledge, also through a reset of the handshake
      if (trigger) trigger_waiting <= 1'b1;
      if ((ack_new && command_kind == COMMAND_TRIGGER) || (sdram_reset_seen && !queued)) trigger_waiting <= 1'b0;

      // Forget the old capture at once, its pages can be overwritten from here on
      if (trigger) begin
        state        <= STATE_NONE;
        pages        <= '0;
        memory_reset <= 1'b0;
      end

      if (ack_new && command_kind == COMMAND_TRIGGER && ack_started) begin
        state      <= STATE_RUNNING;
        generation <= ack_generation;
        pages      <= '0;
      end

      if (status_new && capture_running && !trigger_waiting && status_generation == generation) begin
        pages <= status_pages;
        case (status_state)
          2'd2: begin
            state          <= STATE_DONE;
            cap_done_event <= 1'b1;
          end
          2'd3: begin
            state           <= status_cause == 2'd1 ? STATE_BY_HOST :
                               status_cause == 2'd2 ? STATE_OVERFLOW : STATE_BY_RESET;
            cap_abort_event <= 1'b1;
          end
          default: ;
        endcase
      end

      if (sdram_reset_seen) begin
        memory_reset <= 1'b1;
        if (capture_running || (trigger_waiting && !queued)) begin
          state           <= STATE_BY_RESET;
          cap_abort_event <= 1'b1;
        end
      end
    end
  end

  assign cap_busy    = capture_running || trigger_waiting;
  assign cap_done    = state == STATE_DONE;
  assign cap_aborted = state == STATE_BY_HOST || state == STATE_OVERFLOW || state == STATE_BY_RESET;

  // Readback port
  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      reading          <= 1'b0;
      read_left        <= '0;
      read_half        <= 1'b0;
      refused          <= 1'b0;
      underrun         <= 1'b0;
      readback_aborted <= 1'b0;
    end else begin
      if (accepted && reg_waddr == CAP_FLAGS) begin
        refused          <= refused && !reg_wdata[0];
        underrun         <= underrun && !reg_wdata[1];
        readback_aborted <= readback_aborted && !reg_wdata[2];
      end

      if (reg_write && reg_waddr == CAP_CTRL && reg_wdata == 16'h0001 && reg_write_error == REJECT_BUSY)
        refused <= 1'b1;

      if (read_start) begin
        reading   <= 1'b1;
        read_left <= {bursts, 3'd0};
        read_half <= 1'b0;
      end

      // Take a half word, or flag an underrun for one that was shown empty
      if (data_read) begin
        if (reg_read_empty || !readback_valid) begin
          underrun <= 1'b1;
        end else begin
          read_half <= !read_half;
          if (read_half) begin
            read_left <= read_left - 19'd1;
            if (read_left == 19'd1) reading <= 1'b0;
          end
        end
      end

      if (sdram_reset_seen && reading && !(queued && command_kind == COMMAND_READ)) begin
        reading          <= 1'b0;
        readback_aborted <= 1'b1;
      end
    end
  end

  assign readback_pop = data_read && !reg_read_empty && readback_valid && read_half;

  // Read back, with the half that follows once the present one is taken
  logic [15:0] data_half;
  logic        next_half_valid;
  logic [15:0] next_half;

  assign data_half       = !readback_valid ? 16'd0 : read_half ? readback_data[15:0] : readback_data[31:16];
  assign next_half_valid = readback_valid && (!read_half || readback_next_valid);
  assign next_half       = !next_half_valid ? 16'd0 : read_half ? readback_next_data[31:16] : readback_data[15:0];

  assign reg_rdata_valid      = reg_raddr != CAP_DATA || readback_valid;
  assign reg_rdata_next       = reg_raddr == CAP_DATA ? next_half : reg_rdata;
  assign reg_rdata_next_valid = reg_raddr != CAP_DATA || next_half_valid;

  always_comb begin
    case (reg_raddr)
      CAP_SELECT:  reg_rdata = {11'd0, branch, 2'd0, stream};
      CAP_LENGTH:  reg_rdata = length;
      CAP_STATUS:  reg_rdata = {9'd0, waiting, memory_reset, reading, 1'b0, state};
      CAP_FLAGS:   reg_rdata = {13'd0, readback_aborted, underrun, refused};
      CAP_PAGES:   reg_rdata = pages;
      CAP_ADDR_LO: reg_rdata = address_low;
      CAP_ADDR_HI: reg_rdata = {8'd0, address_high};
      CAP_DATA:    reg_rdata = data_half;
      CAP_BURSTS:  reg_rdata = bursts;
      default:     reg_rdata = '0;
    endcase
  end

endmodule
