# METAL5 BRIDGES BETWEEN STRAPS
# Where a hot bin of the virus run lies on a rail between two TopMetal1 straps of its net, the drop builds up
# along the Metal1 between them. Every crossing of a rail and a strap already has its via stack, so more stacks
# need metal between the straps to land on. Such a rail gets a Metal5 bridge from strap to strap with a via stack
# down to the rail every 15 um. At each strap the bridge joins TopMetal1 through the stack already there, which
# reaches Metal5, or through a TopMetal1 via of its own where that stack is missing.
# Laid before placement, the bridges made both rails worse, because the whole design was placed again (run record
# "IR fix: via stacks where the drop builds up between straps"). Here they are laid on the placed design with its
# clock tree, and only the cells whose pins the new shapes cover are moved.
set ir_bins_file flow/ir_hot_bins.csv
set bridge_width 2.0
set bridge_via_pitch 15.0
set bridge_via_columns 5
# Share of the Metal5 tracks of a gcell that global routing counts, as flow/fastroute.tcl adjusts the layer
set metal5_share 0.85

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set half_width [expr {round($bridge_width * $dbu / 2)}]
set clearance [expr {round(0.6 * $dbu)}]

# HOT BINS
proc read_hot_bins {path dbu} {
    if {![file readable $path]} { utl::error FLW 986 "$path is missing" }
    set bins {}
    set file [open $path]
    set number 0
    foreach line [split [read $file] "\n"] {
        incr number
        if {[string match #* $line] || [string match rail,* $line] || [string trim $line] eq ""} continue
        set fields [split $line ,]
        lassign $fields rail row_y x_from x_to drop
        if {[llength $fields] != 5 || ![string is double -strict $row_y] || ![string is double -strict $x_from]
            || ![string is double -strict $x_to] || ![string is double -strict $drop] || $x_from >= $x_to} {
            utl::error FLW 986 "$path:$number: cannot read '$line'"
        }
        dict lappend bins $rail [list [expr {round($row_y * $dbu)}] [expr {round($x_from * $dbu)}] \
            [expr {round($x_to * $dbu)}] $drop]
    }
    close $file
    if {[dict size $bins] == 0} { utl::error FLW 986 "$path holds no hot bins" }
    return $bins
}
set hot_bins [read_hot_bins $ir_bins_file $dbu]

# GRID AS BUILT
# Rails and TopMetal1 straps of each net, and the Metal5 shapes of every supply net for the clearance check.
proc grid_shapes {block metal1 metal5 top_metal1} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set rails {}
        set straps {}
        set wires {}
        set vias {}
        set up_vias {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    if {$metal5 in [list [$via getBottomLayer] [$via getTopLayer]]} { lappend vias $rect }
                    if {[$via getBottomLayer] eq $metal5} { lappend up_vias $rect }
                } elseif {[$box getTechLayer] eq $metal1 && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rails $rect
                } elseif {[$box getTechLayer] eq $top_metal1 && [$box getWireShapeType] in {STRIPE RING}} {
                    lappend straps $rect
                } elseif {[$box getTechLayer] eq $metal5} {
                    lappend wires $rect
                }
            }
        }
        dict set shapes [$net getName] [dict create rails $rails straps $straps metal5 $wires metal5_vias $vias \
            up_vias $up_vias]
    }
    return $shapes
}

