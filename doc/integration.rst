Integration
===========

``erat`` is placed once in every core as a hard block on the seven-layer
stack. Its lookup ports and the segment invalidation face the load-store unit
on the west edge, the table-walker channels face north, and the fabric channel
faces east. Its supplies enter only through the ends of its M7 straps on the
north and south edges, and every third M7 track across it belongs to the top
level. The ports and their behaviour cycle by cycle are specified in
:doc:`interface`, and the block's organization in :doc:`specification`.

The figures of these notes come from signed-off builds, their sign-off
runs (SIGNOFF PASS) and the hand-off views that ``make views`` built from
them, on which the abstract, GDS and set-up script checks passed. Each
figure names its database. The clock latency and Liberty figures come from
the ECO database of the release 1.1 build (commit eb3927c), and the rest
from the ECO database of the empty-build run of commit b3a0f42. Release
1.1 keeps that build's floorplan, die (248.832 by 207.360 um, aspect 1.2 on
the die), pins, straps, reservation and scan chains, and its abstract check
read the same outline, pins and straps; it resizes two clock buffers after
routing and repairs again in its ECO round. The tables
of the Liberty views against the block's own timing are in the run record
*Liberty views against the block's own timing*.

Hand-off files
--------------

``make views`` builds the hand-off files from the signed-off database into
``build/views/`` and then runs the checks ``check-gds``, ``check-derive`` and
``check-abstract`` on them. The target fails when any step or check fails.
``make liberty-check`` then compares the Liberty views with the block's own
timing.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``erat.gds``
     - routed layout on the seven-layer stack, fill included
     - the flow's final stage, copied by ``make views``; ``make check-gds``
       finds no shape above M7 and none on a reserved M7 track
   * - ``erat.lef``
     - abstract: outline, signal pins, the M7 straps as the ports of ``VDD``
       and ``VSS``, obstructions on M1 to M7 with the reserved M7 tracks left
       open
     - ``flow/views.tcl``, abstract session; held to the floorplan by ``make
       check-abstract``
   * - ``erat_slow.lib``, ``erat_fast.lib``
     - timing models at SS and FF, each written in a session
       of its own from ``erat_func_model.sdc`` with the extracted wires of
       that corner
     - ``flow/views.tcl``, one Liberty session a corner; compared with the
       block's own timing by ``make liberty-check``
   * - ``erat.v``, ``erat_power.v``
     - Verilog netlist of the routed block with its scan chains, without
       and with supply pins (fill, tap and decap cells left out)
     - ``flow/views.tcl``, abstract session
   * - ``erat_slow.spef``, ``erat_fast.spef``
     - extracted parasitics; the kit's RC rules have one corner, so both
       files hold the same extraction
     - ``flow/views.tcl``, abstract session
   * - ``erat_func.sdc``, ``erat_shift.sdc``
     - the constraints of the modes ``func`` and ``shift``
     - copies of ``constraints/``
   * - ``erat_func_model.sdc``
     - ``erat_func.sdc`` without ``set_driving_cell``, from which the models
       are written
     - ``make views``
   * - ``derive_platform.tcl``
     - technology set-up script: derives the seven-layer platform from the
       installed kit (``tclsh derive_platform.tcl KIT_DIR OUT_DIR M7``)
     - copy of ``scripts/platform/derive.tcl``; ``make check-derive`` runs
       it alone into a scratch folder and compares the result with the
       flow's platform
   * - ``layer_use.csv``
     - shares of the M5, M6 and M7 tracks taken by the grid, the reservation
       and signal wire
     - ``scripts/checks/layer_use.tcl``
   * - ``erat.png``
     - picture of the layout
     - ``flow/picture.py``

The SDC files source the sign-off's ``sdc.tcl``, whose ``at_mean_arrival``
names the register nearest the mean clock arrival as the reference of every
port delay. A timer that reads them needs that file and propagated clocks.

``scripts/checks/layer_use.tcl`` (the check of ``make check-layers``) on the
ECO database of the empty-build run of commit b3a0f42 reads:

