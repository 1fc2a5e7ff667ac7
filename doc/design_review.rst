Design review
=============

The architecture was reviewed against the requirements before design work
began. Each finding below was shown with a failing case, stated against the
architecture as it stood before the fix, and each fix is part of
:doc:`specification` and :doc:`interface`. No fix eases a target. Findings 18
to 21 are the counterexamples of the model checking in :doc:`model`, stated
against the first text of :doc:`interface`. A later change of the architecture
is reviewed in the same way.

Each finding is covered by a run of the testbench in :doc:`verification`, by a
run of the models in :doc:`model` or by a run of the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A sweep for slot 5 of thread 0 is accepted at edge 100 while port 0
       hits that slot every cycle. Lookups sampled at 97 to 99 had taken the
       filter at their first stage and return hits on swept entries at 101 to
       103.
     - serious
     - The filter acts at the compare stage from the live register and is
       loaded when the invalidation is offered, one edge before acceptance.
     - ``+test=sweep``
   * - 2
     - Both ports miss on page P at one edge. Neither miss is outstanding yet.
       Both allocate, and P is installed in two ways. Later hits OR two hit
       ways and update the wrong replacement bits.
     - serious
     - Misses on one page at one edge join one miss ID.
     - ``+test=ordering``, and the testbench assertion that at most one way
       hits
   * - 3
     - With a page invalidation of unrelated sets every 40 cycles and walks of
       60 cycles, marking every miss stale drops every fill, and no miss
       completes.
     - serious
     - A page invalidation marks stale only the misses in the sets that it
       clears, a segment invalidation only those of its thread, and
       invalidate-all every one.
     - ``+test=workload``, which fails unless 200 fills are written under a
       steady stream of unrelated page invalidations, and ``+test=random``
   * - 4
     - During a sweep for slot 5 of thread 0, a fill of page P with slot 5 is
       installed and hidden by the filter. The next lookup misses outside the
       join window, and P is installed in more ways before the sweep ends.
     - serious
     - A fill whose slot and thread match the loaded filter is stale.
     - ``+test=sweep``, a fill of the swept segment during the sweep and a fill
       of the swept thread at seven times around acceptance
   * - 5
     - A fill of page A writes at edge 15, and a page invalidation of A is
       applied at 15. The stale mark comes too late to stop the write, and the
       winner of the set and the clear was undefined.
     - serious
     - A clear wins over a fill's set on one bit at one edge.
     - ``+test=ordering``, each invalidation accepted from 12 edges before to
       15 edges after a fill, and the ``pipeline-page`` run
   * - 6
     - Miss ID 0 is sent and the core resets. ID 0 is reused for page B, and
       the old walk's fill for ID 0 installs page A after A was invalidated.
     - serious
     - The table walker and the segment invalidation source are in the core's
       reset, and a fill or fault for an ID not in use is discarded.
     - ``+test=resets``, a fill for a miss ID not in use in the first cycle
       after a core reset, and the ``protocol`` run
   * - 7
     - A page invalidation is accepted at fabric edge f, the fabric resets at
       f+1 and empties the FIFO, and lookups hit the old page for the whole
       reset.
     - serious
     - The core side performs an invalidate-all, with stale marks, in the
       first cycle in which it sees the fabric reset.
     - ``+test=resets``, a fabric reset right after an accepted invalidation
   * - 8
     - A core reset alone returns the read pointer to 0 while the write
       pointer stays at 6. The core side replays six old packets, and the
       fabric side accepts into a corrupted FIFO.
     - serious
     - Either reset empties both sides. Each side takes the other's reset from
       the other's synchronizer, the fabric side drops ready first, and the
       window of discarded packets is specified.
     - ``+test=resets``, each reset alone during a burst of eight fabric
       invalidations
   * - 9
     - Because no layer lies above M7, the top level reaches the M7 straps
       only at the north and south edges. A 0.032 um strap is 12.5 ohm/um, and
       a grid of stock density drops about 8.6% on the macros alone
       (estimate). An IR analysis that feeds the whole strap hides this.
     - serious
     - The strap ends are the IR sources, 0.408 um M5 straps carry the
       current north and south beside the M7 straps, and the grid is sized by
       an IR estimate first, 16.0 mV (estimate).
     - the sign-off IR check with strap-end sources, ``make check-floorplan``
       (every M7 strap reaches both edges), and the layer-use check
       (``make check-layers``)
   * - 10
     - The six-way outline leaves a middle band of 36 to 40 um for a back-tag
       macro 42 um high.
     - serious
     - The back-tag macro stands upright in the west band, mirrored to face
       the middle band.
     - ``make check-floorplan`` at six ways
   * - 11
     - Two fills to one set in a row choose the same invalid way.
     - minor
     - The target way is chosen after the previous fill's update.
     - ``+test=ordering``, back-to-back fills to one set
   * - 12
     - A parity error in a valid way that does not hit cannot force the miss.
     - minor
     - Each compare slice sends the error bits of both its ways.
     - ``+test=parity``, errors in hitting and non-hitting ways on both ports
       in one set
   * - 13
     - A gated set misses a clear when its enable covers only writes. One
       ICGx1 reaches the 60 ps clock-slew limit at about eight flops.
     - minor
     - The enables include reset and every clear, and the valid and
       replacement flops of a set have separate gates.
     - ``+test=sweep`` and ``+test=parity`` for the clears. No run checks the
       60 ps clock slew yet.
   * - 14
     - The timing estimates were optimistic. Compare or parity with the macro
       access is about 800 ps, and a scan flop's clock to QN is up to 125 ps.
     - minor
     - The estimates were corrected. The result stays at 4 cycles, with one
       cycle of the limit in reserve.
     - ``make timing`` on the placed block at SS, and the sign-off slack check
   * - 15
     - The macro inputs need 50 ps of hold, which can add thousands of
       buffers.
     - minor
     - The channels leave room for hold buffers on the flop-driven inputs, and
       the cell estimate counts them.
     - the sign-off slack check at FF, and the cell count after the clock
       tree's hold repair
   * - 16
     - A faulting walk returns only a fault packet, which frees the miss ID,
       so the block reports no fault.
     - minor
     - None in the block. The walker reports faults to the core, as
       :doc:`integration` requires.
     - ``+test=random`` with 5% faults, and the ``protocol`` run
   * - 17
     - Fills in progress at a sweep's acceptance take back-tag cycles that are
       not counted among the fills accepted meanwhile.
     - minor
     - None needed. The sweep's own latency leaves room for them within the
       264-cycle bound.
     - ``+test=sweep``, with fills in progress at acceptance
   * - 18
     - The fill of page P is accepted at ``a``, and a lookup of P sampled at
       ``a+3`` misses, because it reads the valid bits before the write. A
       segment invalidation of another slot of the same thread is accepted at
       ``a+7`` and makes the written miss stale. The allocation at ``a+8``
       does not join it, a second walk starts, and P is installed in a second
       way that the sweep does not clear.
     - serious
     - A segment invalidation makes stale only the misses of its thread whose
       fill has not written. A written miss keeps taking joins until ``a+8``.
     - ``+test=sweep``, acceptance at each edge from a fill's write to
       ``a+8``, and the ``pipeline-segment`` run
   * - 19
     - A segment leaves slot 0 and returns in slot 1 during a sweep. A lookup
       of P misses on its hidden way, and the fill with slot 1 writes P into a
       second way before the sweep reaches the set. The rule that one valid
       way holds a page fails, although at most one way hits.
     - minor
     - The rule counts only the ways that the filter does not hide. The sweep
       clears the hidden way before the filter is dropped.
     - ``+test=sweep``, a page walked again during the sweep in another slot,
       the testbench assertion that at most one way hits, and the
       ``protocol`` run
   * - 20
     - A core reset of 4 cycles lets the core logic leave reset before the
       fabric side has seen it. The core installs page P again, and a page
       invalidation of P that the fabric side accepts in that window is then
       discarded, so the old translation stays valid.
     - serious
     - ``core_rst_n`` stays low for at least 8 core cycles, so the core logic
       is in reset for at least 7 core cycles (8.2 ns), longer than the
       fabric side takes to drop ready and empty its side (:doc:`interface`,
       section Resets).
     - ``+test=resets``, a core reset of 8 cycles while the fabric offers an
       invalidation every fabric cycle, and the ``protocol`` run
   * - 21
     - A lookup sampled one edge before a page invalidation's applying edge
       ``c`` returns a hit at ``c+3`` on an entry that the invalidation
       cleared. The first text did not say which edge of a lookup the order
       refers to.
     - minor
     - A page invalidation is judged by the lookup's sample edge, and a result
       up to three edges after ``c`` may still hit. A segment invalidation
       keeps the order from the result edge.
     - ``+test=ordering``, lookups across a page invalidation, and the
       ``pipeline-page`` run

