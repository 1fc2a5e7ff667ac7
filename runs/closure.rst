Closure from an empty build
===========================

The block was rebuilt in a fresh clone with an empty build folder, the
seven-layer platform derivation included, at ``NUM_CORES=8``. ``make final``
began at commit 2f8c109. The tree and global-route stages were changed three
times while it ran (commits 2e7c6d5, 8511a9b and 6ba0ac5, below), and each
time the clone was brought to the new commit and ``make final`` started
again. The content stamps then reran the tree stage and what follows it, and
kept the platform, synthesis, floorplan and placement, whose inputs had not
changed. ``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 12 --record"`` then ran
in the same clone at commit 7f082fd, whose changes since 6ba0ac5 touch only
the ECO round, the views, CI and documents.

Runs that decided something
---------------------------

Tree stage, commit 2f8c109
    ``repair_design`` left the scan-enable net with all 5,388 loads in the
    tree stage, though the same commands on the saved database built its
    tree. At global route, with ``scan_enable`` free, it ran for over ten
    minutes on that net and was stopped. The tree stage now builds the
    scan-enable tree itself (319 buffers in three levels, 6 on the port
    buffer).

Global route, commit 2e7c6d5
    With ``scan_enable`` free, the global-route estimate put shift paths
    into gated flops 64 ps short of hold, and hold repair ran for half an
    hour with ``u_state.gen_set[191].valid[3]$_DFF_P_/SI`` stuck at
    -40.8 ps::

        0 | 0 | 0 | 0 | +0.0% | -63.718 | -2168.868 | u_state.gen_set[191].valid[3]$_DFF_P_/SI
        1550 | 0 | 449 | 0 | +0.5% | -40.754 | -546.272 | u_state.gen_set[191].valid[3]$_DFF_P_/SI

    The same endpoint stayed at -63.7 ps with the case analysis kept, so the
    cause was the clock, not the mode: the capturing flop's leaf buffer
    ``clkbuf_leaf_30_core_clk`` read 113 ps on global-route parasitics
    against 36 ps on placement estimates, because its branch net ran 259 um
    around a macro. The branch buffers are now moved to the middle of their
    loads (:doc:`clock_tree`), and global route keeps the case analysis.

Global route, commit 6ba0ac5
    Hold repair at the 15 ps margin inserted 1,694 buffers and ended at
    +9.3 ps (setup +24.8 ps) with one shift path it could not raise above
    10.5 ps. The clock check on global-route parasitics read core_clk skew
    49 ps at SS and 47 ps at FF, and insertion 308 and 225 ps, which the
    estimate's known lateness (:doc:`grt_correlation`) was taken to explain.

Stages
------

Setup and hold of the stages in the flow's own sessions (both corners
loaded, SDC derates, slack against 0; the tree and global-route rows give
the worst over both corners). The previous build's figures are in
:doc:`routing_review`.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - hold buffers
     - other changes
   * - tree (placement estimate)
     - +104.2 ps (worst)
     -
     -
     - +9.6 ps (worst)
     - 1,645
     - 319 scan-enable buffers, 15 scan-output buffers, 22 branch buffers moved, 1 stray register, 1 root buffer removed
   * - global route (global-route estimate)
     - +24.8 ps (worst)
     -
     -
     - +9.3 ps (worst)
     - 1,694
     - 107 buffers in 56 nets for slew
   * - final (extracted)
     - +10.9 ps
     - +15.3 ps
     - +356.9 ps
     - -11.7 ps, 7 endpoints, -47.8 ps in all
     -
     - detailed route 0 violations after 19 iterations
   * - ECO round (its own extraction)
     - +10.9 ps
     - +26.0 ps
     - +347.6 ps
     - +1.8 ps
     - 51
     - 12 drivers sized up for slew; 63 instances added or resized

On the previous build the routed database read -1.6 ps of setup at SS and
-14.6 ps of hold at FF with 292 endpoints under the 10 ps margin, and its
first ECO round changed 460 instances. Here the round changed 63: 49 hold
endpoints under the margin at FF and 25 slew pins on the routed wires, 12
drivers of which it sized up. Two pins stayed over the 320 ps slew limit on
the round's own extraction::

    eco: remaining slew _48198_/B 322.05 (limit 320.00)
    eco: remaining slew scan_enable_tree_2_3/A 320.32 (limit 320.00)

