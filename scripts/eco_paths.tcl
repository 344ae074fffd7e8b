proc fail {message} {
    puts "eco paths: FAIL $message"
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

# NEW REGISTERS, by the nets that the change named after them
proc driver_pin {net_name} {
    set net [get_nets -quiet $net_name]
    if {$net eq ""} { fail "no net $net_name" }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { return $pin }
    }
    fail "net $net_name has no driver"
}
set bit_register [get_property [driver_pin u_core.u_regfile.ctrl_irq_overrun] full_name]
set irq_register [get_property [driver_pin u_core.u_regfile.irq_level] full_name]
set bit_register [file dirname $bit_register]
set irq_register [file dirname $irq_register]

# One line a path and check: its slack, or a failure where no path is found.
proc slack {label kind args} {
    set path [lindex [find_timing_paths -path_delay $kind {*}$args] 0]
    if {$path eq ""} { fail "$label: no $kind path" }
    set value [get_property $path slack]
    set start [get_property [get_property $path startpoint] full_name]
    set end [get_property [get_property $path endpoint] full_name]
    puts [format "eco path: %-24s %-16s %-5s %8.3f ns  %s -> %s" $label $::env(CORNER_NAME) \
        [expr {$kind eq "max" ? "setup" : "hold"}] $value $start $end]
}

foreach kind {max min} {
    slack "bit write" $kind -to [get_pins $bit_register/D]
    slack "bit read" $kind -from [get_pins $bit_register/CLK] -through [get_nets u_core.u_regfile.ctrl_irq_overrun] \
        -to [get_pins -of_objects [get_cells -filter "name =~ u_core.u_regfile.read_register_byte?3?*"] -filter "name == D"]
    slack "irq register D" $kind -to [get_pins $irq_register/D]
    if {$kind eq "max"} {
        slack "irq register to pad" $kind -from [get_pins $irq_register/CLK] -to [get_ports irq]
    }
}
