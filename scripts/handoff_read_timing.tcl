proc fail {message} {
    puts "handoff timing: FAIL $message"
    exit 1
}

foreach name {LIBERTY_FILES NETLIST_FILE TOP SPEF_FILE TIMING_SDC CORNER_NAME MODE_NAME SIGNOFF_REPORT AGREEMENT_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(MODE_NAME)
set corner $::env(CORNER_NAME)

# SIGN-OFF FIGURES
package require json
if {[catch {
    set file [open $::env(SIGNOFF_REPORT)]
    set figures [dict get [json::json2dict [read $file]] figures]
    close $file
} message]} { fail "can't read the sign-off figures: $message" }
set signoff {}
foreach check {setup hold} {
    set key ${check}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
        fail "no figure $key in $::env(SIGNOFF_REPORT)"
    }
    dict set signoff $check [dict get $figures $key]
}

# DESIGN
# The parasitics are read after the constraints, because a net reduced before set_load would keep the old load.
if {[catch {
    foreach library $::env(LIBERTY_FILES) { read_liberty $library }
    read_verilog $::env(NETLIST_FILE)
    link_design $::env(TOP)
    read_sdc $::env(TIMING_SDC)
    read_spef $::env(SPEF_FILE)
} message]} { fail "can't read the views: $message" }

# TIMER SETTINGS as in sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ANNOTATION
# Only the pad ring's nets may go without parasitics: each joins a port to the pad pins of its pad cell and bond pad,
# by abutment, and the pad's Liberty capacitance stands for it. The open outputs of the spare cells drive no net and
# have nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation count in the report"
}
set pad_ring {}
foreach pin [get_pins -quiet */pad] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set names [lmap other [get_pins -quiet -of_objects $net] { get_full_name $other }]
    if {[llength [lsearch -all -inline -not -glob $names */pad]] == 0} {
        foreach name [concat [get_full_name $net] $names] { dict set pad_ring $name 1 }
    }
}
set ring 0
set open 0
set core {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {[string match "Found *" $name]} break
    if {$name eq ""} continue
    if {[dict exists $pad_ring $name]} {
        incr ring
    } elseif {[get_nets -quiet -of_objects [get_pins -quiet $name]] in {"" NULL}} {
        incr open
    } else {
        lappend core $name
    }
}
if {$ring + $open + [llength $core] != $unannotated} {
    fail "$unannotated unannotated drivers, but [expr {$ring + $open + [llength $core]}] listed"
}
if {[llength $core] || $partial} {
    fail "[llength $core] unannotated ([join [lrange $core 0 4] {, }]) and $partial partially annotated drivers off the pad ring in $::env(SPEF_FILE)"
}
puts "$ring pad ring drivers without parasitics, $open outputs that drive no net, every other driver annotated"

# TIMING
set clocks [llength [all_clocks]]
if {!$clocks} { fail "no clock in $::env(TIMING_SDC)" }
set handoff [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min]]
set apart {}
foreach check {setup hold} {
    set difference [expr {[dict get $handoff $check] - [dict get $signoff $check]}]
    puts [format "handoff timing: %s at %s, %s WNS %.3f ns, sign-off %.3f ns, difference %+.3f ns" $mode $corner $check \
        [dict get $handoff $check] [dict get $signoff $check] $difference]
    if {abs($difference) > $::env(AGREEMENT_NS)} { lappend apart [format "%s by %+.3f ns" $check $difference] }
}
if {[llength $apart]} {
    fail "$mode at $corner differs from sign-off in [join $apart { and }], more than $::env(AGREEMENT_NS) ns"
}
