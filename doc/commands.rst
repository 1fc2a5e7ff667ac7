Commands and continuous integration
===================================

``erat`` is built by make from the top of the checkout, with each stage of
the flow started from the saved database of the stage before. ``build/``
holds every generated file and is never committed. The test command is
``bash .ci/run``.

Commands
--------

The targets below build the base level ``erat``. Those of one level build
the derivative ``erat8`` as well, as described under `Levels`_.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``bash .ci/run``
     - the test command, described under `Continuous integration`_
   * - ``make platform``
     - the seven-layer platform derived from the kit's asap7 platform into
       ``build/platform/asap7_7m`` and checked, once for both levels
   * - ``make synth floorplan place``
     - the flow, each stage from the saved database of the stage before
   * - ``make cts grt route final``
     - clock tree, global and detailed route, fill, final report and GDS, in
       the variant ``layout``. The tree's figures on placement estimates and
       on global routes are printed without a verdict.
   * - ``make clock``
     - the clock stage (``flow/clock_balance.tcl``, ``flow/clock_eco.tcl``).
       ``core_clk`` is balanced on the routed layout's extracted delays by
       resizing named clock buffers, the changed nets are routed again and
       extracted, and the clock check reads the tree before and after at SS
       and FF. When the detailed route stops with DRT-1231, the round is run
       once more in a new session with the wires of the nets of the pins
       that the route named removed.
   * - ``make eco``
     - one ECO round (``flow/eco.tcl``) on the clock stage's routed database
       and its SPEF, with the SDC read again after each SPEF. After its
       route it repairs slew and capacitance on its own extraction in at
       most two passes, and it fails when any pin is over a limit or setup
       or hold is negative at SS or FF (``flow/eco_accept.tcl``). It stops
       if the clock-tree stage left its scan and fill-gate repairs undone.
       When the detailed route stops with DRT-1231, the round is run again
       in a new session, first with the wires of the named pins' nets
       removed, then with every signal wire but the clock nets' removed. The
       pins are read from the route's messages, which are held and printed
       after the route because the Tcl error carries only the code.
   * - ``make check-eco-accept-test``
     - the ECO round's acceptance on its own database with four drivers
       weakened (``tests/cases``), which it must reject
   * - ``make signoff``
     - every level built and signed off in one make of four jobs that goes
       on past a failure: ``signoff-level`` (the base), ``signoff-eco1``,
       ``signoff-eco2`` and ``signoff-erat8``. The platform is derived
       before they start. A detailed route or a sign-off run first takes one
       of two heavy slots (``scripts/heavy_slot.sh``, locks in
       ``build/locks``), since each takes 15 to 18 GB. The flow's own make
       runs one goal at a time. A release is ``make signoff SIGNOFF_RECORD=1
       SIGNOFF_ARGS="-j 8 --release"``: a release run compares its figures
       with runs/signoff.csv and refuses ``--record``, so each level's
       figures are first written by a run of their own (``--record --only``
       the checks that make them, into ``build/signoff/LEVEL_record``).
   * - ``make signoff-level``
     - one level (``LEVEL``) built to the ECO round's GDS, then ``signoff run
       signoff/$(LEVEL).toml $(SIGNOFF_ARGS)`` into
       ``build/signoff/$(LEVEL)`` and the project's own checks
       (``check-fourstate``, ``check-slvt``, ``check-clock``,
       ``check-layers``, ``check-scan``). Every one runs, and a failure of
       any fails the target.
   * - ``make views``
     - LEF abstract, netlists and SPEF, then Liberty for each corner in its
       own session on that SPEF, GDS, picture and layer-use report, and the
       hand-off checks below
   * - ``make check-abstract``, ``check-gds``, ``check-derive``
     - the abstract held to the floorplan's pins, straps and M7 reservation,
       with a pin-access trial. The GDS held to the layer plan. The
       technology set-up script run alone into a scratch folder.
   * - ``make check-abstract-test``, ``check-gds-test``
     - the abstract and GDS checks on bad inputs made from the good views,
       which they must reject
   * - ``make liberty-check``
     - the Liberty views against the block's own timing on the same netlist
       and SPEF, rewriting the tables of the Liberty record
   * - ``make eco1-src``
     - copies of ``rtl/``, ``tb/`` and ``design.json`` under ``build/eco1``
       with ECO 1's patches applied (``src``: both, ``bench_only``: the
       testbench's alone)
   * - ``make eco1-bench-base``
     - the patched testbench on the release 1.1 RTL, which must fail
   * - ``make eco1``
     - ECO 1 (``flow/eco1_cone.py``, ``flow/eco1.tcl``) on the ECO round's
       routed database. The patched RTL is synthesized with the base's
       settings, the counters' new fan-in cones are copied in with every
       start cell locked, the old cones' dead gates are removed, the changed
       nets are routed, and the round's acceptance is run. Every change is
       logged in ``eco1_changes.txt``.
   * - ``make signoff-eco1``
     - ``signoff run signoff/erat_eco1.toml $(SIGNOFF_ARGS)`` and ``make
       check-eco1``, the project's checks on the ECO database
   * - ``make eco1-views``, ``eco1-liberty-check``
     - the hand-off views of the ECO'd block and their checks, as ``make
       views`` and ``make liberty-check``
   * - ``make eco2-src``, ``eco2-bench-base``, ``eco2-bench``
     - copies under ``build/eco2`` with ECO 1's and ECO 2's patches
       (``src``) and with ECO 1's RTL and both testbench patches
       (``bench_only``); the patched bench on ECO 1's RTL, which must fail;
       the bench, mutants and coverage on the twice-patched copy
   * - ``make eco2``
     - ECO 2 in metal alone on ECO 1's routed database. ``flow/eco2_plan.py``
       finds the points that the patched synthesis changes and the smallest
       rewiring of the layout's netlist built from spare gates, checked on
       fresh vectors and proved on the changed cones by a SAT miter.
       ``flow/eco2_edit.py`` takes its spares from the nearest group that
       holds them, rewires them, routes the changed nets up to M6 in a
       cropped scratch copy where every other net is fixed, and splices the
       wires in. The stage stops on a held layer in a destroyed or new
       wire, a route with violations, or a negative slack in its final
       report. The change is logged in ``eco2_changes.txt``.
   * - ``make eco2-incremental``
     - the incremental synthesis that ECO 2's sign-off compares with: ECO
       1's synthesized netlist with the changed registers' cones from the
       patched synthesis, checked equal to the patched synthesis on 65,536
       fresh vectors at every compared point
   * - ``make signoff-eco2``
     - ``signoff run signoff/erat_eco2.toml $(SIGNOFF_ARGS)`` and ``make
       check-eco2``, the project's checks on ECO 2's database
   * - ``make eco2-views``, ``eco2-liberty-check``, ``eco2-picture``
     - ECO 2's hand-off views and their checks, and the picture of its
       window (runs/eco2.png)
   * - ``make check-eco2-plan``
     - the plan on both ECOs' synthesized netlists, which must hold and be
       proved, and three bad inputs (``tests/cases``), each of which must
       stop it at its own check
   * - ``make check-eco2-incremental``
     - the incremental synthesis, and ECO 1's synthesis in its place, which
       must fail the check at the ten selector registers
   * - ``make check-spares-final``, ``check-spares-final-test``
     - the spare reserve of a level's final database against its placement
       (``scripts/checks/spare_reserve.py``), and ECO 2's database without
       its list of used spares, which must fail
   * - ``make model``
     - the Murphi models (outside CI)
   * - ``make check-floorplan``
     - floorplan, pin, macro, reservation and scan targets on the floorplan
       and placed databases, and the spare cells on the placed one
   * - ``make check-floorplan-test``, ``check-spares-test``
     - the floorplan check on a bad floorplan, and the placed check on a
       placement without spare cells, on one with a damaged reserve and on
       one with the reserve laid out again at a 45 um pitch (from
       ``SPARES_ODB``, by default the placed database), which they must
       reject
   * - ``make spare-fit``
     - ECO 1's patched cones (``ECO1_PLAN``) mapped onto the spare gates and
       proved equal, and the spare groups of ``SPARES_ODB`` within 30 um of
       the cells that ECO 1 added (``ECO1_CHANGES``)

