const
  CLUSTERS: 2;
  LINES: 1;
  TRACKERS: 3;
  WB_ENTRIES: 2;
  CLUSTER_CREDITS: 1;
  UP_DEPTH: 1;
  BEATS: 2;
  HOST_STALLS: false;
  DISABLES: true;

  -- design choices; flipping one builds a rejected variant
  PENDING_LINKS: true;
  NO_REUSE_WHEN_FREEING: true;
  MERGE_NOT_READY_ONLY: true;
  MASK_CLEAR_AT_LOAD: true;

  ENTRIES: TRACKERS + WB_ENTRIES;
  SENDS: 4;  -- 2 ^ CLUSTERS

type
  Cluster: 0..CLUSTERS-1;
  Line: 0..LINES-1;
  Beat: 0..BEATS-1;
  TrackerIndex: 0..TRACKERS-1;
  WbIndex: 0..WB_ENTRIES-1;
  EntryIndex: 0..ENTRIES-1;
  Rank: 0..ENTRIES-1;

  -- byte b of a line travels in beat b; data bits hold "this copy is the latest written value"
  Bytes: array [Beat] of boolean;

  EntryState: enum { FREE, WAIT_LINE, COLLECT, READY, SENDING };
  UpKind: enum { RSP, RSPD, WB };
  HostKind: enum { SRSP, SRSPD, HWB };
  Action: enum { IDLE, FILL, WRITE, EVICT, CLEAN, ANSWER, DISABLE };

  -- entries below TRACKERS are trackers, the rest writeback entries
  Entry: record
    state: EntryState;
    line: Line;
    rank: Rank;
    replied: array [Cluster] of boolean;
    link: TrackerIndex;
    link_pending: boolean;
    tail: boolean;
    has_data: boolean;
    wait_trk: array [TrackerIndex] of boolean;
    wait_wb: array [WbIndex] of boolean;
    merge_due: 0..CLUSTERS;
    mask_clear: boolean;
    data: Bytes;
    mask: Bytes;
  end;

  Message: record
    kind: UpKind;
    tracker: TrackerIndex;
    line: Line;
    enables: Bytes;
    data: Bytes;
  end;

  Transfer: record
    valid: boolean;
    kind: UpKind;
    tracker: TrackerIndex;
    line: Line;
    beat: Beat;
    enable: boolean;
    data: boolean;
  end;

  Admit: record
    valid: boolean;
    source: Cluster;
    line: Line;
    enable: boolean;
    data: boolean;
  end;

  DataWrite: record
    valid: boolean;
    entry: EntryIndex;
    data: boolean;
  end;

  MaskWrite: record
    valid: boolean;
    entry: EntryIndex;
    bits: Bytes;
    full: boolean;
  end;

  Request: record
    tracker: TrackerIndex;
    line: Line;
  end;

  ClusterSide: record
    owned: array [Line] of Bytes;
    dirty: array [Line] of Bytes;
    requests: array [0..CLUSTER_CREDITS-1] of Request;
    request_count: 0..CLUSTER_CREDITS;
    up: array [0..UP_DEPTH-1] of Message;
    up_count: 0..UP_DEPTH;
    beats_sent: Beat;
    input: Transfer;
    target: EntryIndex;
    target_known: boolean;
    accumulated: Bytes;
  end;

  Output: record
    valid: boolean;
    kind: HostKind;
    line: Line;
    data: Bytes;
    mask: Bytes;
  end;

  System: record
    entry: array [EntryIndex] of Entry;
    capture_valid: boolean;
    capture_line: Line;
    admit: Admit;
    data_write: array [Beat] of array [0..1] of DataWrite;
    mask_write: array [0..1] of MaskWrite;
    bcast: array [TrackerIndex] of TrackerIndex;
    bcast_count: 0..TRACKERS;
    cl: array [Cluster] of ClusterSide;
    output: Output;
    enabled: array [Cluster] of boolean;
    mem: array [Line] of Bytes;
    granted: array [Line] of Bytes;
    released: array [Line] of boolean;
    pending: array [Line] of 0..TRACKERS+1;
  end;

var
  s: System;
  draining: boolean;

-- entry queries on the state at the start of the cycle

function is_tracker(e: EntryIndex): boolean;
begin
  return e < TRACKERS;
end;

