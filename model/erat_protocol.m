-- switches: the Makefile sets them by name to build a run or a variant
const
  LIVENESS_RUN : false;
  WITH_CONFIGURATION_READS : false;
  WITH_RESETS : true;
  WITH_PAGE_INVALIDATIONS : true;
  WITH_SEGMENT_INVALIDATIONS : true;
  WITH_PARITY_ERRORS : true;

  SPEC_PARITY_ERRING_WAYS_ONLY : false;
  SPEC_UNIQUE_AS_WRITTEN : false;
  SPEC_RESET_AS_WRITTEN : false;
  SPEC_FILL_WAITS_FOR_REPLY : false;

  FAULT_STALE_ALL : false;
  FAULT_WALKER_KEEPS_WALKS : false;
  FAULT_FABRIC_RESET_NO_INVAL_ALL : false;
  FAULT_SWEEP_FILL_NOT_DROPPED : false;
  FAULT_STALE_CHECK_AT_ACCEPT : false;
  FAULT_LARGE_PAGE_ONE_SET : false;
  FAULT_NO_JOIN : false;
  FAULT_FAULT_KEEPS_ID : false;
  FAULT_RESET_WAITS_FOR_QUEUE : false;
  FAULT_WALKER_OVERLAPPING_READS : false;
  FAULT_MISSES_BEFORE_REPLY : false;
  FAULT_NEWEST_MISS_FIRST : false;
  CHECK_DROP_CAUSE : true;
  CHECK_REPLY_COUNT : true;

  WALK_SLOTS : 2;

type
  set_t : scalarset(2);
  thread_t : scalarset(2);
  slot_t : scalarset(2);
  id_t : 0..1;
  way_t : 0..1;
  number_t : 0..1;
  count_t : 0..2;

  -- one EA tag per set, so a page is its set and thread
  page_t : record
    set : set_t;
    thread : thread_t;
  end;

  -- ghost standing of a translation: superseded by the queued packet, or
  -- superseded by an invalidation that has been applied (dead)
  copy_t : record
    queued : boolean;
    dead : boolean;
  end;

  entry_t : record
    valid : boolean;
    thread : thread_t;
    slot : slot_t;
    copy : copy_t;
  end;

  miss_state_t : enum { FREE, WALKING, FILLING };

  -- cause is a ghost: an invalidation whose scope covers the page was
  -- applied while the ID was in use
  miss_t : record
    state : miss_state_t;
    page : page_t;
    stale : boolean;
    cause : boolean;
  end;

  -- the table walker's side of one miss ID
  walk_t : record
    busy : boolean;
    crossed : boolean;
    page : page_t;
  end;

  fill_t : record
    busy : boolean;
    id : id_t;
    fault : boolean;
    slot : slot_t;
    copy : copy_t;
    stale_at_accept : boolean;
  end;

  packet_kind_t : enum { PAGE, LARGE, ALL };
  packet_t : record
    kind : packet_kind_t;
    set : set_t;
  end;

  segment_t : record
    slot : slot_t;
    thread : thread_t;
  end;

  fabric_state_t : enum { NORMAL, LOST, CLEARED };

  output_kind_t : enum { EMPTY, MISS_REQUEST, REPLY };
  output_t : record
    kind : output_kind_t;
    id : id_t;
    number : number_t;
  end;

  reply_t : record
    valid : boolean;
    number : number_t;
  end;

var
  entries : array [set_t] of array [way_t] of entry_t;
  misses : array [id_t] of miss_t;
  walks : array [id_t] of walk_t;
  fill : fill_t;
  queued : boolean;
  packet : packet_t;
  segment_map : array [thread_t] of slot_t;
  sweeping : boolean;
  filter : segment_t;
  swept : array [set_t] of boolean;
  core_lag : boolean;
  fabric : fabric_state_t;
  slow_walker : boolean;

  -- walk_miss: misses not yet loaded, oldest first, the reply register and
  -- the output register
  waiting : array [0..1] of id_t;
  waiting_count : count_t;
  reply : reply_t;
  output : output_t;

  -- the walker's reads without a reply, oldest first
  reads : array [0..1] of number_t;
  read_count : count_t;

  -- ghosts for the send order: a miss that waited when a read was accepted,
  -- and a miss allocated before another that is still unsent
  behind_reply : array [id_t] of boolean;
  ahead : array [id_t] of array [id_t] of boolean;

-- functions

function core_running() : boolean;
begin
  return !core_lag | SPEC_RESET_AS_WRITTEN;
end;

