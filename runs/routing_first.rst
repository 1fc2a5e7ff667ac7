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