function buffer_of(e: EntryIndex): 0..1;
begin
  if e < TRACKERS then
    return 0;
  end;
  return 1;
end;

function valid(var o: System; e: EntryIndex): boolean;
begin
  return o.entry[e].state != FREE;
end;

function of_line(var o: System; e: EntryIndex; l: Line): boolean;
begin
  return o.entry[e].state != FREE & o.entry[e].line = l;
end;

-- a tracker link holds while its pending bit is set; the rejected variant
-- holds it while the linked index is valid for the same line
function link_holds(var o: System; e: EntryIndex; t: TrackerIndex): boolean;
begin
  if PENDING_LINKS then
    return true;
  end;
  return of_line(o, t, o.entry[e].line);
end;

function wb_link_holds(var o: System; e: EntryIndex; j: WbIndex): boolean;
begin
  if PENDING_LINKS then
    return true;
  end;
  return of_line(o, TRACKERS + j, o.entry[e].line);
end;

function links_released(var o: System; e: EntryIndex): boolean;
begin
  for t: TrackerIndex do
    if o.entry[e].wait_trk[t] & link_holds(o, e, t) then
      return false;
    end;
  end;
  for j: WbIndex do
    if o.entry[e].wait_wb[j] & wb_link_holds(o, e, j) then
      return false;
    end;
  end;
  return true;
end;

function not_ready(var o: System; e: EntryIndex): boolean;
begin
  if o.entry[e].state = WAIT_LINE | o.entry[e].state = COLLECT then
    return true;
  end;
  return !MERGE_NOT_READY_ONLY & o.entry[e].state = READY;
end;

function all_replied(var o: System; t: TrackerIndex): boolean;
begin
  for c: Cluster do
    if !o.entry[t].replied[c] then
      return false;
    end;
  end;
  return true;
end;

-- the oldest not-ready tracker has no predecessor that is itself not ready
function merge_tracker(var o: System; l: Line): 0..TRACKERS;
begin
  for t: TrackerIndex do
    if of_line(o, t, l) & not_ready(o, t) then
      if !o.entry[t].link_pending then
        return t;
      end;
      if !(of_line(o, o.entry[t].link, l) & not_ready(o, o.entry[t].link)) then
        return t;
      end;
    end;
  end;
  return TRACKERS;
end;

function coalesce_entry(var o: System; l: Line): 0..ENTRIES;
begin
  for j: WbIndex do
    if of_line(o, TRACKERS + j, l) & not_ready(o, TRACKERS + j) then
      return TRACKERS + j;
    end;
  end;
  return ENTRIES;
end;

-- an entry read out in this cycle frees at its end
function allocatable(var o: System; e: EntryIndex; freed: 0..ENTRIES): boolean;
begin
  if o.entry[e].state = FREE then
    return true;
  end;
  return !NO_REUSE_WHEN_FREEING & e = freed;
end;

function line_tail(var o: System; l: Line): 0..TRACKERS;
begin
  for t: TrackerIndex do
    if of_line(o, t, l) & o.entry[t].tail then
      return t;
    end;
  end;
  return TRACKERS;
end;

function line_entries(var o: System; l: Line; freed: 0..ENTRIES): Rank;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryIndex do
    if of_line(o, e, l) & e != freed then
      n := n + 1;
    end;
  end;
  return n;
end;

function valid_trackers(): 0..TRACKERS;
var n: 0..TRACKERS;
begin
  n := 0;
  for t: TrackerIndex do
    if s.entry[t].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- latest data of line l for byte b anywhere between the caches and the host
function latest_in_flight(l: Line; b: Beat): boolean;
begin
  for c: Cluster do
    for i := 0 to UP_DEPTH - 1 do
      if i < s.cl[c].up_count then
        if s.cl[c].up[i].kind != RSP & s.cl[c].up[i].line = l & s.cl[c].up[i].enables[b] & s.cl[c].up[i].data[b] then
          if !(i = 0 & b < s.cl[c].beats_sent) then
            return true;
          end;
        end;
      end;
    end;
    if s.cl[c].input.valid & s.cl[c].input.kind != RSP & s.cl[c].input.line = l then
      if s.cl[c].input.beat = b & s.cl[c].input.enable & s.cl[c].input.data then
        return true;
      end;
    end;
  end;
  if s.admit.valid & s.admit.line = l & b = 0 & s.admit.enable & s.admit.data then
    return true;
  end;
  for k: 0..1 do
    if s.data_write[b][k].valid & s.data_write[b][k].data then
      if of_line(s, s.data_write[b][k].entry, l) then
        return true;
      end;
    end;
  end;
  for e: EntryIndex do
    if of_line(s, e, l) & s.entry[e].data[b] then
      return true;
    end;
  end;
  return false;
