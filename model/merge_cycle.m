-- fault selection, 0 is the design as specified
--   1  tracker and histogram bypass removed
--   2  blocked cores checked in the pop cycle only
--   3  queue full flag ignores the write held in the demux register
--   4  histogram written four edges after its read, as at edges 5 and 9
const
  FAULT : 0;

  -- 0 runs the merge and its queues, 1 runs the table pipeline from a free slot source
  PART : 0;

  NCORE : 2;
  WINDOW : 2;
  DEPTH : 2;
  TMAX : 2;
  HOLDOFF : 1;
  STALE : 1;
  QUIET_LIMIT : 2;
  NTASK : 2;
  VMAX : 3;
  NTAG : 8;
  DRAIN_LIMIT : 23;

  -- edges after the item enters the table stage
  READ_EDGE : 1;
  COMPUTE_EDGE : 3;
  WRITE_EDGE : 4;
  DEPTH_PIPE : 5;

type
  core_t : 0 .. NCORE - 1;
  ts_t : 0 .. TMAX;
  tag_t : 0 .. NTAG - 1;
  task_t : 0 .. NTASK - 1;
  value_t : 0 .. VMAX;

  entry_t : record
    ts : ts_t;
    tag : tag_t;
  end;

  queue_t : record
    sram : array [0 .. DEPTH - 1] of entry_t;
    count : 0 .. DEPTH;
    credits : 0 .. WINDOW;
    read_valid : boolean;
    read : entry_t;
    fill_valid : boolean;
    fill : entry_t;
    window : array [0 .. WINDOW - 1] of entry_t;
    used : 0 .. WINDOW;
    next_tag : tag_t;
    expect_tag : tag_t;
  end;

  stage_t : record
    valid : boolean;
    pseudo : boolean;
    write : boolean;
    index : task_t;
    wdata : value_t;
  end;

  table_state_t : record
    mem : array [task_t] of value_t;
    serial : array [task_t] of value_t;
    macro_out : value_t;
    dout : value_t;
    entry : value_t;
    bypass_valid : boolean;
    bypass_index : task_t;
    bypass_data : value_t;
  end;

  snapshot_t : record
    wr_valid : boolean;
    wr_core : core_t;
    wr_entry : entry_t;
    last_seen : array [core_t] of ts_t;
    seen : array [core_t] of boolean;
    newest : ts_t;
    newest_valid : boolean;
    msg_pulse : boolean;
    queue : array [core_t] of queue_t;
    last_seen_r : array [core_t] of ts_t;
    seen_r : array [core_t] of boolean;
    newest_r : ts_t;
    newest_valid_r : boolean;
    pop_cycle : boolean;
    winner_valid : boolean;
    winner_pseudo : boolean;
    winner_core : core_t;
    winner : entry_t;
    blocked_at_select : boolean;
    last_retired : ts_t;
    last_retired_valid : boolean;
    quiet_count : 0 .. QUIET_LIMIT;
    request_valid : boolean;
    request : stage_t;
    pipe : array [0 .. DEPTH_PIPE - 1] of stage_t;
    table : table_state_t;
  end;

var
  -- demux registers
  wr_valid : boolean;
  wr_core : core_t;
  wr_entry : entry_t;
  last_seen : array [core_t] of ts_t;
  seen : array [core_t] of boolean;
  newest : ts_t;
  newest_valid : boolean;
  msg_pulse : boolean;

  queue : array [core_t] of queue_t;

  -- merge
  last_seen_r : array [core_t] of ts_t;
  seen_r : array [core_t] of boolean;
  newest_r : ts_t;
  newest_valid_r : boolean;
  pop_cycle : boolean;
  winner_valid : boolean;
  winner_pseudo : boolean;
  winner_core : core_t;
  winner : entry_t;
  blocked_at_select : boolean;
  last_retired : ts_t;
  last_retired_valid : boolean;
  quiet_count : 0 .. QUIET_LIMIT;

  -- table request from the register block
  request_valid : boolean;
  request : stage_t;

  -- table pipeline, stage 0 is the merge output register
  pipe : array [0 .. DEPTH_PIPE - 1] of stage_t;
  table : table_state_t;

