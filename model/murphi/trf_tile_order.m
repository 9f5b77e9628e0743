-- ============================================================================
-- trf_tile_order.m         per-tile interlock, op start and row chase
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size
-- ----------------------------------------------------------------------------

const
  TILES              : 2;
  MAX_ROWS           : 3;
  FREE_ROWS          : 1;
  QUEUE_DEPTH        : 2;
  CREDITS            : 1;
  CONFIGS            : 2;
  ENGINE_ROWS        : 0;
  SINK_ROWS          : 1;
  LIVE_OPS           : 3;
  LOAD_BEATS         : 3;
  RESULT_BEATS       : 2;
  READ_LIST          : CREDITS + QUEUE_DEPTH + 1;
  WRITE_LIST         : QUEUE_DEPTH + 1;

  -- pairs that software offers
  IN_PLACE_PAIRS     : true;
  LOAD_STORE_PAIRS   : true;
  OPERAND_LOAD_PAIRS : true;

  -- Fault switches, all false in the checked design. The Makefile sets one
  -- at a time to show that the matching property catches the fault.
  NO_ROW_ORDER       : false;
  OLD_RULE           : false;
  CHASE_SAME         : false;
  CHASE_QUEUED       : false;
  CHASE_STALE        : false;
  CHASE_REPEATS      : false;
  CHASE_OLDEST       : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  tile_t    : scalarset(TILES);
  rows_t    : 0 .. MAX_ROWS;
  config_t  : 0 .. CONFIGS - 1;
  stream_t  : enum { LD, ST, OPND, RES };
  position_t: 0 .. READ_LIST;
  owner_t   : 0 .. READ_LIST + 1;
  index_t   : 0 .. READ_LIST - 1;
  skid_t    : 0 .. LOAD_BEATS;
  kind_t    : enum { NONE, CONFIG, OP_LD, OP_ST, OP_OPND, OP_RES };
  link_t    : enum { UNLINKED, IN_PLACE, LOAD_STORE, OPERAND_LOAD };

  -- deps, chase, older and whole count list positions from the head, so
  -- they step down when the head of that list completes. deps and chase
  -- are what the design records. older and whole are ghost state for the
  -- checks.
  op_t : record
    tile    : tile_t;
    rows    : rows_t;
    config  : config_t;
    fresh   : boolean;
    started : boolean;
    issued  : rows_t;
    taken   : rows_t;
    paired  : boolean;
    deps    : array [stream_t] of position_t;
    chase   : array [stream_t] of position_t;
    older   : array [stream_t] of position_t;
    whole   : array [stream_t] of position_t;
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
  draining     : boolean;
  pair_kind    : link_t;
  pair_pending : boolean;
  pair_tile    : tile_t;
  pair_rows    : rows_t;
  pair_lead    : rows_t;
  pair_follow  : rows_t;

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

function ordered(earlier : stream_t; later : stream_t) : boolean;
begin
  return writes(earlier) | writes(later);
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

function leader_kind(l : link_t) : kind_t;
begin
  switch l
    case LOAD_STORE: return OP_LD;
  else
    return OP_OPND;
  end;
end;

function offered(l : link_t) : boolean;
begin
  switch l
    case IN_PLACE:   return IN_PLACE_PAIRS;
    case LOAD_STORE: return LOAD_STORE_PAIRS;
  else
    return OPERAND_LOAD_PAIRS;
  end;
end;

function follower_kind(l : link_t) : kind_t;
begin
  switch l
    case IN_PLACE:   return OP_RES;
    case LOAD_STORE: return OP_ST;
  else
    return OP_LD;
  end;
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

function skid(s : stream_t) : skid_t;
begin
  return s = LD ? ld_skid : res_skid;
end;

-- Write beats are not kept per op. The skid holds the beats of the
-- oldest unissued rows, so the beats of an op follow from the list.
-- Position count stands for the op register, count + 1 for no op.
function beat_owner(s : stream_t) : owner_t;
var
  remaining : skid_t;
  unissued  : rows_t;
begin
  remaining := skid(s);
  for i : index_t do
    if i < list[s].count then
      unissued := list[s].op[i].rows - list[s].op[i].issued;
      if unissued > remaining then
        return i;
      end;
      remaining := remaining - unissued;
    end;
  end;
  if op_register.kind != NONE & op_register.kind != CONFIG then
    if stream_of(op_register.kind) = s & op_register.rows > remaining then
      return list[s].count;
    end;
  end;
  return list[s].count + 1;
end;

