# PARASITICS
# Slow timing takes the extracted capacitance 12% high and fast timing 12% low, as the max and min RC of sign-off do.
proc read_routed_parasitics {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::env(OBJECTS_DIR)/$name.spef
    write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        utl::error FLW 959 "$nominal is not in pF, so its capacitance can't be scaled."
    }
    set scales {slow 1.12 fast 0.88}
    foreach corner $::env(CORNERS) {
        if {![dict exists $scales $corner]} {
            utl::error FLW 951 "No capacitance scale for corner $corner."
        }
        set spef $::env(OBJECTS_DIR)/${name}_$corner.spef
        set file [open $spef w]
        puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $scales $corner] PF"] $text]
        close $file
        read_spef -corner $corner $spef
    }
}

proc report_figures {name} {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_checks -path_delay min_max -group_path_count 1 -format end -digits 3
    set limits $::env(REPORTS_DIR)/6_1_repair_$name.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $limits
    set file [open $limits]
    set core 0
    set pads 0
    foreach line [split [read $file] "\n"] {
        if {![string match *VIOLATED* $line]} continue
        set pin [lindex $line 0]
        # The pads and ports keep their board loads, which no repair can change.
        if {[string first / $pin] < 0 || [string match */pad $pin]} {
            incr pads
        } else {
            incr core
        }
    }
    close $file
    utl::info FLW 952 "$name: $core slew, capacitance and fanout violations in the core, $pads at pads and ports."
}

proc cell_states {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# CONSTRAINTS AND PARASITICS BEFORE
# The stage has copied the routed design to 6_1_fill.odb already. The copy is removed, so that a failed repair
# leaves no result that a later make would take as done.
file delete $::env(RESULTS_DIR)/6_1_fill.odb
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
source $::env(TREE_SDC)
set_dont_use $::env(DONT_USE_CELLS)
read_routed_parasitics 6_1_before
report_figures before

# REPAIR
set block [ord::get_db_block]
remove_fillers
set cells_before [cell_states $block]
set nets_before [net_pins $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CLOCK LEAVES
# Routing lengthens some leaves of the clk tree, around the macros, so that they arrive up to 0.35 ns after the median
# register at slow. Every tree buffer and inverter of drive 1 or 2 on the clock path of a register that arrives more
# than 0.42 ns after the earliest one is given drive 4, within the skew target of 0.45 ns. The changed cells are
# legalized and their nets routed again with the repairs below.
proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [$pin vertices] rise max]
    if {$path eq "NULL" || $path eq ""} { return "" }
    return [sta::time_sta_ui [$path arrival]]
}

proc clock_path_buffers {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} break
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    return $buffers
}

sta::find_timing_cmd 1
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} { lappend arrivals [list $arrival $pin] }
}
set earliest [lindex [lsort -real -index 0 $arrivals] 0 0]
set late_limit [expr {$earliest + 0.42}]
set stronger {}
set late 0
foreach entry $arrivals {
    lassign $entry arrival pin
    if {$arrival <= $late_limit} continue
    incr late
    set iterm [$block findITerm [get_full_name $pin]]
    foreach inst [clock_path_buffers $iterm] {
        set master [[$inst getMaster] getName]
        if {![string match clkbuf_* [$inst getName]] || ![regexp {^sg13g2_(buf|inv)_[12]$} $master]} continue
        dict set stronger [$inst getName] [regsub {_[12]$} $master _4]
    }
}
dict for {name master} $stronger {
    replace_cell $name $master
}
utl::info FLW 939 [format "%d clk registers arrive more than 0.42 ns after the earliest (%.3f ns); %d tree buffers\
    given drive 4" $late $earliest [dict size $stronger]]

# Setup is repaired to a little over the +0.75 ns target of release 2.0 at slow in func and mbist.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.8
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
            || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        dict set changed $name 1
    }
}
set removed 0
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
if {![dict size $changed] && !$removed} {
    utl::info FLW 953 "Nothing to repair after detailed routing."
    exec cp $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
    return
}
utl::info FLW 954 "[dict size $changed] cells added, resized or moved and $removed removed after detailed routing."

