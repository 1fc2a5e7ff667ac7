ECO 2: selector held in mode 3
==============================

Release 1.4 makes ECO 2 (:doc:`../doc/specification`, ECO 2: selector held
in mode 3) on ECO 1's routed database of the base with the spare reserve, in
the metal layers alone. The RTL and testbench changes are patches in eco/,
applied after ECO 1's to a copy under build/eco2. The stage is ``make eco2``.
Every run below is from the release build (:doc:`releases`, Release 1.4).

Plan
----

The patched RTL was synthesized with the base's settings. The plan
(flow/eco2_plan.py) first checked ECO 1's layout netlist against the
unpatched synthesis, then looked for a net of the selector's cone to
replace. Two candidates of one gate failed on fresh vectors, and the third
held:

.. code-block:: text

   eco2_plan: candidate net _21892_ at 1 pins, 1 gates, a function of u_config.mode[1] (truth table 0x2): fails on fresh vectors
   eco2_plan: candidate net _00070_ at 1 pins, 2 gates, a function of u_config.mode[0], u_config.mode[1] (truth table 0xb): holds on fresh vectors
   eco2_plan: the replaced net _00070_ is the inverted output of register u_config.mode[1]
   eco2_plan: checked on 65536 fresh vectors: the patched layout equals the patched synthesis at all 7221 compared points (16 scan outputs left out)
   eco2_plan: 5 replacements found; chosen: net _00070_ at 1 pins (_49513_/A), a function of u_config.mode[0], u_config.mode[1] (truth table 0xb), 2 spare gates (1 INVx1_ASAP7_75t_L, 1 NAND2x1_ASAP7_75t_L)

``_49513_`` is the XNOR2 that forms ``dueling`` from both mode registers'
inverted outputs. Its A pin now reads ``NAND2(~mode[0], mode[1])``, which is
``mode[0] | ~mode[1]``, so the XNOR2 gives 1 in mode 0 alone.

The plan script proves the rewired cones by a SAT miter before it writes
the plan:

.. code-block:: text

   eco2_plan: proved by a SAT miter: the patched layout equals the patched synthesis at 10 points (10 changed, 10 reached from the rewired pins), cones of 157 and 137 gates

Edit and route
--------------

.. code-block:: text

   eco2_edit: 896 free spare cells
   eco2_edit: spare group 39 at 8.6 um (Manhattan) from the replaced pins
   eco2_edit: gate 0 INVx1_ASAP7_75t_L is spare spare_39_inv_0 at 147.960 162.540 um
   eco2_edit: gate 1 NAND2x1_ASAP7_75t_L is spare spare_39_nand2_0 at 148.932 162.540 um
   eco2_edit: _49513_/A moves from _00070_ to eco2_net_1
   eco2_edit: net _00070_ is routed again; its old wires were on M1 M2 M3 M4
   eco2_edit: net _01699_ is routed again; its old wires were on M1 M2 M3
   eco2_edit: net spare_low_39 is routed again; its old wires were on M1 M2 M3
   eco2_edit: 2 spare cells used, 5 nets to route: _00070_ _01699_ eco2_net_0 eco2_net_1 spare_low_39
   eco2_edit: window 124.0 142.5 174.6 193.3 um
   eco2_edit: 49102 nets held as fixed shapes, 835530 cells outside the window removed
   eco2_edit: the route leaves 0 violations
   eco2_edit: new wires 40.1 um on M1 M2 M3 M4, vias VIA12 VIA23 VIA34
   eco2_edit: 5 nets' wires copied into .../eco2/6_1_fill.odb

No old wire of the five nets reached M5 or above, and neither did a new one.
By the logs' times, the edit took 15 s, the crop 45 s, the scratch route
1.9 minutes (57 s of it detailed routing), the splice 13 s, and the final
report and GDS 7 minutes.

The final report at both corners equals ECO 1's, since the rewired path is
far from critical:

=====================  ==========  ==========
figure                 ECO 1       ECO 2
=====================  ==========  ==========
SS setup, worst        +63.1 ps    +63.1 ps
SS hold, worst         +26.4 ps    +26.4 ps
FF setup, worst        +351.7 ps   +351.7 ps
FF hold, worst         +0.7 ps     +0.7 ps
=====================  ==========  ==========

.. image:: eco2.png

The picture (``make eco2-picture``) shows the window with the two used
spares and the five nets.

Sign-off
--------

The first release build compared the layout with the fresh synthesis of
the twice-patched RTL, and ``equiv`` failed on one register:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 344 s
           error registers: 1 of 4829 registers' next states are undecided: u_fill.fill_entry[14]

``fill_entry[14]`` is the translation parity bit of the fill's new entry, an
XOR of the 52 translation bits after the page-size selection, and ECO 2 does
not reach it. ABC lays out unchanged logic afresh on every run: the fresh
synthesis came out 1,100 cells smaller than ECO 1's (43,694 against 44,794
in synth_stat.txt) from a change of two lines, and its parity tree is
associated differently from the layout's, which comes from ECO 1's
synthesis. Sign-off's proof (``&fraig -x``, ``&sat`` with conflict limits)
left that XOR miter undecided, with ``patience = 4`` as well.

Sign-off now compares the layout with an incremental synthesis (``make
eco2-incremental``): ECO 1's synthesized netlist with the cones of the ten
changed registers taken from the fresh synthesis, 69 cells removed and 137
copied. Before it is written it must equal the fresh synthesis at every
compared point on fresh vectors, and ECO 1's own synthesis fails that check
at the ten selector registers (``make check-eco2-incremental``):

.. code-block:: text

   eco2_plan: incremental synthesis: 69 cells of ECO 1's synthesis removed, 137 copied from the patched synthesis, 10 registers rewired
   eco2_plan: checked on 65536 fresh vectors: 1_2_yosys_incremental.v.tmp equals the patched synthesis at all 7237 compared points

The unchanged logic of the reference thus rests on ECO 1's synthesis and on
these vectors, not on a proof against the fresh synthesis. ``rtl`` compares
the final netlist with the twice-patched RTL itself.

In the release build (:doc:`releases`, Release 1.4), ``signoff run
signoff/erat_eco2.toml -j 8 --release`` after a record run of its own took
34 minutes and passed:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS erat_eco2: 31 passed; not applicable: antenna, levels, faults

``equiv`` proved all 4,829 registers and 201 outputs. ``frozen`` found 0
changes to the ports, pins, pin order, outline, clock tree, base layers, M7
and V6, and the goals 0 cells added, removed, moved or resized and 5 nets
routed again. ``rtl`` proved 5,287 of 5,301 registers, every output and
every macro input equal to the twice-patched RTL, and the other 14 (the
compare stages' parity errors) rest on 20,000 random cycles. Setup at SS is
+63.1 ps, hold +26.4 ps at SS and +0.7 ps at FF, as for ECO 1.

The project's checks on the ECO 2 database passed: SLVT 1.6% (753 of
47,065 standard cells), clock skew 54 / 55 ps and insertion 263 / 193 ps at
SS / FF, 0 shapes on the reserved M7 tracks, 16 of 16 scan chains, the
reserve with its two used spares listed (``spare_reserve: 56 groups, 896
spare cells, 2 used by a change, 894 free``), the reserve check's failure
on the same database without that list, and the four-state check of ECO 2's
RTL, all in the same make.

Views
-----

``make eco2-views`` and ``make eco2-liberty-check`` passed
(runs/liberty_check_eco2_tables.txt). ECO 2's abstract equals ECO 1's and
the base's line for line, and its Liberty views differ from ECO 1's by less
than 0.006 ps (:doc:`../doc/integration`, Release 1.4).
