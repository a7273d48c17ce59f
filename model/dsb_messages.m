const
  CLUSTERS: 2;
  LINES: 1;
  TRACKERS: 2;
  WB_ENTRIES: 2;
  CLUSTER_CREDITS: 2;
  UP_DEPTH: 2;
  HOST_DEPTH: 2;
  RESETS: 1;

  -- design choices; flipping one builds a rejected variant
  MERGE_OLDEST: true;
  FENCING: true;
  SECOND_REPLY_TAIL: true;
  DISABLE_WITH_WRITEBACK: false;

type
  Cluster: scalarset(CLUSTERS);
  Line: 0..LINES-1;
  TrackerIndex: 0..TRACKERS-1;
  WbIndex: 0..WB_ENTRIES-1;
  Rank: 0..TRACKERS+WB_ENTRIES-1;
  Count: 0..2*TRACKERS;

  Opcode: enum { BISNP, RDSNP };
  CacheState: enum { INVALID, SHARED, EXCLUSIVE, MODIFIED };
  DirState: enum { DIR_I, DIR_S, DIR_M };
  TrackerState: enum { T_FREE, T_WAIT_LINE, T_COLLECT, T_READY };
  WbState: enum { W_FREE, W_WAIT, W_READY };
  UpKind: enum { RSP, RSPD, WB };
  HostKind: enum { SRSP, SRSPD, HWB };

  -- data fields hold "this copy is the latest written value"
  Tracker: record
    state: TrackerState;
    line: Line;
    op: Opcode;
    expect: array [Cluster] of boolean;
    replied: array [Cluster] of boolean;
    queued: boolean;
    link: TrackerIndex;
    linked: boolean;
    wb_wait: array [WbIndex] of boolean;
    has_data: boolean;
    data: boolean;
    rank: Rank;
  end;

  WbEntry: record
    state: WbState;
    line: Line;
    trk_wait: array [TrackerIndex] of boolean;
    wb_wait: array [WbIndex] of boolean;
    data: boolean;
    rank: Rank;
  end;

  -- cleared is a model field: the request was cut by a disable
  Request: record
    tracker: TrackerIndex;
    line: Line;
    op: Opcode;
    cleared: boolean;
  end;

  UpMessage: record
    kind: UpKind;
    tracker: TrackerIndex;
    line: Line;
    data: boolean;
    cleared: boolean;
    second: boolean;
    second_tracker: TrackerIndex;
    second_cleared: boolean;
  end;

  HostMessage: record
    kind: HostKind;
    line: Line;
    op: Opcode;
    data: boolean;
  end;

  ClusterCache: record
    cache: array [Line] of CacheState;
    requests: array [0..CLUSTER_CREDITS-1] of Request;
    request_count: 0..CLUSTER_CREDITS;
    up: array [0..UP_DEPTH-1] of UpMessage;
    up_count: 0..UP_DEPTH;
  end;

var
  trk: array [TrackerIndex] of Tracker;
  wb: array [WbIndex] of WbEntry;
  bcast: array [TrackerIndex] of TrackerIndex;
  bcast_count: 0..TRACKERS;

  enable: array [Cluster] of boolean;
  fenced: array [Cluster] of boolean;
  outstanding: array [Cluster] of Count;

  cl: array [Cluster] of ClusterCache;

  credits: 0..TRACKERS;
  mem: array [Line] of boolean;
  dir: array [Line] of DirState;
  pending: array [Line] of 0..TRACKERS+HOST_DEPTH;
  host_fifo: array [0..HOST_DEPTH-1] of HostMessage;
  host_count: 0..HOST_DEPTH;

  lost: array [Line] of boolean;
  resets_left: 0..RESETS;

-- table queries

function tracker_valid(t: TrackerIndex): boolean;
begin
  return trk[t].state != T_FREE;
end;

function tracker_ready_now(t: TrackerIndex): boolean;
begin
  if trk[t].state != T_COLLECT | trk[t].queued then
    return false;
  end;
  for c: Cluster do
    if trk[t].expect[c] & !trk[t].replied[c] then
      return false;
    end;
  end;
  for j: WbIndex do
    if trk[t].wb_wait[j] then
      return false;
    end;
  end;
  return true;
