Releases
========

Each release was built in a fresh clone of its commit with an empty build
folder, and its sign-off ran with ``--release``.

Release 1.4
-----------

Release 1.4 adds the spare reserve to both bases, makes ECO 1 again on the
new base and adds ECO 2, a metal-only change (:doc:`spare_cells`,
:doc:`eco2`). It is built from commit ae6009e; the commits after it change
records and documents only.

A fresh clone of commit a45b185 with an empty build folder started ``make
signoff SIGNOFF_RECORD=1 SIGNOFF_ARGS="-j 8 --release"`` at 22:14. At 22:42,
while both bases were in global route, the make was stopped, the clone was
pulled forward to commit ae6009e, which makes ECO 2's sign-off compare with
the incremental synthesis (:doc:`eco2`, Sign-off), and the same command was
started again. Synthesis, floorplan, placement and the clock tree of both
levels were kept, since their inputs' content had not changed, and global
route started again. From then on the make ran to its end without a hand
step, 8 threads a flow, with detailed routes and sign-off runs held to two
heavy slots:

.. list-table::
   :header-rows: 1

   * - step
     - ``erat``
     - ``erat8``
   * - placed
     - 22:24
     - 22:26
   * - routed
     - 23:22
     - 23:33
   * - clock stage
     - 23:39, one round
     - 00:22, two rounds (the first missed SS skew, 62 / 59 ps, and FF
       insertion, 213 / 210 ps)
   * - ECO round
     - 23:54
     - 01:41, after waiting about 40 minutes for a heavy slot
   * - ECO 1, ECO 2
     - 00:10, 00:15
     - none
   * - record and release sign-off
     - ``erat`` 00:05 to 00:37, ``erat_eco1`` 00:31 to 01:05, ``erat_eco2``
       00:45 to 01:19
     - 01:45 to 02:33 (the record run 21 minutes, beside a CI run, and the
       release run 27)

The verdicts, each release run after a record run of its own:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``erat``
     - ``SIGNOFF PASS erat: 30 passed; not applicable: frozen, antenna,
       levels, faults``, ``record`` 17 of 17
   * - ``erat_eco1``
     - ``SIGNOFF PASS erat_eco1: 31 passed; not applicable: antenna, levels,
       faults``, ``record`` 17 of 17
   * - ``erat_eco2``
     - ``SIGNOFF PASS erat_eco2: 31 passed; not applicable: antenna, levels,
       faults``, ``record`` 17 of 17
   * - ``erat8``
     - ``SIGNOFF PASS erat8: 30 passed; not applicable: frozen, antenna,
       levels, faults``, ``record`` 17 of 17

Every project check that the make runs passed at every level. The figures
of ``erat``, ``erat_eco1`` and ``erat_eco2`` equal those of the first build
below, to the last digit of runs/signoff.csv, but for ``erat_eco2``'s
``synth_cells``, which now counts the incremental synthesis (44,855 against
43,687). In the same clone, beside the make's ``erat8`` steps, ``make views``,
``liberty-check``, ``eco1-views``, ``eco1-liberty-check``, ``eco2-views``,
``eco2-liberty-check`` and ``eco2-masks`` passed (166, 209, 150, 242, 158,
205 and 386 s). The three Liberty tables and runs/eco2_masks.txt came out
equal to the first build's but for the line that names the build.
After the make ended at 02:36, ``make erat8-views`` and ``erat8-liberty-check`` passed (175 and 222
s) and wrote the derivative's Liberty table from this build
(runs/liberty_check_erat8_tables.txt), and ``make picture`` for each level
drew runs/routed.png, which came out unchanged, and runs/erat8.png.

The first build
~~~~~~~~~~~~~~~

A fresh clone of commit b95b3ea with an empty build folder ran ``make
signoff SIGNOFF_ARGS="-j 8 --release --record"``. It built every level up to
sign-off, and every sign-off run then stopped at once with ``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your
own``, since a release run cannot record. ``make signoff`` now takes
``SIGNOFF_RECORD=1`` for a release (commit cde272d). The rest ran by hand in
the same clone, with three edits that later commits carry (e4500e7, 04e5352
and f0cab61). ``erat`` and ``erat_eco1`` passed with the figures above.
``erat_eco2`` failed ``equiv`` on one undecided register, which led to the
incremental synthesis. The route of ``erat8``'s second clock round was
killed twice by the kernel for lack of memory while sign-off runs ran by
hand outside the heavy slots, and its ECO round and sign-off did not run.

