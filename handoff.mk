# HAND-OFF VIEWS
# Built from the final routed results, which make handoff does not remake. make signoff builds them after the GDS.
HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LAYOUT = $(LAYOUT_EXE) -no_init -threads 4 -exit
FINAL_ODB = $(RESULTS)/6_final.odb
TECH_LEF = $(firstword $(LAYOUT_LEFS))
RC_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
BONDPAD_LIBERTY = signoff/views/bondpad_70x70.lib
HANDOFF_MODES = func mbist shift
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MODEL_CORNERS = slow_1p08V_125C fast_1p32V_m40C

# LIBRARIES as sign-off reads them (LIBS_CORNER, with the platform's standard cells)
handoff_libs = $(LIBS_$(1))

HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_LIBERTY = $(foreach corner,$(MODEL_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/atrato_$(mode).sdc)
HANDOFF_NETLISTS = $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_lvs.v
HANDOFF_VIEWS = $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBERTY) $(HANDOFF)/atrato_pinout.csv
HANDOFF_FILES = $(HANDOFF)/$(TOP).gds $(HANDOFF_VIEWS) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
	$(HANDOFF)/$(notdir $(BONDPAD_LIBERTY))

.PHONY: handoff handoff-views update-views check-handoff test-handoff-fails test-handoff-timing-fails \
	test-handoff-model-fails

handoff: $(HANDOFF_FILES)
	@$(MAKE) --no-print-directory check-handoff

handoff-views: $(HANDOFF_VIEWS)

signoff: handoff-views

# The committed copies that sign-off holds to the ones just built
update-views: $(HANDOFF_VIEWS)
	@mkdir -p views
	cp $^ views/

# GDS
$(HANDOFF)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# The rules hold one nominal model. The slow and fast corners scale its capacitance by 1.12 and 0.88, the median
# spread of the kit's own maximum and minimum extraction rules, and resistance stays nominal.
SPEF_SCALES = slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88
EXTRACTION = openroad -no_init -threads 4 -exit

# OpenRCX on the final DEF, as in sign-off
$(HANDOFF_SPEF) &: $(FINAL_DEF) flow/handoff_spef.tcl
	@mkdir -p $(HANDOFF_WORK)
	LEF_FILES="$(LAYOUT_LEFS)" LAYOUT_DEF=$(FINAL_DEF) RC_RULES=$(RC_RULES) SPEF_PREFIX=$(HANDOFF)/$(TOP)_ \
		SPEF_CORNERS="$(SPEF_SCALES)" $(EXTRACTION) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
		|| { tail $(HANDOFF_WORK)/spef.log; exit 1; }

# CONSTRAINTS, each mode in one file
$(HANDOFF)/atrato_%.sdc: constraints/%.sdc $(SDC_FILES) scripts/flatten_sdc.py
	@mkdir -p $(@D)
	python3 scripts/flatten_sdc.py $< $@ --title "$* mode of $(TOP), flattened from $< by scripts/flatten_sdc.py"

# The timing model takes no board driver, which would count into every arc from an input.
$(HANDOFF_WORK)/model_func.sdc: constraints/func.sdc $(SDC_FILES) scripts/flatten_sdc.py
	@mkdir -p $(@D)
	python3 scripts/flatten_sdc.py $< $@ --drop set_driving_cell --title "func mode without the board driver"

# TIMING MODELS, one session a corner
$(HANDOFF)/$(TOP)_%.lib: $(FINAL_ODB) $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_WORK)/model_func.sdc flow/handoff_liberty.tcl
	LAYOUT_DB=$(FINAL_ODB) LIBERTY_FILES="$(call handoff_libs,$*)" SPEF_FILE=$(HANDOFF)/$(TOP)_$*.spef \
		TIMING_SDC=$(HANDOFF_WORK)/model_func.sdc LIBERTY_FILE=$@ LIBRARY_NAME=$(TOP)_$* CELL_NAME=$(TOP) CORNER_NAME=$* \
		$(HANDOFF_LAYOUT) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
		|| { tail $(HANDOFF_WORK)/liberty_$*.log; exit 1; }

