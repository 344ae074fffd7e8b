# LOCAL METAL5 STRAPS
# A rail that ends beside a macro reaches a strap of its net at one end only, so its far end carries the whole
# row current through 0.44 um of Metal1. Where a hot bin of the virus run lies on such a stretch, a Metal5 strap is
# laid on the rail from the strap inside the rows out to the next strap of its net, over the macro if the way is
# clear. It has a via stack down to the rail every 15 um and a via up to TopMetal1 past the rail end.
# Laid before placement, every change of the grid placed the whole design again and moved the load of each row by
# about as much as the fix gained (run record "IR drop hot spots"). The straps are therefore laid on the placed
# design with its clock tree, and only the cells whose pins the new shapes cover are moved.
set ir_bins_file flow/ir_hot_bins.csv
set strap_width 2.0
set strap_via_pitch 15.0
set strap_via_columns 5

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set half_width [expr {round($strap_width * $dbu / 2)}]
set clearance [expr {round(0.6 * $dbu)}]

# HOT BINS
proc read_hot_bins {path dbu} {
    if {![file readable $path]} { utl::error FLW 980 "$path is missing" }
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
            utl::error FLW 980 "$path:$number: cannot read '$line'"
        }
        dict lappend bins $rail [list [expr {round($row_y * $dbu)}] [expr {round($x_from * $dbu)}] \
            [expr {round($x_to * $dbu)}] $drop]
    }
    close $file
    if {[dict size $bins] == 0} { utl::error FLW 980 "$path holds no hot bins" }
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
# TopMetal1 via copies its own with as many cut rows as the strap holds.
proc rail_via {net bottom x y} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via [$box getBlockVia]
            if {[$via getBottomLayer] eq $bottom && ([$box xMin] + [$box xMax]) / 2 == $x
                && ([$box yMin] + [$box yMax]) / 2 == $y} { return $via }
        }
    }
    utl::error FLW 981 "no rail via from [$bottom getName] on [$net getName] at ($x, $y)"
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

# STRAPS
set shapes [grid_shapes $block $metal1 $metal5 $top_metal1]
dict set shapes (fixed) [dict create rails {} straps {} metal5 [fixed_metal5 $block] metal5_vias {} \
    up_vias {}]
