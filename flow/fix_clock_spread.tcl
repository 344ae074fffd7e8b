# CLOCK BUFFER SPREAD
# Clock buffers switch every cycle, so a group of them loads the few rails under it more than any logic does. The
# delay buffers of the macro branches and the root delay buffers are grouped where they lie within spread_rows rows
# and spread_x of each other, and so are the buffers of one tree level where one of them sits on a hot rail of the
# last virus run. Each group is set out on a grid of that pitch around its centre, and the detailed placement after
# this step puts them on free sites. Spreading the tree groups alone, with the delay groups left in place, gave
# 1.08 ns of skew at slow (run record "IR fix: spread clustered clock buffers").
set spread_rows 3
set spread_x 20.0
set spread_bins_file flow/ir_hot_bins_straps.csv

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch_x [expr {round($spread_x * $dbu)}]
set pitch_y [expr {$spread_rows * $row_height}]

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

# CLOCK BUFFERS BY KIND
# The tree's own buffers drive nets of sigtype CLOCK, and their level is the count of tree buffers above them.
set buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst isFixed]} continue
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

# HOT RAILS of the last virus run
set hot_rails {}
set file [open $spread_bins_file]
foreach line [split [read $file] "\n"] {
    if {[string match #* $line] || [string match rail,* $line] || [string trim $line] eq ""} continue
    lassign [split $line ,] rail row_y x_from x_to
    lappend hot_rails [list [expr {round($row_y * $dbu)}] [expr {round($x_from * $dbu)}] [expr {round($x_to * $dbu)}]]
}
close $file
if {$hot_rails eq ""} { utl::error FLW 962 "$spread_bins_file holds no hot bins" }

proc on_hot_rail {inst hot_rails row_height} {
    lassign [$inst getLocation] x y
    foreach bin $hot_rails {
        lassign $bin row_y x_from x_to
        if {$x >= $x_from && $x < $x_to && $row_y >= $y - $row_height && $row_y <= $y + 2 * $row_height} { return 1 }
    }
    return 0
}

# GROUPS
proc root {parent name} {
    while {[dict get $parent $name] ne $name} { set name [dict get $parent $name] }
    return $name
}

# Buffers of one kind within a pitch of each other in both directions, joined transitively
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
                dict set parent [root $parent [[lindex $members $i] getName]] [root $parent [[lindex $members $j] getName]]
            }
        }
    }
    set clusters {}
    foreach inst $members { dict lappend clusters [root $parent [$inst getName]] $inst }
    dict for {- cluster} $clusters {
        if {[llength $cluster] < 2} continue
        set spread [expr {![string match "tree*" $kind]}]
        foreach inst $cluster {
            if {[on_hot_rail $inst $hot_rails $row_height]} { set spread 1 }
        }
        if {$spread} { lappend groups [list $kind $cluster] }
    }
}

# SPREAD
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x1 core_y1 core_x2 core_y2
set moved 0
foreach group $groups {
    lassign $group kind cluster
    set count [llength $cluster]
    set x_sum 0
    set y_sum 0
    foreach inst $cluster {
        lassign [$inst getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    set columns [expr {int(ceil(sqrt($count)))}]
    set lines [expr {int(ceil(double($count) / $columns))}]
    set x0 [expr {$x_sum / $count - ($columns - 1) * $pitch_x / 2}]
    set y0 [expr {($y_sum / $count) / $row_height * $row_height - ($lines - 1) / 2 * $pitch_y}]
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
        incr moved
    }
    utl::info FLW 960 [format "%s: %d buffers spread from (%.1f, %.1f) um" $kind $count \
        [expr {double($x_sum) / $count / $dbu}] [expr {double($y_sum) / $count / $dbu}]]
}
utl::info FLW 961 "$moved clock buffers in [llength $groups] groups spread"