.. list-table::
   :header-rows: 1

   * - layer
     - tracks
     - grid
     - reserved
     - signal
     - free
   * - M5
     - 5,184
     - 19.53%
     -
     - 9.91%
     - 70.57%
   * - M6
     - 3,240
     - 11.92%
     -
     - 13.39%
     - 74.69%
   * - M7
     - 3,888
     - 33.02%
     - 33.33%
     - 0.72%
     - 32.92%

Placement
---------

The block is placed without rotation or mirroring. Its origin must lie on a
multiple of 0.192 um in x and in y, the common grid of the M5 and M7 pitches
(0.048 and 0.064 um) and of the M4 and M6 pitches (0.048 and 0.064 um), with
the top level's tracks at the platform's offsets. Only then do the block's
pins lie on the top level's tracks and its reserved M7 tracks on the top
level's M7 tracks. On the abstract of the empty-build run of commit
b3a0f42, ``make check-abstract`` placed the block at (20.160, 20.160) um in a
scratch top level, and OpenROAD's pin access found an access point on every
one of its 636 signal pins. Off that grid, even on the M7 grid alone, the
pins of one or more edges lay off the top level's tracks (on the abstract of
the build of commit d2e9392) and pin access stopped with
DRT-0073 (no access point).

Pins
----

Signal pins are 0.24 um long and as wide as a minimum wire of their layer.
No signal pin is on M7. The counts, layers and order below, 636 signal pins
in all, were read from the abstract of the empty-build run of commit
b3a0f42 by its check (316 west, 76 east, 244 north).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``lookup0_*`` (south half), ``lookup1_*`` (north half),
       ``segment_inval_*``, ``core_clk``, ``core_rst_n``, ``scan_enable``,
       ``scan_in``, ``scan_out``
     - 316
     - M4 and M6, alternating (158 each)
   * - north
     - ``walk_fill_*``, ``walk_miss_*``, spread along the whole edge
     - 244
     - M5
   * - east
     - ``fabric_inval_*``, ``fabric_clk``, ``fabric_rst_n``, between the
       banks
     - 76
     - M4 and M6, alternating (38 each)

On the west edge the pins run from south to north in this order: chains 0
to 6 of scan, each with its ``scan_in`` and ``scan_out`` pins followed by a
share of the port 0 pins, the rest of port 0, then ``core_rst_n``,
``core_clk``, ``scan_enable``, the segment invalidation and chain 15 at mid
height, then port 1 with chains 7 to 14 among its pins.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - uncertainty, setup and hold
   * - ``core_clk``
     - west
     - 1.176 ns (850 MHz)
     - 10 ns
     - 35 ps, 10 ps
   * - ``fabric_clk``
     - east
     - 1.667 ns (600 MHz), asynchronous to ``core_clk``
     - 10 ns
     - 50 ps, 10 ps

Every signal between the two domains crosses inside the block, and every
port is registered beside its pin, so no path runs through the block from a
port of one clock to a port of the other. Both clocks must run while either
reset is asserted and in ``shift``. At other times either clock may stop. A
bound given in cycles of a clock counts the edges of that clock.

Each budget is the input or output delay outside the block. It counts from
the mean arrival of the port's clock at the block's registers, which the
clock tree sets (below). The minimum delay outside the block is 0 on every
port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``lookup0_*``, ``lookup1_*``, ``segment_inval_*``
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - ``walk_fill_*``, ``walk_miss_*``
     - ``core_clk``
     - 530 ps
     - 530 ps
   * - ``fabric_inval_*``
     - ``fabric_clk``
     - 830 ps
     - 830 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 470 ps
     - 2,000 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``fabric_clk``
     - 470 ps
     - 2,000 ps
   * - ``core_rst_n``
     - none
     - at most 1,176 ps to the first synchronizer stage, no hold check
     - as ``func``
   * - ``fabric_rst_n``
     - none
     - at most 1,667 ps to the first synchronizer stage, no hold check
     - as ``func``

The budgets are those of ``[[timing.port]]`` in the sign-off configuration
and of the SDC of each mode. They assume that every input is driven by a
``BUFx4_ASAP7_75t_L`` beside the block edge and that every output sees 4 fF,
one BUFx4 input (0.55 fF) and about 20 um of top-level wire. ``scan_enable``
is held at 0 in ``func`` and at 1 in ``shift``.

Neighbours
----------

