Interface
=========

This is what is seen at the ports of ``erat`` and at its configuration
registers, cycle by cycle. It is written to verify from: the testbench and the
reference model are built from this document and the specification alone. The
text gives release 1.4. Earlier releases differ only in how the parity-error
counters are cleared and in what replacement mode 3 does, as given under
Configuration registers.

Edges are counted on ``core_clk``. A transfer happens on a channel at the
rising edge at which both valid and ready are high, and that edge is said to
accept it. A source holds valid and data until its transfer happens. Edge
``e`` is the edge that samples a lookup request; ``a`` is the edge that
accepts a packet on ``walk_fill``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - east
     - fabric clock, 600 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - east
     - fabric reset, active low
   * - ``lookup0_req_valid``
     - in
     - 1
     - core
     - west
     - lookup request, port 0
   * - ``lookup0_req_ready``
     - out
     - 1
     - core
     - west
     - port 0 accepts a request
   * - ``lookup0_req_data``
     - in
     - 76
     - core
     - west
     - lookup request packet
   * - ``lookup0_rsp_valid``
     - out
     - 1
     - core
     - west
     - lookup result, port 0, no ready
   * - ``lookup0_rsp_data``
     - out
     - 56
     - core
     - west
     - lookup result packet
   * - ``lookup1_*``
     - 
     -
     - core
     - west
     - port 1, as port 0
   * - ``segment_inval_valid``
     - in
     - 1
     - core
     - west
     - segment invalidation
   * - ``segment_inval_ready``
     - out
     - 1
     - core
     - west
     - segment invalidation accepted
   * - ``segment_inval_data``
     - in
     - 8
     - core
     - west
     - segment slot [7:2], thread [1:0]
   * - ``segment_inval_done``
     - out
     - 1
     - core
     - west
     - one-cycle pulse, sweep complete
   * - ``walk_fill_valid``
     - in
     - 1
     - core
     - north
     - table-walker fill channel
   * - ``walk_fill_ready``
     - out
     - 1
     - core
     - north
     -
   * - ``walk_fill_data``
     - in
     - 160
     - core
     - north
     - fill packet
   * - ``walk_miss_valid``
     - out
     - 1
     - core
     - north
     - miss request channel to the table walker
   * - ``walk_miss_ready``
     - in
     - 1
     - core
     - north
     -
   * - ``walk_miss_data``
     - out
     - 80
     - core
     - north
     - miss request packet
   * - ``fabric_inval_valid``
     - in
     - 1
     - fabric
     - east
     - page invalidation channel
   * - ``fabric_inval_ready``
     - out
     - 1
     - fabric
     - east
     -
   * - ``fabric_inval_data``
     - in
     - 72
     - fabric
     - east
     - fabric invalidation packet
   * - ``scan_enable``
     - in
     - 1
     - both
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - west
     - scan chain inputs, chain 15 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - west
     - scan chain outputs, tied low in the RTL

Every output is driven by a register, except ``scan_out`` after scan
insertion, which comes from the last flop of each chain.

Packets
-------

Fields are listed from the most significant bit down.

Lookup request, 76 bits:

===========  =========  ===============================================
bits         field      meaning
===========  =========  ===============================================
[75:12]      ``ea``     effective address EA[63:0]
[11:10]      thread     thread 0 to 3
[9:2]        partition  logical partition ID
[1:0]        access     access type, passed to the miss request only
===========  =========  ===============================================

The access type is 0 for a load, 1 for a store, 2 for a touch and 3 for a
reserved code. The block does not interpret it.

Lookup result, 56 bits:

===========  =========  ===============================================
bits         field      meaning
===========  =========  ===============================================
[55]         hit        1 when a valid way matches
[54:52]      way        the hitting way
[51:8]       ``ra``     real page RA[55:12] of the 4 KB page
[7:6]        size       page size of the translation
[5:0]        attr       attributes of the translation
===========  =========  ===============================================

A miss returns all 56 bits zero.

Page sizes are coded 0 for 4 KB, 1 for 64 KB, 2 for 16 MB and 3 for 16 GB.

Fill packet, 160 bits:

===========  =========  ===============================================
bits         field      meaning
===========  =========  ===============================================
[159:158]    opcode     0 fill, 1 fault, 2 configuration write,
                        3 configuration read
