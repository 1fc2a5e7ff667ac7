Trial synthesis and the way count
=================================

The first synthesis of the full RTL was run at both way counts with the same
scripts (the flow's Yosys step, LVT cells only, slow corner, the
project's ``flow/config.mk``), to set ``WAYS`` as the specification asks: the
count nearest the planned 50,000 cells.

======  =======  ===========  ==========================  ======
ways    cells    flops        area, cells and macros      macros
======  =======  ===========  ==========================  ======
8       62,747   5,972        30,034 um2                  9
6       49,375   4,824        22,956 um2                  7
======  =======  ===========  ==========================  ======

Both counts include the 514 clock gates (two a set and two for the fill
staging). The eight-way netlist is 25% over the plan and the six-way one is
1.3% under it, so ``WAYS`` is 6: three 256x256 macros a copy and the back-tag
macro, 768 entries a copy. No logic was added or removed for the count.

The lines, from each run's ``synth_stat.txt``::

    8 ways:   62747    3E+04 cells      5972 1.74E+03   DFFHQNx1_ASAP7_75t_L
    6 ways:   49375  2.3E+04 cells      4824 1.41E+03   DFFHQNx1_ASAP7_75t_L

The eight-way run is the flow's own ``make synth``; the six-way one is the
same Yosys step with ``VERILOG_TOP_PARAMS = WAYS 6``. Neither count includes
scan, clock-tree, repair or hold buffers, which come later.

Recount on the RTL of commit c59e2ef
------------------------------------

The RTL fixes that followed (whole-set parity clear, the miss ring, the
back-tag merge without a variable part-select) removed logic at both way
counts. The same synthesis step now gives:

======  =======  ====================
ways    cells    distance from 50,000
======  =======  ====================
8       55,826   +5,826
6       43,775   -6,225
======  =======  ====================

The two are now almost equally far from the plan. ``WAYS`` stays 6: the count
at the first synthesis decided it, and the clock-tree, hold and repair buffers
still to come (each macro input alone needs about five hold buffers) move the
six-way count toward 50,000 and the eight-way count away from it. The final
count after routing is the figure to check this against.