end;

function not_ready(t: TrackerIndex; l: Line): boolean;
begin
  return (trk[t].state = T_WAIT_LINE | trk[t].state = T_COLLECT) & trk[t].line = l;
end;

-- the youngest tracker of a line is the one no other tracker links to
function line_tail(l: Line): 0..TRACKERS;
begin
  for t: TrackerIndex do
    if tracker_valid(t) & trk[t].line = l then
      if !exists u: TrackerIndex do
           tracker_valid(u) & trk[u].linked & trk[u].link = t
         end then
        return t;
      end;
    end;
  end;
  return TRACKERS;
end;

-- merge target: a not-ready tracker whose predecessor is gone or ready
function merge_target(l: Line): 0..TRACKERS;
var found: 0..TRACKERS;
begin
  found := TRACKERS;
  for t: TrackerIndex do
    if not_ready(t, l) then
      if MERGE_OLDEST then
        if !trk[t].linked | !not_ready(trk[t].link, l) then
          return t;
        end;
      else
        if !exists u: TrackerIndex do
             not_ready(u, l) & trk[u].linked & trk[u].link = t
           end then
          found := t;
        end;
      end;
    end;
  end;
  return found;
end;

function coalesce_target(l: Line): 0..WB_ENTRIES;
begin
  for j: WbIndex do
    if wb[j].state = W_WAIT & wb[j].line = l then
      return j;
    end;
  end;
  return WB_ENTRIES;
end;

function free_wb(): 0..WB_ENTRIES;
begin
  for j: WbIndex do
    if wb[j].state = W_FREE then
      return j;
    end;
  end;
  return WB_ENTRIES;
end;

function free_tracker(): 0..TRACKERS;
begin
  for t: TrackerIndex do
    if trk[t].state = T_FREE then
      return t;
    end;
  end;
  return TRACKERS;
end;

function line_entries(l: Line): Rank;
var n: 0..TRACKERS+WB_ENTRIES;
begin
  n := 0;
  for t: TrackerIndex do
    if tracker_valid(t) & trk[t].line = l then
      n := n + 1;
    end;
  end;
  for j: WbIndex do
    if wb[j].state != W_FREE & wb[j].line = l then
      n := n + 1;
    end;
  end;
  return n;
end;

-- latest data of a line anywhere between the caches and the host
function latest_in_flight(l: Line): boolean;
begin
  for c: Cluster do
    for i := 0 to UP_DEPTH - 1 do
      if i < cl[c].up_count & cl[c].up[i].kind != RSP & cl[c].up[i].line = l & cl[c].up[i].data then
        return true;
      end;
    end;
  end;
  for t: TrackerIndex do
    if tracker_valid(t) & trk[t].line = l & trk[t].has_data then
      if trk[t].data then
        return true;
      end;
    end;
  end;
  for j: WbIndex do
    if wb[j].state != W_FREE & wb[j].line = l then
      if wb[j].data then
        return true;
      end;
    end;
  end;
  for i := 0 to HOST_DEPTH - 1 do
    if i < host_count & host_fifo[i].kind != SRSP & host_fifo[i].line = l then
      if host_fifo[i].data then
        return true;
      end;
    end;
  end;
  return false;
end;

-- writebacks still on a cluster channel survive a core reset
function latest_dropped_by_reset(l: Line): boolean;
begin
  for c: Cluster do
    for i := 0 to UP_DEPTH - 1 do
      if i < cl[c].up_count & cl[c].up[i].kind = RSPD & cl[c].up[i].line = l & cl[c].up[i].data then
        return true;
      end;
    end;
  end;
  for t: TrackerIndex do
    if tracker_valid(t) & trk[t].line = l & trk[t].has_data then
      if trk[t].data then
        return true;
      end;
    end;
  end;
  for j: WbIndex do
    if wb[j].state != W_FREE & wb[j].line = l then
      if wb[j].data then
        return true;
      end;
    end;
  end;
  for i := 0 to HOST_DEPTH - 1 do
    if i < host_count & host_fifo[i].kind != SRSP & host_fifo[i].line = l then
      if host_fifo[i].data then
        return true;
      end;
    end;
  end;
  return false;