The round's detailed route started from 253 violations and ended with none
after 7 iterations. Its bookkeeping printed ``0 nets to route again`` for 63
changed instances, which does not match the router's work (track assignment
over every net and 253 violations in the first iteration); that count is not
understood and is listed as a weakness.

Stage times at 8 threads: tree 7.8 min, global route 31.6 min (of which hold
repair about 20), detailed route 67.7 min, fill and final report about
15 min, ECO round 31 min with its final report and GDS.

Sign-off
--------

``make signoff`` on the ECO database (sign-off command at ``-j 12``) gave
``SIGNOFF FAIL erat (not signed off): 26 passed; failed: clocks,
electrical, rebuilt; not applicable: frozen, antenna, levels, faults,
record``::

    FAIL  electrical   11 of 13 items passed, 952 s
            fail slew/func/SS: 2 pins over; worst _48198_/B 0.3221 ns (at most 0.32), scan_enable_tree_2_3/A 0.3203 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 1428 s
            fail slew/func/TT: 96.612 ps (at most 60), u_port0.stage_page[3][46]$_DFF_P_/CLK; 17 of 4829 pins over
    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/power/erat_power.toml

The same two slew pins were left by the ECO round on its own extraction.
The clock pins lie on ``clknet_leaf_47_core_clk_regs``, whose wire the
global-route estimate had already shown as the longest of the register
leaves (38 ps from its buffer to its farthest flop at SS). The previous
build split such leaves in its first ECO round; that step left the ECO,
which edits no clock net after routing, and was not put into the tree
stage. ``rebuilt`` failed because the Makefile defined the power-source
file below the sign-off rule, so the rule's prerequisite was empty. With
the variable moved up (commit 1d1864f), ``signoff run signoff/erat.toml
--only rebuilt`` on the same build passed.

.. list-table::
   :header-rows: 1

   * - figure
     - previous build (d2e9392)
     - this run
   * - setup at SS
     - +20.3 ps
     - +10.9 ps
   * - hold at SS / FF
     - +28.3 / +10.0 ps
     - +13.3 / +1.8 ps
   * - clock-pin slew at TT
     - 52.0 ps
     - 96.6 ps (17 pins over 60 ps)
   * - slew at SS
     - none over
     - 2 pins over 320 ps
   * - IR drop
     - 2.08% VDD, 2.07% VSS
     - 2.06% (14.4 mV)
   * - power at TT (estimate)
     - 53.2 mW
     - 53.2 mW
   * - wire length
     - 603,758 um
     - 602,407 um
   * - die
     - 248.400 by 209.520 um
     - 248.832 by 207.360 um

Project checks on the same database: four-state PASS, SLVT 1.6% (747 of
47,200) PASS, layer use and reservation PASS (0 shapes on the 1,296 reserved
tracks), scan flush 16 of 16 PASS, and the clock check FAIL on core_clk skew
at SS (62 against 59 ps; FF 52 ps, insertion 291.3 and 206.8 ps met). The
floorplan check passed on this build's floorplan and placed databases, run
by hand at both stages.

Not run
-------

``signoff run --release`` was not run. The own checks above were run by
hand on the ECO database while ``make signoff`` ran the same scripts after
the sign-off command.

Rerun from the tree stage
-------------------------

The same clone and build folder were brought to the tree-stage changes
described in :doc:`clock_tree` (leaves split at macros) and to the ECO
round's 97% slew margin, and ``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 12
--record"`` ran again at commit 8f55807. The content stamps kept the
platform, synthesis, floorplan and placement of the first start, and reran
the tree stage and everything after it.

