# VIRUS VECTORS
# The bench's virus run on the final netlist, with the activity of its busy window for power analysis. The netlist
# is taken as it stands, so the flow is not run again.
HANDOFF ?= build/handoff
VIRUS_WORK = $(HANDOFF)/work/virus
VIRUS_SAIF ?= 1
VIRUS_VECTORS = $(HANDOFF)/virus.vcd $(HANDOFF)/virus_window.txt $(if $(filter 1,$(VIRUS_SAIF)),$(HANDOFF)/virus.saif)
VIRUS_INPUTS = $(FINAL_NETLIST) tools/virus_vectors.sh scripts/cell_models.py scripts/macro_models.py signoff/atrato.toml design.json $(wildcard tb/*.sv tb/*.svh) \
	$(wildcard tb/sram_models/*.v) $(wildcard tests/cases/virus_*.hex)

.PHONY: virus-vectors test-virus-vectors-fails

virus-vectors: $(VIRUS_VECTORS)

$(VIRUS_VECTORS) &: $(VIRUS_INPUTS)
	VIRUS_SAIF=$(VIRUS_SAIF) tools/virus_vectors.sh $(FINAL_NETLIST) $(HANDOFF) $(VIRUS_WORK)

# A netlist whose history SRAM has no model must stop the run before the simulation.
VIRUS_FAULTS = $(HANDOFF)/../virus_faults

test-virus-vectors-fails:
	@mkdir -p $(VIRUS_FAULTS)
	@sed 's/^ RM_IHPSG13_2P_256x16_c2_bm_bist \(.u_core.u_normalizer.u_history_ram\)/ RM_IHPSG13_2P_256x16_unknown \1/' \
		$(FINAL_NETLIST) > $(VIRUS_FAULTS)/no_model.v
	@if VIRUS_SAIF=0 tools/virus_vectors.sh $(VIRUS_FAULTS)/no_model.v $(VIRUS_FAULTS) $(VIRUS_FAULTS)/work \
			> $(VIRUS_FAULTS)/no_model.log 2>&1 || ! grep -q "no model for RM_IHPSG13_2P_256x16_unknown" $(VIRUS_FAULTS)/no_model.log; then \
		echo "no SRAM model: the virus vectors missed it"; cat $(VIRUS_FAULTS)/no_model.log; exit 1; fi
	@echo "no SRAM model: the virus vectors fail as they must"