# Metal5 of the macros and of routing obstructions, which the clearance check treats like another net's
proc fixed_metal5 {block} {
    set rects {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        foreach box [cell_boxes $inst] {
            if {[lindex $box 0] eq "Metal5"} { lappend rects [lrange $box 1 end] }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "Metal5"} continue
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $rects
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Any Metal5 of another net within the clearance of the box
proc blocked {shapes net box clearance} {
    lassign $box x1 y1 x2 y2
    set box [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
    dict for {other other_shapes} $shapes {
        if {$other eq $net} continue
        foreach rect [concat [dict get $other_shapes metal5] [dict get $other_shapes metal5_vias]] {
            if {[overlaps $box $rect]} { return 1 }
        }
    }
    return 0
}

# A strap of the net's own already on the rail across the middle of the box
proc strapped {shapes net box} {
    lassign $box x1 y1 x2 y2
    set middle [expr {($x1 + $x2) / 2}]
    set row_y [expr {($y1 + $y2) / 2}]
    foreach rect [dict get $shapes $net metal5] {
        lassign $rect rx1 ry1 rx2 ry2
        if {$ry1 <= $row_y && $row_y <= $ry2 && $rx1 < $middle && $middle < $rx2} { return 1 }
    }
    return 0
}

# A via of the net's own that already joins Metal5 to TopMetal1 there
proc touches_via {shapes net box} {
    foreach rect [dict get $shapes $net up_vias] {
        if {[overlaps $box $rect]} { return 1 }
    }
    return 0
}

# Metal5 tracks that a signal wire of minimum width can no longer use beside a strap from y1 to y2
proc tracks_taken {block layer y1 y2} {
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set taken 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y > $y1 - $reach && $y < $y2 + $reach} { incr taken }
    }
    return $taken
}

# VIAS
# The vias of the new stacks copy the rail vias that the grid builder chose, with fewer cut columns, and the
# TopMetal1 via copies its own with as many cut rows as the bridge holds.
proc rail_via {net bottom x y} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via [$box getBlockVia]
            if {[$via getBottomLayer] eq $bottom && ([$box xMin] + [$box xMax]) / 2 == $x
                && ([$box yMin] + [$box yMax]) / 2 == $y} { return $via }
        }
    }
    utl::error FLW 986 "no rail via from [$bottom getName] on [$net getName] at ($x, $y)"
}

proc copied_via {block template name rows columns} {
    set via [$block findVia $name]
    if {$via ne "NULL"} { return $via }
    set params [$template getViaParams]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$template getViaGenerateRule]
    $via setViaParams $params
    return $via
}

# Shapes of a via placed at (x, y), every layer, in the form cells_under takes
proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $shapes
}

# Stack vias and the TopMetal1 via of a net, copied from the rail vias where its first rail crosses its first strap
proc bridge_vias {block net rails straps width columns} {
    set tech [$block getTech]
    set x ""
    foreach rect $rails {
        lassign $rect rx1 ry1 rx2 ry2
        set y [expr {($ry1 + $ry2) / 2}]
        foreach strap $straps {
            lassign $strap sx1 sy1 sx2 sy2
            if {$sy1 <= $y && $sy2 >= $y && $sx1 >= $rx1 && $sx2 <= $rx2} { set x [expr {($sx1 + $sx2) / 2}]; break }
        }
        if {$x ne ""} break
    }
    if {$x eq ""} { utl::error FLW 986 "no rail of [$net getName] crosses a TopMetal1 strap" }
    set stack_vias {}
    foreach bottom {Metal1 Metal2 Metal3 Metal4} {
        set template [rail_via $net [$tech findLayer $bottom] $x $y]
        lappend stack_vias [copied_via $block $template ir_strap_[$template getName]_$columns 1 $columns]
    }
    set template [rail_via $net [$tech findLayer Metal5] $x $y]
    set rows [expr {int(($width - 0.42) / 0.84) + 1}]
    set top_via [copied_via $block $template ir_strap_[$template getName]_$rows $rows \
        [[$template getViaParams] getNumCutCols]]
    return [list $stack_vias $top_via]
}

# SPANS UNDER THE HOT BINS
set shapes [grid_shapes $block $metal1 $metal5 $top_metal1]
dict set shapes (fixed) [dict create rails {} straps {} metal5 [fixed_metal5 $block] metal5_vias {} \
    up_vias {}]
set bins_count 0
set bins_on_rails 0
set bins_on_spans 0
set spans {}
dict for {rail bins} $hot_bins {
    set net [$block findNet $rail]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        utl::error FLW 986 "hot bins name $rail, which is no supply net"
    }
    set rails [dict get $shapes $rail rails]
    set straps [dict get $shapes $rail straps]
    if {$rails eq "" || $straps eq ""} { utl::error FLW 986 "$rail has no rails or no TopMetal1 straps" }
    foreach bin $bins {
        lassign $bin row_y x_from x_to
        incr bins_count
        set on_rail 0
        set on_span 0
        foreach rect $rails {
            lassign $rect rx1 ry1 rx2 ry2
            if {($ry1 + $ry2) / 2 != $row_y || $rx2 <= $x_from || $x_to <= $rx1} continue
            set on_rail 1
            set crossing {}
            foreach strap $straps {
                lassign $strap sx1 sy1 sx2 sy2
                set x [expr {($sx1 + $sx2) / 2}]
                if {$sy1 <= $row_y && $sy2 >= $row_y && $x >= $rx1 && $x <= $rx2} { lappend crossing $x }
            }
            set crossing [lsort -integer $crossing]
            foreach left [lrange $crossing 0 end-1] right [lrange $crossing 1 end] {
                if {$x_from < $right && $left < $x_to} {
                    dict set spans [list $rail $row_y $left] [list $rect $right]
                    set on_span 1
                }
            }
        }
        incr bins_on_rails $on_rail
        incr bins_on_spans $on_span
    }
}

