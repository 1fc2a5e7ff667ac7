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
