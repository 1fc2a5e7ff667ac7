# placement
# routability-driven placement is off: its congestion lies at the macros'
# pin edges, which inflating cells cannot relieve, and its rounds of
# inflation took most of the placement time without reaching the target
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(ERAT_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ERAT_ROOT)/flow/global_connect.tcl
