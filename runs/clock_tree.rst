Clock tree to the specification's targets
=========================================

The signed-off build of commit d2e9392 missed the specification's skew of
59 ps for ``core_clk`` (69 ps at SS, 60 ps at FF) and its FF insertion of
210 ps (213.0 ps). Its ECO rounds had edited the tree after routing. Seven
attempts then corrected the tree in the clock-tree stage alone, judged there
with ``make check-clock-cts`` (placement estimates, clock wires as M5) and
after global route with ``make check-clock-grt`` (global-route parasitics).
They did not reach 59 ps at SS on the routed tree, and the eighth attempt
(below) added a clock stage after routing, which balances the tree on the
extracted delays of its routed wires. Both estimate checks now print their
figures without a verdict.

Correlation of the estimate
---------------------------

On the previous build's tree, the placement estimate with M5 clock wires put
``core_clk`` at 225.2 to 292.7 ps at SS, against 223 to 292.5 ps on the
routed and extracted database after its ECO rounds. With the platform's
default clock wire (51 ohm/um) the same tree read 273.4 to 375.0 ps, so the
check uses M5 before routing, as the tree stage does.

Attempts
--------

Each attempt was measured with the clock check's method (one corner a
session, no derates) on the database named, before it went into the flow.

.. list-table::
   :header-rows: 1

   * - attempt
     - database
     - skew SS / FF
     - latest SS / FF
   * - none (previous tree, placement estimate)
     - previous build, tree stage
     - 67.5 / 54.3 ps
     - 292.7 / 210.1 ps
   * - remove the register tree's balancing root buffer
     - same
     - 53.1 / 43.0 ps
     - 275.4 / 196.4 ps
   * - same, in the flow at commit 9bebbb6 with the ICGx2 fill gates
     - new outline, tree stage
     - 63.4 / 51.7 ps
     - 280.0 / 205.1 ps
   * - move a stray register from a level-3 net to a leaf net
     - same
     - 39.7 / 35.1 ps
     - 263.0 / 188.5 ps
   * - same, global-route parasitics
     - tree of commit 2f8c109, routed globally
     - 95.9 / 77.7 ps
     - 339.8 / 247.8 ps
   * - move branch buffers to the middle of their loads
     - same
     - 53.3 / 46.9 ps
     - 308.8 / 222.2 ps

Two changes were measured and not taken: the early gates of the set arrays as
LVT gave 3.9 ps at SS, and a BUFx16f or BUFx24 at the overloaded level-3
buffer gave up to 4 ps on the previous tree and 1.2 ps once the stray
register had moved.

The register tree's root buffer
    The tree builder balances the clock-gate tree (558 gates, each driving
    its five to eight flops without a buffer) against the register tree by a
    buffer ahead of the register tree's root. The gated flops then arrived
    first, at 225 to 276 ps at SS against 243 to 293 ps for the registers.
    The stage removes that buffer when the shift by its delay narrows the
    window of the clock's sinks (commit 9bebbb6: 60.0 to 35.0 ps with the
    flow's derates, both corners loaded).

The stray register
    ``u_port1.request_valid`` was left on ``clknet_3_3_0_core_clk_regs``, a
    leaf level early, and its 28 um of wire made that net's other leaves the
    latest of the clock (280.0 against 263.0 ps at SS once it had moved to
    ``clknet_leaf_15_core_clk_regs``).

Branch buffers
    On global-route parasitics the tree of commit 2f8c109 read 96 ps of skew
    at SS. ``clkbuf_3_7_0_core_clk`` stood 33 um from the middle of its five
    leaves, west of a bank-1 macro with its leaves east of it. Its net ran
    259 um at global route (38 fF estimated at placement, 54 fF on the
    route), and its leaves arrived 46 to 70 ps after it. The placement
    estimate did not show this, and global-route hold repair then ran for
    half an hour against one shift path into a flop of that branch
    (-40.8 ps). Moving each branch buffer more than 10 um from the middle
    of its loads, with its net's dummy loads, moved 22 buffers.

Result
------

The empty-build run of commit 6ba0ac5 (``make final NUM_CORES=8``):

