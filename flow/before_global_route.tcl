# CHANNEL CAPACITY
source flow/fastroute.tcl

# MACRO ANTENNA DIODES
source flow/macro_diodes.tcl

# MACRO EDGES
source flow/macro_edges.tcl

# LOCAL IR FIXES
source flow/util.tcl
foreach fix $::env(LOCAL_FIXES) {
    source flow/fix_$fix.tcl
}