Three runs of the global-route stage on the tree of the upper-level trial
were stopped by hand. Each was read as hold repair stuck on one shift path: its worst slack stood
at -46.5 ps while the iteration count and the buffers grew by one a line
with the total unchanged. The iteration column counts the endpoints of one
pass, and the flat tail was the endpoints between 0 and the 15 ps margin,
which do not move the total. A cap of 250 passes was committed for the
third of those runs and reverted, since it bounded nothing. The fourth run
of that tree ended global route by itself, and was stopped in detailed
route after its global-route clock check read 100 ps of skew
(:doc:`clock_tree`).

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - hold buffers
     - other changes
   * - tree (placement estimate)
     - +102.5 ps (worst)
     -
     -
     - +9.6 ps (worst)
     - 1,909
     - 319 scan-enable buffers, 15 scan-output buffers, 5 leaves split, 23 branch buffers moved, 1 stray register, 1 root buffer removed
   * - global route (global-route estimate)
     - +38.1 ps (worst)
     -
     -
     - +14.7 ps (worst)
     - 1,693
     - 134 buffers in 71 nets for slew
   * - final (extracted)
     - +31.4 ps
     - +9.3 ps
     - +346.6 ps
     - -10.5 ps, 1 endpoint
     -
     - detailed route 0 violations, 55.7 min


The ECO round on that layout read the final report's extraction (SS setup
+31.4 ps, hold +9.3 ps; FF hold -10.5 ps; 20 pins over 310 ps, the round's
97% of the slew limit), sized 14 drivers and inserted 32 hold buffers for
46 changed instances (SS hold +19.8 ps and FF hold +10.1 ps before
routing). Its detailed route did not finish in three attempts:

.. list-table::
   :header-rows: 1

   * - commit
     - route step
     - result
   * - 8f55807
     - ``detailed_route`` on the round's wires
     - DRT-1231 ten minutes in, ``u_state.gen_set\[193\].tree\[4\]$_SDFF_PN0_/SE does not have access point``
   * - 92479f4
     - wires of 678 nets on cells within 1 um of the 46 changed cells removed first
     - the same error on the same pin
   * - 23ea4e9
     - in the same session, the SE net's wire removed and ``detailed_route`` run again
     - 658 violations after the first iteration, 300 from the fourth to the 64th and last (107 shorts, 87 end-of-line keep-out, 47 metal spacing, among them clock buffers against the rails)