function next_tag(t : tag_t) : tag_t;
begin
  return (t + 1) % NTAG;
end;

function bump(v : value_t) : value_t;
begin
  return (v + 1) % (VMAX + 1);
end;

function hidden(c : core_t) : boolean;
begin
  return (wr_valid & wr_core = c) | queue[c].count > 0 | queue[c].read_valid | queue[c].fill_valid;
end;

function blocked(c : core_t) : boolean;
begin
  return queue[c].used = 0 & hidden(c);
end;

function any_blocked() : boolean;
begin
  return exists c : core_t do blocked(c) endexists;
end;

function all_empty() : boolean;
begin
  return forall c : core_t do queue[c].used = 0 & !hidden(c) endforall;
end;

function drained() : boolean;
begin
  return all_empty() & !winner_valid & !request_valid;
end;

function quiet_active() : boolean;
begin
  return QUIET_LIMIT != 0 & quiet_count = QUIET_LIMIT;
end;

function queue_full(c : core_t) : boolean;
begin
  if FAULT = 3 then
    return queue[c].count = DEPTH;
  endif;
  return queue[c].count + (wr_valid & wr_core = c ? 1 : 0) >= DEPTH;
end;

function min_rule(t : ts_t) : boolean;
begin
  return forall c : core_t do
    seen_r[c] & newest_valid_r & newest_r <= last_seen_r[c] + STALE & last_seen_r[c] >= t
  endforall;
end;

function holdoff_rule(t : ts_t) : boolean;
begin
  return newest_valid_r & newest_r > t + HOLDOFF;
end;

function safe() : boolean;
begin
  if any_blocked() then
    return false;
  endif;
  if FAULT != 2 & blocked_at_select then
    return false;
  endif;
  return min_rule(winner.ts) | holdoff_rule(winner.ts) | quiet_active();
end;

function retiring() : boolean;
begin
  return pop_cycle & winner_valid & !winner_pseudo & safe();
end;

function message_allowed(c : core_t; t : ts_t) : boolean;
begin
  return t >= last_seen[c];
end;

-- older accepted event still held anywhere
function older_held(core : core_t; t : ts_t) : boolean;
begin
  return exists c : core_t do
    (wr_valid & wr_core = c & (wr_entry.ts < t | (wr_entry.ts = t & c < core)))
    | (exists i : 0 .. DEPTH - 1 do
         i < queue[c].count & (queue[c].sram[i].ts < t | (queue[c].sram[i].ts = t & c < core))
       endexists)
    | (queue[c].read_valid & (queue[c].read.ts < t | (queue[c].read.ts = t & c < core)))
    | (queue[c].fill_valid & (queue[c].fill.ts < t | (queue[c].fill.ts = t & c < core)))
    | (exists i : 0 .. WINDOW - 1 do
         i < queue[c].used & (queue[c].window[i].ts < t | (queue[c].window[i].ts = t & c < core))
       endexists)
  endexists;
end;

procedure merge_checks(check : boolean);
var
  late : boolean;
begin
  assert !check | !older_held(winner_core, winner.ts) "event retired before an older accepted event";
  assert !check | winner.tag = queue[winner_core].expect_tag "event lost or duplicated";
  queue[winner_core].expect_tag := next_tag(queue[winner_core].expect_tag);
  late := false;
  if last_retired_valid then
    late := winner.ts < last_retired;
  endif;
  if !late then
    last_retired := winner.ts;
    last_retired_valid := true;
  endif;
end;

-- shift every timestamp down so that the oldest one held is 0; the rules
-- compare only differences, so shifted states behave alike
procedure normalize();
var
  low : ts_t;