[157:156]    miss ID    the miss that this fill or fault answers
[155:154]    thread
[153:146]    partition  (configuration: register number)
[145:94]     ``ea``     EA[63:12] of the missing page
[93:88]      slot       segment slot of the translation
[87:44]      ``ra``     RA[55:12] of the page base
[43:42]      size       page size
[41:36]      attr       attributes
[35:32]                 ignored
[31:0]                  ignored (configuration write: value)
===========  =========  ===============================================

The thread, partition and EA of a fill must equal those of the miss request
it answers. A configuration packet uses only the opcode, the register number
in bits [153:146] and, for a write, the value in bits [31:0].

Miss request, 80 bits:

===========  =========  ===============================================
bits         field      meaning
===========  =========  ===============================================
[79:78]      opcode     0 miss, 1 configuration reply
[77:76]      miss ID
[75:74]      thread
[73:66]      partition  (reply: register number)
[65:64]      access     access type of the lookup that allocated the miss
[63:12]      ``ea``     EA[63:12]
[11:0]                  zero
===========  =========  ===============================================

A configuration reply has opcode 1, the register number in bits [73:66], the
value in bits [31:0] and every other bit zero.

Fabric invalidation, 72 bits:

===========  =========  ===============================================
bits         field      meaning
===========  =========  ===============================================
[71:70]      opcode     0 page, 1 invalidate-all, 2 and 3 ignored
[69:68]      size       page size of a page invalidation
[67:60]      partition  carried, not used to select entries
[59:0]       ``va``     VA[71:12]
===========  =========  ===============================================

The set index of a page is bits [19:12] of its effective and of its virtual
address, which are equal, so ``va[7:0]`` of the packet selects the set.

Entry
-----

An entry is one way of one set. It holds one 4 KB page, so a fill of a larger
page installs only the 4 KB page that contains the missing address, with the
real page

=======  ======================================================
size     RA[55:12] of the entry
=======  ======================================================
4 KB     ``ra`` of the fill
64 KB    ``ra``\ [55:16] of the fill, EA[15:12] of the miss
16 MB    ``ra``\ [55:24] of the fill, EA[23:12] of the miss
16 GB    ``ra``\ [55:34] of the fill, EA[33:12] of the miss
=======  ======================================================

and the size and attributes of the fill. A lookup hits an entry when the
entry is valid, its EA[63:20], thread and partition equal the request's, and
the segment filter (below) does not hide it. The set is EA[19:12].

Each entry also has parity: one bit over its tag half (EA[63:20], partition,
thread, segment slot) and one over its translation half (RA, size,
attributes). Parity is even: each parity bit is the XOR of the bits that it
covers. The bit layout of an entry in the macros is given in the
specification. A lookup that finds a parity error in any valid way of its set
returns a miss, clears the valid bits of every way of that set and counts one
error for its port. Clearing the whole set, and not only the erring ways,
keeps the page that the lookup asked for from being installed a second time by
the walk that the miss starts.

At most one valid way of a set that the segment filter does not hide holds a
given page, thread and partition, so at most one way hits. While a sweep
runs, a hidden way may hold the same page as a visible one, because a lookup
that the filter stops misses and its walk installs the page again under its
new slot. The sweep clears the hidden way before the filter is dropped.

Lookups
-------

A request is sampled at edge ``e`` when ``lookupN_req_valid`` and
``lookupN_req_ready`` are both high. Its result is loaded at edge ``e+4``, so
``lookupN_rsp_valid`` is high for exactly the cycle after ``e+4``. Every
accepted request gets exactly one result, hit or miss, in the order of the
requests. No result is given while the core is in reset, so a request whose
result edge ``e+4`` is the edge at which the core enters reset, or later,
gets none.

``lookupN_req_ready`` is low in reset and in the two cycles after every edge
that accepts a packet with the fill opcode on ``walk_fill`` (edges ``a+1``
and ``a+2`` sample nothing); it is high otherwise. Both ports lose the same
two edges, so with both ports offered every cycle the block accepts
``2 x (cycles - 2 x fills)`` requests.

A lookup sampled at ``e`` sees:

- the valid bits as they are after edge ``e``, so it never hits an entry
  cleared at edge ``e`` or earlier, and may hit one cleared at ``e+1`` or
  later;
