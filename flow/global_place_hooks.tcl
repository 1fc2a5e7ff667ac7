# after global placement: the scan chains are stitched by location, then
# the spare cells are placed and fixed, so that they join no chain
source $::env(ERAT_ROOT)/flow/scan_stitch.tcl
source $::env(ERAT_ROOT)/flow/spare_cells.tcl