# ABSTRACT
$(HANDOFF)/$(TOP).lef: $(FINAL_ODB) flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF_WORK)
	LAYOUT_DB=$(FINAL_ODB) LEF_FILE=$@ $(HANDOFF_LAYOUT) flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
		|| { tail $(HANDOFF_WORK)/lef.log; exit 1; }

# NETLISTS for timing and for LVS
$(HANDOFF_NETLISTS) &: $(FINAL_ODB) flow/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	LAYOUT_DB=$(FINAL_ODB) NETLIST_FILE=$(HANDOFF)/$(TOP).v LVS_NETLIST_FILE=$(HANDOFF)/$(TOP)_lvs.v \
		$(HANDOFF_LAYOUT) flow/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
		|| { tail $(HANDOFF_WORK)/netlist.log; exit 1; }

# The kit has no Liberty for the bond pads, which the timing netlist keeps.
$(HANDOFF)/$(notdir $(BONDPAD_LIBERTY)): $(BONDPAD_LIBERTY)
	@mkdir -p $(@D)
	cp $< $@

# PINOUT
PINOUT_LEFS = $(filter %/sg13g2_io.lef %/bondpad_70x70.lef,$(LAYOUT_LEFS))

$(HANDOFF)/atrato_pinout.csv: $(FINAL_DEF) flow/pad_order.txt scripts/pinout.py
	@mkdir -p $(@D)
	python3 scripts/pinout.py $< $@ $(addprefix --lef ,$(PINOUT_LEFS)) --pads flow/pad_order.txt

# READ-BACK
# Each view is loaded once into the tool that a user would load it into. The manifest is written last. Every mode is
# timed at every corner and held to the figures of the sign-off run in SIGNOFF_OUT.
die_um = $$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $(FINAL_DEF))
HANDOFF_TIMING = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode).,$(HANDOFF_CORNERS)))
SIGNOFF_AGREEMENT_NS = 0.1
HANDOFF_CHECKS = check-handoff-gds check-handoff-abstract check-handoff-lvs-netlist \
	$(addprefix check-handoff-timing-,$(HANDOFF_TIMING)) $(addprefix check-handoff-model-,$(MODEL_CORNERS))

.PHONY: check-handoff-files $(HANDOFF_CHECKS)

check-handoff: $(HANDOFF_CHECKS)
	@mv $(HANDOFF_WORK)/manifest.csv $(HANDOFF)/manifest.csv
	@echo "handoff: every view read back, manifest in $(HANDOFF)/manifest.csv"

check-handoff-files:
	@mkdir -p $(HANDOFF_WORK)
	@python3 scripts/handoff_manifest.py $(HANDOFF) $(notdir $(HANDOFF_FILES)) --output $(HANDOFF_WORK)/manifest.csv \
		$(if $(HANDOFF_START_DEF),--start-def $(HANDOFF_START_DEF))

check-handoff-gds: check-handoff-files
	@$(PYTHON_EXE) scripts/handoff_read_gds.py $(HANDOFF)/$(TOP).gds --top $(TOP) --die $(die_um)

check-handoff-abstract: check-handoff-files
	@TECH_LEF=$(TECH_LEF) LEF_FILE=$(HANDOFF)/$(TOP).lef LIBERTY_VIEWS="$(HANDOFF_LIBERTY)" \
		PINOUT_CSV=$(HANDOFF)/atrato_pinout.csv DIE_UM="$(die_um)" TOP=$(TOP) \
		$(HANDOFF_LAYOUT) scripts/handoff_read_abstract.tcl > $(HANDOFF_WORK)/read_abstract.log 2>&1; \
		status=$$?; grep "^handoff abstract" $(HANDOFF_WORK)/read_abstract.log; \
		[ $$status -eq 0 ] && grep -q "^handoff abstract: PASS" $(HANDOFF_WORK)/read_abstract.log \
		|| { echo "handoff abstract: FAIL see $(HANDOFF_WORK)/read_abstract.log"; exit 1; }