Pin access had found a point for every pin at the start of each route
(``#stdCellPinNoAp = 0``). The flop lies 32 um or more from every resized
cell, its SE pin is an M2 shape across the cell, and the hold buffers went
to ``u_fill`` and the lookup ports, not near it. The cause was not found.
The third database was not signed off. ``make eco`` now stops on a
detailed-route error and writes the database as the route left it
(``eco_route_failed.odb``), and a fix is open.

Stage times at 8 threads: tree 7 min, global route 27.8 min, detailed route
55.7 min (0 violations after its iterations), fill and final report about
8 min, ECO round to the route error about 18 min an attempt.

Empty build on a new machine, commit b3a0f42
--------------------------------------------

The build machine was replaced, and the build folder was lost with it. A
fresh clone of commit e4c1aa3 ran ``make place NUM_CORES=8`` from an empty
build folder, the platform derivation included (11.8 minutes; the
flow's logs give synthesis 2.4, floorplan 1.9 and placement 7.4). Two changes were then made before the
tree stage, from the records of the rerun above:

- The scan-enable tree's top level (6 buffers spread over the block) is
  driven by a BUFx16f root at the middle of those buffers, and the port
  buffer drives only the root (commit 1528c5f). On the rerun's layout the
  port buffer at the pin had driven them directly, and sign-off's
  ``electrical`` check, run on that layout database with ``--only``, read
  20 pins over 320 ps at SS, worst ``scan_enable_tree_2_5/A`` at 411.8 ps.
- ``make eco`` runs the round again in a new session from the same routed
  database when detailed route stops with DRT-1231: the second attempt also
  removes the wires of the named pins' nets, the third every signal wire
  but the clock nets', keeping the guides (commit 1528c5f). The first
  attempt of this run routed, so neither retry has been exercised.

The clone, brought to commit 1528c5f, ran ``make signoff NUM_CORES=8
SIGNOFF_ARGS="-j 12 --record"``. Its global-route stage put six clock pins
of one register leaf at up to 61.5 ps at TT (:doc:`clock_tree`, "Long
leaves halved"). The run was stopped in detailed route, commit b3a0f42
added the halving of long leaves to the tree stage, and the same command
started again in the clone at that commit; the content stamps kept the
platform, synthesis, floorplan and placement and reran the tree stage and
everything after it. It ran 116 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - hold buffers
     - other changes
   * - tree (placement estimate)
     - +102.5 ps (worst)
     -
     -
     - +10.0 ps (worst)
     - 1,474
     - 320 scan-enable buffers with the root, 15 scan-output buffers, 5 leaves split at macros, 5 long leaves halved, 23 branch buffers moved, 1 stray register, 1 root buffer removed
   * - global route (global-route estimate)
     - +29.2 ps (worst)
     -
     -
     - +15.0 ps (worst)
     - 1,572
     - 114 buffers in 65 nets for slew
   * - final (extracted)
     - +52.8 ps
     - +17.1 ps
     - +340.0 ps
     - +2.8 ps
     -
     - detailed route 0 violations after 43 iterations, 31.5 min
   * - ECO round (its own extraction)
     - +53.4 ps
     - +17.8 ps
     - +354.3 ps
     - +8.0 ps
     - 106
     - 18 drivers sized up for slew; 124 instances added or resized; detailed route 0 violations on the first attempt
   * - sign-off
     - +53.4 ps
     - +12.0 ps
     - +356.6 ps
     - +5.1 ps
     -
     - 0 pins over the slew limits, clock-pin slew 46.2 ps at TT

The round read 14 pins over its 97% slew margin (310 ps) on the final
report's SPEF and none on the scan-enable tree, sized 18 drivers, and
inserted 106 hold buffers. Its own reading before repair was SS hold
+5.0 ps and FF hold -6.7 ps, lower than the final report's, and it is not
explained here. Its bookkeeping again printed ``0 nets to route again``,
which stays a listed weakness. Detailed route took the round's wires from
the guides to 0 violations.

``make signoff`` ended with ``SIGNOFF PASS erat: 29 passed; not
applicable: frozen, antenna, levels, faults, record``. The slowest checks
were ``ir`` (2,113 s), ``rtl`` (873 s) and ``routing`` (866 s) at
``-j 12``::

    PASS  clocks       16 of 16 items passed, 681 s
    PASS  electrical   13 of 13 items passed, 281 s
    PASS  slack        36 of 36 items passed, 282 s
    PASS  ir           2 of 2 items passed, 2113 s
    SIGNOFF PASS erat: 29 passed; not applicable: frozen, antenna, levels, faults, record

    slew/func/TT: 46.206 ps (at most 60), u_core_reset.second_stage$_DFF_P_/CLK; 0 of 4829 pins over
    slew/func/SS: 0 pins over; worst _46616_/B 0.3096 ns (at most 0.32)
    drop/VDD: 2.0653 % (at most 3), 14.5 mV at u_backtag.u_macro (79.478, 103.248)

The project's checks, run by the same ``make signoff`` on the ECO
database: four-state PASS (0 unknown values in 1,149 samples), SLVT 1.6%
(758 of 46,980) PASS, layer use and reservation PASS (0 shapes on the
1,296 reserved M7 tracks), scan flush 16 of 16 PASS, and the clock check
FAIL on ``core_clk`` skew at SS (63 ps against 59 ps; FF 53 ps, insertion
283.1 and 205.5 ps met), so the target exits non-zero. ``make
check-floorplan`` was run by hand in the same clone afterwards and passed
on the floorplan (utilization 46.76%) and placed (46.52%) databases.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 7f082fd
     - commit b3a0f42
   * - setup at SS
     - +10.9 ps
     - +53.4 ps
   * - hold at SS / FF
     - +13.3 / +1.8 ps
     - +12.0 / +5.1 ps
   * - clock-pin slew at TT
     - 96.6 ps (17 pins over 60 ps)
     - 46.2 ps
   * - slew at SS
     - 2 pins over 320 ps
     - none over, worst 309.6 ps
   * - core_clk skew at SS / FF (``make check-clock``)
     - 62 / 52 ps
     - 63 / 53 ps
   * - IR drop
     - 2.06% (14.4 mV)
     - 2.07% VDD (14.5 mV), 2.01% VSS
   * - power at TT (estimate)
     - 53.2 mW
     - 53.3 mW
   * - wire length
     - 602,407 um
     - 603,065 um

In the same clone, after sign-off: ``make views NUM_CORES=8`` built every
hand-off view from the ECO database in 3.7 minutes, and its checks passed
(``check-gds``: nothing above M7 and nothing on the 1,296 reserved M7
tracks; ``check-derive``; ``check-abstract``: 1,297 reserved tracks open in
the abstract, whose count also takes the track whose keep-out, not its
wire, reaches the die's east edge, the straps, the 636 signal pins on their
edges, and pin access on every pin with the block at 20.160, 20.160 um).
``make liberty-check`` compared the Liberty views with the block's own
timing (:doc:`liberty_check`). ``make check-abstract-test`` failed at
first: its bad-abstract case looked for an obstruction 209.520 um high, the
old die's height, and stopped before it made its bad input. With the height
read from the abstract (commit d500b2a), the bad abstract and the bad GDS
were both rejected, by six and two failures.

Release run
-----------

``signoff run signoff/erat.toml --release --out build/signoff/release -j 8``
ran in the same clone at commit 79caca7, which adds this build's sign-off
record and pending list to the flow of commit b3a0f42, and took 38
minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS erat: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release. ``core_clk`` skew stays listed in
signoff/pending, a row of the project's own that the sign-off command does
not judge; the project's clock check fails on it.

Retry paths of the ECO round
----------------------------

The round's first attempt routed, so the two retry paths that ``make eco``
takes after DRT-1231 were run by hand on the same routed database, each as
a flow variant of its own in the same build folder (``ecotest_named`` at 8
threads, ``ecotest_all`` at 6, side by side), with the file that a failed
attempt leaves given by hand. The DRT-1231 stop itself was not reproduced,
so the parsing of its message was tried only in tclsh on the message of the
earlier rerun.

.. list-table::
   :header-rows: 1

   * - clear file
     - wires removed
     - detailed route
     - after the round, its own extraction
     - time
   * - ``scan_enable_tree_0_88_net``
     - 1 net
     - 0 violations
     - SS setup +53.4 ps, hold +17.8 ps; FF hold +8.0 ps; 0 violators, the same as the first attempt
     - 15.2 min
   * - ``all``
     - 47,851 signal nets, clock nets kept
     - 22,106 violations after the first iteration, 0 after 8
     - SS setup +54.7 ps, hold +17.3 ps; FF hold +7.7 ps; 7 pins over the 320 ps slew limit, worst ``_57678_/A`` at 323.6 ps
     - 40.1 min

The third path routes clean, but the slew repair was made on the wires that
it removes, and seven pins of the new wires end over the limit. The round
still prints ``eco: done`` with ``7 violators remain``, and ``make eco``
would accept it, so a round that needed the third attempt would fail
sign-off's ``electrical`` check. A slew repair after the full route is not
in the round.

Uninterrupted empty build, commit 5b0a5fd
-----------------------------------------

The earlier empty build was three commands, with the tree stage and all
after it run again at a later commit. A fresh clone of commit 5b0a5fd,
whose flow is that of commit b3a0f42, ran with an empty build folder and
the platform derivation included::

    make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 8 --record"
    make views NUM_CORES=8

``make signoff`` ran 115.1 minutes from the platform derivation to the
project's checks, and ``make views`` 2.5 minutes. Stage times from the
flow's logs: tree 4.6 min, global route 17.5 min, detailed route 29.9 min
(0 violations). The round's first attempt routed.

- The flow's figures were those of the run of commit b3a0f42: final report
  SS setup +52.8 ps, SS hold +17.1 ps, FF hold +2.8 ps; the ECO round's
  extraction SS setup +53.4 ps, SS hold +17.8 ps, FF hold +8.0 ps, 124
  instances added or resized.
- Sign-off: ``SIGNOFF PASS erat: 29 passed; not applicable: frozen,
  antenna, levels, faults, record``. The runs/signoff.csv that ``--record``
  wrote is byte for byte the committed one of the run of commit b3a0f42.
- The project's checks: four-state, SLVT share (758 of 46,980 cells,
  1.6%), layer use (0 shapes on the 1,296 reserved M7 tracks) and scan
  flush (16 of 16 chains) PASS; clock FAIL on ``core_clk`` skew at SS,
  63 ps against 59 ps (FF 53 ps, insertion 283.1 and 205.5 ps), as
  before. ``make signoff`` therefore ended with a non-zero status after
  the last check; the global-route stage's clock check had printed its
  miss too (62 and 55 ps, insertion 317 and 232 ps on global-route
  parasitics).
- ``make views`` built every view, and its checks of the GDS, the abstract
  and the technology set-up script passed. ``make check-abstract-test
  check-gds-test liberty-check`` in the same clone passed: the bad abstract
  and the bad GDS were rejected, and the Liberty comparison gave the same
  figures as the tables from the earlier run (runs/liberty_check_tables.txt
  now names this run).

The ECO round's two unexplained readings
----------------------------------------

Both were read again on the routed database of the uninterrupted build of
commit 5b0a5fd, in sessions outside the flow (the flow's ``run`` target with
a variant of their own, removed afterwards).

``0 nets to route again``
    A copy of flow/eco.tcl that counts the nets with a wire at each step
    printed 48,742 after reading the database, after ``remove_fillers``,
    after ``global_route -start_incremental``, after the 18 slew sizings and
    after ``repair_design``, then 48,584 after the timing repair
    (``repair_timing_helper``) and after
    ``detailed_placement``. The 158 wires of the nets that the sizing and the
    hold buffers change are gone before the round's own loop looks for
    them, so the loop, which counts only the wires that it removes itself,
    finds none. In a plain session on the same database, ``swapMaster``,
    a new buffer on a net and ``detailed_placement`` after
    ``global_route -start_incremental`` left the net's wire in place, so
    the wires go inside the timing repair. The count therefore says nothing
    about what the router does again; the 158 nets have no wire and are
    routed from the incremental global route's guides. The message was not
    changed in this build.

FF hold -6.7 ps before repair
    A session that reads the database, the project's SDC (with
    ``::clock_tree_built`` set, as the round does) and then the final
    report's SPEF for each corner gave the round's figures exactly: hold
    +5.0 ps at SS at ``u_fill.config_value[2]$_DFF_P_/D`` and -6.7 ps at FF
    at ``u_port0.request_page[9]$_DFF_P_/D``, on the path from the input port
    ``lookup0_req_data[11]``, whose input delay at FF (157.0 ps) is the
    port budget. With the SDC read again after
    the SPEF, the same endpoints read -1.7 and -10.3 ps. The SDC sets the
    port budgets from the tree's mean arrival when it is read, so the
    figures depend on the parasitics loaded at that moment; the final
    report times the flow's written SDC, whose budgets were set in the
    stages before routing. The round repairs against the budgets of an SDC
    read before its SPEF; sign-off then read hold +12.0 ps at SS and
    +5.1 ps at FF on the round's database. Reading the SDC after the SPEF
    in the round was not tried.

Release build, commit 36662e8
-----------------------------

A fresh clone of commit 36662e8, with an empty build folder, ran::

    make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 8 --release"
    make views NUM_CORES=8
    make check-abstract-test check-gds-test

``make signoff`` ran 90.4 minutes (21:36 to 23:07 on the build machine's
clock), ``make views`` 2.2 minutes and the bad-input tests 12 s. The
tree-stage and global-route clock checks, the final report (SS setup
+52.8 ps, SS hold +17.1 ps, FF hold +2.8 ps) and the ECO round (SS setup
+53.4 ps, SS hold +17.8 ps, FF hold +8.0 ps after it) read as in the
uninterrupted build above. The sign-off run::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS erat: 30 passed; not applicable: frozen, antenna, levels, faults

Its report.json gives ``"verdict": "PASS"`` and ``"release": true``. The
project's checks: four-state, SLVT share (758 of 46,980 cells), layer use
and scan flush (16 of 16) PASS; clock FAIL, ``core_clk`` skew 63 ps at SS
against 59 ps (53 ps at FF; insertion 283.1 and 205.5 ps). ``make views``
built every view, and the GDS, abstract and set-up script checks passed;
the bad abstract and the bad GDS were rejected.
