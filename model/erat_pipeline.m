-- switches: the Makefile sets them to build each run and each variant
const
  WITH_PAGE_INVALIDATIONS : true;
  WITH_SEGMENT_INVALIDATIONS : true;

  SPEC_SEGMENT_STALES_WRITTEN : false;
  PROPERTY_RESULT_EDGE_PAGE_ORDER : false;

  FAULT_FILTER_AT_STAGE1 : false;
  FAULT_NO_SAME_EDGE_JOIN : false;
  FAULT_SWEEP_FILL_NOT_DROPPED : false;
  FAULT_SET_WINS_LATE_STALE : false;
  FAULT_FILL_NOT_STALED : false;
  FAULT_HOLD_TO_A7 : false;
  FAULT_DONE_EARLY : false;
  FAULT_VALID_READ_EARLY : false;
  FAULT_SWEEP_WAITS_FILL : false;

  SETS : 2;
  DONE_BOUND : SETS + 8;

type
  set_t : 0..SETS - 1;
  way_t : 0..1;
  thread_t : 0..1;
  slot_t : 0..1;
  id_t : 0..1;
  fill_index_t : scalarset(2);

  -- 0 none; 1 to 4 port 0 alone and 5 to 8 both ports, on page
  -- 2 * set + thread
  request_t : 0..8;

  -- the walker's answer to the lowest waiting miss: 0 none, 1 fill in
  -- slot 0, 2 fill in slot 1, 3 fault
  answer_t : 0..3;

  -- 0 none; 1 or 2 a page invalidation of set 0 or 1, 3 invalidate-all;
  -- 4 a segment invalidation of slot 0 of thread 0, so the slot of a
  -- thread 1 fill never matters and is always 0
  event_t : 0..4;

  content_t : record
    thread : thread_t;
    slot : slot_t;
  end;

  segment_t : record
    slot : slot_t;
    thread : thread_t;
  end;

  -- both ports sample one page at one edge or port 0 samples alone, so
  -- one record holds the lookup and pair says that port 1 has it too;
  -- stage is the last edge passed: 0 sampled (e), 1 valid row (e+1),
  -- 2 array read (e+2), 3 compare (e+3), 4 result (e+4), and the record
  -- leaves at the allocation edge e+5
  lookup_t : record
    busy : boolean;
    pair : boolean;
    stage : 0..4;
    set : set_t;
    thread : thread_t;
    snapshot : array [way_t] of boolean;
    match : array [way_t] of boolean;
    slot : array [way_t] of slot_t;
    early_loaded : boolean;
    early_filter : segment_t;
    hit : boolean;
    hit_way : way_t;
    hit_slot : slot_t;
    guard : array [slot_t] of array [thread_t] of boolean;
    doomed : array [way_t] of boolean;
    page_guard : boolean;
  end;

  -- stage is the last edge passed: 0 accepted (a), 1 entry formed (a+1),
  -- 2 target chosen (a+2), 3 set read (a+3); the write is at a+4
  fill_t : record
    busy : boolean;
    stage : 0..3;
    id : id_t;
    fault : boolean;
    slot : slot_t;
    target : way_t;
  end;

  miss_state_t : enum { FREE, WALKING, FILLING, HELD };

  -- covered is a ghost: a page invalidation or invalidate-all has removed
  -- what this miss would install, so its fill must never set a valid bit
  miss_t : record
    state : miss_state_t;
    set : set_t;
    thread : thread_t;
    stale : boolean;
    covered : boolean;
    hold : 1..4;
  end;

  sweep_phase_t : enum { IDLE, LOADED, RUN, DRAIN };

  -- slack is a ghost: the bound less the edges since acceptance, plus two
  -- for each fill accepted since
  sweep_t : record
    phase : sweep_phase_t;
    filter : segment_t;
    next_set : 0..SETS;
    clear_pending : boolean;
    clear_set : set_t;
    clear_ways : array [way_t] of boolean;
    drain : 1..2;
    slack : -16..DONE_BOUND + 16;
  end;

