-- fault selection, 0 is the design as specified
--   1  blocked-core rule removed
--   2  stale core not forgotten, so its last_seen reads fresh again after a wrap
--   3  last_retired kept however old it gets
const
  FAULT : 0;

  NCORE : 2;
  CAPACITY : 2;

  -- 4-bit timestamps, the rule scaled from 32 bits
  RANGE : 16;
  HALF : 8;
  QUARTER : 4;
  HOLDOFF : 2;

  -- port behaviour: a message may trail the newest one by LAG ticks, time
  -- moves by at most STEP per message, and events leave before AGE_LIMIT
  LAG : 3;
  STEP : 4;
  AGE_LIMIT : 7;

type
  core_t : 0 .. NCORE - 1;
  offset_t : 0 .. RANGE - 1;
  age_t : 0 .. AGE_LIMIT;

  -- timestamps are kept as their distance behind the newest tick sent so
  -- far, so the real order is known even where the 4-bit values wrap
  entry_t : record
    age : age_t;
    visible : boolean;
  end;

  core_state_t : record
    seen : boolean;
    last_seen : offset_t;
    last_seen_old : boolean;
    count : 0 .. CAPACITY;
    queue : array [0 .. CAPACITY - 1] of entry_t;
  end;

var
  cores : array [core_t] of core_state_t;
  newest : offset_t;
  newest_valid : boolean;
  last_retired : offset_t;
  last_retired_old : boolean;
  last_retired_valid : boolean;
  retired_by_flush : boolean;
  quiet : boolean;
  closed : boolean;

-- a older than b in 4-bit modular order, both given as offsets
function older(a : offset_t; b : offset_t) : boolean;
begin
  return (b + RANGE - a) % RANGE >= HALF;
end;

function ahead(a : offset_t; b : offset_t) : 0 .. RANGE - 1;
begin
  return (b + RANGE - a) % RANGE;
end;

function stale(c : core_t) : boolean;
begin
  return newest_valid & ahead(newest, cores[c].last_seen) > QUARTER;
end;

function blocked(c : core_t) : boolean;
begin
  return cores[c].count > 0 & !cores[c].queue[0].visible;
end;

function any_blocked() : boolean;
begin
  return exists c : core_t do blocked(c) endexists;
end;

function has_head(c : core_t) : boolean;
begin
  return cores[c].count > 0 & cores[c].queue[0].visible;
end;

function all_empty() : boolean;
begin
  return forall c : core_t do cores[c].count = 0 endforall;
end;

function winner() : core_t;
var
  best : core_t;
  found : boolean;
begin
  found := false;
  best := 0;
  for c : core_t do
    if has_head(c) then
      if !found | older(cores[c].queue[0].age, cores[best].queue[0].age) then
        best := c;
        found := true;
      endif;
    endif;
  endfor;
  return best;
end;

function min_rule(e : offset_t) : boolean;
begin
  return forall c : core_t do
    cores[c].seen & !stale(c) & !older(cores[c].last_seen, e)
  endforall;
end;

function holdoff_rule(e : offset_t) : boolean;
begin
  return newest_valid & ahead(newest, e) > HOLDOFF & ahead(newest, e) < HALF;
end;

function safe(e : offset_t) : boolean;
begin
  if FAULT != 1 & any_blocked() then
    return false;
  endif;
  return min_rule(e) | holdoff_rule(e) | quiet;
end;

-- stale cores and an old last_retired are dropped as soon as they fall a
-- quarter range behind, before the 4-bit difference can wrap
procedure forget_old();
begin
  for c : core_t do
    if FAULT != 2 & cores[c].seen & stale(c) then
      cores[c].seen := false;
    endif;
  endfor;
  if FAULT != 3 & last_retired_valid & newest_valid then
    if ahead(newest, last_retired) > QUARTER then
      last_retired_valid := false;
      undefine last_retired;
      last_retired_old := false;
      retired_by_flush := false;
    endif;
  endif;
end;

procedure advance(d : 0 .. STEP);
begin
  for c : core_t do
    alias k : cores[c] do
      if !k.last_seen_old & k.last_seen + d >= HALF then
        k.last_seen_old := true;
      endif;
      if k.last_seen_old & !k.seen then
        k.last_seen := 0;
      else
        k.last_seen := (k.last_seen + d) % RANGE;
      endif;
      for i : 0 .. CAPACITY - 1 do
        if i < k.count then
          k.queue[i].age := k.queue[i].age + d;
        endif;
      endfor;
    endalias;
  endfor;
  if newest_valid then
    newest := (newest + d) % RANGE;
  endif;
  if last_retired_valid then
    if !last_retired_old & last_retired + d >= HALF then
      last_retired_old := true;
    endif;
    last_retired := (last_retired + d) % RANGE;
  endif;
