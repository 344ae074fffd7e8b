# Worst setup and hold of the flat design in one mode at one corner, with a SPEF whose capacitance spef_scale.py has
# multiplied. The timer settings are sign-off's, as in handoff_read_timing.tcl.
proc fail {message} {
    puts "capacitance margin: FAIL $message"
    exit 1
}

foreach name {LIBERTY_FILES NETLIST_FILE TOP SPEF_FILE TIMING_SDC CORNER_NAME MODE_NAME FACTOR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# DESIGN, the parasitics after the constraints
if {[catch {
    foreach library $::env(LIBERTY_FILES) { read_liberty $library }
    read_verilog $::env(NETLIST_FILE)
    link_design $::env(TOP)
    read_sdc $::env(TIMING_SDC)
    read_spef $::env(SPEF_FILE)
} message]} { fail "can't read the views: $message" }

set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ANNOTATION: no driver partly annotated; the count of drivers without parasitics is printed, to be held to the run
# with the factor 1.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation count in the report"
}
if {$partial} { fail "$partial partially annotated drivers in $::env(SPEF_FILE)" }
if {![llength [all_clocks]]} { fail "no clock in $::env(TIMING_SDC)" }

puts [format "capacitance margin: %s at %s, capacitance times %s, setup WNS %.3f ns, hold WNS %.3f ns, %d drivers unannotated" \
    $::env(MODE_NAME) $::env(CORNER_NAME) $::env(FACTOR) [sta::worst_slack -max] [sta::worst_slack -min] $unannotated]
