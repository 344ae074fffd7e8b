# LOCKSTEP of the release 1.2 RTL and rtl/, register by register, in every run of the bench
# Every register of release 1.2 is compared half a period after each rising clk edge, a datapath register only
# where tests/cases/lockstep_rules.tsv says it is consumed. The pins are compared too, and the macro contents at
# the end of each run.
LOCKSTEP = build/lockstep
LOCKSTEP_REFERENCE ?= b6fb4e1
LOCKSTEP_RUN = LOCKSTEP_REFERENCE=$(LOCKSTEP_REFERENCE) LOCKSTEP_JOBS=4 tools/lockstep.sh

.PHONY: lockstep test-lockstep-fails

lockstep:
	@$(LOCKSTEP_RUN) $(LOCKSTEP)/rtl

# lockstep_fault,NAME,RUN,REGISTER: rtl/ with tests/cases/lockstep_NAME.patch must fail, and RUN must name REGISTER
# as its first difference.
define lockstep_fault
	@mkdir -p $(LOCKSTEP)
	@if $(LOCKSTEP_RUN) $(LOCKSTEP)/$(1) tests/cases/lockstep_$(1).patch > $(LOCKSTEP)/$(1).log 2>&1; then \
		echo "lockstep fault $(1): the check passed"; exit 1; fi
	@grep -qF "lockstep $(2): FAIL first difference $(3) at cycle" $(LOCKSTEP)/$(1).log \
		|| { echo "lockstep fault $(1): $(2) did not name $(3) first"; grep "^lockstep" $(LOCKSTEP)/$(1).log; exit 1; }
	@echo "lockstep fault $(1): $$(grep -F "lockstep $(2): FAIL" $(LOCKSTEP)/$(1).log | sed 's/; BENCH.*//')"
endef

# lockstep_refused,NAME,MESSAGE,SETTINGS,PATCH: the check, with SETTINGS in its environment and PATCH on rtl/, must
# stop with MESSAGE before any run.
define lockstep_refused
	@mkdir -p $(LOCKSTEP)
	@if $(3) $(LOCKSTEP_RUN) $(LOCKSTEP)/$(1) $(4) > $(LOCKSTEP)/$(1).log 2>&1; then \
		echo "lockstep $(1): the check passed"; exit 1; fi
	@grep -qF "$(2)" $(LOCKSTEP)/$(1).log || { echo "lockstep $(1): no '$(2)'"; tail -3 $(LOCKSTEP)/$(1).log; exit 1; }
	@echo "lockstep $(1): $$(grep -F "$(2)" $(LOCKSTEP)/$(1).log | head -1)"
endef

test-lockstep-fails:
	$(call lockstep_fault,flush,+test=select,u_core.u_normalizer.sum)
	$(call lockstep_fault,drain,+test=select,u_core.g_pair[0].u_pair.g_lane[0].u_screen.square_hh_q)
	$(call lockstep_fault,stretch,+test=mbist,u_core.g_pair[0].u_pair.u_env_ram.u_bist.mode_q)
	$(call lockstep_refused,unregistered,u_core.u_queue.run_q is not a register in release 2.0,,tests/cases/lockstep_unregistered.patch)
	@sed '0,/^consumed\t/s//consumed /' tests/cases/lockstep_rules.tsv > $(LOCKSTEP)/unparsed_rules.tsv
	$(call lockstep_refused,unparsed,is not KIND,LOCKSTEP_RULES=$(LOCKSTEP)/unparsed_rules.tsv,)
	@echo "lockstep faults: the check fails on all five as it must"
