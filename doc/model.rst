Protocol models
===============

The miss, fill, configuration and invalidation protocol of ``erat`` is
model-checked in Murphi. Two models are kept in ``model/``. In the message
model (``erat_protocol.m``) every lookup, fill, configuration read,
invalidation and reset is one step,
and the order of steps is free. In the pipeline model (``erat_pipeline.m``)
one step is one edge of ``core_clk``, and every table computes its next state
from the state before the edge, at the stages that :doc:`interface` gives.

Both models run at the smallest size at which requests collide: 2 sets, 2 ways,
2 miss IDs, 2 threads and 2 segment slots. A set has one EA tag, so the two
pages of a set are the pages of the two threads. They are checked with rumur
(the Debian package ``rumur``). The C verifier that rumur generates is compiled
with ``cc -O2 -mcx16``, runs on 2 threads, and every field that a state does
not use is left undefined so that idle states compare equal.

Running the models
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - runs
   * - ``make model``, or ``make -C model model``
     - the seven runs of the table under `Results`_; each must end with
       rumur's ``No error found`` and a nonzero state count
   * - ``make -C model model-faults``
     - every variant of the table under `Variants`_; each must stop on the
       property that the table names
   * - ``sh model/run_model.sh NAME MODEL EXPECT [SWITCH ...]``
     - one run, with boolean constants of the model set by name (a leading
       ``!`` sets one false)

A run that goes past 300 s, cannot be generated or compiled, or stops on
another property fails. Generated sources, verifiers and logs are written to
``build/model``. The runs are not part of CI.

Message model
-------------

The model holds these tables:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - table
     - contents
   * - entries
     - valid bit, thread and segment slot of each way
   * - miss tracker
     - state of each miss ID (free, walking, filling), page, stale mark
   * - miss channel
     - the misses not yet sent, in allocation order, the reply register and
       the ``walk_miss`` output register, which holds one miss request or
       one reply
   * - table walker
     - the page of each miss ID that it holds, one a walk slot, and the
       register numbers of its configuration reads that have no reply yet
   * - fill engine
     - one accepted fill or fault with its miss ID and slot
   * - fabric queue
     - one page invalidation (one set), large-page invalidation or
       invalidate-all, with the state of the crossing after each reset
   * - segment map
     - the slot that each thread's segment occupies
   * - sweep
     - the loaded filter and the sets swept so far

The steps are: a lookup, which hits, misses and joins or allocates, or finds
a parity error in one valid way; the walker taking the packet in the
``walk_miss`` output register; a fill or fault accepted from the walker,
which reads the tables at that step; a configuration read accepted from the
walker; the fill's write at ``a+4``; a page
invalidation, a large-page invalidation or an invalidate-all sent by the
fabric; its application on the core side; a segment invalidation accepted,
after which its segment may return in either slot; one set swept; the sweep's
done pulse; a core reset and the fabric side seeing it; a fabric reset, the
core side seeing it, and the fabric reset ending.

The translation table is modelled by a ghost mark on every copy of a
translation, in an entry or in a fill. Sending a page invalidation marks every
copy of the pages it covers as superseded by the queued packet, because the
table changes before the packet is sent, and applying the packet makes those
copies dead. A segment invalidation makes dead every copy with its slot and
thread at acceptance. A reset that throws a queued packet away counts the
packet as applied. A hit may return a superseded translation while its packet
waits, which is what the ordering rules allow, and never a dead one.

.. list-table:: Properties of the message model
   :header-rows: 1
   :widths: 15 40 45

   * - group
     - property
     - statement
   * - data
     - no valid entry holds a translation removed by an applied invalidation
     - invariant over every valid way that the filter does not hide; every
       lookup reads only such ways, so every hit returns the current
       translation or one whose invalidation is still queued
   * - data
     - no page installed twice in one set
     - invariant: no two valid ways of a set hold one page, unless one is
       hidden by the loaded filter
   * - ownership
     - a miss ID is used by one miss at a time
     - invariant: the walker holds an ID only while the tracker has it
       walking for the same page, so no fill arrives for an ID that is free or
       reused
   * - ownership
     - one live miss per page
     - invariant: two miss IDs in use hold different pages unless one is stale
   * - order
     - no superseded translation is installed after its invalidation
     - assertion at the fill's write
   * - liveness
     - a fill is dropped only for an invalidation that covers it
     - assertion at a dropped fill: a page invalidation of its set, a segment
       invalidation of its thread, an invalidate-all, or the loaded filter
   * - liveness
     - fills install under unrelated invalidations
     - liveness run: with a walker that answers only after an invalidation was
       applied during its walk, an entry can always become valid
   * - liveness
     - every miss ID, the fill, the sweep and the queue drain
     - liveness run: from every state a state with nothing in flight is
       reachable
   * - replies
     - every configuration read gets exactly one reply
     - invariant: the walker's reads without a reply equal the replies in the
       reply register and the output register
   * - replies
     - a reply carries the register number of the oldest read
     - assertion when the walker takes a reply
   * - replies
     - every configuration read is answered
     - liveness: from every state a state with no read outstanding is
       reachable; it holds trivially in a run with resets
   * - order
     - a reply is sent ahead of the misses waiting when its read was accepted
     - assertion when the walker takes a miss request
   * - order
     - misses are sent in allocation order
     - assertion when the walker takes a miss request
   * - deadlock
     - rumur's deadlock check
     - every state has a step that changes it