The table walker answers each miss request exactly once, with one fill or one
fault, and never sends a second packet for one miss ID before the first is
accepted. The thread, partition and EA of a fill equal those of the miss
request that it answers. The walker reports a faulting walk to the core
itself, because the fault packet only frees the miss ID. It sends no
configuration read while the reply to an earlier one has not been accepted
on ``walk_miss``. ``walk_fill_ready`` never waits for ``walk_miss_ready``,
so a walker that holds ``walk_miss_ready`` low until its fills are taken
cannot deadlock the two channels.

The load-store unit holds a request until it is accepted, takes every result
in the cycle in which it is valid (a result has no ready), and replays a
lookup that missed. The source of segment invalidations holds each one until
it is accepted, and a second one waits for the ``segment_inval_done`` pulse
of the first.

Timing model
------------

The Liberty views give each input a setup and a hold figure against its clock
pin and each output a clock-to-output table over its load. They are written
without the SDC's derates and clock uncertainty, so a top level that times the
block by its model must add its own margins for them. The figures of this
section come from the views of the ECO database of the release 1.1 build,
which ``make liberty-check`` compares with the block's own
timing on the same netlist and SPEF. On those views the run record *Liberty
views against the block's own timing* finds:

.. list-table::
   :header-rows: 1

   * - figure
     - model against own timing without derates and uncertainty
     - own timing with them, beyond the model
   * - setup, every input
     - equal at SS and FF
     - 49.4 to 67.8 ps at SS, 44.1 to 60.1 ps at FF
   * - hold, every input
     - equal at SS and FF
     - 15.8 to 29.7 ps at SS, 13.6 to 22.7 ps at FF
   * - clock to output at 4 fF
     - model earlier by up to 35.5 ps at SS and 17.0 ps at FF
     - 17.4 to 54.5 ps at SS, 9.9 to 30.8 ps at FF

The clock-to-output table leaves out the wire of the port net inside the
block, which its driver sees as well, so it reads early on the outputs with
the longest nets (``lookup0_req_ready`` most). The model has one
clock-to-output figure a corner, the latest arrival, so a hold check at the
top level on a block output sees the latest arrival and not the earliest.
With the SDC's derates the block's earliest arrival at an output comes up to
22.0 ps at FF (36.8 ps at SS) before the model's figure, and the top level
must keep that much hold margin on the block's outputs.

Clock latency
-------------

The top level balances its own tree against the clock's insertion delay
inside the block, from the clock pin to the clock pins of the registers and
macros. ``scripts/checks/clock_tree.tcl`` (the check of ``make check-clock``)
measured on the ECO database of the release 1.1 build (commit eb3927c), in
the ``make signoff`` run that signed it off, with extracted wires and
without the SDC's derates:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - earliest
     - latest
     - mean
   * - ``core_clk``
     - SS
     - 4,768
     - 227.4 ps
     - 279.5 ps
     - 246.2 ps
   * - ``core_clk``
     - FF
     - 4,768
     - 154.2 ps
     - 200.0 ps
     - 169.0 ps
   * - ``fabric_clk``
     - SS
     - 68
     - 73.4 ps
     - 75.5 ps
     - 74.2 ps
   * - ``fabric_clk``
     - FF
     - 68
     - 47.4 ps
     - 49.6 ps
     - 48.3 ps

The clock pin is driven by a ``BUFx4_ASAP7_75t_L``, as the SDC assumes,
and each figure is the late arrival at a sink. The port budgets count from
the mean, so the top level should deliver the edges of its own registers
that talk to the block at the block's mean arrival. The skew of ``core_clk``
(52.1 ps at SS, 45.8 ps at FF) and its latest sinks (279.5 and 200.0 ps,
against 300 and 210 ps) are within the specification.

The Liberty views carry each clock's insertion as the minimum and maximum
clock tree path of its pin. They are measured from an ideal edge at the pin,
without the driving cell, and the minimum is the earliest early arrival, so
they read lower: 210.9 to 271.9 ps for ``core_clk`` and 62.7 to 67.6 ps for
``fabric_clk`` at SS, rising edges, in the views of the ECO database of the
release 1.1 build.

Supply
------

