First placement
===============

The block was placed at eight and then at six ways with the project's
floorplan, power grid, scan flop swap and stitch, and timing-driven global
placement at 8 threads. Both met setup at the slow corner with ideal clocks,
so no RTL change was needed for timing before the clock tree.

=====================  ===========  ===========
figure                 8 ways       6 ways
=====================  ===========  ===========
worst setup slack      +69.2 ps     +123.2 ps
total negative slack   0            0
core                   282.5 x      248.8 x
                       235.4 um     207.4 um
utilization            46.3%        45.7%
placed cells           58,575       45,904
SLVT cells             0            1
=====================  ===========  ===========

The six-way run's worst paths, from ``timing_place.rpt``::

    worst slack max 123.17
    u_miss.queue[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1112.57  989.41  123.17 (MET)
    u_miss.head_packet[77]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1112.08  985.59  126.48 (MET)

At eight ways the worst endpoints were the clock-gate enables of the valid
flops (``u_state.gen_set[199].u_valid_gate.u_cell/ENA``, +69 ps), fed by the
fill's set decoder. At six ways the worst path runs from the
``walk_miss_ready`` input into the miss queue (11 levels, with a fanout-14
OR2 costing 72 ps), then the fill's target-way choice (+155 ps), the 256-to-1
valid row select of port 1 (+163 ps) and the fill set decoder into the 256
valid clock-gate enables (+171 ps). The miss queue has since become a ring in
which ``walk_miss_ready`` only advances the head.

The floorplan check passed on both stages::

    check_floorplan: core 248.832 x 207.360 um, aspect 1.2000, die 250.992 x 211.680 um
    check_floorplan: utilization 45.91% (cells 6227.5 um2, macros 17460.2 um2)
    check_floorplan: VDD: 648 M7 straps, 648 reach both the north and the south die edge
    check_floorplan: chain lengths 317 317 318 317 317 318 317 317 318 317 317 318 317 317 318 68
    check_floorplan: PASS

Routability-driven placement was tried first and turned off: it ran 16
rounds of cell inflation without reaching its target, because the congestion
lies at the macros' pin edges, which inflation cannot relieve. Placement took
about 21 minutes of the 27-minute run, most of it in global placement.

The picture (``placed.png``, made by ``scripts/picture.tcl``) shows the
state array around the back-tag macro in the west band and middle band, and
the compare slices in the 20 um channels west of each macro.

Not checked at this stage: hold, clock tree, routing, IR drop and
everything after placement.

Placement of the committed RTL
------------------------------

The CI flow (``bash .ci/run`` in a fresh clone, 8 threads) placed commit
c59e2ef, which carries the RTL fixes found by the testbench and the model
checks and raises bank 1 so that its pins lie on the M4 tracks. Synthesis gave
43,775 cells, so the core shrank to 246.240 by 205.200 um. The whole CI run
took 39 minutes and passed every step (``6 passed, 0 failed``).

=====================  ===========
figure                 c59e2ef
=====================  ===========
worst setup slack      +104.8 ps
total negative slack   0
core                   246.240 x 205.200 um
utilization            46.2% at the floorplan, 46.1% placed
placed cells           42,315 and taps
SLVT cells             0
=====================  ===========

From ``make timing``::

    report_place: WNS 104.8 ps, TNS 0.0 ps, 0 failing endpoints
    report_place: macro read                      289.7 ps  u_bank0.gen_pair[2].u_sram.u_macro/rd_out[120] -> u_bank0.gen_pair[2].u_compare.candidate[0]$_DFF_P_/D
    report_place: walker inputs                   209.5 ps  walk_miss_ready -> u_miss.walk_miss_data[51]$_SDFFCE_PP0P_/D

``placed.png`` is this placement.
