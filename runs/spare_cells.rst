Bases with the spare reserve
============================

Release 1.4 places a reserve of spare cells in both base layouts
(:doc:`../doc/specification`, Spare cells) and closes them again with the
clock stage and the ECO round, as in release 1.3. The reserve enters at
global placement (flow/spare_cells.tcl, run by the global placement hook),
so every later step of both layouts differs from release 1.3's. The runs
below are those of the release build in a fresh clone of commit b95b3ea
(/work/rel14, 8 threads a flow, ``make signoff``), started at 05:36 with
``erat`` and ``erat8`` side by side.

Placement
---------

The placed check (``make check-floorplan``, stage place, with the check of
commit 90d0013 that holds the specified 30 um whatever pitch the placer is
given) passed on both placed databases:

.. code-block:: text

   check_floorplan: spare reserve: 56 groups of 16 cells and a tie, 56 expected from 10 rectangles at 30.0 um pitch
   check_floorplan: spare cells by type: TIELOx1 56, INVx1 112, BUFx2 56, BUFx4 56, NAND2x1 168, NOR2x1 168, AOI21x1 112, OAI21x1 112, XOR2x1 56, SDFHx1 56
   check_floorplan: spare area 102.9 um2, 1.73% of the cell area, 0.21 points of utilization
   check_floorplan: farthest row point from a spare group: 23.328 um at (1.080, 178.335) um, bound 30.0 um
   check_floorplan: PASS

   check_floorplan: spare reserve: 76 groups of 16 cells and a tie, 76 expected from 12 rectangles at 30.0 um pitch
   check_floorplan: spare area 139.6 um2, 1.84% of the cell area, 0.21 points of utilization
   check_floorplan: farthest row point from a spare group: 27.918 um at (89.802, 30.375) um, bound 30.0 um
   check_floorplan: PASS

The scan counts leave the spare flops out (4,829 and 5,977 scan flops, 16
chains each), and the starting utilization is 46.72% for ``erat`` and
46.42% for ``erat8``, spares included.

Route, clock stage and ECO round of erat
----------------------------------------

Global route left no overflow (698,296 um on 46,952 nets, M3 the fullest
layer at 34.5%). The detailed route took 52 minutes and ended with 0
violations, at SS setup +63.0 ps and hold +21.1 ps, FF hold +2.1 ps. The
clock stage's plan, judged at SS and FF, changed eight buffers and stopped
at its limit of eight changes with a worst margin of 3.8 ps (skew at SS).
Before its route the joining of wires cut on their own pin shapes found
two such cuts, both on SE bars, and joined them:

.. code-block:: text

   wire_joints: joined scan_enable_tree_0_278_net at (204630, 164655) on M2, on the pin u_miss.walk_miss_data\[37\]$_SDFFCE_PP0P_/SE
   wire_joints: joined scan_enable_tree_0_18_net at (11400, 88065) on M2, on the pin u_state.gen_set\[70\].valid\[5\]$_DFF_P_/SE
   wire_joints: 2 points where a wire is cut on its own pin shape, 2 joined in 2 nets, 0 left

The route of the stage then ran to 0 violations in 13.3 minutes, in its
first attempt, with no DRT-1231 stop. The ECO round also passed in its
first attempt.

=========================  ==================  ==================  ==================
``core_clk``, SS / FF      layout              planned             clock stage, routed
=========================  ==================  ==================  ==================
skew                       76.1 / 68.4 ps      55.2 / 54.4 ps      54.3 / 54.6 ps
insertion, latest          284.6 / 206.3 ps    263.8 / 192.4 ps    262.9 / 192.6 ps
=========================  ==================  ==================  ==================

The ECO round sized up 23 drivers for slew and capacitance and routed 601
nets again: SS setup +63.1 ps, hold +26.1 ps, FF hold +0.7 ps. ECO 1 on
that database added 135 cells and removed 103, as on release 1.2, and left
the same slacks. One of the removed cells is a repair buffer whose name
differs on the new base (``wire14073``), so erat_eco1's frozen exceptions
were taken again from the stage's change list. ECO 1's goals did not move,
and its ``nets_rerouted`` is 306 against 308 on release 1.2.

