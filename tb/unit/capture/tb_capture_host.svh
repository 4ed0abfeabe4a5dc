// Register slave driver and capture host tasks

// Register offsets from 0x0400
localparam logic [3:0] CAP_CTRL = 4'h0;
localparam logic [3:0] CAP_SELECT = 4'h1;
localparam logic [3:0] CAP_LENGTH = 4'h2;
localparam logic [3:0] CAP_STATUS = 4'h3;
localparam logic [3:0] CAP_FLAGS = 4'h4;
localparam logic [3:0] CAP_PAGES = 4'h5;
localparam logic [3:0] CAP_ADDR_LO = 4'h6;
localparam logic [3:0] CAP_ADDR_HI = 4'h7;
localparam logic [3:0] CAP_DATA = 4'h8;
localparam logic [3:0] CAP_BURSTS = 4'h9;

// CAP_CTRL commands
localparam logic [15:0] CTRL_TRIGGER = 16'h0001;
localparam logic [15:0] CTRL_ABORT = 16'h0002;
localparam logic [15:0] CTRL_READBACK = 16'h0004;

// Write answers
localparam logic [1:0] ACCEPT = 2'd0;
localparam logic [1:0] RANGE = 2'd1;
localparam logic [1:0] ADDRESS = 2'd2;
localparam logic [1:0] BUSY = 2'd3;

// Capture state in CAP_STATUS bits 2:0
localparam int OUTCOME_NONE = 0;
localparam int OUTCOME_RUNNING = 1;
localparam int OUTCOME_DONE = 2;
localparam int OUTCOME_HOST = 3;
localparam int OUTCOME_OVERFLOW = 4;
localparam int OUTCOME_RESET = 5;

typedef struct packed {
    logic        busy;
    logic [2:0]  outcome;
    logic        trigger_pending;
    logic        trigger_refused;
    logic        underrun;
    logic        readback_busy;
    logic        readback_aborted;
    logic        memory_reset;
    logic [15:0] pages;
} status_t;

function automatic string outcome_name(input int outcome);
    case (outcome)
        OUTCOME_NONE: return "none";
        OUTCOME_RUNNING: return "running";
        OUTCOME_DONE: return "done";
        OUTCOME_HOST: return "aborted by host";
        OUTCOME_OVERFLOW: return "overflow";
        OUTCOME_RESET: return "aborted by reset";
        default: return "unknown";
    endcase
endfunction

// Write one register and return the slave's answer
task automatic reg_write_word(input logic [3:0] address, input logic [15:0] data, output logic [1:0] answer);
    @(negedge ctrl_clk);
    reg_waddr = address;
    reg_wdata = data;
    reg_write = 1'b1;
    @(posedge ctrl_clk);
    answer = reg_write_error;
    @(negedge ctrl_clk);
    reg_write = 1'b0;
endtask

// Fetch one register with reg_read high in the same cycle, then leave one idle cycle. The done and
// aborted levels are kept from the same edge.
logic [1:0] levels_read;

task automatic reg_read_word(input logic [3:0] address, output logic [15:0] data);
    @(negedge ctrl_clk);
    reg_raddr = address;
    reg_read = 1'b1;
    @(posedge ctrl_clk);
    data = reg_rdata;
    levels_read = {cap_done, cap_aborted};
    @(negedge ctrl_clk);
    reg_read = 1'b0;
    @(posedge ctrl_clk);
endtask

task automatic write_expect(input logic [3:0] address, input logic [15:0] data, input logic [1:0] wanted,
                            input string what);
    logic [1:0] answer;

    reg_write_word(address, data, answer);
    expect_equal({what, " write answer"}, answer, wanted);
endtask