The table walker has two walk slots. It takes a miss request into a free
slot, and it holds ``walk_miss_ready`` low, for replies too, while both slots
are busy. A slot frees when its fill or fault is accepted on ``walk_fill``.
The walker sends a configuration read only when the reply to its last read
has been taken. The block answers a read at its acceptance step, into the
reply register, over any reply still there. The output register is loaded at
the step at which it frees, with the reply if one waits and otherwise with
the oldest miss. ``walk_fill_ready`` depends only on reset and on the fill in
progress, and ``SPEC_FILL_WAITS_FOR_REPLY`` also holds it low while a reply
waits in either register. A register number is 0 or 1.

A message that no state expects, such as a fill for a free miss ID or a walk
request for an ID that the walker still holds, can only follow a state in which
the walker holds an ID that the tracker does not, and the ownership invariant
fails in that state.

The model is run five times. The safety run has every step, with resets at
any time but never overlapping. The liveness run has no resets, because a
reset would reach the drained state from anywhere, no parity errors, and a
segment returns to its own slot. In these two runs the walker takes each
miss at its allocation, and no configuration read is sent.

The three runs with ``WITH_CONFIGURATION_READS`` add the miss channel, the
walk slots and configuration reads. The channel run has only lookups, fills,
faults and reads, so that a stuck channel leaves no step that changes the
state and rumur's deadlock check sees it. The reset run adds resets, page
invalidations, invalidate-all and parity errors, and the configuration
liveness run is the liveness run with the channel. Segment invalidations and
resets are not combined with the channel, because that run took 778 s on 4
threads (13,215,812 states).

Pipeline model
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - table
     - contents
   * - valid flops
     - one bit a way, where a clear wins over a set at one edge
   * - entry array
     - thread and slot of each way, with the back-tag array's copy of them;
       the contents of a way stay readable for one edge after it is cleared
   * - lookup pipeline
     - the request sampled at ``e``, the valid row taken at ``e+1``, the set
       read at ``e+2``, the compare with the live filter at ``e+3``, the
       result at ``e+4`` and the allocation at ``e+5``
   * - fill engine
     - two packets at most: entry formed at ``a+1``, way chosen at ``a+2``
       from the valid bits after ``a+1``, set and back-tag read at ``a+3``,
       write at ``a+4``
   * - miss tracker
     - state of each ID (free, walking, filling, held after the write), page,
       stale mark and the edges of the hold left
   * - sweep engine
     - filter loaded at ``o`` and accepted at ``o+1``, a read of one set at
       every edge at which no fill reads or writes the back-tag array, the
       clear one edge after each read, the done pulse two edges after the last
       clear, and one waiting offer

The stalls are those of :doc:`interface`: no request is sampled at ``a+1``
and ``a+2`` of a fill, ``walk_fill_ready`` is low for two cycles after every
accepted packet, the sweep waits for the back-tag port, and an offer waits for
the done pulse. The bypasses are the fill's stale check at ``a+4``, which
sees a stale mark made at that edge, and the compare stage, which uses the
filter register as it is in the cycle before ``e+3``.

.. list-table:: Properties of the pipeline model
   :header-rows: 1
   :widths: 45 55

   * - property
     - statement
   * - no result loaded after a sweep's accepting edge hits an entry the
       sweep removes
     - assertion at ``e+4``, for every lookup in flight at the accepting edge
       or sampled before the done pulse
   * - a lookup sampled at or after an invalidation's applying edge never
       hits an entry it clears
     - assertion at ``e+4``
   * - an invalidation leaves no valid way in the sets it covers
     - assertion at the applying edge, which fails when a set wins over a clear
   * - a fill whose miss an invalidation covered never sets a valid bit
     - assertion at ``a+4``
   * - no page installed twice in one set
     - invariant, as in the message model
   * - the sweep is done within SETS + 8 + 2F edges of its acceptance
     - assertion at the done pulse, with ``F`` the fills accepted after the
       accepting edge; SETS + 8 is the specification's 264 at 256 sets

