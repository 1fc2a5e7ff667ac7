# global route
export PRE_GLOBAL_ROUTE_TCL = $(ERAT_ROOT)/flow/grt_layers.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# detailed route
# ASAP7 has no antenna rules, so the repair rounds find nothing and are
# kept only so that a rule in the LEF would be honoured
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# fill
# plain fillers only. decap is not placed after routing, where it can break
# spacing to the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
