# ECO of release 1.1 on the frozen layout
# The frozen RTL, bench and layout scripts stay as they are. The ECO's RTL and test changes are patches
# that are applied to a copy under build/eco/src.

ECO_DIR ?= build/eco
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_SOURCES = $(shell git ls-files rtl tb model 2>/dev/null)
ECO_CONFIG = signoff/oaken_ha_eco1.toml

.PHONY: eco eco-source

eco: eco-layout eco-gds

# patched copy and its design description
# The copy is made again only when the content of the frozen files or the patches changes.
eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: FORCE
	@set -e; \
	sum=$$(cat $(ECO_SOURCES) $(ECO_PATCHES) design.json scripts/eco_design.py | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $(ECO_DIR)/src.sha256 2>/dev/null)" ]; then \
		echo "eco: patched sources are up to date"; \
	else \
		rm -rf $(ECO_DIR)/src $@; \
		mkdir -p $(ECO_DIR)/src; \
		cp --parents $(ECO_SOURCES) $(ECO_DIR)/src/; \
		for patch in $(ECO_PATCHES); do \
			patch -d $(ECO_DIR)/src -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$patch; \
		done; \
		python3 scripts/eco_design.py design.json $@ $(ECO_DIR)/src; \
		echo "$$sum" > $(ECO_DIR)/src.sha256; \
		echo "eco: patched sources in $(ECO_DIR)/src"; \
	fi