.. list-table::
   :header-rows: 1

   * - check
     - core_clk skew SS / FF
     - core_clk insertion SS / FF
   * - ``make check-clock-cts`` (placement estimate)
     - 36 / 30 ps
     - 261 / 182 ps
   * - ``make check-clock-grt`` (global-route parasitics)
     - 49 / 47 ps
     - 308 / 225 ps
   * - targets
     - 59 / 59 ps
     - 300 / 210 ps

The global-route estimate put the previous build's clock arrivals 21 ps
(FF) and 30 ps (SS) later than its extraction (:doc:`grt_correlation`), so
its insertion figures above the targets were taken as that bias, and the
run went on to detailed route.

Routed result and the attempts after it
---------------------------------------

Routed and extracted, that tree read 62 ps of skew at SS (52 ps at FF). The
latest sinks were set gates behind ``clkbuf_3_6_0_core_clk``, whose input
wire from ``clkbuf_1_1_0_core_clk`` took 81 ps at SS. Sign-off also failed
17 register clock pins on the 60 ps slew limit at TT, all on
``clknet_leaf_47_core_clk_regs``. The two attempts below were made in the
same clone and build, from the tree stage on.

Leaves across a macro
    ``clknet_leaf_47_core_clk_regs`` had 26 flops beside its buffer in the
    channel west of a bank-0 macro and 4 in the next channel, 45 um away
    across the macro. Its worst clock pin read 48.5 ps at SS on the
    placement estimate, 117.9 ps on global-route parasitics and 96.6 ps at
    TT at sign-off. The other leaves with loads across a macro (4, 15 and 25
    of the register tree, 48 of the gate tree) read 37.9 to 49.7 ps at TT,
    under the limit. The tree stage now gives the loads that
    lie across a macro from their leaf buffer a BUFx12 of their own at
    their centroid, fed from the leaf buffer's input net. It split five
    leaves (3, 4, 2, 3 and 1 loads). On global routes made outside the flow
    from that tree stage, no leaf's worst clock pin passed 53.9 ps at SS.

Upper-level buffers left in place
    To keep ``clkbuf_1_1_0_core_clk`` off the macro corner, only buffers that
    drive leaf or macro clock buffers were moved (14 instead of 22). The
    clock check read 36 and 27 ps of skew at SS and FF on placement
    estimates, and 52 and 41 ps on global routes made outside the flow. The
    flow's global-route stage, after its repairs, read 100 ps at SS and
    91 ps at FF, with insertion 357 and 268 ps. Its latest sink's path
    showed the stage of ``clkbuf_3_6_0_core_clk`` at 133.1 ps at SS, because
    the net of ``clkbuf_1_1_0_core_clk`` now reached that buffer by a
    detour over the bank-1 macro's top edge (M6 at y = 192 um). Detailed
    route was stopped, and the move of every level was restored.