The model is run twice, once with page invalidations and invalidate-all and
no segment invalidations, and once the other way round. Their interaction is
checked in the message model.

Readings
--------

The models rest on the readings below. The first text of :doc:`interface`
left them open, and it now states each of them; the last two are choices of
the models alone.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - point
     - reading
   * - the allocation edge ``e+5``
     - sees the miss tracker as it was before the edge, so an ID freed at
       ``a+8`` still takes a join at ``a+8``, and a miss made stale at the
       edge is still joined; the lookup sampled at ``a+3`` therefore joins the
       fill
   * - the loaded filter at ``a+4``
     - is the filter as it was before the edge, so a filter loaded at ``a+4``
       does not drop the fill; the entry is hidden from that edge on and the
       sweep clears it
   * - a dropped fill and a fault
     - a dropped fill still holds the back-tag port at ``a+3`` and ``a+4``; a
       fault holds neither the port nor the lookup slots
   * - the first sweep read
     - is at the first edge after the accepting edge at which no fill reads
       or writes the back-tag array
   * - a stale miss
     - is still sent on ``walk_miss`` and answered, and its fill frees the ID
       at ``a+4``
   * - a miss held after its write
     - is made stale by a page invalidation or invalidate-all of its set, and
       not by a segment invalidation (see `Findings`_)
   * - a miss allocated at an applying edge
     - is not stale, since its walk starts after the edge
   * - an offer while a sweep is loaded
     - is loaded at the edge after the done pulse
   * - the sweep's match
     - only valid ways are cleared; clearing an invalid way would change
       nothing, because no fill writes at a clear edge
   * - victim
     - any way of a full set, which covers pseudo-LRU, bimodal insertion and
       set dueling at once

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - run
     - switches
     - states
     - time
   * - ``protocol``
     -
     - 1,902,432
     - 41 s
   * - ``protocol-liveness``
     - ``LIVENESS_RUN``
     - 183,768
     - 7 s
   * - ``protocol-configuration``
     - channel run
     - 1,464
     - 0 s
   * - ``protocol-configuration-resets``
     - reset run
     - 123,409
     - 5 s
   * - ``protocol-liveness-configuration``
     - configuration liveness run
     - 1,449,770
     - 61 s
   * - ``pipeline-page``
     - no segment invalidations
     - 621,365
     - 24 s
   * - ``pipeline-segment``
     - no page invalidations
     - 2,266,074
     - 69 s

Every run ends with ``No error found``. The figures come from
``make model THREADS=4``, which took 4 min 40 s. Times are wall-clock on 4
threads of a shared machine and vary with its load (the configuration
liveness run took 57 s once). Every variant of ``make model-faults`` stops
within 67 s, and the whole target took 7 min 50 s.

The latest done pulse that the pipeline model reaches is SETS + 5 + 2F edges
after acceptance. It comes from one fill accepted at the load edge ``o``,
whose read and write hold the back-tag port at ``o+3`` and ``o+4``. Two fills
in progress at acceptance (accepted at ``o-2`` and ``o+1``) hold three
back-tag edges after it and give SETS + 6 + 2F, which the model does not reach
(see `What the models leave out`_). At 256 sets the pulse therefore comes at
most 262 + 2F edges after acceptance, inside the specification's 264 + 2F.
A run made once by hand, with the bound cut to SETS + 4, fails, and one with
SETS + 5 passes.

Variants
--------