function owner_paired(s : stream_t; p : owner_t) : boolean;
begin
  if p < list[s].count then
    return list[s].op[p].paired;
  end;
  return op_register.paired;
end;

-- Pair counts after the cycle's port events: lead counts the events of
-- the leading op and follow those of the following op. MAX_ROWS + 1
-- means that an event has no op to belong to.
function pair_count(ld_beat : boolean; st_take : boolean;
                    opnd_take : boolean; res_give : boolean;
                    lead : boolean) : 0 .. MAX_ROWS + 1;
var
  leading   : rows_t;
  following : rows_t;
  p         : owner_t;
begin
  leading := pair_lead;
  following := pair_follow;
  if ld_beat then
    p := beat_owner(LD);
    if ld_skid = LOAD_BEATS | p > list[LD].count then
      return MAX_ROWS + 1;
    end;
    if owner_paired(LD, p) then
      if pair_kind = LOAD_STORE then
        leading := leading + 1;
      else
        following := following + 1;
      end;
    end;
  end;
  if st_take then
    p := port_head(ST);
    if p = list[ST].count then
      return MAX_ROWS + 1;
    end;
    if list[ST].op[p].paired then
      following := following + 1;
    end;
  end;
  if opnd_take then
    p := port_head(OPND);
    if p = list[OPND].count then
      return MAX_ROWS + 1;
    end;
    if list[OPND].op[p].paired then
      leading := leading + 1;
    end;
  end;
  if res_give then
    p := beat_owner(RES);
    if res_skid = RESULT_BEATS | p > list[RES].count then
      return MAX_ROWS + 1;
    end;
    if owner_paired(RES, p) then
      following := following + 1;
    end;
  end;
  return lead ? leading : following;
end;

-- The engine passes each operand row of a pair to the following op and
-- holds at most ENGINE_ROWS. A load source that feeds a STORE runs at
-- most SINK_ROWS ahead of the store sink.
function environment_allowed(ld_beat : boolean; st_take : boolean;
                             opnd_take : boolean; res_give : boolean) : boolean;
var
  leading   : 0 .. MAX_ROWS + 1;
  following : 0 .. MAX_ROWS + 1;
begin
  leading := pair_count(ld_beat, st_take, opnd_take, res_give, true);
  following := pair_count(ld_beat, st_take, opnd_take, res_give, false);
  if leading > MAX_ROWS | following > MAX_ROWS then
    return false;
  end;
  if pair_kind = LOAD_STORE then
    return leading <= following + SINK_ROWS;
  end;
  return leading <= following + ENGINE_ROWS & following <= leading;
end;

-- Drain policy: every grant is given, and the largest set of port events
-- that the environment allows, the first found in a fixed order.
function environment_choice() : 0 .. 15;
var
  best  : 0 .. 15;
  most  : 0 .. 5;
  count : 0 .. 4;
begin
  best := 0;
  most := 0;
  for code : 0 .. 15 do
    count := code % 2 + code / 2 % 2 + code / 4 % 2 + code / 8;
    if count + 1 > most &
       environment_allowed(code % 2 = 1, code / 2 % 2 = 1,
                           code / 4 % 2 = 1, code / 8 = 1) then
      best := code;
      most := count + 1;
    end;
  end;
  return best;
end;

function cooperative(grant_ld : boolean; grant_st : boolean;
                     grant_opnd : boolean; grant_res : boolean;
                     ld_beat : boolean; st_take : boolean;
                     opnd_take : boolean; res_give : boolean) : boolean;
var
  code : 0 .. 15;
begin
  code := environment_choice();
  return grant_ld = (generator(LD) < list[LD].count) &
         grant_st = (generator(ST) < list[ST].count) &
         grant_opnd = (generator(OPND) < list[OPND].count) &
         grant_res = (generator(RES) < list[RES].count) &
         ld_beat = (code % 2 = 1) & st_take = (code / 2 % 2 = 1) &
         opnd_take = (code / 4 % 2 = 1) & res_give = (code / 8 = 1);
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

function paired_ops() : boolean;
begin
  return op_register.kind != NONE & op_register.kind != CONFIG &
           op_register.paired |
         exists t : stream_t do
           exists i : index_t do
             i < list[t].count & list[t].op[i].paired
           end
         end;
end;

function idle() : boolean;
begin
  return op_register.kind = NONE &
         forall t : stream_t do list[t].count = 0 end;
end;

-- A row may issue once every op that it chases has issued that row in an
-- earlier cycle, or all of its rows.
function chase_clear(s : stream_t; g : position_t) : boolean;
var
  p   : position_t;
  row : rows_t;
