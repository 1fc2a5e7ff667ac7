Verification
============

The block is verified by one self-checking testbench, ``erat_tb``, and a
reference model, the package ``erat_ref_pkg``. Both are written from
:doc:`interface` and not from the RTL. The testbench places ``erat`` once, as
``dut``, with its default parameters. It plays the load-store unit on both
lookup ports, the table walker with a page table of its own, the core's source
of segment invalidations and the fabric, and it checks every core edge against
the model. The way count is read at time zero from the number of entry-array
macros that register with the macro model, so the same testbench runs six and
eight ways.

Testbench
---------

``core_clk`` runs at the period that sign-off passes as ``+period_ns``
(1.176 ns) and ``fabric_clk`` at 1.667 ns, started 0.3 ns later. Both resets
are low from time zero. Registers may power up in any state, as in the
gate-level runs, so no output is judged before the fourth core edge, the first
at which the synchronized reset shows at the outputs. Inputs of the core domain are driven a quarter period
after the falling edge of ``core_clk`` and outputs are sampled at the falling
edge. The fabric inputs are driven on the falling edge of ``fabric_clk``, and
fabric transfers are recorded on its rising edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - agent
     - behaviour
   * - load-store unit
     - Offers requests on both ports from a page pool or from directed queues,
       at a set rate or every cycle, and holds valid and data until the
       transfer. It keeps offering through resets.
   * - table walker
     - Answers every miss request with exactly one fill or fault after a
       random latency, with the translation its page table holds when the
       request is received. Large pages are sent with random low bits in the
       page base. It sends configuration packets and takes the replies, holds
       ``walk_miss_ready`` low in random cycles or in long stretches, leaves
       gaps between fills, and forgets every walk at a core reset. A queued
       configuration read is not offered until the reply to the previous
       read has been accepted, and fills are sent past it meanwhile. In the
       read-ahead case the walker has two walk slots and holds
       ``walk_miss_ready`` low while both are taken. A slot is freed when its
       fill is accepted.
   * - segment source
     - Offers one invalidation at a time and changes the page table's segment
       when it offers it. It drops its offer at a core reset.
   * - fabric
     - Offers page invalidations, invalidate-all and the ignored opcodes, with
       random gaps or in bursts, and changes the page table when it offers a
       page. It drives ``fabric_rst_n``.

For diagnosis a run takes ``+trace_from=N +trace_to=M``, which prints the
ports at every edge in that range, and ``+dump_set=S +dump_from=N
+dump_to=M``, which prints the model's view of one set.

The entry-array macro model (``fakeram7_256x256``) applies bit flips that the
testbench requests through the package ``erat_fault_pkg``. A request names the
macros, the set and the stored page (bits [127:74] of a way), and inverts one
tag bit of every way that holds that page. The testbench tells the two copies
apart by the address each macro last read after a lookup on each port.

Reference model
---------------

The model holds the valid bits, the stored entries and their parity state for
each copy, the pseudo-LRU bits, the dueling selector and bimodal counter, the
configuration registers, the miss tracker and its request queue, the fill and
lookup pipelines, the segment filter and sweep, and the fabric packets not yet
applied. It follows the edge numbering of :doc:`interface` exactly: a lookup
reads the valid bits after ``e``, the arrays after ``e+1`` and the filter after
``e+2``, and its effects land at ``e+5``.

Where :doc:`interface` gives a window instead of an edge, the model keeps one
copy of its state for each outcome that the outputs seen so far still allow,
drops a copy as soon as an output contradicts it, and merges copies whose
states become equal. The windows are:

- the applying edge of a fabric packet, up to 12 core cycles after the fabric
  edge that accepted it, and of the invalidate-all that follows a fabric
  reset, up to 3 fabric and 4 core cycles after ``fabric_rst_n`` falls
- the edges at which the core enters and leaves reset, taken as the 2nd or
  3rd after the input changes (in simulation no synchronizer resolves late,
  so the block uses the 3rd)
- the edge at which the sweep clears each set, in set order, one set an edge
  at most, with the acknowledgment two edges after the last clear
- whether a packet accepted around a reset is discarded, and whether a packet
  queued at a fabric reset is applied or lost
- whether a fill whose set is cleared by parity at its write edge still
  updates the replacement state.

A run fails when no copy explains the outputs of an edge, or when more than
256 copies remain open.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - lookup ready
     - ``lookupN_req_ready`` is low in reset and exactly at edges ``a+1`` and
       ``a+2`` after every packet with the fill opcode, high otherwise.
   * - fill ready
     - ``walk_fill_ready`` is low in reset and for two cycles after every
       packet, high otherwise. It does not wait for ``walk_miss``.
   * - walker rule
     - The model fails the run if the testbench offers a configuration read
       before the reply to the previous read has been accepted on
       ``walk_miss``. This check guards the stimulus, because
       :doc:`interface` leaves the outcome of such a read open.
   * - segment ready
     - ``segment_inval_ready`` is high exactly in the cycle after a filter load
       and the transfer follows at the next edge.
   * - results
     - ``lookupN_rsp_valid`` is high exactly in the cycle after ``e+4``, and
       the result equals the model's: hit, way, fractured real page, size and
       attributes, or all zero.
   * - one hitting way
     - No lookup finds its page valid in more than one way of the set that
       the segment filter does not hide.
   * - allowed translation
     - Independently of the model, every hit returns a translation that the
       page table gave and that no invalidation has removed: lookups sampled
       at or after the 12-cycle bound of a page invalidation or invalidate-all
       that covers the set, after ``o-3`` for a segment invalidation, or after
       the bound of a fabric reset, must not return it.
   * - miss requests
     - Contents (opcode, ID, thread, partition, access type, EA, zero low
       bits), allocation order, joining, lowest free ID, drop with all IDs in
       use, hold until transfer, nothing sent without an allocation, and the
       reply ahead of waiting misses.
   * - configuration
     - Replies carry the register number and the value held in the cycle after
       the read, and unknown registers read zero. Writes take effect at
       ``a+1``, and a counter write wins over an error at the same edge.
   * - sweep
     - ``segment_inval_done`` comes at most ``264 + 2 x F`` edges after
       acceptance, two edges after a possible last clear, and only for an
       accepted sweep.
   * - resets
     - In reset every ready, result, ``walk_miss_valid`` and
       ``segment_inval_done`` is low. In the first cycle out of reset the
       lookup and fill readies are high, ``segment_inval_ready`` is low and no
       entry is valid.
   * - fabric channel
     - ``fabric_inval_ready`` is low from the fourth fabric edge after
       ``fabric_rst_n`` falls to the second after it rises, and from 4 core
       plus 6 fabric cycles after ``core_rst_n`` falls until it rises. No
       packet is accepted in a fabric reset.
   * - every set
     - In the sets run, each lookup of a step must hit or miss as the step
       requires, and each fill must take the way that the pseudo-LRU rules
       give for the step (ways 1, 3, 4, 0, 5, 2 and 0 for the seven fills),
       independently of the model. A lookup that hits in a set that was
       invalidated or swept, or misses in one that was not, fails the run.
   * - liveness
     - A waiting miss request or reply is presented within 64 edges, and
       ``fabric_inval_ready`` is never low for more than 24 fabric cycles
       outside resets. These two bounds are the testbench's own.
   * - walker channels
     - In the read-ahead case every reply and fill must get through. A stall
       of 100 cycles with packets waiting and no transfer on ``walk_fill`` or
       ``walk_miss`` fails the run as a deadlock, and so does a case that has
       not finished after 1,000 cycles.
   * - swept entry
     - In the last-clear case no result loaded after the accepting edge
       returns the swept entry, and every hit returns the refill in the way
       that it must take, with the page table's translation. Unless a fill
       takes the lookup slots there, the edge before the last clear and two
       edges on either side of it must have been sampled on both ports.
   * - watchdog
     - Every run ends within 200 us of simulated time.