- the entry arrays as they are after edge ``e+1``;
- the segment filter as it is in the cycle before edge ``e+3``.

A hitting lookup makes its way most recently used at edge ``e+5``. A lookup
with a parity error clears every way of its set and counts the error at edge
``e+5``.

Misses
------

A lookup that returns a miss for any reason, parity included, requests a
walk at edge ``e+5``, the allocation edge. At that edge the miss, for its
page (EA[63:12], thread and partition):

1. joins an entry of the miss tracker that holds the same page and is not
   stale, as the tracker was before that edge (an ID freed at that edge still
   takes the join, and a miss made stale at that edge is still joined);
2. else joins the other port's miss on the same page at the same edge (port
   0 allocates, with its access type);
3. else takes the lowest free miss ID;
4. else is dropped, and the load-store unit replays the lookup.

Two misses on different pages at one edge allocate port 0's first. Each
allocated miss is sent once on ``walk_miss``, in allocation order, with its ID.
A miss ID is in use from its allocation until it is freed:

- a fill that writes frees its ID at edge ``a+8``, four edges after its
  write, so that misses from lookups that were sampled before the write join
  it rather than walk again;
- a fault or a stale fill frees its ID at edge ``a+4``.

A stale miss is still sent on ``walk_miss`` if it has not been sent, and its
fill or fault frees the ID.

A fill or fault whose miss ID is not in use is discarded. The table walker
answers each miss request with exactly one fill or fault, and never sends a
second packet for one ID before its first answer is accepted.

Fills
-----

A packet with the fill opcode accepted at edge ``a`` is handled at fixed
edges:

=========  ===========================================================
edge       action
=========  ===========================================================
``a``      packet registered
``a+1``    4 KB entry formed, with parity
``a+2``    target way chosen from the valid and replacement bits as
           they are after edge ``a+1``
``a+3``    the set is read in both copies and in the back-tag array
``a+4``    the merged words are written, the target way becomes valid
           and the replacement state is updated
=========  ===========================================================

The target way is the lowest-numbered invalid way of the set, or, with every
way valid, the pseudo-LRU victim. ``walk_fill_ready`` is low in reset and in
the two cycles after every accepted packet of any opcode, so a second fill is
accepted at ``a+3`` at the earliest and chooses its way after the first one's
write. It never depends on ``walk_miss``: packets are taken while a reply or a
miss request waits there.

The fill writes nothing, and frees its ID at ``a+4``, when at edge ``a+4``
or earlier its miss has been made stale, or when its slot and thread equal
the segment filter as it is in the cycle before edge ``a+4``. A filter loaded
at ``a+4`` itself does not stop the write, and the sweep that follows removes
the entry. Its two lookup slots are spent in
every case.

Replacement
-----------

Each set has a tree pseudo-LRU of ``WAYS - 1`` bits. At eight ways the bits
are ``p[0]`` (root: 0 points to ways 0 to 3, 1 to ways 4 to 7), ``p[1]``
(ways 0 and 1 against 2 and 3), ``p[2]`` (4 and 5 against 6 and 7) and
``p[3]`` to ``p[6]`` (0 against 1, 2 against 3, 4 against 5, 6 against 7). A
bit that is 0 points to the lower-numbered side. The victim is found by
following the bits from the root. At six ways, ``p[2]`` is absent and ways 4
and 5 hang on the root's upper side through ``p[5]``; the bits are then
``p[0]``, ``p[1]``, ``p[3]``, ``p[4]`` and ``p[5]``.

Making a way most recently used sets every bit on its path to point away from
it. Inserting a way at the LRU position sets every bit on its path to point
to it.

A fill inserts its way as most recently used under the LRU policy. Under
bimodal insertion it inserts at the LRU position, except when the bimodal
counter is 0; the 5-bit counter counts every fill that uses bimodal
insertion, so one such fill in 32 is inserted as most recently used.

In the dueling mode, 16 leader sets use LRU insertion and 16 use bimodal
insertion. With the leader select register ``K``, set ``s`` is an LRU leader
when ``s[3:0] == K`` and a bimodal leader when ``s[3:0] == K ^ 8``. A 10-bit
selector counts up, saturating at 1023, for each fill written into an LRU
leader, and down, saturating at 0, for each fill written into a bimodal
leader. The other sets use bimodal insertion while the selector is 512 or
more, and LRU insertion otherwise. In the LRU-only and bimodal-only modes
every set uses that policy and the selector does not count.