end;

function anything_in_flight(l: Line): boolean;
begin
  for c: Cluster do
    for i := 0 to UP_DEPTH - 1 do
      if i < s.cl[c].up_count then
        if s.cl[c].up[i].line = l then
          return true;
        end;
      end;
    end;
    if s.cl[c].input.valid & s.cl[c].input.line = l then
      return true;
    end;
    if s.cl[c].request_count > 0 then
      return true;
    end;
  end;
  if s.admit.valid | s.capture_valid | s.output.valid then
    return true;
  end;
  for e: EntryIndex do
    if of_line(s, e, l) then
      return true;
    end;
  end;
  return false;
end;

function sends_beat(sends: 0..SENDS-1; c: Cluster): boolean;
var v: 0..SENDS-1;
begin
  v := sends;
  for d: Cluster do
    if d < c then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

function any_dirty(c: Cluster; l: Line): boolean;
begin
  return exists b: Beat do s.cl[c].dirty[l][b] end;
end;

function owns_any(c: Cluster): boolean;
begin
  return exists l: Line do exists b: Beat do s.cl[c].owned[l][b] end end;
end;

procedure give_up(c: Cluster; l: Line);
begin
  for b: Beat do
    s.cl[c].owned[l][b] := false;
    s.cl[c].dirty[l][b] := false;
  end;
end;

-- freed lines keep a worst-case leftover: every mask bit set, data stale
procedure clear_entry(e: EntryIndex);
begin
  undefine s.entry[e];
  s.entry[e].state := FREE;
  for b: Beat do
    s.entry[e].data[b] := false;
    s.entry[e].mask[b] := true;
  end;
end;

procedure drop_rank(var o: System; l: Line; r: Rank);
begin
  for e: EntryIndex do
    if of_line(o, e, l) & s.entry[e].state != FREE & o.entry[e].rank > r then
      s.entry[e].rank := s.entry[e].rank - 1;
    end;
  end;
end;

procedure push_bcast(t: TrackerIndex);
begin
  s.bcast[s.bcast_count] := t;
  s.bcast_count := s.bcast_count + 1;
end;

procedure stale_byte(l: Line; b: Beat);
begin
  s.mem[l][b] := false;
  for c: Cluster do
    for i := 0 to UP_DEPTH - 1 do
      if i < s.cl[c].up_count then
        if s.cl[c].up[i].kind != RSP & s.cl[c].up[i].line = l & s.cl[c].up[i].enables[b] then
          s.cl[c].up[i].data[b] := false;
        end;
      end;
    end;
    if s.cl[c].input.valid & s.cl[c].input.kind != RSP & s.cl[c].input.line = l then
      if s.cl[c].input.beat = b & s.cl[c].input.enable then
        s.cl[c].input.data := false;
      end;
    end;
  end;
  if s.admit.valid & s.admit.line = l & b = 0 & s.admit.enable then
    s.admit.data := false;
  end;
  for k: 0..1 do
    if s.data_write[b][k].valid then
      if of_line(s, s.data_write[b][k].entry, l) then
        s.data_write[b][k].data := false;
      end;
    end;
  end;
  for e: EntryIndex do
    if of_line(s, e, l) then
      s.entry[e].data[b] := false;
    end;
  end;
end;

-- one clock cycle of the bridge and its neighbours

procedure clock(snoop: 0..LINES; sends: 0..SENDS-1; take: boolean;
                action: Action; actor: Cluster; aline: Line; abyte: Beat);
var o: System;
    l: Line;
    t: 0..TRACKERS;
    e: 0..ENTRIES;
    fresh: 0..TRACKERS;
    target: 0..ENTRIES;
    merged: 0..ENTRIES;
    tail: 0..TRACKERS;
    sending: 0..ENTRIES;
    pick: 0..ENTRIES;
    freed: 0..ENTRIES;
    in: Transfer;
    dw_used: array [Beat] of array [0..1] of boolean;
    mw_used: array [0..1] of boolean;
    input_taken: array [Cluster] of boolean;
    admit_taken: boolean;
    m: Message;
    r: Request;
    k: 0..1;
    granted: boolean;