Runs
----

The review findings are those of :doc:`design_review`. The cases are the rows
of the table in :doc:`interface`, section Where requests meet. The
counterexamples of the model checking in :doc:`model` are directed cases too:
the segment invalidation accepted after a fill's write and the page in two
ways during a sweep are in the sweep run, the minimum core reset in a stream
of fabric invalidations is in the resets run, and the judging of a page
invalidation by the sample edge is the model's own rule.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 28

   * - run
     - stimulus
     - findings
     - cases
   * - ``+test=workload``
     - Both ports offered every cycle over 600 pages in sets 0 to 127, a new
       page every 24 cycles so that fills come at a steady rate, and a page
       invalidation of sets 128 to 255 every 40 cycles. Fails unless at least
       200 fills are written and none is made stale. Prints
       ``FIGURE lookup_rate_pct`` over a 12,000-cycle window.
     - 3
     - a lookup and an invalidation
   * - ``+test=ordering``
     - Directed cases, each after a core reset: both ports on one set, equal
       and unequal misses at one edge, a miss that joins, lookups on every edge
       around a fill into an invalid and a valid way, hits at a fill's write
       edge, two fills to one set, lookups across a page invalidation, a
       64 KB invalidation and invalidate-all, each of the three accepted from
       12 edges before to 15 edges after a fill, and a miss allocated from 6
       edges before to 7 edges after the applying edge of an invalidation of
       its set, which a page hit on the other port pins down.
     - 2, 5
     - both ports look up one set, both ports miss on one page, a lookup and a
       fill, a hit update and a fill's update, two fills to one set, a clear
       and a fill's write, an invalidation and a fill, a lookup and an
       invalidation
   * - ``+test=random +seed=1`` to ``3``
     - Random lookups over 260 pages of all four sizes in 64 sets, 5% faults,
       page invalidations of three sizes, invalidate-all, ignored fabric
       opcodes, segment invalidations, configuration reads and writes, and
       random ``walk_miss_ready``.
     - 1 to 5
     - all but the parity cases
   * - ``+test=resets``
     - Core resets of 8, 12 and 16 cycles and fabric resets of 4 and 9 in mid
       traffic. A core reset with walks outstanding, followed by a fill for a
       miss ID not in use in the first cycle. A fabric reset right after an
       accepted invalidation of a page looked up every cycle. Each reset
       alone during a burst of eight fabric invalidations, then new entries in
       the same sets looked up for 100 cycles and a burst of four that must
       all be accepted. A core reset of the minimum 8 cycles while the fabric
       offers an invalidation on every fabric cycle and both ports offer a
       lookup on every core cycle. A segment invalidation offered from the end
       of a core reset.
     - 6, 7, 8
     - a lookup and an invalidation
   * - ``+test=parity``
     - Flips in a hitting way and in a way that does not hit, in one copy and
       in both, on both ports at one edge, in a way that is not valid, at the
       edge of a counter write, and in the set of a fill at its write edge.
       An error in another way while the looked-up page stays valid. The
       other-way case: way 1 holds the page and way 2, with an error in copy
       0, another page. Port 0 looks the page up, port 1 must then miss
       every page of the set, the refill must be the only copy, in way 0,
       with the page table's translation, and the next fill must take way 1,
       the victim only if the hits after the refill updated way 0.
     - minor (parity)
     - a parity clear and a fill's write, a write to a parity counter and an
       error
   * - ``+test=config``
     - Reset values, every register written and read, writes to read-only and
       unknown registers, the selector driven to 1023 by LRU leaders and to 0
       by bimodal leaders, other leader selects, each mode, a mode change at a
       fill's write edge and three edges before, and a read while misses wait
       on a stalled ``walk_miss``. The read-ahead case: one, then two,
       configuration reads queued ahead of the fills of the two-slot walker,
       with both slots holding finished walks and a third miss waiting.
     - none
     - a configuration write and a fill, a configuration read and a waiting
       miss
   * - ``+test=sweep``
     - A sweep offered while both ports hit the swept slot every cycle. A fill
       of the swept segment during the sweep, and its set after the
       acknowledgment. A fill of the swept thread accepted at seven times
       around acceptance. Two invalidations queued back to back with fills and
       page invalidations in progress. Back-to-back sweeps with fills into sets
       that the second one has passed. A segment invalidation of another slot
       of the fill's thread accepted at each edge from ``a+4`` to ``a+8``,
       with a lookup sampled at ``a+3``. At ``a+4`` the fill writes nothing,
       and from ``a+5`` the lookup joins the written miss. A page walked again
       during the sweep that returns in another slot and is valid in two ways,
       one hidden, until the sweep reaches its set. A sweep with no traffic. The
       last-clear case: both ports look up a swept page of set 255, the last
       set swept, on every cycle from at least 8 edges before its clear to 6
       after it, with the page only in its swept way, with the
       segment reloaded in another slot and the page walked again early in
       the sweep, so that two ways hold it, and with the refill written at
       each of ten edges from 6 before to 5 after the clear.
     - 1, 4, minor (fills in progress)
     - a segment invalidation and a fill, the sweep and a fill on the back-tag
       port, a sweep read and a fill's write, a segment invalidation offered
       while a sweep is loaded, one accepted from ``a+5`` to ``a+8``, page
       invalidations and the sweep
   * - ``+test=backpressure``
     - ``walk_miss_ready`` low in stretches of up to 120 cycles, gaps in half
       of the fill cycles, walks of up to 120 cycles, fabric gaps, 300 cycles
       of a stalled miss channel with both ports missing, and fills released
       back to back after 200 held cycles.
     - none
     - as random
   * - ``+test=sets``
     - All 256 sets, with the replacement mode at LRU only. Six fills
       into every set. A sweep of one slot and thread whose page lies in a
       way that differs between sets sharing either nibble of the index,
       while the other ways hold another slot, or the same slot in another
       thread. Eleven hits from both ports and seven fills in every set, the
       ports swapped in odd sets. 4 KB invalidations of every set in four
       batches (even sets, odd sets, then by index bit 4), and 64 KB
       invalidations of the even and then the odd groups of 16. A core reset
       with every set valid. A page invalidation offered as soon as the page
       that it names, looked up after a minimum core reset, has its fill
       accepted.
     - none
     - a lookup and an invalidation, page invalidations and the sweep

The three cases also run alone as ``+test=sweep_last_clear``,
``+test=parity_other_way`` and ``+test=config_read_ahead``. These runs are not
part of sign-off.

Results
-------