# LEGALISATION OF THE CHANGED CELLS
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

filler_placement $::env(ROUTED_FILL_CELLS)
global_connect

# ROUTING OF THE CHANGED NETS
set rerouted 0
dict for {name pins} [net_pins $block] {
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $changed [string range $pin 0 [string last / $pin]-1]]} {
            set touched 1
            break
        }
    }
    if {!$touched} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 955 "$rerouted nets to route again."
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_repair_drc.rpt -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $option $::env($variable)
    }
}
set unseeded_args $route_args
set seed 0
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
    set seed $::env(OR_SEED)
    lappend route_args -or_seed $seed
}
detailed_route {*}$route_args

# VIOLATIONS LEFT
# The router can keep a pin's access beside a rail through all its passes. In a first round the signal nets of
# each violation left, and those of the cells around it, are routed again from scratch. In a second round the
# cells of the violating nets at a violation move two sites east along their row, with every other cell held. The
# detailed placer may put a cell back where it was, so in a third round those cells get a site of padding on each
# side, and the cells within 10 um are left free to make room. A last round routes the nets again with another
# seed of the router.
proc violations_left {report block} {
    set file [open $report]
    set text [read $file]
    close $file
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach {- sources x1 y1 x2 y2} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set nets {}
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
        lappend found [list $nets [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]]
    }
    return $found
}

proc near {inst box reach} {
    lassign $box x1 y1 x2 y2
    set bbox [$inst getBBox]
    return [expr {[$bbox xMin] <= $x2 + $reach && [$bbox xMax] >= $x1 - $reach
        && [$bbox yMin] <= $y2 + $reach && [$bbox yMax] >= $y1 - $reach}]
}

proc signal_nets {inst nets} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} { lappend nets $net }
    }
    return $nets
}

set reach [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set room [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set touch [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set round_shifts {1 0 2 2 3 0 4 0}
for {set round 1} {$round <= 4} {incr round} {
    set shift [dict get $round_shifts $round]
    set found [violations_left $::env(REPORTS_DIR)/6_1_repair_drc.rpt $block]
    if {$found eq ""} break
    set nets {}
    set moved {}
    set boxes {}
    foreach violation $found {
        lassign $violation violating box
        lappend boxes $box
        foreach net $violating {
            if {$net ni $nets} { lappend nets $net }
            if {$round == 1 || $round == 4} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst getPlacementStatus] ne "PLACED" || ![near $inst $box $touch] || $inst in $moved} continue
                lappend moved $inst
            }
        }
        if {$round != 2 && $round != 3} {
            foreach inst [$block getInsts] {
                if {[near $inst $box $reach]} { set nets [signal_nets $inst $nets] }
            }
        }
    }
    if {$moved ne ""} {
        remove_fillers
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || $inst in $moved} continue
            if {$round == 3 && [lsearch -exact [lmap box $boxes { near $inst $box $room }] 1] >= 0} {
                set nets [signal_nets $inst $nets]
                continue
            }
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
        set origins {}
        foreach inst $moved {
            lassign [$inst getLocation] x y
            lappend origins $x
            $inst setLocation [expr {$x + $shift * $site_width}] $y
            set nets [signal_nets $inst $nets]
        }
        if {$round == 3} { set_placement_padding -instances $moved -left 1 -right 1 }
        detailed_placement
        if {$round == 3} { set_placement_padding -instances $moved -left 0 -right 0 }
        foreach inst $held { $inst setPlacementStatus PLACED }
        foreach inst $moved x $origins {
            set distance [expr {double([lindex [$inst getLocation] 0] - $x) / [$block getDbUnitsPerMicron]}]
            utl::info FLW 948 [format "%s moved %.2f um along its row away from a violation" [$inst getName] $distance]
        }
        check_placement -verbose
        filler_placement $::env(ROUTED_FILL_CELLS)
        global_connect
    }
    utl::info FLW 949 "Round $round: [llength $found] violations left, [llength $nets] nets routed again"
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    if {$round == 4} {
        detailed_route {*}$unseeded_args -or_seed [expr {$seed + 101}]
    } else {
        detailed_route {*}$route_args
    }
}