The block has no supply pin but its M7 straps. They are 0.032 um wide and
run over the full die height on free M7 tracks, VDD on tracks with n mod 3 =
1 and VSS on the neighbouring tracks with n mod 3 = 2, a pair every six
tracks across the core. The top level must connect every strap of both rails
where it ends at the north and at the south die edge. The straps below were
read from the abstract of the empty-build run of commit b3a0f42 by its
check, and the ECO round leaves the grid as it is. The floorplan check of
the same run counts 642 straps a rail on the floorplan database, each
over the full die height, and the committed IR source points hold their
1,284 ends a rail.

.. list-table::
   :header-rows: 1

   * - rail
     - first strap, x
     - pitch
     - straps
     - last strap, x
     - ends, y
   * - ``VDD``
     - 1.232 um (track 19)
     - 0.384 um
     - 642
     - 247.376 um
     - 0.016 and 207.344 um
   * - ``VSS``
     - 1.296 um (track 20)
     - 0.384 um
     - 642
     - 247.440 um
     - 0.016 and 207.344 um

The sign-off IR check of the ECO database of the empty-build run of commit
b3a0f42 fed the 1,284 strap ends of each rail as ideal sources, and found a
static drop of 2.07% on VDD (14.5 mV of 0.7 V) and 2.005% on VSS (14.0 mV).
The drops of the block and of the top level's grid add, so of the 3% that
each rail may drop, 0.93% on VDD (6.5 mV) and 0.995% on VSS (7.0 mV) are left
for the top level's grid up to the strap ends. These figures are estimates,
as set out below.

Reserved M7 tracks
------------------

M7 tracks of the block lie at x = 0.016 + 0.064 n um from its origin. Every
track with n divisible by 3 (x = 0.016 + 0.192 k um) belongs to the top level
over the whole height of the block. The block draws nothing on these tracks,
and the abstract keeps each one open over its wire width and the minimum
spacing on either side (0.048 um from the centre). On the 248.832 um die of
the empty-build run of commit b3a0f42 they are the 1,296 tracks from
x = 0.016 um (n = 0) to x = 248.656 um (n = 3,885), and the layer-use check
found no shape on any of them in that run's ECO database. All other M7
tracks over the block carry its straps and signal wires and are closed to
the top level.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at any
time while both clocks run. Each is synchronized in its own domain by two
flops. The edges at which the logic behind each enters and leaves reset are
given in :doc:`interface`, section Resets.

.. list-table::
   :header-rows: 1

   * - reset alone
     - minimum width
     - during reset
     - after reset
   * - core
     - 8 ``core_clk`` cycles (9.41 ns)
     - ``lookup0_req_ready``, ``lookup1_req_ready``,
       ``segment_inval_ready`` and ``walk_fill_ready`` are low, and so are
       ``lookup0_rsp_valid``, ``lookup1_rsp_valid``, ``segment_inval_done``
       and ``walk_miss_valid``. Every entry, the miss tracker, the
       configuration registers and the core side of the crossing are
       cleared. The fabric side drops ``fabric_inval_ready`` a few
       ``fabric_clk`` edges after the core logic enters reset (see
       :doc:`interface`, section Resets) and discards a packet that it
       accepts in those edges.
     - In the first cycle ``lookup0_req_ready``, ``lookup1_req_ready`` and
       ``walk_fill_ready`` are high and a segment invalidation offered is
       loaded. The block holds no valid entry. ``fabric_inval_ready`` rises
       once the crossing's reset handshake is done, within the bound of
       :doc:`interface`, section Resets.
   * - fabric
     - 4 ``fabric_clk`` cycles (6.67 ns)
     - ``fabric_inval_ready`` is low and both sides of the crossing are
       emptied. The core side performs an invalidate-all, with its stale
       marks, at most 3 ``fabric_clk`` cycles and 4 ``core_clk`` cycles
       after ``fabric_rst_n`` falls. The lookup, walker and segment ports go
       on working, and lookups miss until the entries are refilled.
     - ``fabric_inval_ready`` rises once the fabric side is out of reset and
       sees the core side out of reset.

The table walker and the source of segment invalidations must be reset by
the same core reset, so that nothing sent before it is answered after it.
The fabric need not resend a packet discarded in a core reset, because every
entry is cleared.

Scan
----

