-- ============================================================================
-- trf_bank_order.m         bank arbiter, occupancy shadow and write queue
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size
-- ----------------------------------------------------------------------------

const
  WQ_DEPTH        : 2;
  BANKS           : 1;
  ENTRIES         : 2;
  VALUES          : 2;

  -- Revision B0 gives the store priority after STORE_WAITS cycles without
  -- a grant, 4 in B0 and 3 in B1. The bounds count the cycles up to and
  -- including the grant: 6 and 4 in B0, 5 and 4 in B1.
  B0              : false;
  STORE_WAITS     : 4;
  STORE_BOUND     : 6;
  OPERAND_BOUND   : 4;

  -- Fault switches, all false in the checked design. The Makefile sets one
  -- at a time to show that the matching property catches the fault.
  LATE_FORWARD    : false;
  FULL_GRANTS_WR  : false;
  WRITE_FORWARD   : false;
  LOSSES_ONLY     : false;
  NO_PRIORITY     : false;
  PRIORITY_FULL   : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  bank_t    : scalarset(BANKS);
  entry_t   : scalarset(ENTRIES);
  value_t   : scalarset(VALUES);
  count_t   : 0 .. WQ_DEPTH;
  slot_t    : 0 .. WQ_DEPTH - 1;
  wait_t    : 0 .. STORE_WAITS;
  waited_t  : 0 .. STORE_BOUND - 1;
  stream_t  : enum { LD, ST, OPND, RES };

  request_t : record
    valid   : boolean;
    bank    : bank_t;
    entry   : entry_t;
    data    : value_t;
  end;

  -- Request of one bank between grant and queue. occupancy is the shadow
  -- in the grant cycle, carried along only to compare with the queue.
  stage_t : record
    rd_valid   : boolean;
    rd_entry   : entry_t;
    rd_expect  : value_t;
    wr_valid   : boolean;
    wr_entry   : entry_t;
    wr_data    : value_t;
    occupancy  : count_t;
    drain      : boolean;
  end;

  queue_entry_t : record
    entry : entry_t;
    data  : value_t;
  end;

  read_stage_t : record
    valid     : boolean;
    expect    : value_t;
    sram_data : value_t;
    hit       : boolean;
    hit_data  : value_t;
    hit_slot  : slot_t;
  end;

  bank_state_t : record
    shadow       : count_t;
    read_waited  : boolean;
    write_waited : boolean;
    store_wait   : wait_t;
    store_waited : waited_t;
    opnd_waited  : waited_t;
    steer        : stage_t;
    input        : stage_t;
    queue        : array [slot_t] of queue_entry_t;
    queue_count  : count_t;
    sram         : array [entry_t] of value_t;
    sram_stage   : read_stage_t;
    check_stage  : read_stage_t;
    reference    : array [entry_t] of value_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  request : array [stream_t] of request_t;
  bank    : array [bank_t] of bank_state_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_stage(var stage : stage_t);
begin
  stage.rd_valid := false;
  undefine stage.rd_entry;
  undefine stage.rd_expect;
  stage.wr_valid := false;
  undefine stage.wr_entry;
  undefine stage.wr_data;
  stage.occupancy := 0;
  stage.drain := false;
end;

procedure clear_read_stage(var stage : read_stage_t);
begin
  stage.valid := false;
  undefine stage.expect;
  undefine stage.sram_data;
  stage.hit := false;
  undefine stage.hit_data;
  undefine stage.hit_slot;
end;

procedure clear_request(var req : request_t);
begin
  req.valid := false;
  undefine req.bank;
  undefine req.entry;
  undefine req.data;
end;

-- ----------------------------------------------------------------------------
-- Partition, cycles g+2 to g+4
-- ----------------------------------------------------------------------------

procedure partition_cycle(b : bank_t);
var
  selected   : value_t;
  queued     : count_t;
  next_stage : read_stage_t;