function hidden(e : entry_t) : boolean;
begin
  if !sweeping | !e.valid then
    return false;
  end;
  return e.slot = filter.slot & e.thread = filter.thread;
end;

-- sets that the packet's page covers
function packet_covers(p : packet_t; s : set_t) : boolean;
begin
  if p.kind = PAGE then
    return p.set = s;
  end;
  return true;
end;

-- sets that the design clears, wrong for large pages in one variant
function clear_covers(p : packet_t; s : set_t) : boolean;
begin
  if p.kind = LARGE & FAULT_LARGE_PAGE_ONE_SET then
    return p.set = s;
  end;
  return packet_covers(p, s);
end;

function set_full(s : set_t) : boolean;
begin
  return forall w : way_t do entries[s][w].valid end;
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.thread;
  undefine e.slot;
  undefine e.copy;
end;

procedure kill_queued(var c : copy_t);
begin
  if c.queued then
    c.queued := false;
    c.dead := true;
  end;
end;

procedure free_miss(i : id_t);
begin
  misses[i].state := FREE;
  undefine misses[i].page;
  misses[i].stale := false;
  misses[i].cause := false;
end;

procedure free_walk(i : id_t);
begin
  walks[i].busy := false;
  walks[i].crossed := false;
  undefine walks[i].page;
end;

procedure free_fill();
begin
  fill.busy := false;
  undefine fill.id;
  undefine fill.fault;
  undefine fill.slot;
  undefine fill.copy;
  undefine fill.stale_at_accept;
end;

-- walk_miss loads its output register at the edge at which it is free, so
-- a packet never waits behind an empty output register
procedure load_output();
var
  pick : 0..1;
begin
  if output.kind = EMPTY then
    if reply.valid & !(FAULT_MISSES_BEFORE_REPLY & waiting_count > 0) then
      output.kind := REPLY;
      output.number := reply.number;
      reply.valid := false;
      undefine reply.number;
    elsif waiting_count > 0 then
      pick := 0;
      if FAULT_NEWEST_MISS_FIRST then
        pick := waiting_count - 1;
      end;
      output.kind := MISS_REQUEST;
      output.id := waiting[pick];
      if pick = 0 & waiting_count = 2 then
        waiting[0] := waiting[1];
      end;
      waiting_count := waiting_count - 1;
      undefine waiting[waiting_count];
    end;
  end;
end;

procedure queue_miss(i : id_t);
begin
  for j : id_t do
    ahead[j][i] := j != i & misses[j].state = WALKING & !walks[j].busy;
  end;
  waiting[waiting_count] := i;
  waiting_count := waiting_count + 1;
  load_output();
end;

procedure reset_channels();
begin
  undefine waiting;
  waiting_count := 0;
  reply.valid := false;
  undefine reply.number;
  output.kind := EMPTY;
  undefine output.id;
  undefine output.number;
  undefine reads;
  read_count := 0;
  for i : id_t do
    behind_reply[i] := false;
    for j : id_t do
      ahead[i][j] := false;
    end;
  end;
end;

function reply_waits() : boolean;
begin
  return reply.valid | output.kind = REPLY;
end;

function replies_in_flight() : count_t;
var
  n : count_t;
begin
  n := 0;
  if reply.valid then
    n := n + 1;
  end;
  if output.kind = REPLY then
    n := n + 1;
  end;
  return n;
end;

function fill_ready() : boolean;
begin
  return core_running() & !(SPEC_FILL_WAITS_FOR_REPLY & reply_waits());
end;

function walker_ready() : boolean;
var
  busy : count_t;
begin
  busy := 0;
  for i : id_t do
    if walks[i].busy then
      busy := busy + 1;
    end;
  end;
  return busy < WALK_SLOTS;
end;

procedure empty_queue();
begin
  queued := false;
  undefine packet;
end;

procedure end_sweep();
begin
  sweeping := false;
  undefine filter;
  for s : set_t do
    swept[s] := false;
  end;
end;

-- a queued packet that a reset throws away counts as applied
procedure kill_queued_everywhere();
begin
  for s : set_t do
    for w : way_t do
      if entries[s][w].valid then
        kill_queued(entries[s][w].copy);
      end;
    end;
  end;
  if fill.busy & !fill.fault then
    kill_queued(fill.copy);
  end;
end;

procedure cross_walks();
begin
  for i : id_t do
    if walks[i].busy & slow_walker then
      walks[i].crossed := true;
    end;
  end;
end;

