# floorplan
# the die and core are sized from the synthesized netlist (core_size.tcl)
# at the starting utilization and aspect below. the Makefile writes them to
# core_area.mk before the floorplan stage
export ERAT_CORE_UTILIZATION = 46
export ERAT_CORE_ASPECT = 1.2
ifndef ERAT_TOP_MAKE
-include $(ERAT_WORK)/floorplan/core_area.mk
endif
export MACRO_PLACEMENT_TCL = $(ERAT_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(ERAT_ROOT)/flow/tapcell.tcl
export POST_FLOORPLAN_TCL = $(ERAT_ROOT)/flow/scan_swap.tcl
export PRE_PDN_TCL = $(ERAT_ROOT)/flow/m7_reserve.tcl
export PDN_TCL = $(ERAT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(ERAT_ROOT)/flow/pins.tcl