Release 1.3
-----------

Release 1.3 adds the eight-way derivative ``erat8`` (:doc:`erat8`) beside
release 1.2, whose RTL, constraints and layout it keeps. Its builds did not
run as one ``make signoff``. A first fresh clone of commit 8a633ed ran
``make -j 2 signoff NUM_CORES=8 SIGNOFF_ARGS="-j 8 --release"`` from 20:51,
both levels side by side. Its derivative was stopped at global route once
the second tree was seen to leave FF insertion where the first had, and the
derivative went on in a fresh clone of its own (below). The clone was pulled
forward to commit e1868c4 before the base's clock stage ran, so the base's
later stages read the ECO round's and the clock stage's final scripts. The
base's route stage then stopped with an error at 21:43, after detailed
route had written its database, and the message was lost when the
``signoff-eco1`` make that followed ran the stage again into the same log.
The two routes wrote the same database (the flow's checksum of
5_2_route.odb, 75dcbabf120692216628, in both), but the second make's GDS
merge found no DEF while the first was writing it. ``make signoff-erat
NUM_CORES=8 SIGNOFF_ARGS="-j 8 --release"`` in the same clone, started at
22:22, redid the final report and GDS and ran the rest:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures that release 1.2 also gave
   * - ``erat``
     - ``SIGNOFF PASS erat: 30 passed; not applicable: frozen, antenna,
       levels, faults``, ``record`` 17 of 17, every project check passing
     - setup +39.3 ps, hold +8.2 ps, IR 2.065%, 47,081 cells, the clock
       stage's plan (skew 63.0 to 51.4 ps) and ``clock_tree: PASS core_clk
       slow skew 52/59 insertion 279/300``
   * - ``erat_eco1``
     - ``SIGNOFF PASS erat_eco1: 31 passed; not applicable: antenna,
       levels, faults``, ``record`` 17 of 17, ``goals`` 4 of 4, ``make
       check-eco1`` passing
     - 135 cells added, 103 removed, 186 nets with changed pins, 308 nets
       rerouted, setup +39.4 ps, hold +8.7 ps

The make ended at 00:18. ``make views``, ``make liberty-check``, ``make
eco1-views`` and ``make eco1-liberty-check`` in the same clone then passed
(168, 196, 147 and 209 s), and both Liberty comparisons wrote tables equal
to the committed ones but for the line that names the build.

The derivative was built in a fresh clone of its own, of commit 4835012
with an empty build folder, by ``make erat8-eco NUM_CORES=8`` from 21:22,
pulled forward to commits e1868c4 and 3829450 as its tree changed
(:doc:`erat8`, Release build). Its detailed route was once killed by the
kernel for lack of memory while the base's build and a scratch run held the
rest, and the third tree's route did not converge. The second tree, started
again at its tree stage at 23:35, routed clean in 29 minutes, and its clock
stage passed on its second attempt (skew 52 and 40 ps, insertion 282 and
200 ps at SS and FF). Its ECO round passed on its second attempt (01:35), after a DRT-1231
stop. In the same clone, ``make erat8-signoff-level NUM_CORES=8
SIGNOFF_ARGS="-j 8 --release"`` then gave ``SIGNOFF PASS erat8: 30 passed;
not applicable: frozen, antenna, levels, faults`` with ``record`` 17 of 17
in 27.6 minutes, and every project check passed (``clock_tree: PASS
core_clk slow skew 52/59 insertion 282/300; core_clk fast skew 40/59
insertion 200/210``, SLVT 1.3%, 0 shapes on 1,485 reserved tracks, scan 16
of 16, four-state PASS). Beside it, ``signoff run signoff/erat8.toml
--record --only bench,size,placement,routing,power,slack,sdc,constrained,exceptions
-j 4`` wrote the derivative's rows of runs/signoff.csv before the release
run's record check read them, and ``make erat8-views`` and ``make
erat8-liberty-check`` passed (runs/liberty_check_erat8_tables.txt).

Release 1.2
-----------

Release 1.2 is commit 950cb58: release 1.1's RTL, constraints and flow with
ECO 1 (:doc:`eco1`), the patches of eco/ and their sign-off configuration
signoff/erat_eco1.toml. A fresh clone of it, with an empty build folder,
ran at 8 threads::

    make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 8 --release"
    make eco1
    make signoff-eco1 SIGNOFF_ARGS="-j 8 --release"
    make eco1-views
    make eco1-liberty-check

