# RELEASE 1.2 ECO: CTRL.irq_overrun and the irq register, on spare cells of the routed release 1.1 database
# Every cell stays where it is. The change rewires spare cells and marks the nets whose pins changed, whose wiring
# is then routed again on Metal1 to Metal4 alone (flow/eco_route.tcl).
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGED REGISTERS
# The registers of the reference netlist that release 1.1 lacks, by name. This script maps exactly these two.
set expected {u_core.u_regfile.ctrl_irq_overrun u_core.u_regfile.irq_level}
set stream [open $::env(ECO_REGISTERS)]
set changed [lsort [split [string trim [read $stream]] "\n"]]
close $stream
if {$changed ne [lsort $expected]} {
    utl::error FLW 960 "the reference netlist adds the registers {$changed}, and this change maps {$expected}"
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc register {name} {
    set found {}
    set prefix "$name\$_"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [plain [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 961 "[llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 962 "[plain [$inst getName]]/$pin is open"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 963 "net [plain [$net getName]] has no driving cell"
}

proc master {inst} {
    return [[$inst getMaster] getName]
}

# Follows buffers back from a net to the net that they repeat.
proc unbuffered {net} {
    while {[string match sg13g2_buf_* [master [driver $net]]]} {
        set net [pin_net [driver $net] A]
    }
    return $net
}

proc expect_master {inst pattern what} {
    if {![string match $pattern [master $inst]]} {
        utl::error FLW 964 "$what: [plain [$inst getName]] is a [master $inst], not $pattern"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Wiring on Via4 or above must stay, so a net that has any cannot be routed again.
proc has_high_wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 4} {
            return 1
        }
    }
    return 0
}

# NETS OF RELEASE 1.1
# Next-state nets: the D pins of the scan flip-flops carry the functional next state.
set ctrl_clear [register u_core.u_regfile.ctrl_clear]
set ctrl_run [register u_core.u_regfile.ctrl_run]
set req_data_3 [register {u_core.u_regfile.req_data[3]}]
set req_data_7 [register {u_core.u_regfile.req_data[7]}]
set status_match [register u_core.u_regfile.status_match]
set status_overrun [register u_core.u_regfile.status_overrun]
set read_byte_3 [register {u_core.u_regfile.read_register_byte[3]}]
set read_pipe_0 [register {u_core.u_regfile.read_pipe[0]}]
set read_register [register u_core.u_regfile.read_register]
set status_match_next [pin_net $status_match D]
set status_overrun_next [pin_net $status_overrun D]
set ctrl_clear_next [pin_net $ctrl_clear D]

# The CTRL write enable: ctrl_clear loads the AND of it and req_data[7].
set clear_gate [driver $ctrl_clear_next]
expect_master $clear_gate sg13g2_and2_* "ctrl_clear's next state"
set ctrl_write ""
foreach pin {A B} {
    set net [pin_net $clear_gate $pin]
    if {[unbuffered $net] ne [pin_net $req_data_7 Q]} {
        set ctrl_write $net
    }
}
if {$ctrl_write eq ""} {
    utl::error FLW 965 "no CTRL write enable beside req_data\[7\] at [plain [$clear_gate getName]]"
}

# The read byte of bit 3, ahead of its register: read_register_byte[3] loads
# (read_pipe[0] & read_register) ? register_byte[3] : read_register_byte[3] through an AOI and an inverter.
set read_inverter [driver [pin_net $read_byte_3 D]]
expect_master $read_inverter sg13g2_inv_* "read_register_byte\[3\]'s next state"
set read_gate [driver [pin_net $read_inverter A]]
expect_master $read_gate sg13g2_a22oi_* "read_register_byte\[3\]'s next state"
set read_enable_gate [driver [pin_net $read_gate B1]]
expect_master $read_enable_gate sg13g2_and2_* "read_register_byte\[3\]'s load enable"
set enable_inputs [lsort [list [plain [[pin_net $read_enable_gate A] getName]] [plain [[pin_net $read_enable_gate B] getName]]]]
if {$enable_inputs ne [lsort [list [plain [[pin_net $read_pipe_0 Q] getName]] [plain [[pin_net $read_register Q] getName]]]]} {
    utl::error FLW 966 "read_register_byte\[3\] is loaded by {$enable_inputs}"
}
set register_byte_3 [pin_net $read_gate B2]

# The select of CTRL in the read byte: the term that ANDs it with ctrl_run for bit 0.
set ctrl_select ""
foreach iterm [[pin_net $ctrl_run Q] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_a22oi_* [master $inst]]} continue
    set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} [[$iterm getMTerm] getName]]
    set ctrl_select [pin_net $inst $partner]
}
if {$ctrl_select eq ""} {
    utl::error FLW 967 "no read select term beside ctrl_run"
}
expect_master [driver $ctrl_select] sg13g2_nor2_* "the read select of CTRL"