begin
  o := s;
  undefine dw_used;
  for b: Beat do
    for kk: 0..1 do
      dw_used[b][kk] := false;
    end;
  end;
  for kk: 0..1 do
    mw_used[kk] := false;
  end;

  -- host takes the output register
  if take & o.output.valid then
    l := o.output.line;
    for b: Beat do
      if o.output.mask[b] then
        s.mem[l][b] := o.output.data[b];
      end;
    end;
    if o.output.kind = HWB then
      for b: Beat do
        assert !o.output.mask[b] | o.granted[l][b] | o.released[l] "writeback of a byte the host has not granted";
      end;
    else
      assert o.pending[l] > 0 "response with no snoop outstanding";
      s.pending[l] := s.pending[l] - 1;
      for b: Beat do
        s.granted[l][b] := false;
        for c: Cluster do
          assert !s.cl[c].owned[l][b] "snoop answered while a cluster owns the line";
        end;
      end;
      if !o.released[l] then
        for b: Beat do
          assert s.mem[l][b] "snoop answered without the latest data";
          assert !latest_in_flight(l, b) "latest data still in flight behind the response";
        end;
      end;
    end;
    undefine s.output;
    s.output.valid := false;
  end;

  -- macro writes from the write registers
  for b: Beat do
    for kk: 0..1 do
      if o.data_write[b][kk].valid then
        e := o.data_write[b][kk].entry;
        assert o.entry[e].state != FREE "beat written into a freed line";
        assert o.entry[e].state != SENDING "beat written into a line being read";
        assert o.entry[e].state != READY "beat written into a ready line";
        s.entry[e].data[b] := o.data_write[b][kk].data;
      end;
      undefine s.data_write[b][kk];
      s.data_write[b][kk].valid := false;
    end;
  end;
  for kk: 0..1 do
    if o.mask_write[kk].valid then
      e := o.mask_write[kk].entry;
      assert o.entry[e].state != FREE "mask written into a freed line";
      assert o.entry[e].state != SENDING "mask written into a line being read";
      assert o.entry[e].state != READY "mask written into a ready line";
      for b: Beat do
        if o.mask_write[kk].full then
          s.entry[e].mask[b] := o.mask_write[kk].bits[b];
        elsif o.mask_write[kk].bits[b] then
          s.entry[e].mask[b] := true;
        end;
      end;
      if !MASK_CLEAR_AT_LOAD then
        s.entry[e].mask_clear := false;
      end;
    end;
    undefine s.mask_write[kk];
    s.mask_write[kk].valid := false;
  end;

  -- read-out of the entry picked last cycle; it frees at the end of this cycle
  sending := ENTRIES;
  freed := ENTRIES;
  for x: EntryIndex do
    if o.entry[x].state = SENDING then
      sending := x;
    end;
  end;
  if sending < ENTRIES & (!o.output.valid | take) then
    e := sending;
    s.output.valid := true;
    s.output.line := o.entry[e].line;
    if is_tracker(e) then
      if o.entry[e].has_data then
        s.output.kind := SRSPD;
      else
        s.output.kind := SRSP;
      end;
    else
      s.output.kind := HWB;
    end;
    for b: Beat do
      s.output.mask[b] := !o.entry[e].mask_clear & o.entry[e].mask[b] & s.output.kind != SRSP;
      if s.output.mask[b] then
        s.output.data[b] := o.entry[e].data[b];
      else
        s.output.data[b] := false;
      end;
    end;
    drop_rank(o, o.entry[e].line, o.entry[e].rank);
    clear_entry(e);
    freed := e;
  end;

  -- scheduler picks one ready entry, lowest index first
  pick := ENTRIES;
  if sending = ENTRIES then
    for x: EntryIndex do
      if pick = ENTRIES & o.entry[x].state = READY then
        pick := x;
      end;
    end;
  end;
  if pick < ENTRIES then
    assert o.entry[pick].rank = 0 "host headers of one line out of acceptance order";
    s.entry[pick].state := SENDING;
  end;

  -- pending bits clear in the first cycle the linked entry is not valid
  for x: EntryIndex do
    if valid(o, x) & PENDING_LINKS then
      for u: TrackerIndex do
        if o.entry[x].wait_trk[u] & !valid(o, u) then
          s.entry[x].wait_trk[u] := false;
        end;
      end;
      for j: WbIndex do
        if o.entry[x].wait_wb[j] & !valid(o, TRACKERS + j) then
          s.entry[x].wait_wb[j] := false;
        end;
      end;
      if x < TRACKERS then
        if o.entry[x].link_pending & !valid(o, o.entry[x].link) then
          s.entry[x].link_pending := false;
          undefine s.entry[x].link;
        end;
      end;
    end;
  end;

  -- WAIT_LINE release into the broadcast queue
  for u: TrackerIndex do
    if o.entry[u].state = WAIT_LINE then
      if !o.entry[u].link_pending | (!PENDING_LINKS & !of_line(o, o.entry[u].link, o.entry[u].line)) then
        s.entry[u].state := COLLECT;
        s.entry[u].link_pending := false;
        undefine s.entry[u].link;
        push_bcast(u);
      end;
    end;
  end;

  -- lookup: the snoop and the admitted writeback against every entry
  fresh := TRACKERS;
  merged := ENTRIES;
  admit_taken := false;
  if o.capture_valid then
    l := o.capture_line;
    for u: TrackerIndex do
      if fresh = TRACKERS & allocatable(o, u, freed) then
        fresh := u;
      end;
    end;
    assert fresh < TRACKERS "snoop with no free tracker";
    tail := line_tail(o, l);
    clear_entry(fresh);
    s.entry[fresh].line := l;
    s.entry[fresh].rank := line_entries(o, l, freed);
    for c: Cluster do
      s.entry[fresh].replied[c] := !o.enabled[c];
    end;
    s.entry[fresh].has_data := false;
    s.entry[fresh].merge_due := 0;
    s.entry[fresh].mask_clear := true;
    s.entry[fresh].tail := true;
    for u: TrackerIndex do
      s.entry[fresh].wait_trk[u] := false;
    end;
    for j: WbIndex do
      s.entry[fresh].wait_wb[j] := of_line(o, TRACKERS + j, l);
    end;
    if tail < TRACKERS then
      s.entry[fresh].state := WAIT_LINE;
      s.entry[fresh].link := tail;
      s.entry[fresh].link_pending := true;
      if s.entry[tail].state != FREE then
        s.entry[tail].tail := false;
      end;
    else
      s.entry[fresh].state := COLLECT;
      s.entry[fresh].link_pending := false;
      push_bcast(fresh);
    end;
    s.capture_valid := false;
    undefine s.capture_line;
  end;

  if o.admit.valid then
    l := o.admit.line;
    -- merge, else coalesce, else a new entry behind every entry of the line
    t := merge_tracker(o, l);
    if t = TRACKERS & fresh < TRACKERS then
      if o.capture_line = l then
        t := fresh;
      end;
    end;
    if t < TRACKERS then
      target := t;
    else
      target := coalesce_entry(o, l);
    end;
    if target < ENTRIES then
      merged := target;
    else
      for j: WbIndex do
        if target = ENTRIES & allocatable(o, TRACKERS + j, freed) then
          target := TRACKERS + j;
        end;
      end;
      if target < ENTRIES then
        e := target;
        clear_entry(e);
        s.entry[e].state := COLLECT;
        s.entry[e].line := l;
        s.entry[e].rank := line_entries(o, l, freed);
        s.entry[e].merge_due := 0;
        s.entry[e].mask_clear := true;
        for u: TrackerIndex do
          s.entry[e].wait_trk[u] := of_line(o, u, l);
        end;
        for j: WbIndex do
          s.entry[e].wait_wb[j] := TRACKERS + j != e & of_line(o, TRACKERS + j, l);
        end;
      end;
    end;

    if target < ENTRIES then
      admit_taken := true;
      s.entry[target].merge_due := s.entry[target].merge_due + 1;
      if is_tracker(target) then
        s.entry[target].has_data := true;
      end;
      s.cl[o.admit.source].target := target;
      s.cl[o.admit.source].target_known := true;
      if o.admit.enable then
        k := buffer_of(target);
        s.data_write[0][k].valid := true;
        s.data_write[0][k].entry := target;
        s.data_write[0][k].data := o.admit.data;
        dw_used[0][k] := true;
      end;
      undefine s.admit;
      s.admit.valid := false;
    end;
  end;

  -- lookup and scheduler never act on one entry in one cycle
  if pick < ENTRIES then
    assert pick != merged "lookup merged into the entry the scheduler picked";
  end;

  -- upstream transfers held in the input registers
  for c: Cluster do
    input_taken[c] := false;
    in := o.cl[c].input;
    if in.valid then
      if in.kind != WB & !o.enabled[c] then
        -- REPLY_IDLE drop, data beats included
        input_taken[c] := true;
      elsif in.kind = RSP then
        t := in.tracker;
        assert o.entry[t].state = COLLECT & !o.entry[t].replied[c] "unexpected reply";
        s.entry[t].replied[c] := true;
        input_taken[c] := true;
      elsif in.kind = RSPD | (in.kind = WB & in.beat > 0) then
        if in.kind = RSPD then
          e := in.tracker;
          assert o.entry[e].state = COLLECT & !o.entry[e].replied[c] "unexpected reply";
          s.entry[e].has_data := true;
        elsif o.cl[c].target_known then
          e := o.cl[c].target;
        end;
        if in.kind = RSPD | o.cl[c].target_known then
          k := buffer_of(e);
          if !(in.enable & dw_used[in.beat][k]) & !(in.beat = BEATS - 1 & mw_used[k]) then
            input_taken[c] := true;
            if in.enable then
              s.data_write[in.beat][k].valid := true;
              s.data_write[in.beat][k].entry := e;
              s.data_write[in.beat][k].data := in.data;
              dw_used[in.beat][k] := true;
            end;
            s.cl[c].accumulated[in.beat] := in.enable;
            if in.beat = BEATS - 1 then
              mw_used[k] := true;
              s.mask_write[k].valid := true;
              s.mask_write[k].entry := e;
              s.mask_write[k].bits := s.cl[c].accumulated;
              s.mask_write[k].full := o.entry[e].mask_clear;
              if MASK_CLEAR_AT_LOAD then
                s.entry[e].mask_clear := false;
              end;
              if in.kind = RSPD then
                s.entry[e].replied[c] := true;
              else
                s.entry[e].merge_due := s.entry[e].merge_due - 1;
                s.cl[c].target_known := false;
                undefine s.cl[c].target;
              end;
              undefine s.cl[c].accumulated;
            end;
          end;
        end;
      else
        -- first beat of a writeback waits for admission; a tie goes to the lower cluster
        granted := !o.admit.valid | admit_taken;
        for d: Cluster do
          if d < c & o.cl[d].input.valid & o.cl[d].input.kind = WB & o.cl[d].input.beat = 0 then
            granted := false;
          end;
        end;
        if granted then
          input_taken[c] := true;
          s.admit.valid := true;
          s.admit.source := c;
          s.admit.line := in.line;
          s.admit.enable := in.enable;
          s.admit.data := in.data;
          s.cl[c].accumulated[0] := in.enable;
        end;
      end;
    end;
    if input_taken[c] then
      undefine s.cl[c].input;
      s.cl[c].input.valid := false;
    end;
  end;

  -- ready transitions, never in a cycle that merges into the entry
  for x: EntryIndex do
    if o.entry[x].state = COLLECT & x != merged & s.entry[x].state = COLLECT then
      if o.entry[x].merge_due = 0 & links_released(o, x) then
        if !is_tracker(x) | all_replied(o, x) then
          s.entry[x].state := READY;
        end;
      end;
    end;
  end;

  -- broadcast queue head goes out once every cluster has a credit
  if o.bcast_count > 0 then
    if forall c: Cluster do o.enabled[c] -> o.cl[c].request_count < CLUSTER_CREDITS end then
      t := o.bcast[0];
      r.tracker := t;
      r.line := o.entry[t].line;
      for c: Cluster do
        if o.enabled[c] then
          s.cl[c].requests[o.cl[c].request_count] := r;
          s.cl[c].request_count := o.cl[c].request_count + 1;
        end;
      end;
      for i := 0 to TRACKERS - 1 do
        if i + 1 < s.bcast_count then
          s.bcast[i] := s.bcast[i + 1];
        end;
      end;
      s.bcast_count := s.bcast_count - 1;
      undefine s.bcast[s.bcast_count];
    end;
  end;

  -- cluster caches
  if action = FILL then
    s.cl[actor].owned[aline][abyte] := true;
    s.granted[aline][abyte] := true;
    assert o.mem[aline][abyte] | o.released[aline] "byte granted from stale memory";
  elsif action = WRITE then
    stale_byte(aline, abyte);
    s.cl[actor].dirty[aline][abyte] := true;
  elsif action = EVICT | action = CLEAN then
    m.kind := WB;
    m.line := aline;
    undefine m.tracker;
    m.enables := o.cl[actor].dirty[aline];
    m.data := o.cl[actor].dirty[aline];
    s.cl[actor].up[s.cl[actor].up_count] := m;
    s.cl[actor].up_count := s.cl[actor].up_count + 1;
    if action = EVICT then
      give_up(actor, aline);
    else
      for b: Beat do
        s.cl[actor].dirty[aline][b] := false;
      end;
    end;
  elsif action = DISABLE then
    s.enabled[actor] := false;
    for u: TrackerIndex do
      if s.entry[u].state != FREE then
        s.entry[u].replied[actor] := true;
      end;
    end;
    for l2: Line do
      if (s.cl[actor].up_count > 0 & s.cl[actor].up[0].kind = WB & s.cl[actor].up[0].line = l2) |
         (s.cl[actor].input.valid & s.cl[actor].input.kind = WB & s.cl[actor].input.line = l2) then
        s.released[l2] := true;
      end;
    end;
  elsif action = ANSWER then
    r := o.cl[actor].requests[0];
    m.tracker := r.tracker;
    m.line := r.line;
    if any_dirty(actor, r.line) then
      m.kind := RSPD;
      m.enables := o.cl[actor].dirty[r.line];
      m.data := o.cl[actor].dirty[r.line];
    else
      m.kind := RSP;
      undefine m.enables;
      undefine m.data;
    end;
    give_up(actor, r.line);
    s.cl[actor].up[s.cl[actor].up_count] := m;
    s.cl[actor].up_count := s.cl[actor].up_count + 1;
    for i := 0 to CLUSTER_CREDITS - 1 do
      if i + 1 < s.cl[actor].request_count then
        s.cl[actor].requests[i] := s.cl[actor].requests[i + 1];
      end;
    end;
    s.cl[actor].request_count := s.cl[actor].request_count - 1;
    undefine s.cl[actor].requests[s.cl[actor].request_count];
  end;

  -- clusters send the next beat of their oldest message
  for c: Cluster do
    if sends_beat(sends, c) & s.cl[c].up_count > 0 & !s.cl[c].input.valid then
      m := s.cl[c].up[0];
      in.valid := true;
      in.kind := m.kind;
      if m.kind = WB then
        undefine in.tracker;
      else
        in.tracker := m.tracker;
      end;
      in.line := m.line;
      in.beat := s.cl[c].beats_sent;
      if m.kind = RSP then
        in.enable := false;
        in.data := false;
      else
        in.enable := m.enables[in.beat];
        in.data := m.data[in.beat];
      end;
      s.cl[c].input := in;
      if m.kind = RSP | in.beat = BEATS - 1 then
        for i := 0 to UP_DEPTH - 1 do
          if i + 1 < s.cl[c].up_count then
            s.cl[c].up[i] := s.cl[c].up[i + 1];
          end;
        end;
        s.cl[c].up_count := s.cl[c].up_count - 1;
        undefine s.cl[c].up[s.cl[c].up_count];
        s.cl[c].beats_sent := 0;
      else
        s.cl[c].beats_sent := in.beat + 1;
      end;
    end;
  end;

  -- host sends a snoop
  if snoop < LINES then
    s.capture_valid := true;
    s.capture_line := snoop;
    s.pending[snoop] := s.pending[snoop] + 1;
  end;
