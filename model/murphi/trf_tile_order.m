-- ============================================================================
-- trf_tile_order.m         per-tile interlock, op start and row chase
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size
-- ----------------------------------------------------------------------------

const
  TILES         : 2;
  MAX_ROWS      : 3;
  QUEUE_DEPTH   : 2;
  CREDITS       : 1;
  CONFIGS       : 2;
  ENGINE_ROWS   : 0;
  LDST_ROWS     : 1;
  LIVE_OPS      : 3;
  READ_LIST     : CREDITS + QUEUE_DEPTH + 1;
  WRITE_LIST    : QUEUE_DEPTH + 1;

  -- Fault switches, all false in the checked design. The Makefile sets one
  -- at a time to show that the matching property catches the fault.
  NO_EXCEPTION  : false;
  CHASE_SAME    : false;
  CHASE_QUEUED  : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  tile_t    : scalarset(TILES);
  rows_t    : 0 .. MAX_ROWS;
  config_t  : 0 .. CONFIGS - 1;
  stream_t  : enum { LD, ST, OPND, RES };
  position_t: 0 .. READ_LIST;
  index_t   : 0 .. READ_LIST - 1;
  skid_t    : 0 .. 2;
  kind_t    : enum { NONE, CONFIG, OP_LD, OP_ST, OP_OPND, OP_RES };

  -- deps, older and chase count list positions from the head, so they
  -- step down when the head of that list completes.
  op_t : record
    tile    : tile_t;
    rows    : rows_t;
    config  : config_t;
    started : boolean;
    issued  : rows_t;
    taken   : rows_t;
    deps    : array [stream_t] of position_t;
    older   : array [stream_t] of position_t;
    chase   : position_t;
    paired  : boolean;
    beats   : rows_t;
  end;

  list_t : record
    count : position_t;
    op    : array [index_t] of op_t;
  end;

  register_t : record
    kind    : kind_t;
    tile    : tile_t;
    rows    : rows_t;
    config  : config_t;
    paired  : boolean;
    beats   : rows_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  entry        : array [tile_t] of config_t;
  op_register  : register_t;
  list         : array [stream_t] of list_t;
  ld_skid      : skid_t;
  res_skid     : skid_t;
  ld_owed      : 0 .. 4 * MAX_ROWS;
  engine_held  : 0 .. ENGINE_ROWS;
  draining     : boolean;
  pair_tile    : tile_t;
  pair_rows    : rows_t;
  pair_pending : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function repeats(c : config_t) : boolean;
begin
  return c = CONFIGS - 1;
end;

function writes(s : stream_t) : boolean;
begin
  return s = LD | s = RES;
end;

function stream_of(k : kind_t) : stream_t;
begin
  switch k
    case OP_LD:   return LD;
    case OP_ST:   return ST;
    case OP_OPND: return OPND;
  else
    return RES;
  end;
end;

function excepted(earlier : stream_t; later : stream_t;
                  earlier_config : config_t; later_config : config_t) : boolean;
begin
  return !NO_EXCEPTION & earlier = OPND & later = RES &
         earlier_config = later_config & !repeats(later_config);
end;

function conflicts(earlier : stream_t; later : stream_t;
                   earlier_config : config_t; later_config : config_t) : boolean;
begin
  return (writes(earlier) | writes(later)) &
         !excepted(earlier, later, earlier_config, later_config);
end;

-- first op of a list that has not started, or count if none
function first_waiting(s : stream_t) : position_t;
var
  result : position_t;
begin
  result := list[s].count;
  for i : index_t do
    if i < list[s].count & result = list[s].count then
      if !list[s].op[i].started then
        result := i;
      end;
    end;
  end;
  return result;
end;

-- generator position, or count when idle
function generator(s : stream_t) : position_t;
var
  result : position_t;
begin
  result := list[s].count;
  for i : index_t do
    if i < list[s].count then
      if list[s].op[i].started & list[s].op[i].issued < list[s].op[i].rows then
        result := i;
      end;
    end;
  end;
  return result;