begin
  low := TMAX;
  for c : core_t do
    if last_seen[c] < low then low := last_seen[c]; endif;
    if last_seen_r[c] < low then low := last_seen_r[c]; endif;
    alias q : queue[c] do
      for i : 0 .. DEPTH - 1 do
        if i < q.count then
          if q.sram[i].ts < low then low := q.sram[i].ts; endif;
        endif;
      endfor;
      if q.read_valid then
        if q.read.ts < low then low := q.read.ts; endif;
      endif;
      if q.fill_valid then
        if q.fill.ts < low then low := q.fill.ts; endif;
      endif;
      for i : 0 .. WINDOW - 1 do
        if i < q.used then
          if q.window[i].ts < low then low := q.window[i].ts; endif;
        endif;
      endfor;
    endalias;
  endfor;
  if newest_valid then
    if newest < low then low := newest; endif;
  endif;
  if newest_valid_r then
    if newest_r < low then low := newest_r; endif;
  endif;
  if wr_valid then
    if wr_entry.ts < low then low := wr_entry.ts; endif;
  endif;
  if winner_valid & !winner_pseudo then
    if winner.ts < low then low := winner.ts; endif;
  endif;
  if last_retired_valid then
    if last_retired < low then low := last_retired; endif;
  endif;

  if low > 0 then
    for c : core_t do
      last_seen[c] := last_seen[c] - low;
      last_seen_r[c] := last_seen_r[c] - low;
      alias q : queue[c] do
        for i : 0 .. DEPTH - 1 do
          if i < q.count then
            q.sram[i].ts := q.sram[i].ts - low;
          endif;
        endfor;
        if q.read_valid then
          q.read.ts := q.read.ts - low;
        endif;
        if q.fill_valid then
          q.fill.ts := q.fill.ts - low;
        endif;
        for i : 0 .. WINDOW - 1 do
          if i < q.used then
            q.window[i].ts := q.window[i].ts - low;
          endif;
        endfor;
      endalias;
    endfor;
    if newest_valid then
      newest := newest - low;
    endif;
    if newest_valid_r then
      newest_r := newest_r - low;
    endif;
    if wr_valid then
      wr_entry.ts := wr_entry.ts - low;
    endif;
    if winner_valid & !winner_pseudo then
      winner.ts := winner.ts - low;
    endif;
    if last_retired_valid then
      last_retired := last_retired - low;
    endif;
  endif;
  -- tags count from the next one expected
  for c : core_t do
    alias q : queue[c] do
      for i : 0 .. DEPTH - 1 do
        if i < q.count then
          q.sram[i].tag := (q.sram[i].tag + NTAG - q.expect_tag) % NTAG;
        endif;
      endfor;
      if q.read_valid then
        q.read.tag := (q.read.tag + NTAG - q.expect_tag) % NTAG;
      endif;
      if q.fill_valid then
        q.fill.tag := (q.fill.tag + NTAG - q.expect_tag) % NTAG;
      endif;
      for i : 0 .. WINDOW - 1 do
        if i < q.used then
          q.window[i].tag := (q.window[i].tag + NTAG - q.expect_tag) % NTAG;
        endif;
      endfor;
      if wr_valid & wr_core = c then
        wr_entry.tag := (wr_entry.tag + NTAG - q.expect_tag) % NTAG;
      endif;
      if winner_valid & !winner_pseudo & winner_core = c then
        winner.tag := (winner.tag + NTAG - q.expect_tag) % NTAG;
      endif;
      q.next_tag := (q.next_tag + NTAG - q.expect_tag) % NTAG;
      q.expect_tag := 0;
    endalias;
  endfor;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
end;

function writes(s : stage_t) : boolean;
begin
  return s.valid & (!s.pseudo | s.write);
end;

-- one read-modify-write table: read, capture, compute, write
procedure table_edge(var tb : table_state_t; read_at : 1 .. DEPTH_PIPE;
                     compute_at : 1 .. DEPTH_PIPE; write_at : 1 .. DEPTH_PIPE; check : boolean);
var
  base : value_t;
  result : value_t;
  rd : stage_t;
  cp : stage_t;
  wr : stage_t;
  use_bypass : boolean;