Second review
-------------

A second reading of the architecture against the requirements gave three
more cases. Each held for the text of the architecture. Each was made a
directed test and run on the RTL frozen at d1591a1, where the first two
passed and the third deadlocked. The third was fixed at commit 7b639b8, and
the channels with configuration reads were added to the message model.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - The sweep clears its last matching way, in set 255, at edge T. A lookup
       whose valid bits are registered at T still holds valid = 1, reads the
       macro at T+1 and registers its compare at T+2. Had the filter dropped
       at T+1 with the done pulse, the swept entry would hit at T+3, and with
       the page walked again in another slot two ways would be merged.
     - serious
     - None needed. The filter drops two edges after the last clear, at T+2,
       so the compare registered at T+2 still sees it. The done pulse comes at
       the same edge.
     - ``+test=sweep``, the last-clear case, which samples both ports on every
       edge around T, with the page in one way and in two
   * - 23
     - Way 1 holds page P and way 2 page Q. A parity error in Q makes port 0's
       lookup of P a miss. Had only way 2 been cleared, P's refill would take
       way 2 while way 1 still held P.
     - serious
     - None needed. A parity error clears every way of its set, a rule that
       the model checking had already set (finding of :doc:`model`), so the
       refill is the only copy.
     - ``+test=parity``, the other-way case, which also checks the way that
       the next fill takes
   * - 24
     - The walker has two walk slots, both holding finished walks, and keeps
       ``walk_miss_ready`` low until a fill frees one. A configuration read
       ahead of those fills is accepted, and its reply waits on
       ``walk_miss``. ``walk_fill_ready`` stayed low while a reply waited, so
       the fills were never taken and both channels hung. The testbench
       stopped with ``deadlock: no transfer on walk_fill or walk_miss for 100
       cycles with packets waiting``.
     - serious
     - ``walk_fill_ready`` never depends on ``walk_miss``. The reply waits in
       a register of its own, and the walker sends no configuration read
       before the reply to the previous one has been accepted.
     - ``+test=config``, the read-ahead case with one and two reads, and the
       ``protocol-configuration`` runs, which stop on a deadlock with the old
       rule

