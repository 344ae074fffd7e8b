# CLOCK BUFFER SPREAD
# Buffers of one kind (a tree level, the macro branch delays, a root delay chain) within spread_rows rows and
# spread_x of each other form a group. A group with a buffer on a hot bin is set out on a grid of that pitch around
# its centre, and only its buffers are legalized. It goes back where it was when the move widens the estimated clk
# skew by more than skew_allowance at any corner.
# The root delay chains of if_clk and spi_sck are spread only where they lie on a hot bin, because spreading them
# cost 0.45 ns of setup on the spi_mosi path (run record "IR fix: spread clustered clock buffers").
set spread_rows 3
set spread_x 20.0
set skew_allowance 0.020
set spread_bins_file flow/ir_hot_bins.csv

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set pitch_x [expr {round($spread_x * $dbu)}]
set pitch_y [expr {$spread_rows * $row_height}]

# HOT BINS
proc spread_hot_bins {path dbu} {
    if {![file readable $path]} { utl::error FLW 965 "$path is missing" }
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
            foreach name {row_y_um x_from_um x_to_um} {
                if {$name ni $columns} { utl::error FLW 965 "$path has no column $name" }
            }
            continue
        }
        set values {}
        foreach name {row_y_um x_from_um x_to_um} {
            set value [lindex $fields [lsearch -exact $columns $name]]
            if {![string is double -strict $value]} { utl::error FLW 965 "$path:$number: cannot read '$line'" }
            lappend values [expr {round($value * $dbu)}]
        }
        lappend bins $values
    }
    if {$bins eq ""} { utl::error FLW 965 "$path holds no hot bins" }
    return $bins
}
set hot_bins [spread_hot_bins $spread_bins_file $dbu]

# A cell is on a hot bin when its centre lies in the bin and the bin's rail is one of its own or the next one out.
proc on_hot_bin {inst hot_bins row_height} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
    foreach bin $hot_bins {
        lassign $bin row_y x_from x_to
        if {$x >= $x_from && $x < $x_to && $row_y >= $y - $row_height && $row_y <= $y + 2 * $row_height} { return 1 }
    }
    return 0
}

# CLOCK BUFFERS BY KIND
# The tree's own buffers drive nets of sigtype CLOCK, and their level is the count of tree buffers above them.
proc clock_buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc driving_buffer {net buffers} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $buffers [[$iterm getInst] getName]]} { return [$iterm getInst] }
    }
    return NULL
}

set buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[regexp {^(macro_clock_delay|if_clk_root_delay|spi_sck_root_delay)} $name -> kind]} {
        dict set buffers $name $kind
        continue
    }
    set net [clock_buffer_output $inst]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        dict set buffers $name tree
    }
}
dict for {name kind} $buffers {
    if {$kind ne "tree"} continue
    set level 0
    set inst [$block findInst $name]
    while {1} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} break
        set upstream [driving_buffer $input $buffers]
        if {$upstream eq "NULL" || ![string match tree* [dict get $buffers [$upstream getName]]]} break
        incr level
        set inst $upstream
    }
    dict set buffers $name "tree level $level"
}

# GROUPS
# Buffers of one kind within a pitch of each other in both directions, joined transitively
proc spread_root {parent name} {
    while {[dict get $parent $name] ne $name} { set name [dict get $parent $name] }
    return $name
}

set groups {}
foreach kind [lsort -unique [dict values $buffers]] {
    set members {}
    dict for {name other} $buffers {
        if {$other eq $kind} { lappend members [$block findInst $name] }
    }
    set parent {}
    foreach inst $members { dict set parent [$inst getName] [$inst getName] }
    set count [llength $members]
    for {set i 0} {$i < $count} {incr i} {
        lassign [[lindex $members $i] getLocation] xi yi
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [[lindex $members $j] getLocation] xj yj
            if {abs($xi - $xj) < $pitch_x && abs($yi - $yj) < $pitch_y} {
                dict set parent [spread_root $parent [[lindex $members $i] getName]] \
                    [spread_root $parent [[lindex $members $j] getName]]
            }
        }
    }
    set clusters {}
    foreach inst $members { dict lappend clusters [spread_root $parent [$inst getName]] $inst }
    dict for {- cluster} $clusters {
        if {[llength $cluster] < 2} continue
        foreach inst $cluster {
            if {[on_hot_bin $inst $hot_bins $row_height]} {
                lappend groups [list $kind $cluster]
                break
            }
        }
    }
}