if {$bins_on_rails == 0} {
    utl::error FLW 986 "none of the $bins_count hot bins in $ir_bins_file lies on a rail of its net"
}

# METAL5 ALREADY IN USE
# A trial global route, taken back at once, tells how many Metal5 tracks each gcell along a span already needs.
# Wires that a bridge displaces can move to the gcell rows beside it, so the band of the gcell rows under the
# bridge and one row on either side is judged. For each gcell of each band this returns {x y used capacity taken}.
proc metal5_use {block layer boxes} {
    begin_trial
    source flow/fastroute.tcl
    global_route -allow_congestion
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { utl::error FLW 986 "global routing left no gcell grid" }
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set use {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set taken {}
        foreach y $tracks {
            if {$y > $y1 - $reach && $y < $y2 + $reach} { dict incr taken [$grid getYIdx $y] }
        }
        set rows [lsort -integer [dict keys $taken]]
        set columns {}
        for {set xi [$grid getXIdx $x1]} {$xi <= [$grid getXIdx $x2]} {incr xi} {
            set band {}
            for {set yi [expr {[lindex $rows 0] - 1}]} {$yi <= [lindex $rows end] + 1} {incr yi} {
                set count [expr {[dict exists $taken $yi] ? [dict get $taken $yi] : 0}]
                lappend band [list $xi $yi [$grid getUsage $layer $xi $yi] [$grid getCapacity $layer $xi $yi] $count]
            }
            lappend columns $band
        }
        lappend use $columns
    }
    end_trial -undo
    return $use
}

set candidates {}
dict for {key span} $spans {
    lassign $key rail row_y left
    lassign $span rect right
    set straps [dict get $shapes $rail straps]
    set strap_half [expr {([lindex $straps 0 2] - [lindex $straps 0 0]) / 2}]
    set box [list [expr {$left - $strap_half}] [expr {$row_y - $half_width}] [expr {$right + $strap_half}] \
        [expr {$row_y + $half_width}]]
    set where [format "%s bridge at y %.2f um from x %.2f to %.2f um" $rail [expr {double($row_y) / $dbu}] \
        [expr {double([lindex $box 0]) / $dbu}] [expr {double([lindex $box 2]) / $dbu}]]
    if {[strapped $shapes $rail $box]} {
        utl::warn FLW 989 "$where left out, the rail has a Metal5 strap there already"
        continue
    }
    if {[blocked $shapes $rail $box $clearance]} {
        utl::warn FLW 989 "$where left out, another net's Metal5 is in the way"
        continue
    }
    lappend candidates [list $key $span $box $where]
}
set use {}
if {$candidates ne ""} { set use [metal5_use $block $metal5 [lmap candidate $candidates { lindex $candidate 2 }]] }

