Liberty views against the block's own timing
============================================

The Liberty views handed off with the build of commit d2e9392 were compared
with the block's own timing, port by port, by ``make liberty-check``. Their
setup and hold figures were off by up to 134 ps at SS and their
clock-to-output figures early by up to 267 ps, in both directions for setup,
while the own figures come from the same netlist and SPEF.

Cause
-----

The Liberty session of ``flow/views.tcl`` extracted the routed database and
wrote the model at once. ``extract_parasitics`` keeps the extracted wires in
the database and annotates none of them for the timer, so every arc of the
model was timed without wires. A session on the same database at SS, with
the SPEF read back after the extraction, shows it::

    after extract_parasitics: Found 48691 unannotated drivers.
    after read_spef:          Found 147 unannotated drivers.

    lookup0_rsp_valid, SS, latest arrival:  256.7 ps (clock tree to the flop 149.9 ps)
    the same after read_spef:               427.4 ps (clock tree to the flop 274.1 ps)

The clock trees lost most of their wire delay, which moved every setup and
hold figure by the missing latency, and the output paths lost the delay of
their wires.

Fix
---

``make views`` now runs the abstract session first, which extracts the
database and writes the SPEF of each corner, and each Liberty session reads
the SPEF of its corner before it writes the model. The model and the hand-off
SPEF thus hold the same wires. Both views were rebuilt from the database of
commit d2e9392 and compared again.

Own figure less model, without the SDC's derates and uncertainty, over every
port of the six interfaces (298 inputs, 216 outputs), in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - figure
     - views as handed off
     - rebuilt views
   * - SS
     - setup
     - -129.9 to +133.7 (mean -87.6)
     - 0.0
   * - SS
     - hold
     - -44.5 to +130.0 (mean +89.1)
     - 0.0
   * - SS
     - clock to output
     - +22.5 to +266.9 (mean +149.3)
     - +0.3 to +31.2 (mean +7.9)
   * - FF
     - setup
     - -103.7 to +55.3 (mean -72.2)
     - 0.0
   * - FF
     - hold
     - -38.5 to +107.0 (mean +76.3)
     - 0.0
   * - FF
     - clock to output
     - +13.7 to +172.8 (mean +106.9)
     - +0.3 to +16.7 (mean +4.0)

The clock tree path of ``core_clk`` at SS (rise) went from 116.9 to 151.9 ps
in the views as handed off to 203.6 to 284.9 ps. A top level timed with the
old views would have seen hold at the block inputs up to 107 ps at FF too
easy and the block outputs up to 173 ps at FF and 267 ps at SS too early.

What remains
------------