Release 1.2
-----------

Release 1.2 changes how the parity-error counters are cleared, by ECO 1 on
the release 1.1 layout. The case below is stated against release 1.1, and the
new rule is given in :doc:`interface`, section Configuration registers.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - Software reads register 2 and then writes it to clear it. The read is
       accepted at edge 100, the counter holds 7 in the cycle after, and the
       reply carries 7. Errors are counted at 101 and 120, the write is
       accepted at 129, and a third error is counted at 130, the write's
       clearing edge. The write wins at 130 and the counter holds 0, so the
       errors of 101, 120 and 130 are lost. Under the new rule the read clears
       the counter at 101 and keeps that edge's error. Without the write the
       counter holds 3 after 130, the next read returns 3, and the two replies
       add up to all 10 errors. With the write kept, the counter holds 1 after
       130 and the errors of 101 and 120 are still lost.
     - minor
     - ECO 1. A read of register 2 or 3 clears the counter at the edge that
       loads its reply, and an error counted at the edge at which a read or a
       write clears a counter is kept. Saturation, the clearing write, the
       other registers and the ports are unchanged.
     - ``+test=counters`` and its random runs

Derivative erat8
----------------

The eight-way derivative changes the architecture, so its plan (section
Derivative erat8 of :doc:`specification`) was reviewed in the same way, by a
reviewer who had only the requirements and that section. The cases below are
stated against the section as it stood before the fix. The figures that the
review recomputed and found right are the macro area, the core needed at 46%,
both outline rows, the bank and band widths, every macro position, the pin
counts against each edge, the valid and replacement flop counts, the port
budgets and the hold room at the macro inputs.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 26
     - The section names only the 737 M7 straps a net. At 12.53 ohm/um a
       strap, they give 0.0170 ohm/um of height a rail, not 0.0086, and the
       drop of 2,001 mA um of load a half becomes 35.9 mV (5.1%). The
       0.0086 comes from the base's grid, which counts the M5 straps of the
       same net beside the M7 ones.
     - minor
     - The section names both layers and gives the base's conductance a net
       (M7 51.8 and M5 50.2 S um).
     - sign-off ``ir`` on the routed derivative
   * - 27
     - The IR estimate spreads the logic evenly over the height. Placed by
       area in the west band, the channels and the middle band, with most
       flops in the middle band, the logic's moment rises from 1,041 to
       1,193 mA um, and the drop to 21.1 mV (3.0%). Under a bank column the
       macros' load with no sharing across the width reads 22.2 mV.
     - minor
     - The estimate is stated as no margin, and the drop is judged by
       sign-off's analysis of the routed design, which places the load
       where the cells are.
     - sign-off ``ir`` on the routed derivative
   * - 28
     - The easternmost compare register lies about 170 um east and up to
       117 um north or south of its result register, up to 290 um of wire,
       not under 200 um. At about 1 ps/um the stage takes about 620 ps, not
       520.
     - minor
     - The budget states 290 um and about 620 ps of the 1,080 ps.
     - sign-off ``slack`` on the routed derivative
   * - 29
     - The section says the middle band is higher, not wider. It spans the
       bank's 213.2 um, 53 um more than the base's 159.9 um, so the
       valid-row select's wire grows by about 50 ps.
     - minor
     - The section gives both figures.
     - sign-off ``slack``
   * - 30
     - The needed core of 65,816 um2 is 232.94 um high at the die's aspect,
       107.84 steps, not between 108 and 109. The outline script compares
       107 and 108 steps.
     - minor
     - The table lists 107 steps (46.72%) and 108 steps (45.87%).
     - ``make erat8-check-floorplan``
   * - 31
     - The macro table gives no orientation. Placed R0, a bank-1 macro would
       have its M4 pins 0.024 um off the tracks and its clock and address
       pins by the north edge.
     - minor
     - The table gives R0 for bank 0, MX for bank 1 and MY for the back-tag
       macro, as placed.
     - ``make erat8-check-floorplan``
   * - 32
     - The back-tag macro's 1 mW adds 0.67 mV by the section's own method,
       not about 0.5.
     - minor
     - Corrected to 0.7 mV.
     - sign-off ``ir``
   * - 33
     - The section calls the fourth candidate one more level of OR at
       15 ps. Three and four candidates both take two levels of OR2. The
       change widens an OR3 to an OR4, about 12 ps at SS.
     - minor
     - Corrected.
     - sign-off ``slack``

