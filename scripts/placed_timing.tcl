read_db $::env(LAYOUT_DB)
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
puts [format "placed timing: %s WNS %.3f ns TNS %.3f ns" $::env(MODE_NAME) [sta::worst_slack -max] \
    [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format end
