First routing attempts
======================

The placed block was taken through the clock tree, global route and
detailed route in the flow's ``layout`` variant (8 threads), before the RTL
fixes of the last commits. The figures come from that variant's logs and
belong to the earlier RTL and floorplan, so they are a first look, not the
committed design's.

After the clock tree and its repair at both corners (``4_1_cts.log``)::

    worst slack max 41.73
    worst slack min 14.89
    tns max 0.00

Global route finished with no overflow (``5_1_grt.log``)::

    Total          4975623       1028906           20.68%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 703751 um

The first detailed route stopped on pin access at the north bank's write-data
pins::

    [ERROR DRT-0255] Maze Route cannot find path of net u_bank1.gen_pair\[1\].u_compare.write_data\[219\] in worker of routeBox ( 159600 135660 ) ( 163590 139650 ).
    Failed to find a path between pin u_bank1.gen_pair\[1\].u_sram.u_macro/wd_in[170] and source aps:

Mirrored about the x axis on the row grid, the 256x256 macro puts its M4 pins
half an M4 pitch off the tracks, so the router has no on-track access to
them. The floorplan now raises bank 1 by that offset, and the floorplan check
holds every macro pin to the M4 tracks (commit c59e2ef). A second detailed
route was running when the session ended, in its second optimization
iteration::

    [INFO DRT-0199]   Number of violations = 32623.
    [INFO DRT-0199]   Number of violations = 10875.

It did not finish, so no routed database, GDS, hold figure after routing,
DRC, LVS, IR drop or layer-use report exists yet. The next run starts from
the committed RTL and floorplan, with the router's violations read from its
first iterations before the run is let go on.

Further findings of that pass
-----------------------------

- The first clock tree treated the 514 clock gates as macro sinks and gave
  every set's gate two buffer levels; registers then arrived at 447 ps at SS
  against 183 ps at the macros (``298.46 setup skew``) with 4,215 hold
  endpoints. The tree hook now leaves the small gated nets (eight flops or
  fewer) without a tree of their own, clusters the gates 10 to a cluster
  within 50 um, and builds with BUFx12 alone. The next tree gave register
  arrivals of 317 to 396 ps, gated flops 309 to 361 ps and macros 301 to
  341 ps.
- The project's clock check on that tree fails its targets:
  ``FAIL core_clk slow skew 102/59 insertion 418/300; core_clk fast skew 91/59 insertion 306/210``.
- ``scan_enable`` had no buffer tree, because its case analysis hides it from
  repair (5,343 slew violations). The tree-repair hook and the ECO now buffer
  it at the port and repair it with the case analysis lifted; the run above
  predates that.
- Hold repair after the tree added 6,430 buffers with a 20 ps margin; setup at
  global route was +13.3 ps, TNS 0; SLVT 774 of 53,137 cells (1.5%).
- The second detailed route fell from 32,623 to 10,875 and 10,254
  violations in three iterations, mostly M3 shorts (3,545 after the first),
  which points at the 20 um compare channels beside the macros.