Each variant sets one switch of a model, and ``make model-faults`` checks
that it stops on the property named.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - switch
     - change
     - stops on
   * - ``FAULT_STALE_ALL``
     - every invalidation makes every miss stale
     - a fill is dropped only for an invalidation that covers it; with that
       assertion off, fills install under unrelated invalidations
   * - ``FAULT_WALKER_KEEPS_WALKS``
     - the table walker is not reset with the core
     - a miss ID is used by one miss at a time
   * - ``FAULT_NO_JOIN``
     - a miss never joins an outstanding miss on its page
     - one live miss per page
   * - ``FAULT_LARGE_PAGE_ONE_SET``
     - a large-page invalidation clears only the set of its address
     - no valid entry holds a translation removed by an applied invalidation
   * - ``FAULT_FABRIC_RESET_NO_INVAL_ALL``
     - a fabric reset empties the queue without an invalidate-all
     - no valid entry holds a translation removed by an applied invalidation
   * - ``FAULT_SWEEP_FILL_NOT_DROPPED``
     - a fill that matches the running sweep is written (message model)
     - no page installed twice in one set
   * - ``FAULT_STALE_CHECK_AT_ACCEPT``
     - the fill takes its stale mark at ``a``, not at ``a+4``
     - no superseded translation is installed after its invalidation
   * - ``FAULT_FAULT_KEEPS_ID``
     - a fault does not free its miss ID
     - every miss ID, the fill, the sweep and the queue drain
   * - ``FAULT_RESET_WAITS_FOR_QUEUE``
     - the fabric side empties its side after a core reset only once the
       queue has drained
     - deadlock
   * - ``FAULT_WALKER_OVERLAPPING_READS``
     - the walker sends a second read before the first reply is taken
       (channel run)
     - every configuration read gets exactly one reply; with that invariant
       off, a reply carries the register number of the oldest read
   * - ``FAULT_MISSES_BEFORE_REPLY``
     - the output register takes a waiting miss before the reply
       (channel run)
     - a reply is sent ahead of the misses waiting when its read was accepted
   * - ``FAULT_NEWEST_MISS_FIRST``
     - the output register takes the newest waiting miss (channel run)
     - misses are sent in allocation order
   * - ``FAULT_FILTER_AT_STAGE1``
     - the filter is taken at ``e+1`` instead of at the compare stage
     - no result loaded after a sweep's accepting edge hits an entry the
       sweep removes
   * - ``FAULT_DONE_EARLY``
     - the done pulse comes one edge after the last clear
     - the same
   * - ``FAULT_SWEEP_FILL_NOT_DROPPED``
     - a fill that matches the running sweep is written (pipeline model)
     - the same
   * - ``FAULT_SWEEP_WAITS_FILL``
     - the sweep reads only when no fill is in the engine
     - the sweep is done within SETS + 8 + 2F edges of its acceptance
   * - ``FAULT_NO_SAME_EDGE_JOIN``
     - port 1's miss does not join port 0's miss on the same page at one edge
     - no page installed twice in one set
   * - ``FAULT_HOLD_TO_A7``
     - a written fill frees its ID at ``a+7``
     - no page installed twice in one set
   * - ``FAULT_SET_WINS_LATE_STALE``
     - a set wins over a clear, and the fill sees only stale marks made before
       ``a+4``
     - an invalidation leaves no valid way in the sets it covers
   * - ``FAULT_FILL_NOT_STALED``
     - a page invalidation does not mark the fill in progress stale
     - a fill whose miss an invalidation covered never sets a valid bit
   * - ``FAULT_VALID_READ_EARLY``
     - the valid row is taken before edge ``e``
     - a lookup sampled at or after an invalidation's applying edge never hits
       an entry it clears
   * - ``SPEC_PARITY_ERRING_WAYS_ONLY``
     - a parity error clears only the erring ways
     - no page installed twice in one set
   * - ``SPEC_UNIQUE_AS_WRITTEN``
     - uniqueness counts ways hidden by the filter
     - no page installed twice in one set
   * - ``SPEC_RESET_AS_WRITTEN``
     - the core runs before the fabric side has seen its reset
     - no valid entry holds a translation removed by an applied invalidation
   * - ``SPEC_FILL_WAITS_FOR_REPLY``
     - ``walk_fill_ready`` is low while a reply waits to be sent
     - deadlock in the channel run; every configuration read is answered in
       the configuration liveness run
   * - ``SPEC_SEGMENT_STALES_WRITTEN``
     - a segment invalidation makes a held miss stale
     - no page installed twice in one set
   * - ``PROPERTY_RESULT_EDGE_PAGE_ORDER``
     - adds the check that no result loaded after an applying edge hits an
       entry it clears
     - that check

The variants named ``SPEC_`` restore an earlier text of :doc:`interface`, and
``PROPERTY_RESULT_EDGE_PAGE_ORDER`` adds a check that it never promised; they
are the findings below.

Findings
--------

Each finding below is a counterexample against an earlier text of
:doc:`interface`. Its switch in the table under `Variants`_ restores that
text, and the rule that replaced it is in :doc:`interface`.

A segment invalidation that marked a written miss stale installed its page
twice. The fill for page P (slot 1 of thread 0) is accepted at ``a``, port 0
looks P up again at ``a+3`` and misses, because it reads the valid bits before
the write, and a segment invalidation of slot 0 of thread 0 is accepted at
``a+7``. The held miss became stale, so the allocation at ``a+8`` did not join
it, a second walk started, and its fill wrote P into the other way while P,
which the sweep does not clear, was still valid. A segment invalidation now
makes stale only the misses of its thread whose fill has not written.

