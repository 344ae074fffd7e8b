# PAD ORDER
proc read_pad_order {path} {
    set sides {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        dict set sides [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    return $sides
}

# The pad instance behind a port, found through the port's net.
proc pad_of_port {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return $inst }
    }
    error "no pad on port $port"
}

proc pad_entry {block entry} {
    if {[string match u_pad_* $entry]} {
        set inst [$block findInst $entry]
        if {$inst eq "NULL"} { error "no supply pad $entry" }
        return $inst
    }
    return [pad_of_port $block $entry]
}

# SCAN CELLS
proc scan_twin {db master} {
    if {[regexp {^sg13g2_(dfrbpq?)_(\d)$} [$master getName] -> kind size]} {
        set twin [$db findMaster sg13g2_s${kind}_$size]
        if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
        return $twin
    }
    return NULL
}

# CELLS UNDER NEW SHAPES
# Shapes are {layer_name x1 y1 x2 y2} in database units. A placed cell counts when a signal pin or an obstruction
# of its master overlaps a shape on the same layer. Supply pins lie on the rails and are left out.
proc cell_boxes {inst} {
    set boxes {}
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    set master [$inst getMaster]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
    }
    foreach box $shapes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set rect [$box getBox]
        $transform apply $rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

proc cells_under {shapes} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
        set bbox [$inst getBBox]
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            if {$x1 >= [$bbox xMax] || $x2 <= [$bbox xMin] || $y1 >= [$bbox yMax] || $y2 <= [$bbox yMin]} continue
            set hit 0
            foreach box [cell_boxes $inst] {
                lassign $box cell_layer cx1 cy1 cx2 cy2
                if {$cell_layer eq $layer && $x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} { set hit 1; break }
            }
            if {$hit} { lappend found $inst; break }
        }
    }
    return $found
}

# LEGALIZING A FEW CELLS
# Every other placed cell is locked while the detailed placer runs, so that only the cells given can move.
proc legalize_only {cells} {
    set block [ord::get_db_block]
    set free {}
    foreach inst $cells { dict set free [$inst getName] [$inst getLocation] }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set moved 0
    dict for {name location} $free {
        if {[[$block findInst $name] getLocation] ne $location} { incr moved }
    }
    return $moved
}

# CHANNELS BETWEEN MACROS
# Two macros that stand side by side less than 60 um apart leave a channel between them, taken over the height of
# both. Rectangles in database units.
proc macro_channels {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    # Each channel runs on two gcell rows past the ends of its macros, so that its wires turn onto the horizontal
    # layers within its count.
    set overhang [expr {round(12.6 * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} { lappend boxes [$inst getBBox] }
    }
    set channels {}
    foreach west $boxes {
        foreach east $boxes {
            set gap [expr {[$east xMin] - [$west xMax]}]
            if {$gap <= 0 || $gap >= 60 * $dbu} continue
            if {[$west yMin] >= [$east yMax] || [$east yMin] >= [$west yMax]} continue
            lappend channels [list [$west xMax] [expr {max([$core yMin], min([$west yMin], [$east yMin]) - $overhang)}] \
                [$east xMin] [expr {min([$core yMax], max([$west yMax], [$east yMax]) + $overhang)}]]
        }
    }
    return $channels
}

# SHARED TIES
# Reset pins of flip-flops without a reset, tied high, in name order within each clock net and in groups of at most
# eight, the fanout limit of the library, so that the bits of one register share a tie. Returns the groups, each
# a list of RESET_B ITerms.
set ::tie_group_size 8

proc tied_reset_groups {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_s?dfrbpq?_\d$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set reset [$inst findITerm RESET_B]
        set net [$reset getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tied [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"}]
            }
        }
        if {!$tied} continue
        set clock [[$inst findITerm CLK] getNet]
        set clock_name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
        dict lappend pins $clock_name [list [$inst getName] $reset]
    }
    set groups {}
    foreach clock_name [lsort [dict keys $pins]] {
        set members {}
        foreach entry [lsort -dictionary -index 0 [dict get $pins $clock_name]] {
            lappend members [lindex $entry 1]
        }
        for {set first 0} {$first < [llength $members]} {incr first $::tie_group_size} {
            lappend groups [lrange $members $first [expr {$first + $::tie_group_size - 1}]]
        }
    }
    return $groups
}
