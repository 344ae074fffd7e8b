# RELEASE 1.2 ECO
# The frozen RTL and bench stay as they are. The patches in eco/ are applied to copies under build/eco/src, whose
# design description names the copies.
ECO_BUILD = build/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_BUILD)/design.json

.PHONY: eco-sources

eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh) design.json scripts/eco_design.py
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb design.json $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SOURCES) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SOURCES) $@

# REFERENCE NETLIST
# The patched RTL synthesized with the frozen script and constraints. It is the reference of the change.
ECO_NETLIST = $(ECO_BUILD)/synth/$(TOP).v
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL_FILES))

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN) $(SYNTHESIS_SCRIPT) $(SDC_FILES)
	@mkdir -p $(@D)
	$(SYNTHESIS) $(TOP) $@.tmp constraints/func.sdc $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	mv $@.tmp $@
	@grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# PROOF of the irq register on the patched register file
# proof_copy,FOLDER,PATCH: a copy of the patched register file with PATCH on top, beside the proof.
ECO_PROOF = $(ECO_BUILD)/proof

define proof_copy
	@rm -rf $(1) && mkdir -p $(1)/rtl
	@cp $(ECO_SOURCES)/rtl/atrato_regfile.sv $(1)/rtl/
	@$(if $(2),patch --quiet -p1 -d $(1) < $(2) || { echo "eco proof: $(2) does not apply"; exit 1; })
	@cp $(1)/rtl/atrato_regfile.sv eco/irq_invariant.sv eco/irq_invariant.sby $(1)/
endef

.PHONY: eco-proof test-eco-proof-fails

eco-proof: $(ECO_DESIGN)
	$(call proof_copy,$(ECO_PROOF)/patched,)
	@cd $(ECO_PROOF)/patched && timeout 600 sby -f irq_invariant.sby > sby.log 2>&1 || { tail -5 sby.log; exit 1; }
	@grep -q "DONE (PASS, rc=0)" $(ECO_PROOF)/patched/sby.log
	@echo "eco proof: irq equals its sources in every cycle, and STATUS.match while irq_overrun is 0"

# A register loaded from its sources' outputs, as the plain structure would have it, must fail the proof.
test-eco-proof-fails: $(ECO_DESIGN)
	$(call proof_copy,$(ECO_PROOF)/from_outputs,tests/cases/eco_irq_from_outputs.patch)
	@cd $(ECO_PROOF)/from_outputs && if timeout 600 sby -f irq_invariant.sby > sby.log 2>&1; then \
		echo "eco proof: passed an irq register loaded from the outputs"; exit 1; fi
	@grep -q "DONE (FAIL" $(ECO_PROOF)/from_outputs/sby.log || { tail -3 $(ECO_PROOF)/from_outputs/sby.log; exit 1; }
	@echo "eco proof: fails as it must on an irq register loaded from the outputs"

# ECO LAYOUT
# The start is the routed database of release 1.1, which make rebuilds from the frozen RTL and scripts. Its DEF must
# be the one of the release 1.1 build, byte for byte. The ECO's results form the flow's variant eco1, so that the
# flow's own merge streams them.
ECO_START_SHA256 = 1eba2ffc8abd815cbd8f508046fec2244c611e2386be9b2aafdbe227952dcb23
ECO_VARIANT = eco1
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/atrato/$(ECO_VARIANT)
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_DEF = $(ECO_RESULTS)/6_final.def
ECO_GDS = $(ECO_RESULTS)/6_final.gds

ECO_SCRIPTS = flow/eco_irq_overrun.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_finish.tcl flow/fill.py \
	flow/eco_fill.py scripts/eco_registers.py

.PHONY: eco eco-masks

# The start's GDS comes from make gds (make signoff builds it first).
eco: final
	@$(MAKE) --no-print-directory $(ECO_GDS)

