# MACROS BY ROLE
# Envelope SRAMs lie in rows along the north and south core edges and query SRAMs back to back in the centre, each
# with its pins facing the lanes between them. The history SRAM sits west of the query block, the queue SRAM east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle_x [expr {($core_left + $core_right) / 2}]
set middle_y [expr {($core_bottom + $core_top) / 2}]
# Channels of 40 um overflowed on their vertical layers, and macro_channels counts gaps up to 60 um as channels.
set channel 56.0

set roles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    if {[regexp {256x64} $master] && [regexp {env} $name] && [regexp {pair\D*(\d+)} $name -> pair]} {
        dict set roles envelope$pair $inst
    } elseif {[regexp {256x32} $master] && [regexp {query} $name] && [regexp {pair\D*(\d+)} $name -> pair]} {
        dict set roles query$pair $inst
    } elseif {[regexp {2P_256x16} $master] && [regexp {history} $name]} {
        dict set roles history $inst
    } elseif {[regexp {2P_256x16} $master] && [regexp {queue} $name]} {
        dict set roles queue $inst
    } else {
        error "macro $name ($master) has no place in the floorplan"
    }
}
# Pairs 0 and 1 take the north half and pairs 2 and 3 the south half, even pairs to the west. A fifth pair has no
# place in the two edge rows.
set pairs 0
while {[dict exists $roles envelope$pairs]} { incr pairs }
if {$pairs < 2 || $pairs > 4} { error "$pairs lane pairs do not fit the floorplan" }
set roles_needed {history queue}
for {set pair 0} {$pair < $pairs} {incr pair} { lappend roles_needed envelope$pair query$pair }
foreach role $roles_needed {
    if {![dict exists $roles $role]} { error "no macro found for $role" }
}
if {[dict size $roles] != [llength $roles_needed]} { error "macros beyond $pairs lane pairs: [dict keys $roles]" }

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Locations snap to the site and row grid of the core, away from the centre so that no channel shrinks below
# its width, and never past the core edge.
proc put {inst x y orientation} {
    upvar 1 core_left core_left core_bottom core_bottom core_top core_top middle_x middle_x middle_y middle_y
    lassign [size_of $inst] width height
    set site [expr {($x - $core_left) / 0.48}]
    set x [expr {$core_left + ($x + $width / 2 < $middle_x ? floor($site + 1e-6) : ceil($site - 1e-6)) * 0.48}]
    set row [expr {($y - $core_bottom) / 3.78}]
    set y [expr {$core_bottom + ($y + $height / 2 < $middle_y ? floor($row + 1e-6) : ceil($row - 1e-6)) * 3.78}]
    if {$y + $height > $core_top} {
        set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / 3.78) * 3.78}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# EDGE ROWS (pins face the core: R0 north, MX south)
# CENTRE BLOCK (back to back: north pairs face north with MX, south pairs face south with R0)
lassign [size_of [dict get $roles envelope0]] envelope_width envelope_height
lassign [size_of [dict get $roles query0]] query_width query_height
for {set pair 0} {$pair < $pairs} {incr pair} {
    set west [expr {$pair % 2 == 0}]
    if {$pair < 2} {
        set envelope_y [expr {$core_top - $envelope_height}]
        set envelope_orientation R0
        set query_y [expr {$middle_y + $channel / 2}]
        set query_orientation MX
    } else {
        set envelope_y $core_bottom
        set envelope_orientation MX
        set query_y [expr {$middle_y - $channel / 2 - $query_height}]
        set query_orientation R0
    }
    set envelope_x [expr {$west ? $middle_x - $channel / 2 - $envelope_width : $middle_x + $channel / 2}]
    set query_x [expr {$west ? $middle_x - $channel / 2 - $query_width : $middle_x + $channel / 2}]
    put [dict get $roles envelope$pair] $envelope_x $envelope_y $envelope_orientation
    put [dict get $roles query$pair] $query_x $query_y $query_orientation
}

# HISTORY AND QUEUE (pins face south, towards the sample and result FIFOs at the interface edge)
lassign [size_of [dict get $roles history]] memory_width memory_height
set query_west [expr {[[[dict get $roles query0] getBBox] xMin] / double($dbu)}]
set query_east [expr {[[[dict get $roles query1] getBBox] xMax] / double($dbu)}]
put [dict get $roles history] [expr {$query_west - $channel - $memory_width}] [expr {$middle_y - $memory_height / 2}] R0
put [dict get $roles queue] [expr {$query_east + $channel}] [expr {$middle_y - $memory_height / 2}] R0

foreach inst [dict values $roles] {
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A hard halo keeps cells off the three sides without pins. In front of the pins a band is held at half density, so
# that the address, enable and read-data registers and their hold cells find room within reach of the pins.
set halo 10.0
set pin_band 30.0
set pin_band_density 50
proc blockage {block dbu x0 y0 x1 y1} {
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
foreach inst [dict values $roles] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set pins_north [expr {[$inst getOrient] in {MX R180}}]
    blockage $block $dbu [expr {$x0 - $halo}] $y0 $x0 $y1
    blockage $block $dbu $x1 $y0 [expr {$x1 + $halo}] $y1
    if {$pins_north} {
        blockage $block $dbu [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0
        set band [blockage $block $dbu $x0 $y1 $x1 [expr {$y1 + $pin_band}]]
    } else {
        blockage $block $dbu [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}]
        set band [blockage $block $dbu $x0 [expr {$y0 - $pin_band}] $x1 $y0]
    }
    $band setMaxDensity $pin_band_density
}

# CHANNELS
# The channels between macros that stand side by side carry every wire that crosses the centre row, so they are kept
# free of cells over the height of both macros, and the global router counts Metal2 there as it counts Metal4.
source flow/util.tcl
foreach channel [macro_channels $block] {
    lassign $channel x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
