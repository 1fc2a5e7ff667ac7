# clock tree
# the tree is built from SLVT BUFx12, the fastest buffer at SS. clock wires
# are estimated as M5 (cts_macro_clocks.tcl), because the platform's default
# clock wire (51 ohm/um) overstates the delay of a tree routed on M5 to M7
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# register clusters of up to 30 sinks within 60 um halve the leaf buffers
# of the default clustering and took 8 ps off the latest register arrival
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export PRE_CTS_TCL = $(ERAT_ROOT)/flow/cts_macro_clocks.tcl
export POST_CTS_TCL = $(ERAT_ROOT)/flow/cts_repair.tcl

# port budgets count from the mean arrival of the built tree, so the
# project's SDC is read again after the tree and the repair runs there
export SKIP_CTS_REPAIR_TIMING = 1
export ERAT_SDC = $(ERAT_ROOT)/constraints/erat_func.sdc

# repair
# the macros' inputs must hold 50 ps after their clock at every corner (the
# kit's Liberty). a 20 ps margin took 6,430 hold buffers into the channels
# beside the macro pins; what 10 ps leaves is repaired on the routed
# database with extracted parasitics (eco.tcl)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
