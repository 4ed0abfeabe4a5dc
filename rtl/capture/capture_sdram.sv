// Capture sequencer and SDRAM controller

module capture_sdram #(
  parameter int INIT_CYCLES    = 15360,
  parameter int REFRESH_CYCLES = 600
) (
  input  logic        sdram_clk,
  input  logic        sdram_rst,
  input  logic        capture_rst,
  input  logic        xfer_rst,

  input  logic        fifo_valid,
  input  logic        fifo_next_valid,
  input  logic [32:0] fifo_data,
  input  logic [32:0] fifo_next_data,
  input  logic [10:0] fifo_level,
  output logic        fifo_pop,

  output logic        writer_enable,
  output logic        writer_generation,
  output logic [2:0]  writer_select,
  input  logic [1:0]  writer_overflow_async,

  input  logic        command_toggle_async,
  input  logic [1:0]  command_kind,
  input  logic [2:0]  command_select,
  input  logic [15:0] command_length,
  input  logic [20:0] command_address,
  input  logic [15:0] command_bursts,
  output logic        ack_toggle,
  output logic        ack_started,
  output logic        ack_generation,

  output logic        status_toggle,
  output logic        status_generation,
  output logic [1:0]  status_state,
  output logic [1:0]  status_cause,
  output logic [15:0] status_pages,
  input  logic        status_ack_async,

  output logic        readback_push,
  output logic [31:0] readback_data,
  input  logic [5:0]  readback_used,

  output logic        next_cke,
  output logic [3:0]  next_command,
  output logic [1:0]  next_ba,
  output logic [12:0] next_a,
  output logic        next_dqm,
  output logic [31:0] next_dq,
  output logic        next_dq_enable,
  input  logic [31:0] dq_in
);

  // SDRAM timing in sdram_clk cycles, assumed part figures rounded up
  localparam int CAS_LATENCY = 3;
  localparam int T_RCD       = 3;
  localparam int T_RP        = 3;
  localparam int T_RAS       = 7;
  localparam int T_RC        = 10;
  localparam int T_RRD       = 2;
  localparam int T_WR        = 2;
  localparam int T_RFC       = 11;
  localparam int T_MRD       = 2;
  localparam int PAGE_WORDS  = 512;
  localparam int READ_WORDS  = 8;

  // A command reaches the pins two cycles after SELECT picks it, and its read data
  // leaves the DDR input cell two cycles after the CAS latency
  localparam int READ_DELAY = CAS_LATENCY + 3;

  // A WRITE waits one idle bus cycle after the last read data word
  localparam int READ_BUS = READ_WORDS + CAS_LATENCY + 1;

  // Full-page bursts, sequential, CAS latency 3, programmed write burst length
  localparam logic [12:0] MODE_REGISTER = 13'h0037;

  localparam logic [1:0] COMMAND_TRIGGER = 2'd1;
  localparam logic [1:0] COMMAND_ABORT   = 2'd2;
  localparam logic [1:0] COMMAND_READ    = 2'd3;

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_RUNNING = 2'd1;
  localparam logic [1:0] STATE_DONE    = 2'd2;
  localparam logic [1:0] STATE_ABORTED = 2'd3;

  localparam logic [1:0] CAUSE_NONE     = 2'd0;
  localparam logic [1:0] CAUSE_HOST     = 2'd1;
  localparam logic [1:0] CAUSE_OVERFLOW = 2'd2;
  localparam logic [1:0] CAUSE_RESET    = 2'd3;

  typedef enum logic [1:0] {JOB_IDLE, JOB_PAGE, JOB_READ, JOB_REFRESH} job_t;

  // Crossings into sdram_clk
  logic       command_sync;
  logic       status_ack_sync;
  logic [1:0] overflow_sync;
  logic       xfer_up;
  logic       capture_up;
  logic       xfer_up_sync;
  logic       capture_up_sync;
  logic       xfer_up_previous;
  logic       capture_up_previous;
  logic       capture_reset_seen;
  logic       xfer_reset_seen;

  sync_2ff command_bit (.clk(sdram_clk), .rst(xfer_rst), .d(command_toggle_async), .q(command_sync));
  sync_2ff status_ack_bit (.clk(sdram_clk), .rst(xfer_rst), .d(status_ack_async), .q(status_ack_sync));
  sync_2ff overflow_bit0 (.clk(sdram_clk), .rst(sdram_rst), .d(writer_overflow_async[0]), .q(overflow_sync[0]));
  sync_2ff overflow_bit1 (.clk(sdram_clk), .rst(sdram_rst), .d(writer_overflow_async[1]), .q(overflow_sync[1]));

  // Track each FIFO half on this side, which either domain's reset clears
  always_ff @(posedge sdram_clk or posedge xfer_rst) begin
    if (xfer_rst) xfer_up <= 1'b0;
    else          xfer_up <= 1'b1;
  end

  always_ff @(posedge sdram_clk or posedge capture_rst) begin
    if (capture_rst) capture_up <= 1'b0;
    else             capture_up <= 1'b1;
  end

  sync_2ff xfer_up_bit (.clk(sdram_clk), .rst(sdram_rst), .d(xfer_up), .q(xfer_up_sync));
  sync_2ff capture_up_bit (.clk(sdram_clk), .rst(sdram_rst), .d(capture_up), .q(capture_up_sync));

  // Notice the other domain's reset, but not the one that we leave with it
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      xfer_up_previous    <= 1'b0;
      capture_up_previous <= 1'b0;
    end else begin
      xfer_up_previous    <= xfer_up_sync;
      capture_up_previous <= capture_up_sync;
    end
  end

  assign xfer_reset_seen    = xfer_up_previous && !xfer_up_sync;
  assign capture_reset_seen = capture_up_previous && !capture_up_sync;

  // Initialization
  typedef enum logic [2:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH_FIRST, INIT_REFRESH_SECOND, INIT_MODE, INIT_SETTLE, INIT_DONE
  } init_t;

  localparam int INIT_BITS = $clog2(INIT_CYCLES + 1);

  init_t                init_step;
  logic [INIT_BITS-1:0] init_count;
  logic                 init_zero;
  logic                 ready;

  // Bank table as the command in ISSUE leaves it
  logic [3:0]       bank_open;
  logic [3:0][12:0] bank_row;
  logic [3:0][3:0]  rcd;
  logic [3:0][3:0]  ras;
  logic [3:0][3:0]  rc;
  logic [3:0][3:0]  rp;
  logic [3:0][3:0]  wr;
  logic [3:0]       rrd;
  logic [3:0]       rfc;
  logic [3:0]       read_bus;

  // Capture sequencer state
  logic        running;
  logic [1:0]  state;
  logic [1:0]  cause;
  logic        generation;
  logic        abort_pending;
  logic [1:0]  abort_cause;
  logic [15:0] length;
  logic [14:0] next_page;
  logic [14:0] ahead_page;
  logic [15:0] committed;
  logic        page_bad;
  logic        commit_pending;
  logic        ending;
  logic [1:0]  end_state;
  logic [1:0]  end_cause;
  logic        page_ready;
  logic        page_ready_next;
  logic        abort_next;
  logic        final_page;
  logic        ahead_next_exists;
  logic        second_exists;

  // Command handshake
  logic        command_new;
  logic        command_take;

  // Readback engine state
  logic        read_active;
  logic [20:0] read_address;
  logic [15:0] read_left;
  logic [5:0]  read_pending;
  logic        read_request;

  // Controller state
  job_t        job;
  logic [9:0]  burst_left;
  logic        burst_active;
  logic        burst_one;
  logic        burst_write;
  logic        burst_end;
  logic [1:0]  burst_bank;
  logic        refresh_due;
  logic [9:0]  refresh_timer;
  logic [READ_DELAY:0] read_pipe;

  // Targets of the page write, the look-ahead and the readback burst
  logic [1:0]  page_bank;
  logic [12:0] page_row;
  logic [1:0]  ahead_bank;
  logic [12:0] ahead_row;
  logic [1:0]  read_bank;
  logic [12:0] read_row;
  logic [5:0]  read_column;

  assign page_bank   = next_page[1:0];
  assign page_row    = next_page[14:2];
  assign ahead_bank  = ahead_page[1:0];
  assign ahead_row   = ahead_page[14:2];
  assign read_column = read_address[5:0];
  assign read_bank   = read_address[7:6];
  assign read_row    = read_address[20:8];

  // Readiness of each candidate command for the pins in the next cycle, registered
  // from the table one cycle before. After a command that changes the table the
  // flags are a cycle old, so SELECT then waits a cycle (the guard). Every timing
  // figure is at least two cycles, so the command pipeline's own choice in that
  // cycle is always a NOP, and the guard never delays a command.
  logic write_ok;
  logic chain_ok;
  logic page_precharge_ok;
  logic page_activate_ok;
  logic ahead_ok;
  logic read_ok;
  logic read_precharge_ok;
  logic read_activate_ok;
  logic refresh_precharge_ok;
  logic refresh_ok;

  // SELECT: pick the command for the next cycle
  logic cancel_burst;
  logic free;
  logic pick_refresh;
  logic pick_page;
  logic pick_read;
  logic do_init_precharge;
  logic do_init_refresh;
  logic do_init_mode;
  logic do_terminate;
  logic do_chain;
  logic do_write;
  logic do_page_precharge;
  logic do_page_activate;
  logic do_ahead;
  logic do_read;
  logic do_read_precharge;
  logic do_read_activate;
  logic do_refresh_precharge;
  logic do_refresh;
  logic chain_wanted;
  logic guard;

  assign cancel_burst = burst_write && burst_active && (!running || page_bad);

  assign do_init_precharge = !ready && init_zero && init_step == INIT_PRECHARGE;
  assign do_init_refresh   = !ready && init_zero && (init_step == INIT_REFRESH_FIRST || init_step == INIT_REFRESH_SECOND);
  assign do_init_mode      = !ready && init_zero && init_step == INIT_MODE;

  // A burst ends exactly one burst length after its command, with the next page's WRITE or a BURST TERMINATE
  assign chain_wanted = burst_write && !refresh_due && page_ready && running && !abort_pending;
  assign do_chain     = ready && burst_end && chain_wanted && chain_ok && !guard;
  assign do_terminate = ready && (cancel_burst || (burst_end && !(chain_wanted && chain_ok && !guard)));

  assign do_refresh_precharge = free && pick_refresh && refresh_precharge_ok;
  assign do_refresh           = free && pick_refresh && refresh_ok;

  assign do_write          = free && pick_page && running && write_ok;
  assign do_page_precharge = free && pick_page && running && page_precharge_ok;
  assign do_page_activate  = free && pick_page && running && page_activate_ok;

  // Open the next page's row during a page burst, when that bank is idle
  assign do_ahead = ready && burst_active && !cancel_burst && job == JOB_PAGE && running && ahead_ok && !guard;

  assign do_read           = free && pick_read && read_request && read_ok;
  assign do_read_precharge = free && pick_read && read_request && read_precharge_ok;
  assign do_read_activate  = free && pick_read && read_request && read_activate_ok;

  // Encode {cs_n, ras_n, cas_n, we_n} from the one-hot choices: NOP 0111, ACTIVATE 0011,
  // READ 0101, WRITE 0100, BURST TERMINATE 0110, PRECHARGE 0010, AUTO REFRESH 0001, MODE 0000
  logic        is_activate;
  logic        is_precharge;
  logic        is_refresh;
  logic        is_write;
  logic        is_read;
  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address_bits;

  assign is_activate  = do_page_activate || do_ahead || do_read_activate;
  assign is_precharge = do_page_precharge || do_read_precharge || do_refresh_precharge || do_init_precharge;
  assign is_refresh   = do_refresh || do_init_refresh;
  assign is_write     = do_write || do_chain;
  assign is_read      = do_read;

  assign command = {1'b0,
                    !(is_activate || is_precharge || is_refresh || do_init_mode),
                    !(is_read || is_write || is_refresh || do_init_mode),
                    !(is_write || do_terminate || is_precharge || do_init_mode)};

  assign command_bank = ({2{is_write || do_page_precharge || do_page_activate}} & page_bank) |
                        ({2{do_ahead}} & ahead_bank) |
                        ({2{do_read || do_read_precharge || do_read_activate}} & read_bank);

  assign command_address_bits = ({13{do_page_activate}} & page_row) |
                                ({13{do_ahead}} & ahead_row) |
                                ({13{do_read_activate}} & read_row) |
                                ({13{do_read}} & {4'd0, read_column, 3'd0}) |
                                ({13{do_init_mode}} & MODE_REGISTER) |
                                {2'd0, do_refresh_precharge || do_init_precharge, 10'd0};

  // Move to the next job
  job_t job_next;

  always_comb begin
    job_next = job;
    if (!ready || do_terminate) begin
      job_next = JOB_IDLE;
    end else if (free) begin
      if (pick_refresh) begin
        if (do_refresh) job_next = JOB_IDLE;
        else            job_next = JOB_REFRESH;
      end else if (pick_page) begin
        if (running) job_next = JOB_PAGE;
        else         job_next = JOB_IDLE;
      end else if (pick_read) begin
        if (read_request) job_next = JOB_READ;
        else              job_next = JOB_IDLE;
      end
    end
  end

  // Register the job choice for the next cycle. The choice is used only when free is
  // set, and free follows only a NOP or a BURST TERMINATE, so the next job, refresh
  // request and page request are formed here as they stand after a NOP. A readback
  // request is left to SELECT, which ANDs it in anyway.
  job_t job_after;
  logic refresh_after;
  logic page_after;

  always_comb begin
    job_after = job;
    if (free) begin
      if (pick_refresh) begin
        job_after = JOB_REFRESH;
      end else if (pick_page) begin
        if (running) job_after = JOB_PAGE;
        else         job_after = JOB_IDLE;
      end else if (pick_read) begin
        if (read_request) job_after = JOB_READ;
        else              job_after = JOB_IDLE;
      end
    end else if (!ready || do_terminate) begin
      job_after = JOB_IDLE;
    end
  end

  assign refresh_after = refresh_due || (ready && refresh_timer == '0);
  assign page_after    = page_ready_next && !abort_next;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      pick_refresh <= 1'b0;
      pick_page    <= 1'b0;
      pick_read    <= 1'b0;
    end else begin
      pick_refresh <= job_after == JOB_REFRESH || (job_after == JOB_IDLE && refresh_after);
      pick_page    <= job_after == JOB_PAGE || (job_after == JOB_IDLE && !refresh_after && page_after);
      pick_read    <= job_after == JOB_READ || (job_after == JOB_IDLE && !refresh_after && !page_after);
    end
  end

  // Words taken from the capture FIFO and read from the memory
  logic       write_word;
  logic       read_word;
  logic       drop_word;
  logic       last_word;
  logic       burst_write_now;

  assign burst_write_now = burst_write && burst_active && !cancel_burst;
  assign write_word      = is_write || burst_write_now;
  assign read_word       = do_read || (!burst_write && burst_active);
  assign last_word       = burst_write && burst_one && !cancel_burst;
  assign drop_word       = fifo_valid && (!running || fifo_data[32] != generation);

  // Take each written word from the FIFO a cycle late, so the pop leaves from a flop.
  // The word for the pins is then the second staged word while a pop is pending.
  logic pop_pending;
  logic word_valid;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) pop_pending <= 1'b0;
    else           pop_pending <= write_word;
  end

  assign fifo_pop   = pop_pending || drop_word;
  assign word_valid = pop_pending ? fifo_next_valid && fifo_next_data[32] == generation :
                                    fifo_valid && fifo_data[32] == generation;

  // ISSUE: the issue registers take the command on to the pins, and the bank table follows it
  assign next_cke       = init_step != INIT_WAIT || init_count <= INIT_BITS'(INIT_CYCLES / 2);
  assign next_command   = command;
  assign next_ba        = command_bank;
  assign next_a         = command_address_bits;
  assign next_dqm       = !ready;
  assign next_dq        = pop_pending ? fifo_next_data[31:0] : fifo_data[31:0];
  assign next_dq_enable = write_word;

  logic [3:0] activate_to;
  logic [3:0] precharge_to;
  logic [3:0] write_to;

  for (genvar b = 0; b < 4; b++) begin : bank_command
    assign activate_to[b]  = (do_page_activate && page_bank == 2'(b)) || (do_ahead && ahead_bank == 2'(b)) ||
                             (do_read_activate && read_bank == 2'(b));
    assign precharge_to[b] = (do_page_precharge && page_bank == 2'(b)) || (do_read_precharge && read_bank == 2'(b)) ||
                             do_refresh_precharge || do_init_precharge;
    assign write_to[b]     = (is_write && page_bank == 2'(b)) || (burst_write_now && burst_bank == 2'(b));
  end

  function automatic logic [3:0] count_down(input logic [3:0] value);
    count_down = value == '0 ? '0 : value - 4'd1;
  endfunction

  // A counter of two or less reaches one or zero in the next cycle
  function automatic logic two_or_less(input logic [3:0] value);
    two_or_less = value[3:2] == 2'b00 && !(value[1] && value[0]);
  endfunction

  // Register the command's effect on the table and apply it a cycle later, with every
  // count loaded one lower. The table registers then trail ISSUE by one cycle, which
  // the readiness terms below make up from these registers.
  logic [3:0] issued_activate;
  logic [3:0] issued_precharge;
  logic [3:0] issued_write;
  logic       issued_any_activate;
  logic       issued_refresh;
  logic       issued_mode;
  logic       issued_read;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      issued_activate     <= '0;
      issued_precharge    <= '0;
      issued_write        <= '0;
      issued_any_activate <= 1'b0;
      issued_refresh      <= 1'b0;
      issued_mode         <= 1'b0;
      issued_read         <= 1'b0;
    end else begin
      issued_activate     <= activate_to;
      issued_precharge    <= precharge_to;
      issued_write        <= write_to;
      issued_any_activate <= is_activate;
      issued_refresh      <= is_refresh;
      issued_mode         <= do_init_mode;
      issued_read         <= do_read;
    end
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      bank_open <= '0;
      rcd       <= '0;
      ras       <= '0;
      rc        <= '0;
      rp        <= '0;
      wr        <= '0;
      rrd       <= '0;
      rfc       <= '0;
      read_bus  <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        rcd[b] <= issued_activate[b] ? 4'(T_RCD - 1) : count_down(rcd[b]);
        ras[b] <= issued_activate[b] ? 4'(T_RAS - 1) : count_down(ras[b]);
        rc[b]  <= issued_activate[b] ? 4'(T_RC - 1) : count_down(rc[b]);
        rp[b]  <= issued_precharge[b] ? 4'(T_RP - 1) : count_down(rp[b]);
        wr[b]  <= issued_write[b] ? 4'(T_WR - 1) : count_down(wr[b]);
        if (issued_activate[b])  bank_open[b] <= 1'b1;
        if (issued_precharge[b]) bank_open[b] <= 1'b0;
      end
      rrd      <= issued_any_activate ? 4'(T_RRD - 1) : count_down(rrd);
      rfc      <= issued_refresh ? 4'(T_RFC - 1) : issued_mode ? 4'(T_MRD - 1) : count_down(rfc);
      read_bus <= issued_read ? 4'(READ_BUS - 1) : count_down(read_bus);
    end
  end

  // Keep "two or less" of every count in a register of its own, formed from the
  // count's next value, so a readiness term reads one flip-flop per count
  logic [3:0] rcd_low;
  logic [3:0] ras_low;
  logic [3:0] rc_low;
  logic [3:0] rp_low;
  logic [3:0] wr_low;
  logic       rrd_low;
  logic       rfc_low;
  logic       bus_low;

  function automatic logic low_after(input logic loaded, input logic [3:0] value, input int figure);
    low_after = loaded ? figure - 1 <= 2 : two_or_less(count_down(value));
  endfunction

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      rcd_low <= '1;
      ras_low <= '1;
      rc_low  <= '1;
      rp_low  <= '1;
      wr_low  <= '1;
      rrd_low <= 1'b1;
      rfc_low <= 1'b1;
      bus_low <= 1'b1;
    end else begin
      for (int b = 0; b < 4; b++) begin
        rcd_low[b] <= low_after(issued_activate[b], rcd[b], T_RCD);
        ras_low[b] <= low_after(issued_activate[b], ras[b], T_RAS);
        rc_low[b]  <= low_after(issued_activate[b], rc[b], T_RC);
        rp_low[b]  <= low_after(issued_precharge[b], rp[b], T_RP);
        wr_low[b]  <= low_after(issued_write[b], wr[b], T_WR);
      end
      rrd_low <= low_after(issued_any_activate, rrd, T_RRD);
      rfc_low <= issued_refresh ? T_RFC - 1 <= 2 : issued_mode ? T_MRD - 1 <= 2 : two_or_less(count_down(rfc));
      bus_low <= low_after(issued_read, read_bus, READ_BUS);
    end
  end

  // Write the rows at once, because the row compares below run a cycle late anyway
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      bank_row <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (activate_to[b]) bank_row[b] <= command_address_bits;
      end
    end
  end

  // Take a count loaded in the last cycle at its full figure, as ISSUE left it
  function automatic logic ready_after(input logic loaded, input logic low, input int figure);
    ready_after = loaded ? figure <= 2 : low;
  endfunction

  // Per-bank conditions for the readiness flags
  logic [3:0] static_access;
  logic [3:0] static_activate;
  logic [3:0] static_precharge;
  logic [3:0] static_rp;
  logic [3:0] open_now;

  for (genvar b = 0; b < 4; b++) begin : bank_state
    assign open_now[b]         = issued_activate[b] || (bank_open[b] && !issued_precharge[b]);
    assign static_access[b]    = open_now[b] && ready_after(issued_activate[b], rcd_low[b], T_RCD);
    assign static_activate[b]  = !open_now[b] && ready_after(issued_precharge[b], rp_low[b], T_RP) &&
                                 ready_after(issued_activate[b], rc_low[b], T_RC);
    assign static_precharge[b] = ready_after(issued_activate[b], ras_low[b], T_RAS) &&
                                 ready_after(issued_write[b], wr_low[b], T_WR);
    assign static_rp[b]        = ready_after(issued_precharge[b], rp_low[b], T_RP);
  end

  // Target banks of the next cycle, from registers and the early last word. The
  // readback target moves only with a READ or a new readback, and its flags wait
  // until the row compare has caught up.
  logic [1:0]  ahead_bank_next;
  logic [1:0]  read_bank_next;
  logic [12:0] read_row_next;
  logic        page_row_match;
  logic        ahead_row_match;
  logic        read_row_match;

  assign ahead_bank_next   = ahead_bank + 2'd1;
  assign read_bank_next    = read_bank;
  assign read_row_next     = read_row;

  // Compare rows a cycle late. A row changes only with an ACTIVATE, and tRCD
  // keeps the compare out of every decision until it has caught up. The page
  // target moves on with the last word, so the page compare reads its own copy of
  // the target, which moves on a cycle earlier. The flags formed in the cycle
  // after the last word then see the next page's row, not the ending page's. A
  // burst cancelled in its last word leaves the copy a page ahead for one cycle,
  // when the capture has already stopped and no page command can use it.
  logic        take_previous;
  logic        page_moves;
  logic [14:0] match_page;

  assign page_moves = burst_write && burst_active && !cancel_burst && (burst_one || burst_left == 10'd2);

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      match_page      <= '0;
      page_row_match  <= 1'b0;
      ahead_row_match <= 1'b0;
      read_row_match  <= 1'b0;
      take_previous   <= 1'b0;
    end else begin
      match_page      <= page_moves ? ahead_page : next_page;
      page_row_match  <= bank_row[match_page[1:0]] == match_page[14:2];
      ahead_row_match <= bank_row[ahead_bank] == ahead_row;
      read_row_match  <= bank_row[read_bank_next] == read_row_next;
      take_previous   <= command_take;
    end
  end

  // State of each target from the table registers
  logic static_rfc;
  logic static_rrd;
  logic static_bus;
  logic read_static_hit;
  logic read_static_open;

  assign static_rfc       = issued_refresh ? T_RFC <= 2 : issued_mode ? T_MRD <= 2 : rfc_low;
  assign static_rrd       = ready_after(issued_any_activate, rrd_low, T_RRD);
  assign static_bus       = ready_after(issued_read, bus_low, READ_BUS);
  assign read_static_open = open_now[read_bank_next];
  assign read_static_hit  = read_static_open && read_row_match;

  // A command that changes the table holds the next choice for one cycle

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) guard <= 1'b0;
    else           guard <= is_activate || is_precharge || is_refresh || do_init_mode || do_read;
  end

  // Register free from the next cycle's burst state and guard. While free is set, any
  // command that SELECT picks clears it. Otherwise only the look-ahead ACTIVATE, a
  // chained WRITE or a burst that runs on keeps it clear, because a burst that runs
  // into the next cycle always ends through its last word.
  logic ready_rise;
  logic selected;

  assign ready_rise = !ready && init_zero && (init_step == INIT_SETTLE || init_step == INIT_DONE);
  assign selected   = (pick_refresh && (refresh_precharge_ok || refresh_ok)) ||
                      (pick_page && running && (write_ok || page_precharge_ok || page_activate_ok)) ||
                      (pick_read && read_request && (read_ok || read_precharge_ok || read_activate_ok));

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst)  free <= 1'b0;
    else if (free)  free <= !selected;
    else            free <= (ready || ready_rise) && (do_terminate || !burst_active) && !do_ahead && !do_chain;
  end

  // Readiness flags
  logic chain_next;
  logic write_next;
  logic page_precharge_next;
  logic page_activate_next;
  logic ahead_next;
  logic read_next;
  logic read_precharge_next;
  logic read_activate_next;
  logic refresh_precharge_next;
  logic refresh_next;

  // Form the page flags for both targets, the current page and the next one, and let
  // the early last word choose between them at the end
  logic page_access;
  logic page_precharge;
  logic page_activate;
  logic page_ahead;
  logic next_access;
  logic next_precharge;
  logic next_activate;
  logic next_ahead;

  assign page_access    = page_row_match && static_access[page_bank];
  assign page_precharge = open_now[page_bank] && !page_row_match && static_precharge[page_bank];
  assign page_activate  = static_activate[page_bank];
  assign page_ahead     = ahead_next_exists && static_activate[ahead_bank];
  assign next_access    = ahead_row_match && static_access[ahead_bank];
  assign next_precharge = open_now[ahead_bank] && !ahead_row_match && static_precharge[ahead_bank];
  assign next_activate  = static_activate[ahead_bank];
  assign next_ahead     = second_exists && static_activate[ahead_bank_next];

  assign chain_next          = (last_word ? next_access : page_access) && static_rfc;
  assign write_next          = chain_next && static_bus;
  assign page_precharge_next = (last_word ? next_precharge : page_precharge) && static_rfc;
  assign page_activate_next  = (last_word ? next_activate : page_activate) && static_rrd && static_rfc;
  assign ahead_next          = (last_word ? next_ahead : page_ahead) && static_rrd && static_rfc;

  assign read_next           = !command_take && !take_previous && read_static_hit && static_access[read_bank_next] &&
                               static_rfc;
  assign read_precharge_next = !command_take && !take_previous && !read_static_hit && read_static_open &&
                               static_precharge[read_bank_next] && static_rfc;
  assign read_activate_next  = !command_take && !take_previous && static_activate[read_bank_next] && static_rrd &&
                               static_rfc;

  assign refresh_precharge_next = open_now != '0 && (~open_now | static_precharge) == '1 && static_rfc;
  assign refresh_next           = open_now == '0 && static_rp == '1 && static_rfc;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      write_ok             <= 1'b0;
      chain_ok             <= 1'b0;
      page_precharge_ok    <= 1'b0;
      page_activate_ok     <= 1'b0;
      ahead_ok             <= 1'b0;
      read_ok              <= 1'b0;
      read_precharge_ok    <= 1'b0;
      read_activate_ok     <= 1'b0;
      refresh_precharge_ok <= 1'b0;
      refresh_ok           <= 1'b0;
    end else begin
      write_ok             <= write_next;
      chain_ok             <= chain_next;
      page_precharge_ok    <= page_precharge_next;
      page_activate_ok     <= page_activate_next;
      ahead_ok             <= ahead_next;
      read_ok              <= read_next;
      read_precharge_ok    <= read_precharge_next;
      read_activate_ok     <= read_activate_next;
      refresh_precharge_ok <= refresh_precharge_next;
      refresh_ok           <= refresh_next;
    end
  end

  // Bursts
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      job          <= JOB_IDLE;
      burst_left   <= '0;
      burst_active <= 1'b0;
      burst_one    <= 1'b0;
      burst_write  <= 1'b0;
      burst_end    <= 1'b0;
      burst_bank   <= '0;
      read_pipe    <= '0;
    end else begin
      job       <= job_next;
      read_pipe <= {read_pipe[READ_DELAY-1:0], read_word};

      if (do_write || do_chain || do_read) begin
        burst_write  <= !do_read;
        burst_bank   <= command_bank;
        burst_left   <= do_read ? 10'(READ_WORDS - 1) : 10'(PAGE_WORDS - 1);
        burst_active <= 1'b1;
        burst_one    <= 1'b0;
        burst_end    <= 1'b0;
      end else if (do_terminate) begin
        burst_left   <= '0;
        burst_active <= 1'b0;
        burst_one    <= 1'b0;
        burst_end    <= 1'b0;
      end else begin
        burst_left   <= burst_active ? burst_left - 10'd1 : '0;
        burst_active <= burst_active && !burst_one;
        burst_one    <= burst_active && burst_left == 10'd2;
        burst_end    <= burst_one;
      end
    end
  end

  // Refresh timer
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      refresh_timer <= 10'(REFRESH_CYCLES - 1);
      refresh_due   <= 1'b0;
    end else if (ready) begin
      refresh_timer <= refresh_timer == '0 ? 10'(REFRESH_CYCLES - 1) : refresh_timer - 10'd1;
      if (do_refresh)          refresh_due <= 1'b0;
      if (refresh_timer == '0) refresh_due <= 1'b1;
    end
  end

  // Initialization sequence
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      init_step  <= INIT_WAIT;
      init_count <= INIT_BITS'(INIT_CYCLES);
      init_zero  <= 1'b0;
      ready      <= 1'b0;
    end else if (!ready) begin
      if (!init_zero) begin
        init_count <= init_count - INIT_BITS'(1);
        init_zero  <= init_count == INIT_BITS'(1);
      end else begin
        case (init_step)
          INIT_WAIT:           init_step <= INIT_PRECHARGE;
          INIT_PRECHARGE:      init_step <= INIT_REFRESH_FIRST;
          INIT_REFRESH_FIRST:  init_step <= INIT_REFRESH_SECOND;
          INIT_REFRESH_SECOND: init_step <= INIT_MODE;
          INIT_MODE:           init_step <= INIT_SETTLE;
          default: begin
            init_step <= INIT_DONE;
            ready     <= 1'b1;
          end
        endcase
        case (init_step)
          INIT_PRECHARGE: begin
            init_count <= INIT_BITS'(T_RP - 1);
            init_zero  <= 1'b0;
          end
          INIT_REFRESH_FIRST, INIT_REFRESH_SECOND: begin
            init_count <= INIT_BITS'(T_RFC - 1);
            init_zero  <= 1'b0;
          end
          INIT_MODE: begin
            init_count <= INIT_BITS'(T_MRD - 1);
            init_zero  <= 1'b0;
          end
          default: ;
        endcase
      end
    end
  end

  // Take a command from the register bus
  assign command_new  = xfer_up && command_sync != ack_toggle;
  assign command_take = command_new && ready && !commit_pending &&
                        (command_kind != COMMAND_TRIGGER || capture_up_sync);

  always_ff @(posedge sdram_clk or posedge xfer_rst) begin
    if (xfer_rst) begin
      ack_toggle     <= 1'b0;
      ack_started    <= 1'b0;
      ack_generation <= 1'b0;
    end else if (command_take) begin
      ack_toggle     <= !ack_toggle;
      ack_started    <= command_kind == COMMAND_TRIGGER && !running;
      ack_generation <= !generation;
    end
  end

  // Capture sequencer
  logic overflow_seen;

  // Four spare words cover the words taken while page_ready and the pop are registered
  assign page_ready_next = running && !abort_pending && fifo_level >= 11'(PAGE_WORDS + 4) &&
                           fifo_valid && fifo_next_valid && fifo_data[32] == generation;

  // Form the next abort_pending as the assignments below leave it
  assign abort_next = running && (abort_pending || overflow_sync[generation] || xfer_reset_seen ||
                                  (command_take && command_kind == COMMAND_ABORT));

  assign overflow_seen = running && !abort_pending && overflow_sync[generation];

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      running           <= 1'b0;
      state             <= STATE_IDLE;
      cause             <= CAUSE_NONE;
      generation        <= 1'b0;
      abort_pending     <= 1'b0;
      abort_cause       <= CAUSE_NONE;
      length            <= 16'd1;
      next_page         <= '0;
      ahead_page        <= 15'd1;
      committed         <= '0;
      page_bad          <= 1'b0;
      commit_pending    <= 1'b0;
      ending            <= 1'b0;
      end_state         <= STATE_IDLE;
      end_cause         <= CAUSE_NONE;
      page_ready        <= 1'b0;
      final_page        <= 1'b0;
      ahead_next_exists <= 1'b0;
      second_exists     <= 1'b0;
      writer_enable     <= 1'b0;
      writer_generation <= 1'b0;
      writer_select     <= '0;
    end else begin
      writer_enable     <= running;
      writer_generation <= generation;

      // Compare the page count a cycle late, the next page ends 512 cycles on. The
      // look-ahead flag is read in the cycle after the last word too, so it moves
      // on with the page.
      final_page        <= {1'b0, next_page} + 16'd1 == length;
      ahead_next_exists <= last_word ? second_exists : {1'b0, next_page} + 16'd1 < length;
      second_exists     <= {1'b0, next_page} + 16'd2 < length;

      page_ready <= page_ready_next;

      if (do_write || do_chain) page_bad <= 1'b0;
      if (write_word && !word_valid) page_bad <= 1'b1;

      // End the page, and stop the capture at once if it was the last or an abort waits
      commit_pending <= last_word;
      if (last_word) begin
        next_page  <= ahead_page;
        ahead_page <= ahead_page + 15'd1;
        ending     <= final_page || abort_pending;
        end_state  <= final_page ? STATE_DONE : STATE_ABORTED;
        end_cause  <= final_page ? CAUSE_NONE : abort_cause;
        if (final_page || abort_pending) running <= 1'b0;
      end

      // Commit the page a cycle later, when its last word's check is in page_bad, and
      // only then show the end, so the status never says done before the last page
      if (commit_pending) begin
        if (!page_bad) committed <= committed + 16'd1;
        if (page_bad) begin
          state <= STATE_ABORTED;
          cause <= CAUSE_RESET;
        end else if (ending) begin
          state <= end_state;
          cause <= end_cause;
        end
      end

      if (running && abort_pending && job != JOB_PAGE) begin
        running <= 1'b0;
        state   <= STATE_ABORTED;
        cause   <= abort_cause;
      end

      if (overflow_seen) begin
        abort_pending <= 1'b1;
        abort_cause   <= CAUSE_OVERFLOW;
      end

      if (xfer_reset_seen && running && !abort_pending) begin
        abort_pending <= 1'b1;
        abort_cause   <= CAUSE_RESET;
      end

      // A reset of the writer side, or a word it never wrote, ends the page uncommitted
      if (running && (capture_reset_seen || page_bad)) begin
        running <= 1'b0;
        state   <= STATE_ABORTED;
        cause   <= CAUSE_RESET;
      end

      if (command_take) begin
        case (command_kind)
          COMMAND_TRIGGER: begin
            if (!running) begin
              running       <= 1'b1;
              state         <= STATE_RUNNING;
              cause         <= CAUSE_NONE;
              generation    <= !generation;
              abort_pending <= 1'b0;
              page_bad      <= 1'b0;
              length        <= command_length;
              next_page     <= '0;
              ahead_page    <= 15'd1;
              committed     <= '0;
              writer_select <= command_select;
            end
          end
          COMMAND_ABORT: begin
            if (running && !abort_pending) begin
              abort_pending <= 1'b1;
              abort_cause   <= CAUSE_HOST;
            end
          end
          default: ;
        endcase
      end

      if (!running) abort_pending <= 1'b0;
    end
  end

  // Readback engine
  logic [15:0] read_page;
  logic        readable;
  logic [6:0]  read_room_used;
  logic [5:0]  readback_used_q;
  logic        read_room;
  logic [5:0]  pending_after_push;
  logic [5:0]  pending_after_read;

  // Form both pending counts ahead of the late READ choice
  assign pending_after_push = read_pending - 6'(readback_push);
  assign pending_after_read = read_pending + 6'(READ_WORDS) - 6'(readback_push);

  assign read_page      = {1'b0, read_address[20:6]};
  assign readable       = !running || read_page < committed;
  assign read_room_used = {1'b0, readback_used_q} + {1'b0, read_pending};

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      read_active   <= 1'b0;
      read_address  <= '0;
      read_left     <= '0;
      read_pending  <= '0;
      read_request    <= 1'b0;
      readback_push   <= 1'b0;
      readback_used_q <= '0;
      read_room       <= 1'b0;
    end else begin
      // Check the room over two registers. The used count then trails the pending
      // count by a word, which two spare words cover.
      readback_used_q <= readback_used;
      read_room       <= read_room_used <= 7'(32 - READ_WORDS - 2);
      read_request    <= read_active && read_left != '0 && read_room && readable && !do_read;
      readback_push   <= read_pipe[READ_DELAY];

      if (do_read) begin
        read_address <= read_address + 21'd1;
        read_left    <= read_left - 16'd1;
      end

      read_pending <= do_read ? pending_after_read : pending_after_push;

      if (command_take && command_kind == COMMAND_READ) begin
        read_active  <= 1'b1;
        read_address <= command_address;
        read_left    <= command_bursts;
      end

      if (xfer_reset_seen) begin
        read_active  <= 1'b0;
        read_left    <= '0;
        read_pending <= '0;
      end
    end
  end

  always_ff @(posedge sdram_clk) begin
    readback_data <= dq_in;
  end

  // Status for the register bus, sent again whenever the handshake is free
  always_ff @(posedge sdram_clk or posedge xfer_rst) begin
    if (xfer_rst) begin
      status_toggle     <= 1'b0;
      status_generation <= 1'b0;
      status_state      <= STATE_IDLE;
      status_cause      <= CAUSE_NONE;
      status_pages      <= '0;
    end else if (status_toggle == status_ack_sync) begin
      status_toggle     <= !status_toggle;
      status_generation <= generation;
      status_state      <= state;
      status_cause      <= cause;
      status_pages      <= committed;
    end
  end

endmodule