begin
  rd := pipe[read_at - 1];
  cp := pipe[compute_at - 1];
  wr := pipe[write_at - 1];

  assert !check | !(rd.valid & writes(wr)) "single-port table read and write on one edge";

  -- compute from the captured word or the last written entry, and check
  -- against the same item applied in slot order
  if cp.valid then
    use_bypass := FAULT != 1 & tb.bypass_valid & tb.bypass_index = cp.index;
    base := use_bypass ? tb.bypass_data : tb.dout;
    if !cp.pseudo then
      result := bump(base);
      tb.serial[cp.index] := bump(tb.serial[cp.index]);
    elsif cp.write then
      result := cp.wdata;
      tb.serial[cp.index] := cp.wdata;
    else
      assert !check | base = tb.serial[cp.index] "table read differs from serial order";
    endif;
    if writes(cp) then
      assert !check | result = tb.serial[cp.index] "table update differs from serial order";
      tb.bypass_valid := true;
      tb.bypass_index := cp.index;
      tb.bypass_data := result;
    endif;
  endif;

  -- write lands before the next read sees the array
  if writes(wr) then
    tb.mem[wr.index] := tb.entry;
  endif;
  if writes(cp) then
    tb.entry := result;
  else
    undefine tb.entry;
  endif;

  -- wrapper register loads every edge
  if isundefined(tb.macro_out) then
    undefine tb.dout;
  else
    tb.dout := tb.macro_out;
  endif;
  if rd.valid then
    tb.macro_out := tb.mem[rd.index];
  endif;
end;

procedure save(var saved : snapshot_t);
begin
  saved.wr_valid := wr_valid;
  if isundefined(wr_core) then
    undefine saved.wr_core;
  else
    saved.wr_core := wr_core;
  endif;
  saved.wr_entry := wr_entry;
  saved.last_seen := last_seen;
  saved.seen := seen;
  if isundefined(newest) then
    undefine saved.newest;
  else
    saved.newest := newest;
  endif;
  saved.newest_valid := newest_valid;
  saved.msg_pulse := msg_pulse;
  saved.queue := queue;
  saved.last_seen_r := last_seen_r;
  saved.seen_r := seen_r;
  if isundefined(newest_r) then
    undefine saved.newest_r;
  else
    saved.newest_r := newest_r;
  endif;
  saved.newest_valid_r := newest_valid_r;
  saved.pop_cycle := pop_cycle;
  saved.winner_valid := winner_valid;
  saved.winner_pseudo := winner_pseudo;
  if isundefined(winner_core) then
    undefine saved.winner_core;
  else
    saved.winner_core := winner_core;
  endif;
  saved.winner := winner;
  saved.blocked_at_select := blocked_at_select;
  if isundefined(last_retired) then
    undefine saved.last_retired;
  else
    saved.last_retired := last_retired;
  endif;
  saved.last_retired_valid := last_retired_valid;
  saved.quiet_count := quiet_count;
  saved.request_valid := request_valid;
  saved.request := request;
  saved.pipe := pipe;
  saved.table := table;
end;

procedure restore(saved : snapshot_t);
begin
  wr_valid := saved.wr_valid;
  if isundefined(saved.wr_core) then
    undefine wr_core;
  else
    wr_core := saved.wr_core;
  endif;
  wr_entry := saved.wr_entry;
  last_seen := saved.last_seen;
  seen := saved.seen;
  if isundefined(saved.newest) then
    undefine newest;
  else
    newest := saved.newest;
  endif;
  newest_valid := saved.newest_valid;
  msg_pulse := saved.msg_pulse;
  queue := saved.queue;
  last_seen_r := saved.last_seen_r;
  seen_r := saved.seen_r;
  if isundefined(saved.newest_r) then
    undefine newest_r;
  else
    newest_r := saved.newest_r;
  endif;
  newest_valid_r := saved.newest_valid_r;
  pop_cycle := saved.pop_cycle;
  winner_valid := saved.winner_valid;
  winner_pseudo := saved.winner_pseudo;
  if isundefined(saved.winner_core) then
    undefine winner_core;
  else
    winner_core := saved.winner_core;
  endif;
  winner := saved.winner;
  blocked_at_select := saved.blocked_at_select;
  if isundefined(saved.last_retired) then
    undefine last_retired;
  else
    last_retired := saved.last_retired;
  endif;
  last_retired_valid := saved.last_retired_valid;
  quiet_count := saved.quiet_count;
  request_valid := saved.request_valid;
  request := saved.request;
  pipe := saved.pipe;
  table := saved.table;
end;