begin
  row := list[s].op[g].issued;
  for t : stream_t do
    if list[s].op[g].chase[t] > 0 then
      p := list[s].op[g].chase[t] - 1;
      alias earlier : list[t].op[p] do
        if !earlier.started then
          if !CHASE_QUEUED then
            return false;
          end;
        elsif CHASE_SAME then
          if earlier.issued < row then
            return false;
          end;
        elsif earlier.issued <= row & earlier.issued < earlier.rows then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Dependences and ghost order of an op entering its stream in this cycle.
-- An earlier op is followed row by row when it still holds the tile's
-- current entry and the entry does not repeat, and as a whole otherwise.
procedure record_order(s : stream_t; var op : op_t);
var
  by_row : boolean;
  fresh  : boolean;
begin
  for t : stream_t do
    op.deps[t] := 0;
    op.chase[t] := 0;
    op.older[t] := 0;
    op.whole[t] := 0;
    for i : index_t do
      if i < list[t].count then
        if list[t].op[i].tile = op.tile & ordered(t, s) then
          op.older[t] := i + 1;
          if !list[t].op[i].fresh | repeats(op.config) then
            op.whole[t] := i + 1;
          end;

          fresh := list[t].op[i].fresh | CHASE_STALE;
          by_row := fresh & (!repeats(op.config) | CHASE_REPEATS) &
                    !NO_ROW_ORDER &
                    (!OLD_RULE | (t = OPND & s = RES));
          if !by_row then
            op.deps[t] := i + 1;
          elsif t != s & (!CHASE_OLDEST | op.chase[t] = 0) then
            op.chase[t] := i + 1;
          end;
        end;
      end;
    end;
  end;
end;

-- Start check against the ghost order, independent of deps.
procedure check_start(s : stream_t; op : op_t);
begin
  for t : stream_t do
    for i : index_t do
      if i < op.whole[t] then
        if list[t].op[i].tile = op.tile & ordered(t, s) then
          error "op started before an earlier op on its tile completed";
        end;
      end;
    end;
  end;
end;

-- Row check against the ghost order, independent of chase, on the counts
-- at the start of the cycle.
procedure check_row(s : stream_t; op : op_t);
begin
  for t : stream_t do
    for i : index_t do
      if i < op.older[t] then
        if list[t].op[i].tile = op.tile & ordered(t, s) then
          assert list[t].op[i].issued > op.issued |
                 list[t].op[i].issued = list[t].op[i].rows
                 "row issued before an earlier op on its tile issued it";
        end;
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
        alias op : list[t].op[i] do
          if op.deps[s] > 0 then
            op.deps[s] := op.deps[s] - 1;
          end;
          if op.chase[s] > 0 then
            op.chase[s] := op.chase[s] - 1;
          end;
          if op.older[s] > 0 then
            op.older[s] := op.older[s] - 1;
          end;
          if op.whole[s] > 0 then
            op.whole[s] := op.whole[s] - 1;
          end;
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
end;

function register_op() : op_t;
var
  op : op_t;
begin
  undefine op;
  op.tile := op_register.tile;
  op.rows := op_register.rows;
  op.config := entry[op_register.tile];
  op.fresh := true;
  op.started := false;
  op.issued := 0;
  op.taken := 0;
  op.paired := op_register.paired;
  return op;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Environment choices for the cycle: a row grant per stream, a load beat,
-- a store take, an operand take and a result beat. A choice that does not
-- apply is only allowed as false.
ruleset grant_ld : boolean; grant_st : boolean; grant_opnd : boolean;
        grant_res : boolean; ld_beat : boolean; st_take : boolean;
        opnd_take : boolean; res_give : boolean do
rule "clock"
  (!grant_ld | generator(LD) < list[LD].count) &
  (!grant_st | generator(ST) < list[ST].count) &
  (!grant_opnd | generator(OPND) < list[OPND].count) &
  (!grant_res | generator(RES) < list[RES].count) &
  environment_allowed(ld_beat, st_take, opnd_take, res_give) &
  (!draining | cooperative(grant_ld, grant_st, grant_opnd, grant_res,
                           ld_beat, st_take, opnd_take, res_give))
==>
var
  issue       : array [stream_t] of boolean;
  grant       : array [stream_t] of boolean;
  g           : position_t;
  h           : position_t;
  start       : array [stream_t] of boolean;
  completes   : array [stream_t] of boolean;
  leave       : boolean;
  bypass      : boolean;
  leading     : rows_t;
  following   : rows_t;
  s           : stream_t;
  op          : op_t;
