# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name if_clk -period 30.3 [get_ports if_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Scan is off outside shift mode, so the scan data and the test bypasses are not timed here.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is held low with test_mode for the same reason.
set_case_analysis 0 [get_ports scan_en]

# SCAN DATA
# The timer keeps the SCD checks of the scan flip-flops although scan_en is 0, so they are disabled here. Shift
# mode times them.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbp*]

# MEMORY BIST
set bist_enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_BIST_EN"]
# The macros select their BIST port by *_BIST_EN, so each mode times only the port that it uses.
set_case_analysis $bist_mode $bist_enable_pins

source constraints/board.sdc

# PORT BUDGETS
# The board times these ports at the pins, so their delays count from the clock
# pin's edge and the tree's latency falls inside the chip's own budget.

# SAMPLE BUS (if_clk)
set if_edge [list -clock if_clk]
set sample_ports [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$if_edge -max 13.0 $sample_ports
set_input_delay {*}$if_edge -min 2.0 $sample_ports

# RESULT BUS (if_clk)
set result_ports [get_ports {res_data[*] res_valid}]
set_output_delay {*}$if_edge -max 18.3 $result_ports
set_output_delay {*}$if_edge -min 0.0 $result_ports

# SPI (spi_sck)
# The delays of spi_mosi and spi_csn count from the falling edge of spi_sck, after which a mode 0 host changes them.
set spi_input_edge [list -clock spi_sck -clock_fall]
set spi_inputs [get_ports {spi_mosi spi_csn}]
set_input_delay {*}$spi_input_edge -max 20.0 $spi_inputs
set_input_delay {*}$spi_input_edge -min 0.0 $spi_inputs
set spi_output_edge [list -clock spi_sck]
set_output_delay {*}$spi_output_edge -max 20.0 [get_ports spi_miso]
set_output_delay {*}$spi_output_edge -min 0.0 [get_ports spi_miso]

# CLOCK CROSSINGS
# clk to if_clk: result FIFO pointer and data, synchronized in two flops with the data held stable, so one
# core period bounds the path.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks if_clk]
# Hold does not apply across the synchronizer.
set_false_path -hold -from [get_clocks clk] -to [get_clocks if_clk]
# if_clk to clk: sample FIFO pointer and data, held stable behind a two-flop synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks if_clk] -to [get_clocks clk]
# Hold does not apply across the synchronizer.
set_false_path -hold -from [get_clocks if_clk] -to [get_clocks clk]
# spi_sck to clk: byte register and request toggle, held stable behind a two-flop synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
# Hold does not apply across the synchronizer.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
# clk to spi_sck: read data and acknowledge toggle, held stable behind a two-flop synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
# Hold does not apply across the synchronizer.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# ASYNCHRONOUS INPUTS
set async_inputs [get_ports {rst_n bist_en}]
set_input_delay 0.0 -clock clk $async_inputs
# rst_n and bist_en have no clock at the board and are synchronized where they land, so only the wire to the
# first stage is bounded. The zero input delay above gives the bound its start.
set_max_delay 7.5 -ignore_clock_latency -from $async_inputs
# Hold does not apply to an input without a clock.
set_false_path -hold -from $async_inputs

# STATUS OUTPUTS
set status_ports [get_ports {irq bist_done bist_fail[*]}]
# irq, bist_done and bist_fail are levels read by the board without a clock, so only the path from the
# register beside the pad is bounded.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to $status_ports
