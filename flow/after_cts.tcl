# CONSTRAINTS WITH THE TREE
# The flow constraints are read again with the tree built, so that every clock is propagated and the shift clock
# joins the functional ones.
set ::clock_tree_built 1
source $::env(TREE_SDC)
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder gives the SRAM clock pins short branches of their own, which reach them about 0.6 ns before the
# registers. Buffers of the tree's own kind are added on those branches until each pin is within 0.1 ns of the
# median register arrival, so that skew stays within its limit at every corner. They are kept from the repairs.
proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [$pin vertices] rise max]
    if {$path eq "NULL"} { return "" }
    return [sta::time_sta_ui [$path arrival]]
}

set core_clock [get_clocks clk]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
sta::find_timing_cmd 1
set register_arrivals {}
foreach pin [all_registers -clock $core_clock -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend register_arrivals [clock_arrival $pin]
}
set register_arrivals [lsort -real $register_arrivals]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]

# A branch that reaches two macros gets a delay chain for each, so that no buffer drives a wire from one macro to
# the other.
set macro_nets {}
foreach pin [get_pins -of_objects $macros -filter "name =~ *_CLK"] {
    if {[clock_arrival $pin] eq ""} continue
    set branch [list [get_full_name [get_nets -of_objects $pin]] [get_full_name [get_cells -of_objects $pin]]]
    dict lappend macro_nets $branch $pin
}
set delays 0
dict for {net pins} $macro_nets {
    for {set round 0} {$round < 12} {incr round} {
        set arrival [clock_arrival [lindex $pins 0]]
        if {$median - $arrival < 0.1} break
        set delay [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pins -buffer_name macro_clock_delay \
            -net_name macro_clock]
        set_dont_touch $delay
        incr delays
        estimate_parasitics -placement
        sta::find_timing_cmd 0
    }
    utl::info FLW 930 [format "%s: %.3f ns against a register median of %.3f ns" [join $net " at "] \
        [clock_arrival [lindex $pins 0]] $median]
}
utl::info FLW 931 "$delays buffers on the macro clock branches"

# LOCKUP LATCHES
# A lockup latch of the scan chains on clk is a lone sink at a leaf of the tree. In the first gated layout one
# reached its clock pin 0.30 ns before every other sink, which took the skew at slow from 0.37 to 0.68 ns. It gets
# the same delay buffers as the macro pins.
set lockups 0
foreach pin [all_registers -clock $core_clock -clock_pins] {
    if {![string match scan_lockup_* [get_full_name [get_cells -of_objects $pin]]]} continue
    for {set round 0} {$round < 12} {incr round} {
        if {$median - [clock_arrival $pin] < 0.1} break
        set delay [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $pin] -buffer_name lockup_clock_delay \
            -net_name lockup_clock]
        set_dont_touch $delay
        incr lockups
        estimate_parasitics -placement
        sta::find_timing_cmd 0
    }
    utl::info FLW 933 [format "%s: %.3f ns against a register median of %.3f ns" [get_full_name $pin] \
        [clock_arrival $pin] $median]
}
utl::info FLW 934 "$lockups buffers on the lockup latch clock pins"

# TREE LATENCIES
# In shift mode one scan clock drives all three trees, and a shorter if_clk or spi_sck tree then breaks hold on
# the paths into clk and the skew of the port registers. Buffers at the root of each shorter tree bring its
# median register arrival to within 0.15 ns of clk's, inside the port skew allowed in shift mode (1.5 ns). The scan
# chains pass between the trees through lockup latches.
set tree_gap 0.15
proc median_arrival {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

foreach name {if_clk spi_sck} {
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $name]]] \
        -filter "ref_name =~ sg13g2_IOPad*"]
    set root [get_nets -of_objects [get_pins -of_objects $pad -filter "name == p2c"]]
    set root_buffers {}
    for {set round 0} {$round < 40} {incr round} {
        if {[median_arrival [get_clocks $name]] > $median - $tree_gap} break
        lappend root_buffers [insert_buffer -buffer_cell sg13g2_buf_2 -net $root -buffer_name ${name}_root_delay \
            -net_name ${name}_root]
        estimate_parasitics -placement
        sta::find_timing_cmd 0
    }
    foreach buffer $root_buffers { set_dont_touch $buffer }
    utl::info FLW 932 [format "%s: %d root buffers, median arrival %.3f ns against %.3f ns on clk" $name \
        [llength $root_buffers] [median_arrival [get_clocks $name]] $median]
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