check-handoff-lvs-netlist: check-handoff-files
	@LEF_FILES="$(LAYOUT_LEFS)" LVS_NETLIST_FILE=$(HANDOFF)/$(TOP)_lvs.v TOP=$(TOP) \
		COMPONENTS=$$(awk '/^COMPONENTS/ {print $$2; exit}' $(FINAL_DEF)) \
		$(HANDOFF_LAYOUT) scripts/handoff_read_lvs_netlist.tcl > $(HANDOFF_WORK)/read_lvs_netlist.log 2>&1; \
		status=$$?; grep "^handoff LVS netlist" $(HANDOFF_WORK)/read_lvs_netlist.log; \
		[ $$status -eq 0 ] && grep -q "^handoff LVS netlist: PASS" $(HANDOFF_WORK)/read_lvs_netlist.log \
		|| { echo "handoff LVS netlist: FAIL see $(HANDOFF_WORK)/read_lvs_netlist.log"; exit 1; }

# The timer only warns on a constraint or a parasitic that matches nothing, so its log is searched for that.
$(addprefix check-handoff-timing-,$(HANDOFF_TIMING)): check-handoff-timing-%: check-handoff-files
	@mode=$(basename $*); corner=$(subst .,,$(suffix $*)); log=$(HANDOFF_WORK)/read_timing_$${mode}_$$corner.log; \
		LIBERTY_FILES="$(call handoff_libs,$(subst .,,$(suffix $*))) $(HANDOFF)/$(notdir $(BONDPAD_LIBERTY))" \
		NETLIST_FILE=$(HANDOFF)/$(TOP).v TOP=$(TOP) SPEF_FILE=$(HANDOFF)/$(TOP)_$$corner.spef \
		TIMING_SDC=$(HANDOFF)/atrato_$$mode.sdc CORNER_NAME=$$corner MODE_NAME=$$mode \
		SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json AGREEMENT_NS=$(SIGNOFF_AGREEMENT_NS) \
		sta -no_init -no_splash -threads 1 -exit scripts/handoff_read_timing.tcl > $$log 2>&1; \
		status=$$?; grep "^handoff timing" $$log; \
		if grep -i "not found" $$log | head -5 | grep .; then \
			echo "handoff timing: FAIL $$mode at $$corner, names that match nothing in $$log"; exit 1; fi; \
		[ $$status -eq 0 ] && grep -q "^handoff timing: $$mode at $$corner" $$log \
		|| { echo "handoff timing: FAIL $$mode at $$corner, see $$log"; exit 1; }

# Each timing model is read as one cell under the constraints it was written with, and every port's worst setup and
# hold slack is held to the flat design's (final netlist and SPEF of its corner), in a session of its own for each
# corner and part. The ports that set_max_delay -ignore_clock_latency bounds in constraints/func.sdc are not compared,
# since a timing model keeps no exception.
MODEL_UNCOMPARED_PORTS = rst_n bist_en irq bist_done bist_fail[*]

