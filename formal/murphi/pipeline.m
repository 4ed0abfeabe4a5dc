-- SDRAM command pipeline

const
  FAULT: 0;

  BANKS: 2;
  ROWS: 2;
  PAGE: 4;
  PAGES: 3;
  READ_LEN: 2;
  READS: 2;
  FIFO_DEPTH: 9;
  PAGE_SPARE: 1;

  CL: 2;
  T_RCD: 2;
  T_RP: 2;
  T_RAS: 3;
  T_RC: 4;
  T_RRD: 2;
  T_WR: 2;
  T_RFC: 3;
  T_REFI: 24;

  -- Fire the refresh timer at the RTL's 600 of 1198 cycles
  REFRESH_CYCLES: T_REFI * 600 / 1198;

  RATE_ADD: 3;
  RATE_COST: 5;

  WORDS: PAGE * PAGES;
  STREAM: WORDS + PAGE_SPARE;
  EXPECT_LEN: CL + 1;
  READ_BUS: READ_LEN + CL + 1;
  SHORT_BUS: READ_LEN + CL;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  col_t: 0..PAGE-1;
  page_t: 0..PAGES-1;
  word_t: 0..WORDS-1;
  count_t: 0..STREAM;
  fifo_t: 0..FIFO_DEPTH;
  timer_t: 0..15;
  refi_t: 0..REFRESH_CYCLES-1;
  burst_t: 0..PAGE+1;
  reads_t: 0..READS;

  cmd_kind: enum { NOP, ACT, WRITE, READ, PRE, PREA, BST, REF };
  job_kind: enum { IDLE, PAGE_JOB, READ_JOB, REFRESH_JOB };

  command: record
    kind: cmd_kind;
    bank: bank_t;
    row: row_t;
    col: col_t;
  end;

  bank_entry: record
    open: boolean;
    row: row_t;
    rcd: timer_t;
    ras: timer_t;
    rc: timer_t;
    rp: timer_t;
    wr: timer_t;
  end;

  table: record
    bank: array [bank_t] of bank_entry;
    rrd: timer_t;
    rfc: timer_t;
    bus: timer_t;
  end;

  flags: record
    write: boolean;
    chain: boolean;
    page_precharge: boolean;
    page_activate: boolean;
    ahead: boolean;
    read: boolean;
    read_precharge: boolean;
    read_activate: boolean;
    refresh_precharge: boolean;
    refresh: boolean;
  end;

  slot: record
    valid: boolean;
    value: word_t;
  end;

var
  -- controller
  ctrl: table;
  ok: flags;
  issue: command;
  job: job_kind;
  burst_left: burst_t;
  burst_write: boolean;
  burst_end: boolean;
  expect: array [0..EXPECT_LEN-1] of slot;
  read_base: word_t;
  read_taken: burst_t;

  -- capture FIFO and writer
  fifo_count: fifo_t;
  pushed: count_t;
  popped: count_t;
  credit: 0..RATE_COST;
  next_page: 0..PAGES;
  committed: 0..PAGES;
  page_ready: boolean;

  -- readback requests
  request_valid: boolean;
  request_page: page_t;
  request_col: col_t;
  requests: reads_t;
  reads_done: reads_t;

  -- refresh
  refresh_timer: refi_t;
  refresh_due: boolean;
  refreshes: 0..3;

  -- SDRAM device
  dev: table;
  mem: array [bank_t] of array [row_t] of array [col_t] of word_t;
  dev_write: boolean;
  dev_read: boolean;
  dev_bank: bank_t;
  dev_col: col_t;
  dev_pipe: array [0..CL-1] of slot;
  dev_bus_read: boolean;

-- Address of a page
function page_bank(p: page_t): bank_t;
begin
  return p % BANKS;
end;

function page_row(p: page_t): row_t;
begin
  return p / BANKS;
end;

procedure count_down(var t: table);
begin
  for b: bank_t do
    if t.bank[b].rcd > 0 then t.bank[b].rcd := t.bank[b].rcd - 1; end;
    if t.bank[b].ras > 0 then t.bank[b].ras := t.bank[b].ras - 1; end;
    if t.bank[b].rc > 0 then t.bank[b].rc := t.bank[b].rc - 1; end;
    if t.bank[b].rp > 0 then t.bank[b].rp := t.bank[b].rp - 1; end;
    if t.bank[b].wr > 0 then t.bank[b].wr := t.bank[b].wr - 1; end;
  end;
  if t.rrd > 0 then t.rrd := t.rrd - 1; end;
  if t.rfc > 0 then t.rfc := t.rfc - 1; end;
  if t.bus > 0 then t.bus := t.bus - 1; end;
