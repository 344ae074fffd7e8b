# CONTINUOUS INTEGRATION
SIGNOFF_CONFIG = signoff/atrato.toml
CI_CORES ?= 8

.PHONY: ci ci-model ci-function ci-proof ci-lockstep ci-layout ci-early fourstate test-fourstate-fails test-ir-map-fails \
	test-fault-schedule-fails

ci: ci-model ci-function test-wide-core test-fault-schedule-fails ci-proof ci-lockstep test-cell-models fourstate test-fourstate-fails test-ir-map-fails test-supply-currents-fails test-spef-scale-fails ci-layout ci-early

ci-model:
	python3 -m pytest -q model

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES)

# The proof of the irq register and its fault
ci-proof:
	$(MAKE) --no-print-directory irq-proof
	$(MAKE) --no-print-directory test-irq-proof-fails

# Release 1.2 and this RTL side by side in every bench run, and the seeded gating faults
ci-lockstep:
	$(MAKE) --no-print-directory lockstep
	$(MAKE) --no-print-directory test-lockstep-fails

ci-layout:
	$(MAKE) --no-print-directory gpl
	$(MAKE) --no-print-directory check-global-placement
	$(MAKE) --no-print-directory test-checks CHECKED_DEF=$(BUILD)/atrato_global_place.def CHECKED_STAGE=--global-placement
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory test-equiv-fails

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/atrato_global_place.def -j $(CI_CORES)

# FOUR-STATE RESET CHECK
fourstate:
	tools/fourstate.sh $(BUILD)/fourstate

# A chip that never sees its reset must fail the check.
test-fourstate-fails:
	@if tools/fourstate.sh $(BUILD)/fourstate_bad +no_reset > /dev/null 2>&1; then \
		echo "four-state check passed a chip without reset"; exit 1; \
	else echo "four-state check: fails as it must without reset"; fi

# A self-test whose scheduled stuck bits are left out must fail the self-test run.
test-fault-schedule-fails:
	tools/schedule_fault.sh $(BUILD)/schedule_fault

# The IR map must stop on a cut, empty or missing result.
test-ir-map-fails:
	python3 tests/cases/ir_map_bad_input.py $(BUILD)/ir_cases