end;

function data_in_flight(l: Line): boolean;
begin
  for c: Cluster do
    for i := 0 to UP_DEPTH - 1 do
      if i < cl[c].up_count & cl[c].up[i].kind != RSP & cl[c].up[i].line = l then
        return true;
      end;
    end;
  end;
  for t: TrackerIndex do
    if tracker_valid(t) & trk[t].line = l & trk[t].has_data then
      return true;
    end;
  end;
  for j: WbIndex do
    if wb[j].state != W_FREE & wb[j].line = l then
      return true;
    end;
  end;
  for i := 0 to HOST_DEPTH - 1 do
    if i < host_count & host_fifo[i].kind != SRSP & host_fifo[i].line = l then
      return true;
    end;
  end;
  return false;
end;

function valid_trackers(): 0..TRACKERS;
var n: 0..TRACKERS;
begin
  n := 0;
  for t: TrackerIndex do
    if tracker_valid(t) then
      n := n + 1;
    end;
  end;
  return n;
end;

function replies_due(c: Cluster): Count;
var n: Count;
begin
  n := cl[c].request_count;
  for i := 0 to UP_DEPTH - 1 do
    if i < cl[c].up_count then
      if cl[c].up[i].kind != WB then
        n := n + 1;
      end;
      if cl[c].up[i].second then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- table updates

procedure drop_rank(l: Line; r: Rank);
begin
  for t: TrackerIndex do
    if tracker_valid(t) & trk[t].line = l & trk[t].rank > r then
      trk[t].rank := trk[t].rank - 1;
    end;
  end;
  for j: WbIndex do
    if wb[j].state != W_FREE & wb[j].line = l & wb[j].rank > r then
      wb[j].rank := wb[j].rank - 1;
    end;
  end;
end;

procedure clear_tracker(t: TrackerIndex);
begin
  undefine trk[t];
  trk[t].state := T_FREE;
end;

procedure clear_wb(j: WbIndex);
begin
  undefine wb[j];
  wb[j].state := W_FREE;
end;

procedure push_bcast(t: TrackerIndex);
begin
  bcast[bcast_count] := t;
  bcast_count := bcast_count + 1;
  trk[t].queued := true;
end;

procedure pop_bcast();
begin
  for i := 0 to TRACKERS - 1 do
    if i + 1 < bcast_count then
      bcast[i] := bcast[i + 1];
    end;
  end;
  bcast_count := bcast_count - 1;
  undefine bcast[bcast_count];
end;

procedure pop_up(c: Cluster);
begin
  for i := 0 to UP_DEPTH - 1 do
    if i + 1 < cl[c].up_count then
      cl[c].up[i] := cl[c].up[i + 1];
    end;
  end;
  cl[c].up_count := cl[c].up_count - 1;
  undefine cl[c].up[cl[c].up_count];
end;

procedure push_up(c: Cluster; m: UpMessage);
begin
  cl[c].up[cl[c].up_count] := m;
  cl[c].up_count := cl[c].up_count + 1;
end;

procedure push_host(m: HostMessage);
begin
  host_fifo[host_count] := m;
  host_count := host_count + 1;
end;

procedure take_reply(c: Cluster; t: TrackerIndex; cleared: boolean; with_data: boolean; data: boolean);
begin
  assert outstanding[c] > 0 "reply with no request outstanding";
  outstanding[c] := outstanding[c] - 1;
  if outstanding[c] = 0 then
    fenced[c] := false;
  end;

  if trk[t].state = T_COLLECT & !trk[t].queued & trk[t].expect[c] & !trk[t].replied[c] then
    assert !cleared "reply cut by a disable is taken by a reused tracker";
    trk[t].replied[c] := true;
    if with_data then
      trk[t].has_data := true;
      trk[t].data := data;
    end;
  else
    -- REPLY_IDLE drop
    assert cleared "reply to a tracker that does not expect it";
  end;
