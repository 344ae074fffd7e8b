# The layout is read from the LEFs and the final DEF, so the vias keep the technology LEF's resistance rather than
# the flow's reduced one.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# EXTRACTION
# The extractor crashes on a rules file it can't open, so that is checked first.
if {![file readable $::env(RC_RULES)]} {
    puts "Error: can't read $::env(RC_RULES)"
    exit 1
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)

# PAD RING NETS
# Each port joins its bond pad and pad cell by abutment, with no routed wire. The DEF lists these nets as special
# nets, which the extractor skips, so they are left out as in sign-off, where the pad's Liberty capacitance stands
# for them. The nets are not listed to write_spef, whose -nets option crashed on this layout.
set nominal $::env(SPEF_PREFIX)nominal.spef
write_spef $nominal

# CORNERS
# The rules hold one model, so each corner is the nominal extraction with its capacitance unit scaled.
set file [open $nominal]
set spef [read $file]
close $file
if {[regexp -all {\n\*C_UNIT\s} $spef] != 1 || ![regexp {\n\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $spef -> value unit]} {
    puts "Error: no single C_UNIT line in $nominal"
    exit 1
}
foreach {corner factor} $::env(SPEF_CORNERS) {
    set scaled [format %g [expr {$value * $factor}]]
    regsub {\n\*C_UNIT\s+[^\n]*} $spef "\n*C_UNIT $scaled $unit" text
    set file [open $::env(SPEF_PREFIX)$corner.spef.tmp w]
    puts -nonewline $file $text
    close $file
    file rename -force $::env(SPEF_PREFIX)$corner.spef.tmp $::env(SPEF_PREFIX)$corner.spef
    puts "wrote $::env(SPEF_PREFIX)$corner.spef with C_UNIT $scaled $unit"
}
file delete $nominal