# The irq pad is driven through buffers from status_match. The same buffers also feed the read of STATUS.match,
# whose gates must stay on status_match.
set irq_pad [$block findInst u_pad_irq]
set irq_chain {}
set irq_buffer [driver [pin_net $irq_pad c2p]]
lappend irq_chain $irq_buffer
while {[pin_net $irq_buffer A] ne [pin_net $status_match Q]} {
    set irq_buffer [driver [pin_net $irq_buffer A]]
    expect_master $irq_buffer sg13g2_buf_* "the irq pad's driver"
    lappend irq_chain $irq_buffer
}
# Gates that read STATUS.match from the buffered net to the pad. That net runs to the pad on Metal5, so it keeps its
# pins and wiring: each such gate gets a spare twin that reads status_match itself and takes over its output, and
# the gate is left with its output open.
set status_readers {}
foreach buffer $irq_chain {
    foreach iterm [[pin_net $buffer X] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && $inst ne $irq_pad && $inst ni $irq_chain} {
            lappend status_readers $iterm
        }
    }
}

# SPARE GROUPS
# A group goes by its flip-flop, spare_rRR_cCC_dfrbp_1. A cell is free while an input still sits on a tie net of
# its group.
proc spare {group kind} {
    set inst [[ord::get_db_block] findInst ${group}_$kind]
    if {$inst eq "NULL"} {
        utl::error FLW 968 "no spare cell ${group}_$kind"
    }
    return $inst
}

proc is_free {group kind} {
    foreach iterm [[spare $group $kind] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match ${group}_low_* [$net getName]]} {
            return 1
        }
    }
    return 0
}

proc nearest_group {anchor kinds taken} {
    set best ""
    set best_distance Inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_r\d+_c\d+)_dfrbp_1$} [$inst getName] -> group]} continue
        if {$group in $taken} continue
        set free 1
        foreach kind $kinds {
            if {![is_free $group $kind]} {
                set free 0
            }
        }
        if {!$free} continue
        set gap [distance [centre $inst] $anchor]
        if {$gap < $best_distance} {
            set best $group
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        utl::error FLW 969 "no free spare group holds {$kinds}"
    }
    return $best
}

proc anchor {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The bit and its read path sit by the CTRL write and read logic, the irq register by the status logic and the
# irq buffer.
set bit_cells {dfrbp_1 buf_1 mux2_1 nand2_1 nand2_2 inv_1}
set irq_cells {dfrbp_1 buf_1 nand2_1 nor2_1 nor2_2 inv_1}
set bit_group [nearest_group [anchor [list $clear_gate $req_data_3 $read_gate [driver $ctrl_select]]] $bit_cells {}]
set irq_group [nearest_group [anchor [list [driver $status_match_next] [driver $status_overrun_next] $irq_buffer]] \
    $irq_cells [list $bit_group]]

# CLOCK AND RESET
# A new register takes the nearest leaf net of the clk tree that has room under the fanout limit of 8, and the
# nearest reset net of the register file that has room.
proc register_file_nets {pin} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {u_core.u_regfile.*} [plain [$inst getName]]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    return [dict values $nets]
}

