include = "signoff/atrato.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/atrato/base"
handoff = "build/handoff"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# CORNERS, with the pad library beside the cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MEMORIES
# The bench's own models of the kit macros preload the virus run's queries and plant MBIST faults.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

# BOND PADS
# The pad ring's bond pads are metal only, on Metal2 to TopMetal2, and carry the chip's ports.
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = "signoff/views/bondpad_70x70.lib"
model = ["signoff/views/bondpad_70x70.v"]

# PAD RING CELLS
# The corners and I/O fillers are not in the netlist, so their views are named here.
[[macro]]
name = "sg13g2_Corner"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_res_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_*/pad"]
reason = "The board's 10 pF load lies above the output pad's Liberty limit of 2.1 pF, which no pad of the kit meets. The pad's delay tables reach 15 pF, so the load is timed within them."

# RESERVED PINS
[[allow]]
what = "constant_output"
names = ["bist_fail[8]", "bist_fail[9]"]
reason = "The previous part's pinout has ten fail pins and the six-lane chip has eight macros, so the last two pins keep their place and are driven low."

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to another. Each is open while the earlier clock is low and holds the data for the later one."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "The flip-flops become scan flip-flops after the floorplan and the chains are stitched after global placement. With scan_en and test_mode low the scan inputs are unused and the output muxes pass the functional results."

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.armed"]
reason = "armed takes the reset pin directly, because the synchronized reset would swallow the first edges of the first frame. Within a frame its input equals its output, so a release there cannot upset it, and between frames spi_sck is still."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.shift_out"]
reason = "The SPI shift register takes the reset pin directly, so that spi_miso falls as the reset asserts. Its release needs no synchronizer: within a frame the frame logic stays disarmed to the frame's end, so the register loads nothing, and between frames spi_csn high holds it in reset."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "The chip reset pin is asserted asynchronously and released through a reset synchronizer in each clock domain."

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
to = ["u_core.u_mbist.u_enable_sync.meta"]
reason = "The BIST enable pin is a static level from the tester, taken into the clk domain by a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reporter.u_fifo.read_gray", "u_core.u_reporter.u_fifo.write_gray", "u_core.u_sample_fifo.u_fifo.read_gray", "u_core.u_sample_fifo.u_fifo.write_gray", "u_core.u_sample_fifo.overrun_toggle", "u_core.u_spi.rx_toggle", "u_core.u_spi.tx_toggle"]
reason = "Gray-coded FIFO pointers between clk and if_clk, and toggles that announce an SPI byte or an overrun, each through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.u_fifo.storage"]
to = ["u_core.u_normalizer.new_sample"]
reason = "Sample FIFO words, written in if_clk and read in clk only behind the synchronized write pointer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reporter.u_fifo.storage"]
to = ["u_core.u_reporter.res_data", "u_core.u_reporter.shift"]
reason = "Result FIFO words, written in clk and read in if_clk only behind the synchronized write pointer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.rx_hold", "u_core.u_spi.rx_first"]
to = ["u_core.u_spi.rx_byte", "u_core.u_spi.rx_start"]
reason = "The received byte and its first-of-frame flag, held in spi_sck and taken into clk when the synchronized rx_toggle changes."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.tx_hold"]
to = ["u_core.u_spi.shift_out"]
reason = "The read byte, held in clk and loaded into the spi_sck shift register only while the synchronized tx_toggle marks it pending."

# DECKS
# The kit's extra rules are left out here, as at a release of over 10,000 cells: they take over an hour on this die.
# make drc-extra runs them alone, from a copy of this file with them switched on.
[decks]
extra_rules = false

# HAND-OFF VIEWS
# make handoff writes them to build/handoff.
[[rebuilt]]
committed = "views/atrato_chip.lef"
built = "$handoff/atrato_chip.lef"

[[rebuilt]]
committed = "views/atrato_chip_slow_1p08V_125C.lib"
built = "$handoff/atrato_chip_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/atrato_chip_fast_1p32V_m40C.lib"
built = "$handoff/atrato_chip_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/atrato_pinout.csv"
built = "$handoff/atrato_pinout.csv"