end;

procedure free_entry_links_trk(t: TrackerIndex);
begin
  for u: TrackerIndex do
    if tracker_valid(u) & trk[u].linked & trk[u].link = t then
      trk[u].linked := false;
      undefine trk[u].link;
    end;
  end;
  for j: WbIndex do
    if wb[j].state != W_FREE then
      wb[j].trk_wait[t] := false;
    end;
  end;
end;

procedure free_entry_links_wb(k: WbIndex);
begin
  for u: TrackerIndex do
    if tracker_valid(u) then
      trk[u].wb_wait[k] := false;
    end;
  end;
  for j: WbIndex do
    if wb[j].state != W_FREE then
      wb[j].wb_wait[k] := false;
    end;
  end;
end;

-- every other copy of the line becomes stale
procedure write_line(c: Cluster; l: Line);
begin
  cl[c].cache[l] := MODIFIED;
  mem[l] := false;
  lost[l] := false;
  for d: Cluster do
    for i := 0 to UP_DEPTH - 1 do
      if i < cl[d].up_count & cl[d].up[i].kind != RSP & cl[d].up[i].line = l then
        cl[d].up[i].data := false;
      end;
    end;
  end;
  for t: TrackerIndex do
    if tracker_valid(t) & trk[t].line = l & trk[t].has_data then
      trk[t].data := false;
    end;
  end;
  for j: WbIndex do
    if wb[j].state != W_FREE & wb[j].line = l then
      wb[j].data := false;
    end;
  end;
  for i := 0 to HOST_DEPTH - 1 do
    if i < host_count & host_fifo[i].kind != SRSP & host_fifo[i].line = l then
      host_fifo[i].data := false;
    end;
  end;
end;

startstate
begin
  for t: TrackerIndex do
    clear_tracker(t);
  end;
  for j: WbIndex do
    clear_wb(j);
  end;
  undefine bcast;
  bcast_count := 0;
  for c: Cluster do
    enable[c] := true;
    fenced[c] := false;
    outstanding[c] := 0;
    for l: Line do
      cl[c].cache[l] := INVALID;
    end;
    undefine cl[c].requests;
    cl[c].request_count := 0;
    undefine cl[c].up;
    cl[c].up_count := 0;
  end;
  credits := TRACKERS;
  for l: Line do
    mem[l] := true;
    dir[l] := DIR_I;
    pending[l] := 0;
    lost[l] := false;
  end;
  undefine host_fifo;
  host_count := 0;
  resets_left := RESETS;
end;

-- host

ruleset l: Line; op: Opcode do
  rule "host sends snoop"
    credits > 0
  ==>
  var t: TrackerIndex;
      tail: 0..TRACKERS;
  begin
    t := free_tracker();
    tail := line_tail(l);
    credits := credits - 1;
    pending[l] := pending[l] + 1;

    trk[t].line := l;
    trk[t].op := op;
    trk[t].rank := line_entries(l);
    trk[t].has_data := false;
    trk[t].queued := false;
    for c: Cluster do
      trk[t].expect[c] := enable[c] & !fenced[c];
      trk[t].replied[c] := false;
    end;
    for j: WbIndex do
      trk[t].wb_wait[j] := wb[j].state != W_FREE & wb[j].line = l;
    end;
    if tail < TRACKERS then
      trk[t].state := T_WAIT_LINE;
      trk[t].linked := true;
      trk[t].link := tail;
    else
      trk[t].state := T_COLLECT;
      trk[t].linked := false;
      push_bcast(t);
    end;
  end;
end;

rule "host takes response"
  host_count > 0
