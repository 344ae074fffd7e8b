include tools/tools.mk
export OPENROAD_EXE = $(LAYOUT_EXE)

# DESIGN
export DESIGN_NAME = atrato_chip
export DESIGN_NICKNAME = atrato
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/atrato_chip.v
export SDC_FILE = constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)

# LIBRARIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/die_area.tcl
# Buffers from synthesis go before the floorplan, so the core is sized on logic alone; placement buffers anew.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = flow/pad_ring.tcl
export POST_FLOORPLAN_TCL = flow/after_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
# The stock macro halo would cover the pin bands that the macro script keeps for interface registers.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = flow/pdn.tcl
# Straps from the north supply pads to the core ring
export POST_PDN_TCL = flow/after_pdn.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export DONT_BUFFER_PORTS = 1
# Repair would otherwise take input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# PLACEMENT
export PLACE_DENSITY = 0.60
# Placement is driven by routability alone. Timing-driven placement repairs before the scan chains are stitched
# and buffers scan_en with inverters, which the placement check refuses, and its layout had less setup slack after
# the tree and after routing (run record "Timing-driven global placement").
export GPL_TIMING_DRIVEN = 0
# The channel capacities of flow/fastroute.tcl are not kept in the database, so every stage that routes globally
# sets them again: global placement, which is routability-driven, global routing and the repair after routing.
export PRE_GLOBAL_PLACE_TCL = flow/fastroute.tcl
export POST_GLOBAL_PLACE_TCL = flow/after_global_place.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The library allows a fanout of 8, and the tree is held to it too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
# Timing is repaired after the tree in our own hook, from the flow constraints read with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/after_cts.tcl
export TREE_SDC = constraints/flow.sdc
include tools/clock_tree.mk

# REPAIR AFTER THE TREE AND AT GLOBAL ROUTE
# Sign-off read one path 0.84 ns slower than global routing did, over a routed detour and maximum RC, so the
# repairs keep 0.3 ns in hand.
export SETUP_SLACK_MARGIN = 0.3
# Hold into the kit's SRAMs needs this much in hand to hold at sign-off.
export HOLD_SLACK_MARGIN = 0.1
# Routed nets came out up to 34% over the slew and 6% over the capacitance that global routing had sized them to.
export CAP_MARGIN = 30
export SLEW_MARGIN = 40

# GLOBAL ROUTING
export FASTROUTE_TCL = flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/before_global_route.tcl
export LOCAL_FIXES ?=

# DETAILED ROUTING AND FILL
# Decap cells break M1.b, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Detailed routing adds slew and load over what global routing saw, so the routed design is repaired once more.
export POST_DENSITY_FILL_TCL = flow/post_route_repair.tcl
# The final stage clears the settings of earlier stages, so that repair has copies of its own. Its hold margin is
# half the earlier one, because it sees the routed parasitics, which read within 50 ps of sign-off.
export ROUTED_HOLD_MARGIN = 0.05
export ROUTED_FILL_CELLS = $(FILL_CELLS)

# FINISH
export PRE_FINAL_REPORT_TCL = flow/port_pins.tcl
# Sign-off analyses the drop at virus power, so the final report skips its own.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SEAL_GDS = $(FLOW_BUILD)/sealring.gds
