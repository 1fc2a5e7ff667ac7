Specification
=============

``erat`` is the second-level effective-to-real address translation cache
(ERAT) of one core's load-store unit. It holds 1,536 translations in 256 sets
of six ways and answers one lookup per cycle from each of the two load-store
pipes. It is filled by the table walker, and it removes entries on segment
invalidations from the core and on page invalidations from the fabric. There
is one ERAT in each of the 32 cores of the die.

The block is built flat, as one level named ``erat``, on the ASAP7 kit reduced
to seven metal layers. It runs at 850 MHz and holds about 49,000 cells and
seven SRAM macros. What is seen at its ports and configuration
registers is specified cycle by cycle in :doc:`interface`, and this document
gives the organization behind it and the physical plan.

Translation model
-----------------

Loads and stores present a 64-bit effective address. The architecture
translates it in two steps. The segment lookaside buffer maps the effective
segment to a virtual segment, and the page table maps the virtual page to a
real page (*The POWER7 processor*, section 2.3.1, and *PowerPC: An Inside
View*, section 2.4.3.4). An ERAT entry holds the result of both steps, and a
hit goes from the effective address to the real page in one lookup (*The
POWER7 processor*, section 2.3.1). A miss is sent to the table walker, which
performs both steps and returns the combined translation as a fill.

Segments are 256 MB or 1 TB. Pages are 4 KB, 64 KB, 16 MB or 16 GB, and 16 GB
pages occur only in 1 TB segments (*The POWER7 processor*, section 2.3.1). The
block carries a 72-bit virtual address, within the 80 bits that the 64-bit
architecture allows (*PowerPC: An Inside View*, section 2.4.3.1).

An entry holds one 4 KB page. A larger page is fractured at fill into the one
4 KB entry that the missing address needs. All entries therefore share one tag
format and one set index. The set index is EA[19:12]. It lies inside the 256
MB segment offset EA[27:0], which segment translation leaves unchanged. The
index is thus the same bit field in the effective and in the virtual address,
and a page invalidation, which names a virtual address, finds its sets without
the effective address.

The core runs four threads (*The POWER7 processor*, section 2.1), and each
thread runs in a logical partition (section 2.2). Each entry is tagged with
its thread (2 bits) and its partition ID (8 bits), because one effective
address can have a different translation in each.

An entry also records its segment slot, the 6-bit number of the segment
lookaside buffer entry that produced its segment step. A segment invalidation
names a slot and a thread and removes the entries made from them. The
attributes (6 bits) are the page's storage-control and protection bits as the
walker delivers them (*PowerPC: An Inside View*, sections 2.4.3.3 and
2.4.3.5). The block stores and returns them without interpreting them.

The core has two load-store pipes (*The POWER7 processor*, section 2.1), and
each has its own lookup port. Each port reads its own copy of the entry
arrays, which gives two lookups per cycle from single-port macros. A fill
writes both copies at once.

Sizes
-----

The number of ways is the parameter ``WAYS``, and its default of 6 is the
count that is built. Each macro holds two ways, so the count is even. Eight
ways were planned against a budget of about 50,000 cells. Trial synthesis gave
62,747 cells at eight ways and 49,375 at six, and six ways were taken. Six ways
keep the lookup rate, because each port still reads its own copy every cycle.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - sets
     - 256
     - index EA[19:12]
   * - entries
     - 1,536
     - 256 x ``WAYS``
   * - entry macros per copy
     - 3
     - two 128-bit ways per 256-bit word of a ``fakeram7_256x256``
   * - entry macros in all
     - 6
     - two copies
   * - back-tag macro
     - 1
     - one ``fakeram_256x64`` word per set, 8 bits per way
   * - macros in all
     - 7
     -
   * - valid flops
     - 1,536
     - 256 x ``WAYS``, shared by both copies
   * - replacement flops
     - 1,280
     - 256 x (``WAYS`` - 1), tree pseudo-LRU
   * - miss IDs
     - 4
     -
   * - crossing FIFO
     - 4 x 12 bits
     - opcode, page size and set index (``va[7:0]``) of a fabric packet

The crossing keeps only the fields that select sets. The partition and the
upper virtual-address bits of a fabric packet select nothing, so they are not
stored.

The way layout below holds 106 bits of translation in each 128-bit way. Bits
are listed from the most significant down, and macro ``m`` of a copy holds way
``2m`` in bits [127:0] and way ``2m+1`` in bits [255:128] of its word. Both
copies hold the same words.

.. list-table::
   :header-rows: 1

   * - bits
     - width
     - field
   * - [127:84]
     - 44
     - EA[63:20], the effective-address tag
   * - [83:76]
     - 8
     - partition ID
   * - [75:74]
     - 2
     - thread
   * - [73:30]
     - 44
     - RA[55:12] of the 4 KB page
   * - [29:28]
     - 2
     - page size
   * - [27:22]
     - 6
     - attributes
   * - [21:16]
     - 6
     - segment slot
   * - [15]
     - 1
     - parity of the tag half
   * - [14]
     - 1
     - parity of the translation half
   * - [13:0]
     - 14
     - written as zero

The tag half is bits [127:74] and [21:16] (60 bits), and the translation half
is bits [73:22] (52 bits). Each parity bit makes its half, with the bit
itself, even.

The back-tag word of a set holds 8 bits for each way. Way ``w`` has its
segment slot in bits [8w+7:8w+2] and its thread in bits [8w+1:8w]. At six ways
bits [63:48] are unused. The sweep reads the back-tag array instead of the
entry arrays and takes no lookup slot. The entry word keeps its own copy of
the slot for the lookup filter.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``erat``
     - top level, ports and unit instances
   * - ``erat_lookup_port``
     - request register, result merge and result register, one for each port
   * - ``erat_way_compare``
     - two-way compare, parity check, local select and fill merge beside one
       macro
   * - ``erat_entry_bank``
     - one copy, with its macros and compare slices
   * - ``erat_state_array``
     - valid and replacement flops with their read and write ports and their
       clock gates
   * - ``erat_replacement``
     - pseudo-LRU update and victim, set dueling, bimodal insertion
   * - ``erat_fill``
     - fill staging, fracturing, target way, write schedule, back-tag
       read-merge-write
   * - ``erat_miss_tracker``
     - outstanding misses, joining, stale marks, miss channel
   * - ``erat_sweep``
     - segment sweep and lookup filter
   * - ``erat_inval``
     - page invalidation and invalidate-all
   * - ``erat_inval_cdc``
     - asynchronous FIFO of 4 entries with Gray-coded pointers
   * - ``erat_config``
     - configuration packets, parity-error counters, replies
   * - ``erat_sram_256x256``, ``erat_sram_256x64``
     - macro wrappers
   * - ``erat_clock_gate``, ``erat_sync``, ``erat_reset_sync``
     - wrappers of the clock-gate cell and of the synchronizers

Lookup pipeline
---------------

Both ports run the same pipeline on their own copy of the entry arrays. Edges
are counted from ``e``, the edge that samples the request.