While a sweep runs, a page can be valid in two ways. A segment that leaves
slot 0 and returns in slot 1 lets a fill of P with slot 1 be written while P's
old entry with slot 0 is still valid and hidden, in a set that the sweep has
not reached. At most one way hits, and the sweep clears the hidden way before
the filter is dropped, so the rule that at most one valid way holds a page now
counts only the ways that the filter does not hide.

A short core reset could lose a page invalidation. The core logic could leave
reset before the fabric side had seen the reset and emptied its side, and the
packets that the fabric side accepted in between were thrown away. The core
could install a translation in that window whose invalidation was then lost.
The message model has no time and reaches this in five steps; in the block the
window was a few cycles, shorter than a miss and a walk. The models take the
reading that the fabric side has emptied before the core logic leaves reset.
:doc:`interface` now gets it from the length of the reset: ``core_rst_n`` is
low for at least 8 core cycles, so the core logic is in reset for at least 7
edges (8.2 ns). This holds only if the fabric side empties within that time of
the core logic entering reset, which the bound of :doc:`interface`, section
Resets, meets.

A result loaded after a page invalidation's applying edge ``c`` can hit an
entry that it clears: a lookup sampled at ``c-1`` returns the old entry at
``c+3``. The rule on the sample edge holds, and :doc:`interface` now states
the window of three edges. Only the segment invalidation promises the order
from its accepting edge on, and that holds too.

A table walker that holds ``walk_miss_ready`` low while its walk slots are
busy deadlocked the two channels when ``walk_fill_ready`` was low while a
configuration reply waited. The channel run stops after five steps:

1. a lookup of set 1, thread 1 misses and allocates ID 0, whose request is
   loaded into the output register;
2. a lookup of set 1, thread 0 misses and allocates ID 1, which waits;
3. the walker takes ID 0 into its first slot, and ID 1 is loaded;
4. the walker takes ID 1 into its second slot and lowers ``walk_miss_ready``;
5. the walker sends a read of register 0, and its reply is loaded into the
   output register.

The reply waits for ``walk_miss_ready``, no fill is accepted while it waits,
and without a fill no slot frees. In the configuration liveness run the
invalidations still move, so rumur sees no deadlock there, but no state with
the read answered is reachable. ``walk_fill_ready`` now depends only on reset
and on the two cycles after an accepted packet, and a reply waits in a reply
register of its own. That register holds one reply, so the walker must not
send a read before the earlier reply is taken. A walker that breaks the rule
loses a reply in three steps: a miss request waits in the output register,
the first reply waits behind it in the reply register, and the second read's
reply overwrites it.

The models also confirm the rule that a parity error clears every way of its
set. With the earlier rule, which cleared only the erring ways, a lookup of P
that hits cleanly but finds an error in the other way misses, and the walk that
its miss starts installs P into the cleared way beside the old copy.

What the models leave out
-------------------------

- Partitions, large-page fracturing, configuration writes, register values,
  parity counters and the replacement state. A full set evicts any way.
- In the message model, the send order of misses outside the three
  configuration runs (the walker takes a request at allocation), segment
  invalidations in a configuration run with resets, and more than two
  register numbers. The reply is formed at the read's acceptance step, and
  no step stands for the two cycles in which ``walk_fill_ready`` is low
  after a read. The walker's ready depends only on its slots, and with two
  miss IDs the slots are full only when both IDs are walking, so a miss
  request never waits for a slot. A fill is accepted only while no other fill
  is in progress.
- In the message model, the hold of a written miss to ``a+8``, queues deeper
  than one packet, a second segment invalidation while a sweep runs, and
  more than one segment per thread. The offer, load and acceptance of a segment
  invalidation are one step, and the segment table changes at acceptance,
  which supersedes more copies than the block needs.
- In the pipeline model, more than one lookup in flight: a request is sampled
  only when no lookup is in flight, and both ports sample at one edge only on
  one page. Two misses on different pages at one edge are not reached.
- In the pipeline model, walks of more than one edge: the walker answers at
  the first edge at which ``walk_fill_ready`` is high after the request. With
  one lookup in flight this leaves out two fills in progress at a sweep's
  acceptance, which the bound above covers by hand.
- In the pipeline model, segment invalidations of other slots and threads
  than slot 0 of thread 0; by symmetry of slots and threads only a sequence
  of sweeps of different segments is lost. The slot of a fill of thread 1 is
  always 0.
- Page and segment invalidations in one pipeline run, parity errors, resets,
  the crossing, and the second copy of the entry arrays, which every fill
  writes at the same edges as the first.
- Overlapping resets, and any timing of the resets and the crossing beyond
  the order of their steps.