Levels
------

The make variable ``LEVEL`` names the level that the flow builds. It is
``erat`` by default, the six-way block. ``LEVEL=erat8`` builds the
eight-way derivative from its own source copy in folders of its own, so the
two levels can run side by side. The seven-layer platform serves both.

.. list-table::
   :header-rows: 1

   * - level
     - sources
     - flow, views and checks
     - sign-off
   * - ``erat``
     - ``rtl/``, ``tb/``, ``design.json``
     - ``build/flow``, ``build/views``, ``build/checks``
     - ``signoff/erat.toml`` into ``build/signoff/erat``
   * - ``erat8``
     - ``build/erat8/src``
     - ``build/flow_erat8``, ``build/views_erat8``, ``build/checks_erat8``
     - ``signoff/erat8.toml`` into ``build/signoff/erat8``

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make erat8-src``
     - copies of ``rtl/``, ``tb/`` and ``design.json`` under
       ``build/erat8/src`` with ``eco/erat_eco1_rtl.patch``,
       ``eco/erat_eco1_tb.patch``, ``eco/erat8_ways.patch`` and
       ``eco/erat8_tb.patch`` applied in that order. The copy's
       ``design.json`` names the patched files.
   * - ``make erat8-STAGE``
     - ``make LEVEL=erat8 STAGE`` after ``make erat8-src``, for any target of
       one level (``synth``, ``place``, ``cts``, ``grt``, ``route``,
       ``final``, ``clock``, ``eco``, ``views``, ``power-sources``,
       ``check-floorplan``, ``timing``, ``signoff-level`` and the
       ``check-`` targets)
   * - ``make signoff-erat8``
     - ``make LEVEL=erat8 signoff-level`` after ``make erat8-src``, the
       derivative's sign-off and the project's checks