.. list-table::
   :header-rows: 1

   * - edge
     - place
     - stage
   * - ``e``
     - west band
     - The request is registered beside the west pins.
   * - ``e+1``
     - channels and middle band
     - The index and tag are registered beside the copy's macros. The set's
       valid bits are registered from the state array.
   * - ``e+2``
     - banks
     - The copy's macros read the set.
   * - ``e+3``
     - channels
     - Each compare slice compares its two ways (tag, partition, thread, valid
       bit and segment filter) and checks the parity of both. It registers 2
       hit bits, 2 parity-error bits and a 52-bit candidate.
   * - ``e+4``
     - west band
     - The candidates are merged by OR into the result register, the hit way
       is encoded, and a parity error masks the hit.
   * - ``e+5``
     - middle band
     - The replacement update, the parity clear and count, and the miss
       allocation take effect.

Lookups do not register the replacement bits. A hit update sets only the bits
on its way's path, so it needs the way and not the old bits, and only the fill
reads the tree.

The result is registered 4 cycles after the request is sampled, one cycle
inside the limit of 5. That cycle is kept as a reserve for placed timing.
Using it moves the visible edges of a lookup and needs a change of
:doc:`interface` and of the models.

A copy reads 768 bits per cycle from its three macros. Comparing beside each
macro keeps those bits inside the macro's own channel, and only 56 bits per
macro travel west (hit bits, parity-error bits and the candidate). A slice's
candidate is the real page, size and attributes of its hitting way, or zero.
Because at most one way of a set hits, the OR of the candidates is the
translation of the hitting way. Joining in the miss tracker keeps a page out
of two ways that the segment filter does not hide, and the testbench asserts
that at most one way hits.

A parity error in any valid way of the set makes the result a miss, whether
that way hits or not. Each slice therefore sends the error bits of both its
ways. Every way of the set is then cleared, for the reason given in
:doc:`interface`, section Entry, and the error is counted for the port.

Misses, fills and configuration
-------------------------------

The miss tracker holds 4 misses. A miss on a page (EA[63:12], thread and
partition) joins an outstanding miss on that page, the other port's miss on
that page at the same edge, or that page's fill up to 4 cycles after its write.
A page is therefore never installed twice in ways that the segment filter does
not hide. While a sweep runs, a hidden way can still hold a page that a visible
way holds, until the sweep clears it. With all 4 IDs in use a new miss is
dropped, and the load-store unit replays the lookup. Misses are sent on
``walk_miss`` in allocation order. A walk that ends in a fault is reported to
the core by the walker, and the fault packet only frees the miss ID.

The allocation edge sees the tracker as it was before that edge. A lookup
sampled at ``a+3`` misses the new entry, because it reads the valid bits before
the write, and it joins the fill for that reason. This and the other readings
of same-edge cases are stated in :doc:`interface`, sections Misses, Fills and
Segment invalidation, and listed in :doc:`model`, section Readings.

A fill is staged in the middle band. The 4 KB entry is formed with its parity
and sent to the channels of all compare slices before the read. The target way
is chosen from the state arrays after the previous fill's update is visible,
which is the lowest invalid way or else the replacement victim. The set is
then read in both copies and in the back-tag array in one cycle, and the
merged words are written in the next. The macros have no write mask, and the
other way of each word is rewritten from the read. The merge is a 2:1 select
per 128-bit half between the old word on ``rd_out`` and the new entry, and the
old word is not registered. The back-tag word is merged in the same way, 8
bits per way.

The read and the write take the macros of both copies for two cycles, and the
two lookups that would read in those cycles are not accepted. With both ports
offered every cycle the block accepts 2 x (cycles - 2 x fills) lookups. The
edges of a fill, the fracturing of large pages and the freeing of miss IDs are
given in :doc:`interface`, sections Misses and Fills.

Configuration packets ride the fill channel under their own opcodes. They set
the replacement mode and the leader select, and they read or clear the two
parity-error counters. From release 1.2 a read of a counter also clears it.
A read is answered on ``walk_miss`` ahead of waiting
misses, from a reply register of its own. The walker sends no configuration
read while the reply to an earlier one has not been taken, so the register is
always free for a new reply. ``walk_fill_ready`` never depends on
``walk_miss_ready``. A walker that holds ``walk_miss_ready`` low until its own
fills are taken therefore cannot deadlock the two channels. The registers are
listed in :doc:`interface`, section Configuration registers.

Invalidation and ordering
-------------------------

Page invalidations and invalidate-all arrive on the fabric channel and cross to
``core_clk`` through the FIFO. The core side registers each packet as it leaves
the FIFO and applies it to the valid flops at the next edge, in one cycle. The
bound from the fabric edge that accepted it is given in :doc:`interface`.
Because entries are tagged by effective address and a page invalidation names a
virtual address, the block cannot tell which way holds the page. It clears all
ways of each set that the page covers.

.. list-table::
   :header-rows: 1

   * - page size
     - sets cleared
     - reason
   * - 4 KB
     - 1
     - the page lies in one set
   * - 64 KB
     - 16
     - EA[15:12] spans 16 sets
   * - 16 MB, 16 GB
     - 256
     - the page spans every index bit

An invalidation also marks as stale the outstanding misses, and the fill in
progress, that it could make wrong. A stale fill frees its miss ID without a
write. This keeps a walk that started before the invalidation from installing
an old translation, and unrelated misses still complete.

.. list-table::
   :header-rows: 1

   * - invalidation
     - marked stale
   * - page
     - misses and the fill in progress in the sets that it clears
   * - segment
     - misses of its thread whose fill has not written, and the fill in
       progress of its thread
   * - invalidate-all, and the one that follows a fabric reset
     - every miss and the fill in progress

Where a clear (reset, invalidation, sweep or parity) and a fill's set meet on
one valid bit at one edge, the bit is cleared.

A segment invalidation is loaded into the lookup filter when it is offered and
no sweep is loaded, and it is accepted one edge later. The filter acts at the
compare stage from the live register, and any result registered after the
accepting edge has passed it. The sweep then reads the back-tag array one set
per cycle, in the cycles that fills leave free, and clears the valid bits of
the matching ways one edge after each read. A fill whose slot and thread match
the filter as it stands in the cycle before its write edge is stale, and so is
a fill of the swept thread that is in progress at the accepting edge. A miss
whose fill has already written is not made stale, so that later misses on its
page still join it, and its entry is hidden and swept if it matches the filter.
Two edges after the last clear the block pulses ``segment_inval_done`` and
drops the filter.

A segment invalidation is judged by the result edge of a lookup, and a page
invalidation by its sample edge. A result loaded up to three edges after a page
invalidation's applying edge can therefore still hit an entry that it cleared,
as :doc:`interface`, section Where requests meet, allows.

The acknowledgment limit is 264 + 2F edges after acceptance, where F counts
the fills accepted after it. With the first read one edge after acceptance and
no fills, the reads take edges 1 to 256 after acceptance, the last clear comes
at 257 and the pulse at 259. Fills accepted at or before the accepting edge
can still take up to 3 back-tag edges after it, because ``walk_fill_ready`` is
low for two cycles after each packet. Each later fill takes 2. The pulse
therefore comes within 262 + 2F edges.