Leaf split with every level moved
    Commit 8f55807 keeps the leaf split and moves branch buffers of every
    level again (23 moved). The register tree's root buffer was removed as
    before (60.0 to 33.4 ps on the stage's estimate). The flow's checks
    read:

    .. list-table::
       :header-rows: 1

       * - check
         - core_clk skew SS / FF
         - core_clk insertion SS / FF
       * - ``make check-clock-cts`` (placement estimate)
         - 42 / 31 ps
         - 267 / 184 ps
       * - ``make check-clock-grt`` (global-route parasitics)
         - 56 / 54 ps
         - 317 / 231 ps

    The latest sinks on global-route parasitics sit on
    ``clknet_leaf_35_core_clk_regs`` (30 flops, 64.8 um across), whose
    buffer's stage read 71.6 ps and its wire 15.8 ps at SS, with 62 ps of
    slew at the farthest clock pin. Its parent ``clkbuf_3_3_0_core_clk_regs``
    drives 47.5 fF: four leaf buffers, three macro clock buffers, the new
    buffer of the split ``clknet_leaf_15_core_clk_regs`` and a dummy load.

    Routed and extracted (``make check-clock`` on the layout database):
    core_clk skew 64.8 ps at SS and 52.6 ps at FF, insertion 291.9 and
    207.0 ps. The latest sink at SS, ``u_state.gen_set[191].valid[3]``,
    hangs on ``clkbuf_3_7_0_core_clk`` below ``clkbuf_1_1_0_core_clk``,
    whose net of four level-3 buffers on both sides of a bank-1 macro
    (40.7 fF) gave the stages of
    ``clkbuf_3_6_0_core_clk`` and ``clkbuf_3_7_0_core_clk`` 73.8 and 76.6 ps
    at SS, against 36 to 40 ps for the level-3 stages of the register tree.
    The earliest sink, ``u_port1.rsp_data[11]``, arrived at 227.1 ps.

Long leaves halved
    On the tree of commit 8f55807, rebuilt on a new machine from an empty
    build folder, a look at global-route parasitics with the TT Liberty
    (an analysis session outside the flow) put six clock pins of
    ``clknet_leaf_35_core_clk_regs`` at 60.3 to 61.5 ps, against the 60 ps
    limit at TT, and no other pin over 60 ps; the placement estimate had
    given 45.1 ps at most. That leaf also held the latest sinks on
    global-route parasitics in the rerun above. Commit b3a0f42 halves every
    register leaf of 20 or more flops whose loads spread over more than
    60 um in width and height together: the half nearer the leaf buffer
    stays on it and the buffer moves to that half's middle, and the other
    half gets a buffer of the same cell at its middle, fed from the net that
    feeds the leaf buffer. Five leaves were halved (2, 10, 35, 37 and 56,
    30 flops each), besides the five split at macros.

    .. list-table::
       :header-rows: 1

       * - check
         - core_clk skew SS / FF
         - core_clk insertion SS / FF
         - clock pins over 60 ps at TT
       * - ``make check-clock-cts`` (placement estimate)
         - 41 / 31 ps
         - 265 / 184 ps
         - not measured
       * - ``make check-clock-grt`` (global-route parasitics)
         - 62 / 55 ps
         - 317 / 232 ps
         - 1 (61.5 ps, ``u_core_reset.second_stage`` on
           ``clknet_leaf_2_core_clk_regs_half``)

    The TT figures come from the same analysis session (TT Liberty of the
    cells and the macros' typical views, global-route parasitics). On the
    tree without the halving the same session read six pins over 60 ps.
    The latest sink on global-route parasitics is still
    ``u_port1.result_page[10]``, now on the halved leaf's new buffer: the
    stage into the leaf buffers below ``clkbuf_3_3_0_core_clk_regs``
    (10 loads, 51.6 fF) took 67.5 ps at TT in that session.

    Routed and extracted (``make check-clock`` run by hand on the layout
    database with its final-report SPEF, before the ECO round): core_clk
    skew 63 ps at SS and 53 ps at FF, insertion 283.1 and 205.5 ps; the
    same analysis session at TT on that SPEF put the worst register clock
    pin at 46.2 ps (``u_core_reset.second_stage``), with none over 60 ps.
    The latest sink at SS, ``u_port1.stage_page[2][13]``, hangs on a
    leaf below ``clkbuf_3_3_0_core_clk_regs``, whose net to ten leaf
    buffers (53.7 fF) gives those leaves their late start; the earliest,
    ``u_port0.rsp_data[48]``, arrives at 220.1 ps.

Where the routed arrivals part from the estimates
    The uninterrupted empty-build run of commit 5b0a5fd (flow as at
    b3a0f42) rebuilt the same tree and read the same 63 ps. Its arrivals
    were read branch by branch at SS in analysis sessions outside the flow
    (the clock check's method: one corner, no derates), on the tree stage's
    database with M5 clock wires, on the global-route database with its
    parasitics, and on the routed ECO database with its SPEF (the ECO round
    edits no clock net).
    Against the routed figures, the placement estimate put the outputs of
    the level-3 register-tree buffers ``clkbuf_3_2_0``, ``3_1_0`` and
    ``3_3_0`` 15.0, 12.0 and 11.5 ps late, and ``clkbuf_3_7_0`` 13.6 ps
    early; the leaf buffers on ``clknet_3_7_0_core_clk_regs`` and the far
    ones on ``clknet_3_3_0_core_clk_regs`` received their clock 13 to 19 ps
    later than estimated. Global-route parasitics put every branch 24 to
    44 ps later than routed, with a spread of 20 ps between branches. The
    tree builder balances on the placement estimate, so branch errors of
    this size, in both directions, stay in the routed skew. The routed
    branch nets run on M4 to M6; the register tree's level-3 nets measured
    54 to 212 um of wire in the ECO database's DEF, against 40 to 141 um for the width and
    height of their loads' extent.

Wide branches halved (attempt 7, commit 0ab3852, reverted in 324285a)
    The three register-tree nets above the leaves whose loads spread over
    more than 100 um in width and height together held the latest routed
    sinks (``clknet_3_3_0``, ``3_7_0`` and ``3_1_0`` of
    ``core_clk_regs``: up to 283.1, 279.4 and 270.6 ps, against 253.6 ps
    at most on the five narrower ones). The tree stage halved every such
    net above the leaves along the longer side of its loads, with a
    buffer of the same cell for the far half fed from the net above. It
    halved six nets (four of the register tree, two of the clock-gate
    tree). The run was an empty build of that commit in a fresh clone;
    it was stopped in the ECO round once the routed figure was read.

    .. list-table::
       :header-rows: 1

       * - check
         - core_clk skew SS / FF
         - core_clk insertion SS / FF
       * - ``make check-clock-cts`` (placement estimate)
         - 51 / 42 ps
         - 271 / 190 ps
       * - ``make check-clock-grt`` (global-route parasitics)
         - 68 / 58 ps
         - 313 / 228 ps
       * - routed, final-report SPEF (clock check run by hand on the
           layout database, before the ECO round)
         - 68 / 54 ps
         - 286.5 / 202.1 ps

    The halved branches arrived 18 to 23 ps earlier on global-route
    parasitics, but the new buffers added a load to the level-2 nets, and
    the moves of the level-1 and level-2 buffers to the middle of their
    loads lengthened those nets: their outputs arrived 9 to 15 ps later
    (``clkbuf_1_1_0_core_clk`` 14 ps), and the clock-gate tree's leaves
    below the branches left whole 10 to 28 ps later. Routed, the earliest
    sink was ``u_state.gen_set[207].tree[0]`` at 218.6 ps and the latest
    ``u_state.gen_set[236].tree[0]`` at 286.5 ps, both clock-gate flops.
    The final report of that layout read setup +52.4 ps at SS and hold
    -5.1 ps at FF (4 endpoints) before the ECO round. The change was
    reverted.

Balance on routed delays (attempt 8, commit 72d3eb2)
    The clock stage (``make clock``) runs between the layout's final
    report and the ECO round. Its plan (``flow/clock_balance.tcl``) opens
    the routed layout database with its final-report SPEF in the clock
    check's own session at SS (one corner, no derates). Each step tries
    every other size of the same threshold voltage for each named clock
    buffer between the port and the earliest sink, and between the port
    and the latest sink, and keeps the one that gives the lowest skew
    without raising the tree's worst clock-pin slew (54.0 ps at SS); of
    sizes within 0.2 ps of the best, the one nearest the buffer's own
    drive wins. It stops 7 ps inside the target (52 ps), or after eight
    changes. The round (``flow/clock_eco.tcl``) then resizes those
    buffers, legalizes them with every other cell locked, removes the
    wires of their output nets and, where the input pin changes or the
    cell moves, of their input nets, routes those nets again, fails on any
    violation left by detailed route, writes the database and only then
    extracts. The clock check reads the tree before and after, at SS and
    FF, with the changed buffers' arrivals.

    On the layout of the release build (the same layout database as
    commit 36662e8's), run by ``make clock`` at commit 72d3eb2::

        clock_balance: clkbuf_3_0_0_core_clk_regs BUFx12_ASAP7_75t_SL to BUFx5_ASAP7_75t_SL (the earliest sink's branch, delayed, at u_port0.rsp_data[48]$_SDFF_PN0_/CLK 220.1 ps; in place): skew 63.0 to 56.1 ps, insertion 227.0 to 283.1 ps
        clock_balance: clkbuf_3_3_0_core_clk_regs BUFx12_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL (the latest sink's branch, sped up, at u_port1.stage_page[2][13]$_DFF_P_/CLK 283.1 ps; to be legalized): skew 56.1 to 51.4 ps, insertion 227.0 to 278.3 ps
        clock_eco: 2 buffers resized, 4 nets to route again (clknet_2_0_0_core_clk_regs clknet_2_1_0_core_clk_regs clknet_3_0_0_core_clk_regs clknet_3_3_0_core_clk_regs)
        [INFO DRT-0199]   Number of violations = 0.
        clock_tree: REPORT core_clk slow skew 52/59 insertion 280/300; core_clk fast skew 46/59 insertion 200/210; ...

    .. list-table::
       :header-rows: 1

       * - buffer
         - cell before / after
         - input SS before / after
         - output SS before / after
         - output FF before / after
       * - ``clkbuf_3_0_0_core_clk_regs``
         - BUFx12 / BUFx5
         - 158.2 / 157.9 ps
         - 187.6 / 196.2 ps
         - 131.1 / 134.2 ps
       * - ``clkbuf_3_3_0_core_clk_regs``
         - BUFx12 / BUFx12f
         - 158.3 / 164.4 ps
         - 193.4 / 195.6 ps
         - 132.1 / 134.3 ps

    The first change delays the whole west branch below
    ``clkbuf_3_0_0``, whose leaves held the earliest sinks (port-0 flops
    from 220.1 ps): the weaker driver of its long net puts its output
    8.6 ps later at SS and 3.1 ps later at FF. The second changes the
    driver of the level-3 net that held the latest sinks. Its own output
    reads 2.2 ps later, since the larger input pin and the move to a free
    site two rows away load the level-2 net more, but the tree's latest
    sink now arrives at 279.6 ps against 283.1 ps. In analysis sessions
    before the plan was written, the weaker sizes of the earliest leaf
    buffer (``clkbuf_leaf_2_core_clk_regs``) moved the earliest sink by
    -3.4 to +1.4 ps, and a BUFx16f or BUFx24 at the latest leaf buffer
    moved the latest sink by -0.5 and +0.5 ps, so the plan's choice of
    level-3 drivers is what the routed delays give.

    .. list-table::
       :header-rows: 1

       * - reading
         - core_clk skew SS / FF
         - core_clk insertion SS / FF
       * - tree stage, placement estimate (report)
         - 41 / 31 ps
         - 265 / 184 ps
       * - global route, global-route parasitics (report)
         - 62 / 55 ps
         - 317 / 232 ps
       * - routed layout, final-report SPEF (before the clock stage)
         - 63.0 / 53.0 ps
         - 283.1 / 205.5 ps
       * - plan, routed SPEF with the new sizes (SS only)
         - 51.4 ps / not read
         - 278.3 ps / not read
       * - clock stage, its own extraction
         - 52.1 / 45.8 ps
         - 279.6 / 200.1 ps
       * - ECO round, its own extraction
         - 52.1 / 45.8 ps
         - 279.5 / 200.0 ps

    The plan's figure came within 0.7 ps of the routed one. The ECO round
    after it left the tree's figures within 0.1 ps. The fabric tree, which the stage
    does not touch, read 74.1 to 76.3 ps at SS on the final-report SPEF and
    73.4 to 75.6 ps on the stage's extraction, so the two extractions of the
    same wires differ by up to 0.7 ps.

    Setup and hold were read again after the stage, on the layout's and
    the stage's databases with their SPEF, both corners in one session of
    the flow, the SDC read after the SPEF and its derates kept (an analysis
    session outside the flow). Worst slack in ps, before and after the stage:

    .. list-table::
       :header-rows: 1

       * - paths
         - SS setup
         - SS hold
         - FF setup
         - FF hold
       * - from inputs
         - 178.0 / 178.4
         - -1.7 / -0.5
         - 353.9 / 354.5
         - -10.3 / -9.8
       * - to outputs
         - 323.7 / 323.1
         - 66.4 / 77.0
         - 454.3 / 453.4
         - 27.5 / 31.4
       * - all
         - 52.8 / 39.3
         - -1.7 / -0.5
         - 353.9 / 354.5
         - -10.3 / -9.8

    The hold misses are on input paths (``u_fill.config_value[2]`` at SS,
    ``u_port0.request_page[9]`` at FF) before the ECO round's repair, as
    on the tree before. The worst setup path now starts on the delayed
    branch (``u_sweep.filter[5]``, leaf ``clkbuf_leaf_3``) and ends on a
    clock gate of the set array (``u_state.gen_set[153].u_valid_gate``),
    13.5 ps less than before. The ECO round of the same flow (commit
    94ac5c9) then added or resized 225 instances and was accepted with SS
    setup +39.3 ps, SS hold +32.3 ps and FF hold +8.2 ps
    (:doc:`eco_acceptance`). ``signoff run signoff/erat.toml -j 8
    --record`` on its database gave ``SIGNOFF PASS erat: 29 passed``,
    setup +39.3 ps and hold +8.2 ps, and its ``clocks`` check (port
    registers near the mean arrival, clock-pin slew at TT) passed 16 of
    16. ``make check-clock`` on that database read::

        clock_tree: PASS core_clk slow skew 52/59 insertion 279/300; core_clk fast skew 46/59 insertion 200/210; fabric_clk slow skew 2/83 insertion 76/300; fabric_clk fast skew 2/83 insertion 50/210 ps, figure/target

    An earlier trial with the ECO round as it was before (SDC read before
    the SPEF) also passed sign-off, with hold +9.3 ps.

    The release 1.1 build (a fresh clone of commit eb3927c with an empty
    build folder) rebuilt the same layout database (its DEF equals that of
    release 1.0's layout) and repeated the plan, the readings and the ECO
    round's lines above exactly. Its ``make check-clock`` read the same
    PASS line, and its sign-off's ``clocks`` items equal those above.

    The readings of the stage print figures and no verdict, and one that
    cannot measure stops make. Given a SPEF that does not exist, the
    reading exited 1 with::

        clock_tree: FAIL at the slow corner, read_spef: cannot read file /nonexistent.spef.

    Limits of the stage: the plan judges SS alone, and FF is only read
    before and after (here FF skew fell with SS skew, from 53.0 to
    45.8 ps). It tries sizes of buffers on the paths to the earliest and
    the latest sink only, and inserts no delay buffer. The aim of 52 ps
    leaves 7 ps for the reroute and the ECO round, which moved the figure
    by 0.7 ps here; a tree whose plan cannot reach the aim goes on with
    what it reached, and sign-off's clock check judges it.

Plan judged at SS and FF
------------------------

The clock stage's plan judged its changes at SS alone. On release 1.3's
``erat8`` layout its four changes were first read at FF after they had been
routed, with the insertion at 200 ps against 210 ps (erat8: the eight-way
derivative, The second tree in the release build). The plan now starts a
second session of its own script at FF, which loads the same database and
SPEF and answers over a pipe, so every candidate size is timed at both
corners while each session holds only its own corner's libraries. A size is
taken only if the worst of the four margins (skew at SS and at FF against
59 ps, insertion against 300 ps at SS and 210 ps at FF) does not fall and
the worst clock-pin slew rises at neither corner. Of the sizes taken, the
one with the highest sorted margins wins, and the lowest margin that moves
must rise by 0.5 ps or more. The aim is 7 ps inside every one of the four
targets, which the plan reads from the clock check, and the limit is still
eight changes. The plan file keeps its format.

The figures below are the plan's predictions on release 1.3's ``erat8``
layout before its clock stage (its routed database and final-report SPEF),
not a routed result. No change was routed, and no stage of the flow was
run. The new plan printed::

    clock_balance: core_clk at SS before: 5918 sinks, skew 71.2 ps, insertion 228.8 to 300.0 ps, earliest u_sweep.segment_inval_done$_SDFF_PN0_/CLK, latest u_bank0.gen_pair[3].u_compare.candidate[6]$_DFF_P_/CLK, worst clock-pin slew 83.4 ps
    clock_balance: core_clk at FF before: 5918 sinks, skew 63.2 ps, insertion 160.0 to 223.1 ps, earliest u_state.gen_set[222].valid[5]$_DFF_P_/CLK, latest u_bank0.gen_pair[3].u_compare.candidate[6]$_DFF_P_/CLK, worst clock-pin slew 45.2 ps
    clock_balance: worst margin -13.1 ps (insertion at FF), aim 7.0 ps inside skew 59 ps and insertion 300 / 210 ps at SS / FF
    clock_balance: core_clk at SS planned: skew 48.9 ps (from 71.2), insertion 229.3 to 278.1 ps, earliest u_config.parity_count1[14]$_SDFFE_PP0P_/CLK, latest u_fill.new_entry[75]$_DFF_P_/CLK
    clock_balance: core_clk at FF planned: skew 47.3 ps (from 63.2), insertion 160.0 to 207.3 ps, earliest u_state.gen_set[222].valid[5]$_DFF_P_/CLK, latest u_bank0.gen_pair[3].u_compare.candidate[6]$_DFF_P_/CLK
    clock_balance: worst margin 2.7 ps (insertion at FF), 8 buffers changed

The SS-only plan of release 1.3 was repeated exactly by the previous script
on the same inputs. Its FF figures were read in an analysis session outside
the flow, which applied its plan file at FF with the clock check's session
set-up.

.. list-table::
   :header-rows: 1

   * - reading
     - core_clk skew SS / FF
     - core_clk insertion SS / FF
     - worst margin
   * - layout before the stage
     - 71.2 / 63.2 ps
     - 300.0 / 223.1 ps
     - -13.1 ps (insertion at FF)
   * - SS-only plan, predicted
     - 49.7 / 53.2 ps
     - 282.5 / 213.1 ps
     - -3.1 ps (insertion at FF)
   * - SS-only plan, routed in release 1.3
     - 52.1 / 40.1 ps
     - 282.2 / 200.3 ps
     - 6.9 ps (skew at SS)
   * - plan at both corners, predicted
     - 48.9 / 47.3 ps
     - 278.1 / 207.3 ps
     - 2.7 ps (insertion at FF)

.. list-table::
   :header-rows: 1

   * - buffer
     - cell before / after
     - chosen on
     - worst margin after
   * - ``clkbuf_leaf_54_core_clk_regs``
     - BUFx12 / BUFx12f, to be legalized
     - latest sink at SS
     - -6.8 ps
   * - ``clkbuf_3_4_0_core_clk_regs``
     - BUFx12 / BUFx16f, to be legalized
     - latest sink at SS
     - -3.1 ps
   * - ``clkbuf_1_1_0_core_clk_regs``
     - BUFx16f / BUFx12f, in place
     - latest sink at FF
     - -2.5 ps
   * - ``clkbuf_3_7__f_core_clk``
     - BUFx12 / BUFx16f, to be legalized
     - latest sink at SS
     - -1.0 ps
   * - ``clkbuf_2_2_0_core_clk_regs``
     - BUFx16f / BUFx12f, in place
     - latest sink at FF
     - 0.8 ps
   * - ``clkbuf_0_core_clk_regs``
     - BUFx16f / BUFx12f, in place
     - earliest sink at SS
     - 2.7 ps
   * - ``clkbuf_leaf_20_core_clk``
     - BUFx12 / BUFx12f, to be legalized
     - latest sink at SS
     - 2.7 ps
   * - ``clkbuf_3_2_0_core_clk_regs``
     - BUFx16f / BUFx12, in place
     - earliest sink at SS
     - 2.7 ps

The new plan holds the four changes of the SS-only plan. It adds three
buffers of the register tree's trunk made weaker (BUFx16f to BUFx12f),
each of which took 1.8 to 2.1 ps off the predicted FF insertion, and a
stronger leaf buffer.
Judged on the same SPEF, the SS-only plan would have left the FF insertion
3.1 ps over its target. Its routed FF insertion came in 12.8 ps below that
prediction because the round's move and reroute gave
``clkbuf_leaf_54_core_clk_regs`` an input 26.6 ps earlier at FF than the old wires did (164.0 ps routed against
190.6 ps predicted). The plan cannot foresee such a reroute, so its figures
for a moved buffer's branch can be off by more than the aim of 7 ps. The new
plan did not reach its aim and stopped at eight changes, three of them on
the register tree's trunk, whose output nets the round routes again. The
plan took 6 min 53 s against 2 min 15 s, in two sessions of at most 2.4 GB
with two threads each. Given a SPEF that does not exist, it exited 1 with::

    clock_balance: FAIL read_spef: cannot read file /var/cache/keep13/e8layout/missing.spef.
