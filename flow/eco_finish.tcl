# ECO DATABASE AND NETLIST from the spliced DEF
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
check_antennas -report_file $::env(ECO_ANTENNA_REPORT)
write_db $::env(ECO_DB)

# The final netlist leaves out the physical-only cells, as the flow's own does.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_Filler* $name]
            || $name in {sg13g2_antennanp sg13g2_Corner bondpad_70x70}} {
            lappend physical $name
        }
    }
}
write_verilog $::env(ECO_NETLIST_OUT) -remove_cells $physical