Continuous integration
----------------------

``bash .ci/run`` is the test command. It runs from a clean checkout with an
empty ``HOME`` and needs only the tools that the README lists under Tools,
which its first step looks up. The base's flow is pinned at 8 threads, so
its runs repeat exactly. The other 7 of the machine's 15 cores take the
erat8 flow (2 threads, since its global placement keeps about two cores
busy), the function checks (3 jobs), the four-state simulation (one) and the
ECO 1 bench (one), whose core then takes the erat8 bench. After the base's
flow, its early sign-off (2 jobs) and the grid checks (one thread a net) run
beside the placed checks (8 threads), the erat8 bench and the rest of the
erat8 flow, 15 threads in all. The erat8 early sign-off (3 jobs) follows
once those steps are done and the erat8 flow is collected.

Steps that run beside others are started in the background and waited for
by process ID before their logs and results are printed. A sign-off step
passes when the command exits with status 0 and its last line is a
``SIGNOFF PASS``, ``OPEN`` or ``PARTIAL`` verdict.

.. list-table::
   :header-rows: 1
   :widths: 22 48 8 22

   * - step
     - command
     - threads
     - starts
   * - installed tools
     - a look-up of each tool
     - 1
     - first
   * - seven-layer platform
     - ``make platform``
     - 8
     - after the tools
   * - function checks and coverage
     - ``signoff run signoff/erat.toml --only
       lock,design,bench,mutants,coverage -j 3``
     - 3
     - beside the flows
   * - four-state simulation
     - ``make check-fourstate``
     - 1
     - beside the flows
   * - ECO 1 patches and bench
     - ``make eco1-src``, then ``signoff run signoff/erat_eco1.toml --only
       lock,design,bench -j 1``
     - 1
     - beside the flows
   * - ECO 2 patches, bench and plan
     - ``make eco2-src``, ``signoff run signoff/erat_eco2.toml --only
       lock,design,bench -j 1``, the same on ``-D copy=bench_only``, which
       must fail, ``make check-eco2-plan NUM_CORES=2`` and ``make
       check-eco2-incremental``
     - 1
     - once the ECO 1 bench is collected
   * - flow through global placement
     - ``make place NUM_CORES=8``
     - 8
     - after the platform
   * - erat8 flow through global placement
     - ``make erat8-place NUM_CORES=2``
     - 2
     - beside the base's flow
   * - erat8 patches and bench
     - ``make erat8-src``, then ``signoff run signoff/erat8.toml --only
       lock,design,bench -j 1``
     - 1
     - once the ECO 1 bench is collected
   * - checks on the placed design
     - ``make ci-flow NUM_CORES=8`` (``flow/ci_checks.tcl``)
     - 8
     - after placement
   * - floorplan, scan and spare-cell targets
     - ``make check-floorplan check-floorplan-test check-spares-test
       NUM_CORES=8``
     - 2
     - after the placed checks
   * - early sign-off on the placed design
     - ``signoff run signoff/erat.toml --early
       build/flow/results/asap7/erat/base/3_place.odb -j 2``
     - 2
     - after placement
   * - power grid of the placed design
     - ``make -j 2 ci-grid`` (``flow/ci_grid.tcl`` for VDD and for VSS)
     - 2
     - after placement
   * - erat8 early sign-off on the placed design
     - ``signoff run signoff/erat8.toml --early
       build/flow_erat8/results/asap7/erat/base/3_place.odb -j 3``
     - 3
     - after the erat8 flow and the base's placed steps

Every step ends with a line ``=== STEP: passed (N s)`` or ``=== STEP:
FAILED (N s)``, and the last line counts the steps that passed and failed.
Any failed step makes the exit status non-zero. When the base's flow fails,
the four steps on its placed database are counted as failed without
running, because their makes would start the flow again. When the erat8
flow fails, its early sign-off is counted as failed in the same way. The
function checks, the four-state simulation and the ECO 1 bench are
collected before the placed database's steps start.

The step times of CI runs are recorded in the run record *Continuous
integration runs* (runs/ci.rst). The run of commit 5276774 recorded there
predates the platform and erat8 steps, and passed all 9 of its steps in
666 s.