The outcome of each case in which requests meet on one set, way, bit or port
is given in :doc:`interface`, section Where requests meet.

Replacement
-----------

Each set has a tree pseudo-LRU of ``WAYS`` - 1 bits. Set dueling chooses the
insertion policy. Of the 256 sets, 32 are leaders, 16 fixed to LRU insertion
and 16 to bimodal insertion, which inserts at the LRU position except for one
fill in 32. A 10-bit saturating selector counts the fills written into the two
groups of leaders and steers the other 224 sets. The leaders are chosen by the
low four bits of the set index and are spread evenly over it. The mode
register can also fix all sets to one policy.

Both ports can hit in one set at one edge, and a fill can update it at the
same edge. The updates merge in the order port 0, port 1, fill. The tree bits,
the leader rule and the order are given in :doc:`interface`, section
Replacement.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - drives
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - west
     - all flops except the write side of the crossing
   * - ``fabric_clk``
     - 1.667 ns (600 MHz), asynchronous to ``core_clk``
     - east
     - the write side of the page-invalidation FIFO

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_enable``
   * - ``func``
     - as above
     - 0
   * - ``shift``
     - both at 10 ns (100 MHz)
     - 1

Signals cross between the domains only through the FIFO's Gray-coded pointers
and through the reset synchronizers, each behind ``erat_sync`` or
``erat_reset_sync``.

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at any
time. Each passes a two-flop reset synchronizer in its own domain. Each domain
takes the other's reset from the other's synchronizer output through a
synchronizer of its own. Every flop has a synchronous reset or none, because
no ASAP7 scan flop has an asynchronous reset. Assertion is therefore
synchronized too, and a reset takes effect only while both clocks run. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - core
     - Every valid bit, the replacement state with the selector and the
       bimodal counter, the configuration registers, the miss tracker, the
       fill, sweep and lookup pipelines and the core side of the crossing are
       cleared. The fabric side drops ``fabric_inval_ready`` and clears its
       write pointer a few fabric edges after the core logic enters reset.
       A packet accepted in those edges is discarded, which is safe because
       every entry is cleared.
   * - fabric
     - Both sides of the crossing are emptied. Because an accepted
       invalidation may be lost with them, the core side performs an
       invalidate-all, with its stale marks, in the first cycle in which it
       sees the fabric reset. ``fabric_inval_ready`` stays low until both
       sides are out of reset.

The table walker and the source of segment invalidations are in the core's
reset. Nothing issued before a core reset is therefore answered after it, and
a fill or fault for a miss ID that is not in use is discarded. The minimum
reset lengths and the edges at which each side enters and leaves reset are
given in :doc:`interface`, section Resets. Each reset is tested alone in
mid-traffic, with an access in the first cycle after it ends.

The crossing adds a handshake to each reset. After a core reset the read side
stays in reset until it has seen the fabric side's copy of the core reset rise
and fall, so that it never reads a FIFO whose write pointer has not been
cleared. After either reset the write side keeps ``fabric_inval_ready`` low
until it has seen the read side's reset rise and fall. The bound on the rise
of ``fabric_inval_ready`` that follows is given in :doc:`interface`, section
Resets. The synchronizers have no reset, so the fabric side's copy of the
read pointer is not reset. It settles during the handshake, while
``fabric_inval_ready`` is low.

Scan and clock gating
---------------------

The block has full scan in 16 chains, stitched by location. Chain 15 holds the
fabric domain's flops, and chains 0 to 14 hold the core domain's. No chain
crosses a clock domain. No chain ends on the first flop of a synchronizer. The
scan ports are on the west edge, and ``scan_out`` is tied low in the RTL until
the chains are stitched. Flops are replaced by ASAP7 scan flops by a script,
because ``scan_replace`` fails on this kit.

Every array write enable drives an integrated clock gate (``erat_clock_gate``
around an ICG cell) whose test enable is ``scan_enable``. Gated groups are the
valid flops of each set, the replacement flops of each set and the fill
staging registers. A gate's enable includes reset and every clear, or a clear
of a gated set would be lost. An ICGx1 reaches the clock-slew limit of 60 ps
at about eight flops. A set has ``WAYS`` valid flops and ``WAYS`` - 1
replacement flops, and the two groups have separate gates, 512 set gates in
all.

Each clock enters through a BUFx16f beside its pin, and its tree is built of
SLVT BUFx12. Clock wires route on M4 to M7. The set gates are the tree's
macro sinks, in clusters of up to ten within 50 um, and each drives its flops
without a buffer. The register tree clusters up to 30 flops within 60 um. The
fill's two gates clock 128 and 124 flops, so each is copied beside every group
of up to eight of its flops within 30 um, with the same enable and test enable.
Left whole, each needed a subtree of its own, whose latency every other branch
of the tree was padded to. Each macro's ``clk`` pin has a buffer of its own,
fed from the net above the register tree's leaf buffer nearest to it, so that
the macros are clocked with the flops beside them. The fill's gate copies are
ICGx2.

The tree is then corrected in the same stage, before any routing. A register
that the tree builder left on a branch net joins the nearest leaf net below
it. A branch buffer more than 10 um from the middle of its loads is moved
there, because a branch net that crosses a macro is routed around it on M6
and its far leaves come late. The buffer that the tree builder puts ahead of
the register tree to balance it against the gate tree is removed where the
gated flops would otherwise arrive first. The tree is judged on placement
estimates after this stage and on global-route parasitics after the next one.

``scan_enable`` enters through a BUFx4 beside its pin and reaches its 5,387
loads through a tree of its own, built in the clock-tree stage by halving the
loads into groups of up to 24 within 40 um, each with a BUFx4, and the
buffers again into groups of up to 16 with a BUFx8. Each ``scan_out`` port is
driven by a BUFx4 beside its pin.

Technology
----------

The seven-layer technology is derived by the technology set-up script from the
installed kit at build time. The script only removes M8, M9, V7, V8 and the
pad layer, and the kit's DRC and LVS decks still apply. Signals route on M2 to
M7, and no shape lies above M7.

Floorplan
---------

The die is a rectangle 1.2 times as wide as it is high, because the abstract
gives the chip floorplan the die as the block's size. The core is the die less
a margin of 1.08 um on the west and east and of 2.16 um on the north and
south, which holds the pins. The outline is sized from the synthesized netlist
at the starting utilization of 46%, counting cells and macros over the core
area, with every flop counted at the size of the scan flop that replaces it.
The core height is a whole number of 2.16 um steps (8 rows and 45 M4 tracks),
so that the macros keep their pins on M4 tracks, and the die width is 1.2
times the die height in whole 0.054 um sites. A ``fakeram7_256x256`` is 33.25
by 84 um (2,793 um2), and the ``fakeram_256x64`` is 16.72 by 42 um (702 um2).

