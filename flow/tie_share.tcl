source flow/util.tcl

# SHARED TIES
# The floorplan's tie repair gives every tied pin a cell of its own. On the reset pins of flip-flops without a
# reset that is some 7,000 cells, so these pins share their ties in the groups of tied_reset_groups.
set block [ord::get_db_block]
set shared 0
set removed 0
foreach group [tied_reset_groups $block] {
    set net [[lindex $group 0] getNet]
    foreach reset [lrange $group 1 end] {
        set old_net [$reset getNet]
        if {$old_net eq $net} continue
        $reset disconnect
        $reset connect $net
        set loads 0
        set tie NULL
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0 && $tie ne "NULL"} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
            incr removed
        }
    }
    incr shared
}
utl::info FLW 905 "$shared tie cells serve the reset pins of flip-flops without a reset, $removed removed"
