Routing of the committed RTL
============================

The RTL of commit d1591a1 was taken from synthesis to GDS with the flow of
commit dede474, at 8 threads (``make final``). Two changes before this run
came from reading the first attempts, and one from a first route of this RTL.

Clock tree
----------

In the first tree the fill's two clock gates each had a three-level subtree
(128 and 124 flops). That subtree set the latency to which the tree builder
padded every other branch: 48 delay buffers, three to four of them at the
root of the register and gate trees. The tree hook now copies each of these
gates beside every group of up to eight of its flops within 30 um (43 copies),
so that every gated branch is one gate deep, and no delay buffer is inserted.
Macros hang on a buffer of their own fed from above the nearest leaf, where
they had slowed their leaf's 30 flops by 20 to 40 ps, and each clock port has
a BUFx16f beside its pin. Hold repair after the tree runs with a 10 ps margin.

=============================  ===============  ===============
project clock check, SS        first tree       this run
=============================  ===============  ===============
core_clk latest sink           418 ps           401 ps
core_clk skew                  102 ps           110 ps
delay buffers                  48               0
hold buffers after the tree    6,430 (20 ps)    2,203 (10 ps)
=============================  ===============  ===============

Both figures are from placement parasitics with the platform's clock wire
and miss the targets (300 ps and 59 ps). The routed figures are below.

Detailed route
--------------

The first detailed route of this RTL, with a placement density of 0.60, had
8,663 violations after its second iteration, 8,094 of them in the logic
between the macros, in the 10 um bins that the placer had packed to 50 to
55% (M3 shorts 2,755, M2 end-of-line keep-out 2,394). At a density of 0.45
the same logic spreads to about 40% a bin, and global route holds back more
of M3 (0.40 against 0.30). Of the M3 shorts that remained after the second
iteration of this run, 1,976 of 1,981 were against the supply: the via stacks
from the M2 rails to the M5 straps are 0.4 um wide on M3 and M4. The router
cleared them in its later iterations::

    [INFO DRT-0199]   Number of violations = 21844.
    [INFO DRT-0199]   Number of violations = 6369.
    [INFO DRT-0199]   Number of violations = 5709.
    [INFO DRT-0199]   Number of violations = 475.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Detailed route took 68 minutes at 8 threads (``5_2_route.log``).

Routed database
---------------

``make final`` reported at both corners with the flow's own extraction
(``6_report.log``)::

    final_corners: slow setup worst 3.1 ps, total 0.0 ps, 0 failing endpoints
    final_corners: slow hold worst 8.2 ps, total 0.0 ps, 0 failing endpoints
    final_corners: fast setup worst 359.2 ps, total 0.0 ps, 0 failing endpoints
    final_corners: fast hold worst -9.4 ps, total -23.0 ps, 7 failing endpoints

The whole sign-off (``signoff run signoff/erat.toml``, 49 minutes at 8
cores) then ran on this database before any ECO::

    SIGNOFF FAIL erat (not signed off): 25 passed; failed: slack, clocks, electrical, record

Every check of function, logic, layout and decks passed: bench, coverage,
mutants, gatesim, size, structure, crossings, equiv, rtl, placement, macros,
grid, routing, power, IR drop (2.10% on VDD and 2.08% on VSS, 14.7 mV beside
the back-tag macro), DRC and LVS. The misses were these::

    fail hold/func/FF: -0.009495 ns (at least 0), lookup0_req_data[1] to u_port0.request_access[1]$_DFF_P_/D; 8 of 11877 endpoints miss
    fail slew/func/SS: 5447 pins over; worst u_miss.walk_miss_data[22]$_SDFFCE_PP0P_/SE 133.7 ns (at most 0.32)
    fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
    fail slew/func/TT: 69.708 ps (at most 60), u_port0.request_access[1]$_DFF_P_/CLK; 17 of 4831 pins over
    error run: runs/signoff.csv has no row for erat: run once with --record, and commit it

The scan enable had no buffer tree. The tree hook lifts its case analysis and
runs repair_design, which then found only two other nets, and a session that
ran a check first found the 5,389 loads. The project's clock check on the
same database, with the flow's extraction::

    clock_tree: FAIL core_clk slow skew 66/59 insertion 302/300; core_clk fast skew 51/59 insertion 212/210

The latest 40 sinks were the flops of the fill's gate copies (294 to 302 ps at
SS), against 236 ps at the earliest and 250 to 260 ps for most. Hold, slew,
the scan outputs and these clock figures are repaired by the ECO below.

ECO round
---------

``make eco`` reads sign-off's SPEF of each corner, since it was extracted
from this database, and then

- lifts the case analysis of ``scan_enable`` and builds its buffer tree once a
  check has propagated the constants again (5,389 slew violations to 0 in the
  ECO's own session),
- upsizes the 45 copies of the fill's gates to ICGx2, which gave 291 ps and
  55 ps of skew at SS, and 208 ps and 47 ps at FF, in a trial session on
  sign-off's parasitics,
- gives the far half of every register leaf whose worst clock pin passes
  65 ps at SS a buffer of its own (only ``clknet_leaf_55``, 74.2 ps, 15 of 30
  loads),
- puts a BUFx4 beside each of the 14 ``scan_out`` pins that a chain's last
  flop drove,
- repairs hold with the 10 ps margin (184 hold buffers in its first attempt),
  places the new and resized cells with the others locked, and routes the
  nets whose pins changed again.

Its first two attempts stopped before routing (a routing-layer option that
this router no longer takes), so the round was run a third time with the
leaf and port fixes added. Placing and repairing added or resized 369
instances and left 286 nets to route again. Its detailed route fell from
4,120 violations after the first iteration to 10 and then to 1, where it
stayed for several iterations::

    [INFO DRT-0199]   Number of violations = 4120.
    ...
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 1.

The last violation cleared in a later iteration and the route ended at 0.
The ECO's own session then extracted the new wires::

    eco: after setup 20.1 ps (TNS 0.0), hold 6.0 ps, 8 slew and 0 capacitance violations

and its final report (``make eco``, ``6_report.log``) and the project's clock
check on its database gave::

    final_corners: slow setup worst 20.1 ps, total 0.0 ps, 0 failing endpoints
    final_corners: slow hold worst 28.9 ps, total 0.0 ps, 0 failing endpoints
    final_corners: fast setup worst 349.5 ps, total 0.0 ps, 0 failing endpoints
    final_corners: fast hold worst 6.0 ps, total 0.0 ps, 0 failing endpoints
    clock_tree: PASS core_clk slow skew 56/59 insertion 292/300; core_clk fast skew 48/59 insertion 210/210

The eight slew violations that the ECO's session still counts have not been
read. Sign-off has not run on the ECO's database, so its slack, clock slew,
electrical and record items stay open.
