package erat_ref_pkg;

  // arrays are sized for eight ways; the block's own way count is set at run time
  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int IDS = 4;
  localparam int NONE = -1000000;
  localparam int FOREVER = 2000000000;
  localparam int MAX_HYPOTHESES = 256;
  localparam int MISS_LIVENESS = 64;

  // the core reset is low from time zero, so the first core edge samples it. the
  // logic enters reset by the third edge and shows it from the fourth, and no output
  // before that edge is judged because registers power up at random
  localparam int RESET_SETTLED_EDGE = 4;

  localparam bit [1:0] OP_FILL = 2'd0;
  localparam bit [1:0] OP_FAULT = 2'd1;
  localparam bit [1:0] OP_CFG_WRITE = 2'd2;
  localparam bit [1:0] OP_CFG_READ = 2'd3;

  typedef struct packed {
    bit [63:0] ea;
    bit [1:0] thread;
    bit [7:0] partition;
    bit [1:0] access;
  } lookup_req_t;

  typedef struct packed {
    bit hit;
    bit [2:0] way;
    bit [43:0] ra;
    bit [1:0] size;
    bit [5:0] attr;
  } lookup_rsp_t;

  typedef struct packed {
    bit [1:0] opcode;
    bit [1:0] id;
    bit [1:0] thread;
    bit [7:0] partition;
    bit [51:0] ea;
    bit [5:0] slot;
    bit [43:0] ra;
    bit [1:0] size;
    bit [5:0] attr;
    bit [3:0] unused;
    bit [31:0] value;
  } fill_pkt_t;

  typedef struct packed {
    bit [1:0] opcode;
    bit [1:0] id;
    bit [1:0] thread;
    bit [7:0] partition;
    bit [1:0] access;
    bit [51:0] ea;
    bit [11:0] zero;
  } miss_pkt_t;

  typedef struct packed {
    bit [1:0] opcode;
    bit [1:0] size;
    bit [7:0] partition;
    bit [59:0] va;
  } fabric_pkt_t;

  // one core edge as seen by the bench: inputs sampled at the edge, outputs after it
  typedef struct packed {
    bit rst_n;
    bit [1:0] lk_valid;
    bit [1:0][75:0] lk_data;
    bit seg_valid;
    bit [7:0] seg_data;
    bit fill_valid;
    bit [159:0] fill_data;
    bit miss_ready;
    bit [1:0] lk_ready;
    bit [1:0] rsp_valid;
    bit [1:0][55:0] rsp_data;
    bit seg_ready;
    bit seg_done;
    bit fill_ready;
    bit miss_valid;
    bit [79:0] miss_data;
  } obs_t;

  typedef struct packed {
    bit valid;
    bit [1:0] corrupt;
    bit [43:0] tag;
    bit [7:0] partition;
    bit [1:0] thread;
    bit [5:0] slot;
    bit [43:0] ra;
    bit [1:0] size;
    bit [5:0] attr;
  } entry_t;

  typedef struct packed {
    bit in_use;
    bit stale;
    bit [51:0] ea;
    bit [1:0] thread;
    bit [7:0] partition;
    bit [1:0] access;
    bit written;
    int free_edge;
    int alloc_edge;
  } miss_t;

  typedef struct packed {
    int e;
    int port;
    bit [51:0] ea;
    bit [1:0] thread;
    bit [7:0] partition;
    bit [1:0] access;
    bit [7:0] set;
    bit [WAYS-1:0] vbit;
    int doom_inval;
    int sweep_serial;
    bit [WAYS-1:0] sdoom;
    entry_t [WAYS-1:0] content;
    bit filter_loaded;
    bit [5:0] filter_slot;
    bit [1:0] filter_thread;
    bit computed;
    bit hit;
    bit [2:0] way;
    bit [55:0] result;
    bit [WAYS-1:0] errors;
    bit multi;
  } lookup_t;

  typedef struct packed {
    int a;
    bit [1:0] id;
    bit [1:0] thread;
    bit [7:0] partition;
    bit [51:0] ea;
    bit [5:0] slot;
    bit [43:0] ra;
    bit [1:0] size;
    bit [5:0] attr;
    bit discarded;
    bit has_snapshot;
    bit [WAYS-1:0] vbit;
    int sweep_serial;
    bit [WAYS-1:0] sdoom;
    bit [6:0] plru;
    bit [1:0] mode;
    bit [3:0] leader;
    bit [9:0] selector;
    bit [4:0] bimodal;
    bit [5:0] filter_slot;
    bit [1:0] filter_thread;
    bit filter_loaded;
  } fill_t;

  typedef struct packed {
    int serial;
    int lo;
    int hi;
    bit applied;
    bit discarded;
    bit optional_packet;
    bit unordered;
    bit [1:0] kind;
    bit [7:0] set;
  } inval_t;

  typedef struct packed {
    int serial;
    bit loaded;
    bit accepted;
    bit done;
    int o;
    int accept_edge;
    int done_edge;
    int fills;
    bit [5:0] slot;
    bit [1:0] thread;
    int applied_sets;
  } sweep_t;

  typedef struct packed {
    int serial;
    bit at_least;
    int y;
    int n;
  } sweep_limit_t;

  typedef struct packed {
    int edge_at;
    bit [7:0] register_number;
    bit [31:0] value;
  } config_write_t;

  typedef enum int {MODE_PRE, MODE_RESET, MODE_RUN} run_mode_t;

  // at six ways p[2] and p[6] are absent and ways 4 and 5 hang on p[5]
  function automatic bit [2:0] plru_victim(bit [6:0] p, int nways);
    if (!p[0])
      return p[1] ? (p[4] ? 3'd3 : 3'd2) : (p[3] ? 3'd1 : 3'd0);
    if (nways == 6)
      return p[5] ? 3'd5 : 3'd4;
    return p[2] ? (p[6] ? 3'd7 : 3'd6) : (p[5] ? 3'd5 : 3'd4);
  endfunction

  // toward = 1 inserts at the LRU position, toward = 0 makes the way most recently used
  function automatic bit [6:0] plru_point(bit [6:0] p, bit [2:0] w, bit toward, int nways);
    p[0] = toward ? w[2] : !w[2];
    if (!w[2]) begin
      p[1] = toward ? w[1] : !w[1];
      p[3 + w[1]] = toward ? w[0] : !w[0];
    end else if (nways == 6) begin
      p[5] = toward ? w[0] : !w[0];
    end else begin
      p[2] = toward ? w[1] : !w[1];
      p[5 + w[1]] = toward ? w[0] : !w[0];
    end
    return p;
  endfunction

  function automatic bit [43:0] fracture(bit [43:0] ra, bit [1:0] size, bit [51:0] ea);
    case (size)
      2'd0: return ra;
      2'd1: return {ra[43:4], ea[3:0]};
      2'd2: return {ra[43:12], ea[11:0]};
      default: return {ra[43:22], ea[21:0]};
    endcase
  endfunction

  function automatic bit covers(bit [1:0] kind, bit [7:0] set, bit [7:0] s);
    case (kind)
      2'd0: return s == set;
      2'd1: return s[7:4] == set[7:4];
      default: return 1;
    endcase
  endfunction

  function automatic bit [79:0] miss_packet(bit [1:0] id, miss_t m);
    miss_pkt_t p;
    p = '0;
    p.opcode = 2'd0;
    p.id = id;
    p.thread = m.thread;
    p.partition = m.partition;
    p.access = m.access;
    p.ea = m.ea;
    return p;
  endfunction

  function automatic bit [79:0] reply_packet(bit [7:0] register_number, bit [31:0] value);
    bit [79:0] p;
    p = '0;
    p[79:78] = 2'd1;
    p[73:66] = register_number;
    p[31:0] = value;
    return p;
  endfunction

  class erat_model;

    // state of the block
    int nways;
    run_mode_t mode;
    entry_t entries [SETS][WAYS];
    bit [6:0] plru [SETS];
    bit [1:0] cfg_mode;
    bit [3:0] cfg_leader;
    bit [15:0] parity_count [2];
    bit [9:0] selector;
    bit [4:0] bimodal;
    miss_t mt [IDS];
    bit [79:0] missq [$];
    bit reply_pending;
    int reply_edge;
    bit [7:0] reply_register;
    bit [31:0] reply_value;
    lookup_t lk [$];
    fill_t fl [$];
    inval_t inv [$];
    sweep_t sw [$];
    sweep_limit_t swl [$];
    config_write_t cw [$];
    int last_fill_edge;
    int last_packet_edge;
    int miss_wait;

    // reset tracking
    bit rst_level;
    int fall_edge;
    int rise_edge;
    bit entering;

    // bookkeeping
    int now;
    int sweep_serial_next;
    int fills_written;
    int fills_stale;

    // decisions of this step
    bit [63:0] forced;
    int forced_count;
    bit [63:0] made;
    int made_count;
    string err;
    bit dead;

    function new(int ways);
      nways = ways;
      mode = MODE_PRE;
      rst_level = 0;
      fall_edge = NONE;
      rise_edge = NONE;
      entering = 0;
      sweep_serial_next = 1;
      fills_written = 0;
      fills_stale = 0;
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < nways; w++)
          entries[s][w] = '0;
      reset_state();
    endfunction

    function erat_model clone();
      erat_model c;
      c = new this;
      return c;
    endfunction

    function void kill(string msg);
      if (err == "")
        err = $sformatf("edge %0d: %s", now, msg);
      dead = 1;
    endfunction

    // picks between two legal outcomes; the checker enumerates both
    function bit decide(bit can0, bit can1, string what);
      bit b;
      if (!can0 && !can1) begin
        kill({"no consistent outcome for ", what});
        return 0;
      end
      if (!can1)
        return 0;
      if (!can0)
        return 1;
      b = (made_count < forced_count) ? forced[made_count] : 1'b0;
      made[made_count] = b;
      made_count++;
      if (made_count > 60)
        kill("too many open decisions in one edge");
      return b;
    endfunction

    function void reset_state();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < nways; w++)
          entries[s][w].valid = 0;
        plru[s] = '0;
      end
      cfg_mode = 0;
      cfg_leader = 0;
      parity_count[0] = 0;
      parity_count[1] = 0;
      selector = 10'd511;
      bimodal = 0;
      for (int i = 0; i < IDS; i++)
        mt[i] = '0;
      missq.delete();
      reply_pending = 0;
      reply_edge = NONE;
      reply_register = 0;
      reply_value = 0;
      lk.delete();
      fl.delete();
      inv.delete();
      sw.delete();
      swl.delete();
      cw.delete();
      last_fill_edge = NONE;
      last_packet_edge = NONE;
      miss_wait = 0;
    endfunction

    // state comparison for merging hypotheses; the content of invalid ways is never read
    function bit same(erat_model o);
      if (mode != o.mode || cfg_mode != o.cfg_mode || cfg_leader != o.cfg_leader)
        return 0;
      if (parity_count[0] != o.parity_count[0] || parity_count[1] != o.parity_count[1])
        return 0;
      if (selector != o.selector || bimodal != o.bimodal)
        return 0;
      if (reply_pending != o.reply_pending || reply_edge != o.reply_edge || reply_value != o.reply_value)
        return 0;
      if (last_fill_edge != o.last_fill_edge || last_packet_edge != o.last_packet_edge)
        return 0;
      if (fall_edge != o.fall_edge || rise_edge != o.rise_edge || entering != o.entering)
        return 0;
      if (miss_wait != o.miss_wait)
        return 0;
      for (int i = 0; i < IDS; i++)
        if (mt[i] != o.mt[i])
          return 0;
      if (missq != o.missq)
        return 0;
      if (lk.size() != o.lk.size() || fl.size() != o.fl.size() || inv.size() != o.inv.size())
        return 0;
      if (sw.size() != o.sw.size() || swl.size() != o.swl.size() || cw.size() != o.cw.size())
        return 0;
      foreach (lk[i])
        if (lk[i] != o.lk[i])
          return 0;
      foreach (fl[i])
        if (fl[i] != o.fl[i])
          return 0;
      foreach (inv[i])
        if (inv[i] != o.inv[i])
          return 0;
      foreach (sw[i])
        if (sw[i] != o.sw[i])
          return 0;
      foreach (swl[i])
        if (swl[i] != o.swl[i])
          return 0;
      foreach (cw[i])
        if (cw[i] != o.cw[i])
          return 0;
      for (int s = 0; s < SETS; s++) begin
        if (plru[s] != o.plru[s])
          return 0;
        for (int w = 0; w < nways; w++) begin
          if (entries[s][w].valid != o.entries[s][w].valid)
            return 0;
          if (entries[s][w].valid && entries[s][w] != o.entries[s][w])
            return 0;
        end
      end
      return 1;
    endfunction

    // page invalidations

    function void add_inval(int serial, bit [1:0] kind, bit [7:0] set, int lo, int hi,
                            bit optional_packet, bit unordered);
      inval_t r;
      r = '0;
      r.serial = serial;
      r.kind = kind;
      r.set = set;
      r.lo = lo;
      r.hi = hi;
      r.optional_packet = optional_packet;
      r.unordered = unordered;
      if (!unordered)
        foreach (inv[j])
          if (!inv[j].unordered && !inv[j].applied && !inv[j].discarded) begin
            if (r.lo < inv[j].lo)
              r.lo = inv[j].lo;
            if (inv[j].hi > r.hi)
              inv[j].hi = r.hi;
          end
      inv.push_back(r);
      check_windows();
    endfunction

    // a fabric reset: an invalidate-all, and every packet still queued may be lost
    function void add_fabric_reset(int serial, int lo, int hi);
      foreach (inv[j])
        if (!inv[j].applied && !inv[j].discarded) begin
          inv[j].optional_packet = 1;
          if (inv[j].hi > hi)
            inv[j].hi = hi;
        end
      add_inval(serial, 2'd2, 8'd0, lo, hi, 0, 0);
    endfunction

    function void check_windows();
      foreach (inv[j])
        if (!inv[j].applied && !inv[j].discarded && inv[j].lo > inv[j].hi && !inv[j].optional_packet)
          kill($sformatf("invalidation %0d has no applying edge left", inv[j].serial));
    endfunction

    function int inval_index(int serial);
      foreach (inv[j])
        if (inv[j].serial == serial)
          return j;
      return -1;
    endfunction

    function void apply_inval(int i);
      bit [1:0] kind;
      bit [7:0] set;
      kind = inv[i].kind;
      set = inv[i].set;
      for (int s = 0; s < SETS; s++)
        if (covers(kind, set, s[7:0]))
          for (int w = 0; w < nways; w++)
            entries[s][w].valid = 0;
      for (int id = 0; id < IDS; id++)
        if (mt[id].in_use && covers(kind, set, mt[id].ea[7:0]))
          mt[id].stale = 1;
      inv[i].applied = 1;
    endfunction

    function void apply_now(int i);
      if (inv[i].applied || inv[i].discarded)
        return;
      if (!inv[i].unordered)
        for (int j = 0; j < i; j++)
          if (!inv[j].unordered && !inv[j].applied && !inv[j].discarded) begin
            if (inv[j].hi > inv[i].hi)
              inv[j].hi = inv[i].hi;
            if (inv[j].optional_packet) begin
              if (decide(1, 1, "queued invalidation lost")) begin
                inv[j].discarded = 1;
                continue;
              end
            end
            if (inv[j].lo > inv[i].hi)
              kill("invalidations applied out of order");
            apply_inval(j);
          end
      apply_inval(i);
    endfunction

    // the window of invalidation i has closed by edge x
    function void close_inval(int i);
      if (inv[i].applied || inv[i].discarded)
        return;
      if (inv[i].optional_packet && decide(1, 1, "invalidation discarded")) begin
        inv[i].discarded = 1;
        return;
      end
      apply_now(i);
    endfunction

    function void set_hi(int i, int x);
      inv[i].hi = x;
      if (!inv[i].unordered)
        for (int j = 0; j < i; j++)
          if (!inv[j].unordered && !inv[j].discarded && inv[j].hi > x)
            inv[j].hi = x;
      check_windows();
    endfunction

    function void set_lo(int i, int x);
      inv[i].lo = x;
      if (!inv[i].unordered)
        for (int j = i + 1; j < inv.size(); j++)
          if (!inv[j].unordered && !inv[j].discarded && inv[j].lo < x)
            inv[j].lo = x;
      check_windows();
    endfunction

    // was invalidation `serial` applied at edge x or earlier
    function bit applied_by(int serial, int x);
      int i;
      bit b;
      i = inval_index(serial);
      if (i < 0)
        return 1;
      if (inv[i].discarded)
        return 0;
      if (x >= inv[i].hi) begin
        if (!inv[i].applied) begin
          if (inv[i].optional_packet && decide(1, 1, "invalidation discarded")) begin
            inv[i].discarded = 1;
            return 0;
          end
          apply_now(i);
        end
        return 1;
      end
      if (x < inv[i].lo)
        return 0;
      b = decide(1, 1, "invalidation applying edge");
      if (b) begin
        set_hi(i, x);
        apply_now(i);
      end else begin
        set_lo(i, x + 1);
      end
      return b;
    endfunction

    // the first pending invalidation that covers set s, or NONE
    function int pending_cover(bit [7:0] s);
      foreach (inv[j])
        if (!inv[j].applied && !inv[j].discarded && covers(inv[j].kind, inv[j].set, s))
          return inv[j].serial;
      return NONE;
    endfunction

    // segment sweep

    function int sweep_index(int serial);
      foreach (sw[j])
        if (sw[j].serial == serial)
          return j;
      return -1;
    endfunction

    function int current_sweep();
      if (sw.size() > 0 && !sw[sw.size() - 1].done)
        return sw.size() - 1;
      return -1;
    endfunction

    // the clear count C(y) is nondecreasing, grows by one at most per edge and
    // stays 0 up to the edge after the accepting edge
    function bit sweep_feasible(int serial, bit extra, bit extra_at_least, int extra_y, int extra_n);
      sweep_limit_t l [$];
      int j;
      int base;
      j = sweep_index(serial);
      if (j < 0)
        return 1;
      base = sw[j].accept_edge + 1;
      foreach (swl[i])
        if (swl[i].serial == serial)
          l.push_back(swl[i]);
      if (extra) begin
        sweep_limit_t x;
        x.serial = serial;
        x.at_least = extra_at_least;
        x.y = extra_y;
        x.n = extra_n;
        l.push_back(x);
      end
      foreach (l[g]) begin
        if (l[g].at_least) begin
          if (l[g].n > 256 || l[g].n > l[g].y - base)
            return 0;
          foreach (l[u])
            if (!l[u].at_least) begin
              if (l[g].y <= l[u].y) begin
                if (l[g].n > l[u].n - 1)
                  return 0;
              end else if (l[g].n > l[u].n - 1 + (l[g].y - l[u].y)) begin
                return 0;
              end
            end
        end else if (l[g].n < 1) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void sweep_add(int serial, bit at_least, int y, int n);
      sweep_limit_t x;
      x.serial = serial;
      x.at_least = at_least;
      x.y = y;
      x.n = n;
      swl.push_back(x);
    endfunction

    function int sweep_lower(int serial, int x);
      int lower;
      lower = 0;
      foreach (swl[i])
        if (swl[i].serial == serial && swl[i].at_least) begin
          int b;
          b = (swl[i].y <= x) ? swl[i].n : swl[i].n - (swl[i].y - x);
          if (b > lower)
            lower = b;
        end
      return lower;
    endfunction

    function bit sweep_match(int j, entry_t e);
      return e.valid && e.slot == sw[j].slot && e.thread == sw[j].thread;
    endfunction

    function void sweep_apply(int j, int count);
      while (sw[j].applied_sets < count && sw[j].applied_sets < SETS) begin
        int s;
        s = sw[j].applied_sets;
        for (int w = 0; w < nways; w++)
          if (sweep_match(j, entries[s][w]))
            entries[s][w].valid = 0;
        sw[j].applied_sets++;
      end
    endfunction

    // had the sweep cleared set s at edge x or earlier
    function bit swept_by(int serial, bit [7:0] s, int x);
      int j;
      bit can_lt;
      bit can_ge;
      bit b;
      j = sweep_index(serial);
      if (j < 0)
        return 1;
      if (sw[j].done && x >= sw[j].done_edge - 2)
        return 1;
      can_ge = sweep_feasible(serial, 1, 1, x, s + 1);
      can_lt = sweep_feasible(serial, 1, 0, x, s + 1);
      b = decide(can_lt, can_ge, "sweep progress");
      sweep_add(serial, b, x, s + 1);
      if (b)
        sweep_apply(j, sweep_lower(serial, now));
      return b;
    endfunction

    // replacement

    function bit [2:0] target_way(bit [WAYS-1:0] v, bit [6:0] p);
      for (int w = 0; w < nways; w++)
        if (!v[w])
          return w[2:0];
      return plru_victim(p, nways);
    endfunction

    // lookups

    function lookup_t evaluate(lookup_t l, bit inval_cleared, bit sweep_cleared);
      bit [WAYS-1:0] v;
      int hits;
      lookup_rsp_t r;
      v = l.vbit;
      if (inval_cleared)
        v = '0;
      if (sweep_cleared)
        v = v & ~l.sdoom;
      l.errors = '0;
      for (int w = 0; w < nways; w++)
        if (v[w] && l.content[w].corrupt[l.port])
          l.errors[w] = 1;
      l.hit = 0;
      l.way = 0;
      l.result = '0;
      if (l.errors != 0)
        return l;
      hits = 0;
      for (int w = 0; w < nways; w++) begin
        entry_t c;
        c = l.content[w];
        if (v[w] && c.tag == l.ea[51:8] && c.thread == l.thread && c.partition == l.partition &&
            !(l.filter_loaded && c.slot == l.filter_slot && c.thread == l.filter_thread)) begin
          hits++;
          l.hit = 1;
          l.way = w[2:0];
          r.hit = 1;
          r.way = w[2:0];
          r.ra = c.ra;
          r.size = c.size;
          r.attr = c.attr;
          l.result = r;
        end
      end
      l.multi = hits > 1;
      return l;
    endfunction

    function bit same_outcome(lookup_t a, lookup_t b);
      return a.hit == b.hit && a.result == b.result && a.errors == b.errors && a.multi == b.multi;
    endfunction

    function void compute_lookup(int i);
      lookup_t l;
      lookup_t o00;
      lookup_t o01;
      lookup_t o10;
      lookup_t o11;
      bit ic;
      bit sc;
      l = lk[i];
      ic = 0;
      sc = 0;
      o00 = evaluate(l, 0, 0);
      if (l.doom_inval != NONE && l.vbit != 0) begin
        o10 = evaluate(l, 1, 0);
        o11 = evaluate(l, 1, 1);
        o01 = evaluate(l, 0, 1);
        if (!same_outcome(o00, o10) || !same_outcome(o01, o11))
          ic = applied_by(l.doom_inval, l.e);
      end
      if (l.sdoom != 0) begin
        if (!same_outcome(evaluate(l, ic, 0), evaluate(l, ic, 1)))
          sc = swept_by(l.sweep_serial, l.set, l.e);
      end
      l = evaluate(l, ic, sc);
      l.computed = 1;
      lk[i] = l;
    endfunction

    // misses

    function bit same_page(miss_t m, bit [51:0] ea, bit [1:0] thread, bit [7:0] partition);
      return m.ea == ea && m.thread == thread && m.partition == partition;
    endfunction

    function void allocate(lookup_t req [2], bit [1:0] has);
      miss_t prior [IDS];
      int got [2];
      bit [1:0] fresh;
      prior = mt;
      got[0] = -1;
      got[1] = -1;
      fresh = 0;
      for (int p = 0; p < 2; p++) begin
        int joined;
        if (!has[p])
          continue;
        joined = -1;

        // an outstanding miss on the page that is not stale
        for (int id = 0; id < IDS && joined < 0; id++)
          if (prior[id].in_use && same_page(prior[id], req[p].ea, req[p].thread, req[p].partition)) begin
            forever begin
              int c;
              c = pending_cover(prior[id].ea[7:0]);
              if (c == NONE || mt[id].stale)
                break;
              if (!applied_by(c, now - 1))
                break;
            end
            if (!mt[id].stale)
              joined = id;
          end
        if (joined >= 0) begin
          got[p] = joined;
          continue;
        end

        // the other port's miss on the page at this edge
        if (p == 1 && has[0] && fresh[0] && req[0].ea == req[1].ea && req[0].thread == req[1].thread &&
            req[0].partition == req[1].partition) begin
          got[1] = got[0];
          continue;
        end

        // lowest free miss ID
        for (int id = 0; id < IDS; id++)
          if (!prior[id].in_use && !(fresh[0] && got[0] == id)) begin
            got[p] = id;
            break;
          end
        if (got[p] < 0)
          continue;

        // invalidations applied at this edge or earlier do not mark the new miss
        forever begin
          int c;
          c = pending_cover(req[p].ea[7:0]);
          if (c == NONE)
            break;
          if (!applied_by(c, now))
            break;
        end
        mt[got[p]].in_use = 1;
        mt[got[p]].stale = 0;
        mt[got[p]].ea = req[p].ea;
        mt[got[p]].thread = req[p].thread;
        mt[got[p]].partition = req[p].partition;
        mt[got[p]].access = req[p].access;
        mt[got[p]].free_edge = NONE;
        mt[got[p]].written = 0;
        mt[got[p]].alloc_edge = now;
        fresh[p] = 1;
        missq.push_back(miss_packet(got[p][1:0], mt[got[p]]));
      end
    endfunction

    // the edge

    function void expect_bit(bit got, bit want, string what);
      if (got != want)
        kill($sformatf("%s is %0d, expected %0d", what, got, want));
    endfunction

    function void expect_idle_outputs(obs_t o);
      expect_bit(o.lk_ready[0], 0, "lookup0_req_ready in reset");
      expect_bit(o.lk_ready[1], 0, "lookup1_req_ready in reset");
      expect_bit(o.fill_ready, 0, "walk_fill_ready in reset");
      expect_bit(o.seg_ready, 0, "segment_inval_ready in reset");
      expect_bit(o.rsp_valid[0], 0, "lookup0_rsp_valid in reset");
      expect_bit(o.rsp_valid[1], 0, "lookup1_rsp_valid in reset");
      expect_bit(o.miss_valid, 0, "walk_miss_valid in reset");
      expect_bit(o.seg_done, 0, "segment_inval_done in reset");
    endfunction

    function bit [31:0] register_value(bit [7:0] n);
      case (n)
        8'd0: return {30'd0, cfg_mode};
        8'd1: return {28'd0, cfg_leader};
        8'd2: return {16'd0, parity_count[0]};
        8'd3: return {16'd0, parity_count[1]};
        8'd4: return {22'd0, selector};
        default: return 32'd0;
      endcase
    endfunction

    function void step(int k, obs_t o, obs_t p);
      bit [1:0] lk_xfer;
      bit fill_xfer;
      bit seg_xfer;
      bit miss_xfer;
      bit o_now;
      bit done_now;
      int cur;
      bit filter_before_loaded;
      bit [5:0] filter_before_slot;
      bit [1:0] filter_before_thread;
      bit [WAYS-1:0] parity_clear [SETS];
      bit [SETS-1:0] parity_sets;
      bit fill_target_valid;
      int fill_target_set;
      int fill_target_way;
      bit fill_counted;

      now = k;
      lk_xfer[0] = o.lk_valid[0] && p.lk_ready[0];
      lk_xfer[1] = o.lk_valid[1] && p.lk_ready[1];
      fill_xfer = o.fill_valid && p.fill_ready;
      seg_xfer = o.seg_valid && p.seg_ready;
      miss_xfer = p.miss_valid && o.miss_ready;

      if (rst_level && !o.rst_n)
        fall_edge = k;
      if (!rst_level && o.rst_n)
        rise_edge = k;
      rst_level = o.rst_n;

      if (mode == MODE_PRE) begin
        if (k < RESET_SETTLED_EDGE)
          return;
        mode = MODE_RESET;
        reset_state();
      end

      if (mode == MODE_RESET) begin
        bit leaving;
        leaving = 0;
        if (rise_edge != NONE && o.rst_n) begin
          if (k == rise_edge + 1)
            leaving = decide(1, 1, "core reset release edge");
          else if (k >= rise_edge + 2)
            leaving = 1;
        end
        if (!leaving) begin
          expect_idle_outputs(o);
          return;
        end
        mode = MODE_RUN;
        rise_edge = NONE;
        fall_edge = NONE;
        expect_bit(o.lk_ready[0], 1, "lookup0_req_ready after reset");
        expect_bit(o.lk_ready[1], 1, "lookup1_req_ready after reset");
        expect_bit(o.fill_ready, 1, "walk_fill_ready after reset");
        expect_bit(o.seg_ready, 0, "segment_inval_ready after reset");
        expect_bit(o.rsp_valid[0], 0, "lookup0_rsp_valid after reset");
        expect_bit(o.rsp_valid[1], 0, "lookup1_rsp_valid after reset");
        expect_bit(o.miss_valid, 0, "walk_miss_valid after reset");
        expect_bit(o.seg_done, 0, "segment_inval_done after reset");
        retire();
        return;
      end

      // the edge after the core entered reset
      if (entering) begin
        entering = 0;
        mode = MODE_RESET;
        reset_state();
        expect_idle_outputs(o);
        return;
      end

      if (fall_edge != NONE && !o.rst_n) begin
        if (k == fall_edge + 1)
          entering = decide(1, 1, "core reset entry edge");
        else if (k >= fall_edge + 2)
          entering = 1;
      end

      // windows that closed before this edge
      for (int j = 0; j < inv.size(); j++)
        if (!inv[j].applied && !inv[j].discarded && inv[j].hi < k)
          close_inval(j);

      // state after k-1 that this edge reads
      foreach (fl[i])
        if (fl[i].a + 2 == k && !fl[i].discarded) begin
          int s;
          s = fl[i].ea[7:0];
          fl[i].has_snapshot = 1;
          fl[i].plru = plru[s];
          for (int w = 0; w < nways; w++)
            fl[i].vbit[w] = entries[s][w].valid;
          fl[i].sdoom = '0;
          fl[i].sweep_serial = NONE;
          cur = current_sweep();
          if (cur >= 0 && sw[cur].accepted && sw[cur].applied_sets <= s) begin
            fl[i].sweep_serial = sw[cur].serial;
            for (int w = 0; w < nways; w++)
              fl[i].sdoom[w] = sweep_match(cur, entries[s][w]);
          end
        end
      cur = current_sweep();
      filter_before_loaded = cur >= 0 && sw[cur].loaded;
      filter_before_slot = (cur >= 0) ? sw[cur].slot : 6'd0;
      filter_before_thread = (cur >= 0) ? sw[cur].thread : 2'd0;
      foreach (fl[i])
        if (fl[i].a + 4 == k) begin
          fl[i].mode = cfg_mode;
          fl[i].leader = cfg_leader;
          fl[i].selector = selector;
          fl[i].bimodal = bimodal;
          fl[i].filter_loaded = filter_before_loaded;
          fl[i].filter_slot = filter_before_slot;
          fl[i].filter_thread = filter_before_thread;
        end

      // the walker sends no configuration read while an earlier reply waits
      if (o.fill_valid && o.fill_data[159:158] == OP_CFG_READ && reply_pending)
        kill("stimulus error: configuration read offered on walk_fill before the reply to the previous read was accepted on walk_miss");

      // walk_miss transfer
      if (miss_xfer) begin
        if (p.miss_data[79:78] == 2'd1) begin
          if (!reply_pending)
            kill("configuration reply transferred with no read outstanding");
          reply_pending = 0;
        end else if (missq.size() == 0) begin
          kill("miss request transferred with nothing allocated");
        end else begin
          void'(missq.pop_front());
        end
      end

      // sweep acknowledgment
      done_now = 0;
      cur = current_sweep();
      if (o.seg_done) begin
        if (cur < 0 || !sw[cur].accepted) begin
          kill("segment_inval_done with no sweep accepted");
        end else begin
          if (!sweep_feasible(sw[cur].serial, 1, 1, k - 2, 256))
            kill("segment_inval_done earlier than the sweep can end");
          sweep_add(sw[cur].serial, 1, k - 2, 256);
          if (!sweep_feasible(sw[cur].serial, 1, 0, k - 3, 256))
            kill("segment_inval_done is not two edges after the last clear");
          sweep_add(sw[cur].serial, 0, k - 3, 256);
          sweep_apply(cur, SETS);
          sw[cur].done = 1;
          sw[cur].loaded = 0;
          sw[cur].done_edge = k;
          done_now = 1;
        end
      end else if (cur >= 0 && sw[cur].accepted) begin
        for (int i = swl.size() - 1; i >= 0; i--)
          if (swl[i].serial == sw[cur].serial && !swl[i].at_least && swl[i].n == 256)
            swl.delete(i);
        if (!sweep_feasible(sw[cur].serial, 1, 0, k - 2, 256))
          kill("segment_inval_done missing two edges after the last clear");
        sweep_add(sw[cur].serial, 0, k - 2, 256);
        if (k - sw[cur].accept_edge >= 264 + 2 * sw[cur].fills)
          kill($sformatf("sweep accepted at %0d not acknowledged within 264 + 2 x %0d edges",
                         sw[cur].accept_edge, sw[cur].fills));
      end

      // filter load at this edge
      o_now = 0;
      cur = current_sweep();
      if (o.seg_valid && !entering && !(cur >= 0 && sw[cur].loaded) && !done_now)
        o_now = 1;

      // lookup effects at e+5
      begin
        lookup_t req [2];
        bit [1:0] has;
        has = 0;
        parity_sets = '0;
        foreach (lk[i])
          if (lk[i].e + 5 == k) begin
            int s;
            s = lk[i].set;
            if (!lk[i].computed)
              kill("lookup outcome not computed");
            if (lk[i].hit) begin
              plru[s] = plru_point(plru[s], lk[i].way, 0, nways);
            end else begin
              has[lk[i].port] = 1;
              req[lk[i].port] = lk[i];
            end
            if (lk[i].errors != 0) begin
              if (parity_count[lk[i].port] != 16'hffff)
                parity_count[lk[i].port]++;
              // an error anywhere in the set clears the whole set
              parity_sets[s] = 1;
              parity_clear[s] = '1;
            end
          end
        if (has != 0)
          allocate(req, has);
      end

      // stale marks of a segment invalidation accepted at this edge
      cur = current_sweep();
      if (seg_xfer) begin
        if (cur < 0 || !sw[cur].loaded || sw[cur].accepted || sw[cur].o != k - 1)
          kill("segment invalidation accepted without a filter load one edge earlier");
        else begin
          sw[cur].accepted = 1;
          sw[cur].accept_edge = k;
          sw[cur].fills = 0;
          // a miss whose fill has already written stays joinable
          for (int id = 0; id < IDS; id++)
            if (mt[id].in_use && mt[id].alloc_edge != k && mt[id].thread == sw[cur].thread && !mt[id].written)
              mt[id].stale = 1;
        end
      end else if (cur >= 0 && sw[cur].loaded && !sw[cur].accepted && sw[cur].o == k - 1) begin
        if (o.rst_n)
          kill("segment invalidation not transferred one edge after its load");
        sw[cur].accepted = 1;
        sw[cur].accept_edge = k;
        sw[cur].fills = 0;
      end

      // fill write at a+4
      fill_target_valid = 0;
      fill_counted = 0;
      foreach (fl[i])
        if (fl[i].a + 4 == k && !fl[i].discarded) begin
          int s;
          int id;
          bit stale;
          s = fl[i].ea[7:0];
          id = fl[i].id;
          forever begin
            int c;
            c = pending_cover(s[7:0]);
            if (c == NONE || mt[id].stale)
              break;
            if (!applied_by(c, k))
              break;
          end
          stale = mt[id].stale;
          if (fl[i].filter_loaded && fl[i].filter_slot == fl[i].slot && fl[i].filter_thread == fl[i].thread)
            stale = 1;
          if (stale) begin
            mt[id].free_edge = k;
            fills_stale++;
          end else begin
            bit [WAYS-1:0] v_keep;
            bit [WAYS-1:0] v_swept;
            bit [2:0] t;
            bit lru_insert;
            bit bimodal_policy;
            v_keep = fl[i].vbit;
            v_swept = fl[i].vbit & ~fl[i].sdoom;
            t = target_way(v_keep, fl[i].plru);
            if (fl[i].sdoom != 0 && target_way(v_swept, fl[i].plru) != t)
              if (swept_by(fl[i].sweep_serial, s[7:0], fl[i].a + 1))
                t = target_way(v_swept, fl[i].plru);
            entries[s][t].valid = 1;
            entries[s][t].corrupt = 0;
            entries[s][t].tag = fl[i].ea[51:8];
            entries[s][t].partition = fl[i].partition;
            entries[s][t].thread = fl[i].thread;
            entries[s][t].slot = fl[i].slot;
            entries[s][t].ra = fracture(fl[i].ra, fl[i].size, fl[i].ea);
            entries[s][t].size = fl[i].size;
            entries[s][t].attr = fl[i].attr;
            fill_target_valid = 1;
            fill_target_set = s;
            fill_target_way = t;
            fill_counted = 1;
            if (parity_sets[s] && parity_clear[s][t])
              fill_counted = decide(1, 1, "replacement update of a fill cleared by parity");
            if (fill_counted) begin
              bimodal_policy = 0;
              case (fl[i].mode)
                2'd1: bimodal_policy = 0;
                2'd2: bimodal_policy = 1;
                default: begin
                  if (s[3:0] == fl[i].leader) begin
                    bimodal_policy = 0;
                    if (selector != 10'd1023)
                      selector++;
                  end else if (s[3:0] == (fl[i].leader ^ 4'd8)) begin
                    bimodal_policy = 1;
                    if (selector != 10'd0)
                      selector--;
                  end else begin
                    bimodal_policy = fl[i].selector >= 10'd512;
                  end
                end
              endcase
              lru_insert = 0;
              if (bimodal_policy) begin
                lru_insert = fl[i].bimodal != 0;
                bimodal = fl[i].bimodal + 5'd1;
              end
              plru[s] = plru_point(plru[s], t, lru_insert, nways);
            end
            mt[id].free_edge = k + 4;
            mt[id].written = 1;
            fills_written++;
          end
        end

      // parity clears win over the fill's write
      for (int s = 0; s < SETS; s++)
        if (parity_sets[s])
          for (int w = 0; w < nways; w++)
            if (parity_clear[s][w])
              entries[s][w].valid = 0;

      // miss IDs freed at this edge
      for (int id = 0; id < IDS; id++)
        if (mt[id].in_use && mt[id].free_edge == k) begin
          mt[id].in_use = 0;
          mt[id].stale = 0;
        end

      // walk_fill acceptance
      if (fill_xfer) begin
        fill_pkt_t f;
        f = o.fill_data;
        last_packet_edge = k;
        case (f.opcode)
          OP_FILL: begin
            fill_t r;
            r = '0;
            r.a = k;
            r.id = f.id;
            r.thread = f.thread;
            r.partition = f.partition;
            r.ea = f.ea;
            r.slot = f.slot;
            r.ra = f.ra;
            r.size = f.size;
            r.attr = f.attr;
            r.discarded = !mt[f.id].in_use;
            last_fill_edge = k;
            fl.push_back(r);
            cur = current_sweep();
            if (cur >= 0 && sw[cur].accepted && sw[cur].accept_edge < k)
              sw[cur].fills++;
          end
          OP_FAULT: begin
            if (mt[f.id].in_use)
              mt[f.id].free_edge = k + 4;
          end
          OP_CFG_WRITE: begin
            config_write_t c;
            c.edge_at = k + 1;
            c.register_number = f.partition;
            c.value = f.value;
            cw.push_back(c);
          end
          default: begin
            reply_pending = 1;
            reply_edge = k;
            reply_register = f.partition;
          end
        endcase
      end

      // filter load
      if (o_now) begin
        sweep_t r;
        r = '0;
        r.serial = sweep_serial_next++;
        r.loaded = 1;
        r.o = k;
        r.accept_edge = NONE;
        r.done_edge = NONE;
        r.slot = o.seg_data[7:2];
        r.thread = o.seg_data[1:0];
        sw.push_back(r);
      end

      // configuration writes taking effect
      for (int i = cw.size() - 1; i >= 0; i--)
        if (cw[i].edge_at == k) begin
          case (cw[i].register_number)
            8'd0: cfg_mode = cw[i].value[1:0];
            8'd1: cfg_leader = cw[i].value[3:0];
            8'd2: parity_count[0] = 0;
            8'd3: parity_count[1] = 0;
            default: ;
          endcase
          cw.delete(i);
        end

      // invalidations whose window ends at this edge
      for (int j = 0; j < inv.size(); j++)
        if (!inv[j].applied && !inv[j].discarded && inv[j].hi <= k)
          close_inval(j);

      cur = current_sweep();
      if (cur >= 0 && sw[cur].accepted)
        sweep_apply(cur, sweep_lower(sw[cur].serial, k));

      // state after k that lookups read
      if (reply_pending && reply_edge == k)
        reply_value = register_value(reply_register);
      for (int port = 0; port < 2; port++)
        if (lk_xfer[port]) begin
          lookup_t l;
          lookup_req_t q;
          int s;
          q = o.lk_data[port];
          l = '0;
          l.e = k;
          l.port = port;
          l.ea = q.ea[63:12];
          l.thread = q.thread;
          l.partition = q.partition;
          l.access = q.access;
          l.set = q.ea[19:12];
          s = l.set;
          for (int w = 0; w < nways; w++)
            l.vbit[w] = entries[s][w].valid;
          l.doom_inval = pending_cover(l.set);
          l.sweep_serial = NONE;
          cur = current_sweep();
          if (cur >= 0 && sw[cur].accepted && sw[cur].applied_sets <= s) begin
            l.sweep_serial = sw[cur].serial;
            for (int w = 0; w < nways; w++)
              l.sdoom[w] = sweep_match(cur, entries[s][w]);
          end
          lk.push_back(l);
        end
      cur = current_sweep();
      foreach (lk[i]) begin
        if (lk[i].e + 1 == k) begin
          int s;
          s = lk[i].set;
          for (int w = 0; w < nways; w++)
            lk[i].content[w] = entries[s][w];
        end
        if (lk[i].e + 2 == k) begin
          lk[i].filter_loaded = cur >= 0 && sw[cur].loaded;
          lk[i].filter_slot = (cur >= 0) ? sw[cur].slot : 6'd0;
          lk[i].filter_thread = (cur >= 0) ? sw[cur].thread : 2'd0;
          compute_lookup(i);
        end
      end

      // outputs after k
      if (entering) begin
        expect_bit(o.lk_ready[0], 0, "lookup0_req_ready at reset entry");
        expect_bit(o.lk_ready[1], 0, "lookup1_req_ready at reset entry");
        expect_bit(o.fill_ready, 0, "walk_fill_ready at reset entry");
        expect_bit(o.seg_ready, 0, "segment_inval_ready at reset entry");
      end else begin
        bit fill_slot;
        fill_slot = last_fill_edge != NONE && (k == last_fill_edge || k == last_fill_edge + 1);
        expect_bit(o.lk_ready[0], !fill_slot, "lookup0_req_ready");
        expect_bit(o.lk_ready[1], !fill_slot, "lookup1_req_ready");
        expect_bit(o.fill_ready, !(last_packet_edge != NONE && (k == last_packet_edge || k == last_packet_edge + 1)),
                   "walk_fill_ready");
        expect_bit(o.seg_ready, o_now, "segment_inval_ready");
      end
      for (int port = 0; port < 2; port++) begin
        int found;
        found = -1;
        foreach (lk[i])
          if (lk[i].e + 4 == k && lk[i].port == port)
            found = i;
        if (found < 0) begin
          expect_bit(o.rsp_valid[port], 0, $sformatf("lookup%0d_rsp_valid", port));
        end else if (lk[found].multi) begin
          kill($sformatf("page %013h thread %0d partition %02h is valid in more than one way of set %0d, so lookup%0d sampled at %0d hits more than one way (result %014h)",
                         lk[found].ea, lk[found].thread, lk[found].partition, lk[found].set, port, lk[found].e,
                         o.rsp_data[port]));
        end else if (o.rsp_valid[port]) begin
          if (o.rsp_data[port] != lk[found].result)
            kill($sformatf("lookup%0d result %014h for the request sampled at %0d (ea %013h thread %0d partition %02h), expected %014h",
                           port, o.rsp_data[port], lk[found].e, lk[found].ea, lk[found].thread,
                           lk[found].partition, lk[found].result));
        end else if (!entering) begin
          kill($sformatf("lookup%0d_rsp_valid low for the request sampled at %0d", port, lk[found].e));
        end
      end

      if (!entering) begin
        if (o.miss_valid) begin
          if (p.miss_valid && !o.miss_ready) begin
            if (o.miss_data != p.miss_data)
              kill("walk_miss_data changed before its transfer");
          end else if (o.miss_data[79:78] == 2'd1) begin
            if (!reply_pending)
              kill("configuration reply with no read outstanding");
            else if (o.miss_data != reply_packet(reply_register, reply_value))
              kill($sformatf("configuration reply %020h, expected %020h", o.miss_data,
                             reply_packet(reply_register, reply_value)));
          end else if (missq.size() == 0) begin
            kill($sformatf("walk_miss %020h with no miss allocated", o.miss_data));
          end else if (o.miss_data != missq[0]) begin
            kill($sformatf("walk_miss %020h, expected %020h", o.miss_data, missq[0]));
          end else if (reply_pending && reply_edge <= k - 2) begin
            kill("miss request sent ahead of a waiting configuration reply");
          end
        end
        if ((missq.size() > 0 || reply_pending) && !o.miss_valid)
          miss_wait++;
        else
          miss_wait = 0;
        if (miss_wait > MISS_LIVENESS)
          kill($sformatf("walk_miss idle for %0d edges with a request waiting", MISS_LIVENESS));
      end

      retire();
    endfunction

    function void retire();
      for (int i = lk.size() - 1; i >= 0; i--)
        if (lk[i].e + 5 <= now)
          lk.delete(i);
      for (int i = fl.size() - 1; i >= 0; i--)
        if (fl[i].a + 4 <= now)
          fl.delete(i);
      for (int i = inv.size() - 1; i >= 0; i--)
        if ((inv[i].applied || inv[i].discarded) && inv[i].hi < now - 16)
          inv.delete(i);
      for (int i = sw.size() - 1; i >= 0; i--)
        if (sw[i].done && sw[i].done_edge < now - 16) begin
          for (int j = swl.size() - 1; j >= 0; j--)
            if (swl[j].serial == sw[i].serial)
              swl.delete(j);
          sw.delete(i);
        end
    endfunction

  endclass

  // a set of models, one for each way the timing left open by the
  // specification can have gone
  class erat_checker;
    erat_model hyp [$];
    obs_t prev;
    string error_text;
    int forks;
    int max_hypotheses;
    int inval_serial;

    function new(int ways);
      erat_model m;
      m = new(ways);
      hyp.push_back(m);
      prev = '0;
      error_text = "";
      forks = 0;
      max_hypotheses = 1;
      inval_serial = 1;
    endfunction

    function int add_inval(bit [1:0] kind, bit [7:0] set, int lo, int hi, bit optional_packet, bit unordered);
      int serial;
      serial = inval_serial++;
      foreach (hyp[i])
        hyp[i].add_inval(serial, kind, set, lo, hi, optional_packet, unordered);
      return serial;
    endfunction

    function int add_fabric_reset(int lo, int hi);
      int serial;
      serial = inval_serial++;
      foreach (hyp[i])
        hyp[i].add_fabric_reset(serial, lo, hi);
      return serial;
    endfunction

    // returns 0 when no model explains the outputs
    function bit step(int k, obs_t o);
      erat_model next [$];
      string first_error;
      first_error = "";
      foreach (hyp[h]) begin
        erat_model snap;
        erat_model m;
        bit [63:0] work_bits [$];
        int work_count [$];
        bit first;
        if (hyp[h].dead)
          continue;
        snap = hyp[h].clone();
        work_bits.push_back('0);
        work_count.push_back(0);
        first = 1;
        while (work_bits.size() > 0) begin
          bit [63:0] prefix;
          int count;
          prefix = work_bits.pop_front();
          count = work_count.pop_front();
          m = first ? hyp[h] : snap.clone();
          first = 0;
          m.forced = prefix;
          m.forced_count = count;
          m.made = '0;
          m.made_count = 0;
          m.step(k, o, prev);
          for (int j = count; j < m.made_count; j++) begin
            bit [63:0] alt;
            alt = m.made;
            alt[j] = 1'b1;
            work_bits.push_back(alt);
            work_count.push_back(j + 1);
            forks++;
          end
          if (m.dead) begin
            if (first_error == "")
              first_error = m.err;
          end else begin
            m.forced_count = 0;
            m.made_count = 0;
            next.push_back(m);
          end
        end
      end
      prev = o;
      if (next.size() == 0) begin
        error_text = first_error;
        return 0;
      end
      hyp.delete();
      foreach (next[i]) begin
        bit dup;
        dup = 0;
        foreach (hyp[j])
          if (hyp[j].same(next[i])) begin
            dup = 1;
            break;
          end
        if (!dup)
          hyp.push_back(next[i]);
      end
      if (hyp.size() > max_hypotheses)
        max_hypotheses = hyp.size();
      if (hyp.size() > MAX_HYPOTHESES) begin
        error_text = $sformatf("edge %0d: more than %0d timings of the model remain open", k, MAX_HYPOTHESES);
        return 0;
      end
      return 1;
    endfunction

    function erat_model model();
      return hyp[0];
    endfunction

    function bit settled();
      return hyp.size() == 1;
    endfunction
  endclass

endpackage
