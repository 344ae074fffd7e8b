source flow/util.tcl

# DIE AND CORE FROM THE NETLIST
# The south edge sets the die width, and the core height follows from the target utilization over cells and macros.
set utilization 0.52
set core_gap 50.0
set filler_gap 10.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]

proc side_length {entries pad_width filler_gap} {
    set length 0.0
    set previous ""
    foreach entry $entries {
        set length [expr {$length + $pad_width}]
        if {$previous ne "" && ([string match u_pad_* $entry] || [string match u_pad_* $previous])} {
            set length [expr {$length + $filler_gap}]
        }
        set previous $entry
    }
    return $length
}

set sides [read_pad_order flow/pad_order.txt]
set die_width [expr {2 * $ring_depth + [side_length [dict get $sides south] $::env(IO_WIDTH) $filler_gap]}]

# Flip-flops are counted at the size of their scan twins, which replace them before placement, and buffers not
# at all, since the floorplan removes them. A tie cell counts once for each pin it ties, because the floorplan
# gives every such pin a tie of its own, but once for each group of the reset pins that share one.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    } elseif {[string match CORE* $type] && ![string match sg13g2_buf_* [$master getName]]} {
        set twin [scan_twin [ord::get_db] $master]
        if {$twin ne "NULL"} { set master $twin }
        set copies 1
        if {[string match sg13g2_tie* [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set copies [expr {max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
                }
            }
        }
        set cell_area [expr {$cell_area + $copies * [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}

set shared_pins 0
set groups [tied_reset_groups $block]
foreach group $groups { incr shared_pins [llength $group] }
set tie [[ord::get_db] findMaster sg13g2_tiehi]
set cell_area [expr {$cell_area - ($shared_pins - [llength $groups]) * [$tie getWidth] * double([$tie getHeight]) / $dbu / $dbu}]

set site_width 0.48
set row_height 3.78
set core_x [expr {ceil(($ring_depth + $core_gap) / $site_width) * $site_width}]
set core_width [expr {floor(($die_width - 2 * $core_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height) * $row_height}]
set core_y [expr {ceil(($ring_depth + $core_gap) / $row_height) * $row_height}]
set die_height [expr {round(2 * $core_y + $core_height)}]

# The outline stays within the specification's die area, that of the RTL freeze. Where 52% would need more rows, the
# core keeps the rows that fit and its utilization rises, which the floorplan check holds to its tolerance.
set limits [open signoff/atrato.limits.toml]
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} [read $limits] -> die_limit]} {
    error "signoff/atrato.limits.toml gives no die_area_um2 limit"
}
close $limits
while {$die_width * $die_height > $die_limit} {
    set core_height [expr {$core_height - $row_height}]
    set die_height [expr {round(2 * $core_y + $core_height)}]
}

foreach side {west east} {
    set needed [side_length [dict get $sides $side] $::env(IO_WIDTH) $filler_gap]
    set room [expr {$die_height - 2 * ($ring_depth)}]
    if {$needed > $room} {
        error "the $side pads need $needed um but the core height leaves $room um"
    }
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
utl::info FLW 900 [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %s" \
    $cell_area $macro_area $core_width $core_height $::env(DIE_AREA)]
