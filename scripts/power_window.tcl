# Power of the routed netlist at the typical corner, from the pin activity of one bench window.
# Environment: LEF_FILES, DEF_FILE, LIBERTY_FILES, SPEF_FILE, SDC_FILE (board loads only), ACTIVITY_FILE (scripts/saif_activity.py),
# CLOCK_PORT, CLOCK_PORTS, OUT_DIR.
proc fail {message} {
    puts "power window: FAIL $message"
    exit 1
}

foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIBERTY_FILES) { read_liberty $lib }
read_def $::env(DEF_FILE)

# PARASITICS, AND THE BOARD'S LOADS AND DRIVERS
# No clock is defined, since the timer would then take a clock pin's activity from its clock and not from the
# window, and a gated or stopped clock would not count.
read_spef $::env(SPEF_FILE)
source $::env(SDC_FILE)

# ACTIVITY of every pin that the window lists, which also overrides the clocks' own activity
set listed 0
set activity [open $::env(ACTIVITY_FILE)]
while {[gets $activity line] >= 0} {
    lassign $line name density duty
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set_power_activity -pins $pin -density $density -duty $duty
    incr listed
}
close $activity

# The pad of the clock port must drive a toggling clock in the window
set clock_activity {0 0 none}
foreach pin [get_pins -of_objects [get_nets $::env(CLOCK_PORT)]] {
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        set activity [get_property $output activity]
        if {[lindex $activity 2] eq "user" && [lindex $activity 0] > [lindex $clock_activity 0]} { set clock_activity $activity }
    }
}
if {[lindex $clock_activity 0] <= 0} {
    fail "$::env(CLOCK_PORT) does not toggle in the window ($clock_activity)"
}

# Every register's clock pin must take its activity from the window, and toggle in it
set registers 0
set clocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    incr registers
    set activity [get_property $pin activity]
    if {[lindex $activity 0] > 0 && [lindex $activity 2] eq "user"} { incr clocked }
}
if {$registers == 0 || $clocked == 0} {
    fail "no register clock pin toggles in the window ($clocked of $registers)"
}

# Signal pins annotated from the window
set pins 0
set annotated 0
foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
    }
}
if {$annotated < 0.95 * $pins} {
    fail "only $annotated of $pins pins have activity from the window"
}

# REPORTS
file mkdir $::env(OUT_DIR)
report_power -digits 6 > $::env(OUT_DIR)/power.rpt
report_power -instances [get_cells *] -digits 9 > $::env(OUT_DIR)/instances.rpt
# CLASSES: flip-flops, clock buffers, macros, pads and logic
# A clock buffer is a buffer, inverter or clock gate reached from a clock pad through such cells alone.
set clock_cells [dict create]
set front {}
foreach port $::env(CLOCK_PORTS) {
    foreach pin [get_pins -of_objects [get_nets $port]] {
        foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
            lappend front [$output net]
        }
    }
}
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[dict exists $clock_cells $name]} continue
        if {![regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} [get_property $inst ref_name]]} continue
        dict set clock_cells $name 1
        foreach output [get_pins -of_objects $inst -filter "direction == output"] { lappend front [$output net] }
    }
}
set register_cells [dict create]
foreach inst [all_registers -cells] { dict set register_cells [get_full_name $inst] 1 }
set classes [open $::env(OUT_DIR)/classes.tsv w]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[string match RM_* $cell]} {
        set class macros
    } elseif {[dict exists $register_cells $name]} {
        set class flip_flops
    } elseif {[dict exists $clock_cells $name]} {
        set class clock_buffers
    } elseif {[string match sg13g2_IOPad* $cell] || [string match bondpad* $cell]} {
        set class pads
    } else {
        set class logic
    }
    puts $classes "$name\t$cell\t$class"
}
close $classes

set summary [open $::env(OUT_DIR)/activity.txt w]
puts $summary "clock_port $::env(CLOCK_PORT) [lrange $clock_activity 0 1]"
puts $summary "listed $listed"
puts $summary "register_clock_pins $registers toggling $clocked"
puts $summary "pins $pins annotated $annotated"
close $summary
puts "power window: PASS, $annotated of $pins pins annotated, $clocked of $registers register clock pins toggle"