# The net that comes nearest the place with any of its pins, among those with room for another load
proc nearest_net {nets place} {
    set best ""
    set best_distance Inf
    foreach net $nets {
        if {[llength [$net getITerms]] > 8} continue
        foreach iterm [$net getITerms] {
            set gap [distance [centre [$iterm getInst]] $place]
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 970 "no net with room for another load"
    }
    return $best
}

# Every leaf of the clk tree near the register file already drives 8 sinks, and a leaf with room 260 um away broke
# the clock-pin slew limit. So each new register gets a leaf of its own: its group's spare buffer, fed from a branch
# net of the tree that feeds leaf buffers nearby, as the tree's own leaves are. A branch whose leaf buffers invert,
# or that has wiring on Metal5, is not taken.
set ctrl_clock [[pin_net $ctrl_clear CLK] getName]
if {![regexp {^clknet_leaf_\d+_(_\d+_)$} $ctrl_clock -> clock_root]} {
    utl::error FLW 973 "ctrl_clear is clocked by $ctrl_clock, not by a leaf of the clk tree"
}
set clock_branches {}
foreach inst [$block getInsts] {
    if {[string match "clkbuf_leaf_*_$clock_root" [$inst getName]]} {
        lappend clock_branches [pin_net $inst A]
    }
}
set clock_branches [lmap net [lsort -unique $clock_branches] {
    set usable [expr {![has_high_wiring $net]}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [master [$iterm getInst]]]} {
            set usable 0
        }
    }
    if {!$usable} continue
    set net
}]
set reset_nets {}
foreach net [register_file_nets RESET_B] {
    if {![has_high_wiring $net]} {
        lappend reset_nets $net
    }
}

# CONNECTIONS
set changed_nets {}
set used {}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

# Connects a spare cell's pins, leaving an output pin's old net, and records every net that gains or loses a pin.
proc use_spare {group kind connections} {
    upvar 1 changed_nets changed_nets used used
    set inst [spare $group $kind]
    $inst setDoNotTouch 0
    set joined {}
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend changed_nets $old
            $iterm disconnect
        }
        $iterm connect $net
        lappend changed_nets $net
        lappend joined "$pin [plain [$net getName]]"
    }
    lappend used [list $group $kind [master $inst] [join $joined ", "]]
    return $inst
}

proc move_load {inst pin net} {
    upvar 1 changed_nets changed_nets
    set iterm [$inst findITerm $pin]
    lappend changed_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend changed_nets $net
}

set bit_clock [net_named eco_clk_leaf_irq_overrun]
set irq_clock [net_named eco_clk_leaf_irq_level]
$bit_clock setSigType CLOCK
$irq_clock setSigType CLOCK
set irq_overrun [net_named u_core.u_regfile.ctrl_irq_overrun]
set irq_overrun_next [net_named u_core.u_regfile.ctrl_irq_overrun_next]
set ctrl_bit_read_n [net_named eco_ctrl_irq_overrun_read_n]
set register_byte_3_n [net_named eco_register_byte_3_n]
set register_byte_3_new [net_named eco_register_byte_3]
set overrun_term_n [net_named eco_irq_overrun_term_n]
set overrun_term [net_named eco_irq_overrun_term]
set irq_next_n [net_named eco_irq_next_n]
set irq_next [net_named u_core.u_regfile.irq_next]
set irq_level [net_named u_core.u_regfile.irq_level]

# CTRL.irq_overrun: loads req_data[3] on a CTRL write, else holds
set bit_register [spare $bit_group dfrbp_1]
use_spare $bit_group buf_1 [list A [nearest_net $clock_branches [centre [spare $bit_group buf_1]]] X $bit_clock]
use_spare $bit_group mux2_1 [list A0 $irq_overrun A1 [pin_net $req_data_3 Q] S $ctrl_write X $irq_overrun_next]
use_spare $bit_group dfrbp_1 [list D $irq_overrun_next CLK $bit_clock \
    RESET_B [nearest_net $reset_nets [centre $bit_register]] \
    Q $irq_overrun]

# Read byte bit 3 of CTRL: register_byte[3] | (select & irq_overrun)
use_spare $bit_group nand2_1 [list A $ctrl_select B $irq_overrun Y $ctrl_bit_read_n]
use_spare $bit_group inv_1 [list A $register_byte_3 Y $register_byte_3_n]
use_spare $bit_group nand2_2 [list A $register_byte_3_n B $ctrl_bit_read_n Y $register_byte_3_new]
move_load $read_gate B2 $register_byte_3_new