# BRIDGES
set new_shapes {}
set bridges_laid 0
set stacks_laid 0
set vias_up 0
set track_length 0
set step [expr {round($bridge_via_pitch * $dbu)}]
set net_vias {}
set laid {}
foreach candidate $candidates columns $use {
    lassign $candidate key span box where
    lassign $key rail row_y left
    lassign $span rect right
    lassign $box x1 y1 x2 y2
    lassign $rect rx1 ry1 rx2 ry2

    # bridges laid before count as used
    set crowded 0
    set fullest 0.0
    foreach band $columns {
        set used 0
        set counted 0
        foreach gcell $band {
            lassign $gcell xi yi usage capacity taken
            set before [expr {[dict exists $laid $xi,$yi] ? [dict get $laid $xi,$yi] : 0}]
            incr used [expr {int($usage) + $before + $taken}]
            incr counted [expr {int(floor($capacity * $metal5_share))}]
        }
        if {$used > $counted} { set crowded 1 }
        set fullest [expr {max($fullest, double($used) / max(1, $counted))}]
    }
    set tracks [tracks_taken $block $metal5 $y1 $y2]
    if {$crowded} {
        utl::warn FLW 989 [format "%s left out, with its %d Metal5 tracks the band would need %.0f%% of its tracks" \
            $where $tracks [expr {100 * $fullest}]]
        continue
    }
    foreach band $columns {
        foreach gcell $band {
            lassign $gcell xi yi usage capacity taken
            dict incr laid $xi,$yi $taken
        }
    }

    set net [$block findNet $rail]
    if {![dict exists $net_vias $rail]} {
        set vias [bridge_vias $block $net [dict get $shapes $rail rails] [dict get $shapes $rail straps] \
            $bridge_width $bridge_via_columns]
        dict set net_vias $rail $vias
    }
    lassign [dict get $net_vias $rail] stack_vias top_via
    set strap_half [expr {($x2 - $x1 - ($right - $left)) / 2}]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $metal5 $x1 $y1 $x2 $y2 STRIPE
    lappend new_shapes [list Metal5 $x1 $y1 $x2 $y2]
    dict set shapes $rail metal5 [linsert [dict get $shapes $rail metal5] end $box]
    incr bridges_laid
    incr track_length [expr {$tracks * ($x2 - $x1)}]

    # joins to TopMetal1 at both straps
    set new_vias 0
    foreach x [list $left $right] {
        if {[touches_via $shapes $rail [list [expr {$x - $strap_half}] $y1 [expr {$x + $strap_half}] $y2]]} continue
        odb::dbSBox_create $swire $top_via $x $row_y STRIPE
        lappend new_shapes {*}[via_shapes $top_via $x $row_y]
        incr new_vias
    }
    incr vias_up $new_vias

    # stacks down to the rail, clear of the stacks at both straps
    set keep_off [expr {$strap_half + round(3 * $dbu)}]
    set stacks 0
    for {set x [expr {$rx1 + $step / 2}]} {$x < $rx2 - $step / 4} {incr x $step} {
        if {$x < $x1 || $x > $x2 || abs($x - $left) < $keep_off || abs($x - $right) < $keep_off} continue
        foreach via $stack_vias {
            odb::dbSBox_create $swire $via $x $row_y STRIPE
            lappend new_shapes {*}[via_shapes $via $x $row_y]
        }
        incr stacks
    }
    incr stacks_laid $stacks
    utl::info FLW 987 [format "%s, %d stacks, %d new TopMetal1 vias, %d Metal5 tracks, band at %.0f%%" \
        $where $stacks $new_vias $tracks [expr {100 * $fullest}]]
}

# CELLS UNDER THE NEW SHAPES
# The detailed placer does not see special wires, so each covered cell is fenced off with a placement blockage
# over the shapes it touches while it is legalized. The blockages go afterwards, because filler placement would
# leave their sites empty.
proc fence_cells {block cells shapes} {
    set blockages {}
    foreach inst $cells {
        foreach box [cell_boxes $inst] {
            lassign $box cell_layer cx1 cy1 cx2 cy2
            foreach shape $shapes {
                lassign $shape layer x1 y1 x2 y2
                if {$layer ne $cell_layer || $x1 >= $cx2 || $cx1 >= $x2 || $y1 >= $cy2 || $cy1 >= $y2} continue
                lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
            }
        }
    }
    return $blockages
}

set covered [cells_under $new_shapes]
set moved 0
if {$covered ne ""} {
    set blockages [fence_cells $block $covered $new_shapes]
    set moved [legalize_only $covered]
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    set still [cells_under $new_shapes]
    if {$still ne ""} {
        utl::error FLW 986 "[llength $still] cells still lie under the new bridges and stacks, first\
            [[lindex $still 0] getName]"
    }
}
utl::info FLW 988 [format "%d of %d hot bins lie on rails, %d of them between two straps; %d Metal5 bridges with\
    %d via stacks down to the rails and %d TopMetal1 vias take %.1f mm of Metal5 tracks; %d cells under them,\
    %d moved" $bins_on_rails $bins_count $bins_on_spans $bridges_laid $stacks_laid $vias_up \
    [expr {double($track_length) / $dbu / 1000}] [llength $covered] $moved]
