# clock tree
# the tree is built from BUFx12 with clock wires estimated on M5, because
# the platform's default clock wire (51 ohm/um) overstates the insertion
# delay that a tree routed on M5 to M7 has
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(ERAT_ROOT)/flow/cts_macro_clocks.tcl
export POST_CTS_TCL = $(ERAT_ROOT)/flow/cts_repair.tcl

# port budgets count from the mean arrival of the built tree, so the
# project's SDC is read again after the tree and the repair runs there
export SKIP_CTS_REPAIR_TIMING = 1
export ERAT_SDC = $(ERAT_ROOT)/constraints/erat_func.sdc