procedure invalidate_all();
begin
  for s : set_t do
    for w : way_t do
      clear_entry(entries[s][w]);
    end;
  end;
  for i : id_t do
    if misses[i].state != FREE then
      misses[i].stale := true;
      misses[i].cause := true;
    end;
  end;
  cross_walks();
end;

procedure allocate(p : page_t);
var
  joined : boolean;
  chosen : boolean;
begin
  joined := false;
  if !FAULT_NO_JOIN then
    for i : id_t do
      if misses[i].state != FREE then
        if misses[i].page = p & !misses[i].stale then
          joined := true;
        end;
      end;
    end;
  end;
  if !joined then
    chosen := false;
    for i : id_t do
      if !chosen & misses[i].state = FREE then
        chosen := true;
        misses[i].state := WALKING;
        misses[i].page := p;
        misses[i].stale := false;
        misses[i].cause := false;
        if WITH_CONFIGURATION_READS then
          queue_miss(i);
        else
          walks[i].busy := true;
          walks[i].crossed := false;
          walks[i].page := p;
        end;
      end;
    end;
  end;
end;

-- lookups, each one atomic here, with a parity error in way err when err < 2;
-- the error clears the whole set

ruleset s : set_t; t : thread_t; err : 0..2 do
  rule "lookup"
    core_running() & (err = 2 | (entries[s][err].valid & WITH_PARITY_ERRORS & !LIVENESS_RUN))
  ==>
  var
    hits : 0..2;
    page : page_t;
    is_hit : boolean;
  begin
    hits := 0;
    for w : way_t do
      if entries[s][w].valid & !hidden(entries[s][w]) then
        if entries[s][w].thread = t then
          hits := hits + 1;
        end;
      end;
    end;
    is_hit := hits = 1;
    if err != 2 then
      is_hit := false;
      for w : way_t do
        if w = err | !SPEC_PARITY_ERRING_WAYS_ONLY then
          clear_entry(entries[s][w]);
        end;
      end;
    end;

    if !is_hit then
      page.set := s;
      page.thread := t;
      allocate(page);
    end;
  end;
end;

-- table walker, which reads the tables when it answers and holds
-- walk_miss_ready low while every walk slot is busy

ruleset i : id_t; f : boolean do
  rule "fill or fault accepted"
    walks[i].busy & (!slow_walker | walks[i].crossed) & !fill.busy & fill_ready()
  ==>
  begin
    fill.busy := true;
    fill.id := i;
    fill.fault := f;
    if !f then
      fill.slot := segment_map[walks[i].page.thread];
      fill.copy.queued := false;
      fill.copy.dead := false;
    end;
    fill.stale_at_accept := misses[i].stale;
    misses[i].state := FILLING;
    free_walk(i);
  end;
end;

rule "walk_miss packet taken"
  WITH_CONFIGURATION_READS & output.kind != EMPTY & core_running() & walker_ready()
==>
var
  i : id_t;
begin
  if output.kind = MISS_REQUEST then
    i := output.id;
    assert !behind_reply[i] "a reply is sent ahead of the misses waiting when its read was accepted";
    assert forall j : id_t do !ahead[j][i] end "misses are sent in allocation order";
    for j : id_t do
      ahead[i][j] := false;
    end;
    walks[i].busy := true;
    walks[i].crossed := false;
    walks[i].page := misses[i].page;
  else
    assert reads[0] = output.number "a reply carries the register number of the oldest read";
    if read_count = 2 then
      reads[0] := reads[1];
    end;
    read_count := read_count - 1;
    undefine reads[read_count];
    for j : id_t do
      behind_reply[j] := false;
    end;
  end;
  output.kind := EMPTY;
  undefine output.id;
  undefine output.number;
  load_output();
end;

-- the walker sends a read only once the reply to its last read is taken;
-- the design answers at acceptance, into the reply register, over any reply
-- still waiting there
ruleset n : number_t do
  rule "configuration read accepted"
    WITH_CONFIGURATION_READS & fill_ready()
    & (read_count = 0 | (FAULT_WALKER_OVERLAPPING_READS & read_count < 2))
  ==>
  begin
    reads[read_count] := n;
    read_count := read_count + 1;
    for k : 0..1 do
      if k < waiting_count then
        behind_reply[waiting[k]] := true;
      end;
    end;
    reply.valid := true;
    reply.number := n;
    load_output();
  end;
end;

