proc fail {message} {
    puts "gate enable slack: FAIL $message"
    exit 1
}

foreach name {LEF_FILES LIBERTY_FILES LAYOUT_DEF TIMING_SDC SPEF_FILE CORNER_NAME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# DESIGN
if {[catch {
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    foreach liberty $::env(LIBERTY_FILES) { read_liberty $liberty }
    read_def $::env(LAYOUT_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(TIMING_SDC)
    read_spef $::env(SPEF_FILE)
} message]} { fail "can't read the design: $message" }
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# ENABLE CHECKS of every clock gate: setup and hold of GATE against CLK, with the clock arrival at the gate
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"]
if {![llength $gates]} { fail "the layout has no clock gate" }
set worst_setup ""
set worst_hold ""
foreach gate $gates {
    set name [get_full_name $gate]
    set enable [get_pins $name/GATE]
    set setup [get_property $enable slack_max]
    set hold [get_property $enable slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
        fail "$name/GATE is not timed (setup '$setup', hold '$hold')"
    }
    set path [sta::vertex_worst_arrival_path_rf [[get_pins $name/CLK] vertices] rise max]
    set arrival [expr {$path eq "NULL" ? "-" : [format %.3f [sta::time_sta_ui [$path arrival]]]}]
    puts [format "gate enable slack: %s %-72s setup %+.3f hold %+.3f clock %s ns" $::env(CORNER_NAME) $name $setup $hold $arrival]
    if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} { set worst_setup [list $setup $name] }
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} { set worst_hold [list $hold $name] }
}
puts [format "gate enable slack: %s, %d gates, worst setup %+.3f ns at %s, worst hold %+.3f ns at %s" $::env(CORNER_NAME) \
    [llength $gates] {*}$worst_setup {*}$worst_hold]
if {[lindex $worst_setup 0] < 0 || [lindex $worst_hold 0] < 0} { fail "a clock gate's enable misses its check" }
puts "gate enable slack: PASS"