# ANTENNAS
# Diodes need free sites, so the fill comes out for each round of antenna repair.
set antenna_report $::env(REPORTS_DIR)/6_1_repair_antennas.log
for {set round 0} {[check_antennas -report_file $antenna_report] && $round < 3} {incr round} {
    remove_fillers
    repair_antennas
    filler_placement $::env(ROUTED_FILL_CELLS)
    global_connect
    detailed_route {*}$route_args
}
if {[check_antennas -report_file $antenna_report]} {
    utl::warn FLW 956 "Antenna violations are left after the repair, see $antenna_report."
}

# CUT SPACING
# The sign-off extraction reads two cuts side by side at the kit's minimum space (0.22 um) as one contact, which
# joins their nets; 0.225 um apart, or apart on both axes, they stay two. Where cuts of two signal nets stand side
# by side less than 0.225 um apart, the net with fewer cuts is routed again, for at most four rounds.
proc close_cut_nets {block limit} {
    set cuts {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op != $odb::dbWireDecoder_TECH_VIA} continue
            set via [$decoder getTechVia]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
                lassign [$decoder getPoint] x y
                lappend cuts [list [$net getName] [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    set bin [expr {4 * $limit}]
    set grid {}
    set counts {}
    foreach cut $cuts {
        lassign $cut name layer x1 y1
        dict lappend grid [list $layer [expr {$x1 / $bin}] [expr {$y1 / $bin}]] $cut
        dict incr counts $name
    }
    set chosen {}
    foreach cut $cuts {
        lassign $cut name layer x1 y1 x2 y2
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list $layer [expr {$x1 / $bin + $dx}] [expr {$y1 / $bin + $dy}]]
                if {![dict exists $grid $key]} continue
                foreach other [dict get $grid $key] {
                    lassign $other other_name - ox1 oy1 ox2 oy2
                    if {$other_name eq $name} continue
                    set gap_x [expr {max($ox1 - $x2, $x1 - $ox2)}]
                    set gap_y [expr {max($oy1 - $y2, $y1 - $oy2)}]
                    if {!(($gap_x < $limit && $gap_y <= 0) || ($gap_y < $limit && $gap_x <= 0))} continue
                    set reroute [expr {[dict get $counts $name] <= [dict get $counts $other_name] ? $name : $other_name}]
                    dict set chosen $reroute 1
                }
            }
        }
    }
    return [dict keys $chosen]
}

set cut_limit [expr {round(0.225 * [$block getDbUnitsPerMicron])}]
for {set round 1} {$round <= 4} {incr round} {
    set nets [close_cut_nets $block $cut_limit]
    if {$nets eq ""} break
    utl::info FLW 946 "Cut spacing round $round: [llength $nets] nets with a cut less than 0.225 um beside another\
        net's, routed again: [join [lrange $nets 0 9] {, }]"
    global_route -start_incremental
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
}
set nets [close_cut_nets $block $cut_limit]
if {$nets ne ""} {
    utl::error FLW 947 "[llength $nets] nets keep a cut less than 0.225 um beside another net's: [join [lrange $nets 0 9] {, }]"
}
utl::info FLW 945 "No cuts of two signal nets side by side less than 0.225 um apart."

# ROUTING CHECKS
set file [open $::env(REPORTS_DIR)/6_1_repair_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations} {
    utl::error FLW 957 "$violations routing violations are left after the repair."
}
if {![design_is_routed -verbose]} {
    utl::error FLW 958 "Nets are left unrouted after the repair."
}

# PARASITICS AFTER
read_routed_parasitics 6_1_after
report_figures after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