end;

function action_possible(action: Action; c: Cluster; l: Line; b: Beat): boolean;
begin
  switch action
  case IDLE:
    return c = 0 & l = 0 & b = 0;
  case FILL:
    return b = c % BEATS & s.enabled[c] & !s.released[l] & !s.granted[l][b] & s.pending[l] = 0 & !s.capture_valid;
  case WRITE:
    return s.cl[c].owned[l][b] & !s.cl[c].dirty[l][b];
  case EVICT, CLEAN:
    return b = 0 & any_dirty(c, l) &
           s.cl[c].up_count < UP_DEPTH;
  case ANSWER:
    return l = 0 & b = 0 & s.cl[c].request_count > 0 & s.cl[c].up_count < UP_DEPTH;
  case DISABLE:
    return DISABLES & l = 0 & b = 0 & c = CLUSTERS - 1 & s.enabled[c] &
           !owns_any(c) &
           !(s.cl[c].up_count > 0 & s.cl[c].up[0].kind = RSPD) &
           !(s.cl[c].input.valid & s.cl[c].input.kind = RSPD) &
           ((s.cl[c].up_count > 0 & s.cl[c].up[0].kind = WB) |
            (s.cl[c].input.valid & s.cl[c].input.kind = WB));
  end;
  return false;
end;