# irq register: match_next | (overrun_next & irq_overrun_next & !clear_next)
set irq_register [spare $irq_group dfrbp_1]
use_spare $irq_group buf_1 [list A [nearest_net $clock_branches [centre [spare $irq_group buf_1]]] X $irq_clock]
use_spare $irq_group nand2_1 [list A $status_overrun_next B $irq_overrun_next Y $overrun_term_n]
use_spare $irq_group nor2_1 [list A $overrun_term_n B $ctrl_clear_next Y $overrun_term]
use_spare $irq_group nor2_2 [list A $status_match_next B $overrun_term Y $irq_next_n]
use_spare $irq_group inv_1 [list A $irq_next_n Y $irq_next]
use_spare $irq_group dfrbp_1 [list D $irq_next CLK $irq_clock \
    RESET_B [nearest_net $reset_nets [centre $irq_register]] \
    Q $irq_level]
move_load $irq_buffer A $irq_level

proc nearest_free_spare {cell place} {
    set best ""
    set best_distance Inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_r\d+_c\d+)_(\w+)$} [$inst getName] -> group kind]} continue
        if {[master $inst] ne $cell || ![is_free $group $kind]} continue
        set gap [distance [centre $inst] $place]
        if {$gap < $best_distance} {
            set best [list $group $kind]
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        utl::error FLW 980 "no free spare $cell"
    }
    return $best
}

foreach iterm $status_readers {
    set reader [$iterm getInst]
    set connections {}
    set output ""
    foreach pin [$reader getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} continue
        set name [[$pin getMTerm] getName]
        if {[$pin isOutputSignal]} {
            set output $pin
            lappend connections $name [$pin getNet]
        } elseif {$pin eq $iterm} {
            lappend connections $name [pin_net $status_match Q]
        } else {
            lappend connections $name [$pin getNet]
        }
    }
    lassign [nearest_free_spare [master $reader] [centre $reader]] group kind
    lappend changed_nets [$output getNet]
    $output disconnect
    use_spare $group $kind $connections
    utl::info FLW 979 "[plain [$reader getName]] left with its output open: ${group}_$kind reads status_match in its place"
}

# SPARES USED
foreach entry $used {
    lassign $entry group kind cell joined
    utl::info FLW 971 "spare ${group}_$kind ($cell, group [string range $group 6 end]): $joined"
}

# PIN ACCESS
# The spares' outputs were open in release 1.1, so nothing had to reach them. Held where they are, other nets'
# wires on Metal1 and Metal2 over a used spare left the router only vias that broke Metal1 spacing to a supply
# pin. Such nets are routed again too, unless they have wiring on Metal5 or above, which must stay.
set margin [expr {round(1.0 * $dbu)}]
set pin_boxes {}
foreach entry $used {
    lassign $entry group kind
    set box [[spare $group $kind] getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set neighbours 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set near 0
    set high 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > 4} {
            set high 1
            break
        }
        if {$level > 2} continue
        foreach box $pin_boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                set near 1
            }
        }
    }
    if {$near && !$high && $net ni $changed_nets} {
        lappend changed_nets $net
        incr neighbours
    }
}
utl::info FLW 974 "$neighbours nets beside the used spares are routed again for pin access"

# TIE NETS LEFT WITHOUT LOADS
# A tie cell whose loads all went to the change keeps its place with its output open, as a spare's output is,
# since a net with a driver alone has nothing to route or extract.
set emptied {}
foreach group [lsort -unique [lmap entry $used {lindex $entry 0}]] {
    foreach suffix {low_1 low_2 low_3 high} {
        set net [$block findNet ${group}_$suffix]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
            lappend emptied $net
        }
    }
}
set kept {}
foreach net $changed_nets {
    if {$net ni $emptied} {
        lappend kept $net
    }
}
set changed_nets $kept
foreach net $emptied {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 981 "tie net [$net getName] has no load left and is removed"
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
    }
    odb::dbNet_destroy $net
}

# NETS TO ROUTE
# Every net that gained or lost a pin loses its wiring, since an old wire may still touch a pin that now belongs to
# another net.
set names {}
foreach net [lsort -unique $changed_nets] {
    if {[has_high_wiring $net]} {
        utl::error FLW 978 "changed net [plain [$net getName]] has wiring on Metal5 or above"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend names [$net getName]
}
set names [lsort -unique $names]
set stream [open $::env(ECO_NETS) w]
puts $stream [join $names "\n"]
close $stream
utl::info FLW 972 "[llength $names] nets to route"

write_def $::env(ECO_EDITED_DEF)
