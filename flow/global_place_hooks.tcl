# after global placement: the scan chains are stitched by location, then
# the spare cells are placed and fixed, so that they join no chain
set ::erat_flow_dir [file dirname [file normalize [info script]]]
source $::erat_flow_dir/scan_stitch.tcl
source $::erat_flow_dir/spare_cells.tcl
