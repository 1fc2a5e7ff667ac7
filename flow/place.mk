# placement
# routability-driven placement is off: its congestion lies at the macros'
# pin edges, which inflating cells cannot relieve, and its rounds of
# inflation took most of the placement time without reaching the target
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# a target density of 0.60 packed the logic between the macros to 50-55% of
# each 10 um bin while a third of the core stayed empty, and the router's
# violations (mostly M3 shorts) followed those bins. 0.45 brings them to
# about 40%
export PLACE_DENSITY = 0.45
# after global placement the scan chains are stitched, then the spare cells
# are placed and fixed (spare_cells.tcl), at a pitch of at most 30 um
export POST_GLOBAL_PLACE_TCL = $(ERAT_ROOT)/flow/global_place_hooks.tcl
export POST_DETAIL_PLACE_TCL = $(ERAT_ROOT)/flow/global_connect.tcl
