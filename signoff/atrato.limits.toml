kind = "block"
kit = "ihp-sg13g2"

# planned size is 33,000 cells; this is the ceiling for synthesis settings
cells = 66000

[limits]
# 2% of 1.2 V per rail at 1.25 times virus power, so 1.6% at virus power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
# the power virus: queries preloaded, pruning off, every lane busy; the window
# is the part of the run in which every lane is busy (configuration, window
# fill and drain left out)
workload = "test=virus"
from_ns = "virus_busy_from_ns"
to_ns = "virus_busy_to_ns"

[timing]
# crossings, asynchronous inputs and status outputs, one core period
max_delay_ns = 7.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "if_clk"
modes = ["func", "mbist"]
period_ns = 30.30
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# SAMPLE AND RESULT BUSES
[[timing.port]]
name = "smp_*"
modes = ["func", "mbist"]
input_ns = [2.0, 13.0]

# 12 ns clock-to-out in a 30.3 ns period
[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
output_ns = [0.0, 18.3]
load_ff = 10000

# SPI
[[timing.port]]
name = "spi_mosi"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_csn"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]

# SCAN SHIFT through the sample and result pins
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# BOARD
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# THROUGHPUT, printed by the virus run
[[goal]]
figure = "bench_dtw_cycles_per_candidate"
max = 1664

[[goal]]
figure = "bench_sample_overruns"
max = 0

# OUTLINE at RTL freeze: pad-limited width of 2,840 um, and the height that 52%
# utilization gives (1,969 um)
[[goal]]
figure = "die_area_um2"
max = 5592000