$(addprefix check-handoff-model-,$(MODEL_CORNERS)): check-handoff-model-%: check-handoff-files $(HANDOFF_WORK)/model_func.sdc
	@log=$(HANDOFF_WORK)/read_model_$*; slacks=$(HANDOFF_WORK)/model_port_slacks_$*.csv; \
		wrapper=$(HANDOFF_WORK)/model_top_$*.v; rm -f $$slacks $$wrapper; \
		PART=flat LIBERTY_FILES="$(call handoff_libs,$*) $(HANDOFF)/$(notdir $(BONDPAD_LIBERTY))" \
		NETLIST_FILE=$(HANDOFF)/$(TOP).v TOP=$(TOP) SPEF_FILE=$(HANDOFF)/$(TOP)_$*.spef \
		TIMING_SDC=$(HANDOFF_WORK)/model_func.sdc CORNER_NAME=$* PORT_SLACKS=$$slacks WRAPPER=$$wrapper \
		sta -no_init -no_splash -threads 1 -exit scripts/handoff_read_model.tcl > $$log.flat.log 2>&1; \
		status=$$?; grep "^handoff model" $$log.flat.log; \
		[ $$status -eq 0 ] && grep -q "^handoff model: flat design at $*" $$log.flat.log \
		|| { echo "handoff model: FAIL flat design at $*, see $$log.flat.log"; exit 1; }; \
		PART=model MODEL_LIBERTY=$(HANDOFF)/$(TOP)_$*.lib TOP=$(TOP) TIMING_SDC=$(HANDOFF_WORK)/model_func.sdc \
		CORNER_NAME=$* PORT_SLACKS=$$slacks WRAPPER=$$wrapper AGREEMENT_NS=$(SIGNOFF_AGREEMENT_NS) \
		UNCOMPARED_PORTS="$(MODEL_UNCOMPARED_PORTS)" \
		sta -no_init -no_splash -threads 1 -exit scripts/handoff_read_model.tcl > $$log.model.log 2>&1; \
		status=$$?; grep "^handoff model" $$log.model.log; \
		[ $$status -eq 0 ] && grep -q "^handoff model: PASS" $$log.model.log \
		|| { echo "handoff model: FAIL $* model, see $$log.model.log"; exit 1; }

# FAULTS
# handoff_fault,CASE,FILE,BREAK,CHECK,TEXT: a copy of the hand-off whose FILE is broken by the shell command BREAK,
# from the file named by source to the one named by target, must fail CHECK with TEXT. The SPEF is cut after a
# whole net, so that it still parses.
HANDOFF_FAULTS = $(HANDOFF)/../handoff_faults
UNMATCHED_PORT = tests/cases/handoff_unmatched_port.sdc

define handoff_fault
	@rm -rf $(HANDOFF_FAULTS)/$(1) && mkdir -p $(HANDOFF_FAULTS)/$(1)
	@for file in $(notdir $(HANDOFF_FILES)); do ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_FAULTS)/$(1)/$$file; done
	@source=$(HANDOFF)/$(2); target=$(HANDOFF_FAULTS)/$(1)/$(2); rm $$target; $(3)
	@if $(MAKE) --no-print-directory $(4) HANDOFF=$(HANDOFF_FAULTS)/$(1) > $(HANDOFF_FAULTS)/$(1).log 2>&1 \
			|| ! grep -q "$(5)" $(HANDOFF_FAULTS)/$(1).log; then \
		echo "$(1): the read-back missed it"; cat $(HANDOFF_FAULTS)/$(1).log; exit 1; fi
	@echo "$(1): $(4) fails as it must ($$(grep -m1 "$(5)" $(HANDOFF_FAULTS)/$(1).log))"
endef

# pinout_fault,CASE,EDIT,TEXT: the pinout must fail with TEXT on a copy of the final DEF and the pad order, after the
# shell command EDIT has changed the one named by def or order.
define pinout_fault
	@rm -rf $(HANDOFF_FAULTS)/$(1) && mkdir -p $(HANDOFF_FAULTS)/$(1)
	@def=$(HANDOFF_FAULTS)/$(1)/final.def; order=$(HANDOFF_FAULTS)/$(1)/pad_order.txt; \
		cp $(FINAL_DEF) $$def; cp flow/pad_order.txt $$order; $(2); \
		if python3 scripts/pinout.py $$def $(HANDOFF_FAULTS)/$(1)/pinout.csv $(addprefix --lef ,$(PINOUT_LEFS)) \
				--pads $$order > $(HANDOFF_FAULTS)/$(1).log 2>&1 || ! grep -q "$(3)" $(HANDOFF_FAULTS)/$(1).log; then \
			echo "$(1): the pinout missed it"; cat $(HANDOFF_FAULTS)/$(1).log; exit 1; fi
	@echo "$(1): the pinout fails as it must ($$(cat $(HANDOFF_FAULTS)/$(1).log))"
