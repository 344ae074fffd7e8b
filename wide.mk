# WIDE CORE: the bench's tie-break test on a core of 10 lanes
# The cases come from tests/cases/gen_tie_cases.py and gen_sum_cases.py. WIDE_RTL names another RTL folder to run.
WIDE_RTL ?= rtl

.PHONY: test-wide-core

test-wide-core:
	tools/wide_core.sh build/wide_core $(WIDE_RTL)
