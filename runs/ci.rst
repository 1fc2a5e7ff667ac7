Continuous integration runs
===========================

The test command ``bash .ci/run`` pins the flow at 8 threads and gives the
other steps the remaining 7 of the machine's 15 cores. Its steps are listed
in *Commands and continuous integration*, section Continuous integration.
This record holds the step times of the runs made while the CI was taken
from serial to parallel, and the whole runs of later commits.

Serial and parallel CI
----------------------

Each of the four runs below was made in a fresh clone and shared the
machine with other work. The first is the previous CI with coverage added,
the second the parallel CI at lowered thread counts, the third the parallel
CI before the grid checks left ``flow/ci_checks.tcl``, and the last the
present CI.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - threads
     - load beside it
   * - serial
     - 40c4b90
     - 4 for every step
     - another 8-thread flow and other jobs
   * - parallel, lowered
     - f8a0928
     - flow 3, function ``-j 2``, early ``-j 1``
     - another 8-thread flow and other jobs
   * - parallel
     - 8e2034e
     - as above
     - none at the start, another 8-thread flow (clock tree, global route)
       from 5.5 minutes in
   * - parallel, grid apart
     - e24d13b
     - as above
     - none at the start, other jobs from 3 minutes in and another 8-thread
       flow (an ECO round) from 5 minutes in

The one-minute load average, the run's own threads included, was 5.4 to
12.2 in the serial run, 7.9 to 12.9 in the lowered one, 1.7 to 10.0 in the
third and 0.8 to 12.5 in the last. In the first two clones the floorplan
check was set to expect the lowered ``NUM_CORES``.

.. list-table::
   :header-rows: 1

   * - step
     - serial (40c4b90)
     - parallel, lowered (f8a0928)
     - parallel (8e2034e)
     - parallel, grid apart (e24d13b)
   * - function checks and coverage
     - 383 s
     - 676 s
     - 292 s
     - 312 s
   * - synthesis
     - 277 s
     - 270 s
     - 276 s
     - 322 s
   * - floorplan
     - 194 s
     - 212 s
     - 174 s
     - 221 s
   * - placement
     - 789 s
     - 859 s
     - 838 s
     - 799 s
   * - checks on the placed design
     - 238 s with the grid
     - 250 s with the grid
     - 261 s with the grid
     - 58 s
   * - floorplan and scan targets
     - 23 s, then 16 s again
     - 25 s
     - 28 s
     - 21 s
   * - early sign-off on the placed design
     - 108 s
     - 277 s
     - 131 s
     - 125 s
   * - power grid of the placed design
     - in the placed checks
     - in the placed checks
     - in the placed checks
     - 77 s
   * - four-state simulation
     - 3 s
     - 3 s
     - 2 s
     - 3 s
   * - whole run
     - 2,035 s (33.9 min)
     - 1,619 s (27.0 min)
     - 1,550 s (25.8 min)
     - 1,467 s (24.5 min)

In the serial run every step waited for the one before. In the others the
function checks and the four-state simulation ran beside the flow, and the
steps on the placed database beside each other. ``check_power_grid`` on VDD
and VSS took 150 to 170 s of the placed checks, measured apart on the
database of the third run. The placed checks were the step that the run
waited for last, so the grid check was moved to ``flow/ci_grid.tcl``. In
the last run early sign-off was the longest step after placement.

In these four runs the ``lock`` check failed, in the function checks and in
early sign-off, because the branch's copy of the locked limits still lacked
the die-area goal. Every other check passed.

Whole runs of later commits
---------------------------

Each run below was made on a fresh clone with an empty ``HOME`` (``env
HOME=$(mktemp -d) bash .ci/run``) and passed all 8 steps. The run of commit
d500b2a was the first on the present build machine, which replaced the one
of the runs before it.