-- one clock edge; the message, if any, is the word the demux takes in this cycle
procedure clock_edge(message : boolean; mcore : core_t; sync : boolean; mts : ts_t;
                     emit : boolean; task : task_t; check : boolean);
var
  pop : array [core_t] of boolean;
  read_go : array [core_t] of boolean;
  full : array [core_t] of boolean;
  write_here : array [core_t] of boolean;
  clear_seen : boolean;
  retire : boolean;
  out : stage_t;
  blocked_now : boolean;
  e : entry_t;
begin
  -- combinational view of this cycle
  blocked_now := any_blocked();
  retire := retiring();
  -- a message accepted in the cycle before ends the flush without the clear
  clear_seen := quiet_active() & all_empty() & !msg_pulse;
  for c : core_t do
    pop[c] := retire & winner_core = c;
    full[c] := queue_full(c);
    write_here[c] := wr_valid & wr_core = c;
    read_go[c] := queue[c].credits > 0 & queue[c].count > 0 & !write_here[c];
  endfor;

  -- merge slot
  clear_stage(out);
  if pop_cycle then
    if winner_valid & winner_pseudo then
      if PART = 1 then
        out := request;
      endif;
      request_valid := false;
      clear_stage(request);
    elsif retire | emit then
      if retire then
        merge_checks(check);
      endif;
      if PART = 1 then
        out.valid := true;
        out.pseudo := false;
        out.index := task;
        undefine out.write;
        undefine out.wdata;
      endif;
    endif;
    winner_valid := false;
    winner_pseudo := false;
    undefine winner_core;
    undefine winner;
    blocked_at_select := false;
    pop_cycle := false;
  else
    if request_valid then
      winner_valid := true;
      winner_pseudo := true;
    else
      for c : core_t do
        if queue[c].used > 0 then
          if !winner_valid | queue[c].window[0].ts < winner.ts then
            winner_valid := true;
            winner_core := c;
            winner := queue[c].window[0];
          endif;
        endif;
      endfor;
    endif;
    blocked_at_select := blocked_now;
    pop_cycle := true;
  endif;
  if clear_seen then
    last_retired_valid := false;
    undefine last_retired;
  endif;

  -- quiet counter
  if msg_pulse | clear_seen then
    quiet_count := 0;
  elsif quiet_count < QUIET_LIMIT then
    quiet_count := quiet_count + 1;
  endif;

  -- table pipeline
  if PART = 1 then
    if FAULT = 4 then
      table_edge(table, READ_EDGE, COMPUTE_EDGE + 1, WRITE_EDGE + 1, check);
    else
      table_edge(table, READ_EDGE, COMPUTE_EDGE, WRITE_EDGE, check);
    endif;
    for i := DEPTH_PIPE - 1 to 1 by -1 do
      pipe[i] := pipe[i - 1];
    endfor;
    pipe[0] := out;
  endif;

  -- queues
  for c : core_t do
    alias q : queue[c] do
      if q.fill_valid then
        assert !check | q.used < WINDOW "window overflow";
      endif;
      if pop[c] then
        for i : 0 .. WINDOW - 2 do
          if i + 1 < q.used then
            q.window[i] := q.window[i + 1];
          endif;
        endfor;
        q.used := q.used - 1;
        clear_entry(q.window[q.used]);
      endif;
      if q.fill_valid then
        q.window[q.used] := q.fill;
        q.used := q.used + 1;
      endif;

      q.fill_valid := q.read_valid;
      q.fill := q.read;

      q.read_valid := read_go[c];
      if read_go[c] then
        q.read := q.sram[0];
        for i : 0 .. DEPTH - 2 do
          if i + 1 < q.count then
            q.sram[i] := q.sram[i + 1];
          endif;
        endfor;
        q.count := q.count - 1;
        clear_entry(q.sram[q.count]);
      else
        clear_entry(q.read);
      endif;

      if write_here[c] then
        assert !check | q.count < DEPTH "queue overrun, oldest entry overwritten";
        q.sram[q.count] := wr_entry;
        q.count := q.count + 1;
      endif;

      q.credits := q.credits - (read_go[c] ? 1 : 0) + (pop[c] ? 1 : 0);
    endalias;
  endfor;

  -- registered copies for the safe rule
  for c : core_t do
    last_seen_r[c] := last_seen[c];
    seen_r[c] := seen[c];
  endfor;
  newest_valid_r := newest_valid;
  if newest_valid then
    newest_r := newest;
  else
    undefine newest_r;
  endif;

  -- demux
  wr_valid := false;
  undefine wr_core;
  undefine wr_entry;
  msg_pulse := message;
  -- a message in the cycle of the flush clear is applied after it
  if clear_seen then
    for c : core_t do
      seen[c] := false;
    endfor;
    newest_valid := false;
    undefine newest;
  endif;
  if message then
    last_seen[mcore] := mts;
    seen[mcore] := true;
    if !newest_valid | mts > newest then
      newest := mts;
    endif;
    newest_valid := true;
    if !sync & !full[mcore] then
      wr_valid := true;
      wr_core := mcore;
      e.ts := mts;
      e.tag := queue[mcore].next_tag;
      wr_entry := e;
      queue[mcore].next_tag := next_tag(queue[mcore].next_tag);
    endif;
  endif;

  normalize();