# SKEW ESTIMATE
# Late rising arrivals of clk at the registers and SRAM clock pins, from placement parasitics. The timer gives an
# arrival of one corner only in its arrival report, so the report is read back for each corner.
proc spread_sinks {} {
    set sinks [all_registers -clock [get_clocks clk] -clock_pins]
    set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
    if {[llength $macros]} { set sinks [concat $sinks [get_pins -quiet -of_objects $macros -filter "name =~ *_CLK"]] }
    return $sinks
}

proc clock_skews {sinks} {
    estimate_parasitics -placement
    set skews {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set earliest ""
        set latest ""
        foreach pin $sinks {
            sta::redirect_string_begin
            report_arrival -scene $corner -digits 5 $pin
            set text [sta::redirect_string_end]
            if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> arrival]} continue
            if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
            if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        }
        if {$latest eq ""} { utl::error FLW 965 "No clk arrival at any register at corner $corner." }
        dict set skews $corner [expr {$latest - $earliest}]
    }
    return $skews
}

proc format_skews {skews} {
    set text {}
    dict for {corner skew} $skews { lappend text [format "%.3f ns at %s" $skew $corner] }
    return [join $text ", "]
}

set_propagated_clock [all_clocks]
set spread_sinks [spread_sinks]
set skews_before [clock_skews $spread_sinks]
utl::info FLW 963 "Estimated clk skew before the spread: [format_skews $skews_before]"

set start {}
foreach inst [$block getInsts] { dict set start [$inst getName] [$inst getLocation] }

# SPREAD, one group at a time
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x1 core_y1 core_x2 core_y2
set skews $skews_before
set spread_groups 0
set spread_buffers 0
set spread_names {}
set legalized 0
foreach group $groups {
    lassign $group kind cluster
    set count [llength $cluster]
    set x_sum 0
    set y_sum 0
    set places {}
    foreach inst $cluster {
        lassign [$inst getLocation] x y
        incr x_sum $x
        incr y_sum $y
        lappend places [list $inst $x $y [$inst getOrient]]
    }
    set centre [format "(%.1f, %.1f) um" [expr {double($x_sum) / $count / $dbu}] [expr {double($y_sum) / $count / $dbu}]]

    # Lines come first, so that even a pair ends up on rails of its own.
    set lines [expr {int(ceil(sqrt($count)))}]
    set columns [expr {int(ceil(double($count) / $lines))}]
    set x0 [expr {$x_sum / $count - ($columns - 1) * $pitch_x / 2}]
    set y0 [expr {$y_sum / $count - ($lines - 1) * $pitch_y / 2 - $rows_y}]
    set y0 [expr {round(double($y0) / $row_height) * $row_height + $rows_y}]
    set index 0
    foreach inst [lsort -command {apply {{a b} {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        expr {$ay != $by ? $ay - $by : $ax - $bx}
    }}} $cluster] {
        set x [expr {min(max($x0 + ($index % $columns) * $pitch_x, $core_x1), $core_x2 - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y0 + ($index / $columns) * $pitch_y, $core_y1), $core_y2 - $row_height)}]
        $inst setLocation $x $y
        incr index
    }
    set shifted [legalize_only $cluster]

    # A group goes back when it widens the skew against the step before it or against the start.
    set skews_after [clock_skews $spread_sinks]
    set widened 0
    dict for {corner skew} $skews_after {
        set reference [expr {min([dict get $skews $corner], [dict get $skews_before $corner])}]
        set widened [expr {max($widened, $skew - $reference)}]
    }
    if {$widened > $skew_allowance} {
        foreach place $places {
            lassign $place inst x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
        }
        utl::info FLW 960 [format "%s: %d buffers at %s put back, their spread widened the skew by %.3f ns" \
            $kind $count $centre $widened]
        continue
    }
    set skews $skews_after
    incr spread_groups
    incr spread_buffers $count
    foreach inst $cluster { dict set spread_names [$inst getName] 1 }
    incr legalized $shifted
    utl::info FLW 960 "$kind: $count buffers spread from $centre, skew [format_skews $skews]"
}

# RESULT
# Cells are compared with the start, so that a buffer put back, or one that legalization set on its old site,
# counts as not moved.
set moved 0
set others 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $start $name] eq [$inst getLocation]} continue
    incr moved
    if {![dict exists $spread_names $name]} { incr others }
}
if {$others} { utl::error FLW 965 "$others cells other than the spread clock buffers moved." }
utl::info FLW 961 "$spread_groups of [llength $groups] clock buffer groups on hot bins spread, $spread_buffers buffers"
utl::info FLW 962 "$moved cells moved, all of them spread clock buffers, $legalized set on free sites by legalization"
set skews_after [clock_skews $spread_sinks]
utl::info FLW 964 "Estimated clk skew after the spread: [format_skews $skews_after]"
