source flow/scan_stitch.tcl
source flow/spare_cells.tcl
source flow/gate_place.tcl
source flow/check_global_place.tcl
