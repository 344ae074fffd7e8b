# ECO ROUTING in a scratch session
# The router on a routed database also moves neighbouring nets and clock trunks, and cannot lower its top layer
# there. So the edited DEF is opened afresh, every net but the changed ones is turned into special wiring with its
# own shapes, which the router keeps, and the changed nets are routed on Metal1 to Metal4. flow/eco_splice.py then
# takes their wiring back into the edited DEF.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_EDITED_DEF)
set block [ord::get_db_block]

set stream [open $::env(ECO_NETS)]
set changed [split [string trim [read $stream]] "\n"]
close $stream

# HELD NETS
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                # A via's shape is its box; its origin lies where the via's own box puts it.
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
utl::info FLW 975 "[llength $held] nets held as special wiring, [llength $changed] to route"

foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        utl::error FLW 976 "changed net $name is missing or special"
    }
}

# ROUTING on Metal1 to Metal4
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -verbose 1 \
    -output_drc $::env(ECO_ROUTE_REPORT) {*}[expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]

# Only the changed nets' wiring is taken from here. The held nets go back to plain nets without wires, since DEF
# cannot write their patches as special wiring.
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)

set violations [detailed_route_num_drvs]
if {$violations != 0} {
    utl::error FLW 977 "$violations router violations after the ECO routing"
}