The block has full scan in 16 chains. ``scan_in[15:0]``, ``scan_out[15:0]``
and ``scan_enable`` are on the west edge. In ``shift`` ``scan_enable`` is 1
and both clocks run at 10 ns. ``scan_enable`` is also the test enable of
every clock gate. Each flop is an SDFH, whose QN output inverts the bit that
it shifts, so a chain with an odd count of inversions presents its pattern
inverted at ``scan_out``. No chain crosses a clock domain or ends on the
first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chain
     - domain and shift clock
     - flops
     - pattern at ``scan_out``
   * - 0
     - ``core_clk``
     - 317
     - inverted
   * - 1
     - ``core_clk``
     - 317
     - inverted
   * - 2
     - ``core_clk``
     - 318
     - true
   * - 3
     - ``core_clk``
     - 317
     - inverted
   * - 4
     - ``core_clk``
     - 318
     - true
   * - 5
     - ``core_clk``
     - 317
     - inverted
   * - 6
     - ``core_clk``
     - 317
     - inverted
   * - 7
     - ``core_clk``
     - 318
     - true
   * - 8
     - ``core_clk``
     - 317
     - inverted
   * - 9
     - ``core_clk``
     - 318
     - true
   * - 10
     - ``core_clk``
     - 317
     - inverted
   * - 11
     - ``core_clk``
     - 317
     - inverted
   * - 12
     - ``core_clk``
     - 318
     - true
   * - 13
     - ``core_clk``
     - 317
     - inverted
   * - 14
     - ``core_clk``
     - 318
     - true
   * - 15
     - ``fabric_clk``
     - 68
     - true

The lengths and polarities are those that ``scan_flush.tcl`` traced in the
netlist of the ECO database of the empty-build run of commit b3a0f42, and
confirmed by shifting a pattern through
every chain (4,829 flops in all). The floorplan check reads the same lengths
on that run's placed database. They follow the stitching by location and
change with every layout.

Release 1.2
-----------

Release 1.2 is release 1.1's layout after ECO 1, which makes a read of a
parity counter clear it (:doc:`interface`, Configuration registers). The
top level sees no change at the ports or pins. The die, the pins and their
order, the straps, the M7 reservation, the clock tree and the scan chains
are those of release 1.1, and the abstract that ``make eco1-views`` wrote
equals release 1.1's line for line. The ECO adds 135 cells and removes 103
near the configuration registers (runs/eco1.rst).

The Liberty views moved as follows, release 1.1's views and the ECO's both
written from the release 1.2 build:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - area
     - 23,226.566 um2
     - 23,228.912 um2
   * - ``core_clk`` pin capacitance, SS / FF
     - 2.4202 / 2.9137 fF
     - 2.4435 / 2.9371 fF
   * - ``walk_miss_data[10]`` clock to output, SS, first table entry
     - 443.6 ps
     - 433.4 ps

The pin capacitance of ``walk_miss_data[2]`` rose by 0.31 fF and that of
``walk_miss_data[4]`` by 0.20 fF at both corners, and ten other pins moved
by 0.05 fF or less. The clock-to-output tables of ``walk_miss_valid`` and ``walk_miss_data[11]``
moved by -1.8 and +1.2 ps at SS (-0.9 and +0.6 ps at FF). The tables of
every other pin moved by 0.5 ps or less. The ECO resized and moved no start
cell, so the change at ``walk_miss_data[10]`` (10.4 ps earlier at SS, 4.9 ps
at FF) comes from wires that the ECO's detailed route rebuilt; which wire
was not traced. Against the block's own timing the ECO's views differ from
release 1.1's by 0.1 ps at most (runs/liberty_check_eco1_tables.txt beside
runs/liberty_check_tables.txt).

Release 1.4
-----------

Release 1.4 is the base laid out again with a reserve of spare cells
(:doc:`specification`, Spare cells), ECO 1 made again on it by its stage,
and ECO 2, which makes replacement mode 3 hold the selector
(:doc:`interface`, Replacement). The ports, the pin placement, the die, the
straps, the M7 reservation and the scan chains come from the same scripts
and settings as in release 1.2. The abstracts that ``make views``, ``make
eco1-views`` and ``make eco2-views`` wrote in the release 1.4 build are
equal line for line. They were not compared with release 1.2's.