set new_shapes {}
set bins_count 0
set bins_on_rails 0
set bins_on_ends 0
set straps_laid 0
set stacks_laid 0
set track_length 0
dict for {rail bins} $hot_bins {
    set net [$block findNet $rail]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        utl::error FLW 982 "hot bins name $rail, which is no supply net"
    }
    set rails [dict get $shapes $rail rails]
    set straps [dict get $shapes $rail straps]
    if {$rails eq "" || $straps eq ""} { utl::error FLW 981 "$rail has no rails or no TopMetal1 straps" }

    # stretches between a rail end and its last strap that hold a hot bin
    set stretches {}
    foreach bin $bins {
        lassign $bin row_y x_from x_to
        incr bins_count
        set on_rail 0
        set on_end 0
        foreach rect $rails {
            lassign $rect rx1 ry1 rx2 ry2
            if {($ry1 + $ry2) / 2 != $row_y || $rx2 <= $x_from || $x_to <= $rx1} continue
            set on_rail 1
            set crossing {}
            set beyond_west {}
            set beyond_east {}
            foreach strap $straps {
                lassign $strap sx1 sy1 sx2 sy2
                if {$sy1 > $row_y || $sy2 < $row_y} continue
                set x [expr {($sx1 + $sx2) / 2}]
                if {$x >= $rx1 && $x <= $rx2} {
                    lappend crossing $x
                } elseif {$x < $rx1} {
                    lappend beyond_west $x
                } else {
                    lappend beyond_east $x
                }
            }
            if {$crossing eq ""} continue
            set crossing [lsort -integer $crossing]
            set x_hot [expr {max($x_from, $rx1)}]
            if {$x_hot < [lindex $crossing 0]} {
                set far [expr {$beyond_west eq "" ? "" : [tcl::mathfunc::max {*}$beyond_west]}]
                dict set stretches [list $rx1 $row_y west] [list $rect [lindex $crossing 0] $far]
                set on_end 1
            }
            set x_hot [expr {min($x_to, $rx2)}]
            if {$x_hot > [lindex $crossing end]} {
                set far [expr {$beyond_east eq "" ? "" : [tcl::mathfunc::min {*}$beyond_east]}]
                dict set stretches [list $rx2 $row_y east] [list $rect [lindex $crossing end] $far]
                set on_end 1
            }
        }
        incr bins_on_rails $on_rail
        incr bins_on_ends $on_end
    }
    if {$stretches eq ""} continue

    # the stack where the first rail crosses its first strap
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
    if {$x eq ""} { utl::error FLW 981 "no rail of $rail crosses a TopMetal1 strap" }
    set stack_vias {}
    foreach bottom {Metal1 Metal2 Metal3 Metal4} {
        set template [rail_via $net [$tech findLayer $bottom] $x $y]
        lappend stack_vias [copied_via $block $template ir_strap_[$template getName]_$strap_via_columns 1 \
            $strap_via_columns]
    }
    set top_template [rail_via $net $metal5 $x $y]
    set top_rows [expr {int(($strap_width - 0.42) / 0.84) + 1}]
    set top_via [copied_via $block $top_template ir_strap_[$top_template getName]_$top_rows $top_rows \
        [[$top_template getViaParams] getNumCutCols]]
    set strap_half [expr {([lindex $straps 0 2] - [lindex $straps 0 0]) / 2}]

    set swire ""
    dict for {key stretch} $stretches {
        lassign $key rail_end row_y side
        lassign $stretch rect inner far
        lassign $rect rx1 ry1 rx2 ry2
        set y1 [expr {$row_y - $half_width}]
        set y2 [expr {$row_y + $half_width}]
        if {$side eq "west"} {
            set x1 $rx1
            set x2 [expr {$inner + $strap_half}]
        } else {
            set x1 [expr {$inner - $strap_half}]
            set x2 $rx2
        }
        if {[blocked $shapes $rail [list $x1 $y1 $x2 $y2] $clearance]} {
            utl::warn FLW 985 [format "%s strap at y %.2f um skipped, another net's Metal5 is in the way" $rail \
                [expr {double($row_y) / $dbu}]]
            continue
        }

        # out to the next strap of the net beyond the rail end, over the macro, when the way is clear
        set reach ""
        if {$far ne ""} {
            set out [expr {$side eq "west" ? [list [expr {$far - $strap_half}] $y1 $x1 $y2] \
                : [list $x2 $y1 [expr {$far + $strap_half}] $y2]}]
            if {![blocked $shapes $rail $out $clearance]} {
                set reach $far
                if {$side eq "west"} { set x1 [lindex $out 0] } else { set x2 [lindex $out 2] }
            }
        }
        if {$swire eq ""} { set swire [odb::dbSWire_create $net ROUTED] }
        odb::dbSBox_create $swire $metal5 $x1 $y1 $x2 $y2 STRIPE
        lappend new_shapes [list Metal5 $x1 $y1 $x2 $y2]
        dict set shapes $rail metal5 [linsert [dict get $shapes $rail metal5] end [list $x1 $y1 $x2 $y2]]
        incr straps_laid
        set tracks [tracks_taken $block $metal5 $y1 $y2]
        incr track_length [expr {$tracks * ($x2 - $x1)}]

        # stacks down to the rail, clear of the stack at the inner strap
        set step [expr {round($strap_via_pitch * $dbu)}]
        set keep_off [expr {$strap_half + round(3 * $dbu)}]
        for {set x [expr {$rx1 + $step / 2}]} {$x < $rx2 - $step / 4} {incr x $step} {
            if {$x < $x1 || $x > $x2 || abs($x - $inner) < $keep_off} continue
            foreach via $stack_vias {
                odb::dbSBox_create $swire $via $x $row_y STRIPE
                lappend new_shapes {*}[via_shapes $via $x $row_y]
            }
            incr stacks_laid
        }
        if {$reach ne "" && ![touches_via $shapes $rail [list [expr {$reach - $strap_half}] $y1 \
                [expr {$reach + $strap_half}] $y2]]} {
            odb::dbSBox_create $swire $top_via $reach $row_y STRIPE
            lappend new_shapes {*}[via_shapes $top_via $reach $row_y]
        }
        utl::info FLW 983 [format "%s strap at y %.2f um from x %.2f to %.2f um, %s, %d Metal5 tracks" $rail \
            [expr {double($row_y) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] \
            [expr {$reach eq "" ? "fed at one end" : "fed at both ends"}] $tracks]
    }
}

if {$bins_on_rails == 0} {
    utl::error FLW 981 "none of the $bins_count hot bins in $ir_bins_file lies on a rail of its net"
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
        utl::error FLW 981 "[llength $still] cells still lie under the new straps and stacks, first\
            [[lindex $still 0] getName]"
    }
}
utl::info FLW 984 [format "%d of %d hot bins lie on rails, %d of them between a rail end and its last strap;\
    %d local Metal5 straps with %d via stacks down to the rails take %.1f mm of Metal5 tracks; %d cells under\
    them, %d moved" $bins_on_rails $bins_count $bins_on_ends $straps_laid $stacks_laid \
    [expr {double($track_length) / $dbu / 1000}] [llength $covered] $moved]