var
  valid : array [set_t] of array [way_t] of boolean;
  content : array [set_t] of array [way_t] of content_t;
  lookup : lookup_t;
  fills : array [fill_index_t] of fill_t;
  misses : array [id_t] of miss_t;
  sweep : sweep_t;
  offer_pending : boolean;

  -- functions of the state above, kept to make the rule guards cheap
  answer_due : boolean;
  answer_slot_free : boolean;
  request_ready : boolean;
  victim_due : boolean;
  offer_ready : boolean;

-- functions

function request_set(q : request_t) : set_t;
begin
  return ((q - 1) % 4) / 2;
end;

function request_thread(q : request_t) : thread_t;
begin
  return (q - 1) % 2;
end;

function first_waiting() : id_t;
var
  found : boolean;
  first : id_t;
begin
  found := false;
  for m : id_t do
    if !found & misses[m].state = WALKING then
      found := true;
      first := m;
    end;
  end;
  return first;
end;

function hidden(s : set_t; w : way_t) : boolean;
begin
  if sweep.phase = IDLE | !valid[s][w] then
    return false;
  end;
  return content[s][w].slot = sweep.filter.slot & content[s][w].thread = sweep.filter.thread;
end;

procedure derive();
var
  stalled : boolean;
  accepting : boolean;
begin
  stalled := false;
  accepting := true;
  victim_due := false;
  for f : fill_index_t do
    if fills[f].busy & fills[f].stage <= 1 then
      accepting := false;
      if !fills[f].fault then
        stalled := true;
      end;
    end;
    if fills[f].busy & !fills[f].fault & fills[f].stage = 1 then
      if valid[misses[fills[f].id].set][0] & valid[misses[fills[f].id].set][1] then
        victim_due := true;
      end;
    end;
  end;
  answer_due := accepting & exists m : id_t do misses[m].state = WALKING end;
  answer_slot_free := false;
  if answer_due then
    answer_slot_free := misses[first_waiting()].thread = 0;
  end;
  request_ready := !stalled & (!lookup.busy | lookup.stage = 4);
  offer_ready := WITH_SEGMENT_INVALIDATIONS & !offer_pending & sweep.phase != LOADED;
end;

procedure free_miss(var m : miss_t);
begin
  undefine m;
  m.state := FREE;
end;

procedure clear_fill(var f : fill_t);
begin
  undefine f;
  f.busy := false;
end;

procedure clear_lookup();
begin
  undefine lookup;
  lookup.busy := false;
end;

-- one rule is one core_clk edge, and every table computes its next state
-- from the state before the edge; the walker answers a miss at the first
-- edge after its request at which walk_fill_ready is high, and a request
-- is sampled only when no lookup is in flight