$(ECO_GDS): $(FINAL_DEF) $(FINAL_GDS) $(ECO_NETLIST) $(ECO_SCRIPTS)
	@mkdir -p $(ECO_LAYOUT) $(ECO_RESULTS) $(BUILD)/logs/ihp-sg13g2/atrato/$(ECO_VARIANT)
	@sum=$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1); echo "$$sum  $(FINAL_DEF)" > $(ECO_LAYOUT)/start.sha256; \
	if [ "$$sum" != "$(ECO_START_SHA256)" ]; then \
		echo "eco: the start DEF has SHA-256 $$sum, not that of release 1.1 ($(ECO_START_SHA256))"; exit 1; fi
	@echo "eco: the start DEF is that of release 1.1 (SHA-256 $(ECO_START_SHA256))"
	python3 scripts/eco_registers.py $(NETLIST) $(ECO_NETLIST) > $(ECO_LAYOUT)/registers.txt
	ECO_START_DB=$(RESULTS)/6_final.odb ECO_REGISTERS=$(ECO_LAYOUT)/registers.txt ECO_NETS=$(ECO_LAYOUT)/nets.txt \
		ECO_EDITED_DEF=$(ECO_LAYOUT)/edited.def $(LAYOUT) flow/eco_irq_overrun.tcl > $(ECO_LAYOUT)/edit.log 2>&1 \
		|| { tail $(ECO_LAYOUT)/edit.log; exit 1; }
	@grep -E "FLW-09(7[1-9]|8[01])" $(ECO_LAYOUT)/edit.log
	ECO_LEFS="$(LAYOUT_LEFS)" ECO_EDITED_DEF=$(ECO_LAYOUT)/edited.def ECO_NETS=$(ECO_LAYOUT)/nets.txt \
		ECO_ROUTE_REPORT=$(ECO_LAYOUT)/route_drc.rpt ECO_ROUTED_DEF=$(ECO_LAYOUT)/routed.def \
		$(LAYOUT) flow/eco_route.tcl > $(ECO_LAYOUT)/route.log 2>&1 || { tail $(ECO_LAYOUT)/route.log; exit 1; }
	@grep -E "FLW-0975|GRT-0014|Number of violations" $(ECO_LAYOUT)/route.log | tail -3
	python3 flow/eco_splice.py $(ECO_LAYOUT)/edited.def $(ECO_LAYOUT)/routed.def $(ECO_DEF)
	ECO_LEFS="$(LAYOUT_LEFS)" ECO_DEF=$(ECO_DEF) ECO_ANTENNA_REPORT=$(ECO_LAYOUT)/antenna.rpt \
		ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_NETLIST_OUT=$(ECO_RESULTS)/6_final.v \
		$(LAYOUT) flow/eco_finish.tcl > $(ECO_LAYOUT)/finish.log 2>&1 || { tail $(ECO_LAYOUT)/finish.log; exit 1; }
	@grep -E "ANT-0002" $(ECO_LAYOUT)/finish.log
	@# Metal fill is made again by the start's script, which fills each 100 um tile from the metal in it, so
	@# only tiles with new wires get new fill. The front-end fill is the start's.
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-klayout_tech do-klayout do-gds-merged > $(ECO_LAYOUT)/merge.log 2>&1 \
		|| { tail $(ECO_LAYOUT)/merge.log; exit 1; }
	python3 flow/fill.py $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_2_metal_fill.gds > $(ECO_LAYOUT)/fill.log 2>&1 \
		|| { tail $(ECO_LAYOUT)/fill.log; exit 1; }
	python3 flow/eco_fill.py $(FINAL_GDS) $(ECO_RESULTS)/6_2_metal_fill.gds $(ECO_RESULTS)/6_3_filled.gds
	mv $(ECO_RESULTS)/6_3_filled.gds $@

# The masks that differ from the start's, named
eco-masks:
	python3 scripts/eco_masks.py $(FINAL_GDS) $(ECO_GDS) | tee $(ECO_LAYOUT)/masks.txt

# NEW PATHS at slow and fast, on sign-off's parasitics, one session a corner
ECO_SIGNOFF_OUT ?= build/signoff/atrato-eco1
ECO_PATH_CORNERS = slow_1p08V_125C fast_1p32V_m40C

.PHONY: eco-paths

# eco_paths,CORNER
define eco_paths
	@LEF_FILES="$(LAYOUT_LEFS)" LIBERTY_FILES="$(call handoff_libs,$(1))" LAYOUT_DEF=$(ECO_DEF) TIMING_SDC=constraints/func.sdc \
		SPEF_FILE=$(ECO_SIGNOFF_OUT)/parasitics/$(1).spef CORNER_NAME=$(1) \
		$(LAYOUT_EXE) -no_init -threads 4 -exit scripts/eco_paths.tcl > $(ECO_LAYOUT)/paths_$(1).log 2>&1 \
		|| { tail -3 $(ECO_LAYOUT)/paths_$(1).log; exit 1; }
	@grep "^eco path" $(ECO_LAYOUT)/paths_$(1).log | tee -a $(ECO_LAYOUT)/paths.txt