The netlist holds 5,782 um2 of cells at scan size and 17,460 um2 of macros,
which need 50,527 um2 of core at 46%. With the margins and the die's aspect,
that core is 203.94 um high, between 94 and 95 steps. Of the two step counts,
the one whose utilization is closer to 46% is taken.

.. list-table::
   :header-rows: 1

   * - core height
     - die, width by height
     - core, width by height
     - utilization of the core
   * - 94 steps, 203.040 um
     - 248.832 by 207.360 um
     - 246.672 by 203.040 um
     - 46.41%
   * - 95 steps, 205.200 um
     - 251.424 by 209.520 um
     - 249.264 by 205.200 um
     - 45.44%

The block is built at 94 steps. The figures below were measured on the
floorplan database of commit 9bebbb6 (``make check-floorplan``), whose check
counts cells (taps included) and macros over the core area.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - macro area
     - 17,460 um2
   * - standard-cell area at the floorplan, with 6,066 taps
     - 5,960 um2
   * - die, width by height
     - 248.832 by 207.360 um
   * - die area
     - 51,598 um2
   * - aspect of the die
     - 1.2000
   * - core, width by height
     - 246.672 by 203.040 um
   * - aspect of the core
     - 1.2149
   * - utilization at the floorplan, over the core
     - 46.76%

The banks lie against the south and north edges, where the supply enters. Each
macro has a channel on its west side for its compare slice. A macro and its
channel take 53.298 um, the smallest whole number of sites that holds the
macro and 20 um, so each channel is 20.048 um wide. A bank of three macros is
159.894 um wide. Its last macro lies on the last whole site before the east
edge, 0.014 um short of it, which leaves a west band of 246.672 - 159.894 -
0.014 = 86.764 um. Bank 0 lies on the south edge. Bank 1 is mirrored, and its
pins reach the M4 tracks only off the row grid, so it stands 0.024 um above
the highest row that it fits on and ends 0.216 um below the north edge. That
is less than one row, so no short row forms beside either bank. The middle
band between the banks is 203.04 - 2 x 84 - 0.216 = 34.824 um high.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - bank 0
     - south edge, east of the west band
     - copy 0, with its macros on the south edge and a compare slice in each
       channel
   * - bank 1
     - north edge, east of the west band
     - copy 1, mirrored about the x axis
   * - middle band
     - between the banks
     - state arrays, fill, miss tracker, sweep, invalidation and
       configuration, with the crossing at the east end
   * - west band
     - west edge, full height
     - request and result registers of both ports (port 0 south, port 1 north)
       and the back-tag macro

The entry macros have their pins on the west side. Bank 0 is placed unrotated
and bank 1 mirrored about the x axis, and both keep their pins facing west
into the channels. The back-tag macro stands upright at the middle of the
block's height against the east side of the west band, mirrored about the y
axis so that its pins face east into the middle band. The middle band is too
low for its 42 um.

The macro positions follow from these widths. Each coordinate below is
measured from the core's south-west corner.

.. list-table::
   :header-rows: 1

   * - macro
     - channel x
     - macro x
     - macro y
   * - entry macro 0 of each bank
     - 86.764
     - 106.812
     - 0 (bank 0), 118.824 (bank 1)
   * - entry macro 1 of each bank
     - 140.062
     - 160.110
     - 0, 118.824
   * - entry macro 2 of each bank
     - 193.360
     - 213.408
     - 0, 118.824
   * - back-tag macro
     -
     - 70.038
     - 79.92

Bank 0 spans y = 0 to 84 and bank 1 y = 118.824 to 202.824. The back-tag
macro spans y = 79.92 to 121.92, 37 steps of 2.16 um above the core edge, and
ends 0.006 um short of the west band's east side.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``lookup0_*`` (south half), ``lookup1_*`` (north half),
       ``segment_inval_*``, ``core_clk``, ``core_rst_n``, ``scan_*``
     - 316
     - M4, M6
   * - north
     - ``walk_fill_*``, ``walk_miss_*``
     - 244
     - M5
   * - east
     - ``fabric_inval_*``, ``fabric_clk``, ``fabric_rst_n``
     - 76
     - M4, M6

No pin is on M7. The walker pins are spread along the north edge and reach the
middle band on M5 over bank 1. The east pins lie between the banks, beside the
crossing.

Power grid and the M7 reservation
---------------------------------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
     - use
   * - M1, M2
     - horizontal
     - 0.018 um on every row boundary
     - follow-pin rails of the cell rows
   * - M5
     - vertical
     - 0.408 um, VDD and VSS alternating every 2.16 um
     - carry the current north and south, over the cells and the macros, and
       land on the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288 um, a pair just inside each fed edge and a pair every 5.376 um
       between them
     - tie M5 and M7 across
   * - M7
     - vertical
     - 0.032 um, VDD on tracks with n mod 3 = 1 and VSS on the neighbouring
       track with n mod 3 = 2, a pair every 6 tracks (0.384 um)
     - the block's supply pins

The LEF allows M5 only in certain widths, and 0.408 um is the widest of them
below the DRC deck's limit of 0.48 um for M5. The M6 to M7 vias are given a
cut pitch of 0.08 um, because the cuts of the default via array stand 34 nm
apart and the DRC deck asks for 45 nm.

M7 tracks lie at x = 0.016 + 0.064 n um from the block's origin. Every track
with n divisible by 3 is reserved for the top level across the whole block and
holds no shape. The reservation is drawn as M7 routing blockages over the full
die height before the grid and any routing, and the abstract shows it. Each
blockage is 0.030 um wide, 1 nm narrower on either side than the 0.032 um wire
it stands for, because pdngen keeps its straps off a blockage that sits at
exactly the minimum spacing. The blockage still covers the track.

.. list-table::
   :header-rows: 1

   * - M7 tracks across the 248.832 um die
     - count
   * - in all
     - 3,888
   * - reserved for the top level (n mod 3 = 0)
     - 1,296
   * - VDD straps
     - 642
   * - VSS straps
     - 642
   * - left for signal wire
     - 1,308

Two reserved wires lie 0.192 um apart, which leaves a gap of 0.16 um between
them. M7 allows widths of 0.032, 0.16 and 0.288 um and more, and a wire wider
than 0.032 um needs 0.072 um of spacing, so only the narrowest width fits in
the gap. M7 straps are therefore 0.032 um wires on free tracks.

