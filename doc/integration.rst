Integration notes
=================

``erat`` is placed once in every core as a hard block on the seven-layer stack.
It is built with six ways. Its die is 248.400 by 209.520 um, around a core of
246.240 by 205.200 um. The lookup ports and the segment invalidation face the
load-store unit and the core on the west edge, the table-walker channels face
north, and the fabric channel faces east. The ports and their cycle-level
behaviour are specified in :doc:`interface`, and the block's organization in
:doc:`specification`.

Placement
---------

The block is placed without rotation. Its x origin must lie on the top level's
0.064 um M7 grid, so that the block's M7 tracks are tracks of the top level
and its reserved tracks line up with the top level's routing. Signal pins are
on M4 and M6 on the west and east edges and on M5 on the north edge. No pin is
on M7.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
   * - ``core_clk``
     - west
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``fabric_clk``
     - east
     - 1.667 ns (600 MHz), asynchronous to ``core_clk``
     - 10 ns

``fabric_clk`` clocks only the write side of the page-invalidation FIFO. Every
signal between the two domains crosses inside the block, through the FIFO's
Gray-coded pointers or a reset synchronizer, and every port is registered
beside its pin. No timing path therefore runs through the block from a port of
one clock to a port of the other, and the top level treats the two clocks as
asynchronous. Both clocks must run while either reset is asserted, and both
must run in ``shift``.

The insertion delay of each clock inside the block is held within the
clock-tree targets of :doc:`specification`, section Targets. The Liberty model
gives the built value, against which the top level balances its own tree.

Resets
------

``core_rst_n`` enters on the west edge and ``fabric_rst_n`` on the east. Both
are active low and may be asserted at any time. ``core_rst_n`` must stay low
for at least 8 core cycles and ``fabric_rst_n`` for at least 4 fabric cycles,
as :doc:`interface`, section Resets, requires. The longer core reset lets the
fabric side drop ``fabric_inval_ready`` and empty its side before the core
logic leaves reset. Each reset is synchronized inside the block, and no port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what the block does
     - what the neighbours must do
   * - core
     - Clears every entry, the miss tracker, the fill and sweep engines, the
       configuration registers and both sides of the crossing. Lookups in
       flight get no result. A fabric packet accepted in the 2 to 3 fabric
       edges that the fabric side takes to see the core reset is discarded.
       The read side of the crossing waits for the fabric side's
       acknowledgment of the reset, so ``fabric_inval_ready`` rises about 9
       fabric cycles after the core leaves reset.
     - The table walker and the source of segment invalidations must be reset
       by the same core reset, so that nothing sent before it is answered
       after it. The fabric need not resend a discarded packet, because every
       entry is cleared.
   * - fabric
     - Empties both sides of the crossing and performs an invalidate-all,
       which covers any invalidation lost with the FIFO.
       ``fabric_inval_ready`` stays low until both sides are out of reset.
     - Nothing beyond running both clocks. The load-store unit sees misses
       until the entries are refilled.

Neighbours
----------

The table walker must meet these rules:

- It answers each miss request exactly once, with one fill or one fault, and
  never sends a second packet for one miss ID before the first is accepted.
- The thread, partition and EA of a fill equal those of the miss request that
  it answers.
- It reports a faulting walk to the core itself. The fault packet only frees
  the miss ID, and the block sends nothing to the core for it.
- It must not make ``walk_miss_ready`` depend on ``walk_fill_ready``. The
  block holds ``walk_fill_ready`` low while a configuration reply waits on
  ``walk_miss``, and a walker that waits for its fill before it takes a miss
  request deadlocks.

The load-store unit holds a request until it is accepted, takes every result
in the cycle in which it is valid (a result has no ready), and replays a
lookup that missed. The source of segment invalidations holds each one until
it is accepted, and a second one waits for the ``segment_inval_done`` pulse of
the first.

Port budgets
------------