end;

function queued(s : stream_t) : position_t;
begin
  return list[s].count - first_waiting(s);
end;

function in_flight(s : stream_t) : position_t;
var
  rows : 0 .. MAX_ROWS * READ_LIST;
begin
  rows := 0;
  for i : index_t do
    if i < list[s].count then
      rows := rows + list[s].op[i].issued - list[s].op[i].taken;
    end;
  end;
  return rows;
end;

-- oldest op with a row waiting at the port, or count if none
function port_head(s : stream_t) : position_t;
var
  result : position_t;
begin
  result := list[s].count;
  for i : index_t do
    if i < list[s].count & result = list[s].count then
      if list[s].op[i].taken < list[s].op[i].issued then
        result := i;
      end;
    end;
  end;
  return result;
end;

-- result op that the next beat belongs to: 0 none, 1 plain, 2 in place
function beat_owner() : 0 .. 2;
begin
  for i : index_t do
    if i < list[RES].count then
      if list[RES].op[i].beats < list[RES].op[i].rows then
        return list[RES].op[i].paired ? 2 : 1;
      end;
    end;
  end;
  if op_register.kind = OP_RES then
    if op_register.beats < op_register.rows then
      return op_register.paired ? 2 : 1;
    end;
  end;
  return 0;
end;

-- rows held in the engine after a take and a give in one cycle, or
-- ENGINE_ROWS + 1 when the pair is not possible
function engine_after(take : boolean; give : boolean) : 0 .. ENGINE_ROWS + 2;
var
  held  : 0 .. ENGINE_ROWS + 2;
  owner : 0 .. 2;
begin
  held := engine_held;
  if take then
    if port_head(OPND) = list[OPND].count then
      return ENGINE_ROWS + 1;
    end;
    if list[OPND].op[port_head(OPND)].paired then
      held := held + 1;
    end;
  end;
  if give then
    owner := beat_owner();
    if res_skid = 2 | owner = 0 then
      return ENGINE_ROWS + 1;
    end;
    if owner = 2 then
      if held = 0 then
        return ENGINE_ROWS + 1;
      end;
      held := held - 1;
    end;
  end;
  if held > ENGINE_ROWS then
    return ENGINE_ROWS + 1;
  end;
  return held;
end;

function engine_allowed(take : boolean; give : boolean) : boolean;
begin
  return engine_after(take, give) <= ENGINE_ROWS;
end;

-- Drain policy: every resource is offered as soon as it applies, and the
-- engine takes and gives whenever its capacity allows.
function cooperative(grant_ld : boolean; grant_st : boolean;
                     grant_opnd : boolean; grant_res : boolean;
                     ld_beat : boolean; st_take : boolean;
                     engine_take : boolean; engine_give : boolean) : boolean;
var
  best_take : boolean;
  best_give : boolean;
begin
  if engine_allowed(true, true) then
    best_take := true;
    best_give := true;
  elsif engine_allowed(true, false) then
    best_take := true;
    best_give := false;
  elsif engine_allowed(false, true) then
    best_take := false;
    best_give := true;
  else
    best_take := false;
    best_give := false;
  end;
  return grant_ld = (generator(LD) < list[LD].count) &
         grant_st = (generator(ST) < list[ST].count) &
         grant_opnd = (generator(OPND) < list[OPND].count) &
         grant_res = (generator(RES) < list[RES].count) &
         ld_beat = (ld_skid < 2 & ld_owed > 0) &
         st_take = (port_head(ST) < list[ST].count) &
         engine_take = best_take & engine_give = best_give;
end;

function live_ops() : 0 .. 4 * READ_LIST;
var
  total : 0 .. 4 * READ_LIST;
begin
  total := 0;
  for t : stream_t do
    total := total + list[t].count;
  end;
  return total;
end;

function idle() : boolean;
begin
  return op_register.kind = NONE &
         forall t : stream_t do list[t].count = 0 end;
