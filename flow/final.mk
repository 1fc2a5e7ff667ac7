# final report
# sign-off owns the drop analysis, so the flow's own pass is left out
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(ERAT_ROOT)/flow/final_corners.tcl