Measured with ``signoff run signoff/erat.toml --only design,bench -j 4`` on
the six-way RTL of commit 7b639b8, in which ``walk_fill_ready`` no longer
waits for a configuration reply: ``PASS design 14 of 14 items``, ``PASS bench
15 of 15 items``, ``bench_lookup_rate_pct=100`` and ``bench_cycles=12000``. The
eleven runs took 18.1 s of simulation together (``rtl_simulation_s``), and
earlier runs took 24 to 31 s, depending on the load of the machine. On the
same RTL, ``signoff run signoff/erat.toml --only
lock,design,bench,coverage,mutants -j 3`` reported 431 of 431 lines and 144 of
144 branches covered, 30 of 30 mutants caught and 19 of 20 in control logic.
The one survivor is described under Mutation.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 10 10 12 10 10

   * - run
     - result
     - core edges
     - lookups
     - fills
     - fabric packets
     - sweeps
     - time (s)
   * - workload
     - pass
     - 15,099
     - 25,438
     - 1,146
     - 375
     - 0
     - 1.9
   * - ordering
     - pass
     - 18,075
     - 1,713
     - 478
     - 105
     - 0
     - 2.0
   * - random, seed 1
     - pass
     - 14,081
     - 14,166
     - 1,491
     - 162
     - 11
     - 1.7
   * - random, seed 2
     - pass
     - 14,080
     - 14,162
     - 1,555
     - 172
     - 15
     - 1.8
   * - random, seed 3
     - pass
     - 14,077
     - 14,229
     - 1,537
     - 160
     - 14
     - 1.6
   * - resets
     - pass
     - 8,747
     - 7,178
     - 310
     - 230
     - 3
     - 1.5
   * - parity
     - pass
     - 2,562
     - 171
     - 73
     - 1
     - 0
     - 0.2
   * - config
     - pass
     - 15,523
     - 20,087
     - 2,348
     - 0
     - 0
     - 1.9
   * - sweep
     - pass
     - 15,406
     - 2,712
     - 618
     - 12
     - 32
     - 2.1
   * - backpressure
     - pass
     - 7,559
     - 11,776
     - 372
     - 52
     - 8
     - 0.8
   * - sets
     - pass
     - 26,212
     - 30,842
     - 4,370
     - 532
     - 1
     - 2.8

In the workload window the block accepted 20,356 lookups in 12,000 cycles
with 911 fills, which is 100% of ``2 x (cycles - 2 x fills)``, and all 911
fills were written while 300 unrelated page invalidations were applied. A
sweep with no other traffic was acknowledged 259 edges after acceptance. Page
invalidations were applied 3 core edges after the first core edge that
followed their fabric acceptance.

Three faults were found. A parity error in a way that did not hit cleared only
that way, so the walk that the miss started installed the page a second time
and a later lookup hit two ways. :doc:`interface` now clears the whole set,
and the RTL follows. ``segment_inval_ready`` was high in the first cycle after
a core reset, because the filter loaded at the edge that ended the reset. The
RTL was fixed. The RTL as Yosys reads it, which the mutation check simulates,
failed ``+test=random +seed=1`` and ``+test=sweep``: a fill made during a sweep
took a way that the sweep should already have cleared, while the
acknowledgment came at the same edge as in the source RTL. Every run now
passes on that RTL with no mutant on, which the mutation check requires before
it starts.

Last clear, parity in another way and read-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three cases were run alone, with the testbench built by Verilator with
the flags of sign-off. The frozen RTL (commit bbbc15c) was run with the
testbench of that time, which expected ``walk_fill_ready`` to wait for a
reply. The RTL of commit 7b639b8 was run with the present testbench.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - run
     - bbbc15c
     - 7b639b8
   * - ``+test=sweep_last_clear``
     - ``BENCH PASS``
     - ``BENCH PASS``
   * - ``+test=parity_other_way``
     - ``BENCH PASS``
     - ``BENCH PASS``
   * - ``+test=config_read_ahead``
     - ``BENCH FAIL: deadlock: no transfer on walk_fill or walk_miss for 100
       cycles with packets waiting (walk_fill_valid 1 opcode 0
       walk_fill_ready 0, walk_miss_valid 1 opcode 0 walk_miss_ready 0, 1 of
       1 reads accepted, 0 replies, 0 of 3 fills)``
     - ``BENCH PASS``, all replies and fills through 10 cycles after the
       walker was released with one read ahead and 16 with two

In sign-off on bbbc15c the config run failed with the same line, at core edge
15,512, and the other ten runs passed. That RTL held ``walk_fill_ready`` low
while a reply waited, as :doc:`interface` then required, and the walker holds
``walk_miss_ready`` low until one of its fills is taken, so neither channel
could move. Each side obeys valid and ready, so the deadlock lay in the
interface. With two reads ahead on 7b639b8, the first read, a fill, the
waiting miss, a fill, the first reply, the last fill, the second read and its
reply were transferred in that order.

The present testbench was also run on the RTL of bbbc15c. Seven of the
eleven sign-off runs failed at the fill-ready check, each at its first
configuration read (``+test=config``: ``BENCH FAIL: edge 37: walk_fill_ready
is 0, expected 1``), and so did ``+test=parity_other_way`` and
``+test=config_read_ahead``. The workload, ordering, sweep and sets runs,
which send no configuration read, and ``+test=sweep_last_clear`` passed.

A copy of the testbench whose walker offers the second read at once failed
``+test=config_read_ahead`` on 7b639b8 with ``stimulus error: configuration
read offered on walk_fill before the reply to the previous read was accepted
on walk_miss``.

In the last-clear case the last clear came 257 edges after acceptance with no
fill during the sweep and 259 with one, and the acknowledgment two edges
later. The lookups sampled at the edge before the last clear missed with the
page in its swept way alone and hit the refill with the page in two ways. The
refill's write landed at every edge from 6 before the clear to 5 after it
except the clear edge and the one before, which the back-tag port leaves to
the sweep's read.

The last-clear case first failed on the reference model, not on the RTL. The
model asked whether the sweep had already cleared a set only when the answer
changed the result, and a lookup sampled at the last clear found the page in
the refill's way either way. The lookup was then taken to hit two ways. The
model now also asks when the answer changes the number of hitting ways.

Each new check was seen to fail on a copy of the RTL of bbbc15c changed on
purpose, built with the testbench of that time and run alone. The reference
model reported each change first. With its verdict only printed, the
testbench's own check reported it next.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - change to a copy of the RTL
     - first failure
   * - the segment filter dropped one edge early
     - ``sweep_last_clear``: the lookup sampled at the edge before the last
       clear hits the swept entry (model), ``hit the swept entry`` (own
       check). With the page in two ways, the result is the OR of both
       ways, way 3, against way 2
   * - a parity error clears no way
     - ``parity_other_way``: port 1 hits the first page of the set after the
       error (model), ``which must miss in set 75`` (own check)
   * - hits do not update the pseudo-LRU
     - ``parity_other_way``: the next fill takes way 0, not way 1 (model),
       ``filled into way 0 of set 75, expected way 1`` (own check)

Each check was also seen to fail, with the reference model changed on
purpose in a build of its own:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - change to the model
     - runs that failed
   * - port 1's hits do not update the replacement state
     - workload, ordering, config
   * - the segment filter is ignored
     - sweep, backpressure, random
   * - bimodal insertion always at the LRU position
     - workload, config
   * - every invalidation applied at the earliest edge of its window
     - ordering, random, resets, backpressure
   * - the sweep bound 6 edges shorter
     - random, resets, sweep, backpressure
   * - a miss allocated at an applying edge is stale
     - ordering
   * - a segment invalidation makes written misses stale
     - sweep

The port checks of the sets run were seen to fail in the same way, each with
one expectation of the testbench changed on purpose: the seventh fill expected
in way 1 (``filled into way 0 of set 0, expected way 1``), the sets left
valid by a 4 KB batch expected to miss and the cleared ones to hit
(``missed ... which must hit in set 0``), and the page after the invalidation
that follows a core reset expected to hit (``page still valid after the
invalidation that followed the core reset``, with the test inverted). In the
mutation check the model reports each of the per-set mutants first, as a
result that differs from its own.

Mutation
--------

