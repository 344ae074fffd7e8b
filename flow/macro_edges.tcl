# SRAM EDGES ON METAL1
# The SRAMs' Metal1 runs wide up to their outline, and their abstract gives that obstruction no wide-line
# spacing, so the router came to 0.18 um of it where the rules want 0.22 um (M1.e, three markers above the top
# edges of the middle row of macros in the first gated layout). A Metal1 obstruction 0.1 um wide along each
# macro's outline keeps wires 0.28 um away from it.
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set band [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set edges 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    odb::dbObstruction_create $block $metal1 [expr {$x1 - $band}] $y2 [expr {$x2 + $band}] [expr {$y2 + $band}]
    odb::dbObstruction_create $block $metal1 [expr {$x1 - $band}] [expr {$y1 - $band}] [expr {$x2 + $band}] $y1
    odb::dbObstruction_create $block $metal1 [expr {$x1 - $band}] $y1 $x1 $y2
    odb::dbObstruction_create $block $metal1 $x2 $y1 [expr {$x2 + $band}] $y2
    incr edges
}
utl::info FLW 944 "$edges macros edged with Metal1 obstructions"
