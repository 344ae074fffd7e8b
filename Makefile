include tools/tools.mk

# DESIGN
DESIGN_JSON ?= design.json
BUILD ?= build/flow
read_design = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(v) if isinstance(v, list) else v)' $(DESIGN_JSON) $(1))
TOP := $(call read_design,top)
RTL_FILES := $(call read_design,files)
SDC_FILES := $(wildcard constraints/*.sdc)

# LAYOUT FLOW
# The flow's own make runs the stages. Its synthesis inputs are marked old, because our netlist stands in for them,
# and a stage whose scripts changed is removed, so that make runs it and every stage after it again.
RESULTS = $(BUILD)/results/ihp-sg13g2/atrato/base
NETLIST = $(BUILD)/synth/$(TOP).v
# Local IR fixes on the placed database with its clock tree, each in flow/fix_NAME.tcl, and the router's seed.
# Release 1.1 keeps the local Metal5 straps (run record "IR fixes on the held placement of release 1.1").
LOCAL_FIXES ?= straps
OR_SEED ?=
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(BUILD) FLOW_BUILD=$(BUILD) NUM_CORES=8 LOCAL_FIXES="$(LOCAL_FIXES)" $(if $(OR_SEED),OR_SEED=$(OR_SEED)) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_SCRIPTS = flow/util.tcl flow/pad_order.txt flow/die_area.tcl flow/pad_ring.tcl flow/after_floorplan.tcl flow/scan_replace.tcl \
	flow/tie_share.tcl
MACRO_SCRIPTS = flow/macro_place.tcl flow/util.tcl
PDN_SCRIPTS = flow/pdn.tcl flow/after_pdn.tcl flow/pad_straps.tcl
GLOBAL_PLACE_SCRIPTS = flow/util.tcl flow/fastroute.tcl flow/after_global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/gate_place.tcl \
	flow/check_global_place.tcl

# restart,STAMP,INPUTS,RESULT[,SETTINGS]: removes RESULT when the contents of INPUTS, or the SETTINGS, changed since
# the last run.
define restart
	@mkdir -p $(BUILD)/stamps $(RESULTS)
	@sum=$$({ cat $(2); [ -z "$(4)" ] || echo "$(4)"; } | sha1sum); \
	if [ "$$(cat $(BUILD)/stamps/$(1) 2>/dev/null)" != "$$sum" ]; then \
		rm -f $(RESULTS)/$(3); echo "$$sum" > $(BUILD)/stamps/$(1); fi
endef

.PHONY: synth floorplan gpl place check-placement check-global-placement test-checks stages

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SYNTHESIS_SCRIPT) $(SDC_FILES) $(DESIGN_JSON)
	@mkdir -p $(@D)
	$(SYNTHESIS) $(TOP) $@.tmp constraints/func.sdc $(RTL_FILES) > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	mv $@.tmp $@
	@grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

stages: $(NETLIST)
	$(call restart,synth,$(NETLIST) $(SDC_FILES) flow/config.mk tools/tools.mk,1_synth.odb)
	@cmp -s $(NETLIST) $(RESULTS)/1_2_yosys.v || cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	@cmp -s constraints/func.sdc $(RESULTS)/1_2_yosys.sdc || cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(call restart,floorplan,$(FLOORPLAN_SCRIPTS),2_1_floorplan.odb)
	$(call restart,macro,$(MACRO_SCRIPTS),2_2_floorplan_macro.odb)
	$(call restart,pdn,$(PDN_SCRIPTS),2_4_floorplan_pdn.odb)
	$(call restart,global_place,$(GLOBAL_PLACE_SCRIPTS),3_3_place_gp.odb)

floorplan: stages
	$(FLOW) floorplan
	$(MAKE) --no-print-directory $(BUILD)/atrato_floorplan.def

gpl: floorplan
	$(FLOW) 3_3_place_gp
	$(MAKE) --no-print-directory $(BUILD)/atrato_global_place.def

place: gpl
	$(FLOW) place
	$(MAKE) --no-print-directory $(BUILD)/atrato_placed.def

# DEF views for sign-off and the placement checks
$(BUILD)/atrato_floorplan.def: $(RESULTS)/2_floorplan.odb
$(BUILD)/atrato_global_place.def: $(RESULTS)/3_3_place_gp.odb
$(BUILD)/atrato_placed.def: $(RESULTS)/3_place.odb
$(BUILD)/atrato_%.def:
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYOUT) flow/write_def.tcl > $(@:.def=.log) 2>&1 || { tail $(@:.def=.log); exit 1; }

check-placement:
	python3 scripts/check_placement_targets.py --floorplan $(BUILD)/atrato_floorplan.def --placed $(BUILD)/atrato_placed.def \
		--config flow/config.mk --pads flow/pad_order.txt

check-global-placement:
	python3 scripts/check_placement_targets.py --floorplan $(BUILD)/atrato_floorplan.def \
		--placed $(BUILD)/atrato_global_place.def --global-placement --config flow/config.mk --pads flow/pad_order.txt

# The checks must fail on these cases.
CHECKED_DEF ?= $(BUILD)/atrato_placed.def
CHECKED_STAGE ?=
test-checks:
	python3 tests/cases/flipped_macro.py $(BUILD) $(CHECKED_DEF) $(CHECKED_STAGE)
	@LAYOUT_DB=$(RESULTS)/3_3_place_gp.odb LAYOUT_SDC=$(RESULTS)/2_floorplan.sdc FLOW_SDC=tests/cases/global_place_faults.sdc \
		$(LAYOUT) tests/cases/global_place_faults.tcl > $(BUILD)/global_place_faults.log 2>&1; \
		if [ $$? -ne 0 ] && grep -q "matches nothing: get_pins u_core.no_such_register/D" $(BUILD)/global_place_faults.log \
			&& grep -q "is off the manufacturing grid" $(BUILD)/global_place_faults.log \
			&& grep -q "/VDD is open" $(BUILD)/global_place_faults.log; \
		then echo "global placement faults: the check after global placement fails as it must"; \
		else echo "the check after global placement missed a fault in $(BUILD)/global_place_faults.log"; exit 1; fi

# SIMULATION, EQUIVALENCE AND SIGN-OFF

# CLOCK TREE, ROUTING AND GDS
CTS_SCRIPTS = flow/after_cts.tcl constraints/flow.sdc \
	tools/clock_tree.mk
GLOBAL_ROUTE_SCRIPTS = flow/before_global_route.tcl flow/macro_diodes.tcl flow/macro_edges.tcl flow/fastroute.tcl flow/util.tcl \
	$(foreach fix,$(LOCAL_FIXES),flow/fix_$(fix).tcl) $(if $(LOCAL_FIXES),flow/ir_hot_bins.csv)
FINAL_DEF = $(RESULTS)/6_final.def
MERGED_GDS = $(RESULTS)/6_1_merged.gds
FINAL_GDS = $(RESULTS)/6_final.gds
SEAL_RING = $(BUILD)/sealring.gds
KIT = $(PDK_ROOT)/ihp-sg13g2
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT)/libs.tech/klayout klayout -n sg13g2 -zz
SIGNOFF_OUT ?= build/signoff/atrato
# --record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=

.PHONY: cts grt route final gds signoff check-clock-skew check-topmetal2 test-layout-checks placed-timing

cts: place
	$(call restart,cts,$(CTS_SCRIPTS),4_1_cts.odb)
	$(FLOW) cts

grt: cts
	$(call restart,global_route,$(GLOBAL_ROUTE_SCRIPTS),5_1_grt.odb,$(LOCAL_FIXES))
	$(FLOW) 5_1_grt

route: grt
	$(call restart,detail_route,/dev/null,5_2_route.odb,$(OR_SEED))
	$(FLOW) route

final: route
	$(call restart,final,flow/port_pins.tcl flow/post_route_repair.tcl flow/fastroute.tcl,6_1_fill.odb)
	$(FLOW) $(FINAL_DEF)

$(FINAL_DEF): ;

# The seal ring is drawn to the die of the final DEF, and the merge places it in the top cell. The kit's script
# takes the die's height as width, so the two are passed crosswise.
$(SEAL_RING): $(FINAL_DEF)
	@die=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $<); \
	$(KIT_KLAYOUT) -r $(KIT)/libs.tech/klayout/tech/scripts/sealring.py -rd width=$${die#* } -rd height=$${die% *} \
		-rd output=$@ > $(@:.gds=.log) 2>&1 || { tail $(@:.gds=.log); exit 1; }

gds: final $(SEAL_RING)
	$(FLOW) $(MERGED_GDS)
	python3 flow/fill.py $(MERGED_GDS) $(FINAL_GDS) > $(BUILD)/fill.log 2>&1 || { tail $(BUILD)/fill.log; exit 1; }
	@tail -3 $(BUILD)/fill.log

# SIGN-OFF
# The command's verdict and the own checks are all reported before make fails on any of them.
signoff: gds
	@status=0; \
	signoff run signoff/atrato.toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-placement || status=1; \
	$(MAKE) --no-print-directory check-clock-skew || status=1; \
	$(MAKE) --no-print-directory check-gate-enables || status=1; \
	$(MAKE) --no-print-directory test-gate-enables-fails || status=1; \
	$(MAKE) --no-print-directory check-topmetal2 || status=1; \
	$(MAKE) --no-print-directory check-scan-shift || status=1; \
	$(MAKE) --no-print-directory test-scan-shift-fails || status=1; \
	$(MAKE) --no-print-directory check-netlist-runs || status=1; \
	$(MAKE) --no-print-directory test-netlist-runs-fails || status=1; \
	exit $$status

# EXTRA DRC RULES of the kit, which make signoff leaves out as a release does (over an hour on this die)
.PHONY: drc-extra

# The copy keeps the level's name and takes six times the time-outs, since the extra rules run for over an hour.
EXTRA_DRC_CONFIG = $(BUILD)/atrato_extra_drc.toml

drc-extra: gds
	@sed -e 's/^extra_rules = false$$/extra_rules = true/' \
		-e 's|^include = "signoff/atrato.limits.toml"$$|&\nname = "atrato"\npatience = 6|' signoff/atrato.toml > $(EXTRA_DRC_CONFIG)
	@grep -q '^extra_rules = true$$' $(EXTRA_DRC_CONFIG) && grep -q '^patience = 6$$' $(EXTRA_DRC_CONFIG) \
		|| { echo "drc-extra: signoff/atrato.toml no longer holds the lines that the copy changes"; exit 1; }
	signoff run $(EXTRA_DRC_CONFIG) --only drc -j 6 --out build/signoff/atrato-extra-drc

# SECOND MUTANT DRAW, the bench's margin over the bars on another draw
.PHONY: mutants-second-draw

mutants-second-draw:
	signoff run signoff/atrato.toml --only mutants --seed 2 -j 8 --out build/signoff/atrato-seed2

# CLOCK SKEW at every corner, on sign-off's parasitics where a run left them, else on our own extraction
LAYOUT_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	$(foreach macro,$(LAYOUT_MACROS),$(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)
# Libraries at each corner as sign-off and the layout read them: the standard cells from the platform (revision 0.1.3),
# the pads and memories from the kit. The kit's own standard cells (0.1.4) read 0.37 ns less setup at slow.
PLATFORM_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
corner_libs = $(PLATFORM_CELLS)_$(1).lib $(KIT)/libs.ref/sg13g2_io/lib/sg13g2_io_$(2).lib \
	$(foreach macro,$(LAYOUT_MACROS),$(KIT)/libs.ref/sg13g2_sram/lib/$(macro)_$(3).lib)
LIBS_slow_1p08V_125C = $(call corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
LIBS_typ_1p20V_25C = $(call corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
LIBS_fast_1p32V_m40C = $(call corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
SKEW_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SKEW_LIMIT_NS ?= 0.6
SKEW_LOGS ?= $(BUILD)

check-clock-skew:
	@status=0; \
	for corner in $(SKEW_CORNERS); do \
		case $$corner in \
			slow_1p08V_125C) libs="$(LIBS_slow_1p08V_125C)";; \
			typ_1p20V_25C) libs="$(LIBS_typ_1p20V_25C)";; \
			fast_1p32V_m40C) libs="$(LIBS_fast_1p32V_m40C)";; \
			*) echo "clock skew: FAIL no libraries for corner $$corner"; exit 1;; \
		esac; \
		spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; [ -f $$spef ] || spef=; \
		LEF_FILES="$(LAYOUT_LEFS)" LIBERTY_FILES="$$libs" LAYOUT_DEF=$(FINAL_DEF) TIMING_SDC=constraints/func.sdc \
			SPEF_FILE=$$spef RC_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules CLOCK_NAME=clk \
			SKEW_LIMIT_NS=$(SKEW_LIMIT_NS) CORNER_NAME=$$corner \
			$(LAYOUT_EXE) -no_init -threads 4 -exit scripts/clock_skew.tcl > $(SKEW_LOGS)/clock_skew_$$corner.log 2>&1 || status=1; \
		grep "^clock skew" $(SKEW_LOGS)/clock_skew_$$corner.log || { echo "clock skew: FAIL no result in $(SKEW_LOGS)/clock_skew_$$corner.log"; status=1; }; \
	done; exit $$status

# CLOCK GATE ENABLES: setup and hold of every gate's enable at each corner, on sign-off's parasitics
GATE_SLACK_DEF ?= $(FINAL_DEF)
GATE_SLACK_SDC ?= constraints/func.sdc

.PHONY: check-gate-enables test-gate-enables-fails

check-gate-enables:
	@status=0; \
	for corner in $(SKEW_CORNERS); do \
		case $$corner in \
			slow_1p08V_125C) libs="$(LIBS_slow_1p08V_125C)";; \
			typ_1p20V_25C) libs="$(LIBS_typ_1p20V_25C)";; \
			fast_1p32V_m40C) libs="$(LIBS_fast_1p32V_m40C)";; \
		esac; \
		LEF_FILES="$(LAYOUT_LEFS)" LIBERTY_FILES="$$libs" LAYOUT_DEF=$(GATE_SLACK_DEF) TIMING_SDC=$(GATE_SLACK_SDC) \
			SPEF_FILE=$(SIGNOFF_OUT)/parasitics/$$corner.spef CORNER_NAME=$$corner \
			$(LAYOUT_EXE) -no_init -threads 4 -exit scripts/gate_enable_slack.tcl > $(SKEW_LOGS)/gate_enables_$$corner.log 2>&1 \
			|| status=1; \
		grep -E "^gate enable slack: ($$corner,|FAIL)" $(SKEW_LOGS)/gate_enables_$$corner.log \
			|| { echo "gate enable slack: FAIL no result in $(SKEW_LOGS)/gate_enables_$$corner.log"; status=1; }; \
	done; exit $$status

# A clock of 2 ns must break the enables' setup.
test-gate-enables-fails:
	@mkdir -p $(BUILD)/gate_fast_clock
	@if $(MAKE) --no-print-directory check-gate-enables SKEW_CORNERS=slow_1p08V_125C \
			GATE_SLACK_SDC=tests/cases/gate_enable_fast_clock.sdc SKEW_LOGS=$(BUILD)/gate_fast_clock > /dev/null 2>&1 \
			|| ! grep -q "FAIL a clock gate's enable misses its check" $(BUILD)/gate_fast_clock/gate_enables_slow_1p08V_125C.log; then \
		echo "gate enable slack: passed a 2 ns clock"; exit 1; fi
	@echo "gate enable slack: fails as it must with a 2 ns clock"

# PLACED TIMING at slow, before the tree, with placement parasitics and ideal clocks, one session a mode
placed-timing:
	@for mode in func mbist shift; do \
		LAYOUT_DB=$(RESULTS)/3_place.odb LIBERTY_FILES="$(LIBS_slow_1p08V_125C)" TIMING_SDC=constraints/$$mode.sdc \
			MODE_NAME=$$mode $(LAYOUT) scripts/placed_timing.tcl > $(BUILD)/placed_timing_$$mode.log 2>&1 \
			|| { tail $(BUILD)/placed_timing_$$mode.log; exit 1; }; \
		grep "^placed timing" $(BUILD)/placed_timing_$$mode.log || { echo "placed timing: no result for $$mode"; exit 1; }; \
	done

check-topmetal2:
	python3 scripts/topmetal2_spacing.py $(FINAL_GDS) --top $(TOP)

# SCAN SHIFT through every chain of the final netlist, at the lengths traced from it
FINAL_NETLIST = $(RESULTS)/6_final.v
SCAN_BUILD = $(BUILD)/scan_shift

.PHONY: check-scan-shift test-scan-shift-fails

check-scan-shift:
	@mkdir -p $(SCAN_BUILD)
	python3 scripts/scan_chains.py $(FINAL_NETLIST) --lengths $(SCAN_BUILD)/lengths.f
	tools/scan_shift.sh $(SCAN_BUILD)/final $(FINAL_NETLIST) $(SCAN_BUILD)/lengths.f

# scan_fault,FAULT,CHAINS,TRACE: the broken copy must fail the trace with TRACE, and the shift run at the intact
# lengths in exactly CHAINS.
define scan_fault
	@python3 tests/cases/scan_broken_chain.py $(FINAL_NETLIST) $(SCAN_BUILD)/broken_$(1).v $(1)
	@if python3 scripts/scan_chains.py $(SCAN_BUILD)/broken_$(1).v > $(SCAN_BUILD)/broken_$(1).trace 2>&1 \
			|| ! grep -q "FAIL.*$(3)" $(SCAN_BUILD)/broken_$(1).trace; then \
		echo "broken chain ($(1)): the trace missed it"; cat $(SCAN_BUILD)/broken_$(1).trace; exit 1; fi
	@if tools/scan_shift.sh $(SCAN_BUILD)/broken_$(1) $(SCAN_BUILD)/broken_$(1).v $(SCAN_BUILD)/lengths.f \
			> $(SCAN_BUILD)/broken_$(1).log 2>&1 \
			|| ! grep -qx "SCAN SHIFT FAIL in chains $(2)" $(SCAN_BUILD)/broken_$(1)/run.log; then \
		echo "broken chain ($(1)): the shift check missed it"; cat $(SCAN_BUILD)/broken_$(1).log; exit 1; fi
	@echo "broken chain ($(1)): the trace and the shift check fail in chains $(2) as they must"
endef

test-scan-shift-fails:
	@mkdir -p $(SCAN_BUILD)
	@python3 scripts/scan_chains.py $(FINAL_NETLIST) --lengths $(SCAN_BUILD)/lengths.f > $(SCAN_BUILD)/lengths.log
	$(call scan_fault,swap,3 4,runs through sg13g2_IOPadIn u_pad_smp_data_4)
	$(call scan_fault,skip,6,scan flops in no chain)

# NETLIST RUNS in four states, every register unknown until the reset acts: the self-test run with stuck macros on
# the synthesized and the final netlist
NETLIST_RUN = +test=mbist_fault +sram_fault=env2
NETLIST_RUNS = $(BUILD)/netlist_runs

.PHONY: check-netlist-runs test-netlist-runs-fails

check-netlist-runs:
	@status=0; \
	for netlist in $(NETLIST) $(FINAL_NETLIST); do \
		name=$$(basename $$(dirname $$netlist)); \
		tools/netlist_run.sh $$netlist "$(NETLIST_RUN)" $(NETLIST_RUNS)/$$name || status=1; \
	done; exit $$status

# The final netlist with the BIST enable of pair 2's envelope RAM tied low must fail.
test-netlist-runs-fails:
	@mkdir -p $(NETLIST_RUNS)
	@awk '/u_core\.g_pair\[2\]\.u_pair\.u_env_ram\.u_macro / {found = 1} \
		found && /\.A_BIST_EN\(/ {sub(/\.A_BIST_EN\([^)]*\)/, ".A_BIST_EN(1'"'"'b0)"); found = 0} {print}' \
		$(FINAL_NETLIST) > $(NETLIST_RUNS)/no_bist_env2.v
	@if cmp -s $(FINAL_NETLIST) $(NETLIST_RUNS)/no_bist_env2.v; then echo "netlist run: the fault was not planted"; exit 1; fi
	@if tools/netlist_run.sh $(NETLIST_RUNS)/no_bist_env2.v "$(NETLIST_RUN)" $(NETLIST_RUNS)/no_bist_env2 \
			> $(NETLIST_RUNS)/no_bist_env2.log 2>&1; then \
		echo "netlist run: passed a netlist whose envelope RAM of pair 2 never enters its self-test"; exit 1; fi
	@echo "netlist run: fails as it must on a netlist whose envelope RAM of pair 2 never enters its self-test"

# Both checks must fail on these cases.
test-layout-checks:
	python3 tests/cases/topmetal2_lines.py 5 $(BUILD)/topmetal2_apart.gds
	python3 scripts/topmetal2_spacing.py $(BUILD)/topmetal2_apart.gds
	python3 tests/cases/topmetal2_lines.py 4.9 $(BUILD)/topmetal2_close.gds
	@if python3 scripts/topmetal2_spacing.py $(BUILD)/topmetal2_close.gds; then \
		echo "the TopMetal2 check passed lines 4.9 um apart"; exit 1; fi
	@if $(MAKE) --no-print-directory check-clock-skew SKEW_LIMIT_NS=0.01 SKEW_CORNERS=slow_1p08V_125C; then \
		echo "the skew check passed a limit of 0.01 ns"; exit 1; fi
	@echo "layout checks: both fail as they must"

include ci.mk

# EQUIVALENCE
# The netlist after global placement, with the scan chains stitched, against the RTL. Only a proof passes.
EQUIV_BUILD ?= build/equiv
EQUIV = tools/equiv.sh

.PHONY: equiv test-equiv-fails

equiv: gpl
	$(EQUIV) $(EQUIV_BUILD)/global_place $(TOP) $(RESULTS)/3_3_place_gp.odb $(dir $(NETLIST))stages $(RTL_FILES)

# The check must find an inverter put in front of the irq pad.
test-equiv-fails: gpl
	@mkdir -p $(EQUIV_BUILD)
	@EQUIV_EDIT=tests/cases/equiv_inverted_irq.tcl $(EQUIV) $(EQUIV_BUILD)/inverted_irq $(TOP) \
		$(RESULTS)/3_3_place_gp.odb $(dir $(NETLIST))stages $(RTL_FILES) > $(EQUIV_BUILD)/inverted_irq.log 2>&1; \
		status=$$?; cat $(EQUIV_BUILD)/inverted_irq.log; \
		if [ $$status -eq 1 ] && grep -q fault_inverter $(EQUIV_BUILD)/inverted_irq.log; \
		then echo "inverted irq: the equivalence check fails as it must"; \
		else echo "inverted irq: the equivalence check missed the fault (exit $$status)"; exit 1; fi
include doc.mk
include handoff.mk
include virus.mk
include currents.mk
include formal.mk
include power.mk
include lockstep.mk
include wide.mk
