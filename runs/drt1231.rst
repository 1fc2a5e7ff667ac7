DRT-1231 on scan-enable pins in incremental routes
==================================================

The derivative's release build (:doc:`erat8`) stopped twice in an incremental
detailed route with DRT-1231, each time on the SE pin of an SDFHx1 flop on a
scan-enable tree net that the stage had not touched::

    [ERROR DRT-1231] Pin u_state.gen_set\[241\].tree\[2\]$_SDFF_PN0_/SE does not have access point
    [ERROR DRT-1231] Pin u_bank0.gen_pair\[1\].u_compare.candidate\[19\]$_DFF_P_/SE does not have access point

The first is the clock stage's, in the first iteration. The second is the
ECO round's, in the third iteration. Both stages got past the stop only by
removing the named net's wires in a second attempt, which a metal-only ECO
cannot do.

Cause
-----

The SE pin of SDFHx1 is a 1.018 um bar on M2 (the lowest routing layer) with
an M1 strip and a V1 cut at each end. The router puts its access points on
the bar where it crosses the M3 tracks, so a flop placed at a multiple of
the 36 nm M3 pitch gets them from 225 to 1197 nm into the cell, with an M1
point at 225 nm, and a flop half a pitch off gets them from 243 to 1215 nm,
with an M1 point at 1215 nm. The access-point table of the
stopped database shows exactly these two sets for the SE pin.

The layout's detailed route had cut each of the two nets where its M2 wire
crosses a gcell line (570 nm) on the flop's own bar, at the edge of the
workers of one of its iterations, and had written the two halves with no
extension at the cut.

=========================  ========================  ============  ==============================
pin                        cut on the bar            gcell line    nearest access points
=========================  ========================  ============  ==============================
``tree[2]/SE`` (MX)        x = 59.850 um, y 83.655   105           59.841 um, all left of the cut
``candidate[19]/SE`` (R0)  x = 140.790 um, y 41.085  247           140.805 um, all right of it
=========================  ========================  ============  ==============================

A later route reads such a cut as a segment end that touches the pin, and
takes the pin into the worker on either side of the line. It then keeps
only the pin's access points inside that worker, and on one side there are
none, which is the error. The line that stops the clock stage is a worker
edge of the first iteration, in which every worker is built, so that stage
stops on every run. The ECO round's line is a worker edge in the third
iteration, whose workers run only near violations, and the round's own
changes put violations there.

Nothing else on the two pins differs from the SE pins that route. Both
flops are on the site grid in their row's orientation, no filler or other
cell overlaps them, and their neighbours are the layout's. On M1 to M3 only
the net's own wire touches the bar, and other nets cross it on M3. Pin
access found a point for every pin (``#stdCellPinNoAp = 0``). Across the
whole routed layout there are exactly two cuts of a wire on a pin shape of
its own net, and they are these two. The stop is thus the router's own
handling of a cut that it wrote itself, which the project cannot change, but
the project's scripts can remove the cut before the router reads it.

Fix
---

``flow/wire_joints.tcl`` finds every point where two collinear segments of a
net meet, at least one with no extension, on a pin shape of the same net on a
routing layer, and writes the two segments again as one. The metal stays
the same, because the step checks that the joined segment covers exactly
the union of the two and reads the wire back. It leaves and names any point
with a via on it or with more than two segments. The clock stage, the ECO round (before each of
its routes) and ECO 1 run it before their detailed routes::

    wire_joints: joined scan_enable_tree_0_279_net at (140790, 41085) on M2, on the pin u_bank0.gen_pair\[1\].u_compare.candidate\[19\]$_DFF_P_/SE
    wire_joints: joined scan_enable_tree_0_30_net at (59850, 83655) on M2, on the pin u_state.gen_set\[241\].tree\[2\]$_SDFF_PN0_/SE
    wire_joints: 2 points where a wire is cut on its own pin shape, 2 joined in 2 nets, 0 left

On the layout's database it ran in 11 s. A comparison of the database
before and after found the wire data of these two nets alone changed, each
with one M2 rectangle in place of two and the same union area on every
layer. The retries of the two stages stay as the fallback for a stop of
another cause. ``make check-wire-joints-test`` builds four such wires on
SDFHx1 from the platform's LEF alone and fails on a copy of the step that
does not write the wire back (4 failures).

Reproductions
-------------

Each route ran at 4 threads, one at a time, with the stages' own
``detailed_route`` options. The clock case started from the layout's routed
database after an incremental global route, with its fill left in place
(the stage removes it). The ECO case started from the database that the
round saved when its route stopped.

============================  =====================================  =====================================
case                          before                                 with the joining
============================  =====================================  =====================================
clock stage (layout)          DRT-1231 on ``tree[2]/SE`` in the      35, 35, 35, 3, 0 violations, empty
                              first iteration, at about 50%          DRC report, 15.1 min, peak 18.8 GB
ECO round (stopped database)  481, 50, then DRT-1231 on              481, 50, 38, 1, 1, 0 violations, empty
                              ``candidate[19]/SE`` in the third      DRC report, 12.0 min, peak 16.9 GB
============================  =====================================  =====================================

The ECO reproduction gave 481 and 50 violations after its first two
iterations, as the round's own log did, and stopped on the same pin. With
the joining, its third iteration ran through the same workers::

    wire_joints: 1 points where a wire is cut on its own pin shape, 1 joined in 1 nets, 0 left
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0198] Complete detail routing.

Two earlier starts of the ECO case with the joining were stopped at 2 and
3 GB of free memory, while other builds on the machine routed, and are not
counted.

Not checked
-----------

- The router can cut a wire on a pin shape again in the same route, for a
  net that it routes anew, and a later iteration of that route can stop on
  it. The joining runs only between routes.
- The access points are read from the table that an earlier route wrote into
  the stopped database, grouped by orientation and track offset, because
  the table does not name the class. The access points of a fresh
  ``pin_access`` were not read.
- The clock stage and the ECO round were not run through make with the
  change, and the clock reproduction kept the layout's fill cells.
- Whether the router's own access-point check in a worker should take a pin
  whose access points all lie outside it is a matter of the tool and was not
  followed up there.