ruleset v : way_t do
  rule "fill write"
    fill.busy & core_running()
    & (v = 0 | (!fill.fault & set_full(misses[fill.id].page.set)))
  ==>
  var
    i : id_t;
    stale : boolean;
    matches_filter : boolean;
    target : way_t;
    found : boolean;
  begin
    i := fill.id;

    if fill.fault then
      if FAULT_FAULT_KEEPS_ID then
        misses[i].state := WALKING;
      else
        free_miss(i);
      end;
      free_fill();
    else
      found := false;
      for w : way_t do
        if !found & !entries[misses[i].page.set][w].valid then
          found := true;
          target := w;
        end;
      end;
      if !found then
        target := v;
      end;

      if FAULT_STALE_CHECK_AT_ACCEPT then
        stale := fill.stale_at_accept;
      else
        stale := misses[i].stale;
      end;
      matches_filter := false;
      if sweeping then
        matches_filter := fill.slot = filter.slot & misses[i].page.thread = filter.thread;
      end;

      if stale | (matches_filter & !FAULT_SWEEP_FILL_NOT_DROPPED) then
        if CHECK_DROP_CAUSE then
          assert misses[i].cause | matches_filter "a fill is dropped only for an invalidation that covers it";
        end;
      else
        assert !fill.copy.dead "no superseded translation is installed after its invalidation";
        alias e : entries[misses[i].page.set][target] do
          e.valid := true;
          e.thread := misses[i].page.thread;
          e.slot := fill.slot;
          e.copy := fill.copy;
        end;
      end;
      free_miss(i);
      free_fill();
    end;
  end;
end;

-- fabric invalidations, sent after the table has changed, so every copy of
-- the old translation is marked as superseded by the queued packet

procedure send(p : packet_t);
begin
  for s : set_t do
    for w : way_t do
      if entries[s][w].valid & packet_covers(p, s) & !entries[s][w].copy.dead then
        entries[s][w].copy.queued := true;
      end;
    end;
  end;
  if fill.busy & !fill.fault then
    if packet_covers(p, misses[fill.id].page.set) & !fill.copy.dead then
      fill.copy.queued := true;
    end;
  end;
  packet := p;
  queued := true;
end;

ruleset s : set_t do
  rule "page invalidation sent"
    WITH_PAGE_INVALIDATIONS & !queued & fabric = NORMAL
  ==>
  var
    p : packet_t;
  begin
    p.kind := PAGE;
    p.set := s;
    send(p);
  end;
end;

-- with one tag per set a large page covers what invalidate-all covers, so
-- it is sent on its own only to show the wrong set decode
ruleset s : set_t do
  rule "large page invalidation sent"
    FAULT_LARGE_PAGE_ONE_SET & !queued & fabric = NORMAL
  ==>
  var
    p : packet_t;
  begin
    p.kind := LARGE;
    p.set := s;
    send(p);
  end;
end;

rule "invalidate-all sent"
  WITH_PAGE_INVALIDATIONS & !queued & fabric = NORMAL
==>
var
  p : packet_t;
begin
  p.kind := ALL;
  undefine p.set;
  send(p);
end;

rule "invalidation applied"
  queued & fabric = NORMAL & core_running()
==>
begin
  for s : set_t do
    if clear_covers(packet, s) then
      for w : way_t do
        clear_entry(entries[s][w]);
      end;
    end;
  end;
  for i : id_t do
    if misses[i].state != FREE then
      if packet_covers(packet, misses[i].page.set) then
        misses[i].cause := true;
      end;
      if FAULT_STALE_ALL | clear_covers(packet, misses[i].page.set) then
        misses[i].stale := true;
      end;
    end;
  end;
  cross_walks();
  kill_queued_everywhere();
  empty_queue();
end;

-- segment invalidation: the segment leaves its slot, may come back in any
-- slot, and the invalidation is accepted as the filter is loaded

ruleset t : thread_t; n : slot_t do
  rule "segment invalidation accepted"
    WITH_SEGMENT_INVALIDATIONS & !sweeping & core_running() & (!LIVENESS_RUN | n = segment_map[t])
  ==>
  begin
    filter.slot := segment_map[t];
    filter.thread := t;
    segment_map[t] := n;
    sweeping := true;
    for s : set_t do
      swept[s] := false;
    end;

    for i : id_t do
      if misses[i].state != FREE then
        if misses[i].page.thread = t then
          misses[i].cause := true;
        end;
        if FAULT_STALE_ALL | misses[i].page.thread = t then
          misses[i].stale := true;
        end;
      end;
    end;

    for s : set_t do
      for w : way_t do
        if entries[s][w].valid then
          if entries[s][w].slot = filter.slot & entries[s][w].thread = t then
            entries[s][w].copy.queued := false;
            entries[s][w].copy.dead := true;
          end;
        end;
      end;
    end;
    if fill.busy & !fill.fault then
      if fill.slot = filter.slot & misses[fill.id].page.thread = t then
        fill.copy.queued := false;
        fill.copy.dead := true;
      end;
    end;
  end;
