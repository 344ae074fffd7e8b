# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHANNEL ROWS
# Row pieces shut in between two macros are removed, so that the channels between the centre SRAMs carry wires
# alone. Their rails would reach no core strap, and the grid builder feeds such rails with a pair of TopMetal1
# straps whose via stacks at every rail take half of a 40 um channel from the vertical layers, which is where the
# global router overflowed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_rows_limit [expr {round(60.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macro_boxes [$inst getBBox] }
}
proc beside_macro {macro_boxes x y_low y_high reach} {
    foreach box $macro_boxes {
        if {[$box yMin] - $reach < $y_high && [$box yMax] + $reach > $y_low
            && [$box xMin] - $reach <= $x && $x <= [$box xMax] + $reach} {
            return 1
        }
    }
    return 0
}
set channel_rows 0
set reach [expr {round(12.0 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] >= $channel_rows_limit} continue
    if {![beside_macro $macro_boxes [$box xMin] [$box yMin] [$box yMax] $reach]} continue
    if {![beside_macro $macro_boxes [$box xMax] [$box yMin] [$box yMax] $reach]} continue
    odb::dbRow_destroy $row
    incr channel_rows
}
utl::info FLW 941 "$channel_rows row pieces removed from the channels between macros"

# CORE GRID
# The ring sits 10 um off the core, so that no TopMetal2 strap runs closer than 5 um beside it.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 10.0 \
    -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10.0 -pitch 150.0 -offset 40.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -pitch 150.0 -offset 40.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on upright Metal4 stripes, which the core grid never reaches.
# Metal5 straps at a 20 um pitch cross every stripe, in the lower VDD! part as well as the upper VDDARRAY! part.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
