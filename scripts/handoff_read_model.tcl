# Reads back a hand-off timing model against the flat design at its corner, port by port.
# PART=flat loads the final netlist with its parasitics, the settings and constraints that the model was written
# with, and writes the worst setup and hold slack of the paths from each input and to each output to PORT_SLACKS,
# with a wrapper netlist that instantiates the chip as one cell (WRAPPER). PART=model loads the timing model as that
# one cell, under the same constraints, and holds each port's slacks to the flat ones within AGREEMENT_NS. A model
# written with the wrong corner's delays parts from the flat design by nanoseconds. Ports whose paths are bounded by
# set_max_delay -ignore_clock_latency (UNCOMPARED_PORTS) are listed and not compared, since a timing model keeps no
# exception.

proc fail {message} {
    puts "handoff model: FAIL $message"
    exit 1
}

foreach name {PART TIMING_SDC CORNER_NAME PORT_SLACKS WRAPPER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CORNER_NAME)
set part $::env(PART)

# The worst slack of the paths that start at an input or end at an output, or "none" where no path is timed.
proc port_slack {port direction check} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst none
    foreach path [find_timing_paths $side $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc port_names {} {
    set names {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} { fail "port [get_full_name $port] is $direction" }
        lappend names [list [get_full_name $port] $direction]
    }
    return [lsort -index 0 $names]
}

if {$part eq "flat"} {
    foreach name {LIBERTY_FILES NETLIST_FILE TOP SPEF_FILE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    }
    # DESIGN as the model was written from it
    if {[catch {
        foreach library $::env(LIBERTY_FILES) { read_liberty $library }
        read_verilog $::env(NETLIST_FILE)
        link_design $::env(TOP)
        read_sdc $::env(TIMING_SDC)
        read_spef $::env(SPEF_FILE)
    } message]} { fail "can't read the flat design: $message" }

    # PORT SLACKS
    set file [open $::env(PORT_SLACKS) w]
    puts $file "port,direction,setup_ns,hold_ns"
    set timed 0
    foreach entry [port_names] {
        lassign $entry name direction
        set setup [port_slack [get_ports $name] $direction max]
        set hold [port_slack [get_ports $name] $direction min]
        if {$setup ne "none" || $hold ne "none"} { incr timed }
        puts $file "$name,$direction,$setup,$hold"
    }
    close $file
    if {!$timed} { fail "no port of the flat design at $corner has a timed path" }

    # WRAPPER with the chip as one cell, its buses as in the netlist
    set buses {}
    foreach entry [port_names] {
        lassign $entry name direction
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set direction_of $base $direction
        } else {
            dict set buses $name {}
            dict set direction_of $name $direction
        }
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend declarations "    [dict get $direction_of $base] $range$base;"
        lappend connections "        .$base\($base\)"
    }
    set file [open $::env(WRAPPER) w]
    puts $file "// Written by scripts/handoff_read_model.tcl: the chip as one cell of its timing model."
    puts $file "module $::env(TOP)_model_top ([join [dict keys $buses] {, }]);"
    puts $file [join $declarations \n]
    puts $file "    $::env(TOP) dut (\n[join $connections ",\n"]\n    );"
    puts $file "endmodule"
    close $file
    puts "handoff model: flat design at $corner, $timed ports with timed paths, slacks in $::env(PORT_SLACKS)"
    exit 0
}

if {$part ne "model"} { fail "PART is $part, not flat or model" }
foreach name {MODEL_LIBERTY TOP AGREEMENT_NS UNCOMPARED_PORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# FLAT SLACKS
if {[catch {
    set file [open $::env(PORT_SLACKS)]
    set lines [split [string trim [read $file]] \n]
    close $file
} message]} { fail "can't read the flat slacks: $message" }
if {[lindex $lines 0] ne "port,direction,setup_ns,hold_ns"} { fail "$::env(PORT_SLACKS) has no header" }
set flat {}
foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 4} { fail "unparsed line in $::env(PORT_SLACKS): $line" }
    lassign $fields name direction setup hold
    foreach value [list $setup $hold] {
        if {$value ne "none" && ![string is double -strict $value]} { fail "unparsed slack in $::env(PORT_SLACKS): $line" }
    }
    dict set flat $name [list $direction $setup $hold]
}

# MODEL
if {[catch {
    read_liberty $::env(MODEL_LIBERTY)
    read_verilog $::env(WRAPPER)
    link_design $::env(TOP)_model_top
} message]} { fail "can't read the model: $message" }
set cells [get_cells -quiet *]
if {[llength $cells] != 1 || [get_property [lindex $cells 0] ref_name] ne $::env(TOP)} {
    fail "the wrapper does not hold $::env(TOP) as one cell of $::env(MODEL_LIBERTY)"
}
# The constraints name the chip's macros, which the model does not have: those commands find nothing and are
# reported by the timer; every other command must apply.
if {[catch { read_sdc $::env(TIMING_SDC) } message]} { fail "can't read $::env(TIMING_SDC) on the model: $message" }

# PORTS NOT COMPARED: those whose paths the constraints bound by set_max_delay -ignore_clock_latency
set unlatched {}
foreach pattern $::env(UNCOMPARED_PORTS) {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} { fail "UNCOMPARED_PORTS names $pattern, which matches no port" }
    foreach port $ports { dict set unlatched [get_full_name $port] 1 }
}

# COMPARISON
set model_ports [port_names]
if {[llength $model_ports] != [dict size $flat]} {
    fail "the model has [llength $model_ports] ports and the flat design [dict size $flat]"
}
set compared 0
set skipped {}
set apart {}
set worst 0.0
foreach entry $model_ports {
    lassign $entry name direction
    if {![dict exists $flat $name]} { fail "port $name of the model is not in the flat design" }
    lassign [dict get $flat $name] flat_direction flat_setup flat_hold
    if {$flat_direction ne $direction} { fail "port $name is $direction in the model and $flat_direction flat" }
    if {[dict exists $unlatched $name]} { lappend skipped $name; continue }
    foreach check {setup hold} delay {max min} flat_slack [list $flat_setup $flat_hold] {
        set model_slack [port_slack [get_ports $name] $direction $delay]
        if {$model_slack eq "none" && $flat_slack eq "none"} continue
        if {$model_slack eq "none" || $flat_slack eq "none"} {
            lappend apart "$name $check timed only [expr {$model_slack eq "none" ? "flat" : "in the model"}]"
            continue
        }
        incr compared
        set difference [expr {$model_slack - $flat_slack}]
        if {abs($difference) > abs($worst)} { set worst $difference }
        if {abs($difference) > $::env(AGREEMENT_NS)} {
            lappend apart [format "%s %s %.3f ns against %.3f flat" $name $check $model_slack $flat_slack]
        }
    }
}
if {!$compared} { fail "no port slack compared at $corner" }
puts [format "handoff model: %s at %s, %d port slacks compared with the flat design, largest difference %+.3f ns (bound %.3f ns); not compared: %s" \
    [file tail $::env(MODEL_LIBERTY)] $corner $compared $worst $::env(AGREEMENT_NS) [join $skipped { }]]
if {[llength $apart]} {
    fail "[llength $apart] port slacks of the model at $corner part from the flat design: [join [lrange $apart 0 5] {; }]"
}
puts "handoff model: PASS"