``signoff run signoff/erat.toml --only mutants`` draws 30 mutants over all
modules and 20 in control logic. Without the sets run, 23 of 30 and 14 of 20
were caught. Twelve of the thirteen survivors were in the per-set logic of
the state array: the replacement clock gate of one set, a port-0 mask bit and
the port-1 update of single sets, the valid bit set by a fill, a valid-bit
clock enable that ignored clears, page clears that missed one set, and sweep
decodes that cleared one set with the masks of other sets. The random runs
touch only some of the 256 sets, so the sets run was added. With it the check
reports ``30 of 30 caught`` over all modules and ``19 of 20
caught`` in control logic.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - draw
     - caught before
     - caught now
   * - all modules
     - 23 of 30
     - 30 of 30
   * - control logic
     - 14 of 20
     - 19 of 20

The one survivor marks the write side of the fabric crossing's reset
handshake as acknowledged before it has seen the read side in reset. The
read side enters reset one core cycle after the core logic and, through the
fabric synchronizer, is seen by the write side about one fabric cycle after
the core reset itself, long before a core reset of 8 cycles ends. After a
fabric reset of the minimum 4 cycles it is seen by the first fabric edge after
the reset ends. Only a fabric reset of 3 cycles or less lets
``fabric_inval_ready`` rise before the read side has reset, and
:doc:`interface` excludes it. The sets run offers a page invalidation as soon
as the page, installed after a minimum core reset, has its fill accepted, at
four phases of the two clocks. The mutant passes it, because after a core
reset both designs raise ``fabric_inval_ready`` at the same edge.

Not checked
-----------

- The exact sweep schedule. The model holds only the order of the clears, one
  set an edge at most, and the acknowledgment bound, so a sweep that idles
  within its bound or takes a back-tag edge that a fill owns is not caught.
- The exact edge at which ``fabric_inval_ready`` rises and falls, since it
  depends on the pointer synchronizers. Only its reset windows, its liveness
  and the applied packets are checked.
- A miss allocated at the edge that accepts a segment invalidation. The
  interface does not say whether it is stale. The model takes the rule that it
  gives for page invalidations (not stale), and no run has made the outcome
  visible.
- A configuration read offered while the reply to an earlier read waits,
  which :doc:`interface` forbids the walker. The model stops the run instead
  of predicting which reply is sent.
- A walker with limited walk slots outside the read-ahead case. The random
  and back-pressure runs use a walker that takes every miss request that
  ``walk_miss_ready`` lets through.
- Saturation of the parity-error counters at 65,535.
- Scan ports, which stay at zero in functional mode.
- Core reset pulses shorter than 8 cycles and fabric reset pulses shorter
  than 4, which :doc:`interface` excludes, and the two resets overlapping.

ECO 1 testbench
---------------

In ECO 1 a read of configuration register 2 or 3 clears the counter that it
returns. A read accepted at edge ``a`` still returns the count held in the
cycle after ``a``, and the counter is cleared at ``a+1``, the edge that loads
the reply. An error counted at an edge at which a read or a write clears the
counter is kept, so the counter holds 1 after that edge. Saturation at 65,535,
the clearing write and every other register are unchanged. Consecutive reads
must therefore add up to every error counted.

The testbench for ECO 1 is the patch ``eco/erat_eco1_tb.patch`` against the
testbench, the model and ``design.json`` of release 1.1. ``make eco1-src``
applies it to the copies in ``build/eco1/src``, with the ECO's RTL, and
``build/eco1/bench_only``, with the RTL of release 1.1. The testbench and the
model were written from :doc:`interface` and the rule above, without reading
the ECO's RTL. The RTL of the fabric crossing and of the state array was read
afterwards, to find the stimulus that the survivors of the second mutant draw
need.

Model
~~~~~

A read of register 2 or 3 queues a clear for ``a+1`` in the queue that holds
configuration writes. At a clearing edge, from a read or a write, the counter
is set to 1 when its port counts an error at that edge and to 0 otherwise. The
reply is still taken from the state after ``a``, so it contains an error
counted at ``a`` and leaves one counted at ``a+1`` to the next read.

A configuration read offered while a reply waits still stops the run, except
in the reply-rule cases of the counters run, which set
``erat_ref_pkg::reply_overrun_allowed``. There the model queues the new reply
behind the waiting ones. For a read accepted at ``b``, the reply just ahead of
it is dropped at ``b+1`` unless the ``walk_miss`` outputs after ``b+1`` show
it, that is, unless the output register already holds it or takes it at that
edge. A reply that is dropped and then sent fails the run, and so does one
that is sent out of order or with another value.

Testbench
~~~~~~~~~

``+test=counters`` is added as the twelfth run, the most that sign-off
allows, so later cases are added to existing runs. The random runs first tell
the two copies apart, then flip one tag bit in 8 of every 1,000 cycles, in
copy 0, copy 1 or both, of a pool page that the model holds valid, and they
send configuration packets in 6 of every 1,000 cycles instead of 3. A flip is
not requested while a lookup sampled at the previous edge reads that set,
because the macros are read two edges after the sample edge and the model
takes the contents one edge after it. Every reply is compared with the model,
as before, and after each flip the number of halves that the macro model
inverted is compared with the model's count. The other runs draw the same
stimulus as in release 1.1, except for the sets run, which is described under
Second mutant draw.

The parity run reads the counters after each case, so under ECO 1 each read
returns only the errors since the previous read:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - case of the parity run
     - release 1.1
     - ECO 1
   * - both copies, a hitting way on port 0 and a page not held on port 1
     - 2 and 2
     - 1 and 1
   * - different copies and ways at one edge
     - 3 and 3
     - 1 and 1
   * - an error in a way that is not valid
     - 3 and 3
     - 0 and 0
   * - a clearing write that takes effect at the error's edge
     - 0
     - 1
   * - a clearing write that takes effect one edge before the error
     - 1
     - 1

Error pump
~~~~~~~~~~

Saturation takes 65,535 errors, and each error needs a valid entry with a
flipped bit, which the error's own parity clear removes five edges after the
lookup. The pump holds one page in each of sets 201 and 202. The walker
answers each miss at once, and every copy that the fill writes is flipped in
both copies at the next edge. Each port offers a pumped page only while
``lookupN_req_ready`` is high and only at the edges at which the lookup must
err, from the first erring lookup on the set to four edges later, the last
edge sampled before the clear lands. Every pumped lookup therefore counts one
error, and the testbench counts them itself, apart from the model. With two
sets the pump gives about one error per port every two edges, so one
saturation takes about 128,000 core edges (150 us). The run's watchdog of
200 us leaves room for one saturation only, so both saturated counters are
spent on the cases below, one on a clearing write and one on a read.

Counters run
~~~~~~~~~~~~

