# CLOCK GATES AT THEIR SINKS
# Each clock gate goes to the mean position of the clock pins it drives, so that the tree builder finds it
# beside its bank, and its gated branch starts where its registers are. The detailed placer legalizes it.
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { error "clock gate [$inst getName] drives nothing" }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count < 8} { error "clock gate [$inst getName] drives $count pins, fewer than 8" }
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    incr gates
}
utl::info FLW 940 "$gates clock gates placed at the mean of their clock pins"