Mode 3 is the dueling mode with the selector held. The leader sets keep their
policies and the other sets follow the selector as in mode 0, but no fill
changes the selector. A write of mode 0 resumes counting from the held
value.

At one edge, updates to one set are applied in this order: port 0's hit,
port 1's hit, then the fill. The mode, leader select and selector that a
fill uses, and with them whether it counts, are those held in the cycle
before its write edge. A fill that writes nothing changes neither the
selector nor the bimodal counter.

Segment invalidation
--------------------

When ``segment_inval_valid`` is high, no sweep is loaded and the core is out
of reset, the slot and thread are loaded into the segment filter at that edge
``o``. ``segment_inval_ready`` is then high for the one cycle after ``o``,
and the invalidation is accepted at edge ``o+1``. From ``o`` until the sweep
ends, a lookup does not hit a way whose stored slot and thread equal the
filter's, so every result loaded after the accepting edge has passed the
filter.

At the accepting edge every miss of that thread whose fill has not written,
and the fill in progress of that thread, becomes stale. A fill of that thread
whose write edge is the accepting edge writes nothing. A miss whose fill has
written (from ``a+5`` to ``a+8``) is not made stale, so that misses on its
page keep joining it; its entry, if its slot and thread equal the filter's, is
hidden by the filter and cleared by the sweep. A miss allocated at the
accepting edge itself is not stale. The first sweep read is at the first edge
after the accepting edge at which no fill reads or writes the back-tag array.
The sweep then reads one set at every such edge, in set order, and clears the
valid bits of the matching ways one edge after each read.
``segment_inval_done`` is high for one cycle, two edges after the last clear,
and the filter is dropped at that edge. The pulse comes at most
``264 + 2 x F`` edges after the accepting edge, where ``F`` is the number of
fills accepted after it. A fill accepted at the accepting edge or before is in
progress and is not counted in ``F``.

Page invalidation and invalidate-all
------------------------------------

``fabric_inval_ready`` is high when the fabric side of the crossing is out of
reset, the core side is out of reset as the fabric side sees it, and the
4-entry FIFO has room. Accepted packets are applied on ``core_clk`` in
acceptance order, each in one cycle, at an edge no later than 12 core cycles
after the fabric edge that accepted it.

A page invalidation clears every way of the sets that the page covers, whatever
their tags or partition: set ``va[7:0]`` for 4 KB, the 16 sets with
``s[7:4] == va[7:4]`` for 64 KB, and all sets for 16 MB and 16 GB. An
invalidate-all clears every valid bit. At the applying edge every outstanding
miss in a cleared set, and the fill in progress if its set is cleared, becomes
stale; invalidate-all makes every one stale. A miss allocated at the applying edge
itself is not stale, because its request leaves after that edge. Packets with opcode 2 or 3 are
accepted and do nothing.

Configuration registers
-----------------------

A configuration write accepted at ``a`` takes effect at ``a+1``. A
configuration read accepted at ``a`` returns, in a reply on ``walk_miss``, the
value that the register holds in the cycle after ``a``. A reply is sent ahead
of waiting misses. It is held in a reply register until the ``walk_miss``
output register is free, and that output register holds it until
``walk_miss_ready``. The walker must not send a configuration read while the
reply to an earlier read has not been accepted on ``walk_miss``. A read that
breaks this rule can overwrite the earlier reply in the reply register, so
that only its own reply is sent.

======  ==================  ====  ======  ============================================
number  name                bits  reset   function
======  ==================  ====  ======  ============================================
0       replacement mode    2     0       0 dueling, 1 LRU only, 2 bimodal only,
                                          3 dueling with the selector held
1       leader select       4     0       ``K`` of the leader sets
2       parity errors 0     16    0       port 0 lookups with a parity error,
                                          saturating at 65,535 (0xFFFF),
                                          cleared by a read or a write
3       parity errors 1     16    0       the same for port 1
4       selector            10    511     dueling selector, read only
======  ==================  ====  ======  ============================================

Other register numbers read as zero and ignore writes. A write to register 0
or 1 keeps as many low bits of the value as the register holds and ignores
the rest. Values are returned in bits [31:0], zero-extended.