end;

-- Apply a command to a bank table
procedure apply(var t: table; c: command);
begin
  switch c.kind
  case ACT:
    t.bank[c.bank].open := true;
    t.bank[c.bank].row := c.row;
    t.bank[c.bank].rcd := T_RCD;
    t.bank[c.bank].ras := T_RAS;
    t.bank[c.bank].rc := T_RC;
    t.rrd := T_RRD;
  case PRE:
    t.bank[c.bank].open := false;
    undefine t.bank[c.bank].row;
    t.bank[c.bank].rp := T_RP;
  case PREA:
    for b: bank_t do
      t.bank[b].open := false;
      undefine t.bank[b].row;
      t.bank[b].rp := T_RP;
    end;
  case READ:
    t.bus := READ_BUS;

    -- let a WRITE follow the last read word at once
    if FAULT = 7 then t.bus := SHORT_BUS; end;
  case REF:
    t.rfc := T_RFC;
  else
  end;
end;

-- SDRAM device: check and execute the command on the pins
procedure device_command(c: command);
begin
  if c.kind != NOP then
    assert dev.rfc = 0 "command during tRFC";
  end;
  switch c.kind
  case ACT:
    assert !dev.bank[c.bank].open "ACTIVATE to an open bank";
    assert dev.bank[c.bank].rp = 0 "ACTIVATE before tRP";
    assert dev.bank[c.bank].rc = 0 "ACTIVATE before tRC";
    assert dev.rrd = 0 "ACTIVATE before tRRD";
  case WRITE, READ:
    assert dev.bank[c.bank].open "READ or WRITE to an idle bank";
    assert dev.bank[c.bank].rcd = 0 "READ or WRITE before tRCD";
    dev_write := c.kind = WRITE;
    dev_read := c.kind = READ;
    dev_bank := c.bank;
    dev_col := c.col;
  case PRE:
    assert dev.bank[c.bank].ras = 0 "PRECHARGE before tRAS";
    assert dev.bank[c.bank].wr = 0 "PRECHARGE before tWR";
    if (dev_write | dev_read) & dev_bank = c.bank then
      dev_write := false;
      dev_read := false;
      undefine dev_bank;
      undefine dev_col;
    end;
  case PREA:
    for b: bank_t do
      if dev.bank[b].open then
        assert dev.bank[b].ras = 0 "PRECHARGE ALL before tRAS";
        assert dev.bank[b].wr = 0 "PRECHARGE ALL before tWR";
      end;
    end;
    dev_write := false;
    dev_read := false;
    undefine dev_bank;
    undefine dev_col;
  case BST:
    assert dev_write | dev_read "BURST TERMINATE without a burst";
    dev_write := false;
    dev_read := false;
    undefine dev_bank;
    undefine dev_col;
  case REF:
    for b: bank_t do
      assert !dev.bank[b].open "AUTO REFRESH with a bank open";
      assert dev.bank[b].rp = 0 "AUTO REFRESH before tRP";
    end;
  else
  end;
  apply(dev, c);
end;

-- Readiness two cycles ahead, for a flag that SELECT reads in the next cycle
function access_ok(t: table; b: bank_t; r: row_t): boolean;
begin
  return t.bank[b].open & t.bank[b].row = r & t.bank[b].rcd <= 2 & t.rfc <= 2;
end;

function precharge_ok(t: table; b: bank_t; r: row_t): boolean;
begin
  return t.bank[b].open & t.bank[b].row != r & t.bank[b].ras <= 2 & t.bank[b].wr <= 2 & t.rfc <= 2;
end;

function activate_ok(t: table; b: bank_t): boolean;
begin
  return !t.bank[b].open & t.bank[b].rp <= 2 & t.bank[b].rc <= 2 & t.rrd <= 2 & t.rfc <= 2;
end;

-- Form the readiness flags from the table as ISSUE leaves it
procedure form_flags(t: table);
var
  any_open: boolean;
  all_precharge: boolean;
  all_rp: boolean;
  target: 0..PAGES;
  b: bank_t;
  r: row_t;