ruleset q : request_t; answer : answer_t; ev : event_t; victim : way_t do
  rule "edge"
    (victim = 0 | victim_due)
    & ((answer != 0) = answer_due)
    & (answer != 2 | answer_slot_free)
    & (q = 0 | request_ready)
    & (ev = 0 | (ev = 4 & offer_ready) | (ev < 4 & WITH_PAGE_INVALIDATIONS))
  ==>
  var
    old_valid : array [set_t] of array [way_t] of boolean;
    old_content : array [set_t] of array [way_t] of content_t;
    old_misses : array [id_t] of miss_t;
    old_sweep : sweep_t;
    covers : array [set_t] of boolean;
    accepting : boolean;
    loaded : boolean;
    guarding : boolean;
    busy_backtag : boolean;
    written : array [set_t] of array [way_t] of boolean;
    cleared : array [set_t] of array [way_t] of boolean;
    wrote : boolean;
    wrote_id : id_t;
    wrote_set : set_t;
    wrote_way : way_t;
    stale_now : boolean;
    drop : boolean;
    chosen : boolean;
    placed : boolean;
    joined : boolean;
    filter_loaded : boolean;
    filter_slot : slot_t;
    filter_thread : thread_t;
    i : id_t;
    s : set_t;
    w : way_t;
  begin
    old_valid := valid;
    old_content := content;
    old_misses := misses;
    old_sweep := sweep;

    for x : set_t do
      covers[x] := ev = 3 | ev = 1 + x;
      for y : way_t do
        written[x][y] := false;
        cleared[x][y] := false;
      end;
    end;
    accepting := old_sweep.phase = LOADED;
    loaded := old_sweep.phase != IDLE;
    guarding := accepting | old_sweep.phase = RUN | (old_sweep.phase = DRAIN & old_sweep.drain = 2);
    wrote := false;

    busy_backtag := false;
    for f : fill_index_t do
      if fills[f].busy & !fills[f].fault then
        if fills[f].stage >= 2 | FAULT_SWEEP_WAITS_FILL then
          busy_backtag := true;
        end;
      end;
    end;

    -- stale marks on the misses in use before the edge
    for m : id_t do
      if old_misses[m].state != FREE then
        if covers[old_misses[m].set] then
          if !(FAULT_FILL_NOT_STALED & old_misses[m].state = FILLING) then
            misses[m].stale := true;
          end;
          if old_misses[m].state != HELD then
            misses[m].covered := true;
          end;
        end;
        if accepting & old_misses[m].thread = old_sweep.filter.thread then
          if old_misses[m].state != HELD | SPEC_SEGMENT_STALES_WRITTEN then
            misses[m].stale := true;
          end;
        end;
      end;
    end;

    -- hold after a write
    for m : id_t do
      if old_misses[m].state = HELD then
        if old_misses[m].hold = 1 then
          free_miss(misses[m]);
        else
          misses[m].hold := old_misses[m].hold - 1;
        end;
      end;
    end;

    -- fill engine
    for f : fill_index_t do
      if fills[f].busy then
        i := fills[f].id;
        if fills[f].stage < 3 then
          if fills[f].stage = 1 & !fills[f].fault then
            fills[f].target := victim;
            chosen := false;
            for y : way_t do
              if !chosen & !old_valid[old_misses[i].set][y] then
                chosen := true;
                fills[f].target := y;
              end;
            end;
          end;
          fills[f].stage := fills[f].stage + 1;
        elsif fills[f].fault then
          free_miss(misses[i]);
          clear_fill(fills[f]);
        else
          stale_now := (covers[old_misses[i].set] & !FAULT_FILL_NOT_STALED)
            | (accepting & old_misses[i].thread = old_sweep.filter.thread);
          drop := old_misses[i].stale | (stale_now & !FAULT_SET_WINS_LATE_STALE);
          if loaded & !FAULT_SWEEP_FILL_NOT_DROPPED then
            if fills[f].slot = old_sweep.filter.slot & old_misses[i].thread = old_sweep.filter.thread then
              drop := true;
            end;
          end;
          if drop then
            free_miss(misses[i]);
          else
            s := old_misses[i].set;
            w := fills[f].target;
            written[s][w] := true;
            wrote := true;
            wrote_id := i;
            wrote_set := s;
            wrote_way := w;
            content[s][w].thread := old_misses[i].thread;
            content[s][w].slot := fills[f].slot;
            misses[i].state := HELD;
            if FAULT_HOLD_TO_A7 then
              misses[i].hold := 3;
            else
              misses[i].hold := 4;
            end;
          end;
          clear_fill(fills[f]);
        end;
      end;
    end;

    if answer != 0 then
      i := first_waiting();
      placed := false;
      for f : fill_index_t do
        if !placed & !fills[f].busy then
          placed := true;
          fills[f].busy := true;
          fills[f].stage := 0;
          fills[f].id := i;
          fills[f].fault := answer = 3;
          if answer != 3 then
            fills[f].slot := answer - 1;
          end;
        end;
      end;
      assert placed "the fill engine holds two packets at most";
      misses[i].state := FILLING;
    end;

    -- sweep engine
    if old_sweep.phase = RUN & old_sweep.clear_pending then
      for y : way_t do
        if old_sweep.clear_ways[y] then
          cleared[old_sweep.clear_set][y] := true;
        end;
      end;
    end;

    if old_sweep.phase = RUN | old_sweep.phase = DRAIN then
      if answer = 1 | answer = 2 then
        sweep.slack := old_sweep.slack + 1;
      else
        sweep.slack := old_sweep.slack - 1;
      end;
    end;

    switch old_sweep.phase
    case IDLE:
      if offer_pending | ev = 4 then
        sweep.phase := LOADED;
        sweep.filter.slot := 0;
        sweep.filter.thread := 0;
        offer_pending := false;
      end;
    case LOADED:
      sweep.phase := RUN;
      sweep.next_set := 0;
      sweep.clear_pending := false;
      sweep.slack := DONE_BOUND;
    case RUN:
      sweep.clear_pending := false;
      undefine sweep.clear_set;
      undefine sweep.clear_ways;
      if old_sweep.clear_pending & old_sweep.clear_set = SETS - 1 then
        sweep.phase := DRAIN;
        undefine sweep.next_set;
        undefine sweep.clear_pending;
        if FAULT_DONE_EARLY then
          sweep.drain := 1;
        else
          sweep.drain := 2;
        end;
      elsif old_sweep.next_set < SETS & !busy_backtag then
        s := old_sweep.next_set;
        sweep.clear_pending := true;
        sweep.clear_set := s;
        for y : way_t do
          sweep.clear_ways[y] := old_valid[s][y]
            & old_content[s][y].slot = old_sweep.filter.slot
            & old_content[s][y].thread = old_sweep.filter.thread;
        end;
        sweep.next_set := s + 1;
      end;
    case DRAIN:
      if old_sweep.drain = 1 then
        assert sweep.slack >= 0 "the sweep is done within SETS + 8 + 2F edges of its acceptance";
        undefine sweep;
        sweep.phase := IDLE;
      else
        sweep.drain := old_sweep.drain - 1;
      end;
    end;

    if ev = 4 & old_sweep.phase != IDLE then
      offer_pending := true;
    end;

    -- valid flops, where a clear wins over a set at one edge
    for x : set_t do
      for y : way_t do
        if covers[x] then
          cleared[x][y] := true;
        end;
        if written[x][y] & (!cleared[x][y] | FAULT_SET_WINS_LATE_STALE) then
          valid[x][y] := true;
        elsif cleared[x][y] then
          valid[x][y] := false;
        end;
        if !old_valid[x][y] & !written[x][y] & !FAULT_VALID_READ_EARLY then
          undefine content[x][y];
        end;
      end;
    end;

    for x : set_t do
      if covers[x] then
        assert !valid[x][0] & !valid[x][1] "an invalidation leaves no valid way in the sets it covers";
      end;
    end;
    if wrote then
      assert !(misses[wrote_id].covered & valid[wrote_set][wrote_way])
        "a fill whose miss an invalidation covered never sets a valid bit";
    end;

    -- allocation edge, port 0 first, then port 1
    if lookup.busy & lookup.stage = 4 then
      if !lookup.hit then
        joined := false;
        for m : id_t do
          if old_misses[m].state != FREE & !old_misses[m].stale then
            if old_misses[m].set = lookup.set & old_misses[m].thread = lookup.thread then
              joined := true;
            end;
          end;
        end;
        chosen := false;
        for m : id_t do
          if !joined & old_misses[m].state = FREE then
            if !chosen | (lookup.pair & FAULT_NO_SAME_EDGE_JOIN & chosen) then
              if misses[m].state = FREE then
                misses[m].state := WALKING;
                misses[m].set := lookup.set;
                misses[m].thread := lookup.thread;
                misses[m].stale := false;
                misses[m].covered := false;
                chosen := true;
              end;
            end;
          end;
        end;
      end;
      clear_lookup();
    end;

    -- lookup stages
    if lookup.busy then
      filter_loaded := loaded;
      if loaded then
        filter_slot := old_sweep.filter.slot;
        filter_thread := old_sweep.filter.thread;
      end;

      switch lookup.stage
      case 0:
        if !FAULT_VALID_READ_EARLY then
          lookup.snapshot := old_valid[lookup.set];
        end;
        if FAULT_FILTER_AT_STAGE1 then
          lookup.early_loaded := loaded;
          if loaded then
            lookup.early_filter := old_sweep.filter;
          end;
        end;
        lookup.stage := 1;
      case 1:
        for y : way_t do
          lookup.match[y] := false;
          if lookup.snapshot[y] then
            lookup.match[y] := old_content[lookup.set][y].thread = lookup.thread;
          end;
          if lookup.match[y] then
            lookup.slot[y] := old_content[lookup.set][y].slot;
          end;
        end;
        undefine lookup.snapshot;
        lookup.stage := 2;
      case 2:
        if FAULT_FILTER_AT_STAGE1 then
          filter_loaded := lookup.early_loaded;
          if lookup.early_loaded then
            filter_slot := lookup.early_filter.slot;
            filter_thread := lookup.early_filter.thread;
          end;
        end;
        lookup.hit := false;
        for y : way_t do
          if lookup.match[y] & !lookup.hit then
            if !(filter_loaded & lookup.slot[y] = filter_slot & lookup.thread = filter_thread) then
              lookup.hit := true;
              lookup.hit_way := y;
              lookup.hit_slot := lookup.slot[y];
            end;
          end;
        end;
        undefine lookup.match;
        undefine lookup.slot;
        undefine lookup.early_loaded;
        undefine lookup.early_filter;
        lookup.stage := 3;
      case 3:
        if lookup.hit then
          assert !lookup.guard[lookup.hit_slot][lookup.thread]
            "no result loaded after a sweep's accepting edge hits an entry the sweep removes";
          assert !lookup.doomed[lookup.hit_way]
            "a lookup sampled at or after an invalidation's applying edge never hits an entry it clears";
          if PROPERTY_RESULT_EDGE_PAGE_ORDER then
            assert !lookup.page_guard
              "no result loaded after an invalidation's applying edge hits an entry it clears";
          end;
        end;
        undefine lookup.hit_way;
        undefine lookup.hit_slot;
        undefine lookup.guard;
        undefine lookup.doomed;
        undefine lookup.page_guard;
        lookup.stage := 4;
      end;

      if lookup.stage <= 3 then
        if accepting then
          lookup.guard[old_sweep.filter.slot][old_sweep.filter.thread] := true;
        end;
        if PROPERTY_RESULT_EDGE_PAGE_ORDER & covers[lookup.set] then
          lookup.page_guard := true;
        end;
      end;
    end;

    -- a request sampled at this edge
    if q != 0 then
      undefine lookup;
      lookup.busy := true;
      lookup.pair := q >= 5;
      lookup.stage := 0;
      lookup.set := request_set(q);
      lookup.thread := request_thread(q);
      for x : slot_t do
        for y : thread_t do
          lookup.guard[x][y] := false;
        end;
      end;
      if guarding then
        lookup.guard[old_sweep.filter.slot][old_sweep.filter.thread] := true;
      end;
      for y : way_t do
        lookup.doomed[y] := covers[lookup.set] & old_valid[lookup.set][y];
      end;
      lookup.page_guard := false;
      if FAULT_VALID_READ_EARLY then
        lookup.snapshot := old_valid[lookup.set];
      end;
    end;

    derive();
  end;
end;

startstate "reset"
begin
  for s : set_t do
    for w : way_t do
      valid[s][w] := false;
      undefine content[s][w];
    end;
  end;
  clear_lookup();
  for f : fill_index_t do
    clear_fill(fills[f]);
  end;
  for m : id_t do
    free_miss(misses[m]);
  end;
  undefine sweep;
  sweep.phase := IDLE;
  offer_pending := false;
  derive();
end;

invariant "no page installed twice in one set"
  forall s : set_t do
    !(valid[s][0] & valid[s][1]
      & content[s][0].thread = content[s][1].thread
      & !hidden(s, 0) & !hidden(s, 1))
  end;