end;

procedure give_beat();
var
  done : boolean;
begin
  done := false;
  for i : index_t do
    if i < list[RES].count & !done then
      if list[RES].op[i].beats < list[RES].op[i].rows then
        list[RES].op[i].beats := list[RES].op[i].beats + 1;
        done := true;
      end;
    end;
  end;
  if !done then
    op_register.beats := op_register.beats + 1;
  end;
end;

-- A RESULT row may issue once every OPERAND op that it chases has issued
-- that row in an earlier cycle.
function chase_clear(r : position_t) : boolean;
var
  p : position_t;
  row : rows_t;
begin
  alias op : list[RES].op[r] do
    if op.chase = 0 then
      return true;
    end;
    p := op.chase - 1;
    row := op.issued;
    if !list[OPND].op[p].started then
      return CHASE_QUEUED;
    end;
    if CHASE_SAME then
      return list[OPND].op[p].issued >= row;
    end;
    return list[OPND].op[p].issued > row |
           list[OPND].op[p].issued = list[OPND].op[p].rows;
  end;
end;

-- Dependences and ghost order of an op entering its stream in this cycle.
procedure record_order(s : stream_t; var op : op_t);
var
  later_config : config_t;
begin
  later_config := op.config;
  for t : stream_t do
    op.deps[t] := 0;
    op.older[t] := 0;
    for i : index_t do
      if i < list[t].count then
        if list[t].op[i].tile = op.tile then
          op.older[t] := i + 1;
          if conflicts(t, s, list[t].op[i].config, later_config) then
            op.deps[t] := i + 1;
          end;
        end;
      end;
    end;
  end;
  op.chase := 0;
  if s = RES & op.older[OPND] > op.deps[OPND] then
    op.chase := op.older[OPND];
  end;
end;

-- Start check against the ghost order, independent of deps.
procedure check_start(s : stream_t; op : op_t);
begin
  for t : stream_t do
    for i : index_t do
      if i < op.older[t] then
        if list[t].op[i].tile = op.tile &
           (writes(t) | writes(s)) &
           !(t = OPND & s = RES & list[t].op[i].config = op.config &
             !repeats(op.config)) then
          error "op started before an earlier op on its tile completed";
        end;
      end;
    end;
  end;
end;

-- Row check against the ghost order, independent of chase.
procedure check_result_row(op : op_t);
begin
  for i : index_t do
    if i < op.older[OPND] then
      if list[OPND].op[i].tile = op.tile then
        assert list[OPND].op[i].issued > op.issued |
               list[OPND].op[i].issued = list[OPND].op[i].rows
               "RESULT row issued before the OPERAND op issued it";
      end;
    end;
  end;
end;

procedure remove_head(s : stream_t);
begin
  for i : index_t do
    if i + 1 < list[s].count then
      list[s].op[i] := list[s].op[i + 1];
    end;
  end;
  list[s].count := list[s].count - 1;
  undefine list[s].op[list[s].count];
  for t : stream_t do
    for i : index_t do
      if i < list[t].count then
        if list[t].op[i].deps[s] > 0 then
          list[t].op[i].deps[s] := list[t].op[i].deps[s] - 1;
        end;
        if list[t].op[i].older[s] > 0 then
          list[t].op[i].older[s] := list[t].op[i].older[s] - 1;
        end;
        if s = OPND & list[t].op[i].chase > 0 then
          list[t].op[i].chase := list[t].op[i].chase - 1;
        end;
      end;
    end;
  end;
end;

function deps_clear(op : op_t) : boolean;
begin
  for t : stream_t do
    if op.deps[t] != 0 then
      return false;
    end;
  end;
  return true;
end;

procedure clear_register();
begin
  op_register.kind := NONE;
  undefine op_register.tile;
  undefine op_register.rows;
  undefine op_register.config;
  undefine op_register.paired;
  undefine op_register.beats;
end;