A read of a parity counter accepted at ``a`` returns the count held in the
cycle after ``a``, and the counter is cleared at ``a+1``, the edge that loads
the reply. A write accepted at ``a`` clears it at ``a+1`` as well. An error
counted at the clearing edge is kept, so the counter holds 1 after that edge.
Consecutive reads of a counter therefore add up to every error that it
counted, none lost and none counted twice, and software needs no write to
clear it. A write after a read discards the errors counted from the read's
clearing edge to the edge before the write's. A read of any other register
clears nothing.

The releases differ in how a counter is cleared and in mode 3:

=======  =========  =================  ========================  =============
release  block      counter cleared    error counted at the      mode 3
                                       clearing edge
=======  =========  =================  ========================  =============
1.1      ``erat``   by a write         lost, the counter holds   as mode 0
                                       0
1.2      ``erat``   by a read or a     kept, the counter holds   as mode 0
                    write              1
1.3      ``erat8``  by a read or a     kept, the counter holds   as mode 0
                    write              1
1.4      ``erat``   by a read or a     kept, the counter holds   selector held
                    write              1
=======  =========  =================  ========================  =============

Release 1.2 is release 1.1 with ECO 1, and release 1.4 is release 1.2 with
ECO 2. Release 1.3 adds ``erat8``, the eight-way derivative, which has the
function of release 1.2.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both ports look up one set at one edge
     - both results are exact; port 1's hit way ends most recently used
   * - both ports miss on one page at one edge
     - one miss ID, one request, port 0's access type
   * - a lookup and a fill on one set
     - a lookup sampled at ``a`` or earlier reads the old set; ``a+1`` and
       ``a+2`` sample nothing; one sampled at ``a+3`` reads the new entry
       with the valid bits before the write, so it may miss the new page and
       then joins the fill; one sampled at ``a+4`` or later sees the new
       entry
   * - a hit update and a fill's update on one set at one edge
     - hits first, then the fill
   * - two fills to one set
     - the second chooses its way after the first one's write
   * - a clear and a fill's write on one valid bit at one edge
     - the bit is cleared
   * - a page invalidation or invalidate-all applied at edge ``c`` and a fill
       of a covered set whose miss was allocated before ``c``
     - if ``c <= a+4`` the fill writes nothing; if ``c > a+4`` the
       entry it wrote is cleared at ``c``; either way it leaves no valid
       entry
   * - a segment invalidation and a fill
     - a fill whose slot and thread equal the loaded filter writes nothing; a
       fill of the thread in progress at the accepting edge writes nothing
   * - the sweep and a fill on the back-tag port
     - the fill has the port; the sweep waits one edge for each of the fill's
       read and write
   * - a sweep read and a fill's write of one set
     - a read before the write sees the old ways and clears them before the
       write; a read after it sees the new way, which matches only when the
       filter was loaded at the write edge ``a+4``, and then clears it
   * - a segment invalidation offered while a sweep is loaded
     - it waits, with ready low, and is loaded at the edge after the sweep's
       done pulse
   * - a segment invalidation accepted from ``a+5`` to ``a+8``
     - the written miss stays joinable; a lookup sampled at ``a+3`` joins it
   * - a fault and the lookup ports
     - a fault takes neither the lookup slots nor the back-tag port; a fill
       that is discarded or stale still takes both
   * - page invalidations and the sweep
     - independent; each clears its own bits
   * - a lookup and an invalidation
     - a lookup sampled at or after the applying edge never hits an entry
       it clears; one sampled earlier may, so a result loaded up to three
       edges after the applying edge may still hit what it cleared. A
       segment invalidation, by contrast, is judged by the result edge
   * - a parity clear and a fill's write to the same set at one edge
     - every way of the set is cleared and the fill's page is not installed
   * - a configuration write and a fill
     - a fill uses the settings held in the cycle before its write edge
   * - a configuration read and a miss waiting on ``walk_miss``
     - the reply goes first
   * - a reply or miss waiting on ``walk_miss`` and a fill offered on
       ``walk_fill``
     - the fill is accepted, because ``walk_fill_ready`` never waits for
       ``walk_miss_ready``
   * - a write to a parity counter accepted at ``a`` and an error counted at
       ``a+1``
     - the counter holds 1 after ``a+1``. In release 1.1 the write wins, the
       counter holds 0 and the error is lost
   * - a read of a parity counter accepted at ``a`` and an error counted at
       ``a`` or ``a+1``
     - an error counted at ``a`` is in the reply. One counted at ``a+1`` is
       not, and the counter holds 1 after ``a+1``. In release 1.1 the read
       clears nothing, and the counter holds the reply's count plus 1 unless
       it is saturated
   * - a read and a write of one parity counter
     - they never act at one edge, because a packet carries one opcode and the
       next packet is accepted three edges later at the earliest. With the
       first accepted at ``a`` and the second at ``a+3``, they act in
       acceptance order at ``a+1`` and ``a+4``. After a read and then a
       write, the reply holds the count of the cycle after ``a``, the errors
       counted at ``a+1`` to ``a+3`` are discarded and one counted at ``a+4``
       is kept (lost in release 1.1). After a write and then a read, the reply
       holds the errors counted at ``a+1`` to ``a+3`` (``a+2`` and ``a+3`` in
       release 1.1)
   * - a read of a saturated parity counter accepted at ``a``
     - the reply is 65,535 and the counter is cleared at ``a+1``, to 1 if an
       error is counted at that edge. Errors past saturation were never
       counted. In release 1.1 the counter stays at 65,535
   * - a configuration read accepted at ``b``, against the rule, while the
       reply to a read accepted at ``a`` has not been accepted on
       ``walk_miss``
     - if the earlier reply is still in the reply register at ``b+1`` and the
       ``walk_miss`` output register does not take it at that edge, it is
       overwritten and never sent. A read of a parity counter has already
       cleared the counter at ``a+1``, so the count held in the cycle after
       ``a`` is lost, and a later read of that counter returns only the
       errors counted from ``a+1``. In release 1.1 the reply is lost but its
       count stays in the counter