Both copies of the page in set 210 are flipped before each case, so a lookup
on either port errs. Edge ``c`` is the clearing edge ``a+1`` of the packet
accepted at ``a``. Each expected count and reply is held by the testbench and
compared exactly, and the model checks every reply as well.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - case
     - stimulus
     - expected
   * - reset values
     - reads of registers 2 and 3 after a core reset
     - 0 and 0
   * - a read clears its own counter
     - 3 errors on port 0 and 5 on port 1 at consecutive edges, then two
       reads of each register
     - 3 then 0, and 5 then 0
   * - reads of other registers
     - 4 and 2 errors, reads of registers 0, 1, 4, 5, 9 and 255, a read of
       register 3, one more error on port 1, then reads of registers 2 and 3
     - 2 from register 3, then 4 and 1
   * - a clearing write of the other counter
     - one error on each port, a write of register 3, reads of both
     - 1 and 0
   * - a read and an error
     - errors on both ports at one edge from ``c-2`` to ``c+2``, with a
       read of register 2, then of register 3, accepted at ``a``, then a
       read of the same register
     - the reply includes the error at ``c-2`` and ``c-1`` and not from
       ``c`` on, the next read is 0 before ``c`` and 1 from ``c`` on, and
       the other counter gains 1
   * - a clearing write and an error
     - the same with a write of register 2, then of register 3
     - the next read is 0 for an error before ``c`` and 1 from ``c`` on
   * - a clear before a core reset
     - 2 errors on port 0 and 3 on port 1, then a packet accepted at ``a``
       with both ports erring at ``c``, and ``core_rst_n`` first sampled
       low at ``a+1``, ``a+2``, ``a+3`` or ``a+4``. Reads of register 2 or
       3 and clearing writes of the other, eight cases. After the reset,
       reads of both counters, then 1 and 2 errors and reads again
     - a reply only for the read at ``a+4`` before the reset, accepted at
       ``a+3`` with the count from before ``c``, none for the others. 0
       and 0 after the reset, then 1 and 2
   * - a read against the reply rule, reply lost
     - ``walk_miss_ready`` low, reads of registers 1, 2 and 3 accepted at
       ``a-3``, ``a`` and ``a+3``, both ports erring at ``a+2``, then
       ``walk_miss_ready`` high four edges after the last read, then reads
       of registers 2 and 3
     - the replies 0 from register 1, then the count plus 1 from register
       3, and no reply from register 2. Then 1 and 0
   * - a read against the reply rule, no reply lost
     - ``walk_miss_ready`` low, two reads of register 2 accepted at ``a``
       and ``a+3``, both ports erring at ``a+2``, then as above
     - the count from before ``a+1``, then 1, both from register 2. Then 0
       from register 2 and the count plus 1 from register 3
   * - consecutive reads
     - the pump for 4,000 cycles while registers 2, 3, 3, 2, 0, 2, 4 and 3
       are read in turn, each read offered as soon as the previous reply
       is accepted, then one last read of each counter
     - the replies of each counter add up to the errors pumped on its port,
       and at least 1,000 of them
   * - saturation
     - after a core reset, the pump until each port has counted 65,551
       errors, then a clearing write of register 2 and a read of register
       3, each with both ports erring at ``c-1`` and ``c``, then a read of
       register 2
     - 1 from register 2 after the write, then 65,535 from register 3 (port
       1 still saturated after two more errors) and 1, then 2 from register
       2

In the case of a clear before a core reset, :doc:`interface` gives the
outcome. The core reset clears the configuration registers, so both counters
read 0 afterwards whether or not the clear at ``c`` came first, and an error
counted at ``c`` is cleared with them. The walker is reset with the core and
holds ``walk_miss_ready`` low while ``core_rst_n`` is low, and nothing sent
before a core reset is answered after it. A reply reaches the output register
at ``a+2`` and can be accepted at ``a+3`` at the earliest, so only the read
four edges ahead of the reset is answered. The testbench's walker offers no
packet at an edge that samples ``core_rst_n`` low, so a packet accepted after
the input falls and before the logic enters reset is not run.

In the reply-rule cases, :doc:`interface` says that the earlier reply is lost
when it is still in the reply register at ``b+1`` and the output register does
not take it at that edge. In the first case the reply to the read of register
1 holds the output register throughout, so the reply of register 2 is lost,
and its count with it, because the counter was cleared at ``a+1``. In the
second case the output register is free and takes the first reply at ``a+2``,
so both are sent. :doc:`interface` does not say whether the reply register can
pass its reply to the output register at the edge at which the output
register's packet is accepted, or only at the next one. A read accepted
against the rule while the output register empties is therefore left
unchecked by the testbench's own checks, and the model accepts either
outcome there by what the outputs show. Three replies waiting at once and a
miss request holding the output register are not run.

In the run of sign-off below, 753 reads added up to 2,002 errors on each
port, and the saturation pump ended at edge 128,586 with 65,551 errors on
each port. The whole run took 128,743 core edges, 135,329 lookups and 19,289
fills, in 9.7 s of CPU time.

Second mutant draw
~~~~~~~~~~~~~~~~~~

``signoff run signoff/erat_eco1.toml --only lock,design,mutants --seed 2 -j
4`` left four survivors on the testbench of commit ef62bdf. One is now caught
by the sets run. The other three lie in the read side of the fabric crossing's
reset handshake, and no check written from :doc:`interface` can fail them.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - now
   * - 100
     - port 0's hit-valid term stuck at 1 in the pseudo-LRU update of set 7
     - caught by the sets run. In steps 2 and 4 of its replacement sequence
       the other port now looks up the page of the next fill at the same
       edge as each hit. In the RTL a miss carries way 0, which the mutant
       applies to the replacement bits of the set whenever another update
       clocks them, so the fourth fill of set 7 takes way 1 instead of way
       0. Worked through the replacement rules of :doc:`interface`, the
       pairs of both orientations give a wrong fill for the same term of
       either port in any set, but only set 7's port-0 term was run
   * - 12
     - second stage of the echo synchronizer inverted
     - survives. The read side stops waiting for the echo of the core reset
       and leaves reset one edge after the core logic
   * - 95
     - the next value of the read side's acknowledgment inverted
     - survives. The read side leaves reset one core edge later than in the
       RTL
   * - 108
     - the read side's acknowledgment stuck at 1
     - survives, equivalent under every reset that :doc:`interface` allows

The read side's wait after a core reset ends when it has seen the echo of
the core reset rise and fall. Its acknowledgment is set once the echo is high.
The echo rises at most 4 core edges after the core logic enters reset (two
fabric flops, at most 3.3 ns, then two core flops), and the acknowledgment is
registered one edge later. Because ``core_rst_n`` stays low for at least 8
core cycles, the core logic is in reset for at least 7, so the acknowledgment
is already 1 when the reset ends, and from then on the RTL and mutant 108
compute the same wait. Only a core reset of 5 cycles or less, which
:doc:`interface` excludes, would tell them apart.

Mutants 12 and 95 change only the edge at which ``fabric_inval_ready`` rises
after a core reset. The wait guards a core reset too short for the fabric side
to empty its write pointer. With the minimum reset the write pointer has been
reset, and has crossed back to the core side, before the core logic leaves
reset, and the write side still holds ``fabric_inval_ready`` low until it has
seen the read side's reset end. No packet is therefore lost, applied twice or
applied late in either mutant. A probe run, not kept, placed twelve core
resets of 8 and 9 cycles at six phases of the two clocks on the mutated
netlist of that draw. ``fabric_inval_ready`` rose 12.0 to 13.4 ns after
``core_rst_n`` rose on the RTL, 8.0 to 9.6 ns with mutant 12, 13.7 to 15.1
ns with mutant 95, and at the same edges as the RTL with mutant 108.
The bound that :doc:`interface`, section Resets, gives for that edge allows
for every synchronizer resolving late, which simulation never does, and
mutant 12 rises earlier than the RTL, so neither mutant exceeds it. A check
that caught either mutant would have to encode the RTL's own rise edge, so
none was added.

Results
~~~~~~~