Because the reserve enters at placement, release 1.4's base differs from
release 1.2's on every layer and needs a full mask set. ECO 2 on that base
is a metal-only change. It used two spare gates of group 39 and changed the
wires of five nets, on M1 to M4 and the vias V1 to V3. Every other layer,
the base layers, M5 to M7 and V4 to V6 among them, is the same as ECO 1's
(runs/eco2_masks.txt). Nothing at the pins moved: sign-off's frozen check
holds the ports, the pins and their order, and the abstract is ECO 1's.
``erat8`` is laid out again with a reserve of its own (76 groups) and also
needs a full mask set. Its views come from ``make erat8-views`` of the
release 1.4 build.

The Liberty views moved as follows, all written from the release 1.4 build:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO 1
     - ECO 2
   * - area
     - 23,319.082 um2
     - 23,321.436 um2
     - 23,321.436 um2
   * - ``core_clk`` pin capacitance, SS / FF
     - 2.4200 / 2.9135 fF
     - 2.4437 / 2.9373 fF
     - 2.4437 / 2.9373 fF

ECO 2's views differ from ECO 1's in 169 lines of the SS view and 168 of
the FF view, each by less than 0.006 ps (the largest in a constraint table
of ``walk_miss_ready``). The base's area is 92.5 um2 over release 1.2's,
most of it the reserve's 102.9 um2.

Derivative erat8
----------------

``erat8`` is the same block at eight ways (:doc:`specification`, section
Derivative erat8), a hard block of its own with the same ports, the same
port sides and layers, the same clocks, constraints, scan chains and reset
rules, and the same supply and M7 reservation scheme. Its views are built by
``make erat8-views`` into ``build/views_erat8/``, with the same file names as
the base's, and checked by the same hand-off checks. What differs at its
boundary is its size, its pin positions and its power.

.. list-table::
   :header-rows: 1

   * - figure
     - ``erat``
     - ``erat8``
   * - die, width by height
     - 248.832 by 207.360 um
     - 285.120 by 237.600 um
   * - macros inside
     - 7 (six ``fakeram7_256x256``, one ``fakeram_256x64``)
     - 9 (eight ``fakeram7_256x256``, one ``fakeram_256x64``)
   * - west pins (316), span of centres
     - 2.460 to 204.752 um
     - 2.508 to 235.024 um
   * - north pins (244), span of centres
     - 1.644 to 247.260 um
     - 1.644 to 283.452 um
   * - east pins (76), span of centres
     - 88.380 to 118.800 um
     - 88.572 to 148.816 um
   * - ``core_clk`` pin, west edge, y
     - 98.844 um
     - 113.244 um
   * - ``fabric_clk`` pin, east edge, y
     - 104.208 um
     - 119.888 um
   * - M7 straps a rail, first and last x of ``VDD``
     - 642, 1.232 and 247.376 um
     - 737, 1.232 and 283.856 um
   * - strap ends, y
     - 0.016 and 207.344 um
     - 0.016 and 237.584 um
   * - reserved M7 tracks (x = 0.016 + 0.192 k um)
     - 1,296
     - 1,485

The spans and positions were read from the floorplan databases of the two
levels. The pins keep their order and layers on each edge and are spread
over the longer edges, so a top level that places both levels needs a
channel plan of its own for each. ``VSS`` straps lie 0.064 um east of the
``VDD`` ones as in the base.

Sign-off's IR check of the derivative's release database, fed at the 1,474
strap ends of each rail, found a static drop of 2.26% (15.8 mV), which
leaves about 0.74% of the 3% to the top level's grid, 0.19% less than the
base leaves. runs/erat8.rst records that run. The figures
rest on the assumed macro power and are estimates, as set out below.

Estimates
---------

The SRAM macros (``fakeram7_256x256`` and ``fakeram_256x64``) have a typical
view only (0.7 V, 25 C), which the SDC derates by 10% at every corner. Every
figure of a path through a macro, in sign-off and in the Liberty views, is
therefore an estimate. The IR drop rests on assumed macro power (4 mW for each
entry macro and 1 mW for the back-tag macro), while the cells' power comes
from the workload's activity at TT (53.3 mW in all in the sign-off run of the
empty-build run of commit b3a0f42), so the drops and the share left to the
top level are estimates too.
