# PROOF OF THE IRQ REGISTER
# irq equals STATUS.match, or a set STATUS.overrun with CTRL.irq_overrun outside a registered clear, in every cycle
# after reset (formal/irq_invariant.sv), on the register file as it stands.
# proof_copy,FOLDER,PATCH: a copy of the register file with PATCH on top, beside the proof.
PROOF = build/proof

define proof_copy
	@rm -rf $(1) && mkdir -p $(1)/rtl
	@cp rtl/atrato_regfile.sv $(1)/rtl/
	@$(if $(2),patch --quiet -p1 -d $(1) < $(2) || { echo "irq proof: $(2) does not apply"; exit 1; })
	@cp $(1)/rtl/atrato_regfile.sv $(PROOF_FILES) $(1)/
endef

PROOF_FILES = formal/irq_invariant.sv formal/irq_invariant.sby $(wildcard formal/*_model.sv)

.PHONY: irq-proof test-irq-proof-fails

irq-proof: rtl/atrato_regfile.sv $(PROOF_FILES)
	$(call proof_copy,$(PROOF)/regfile,)
	@cd $(PROOF)/regfile && timeout 600 sby -f irq_invariant.sby > sby.log 2>&1 || { tail -5 sby.log; exit 1; }
	@grep -q "DONE (PASS, rc=0)" $(PROOF)/regfile/sby.log
	@echo "irq proof: irq equals its sources in every cycle, and STATUS.match while irq_overrun is 0"

# A register loaded from its sources' outputs, as the plain structure would have it, must fail the proof.
test-irq-proof-fails: rtl/atrato_regfile.sv $(PROOF_FILES)
	$(call proof_copy,$(PROOF)/from_outputs,tests/cases/irq_from_outputs.patch)
	@cd $(PROOF)/from_outputs && if timeout 600 sby -f irq_invariant.sby > sby.log 2>&1; then \
		echo "irq proof: passed an irq register loaded from the outputs"; exit 1; fi
	@grep -q "DONE (FAIL" $(PROOF)/from_outputs/sby.log || { tail -3 $(PROOF)/from_outputs/sby.log; exit 1; }
	@echo "irq proof: fails as it must on an irq register loaded from the outputs"
