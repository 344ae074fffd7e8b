set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER CAPACITY
# Metal1 holds the cell pins and rails and Metal2 their escapes, so the global router counts only part of their
# tracks, which leaves the detailed router room to reach the pins. Global routing takes no Metal1 track, because
# the wires it laid on a small share of them overflowed while Metal3 and Metal5 had room; the detailed router
# still routes on Metal1.
set_global_routing_layer_adjustment Metal1 1.0
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# METAL2 OUTSIDE THE CHANNELS
# The channels between neighbouring macros hold no cells (flow/macro_place.tcl), so no pin escapes there, and every
# wire that crosses the centre SRAM row has to pass through them. Metal2 is counted there as Metal4 is, and
# elsewhere at the cells' share. A region adjustment takes its share of what the layer adjustment leaves, so the
# core outside the channels is covered by regions that bring Metal2 down from 0.85 to 0.35 of its tracks.
set metal2_in_channels 0.15
set metal2_at_cells 0.65
source flow/util.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [$inst isPlaced]} { incr placed_macros }
}
if {$placed_macros == 0} {
    # before the macros are placed, as in the floorplan stage
    set_global_routing_layer_adjustment Metal2 $metal2_at_cells
} else {
    set channels [macro_channels $block]
    if {[llength $channels] == 0} { utl::error FLW 942 "no channels found between macros" }
    set_global_routing_layer_adjustment Metal2 $metal2_in_channels

    # The core is cut into upright strips at the channels' edges, and each strip is covered where no channel lies.
    set core [$block getCoreArea]
    set edges [list [$core xMin] [$core xMax]]
    foreach channel $channels { lappend edges [lindex $channel 0] [lindex $channel 2] }
    set edges [lsort -integer -unique $edges]
    set cut [expr {1.0 - (1.0 - $metal2_at_cells) / (1.0 - $metal2_in_channels)}]
    set regions {}
    foreach x_low [lrange $edges 0 end-1] x_high [lrange $edges 1 end] {
        set y_low [$core yMin]
        foreach channel [lsort -integer -index 1 $channels] {
            lassign $channel cx1 cy1 cx2 cy2
            if {$cx1 > $x_low || $cx2 < $x_high} continue
            if {$cy1 > $y_low} { lappend regions [list $x_low $y_low $x_high $cy1] }
            set y_low [expr {max($y_low, $cy2)}]
        }
        lappend regions [list $x_low $y_low $x_high [$core yMax]]
    }
    foreach region $regions {
        set microns {}
        foreach value $region { lappend microns [expr {double($value) / $dbu}] }
        set_global_routing_region_adjustment $microns -layer Metal2 -adjustment $cut
    }
    utl::info FLW 943 "[llength $channels] channels between macros keep Metal2 at $metal2_in_channels,\
        [llength $regions] regions cut to $metal2_at_cells"
}