Run on the copies made by ``make eco1-src`` from the patch of this section:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``signoff run signoff/erat_eco1.toml -D copy=bench_only --only
       design,bench -j 4 --out build/signoff/erat_eco1_bench_base``, the
       testbench on the RTL of release 1.1
     - ``FAIL bench 11 of 16 items passed``, ``SIGNOFF FAIL erat_eco1 (not
       signed off): 1 passed; failed: bench``. The first failing line is
       ``fail run/test=random,seed=1: BENCH FAIL: edge 6173: configuration
       reply 40080000000000000010, expected 40080000000000000006``. The
       parity, counters and other two random runs fail too, and the
       earliest failure is the counters run's second read of register 2
       at edge 161 (reply 3, expected 0)
   * - ``signoff run signoff/erat_eco1.toml --only
       lock,design,bench,coverage,mutants -j 4 --out
       build/signoff/eco1_bench``, the testbench on the ECO's RTL
     - ``PASS bench 16 of 16 items passed``, ``PASS coverage 3 of 3 items
       passed``, ``PASS mutants 2 of 2 items passed``, ``SIGNOFF PARTIAL
       erat_eco1 (not signed off): 5 passed``, partial because only five
       checks were asked for
   * - ``signoff run signoff/erat_eco1.toml --only lock,design,mutants
       --seed 2 -j 4 --out build/signoff/eco1_mut2``
     - ``PASS mutants 2 of 2 items passed``, ``SIGNOFF PARTIAL erat_eco1
       (not signed off): 3 passed``

The first command is that of ``make eco1-bench-base`` with ``-j 4`` in
place of ``-j 8``. In the second, the twelve runs took 24.8 s together
(``rtl_simulation_s``), with coverage running beside them, and the counters
run 9.7 s of it. Lines and branches were covered 431 of 431 and 144 of 144.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mutant draw
     - testbench of commit ef62bdf
     - this testbench
   * - seed 1, all modules
     - 30 of 30
     - 30 of 30
   * - seed 1, control logic
     - 19 of 20
     - 19 of 20
   * - seed 2, all modules
     - 29 of 30
     - 29 of 30
   * - seed 2, control logic
     - 17 of 20
     - 18 of 20

Seed 1 also proved 2 mutants equivalent in each part of the draw. Its
survivor is the one described under Mutation, the write side of the fabric
crossing's reset handshake stuck at acknowledged, which only a fabric reset
shorter than :doc:`interface` allows can show. The survivors of seed 2 are
mutants 12, 95 and 108, described above. The seed-2 figures of commit ef62bdf
are those of the draw run again on that testbench before the change.

Each new check was seen to fail once, in a copy of the testbench or model
changed on purpose and run alone on the ECO's RTL, or, for the sets run, on
the netlist of the second draw with mutant 100 on and the model's verdict only
printed. None of the copies is kept.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - first failure
   * - a clear wins over an error at the clearing edge (model)
     - edge 487: reply 1, expected 0, the read after the case with the
       error at ``c``
   * - a read clears its counter at ``a+2`` (model)
     - edge 487, the same line
   * - the counters wrap instead of saturating (model)
     - edge 128,670: reply ``ffff`` from register 3, expected ``12``
   * - a clearing write of a saturated counter expected to leave 0 with an
       error at ``c`` (testbench)
     - ``register 2 reads 1, expected 0`` at edge 128,653
   * - the counters expected to keep their counts across the core reset
       (testbench)
     - ``register 2 reads 0, expected 2`` at edge 1,357
   * - a reply expected for the read three edges before the core reset
       (testbench)
     - ``read of register 3 accepted 3 edges before the reset: 0 replies``
       at edge 1,686
   * - the lost reply of register 2 expected on ``walk_miss`` (testbench)
     - ``replies 0 from register 1 1 from register 3, expected 3 replies``
       at edge 2,656
   * - no reply lost to a read against the rule (model)
     - ``edge 2628: configuration reply 400c0000000000000001, expected
       40080000000000000000``, the reply of register 3 where the model
       waited for that of register 2
   * - mutant 100, sets run
     - the model at edge 13,729 (``lookup1 result 9a3b8a8d87d112 ...,
       expected 8a3b8a8d87d112``), then the testbench's own check, ``ea
       00000019d0707 filled into way 1 of set 7, expected way 0``
   * - release 1.1 RTL, the model's verdict printed only
     - the model at edge 161 (reply 3, expected 0), then the testbench's
       own check, ``register 2 reads 3, expected 0``

Not checked
~~~~~~~~~~~

- A read or clearing write of a saturated counter with an error only before
  ``c``, which leaves it at 0. Each saturated counter is spent once, and
  both cases with an error at ``c`` were chosen.
- A packet accepted after ``core_rst_n`` falls and before the core logic
  enters reset, which the testbench's walker, reset with the core, does not
  send.
- A read against the reply rule accepted while the output register empties,
  which :doc:`interface` leaves open, three replies waiting at once, and a
  miss request holding the output register against such a read.
- The bound on the rise of ``fabric_inval_ready`` after a core reset.
  Mutants 12 and 95 of the second draw stay within it.
- How often a random run meets an error at a clearing edge. The random runs
  count their counter reads and the errors those reads returned (11 to 17
  reads and 25 to 40 errors in the three runs of sign-off), not the edges at
  which they met.

Derivative erat8
----------------

``erat8`` is the block at eight ways. ``make erat8-src`` copies the RTL and
testbench of release 1.1 into ``build/erat8/src`` and applies the patches of
ECO 1, ``eco/erat8_ways.patch`` and ``eco/erat8_tb.patch``, the derivative's
own testbench changes. The testbench counts eight entry-array macros and sizes
the model to them. The twelve runs of ECO 1 are kept, because sign-off allows
no more, so the new cases are part of the sets run.

Testbench changes
~~~~~~~~~~~~~~~~~

With the testbench of ECO 1 as it stands, two runs failed at eight ways on
their own six-way expectations, and coverage and mutation could not start
because the parity run failed:

- parity: the other-way case filled ways 3 to 5 and expected the next fill in
  way 1, which at eight ways takes invalid way 6 (``BENCH FAIL: ea
  00000001d004b filled into way 6 of set 75, expected way 1``, core edge
  2,716)
- sets: ``BENCH FAIL: the sets run expects six ways`` at core edge 20.

``eco/erat8_tb.patch`` changes only these two runs:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - change
   * - other-way parity case
     - Pages are installed in ways 3 to ``WAYS - 1`` and hit in way order,
       two at an edge, so the last hit is in the upper half. The next fill
       must still take way 1.
   * - sets, layout
     - The swept page of set ``s`` lies in way ``(s mod 16 + s / 16) mod
       WAYS`` and the same slot in thread 2 in the way ``WAYS / 2`` above it,
       counted round.
       Every way of every set is filled and probed.
   * - sets, replacement
     - At eight ways the steps are hits on ways 0, 2, 4 and 6, which leave the
       same tree in every set, then 13 fills whose victims are ways 5, 3, 7,
       4, 2, 6, 0, 1, 7, 0, 2, 6 and 4, between hits from both ports on every
       way. The six-way list is that of release 1.1.
   * - sets, sweep
     - From the accepting edge both ports look up the swept pages from set 255
       down, two sets an edge against the sweep's one, so every way is looked
       up on each port before its set is cleared, and every lookup must miss.
       Then 32 pages of the swept slot in thread 2 must hit.
   * - sets, a miss beside a hit
     - Between the ninth and tenth fills, two steps hit way 4 from one port
       while the other port misses in the same set at the same edge, with
       port 0 missing in the odd sets in the first step and in the even sets
       in the second. The walks of the misses are answered with faults, so
       only the hit may move the tree. The probe fails unless each pair was
       sampled in one set at one edge.

The patched parity and sets runs also pass on a copy of the RTL with
``WAYS`` at 6 (2,562 and 26,216 core edges).

