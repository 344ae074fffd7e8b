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