begin

  leading := pair_count(ld_beat, st_take, opnd_take, res_give, true);
  following := pair_count(ld_beat, st_take, opnd_take, res_give, false);

  -- row requests and grants
  grant[LD] := grant_ld;
  grant[ST] := grant_st;
  grant[OPND] := grant_opnd;
  grant[RES] := grant_res;
  for t : stream_t do
    completes[t] := false;
    start[t] := false;
    issue[t] := false;
    g := generator(t);
    if grant[t] then
      if writes(t) then
        issue[t] := skid(t) > 0;
      else
        issue[t] := in_flight(t) < CREDITS;
      end;
      if issue[t] then
        issue[t] := chase_clear(t, g);
      end;
    end;
  end;

  -- row order, before any count moves
  for t : stream_t do
    if issue[t] then
      check_row(t, list[t].op[generator(t)]);
    end;
  end;

  -- port takes, from rows issued in earlier cycles
  if st_take then
    h := port_head(ST);
    list[ST].op[h].taken := list[ST].op[h].taken + 1;
    if list[ST].op[h].taken = list[ST].op[h].rows then
      assert h = 0 "STORE ops completed out of order";
      completes[ST] := true;
    end;
  end;
  if opnd_take then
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
      list[t].op[g].issued := list[t].op[g].issued + 1;
      if writes(t) & list[t].op[g].issued = list[t].op[g].rows then
        assert g = 0 "write ops completed out of order";
        completes[t] := true;
      end;
    end;
  end;

  -- write skids
  if issue[LD] then
    ld_skid := ld_skid - 1;
  end;
  if issue[RES] then
    res_skid := res_skid - 1;
  end;
  if ld_beat then
    ld_skid := ld_skid + 1;
  end;
  if res_give then
    res_skid := res_skid + 1;
  end;
  pair_lead := leading;
  pair_follow := following;

  -- starts take effect
  for t : stream_t do
    if start[t] then
      list[t].op[first_waiting(t)].started := true;
    end;
  end;

  -- A CONFIG that changes the entry leaves every uncompleted op of the
  -- tile on its old copy.
  if leave then
    if op_register.kind = CONFIG then
      if entry[op_register.tile] != op_register.config then
        for t : stream_t do
          for i : index_t do
            if i < list[t].count then
              if list[t].op[i].tile = op_register.tile then
                list[t].op[i].fresh := false;
              end;
            end;
          end;
        end;
      end;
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

  -- pair ends with its last op
  if pair_kind != UNLINKED & !pair_pending & !paired_ops() then
    pair_kind := UNLINKED;
    pair_lead := 0;
    pair_follow := 0;
  end;

end;
end;

-- Software offers an op while the op register is empty. The second op of
-- a pair follows the first at once, on the same tile and row count, and
-- only where the entry does not repeat.
ruleset k : kind_t; t : tile_t; n : 1 .. MAX_ROWS; c : config_t;
        link : link_t do
rule "tile op"
  !draining & op_register.kind = NONE & k != NONE &
  (k = CONFIG | c = 0) &
  (k != CONFIG | (n = 1 & link = UNLINKED)) &
  (pair_pending ->
     (link = pair_kind & k = follower_kind(link) &
      t = pair_tile & n = pair_rows)) &
  (!pair_pending & link != UNLINKED ->
     (pair_kind = UNLINKED & offered(link) & k = leader_kind(link) &
      !repeats(entry[t]))) &
  (n <= FREE_ROWS | link != UNLINKED) &
  live_ops() < LIVE_OPS
==>
begin
  op_register.kind := k;
  op_register.tile := t;
  op_register.rows := n;
  op_register.config := c;
  op_register.paired := link != UNLINKED;
  if k = CONFIG then
    undefine op_register.rows;
    undefine op_register.paired;
  else
    undefine op_register.config;
  end;
  if pair_pending then
    pair_pending := false;
    undefine pair_tile;
    undefine pair_rows;
  elsif link != UNLINKED then
    pair_kind := link;
    pair_pending := true;
    pair_tile := t;
    pair_rows := n;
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
  draining := false;
  pair_kind := UNLINKED;
  pair_pending := false;
  undefine pair_tile;
  undefine pair_rows;
  pair_lead := 0;
  pair_follow := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "write stream lists within generator and queue"
  list[LD].count <= WRITE_LIST & list[RES].count <= WRITE_LIST;

invariant "read credits never exceeded"
  in_flight(ST) <= CREDITS & in_flight(OPND) <= CREDITS;