The review did not check the clock tree, since the section gave no figure
for it. The first layout of the derivative found its insertion delay over
the target (runs/erat8.rst).

Release 1.4
-----------

Release 1.4 adds a reserve of spare cells to the placement and makes ECO 2 in
the metal layers from those spares. Both plans (sections Spare cells and ECO
2: selector held in mode 3 of :doc:`specification`) were reviewed with the
scripts that place and check the reserve, the damaged reserve's case, the
ECO 2 patch, its sign-off configuration, the stage's plan and the logs of its
trial. The figures that the review recomputed and found right are the
group's length and area from the kit's LEF, the reach bound, the shares of
every rectangle, the reserve areas of both levels, the sizing from ECO 1 (48
of 187 gates within reach, 16 groups with stand-ins and 22 by kind) and the
stand-ins themselves. The new function changes the value at the replaced pin
in mode 3 alone, as the patch asks. The masks paragraph is right that no base
layer changes, since the contacts and local interconnect are drawn inside the
cell masters and the router places no V0. A finding marked open has no fix
yet.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - The layout of release 1.2 holds no spare cells, which is why ECO 1 was
       an all-layer change, and the reserve enters at global placement. ECO 2
       is metal-only only against a base, ECO round and ECO 1 rebuilt with
       the reserve, whose every layer differs from release 1.2's. The section
       and :doc:`interface` (release 1.4 is release 1.2 with ECO 2) read as if
       release 1.2's masks were kept. No build has yet taken the reserve
       through routing and sign-off.
     - serious
     - Fixed. The integration notes (Release 1.4) name ECO 1's database of
       release 1.4 as the one whose masks ECO 2 keeps, and state that the
       reserve costs a full mask set. The rebuilt base and ECO 1 were signed
       off with ``--release`` before ECO 2's sign-off, with no exception for
       the 56 tied flops or the 896 open outputs, and ``erat8`` with its 76
       groups was signed off in the same build.
     - sign-off of ``erat``, ``erat_eco1`` and ``erat8`` on databases with
       the reserve
   * - 35
     - When a slack is negative, ECO 1's stage sets dont_touch on every start
       cell for its timing repair and then clears it on all of them
       (``hold_start_cells 0`` in flow/eco1.tcl). On a base with the reserve
       this lifts dont_touch from every spare gate and tie in the database
       that ECO 2 starts from.
     - serious
     - Fixed. ``hold_start_cells`` in flow/eco1.tcl passes over every
       cell named ``spare_*``, so the spares keep their dont_touch, and the
       reserve check on ECO 1's final database (finding 36) holds it.
     - the reserve check on ECO 1's final database (finding 36)
   * - 36
     - The reserve is checked only on the placed database. Nothing checks it
       after the clock tree, routing, the ECO round, ECO 1 or ECO 2, and
       ``make check-eco2`` holds no reserve check, although the comment above
       ``signoff-eco2`` says that it does. The check also rejects every wired
       spare, so it could not run after an ECO as it stands.
     - serious
     - Fixed. scripts/checks/spare_reserve.py holds every routed
       database to its placement: the same spares in the same places and
       sizes, fixed, and every spare that no change list names still tied,
       open and dont_touch. Every level's checks run it, ECO 2's with its
       list of used spares, and it fails on ECO 2's database without that
       list (``make check-spares-final-test``).
     - ``make check-floorplan``, at the place stage only
   * - 37
     - scripts/checks/slvt_share.tcl counts the 896 spares and 56 ties, all
       LVT, as logic. Over about 45,000 cells a share of 35.0% reads 34.3%.
     - minor
     - Fixed. Unused spares and their ties are left out of the count, and
       a spare that an ECO wired counts as logic.
     - ``make check-eco1`` and ``check-eco2``
   * - 38
     - The section names the tie nets ``spare_tie_<group>``. They are
       ``spare_low_<group>``, and ``spare_tie_<group>`` is the tie cell.
     - minor
     - Fixed in the section.
     - the text alone
   * - 39
     - The placed check takes its pitch, and with it the reach bound, from
       ``ERAT_SPARE_PITCH``, the placer's own setting. A reserve placed at a
       wider pitch therefore passes at that pitch.
     - minor
     - Fixed. The check holds the specified 30 um whatever
       ``ERAT_SPARE_PITCH`` is. A third case lays the reserve out again by the
       placer's script at 45 um (28 groups) and, with ``ERAT_SPARE_PITCH``
       at 45, fails at the 56 groups that the rows call for and a reach of
       35.3 um over the 30 um bound. The former check passed it.
     - ``make check-spares-test``
   * - 40
     - The damaged case has no resized spare and no spare gate without
       dont_touch, the two changes that a repair step would make. The check
       tests both, but neither test is seen to fail.
     - minor
     - Fixed. The damaged case sizes ``spare_6_inv_0`` up to INVx2, its
       group kept abutted, and lifts dont_touch from ``spare_7_nand2_0``.
       The check names gates and tie nets without dont_touch apart, and the
       test requires each of the three failures.
     - ``make check-spares-test``
   * - 41
     - A change that uses a spare flop joins it to a leaf net of the clock
       tree, which changes the tree's sinks. ECO 2's frozen set keeps the
       clock tree, so no ECO made under the same set can use a spare flop, and
       the section does not say so.
     - minor
     - Fixed in the section: a change that uses a spare flop leaves
       ``clock_tree`` out of its frozen set, since the flop's CLK moves from
       its tie to a leaf of the tree, and ECO 2's set uses no spare flop.
     - sign-off ``frozen``
   * - 42
     - The plan's inverter reads the replaced net ``_00070_`` and its NAND2
       reads ``_01699_``. For truth table 0xB over the registers' inverted
       outputs that is a NAND2 of ``~mode[0]`` and ``mode[1]``, so the
       replaced net is the inverted output of ``mode[1]``, not of
       ``mode[0]``, and it is ``mode[1]``'s net that loses the pin. Only then
       does the pin change in mode 3 alone.
     - minor
     - Fixed. The table and the paragraph name ``mode[1]``'s inverted
       output, as the plan's log does on release 1.4's ECO 1 netlist
       (``the replaced net _00070_ is the inverted output of register
       u_config.mode[1]``).
     - the plan's log
   * - 43
     - The edit destroys the whole wire of every changed net, the outputs of
       both mode registers included, and routes them again below M7. Signal
       routing reaches M7, where 1,308 tracks are left for signals. If the
       base route put either net on M7 or V6, those shapes are lost and
       sign-off's frozen check of M7 and V6 fails after the route. Every other
       load of the mode registers also sees a new wire.
     - serious
     - Fixed in part. The edit stops before any routing when a wire that
       it destroys has a shape on M7 or V6, and prints the layers of every
       destroyed wire. The mode registers' other paths are timed by the
       final report's gate (finding 45) and by sign-off.
     - sign-off ``frozen``
   * - 44
     - Each gate takes the nearest free spare of its own master anywhere in
       the block, with no limit on distance and no stand-in, while the section
       says that both come from the nearest group. If that group has no free
       inverter, one comes from another group, a second tie net changes and
       the goal of 5 nets fails. A spare 100 um away would be taken
       without a warning. If no ``INVx1`` is free the stage stops, although
       a NAND2 or NOR2 would stand in.
     - serious
     - Fixed in part. Every gate of the plan comes from the nearest group
       that holds all of them, within two pitches (60 um) of the replaced
       pins, or the stage stops, so one tie net changes. Stand-ins for a
       missing kind are open.
     - sign-off ``frozen`` (``nets_rerouted``)
   * - 45
     - Nothing times the change before sign-off. The plan picks the cheapest
       rewiring without reading the slack at its pin. The edit puts an
       ``INVx1``, a ``NAND2x1`` and their wire into the path from the mode
       registers to the selector and adds a load to each mode net, and the
       stage prints the final report's slack without judging it. ECO 1's
       stage runs the round's acceptance on its own extraction.
     - minor
     - Fixed in part. ``make eco2`` stops when its final report shows a
       negative slack at SS or FF. Ranking the candidates by slack is open.
     - sign-off ``slack``
   * - 46
     - The scratch copy holds only the cells and shapes that reach the
       change's window, 20 um around the cells of the changed nets. A new
       wire outside the window, or near its edge, meets no obstacle, and the
       splice checks neither where the new shapes lie nor their layers.
     - minor
     - Fixed. The scratch copy is blocked on every routing layer outside
       the window, and the splice fails on a new shape outside the window or
       on M7 or V6, and prints the layers and vias of the new wires.
     - sign-off ``routing``, ``drc`` and ``frozen``
   * - 47
     - The new function is fitted to random vectors and checked on three more
       sets. A rewiring that is wrong only in a state that the vectors miss
       passes the stage.
     - minor
     - Fixed. The stage proves the chosen rewiring before it writes the
       plan. The cones of the changed points, and of any other point that
       the rewired pins reach, are taken from the rewired layout netlist and
       the patched synthesis and compared by a SAT miter in yosys, as in
       ``make spare-fit``. A counterexample, a proof undecided after 600 s or
       a proof that cannot run stops the stage. On the synthesized netlists
       the proof holds at the ten selector bits, and it fails at all ten on
       the plan with its function inverted (finding 48). It has not yet run
       on ECO 1's routed netlist (finding 51).
     - ``make check-eco2-plan``, and sign-off ``equiv`` and ``rtl`` after
       the route
   * - 48
     - Neither of the plan's checks, the patched layout against the patched
       synthesis and the unpatched layout against the unpatched synthesis,
       has been seen to reject a bad input.
     - minor
     - Fixed. The unpatched check runs before the search, and ``make
       check-eco2-plan`` runs three bad inputs of tests/cases, each of which
       must fail with its check's line. A NAND2 made a NOR2 and register
       ``u_config.mode[1]`` renamed in the stand-in layout netlist fail the
       unpatched check, at 7 and 829 points. The found plan with one more
       inverter after its last gate, read back with ``--replay``, fails the
       patched check and the proof at the ten selector bits.
     - ``make check-eco2-plan``
   * - 49
     - The compared points are register D pins, clock-gate enables, macro
       inputs and output ports. A gate that feeds the selector and also a
       scan input, a scan enable or a clock gate's SE counts as the selector
       cone's own. A rewiring there could change a scan path that neither the
       plan's check nor sign-off sees, since both hold ``scan_enable`` at 0.
     - minor
     - Fixed. The cones of every flop's SI and SE pins count as shared,
       so no rewiring can reach them.
     - the chain flush of ``make check-eco2``
   * - 50
     - The plan's final check compares only the points that the layout and
       the synthesis share, and does not fail when a point of the synthesis is
       missing from the layout. ``--spares`` is required but unused, since
       spares are found by the fixed prefix ``spare_``, and ``distance_order``
       sorts by support and pin count, not by distance.
     - minor
     - Fixed. The final check fails when a register, clock gate or macro
       input of the synthesis is missing from the layout, ``--spares`` names
       the cells left out of the compared points, and the sort is gone.
     - the plan's log
   * - 51
     - The edit, crop, route and splice have been tried only on a test
       database whose reserve held 608 free spares, not on ECO 1's routed
       database with the specified 896. The section's five nets and nearest
       group, and the nets goal of ``erat_eco2``, come from that trial.
     - minor
     - Fixed. ``make eco2`` ran on release 1.4's ECO 1 database with
       its 896 free spares. It chose the same net and function, took both
       gates from group 39, 8.6 um from the replaced pin, changed the five
       planned nets and routed them with 0 violations. The committed plan
       script, with its proof, gave the same plan file byte for byte on that
       netlist. The section's table comes from that run, and the goals
       stand.
     - ``make eco2``
   * - 52
     - The ``[frozen]`` table of signoff/erat_eco2.toml is headed by ECO 1's
       comment, that the ECO starts from release 1.1's final database, above
       its own, which contradicts it.
     - minor
     - Fixed.
     - the text alone
   * - 53
     - The masks paragraph says that M1 changes where a new wire drops to a
       cell pin. A V1 cut on a cell's M1 pin draws no M1, which changes only by
       the router's patches, and the old wires of the five nets take their V1
       cuts and patches with them. The list of changed masks is asserted, not
       measured.
     - minor
     - Fixed. ``make eco2-masks`` (scripts/mask_diff.py) compares every
       GDS layer of ECO 1's and ECO 2's final layouts by an XOR of the
       flattened shapes. In the release build M1, V1, M2, V2, M3, V3 and M4
       differ, M1 by 17 polygons of 0.0031 um2 in all, and every other layer
       is the same. The paragraph gives these masks.
     - ``make eco2-masks``