end;

startstate
begin
  for c : core_t do
    cores[c].seen := false;
    cores[c].last_seen := 0;
    cores[c].last_seen_old := true;
    cores[c].count := 0;
    for i : 0 .. CAPACITY - 1 do
      undefine cores[c].queue[i];
    endfor;
  endfor;
  undefine newest;
  newest_valid := false;
  undefine last_retired;
  last_retired_old := false;
  last_retired_valid := false;
  retired_by_flush := false;
  quiet := false;
  closed := false;
end;

-- a message from core c, d ticks past the newest one sent or lag ticks behind it
ruleset c : core_t; sync : boolean; d : 0 .. STEP; lag : 0 .. LAG do
  rule "message"
    !closed
    & (d = 0 | lag = 0)
    & (cores[c].last_seen_old | lag <= cores[c].last_seen + d)
    & (forall k : core_t do
         forall i : 0 .. CAPACITY - 1 do
           i >= cores[k].count | cores[k].queue[i].age + d <= AGE_LIMIT
         endforall
       endforall)
  ==>
  begin
    advance(d);

    -- an event within the holdoff of the newest tick is never late
    if !sync & lag <= HOLDOFF & last_retired_valid & !last_retired_old & !retired_by_flush then
      assert lag <= last_retired "event within the holdoff arrives behind a retired event";
    endif;

    -- demux
    alias k : cores[c] do
      k.seen := true;
      k.last_seen := lag;
      k.last_seen_old := false;
      if !newest_valid | older(newest, lag) then
        newest := lag;
      endif;
      newest_valid := true;
      if !sync & k.count < CAPACITY then
        k.queue[k.count].age := lag;
        k.queue[k.count].visible := false;
        k.count := k.count + 1;
      endif;
    endalias;
    quiet := false;
    forget_old();
  end;
end;

-- the next hidden event of core c reaches its window
ruleset c : core_t do
  rule "visible"
    exists i : 0 .. CAPACITY - 1 do
      i < cores[c].count & !cores[c].queue[i].visible
    endexists
  ==>
  var
    done : boolean;
  begin
    done := false;
    for i : 0 .. CAPACITY - 1 do
      if !done & i < cores[c].count & !cores[c].queue[i].visible then
        cores[c].queue[i].visible := true;
        done := true;
      endif;
    endfor;
  end;
end;

rule "retire"
  (exists c : core_t do has_head(c) endexists)
  & safe(cores[winner()].queue[0].age)
==>
var
  w : core_t;
  e : age_t;
  late : boolean;
  real_late : boolean;
begin
  w := winner();
  e := cores[w].queue[0].age;

  -- order against every accepted event, visible or not
  for c : core_t do
    for i : 0 .. CAPACITY - 1 do
      if i < cores[c].count & !(c = w & i = 0) then
        assert cores[c].queue[i].age < e | (cores[c].queue[i].age = e & c > w) | c = w
          "event retired before an older accepted event";
      endif;
    endfor;
  endfor;

  -- the late flag matches the real order
  late := false;
  real_late := false;
  if last_retired_valid then
    late := older(e, last_retired);
    real_late := !last_retired_old & e > last_retired;
  endif;
  assert late = real_late "late flag differs from the real order";

  if !late then
    retired_by_flush := !(min_rule(e) | holdoff_rule(e));
    last_retired := e;
    last_retired_old := false;
    last_retired_valid := true;
  endif;

  alias k : cores[w] do
    for i : 0 .. CAPACITY - 2 do
      if i + 1 < k.count then
        k.queue[i] := k.queue[i + 1];
      endif;
    endfor;
    k.count := k.count - 1;
    undefine k.queue[k.count];
  endalias;
end;

-- QUIET_LIMIT cycles pass without a message
rule "port quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "quiet flush ends"
  quiet & all_empty()
==>
begin
  for c : core_t do
    cores[c].seen := false;
  endfor;
  newest_valid := false;
  undefine newest;
  last_retired_valid := false;
  undefine last_retired;
  last_retired_old := false;
  retired_by_flush := false;
  quiet := false;
end;

rule "port stops"
  !closed
==>
begin
  closed := true;
end;

liveness "every accepted event retires"
  all_empty();