Because there is no layer above M7, the top level reaches the M7 straps only
where they cross the north and south die edges. Those strap ends are the IR
sources given to sign-off. Each half of the block is fed from its own edge,
and the drop peaks at mid height. The figures below are estimates, because the
macro power is an assumed figure and the 20 mW of logic power is assumed too,
not measured.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - drop budget
     - 21 mV per rail
     - 3% of 0.7 V
   * - macro load of one half
     - 17.1 mA
     - three entry macros at 4 mW, all within 84 um of the edge
   * - logic load of one half
     - 14.3 mA
     - half of 20 mW, spread evenly over the 104 um to mid height
   * - current times distance, one half
     - 1.46 A um
     - 720 mA um of macros and 741 mA um of logic
   * - M7 conductance of one rail
     - 51.4 S um
     - 642 straps of 0.032 um at 12.5 ohm/um
   * - M5 conductance of one rail
     - 50.2 S um
     - 57 straps of 0.408 um at 1.13 ohm/um (58 on VDD)
   * - grid resistance per um of height
     - 0.0098 ohm/um
     - M5 and M7 in parallel
   * - drop to mid height
     - 14.3 mV
     - 1.46 A um x 0.0098 ohm/um
   * - M7 lead-in to the first M6 strap
     - 1.6 mV
     - 2.7 um at 0.0193 ohm/um, 31 mA
   * - static drop (estimate)
     - 16.0 mV per rail (2.3%)
     -

For current drawn along a strap fed from one end, the drop at the far end is
the strap's resistance per unit length times the sum of each current times its
distance from the feed. The macros draw their current within 84 um of the edge,
because the banks lie against the fed edges. The grid takes a third of the M7
tracks, the reservation another third, and about a quarter of M5, and the
layer-use report measures these shares on the routed database. The sign-off IR
check takes the cells' current from the workload's activity.

Spare cells
-----------

The placed block carries a reserve of spare cells, so that a late logic
change can be made in the metal layers alone. The reserve is laid out in
groups after global placement and fixed before detailed placement, so the
logic is legalized around it. A group is one row of 16 cells and a tie cell,
abutted, 6.804 um long (126 sites) and 1.837 um2 in area by the kit's LEF
sizes.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - use
   * - ``INVx1``
     - 2
     - polarity, and a high level made from the tie
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - the bulk of any logic remapped onto spares
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - an and-or or or-and term, or a term of a 2:1 select, in one cell
   * - ``XOR2x1``
     - 1
     - parity, compare and increment terms, which take four NAND2 otherwise
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a new load or a long new wire, and delay for hold
   * - ``SDFHx1``
     - 1
     - a state bit, in the kit's only positive-edge scan flop
   * - ``TIELOx1``
     - 1
     - the group's tie

NAND2 and NOR2 alone can build any function, and with inverters and the two
complex gates a remapped cone needs few cells. Each gate is the x1 size, the
smallest of its function that the flow uses. A gate can stand in for another: a NAND2
or NOR2 serves as an inverter with its inputs joined, an AOI21 as a NAND2 (B
low) or a NOR2 (A1 and A2 joined), and an OAI21 as a NAND2 (one OR input
low). The ratio follows ECO 1's cones mapped onto these gates (Sizing from
ECO 1 below), in which inverters, NAND2 and NOR2 make three quarters of the
cells and the complex gates the rest. An increment, parity or compare term
takes one XOR2 where it takes four NAND2, so each group keeps one. The
buffers drive the loads and wires that a change adds, and the flop holds a
bit of state, for which no gate stands in.

Every input of a group, the flop's included, is on the group's own tie net
(``spare_low_<group>``, driven by its ``TIELOx1``, ``spare_tie_<group>``), and every output is open.
The flop's CLK is thus on no clock net, and its SE, SI and D are low, so it
is in no scan chain and holds its value. The gates, ties and tie nets are
dont_touch, so no repair sizes, buffers or removes them. The flops are not,
because a dont_touch flop stops the clock-tree builder (ODB-0370), and no
step changes a flop whose clock is tied and whose output is open. A change
that uses a spare flop clocks it from a leaf net of its domain's tree and
renames it when it joins a chain, because the scan checks reject a chain
through a flop named as a spare. Such a change leaves ``clock_tree`` out of
its sign-off frozen set, because joining the flop to a leaf net adds a sink
to the tree: the flop's CLK moves from its tie to a leaf buffer, which
sign-off's frozen check of the tree, comparing what drives every clock pin
with the start, rejects. ECO 2's set keeps ``clock_tree``, so no change
made under it can use a spare flop.

The rows are taken as rectangles, each formed by adjoining rows with the same
x extent. A rectangle of width w and height h is divided into ceil(w / 30
um) by ceil(h / 30 um) equal shares, and a group stands at the centre of
each share, on the row whose middle is nearest. A group that meets a fixed
cell there moves along the row.
The log lines of the placement give these rectangles (die coordinates).

.. list-table::
   :header-rows: 1

   * - region
     - x, um
     - y, um
     - groups
     - share, um
   * - west band with channel 0, south
     - 1.080 to 106.812
     - 2.160 to 81.540
     - 4 by 3
     - 26.43 by 26.46
   * - west band beside the back-tag macro
     - 1.080 to 70.038
     - 81.540 to 124.740
     - 3 by 2
     - 22.99 by 21.60
   * - channel 0 beside the back-tag macro, two strips
     - 88.938 to 106.812
     - 81.540 to 86.940, 120.420 to 124.740
     - 1 and 1
     - 17.87 by 5.40 and 4.32
   * - middle band to the east end
     - 88.938 to 247.752
     - 86.940 to 120.420
     - 6 by 2
     - 26.47 by 16.74
   * - channels 1 and 2 of bank 0
     - 142.236 to 160.110, 195.534 to 213.408
     - 2.160 to 86.940
     - 1 by 3 each
     - 17.87 by 28.26
   * - channels 1 and 2 of bank 1
     - 142.236 to 160.110, 195.534 to 213.408
     - 120.420 to 205.200
     - 1 by 3 each
     - 17.87 by 28.26
   * - west band with channel 0, north
     - 1.080 to 106.812
     - 124.740 to 205.200
     - 4 by 3
     - 26.43 by 26.82

The block holds 56 groups. Channel 0 of each bank joins the west band's rows,
since nothing stands between them, and each other channel takes one column
of three groups. The middle band's six columns run to the east edge, so the
last two groups (centred at x = 234.5 um) stand beside the crossing.

Reach is measured as the Manhattan distance from a point on a row's middle
line to the nearest group's span. A share is at most 30 by 30 um. Its group
is centred within an offset d in x and within half a row (0.135 um) in y, so
a point of the share is at most 15 - 3.402 + d um from the group's span in x
and 15 + 0.135 um in y. The sum stays within the 30 um pitch while d is at
most 3.267 um, which is half the group's length less half a row. The placed
check (``make check-floorplan``) counts the groups that the rows call for at
the 30 um pitch and measures every row against the 30 um bound, whatever
pitch the placer is given (``ERAT_SPARE_PITCH``), and it prints each group's
offset.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - groups, expected from the rows and placed
     - 56 and 56
   * - spare cells
     - 896 and 56 ties
   * - largest offset of a group from its share's centre
     - 0.027 um in x, 0.135 um in y
   * - farthest row point from a group
     - 23.328 um, at the west edge at y = 178.335 um
   * - bound
     - 30 um
   * - reserve area
     - 102.9 um2
   * - share of the cell area
     - 1.73%
   * - share of the core (utilization)
     - 0.21 points

The figures come from the placed check on release 1.3's global placement,
before the placement's repair step, with the reserve added and legalized.
The utilization at the floorplan is unchanged, since the reserve is added at
placement.

