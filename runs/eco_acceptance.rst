ECO round: port budgets, acceptance and route count
===================================================

Release 1.0's ECO round had three known defects. It read the SDC before its
SPEF, so the port budgets came from the clock arrivals of the unannotated
session. It printed its remaining violators after its route and then
``eco: done`` whatever they were, so a retry that removed every signal wire
and left 7 pins over the 320 ps slew limit would have been accepted. Its
count of nets to route again counted only the wires that its own loop
removed, and printed 0 for 158 changed nets. Commits 5b11b24 to 8a37b89 fix
all three in ``flow/eco.tcl`` and the new ``flow/eco_accept.tcl``. The runs
below were made on the release 1.0 layout database (commit 36662e8's, with
its final-report SPEF) at 6 threads, and on the release 1.1 flow at 8.

Port budgets
------------

The SDC sets the input and output delays against the clock arrival of a
reference register near the mean, picked when the SDC is read. The round
now reads the SDC again after each read of SPEF (the input SPEF, the
repair's estimates and its own closing extraction) and sets the clocks
propagated, and it writes the SDC for its final report after the last read.
A third read in a test session changed nothing. On the 1.0 layout the input
delay of ``lookup0_req_data[11]`` at FF went from 157.0 to 153.4 ps, and the
FF hold before repair from -6.7 to -10.3 ps.

The round's closing figures now equal its final report's in every run (1.0
layout: SS setup +53.4 ps, SS hold +32.4 ps, FF hold +9.8 ps). The reading
before repair differs from the layout's own final report (FF hold +2.8 ps),
and the cause was found: that report reads the layout stage's written SDC,
whose reference register (``u_port1.stage_page[2][25]``) was picked on the
estimates before routing. On the routed wires its clock arrives at 180.0 ps
at FF against a mean of 165.5 ps, which gives an input delay of 168.4 ps
against 153.4 ps. With the layout's SDC in a test session the same input
path read +4.7 ps and the worst FF hold +2.8 ps, the report's figure.

Acceptance
----------

After its route the round extracts the database in an OpenROAD session of
its own (extraction rewrites the wires in memory, and the session then
routes again). If any pin is over the 320 ps slew limit or a capacitance or
fanout limit, a pass sizes up or splits the drivers as before the route,
legalizes them, routes the changed nets again and extracts again, at most
twice. Then ``eco_accept`` fails the round, with a line for each pin over a
limit and for each negative setup or hold at SS or FF, and ``eco: done`` is
not printed. The retries after DRT-1231 go through the same code.

The retry that removes every signal wire, run by hand on the 1.0 layout,
read 10 pins over the slew limit after its route. The pass sized up 3
drivers and split one net, and its second detailed route in the session
started at 187 violations and was clean after 5 iterations (7.8 minutes)::

    eco: pass 1: 4 instances added or resized, 9 nets to route again, 8 of their wires removed by this step
    eco: accepted, no pin over a slew, capacitance or fanout limit, SS setup 50.5 ps, SS hold 32.1 ps, FF setup 356.6 ps, FF hold 9.2 ps

That round took 45 minutes. ``make check-eco-accept-test`` sets four drivers
of the round's database back to the sizes they had before its slew repair
(``tests/cases/eco_accept_bad.txt``) and runs the acceptance alone on the
round's own SPEF. On the 1.0 layout's round it failed as it must::

    eco: FAIL slew _48043_/B 350.87 (limit 320.00)
    eco: FAIL slew place11832/A 342.95 (limit 320.00)
    eco: FAIL slew _47541_/B 332.03 (limit 320.00)
    eco: FAIL slew u_bank0.gen_pair[0].u_compare.candidate[4]$_DFF_P_/D 326.61 (limit 320.00)
    check-eco-accept-test: the weakened drivers are rejected

The same check passed on the unchanged database, and failed on the round's
input with 14 slew lines and both hold readings negative.

Route count
-----------

The count now takes every net that is new, whose pins changed, or that
holds a new, resized or moved instance, and says how many of their wires
the step removed. The timing repair removes the wires of the nets that it
changes, so on the release 1.1 flow the line reads::

    eco: 225 instances added or resized, 465 nets to route again, 0 of their wires removed by this step

Release 1.1 flow
----------------

On the clock stage's database (:doc:`clock_tree`, attempt 8), with the
build of ``make eco`` at commit 94ac5c9::

    eco: before SS setup 39.3 ps hold -0.5 ps, FF setup 354.5 ps hold -9.8 ps, TNS 0.0 ps, 14 slew and 0 capacitance violations
    eco: after repair, before routing, SS setup 39.3 ps hold 32.4 ps, FF setup 354.5 ps hold 10.1 ps, TNS 0.0 ps, 0 slew and 0 capacitance violations
    eco: accepted, no pin over a slew, capacitance or fanout limit, SS setup 39.3 ps, SS hold 32.3 ps, FF setup 355.9 ps, FF hold 8.2 ps
    final_corners: fast hold worst 8.2 ps, total 0.0 ps, 0 failing endpoints

No pass was needed. The round took 12 minutes and its final report and GDS
3 minutes. The release 1.1 build (a fresh clone of commit eb3927c with an
empty build folder) printed the same lines, and its ``make
check-eco-accept-test`` failed the weakened database with the three FAIL
lines above for ``_48043_/B``, ``place11832/A`` and ``_47541_/B``; the
fourth pin of the 1.0 round's test, ``candidate[4]/D``, is not over the
limit on this database.

Not exercised
-------------

- A round that is still over a limit after its two passes, and a ``make
  eco`` that stops on the acceptance: the failure was shown only by the
  test session.
- Fanout: neither Liberty nor the SDC sets a fanout limit, so that part of
  the check judges nothing today.
- A negative setup or hold after the route fails the round; nothing
  repairs it there.
- The acceptance cannot tell whether a SPEF was read. The round always
  reads its own before the check.