endef

eco-paths:
	@rm -f $(ECO_LAYOUT)/paths.txt
	$(foreach corner,$(ECO_PATH_CORNERS),$(call eco_paths,$(corner)))

# SIGN-OFF OF THE ECO
# The command's verdict and the ECO's own checks are all reported before make fails on any of them.
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_VIEWS = views/release_1_2
ECO_SCAN_BUILD = $(ECO_BUILD)/scan_shift
eco_make = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) HANDOFF=$(ECO_HANDOFF) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

.PHONY: eco-signoff eco-checks eco-views update-eco-views eco-handoff eco-virus-vectors eco-targets \
	test-eco-targets-fails eco-skew eco-scan-shift

eco-signoff:
	@$(MAKE) --no-print-directory eco eco-views
	@status=0; \
	signoff run signoff/atrato_eco1.toml -j 8 --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

eco-checks:
	@status=0; \
	for check in eco-proof test-eco-proof-fails eco-masks eco-paths eco-skew eco-targets test-eco-targets-fails \
			eco-scan-shift; do \
		$(MAKE) --no-print-directory $$check || { echo "eco: $$check failed"; status=1; }; \
	done; exit $$status

# The views that atrato-eco1's [[rebuilt]] holds to the committed ones
eco-views:
	@$(eco_make) handoff-views

update-eco-views: eco-views
	@mkdir -p $(ECO_VIEWS)
	cp $(addprefix $(ECO_HANDOFF)/,$(TOP).lef $(TOP)_slow_1p08V_125C.lib $(TOP)_fast_1p32V_m40C.lib atrato_pinout.csv) \
		$(ECO_VIEWS)/

# Every hand-off view of release 1.2, read back against the ECO's sign-off run, with the start's SHA-256 in the manifest
eco-handoff:
	@$(eco_make) handoff HANDOFF_START_DEF=$(FINAL_DEF)

eco-virus-vectors:
	@DESIGN_JSON=$(ECO_DESIGN) BENCH_DIR=$(ECO_SOURCES)/tb $(eco_make) virus-vectors FINAL_NETLIST=$(ECO_RESULTS)/6_final.v

# Clock skew with the new sinks, held to the ECO's own bound of 0.35 ns at every corner
eco-skew:
	@$(eco_make) check-clock-skew FINAL_DEF=$(ECO_DEF) SKEW_LIMIT_NS=0.35 SKEW_LOGS=$(ECO_LAYOUT)

eco-targets:
	python3 scripts/eco_targets.py $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT) --skew-log $(ECO_LAYOUT)/clock_skew_slow_1p08V_125C.log

# A run whose setup at slow is 0.05 ns below the start's must miss the targets.
test-eco-targets-fails:
	@rm -rf $(ECO_LAYOUT)/worse && mkdir -p $(ECO_LAYOUT)/worse
	@ln -s $(abspath $(ECO_SIGNOFF_OUT))/ir $(ECO_LAYOUT)/worse/ir
	@python3 -c "import json, sys; r = json.load(open(sys.argv[1])); f = r['figures']; \
		f['setup_slack_shift_slow_1p08V_125C_ns'] = json.load(open(sys.argv[2]))['figures']['setup_slack_shift_slow_1p08V_125C_ns'] - 0.05; \
		json.dump(r, open(sys.argv[3], 'w'))" $(ECO_SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/report.json $(ECO_LAYOUT)/worse/report.json
	@if python3 scripts/eco_targets.py $(SIGNOFF_OUT) $(ECO_LAYOUT)/worse --skew-log $(ECO_LAYOUT)/clock_skew_slow_1p08V_125C.log \
			> $(ECO_LAYOUT)/worse.log 2>&1 || ! grep -q "missed: setup at slow, shift" $(ECO_LAYOUT)/worse.log; then \
		echo "eco targets: passed a run 0.05 ns below the start's setup"; cat $(ECO_LAYOUT)/worse.log; exit 1; fi
	@echo "eco targets: fail as they must on setup 0.05 ns below the start's"

# The scan chains of the ECO's netlist, traced and shifted as in release 1.1
eco-scan-shift:
	@$(MAKE) --no-print-directory check-scan-shift FINAL_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_BUILD=$(ECO_SCAN_BUILD)
