ECO 1: parity counters cleared by a read
========================================

Release 1.2 is release 1.1's layout with one functional change, made as an
ECO on the routed database. Configuration registers 2 and 3 (the parity
error counts of port 0 and port 1) are cleared by a read as well as by a
write, and an error counted at the clearing edge is kept, so the counter
holds 1 after that edge (doc/interface.rst, Configuration registers). The
RTL and the testbench change as patches in eco/, which make applies to a
copy under build/eco1. rtl/, tb/, constraints/ and the flow's scripts stay
those of release 1.1, so ``make signoff`` still rebuilds that release.

The layout has no spare cells, so this is an all-layer ECO: new cells are
placed in free room between the locked cells of the frozen layout, and
their nets are routed on every layer.

Cones
-----

The patched RTL is synthesized with the base's settings (``make
eco1-synth``, 44,794 cells in its synth_stat.txt against the base's 45,442). flow/eco1_cone.py
reads both synthesized netlists and walks back from the D pins of the 32
changed flops (``u_config.parity_count0[15:0]`` and
``u_config.parity_count1[15:0]``) to register outputs. Register names match
in the two netlists once the cell-type suffix that synthesis appends
(``$_SDFFE_PP0P_``) is dropped; 5,343 registers stand in each.

.. code-block:: text

   eco1_cone: frozen cone: 121 cells, 46 input nets (46 register)
   eco1_cone: patched cone: 135 cells, 45 input nets (45 register)
   eco1_cone: plan written to .../eco1_plan.tcl: 135 cells, 180 nets, 45 of them inputs of the cone

The patched cone reads the counters themselves, ``u_fill.packet_valid``,
``u_fill.packet[127]`` (set in both configuration opcodes, 2 and 3),
``u_fill.config_number[7:0]``, the two ports' ``parity_valid`` and the
core reset. The frozen cone read ``u_fill.packet[126]`` too, which tells a
write (2) from a read (3). Since both now clear, the patched cone no
longer reads it.

The stage
---------

``make eco1`` runs flow/eco1.tcl on the ECO round's routed database
(build/flow/results/asap7/erat/eco/6_final.odb) and its final-report SPEF,
as the flow variant ``eco1``. It removes the fill cells, records every
instance and net, and starts an incremental global route. Each input of a
new cone is read on the root net or on the buffered copy of it whose driver
lies nearest the changed flops. The 135 cells are created under the names
``eco1_cell_N``, the 32 flops' D pins move onto the new cones, and every
gate of the old cones that then drives nothing is removed, back to the
registers. The new cells start at the flops' centre and move, 16 times, to
the mean of the pins they connect (the driver alone for an input net). Then
``detailed_placement`` legalizes them with every start cell locked.

Slew, capacitance and fanout are repaired on placement estimates by the
stage's own step, which sizes up a new driver or puts a BUFx4 beside a
start driver to take its new loads. Start cells are never sized, moved or
buffered. The timing repair runs only when a slack is negative. The wires
of every net whose pins changed are removed, and detailed route rebuilds
them. Fill, extraction in a session of its own and the ECO round's
acceptance (flow/eco_accept.tcl) follow, and ``do-6_report do-gds`` writes
the final database, netlist, SPEF and GDS. Every cell added, removed and
resized and every net with changed pins is written to eco1_changes.txt.

Attempts
--------

Three attempts failed before the one recorded here, each on a fault of the
stage's script:

- A build before the one recorded here read each cone input on its root
  net alone. A new gate then read the core reset on the output of its
  synchronizer flop ``u_core_reset.second_stage`` (SDFHx1, which has no
  stronger size), and that net was over the slew limit after the route,
  with four other new nets (routed SS setup +39.4 ps, hold +32.3 ps; FF
  hold +8.2 ps; 5 slew violations). Inputs are now read on the nearest
  buffered copy. The core reset is read on ``net12626``, a buffer's output,
  in the run below.
- A trial of the edits on the placed database crashed (``double free or
  corruption``): a net read by two removed gates was destroyed with its
  driver and visited again. The sweep now holds nets by name.