==>
var m: HostMessage;
begin
  m := host_fifo[0];
  for i := 0 to HOST_DEPTH - 1 do
    if i + 1 < host_count then
      host_fifo[i] := host_fifo[i + 1];
    end;
  end;
  host_count := host_count - 1;
  undefine host_fifo[host_count];

  if m.kind = HWB then
    assert dir[m.line] = DIR_M "writeback of a line the host has not granted";
    mem[m.line] := m.data;
  else
    assert pending[m.line] > 0 "response with no snoop outstanding";
    pending[m.line] := pending[m.line] - 1;
    if m.kind = SRSPD then
      mem[m.line] := m.data;
    end;
    for c: Cluster do
      assert cl[c].cache[m.line] != MODIFIED & cl[c].cache[m.line] != EXCLUSIVE "snoop answered while a cluster owns the line";
      if m.op = BISNP then
        assert cl[c].cache[m.line] = INVALID "back-invalidate answered while a cluster holds the line";
      end;
    end;
    if !lost[m.line] then
      assert mem[m.line] "snoop answered without the latest data";
      assert !latest_in_flight(m.line) "latest data still in flight behind the response";
    end;
    if m.op = BISNP then
      dir[m.line] := DIR_I;
    elsif dir[m.line] = DIR_M then
      dir[m.line] := DIR_S;
    end;
  end;
end;

-- clusters

ruleset c: Cluster; l: Line; exclusive: boolean do
  rule "cluster fills line"
    pending[l] = 0 & enable[c] & !fenced[c] & cl[c].cache[l] = INVALID &
    (exclusive -> dir[l] = DIR_I) & (!exclusive -> dir[l] != DIR_M)
  ==>
  begin
    assert lost[l] | mem[l] "line granted from stale memory";
    if exclusive then
      cl[c].cache[l] := EXCLUSIVE;
      dir[l] := DIR_M;
    else
      cl[c].cache[l] := SHARED;
      dir[l] := DIR_S;
    end;
  end;
end;

ruleset c: Cluster; l: Line do
  rule "cluster writes line"
    cl[c].cache[l] = EXCLUSIVE | cl[c].cache[l] = MODIFIED
  ==>
  begin
    write_line(c, l);
  end;
end;

ruleset c: Cluster; l: Line; keep: boolean do
  rule "cluster writes back line"
    cl[c].cache[l] = MODIFIED & cl[c].up_count < UP_DEPTH
  ==>
  var m: UpMessage;
  begin
    undefine m;
    m.kind := WB;
    m.line := l;
    m.data := true;
    m.cleared := false;
    m.second := false;
    push_up(c, m);
    if keep then
      cl[c].cache[l] := EXCLUSIVE;
    else
      cl[c].cache[l] := INVALID;
    end;
  end;
end;

ruleset c: Cluster; l: Line do
  rule "cluster drops clean line"
    cl[c].cache[l] = SHARED | cl[c].cache[l] = EXCLUSIVE
  ==>
  begin
    cl[c].cache[l] := INVALID;
  end;
end;

-- slot UP_DEPTH appends the reply; a lower slot carries it as a second reply
ruleset c: Cluster; slot: 0..UP_DEPTH do
  rule "cluster answers request"
    cl[c].request_count > 0
  ==>
  var r: Request;
      state: CacheState;
      m: UpMessage;
  begin
    r := cl[c].requests[0];
    state := cl[c].cache[r.line];

    undefine m;
    m.tracker := r.tracker;
    m.line := r.line;
    m.cleared := r.cleared;
    m.second := false;
    if state = MODIFIED then
      m.kind := RSPD;
      m.data := true;
    else
      m.kind := RSP;
    end;

    if slot = UP_DEPTH then
      if cl[c].up_count = UP_DEPTH then
        return;
      end;
    else
      if m.kind != RSP | slot >= cl[c].up_count then
        return;
      end;
      if cl[c].up[slot].second then
        return;
      end;
      if SECOND_REPLY_TAIL & slot != cl[c].up_count - 1 then
        return;
      end;
    end;

    for i := 0 to CLUSTER_CREDITS - 1 do
      if i + 1 < cl[c].request_count then
        cl[c].requests[i] := cl[c].requests[i + 1];
      end;
    end;
    cl[c].request_count := cl[c].request_count - 1;
    undefine cl[c].requests[cl[c].request_count];

    if state != INVALID then
      if r.op = BISNP then
        cl[c].cache[r.line] := INVALID;
      else
        cl[c].cache[r.line] := SHARED;
      end;
    end;

    if slot = UP_DEPTH then
      push_up(c, m);
    else
      cl[c].up[slot].second := true;
      cl[c].up[slot].second_tracker := r.tracker;
      cl[c].up[slot].second_cleared := r.cleared;
    end;
  end;