task automatic read_status(output status_t status);
    logic [15:0] state;
    logic [15:0] flags;
    logic [15:0] pages;

    reg_read_word(CAP_STATUS, state);
    expect_equal("cap_done and cap_aborted against STATE", levels_read,
                 {state[2:0] == 3'(OUTCOME_DONE), state[2:0] >= 3'(OUTCOME_HOST) && state[2:0] <= 3'(OUTCOME_RESET)});
    reg_read_word(CAP_FLAGS, flags);
    reg_read_word(CAP_PAGES, pages);
    status.outcome = state[2:0];
    status.readback_busy = state[4];
    status.memory_reset = state[5];
    status.trigger_pending = state[6];
    status.busy = state[2:0] == 3'(OUTCOME_RUNNING) || state[6];
    status.trigger_refused = flags[0];
    status.underrun = flags[1];
    status.readback_aborted = flags[2];
    status.pages = pages;
endtask

task automatic clear_flags();
    write_expect(CAP_FLAGS, 16'h0007, ACCEPT, "flag clear");
endtask

function automatic void show_status(input status_t status);
    $display("tb_capture: status %s, pending %0d, %0d pages, refused %0d, underrun %0d, readback %0d, readback aborted %0d, memory reset %0d",
             outcome_name(int'(status.outcome)), status.trigger_pending, status.pages, status.trigger_refused,
             status.underrun, status.readback_busy, status.readback_aborted, status.memory_reset);
endfunction

function automatic logic [15:0] select_code(input int kind, input int branch);
    return 16'(kind) | 16'(branch << 4);
endfunction

// Capture in progress, as the host set it up
int     run_kind;
int     run_branch;
int     run_pages;
longint run_trigger_slot;

// Capture set up in the registers but not yet triggered
int setup_kind;
int setup_branch;
int setup_pages;

task automatic setup_capture(input int kind, input int branch_wanted, input int pages);
    logic [1:0] answer;

    // Keep branch 0 in B, where the branch has no meaning
    setup_branch = (VARIANT == 1) ? 0 : branch_wanted;
    setup_kind = kind;
    setup_pages = pages;
    reg_write_word(CAP_SELECT, select_code(kind, setup_branch), answer);
    reg_write_word(CAP_LENGTH, 16'(pages), answer);
endtask

// Trigger the capture set up last, and return the slave's answer
task automatic fire_trigger(output logic [1:0] answer);
    longint trigger_slot;

    trigger_slot = slot;
    reg_write_word(CAP_CTRL, CTRL_TRIGGER, answer);
    if (answer == ACCEPT) begin
        run_trigger_slot = trigger_slot;
        run_kind = setup_kind;
        run_branch = setup_branch;
        run_pages = setup_pages;
        $display("tb_capture: capture of %0d pages triggered, stream %0d branch %0d at slot %0d",
                 setup_pages, setup_kind, setup_branch, slot);
    end else begin
        $display("tb_capture: trigger answered %0d", answer);
    end
endtask

task automatic trigger_capture(input int kind, input int branch, input int pages, output logic [1:0] answer);
    setup_capture(kind, branch, pages);
    fire_trigger(answer);
endtask

task automatic start_capture(input int kind, input int branch, input int pages);
    logic [1:0] answer;

    trigger_capture(kind, branch, pages, answer);
    expect_equal("trigger answer", answer, ACCEPT);
endtask

task automatic start_readback(input longint address, input longint words);
    logic [1:0] answer;

    reg_write_word(CAP_ADDR_LO, address[15:0], answer);
    reg_write_word(CAP_ADDR_HI, address[31:16], answer);
    reg_write_word(CAP_BURSTS, 16'((words + 7) / 8), answer);
    reg_write_word(CAP_CTRL, CTRL_READBACK, answer);
    expect_equal("readback start answer", answer, ACCEPT);
endtask

// Read one word as two halves, bits 31:16 first
task automatic read_word(output logic [31:0] word);
    logic [15:0] upper;
    logic [15:0] lower;

    reg_read_word(CAP_DATA, upper);
    reg_read_word(CAP_DATA, lower);
    word = {upper, lower};
endtask

// Read one word while a capture may still be feeding the readback, retrying an upper half that underran
task automatic read_word_waiting(output logic [31:0] word);
    logic [15:0] upper;
    logic [15:0] lower;
    logic [15:0] flags;

    for (int attempt = 0; attempt < 2000; attempt++) begin
        reg_read_word(CAP_DATA, upper);
        reg_read_word(CAP_FLAGS, flags);
        if (!flags[1]) break;
        write_expect(CAP_FLAGS, 16'h0002, ACCEPT, "underrun clear");
        wait_ctrl(8);
    end
    reg_read_word(CAP_DATA, lower);
    word = {upper, lower};
endtask

// Look at CAP_DATA as the host port does before it shows a half word, which takes nothing
task automatic peek_data(output logic [15:0] shown, output logic shown_valid, output logic [15:0] following,
                         output logic following_valid);
    @(negedge ctrl_clk);
    reg_raddr = CAP_DATA;
    #(CTRL_PERIOD / 4);
    shown = reg_rdata;
    shown_valid = reg_rdata_valid;
    following = reg_rdata_next;
    following_valid = reg_rdata_next_valid;
endtask

// Take the half word shown last, marked as shown empty if it was
task automatic take_data(input logic empty);
    @(negedge ctrl_clk);
    reg_raddr = CAP_DATA;
    reg_read = 1'b1;
    reg_read_empty = empty;
    @(negedge ctrl_clk);
    reg_read = 1'b0;
    reg_read_empty = 1'b0;
endtask

task automatic wait_ctrl(input int cycles);
    repeat (cycles) @(negedge ctrl_clk);
endtask

// Poll the status until the capture has ended
task automatic wait_capture_end(input longint limit_us, output status_t status);
    longint start;

    start = $time;
    read_status(status);
    while (status.busy !== 1'b0 && ($time - start) < limit_us * 1000000) begin
        wait_ctrl(64);
        read_status(status);
    end
    if (status.busy !== 1'b0) fail($sformatf("capture still busy after %0d us", limit_us));
endtask

task automatic wait_pages(input int pages, input longint limit_us);
    status_t status;
    longint  start;

    start = $time;
    read_status(status);
    while ((status.pages >= pages) !== 1'b1 && ($time - start) < limit_us * 1000000) begin
        wait_ctrl(16);
        read_status(status);
    end
    if ((status.pages >= pages) !== 1'b1) fail($sformatf("%0d pages committed after %0d us, waited for %0d",
                                             status.pages, limit_us, pages));
endtask

// Wait until the sequencer has taken the trigger
task automatic wait_running(input longint limit_us);
    status_t status;
    longint  start;

    start = $time;
    read_status(status);
    while (status.outcome !== 3'(OUTCOME_RUNNING) && ($time - start) < limit_us * 1000000) begin
        wait_ctrl(16);
        read_status(status);
    end
    if (status.outcome !== 3'(OUTCOME_RUNNING)) fail($sformatf("capture not running after %0d us", limit_us));
endtask