Sizing from ECO 1
~~~~~~~~~~~~~~~~~

ECO 1 (*ECO 1: parity counters cleared by a read*) rewrote the fan-in cones
of ``u_config.parity_count0`` and ``u_config.parity_count1`` and changed no
register. It added 135 cells, which its change log lists with master and
place.

.. list-table::
   :header-rows: 1

   * - function
     - cells added
   * - AND2, AND3, AND4, AND5
     - 32 (9, 21, 1, 1)
   * - OR2, OR3, OR4, OR5
     - 32 (6, 15, 5, 6)
   * - NAND2 and NOR2
     - 19 (14, 5)
   * - AOI21, AOI22, OAI21, OA21, OA211
     - 18 (3, 1, 11, 1, 2)
   * - XOR2 and XNOR2
     - 7 (6, 1)
   * - INV
     - 7
   * - BUFx2
     - 20
   * - in all
     - 135

The cells' origins lie within x = 142.344 to 155.250 um and y = 140.940 to
197.640 um, in channel 1 of bank 1, whose rows span x = 142.236 to 160.110
um. ``make spare-fit`` writes the 135 cells of ECO 1's plan as a module of
their own (45 register outputs in, the 32 D pins out), reads it with the
kit's LVT cell functions at TT, synthesizes it flat with yosys and maps it
with ABC onto a library of the eight spare gates alone. ABC's default script
maps for delay, and its area mapping (``map -a``) gives the fewest cells.
Each result is proved equal to the cones by a SAT miter. The synthesis's
20 buffers carry no function and drop out. The same target counts the spare
cells of the placed reserve within 30 um (Manhattan) of the box of ECO 1's
cell origins, which are groups 33, 38, 39 and 40, the channel's three and the
middle band's group below it.

.. list-table::
   :header-rows: 1

   * - cell
     - cones mapped for area
     - cones mapped for delay
     - spares within 30 um
   * - ``INVx1``
     - 43
     - 43
     - 8
   * - ``NAND2x1``
     - 45
     - 42
     - 12
   * - ``NOR2x1``
     - 53
     - 61
     - 12
   * - ``AOI21x1``
     - 26
     - 19
     - 8
   * - ``OAI21x1``
     - 20
     - 26
     - 8
   * - ``XOR2x1``
     - 0
     - 1
     - 4
   * - ``BUFx2``, ``BUFx4``
     - 0
     - 0
     - 4 and 4
   * - ``SDFHx1``
     - 0
     - 0
     - 4
   * - in all
     - 187
     - 192
     - 64

The spares within reach carry 48 of the 187 gates (26%). Every kind is
short, so no stand-in helps. The whole change would take the nearest 16
groups with stand-ins (22 by kind alone), the farthest 65.7 um from ECO 1's
cells, which is 29% of the reserve and over twice the pitch. ECO 1 would
therefore still have been an all-layer change. The reserve suits a change of
up to about 50 gates at one place, and a larger one only where it spreads
over the block. The counts leave out buffers for the loads and wires of a
real change, and the 103 gates that ECO 1 removed from the old cones, which
a metal-only change could also reuse.

ECO 2: selector held in mode 3
------------------------------

ECO 2 changes replacement mode 3 from a copy of mode 0 into dueling with the
selector held (:doc:`interface`, Replacement). In the RTL the selector's
count enable follows mode 0 alone instead of ``dueling``. The change is made
on ECO 1's routed database in the metal layers alone, from the spare cells.

The stage (``make eco2``) plans the change on netlists. It synthesizes the
twice-patched RTL with the base's settings and finds the points whose
function changes by simulating both synthesized netlists on 65,536 random
vectors. The vectors come in blocks with biased values, since a change that
shows only after a carry through nine selector bits is rare in even vectors.
The ten selector bits are the only points that change. ECO 1's layout
netlist must first equal the unpatched synthesis on a fresh set of vectors at
every register, macro input and output port, apart from the scan outputs,
which synthesis ties low. The stage then looks for one net of the selector's
cone that can be replaced, at the pins of gates that feed only the selector,
by a function of at most three register outputs, and that function is mapped
onto the spare gates. Each candidate is checked on two more fresh sets of
vectors, and the chosen rewiring against the patched synthesis on the first
set at every compared point.

.. list-table::
   :header-rows: 1

   * - item
     - plan on release 1.4's ECO 1 netlist
   * - changed points
     - ``selector[0]`` to ``selector[9]``
   * - replaced net
     - ``_00070_``, the inverted output of ``mode[1]``, at one pin (``A``
       of the XNOR2 that forms ``dueling`` from both inverted outputs)
   * - new function
     - ``mode[0] | ~mode[1]`` (truth table 0xB over ``mode[0]``,
       ``mode[1]``), a NAND2 of ``mode[0]``'s inverted output and an
       inverter on ``mode[1]``'s
   * - spare gates
     - one ``INVx1`` and one ``NAND2x1``, both from group 39, 8.6 um from
       the replaced pin
   * - nets whose pins change
     - 5

The XNOR2 then gives 1 in mode 0 alone. The five nets are the two mode
registers' inverted outputs, which gain a spare's input (``mode[1]``'s also
loses the replaced pin), the two nets between and after the spares, and the
tie net of the spares' group. The stage takes both spares from the nearest
group that holds them, within 60 um of the replaced pin. The sign-off goal on
nets routed again is therefore 5, and the goals on cells added, removed,
moved and resized are 0.

The plan is written only once the chosen rewiring is proved. The cones of
the changed points, and of any other point that the rewired pins reach, are
taken from the rewired layout netlist and from the patched synthesis and
compared by a SAT miter in yosys. The cones end at register outputs, macro
outputs and input ports, which are matched by name, and ``scan_enable`` is
held low. A counterexample, a proof undecided after 600 s or a proof that
cannot run stops the stage. Sign-off's equivalence check proves the whole
final netlist after the route.

Sign-off compares the final netlist with an incremental synthesis, not with
the fresh synthesis of the twice-patched RTL. ABC lays out unchanged logic
afresh on every run, and in the fresh synthesis the 52-input parity tree of
``fill_entry[14]`` came out in another order than in the layout, which
ECO 1's synthesis gave. Sign-off left that register undecided. The
incremental synthesis (``make eco2-incremental``) is ECO 1's synthesized
netlist in which the cones of the changed points are taken from the fresh
synthesis. It must equal the fresh synthesis at every compared point on
65,536 fresh vectors, or the stage stops. The unchanged logic therefore
rests on ECO 1's synthesis, which the RTL change does not reach, and sign-off's
RTL check compares the final netlist with the twice-patched RTL directly.

Masks
~~~~~