begin
  -- Aim at the next page already when the last word of a page is next, so a
  -- chained WRITE sees the bank of the page that it starts
  target := next_page;
  if burst_left = 1 then
    if burst_write then target := next_page + 1; end;
  end;

  -- keep the current page up to its last word
  if FAULT = 6 then target := next_page; end;

  if target < PAGES then
    b := page_bank(target);
    r := page_row(target);
    ok.chain := access_ok(t, b, r);
    ok.write := ok.chain & t.bus <= 2;

    -- drop the bus turnaround wait
    if FAULT = 3 then ok.write := ok.chain; end;

    ok.page_precharge := precharge_ok(t, b, r);
    ok.page_activate := activate_ok(t, b);
    ok.ahead := target + 1 < PAGES & activate_ok(t, page_bank(target + 1));
  else
    ok.chain := false;
    ok.write := false;
    ok.page_precharge := false;
    ok.page_activate := false;
    ok.ahead := false;
  end;

  if request_valid then
    b := page_bank(request_page);
    r := page_row(request_page);
    ok.read := access_ok(t, b, r);
    ok.read_precharge := precharge_ok(t, b, r);
    ok.read_activate := activate_ok(t, b);
  else
    ok.read := false;
    ok.read_precharge := false;
    ok.read_activate := false;
  end;

  any_open := false;
  all_precharge := true;
  all_rp := true;
  for i: bank_t do
    if t.bank[i].open then
      any_open := true;
      if t.bank[i].ras > 2 | t.bank[i].wr > 2 then all_precharge := false; end;
    end;
    if t.bank[i].rp > 2 then all_rp := false; end;
  end;
  ok.refresh_precharge := any_open & all_precharge & t.rfc <= 2;
  ok.refresh := !any_open & all_rp & t.rfc <= 2;
end;

function read_due(): boolean;
begin
  for i: 0..EXPECT_LEN-1 do
    if expect[i].valid then return true; end;
  end;
  return false;
end;

function read_ready(): boolean;
begin
  return request_valid & request_page < committed;
end;

-- A command that changes the table holds SELECT for one cycle
function guard(): boolean;
begin
  if FAULT = 4 then return false; end;
  return issue.kind = ACT | issue.kind = PRE | issue.kind = PREA | issue.kind = REF | issue.kind = READ;
end;

-- SELECT stage
procedure select(var c: command);
begin
  c.kind := NOP;

  -- end the running burst
  if burst_end then
    if burst_write & !refresh_due & page_ready & ok.chain & !guard() then
      c.kind := WRITE;
      c.bank := page_bank(next_page);
      c.row := page_row(next_page);
      c.col := 0;
      return;
    end;
    c.kind := BST;
    undefine c.bank;
    undefine c.row;
    undefine c.col;
    job := IDLE;
    return;
  end;

  -- pick the next job
  if job = IDLE then
    if refresh_due then
      job := REFRESH_JOB;
    elsif page_ready then
      job := PAGE_JOB;
    elsif read_ready() then
      job := READ_JOB;
    end;
  end;

  if !guard() then
    switch job
    case REFRESH_JOB:
      if ok.refresh then
        c.kind := REF;
      elsif ok.refresh_precharge then
        c.kind := PREA;
      end;
    case PAGE_JOB:
      if burst_left > 0 then
        if ok.ahead then
          c.kind := ACT;
          c.bank := page_bank(next_page + 1);
          c.row := page_row(next_page + 1);
        end;
      elsif ok.write then
        c.kind := WRITE;
        c.bank := page_bank(next_page);
        c.row := page_row(next_page);
        c.col := 0;
      elsif ok.page_precharge then
        c.kind := PRE;
        c.bank := page_bank(next_page);
      elsif ok.page_activate then
        c.kind := ACT;
        c.bank := page_bank(next_page);
        c.row := page_row(next_page);
      end;
    case READ_JOB:
      if burst_left = 0 & request_valid then
        if ok.read then
          c.kind := READ;
          c.bank := page_bank(request_page);
          c.row := page_row(request_page);
          c.col := request_col;
        elsif ok.read_precharge then
          c.kind := PRE;
          c.bank := page_bank(request_page);
        elsif ok.read_activate then
          c.kind := ACT;
          c.bank := page_bank(request_page);
          c.row := page_row(request_page);
        end;
      end;
    else
    end;
  end;

  if c.kind = NOP | c.kind = PREA | c.kind = REF then
    undefine c.bank;
    undefine c.row;
    undefine c.col;
  elsif c.kind != WRITE & c.kind != READ then
    undefine c.col;
    if c.kind = PRE then undefine c.row; end;
  end;
  if c.kind = REF then
    refresh_due := false;
    job := IDLE;
  end;