end;

startstate
begin
  wr_valid := false;
  undefine wr_core;
  undefine wr_entry;
  for c : core_t do
    last_seen[c] := 0;
    seen[c] := false;
    last_seen_r[c] := 0;
    seen_r[c] := false;
    undefine queue[c];
    queue[c].count := 0;
    queue[c].credits := WINDOW;
    queue[c].read_valid := false;
    queue[c].fill_valid := false;
    queue[c].used := 0;
    queue[c].next_tag := 0;
    queue[c].expect_tag := 0;
  endfor;
  undefine newest;
  newest_valid := false;
  undefine newest_r;
  newest_valid_r := false;
  msg_pulse := false;
  pop_cycle := false;
  winner_valid := false;
  winner_pseudo := false;
  undefine winner_core;
  undefine winner;
  blocked_at_select := false;
  undefine last_retired;
  last_retired_valid := false;
  quiet_count := 0;
  request_valid := false;
  clear_stage(request);
  for i : 0 .. DEPTH_PIPE - 1 do
    clear_stage(pipe[i]);
  endfor;
  for k : task_t do
    table.mem[k] := 0;
    table.serial[k] := 0;
  endfor;
  undefine table.macro_out;
  undefine table.dout;
  undefine table.entry;
  table.bypass_valid := false;
  undefine table.bypass_index;
  undefine table.bypass_data;
end;

-- register block raises a table access
ruleset write : boolean; index : task_t do
  rule "table request"
    !request_valid & (PART = 1 | (!write & index = 0))
  ==>
  begin
    request_valid := true;
    request.valid := true;
    request.pseudo := true;
    request.write := write;
    request.index := index;
    request.wdata := 0;
  end;
end;

ruleset message : boolean; mcore : core_t; sync : boolean; mts : ts_t; emit : boolean; task : task_t do
  rule "clock"
    (message | (mcore = 0 & !sync & mts = 0))
    & (!message | (PART = 0 & message_allowed(mcore, mts)))
    & (!emit | (PART = 1 & pop_cycle & !winner_pseudo))
    & (task = 0 | emit)
  ==>
  begin
    clock_edge(message, mcore, sync, mts, emit, task, true);
  end;
end;

-- from every state, with no further message or table request, every
-- accepted event leaves within DRAIN_LIMIT cycles
rule "quiet port drains"
  true
==>
var
  saved : snapshot_t;
  cycles : 0 .. DRAIN_LIMIT;
begin
  save(saved);
  cycles := 0;
  while !drained() & cycles < DRAIN_LIMIT do
    clock_edge(false, 0, false, 0, false, 0, false);
    cycles := cycles + 1;
  endwhile;
  assert drained() "queues do not drain while the port is quiet";
  restore(saved);
end;

invariant "window credits balance"
  forall c : core_t do
    queue[c].credits + queue[c].used + (queue[c].read_valid ? 1 : 0) + (queue[c].fill_valid ? 1 : 0) = WINDOW
  endforall;