end;

-- bridge

rule "bridge sends requests"
  bcast_count > 0 &
  forall c: Cluster do
    trk[bcast[0]].expect[c] -> cl[c].request_count < CLUSTER_CREDITS
  end
==>
var t: TrackerIndex;
    r: Request;
begin
  t := bcast[0];
  pop_bcast();
  trk[t].queued := false;
  r.tracker := t;
  r.line := trk[t].line;
  r.op := trk[t].op;
  r.cleared := false;
  for c: Cluster do
    if trk[t].expect[c] then
      cl[c].requests[cl[c].request_count] := r;
      cl[c].request_count := cl[c].request_count + 1;
      outstanding[c] := outstanding[c] + 1;
    end;
  end;
end;

ruleset t: TrackerIndex do
  rule "tracker leaves WAIT_LINE"
    trk[t].state = T_WAIT_LINE & !trk[t].linked
  ==>
  begin
    trk[t].state := T_COLLECT;
    push_bcast(t);
  end;

  rule "tracker becomes ready"
    tracker_ready_now(t)
  ==>
  begin
    trk[t].state := T_READY;
  end;

  rule "bridge sends snoop response"
    trk[t].state = T_READY & host_count < HOST_DEPTH
  ==>
  var m: HostMessage;
      l: Line;
  begin
    l := trk[t].line;
    assert trk[t].rank = 0 "host headers of one line out of acceptance order";
    m.line := l;
    m.op := trk[t].op;
    if trk[t].has_data then
      m.kind := SRSPD;
      m.data := trk[t].data;
    else
      m.kind := SRSP;
      undefine m.data;
    end;
    push_host(m);
    drop_rank(l, trk[t].rank);
    clear_tracker(t);
    free_entry_links_trk(t);
    credits := credits + 1;
  end;
end;

ruleset j: WbIndex do
  rule "writeback entry becomes ready"
    wb[j].state = W_WAIT &
    (forall t: TrackerIndex do !wb[j].trk_wait[t] end) &
    (forall k: WbIndex do !wb[j].wb_wait[k] end)
  ==>
  begin
    wb[j].state := W_READY;
  end;

  rule "bridge sends writeback"
    wb[j].state = W_READY & host_count < HOST_DEPTH
  ==>
  var m: HostMessage;
      l: Line;
  begin
    l := wb[j].line;
    assert wb[j].rank = 0 "host headers of one line out of acceptance order";
    m.kind := HWB;
    m.line := l;
    undefine m.op;
    m.data := wb[j].data;
    push_host(m);
    drop_rank(l, wb[j].rank);
    clear_wb(j);
    free_entry_links_wb(j);
  end;
end;

ruleset c: Cluster do
  rule "bridge takes upstream message"
    cl[c].up_count > 0 &
    (cl[c].up[0].kind = WB ->
       (merge_target(cl[c].up[0].line) < TRACKERS |
        coalesce_target(cl[c].up[0].line) < WB_ENTRIES |
        free_wb() < WB_ENTRIES))
  ==>
  var m: UpMessage;
      t: 0..TRACKERS;
      j: 0..WB_ENTRIES;
      l: Line;
  begin
    m := cl[c].up[0];
    pop_up(c);

    if m.kind = WB then
      l := m.line;
      t := merge_target(l);
      j := coalesce_target(l);
      if t < TRACKERS then
        trk[t].has_data := true;
        trk[t].data := m.data;
      elsif j < WB_ENTRIES then
        wb[j].data := m.data;
      else
        j := free_wb();
        wb[j].rank := line_entries(l);
        wb[j].state := W_WAIT;
        wb[j].line := l;
        wb[j].data := m.data;
        for u: TrackerIndex do
          wb[j].trk_wait[u] := tracker_valid(u) & trk[u].line = l;
        end;
        for k: WbIndex do
          wb[j].wb_wait[k] := k != j & wb[k].state != W_FREE & wb[k].line = l;
        end;
      end;
    else
      assert m.kind != RSPD | trk[m.tracker].state = T_FREE | m.cleared | trk[m.tracker].line = m.line "reply data for another line";
      take_reply(c, m.tracker, m.cleared, m.kind = RSPD, m.data);
    end;

    if m.second then
      take_reply(c, m.second_tracker, m.second_cleared, false, false);
    end;
  end;