end;

-- ISSUE stage: drive the pins and write the table
procedure issue_stage(var dq_valid: boolean; var dq: word_t);
begin
  dq_valid := false;
  undefine dq;
  burst_end := false;

  if issue.kind = WRITE | issue.kind = READ then
    burst_write := issue.kind = WRITE;
    if issue.kind = WRITE then
      burst_left := PAGE;

      -- the long-burst variant takes one word too many
      if FAULT = 2 then burst_left := PAGE + 1; end;
    else
      burst_left := READ_LEN;
      read_base := (issue.row * BANKS + issue.bank) * PAGE + issue.col;
      read_taken := 0;
      request_valid := false;
      undefine request_page;
      undefine request_col;
    end;
  end;
  if issue.kind = BST then
    undefine burst_write;
  end;

  if burst_left > 0 then
    if burst_write then
      assert fifo_count > 0 "page burst ran out of data";
      dq_valid := true;
      dq := popped;
      popped := popped + 1;
      fifo_count := fifo_count - 1;
      ctrl.bank[page_bank(next_page)].wr := T_WR;
    else
      expect[CL].valid := true;
      expect[CL].value := read_base + read_taken;
      read_taken := read_taken + 1;
    end;
    burst_left := burst_left - 1;
    if burst_left = 0 then
      burst_end := true;
      if burst_write then
        next_page := next_page + 1;
        committed := committed + 1;
      else
        reads_done := reads_done + 1;
        undefine read_base;
        read_taken := 0;
      end;
    end;
  end;
end;

procedure shift_expect();
begin
  for i: 0..EXPECT_LEN-2 do
    expect[i] := expect[i + 1];
  end;
  expect[EXPECT_LEN - 1].valid := false;
  undefine expect[EXPECT_LEN - 1].value;
  for i: 0..EXPECT_LEN-1 do
    if !expect[i].valid then undefine expect[i].value; end;
  end;
end;

-- One sdram_clk cycle
procedure cycle(arrive: boolean; ask: boolean; page: page_t; col: col_t);
var
  dq_valid: boolean;
  dq: word_t;
  bus_read: slot;
  next: command;
  early: table;
begin
  -- device side
  count_down(dev);
  device_command(issue);

  bus_read := dev_pipe[0];
  for i: 0..CL-2 do
    dev_pipe[i] := dev_pipe[i + 1];
  end;
  dev_pipe[CL - 1].valid := false;
  undefine dev_pipe[CL - 1].value;
  if dev_read then
    assert !isundefined(mem[dev_bank][dev.bank[dev_bank].row][dev_col]) "read of unwritten data";
    dev_pipe[CL - 1].valid := true;
    dev_pipe[CL - 1].value := mem[dev_bank][dev.bank[dev_bank].row][dev_col];
    dev_col := (dev_col + 1) % PAGE;
  end;

  -- controller side
  early := ctrl;
  count_down(ctrl);
  apply(ctrl, issue);
  issue_stage(dq_valid, dq);

  -- bus
  if dev_write then
    assert dq_valid "write burst past the page end";
    assert !bus_read.valid "read data and write data on the bus together";
    assert !dev_bus_read "write data in the cycle after read data";
    mem[dev_bank][dev.bank[dev_bank].row][dev_col] := dq;
    dev.bank[dev_bank].wr := T_WR;
    dev_col := (dev_col + 1) % PAGE;
  else
    assert !dq_valid "write data without a burst";
  end;
  dev_bus_read := bus_read.valid;

  assert expect[0].valid = bus_read.valid "read data missing or unexpected";
  if bus_read.valid then
    assert bus_read.value = expect[0].value "read data differs from the captured word";
  end;
  shift_expect();

  -- SELECT from last cycle's flags
  select(next);
  issue := next;

  -- writer
  credit := (credit + RATE_ADD > RATE_COST) ? RATE_COST : credit + RATE_ADD;
  if arrive then
    assert fifo_count < FIFO_DEPTH "capture FIFO overflow";
    fifo_count := fifo_count + 1;
    pushed := pushed + 1;
    credit := credit - RATE_COST;
  end;

  -- readback engine
  if ask then
    request_valid := true;
    request_page := page;
    request_col := col;
    requests := requests + 1;
  end;

  -- refresh timer
  if refresh_timer = 0 then
    assert !refresh_due "refresh overdue";
    refresh_due := true;
    refresh_timer := REFRESH_CYCLES - 1;
    if refreshes < 3 then refreshes := refreshes + 1; end;
  else
    refresh_timer := refresh_timer - 1;
  end;

  -- register the page flag and the readiness flags
  page_ready := next_page < PAGES & fifo_count >= PAGE + PAGE_SPARE;

  -- take a page without the spare word
  if FAULT = 5 then page_ready := next_page < PAGES & fifo_count >= PAGE; end;

  if FAULT = 1 then
    count_down(early);
    form_flags(early);
  else
    form_flags(ctrl);
  end;
