# SPARE CELLS
# A pitch of 180 um cuts the core into grid cells of 175 x 176 um, whose corners lie 124 um from the centre. The rest
# of the 150 um reach is left for groups that move out of a keep-out and for legalization. At 200 um the farthest
# register came within 4 um of the reach.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 180.0
set reach 150.0
set margin [expr {round(5.0 * $dbu)}]

set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / ($pitch * $dbu)))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / ($pitch * $dbu)))}]
set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set step_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]

# Each group holds two rows. The tie cells drive at most eight pins each, the fanout limit of the library, and the
# flip-flop has ties of its own, so that a fix can take it without touching the ties of the gates. A single net
# ties every input of its cell.
set lower_row {
    tielo_1 sg13g2_tielo {}
    nand2_1 sg13g2_nand2_1 low_1
    nand2_2 sg13g2_nand2_1 low_1
    nor2_1 sg13g2_nor2_1 low_1
    nor2_2 sg13g2_nor2_1 low_1
    tielo_2 sg13g2_tielo {}
    inv_1 sg13g2_inv_1 low_2
    inv_2 sg13g2_inv_1 low_2
    mux2_1 sg13g2_mux2_1 low_2
    xor2_1 sg13g2_xor2_1 low_2
    buf_1 sg13g2_buf_1 low_2
}
set upper_row {
    tielo_3 sg13g2_tielo {}
    dfrbp_1 sg13g2_dfrbp_1 {D low_3 CLK low_3 RESET_B high}
    tiehi_1 sg13g2_tiehi {}
}
set tie_nets {tielo_1 low_1 tielo_2 low_2 tielo_3 low_3 tiehi_1 high}

proc row_width {cells} {
    set width 0
    foreach {kind master pins} $cells {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    return $width
}
set group_width [expr {max([row_width $lower_row], [row_width $upper_row])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# KEEP-OUTS
# Macros, their halos and pin bands, each with a margin, so that legalization keeps the spares out of them.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {x0 y0 x1 y1} {
    upvar 1 keepouts keepouts margin margin
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 + $margin && $bx0 - $margin < $x1 && $y0 < $by1 + $margin && $by0 - $margin < $y1} {
            return 0
        }
    }
    return 1
}

proc row_at {block x0 x1 y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} { return $row }
    }
    return NULL
}

# A group's place: the free spot nearest the centre of its grid cell, with rows under both halves. Beside the
# history and queue SRAMs the macros and pin bands leave a grid cell no room, so the search reaches into the next.
proc group_place {x y range_x range_y} {
    upvar 1 block block core core group_width group_width site_width site_width row_height row_height \
        keepouts keepouts margin margin
    set candidates {}
    for {set dy [expr {-$range_y}]} {$dy <= $range_y} {set dy [expr {$dy + $row_height}]} {
        for {set dx [expr {-$range_x}]} {$dx <= $range_x} {set dx [expr {$dx + 10 * $site_width}]} {
            lappend candidates [list [expr {hypot($dx, $dy)}] $dx $dy]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate - dx dy
        set x0 [expr {[$core xMin] + round(($x + $dx - $group_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
        set y0 [expr {[$core yMin] + round(($y + $dy - $row_height - [$core yMin]) / $row_height) * $row_height}]
        set x1 [expr {$x0 + $group_width}]
        set y1 [expr {$y0 + 2 * $row_height}]
        if {![is_free $x0 $y0 $x1 $y1]} continue
        if {[row_at $block $x0 $x1 $y0] eq "NULL" || [row_at $block $x0 $x1 [expr {$y0 + $row_height}]] eq "NULL"} continue
        return [list $x0 $y0]
    }
    return {}
}

proc add_cells {prefix cells x y} {
    upvar 1 block block db db
    foreach {kind master pins} $cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {[llength $pins] == 1} {
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                    lappend pins [$mterm getName] [lindex $pins 0]
                }
            }
            set pins [lrange $pins 1 end]
        }
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect [$block findNet ${prefix}_$net]
        }
    }
}

# GROUPS
set groups {}
set cells 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
        set place [group_place $x $y $step_x $step_y]
        if {$place eq ""} {
            utl::warn FLW 991 [format "no free place for spare cells in grid cell r%02d c%02d" $row $column]
            continue
        }
        lassign $place x0 y0
        set prefix [format "spare_r%02d_c%02d" $row $column]
        foreach {tie net} $tie_nets {
            odb::dbNet_create $block ${prefix}_$net
        }
        add_cells $prefix $lower_row $x0 $y0
        add_cells $prefix $upper_row $x0 [expr {$y0 + $row_height}]
        foreach {tie net} $tie_nets {
            [[$block findInst ${prefix}_$tie] findITerm [expr {$net eq "high" ? "L_HI" : "L_LO"}]] connect \
                [$block findNet ${prefix}_$net]
        }
        lappend groups [list [expr {$x0 + $group_width / 2}] [expr {$y0 + $row_height}]]
        incr cells [expr {([llength $lower_row] + [llength $upper_row]) / 3}]
    }
}

# The flip-flop is left free of dont_touch, because the tree builder stops on any such register. Its
# clock is tied low, so no tree reaches it.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_dfrbp_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_connect
utl::info FLW 990 "[llength $groups] spare groups of [expr {$cells / [llength $groups]}] cells, $cells cells, pitch [format %.1f [expr {$step_x / $dbu}]] x [format %.1f [expr {$step_y / $dbu}]] um"

# REACH
# The cells that keep a block's name in the flat netlist, its registers and their ties, stand for the block.
set blocks {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_core\.g_pair\[(\d+)\]\.u_pair\.g_lane\[(\d+)\]\.(u_dtw|u_screen)\.} $name -> pair lane kind]} {
        set key "pair $pair lane $lane [expr {$kind eq "u_dtw" ? "DTW" : "screening"}]"
    } elseif {[regexp {^u_core\.(u_queue|u_reporter|u_regfile)\.} $name -> unit]} {
        set key [dict get {u_queue queue u_reporter reporter u_regfile "register file"} $unit]
    } else {
        continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict lappend blocks $key $inst
}
set needed {queue reporter "register file" "pair 0 lane 0 DTW"}
foreach key [dict keys $blocks] {
    if {[regexp {^(pair \d+ lane \d+) } $key -> lane]} { lappend needed "$lane DTW" "$lane screening" }
}
foreach key $needed {
    if {![dict exists $blocks $key]} { utl::error FLW 992 "no cells of the $key block to measure the spares' reach" }
}
set worst 0
set worst_block ""
dict for {key insts} $blocks {
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest Inf
        foreach group $groups {
            set nearest [expr {min($nearest, hypot($x - [lindex $group 0], $y - [lindex $group 1]))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_block $key
        }
    }
}
set worst [expr {$worst / $dbu}]
if {$worst > $reach} {
    utl::error FLW 993 [format "a cell of the %s block is %.0f um from the nearest spare group, over %.0f um" $worst_block $worst $reach]
}
utl::info FLW 994 [format "every cell of %d blocks within %.0f um of a spare group, at most %.0f um (%s)" \
    [dict size $blocks] $reach $worst $worst_block]
