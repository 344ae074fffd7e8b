source flow/util.tcl

# SCAN STITCHING
# Eight chains run from the smp_data[0..7] pads to A1 of the scan output muxes. Flip-flops are ordered by clock
# domain and then along rows of the global placement, and the order is cut into eight equal chains. Where a chain
# changes domain, a latch that is open while the earlier clock is low holds the data for the later one.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set stripe [expr {50 * $dbu}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The pad a clock pin is fed from, through buffers, inverters and clock gates, and whether it is inverted.
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} { error "[[$iterm getInst] getName] has an open clock pin" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            return [list [$inst getName] $inverted]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master -> kind]} {
            if {[string match *inv $kind]} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock of [[$iterm getInst] getName] comes from $master [$inst getName]"
        }
    }
}

proc is_scan_flop {inst} {
    string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

# First stages of synchronizers: D comes straight from a pad or from a flip-flop of another clock, or is the
# constant of a reset synchronizer.
proc is_first_stage {inst domain domains} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[string match sg13g2_IOPad* [[$source getMaster] getName]]} { return 1 }
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} { return 1 }
    if {[dict exists $domains [$source getName]]} {
        return [expr {[dict get $domains [$source getName]] ne $domain}]
    }
    return 0
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# DOMAINS
set domains {}
set members {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain [clock_root [$inst findITerm CLK]]
    dict set domains [$inst getName] $domain
    dict lappend members $domain $inst
}
set first_stages {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [is_first_stage $inst [dict get $domains [$inst getName]] $domains]} {
        dict set first_stages [$inst getName] 1
    }
}

# ORDER
set order {}
foreach domain [lsort -command {apply {{a b} {
        upvar 1 members members
        expr {[llength [dict get $members $b]] - [llength [dict get $members $a]]}}}} [dict keys $members]] {
    set keyed {}
    foreach inst [dict get $members $domain] {
        lassign [center_of $inst] x y
        set row [expr {$y / $stripe}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sorted [lindex $item 2]
    }

    # The last flip-flop of a domain drives the lockup latch into the next domain, which would give a synchronizer's
    # first stage a second load, so the last flip-flop that is no first stage moves to the end.
    set last [expr {[llength $sorted] - 1}]
    for {set k $last} {$k >= 0 && [dict exists $first_stages [[lindex $sorted $k] getName]]} {incr k -1} {}
    if {$k < 0} { error "clock domain $domain holds only synchronizer first stages" }
    if {$k != $last} {
        set tail [lindex $sorted $k]
        set sorted [lreplace $sorted $k $k]
        lappend sorted $tail
    }
    lappend order {*}$sorted
}

# CHAINS
set total [llength $order]
set lockups 0
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set flops [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size

    # A chain must not end on the first stage of a synchronizer.
    set last [expr {[llength $flops] - 1}]
    for {set k $last} {$k >= 0 && [dict exists $first_stages [[lindex $flops $k] getName]]} {incr k -1} {}
    if {$k < 0} { error "scan chain $chain holds only synchronizer first stages" }
    if {$k != $last} {
        set tail [lindex $flops $k]
        set flops [lreplace $flops $k $k]
        lappend flops $tail
    }

    set scan_in [[[pad_of_port $block "smp_data\[$chain\]"] findITerm p2c] getNet]
    set previous_net $scan_in
    set previous_inst NULL
    foreach inst $flops {
        if {$previous_inst ne "NULL" &&
                [dict get $domains [$previous_inst getName]] ne [dict get $domains [$inst getName]]} {
            set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$chain\_$lockups"]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$chain\_$lockups"]
            set tie_net [odb::dbNet_create $block "scan_lockup_reset_$chain\_$lockups"]
            set latch_net [odb::dbNet_create $block "scan_lockup_q_$chain\_$lockups"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[center_of $inst]
                $cell setPlacementStatus PLACED
            }
            set previous_net $latch_net
            incr lockups
        }
        connect_pin [$inst findITerm SCD] $previous_net
        set previous_net [q_net $inst]
        set previous_inst $inst
    }

    set scan_out [[$block findInst "u_scan_mux_$chain"] findITerm A1]
    set tie_net [$scan_out getNet]
    connect_pin $scan_out $previous_net
    if {$tie_net ne "NULL"} {
        set driver [driver_of $tie_net]
        if {[llength [$tie_net getITerms]] == 1 && $driver ne "NULL" &&
                [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $tie_net
        }
    }
    utl::info FLW 902 "scan chain $chain: [llength $flops] flip-flops"
}
utl::info FLW 903 "$total scan flip-flops in $chain_count chains, $lockups lockup latches"

# SCAN ENABLE TREE
# The enable reaches every scan cell and clock gate, so it gets a tree of buffers by location, at most 8 loads
# each, the fanout limit of the library.
proc split_by_location {iterms limit} {
    if {[llength $iterms] <= $limit} { return [list $iterms] }
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $iterms {
        lassign [center_of [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $iterm]
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap item [lsort -integer -index [expr {$wide ? 0 : 1}] $keyed] { lindex $item 2 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]
}

set scan_enable [[[pad_of_port $block scan_en] findITerm p2c] getNet]
set loads {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}
set buffer_master [$db findMaster sg13g2_buf_4]
set buffers 0
while {[llength $loads] > 8} {
    set inputs {}
    foreach group [split_by_location $loads 8] {
        set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$buffers"]
        set net [odb::dbNet_create $block "scan_enable_$buffers"]
        set xs [lmap iterm $group { lindex [center_of [$iterm getInst]] 0 }]
        set ys [lmap iterm $group { lindex [center_of [$iterm getInst]] 1 }]
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        foreach iterm $group { connect_pin $iterm $net }
        [$buffer findITerm A] connect $scan_enable
        lappend inputs [$buffer findITerm A]
        incr buffers
    }
    set loads $inputs
}
utl::info FLW 904 "scan enable tree of $buffers buffers"
global_connect