function register_op() : op_t;
var
  op : op_t;
begin
  undefine op;
  op.tile := op_register.tile;
  op.rows := op_register.rows;
  op.config := entry[op_register.tile];
  op.started := false;
  op.issued := 0;
  op.taken := 0;
  op.paired := op_register.paired;
  if op_register.kind = OP_RES then
    op.beats := op_register.beats;
  end;
  return op;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Environment choices for the cycle: a row grant per stream, a load beat,
-- a store take, and the engine taking an operand row and giving a result
-- beat. A choice that does not apply is only allowed as false.
ruleset grant_ld : boolean; grant_st : boolean; grant_opnd : boolean;
        grant_res : boolean; ld_beat : boolean; st_take : boolean;
        engine_take : boolean; engine_give : boolean do
rule "clock"
  (!grant_ld | generator(LD) < list[LD].count) &
  (!grant_st | generator(ST) < list[ST].count) &
  (!grant_opnd | generator(OPND) < list[OPND].count) &
  (!grant_res | generator(RES) < list[RES].count) &
  (!ld_beat | (ld_skid < 2 & ld_owed > 0)) &
  (!st_take | port_head(ST) < list[ST].count) &
  engine_allowed(engine_take, engine_give) &
  (!draining | cooperative(grant_ld, grant_st, grant_opnd, grant_res,
                           ld_beat, st_take, engine_take, engine_give))
==>
var
  issue       : array [stream_t] of boolean;
  g           : position_t;
  h           : position_t;
  start       : array [stream_t] of boolean;
  completes   : array [stream_t] of boolean;
  leave       : boolean;
  bypass      : boolean;
  held        : 0 .. ENGINE_ROWS + 2;
  s           : stream_t;
  op          : op_t;
begin

  held := engine_after(engine_take, engine_give);

  -- row requests and grants
  for t : stream_t do
    issue[t] := false;
    completes[t] := false;
    start[t] := false;
  end;
  g := generator(LD);
  issue[LD] := grant_ld & ld_skid > 0;
  g := generator(RES);
  issue[RES] := grant_res & res_skid > 0;
  if issue[RES] then
    issue[RES] := chase_clear(g);
  end;
  issue[ST] := grant_st & in_flight(ST) < CREDITS;
  issue[OPND] := grant_opnd & in_flight(OPND) < CREDITS;

  -- port takes, from rows issued in earlier cycles
  if st_take then
    h := port_head(ST);
    list[ST].op[h].taken := list[ST].op[h].taken + 1;
    if list[ST].op[h].taken = list[ST].op[h].rows then
      assert h = 0 "STORE ops completed out of order";
      completes[ST] := true;
    end;
  end;
  if engine_take then
    h := port_head(OPND);
    list[OPND].op[h].taken := list[OPND].op[h].taken + 1;
    if list[OPND].op[h].taken = list[OPND].op[h].rows then
      assert h = 0 "OPERAND ops completed out of order";
      completes[OPND] := true;
    end;
  end;

  -- op start, ahead of this cycle's issue
  for t : stream_t do
    g := generator(t);
    h := first_waiting(t);
    if g = list[t].count |
       (issue[t] & list[t].op[g].issued + 1 = list[t].op[g].rows) then
      if h < list[t].count then
        if deps_clear(list[t].op[h]) then
          check_start(t, list[t].op[h]);
          start[t] := true;
        end;
      end;
    end;
  end;

  -- result beat, before the op register copies its count
  if engine_give then
    give_beat();
  end;

  -- op register, with the bypass
  leave := false;
  bypass := false;
  if op_register.kind = CONFIG then
    leave := true;
  elsif op_register.kind != NONE then
    s := stream_of(op_register.kind);
    op := register_op();
    record_order(s, op);
    g := generator(s);
    if first_waiting(s) = list[s].count & deps_clear(op) &
       (g = list[s].count |
        (issue[s] & list[s].op[g].issued + 1 = list[s].op[g].rows)) then
      check_start(s, op);
      bypass := true;
      leave := true;
    elsif queued(s) < QUEUE_DEPTH then
      leave := true;
    end;
  end;

  -- row issue
  for t : stream_t do
    if issue[t] then
      g := generator(t);
      if t = RES then
        check_result_row(list[RES].op[g]);
      end;
      list[t].op[g].issued := list[t].op[g].issued + 1;
      if writes(t) & list[t].op[g].issued = list[t].op[g].rows then
        assert g = 0 "write ops completed out of order";
        completes[t] := true;
      end;
    end;
  end;
  if issue[LD] then
    ld_skid := ld_skid - 1;
  end;
  if issue[RES] then
    res_skid := res_skid - 1;
  end;

  -- beats into the skids
  if ld_beat then
    ld_skid := ld_skid + 1;
    ld_owed := ld_owed - 1;
  end;
  if engine_give then
    res_skid := res_skid + 1;
  end;
  engine_held := held;

  -- starts take effect
  for t : stream_t do
    if start[t] then
      list[t].op[first_waiting(t)].started := true;
    end;
  end;
  if leave then
    if op_register.kind = CONFIG then
      entry[op_register.tile] := op_register.config;
    else
      op.started := bypass;
      list[s].op[list[s].count] := op;
      list[s].count := list[s].count + 1;
    end;
    clear_register();
  end;

  -- completions, at most one per stream and each at its list head
  for t : stream_t do
    if completes[t] then
      remove_head(t);
    end;
  end;