``make signoff`` ran 123.3 minutes (15:29 to 17:33), the platform
derivation included, and gave ``SIGNOFF PASS erat: 30 passed; not
applicable: frozen, antenna, levels, faults`` with ``record`` 17 of 17 and
every project check passing. The CI run of commit 5276774 (11.1 minutes)
shared the machine from 16:08 to 16:19, during the base's routing and clock stage. ``make eco1`` was started by hand
beside the base's sign-off, once the ECO round's GDS was written, and took
18.0 minutes; the scripted ``make eco1`` after the base found it done (2 s).
Its lines, change log and final DEF equal those of the build of commit
c2aa819, whose stage differs in the wording of one log line.
``make signoff-eco1`` took 35.8 minutes and gave ``SIGNOFF PASS erat_eco1:
31 passed; not applicable: antenna, levels, faults``, and ``make check-eco1``
passed. ``make eco1-views`` (130 s) passed its GDS, set-up script and
abstract checks, and ``make eco1-liberty-check`` (219 s) passed and wrote
runs/liberty_check_eco1_tables.txt. ``make views`` in the same build wrote
release 1.1's views for the comparison in the integration notes.

One minute before that hand start, a first one came while the base make
was still writing the ECO round's final report. It found the round's GDS
missing, removed the round's ``6_1_fill.odb`` and ``eco.log``, started the
round again and was stopped within a minute. The base make's final report
had read the database already, and the round's final DEF and netlist equal
those of the build of commit c2aa819, so the release layout is the one that
make rebuilds. The removed files are read by no later step of the release.