.. list-table::
   :header-rows: 1

   * - commit
     - whole run
     - flow through global placement
     - function checks with coverage
     - placed checks
     - floorplan targets
     - early sign-off
     - grid
   * - fe6a77c
     - 1,638 s (27.3 min)
     - 1,515 s
     - 332 s
     - 64 s
     - 30 s
     - 123 s
     - 83 s
   * - d500b2a
     - 778 s (13.0 min)
     - 713 s
     - 183 s
     - 26 s
     - 16 s
     - 65 s
     - 49 s
   * - 5d346ab
     - 521 s (8.7 min)
     - 479 s
     - 146 s
     - 19 s
     - 9 s
     - 42 s
     - 30 s
   * - eb3927c (release 1.1)
     - 686 s (11.4 min)
     - 622 s
     - 193 s
     - 30 s
     - 13 s
     - 64 s
     - 46 s

The run of fe6a77c shared the machine with an 8-thread detailed route of
the sign-off build and with a single-threaded early sign-off. The run of
d500b2a shared it with the last single-threaded check of a sign-off run,
and the run of 5d346ab was made on a quiet machine. The run of eb3927c shared
it with the release build's synthesis and placement (:doc:`releases`).

The run of commit 5276774 has a ninth step, the ECO 1 patches and bench
(``make eco1-src`` and ``signoff run signoff/erat_eco1.toml --only
lock,design,bench -j 1``), beside the flow, and the function checks run at
5 jobs. It passed all 9 steps in 666 s (11.1 min): flow through global
placement 620 s, function checks with coverage 184 s, ECO 1 bench 80 s,
placed checks 23 s, floorplan targets 10 s, early sign-off 46 s, grid 34 s.
It shared the machine with the release 1.2 build's routing and clock stage
(8 threads). The commits after it change records and documents only.

The whole run is the flow through placement and the early sign-off after
it. The flow through placement took 21.5 and 22.4 minutes in the runs of
8e2034e and e24d13b, and 11.9 and 8.0 minutes in those of d500b2a and
5d346ab on the present machine. More threads do not shorten placement,
because global placement keeps about two cores busy (172% and 218% CPU in
those runs).

CI with the derivative
----------------------

Commit 4835012 added the derivative's steps (its flow through global
placement at 2 threads beside the base's flow, its bench and its early
sign-off) and a first step that derives the platform. Its CI, run in a fresh
clone with an empty ``HOME``, passed all 13 steps in 16.3 minutes (21:52 to
22:09), sharing the machine with the release builds' routing and a scratch
run of the clock stage.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - flow through global placement
     - 716
   * - function checks and coverage (3 jobs)
     - 338
   * - ECO 1 patches and bench
     - 93
   * - checks on the placed design
     - 32
   * - floorplan and scan targets
     - 16
   * - early sign-off on the placed design (2 jobs)
     - 98
   * - power grid of the placed design
     - 47
   * - erat8 flow through global placement (2 threads)
     - 886
   * - erat8 early sign-off on the placed design
     - 92
   * - erat8 patches and bench
     - 95

CI of release 1.4
-----------------

A fresh clone of commit b95b3ea, run with an empty ``HOME`` beside the
release build's placement and routing, ended with 14 passed and 1 failed in
32 minutes: the placed checks stopped on ``check_setup: Warning: There are
56 unclocked register/latch pins``, the spare flops' tied clock pins. The
placed checks now take those pins, and only those, each listed by name
(commit ed2fe7c). A fresh clone of commit 5ef3f61, run the same way beside
the derivative's clock stage, passed all 15 steps in 35 minutes, the ECO 2
step (patches, bench, the patched bench's failure on ECO 1's RTL and the
plan's checks with their three bad inputs) taking 926 s of it. The flow
through global placement took 1,197 s and the derivative's 1,562 s, both
slowed by the route beside them.

A fresh clone of commit e7b044f, which adds the incremental synthesis of ECO
2 and its check to the ECO 2 step, was run with an empty ``HOME`` beside the
release build's ``erat8`` sign-off and ``make eco2-masks``. All 15 steps
passed in 19 minutes. The ECO 2 step took 532 s, the flow through global
placement 607 s and the derivative's 824 s.
A fresh clone of commit 5e3601f, with the release records, passed all 15
steps in 18 minutes with the machine otherwise idle.