Each budget below is the input and output delay outside the block, measured
from the clock edge at the block's pin. The rest of the period belongs to the
block.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside the block
   * - ``lookup0_*``, ``lookup1_*``
     - west
     - ``core_clk``
     - 470 ps
   * - ``segment_inval_*``
     - west
     - ``core_clk``
     - 470 ps
   * - ``walk_fill_*``, ``walk_miss_*``
     - north
     - ``core_clk``
     - 530 ps
   * - ``fabric_inval_*``
     - east
     - ``fabric_clk``
     - 830 ps
   * - ``scan_*``
     - west
     - both, in ``shift``
     - set by the shift constraints

M7 reservation and supply
-------------------------

M7 tracks of the block lie at x = 0.016 + 0.064 n um from its origin. Every
track with n divisible by 3 is reserved for the top level across the whole
block. These tracks hold no shape of the block, and the abstract leaves them
open. The other M7 tracks over the block carry its supply straps and signal
wires and are closed to the top level.

The block's M7 straps are its supply pins. They are 0.032 um wide, with VDD on
tracks with n mod 3 = 1 and VSS on the neighbouring track with n mod 3 = 2, a
pair every six tracks across the core. Because there is no layer above M7, the
top level must connect every strap, for both rails, where it crosses the north
and south edges. The block's IR figures are computed with those strap ends as
the only sources. The macros draw most of their current near the edges, because
each bank lies against one of them.

.. list-table::
   :header-rows: 1

   * - load (estimate)
     - power
   * - entry macros of bank 0, from the south edge
     - 12 mW
   * - entry macros of bank 1, from the north edge
     - 12 mW
   * - back-tag macro, from both edges
     - 1 mW
   * - logic, from both edges
     - 20 mW

The macro power and the logic power are assumed figures. The sign-off IR check
takes the cells' power from the workload's activity instead.

The static drop of the block is at most 3% of the supply per rail, counted from
its strap ends. With the loads above the grid's drop is estimated within that
limit in :doc:`specification`, section Power grid and the M7 reservation, and
it has not been measured. The top level's drop up to the strap ends adds to it,
so the top level must hold its own drop at the strap ends within the chip's
budget less the block's 3%.

Hand-off views
--------------

``make views`` builds the hand-off views from the routed database.

.. list-table::
   :header-rows: 1

   * - view
     - use at the top level
   * - GDS
     - the layout on the seven-layer stack, with no shape above M7
   * - LEF abstract
     - placement and routing, with the outline, the pins, the M7 straps as
       supply pins and the reserved M7 tracks left open
   * - Liberty
     - timing of the block at the sign-off corners
   * - netlist
     - Verilog of the routed block with its scan chains
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the block's constraints in ``func`` and ``shift``
   * - technology set-up script
     - derives the seven-layer technology from the installed kit
       (``scripts/platform/derive.tcl KIT_DIR OUT_DIR TOP_LAYER``)
   * - layer-use report
     - the shares of M5, M6 and M7 taken by the grid, the reservation and
       signal wire

The macros have only a typical timing view, and each Liberty figure for a path
through a macro is an estimate.

Scan
----

The block has 16 scan chains with ``scan_in[15:0]``, ``scan_out[15:0]`` and
``scan_enable`` on the west edge. Chain 15 holds the flops of the fabric domain
and shifts on ``fabric_clk``. Chains 0 to 14 hold the core domain and shift on
``core_clk``. ``scan_enable`` is 1 in ``shift`` and 0 in ``func``, and it is
also the test enable of every clock gate. In the placed block chains 0 to 14
hold 317 or 318 flops each and chain 15 holds 68.

Open items
----------

- The routed block before its ECO round missed hold at FF by 9.5 ps, the
  clock-pin slew at TT on one leaf (69.7 ps against 60), and the project's
  skew and insertion targets of ``core_clk`` by 2 to 7 ps. The scan enable had
  no buffer tree and 14 ``scan_out`` ports had no buffer. The ECO round
  repairs these and is not signed off yet.
- Power on the workload at TT was 53.2 mW, 42.8 mW of it in the macros,
  whose figures are estimates from their typical view and the specification's
  macro power. Static IR drop was 2.10% on VDD and 2.08% on VSS.
- The Liberty figures for paths through the macros rest on the macros' typical
  view.