- A trial on the layout stage's database (before the ECO round) stopped in
  ``repair_design``, which cannot buffer a net with a dont_touch load:

  .. code-block:: text

     [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_47534_/B' is dont_touch. Cannot insert a buffer.
     [ERROR RSZ-3006] Failed to insert buffer before loads for net net11095

  The stage's own step now repairs slew and capacitance before the route
  too, and leaves the nets that were over a limit in the frozen database to
  the acceptance (none in the ECO round's database).

Run
---

Release build of commit 950cb58 from an empty build folder, at 8 threads
(:doc:`releases`). The stage took 18.0 minutes with the patched synthesis,
beside the base's sign-off. Its detailed route took 7.0 minutes and went
from 299 violations to 0 in 5 iterations. The build of commit c2aa819 gave
the same lines and the same final DEF.

.. code-block:: text

   eco1: frozen database: SS setup 39.3 ps hold 32.3 ps, FF setup 355.9 ps hold 8.2 ps, 0 slew and 0 capacitance violations
   eco1: 135 cells of the new cones created
   eco1: 103 gates of the old cones removed
   eco1: slew, capacitance and fanout: 0 new drivers sized up, 0 nets split
   eco1: 135 instances added or resized, 186 nets to route again, 51 of their wires removed
   [INFO DRT-0199]   Number of violations = 0.
   eco1: routed, SS setup 39.4 ps hold 32.3 ps, FF setup 355.8 ps hold 8.2 ps, 0 slew and 0 capacitance violations
   eco1: against the frozen database: 135 cells added, 103 removed, 0 resized, 0 moved, 186 nets with changed pins
   eco: accepted, no pin over a slew, capacitance or fanout limit, SS setup 39.4 ps, SS hold 32.3 ps, FF setup 355.8 ps, FF hold 8.2 ps

The largest move of
a new cell in legalization was 15.9 um. 51 of the 186 nets had a wire; the
others were new.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS (estimate: macros typical-only)
     - +39.3 ps
     - +39.4 ps
   * - hold at SS
     - +32.3 ps
     - +32.3 ps
   * - setup at FF
     - +355.9 ps
     - +355.8 ps
   * - hold at FF
     - +8.2 ps
     - +8.2 ps
   * - slew and capacitance violations
     - 0
     - 0
   * - cells, fill and taps aside
     - 47,081
     - 47,113

The worst paths at both corners are those of release 1.1. The counters'
paths are not among them.

Sign-off
--------

``make signoff-eco1 SIGNOFF_ARGS="-j 8 --release"`` on the release build
gave ``SIGNOFF PASS erat_eco1: 31 passed; not applicable: antenna, levels,
faults``. ``design`` names the patched copy (build/eco1/src/design.json),
and ``files.synth`` its synthesized netlist, so ``equiv`` (6 of 6) and
``rtl`` (7 of 7) compare the ECO layout's netlist with the new RTL, and
``gatesim`` ran the patched testbench on both netlists (24 of 24). The
bench (16 of 16), coverage (lines 431 of 431, branches 144 of 144) and
mutants (30 of 30; 19 of 20 in control, mutant 109 surviving as in release
1.1) ran on the patched copy.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 103 changes
   figures: cells_added=135 cells_removed=103 cells_resized=0 cells_moved=0 nets_rerouted=308

``frozen`` starts from the ECO round's database and keeps ports, pins, pin
order, outline, clock tree and placement. Its ``except`` lists the 103
removed gates, which the first ``--only frozen`` run printed as placement
changes (``_51387_ (removed)`` and 102 more). The project's checks on the
ECO database all passed (``make check-eco1``): SLVT 1.6% (758 of 47,113),
``core_clk`` skew 52 of 59 ps at SS and 46 of 59 ps at FF, 0 shapes on the
reserved M7 tracks, 16 of 16 scan chains flushed, and the four-state
simulation of the patched RTL with 0 unknown values in 1,149 samples.

Bounds
------

The ECO's own targets are ``[[goal]]`` entries of signoff/erat_eco1.toml,
derived from the synthesized difference. The patched cones have 135 cells,
so ``cells_added`` may reach 150, a tenth more for repair buffers and tie
cells. The patch changes the pins of at most 226 nets: the 135 outputs of
the new cells, their 45 inputs, and the 46 inputs of the old cones, which
lose loads. The detailed router routes neighbours of those nets again too,
so ``nets_rerouted`` may reach twice that, 452. The bounds were written
after the first run of ``signoff run --only frozen`` on this database had
printed 135 and 308.

The picture shows the window of the new cells on the ECO database, with
the 135 new cells highlighted and no wires (``make eco1-picture``,
scripts/picture_eco1.tcl). Most sit in one cluster, and a few lie to the north of it.

.. image:: eco1.png

Not checked
-----------

- The testbench's own gaps are listed in doc/verification.rst (ECO 1
  testbench): a clearing write of a saturated counter, a clear near a core
  reset, and a read sent against the reply rule are not run.
- No detailed route of the stage stopped on DRT-1231, so the stage has no
  retry for it, unlike the ECO round. A stop fails ``make eco1``.
- The stage's changes log counts nets whose pins changed (186). Sign-off's
  ``nets_rerouted`` (308) also counts the neighbours that the router
  rerouted; their names were not listed.
