--- a/tb/erat_ref_pkg.sv
+++ b/tb/erat_ref_pkg.sv
@@ -1204,13 +1204,14 @@
                 2'd1: bimodal_policy = 0;
                 2'd2: bimodal_policy = 1;
                 default: begin
+                  // mode 3 keeps the leaders' policies but holds the selector
                   if (s[3:0] == fl[i].leader) begin
                     bimodal_policy = 0;
-                    if (selector != 10'd1023)
+                    if (fl[i].mode == 2'd0 && selector != 10'd1023)
                       selector++;
                   end else if (s[3:0] == (fl[i].leader ^ 4'd8)) begin
                     bimodal_policy = 1;
-                    if (selector != 10'd0)
+                    if (fl[i].mode == 2'd0 && selector != 10'd0)
                       selector--;
                   end else begin
                     bimodal_policy = fl[i].selector >= 10'd512;
--- a/tb/erat_tb.sv
+++ b/tb/erat_tb.sv
@@ -3137,6 +3137,152 @@
     wait_quiet(2000);
   endtask
 
+  // replacement mode 3
+
+  // a fill of p with no lookup that hits, so the insertion is not made most
+  // recently used before the next fill
+  task automatic fill_page(page_t p);
+    int start;
+    start = core_edge;
+    lookup(0, p);
+    idle(5);
+    while (walks.size() > 0 || walk_fill_valid || !model_quiet()) begin
+      cycle();
+      if (core_edge > start + 500)
+        fail($sformatf("page %013h not filled", p.ea));
+    end
+  endtask
+
+  // n fills into sets whose low nibble is `low`, each in a set of its own
+  task automatic leader_fills(int low, int n, int segment);
+    for (int i = 0; i < n; i++)
+      fill_page(make_page(16 * ((i + segment) % 16) + low, segment, i, 0, 8'h3c, 0));
+  endtask
+
+  // two fills more than the set has ways, then every page looked up, so the
+  // results show where the insertion policy put the last two
+  task automatic overfill(int set, int segment);
+    page_t p [10];
+    for (int i = 0; i < ways + 2; i++) begin
+      p[i] = make_page(set, segment, i, 1, 8'ha5, 0);
+      fill_page(p[i]);
+    end
+    for (int i = 0; i < ways + 2; i++)
+      lookup(i % 2, p[i]);
+    wait_quiet(2000);
+  endtask
+
+  // A write of mode `to` accepted at a + offset, where a accepts a fill of
+  // set `set`, with offset -3, 3 or 4. The packets share walk_fill, so none is
+  // accepted at a + 1 or a + 2. The fill counts when the mode held in the
+  // cycle before its write edge a + 4 is 0.
+  task automatic case_mode_write_meets_fill(int from, int to, int offset, int set, int index);
+    page_t q;
+    fill_pkt_t f;
+    bit [31:0] held;
+    int want;
+    config_write(0, from);
+    config_read(4, held);
+    q = make_page(set, 38, index, 0, 8'h3c, 0);
+    hold_walk_of(q);
+    wait_quiet_walks();
+    fill_accepted_edge = NONE;
+    f = '0;
+    f.opcode = OP_CFG_WRITE;
+    f.partition = 8'd0;
+    f.value = 32'(to + 4 * urange(0, 100));
+    if (offset < 0) begin
+      config_queue.push_back(f);
+      release_walks();
+    end else begin
+      release_walks();
+      while (fill_accepted_edge == NONE || core_edge < fill_accepted_edge + offset - 1)
+        cycle();
+      config_queue.push_back(f);
+    end
+    while (config_queue.size() > 0 || fill_accepted_edge == NONE)
+      cycle();
+    if (packet_accepted_edge != fill_accepted_edge + offset)
+      fail($sformatf("mode write accepted at %0d, fill at %0d, expected %0d edges apart", packet_accepted_edge,
+                     fill_accepted_edge, offset));
+    wait_quiet(2000);
+    want = held;
+    if ((offset < 0 ? to : from) == 0)
+      want = (set % 16 == 0) ? held + 1 : held - 1;
+    read_expect(4, want);
+    read_expect(0, to);
+  endtask
+
+  // The leader sets keep their policies in mode 3 and the other sets follow
+  // the selector, which counts no fill. A write of mode 0 resumes counting
+  // from the held value, and a core reset returns mode 0 and 511.
+  task automatic case_held_selector();
+    fresh();
+    walk_latency_min = 2;
+    walk_latency_max = 6;
+
+    // counting in mode 0, then held in mode 3
+    leader_fills(0, 3, 40);
+    read_expect(4, 514);
+    config_write(0, 3);
+    read_expect(0, 3);
+    leader_fills(0, 2, 41);
+    leader_fills(8, 4, 42);
+    read_expect(4, 514);
+
+    // policies in mode 3: LRU leader, bimodal leader, and another set
+    // following the held selector, which stays at 514
+    overfill(16 * 3, 43);
+    overfill(16 * 5 + 8, 44);
+    overfill(16 * 6 + 5, 45);
+    read_expect(4, 514);
+
+    // mode 0 resumes from 514, then mode 3 holds 510 and the other sets
+    // insert as LRU
+    config_write(0, 0);
+    leader_fills(8, 5, 46);
+    leader_fills(0, 1, 47);
+    read_expect(4, 510);
+    config_write(0, 7);
+    read_expect(0, 3);
+    overfill(16 * 9 + 13, 48);
+    leader_fills(8, 3, 49);
+    read_expect(4, 510);
+
+    // modes 1 and 2 count nothing either
+    for (int mode = 1; mode <= 2; mode++) begin
+      config_write(0, mode);
+      leader_fills(0, 2, 50 + mode);
+      leader_fills(8, 1, 52 + mode);
+      read_expect(4, 510);
+    end
+
+    // a mode write three edges before a leader-set fill, at its write edge
+    // and one edge after it
+    for (int i = 0; i < 3; i++) begin
+      int offset;
+      offset = (i == 0) ? -3 : i + 2;
+      case_mode_write_meets_fill(0, 3, offset, 16 * (7 + i), i);
+      case_mode_write_meets_fill(3, 0, offset, 16 * (7 + i) + 8, i);
+    end
+
+    // a core reset in mode 3, with the selector away from 511 and another
+    // leader select
+    config_write(1, 6);
+    config_write(0, 0);
+    leader_fills(6, 4, 55);
+    config_write(0, 3);
+    leader_fills(14, 2, 56);
+    read_expect(4, 515);
+    fresh();
+    read_expect(0, 0);
+    read_expect(1, 0);
+    read_expect(4, 511);
+    leader_fills(0, 1, 57);
+    read_expect(4, 512);
+    fresh();
+  endtask
+
   task automatic test_config();
     bit [31:0] v;
     page_t x;
@@ -3196,6 +3342,7 @@
     // a mode change at the fill's write edge and three edges before
     case_config_write_meets_fill(1);
     case_config_write_meets_fill(0);
+    case_held_selector();
 
     // a reply goes ahead of misses waiting on walk_miss
     fresh();
