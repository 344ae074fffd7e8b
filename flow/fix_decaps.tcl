# DECAP CELLS
# Decap cells take half of the free sites of the two rows along each hot rail, widest first, and no placed cell
# moves. Only bins within decap_margin_mv of their rail's peak count. Filling every free site along all hot bins
# (5,410 cells) left the repairs no room near the hot rails, and VDD came out 2 mV worse with 0.23 ns less setup
# (run record "IR fixes on the held placement of release 1.1").
# They go in before routing, so that no wire has to keep clear of them afterwards. The kit's decap cells are of
# class CORE SPACER, and remove_fillers, which the repair after routing runs, deletes every such cell that is not
# LOCKED. They are placed LOCKED for that reason, which also holds them through every later detailed placement.
set decap_bins_file flow/ir_hot_bins.csv
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_region_rows 3
set decap_margin_mv 0.1
set decap_site_share 0.5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set decap_masters {}
foreach name $decap_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 969 "No cell $name in the libraries." }
    lappend decap_masters $master
}
set decap_masters [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]} }}} $decap_masters]

# HOT BINS
proc decap_hot_bins {path dbu} {
    if {![file readable $path]} { utl::error FLW 969 "$path is missing" }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set columns {}
    set bins {}
    set number 0
    foreach line $lines {
        incr number
        if {[string match #* $line] || [string trim $line] eq ""} continue
        set fields [split $line ,]
        if {$columns eq ""} {
            set columns $fields
            foreach name {rail row_y_um x_from_um x_to_um drop_mv} {
                if {$name ni $columns} { utl::error FLW 969 "$path has no column $name" }
            }
            continue
        }
        set bin {}
        foreach name {rail row_y_um x_from_um x_to_um drop_mv} {
            set value [lindex $fields [lsearch -exact $columns $name]]
            if {$name ne "rail" && ![string is double -strict $value]} {
                utl::error FLW 969 "$path:$number: cannot read '$line'"
            }
            if {$name in {row_y_um x_from_um x_to_um}} { set value [expr {round($value * $dbu)}] }
            lappend bin $value
        }
        lappend bins $bin
    }
    if {$bins eq ""} { utl::error FLW 969 "$path holds no hot bins" }
    return $bins
}
set decap_bins [decap_hot_bins $decap_bins_file $dbu]
set peaks {}
foreach bin $decap_bins {
    lassign $bin rail - - - drop
    if {![dict exists $peaks $rail] || $drop > [dict get $peaks $rail]} { dict set peaks $rail $drop }
}
set decap_bins [lmap bin $decap_bins {
    expr {[lindex $bin 4] >= [dict get $peaks [lindex $bin 0]] - $decap_margin_mv ? $bin : [continue]}
}]

# REGIONS
# Hot bins whose spans touch and whose rails lie within decap_region_rows rows of each other form one region.
proc decap_root {parent index} {
    while {[dict get $parent $index] != $index} { set index [dict get $parent $index] }
    return $index
}
set parent {}
set count [llength $decap_bins]
for {set i 0} {$i < $count} {incr i} { dict set parent $i $i }
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $decap_bins $i] - yi x1i x2i
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $decap_bins $j] - yj x1j x2j
        if {$x1i <= $x2j && $x1j <= $x2i && abs($yi - $yj) <= $decap_region_rows * $row_height} {
            dict set parent [decap_root $parent $i] [decap_root $parent $j]
        }
    }
}
set regions {}
set bin_region {}
for {set i 0} {$i < $count} {incr i} {
    set root [decap_root $parent $i]
    if {![dict exists $regions $root]} { dict set regions $root [dict size $regions] }
    lappend bin_region [dict get $regions $root]
}

# ROWS ALONG THE HOT RAILS
# Each row piece that has a hot rail on its lower or upper edge gets the x spans of those bins, merged. Spans
# merge only within a region, because touching bins one row apart are always in the same one.
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach bin $decap_bins region $bin_region {
        lassign $bin - row_y x_from x_to
        if {abs($row_y - [$box yMin]) > 1 && abs($row_y - [$box yMax]) > 1} continue
        set x1 [expr {max($x_from, [$box xMin])}]
        set x2 [expr {min($x_to, [$box xMax])}]
        if {$x1 < $x2} { lappend spans [list $x1 $x2 $region] }
    }
    if {$spans eq ""} continue
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        if {$merged ne "" && $x1 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($x2, [lindex $merged end 1])}]
        } else {
            lappend merged $span
        }
    }
    lappend row_spans [list $row $merged]
}