begin
  alias p : bank[b] do

    -- forward select and data check
    if p.check_stage.valid then
      if p.check_stage.hit then
        if LATE_FORWARD then
          selected := p.queue[p.check_stage.hit_slot].data;
        else
          selected := p.check_stage.hit_data;
        end;
      else
        selected := p.check_stage.sram_data;
      end;
      assert selected = p.check_stage.expect "read returned stale or foreign data";
    end;

    -- syndrome stage
    p.check_stage := p.sram_stage;

    -- queue search and SRAM read
    clear_read_stage(next_stage);
    if p.input.rd_valid then
      next_stage.valid := true;
      next_stage.expect := p.input.rd_expect;
      next_stage.sram_data := p.sram[p.input.rd_entry];
      for i : slot_t do
        if i < p.queue_count then
          if p.queue[i].entry = p.input.rd_entry then
            next_stage.hit := true;
            if LATE_FORWARD then
              next_stage.hit_slot := i;
            else
              next_stage.hit_data := p.queue[i].data;
            end;
          end;
        end;
      end;
      if next_stage.hit then
        undefine next_stage.sram_data;
      end;
      if WRITE_FORWARD & p.input.wr_valid then
        if p.input.wr_entry = p.input.rd_entry then
          next_stage.hit := true;
          undefine next_stage.hit_slot;
          next_stage.hit_data := p.input.wr_data;
        end;
      end;
    end;
    p.sram_stage := next_stage;

    -- shadow against queue
    assert p.queue_count = p.input.occupancy "occupancy shadow differs from queue";
    assert p.input.drain = (!p.input.rd_valid & p.queue_count > 0)
           "top and partition disagree on the drain";

    -- drain when the port is free
    queued := p.queue_count;
    if !p.input.rd_valid & queued > 0 then
      p.sram[p.queue[0].entry] := p.queue[0].data;
      for i : slot_t do
        if i + 1 < queued then
          p.queue[i] := p.queue[i + 1];
        end;
      end;
      queued := queued - 1;

      -- A late select reads whatever the freed slot still holds, so the
      -- slot keeps its contents in that fault.
      if !LATE_FORWARD then
        undefine p.queue[queued];
      end;
    end;

    -- enqueue after the drain
    if p.input.wr_valid then
      assert p.queue_count < WQ_DEPTH "write sent to a full queue";
      assert queued < WQ_DEPTH "write queue overflow";
      p.queue[queued].entry := p.input.wr_entry;
      p.queue[queued].data := p.input.wr_data;
      queued := queued + 1;
    end;
    p.queue_count := queued;

    -- request pipeline
    p.input := p.steer;

  end;
end;

-- ----------------------------------------------------------------------------
-- Arbiter, cycle g
-- ----------------------------------------------------------------------------

procedure arbiter_cycle(b : bank_t);
var
  rd_stream   : stream_t;
  wr_stream   : stream_t;
  rd_request  : boolean;
  wr_request  : boolean;
  rd_grant    : boolean;
  wr_grant    : boolean;
  drain       : boolean;
  full        : boolean;
  store_first : boolean;
  requested   : array [stream_t] of boolean;
  granted     : array [stream_t] of boolean;