Each new check was seen to fail once with an expectation changed on purpose
in a scratch copy of the testbench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - first failure
   * - twelfth victim of the sets run expected in way 4, not 6
     - ``ea 0000001a50000 filled into way 6 of set 0, expected way 4``, core
       edge 27,778
   * - other-way case, installed pages expected in a rotated order of ways
     - ``port 0 hit ea 00000001c004b in way 3 of set 75, expected way 4``,
       core edge 2,747
   * - swept pages expected to hit during the sweep
     - ``port 0 missed ea 00000019006ff thread 1, which must hit in set
       255``, core edge 10,463
   * - the miss put on the port of the hit
     - ``paired lookup 0 of the probe not sampled in one set at one edge on
       both ports``, core edge 24,398

Results
~~~~~~~

Run on the copies that ``make erat8-src`` made from commit cf402fd:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``signoff run signoff/erat8.toml --only
       lock,design,bench,coverage,mutants -j 4 --out
       build/signoff/erat8_function``
     - ``PASS bench 16 of 16 items passed``, ``PASS coverage 3 of 3 items
       passed``, ``PASS mutants 2 of 2 items passed``, ``SIGNOFF PARTIAL
       erat8 (not signed off): 5 passed``, partial because only five checks
       were asked for
   * - ``signoff run signoff/erat8.toml --only mutants --seed 2 -j 4 --out
       build/signoff/erat8_mutants_seed2``
     - ``PASS mutants 2 of 2 items passed``, 29 of 30 caught over all
       modules and 18 of 20 in control logic, survivors 12, 95 and 108,
       ``SIGNOFF PARTIAL erat8``

In the first run ``bench_lookup_rate_pct`` was 100 (20,344 lookups accepted in
the 12,000-cycle window with 914 fills), lines and branches were covered 433 of
433 and 144 of 144, and the twelve runs took 26.3 s together
(``rtl_simulation_s``), against 40 s in ``design.json``. The longest run is
the counters run (127,297 core edges, 10.5 s of CPU time), and the sets run
takes 37,310 core edges and 3.4 s against 26,212 edges at six ways. An
earlier run of the testbench, which differed only in two comments, measured
22.0 s. The bench check took 80 s and the mutation check 307 s, each with its
build, and the second draw 220 s.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - draw
     - testbench with only the six-way expectations generalized
     - ``eco/erat8_tb.patch``
   * - seed 1, all modules
     - 30 of 30
     - 30 of 30
   * - seed 1, control logic
     - 19 of 20
     - 19 of 20
   * - seed 2, all modules
     - 28 of 30
     - 29 of 30
   * - seed 2, control logic
     - 17 of 20
     - 18 of 20

In the first draw 2 more mutants of each group were proved equivalent, and
none in the second.

Survivors
~~~~~~~~~

Two survivors of the second draw are now caught by the sets run, as the
second command above shows. Their first failures were read from runs of the
sets run on sign-off's mutated RTL of that draw:

- Mutant 19 compares no slot in the segment filter for way 7 of port 1's copy,
  so that way is never hidden. Way 7 does not exist at six ways, and no run
  looked up a page in way 7 on port 1 between a filter load and the clear of
  its set. The sweep lookups of the sets run fail it first at ``edge 10323:
  lookup1 result f5aca736b77805 for the request sampled at 10319 (ea
  00000019007f8 ...), expected 00000000000000``, a swept page of set 248.
- Mutant 100 holds port 0's hit-valid term at 1 in the tree update of set 7,
  so a port-0 lookup of that set that does not hit makes way 0 most recently
  used whenever a port-1 hit or a fill updates the set at the same edge. The
  miss beside a hit fails it first at ``edge 24995: lookup1 result
  91486e852d3411 ..., expected 81486e852d3411``, a later hit found in way 1
  instead of way 0 because a fill took another victim.

The other four survivors lie in the reset handshake of the fabric crossing,
which ``WAYS`` does not touch. They were measured with a scratch testbench on
sign-off's mutated RTL of each draw, which offers a packet with an ignored
opcode on every fabric cycle through 120 core resets of 8 cycles, 120 fabric
resets of 4 cycles and 120 core resets overlapped by a fabric reset, each
pair of reset edges at another phase of the two clocks. Without a mutant,
``fabric_inval_ready`` rose 9.66 to 12.99 ns after ``core_rst_n`` rose.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - effect at the ports within :doc:`interface`, section Resets
   * - 109 (first draw), ``write_acknowledged`` stuck at 1
     - None. The read side enters reset at most 3 core cycles (3.53 ns)
       after the write side's synchronized fabric reset rises, so before the
       third fabric edge after that rise (5.0 ns), and the write side sees it
       one fabric edge later, no later than the edge at which a fabric reset
       of 4 cycles releases the write side. The acknowledgment is therefore
       set before the wait can end. No difference in the 360 resets. With
       fabric resets of 3 cycles, which the interface excludes, 18 of 120
       fabric resets differ
   * - 108, ``read_acknowledged`` stuck at 1
     - None. The echo of the core reset reaches the read side at most 2
       fabric and 2 core cycles (5.7 ns) after the core logic enters reset,
       before a core reset of 8 cycles ends. No difference in the 360
       resets, nor with core resets of 5 cycles. With core resets of 3
       cycles, 75 of 120 differ
   * - 12, the echo synchronizer's second stage inverted
     - The read side leaves its wait as soon as the core logic leaves reset,
       so ``fabric_inval_ready`` rises 3.33 or 5.00 ns (two or three fabric
       cycles) earlier after every core reset, 5.86 to 8.48 ns after
       ``core_rst_n`` rises. Fabric resets are unchanged
   * - 95, the next value of ``read_acknowledged`` inverted
     - The read side leaves its wait one core cycle later, so
       ``fabric_inval_ready`` rises up to one fabric cycle (1.667 ns) later
       after 107 of the 120 core resets. Fabric resets are unchanged

Neither mutant raises ``fabric_inval_ready`` later than the bound of
:doc:`interface`, section Resets, and the twelve runs, which check the
applying edge of every accepted packet, pass with either mutant, so no check
that the interface allows can fail 12 or 95. No test was added for the four.

The patch was then rebased on the ECO 1 testbench's new sets-run case, a
miss on the other port beside the hits before the first two fills, which it
keeps at six ways only, since the eight-way step list pairs hits and misses
of its own. On that patch the bench passed 16 of 16 items with a lookup rate
of 100 (``signoff run signoff/erat8.toml --only lock,design,bench -j 6``),
and the sign-off run on the derivative's routed database (runs/erat8.rst)
passed bench 16 of 16, coverage 3 of 3 and gatesim 24 of 24 before it was
stopped. The release sign-off of the derivative's final database then passed
bench 16 of 16, coverage (lines and branches 100%), gatesim 24 of 24 and the
first mutant draw, 30 of 30 and 19 of 20 in control logic.

Not run
~~~~~~~

- The second mutant draw (``--seed 2``) on the rebased patch.
- A review of the other directed runs for eight ways. They pass unchanged,
  and their cases reach ways 6 and 7 only where their page counts follow
  the way count.

ECO 2 testbench
---------------

In ECO 2 replacement mode 3 becomes the dueling mode with the selector held.
The leader sets keep their policies, the other sets follow the selector as
in mode 0, and no fill changes the selector. A write of mode 0 resumes
counting from the held value. Modes 0, 1 and 2 are unchanged.

The testbench for ECO 2 is the patch ``eco/erat_eco2_tb.patch``, applied
after ``eco/erat_eco1_tb.patch``. ``make eco2-src`` applies it to the copies
in ``build/eco2/src``, with the RTL of both ECOs, and ``build/eco2/bench_only``,
with ECO 1's RTL. The model and the cases follow :doc:`interface`, sections
Replacement and Configuration registers.