.. list-table::
   :header-rows: 1

   * - check
     - ``erat`` (release 1.1's layout)
     - ``erat_eco1`` (ECO 1)
   * - sign-off with ``--release``
     - SIGNOFF PASS, 30 passed; N/A: frozen, antenna, levels, faults
     - SIGNOFF PASS, 31 passed; N/A: antenna, levels, faults
   * - ``record``
     - 17 of 17
     - 17 of 17, against the ``erat_eco1`` rows
   * - ``frozen``
     - N/A
     - 7 of 7: ports, pins, pin order, outline, clock tree, placement (103
       removed cells excepted); 135 added, 0 resized, 0 moved, 308 nets
       rerouted
   * - ``equiv``, ``rtl``, ``gatesim``
     - pass
     - pass against the patched RTL and its netlist; gatesim 24 of 24
   * - four-state
     - PASS
     - PASS on the patched RTL, 0 unknown in 1,149 samples
   * - SLVT share
     - 1.6%, 758 of 47,081
     - 1.6%, 758 of 47,113
   * - ``core_clk`` skew, SS and FF
     - 52 and 46 ps
     - 52 and 46 ps
   * - layer use, scan
     - 0 shapes on reserved tracks; 16 of 16 chains
     - 0 shapes on reserved tracks; 16 of 16 chains
   * - hand-off views
     - ``make views``: abstract, GDS and set-up script checks passed
     - ``make eco1-views``: GDS, abstract and set-up script checks
       passed, ``make eco1-liberty-check`` passed

The figures of ``erat_eco1`` in runs/signoff.csv come from a run of
``signoff run signoff/erat_eco1.toml -j 6 --record`` on the build of commit
c2aa819, whose stage ran the same script as the release but for the wording
of one log line, because a release run does not record. Its stage's lines
and figures equal the release build's. The ``erat`` rows were left as
recorded for release 1.1.

Release 1.1
-----------

Release 1.1 is commit eb3927c. A fresh clone of it, with an empty build
folder, ran::

    make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 8 --release"
    make views NUM_CORES=8
    make check-abstract-test check-gds-test check-eco-accept-test
    make liberty-check

``make signoff`` ran 115.1 minutes, the platform derivation included. The
release build shared its first 11 minutes with the CI run of the same
commit (:doc:`ci`). Its sign-off run gave ``SIGNOFF PASS erat: 30 passed;
not applicable: frozen, antenna, levels, faults``, with ``record`` comparing
all 17 recorded figures with ``runs/signoff.csv`` (17 of 17), and its report
marks the run as a release. Every sign-off item equals that of the record
run on the release 1.0 layout, and the release build's layout DEF equals
release 1.0's. The project's checks that ``make signoff`` runs after it all
passed, so it ended with status 0. ``make views`` (3.0 minutes) built every
hand-off view from the ECO database (Liberty at SS and FF, each in a
session of its own from an SDC without the port driving cell, the LEF
abstract with the reserved M7 tracks left open, netlists, SPEF, GDS,
picture and the layer-use report), and its GDS, abstract and set-up script
checks passed. The
three bad-input tests rejected their inputs (75 s), and ``make
liberty-check`` (3.5 minutes) passed and rewrote the tables of
:doc:`liberty_check`.

.. list-table::
   :header-rows: 1

   * - check
     - result on the release build
   * - ``signoff run signoff/erat.toml -j 8 --release``
     - ``SIGNOFF PASS erat: 30 passed; not applicable: frozen, antenna,
       levels, faults``; ``record`` 17 of 17
   * - ``make check-fourstate``
     - PASS, 0 unknown control-output values in 1,149 samples after reset
   * - ``make check-slvt``
     - PASS, 1.6% SLVT (758 of 47,081 cells)
   * - ``make check-clock``
     - PASS, ``core_clk`` skew 52/59 ps at SS and 46/59 ps at FF, insertion
       279/300 and 200/210 ps
   * - ``make check-layers``
     - PASS, 0 shapes on the 1,296 reserved M7 tracks
   * - ``make check-scan``
     - PASS, 16 of 16 chains, 4,829 flops
   * - ``make views`` with its GDS, abstract and set-up script checks
     - PASS
   * - ``make check-abstract-test``, ``check-gds-test``,
       ``check-eco-accept-test``
     - each bad input rejected
   * - ``make liberty-check``
     - PASS, 514 ports compared

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The changes are in the flow only, and the RTL is that of release 1.0.

- A clock stage after routing (``make clock``) balances ``core_clk`` on the
  routed tree's extracted delays. It resized two level-3 clock buffers,
  ``clkbuf_3_0_0_core_clk_regs`` (BUFx12 to BUFx5, which delays the branch
  that held the earliest sinks) and ``clkbuf_3_3_0_core_clk_regs`` (BUFx12
  to BUFx12f, which speeds the far leaves that held the latest), and routed
  their four nets again. Skew went from 63 to 52 ps at SS and from 53 to
  46 ps at FF. Setup at SS went from +53.4 to +39.3 ps, since the worst
  path now starts on the delayed branch.
- The tree stage's and global route's clock checks print their figures
  without a verdict, since their estimates sit 11 to 44 ps off the routed
  delays (:doc:`grt_correlation`, :doc:`clock_tree`).
- The ECO round reads the SDC again after each SPEF, so its port budgets
  come from the routed arrivals, as sign-off's do. After its route it
  repairs slew and capacitance on its own extraction, and it fails when any
  pin is over a limit or setup or hold is negative at SS or FF. Its count
  of nets to route again counts every net it changed
  (:doc:`eco_acceptance`).
- ``runs/signoff.csv`` was recorded by ``signoff run ... --record`` on the
  build of this flow from the release 1.0 layout (:doc:`README`), since a
  release run compares figures and cannot record them. The release build
  rebuilt that layout, and its figures equal the recorded ones.

Release 1.0
-----------

Release 1.0 is commit 36662e8. Its flow is that of commits 5b0a5fd and
b3a0f42. It adds the records of the uninterrupted empty build and of the
seventh clock-tree attempt, whose change it reverts. A fresh clone of that
commit, with an empty build folder, ran::

    make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 8 --release"
    make views NUM_CORES=8
    make check-abstract-test check-gds-test

``make signoff`` ran 90.4 minutes, the platform derivation included. Its
sign-off run, ``signoff run signoff/erat.toml -j 8 --release``, gave
``SIGNOFF PASS erat: 30 passed; not applicable: frozen, antenna, levels,
faults``, with ``record`` comparing all 17 recorded figures with
``runs/signoff.csv`` (17 of 17), and its report marks the run as a release.
Its figures were setup +53.4 ps at SS and hold +12.0 ps at SS and +5.1 ps
at FF. Four-state, SLVT share, layer use and scan flush passed. The clock
check failed on ``core_clk`` skew at SS (63 ps against 59 ps), so ``make
signoff`` ended with a non-zero status after its last check. ``make views``
built every hand-off view and its GDS, abstract and set-up script checks
passed, and the bad abstract and the bad GDS were rejected.

Release 1.0 left ``core_clk`` skew at SS open (63 ps against 59 ps, best
62 ps in the run of commit 7f082fd), which release 1.1 closes. An earlier
release point, commit 79caca7, had the same flow, but a fresh clone of it
fails ``make check-abstract-test``, whose bad-input case was mended in
commit d500b2a. The commits after 36662e8 up to 770c8d5 change documents
and records only.