begin
  alias p : bank[b] do

    -- requests by priority
    for s : stream_t do
      requested[s] := request[s].valid & request[s].bank = b;
    end;
    store_first := B0 & !NO_PRIORITY & p.store_wait = STORE_WAITS;
    rd_request := true;
    if store_first & requested[ST] then
      rd_stream := ST;
    elsif request[OPND].valid & request[OPND].bank = b then
      rd_stream := OPND;
    elsif request[ST].valid & request[ST].bank = b then
      rd_stream := ST;
    else
      rd_request := false;
    end;
    wr_request := true;
    if request[RES].valid & request[RES].bank = b then
      wr_stream := RES;
    elsif request[LD].valid & request[LD].bank = b then
      wr_stream := LD;
    else
      wr_request := false;
    end;

    -- grants
    full := p.shadow = WQ_DEPTH;
    rd_grant := rd_request & !full;
    if PRIORITY_FULL & store_first & requested[ST] then
      rd_grant := true;
    end;
    if FULL_GRANTS_WR then
      wr_grant := wr_request;
    else
      wr_grant := wr_request & !full;
    end;
    drain := !rd_grant & p.shadow > 0;

    -- starvation bound
    if rd_request & !rd_grant then
      assert !p.read_waited "read request not granted in two cycles";
    end;
    if wr_request & !wr_grant then
      assert !p.write_waited "write request not granted in two cycles";
    end;
    p.read_waited := rd_request & !rd_grant;
    p.write_waited := wr_request & !wr_grant;

    -- store wait count
    for s : stream_t do
      granted[s] := false;
    end;
    if rd_grant then
      granted[rd_stream] := true;
    end;
    if B0 & requested[ST] then
      if granted[ST] then
        p.store_wait := 0;
      elsif LOSSES_ONLY & !granted[OPND] then
        p.store_wait := 0;
      elsif p.store_wait < STORE_WAITS then
        p.store_wait := p.store_wait + 1;
      end;
    end;

    -- bounded wait of each read stream
    if B0 then
      if requested[ST] & !granted[ST] then
        assert p.store_waited + 1 < STORE_BOUND "store read not granted within its bound";
        p.store_waited := p.store_waited + 1;
      else
        p.store_waited := 0;
      end;
      if requested[OPND] & !granted[OPND] then
        assert p.opnd_waited + 1 < OPERAND_BOUND "operand read not granted within its bound";
        p.opnd_waited := p.opnd_waited + 1;
      else
        p.opnd_waited := 0;
      end;
    end;

    -- progress every cycle
    if rd_request | wr_request | p.shadow > 0 then
      assert rd_grant | wr_grant | drain "bank stalled with work pending";
    end;

    -- steering registers
    clear_stage(p.steer);
    p.steer.occupancy := p.shadow;
    p.steer.drain := drain;
    if rd_grant then
      p.steer.rd_valid := true;
      p.steer.rd_entry := request[rd_stream].entry;
      p.steer.rd_expect := p.reference[request[rd_stream].entry];
      clear_request(request[rd_stream]);
    end;
    if wr_grant then
      p.steer.wr_valid := true;
      p.steer.wr_entry := request[wr_stream].entry;
      p.steer.wr_data := request[wr_stream].data;
      p.reference[request[wr_stream].entry] := request[wr_stream].data;
      clear_request(request[wr_stream]);
    end;

    -- shadow update
    p.shadow := p.shadow + (wr_grant ? 1 : 0) - (drain ? 1 : 0);

  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- A generator with a row and its resource raises a request before the
-- clock edge, and holds it until granted.
ruleset s : stream_t; b : bank_t; e : entry_t do
  rule "read request"
    (s = ST | s = OPND) & !request[s].valid
  ==>
  begin
    request[s].valid := true;
    request[s].bank := b;
    request[s].entry := e;
  end;
end;

ruleset s : stream_t; b : bank_t; e : entry_t; v : value_t do
  rule "write request"
    (s = LD | s = RES) & !request[s].valid
  ==>
  begin
    request[s].valid := true;
    request[s].bank := b;
    request[s].entry := e;
    request[s].data := v;
  end;
end;

rule "clock"
begin
  for b : bank_t do
    partition_cycle(b);
  end;

  for b : bank_t do
    arbiter_cycle(b);
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset, after the zero fill
-- ----------------------------------------------------------------------------

-- Every row holds one value after the zero fill. Any member of the value
-- scalarset stands for it.
ruleset zero : value_t do
startstate "reset"
begin
  for s : stream_t do
    clear_request(request[s]);
  end;
  for b : bank_t do
    bank[b].shadow := 0;
    bank[b].read_waited := false;
    bank[b].write_waited := false;
    bank[b].store_wait := 0;
    bank[b].store_waited := 0;
    bank[b].opnd_waited := 0;
    clear_stage(bank[b].steer);
    clear_stage(bank[b].input);
    for i : slot_t do
      undefine bank[b].queue[i];
    end;
    bank[b].queue_count := 0;
    for e : entry_t do
      bank[b].sram[e] := zero;
      bank[b].reference[e] := zero;
    end;
    clear_read_stage(bank[b].sram_stage);
    clear_read_stage(bank[b].check_stage);
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "queue never above its depth"
  forall b : bank_t do bank[b].queue_count <= WQ_DEPTH end;

-- Both bounds are reached, so neither is looser than the design.
cover "store read waited up to its bound"
  !B0 | exists b : bank_t do bank[b].store_waited = STORE_BOUND - 1 end;

cover "operand read waited up to its bound"
  !B0 | exists b : bank_t do bank[b].opnd_waited = OPERAND_BOUND - 1 end;
