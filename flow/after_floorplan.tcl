source flow/scan_replace.tcl
source flow/tie_share.tcl