endef

FAST_SPEF = $(TOP)_fast_1p32V_m40C.spef
TYPICAL_SPEF = $(TOP)_typ_1p20V_25C.spef
FUNC_TIMING = check-handoff-timing-func.slow_1p08V_125C
TYPICAL_TIMING = check-handoff-timing-func.typ_1p20V_25C
SHIFT_TIMING = check-handoff-timing-shift.fast_1p32V_m40C

test-handoff-fails: $(HANDOFF_FILES)
	$(call handoff_fault,empty_liberty,$(TOP)_fast_1p32V_m40C.lib,: > $$target,check-handoff-files,is empty)
	$(call handoff_fault,truncated_lef,$(TOP).lef,head -c 9000 $$source > $$target,check-handoff-abstract,abstract: FAIL)
	$(call handoff_fault,truncated_spef,$(FAST_SPEF),awk '{print} NR > 500000 && /^\*END/ {exit}' $$source > $$target,$(SHIFT_TIMING),unannotated)
	$(call handoff_fault,unmatched_port,atrato_func.sdc,cat $$source $(UNMATCHED_PORT) > $$target,$(FUNC_TIMING),match nothing)
	$(call pinout_fault,lost_bond_pad,sed -i '/^ *- IO_BOND_u_pad_clk /d' $$def,u_pad_clk .* has no bond pad)
	$(call pinout_fault,second_bond_pad,sed -i 's/^\( *\)- IO_BOND_u_pad_clk \(.*\)$$/&\n\1- IO_BOND_spare \2/' $$def,faces two bond pads)
	$(call pinout_fault,swapped_pads,sed -i 's/spi_csn spi_mosi/spi_mosi spi_csn/' $$order,west side in the DEF)

# The read-back must part from sign-off on a SPEF in which every net's ground capacitance is doubled, and on a
# sign-off report without the figure. The typical corner is used, because it agrees with sign-off. A single heavy
# net served on one layout only, since the worst path moves from layout to layout.
NO_FIGURE = $(HANDOFF_FAULTS)/missing_figure_signoff

test-handoff-timing-fails: $(HANDOFF_FILES)
	$(call handoff_fault,heavy_nets,$(TYPICAL_SPEF),python3 tests/cases/handoff_heavy_net.py $$source $$target '*' 2,$(TYPICAL_TIMING),differs from sign-off)
	$(call handoff_fault,missing_figure,atrato_func.sdc,cp $$source $$target && mkdir -p $(NO_FIGURE) && sed 's/setup_slack_func_slow_1p08V_125C_ns/setup_slack_func_slow_withdrawn/' $(SIGNOFF_OUT)/report.json > $(NO_FIGURE)/report.json,$(FUNC_TIMING) SIGNOFF_OUT=$(NO_FIGURE),no figure setup_slack_func_slow_1p08V_125C_ns)

# A fast model written with the slow corner's delays, as a session with several corners loaded writes it, must part
# from the flat design at the fast corner.
test-handoff-model-fails: $(HANDOFF_FILES)
	$(call handoff_fault,slow_delays_in_fast_model,$(TOP)_fast_1p32V_m40C.lib,cp $(HANDOFF)/$(TOP)_slow_1p08V_125C.lib $$target,check-handoff-model-fast_1p32V_m40C,part from the flat design)

# CAPACITANCE MARGIN
# The metal fill is in the GDS only, so the extraction leaves out its coupling. Each case (mode.corner) is timed from
# the hand-off netlist, SDC and SPEF with every capacitance of the SPEF multiplied by each factor (scripts/spef_scale.py),
# under sign-off's timer settings; the factor 1 repeats sign-off's figures. It reports and holds nothing to a target.
CAP_FACTORS = 1 1.1 1.2
CAP_CASES = func.slow_1p08V_125C shift.slow_1p08V_125C func.fast_1p32V_m40C
CAP_WORK = $(HANDOFF_WORK)/capacitance