ECO 2 may change M1 to M6 and the vias V1 to V5. The base layers, from the
wells to the contacts and local interconnect of the cells, stay as they are,
and so do M7, the V6 vias under it and every pin. In the release build the
change used M1 to M4 and V1 to V3 alone, which ``make eco2-masks`` measured
by comparing every GDS layer of ECO 1's and ECO 2's final layouts
(runs/eco2_masks.txt). M1 differs by 17 small polygons, 0.0031 um2 in all,
and M5, V4, M6 and V5 are unchanged. A metal-only change of this block therefore costs the
masks from M1 to the highest layer that its route reaches. The route is held
to the allowed masks in two ways. It runs
on a scratch copy of the database in which every other net is a special net
whose wires are fixed shapes, so the router can move no other wire, and its
layers are M2 to M6 with pin access on M1. The new wires of the five nets are
then copied into the edited database. Sign-off's frozen check holds the base
layers, pins, pin order, outline and clock tree, and M7 and V6.

Timing budget
-------------

Setup is closed at SS, 0.63 V, 100 C. The core period of 1,176 ps less 35 ps
of setup uncertainty leaves 1,141 ps. With 5% on-chip variation a path may
take 1,141 / 1.05, or about 1,080 ps. The macros have only a typical view (0.7
V, 25 C). They are derated by 10% instead, and each figure that includes a
macro is an estimate.

.. list-table::
   :header-rows: 1

   * - path
     - parts
     - estimate
   * - macro read to the compare register, compare branch
     - 240 ps access, 250 ps tag compare, 100 ps select, 80 ps setup and wire
     - 670 ps
   * - macro read to the compare register, parity branch
     - 240 ps access, 6 XOR levels over the tag half and its parity bit (61
       bits) and one level for the valid mask at 50 to 65 ps each, 80 ps setup
       and wire
     - about 800 ps
   * - compare register to the result register
     - 125 ps clock to QN of a scan flop, 200 ps of wire over 200 um, 150 ps
       merge and parity mask, setup
     - about 500 ps
   * - request register to the valid row register
     - clock to QN, 120 ps index fan-out, 280 ps 256:1 select, 100 ps wire,
       setup
     - about 650 ps
   * - fill merge
     - 240 ps access, 30 ps select, 55 ps macro setup
     - about 350 ps

Each path leaves at least 280 ps against the 1,080 ps. The port budgets leave
less, so each port is registered beside its pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
     - inside the block
   * - ``lookup0_*``, ``lookup1_*``, ``segment_inval_*``
     - ``core_clk``
     - 470 ps
     - about 640 ps
   * - ``walk_fill_*``, ``walk_miss_*``
     - ``core_clk``
     - 530 ps
     - about 580 ps
   * - ``fabric_inval_*``
     - ``fabric_clk``
     - 830 ps
     - about 750 ps

The inside figure is the period less the port delay and the clock's
uncertainty, divided by 1.05. The segment invalidation comes from the core
beside the lookup ports and has their budget.

Hold is closed at SS and at FF with 10 ps of uncertainty. The macro inputs
need 50 ps of hold at every corner. The address, the new entry and the write
enable are driven by flops, and their 1,670 macro inputs need hold buffers,
which the channels have room for.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - setup
     - met at SS, 0.63 V, 100 C, in both modes
   * - hold
     - met at SS and FF
   * - setup uncertainty
     - 35 ps on ``core_clk``, 50 ps on ``fabric_clk``
   * - hold uncertainty
     - 10 ps
   * - on-chip variation
     - 5%, 10% on views that are only typical
   * - port delays
     - as in the table of the timing budget
   * - lookup latency
     - result at most 5 cycles after the request (4 by design)
   * - sweep acknowledgment
     - at most 264 cycles after acceptance, plus 2 per fill accepted meanwhile
   * - lookup rate
     - at least 99.9% of 2 x (cycles - 2 x fills accepted) in the workload run
       (``FIGURE lookup_rate_pct``)
   * - SLVT cells
     - at most 35% of cells, LVT unrestricted
   * - starting utilization
     - 46%
   * - outline
     - die 1.2 times as wide as high, at most 52,700 um2
   * - static IR drop
     - at most 3% per rail, fed at the strap ends
   * - clock slew
     - at most 60 ps at the clock pins of registers, at the typical corner
   * - clock skew
     - at most 5% of the period over all sinks of a clock at SS and FF, which
       is 59 ps on ``core_clk`` and 83 ps on ``fabric_clk``
   * - clock insertion delay
     - at most 300 ps at SS and 210 ps at FF, from the clock port to every
       sink
   * - layers
     - no shape above M7, no shape on a reserved M7 track

The lookup rate is measured over a window in which both ports offer a request
every cycle.

The sinks of a clock are the clock pins of its registers and macros. Skew comes
out of the setup or hold margin of every path, and 5% of the period is as much
as the on-chip variation already takes. The port budgets count from the mean
arrival of the port's clock at the block's registers, so the insertion delay
takes nothing from them. The top level delivers the edges of its own
registers that talk to the block at that arrival (:doc:`integration`, section
Clock latency). The insertion limits keep short the branch that it adds to
match, and with it the on-chip variation on its port paths.

Layer-use report
----------------

The layer-use report is made from the routed database at sign-off and is part
of the hand-off. For each of M5, M6 and M7 it gives the track length of the
block and the share of it taken by the grid, by the reservation (M7 only), by
signal wire and left free. A wide strap counts all tracks that it covers. The
report also gives the number of shapes on reserved M7 tracks, which must be
zero, and the way count that was built.

Hand-off views
--------------

``make views`` builds the views from the routed database.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed layout on the seven-layer stack
   * - LEF abstract
     - outline, signal pins, the M7 straps as supply pins, obstructions, and
       the reserved M7 tracks left open for the top level
   * - Liberty
     - timing model of the block at the sign-off corners
   * - netlist
     - Verilog of the routed design with its scan chains
   * - SPEF
     - extracted parasitics of the routed design
   * - SDC
     - constraints of the modes ``func`` and ``shift``
   * - technology set-up script
     - derives the seven-layer technology from the installed kit
   * - layer-use report
     - as above

The timing model rests on the macros' typical view, and its figures for paths
through a macro are estimates.

Model checking
--------------

The message protocol (misses, fills, faults, configuration reads, the three
invalidations and both resets) and the pipeline (lookup stages, fill read and write, sweep and valid
flops) are model-checked in Murphi. :doc:`model` gives the models, their
sizes, what they leave out and what they found. The rules that the findings
changed are in :doc:`interface`, and :doc:`design_review` lists each finding
with its fix.

RTL freeze
----------

The RTL was frozen at commit d1591a1. The routed block met setup at SS
(+3.1 ps) and every logic check of sign-off passed on it, and no report called
for an RTL change. From then on an RTL change needs a reason from a report, a
review or a failing test.

One change has followed, at commit 7b639b8, for a case of the second review in
:doc:`design_review` that failed in the testbench: ``walk_fill_ready`` no
longer waits for a configuration reply, so a walker that holds
``walk_miss_ready`` low until its fills are taken cannot deadlock the two
channels. The RTL is frozen again at that commit.

Derivative erat8
----------------