Model
~~~~~

The model already took mode 3 through the dueling branch, so leader and
other sets kept their policies. A fill in a leader set now moves the selector
only when the mode that it took from the cycle before its write edge is 0.
Nothing else changes. The random runs write mode 3 among their random
configuration packets, and every reply of register 4 is compared with the
model as before.

Testbench
~~~~~~~~~

The twelve runs are the most that sign-off allows, so the new cases run in
the config run, after the mode change at a fill's write edge. The leader
select is 0 unless stated, so the LRU leaders are the sets with ``s[3:0] ==
0`` and the bimodal leaders those with ``s[3:0] == 8``. Every fill is a page
that misses once and is not looked up again before the next fill, so its
insertion is not made most recently used by a hit. Each expected selector
value is held by the testbench and compared exactly, and the model checks
every reply and lookup result as well.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - case
     - stimulus
     - expected
   * - held in mode 3
     - after a core reset, 3 LRU-leader fills in mode 0, then mode 3 and 2
       LRU-leader and 4 bimodal-leader fills
     - 514, mode reads 3, then 514
   * - policies in mode 3
     - with the selector at 514, ``WAYS + 2`` fills into an LRU leader (set
       48), a bimodal leader (set 88) and another set (set 101), each set
       then looked up for all its pages
     - results from the model, set 101 with bimodal insertion, 514
   * - counting resumed
     - mode 0, 5 bimodal-leader and 1 LRU-leader fills, then mode written
       as 7, ``WAYS + 2`` fills into set 157 and 3 bimodal-leader fills
     - 510, mode reads 3, set 157 with LRU insertion, 510
   * - modes 1 and 2
     - in each, 2 LRU-leader and 1 bimodal-leader fills
     - 510
   * - a mode write and a leader-set fill
     - a write of mode 3 in mode 0 around an LRU-leader fill, and of mode 0
       in mode 3 around a bimodal-leader fill, each accepted at ``a-3``,
       ``a+3`` and ``a+4`` for the fill accepted at ``a``
     - the fill counts under the old mode at ``a+3`` and ``a+4`` and
       under the new one at ``a-3``
   * - core reset in mode 3
     - leader select 6, 4 LRU-leader fills in mode 0 from 511, then mode 3
       and 2 bimodal-leader fills, a core reset, then 1 LRU-leader fill
     - 515, then mode 0, leader select 0 and 511 after the reset, then 512

A write of the mode accepted at ``a+3`` takes effect at ``a+4``, the fill's
write edge, so the fill counts under the old mode. Configuration packets
share ``walk_fill`` with fills, and ``walk_fill_ready`` is low in the two
cycles after every accepted packet. No write can therefore be accepted at
``a+1`` or ``a+2``, and no write can take effect at ``a+2`` or ``a+3``. The
nearest write ahead of the fill is accepted at ``a-3``. The testbench fails
the run when the two packets are not accepted the intended number of edges
apart. The config run now takes 17,210 core edges, against 15,523 with ECO 1's
testbench.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``signoff run signoff/erat_eco2.toml -D copy=bench_only --only
       design,bench -j 4 --out build/signoff/erat_eco2_bench_base``, the
       testbench on ECO 1's RTL
     - ``FAIL bench 11 of 16 items passed``, ``SIGNOFF FAIL erat_eco2 (not
       signed off): 1 passed; failed: bench``. The config run fails with
       ``BENCH FAIL: edge 15532: configuration reply
       40100000000000000200, expected 40100000000000000202``, the read of
       register 4 after the leader-set fills in mode 3 (512 where 514 is
       held). The three random runs and the back-pressure run fail on
       replies of register 4 as well, the earliest at ``edge 1097:
       configuration reply 401000000000000001fd, expected
       401000000000000001fc`` in the back-pressure run
   * - ``signoff run signoff/erat_eco2.toml --only
       lock,design,bench,mutants,coverage -j 4 --out
       build/signoff/erat_eco2_bench``, the testbench on the RTL of both
       ECOs
     - ``PASS bench 16 of 16 items passed``, ``PASS coverage 3 of 3 items
       passed``, ``PASS mutants 2 of 2 items passed``, ``SIGNOFF PARTIAL
       erat_eco2 (not signed off): 5 passed``, partial because only five
       checks were asked for
   * - ``signoff run signoff/erat_eco2.toml --only lock,design,mutants
       --seed 2 -j 4 --out build/signoff/erat_eco2_mut2``
     - ``PASS mutants 2 of 2 items passed``, ``SIGNOFF PARTIAL erat_eco2
       (not signed off): 3 passed``

The first command is that of ``make eco2-bench-base`` and the second that of
``make eco2-bench``, each with ``-j 4`` in place of ``-j 8``. In the second,
the twelve runs took 19.3 s together (``rtl_simulation_s``), lines and
branches were covered 431 of 431 and 144 of 144, and the bench, coverage and
mutation checks took 66, 72 and 236 s.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - mutant draw
     - caught
     - survivors
   * - seed 1, all modules
     - 30 of 30
     - none, 2 proved equivalent
   * - seed 1, control logic
     - 19 of 20
     - 109, ``write_acknowledged`` stuck at 1, 2 proved equivalent
   * - seed 2, all modules
     - 29 of 30
     - 12, the echo synchronizer's second stage inverted
   * - seed 2, control logic
     - 18 of 20
     - 95, the next value of ``read_acknowledged`` inverted, and 109,
       ``read_acknowledged`` stuck at 1

The survivors are those of ECO 1's draws, in the reset handshake of the fabric
crossing, which ECO 2 does not touch. They are described under Mutation and
under ECO 1 testbench, Second mutant draw, where the last one is numbered 108.
Two mutants of seed 2 lie in the selector's count, and both are caught: 4
moves the upper saturation bound, and 102 holds the new count enable at 1 for
bimodal leaders. Six changes of the count enable made by hand in a scratch
copy of the RTL, not kept, each fail the config run when it runs alone: the
enable held at 1 or at 0, held at 1 for LRU leaders only or for bimodal
leaders only, and taken from one bit of the mode alone, so that it counts in
mode 1 or in mode 2.

Each new check was seen to fail once, in a copy of the testbench or model
changed on purpose and run alone, on the RTL of both ECOs unless stated. None
of the copies is kept.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - first failure
   * - ECO 1's RTL, the model's verdict printed only
     - the model at edge 15,532, then the testbench's own check, ``register
       4 reads 512, expected 514``
   * - a mode write accepted at ``a+3`` expected to decide the fill
       (testbench)
     - ``register 4 reads 510, expected 509`` at edge 16,711
   * - the selector expected to survive the core reset (testbench)
     - ``register 4 reads 511, expected 515`` at edge 16,964
   * - the mode write of the ``a+4`` case queued one edge early
       (testbench)
     - ``mode write accepted at 16766, fill at 16763, expected 4 edges
       apart``
   * - other sets with LRU insertion in mode 3 (model)
     - edge 16,070: a hit in set 101 where the model expects a miss
   * - bimodal leaders with LRU insertion in mode 3 (model)
     - edge 15,885: a hit in set 88 where the model expects a miss

Not checked
~~~~~~~~~~~

- A mode write that takes effect one edge before a fill's write edge, which
  the fill channel cannot carry.
- The selector held at 0 or 1023 in mode 3 and counting resumed from a
  saturated value.
- The testbench at eight ways. ECO 2 is not applied to the derivative,
  whose copy ``make erat8-src`` builds without it.