startstate
begin
  undefine s;
  for e: EntryIndex do
    clear_entry(e);
  end;
  s.capture_valid := false;
  s.admit.valid := false;
  for b: Beat do
    for k: 0..1 do
      s.data_write[b][k].valid := false;
    end;
  end;
  for k: 0..1 do
    s.mask_write[k].valid := false;
  end;
  s.bcast_count := 0;
  for c: Cluster do
    s.enabled[c] := true;
    for l: Line do
      for b: Beat do
        s.cl[c].owned[l][b] := false;
        s.cl[c].dirty[l][b] := false;
      end;
    end;
    s.cl[c].request_count := 0;
    s.cl[c].up_count := 0;
    s.cl[c].beats_sent := 0;
    s.cl[c].input.valid := false;
    s.cl[c].target_known := false;
  end;
  s.output.valid := false;
  draining := false;
  for l: Line do
    for b: Beat do
      s.mem[l][b] := true;
    end;
    for b: Beat do
      s.granted[l][b] := false;
    end;
    s.released[l] := false;
    s.pending[l] := 0;
  end;
end;

function quiet(): boolean;
begin
  for l: Line do
    if s.pending[l] > 0 | anything_in_flight(l) then
      return false;
    end;
  end;
  return true;
end;

ruleset action: Action; actor: Cluster; aline: Line; abyte: Beat; take: boolean; sends: 0..SENDS-1; snoop: 0..LINES do
  rule "cycle"
    !draining &
    action_possible(action, actor, aline, abyte) &
    (take = s.output.valid | (HOST_STALLS & !take)) &
    (forall c: Cluster do sends_beat(sends, c) -> s.cl[c].up_count > 0 end) &
    (snoop < LINES -> action = IDLE & valid_trackers() + (s.capture_valid ? 1 : 0) < TRACKERS)
  ==>
  begin
    clock(snoop, sends, take, action, actor, aline, abyte);
  end;
end;

-- progress: with no new work and every neighbour ready at once, the bridge
-- must empty. A draining state that does not change is reported as a deadlock.

rule "start draining"
  !draining
==>
begin
  draining := true;
end;

rule "drain cycle"
  draining & !quiet()
==>
var action: Action;
    actor: Cluster;
begin
  action := IDLE;
  actor := 0;
  for c: Cluster do
    if action = IDLE & s.cl[c].request_count > 0 & s.cl[c].up_count < UP_DEPTH then
      action := ANSWER;
      actor := c;
    end;
  end;
  clock(LINES, SENDS - 1, s.output.valid, action, actor, 0, 0);
end;

rule "drained"
  draining & quiet()
==>
begin
  draining := false;
end;

-- properties

invariant "at most one owner of each byte"
  forall l: Line do
    forall b: Beat do
      forall c: Cluster do
        s.cl[c].owned[l][b] -> forall d: Cluster do d != c -> !s.cl[d].owned[l][b] end
      end
    end
  end;

invariant "host holds the latest data once nothing is in flight"
  forall l: Line do
    !s.released[l] & !anything_in_flight(l) ->
    forall b: Beat do
      (forall c: Cluster do !s.cl[c].dirty[l][b] end) -> s.mem[l][b]
    end
  end;

