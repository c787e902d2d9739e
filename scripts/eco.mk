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

# hand-off views, sign-off and project checks of the ECO
# The views go beside those of the frozen layout, and the ECO's committed views into views/1.1.
ECO_HANDOFF_DIR ?= build/handoff/eco1
ECO_SIGNOFF_OUT ?= build/signoff/oaken_ha-eco1
ECO_HANDOFF_VARS = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_DB=$(ECO_DIR)/layout/oaken_ha.odb \
	HANDOFF_RECORD=$(ECO_DIR)/layout/inputs.sha256 HANDOFF_GDS=$(ECO_DIR)/layout/oaken_ha.gds \
	HANDOFF_CHECKS_DIR=build/checks/eco1/handoff VIEWS_DIR=views/1.1
ECO_CHECK_VARS = $(ECO_HANDOFF_VARS) FINAL_DIR=$(ECO_DIR)/layout SCAN_CHAINS=$(ECO_DIR)/layout/scan_chains.tsv \
	RESET_DESIGN=$(ECO_DIR)/design.json SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	CHECKS_DIR=build/checks/eco1

.PHONY: eco-all eco-handoff eco-handoff-views eco-signoff eco-checks eco-picture

eco-all: eco-source eco-synth eco

eco-handoff: eco-all
	$(MAKE) handoff $(ECO_HANDOFF_VARS)

eco-handoff-views:
	$(MAKE) handoff-views $(ECO_HANDOFF_VARS)

# The sign-off of the ECO and its project checks, whatever the verdict, as for the frozen layout.
eco-signoff:
	$(MAKE) eco-handoff
	@status=0; \
	taskset -c $(SIGNOFF_CPUS) signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=$$?; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

eco-checks:
	$(MAKE) project-checks $(ECO_CHECK_VARS)

# layout picture with the ECO's cells marked
eco-picture: $(ECO_DIR)/layout/oaken_ha.odb
	ROUTED_VIEW=1 KIT_DIR=$(FLOW_KIT) DEF_FILE=$(ECO_DIR)/layout/oaken_ha.def IMAGE_FILE=$(ECO_DIR)/layout/picture.png \
		QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) $(OPENROAD) -no_splash -exit flow/picture.tcl \
		> $(ECO_DIR)/layout/picture.log 2>&1
	python3 scripts/mark_picture.py --picture $(ECO_DIR)/layout/picture.png --report $(ECO_DIR)/layout/reports/eco.txt \
		--die $(FLOW_DIE_UM) --out $(ECO_DIR)/layout/oaken_ha.png