Resets
------

Each reset input may be asserted at any time while both clocks run.
``core_rst_n`` must stay low for at least 8 core cycles and ``fabric_rst_n``
for at least 4 fabric cycles. The core reset's longer minimum makes the fabric
side see it, and empty its side, before the core logic leaves reset, so no
page invalidation that the fabric side accepts while it still has to discard
it can concern an entry installed after the reset. Each is synchronized in
its own domain by two flops. The logic behind each reset is cleared at the
3rd edge of its clock after the input falls and runs again from the 3rd edge
after the input rises, or the 4th where the synchronizer's first flop
resolves late. These are the edges at which it enters and leaves reset. A
transfer accepted at the entering edge, or still in progress there, is
discarded with the rest of the state.

A core reset alone clears every valid bit, the replacement state, the
selector and bimodal counter, the configuration registers, the miss tracker
and the fill, sweep and lookup pipelines. The core side of the crossing is
emptied, and the fabric side drops ``fabric_inval_ready`` and empties its
side 2 to 4 fabric edges after the core logic enters reset. A packet that
the fabric side accepts in those edges is discarded. Because ``core_rst_n``
stays low for at least 8 core cycles, the core logic is in reset for at
least 7 core cycles (8.2 ns), longer than those 4 fabric edges (6.7 ns). The
table walker and the source of segment invalidations are reset with the
core, so nothing sent before a core reset is answered after it.

A fabric reset alone empties both sides of the crossing. In the first core
cycle in which the core side sees it, at most 3 fabric cycles plus 4 core
cycles after ``fabric_rst_n`` falls, the core side performs an
invalidate-all with its stale marks. ``fabric_inval_ready`` stays low until
the fabric side is out of reset and sees the core side out of reset.

While the core is in reset ``lookup0_req_ready``, ``lookup1_req_ready``,
``segment_inval_ready`` and ``walk_fill_ready`` are low and
``lookup0_rsp_valid``, ``lookup1_rsp_valid``, ``segment_inval_done`` and
``walk_miss_valid`` are low. In the first cycle after the core leaves reset
``lookup0_req_ready``, ``lookup1_req_ready`` and ``walk_fill_ready`` are high,
a segment invalidation offered in that cycle is loaded at its edge, and the
block holds no valid entry. ``fabric_inval_ready`` rises once the fabric side
sees the core out of reset, at most 7 fabric cycles plus 3 core cycles (15.2
ns) after the edge at which the core leaves reset.