end;

-- cluster enables

ruleset c: Cluster do
  rule "software disables cluster"
    enable[c] &
    (forall l: Line do cl[c].cache[l] != MODIFIED end) &
    (forall i: 0..UP_DEPTH-1 do
       i < cl[c].up_count -> (cl[c].up[i].kind = RSP | (DISABLE_WITH_WRITEBACK & cl[c].up[i].kind = WB))
     end)
  ==>
  begin
    enable[c] := false;
    if FENCING & outstanding[c] > 0 then
      fenced[c] := true;
    end;
    for t: TrackerIndex do
      if tracker_valid(t) then
        trk[t].expect[c] := false;
        trk[t].replied[c] := false;
      end;
    end;
    for l: Line do
      cl[c].cache[l] := INVALID;
    end;
    for i := 0 to CLUSTER_CREDITS - 1 do
      if i < cl[c].request_count then
        cl[c].requests[i].cleared := true;
      end;
    end;
    for i := 0 to UP_DEPTH - 1 do
      if i < cl[c].up_count then
        if cl[c].up[i].kind != WB then
          cl[c].up[i].cleared := true;
        end;
        if cl[c].up[i].second then
          cl[c].up[i].second_cleared := true;
        end;
      end;
    end;
  end;

  rule "software enables cluster"
    !enable[c]
  ==>
  begin
    enable[c] := true;
  end;
end;

-- core reset

rule "core reset"
  resets_left > 0
==>
var kept: 0..UP_DEPTH;
    m: UpMessage;
begin
  resets_left := resets_left - 1;

  for l: Line do
    if latest_dropped_by_reset(l) then
      lost[l] := true;
    end;
  end;

  for t: TrackerIndex do
    clear_tracker(t);
  end;
  for j: WbIndex do
    clear_wb(j);
  end;
  undefine bcast;
  bcast_count := 0;

  for c: Cluster do
    enable[c] := true;
    fenced[c] := false;
    outstanding[c] := 0;
    undefine cl[c].requests;
    cl[c].request_count := 0;

    kept := 0;
    for i := 0 to UP_DEPTH - 1 do
      if i < cl[c].up_count then
        if cl[c].up[i].kind = WB then
          m := cl[c].up[i];
          m.second := false;
          undefine m.second_tracker;
          undefine m.second_cleared;
          cl[c].up[kept] := m;
          kept := kept + 1;
        end;
      end;
    end;
    for i := 0 to UP_DEPTH - 1 do
      if i >= kept then
        undefine cl[c].up[i];
      end;
    end;
    cl[c].up_count := kept;
  end;

  credits := TRACKERS;
  for l: Line do
    pending[l] := 0;
  end;
  undefine host_fifo;
  host_count := 0;
end;

-- properties

invariant "at most one owner"
  forall l: Line do
    forall c: Cluster do
      (cl[c].cache[l] = MODIFIED | cl[c].cache[l] = EXCLUSIVE) ->
      forall d: Cluster do
        d != c -> cl[d].cache[l] = INVALID
      end
    end
  end;

invariant "host holds the latest data once nothing is in flight"
  forall l: Line do
    (!lost[l] & !data_in_flight(l) &
     forall c: Cluster do cl[c].cache[l] != MODIFIED end) -> mem[l]
  end;

invariant "host credits match free trackers"
  credits + valid_trackers() = TRACKERS;

invariant "outstanding count matches requests and replies in flight"
  forall c: Cluster do
    outstanding[c] = replies_due(c) & (fenced[c] -> outstanding[c] > 0)
  end;

liveness "every accepted snoop is answered"
  resets_left > 0 |
  forall l: Line do pending[l] = 0 end;