Setup and hold now equal the block's own figures once the derates and the
clock uncertainty are set aside. The model's clock-to-output is still early
by up to 31.2 ps at SS on ``lookup0_req_ready``: the model reads its load
table from the driver of the port net, and the wire of that net inside the
block (11.2 fF on ``lookup0_req_ready``, given as the pin's capacitance)
slows the driver too. The model also keeps only the latest clock-to-output,
which the tables below set beside the earliest arrival.

Not checked: the ``shift`` mode, which has no model; the reset ports, whose
paths are bounded by ``set_max_delay`` alone; paths through the macros, whose
figures rest on their typical-only views and are estimates on both sides.
The tables included below are those of the views of the release 1.1 build
(section "Views of release 1.1"); the figures in the text above are the
build of commit d2e9392's.

.. include:: liberty_check_tables.txt

Views of the signed-off build
-----------------------------

``make views`` and ``make liberty-check`` ran on the ECO database of the
empty-build run of commit b3a0f42, which passed sign-off (:doc:`closure`).
The abstract, GDS and set-up script checks passed on its views, and
runs/liberty_check_tables.txt holds its tables. Without derates and
uncertainty, setup and hold of the model equal the block's own figures at
both corners, and clock to output differs by +0.3 to +35.5 ps at SS and
+0.3 to +17.0 ps at FF::

    liberty_ports: SS setup           298 ports, own - model +48.4 to +67.8 ps (mean +52.1), without derates and uncertainty +0.0 to +0.0 ps (mean +0.0)
    liberty_ports: SS hold            298 ports, own - model +15.8 to +29.3 ps (mean +26.4), without derates and uncertainty +0.0 to +0.0 ps (mean +0.0)
    liberty_ports: SS clock_to_output 216 ports, own - model +16.7 to +54.5 ps (mean +27.1), without derates and uncertainty +0.3 to +35.5 ps (mean +7.8)
    liberty_ports: SS clock_to_output_min 216 ports, own - model -36.6 to -0.5 ps (mean -24.4), without derates and uncertainty -17.3 to +17.5 ps (mean -5.9)
    liberty_ports: FF setup           298 ports, own - model +43.8 to +60.1 ps (mean +45.9), without derates and uncertainty +0.0 to +0.0 ps (mean +0.0)
    liberty_ports: FF hold            298 ports, own - model +13.6 to +22.7 ps (mean +20.4), without derates and uncertainty +0.0 to +0.0 ps (mean +0.0)
    liberty_ports: FF clock_to_output 216 ports, own - model +9.9 to +30.8 ps (mean +16.2), without derates and uncertainty +0.3 to +17.0 ps (mean +3.9)
    liberty_ports: FF clock_to_output_min 216 ports, own - model -22.0 to -0.6 ps (mean -14.8), without derates and uncertainty -9.4 to +11.2 ps (mean -2.9)
    liberty_ports: PASS 18 ports shown, 514 compared at SS

Rebuilt views of commit 7f082fd
-------------------------------

``make views`` and ``make liberty-check`` ran again on the ECO database of
the empty-build run of commit 7f082fd (the abstract check passed on its
abstract). Its tables were replaced by those of commit b3a0f42. Without
derates and uncertainty, setup and hold of the model equalled the
block's own figures at both corners, and clock to output differed by +0.3
to +34.5 ps at SS and +0.3 to +16.8 ps at FF::

    liberty_ports: SS setup           298 ports, own - model +49.8 to +67.8 ps (mean +53.8), without derates and uncertainty +0.0 to +0.0 ps (mean +0.0)
    liberty_ports: SS clock_to_output 216 ports, own - model +17.7 to +54.2 ps (mean +27.2), without derates and uncertainty +0.3 to +34.5 ps (mean +7.8)
    liberty_ports: FF hold            298 ports, own - model +13.6 to +24.6 ps (mean +21.3), without derates and uncertainty +0.0 to +0.0 ps (mean +0.0)
    liberty_ports: FF clock_to_output 216 ports, own - model +9.9 to +29.7 ps (mean +16.2), without derates and uncertainty +0.3 to +16.8 ps (mean +3.9)

Views of release 1.1
--------------------

``make views`` and ``make liberty-check`` ran on the ECO database of the
release 1.1 build (commit eb3927c), whose clock stage resized two clock
buffers after routing. The abstract, GDS and set-up script checks passed on
its views, and runs/liberty_check_tables.txt now holds its tables. Without
derates and uncertainty, setup and hold of the model equal the block's own
figures at both corners, and clock to output differs by +0.3 to +35.5 ps at
SS and +0.3 to +17.0 ps at FF, as on the tree before::

    liberty_ports: SS setup           298 ports, own - model +49.4 to +67.8 ps (mean +52.6), without derates and uncertainty +0.0 to +0.0 ps (mean +0.0)
    liberty_ports: SS hold            298 ports, own - model +15.8 to +29.7 ps (mean +26.9), without derates and uncertainty +0.0 to +0.0 ps (mean +0.0)
    liberty_ports: SS clock_to_output 216 ports, own - model +17.4 to +54.5 ps (mean +27.3), without derates and uncertainty +0.3 to +35.5 ps (mean +7.8)
    liberty_ports: SS clock_to_output_min 216 ports, own - model -36.8 to -0.4 ps (mean -24.9), without derates and uncertainty -17.2 to +17.6 ps (mean -6.2)
    liberty_ports: FF setup           298 ports, own - model +44.1 to +60.1 ps (mean +46.1), without derates and uncertainty +0.0 to +0.0 ps (mean +0.0)
    liberty_ports: FF hold            298 ports, own - model +13.6 to +22.7 ps (mean +20.6), without derates and uncertainty +0.0 to +0.0 ps (mean +0.0)
    liberty_ports: FF clock_to_output 216 ports, own - model +9.9 to +30.8 ps (mean +16.2), without derates and uncertainty +0.3 to +17.0 ps (mean +3.9)
    liberty_ports: FF clock_to_output_min 216 ports, own - model -22.0 to -0.6 ps (mean -14.9), without derates and uncertainty -9.3 to +11.2 ps (mean -3.0)
    liberty_ports: PASS 18 ports shown, 514 compared at SS

The clock tree path of ``core_clk`` in the views at SS (rise) is 210.9 to
271.9 ps, against 207.1 to 275.5 ps in the views of commit b3a0f42.