# FREE SITES
# A site is taken when a placed instance or a placement blockage covers any part of it. Cells of one row height
# are looked up by their row, taller ones are checked against every row.
set obstacles {}
set tall {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMax] - [$box yMin] == $row_height} {
        dict lappend obstacles [$box yMin] $rect
    } else {
        lappend tall $rect
    }
}
foreach blockage [$block getBlockages] {
    set box [[$blockage getBBox] getBox]
    lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc taken_sites {row obstacles tall} {
    set box [$row getBBox]
    lassign [$row getOrigin] origin_x -
    set site_width [$row getSpacing]
    set sites [$row getSiteCount]
    set taken [lrepeat $sites 0]
    set near $tall
    if {[dict exists $obstacles [$box yMin]]} { lappend near {*}[dict get $obstacles [$box yMin]] }
    foreach rect $near {
        lassign $rect x1 y1 x2 y2
        if {$y1 >= [$box yMax] || $y2 <= [$box yMin] || $x1 >= [$box xMax] || $x2 <= [$box xMin]} continue
        set first [expr {max(0, ($x1 - $origin_x) / $site_width)}]
        set last [expr {min($sites - 1, ($x2 - $origin_x + $site_width - 1) / $site_width - 1)}]
        for {set site $first} {$site <= $last} {incr site} { lset taken $site 1 }
    }
    return $taken
}

# PLACEMENT
set decaps 0
set sites_used 0
set sites_free 0
set placed {}
set region_cells {}
foreach entry $row_spans {
    lassign $entry row spans
    lassign [$row getOrigin] origin_x origin_y
    set site_width [$row getSpacing]
    set taken [taken_sites $row $obstacles $tall]
    foreach span $spans {
        lassign $span x1 x2 region
        set first [expr {($x1 - $origin_x + $site_width - 1) / $site_width}]
        set last [expr {($x2 - $origin_x) / $site_width - 1}]
        set site $first
        while {$site <= $last} {
            if {[lindex $taken $site]} {
                incr site
                continue
            }
            set run_end $site
            while {$run_end < $last && ![lindex $taken [expr {$run_end + 1}]]} { incr run_end }
            incr sites_free [expr {$run_end - $site + 1}]
            dict incr region_cells "$region free" [expr {$run_end - $site + 1}]
            set next [expr {$run_end + 1}]
            set run_end [expr {$site + int(($run_end - $site + 1) * $decap_site_share) - 1}]
            foreach master $decap_masters {
                set width [expr {[$master getWidth] / $site_width}]
                while {$site + $width - 1 <= $run_end} {
                    set inst [odb::dbInst_create $block $master ir_decap_$decaps]
                    $inst setOrient [$row getOrient]
                    $inst setLocation [expr {$origin_x + $site * $site_width}] $origin_y
                    $inst setPlacementStatus LOCKED
                    lappend placed $inst
                    incr decaps
                    incr sites_used $width
                    dict incr region_cells "$region [$master getName]"
                    dict incr region_cells "$region sites" $width
                    incr site $width
                }
            }
            set site $next
        }
    }
}

# SUPPLY PINS
global_connect
set open_pins 0
foreach inst $placed {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
    }
}
if {$open_pins} { utl::error FLW 969 "$open_pins supply pins of the decap cells are left unconnected." }

# RESULT
dict for {- region} $regions {
    set bins {}
    foreach bin $decap_bins index $bin_region {
        if {$index == $region} { lappend bins $bin }
    }
    set x1 [lindex [lsort -integer [lmap bin $bins { lindex $bin 2 }]] 0]
    set x2 [lindex [lsort -integer [lmap bin $bins { lindex $bin 3 }]] end]
    set ys [lsort -integer [lmap bin $bins { lindex $bin 1 }]]
    set rails [join [lsort -unique [lmap bin $bins { lindex $bin 0 }]] /]
    set worst [lindex [lsort -real [lmap bin $bins { lindex $bin 4 }]] end]
    set cells {}
    foreach master $decap_masters {
        set key "$region [$master getName]"
        lappend cells "[expr {[dict exists $region_cells $key] ? [dict get $region_cells $key] : 0}] [$master getName]"
    }
    set used [expr {[dict exists $region_cells "$region sites"] ? [dict get $region_cells "$region sites"] : 0}]
    set free [expr {[dict exists $region_cells "$region free"] ? [dict get $region_cells "$region free"] : 0}]
    utl::info FLW 966 [format "Region %d, %s rails %.2f to %.2f um, x %.0f to %.0f um, %d bins up to %s mV: %s in %d of %d free sites" \
        [expr {$region + 1}] $rails [expr {double([lindex $ys 0]) / $dbu}] [expr {double([lindex $ys end]) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [llength $bins] $worst [join $cells ", "] $used $free]
}
utl::info FLW 967 "$decaps decap cells placed in $sites_used of $sites_free free sites along the hot rails, [dict size $regions] regions"
utl::info FLW 968 "[expr {2 * $decaps}] supply pins connected, 0 cells moved"