``erat8`` is the same block at eight ways, for a chip that needs a larger
translation reach. It is release 1.2's function (ECO 1 included) with
``WAYS`` set to 8 by ``eco/erat8_ways.patch``. Its ports, port sides, clocks,
modes, constraints and targets are those of ``erat``, and only the outline
limit differs (die at most 70,400 um2). It is laid out and signed off as a
level of its own, and ``erat`` and its ECO are built unchanged beside it.

.. list-table::
   :header-rows: 1

   * - item
     - ``erat``
     - ``erat8``
   * - entries
     - 1,536
     - 2,048
   * - entry macros per copy, in all
     - 3, 6
     - 4, 8
   * - macros in all
     - 7
     - 9
   * - valid flops
     - 1,536
     - 2,048
   * - replacement flops
     - 1,280
     - 1,792
   * - back-tag bits used per set
     - 48 of 64
     - 64 of 64

Sizes
~~~~~

The derivative's first synthesis, with the base's scripts, gave 55,592
cells, 5,977 flops and 29,497 um2 of cells and macros (runs/erat8.rst). At
scan size its cells take 7,229 um2, and the nine macros take 23,046 um2
(eight ``fakeram7_256x256`` of 33.25 by 84 um and one ``fakeram_256x64`` of
16.72 by 42 um).
The outline is derived as the base's, at 46% and 1.2 on the 2.16 um step.
The 30,276 um2 need 65,816 um2 of core, which is 232.94 um high at the die's
aspect, between 107 and 108 steps.

.. list-table::
   :header-rows: 1

   * - core height
     - die, width by height
     - core, width by height
     - utilization of the core
   * - 107 steps, 231.120 um
     - 282.528 by 235.440 um
     - 280.368 by 231.120 um
     - 46.72%
   * - 108 steps, 233.280 um
     - 285.120 by 237.600 um
     - 282.960 by 233.280 um
     - 45.87%

The derivative is built at 108 steps, whose utilization is the closer to
46%, with a die of 67,745 um2.

Floorplan
~~~~~~~~~

The floorplan scripts find the macros and ports by query, so the derivative
uses the base's floorplan with four macros a bank. A macro and its channel
still take 53.298 um, so a bank is 213.192 um wide and the west band is
282.960 - 213.192 - 0.014 = 69.754 um. Bank 1 stands 0.216 um below the
north edge as in the base, and the middle band is 233.28 - 2 x 84 - 0.216 =
65.064 um high.

.. list-table::
   :header-rows: 1

   * - macro
     - channel x
     - macro x
     - macro y
     - orientation
   * - entry macro 0 of each bank
     - 69.754
     - 89.802
     - 0 (bank 0), 149.064 (bank 1)
     - R0 (bank 0), MX (bank 1)
   * - entry macro 1 of each bank
     - 123.052
     - 143.100
     - 0, 149.064
     - R0, MX
   * - entry macro 2 of each bank
     - 176.350
     - 196.398
     - 0, 149.064
     - R0, MX
   * - entry macro 3 of each bank
     - 229.648
     - 249.696
     - 0, 149.064
     - R0, MX
   * - back-tag macro
     -
     - 53.028
     - 95.04
     - MY

The back-tag macro spans y = 95.04 to 137.04, 44 steps above the core edge,
and ends 0.006 um short of the west band's east side. The port registers
stay in the west band (port 0 south, port 1 north), and the state arrays,
fill, miss tracker, sweep, invalidation and configuration in the middle
band, which is 30 um higher than the base's. The pins are those of the base,
on the same edges and layers, spread over the longer edges.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - edge length
   * - west
     - ``lookup0_*`` (south half), ``lookup1_*`` (north half),
       ``segment_inval_*``, ``core_clk``, ``core_rst_n``, ``scan_*``
     - 316
     - M4, M6
     - 233.28 um of core
   * - north
     - ``walk_fill_*``, ``walk_miss_*``
     - 244
     - M5
     - 282.96 um of core
   * - east
     - ``fabric_inval_*``, ``fabric_clk``, ``fabric_rst_n``
     - 76
     - M4, M6
     - 65.064 um between the banks

Power grid
~~~~~~~~~~

The grid is the base's, on the wider core: 737 M7 straps and about 65 M5
straps a net, joined by M6 and fed at the north and south ends of the M7
straps. The base's grid has a vertical conductance of 102 S um a net (M7
51.8, M5 50.2) across its 249 um core, or 0.0098 ohm/um of height, and the
derivative's scales with the core's width. The estimate below follows the
base's. Each half
carries four entry macros at 4 mW within 84 um of its edge, and half of 25 mW
of logic (the base's 20 mW scaled by cell area) spread evenly over the
116.6 um to mid height.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - macro load of one half
     - 22.9 mA, 960 mA um
   * - logic load of one half
     - 17.9 mA, 1,041 mA um
   * - grid resistance per um of height
     - 0.0086 ohm/um (the base's 0.0098 over 249 um, on 283 um)
   * - drop to mid height, with the lead-in
     - 17.2 + 1.9 = 19.1 mV per rail (2.7%)

The back-tag macro's 1 mW sits near mid height and adds about 0.7 mV. The
estimate spreads the logic evenly over the height, while the cells stand only
in the west band, the channels and the middle band, with most flops in the
middle band. With the logic placed by area the estimate reads 21.1 mV
(3.0%), so it leaves no margin, and sign-off's drop analysis on the routed
design decides it.

Spare cells
~~~~~~~~~~~

The derivative's rows form 12 rectangles, which take 76 groups at the base's
30 um pitch: 3 by 3 in each half of the west band with channel 0, 1 by 3 in
each of the six other channels, 10 by 1 in each of the two strips that cross
the whole width above bank 0 and below bank 1 (y = 86.940 to 96.660 and
139.860 to 150.660 um), 2 by 2 west of the back-tag macro and 8 by 2 in the
middle band east of it. The placed check on release 1.3's global placement
of ``erat8``, with the reserve added and legalized, gives these figures.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - groups, expected from the rows and placed
     - 76 and 76
   * - largest offset of a group from its share's centre
     - 2.673 um in x (eight groups moved west past a tap cell), 0.135 um in y
   * - farthest row point from a group
     - 27.918 um, at the east end of the south half of the west band
   * - reserve area, share of the cell area, share of the core
     - 139.6 um2, 1.84%, 0.21 points

Timing budget at eight ways
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel compares only its own macro's two ways, so the macro read to the
compare register is unchanged at eight ways (about 800 ps on the parity
branch). The way select merges four candidates instead of three, an OR3
widened to an OR4 at about 12 ps, and the compare register of the
easternmost channel lies about 170 um east and up to 117 um north or south of
its port's result register in the west band, up to 290 um of wire. At about
1 ps/um of buffered wire at SS that is 290 ps instead of the base budget's
200, so the compare register to the result register takes about 620 ps of
the 1,080 ps. The lookup still takes four cycles. The valid-row select reads
2,048 valid flops in place of 1,536 through the same 256:1 select, eight bits
wide instead of six, and the middle band that holds them is 30 um higher and
53 um wider than the base's, about 50 ps more of wire.