Sign-off of erat and erat_eco1
------------------------------

============================  ==================  ==================
figure                        release 1.3         release 1.4
============================  ==================  ==================
setup at SS                   +39.3 ps            +63.1 ps
hold at SS / FF               +32.3 / +8.2 ps     +26.1 / +0.7 ps
clock skew, SS / FF           52.1 / 45.8 ps      54.3 / 54.6 ps
insertion, SS / FF            279.5 / 200.0 ps    262.9 / 192.6 ps
standard cells, spares aside  47,081              47,031
static IR drop, VDD           2.065%              2.061%
power on the workload at TT   53.3 mW             53.2 mW
============================  ==================  ==================

Both levels were signed off with ``--release`` (``SIGNOFF PASS erat: 30
passed`` and ``SIGNOFF PASS erat_eco1: 31 passed``, ``record`` 17 of 17 each,
after a record run of their own), and every project check passed on both
databases, the reserve check among them (``spare_reserve: 56 groups, 896
spare cells, 0 used by a change, 896 free; every spare where placement put
it``). The FF hold margin of the base fell from 8.2 to 0.7 ps. It is
positive at every corner in sign-off, but thin.

erat8
-----

The derivative routed with 0 violations in 61 minutes (SS setup +86.1 ps,
hold +8.6 ps, FF hold +3.5 ps), but its tree came out slower than in
release 1.3: before the clock stage, skew 74 / 66 ps and insertion 305 / 229
ps at SS / FF, against targets of 59 ps and of 300 and 210 ps. The plan's eight changes
were predicted to leave FF insertion at 213.7 ps (worst margin -3.7 ps), and
the routed tree read:

.. code-block:: text

   clock_tree: REPORT core_clk slow skew 62/59 insertion 296/300; core_clk fast skew 50/59 insertion 213/210; ...

A second round of plan and route, from the first round's routed database
and extraction, now runs when the first round's tree misses a target (the
clock stage's recipe). On this layout its plan changed eight more buffers and
predicted skew 47.5 / 39.3 ps and insertion 282.9 / 204.7 ps, a worst margin
of +5.3 ps. In the first build its route was killed twice by the kernel for
lack of memory, while sign-off runs of the other levels ran beside it outside
the heavy slots. In the release build (:doc:`releases`, Release 1.4) both
rounds ran in one make, gave the same figures, and the routed tree meets
every target:

.. code-block:: text

   clock_tree: REPORT core_clk slow skew 49/59 insertion 285/300; core_clk fast skew 40/59 insertion 205/210; ...

The ECO round then passed on its first attempt:

.. code-block:: text

   eco: accepted, no pin over a slew, capacitance or fanout limit, SS setup 87.7 ps, SS hold 19.4 ps, FF setup 307.0 ps, FF hold 9.9 ps

Its sign-off passed with ``--release``, after a record run of its own:

.. code-block:: text

   SIGNOFF PASS erat8: 30 passed; not applicable: frozen, antenna, levels, faults

Setup at SS is +87.7 ps, hold +19.4 ps at SS and +9.9 ps at FF, the static
IR drop 2.28% on VDD, the clock-pin slew 56.9 ps at TT and the power 68.4
mW (the last three estimates, since the macros have typical views only).
Every project check passed: ``clock_tree: PASS core_clk slow skew 49/59
insertion 284/300; core_clk fast skew 40/59 insertion 205/210``, SLVT 1.3%
(769 of 59,372 standard cells), 0 shapes on the 1,485 reserved M7 tracks,
16 of 16 scan chains, the reserve (``spare_reserve: 76 groups, 1216 spare
cells, 0 used by a change, 1216 free``) and the four-state check. Against
release 1.3's ``erat8`` without the reserve, setup is 34 ps better and FF
hold 0.4 ps better.