.PHONY: capacitance-margin test-spef-scale-fails

capacitance-margin: $(addprefix capacitance-margin-,$(CAP_CASES))

$(addprefix capacitance-margin-,$(CAP_CASES)): capacitance-margin-%: check-handoff-files
	@mode=$(basename $*); corner=$(subst .,,$(suffix $*)); mkdir -p $(CAP_WORK); counts=; \
	for factor in $(CAP_FACTORS); do \
		spef=$(CAP_WORK)/$(TOP)_$${corner}_$$factor.spef; log=$(CAP_WORK)/$${mode}_$${corner}_$$factor.log; \
		python3 scripts/spef_scale.py $(HANDOFF)/$(TOP)_$$corner.spef $$spef $$factor > $$log 2>&1 \
			|| { cat $$log; exit 1; }; \
		LIBERTY_FILES="$(call handoff_libs,$(subst .,,$(suffix $*))) $(HANDOFF)/$(notdir $(BONDPAD_LIBERTY))" \
		NETLIST_FILE=$(HANDOFF)/$(TOP).v TOP=$(TOP) SPEF_FILE=$$spef TIMING_SDC=$(HANDOFF)/atrato_$$mode.sdc \
		CORNER_NAME=$$corner MODE_NAME=$$mode FACTOR=$$factor \
		$(LAYOUT_EXE) -no_init -threads 1 -exit scripts/capacitance_margin.tcl >> $$log 2>&1; \
		status=$$?; rm -f $$spef; grep "^capacitance margin" $$log; \
		if grep -i "not found" $$log | head -5 | grep .; then \
			echo "capacitance margin: FAIL names that match nothing in $$log"; exit 1; fi; \
		[ $$status -eq 0 ] && grep -q "^capacitance margin: $$mode at $$corner" $$log \
			|| { echo "capacitance margin: FAIL see $$log"; exit 1; }; \
		counts="$$counts $$(sed -n 's/.*, \([0-9]*\) drivers unannotated$$/\1/p' $$log)"; \
	done; \
	[ $$(echo $$counts | tr ' ' '\n' | sort -u | wc -l) -eq 1 ] \
		|| { echo "capacitance margin: FAIL drivers without parasitics differ between the factors:$$counts"; exit 1; }

# The scaling must multiply a small hand-written SPEF as it should, and stop on a capacitance it cannot read.
test-spef-scale-fails:
	@mkdir -p $(CAP_WORK)
	@python3 scripts/spef_scale.py tests/cases/spef_small.spef $(CAP_WORK)/small_1.2.spef 1.2 > /dev/null
	@grep -q "^\*D_NET \*1 0.0036$$" $(CAP_WORK)/small_1.2.spef && grep -q "^3 u1:Y \*2:1 0.0012$$" $(CAP_WORK)/small_1.2.spef \
		&& grep -q "^1 u1:Y u2:A 12.5$$" $(CAP_WORK)/small_1.2.spef \
		|| { echo "spef scale: the small SPEF came out wrong"; exit 1; }
	@sed 's/^2 u2:A 0.001$$/2 u2:A 0.0O1/' tests/cases/spef_small.spef > $(CAP_WORK)/bad_capacitance.spef
	@if python3 scripts/spef_scale.py $(CAP_WORK)/bad_capacitance.spef $(CAP_WORK)/bad_1.2.spef 1.2 \
			> $(CAP_WORK)/bad.log 2>&1 || ! grep -q "FAIL.*no capacitance" $(CAP_WORK)/bad.log; then \
		echo "spef scale: read a capacitance of 0.0O1"; exit 1; fi
	@echo "spef scale: scales a small SPEF and fails as it must on a capacitance it cannot read"