end;

ruleset arrive: boolean; ask: boolean; page: page_t; col: 0..1 do
  rule "cycle"
    (!arrive | (pushed < STREAM & credit + RATE_ADD >= RATE_COST))
    & (!ask | (!request_valid & requests < READS))
    & (ask | (page = 0 & col = 0))
  ==>
  begin
    cycle(arrive, ask, page, col * READ_LEN);
  end;
end;

startstate
begin
  for b: bank_t do
    ctrl.bank[b].open := false;
    undefine ctrl.bank[b].row;
    ctrl.bank[b].rcd := 0;
    ctrl.bank[b].ras := 0;
    ctrl.bank[b].rc := 0;
    ctrl.bank[b].rp := 0;
    ctrl.bank[b].wr := 0;
  end;
  ctrl.rrd := 0;
  ctrl.rfc := 0;
  ctrl.bus := 0;
  dev := ctrl;
  undefine mem;

  issue.kind := NOP;
  undefine issue.bank;
  undefine issue.row;
  undefine issue.col;
  job := IDLE;
  burst_left := 0;
  undefine burst_write;
  burst_end := false;
  for i: 0..EXPECT_LEN-1 do
    expect[i].valid := false;
    undefine expect[i].value;
  end;
  undefine read_base;
  read_taken := 0;

  fifo_count := 0;
  pushed := 0;
  popped := 0;
  credit := RATE_COST;
  next_page := 0;
  committed := 0;
  page_ready := false;

  request_valid := false;
  undefine request_page;
  undefine request_col;
  requests := 0;
  reads_done := 0;

  refresh_timer := REFRESH_CYCLES - 1;
  refresh_due := false;
  refreshes := 0;

  dev_write := false;
  dev_read := false;
  undefine dev_bank;
  undefine dev_col;
  for i: 0..CL-1 do
    dev_pipe[i].valid := false;
    undefine dev_pipe[i].value;
  end;
  dev_bus_read := false;

  form_flags(ctrl);
end;

-- Captured pages hold the captured words
invariant "committed pages hold their words"
  forall p: page_t do
    p < committed ->
      forall c: col_t do
        mem[page_bank(p)][page_row(p)][c] = p * PAGE + c
      end
  end;

invariant "one burst at a time"
  !(dev_write & dev_read);

liveness "capture and readback complete"
  committed = PAGES & reads_done = requests & !request_valid & !read_due();

cover "next page written without a gap" issue.kind = WRITE & burst_end;
cover "next bank opened during a burst" issue.kind = ACT & job = PAGE_JOB & burst_left > 0;
cover "readback READ issued" issue.kind = READ;
cover "refresh while a page waits" issue.kind = REF & page_ready;
cover "refresh closes both banks at once" issue.kind = PREA & ctrl.bank[0].open & ctrl.bank[1].open;
cover "readback waits for a committed page" request_valid & request_page >= committed;
cover "capture FIFO at 6 words" fifo_count = 6;
cover "capture FIFO at 7 words" fifo_count = 7;
cover "capture FIFO full" fifo_count = FIFO_DEPTH;
