import erat_ref_pkg::*;

class erat_bench;

  localparam longint FABRIC_PERIOD_PS = 1667;

  typedef struct packed {
    bit [51:0] ea;
    bit [1:0] thread;
    bit [7:0] partition;
  } page_t;

  typedef struct packed {
    int e;
    bit [75:0] req;
  } sent_t;

  typedef struct packed {
    int e;
    bit [75:0] req;
    bit [55:0] rsp;
  } seen_t;

  typedef struct packed {
    bit [1:0] id;
    bit [51:0] ea;
    bit [1:0] thread;
    bit [7:0] partition;
    int due;
    bit fault;
    bit [5:0] slot;
    bit [43:0] ra;
    bit [1:0] size;
    bit [5:0] attr;
  } walk_t;

  typedef struct packed {
    bit [61:0] key;
    bit [43:0] ra;
    bit [1:0] size;
    bit [5:0] attr;
    bit [5:0] slot;
    int bound;
    int killer;
    int prev;
  } allowed_t;

  typedef struct packed {
    bit [71:0] pkt;
    int id;
  } fabric_item_t;

  typedef struct packed {
    longint t;
    bit [71:0] pkt;
    int id;
    bit reset_event;
    bit discard;
    bit optional_packet;
    bit unordered;
  } fabric_event_t;

  // run control
  string test_name;
  int unsigned seed;
  real core_period_ns;
  longint core_period_ps;
  bit finished = 0;
  bit started = 0;

  // clocks and resets
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;

  // inputs driven into the block and outputs sampled from it
  bit lookup0_req_valid;
  bit lookup0_req_ready;
  bit [75:0] lookup0_req_data;
  bit lookup0_rsp_valid;
  bit [55:0] lookup0_rsp_data;
  bit lookup1_req_valid;
  bit lookup1_req_ready;
  bit [75:0] lookup1_req_data;
  bit lookup1_rsp_valid;
  bit [55:0] lookup1_rsp_data;
  bit segment_inval_valid;
  bit segment_inval_ready;
  bit [7:0] segment_inval_data;
  bit segment_inval_done;
  bit walk_fill_valid;
  bit walk_fill_ready;
  bit [159:0] walk_fill_data;
  bit walk_miss_valid;
  bit walk_miss_ready;
  bit [79:0] walk_miss_data;
  bit fabric_inval_valid;
  bit fabric_inval_ready;
  bit [71:0] fabric_inval_data;
  bit scan_enable;
  bit [15:0] scan_in;
  bit [15:0] scan_out;

  erat_checker models;
  int ways;

  // $realtime is read into a variable first, because Verilator truncates it to
  // whole nanoseconds inside an expression
  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  // failure and random numbers


  function automatic void note(string what);
    $display("note: %s at core edge %0d", what, core_edge);
  endfunction

  function automatic void fail(string why);
    if (finished)
      return;
    finished = 1;
    $display("BENCH FAIL: %s (test %s, %0d ps, core edge %0d)", why, test_name, now_ps(), core_edge);
    $finish;
  endfunction

  bit [63:0] rng_state = 64'h2545f4914f6cdd1d;

  function automatic bit [63:0] rand64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int unsigned urange(int unsigned lo, int unsigned hi);
    return lo + int'(rand64() % 64'(hi - lo + 1));
  endfunction

  function automatic bit chance(int unsigned percent);
    return (rand64() % 100) < percent;
  endfunction

  function automatic bit [63:0] mix(bit [63:0] x);
    x += 64'h9e3779b97f4a7c15;
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  // page table of the table walker

  int unsigned segment_version [bit [7:0]];
  int unsigned page_version [bit [63:0]];
  int fault_percent = 0;
  bit [1:0] region_size [4] = '{2'd0, 2'd1, 2'd2, 2'd3};

  function automatic bit [1:0] page_size(bit [51:0] ea);
    return region_size[ea[49:48]];
  endfunction

  // a segment that is set up again after its invalidation may take another slot
  bit [5:0] slot_override [bit [37:0]];

  function automatic bit [5:0] page_slot(bit [51:0] ea, bit [1:0] thread);
    bit [63:0] h;
    if (slot_override.exists({thread, ea[51:16]}))
      return slot_override[{thread, ea[51:16]}];
    h = mix({ea[51:16], 26'd0, thread});
    return h[5:0];
  endfunction

  function automatic bit [51:0] page_base(bit [51:0] ea, bit [1:0] size);
    case (size)
      2'd0: return ea;
      2'd1: return {ea[51:4], 4'd0};
      2'd2: return {ea[51:12], 12'd0};
      default: return {ea[51:22], 22'd0};
    endcase
  endfunction

  function automatic bit [63:0] page_key(bit [51:0] base, bit [1:0] size, bit [7:0] partition);
    return mix({base, size, 2'd0, partition});
  endfunction

  function automatic void translate(page_t p, output bit fault, output bit [5:0] slot, output bit [1:0] size,
                                    output bit [43:0] ra, output bit [5:0] attr);
    bit [51:0] base;
    bit [63:0] key;
    int unsigned sv;
    int unsigned pv;
    bit [63:0] h;
    size = page_size(p.ea);
    slot = page_slot(p.ea, p.thread);
    base = page_base(p.ea, size);
    key = page_key(base, size, p.partition);
    sv = segment_version.exists({p.thread, slot}) ? segment_version[{p.thread, slot}] : 0;
    pv = page_version.exists(key) ? page_version[key] : 0;
    h = mix(key ^ {30'd0, p.thread, sv[15:0], pv[15:0]});
    ra = h[43:0];
    attr = h[49:44];
    fault = (mix(h ^ 64'h5a5a) % 100) < fault_percent;
  endfunction

  // translations a hit may return, with the first lookup edge at which each may no longer hit
  allowed_t allowed [$];
  int allowed_head [bit [61:0]];
  int bench_inval_next = 1;

  function automatic void allow(page_t p, bit [43:0] ra4k, bit [1:0] size, bit [5:0] attr, bit [5:0] slot);
    allowed_t a;
    bit [61:0] key;
    int i;
    key = p;
    i = allowed_head.exists(key) ? allowed_head[key] : -1;
    while (i >= 0) begin
      if (allowed[i].bound == FOREVER && allowed[i].killer == 0 && allowed[i].ra == ra4k &&
          allowed[i].size == size && allowed[i].attr == attr && allowed[i].slot == slot)
        return;
      i = allowed[i].prev;
    end
    a.key = key;
    a.ra = ra4k;
    a.size = size;
    a.attr = attr;
    a.slot = slot;
    a.bound = FOREVER;
    a.killer = 0;
    a.prev = allowed_head.exists(key) ? allowed_head[key] : -1;
    allowed.push_back(a);
    allowed_head[key] = allowed.size() - 1;
  endfunction

  function automatic void mark_sets(bit [1:0] kind, bit [7:0] set, int id);
    foreach (allowed[i]) begin
      page_t p;
      p = allowed[i].key;
      if (covers(kind, set, p.ea[7:0]) && allowed[i].bound == FOREVER && allowed[i].killer == 0)
        allowed[i].killer = id;
    end
  endfunction

  function automatic void mark_segment(bit [5:0] slot, bit [1:0] thread, int id);
    foreach (allowed[i]) begin
      page_t p;
      p = allowed[i].key;
      if (p.thread == thread && allowed[i].slot == slot && allowed[i].bound == FOREVER && allowed[i].killer == 0)
        allowed[i].killer = id;
    end
  endfunction

  function automatic void resolve_kill(int id, int bound);
    foreach (allowed[i])
      if (allowed[i].killer == id) begin
        allowed[i].killer = 0;
        if (bound < allowed[i].bound)
          allowed[i].bound = bound;
      end
  endfunction

  function automatic void bound_all(int bound);
    foreach (allowed[i])
      if (bound < allowed[i].bound)
        allowed[i].bound = bound;
  endfunction

  function automatic void check_allowed(int e, bit [75:0] req, bit [55:0] rsp, int port);
    lookup_req_t q;
    lookup_rsp_t r;
    page_t p;
    bit [61:0] key;
    int i;
    q = req;
    r = rsp;
    p.ea = q.ea[63:12];
    p.thread = q.thread;
    p.partition = q.partition;
    key = p;
    if (!r.hit)
      return;
    i = allowed_head.exists(key) ? allowed_head[key] : -1;
    while (i >= 0) begin
      if (allowed[i].ra == r.ra && allowed[i].size == r.size && allowed[i].attr == r.attr && e < allowed[i].bound)
        return;
      i = allowed[i].prev;
    end
    fail($sformatf("port %0d hit at edge %0d returns ra %011h size %0d attr %02h for ea %013h thread %0d partition %02h, which the page table never gave or which an invalidation has removed",
                   port, e, r.ra, r.size, r.attr, p.ea, p.thread, p.partition));
  endfunction

  // core-domain agents

  int core_edge = 0;
  longint core_edge_ps = 0;
  obs_t obs;
  obs_t prev_obs;

  function automatic void core_posedge();
    core_edge++;
    core_edge_ps = now_ps();
  endfunction

  // load-store unit
  bit [75:0] lsu_queue [2][$];
  int lsu_rate [2] = '{0, 0};
  page_t pool [$];
  int pool_window = 0;
  sent_t in_flight [2][$];
  seen_t seen [2][$];
  bit collect = 0;
  seen_t collected [2][$];
  int accepted_edge [2] = '{NONE, NONE};
  longint lookups_accepted = 0;
  bit [1:0] lsu_source = 0;

  // table walker
  walk_t walks [$];
  bit [159:0] config_queue [$];
  bit [159:0] raw_fill_queue [$];
  int walk_latency_min = 4;
  int walk_latency_max = 30;
  bit walker_hold = 0;
  int miss_ready_mode = 0;
  int miss_ready_stretch = 0;
  bit [31:0] reply_value;
  bit [7:0] reply_register;
  int replies = 0;
  int fill_accepted_edge = NONE;
  longint fills_accepted = 0;
  int misses_received = 0;
  bit guard_fills = 0;
  int set_hold_until [SETS];
  int fill_busy_until [SETS];
  int hold_all_until = NONE;
  int fill_gap_percent = 0;
  int walker_slots = 0;
  int slots_taken = 0;
  int reads_accepted = 0;
  int channel_transfers = 0;

  // segment invalidation source
  bit [7:0] segment_queue [$];
  int segment_id = 0;
  int segment_load_edge = NONE;
  int segment_accept_edge = NONE;
  int segment_done_edge = NONE;
  int segment_done_count = 0;

  // fabric source
  fabric_item_t fabric_queue [$];
  fabric_event_t fabric_events [$];
  int fabric_gap_max = 0;
  int fabric_gap = 0;
  int fabric_presented_id = 0;
  bit fabric_presented = 0;
  int fabric_accepts = 0;
  int fabric_reset_request = 0;
  int fabric_reset_left = 0;
  longint fabric_fall_ps = -1;
  int fabric_edges_since_fall = 0;
  int fabric_edges_since_rise = 1000;
  int fabric_ready_low = 0;
  longint last_reset_activity_ps = 0;
  longint core_fall_ps = -1;
  longint core_rise_ps = -1;

  int last_fabric_accept_core_edge = NONE;

  // invalidation bookkeeping shared with the walker's guard
  function automatic void hold_sets(bit [1:0] kind, bit [7:0] set, int limit_edge);
    for (int s = 0; s < SETS; s++)
      if (covers(kind, set, s[7:0]))
        if (set_hold_until[s] < limit_edge)
          set_hold_until[s] = limit_edge;
  endfunction

  function automatic bit sets_busy(bit [1:0] kind, bit [7:0] set);
    for (int s = 0; s < SETS; s++)
      if (covers(kind, set, s[7:0]) && fill_busy_until[s] >= core_edge)
        return 1;
    return 0;
  endfunction

  function automatic bit [1:0] kind_of(bit [71:0] pkt);
    fabric_pkt_t f;
    f = pkt;
    if (f.opcode == 2'd1)
      return 2'd2;
    return (f.size == 2'd0) ? 2'd0 : (f.size == 2'd1) ? 2'd1 : 2'd2;
  endfunction

  // the page table changes when the invalidation is offered
  function automatic void fabric_offer(int id, bit [71:0] pkt);
    fabric_pkt_t f;
    f = pkt;
    if (f.opcode > 2'd1)
      return;
    if (f.opcode == 2'd0) begin
      bit [51:0] ea;
      bit [1:0] size;
      ea = f.va[51:0];
      size = page_size(ea);
      if (size == f.size) begin
        bit [63:0] key;
        key = page_key(page_base(ea, size), size, f.partition);
        page_version[key] = (page_version.exists(key) ? page_version[key] : 0) + 1;
      end
    end
    mark_sets(kind_of(pkt), f.va[7:0], id);
    if (guard_fills) begin
      if (kind_of(pkt) == 2'd2)
        hold_all_until = FOREVER;
      else
        hold_sets(kind_of(pkt), f.va[7:0], FOREVER);
    end
  endfunction

  function automatic void fabric_posedge();
    longint t;
    t = now_ps();
    fabric_edges_since_fall++;
    fabric_edges_since_rise++;

    // ready rules of the fabric side
    if (!finished && core_edge > 8) begin
      if (fabric_fall_ps >= 0 && fabric_edges_since_fall >= 4 && fabric_edges_since_rise < fabric_edges_since_fall &&
          fabric_edges_since_rise <= 2 && fabric_inval_ready)
        fail("fabric_inval_ready high while the fabric side is in reset");
      if (fabric_fall_ps >= 0 && fabric_edges_since_fall >= 4 && fabric_edges_since_rise > fabric_edges_since_fall &&
          fabric_inval_ready)
        fail("fabric_inval_ready high while the fabric side is in reset");
      if (!core_rst_n && core_fall_ps >= 0 && t >= core_fall_ps + 4 * core_period_ps + 6 * FABRIC_PERIOD_PS &&
          fabric_inval_ready)
        fail("fabric_inval_ready high while the core is in reset");
      if (fabric_inval_ready || !core_rst_n || !fabric_rst_n || t < last_reset_activity_ps + 40 * FABRIC_PERIOD_PS)
        fabric_ready_low = 0;
      else
        fabric_ready_low++;
      if (fabric_ready_low > 24)
        fail("fabric_inval_ready low for 24 fabric cycles outside reset");
    end

    if (fabric_inval_valid && fabric_inval_ready) begin
      fabric_event_t ev;
      ev = '0;
      ev.t = t;
      ev.pkt = fabric_inval_data;
      ev.id = fabric_presented_id;
      if (!core_rst_n || (core_fall_ps >= 0 && t > core_fall_ps && t < core_rise_ps + core_period_ps / 2 + core_period_ps))
        ev.discard = 1;
      else if (core_rise_ps >= 0 && core_rise_ps > core_fall_ps &&
               t <= core_rise_ps + core_period_ps / 2 + 2 * core_period_ps)
        ev.optional_packet = 1;
      if (fabric_fall_ps >= 0 && t > fabric_fall_ps && t <= fabric_fall_ps + 3 * FABRIC_PERIOD_PS) begin
        ev.optional_packet = 1;
        ev.unordered = 1;
      end
      if (!fabric_rst_n && t > fabric_fall_ps + 3 * FABRIC_PERIOD_PS)
        fail("fabric invalidation accepted while the fabric side is in reset");
      fabric_events.push_back(ev);
      fabric_accepts++;
      fabric_presented = 0;
      void'(fabric_queue.pop_front());
      fabric_inval_valid = 0;
    end
  endfunction

  function automatic void fabric_negedge();
    if (fabric_reset_request > 0) begin
      fabric_event_t ev;
      fabric_reset_left = fabric_reset_request;
      fabric_reset_request = 0;
      fabric_rst_n = 0;
      fabric_fall_ps = now_ps();
      fabric_edges_since_fall = 0;
      last_reset_activity_ps = now_ps();
      ev = '0;
      ev.t = now_ps();
      ev.reset_event = 1;
      fabric_events.push_back(ev);
    end else if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      if (fabric_reset_left == 0) begin
        fabric_rst_n = 1;
        fabric_edges_since_rise = 0;
        last_reset_activity_ps = now_ps();
      end
    end

    if (!fabric_inval_valid && !fabric_presented) begin
      if (fabric_gap > 0) begin
        fabric_gap--;
      end else if (fabric_queue.size() > 0 &&
                   !(guard_fills && sets_busy(kind_of(fabric_queue[0].pkt), fabric_queue[0].pkt[7:0]))) begin
        fabric_inval_data = fabric_queue[0].pkt;
        fabric_inval_valid = 1;
        fabric_presented = 1;
        fabric_presented_id = fabric_queue[0].id;
        fabric_offer(fabric_queue[0].id, fabric_queue[0].pkt);
        fabric_gap = (fabric_gap_max > 0) ? urange(0, fabric_gap_max) : 0;
      end
    end
  endfunction

  // the core side learns of fabric events in edge order
  function automatic void deliver_fabric_events();
    while (fabric_events.size() > 0 && fabric_events[0].t < core_edge_ps) begin
      fabric_event_t ev;
      int hi;
      ev = fabric_events.pop_front();
      if (ev.reset_event) begin
        hi = core_edge + int'((ev.t + 3 * FABRIC_PERIOD_PS + 4 * core_period_ps - core_edge_ps) / core_period_ps);
        void'(models.add_fabric_reset(core_edge, hi));
        bound_all(hi);
        hold_all_until = core_edge + 24;
        continue;
      end
      last_fabric_accept_core_edge = core_edge;
      hi = core_edge + int'((ev.t + 12 * core_period_ps - core_edge_ps) / core_period_ps);
      if (ev.discard) begin
        resolve_kill(ev.id, core_edge);
        if (ev.pkt[71:70] <= 2'd1)
          for (int s = 0; s < SETS; s++)
            if (covers(kind_of(ev.pkt), ev.pkt[7:0], s[7:0]) && set_hold_until[s] == FOREVER)
              set_hold_until[s] = core_edge;
        if (kind_of(ev.pkt) == 2'd2 && hold_all_until == FOREVER)
          hold_all_until = core_edge;
        continue;
      end
      if (ev.pkt[71:70] <= 2'd1) begin
        fabric_pkt_t f;
        f = ev.pkt;
        void'(models.add_inval(kind_of(ev.pkt), f.va[7:0], core_edge, hi, ev.optional_packet, ev.unordered));
        if (guard_fills) begin
          if (kind_of(ev.pkt) == 2'd2)
            hold_all_until = hi + 4;
          else
            for (int s = 0; s < SETS; s++)
              if (covers(kind_of(ev.pkt), f.va[7:0], s[7:0]))
                set_hold_until[s] = hi + 4;
        end
      end
      resolve_kill(ev.id, hi);
    end
  endfunction

  // one core cycle: drive the next inputs, then check the edge

  function automatic lookup_req_t random_request();
    page_t p;
    lookup_req_t q;
    int n;
    n = pool.size();
    if (n == 0)
      return '0;
    if (pool_window > 0 && pool_window < n)
      p = pool[n - 1 - urange(0, pool_window - 1)];
    else
      p = pool[urange(0, n - 1)];
    q.ea = {p.ea, 12'(rand64())};
    q.thread = p.thread;
    q.partition = p.partition;
    q.access = 2'(rand64());
    return q;
  endfunction

  function automatic void drive_inputs();
    // load-store unit
    for (int port = 0; port < 2; port++) begin
      logic v;
      logic [75:0] d;
      v = (port == 0) ? lookup0_req_valid : lookup1_req_valid;
      d = (port == 0) ? lookup0_req_data : lookup1_req_data;
      if (!v) begin
        if (lsu_queue[port].size() > 0) begin
          v = 1;
          d = lsu_queue[port][0];
          lsu_source[port] = 1;
        end else if (lsu_rate[port] > 0 && chance(lsu_rate[port]) && pool.size() > 0) begin
          v = 1;
          d = random_request();
          lsu_source[port] = 0;
        end
      end
      if (port == 0) begin
        lookup0_req_valid = v;
        lookup0_req_data = d;
      end else begin
        lookup1_req_valid = v;
        lookup1_req_data = d;
      end
    end

    // table walker
    if (!core_rst_n) begin
      walk_fill_valid = 0;
      walk_miss_ready = 0;
    end else begin
      // a configuration read waits for the previous reply, and fills may pass it
      if (!walk_fill_valid) begin
        if (raw_fill_queue.size() > 0) begin
          walk_fill_valid = 1;
          walk_fill_data = raw_fill_queue[0];
        end else if (config_queue.size() > 0 &&
                     !(config_queue[0][159:158] == OP_CFG_READ && reads_accepted != replies)) begin
          walk_fill_valid = 1;
          walk_fill_data = config_queue[0];
        end else if (!walker_hold && !(fill_gap_percent > 0 && chance(fill_gap_percent))) begin
          int pick;
          pick = -1;
          foreach (walks[i])
            if (walks[i].due <= core_edge + 1 &&
                !(guard_fills && (set_hold_until[walks[i].ea[7:0]] >= core_edge || hold_all_until >= core_edge))) begin
              pick = i;
              break;
            end
          if (pick >= 0) begin
            fill_pkt_t f;
            f = '0;
            f.opcode = walks[pick].fault ? OP_FAULT : OP_FILL;
            f.id = walks[pick].id;
            f.thread = walks[pick].thread;
            f.partition = walks[pick].partition;
            f.ea = walks[pick].ea;
            f.slot = walks[pick].slot;
            f.ra = walks[pick].ra;
            f.size = walks[pick].size;
            f.attr = walks[pick].attr;
            f.unused = 4'(rand64());
            f.value = 32'(rand64());
            walk_fill_valid = 1;
            walk_fill_data = f;
            fill_busy_until[walks[pick].ea[7:0]] = FOREVER;
            walks.delete(pick);
          end
        end
      end
      case (miss_ready_mode)
        0: walk_miss_ready = 1;
        1: walk_miss_ready = chance(50);
        3: walk_miss_ready = 0;
        default: begin
          if (miss_ready_stretch > 0) begin
            miss_ready_stretch--;
          end else begin
            walk_miss_ready = !walk_miss_ready;
            miss_ready_stretch = walk_miss_ready ? urange(1, 40) : urange(1, 120);
          end
        end
      endcase
      if (walker_slots > 0 && slots_taken >= walker_slots)
        walk_miss_ready = 0;
    end

    // segment invalidation source
    if (!core_rst_n) begin
      segment_inval_valid = 0;
    end else if (!segment_inval_valid && segment_queue.size() > 0) begin
      segment_inval_valid = 1;
      segment_inval_data = segment_queue[0];
      segment_id = bench_inval_next++;
      segment_version[{segment_queue[0][1:0], segment_queue[0][7:2]}] =
        (segment_version.exists({segment_queue[0][1:0], segment_queue[0][7:2]}) ?
         segment_version[{segment_queue[0][1:0], segment_queue[0][7:2]}] : 0) + 1;
      mark_segment(segment_queue[0][7:2], segment_queue[0][1:0], segment_id);
    end

    obs.rst_n = core_rst_n;
    obs.lk_valid = {lookup1_req_valid, lookup0_req_valid};
    obs.lk_data[0] = lookup0_req_data;
    obs.lk_data[1] = lookup1_req_data;
    obs.seg_valid = segment_inval_valid;
    obs.seg_data = segment_inval_data;
    obs.fill_valid = walk_fill_valid;
    obs.fill_data = walk_fill_data;
    obs.miss_ready = walk_miss_ready;
  endfunction

  function automatic void sample_outputs();
    obs.lk_ready = {lookup1_req_ready, lookup0_req_ready};
    obs.rsp_valid = {lookup1_rsp_valid, lookup0_rsp_valid};
    obs.rsp_data[0] = lookup0_rsp_data;
    obs.rsp_data[1] = lookup1_rsp_data;
    obs.seg_ready = segment_inval_ready;
    obs.seg_done = segment_inval_done;
    obs.fill_ready = walk_fill_ready;
    obs.miss_valid = walk_miss_valid;
    obs.miss_data = walk_miss_data;
  endfunction

  function automatic void observe();
    int k;
    k = core_edge;

    // load-store unit transfers and results
    for (int port = 0; port < 2; port++) begin
      if (obs.lk_valid[port] && prev_obs.lk_ready[port]) begin
        sent_t s;
        s.e = k;
        s.req = obs.lk_data[port];
        in_flight[port].push_back(s);
        accepted_edge[port] = k;
        lookups_accepted++;
        if (lsu_source[port] && lsu_queue[port].size() > 0)
          void'(lsu_queue[port].pop_front());
        if (port == 0)
          lookup0_req_valid = 0;
        else
          lookup1_req_valid = 0;
      end
      while (in_flight[port].size() > 0 && in_flight[port][0].e < k - 4)
        void'(in_flight[port].pop_front());
      if (obs.rsp_valid[port]) begin
        if (in_flight[port].size() == 0 || in_flight[port][0].e != k - 4) begin
          fail($sformatf("lookup%0d result with no request sampled at edge %0d", port, k - 4));
        end else begin
          seen_t r;
          check_allowed(k - 4, in_flight[port][0].req, obs.rsp_data[port], port);
          r.e = k - 4;
          r.req = in_flight[port][0].req;
          r.rsp = obs.rsp_data[port];
          seen[port].push_back(r);
          if (collect)
            collected[port].push_back(r);
          if (seen[port].size() > 64)
            void'(seen[port].pop_front());
          void'(in_flight[port].pop_front());
        end
      end
    end

    // table walker
    if (obs.fill_valid && prev_obs.fill_ready) begin
      fill_pkt_t f;
      f = obs.fill_data;
      if (raw_fill_queue.size() > 0 && raw_fill_queue[0] == obs.fill_data)
        void'(raw_fill_queue.pop_front());
      else if (f.opcode >= OP_CFG_WRITE && config_queue.size() > 0)
        void'(config_queue.pop_front());
      if (f.opcode == OP_FILL) begin
        fill_accepted_edge = k;
        fills_accepted++;
        fill_busy_until[f.ea[7:0]] = k + 8;
      end else if (f.opcode == OP_FAULT) begin
        fill_busy_until[f.ea[7:0]] = k + 8;
      end else if (f.opcode == OP_CFG_READ) begin
        reads_accepted++;
      end
      if (f.opcode <= OP_FAULT && slots_taken > 0)
        slots_taken--;
      channel_transfers++;
      walk_fill_valid = 0;
    end
    if (prev_obs.miss_valid && obs.miss_ready && core_rst_n) begin
      miss_pkt_t m;
      m = prev_obs.miss_data;
      channel_transfers++;
      if (m.opcode == 2'd1) begin
        reply_value = prev_obs.miss_data[31:0];
        reply_register = prev_obs.miss_data[73:66];
        replies++;
      end else begin
        walk_t w;
        page_t p;
        p.ea = m.ea;
        p.thread = m.thread;
        p.partition = m.partition;
        w.id = m.id;
        w.ea = m.ea;
        w.thread = m.thread;
        w.partition = m.partition;
        w.due = k + urange(walk_latency_min, walk_latency_max);
        translate(p, w.fault, w.slot, w.size, w.ra, w.attr);
        if (!w.fault)
          allow(p, fracture(w.ra, w.size, m.ea), w.size, w.attr, w.slot);
        case (w.size)
          2'd1: w.ra[3:0] = 4'(rand64());
          2'd2: w.ra[11:0] = 12'(rand64());
          2'd3: w.ra[21:0] = 22'(rand64());
          default: ;
        endcase
        walks.push_back(w);
        misses_received++;
        slots_taken++;
      end
    end

    // segment invalidation source
    if (obs.seg_ready) begin
      segment_load_edge = k;
      resolve_kill(segment_id, k - 2);
    end
    if (obs.seg_valid && prev_obs.seg_ready) begin
      segment_accept_edge = k;
      void'(segment_queue.pop_front());
      segment_inval_valid = 0;
    end
    if (obs.seg_done) begin
      segment_done_edge = k;
      segment_done_count++;
    end
  endfunction

  // each edge is checked once, here; the test program runs after it in the same
  // time step and the inputs for the next edge are driven a quarter period later
  event observed;

  int trace_from = -1;
  int trace_to = -1;

  int dump_set = -1;
  int dump_from = -1;
  int dump_to = -1;

  function automatic void dump_model_set();
    foreach (models.hyp[h]) begin
      erat_model m;
      m = models.hyp[h];
      for (int w = 0; w < ways; w++)
        $display("model %0d edge %0d set %0d way %0d: valid %0d tag %011h thread %0d partition %02h slot %0d plru %02h",
                 h, core_edge, dump_set, w, m.entries[dump_set][w].valid, m.entries[dump_set][w].tag,
                 m.entries[dump_set][w].thread, m.entries[dump_set][w].partition, m.entries[dump_set][w].slot,
                 m.plru[dump_set]);
      foreach (m.sw[i])
        $display("model %0d sweep %0d: o %0d accepted at %0d slot %0d thread %0d applied %0d done %0d",
                 h, m.sw[i].serial, m.sw[i].o, m.sw[i].accept_edge, m.sw[i].slot, m.sw[i].thread,
                 m.sw[i].applied_sets, m.sw[i].done);
    end
  endfunction

  function automatic void core_negedge();
    sample_outputs();
    if (core_edge >= dump_from && core_edge <= dump_to && dump_set >= 0)
      dump_model_set();
    if (core_edge >= trace_from && core_edge <= trace_to)
      $display("trace %0d: in lk %b %019h %019h fill %b %040h seg %b mr %b | out rdy %b rsp %b %014h %014h fr %b miss %b %020h segr %b done %b",
               core_edge, obs.lk_valid, obs.lk_data[0], obs.lk_data[1], obs.fill_valid, obs.fill_data, obs.seg_valid,
               obs.miss_ready, obs.lk_ready, obs.rsp_valid, obs.rsp_data[0], obs.rsp_data[1], obs.fill_ready,
               obs.miss_valid, obs.miss_data, obs.seg_ready, obs.seg_done);
    deliver_fabric_events();
    if (!models.step(core_edge, obs))
      fail(models.error_text);
    if (core_edge >= RESET_SETTLED_EDGE)
      observe();
    prev_obs = obs;
    ->observed;
  endfunction

  task automatic cycle();
    @(observed);
  endtask

  task automatic idle(int n);
    repeat (n) cycle();
  endtask

  // shared test steps

  function automatic page_t make_page(int set, int segment, int index, int thread, int partition, int region);
    page_t p;
    p.ea = {2'b00, 2'(region), 32'(segment), 8'(index), 8'(set)};
    p.thread = 2'(thread);
    p.partition = 8'(partition);
    return p;
  endfunction

  function automatic bit [75:0] request(page_t p, int access);
    lookup_req_t q;
    q.ea = {p.ea, 12'(rand64())};
    q.thread = p.thread;
    q.partition = p.partition;
    q.access = 2'(access);
    return q;
  endfunction

  function automatic int model_way(page_t p);
    erat_model m;
    int s;
    m = models.model();
    s = p.ea[7:0];
    for (int w = 0; w < ways; w++)
      if (m.entries[s][w].valid && m.entries[s][w].tag == p.ea[51:8] && m.entries[s][w].thread == p.thread &&
          m.entries[s][w].partition == p.partition)
        return w;
    return -1;
  endfunction

  // the result that a hit on p must return, from the page table as it stands
  function automatic lookup_rsp_t expected_hit(page_t p, int way);
    lookup_rsp_t r;
    bit fault;
    bit [5:0] slot;
    bit [1:0] size;
    bit [43:0] ra;
    bit [5:0] attr;
    translate(p, fault, slot, size, ra, attr);
    r.hit = 1;
    r.way = 3'(way);
    r.ra = fracture(ra, size, p.ea);
    r.size = size;
    r.attr = attr;
    return r;
  endfunction

  function automatic int ways_holding(page_t p);
    erat_model m;
    int s;
    int n;
    m = models.model();
    s = p.ea[7:0];
    n = 0;
    for (int w = 0; w < ways; w++)
      if (m.entries[s][w].valid && m.entries[s][w].tag == p.ea[51:8] && m.entries[s][w].thread == p.thread &&
          m.entries[s][w].partition == p.partition)
        n++;
    return n;
  endfunction

  task automatic wait_quiet(int limit);
    int n;
    n = 0;
    while (!(model_quiet() && walks.size() == 0 && !walk_fill_valid && config_queue.size() == 0 &&
             raw_fill_queue.size() == 0 && lsu_queue[0].size() == 0 && lsu_queue[1].size() == 0 &&
             !lookup0_req_valid && !lookup1_req_valid && fabric_queue.size() == 0 && !fabric_inval_valid &&
             fabric_events.size() == 0 && segment_queue.size() == 0 && !segment_inval_valid)) begin
      cycle();
      n++;
      if (n > limit)
        fail($sformatf("block not idle after %0d cycles (%0d open timings, %0d walks)", limit,
                       models.hyp.size(), walks.size()));
    end
  endtask

  task automatic lookup_pair(bit [75:0] r0, bit v0, bit [75:0] r1, bit v1);
    int start;
    start = core_edge;
    if (v0)
      lsu_queue[0].push_back(r0);
    if (v1)
      lsu_queue[1].push_back(r1);
    do begin
      cycle();
      if (core_edge > start + 100)
        fail("lookup not accepted within 100 cycles");
    end while (lsu_queue[0].size() > 0 || lsu_queue[1].size() > 0);
  endtask

  task automatic lookup(int port, page_t p);
    if (port == 0)
      lookup_pair(request(p, 0), 1, '0, 0);
    else
      lookup_pair('0, 0, request(p, 0), 1);
  endtask

  // looks the page up until it hits
  task automatic install(page_t p);
    for (int tries = 0; tries < 20; tries++) begin
      lookup(0, p);
      idle(5);
      if (seen[0].size() > 0) begin
        lookup_rsp_t r;
        r = seen[0][seen[0].size() - 1].rsp;
        if (r.hit)
          return;
      end
      while (walks.size() > 0 || walk_fill_valid || !model_quiet())
        cycle();
    end
    fail($sformatf("page %013h not installed after 20 lookups", p.ea));
  endtask

  task automatic config_write(int n, int value);
    fill_pkt_t f;
    f = '0;
    f.opcode = OP_CFG_WRITE;
    f.partition = 8'(n);
    f.value = 32'(value);
    config_queue.push_back(f);
    while (config_queue.size() > 0)
      cycle();
  endtask

  task automatic config_read(int n, output bit [31:0] value);
    fill_pkt_t f;
    int prior;
    int start;
    f = '0;
    f.opcode = OP_CFG_READ;
    f.partition = 8'(n);
    prior = replies;
    start = core_edge;
    config_queue.push_back(f);
    while (replies == prior) begin
      cycle();
      if (core_edge > start + 2000)
        fail("configuration reply not received");
    end
    if (reply_register != 8'(n))
      fail($sformatf("reply for register %0d, expected %0d", reply_register, n));
    value = reply_value;
  endtask

  function automatic bit [71:0] page_packet(page_t p, int size);
    fabric_pkt_t f;
    f.opcode = 2'd0;
    f.size = 2'(size);
    f.partition = p.partition;
    f.va = {8'h00, p.ea};
    return f;
  endfunction

  function automatic bit [71:0] all_packet();
    fabric_pkt_t f;
    f = '0;
    f.opcode = 2'd1;
    f.va = 60'(rand64());
    return f;
  endfunction

  function automatic void fabric_send(bit [71:0] pkt);
    fabric_item_t it;
    it.pkt = pkt;
    it.id = bench_inval_next++;
    fabric_queue.push_back(it);
  endfunction

  task automatic wait_fabric_applied();
    int start;
    start = core_edge;
    while (fabric_queue.size() > 0 || fabric_inval_valid || fabric_events.size() > 0 || !model_quiet()) begin
      cycle();
      if (core_edge > start + 3000)
        fail("fabric invalidations not applied");
    end
  endtask

  task automatic core_reset(int cycles);
    core_rst_n = 0;
    core_fall_ps = now_ps();
    last_reset_activity_ps = now_ps();
    walks.delete();
    config_queue.delete();
    slots_taken = 0;
    reads_accepted = replies;
    segment_queue.delete();
    segment_inval_valid = 0;
    walk_fill_valid = 0;
    for (int s = 0; s < SETS; s++) begin
      fill_busy_until[s] = NONE;
      set_hold_until[s] = NONE;
    end
    hold_all_until = NONE;
    bound_all(core_edge + 1);
    idle(cycles);
    core_rst_n = 1;
    core_rise_ps = now_ps();
    last_reset_activity_ps = now_ps();
  endtask

  task automatic fabric_reset(int cycles);
    fabric_reset_request = cycles;
    while (fabric_reset_request > 0 || fabric_reset_left > 0)
      cycle();
  endtask

  // a page pool of `count` pages over the sets [set_lo, set_hi]
  function automatic void fill_pool(int count, int set_lo, int set_hi, int segments, int regions);
    for (int i = 0; i < count; i++)
      pool.push_back(make_page(urange(set_lo, set_hi), urange(1, segments), urange(0, 255), urange(0, 3),
                               urange(0, 1) ? 8'h3c : 8'ha5, urange(0, regions - 1)));
  endfunction

  // tests

  function automatic bit model_quiet();
    foreach (models.hyp[h]) begin
      erat_model m;
      m = models.hyp[h];
      if (m.missq.size() > 0 || m.reply_pending || m.fl.size() > 0 || m.lk.size() > 0 || m.inv.size() > 0 ||
          m.cw.size() > 0)
        return 0;
      for (int id = 0; id < IDS; id++)
        if (m.mt[id].in_use)
          return 0;
      if (m.current_sweep() >= 0)
        return 0;
    end
    return 1;
  endfunction

  task automatic fresh();
    lsu_rate = '{0, 0};
    walker_hold = 0;
    wait_quiet(4000);
    core_reset(8);
    idle(6);
    if (!models.settled())
      fail("model timings still open after a core reset");
  endtask

  task automatic hold_walk_of(page_t p);
    int start;
    start = core_edge;
    walker_hold = 1;
    lookup(0, p);
    while (walks.size() == 0) begin
      cycle();
      if (core_edge > start + 200)
        fail("miss request not received");
    end
  endtask

  task automatic release_walks();
    foreach (walks[i])
      walks[i].due = 0;
    walker_hold = 0;
  endtask

  task automatic repeat_lookups(int port, page_t p, int n);
    for (int i = 0; i < n; i++)
      lsu_queue[port].push_back(request(p, i));
  endtask

  function automatic bit [15:0] copy_mask(int copies);
    bit [15:0] m;
    m = '0;
    if (copies[0])
      m |= copy_instances[0];
    if (copies[1])
      m |= copy_instances[1];
    return m;
  endfunction

  // inverts one tag bit in every way whose stored page is p, in the chosen copies
  task automatic flip(int copies, page_t p);
    int prior;
    int want;
    int s;
    int found;
    s = p.ea[7:0];
    prior = erat_fault_pkg::flips_done;
    found = 0;
    for (int w = 0; w < ways; w++) begin
      entry_t e;
      e = models.model().entries[s][w];
      if (e.tag == p.ea[51:8] && e.partition == p.partition && e.thread == p.thread) begin
        found++;
        foreach (models.hyp[h])
          for (int c = 0; c < 2; c++)
            if (copies[c])
              models.hyp[h].entries[s][w].corrupt[c] = 1;
      end
    end
    if (found == 0)
      fail("flip of a page that no way holds");
    want = found * (copies[0] + copies[1]);
    erat_fault_pkg::flip_mask = copy_mask(copies);
    erat_fault_pkg::flip_set = p.ea[7:0];
    erat_fault_pkg::flip_match = {p.ea[51:8], p.partition, p.thread};
    erat_fault_pkg::flip_bit = 100;
    erat_fault_pkg::flip_serial++;
    cycle();
    if (erat_fault_pkg::flips_done != prior + want)
      fail($sformatf("macro model flipped %0d ways, expected %0d", erat_fault_pkg::flips_done - prior, want));
    idle(2);
  endtask

  bit [15:0] copy_instances [2];

  task automatic calibrate_copies();
    page_t a;
    page_t b;
    a = make_page(17, 90, 1, 0, 8'h3c, 0);
    b = make_page(99, 90, 2, 0, 8'h3c, 0);
    wait_quiet(2000);
    lookup_pair(request(a, 0), 1, request(b, 0), 1);
    idle(8);
    wait_quiet(2000);
    copy_instances[0] = '0;
    copy_instances[1] = '0;
    lookup_pair(request(a, 0), 1, request(b, 0), 1);
    idle(4);
    for (int i = 0; i < erat_fault_pkg::instances && i < 16; i++) begin
      if (erat_fault_pkg::last_read[i] == 8'd17)
        copy_instances[0][i] = 1;
      else if (erat_fault_pkg::last_read[i] == 8'd99)
        copy_instances[1][i] = 1;
    end
    if ($countones(copy_instances[0]) != ways / 2 || $countones(copy_instances[1]) != ways / 2)
      fail($sformatf("could not tell the entry-array copies apart (%0d macros, masks %04h %04h)",
                     erat_fault_pkg::instances, copy_instances[0], copy_instances[1]));
    wait_quiet(2000);
  endtask

  task automatic read_expect(int n, int value);
    bit [31:0] v;
    config_read(n, v);
    if (v != 32'(value))
      fail($sformatf("register %0d reads %0d, expected %0d", n, v, value));
  endtask

  // workload

  task automatic test_workload();
    int window;
    longint lookups0;
    longint fills0;
    int written0;
    int stale0;
    int fabric0;
    int next_page;
    real rate;
    longint got;
    longint fills;
    erat_model m;

    window = 12000;
    walk_latency_min = 20;
    walk_latency_max = 60;
    fill_pool(600, 0, 127, 24, 1);
    pool_window = 0;
    lsu_rate = '{100, 100};
    next_page = 0;
    for (int i = 0; i < 3000; i++) begin
      cycle();
      if (i % 40 == 0)
        fabric_send(page_packet(make_page(urange(128, 255), 300, urange(0, 255), urange(0, 3), 8'h3c, 0), 0));
    end

    walker_hold = 1;
    idle(3);
    lookups0 = lookups_accepted;
    fills0 = fills_accepted;
    m = models.model();
    written0 = m.fills_written;
    stale0 = m.fills_stale;
    fabric0 = fabric_accepts;
    walker_hold = 0;
    for (int i = 0; i < window - 3; i++) begin
      // a new page every 24 cycles keeps fills at a steady rate
      if (i % 24 == 0) begin
        pool.push_back(make_page(urange(0, 127), 25 + next_page / 256, next_page % 256, urange(0, 3), 8'h5a, 0));
        lsu_queue[i / 24 % 2].push_back(request(pool[pool.size() - 1], 0));
        next_page++;
      end
      if (i % 40 == 0)
        fabric_send(page_packet(make_page(urange(128, 255), 300, urange(0, 255), urange(0, 3), 8'h3c, 0), 0));
      cycle();
    end
    walker_hold = 1;
    idle(3);
    got = lookups_accepted - lookups0;
    fills = fills_accepted - fills0;
    rate = 100.0 * real'(got) / (2.0 * real'(window - 2 * fills));
    m = models.model();
    $display("workload: %0d cycles, %0d lookups accepted, %0d fills accepted, %0d written, %0d stale, %0d page invalidations",
             window, got, fills, m.fills_written - written0, m.fills_stale - stale0, fabric_accepts - fabric0);
    if (m.fills_written - written0 < 200)
      fail("fewer than 200 fills written in the workload window");
    if (m.fills_stale != stale0)
      fail("fills made stale by unrelated page invalidations");
    if (fabric_accepts - fabric0 < window / 40 - 2)
      fail("page invalidations not issued every 40 cycles");
    $display("FIGURE lookup_rate_pct %0.2f", rate);
    $display("FIGURE cycles %0d", window);
    walker_hold = 0;
    lsu_rate = '{0, 0};
  endtask

  // ordering

  task automatic case_both_ports_one_set();
    page_t p [8];
    page_t q;
    fresh();
    for (int i = 0; i < ways; i++) begin
      p[i] = make_page(40, 7, i, 0, 8'h3c, 0);
      install(p[i]);
      if (model_way(p[i]) != i)
        fail("fills did not take the lowest invalid way");
    end
    for (int t = 0; t < 12; t++) begin
      int a;
      int b;
      a = urange(0, ways - 1);
      b = urange(0, ways - 1);
      lookup_pair(request(p[a], 0), 1, request(p[b], 1), 1);
      idle(urange(0, 6));
      if (t % 3 == 2) begin
        q = make_page(40, 8, t, 0, 8'h3c, 0);
        install(q);
        for (int i = 0; i < ways; i++)
          lookup_pair(request(p[i], 0), 1, request(p[ways - 1 - i], 0), 1);
      end
    end
    // both ports miss on different pages of one set at one edge
    lookup_pair(request(make_page(40, 9, 1, 0, 8'h3c, 0), 0), 1, request(make_page(40, 9, 2, 0, 8'h3c, 0), 3), 1);
    wait_quiet(2000);
  endtask

  task automatic case_equal_misses();
    page_t q;
    int prior;
    fresh();
    for (int t = 0; t < 4; t++) begin
      q = make_page(60 + t, 11, t, t, 8'ha5, t % 2);
      prior = misses_received;
      lookup_pair(request(q, 1), 1, request(q, 2), 1);
      idle(30);
      wait_quiet(2000);
      if (misses_received != prior + 1)
        fail("equal misses on both ports did not make exactly one miss request");
      lookup_pair(request(q, 0), 1, request(q, 0), 1);
      idle(6);
    end
    // a miss that joins an outstanding one
    q = make_page(70, 11, 9, 2, 8'ha5, 0);
    walker_hold = 1;
    lookup(0, q);
    idle(12);
    lookup_pair(request(q, 3), 1, request(q, 1), 1);
    idle(10);
    release_walks();
    wait_quiet(2000);
  endtask

  task automatic case_lookup_meets_fill(bit full);
    page_t p [8];
    page_t q;
    int victim;
    int filled;
    erat_model m;
    fresh();
    filled = full ? ways : 3;
    for (int i = 0; i < filled; i++) begin
      p[i] = make_page(80, 12, i, 1, 8'h3c, 0);
      install(p[i]);
    end
    for (int i = 0; i < 3; i++)
      lookup(i % 2, p[i]);
    q = make_page(80, 13, 1, 1, 8'h3c, 0);
    hold_walk_of(q);
    wait_quiet_walks();
    m = models.model();
    victim = full ? plru_victim(m.plru[80], ways) : filled;
    repeat_lookups(0, q, 14);
    repeat_lookups(1, full ? p[victim] : p[0], 14);
    idle(3);
    release_walks();
    idle(30);
    wait_quiet(2000);
    for (int i = 0; i < filled; i++)
      lookup(0, p[i]);
    wait_quiet(2000);
  endtask

  task automatic wait_quiet_walks();
    int start;
    start = core_edge;
    while (!model_quiet_but_walks()) begin
      cycle();
      if (core_edge > start + 500)
        fail("miss not settled");
    end
  endtask

  function automatic bit model_quiet_but_walks();
    erat_model m;
    if (!models.settled())
      return 0;
    m = models.model();
    return m.missq.size() == 0 && m.lk.size() == 0 && m.fl.size() == 0;
  endfunction

  task automatic case_hit_update_meets_fill();
    page_t p [8];
    page_t q;
    fresh();
    for (int i = 0; i < ways; i++) begin
      p[i] = make_page(90, 14, i, 2, 8'ha5, 0);
      install(p[i]);
    end
    for (int t = 0; t < 3; t++) begin
      q = make_page(90, 15, t, 2, 8'ha5, 0);
      hold_walk_of(q);
      wait_quiet_walks();
      repeat_lookups(0, p[urange(0, ways - 1)], 10);
      repeat_lookups(1, p[urange(0, ways - 1)], 10);
      idle(2);
      release_walks();
      idle(20);
      wait_quiet(2000);
      for (int i = 0; i < ways; i++)
        lookup_pair(request(p[i], 0), 1, request(q, 0), 1);
      wait_quiet(2000);
    end
  endtask

  task automatic case_two_fills_one_set(bit full);
    page_t p [8];
    page_t q [2];
    int filled;
    fresh();
    filled = full ? ways : ways - 3;
    for (int i = 0; i < filled; i++) begin
      p[i] = make_page(100, 16, i, 3, 8'h3c, 0);
      install(p[i]);
    end
    q[0] = make_page(100, 17, 1, 3, 8'h3c, 0);
    q[1] = make_page(100, 17, 2, 3, 8'h3c, 0);
    walker_hold = 1;
    lookup(0, q[0]);
    lookup(1, q[1]);
    while (walks.size() < 2)
      cycle();
    release_walks();
    idle(20);
    wait_quiet(2000);
    if (fill_accepted_edge == NONE)
      fail("fills not accepted");
    for (int i = 0; i < filled; i++)
      lookup_pair(request(p[i], 0), 1, request(q[i % 2], 0), 1);
    wait_quiet(2000);
  endtask

  // an invalidation of the page being filled, accepted at a sweep of times around the fill
  task automatic case_inval_across_fill(int kind);
    page_t p;
    page_t q;
    for (int n = 0; n < (kind == 0 ? 60 : 14); n++) begin
      int accepts;
      int j;
      j = (kind == 0) ? (n % 27) - 13 : 2 * n - 13;
      if (n >= 54)
        j = 100 + n % 3;
      fresh();
      idle(n % 3);
      config_write(0, 1);
      p = make_page(110, 18, j + 20, 0, 8'h3c, 0);
      q = make_page(110, 19, j + 20, 0, 8'h3c, 0);
      install(p);
      hold_walk_of(q);
      wait_quiet_walks();
      accepts = fabric_accepts;
      if (j >= 100) begin
        // the packet is offered a few edges before the fill, without waiting for its acceptance
        fabric_send(kind == 2 ? all_packet() : page_packet(q, kind));
        idle(j - 100);
        release_walks();
      end else if (j < 0) begin
        fabric_send(kind == 2 ? all_packet() : page_packet(q, kind));
        while (fabric_accepts == accepts)
          cycle();
        idle(-j - 1);
        release_walks();
      end else begin
        release_walks();
        idle(j);
        fabric_send(kind == 2 ? all_packet() : page_packet(q, kind));
      end
      idle(40);
      note($sformatf("invalidation of kind %0d accepted %0d edges after the fill", kind,
                     last_fabric_accept_core_edge - fill_accepted_edge));
      wait_quiet(3000);
      lookup_pair(request(q, 0), 1, request(p, 0), 1);
      idle(30);
      wait_quiet(3000);
      lookup_pair(request(q, 0), 1, request(p, 0), 1);
      idle(8);
    end
  endtask

  task automatic case_lookup_meets_inval(int kind);
    page_t p;
    page_t n;
    int start;
    fresh();
    p = make_page(120, 20, kind, 1, 8'ha5, 0);
    n = make_page(kind == 1 ? 121 : 140, 20, kind, 1, 8'ha5, 0);
    install(p);
    install(n);
    start = core_edge;
    repeat_lookups(0, p, 40);
    repeat_lookups(1, n, 40);
    idle(6);
    fabric_send(kind == 2 ? all_packet() : page_packet(p, kind));
    while (lsu_queue[0].size() > 0)
      cycle();
    wait_quiet(3000);
    begin
      int last_hit;
      int first_miss;
      last_hit = NONE;
      first_miss = NONE;
      foreach (seen[0][i]) begin
        lookup_rsp_t r;
        r = seen[0][i].rsp;
        if (seen[0][i].e < start)
          continue;
        if (r.hit && first_miss == NONE)
          last_hit = seen[0][i].e;
        if (!r.hit && first_miss == NONE && last_hit != NONE)
          first_miss = seen[0][i].e;
      end
      note($sformatf("invalidation of kind %0d accepted at %0d, applied after %0d and at or before %0d", kind,
                     last_fabric_accept_core_edge, last_hit, first_miss));
    end
  endtask

  // port 0 pins the applying edge with a page it hits every cycle, while port 1
  // misses once on another page of the set at a sweep of times around it
  task automatic case_miss_at_applying_edge();
    page_t p;
    page_t q;
    for (int j = -8; j < 6; j++) begin
      int start;
      fresh();
      p = make_page(130, 60, j + 8, 0, 8'h3c, 0);
      q = make_page(130, 61, j + 8, 0, 8'h3c, 0);
      install(p);
      start = core_edge;
      repeat_lookups(0, p, 30);
      idle(3);
      if (j < 0) begin
        lsu_queue[1].push_back(request(q, 0));
        idle(-j);
        fabric_send(page_packet(p, 0));
      end else begin
        fabric_send(page_packet(p, 0));
        idle(j);
        lsu_queue[1].push_back(request(q, 0));
      end
      while (lsu_queue[0].size() > 0)
        cycle();
      wait_quiet(3000);
      begin
        int last_hit;
        int first_miss;
        last_hit = NONE;
        first_miss = NONE;
        foreach (seen[0][i]) begin
          lookup_rsp_t r;
          r = seen[0][i].rsp;
          if (seen[0][i].e < start)
            continue;
          if (r.hit && first_miss == NONE)
            last_hit = seen[0][i].e;
          if (!r.hit && first_miss == NONE && last_hit != NONE)
            first_miss = seen[0][i].e;
        end
        note($sformatf("miss allocated at %0d, invalidation applied after %0d and at or before %0d",
                       accepted_edge[1] + 5, last_hit, first_miss));
      end
      lookup_pair(request(q, 0), 1, request(q, 0), 1);
      wait_quiet(3000);
    end
  endtask

  task automatic test_ordering();
    case_both_ports_one_set();
    case_equal_misses();
    for (int v = 0; v < 2; v++)
      case_lookup_meets_fill(v);
    case_hit_update_meets_fill();
    for (int v = 0; v < 2; v++)
      case_two_fills_one_set(v);
    for (int kind = 0; kind < 3; kind++)
      case_lookup_meets_inval(kind);
    for (int kind = 0; kind < 3; kind++)
      case_inval_across_fill(kind);
    case_miss_at_applying_edge();
    fresh();
  endtask

  // random traffic

  task automatic random_traffic(int cycles, int inval_per_mille, int segment_per_mille, int config_per_mille);
    for (int i = 0; i < cycles; i++) begin
      if (chance(5) && pool.size() > 0) begin
        pool.delete(urange(0, pool.size() - 1));
        fill_pool(1, 0, 63, 6, 4);
      end
      if (urange(0, 999) < inval_per_mille && fabric_queue.size() < 3) begin
        if (chance(2))
          fabric_send(all_packet());
        else if (chance(3))
          fabric_send({2'd2 + 2'(urange(0, 1)), 70'(rand64())});
        else
          fabric_send(page_packet(pool[urange(0, pool.size() - 1)], urange(0, 9) < 7 ? 0 : urange(1, 2)));
      end
      if (urange(0, 999) < segment_per_mille && segment_queue.size() == 0) begin
        page_t p;
        p = pool[urange(0, pool.size() - 1)];
        segment_queue.push_back({page_slot(p.ea, p.thread), p.thread});
      end
      if (urange(0, 999) < config_per_mille && config_queue.size() == 0) begin
        fill_pkt_t f;
        f = '0;
        f.opcode = chance(50) ? OP_CFG_READ : OP_CFG_WRITE;
        f.partition = 8'(urange(0, 5));
        if (f.partition == 8'd5)
          f.partition = 8'(rand64());
        f.value = 32'(rand64());
        if (f.opcode == OP_CFG_WRITE && (f.partition == 8'd2 || f.partition == 8'd3) && chance(50))
          f.partition = 8'd0;
        config_queue.push_back(f);
      end
      cycle();
    end
  endtask

  task automatic test_random();
    fault_percent = 5;
    walk_latency_min = 2;
    walk_latency_max = 40;
    miss_ready_mode = 1;
    guard_fills = 1;
    fabric_gap_max = 3;
    fill_pool(260, 0, 63, 6, 4);
    pool_window = 0;
    lsu_rate = '{60, 60};
    random_traffic(14000, 12, 1, 3);
    lsu_rate = '{0, 0};
  endtask

  // every set

  localparam int PROBE_MISS = -2;
  localparam int PROBE_HIT = -1;

  function automatic page_t page_of(bit [75:0] req);
    lookup_req_t q;
    page_t p;
    q = req;
    p.ea = q.ea[63:12];
    p.thread = q.thread;
    p.partition = q.partition;
    return p;
  endfunction

  task automatic drain_lookups();
    int start;
    start = core_edge;
    while (lsu_queue[0].size() > 0 || lsu_queue[1].size() > 0 || lookup0_req_valid || lookup1_req_valid ||
           in_flight[0].size() > 0 || in_flight[1].size() > 0) begin
      cycle();
      if (core_edge > start + 2000)
        fail("lookups not drained");
    end
    collected[0].delete();
    collected[1].delete();
  endtask

  // one lookup per page, on the given port, each result checked against want
  // (a way, PROBE_HIT or PROBE_MISS)
  task automatic probe(page_t list [$], int want [$], int port_of [$]);
    int order [2][$];
    int start;
    drain_lookups();
    collect = 1;
    foreach (list[i]) begin
      lsu_queue[port_of[i]].push_back(request(list[i], 0));
      order[port_of[i]].push_back(i);
    end
    start = core_edge;
    while (collected[0].size() < order[0].size() || collected[1].size() < order[1].size()) begin
      cycle();
      if (core_edge > start + list.size() + 200)
        fail("probe lookups not answered");
    end
    collect = 0;
    for (int port = 0; port < 2; port++)
      foreach (order[port][j]) begin
        lookup_rsp_t r;
        int i;
        i = order[port][j];
        r = collected[port][j].rsp;
        if (page_of(collected[port][j].req) != list[i])
          fail("probe results out of order");
        if (want[i] == PROBE_MISS && r.hit)
          fail($sformatf("port %0d hit in way %0d for ea %013h thread %0d, which must miss in set %0d",
                         port, r.way, list[i].ea, list[i].thread, list[i].ea[7:0]));
        if (want[i] != PROBE_MISS && !r.hit)
          fail($sformatf("port %0d missed ea %013h thread %0d, which must hit in set %0d", port, list[i].ea,
                         list[i].thread, list[i].ea[7:0]));
        if (want[i] >= 0 && r.way != 3'(want[i]))
          fail($sformatf("port %0d hit ea %013h in way %0d of set %0d, expected way %0d", port, list[i].ea, r.way,
                         list[i].ea[7:0], want[i]));
      end
    collected[0].delete();
    collected[1].delete();
  endtask

  // pages are looked up until each one hits, six at a time so that their misses find
  // free IDs, and the first hit of each is checked against want (a way or PROBE_HIT)
  task automatic converge(page_t list [$], int want [$]);
    int where [bit [61:0]];
    bit done [];
    int active [$];
    int next;
    int turn;
    int left;
    int start;
    drain_lookups();
    done = new[list.size()];
    foreach (list[i])
      where[list[i]] = i;
    next = 0;
    while (next < list.size() && active.size() < 6)
      active.push_back(next++);
    left = list.size();
    turn = 0;
    start = core_edge;
    collect = 1;
    while (left > 0) begin
      for (int port = 0; port < 2; port++)
        if (lsu_queue[port].size() == 0 && active.size() > 0) begin
          lsu_queue[port].push_back(request(list[active[turn % active.size()]], 0));
          turn++;
        end
      cycle();
      for (int port = 0; port < 2; port++)
        while (collected[port].size() > 0) begin
          seen_t r;
          lookup_rsp_t rsp;
          int i;
          r = collected[port].pop_front();
          rsp = r.rsp;
          i = where[page_of(r.req)];
          if (!rsp.hit || done[i])
            continue;
          if (want[i] >= 0 && rsp.way != 3'(want[i]))
            fail($sformatf("ea %013h filled into way %0d of set %0d, expected way %0d", list[i].ea, rsp.way,
                           list[i].ea[7:0], want[i]));
          done[i] = 1;
          left--;
          foreach (active[k])
            if (active[k] == i) begin
              active.delete(k);
              break;
            end
          if (next < list.size())
            active.push_back(next++);
        end
      if (core_edge > start + 40 * list.size() + 400)
        fail($sformatf("%0d of %0d pages not installed", left, list.size()));
    end
    collect = 0;
    drain_lookups();
  endtask

  task automatic invalidate_and_probe(bit [71:0] packets [$], page_t list [$], int want [$], int port_of [$]);
    foreach (packets[i])
      fabric_send(packets[i]);
    wait_fabric_applied();
    walker_hold = 1;
    probe(list, want, port_of);
    release_walks();
    wait_quiet(3000);
  endtask

  task automatic test_sets();
    page_t layout [SETS][6];
    page_t known [SETS];
    page_t list [$];
    int want [$];
    int port_of [$];
    bit [71:0] packets [$];
    bit [5:0] slot;
    int other;
    int swept_way [SETS];
    // a hit on a way from port 0, 100 plus the way from port 1, or -1 for a fill, with
    // the ports swapped in odd sets
    int steps [$] = '{100, 2, 104, -1, 5, -1, -1, -1, 100, 100, 0, 0, -1, -1, 1, 103, 5, -1};
    int victims [$] = '{1, 3, 4, 0, 5, 2, 0};
    int fill_count;
    int done0;

    if (ways != 6)
      fail("the sets run expects six ways");
    walk_latency_min = 1;
    walk_latency_max = 2;
    config_write(0, 1);

    // the swept page takes a way that changes with either nibble of the set
    slot = page_slot(make_page(0, 400, 0, 1, 8'h3c, 0).ea, 2'd1);
    other = 401;
    while (page_slot(make_page(0, other, 0, 1, 8'h3c, 0).ea, 2'd1) == slot)
      other++;
    slot_override[{2'd2, make_page(0, 402, 0, 2, 8'h3c, 0).ea[51:16]}] = slot;
    for (int s = 0; s < SETS; s++) begin
      swept_way[s] = (s % 16 + s / 16) % 6;
      for (int w = 0; w < 6; w++)
        if (w == swept_way[s])
          layout[s][w] = make_page(s, 400, w, 1, 8'h3c, 0);
        else if (w == (swept_way[s] + 3) % 6)
          layout[s][w] = make_page(s, 402, w, 2, 8'h3c, 0);
        else
          layout[s][w] = make_page(s, other, w, 1, 8'h3c, 0);
    end

    // fills into every way of every set
    note("six fills into every set");
    for (int w = 0; w < 6; w++) begin
      list.delete();
      want.delete();
      for (int s = 0; s < SETS; s++) begin
        list.push_back(layout[s][w]);
        want.push_back(w);
      end
      converge(list, want);
    end
    list.delete();
    want.delete();
    port_of.delete();
    for (int s = 0; s < SETS; s++)
      for (int w = 0; w < 6; w++) begin
        list.push_back(layout[s][w]);
        want.push_back(w);
        port_of.push_back((s + w) % 2);
      end
    probe(list, want, port_of);

    // a sweep that removes one page of every set and leaves the other slot and thread
    note("sweep over every set");
    done0 = segment_done_count;
    segment_queue.push_back({slot, 2'd1});
    wait_done(done0 + 1);
    walker_hold = 1;
    for (int s = 0; s < SETS; s++)
      want[s * 6 + swept_way[s]] = PROBE_MISS;
    probe(list, want, port_of);
    release_walks();
    wait_quiet(3000);
    list.delete();
    want.delete();
    for (int s = 0; s < SETS; s++) begin
      list.push_back(layout[s][swept_way[s]]);
      want.push_back(swept_way[s]);
    end
    converge(list, want);

    // replacement state of every set, seen through the ways that fills take
    note("replacement in every set");
    fill_count = 0;
    foreach (steps[j]) begin
      list.delete();
      want.delete();
      port_of.delete();
      if (steps[j] < 0) begin
        for (int s = 0; s < SETS; s++) begin
          list.push_back(make_page(s, 410 + fill_count, s % 16, 1, 8'h3c, 0));
          want.push_back(victims[fill_count]);
        end
        converge(list, want);
        for (int s = 0; s < SETS; s++)
          layout[s][victims[fill_count]] = list[s];
        fill_count++;
      end else begin
        for (int s = 0; s < SETS; s++) begin
          list.push_back(layout[s][steps[j] % 100]);
          want.push_back(steps[j] % 100);
          port_of.push_back((steps[j] >= 100) ^ s[0]);
        end
        probe(list, want, port_of);
      end
    end
    config_write(0, 0);

    // each set is cleared by its own 4 KB packet and never by one that shares a
    // nibble of its index
    note("4 KB invalidations of every set");
    for (int s = 0; s < SETS; s++)
      known[s] = layout[s][0];
    for (int batch = 0; batch < 4; batch++) begin
      bit [SETS-1:0] hit;
      packets.delete();
      list.delete();
      want.delete();
      port_of.delete();
      for (int s = 0; s < SETS; s++) begin
        hit[s] = (batch < 2) ? (s[0] != batch[0]) : (s[4] != batch[0]);
        if (!hit[s])
          packets.push_back(page_packet(known[s], 0));
        list.push_back(known[s]);
        want.push_back(hit[s] ? PROBE_HIT : PROBE_MISS);
        port_of.push_back(s[1]);
        if (batch < 2 && !hit[s])
          for (int w = 1; w < 6; w++) begin
            list.push_back(layout[s][w]);
            want.push_back(PROBE_MISS);
            port_of.push_back(w % 2);
          end
      end
      invalidate_and_probe(packets, list, want, port_of);
      list.delete();
      want.delete();
      for (int s = 0; s < SETS; s++)
        if (!hit[s]) begin
          list.push_back(known[s]);
          want.push_back(PROBE_HIT);
        end
      converge(list, want);
    end

    // 64 KB invalidations of each group of 16 sets, even groups first
    note("64 KB invalidations of every group");
    for (int batch = 0; batch < 2; batch++) begin
      packets.delete();
      list.delete();
      want.delete();
      port_of.delete();
      for (int g = batch; g < 16; g += 2)
        packets.push_back(page_packet(known[16 * g + 5], 1));
      for (int s = 0; s < SETS; s++) begin
        list.push_back(known[s]);
        want.push_back(s[4] == batch[0] ? PROBE_MISS : PROBE_HIT);
        port_of.push_back(s[0]);
      end
      invalidate_and_probe(packets, list, want, port_of);
      list.delete();
      want.delete();
      for (int s = 0; s < SETS; s++)
        if (s[4] == batch[0]) begin
          list.push_back(known[s]);
          want.push_back(PROBE_HIT);
        end
      converge(list, want);
    end

    // a core reset clears every set
    note("core reset with every set valid");
    core_reset(8);
    idle(4);
    walker_hold = 1;
    list.delete();
    want.delete();
    port_of.delete();
    for (int s = 0; s < SETS; s++) begin
      list.push_back(known[s]);
      want.push_back(PROBE_MISS);
      port_of.push_back(s[0]);
    end
    probe(list, want, port_of);
    release_walks();
    wait_quiet(3000);

    // a page invalidation offered to the first cycle of fabric_inval_ready after a
    // minimum core reset, for a page installed after that reset
    note("page invalidation at the first ready after a minimum core reset");
    walk_latency_min = 0;
    walk_latency_max = 0;
    for (int t = 0; t < 4; t++) begin
      page_t p;
      int prior;
      int accepts;
      int ready_edge;
      fresh();
      idle(t);
      p = make_page(60 + t, 420, t, 0, 8'h3c, 0);
      prior = fills_accepted;
      core_reset(8);
      lsu_queue[0].push_back(request(p, 0));
      ready_edge = NONE;
      while (fills_accepted == prior) begin
        if (ready_edge == NONE && fabric_inval_ready)
          ready_edge = core_edge;
        cycle();
      end

      // misses after the invalidation must not install the page again
      walker_hold = 1;
      accepts = fabric_accepts;
      fabric_send(page_packet(p, 0));
      while (fabric_accepts == accepts) begin
        if (ready_edge == NONE && fabric_inval_ready)
          ready_edge = core_edge;
        cycle();
      end
      note($sformatf("fill accepted at %0d, fabric_inval_ready first high at %0d, invalidation accepted at %0d",
                     fill_accepted_edge, ready_edge, core_edge));
      repeat_lookups(0, p, 30);
      repeat_lookups(1, p, 30);
      while (lsu_queue[0].size() > 0)
        cycle();
      drain_lookups();
      begin
        lookup_rsp_t r;
        r = seen[0][seen[0].size() - 1].rsp;
        if (r.hit)
          fail("page still valid after the invalidation that followed the core reset");
      end
    end
    fresh();
  endtask

  // back-pressure

  task automatic test_backpressure();
    fault_percent = 3;
    walk_latency_min = 1;
    walk_latency_max = 120;
    miss_ready_mode = 2;
    fill_gap_percent = 50;
    guard_fills = 1;
    fabric_gap_max = 8;
    fill_pool(200, 0, 31, 4, 4);
    lsu_rate = '{80, 80};
    random_traffic(5000, 8, 1, 8);

    // misses pile up behind a stalled miss channel
    miss_ready_mode = 3;
    walk_miss_ready = 0;
    lsu_rate = '{100, 100};
    fill_pool(64, 128, 191, 2, 1);
    pool_window = 64;
    idle(300);
    pool_window = 0;
    miss_ready_mode = 2;

    // fills queue up behind a held walker and then come back to back
    walker_hold = 1;
    idle(200);
    walker_hold = 0;
    fill_gap_percent = 0;
    walk_latency_min = 1;
    walk_latency_max = 3;
    random_traffic(2000, 6, 1, 8);
    lsu_rate = '{0, 0};
    miss_ready_mode = 0;
  endtask

  // sweeps

  task automatic wait_done(int count);
    int start;
    start = core_edge;
    while (segment_done_count < count) begin
      cycle();
      if (core_edge > start + 4000)
        fail("segment invalidation not acknowledged");
    end
  endtask

  task automatic test_sweep();
    page_t a [$];
    page_t b [$];
    page_t n;
    page_t m;
    bit [5:0] slot;
    int done0;

    // both ports hit the swept slot every cycle while the sweep is offered
    fresh();
    for (int i = 0; i < 24; i++) begin
      a.push_back(make_page(i * 9, 5, i, 0, 8'h3c, 0));
      b.push_back(make_page(i * 9, 6, i, 1, 8'h3c, 0));
      install(a[i]);
      install(b[i]);
    end
    slot = page_slot(a[0].ea, 0);
    pool.delete();
    foreach (a[i])
      pool.push_back(a[i]);
    lsu_rate = '{100, 100};
    walk_latency_min = 2;
    walk_latency_max = 8;
    idle(20);
    done0 = segment_done_count;
    segment_queue.push_back({slot, 2'd0});
    wait_done(done0 + 1);
    idle(200);
    lsu_rate = '{0, 0};
    wait_quiet(3000);

    // a fill of the swept segment accepted during the sweep, and the set after it
    fresh();
    foreach (a[i])
      install(a[i]);
    n = make_page(a[3].ea[7:0], 5, 200, 0, 8'h3c, 0);
    done0 = segment_done_count;
    segment_queue.push_back({slot, 2'd0});
    while (segment_accept_edge < segment_load_edge || segment_load_edge == NONE)
      cycle();
    walk_latency_min = 2;
    walk_latency_max = 4;
    lookup(0, n);
    idle(40);
    lookup(1, n);
    wait_done(done0 + 1);
    idle(4);
    lookup_pair(request(n, 0), 1, request(a[3], 0), 1);
    wait_quiet(3000);
    lookup_pair(request(n, 0), 1, request(a[3], 0), 1);
    wait_quiet(3000);

    // a fill of the swept thread in progress at the accepting edge
    for (int d = -4; d <= 2; d++) begin
      fresh();
      install(a[1]);
      m = make_page(a[1].ea[7:0], 40, 10 + d, 0, 8'h3c, 0);
      hold_walk_of(m);
      wait_quiet_walks();
      done0 = segment_done_count;
      segment_queue.push_back({slot, 2'd0});
      while (segment_inval_valid == 0)
        cycle();
      if (d < 0) begin
        release_walks();
        idle(-d);
      end else begin
        idle(d);
        release_walks();
      end
      wait_done(done0 + 1);
      idle(4);
      lookup_pair(request(m, 0), 1, request(a[1], 0), 1);
      wait_quiet(3000);
    end

    // a second invalidation waits for the first one's acknowledgment, with fills,
    // page invalidations and fills in progress at acceptance around the sweep
    fresh();
    foreach (a[i]) begin
      install(a[i]);
      install(b[i]);
    end
    pool.delete();
    fill_pool(80, 0, 255, 3, 1);
    foreach (b[i])
      pool.push_back(b[i]);
    walk_latency_min = 2;
    walk_latency_max = 10;
    lsu_rate = '{70, 70};
    idle(50);
    done0 = segment_done_count;
    segment_queue.push_back({slot, 2'd0});
    segment_queue.push_back({page_slot(b[0].ea, 1), 2'd1});
    for (int i = 0; i < 700; i++) begin
      if (i % 60 == 0)
        fabric_send(page_packet(pool[urange(0, pool.size() - 1)], 0));
      cycle();
    end
    wait_done(done0 + 2);
    lsu_rate = '{0, 0};
    wait_quiet(3000);

    // back-to-back sweeps, with fills into sets that the second one has already swept
    fresh();
    for (int i = 0; i < 8; i++) begin
      install(a[i]);
      install(b[i]);
    end
    done0 = segment_done_count;
    segment_queue.push_back({slot, 2'd0});
    segment_queue.push_back({page_slot(b[0].ea, 1), 2'd1});
    wait_done(done0 + 1);
    while (segment_accept_edge <= segment_done_edge)
      cycle();
    walk_latency_min = 2;
    walk_latency_max = 4;
    for (int t = 0; t < 4; t++) begin
      idle(30);
      for (int i = 0; i < 4; i++)
        lookup(t % 2, make_page(b[i].ea[7:0], 70 + t, i, 2, 8'h3c, 0));
    end
    idle(20);
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 4; i++)
        lookup_pair(request(make_page(b[i].ea[7:0], 70 + t, i, 2, 8'h3c, 0), 0), 1, request(b[i], 0), 1);
    wait_done(done0 + 2);
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 4; i++)
        lookup_pair(request(make_page(b[i].ea[7:0], 70 + t, i, 2, 8'h3c, 0), 0), 1, request(a[i], 0), 1);
    wait_quiet(3000);

    // a segment invalidation accepted from the fill's write edge to a+8, while a
    // lookup sampled at a+3 misses. at a+4 the fill writes nothing, and from a+5
    // the lookup joins the written miss
    walk_latency_min = 2;
    walk_latency_max = 4;
    for (int j = 4; j <= 8; j++) begin
      page_t f1;
      int a0;
      int start;
      bit [5:0] other;
      fresh();
      f1 = make_page(20 + j, 80, j, 2, 8'h3c, 0);
      other = page_slot(f1.ea, 2) ^ 6'd1;
      hold_walk_of(f1);
      wait_quiet_walks();
      done0 = segment_done_count;
      start = core_edge;
      release_walks();
      while (fill_accepted_edge <= start)
        cycle();
      a0 = fill_accepted_edge;
      while (core_edge < a0 + 9) begin
        if (core_edge == a0 + 2)
          lsu_queue[0].push_back(request(f1, 0));
        if (core_edge == a0 + j - 2)
          segment_queue.push_back({other, 2'd2});
        cycle();
      end
      if (segment_accept_edge != a0 + j || accepted_edge[0] != a0 + 3)
        fail($sformatf("segment invalidation accepted at %0d and lookup at %0d, planned %0d and %0d",
                       segment_accept_edge, accepted_edge[0], a0 + j, a0 + 3));
      wait_done(done0 + 1);
      lookup_pair(request(f1, 0), 1, request(f1, 0), 1);
      wait_quiet(3000);
    end

    // a page walked again during the sweep comes back in another slot, so it is
    // valid in two ways until the sweep reaches its set, one of them hidden
    begin
      page_t p2;
      bit [5:0] s0;
      int prior;
      fresh();
      p2 = make_page(250, 81, 1, 3, 8'h3c, 0);
      install(p2);
      s0 = page_slot(p2.ea, 3);
      done0 = segment_done_count;
      prior = segment_accept_edge;
      segment_queue.push_back({s0, 2'd3});
      while (segment_accept_edge == prior)
        cycle();
      slot_override[{2'd3, p2.ea[51:16]}] = s0 ^ 6'd5;
      lookup(0, p2);
      idle(30);
      for (int i = 0; i < 12; i++) begin
        lookup_pair(request(p2, 0), 1, request(p2, 0), 1);
        idle(4);
      end
      wait_done(done0 + 1);
      lookup_pair(request(p2, 0), 1, request(p2, 0), 1);
      wait_quiet(3000);
      slot_override.delete({2'd3, p2.ea[51:16]});
    end

    // a sweep with no other traffic
    done0 = segment_done_count;
    segment_queue.push_back({slot, 2'd0});
    wait_done(done0 + 1);
    $display("sweep: accepted at %0d, acknowledged at %0d", segment_accept_edge, segment_done_edge);
    test_last_clear();
  endtask

  // Both ports look up a swept page of set 255, the last set that the sweep
  // clears, on every cycle from 20 edges before that clear to 6 after it. With
  // refill 0 the page stays in its swept way. With refill 1 it is walked again
  // early in the sweep under another slot, so that two ways hold it up to the
  // clear, one of them hidden. With refill 2 the lookups start late, and the
  // refill's write lands within a few edges of the clear.
  task automatic case_last_clear(int refill, int offset);
    page_t p;
    page_t r;
    bit [5:0] swept;
    int segment;
    lookup_rsp_t old;
    lookup_rsp_t renewed;
    int done0;
    int prior;
    int accept;
    int start;
    int last_clear;
    int fills0;
    int refill_edge;
    int refill_way;
    bit [1:0] sampled [int];

    fresh();
    walk_latency_min = 1;
    walk_latency_max = 1;
    p = make_page(255, 82, 16 * refill + offset, 1, 8'h3c, 0);
    swept = page_slot(p.ea, 1);
    segment = 83;
    while (page_slot(make_page(255, segment, 0, 1, 8'h3c, 0).ea, 1) == swept)
      segment++;
    r = make_page(255, segment, 0, 1, 8'h3c, 0);
    install(r);
    install(p);
    old = seen[0][seen[0].size() - 1].rsp;
    if (old.way != 3'd1)
      fail($sformatf("swept page installed in way %0d of set 255, expected way 1", old.way));

    done0 = segment_done_count;
    prior = segment_accept_edge;
    segment_queue.push_back({swept, 2'd1});
    while (segment_accept_edge == prior)
      cycle();
    accept = segment_accept_edge;
    if (refill > 0)
      slot_override[{2'd1, p.ea[51:16]}] = swept ^ 6'd5;

    refill_edge = NONE;
    if (refill == 1) begin
      fills0 = fills_accepted;
      lookup(0, p);
      while (fills_accepted == fills0) begin
        cycle();
        if (core_edge > accept + 100)
          fail("refill of the swept page not accepted");
      end
      refill_edge = fill_accepted_edge;
      idle(8);
      if (ways_holding(p) != 2)
        fail($sformatf("swept page valid in %0d ways of set 255 after its refill, expected two", ways_holding(p)));
    end

    // lookups on every cycle until the acknowledgment
    walker_hold = (refill == 0);
    start = accept + ((refill == 2) ? 240 + offset : 236);
    while (core_edge < start)
      cycle();
    pool.delete();
    pool.push_back(p);
    pool_window = 0;
    collected[0].delete();
    collected[1].delete();
    collect = 1;
    fills0 = fills_accepted;
    lsu_rate = '{100, 100};
    wait_done(done0 + 1);
    idle(4);
    lsu_rate = '{0, 0};
    while (lookup0_req_valid || lookup1_req_valid || in_flight[0].size() > 0 || in_flight[1].size() > 0)
      cycle();
    collect = 0;
    if (refill == 2) begin
      if (fills_accepted != fills0 + 1)
        fail($sformatf("%0d fills accepted while the swept page was looked up, expected one", fills_accepted - fills0));
      refill_edge = fill_accepted_edge;
    end

    // The refill takes way 2 if it chose its way at a+2 before the clear of set
    // 255, else the swept way 1. A hit before the refill's write, or in way 1 while
    // the refill is in way 2, is the swept entry.
    last_clear = segment_done_edge - 2;
    refill_way = (refill_edge != NONE && last_clear > refill_edge + 1) ? 2 : 1;
    renewed = expected_hit(p, refill_way);
    for (int port = 0; port < 2; port++)
      foreach (collected[port][i]) begin
        lookup_rsp_t x;
        int e;
        x = collected[port][i].rsp;
        e = collected[port][i].e;
        sampled[e][port] = 1;
        if (!x.hit || e + 4 <= accept)
          continue;
        if (refill_edge == NONE || e < refill_edge + 4 || (x.way == old.way && refill_way != old.way))
          fail($sformatf("port %0d lookup sampled at %0d, %0d edges from the last clear at %0d, hit the swept entry (result %014h)",
                         port, e, e - last_clear, last_clear, x));
        if (x != renewed)
          fail($sformatf("port %0d lookup sampled at %0d, %0d edges from the last clear at %0d, returned %014h, expected the refill in way %0d (%014h)",
                         port, e, e - last_clear, last_clear, x, refill_way, renewed));
      end

    // the edge whose valid registers still hold the swept way, and its neighbours
    if (refill < 2)
      for (int e = last_clear - 3; e <= last_clear + 2; e++)
        if (!sampled.exists(e) || sampled[e] != 2'b11)
          fail($sformatf("no lookup of the swept page on both ports sampled at %0d, beside the last clear at %0d", e,
                         last_clear));
    note($sformatf("sweep accepted at %0d, last clear of set 255 at %0d, lookups on both ports at %0d: %0d, refill %0d written at %0d into way %0d",
                   accept, last_clear, last_clear - 1, sampled.exists(last_clear - 1) && sampled[last_clear - 1] == 2'b11,
                   refill, (refill_edge != NONE) ? refill_edge + 4 : NONE, refill_way));

    release_walks();
    pool.delete();
    slot_override.delete({2'd1, p.ea[51:16]});
    wait_quiet(3000);
    lookup_pair(request(p, 0), 1, request(p, 0), 1);
    wait_quiet(3000);
  endtask

  task automatic test_last_clear();
    case_last_clear(0, 0);
    case_last_clear(1, 0);
    for (int d = 0; d < 10; d++)
      case_last_clear(2, d);
    fresh();
  endtask

  // parity

  task automatic install_all(page_t w [8], int n);
    for (int i = 0; i < n; i++)
      install(w[i]);
  endtask

  task automatic test_parity();
    page_t w [8];
    page_t q;
    int e;
    erat_model m;
    int v;

    fresh();
    calibrate_copies();
    for (int i = 0; i < 3; i++)
      w[i] = make_page(30, 21, i, 0, 8'h3c, 0);
    install_all(w, 3);

    // hitting way, copy 0 only, both ports on the set at one edge
    flip(1, w[1]);
    lookup_pair(request(w[1], 0), 1, request(w[1], 0), 1);
    wait_quiet(2000);
    read_expect(2, 1);
    read_expect(3, 0);
    install_all(w, 3);

    // a way that does not hit, copy 1 only, while port 0 hits in the set
    flip(2, w[2]);
    lookup_pair(request(w[0], 0), 1, request(make_page(30, 24, 1, 0, 8'h3c, 0), 0), 1);
    wait_quiet(2000);
    read_expect(3, 1);
    install_all(w, 3);

    // both copies, a hitting way on port 0 and a page that is not held on port 1
    flip(3, w[0]);
    lookup_pair(request(w[0], 0), 1, request(make_page(30, 24, 2, 0, 8'h3c, 0), 0), 1);
    wait_quiet(2000);
    read_expect(2, 2);
    read_expect(3, 2);
    install_all(w, 3);

    // different copies and ways at one edge
    flip(1, w[1]);
    flip(2, w[2]);
    lookup_pair(request(w[1], 0), 1, request(w[2], 0), 1);
    wait_quiet(2000);
    read_expect(2, 3);
    read_expect(3, 3);
    install_all(w, 3);

    // an error in a way that is not valid counts nothing
    fabric_send(page_packet(w[0], 0));
    wait_fabric_applied();
    flip(3, w[1]);
    lookup_pair(request(w[1], 0), 1, request(w[0], 0), 1);
    wait_quiet(2000);
    read_expect(2, 3);
    read_expect(3, 3);

    // counter write at the edge that counts an error: the write wins
    for (int t = 0; t < 2; t++) begin
      install_all(w, 3);
      flip(1, w[0]);
      lookup(0, w[0]);
      e = accepted_edge[0];
      while (core_edge < e + 3 - t)
        cycle();
      config_write(2, 7);
      wait_quiet(2000);
      read_expect(2, t);
    end
    config_write(3, 0);
    read_expect(3, 0);

    // parity clear and a fill's write to the same set at one edge
    for (int t = 0; t < 3; t++) begin
      fresh();
      for (int i = 0; i < ways; i++)
        w[i] = make_page(50 + t, 22, i, 1, 8'ha5, 0);
      install_all(w, ways);
      m = models.model();
      v = plru_victim(m.plru[50 + t], ways);
      q = make_page(50 + t, 23, t, 1, 8'ha5, 0);
      hold_walk_of(q);
      wait_quiet_walks();
      flip(1, w[(v + t) % ways]);
      lookup(0, w[(v + 1) % ways]);
      release_walks();
      cycle();
      if (fill_accepted_edge != accepted_edge[0] + 1)
        fail("fill not accepted one edge after the erring lookup");
      wait_quiet(2000);
      lookup_pair(request(q, 0), 1, request(w[v], 0), 1);
      wait_quiet(2000);
    end

    // an error in a way that does not hit while the page looked up is valid in
    // another way: the walk that the miss starts must leave a single copy
    fresh();
    for (int i = 0; i < 3; i++)
      w[i] = make_page(60, 25, i, 0, 8'h3c, 0);
    install_all(w, 3);
    flip(1, w[2]);
    lookup(0, w[0]);
    wait_quiet(2000);
    lookup_pair(request(w[0], 0), 1, request(w[0], 0), 1);
    wait_quiet(2000);
    lookup_pair(request(w[1], 0), 1, request(w[2], 0), 1);
    wait_quiet(2000);
    case_parity_other_way();
    fresh();
  endtask

  // Way 1 holds p and way 2 holds q, and q has an error in copy 0 only. Port 0
  // looks up p, so the set is cleared and p comes back only from its walk.
  task automatic case_parity_other_way();
    page_t p;
    page_t q;
    page_t r;
    page_t x [3];
    page_t y;
    lookup_rsp_t want_p;
    erat_model m;

    fresh();
    config_write(0, 1);
    walk_latency_min = 2;
    walk_latency_max = 2;
    r = make_page(75, 27, 0, 2, 8'ha5, 0);
    p = make_page(75, 27, 1, 2, 8'ha5, 0);
    q = make_page(75, 27, 2, 2, 8'ha5, 0);
    install(r);
    install(p);
    install(q);
    probe('{r, p, q}, '{0, 1, 2}, '{1, 0, 1});

    // the error on port 0 clears every way, which port 1 then sees
    flip(1, q);
    walker_hold = 1;
    probe('{p}, '{PROBE_MISS}, '{0});
    probe('{r, p, q}, '{PROBE_MISS, PROBE_MISS, PROBE_MISS}, '{1, 1, 1});
    while (walks.size() < 3)
      cycle();
    release_walks();
    wait_quiet(2000);
    read_expect(2, 1);
    read_expect(3, 0);

    // the walks refill ways 0, 1 and 2 in miss order, p first, and p is held once
    if (ways_holding(p) != 1)
      fail($sformatf("page %013h held in %0d ways of set 75 after its refill, expected one", p.ea, ways_holding(p)));
    m = models.model();
    for (int w = 0; w < ways; w++)
      if (m.entries[75][w].valid && m.entries[75][w].corrupt != 0)
        fail($sformatf("way %0d of set 75 is valid with a parity error after the refill", w));
    probe('{r, q}, '{1, 2}, '{1, 0});
    probe('{p, p}, '{0, 0}, '{0, 1});
    lookup_pair(request(p, 0), 1, request(p, 3), 1);
    idle(6);
    want_p = expected_hit(p, 0);
    for (int port = 0; port < 2; port++) begin
      lookup_rsp_t got;
      got = seen[port][seen[port].size() - 1].rsp;
      if (page_of(seen[port][seen[port].size() - 1].req) != p || got != want_p)
        fail($sformatf("port %0d result %014h for the refilled page, expected %014h", port, got, want_p));
    end

    // The hits on p made way 0 most recently used, so p[3] points to way 1. Fills
    // into ways 3 to 5 and their hits set p[0] and p[1] to point to ways 0 to 3 and
    // 0 to 1, and leave p[3]. The next fill must take way 1. Had the hits on p updated
    // way 1, or nothing, p[3] would still point to way 0 from the fill of way 1.
    for (int i = 0; i < 3; i++) begin
      x[i] = make_page(75, 28, i, 2, 8'ha5, 0);
      install(x[i]);
    end
    probe('{x[0], x[1], x[2]}, '{3, 4, 5}, '{0, 1, 0});
    y = make_page(75, 29, 0, 2, 8'ha5, 0);
    converge('{y}, '{1});
    walker_hold = 1;
    probe('{p, r, q}, '{0, PROBE_MISS, 2}, '{0, 1, 0});
    release_walks();
    wait_quiet(2000);
    walk_latency_min = 4;
    walk_latency_max = 30;
  endtask

  // configuration

  task automatic drive_selector(int leader_low, int target, int limit);
    bit [31:0] v;
    int start;
    pool.delete();
    for (int i = 0; i < 200; i++)
      pool.push_back(make_page({urange(0, 15), 4'(leader_low)}, 30, i, urange(0, 3), 8'h3c, 0));
    lsu_rate = '{100, 100};
    start = core_edge;
    forever begin
      idle(150);
      config_read(4, v);
      if (v == 32'(target))
        break;
      if (core_edge > start + limit)
        fail($sformatf("selector reads %0d, did not reach %0d", v, target));
    end
    idle(300);
    lsu_rate = '{0, 0};
    wait_quiet(3000);
    read_expect(4, target);
  endtask

  task automatic case_config_write_meets_fill(int offset);
    page_t p [8];
    page_t q;
    fresh();
    config_write(0, 1);
    for (int i = 0; i < ways; i++) begin
      p[i] = make_page(150, 31, i, 0, 8'h3c, 0);
      install(p[i]);
    end
    q = make_page(150, 32, offset + 8, 0, 8'h3c, 0);
    hold_walk_of(q);
    wait_quiet_walks();
    if (offset > 0) begin
      release_walks();
      while (fill_accepted_edge == NONE || core_edge < fill_accepted_edge)
        cycle();
      config_write(0, 2);
    end else begin
      config_write(0, 2);
      release_walks();
    end
    wait_quiet(2000);
    q = make_page(150, 32, offset + 20, 0, 8'h3c, 0);
    install(q);
    for (int i = 0; i < ways; i++)
      lookup(0, p[i]);
    wait_quiet(2000);
  endtask

  task automatic test_config();
    bit [31:0] v;
    page_t x;
    fresh();
    read_expect(0, 0);
    read_expect(1, 0);
    read_expect(2, 0);
    read_expect(3, 0);
    read_expect(4, 511);
    read_expect(5, 0);
    read_expect(255, 0);
    for (int i = 0; i < 4; i++) begin
      config_write(0, i + 4 * urange(0, 100));
      read_expect(0, i);
    end
    config_write(0, 0);
    for (int i = 0; i < 6; i++) begin
      int k;
      k = urange(0, 15);
      config_write(1, k + 16 * urange(0, 100));
      read_expect(1, k);
    end
    config_write(4, 3);
    read_expect(4, 511);
    config_write(9, 77);
    read_expect(9, 0);

    // dueling: LRU leaders push the selector to saturation, bimodal leaders pull it to zero
    walk_latency_min = 2;
    walk_latency_max = 6;
    config_write(1, 3);
    drive_selector(3, 1023, 30000);
    pool.delete();
    fill_pool(300, 0, 255, 8, 1);
    lsu_rate = '{100, 100};
    idle(1500);
    lsu_rate = '{0, 0};
    wait_quiet(3000);
    drive_selector(11, 0, 60000);
    pool.delete();
    fill_pool(300, 0, 255, 8, 1);
    lsu_rate = '{100, 100};
    idle(1500);

    // other leader select, bimodal only, LRU only, mode 3
    config_write(1, 12);
    idle(800);
    config_write(0, 2);
    idle(1500);
    config_write(0, 1);
    idle(800);
    config_write(0, 3);
    idle(800);
    lsu_rate = '{0, 0};
    wait_quiet(3000);

    // a mode change at the fill's write edge and three edges before
    case_config_write_meets_fill(1);
    case_config_write_meets_fill(0);

    // a reply goes ahead of misses waiting on walk_miss
    fresh();
    miss_ready_mode = 3;
    walk_miss_ready = 0;
    lookup(0, make_page(160, 33, 1, 0, 8'h3c, 0));
    lookup(1, make_page(161, 33, 2, 0, 8'h3c, 0));
    idle(10);
    x = make_page(162, 33, 3, 0, 8'h3c, 0);
    begin
      fill_pkt_t f;
      f = '0;
      f.opcode = OP_CFG_READ;
      f.partition = 8'd4;
      config_queue.push_back(f);
    end
    lookup(0, x);
    idle(20);
    miss_ready_mode = 0;
    wait_quiet(3000);
    for (int reads = 1; reads <= 2; reads++)
      case_read_ahead_of_fills(reads);
    fresh();
  endtask

  // The walker has two walk slots and holds walk_miss_ready low while both are
  // taken. A slot frees when its fill is accepted. Both slots hold finished walks
  // and a third miss waits when one or two configuration reads are queued ahead of
  // the fills. The walker sends a second read only after the first reply.
  task automatic case_read_ahead_of_fills(int reads);
    localparam int STALL_LIMIT = 100;
    page_t p [3];
    int fills0;
    int replies0;
    int reads0;
    int transfers;
    int stalled;
    int start;
    bit [7:0] last_register;

    fresh();
    walk_latency_min = 2;
    walk_latency_max = 2;
    walker_slots = 2;
    walker_hold = 1;
    fills0 = fills_accepted;
    for (int i = 0; i < 3; i++) begin
      p[i] = make_page(170 + i, 34, i, 0, 8'h3c, 0);
      lookup(i % 2, p[i]);
    end
    start = core_edge;
    while (slots_taken < 2 || !walk_miss_valid) begin
      cycle();
      if (core_edge > start + 100)
        fail("walker slots not taken with a third miss waiting");
    end
    idle(4);

    replies0 = replies;
    reads0 = reads_accepted;
    for (int i = 0; i < reads; i++) begin
      fill_pkt_t f;
      f = '0;
      f.opcode = OP_CFG_READ;
      f.partition = (i == 0) ? 8'd4 : 8'd1;
      config_queue.push_back(f);
      last_register = f.partition;
    end
    walker_hold = 0;

    // every fill and reply must get through; a stall of STALL_LIMIT cycles with
    // packets waiting and no transfer on either channel is a deadlock
    transfers = channel_transfers;
    stalled = 0;
    start = core_edge;
    while (replies < replies0 + reads || fills_accepted < fills0 + 3) begin
      cycle();
      if (channel_transfers != transfers || !(walk_fill_valid || walk_miss_valid || walks.size() > 0 ||
                                              config_queue.size() > 0))
        stalled = 0;
      else
        stalled++;
      transfers = channel_transfers;
      if (stalled >= STALL_LIMIT)
        fail($sformatf("deadlock: no transfer on walk_fill or walk_miss for %0d cycles with packets waiting (walk_fill_valid %0d opcode %0d walk_fill_ready %0d, walk_miss_valid %0d opcode %0d walk_miss_ready %0d, %0d of %0d reads accepted, %0d replies, %0d of 3 fills)",
                       STALL_LIMIT, walk_fill_valid, walk_fill_data[159:158], walk_fill_ready, walk_miss_valid,
                       walk_miss_data[79:78], walk_miss_ready, reads_accepted - reads0, reads, replies - replies0,
                       fills_accepted - fills0));
      if (core_edge > start + 1000)
        fail("walker channels did not finish within 1000 cycles");
    end
    if (reply_register != last_register)
      fail($sformatf("last reply for register %0d, expected %0d", reply_register, last_register));
    note($sformatf("%0d configuration reads ahead of the fills: all replies and fills through after %0d cycles", reads,
                   core_edge - start));
    walker_slots = 0;
    wait_quiet(2000);
    for (int i = 0; i < 3; i++)
      lookup_pair(request(p[i], 0), 1, request(p[i], 1), 1);
    wait_quiet(2000);
  endtask

  // resets

  task automatic test_resets();
    page_t p;
    page_t s [8];
    fill_pkt_t f;

    // a core reset in mid-traffic, at three lengths, with an access in the first cycle after
    fault_percent = 3;
    walk_latency_min = 20;
    walk_latency_max = 80;
    guard_fills = 1;
    fill_pool(150, 0, 63, 4, 4);
    lsu_rate = '{100, 100};
    for (int t = 0; t < 3; t++) begin
      random_traffic(400, 20, 2, 4);
      core_reset(8 + 4 * t);
      random_traffic(200, 20, 2, 4);
    end

    // fills outstanding at a core reset, then a fill for a miss ID that is not in use
    note("core reset with fills outstanding");
    lsu_rate = '{100, 100};
    idle(100);
    if (walks.size() == 0)
      fail("no walk outstanding before the core reset");
    p.ea = walks[0].ea;
    p.thread = walks[0].thread;
    p.partition = walks[0].partition;
    f = '0;
    f.opcode = OP_FILL;
    f.id = walks[0].id;
    f.thread = walks[0].thread;
    f.partition = walks[0].partition;
    f.ea = walks[0].ea;
    f.slot = walks[0].slot;
    f.ra = walks[0].ra;
    f.size = walks[0].size;
    f.attr = walks[0].attr;
    lsu_rate = '{0, 0};
    core_reset(8);
    raw_fill_queue.push_back(f);
    repeat_lookups(0, p, 12);
    repeat_lookups(1, p, 12);
    idle(40);
    lsu_rate = '{100, 100};
    random_traffic(300, 20, 2, 4);

    // a fabric reset in mid-traffic
    note("fabric reset in mid-traffic");
    for (int t = 0; t < 2; t++) begin
      random_traffic(300, 30, 1, 4);
      fabric_reset(4 + 5 * t);
      random_traffic(300, 30, 1, 4);
    end
    lsu_rate = '{0, 0};
    wait_quiet(4000);

    // a fabric reset right after an accepted invalidation
    note("fabric reset after an accepted invalidation");
    fault_percent = 0;
    for (int t = 0; t < 3; t++) begin
      int accepts;
      fresh();
      p = make_page(70 + t, 50, t, 0, 8'h3c, 0);
      install(p);
      repeat_lookups(0, p, 60);
      repeat_lookups(1, p, 60);
      idle(3 + t);
      accepts = fabric_accepts;
      fabric_send(page_packet(p, 0));
      while (fabric_accepts == accepts)
        cycle();
      fabric_reset_request = 4 + t;
      while (fabric_reset_request > 0 || fabric_reset_left > 0)
        cycle();
      while (lsu_queue[0].size() > 0)
        cycle();
      wait_quiet(3000);
    end

    // each reset alone during a burst of fabric invalidations
    for (int which = 0; which < 2; which++) begin
      int accepts;
      note(which == 0 ? "core reset in a burst of fabric invalidations" : "fabric reset in a burst of fabric invalidations");
      fresh();
      for (int i = 0; i < 8; i++) begin
        s[i] = make_page(180 + i, 51, i, 0, 8'h3c, 0);
        install(s[i]);
      end
      fabric_gap_max = 0;
      accepts = fabric_accepts;
      for (int i = 0; i < 8; i++)
        fabric_send(page_packet(s[i], 0));
      while (fabric_accepts < accepts + 3)
        cycle();
      if (which == 0)
        core_reset(8);
      else
        fabric_reset(6);
      wait_fabric_applied();
      wait_quiet(3000);

      // nothing from before the reset may be replayed onto new entries
      for (int i = 0; i < 8; i++)
        install(s[i]);
      for (int i = 0; i < 20; i++)
        lookup_pair(request(s[i % 8], 0), 1, request(s[(i + 3) % 8], 0), 1);
      idle(100);
      for (int i = 0; i < 8; i++)
        lookup_pair(request(s[i], 0), 1, request(s[7 - i], 0), 1);

      // the FIFO takes a full burst again
      accepts = fabric_accepts;
      for (int i = 0; i < 4; i++)
        fabric_send(page_packet(s[i], 0));
      idle(16);
      if (fabric_accepts != accepts + 4)
        fail("fabric channel did not take four invalidations after the reset");
      wait_fabric_applied();
      for (int i = 0; i < 8; i++)
        lookup_pair(request(s[i], 0), 1, request(s[7 - i], 0), 1);
      wait_quiet(3000);
    end

    // a core reset of the minimum length while the fabric offers invalidations on
    // every fabric cycle and both ports offer lookups on every core cycle
    note("minimum core reset in a stream of fabric invalidations");
    fresh();
    pool.delete();
    for (int i = 0; i < 8; i++) begin
      s[i] = make_page(200 + i, 52, i, 1, 8'h3c, 0);
      install(s[i]);
      pool.push_back(s[i]);
    end
    walk_latency_min = 2;
    walk_latency_max = 4;
    fabric_gap_max = 0;
    for (int i = 0; i < 120; i++)
      fabric_send(page_packet(s[i % 8], 0));
    lsu_rate = '{100, 100};
    idle(20);
    core_reset(8);
    while (fabric_queue.size() > 0)
      cycle();
    lsu_rate = '{0, 0};
    wait_quiet(3000);
    for (int i = 0; i < 8; i++)
      install(s[i]);
    for (int i = 0; i < 16; i++)
      lookup_pair(request(s[i % 8], 0), 1, request(s[(i + 5) % 8], 0), 1);
    wait_quiet(3000);

    // a segment invalidation offered from the end of a core reset is loaded at the
    // edge that ends the first cycle out of reset
    note("segment invalidation in the first cycle after a core reset");
    fresh();
    install(s[0]);
    core_reset(8);
    segment_queue.push_back({page_slot(s[0].ea, s[0].thread), s[0].thread});
    repeat_lookups(0, s[0], 10);
    wait_done(segment_done_count + 1);
    fresh();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "ordering": test_ordering();
      "random": test_random();
      "resets": test_resets();
      "parity": test_parity();
      "config": test_config();
      "sweep": test_sweep();
      "backpressure": test_backpressure();
      "sets": test_sets();
      "sweep_last_clear": test_last_clear();
      "parity_other_way": begin
        fresh();
        calibrate_copies();
        case_parity_other_way();
        fresh();
      end
      "config_read_ahead": begin
        for (int reads = 1; reads <= 2; reads++)
          case_read_ahead_of_fills(reads);
        fresh();
      end
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  task automatic finish_run();
    lsu_rate = '{0, 0};
    miss_ready_mode = 0;
    walker_hold = 0;
    fill_gap_percent = 0;
    wait_quiet(6000);
    idle(20);
    if (finished)
      return;
    $display("summary: %0d core edges, %0d lookups, %0d fills, %0d miss requests, %0d fabric packets, %0d sweeps, %0d forks, at most %0d open timings",
             core_edge, lookups_accepted, fills_accepted, misses_received, fabric_accepts, segment_done_count,
             models.forks, models.max_hypotheses);
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic main();
    core_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_period_ps = longint'(core_period_ns * 1000.0 + 0.5);
    // the macros register at time zero; two copies of ways / 2 macros each
    #0.1;
    ways = erat_fault_pkg::instances;
    if (ways != 6 && ways != 8)
      fail($sformatf("%0d entry-array macros found, expected 6 or 8", ways));
    models = new(ways);
    for (int s = 0; s < SETS; s++) begin
      set_hold_until[s] = NONE;
      fill_busy_until[s] = NONE;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("dump_set=%d", dump_set));
    void'($value$plusargs("dump_from=%d", dump_from));
    void'($value$plusargs("dump_to=%d", dump_to));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng_state = mix({32'(seed), 32'h1234567}) | 64'd1;
    prev_obs = '0;
    obs = '0;
    started = 1;

    // both resets are held from time 0
    core_rst_n = 0;
    fabric_rst_n = 0;
    repeat (12) cycle();
    core_rst_n = 1;
    core_rise_ps = now_ps();
    fabric_reset_left = 2;
    idle(8);

    run_test();
    if (finished)
      $finish;
    finish_run();
  endtask

endclass

module erat_tb;

  erat_bench tb;
  real core_period_ns;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  logic lookup0_req_valid = 0;
  logic lookup0_req_ready;
  logic [75:0] lookup0_req_data = '0;
  logic lookup0_rsp_valid;
  logic [55:0] lookup0_rsp_data;
  logic lookup1_req_valid = 0;
  logic lookup1_req_ready;
  logic [75:0] lookup1_req_data = '0;
  logic lookup1_rsp_valid;
  logic [55:0] lookup1_rsp_data;
  logic segment_inval_valid = 0;
  logic segment_inval_ready;
  logic [7:0] segment_inval_data = '0;
  logic segment_inval_done;
  logic walk_fill_valid = 0;
  logic walk_fill_ready;
  logic [159:0] walk_fill_data = '0;
  logic walk_miss_valid;
  logic walk_miss_ready = 0;
  logic [79:0] walk_miss_data;
  logic fabric_inval_valid = 0;
  logic fabric_inval_ready;
  logic [71:0] fabric_inval_data = '0;
  logic scan_enable = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  erat dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .lookup0_req_valid(lookup0_req_valid),
    .lookup0_req_ready(lookup0_req_ready),
    .lookup0_req_data(lookup0_req_data),
    .lookup0_rsp_valid(lookup0_rsp_valid),
    .lookup0_rsp_data(lookup0_rsp_data),
    .lookup1_req_valid(lookup1_req_valid),
    .lookup1_req_ready(lookup1_req_ready),
    .lookup1_req_data(lookup1_req_data),
    .lookup1_rsp_valid(lookup1_rsp_valid),
    .lookup1_rsp_data(lookup1_rsp_data),
    .segment_inval_valid(segment_inval_valid),
    .segment_inval_ready(segment_inval_ready),
    .segment_inval_data(segment_inval_data),
    .segment_inval_done(segment_inval_done),
    .walk_fill_valid(walk_fill_valid),
    .walk_fill_ready(walk_fill_ready),
    .walk_fill_data(walk_fill_data),
    .walk_miss_valid(walk_miss_valid),
    .walk_miss_ready(walk_miss_ready),
    .walk_miss_data(walk_miss_data),
    .fabric_inval_valid(fabric_inval_valid),
    .fabric_inval_ready(fabric_inval_ready),
    .fabric_inval_data(fabric_inval_data),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    core_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // the fabric clock starts off the core clock's grid
  initial begin
    #0.3;
    forever begin
      #0.834 fabric_clk = 1;
      #0.833 fabric_clk = 0;
    end
  end

  always @(posedge core_clk)
    if (tb != null)
      tb.core_posedge();

  always @(negedge core_clk)
    if (tb != null && tb.started && !tb.finished) begin
      tb.lookup0_req_ready = lookup0_req_ready;
      tb.lookup0_rsp_valid = lookup0_rsp_valid;
      tb.lookup0_rsp_data = lookup0_rsp_data;
      tb.lookup1_req_ready = lookup1_req_ready;
      tb.lookup1_rsp_valid = lookup1_rsp_valid;
      tb.lookup1_rsp_data = lookup1_rsp_data;
      tb.segment_inval_ready = segment_inval_ready;
      tb.segment_inval_done = segment_inval_done;
      tb.walk_fill_ready = walk_fill_ready;
      tb.walk_miss_valid = walk_miss_valid;
      tb.walk_miss_data = walk_miss_data;
      tb.core_negedge();
    end

  always @(negedge core_clk) begin
    #(core_period_ns / 4.0);
    if (tb != null) begin
      if (tb.started && !tb.finished)
        tb.drive_inputs();
      core_rst_n = tb.core_rst_n;
      lookup0_req_valid = tb.lookup0_req_valid;
      lookup0_req_data = tb.lookup0_req_data;
      lookup1_req_valid = tb.lookup1_req_valid;
      lookup1_req_data = tb.lookup1_req_data;
      segment_inval_valid = tb.segment_inval_valid;
      segment_inval_data = tb.segment_inval_data;
      walk_fill_valid = tb.walk_fill_valid;
      walk_fill_data = tb.walk_fill_data;
      walk_miss_ready = tb.walk_miss_ready;
    end
  end

  always @(posedge fabric_clk)
    if (tb != null && tb.started) begin
      tb.fabric_inval_ready = fabric_inval_ready;
      tb.fabric_posedge();
    end

  always @(negedge fabric_clk)
    if (tb != null && tb.started) begin
      tb.fabric_negedge();
      fabric_inval_valid = tb.fabric_inval_valid;
      fabric_inval_data = tb.fabric_inval_data;
      fabric_rst_n = tb.fabric_rst_n;
    end

  initial begin
    tb = new();
    tb.main();
  end

  // every run ends within its own budget of simulated time
  initial begin
    longint limit_ns;
    limit_ns = 200000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    tb.fail($sformatf("watchdog: the run did not finish (fabric queue %0d, presented %0d, valid %0d, ready %0d, accepts %0d, walks %0d)",
                      tb.fabric_queue.size(), tb.fabric_presented, fabric_inval_valid, fabric_inval_ready,
                      tb.fabric_accepts, tb.walks.size()));
    if (tb.walks.size() > 0)
      $display("walk set %0d due %0d hold %0d all %0d walker_hold %0d fill_valid %0d guard %0d",
               tb.walks[0].ea[7:0], tb.walks[0].due, tb.set_hold_until[tb.walks[0].ea[7:0]], tb.hold_all_until,
               tb.walker_hold, tb.walk_fill_valid, tb.guard_fills);
    $finish;
  end

endmodule