end;

ruleset s : set_t do
  rule "sweep set"
    sweeping & !swept[s] & core_running()
  ==>
  begin
    for w : way_t do
      if entries[s][w].valid then
        if entries[s][w].slot = filter.slot & entries[s][w].thread = filter.thread then
          clear_entry(entries[s][w]);
        end;
      end;
    end;
    swept[s] := true;
  end;
end;

rule "sweep done"
  sweeping & (forall s : set_t do swept[s] end) & core_running()
==>
begin
  end_sweep();
end;

-- resets, each alone

rule "core reset"
  WITH_RESETS & !LIVENESS_RUN & !core_lag & fabric = NORMAL
==>
begin
  for s : set_t do
    for w : way_t do
      clear_entry(entries[s][w]);
    end;
  end;
  for i : id_t do
    free_miss(i);
    if !FAULT_WALKER_KEEPS_WALKS then
      free_walk(i);
    end;
  end;
  free_fill();
  end_sweep();
  empty_queue();
  reset_channels();
  core_lag := true;
end;

-- the fabric side empties its side when it sees the core reset, so a
-- packet it accepted since is lost
rule "fabric side sees core reset"
  core_lag & (!FAULT_RESET_WAITS_FOR_QUEUE | !queued)
==>
begin
  kill_queued_everywhere();
  empty_queue();
  core_lag := false;
end;

rule "fabric reset"
  WITH_RESETS & !LIVENESS_RUN & fabric = NORMAL & !core_lag
==>
begin
  fabric := LOST;
end;

rule "core side sees fabric reset"
  fabric = LOST
==>
begin
  kill_queued_everywhere();
  if !FAULT_FABRIC_RESET_NO_INVAL_ALL then
    invalidate_all();
  end;
  empty_queue();
  fabric := CLEARED;
end;

rule "fabric reset ends"
  fabric = CLEARED
==>
begin
  fabric := NORMAL;
end;

-- every thread starts in one slot; the liveness run also starts with a
-- walker that answers only after an invalidation was applied

ruleset n : slot_t; slow : boolean do
  startstate "reset"
  begin
    for s : set_t do
      for w : way_t do
        clear_entry(entries[s][w]);
      end;
    end;
    for i : id_t do
      free_miss(i);
      free_walk(i);
    end;
    free_fill();
    empty_queue();
    reset_channels();
    for t : thread_t do
      segment_map[t] := n;
    end;
    end_sweep();
    core_lag := false;
    fabric := NORMAL;
    slow_walker := slow & LIVENESS_RUN;
  end;
end;

-- properties

invariant "no valid entry holds a translation removed by an applied invalidation"
  forall s : set_t do
    forall w : way_t do
      entries[s][w].valid -> (!entries[s][w].copy.dead | hidden(entries[s][w]))
    end
  end;

invariant "no page installed twice in one set"
  forall s : set_t do
    !(entries[s][0].valid & entries[s][1].valid
      & entries[s][0].thread = entries[s][1].thread
      & (SPEC_UNIQUE_AS_WRITTEN | (!hidden(entries[s][0]) & !hidden(entries[s][1]))))
  end;

invariant "a miss ID is used by one miss at a time"
  forall i : id_t do
    walks[i].busy -> (misses[i].state = WALKING & misses[i].page = walks[i].page)
  end;

invariant "one live miss per page"
  forall i : id_t do
    forall j : id_t do
      (i != j & misses[i].state != FREE & misses[j].state != FREE
        & !misses[i].stale & !misses[j].stale) -> misses[i].page != misses[j].page
    end
  end;

invariant "every configuration read gets exactly one reply"
  !CHECK_REPLY_COUNT | read_count = replies_in_flight();

liveness "every configuration read is answered"
  read_count = 0;

liveness "every miss ID, the fill, the sweep and the queue drain"
  !LIVENESS_RUN
  | ((forall i : id_t do misses[i].state = FREE & !walks[i].busy end)
     & !fill.busy & !sweeping & !queued);

liveness "fills install under unrelated invalidations"
  !slow_walker | (exists s : set_t do exists w : way_t do entries[s][w].valid end end);