end;
end;

-- Software offers an op while the op register is empty. An in-place
-- OPERAND is followed at once by its RESULT, and the engine keeps each of
-- its rows until the matching result beat is given.
ruleset k : kind_t; t : tile_t; n : 1 .. MAX_ROWS; c : config_t;
        in_place : boolean do
rule "tile op"
  !draining & op_register.kind = NONE & k != NONE &
  (k = CONFIG | c = 0) &
  (k != CONFIG | n = 1) &
  (k = OP_OPND | !in_place) &
  (!pair_pending | (k = OP_RES & t = pair_tile & n = pair_rows)) &
  (!in_place | !repeats(entry[t])) &
  (n <= LDST_ROWS | k = OP_OPND | k = OP_RES) &
  live_ops() < LIVE_OPS
==>
begin
  op_register.kind := k;
  op_register.tile := t;
  op_register.rows := n;
  op_register.config := c;
  op_register.paired := in_place | (k = OP_RES & pair_pending);
  op_register.beats := 0;
  if k = CONFIG then
    undefine op_register.rows;
    undefine op_register.paired;
    undefine op_register.beats;
  else
    undefine op_register.config;
  end;
  if k != OP_RES then
    undefine op_register.beats;
  end;
  if k = OP_LD then
    ld_owed := ld_owed + n;
  end;
  pair_pending := in_place;
  if in_place then
    pair_tile := t;
    pair_rows := n;
  else
    undefine pair_tile;
    undefine pair_rows;
  end;
end;
end;

-- Software stops and every source and sink keeps up. From there the block
-- must reach idle, else the checker reports the repeating state.
rule "drain"
  !draining & !pair_pending & !idle()
==>
begin
  draining := true;
end;

rule "drained"
  draining & idle()
==>
begin
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for t : tile_t do
    entry[t] := 0;
  end;
  clear_register();
  for s : stream_t do
    list[s].count := 0;
    for i : index_t do
      undefine list[s].op[i];
    end;
  end;
  ld_skid := 0;
  res_skid := 0;
  ld_owed := 0;
  engine_held := 0;
  pair_pending := false;
  undefine pair_tile;
  undefine pair_rows;
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "write stream lists within generator and queue"
  list[LD].count <= WRITE_LIST & list[RES].count <= WRITE_LIST;

invariant "read credits never exceeded"
  in_flight(ST) <= CREDITS & in_flight(OPND) <= CREDITS;
