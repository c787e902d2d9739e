# metal-only change of release 1.5.1: STATUS.FULL_SEEN on the spare cells of release 1.5
# The RTL and test changes are patches (metal/rtl.patch, metal/tb.patch) applied after the derivative's to
# a copy in build/metal/src. The patched RTL is synthesized into build/metal/synth for the equivalence
# check alone. The layout is
# release 1.5's final database, which must match the released fingerprint, with the change mapped onto
# one cluster of spares and routed on M2 to M4.

METAL_DIR = $(BUILD)/metal
METAL_PATCHES = $(DERIVATIVE_PATCHES) metal/rtl.patch metal/tb.patch
METAL_LAYOUT = $(METAL_DIR)/layout
METAL_BASE = $(BUILD)/spares/flow/final
METAL_CONFIG = signoff/oaken_ha_128_metal.toml
METAL_SIGNOFF_OUT ?= $(BUILD)/signoff/oaken_ha_128-metal

.PHONY: metal-source metal-all metal-handoff metal-handoff-views metal-signoff metal-checks

metal-source: $(METAL_DIR)/design.json

$(METAL_DIR)/design.json: $(ECO_DIR)/design.json scripts/grade_design.py FORCE
	$(call lp_copy,$(METAL_DIR),$(METAL_PATCHES),--add-file $(METAL_DIR)/src/rtl/oaken_clock_buffer.sv $(METAL_DIR)/src/rtl/oaken_clock_gate.sv)

# The base is built first, as release 1.5, and must be the released one.
metal-all: metal-source
	$(MAKE) final GRADE=spares
	$(MAKE) check-spares-fingerprint GRADE=spares
	$(MAKE) synth metal-layout metal-gds GRADE=metal

METAL_HANDOFF_VARS = HANDOFF_DIR=$(METAL_DIR)/handoff HANDOFF_DB=$(METAL_LAYOUT)/oaken_ha.odb \
	HANDOFF_RECORD=$(METAL_LAYOUT)/inputs.sha256 HANDOFF_GDS=$(METAL_LAYOUT)/oaken_ha.gds \
	HANDOFF_CHECKS_DIR=$(METAL_DIR)/checks/handoff VIEWS_DIR=views/1.5.1
METAL_CHECK_VARS = $(METAL_HANDOFF_VARS) FINAL_DIR=$(METAL_LAYOUT) SCAN_CHAINS=$(BUILD)/spares/flow/cts/scan_chains.tsv \
	SIGNOFF_CONFIG=$(METAL_CONFIG) SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) CHECKS_DIR=$(METAL_DIR)/checks

metal-handoff: metal-all
	$(MAKE) handoff GRADE=metal $(METAL_HANDOFF_VARS)

metal-handoff-views:
	$(MAKE) handoff-views GRADE=metal $(METAL_HANDOFF_VARS)

# The sign-off of the change and its project checks, whatever the verdict, as for the other parts.
metal-signoff:
	$(MAKE) metal-handoff
	@status=0; \
	taskset -c $(SIGNOFF_CPUS) signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_OUT) || status=$$?; \
	$(MAKE) metal-checks || status=1; \
	exit $$status

metal-checks:
	$(MAKE) project-checks GRADE=metal $(METAL_CHECK_VARS)

ifeq ($(GRADE),metal)
GRADE_CHECKS = check-bench-lists check-spare-map-metal check-lef-pins check-m1-vias check-masks bench-extra-netlist \
	check-full-seen-proof
GRADE_CHECK_CASES = check-metal-base-case check-m1-vias-case check-masks-case check-full-seen-case \
	check-full-seen-proof-case
endif

# spares after the change: the map of release 1.5 with the gates now in use
.PHONY: check-spare-map-metal

check-spare-map-metal:
	@$(PYTHON) scripts/spare_map.py --def $(METAL_LAYOUT)/oaken_ha.def --chains $(BUILD)/spares/flow/cts/scan_chains.tsv \
		--check doc/spare_map_metal.rst

# The stage must stop on a base built from a changed input: release 1.5 laid out again with the read
# registers' clock buffer one size up, in a folder of its own.
METAL_CASE_DIR = $(METAL_DIR)/case

.PHONY: check-metal-base-case

check-metal-base-case:
	$(MAKE) flow-final gds GRADE=spares FLOW_DIR=$(METAL_CASE_DIR)/flow FLOW_READ_CLOCK_BUFFER=BUFx6f_ASAP7_75t_L
	@mkdir -p $(METAL_CASE_DIR)
	@$(MAKE) --no-print-directory metal-layout GRADE=metal METAL_BASE=$(METAL_CASE_DIR)/flow/final \
		METAL_LAYOUT=$(METAL_CASE_DIR)/layout > $(METAL_CASE_DIR)/stop.txt 2>&1 || (exit 1); \
	$(call expect_fault,metal-only stage on a base built from a changed input,$(METAL_CASE_DIR)/stop.txt,fingerprint: FAIL)

.PHONY: spare-map-metal

spare-map-metal:
	$(PYTHON) scripts/spare_map.py --def $(METAL_LAYOUT)/oaken_ha.def --chains $(BUILD)/spares/flow/cts/scan_chains.tsv \
		--out doc/spare_map_metal.rst

# M1 mask
# The sign-off's frozen check counts every V1 via on M1, and every new connection to an ASAP7 cell pin is a
# V1 via on the pin's M1 shape, so the change's nets are excepted there. This check holds the M1 mask itself:
# each V1 via that the change adds or takes off must have its M1 enclosure inside the M1 shape of its pin. Its case moves one
# new via by 5 nm, so that its enclosure reaches past its pin.
CHECK_M1_VIAS = $(PYTHON) scripts/check_m1_vias.py --start $(METAL_BASE)/oaken_ha.def --tech $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef \
	--lef $(wildcard $(FLOW_KIT)/lef/asap7sc7p5t_28_*.lef)

.PHONY: check-m1-vias check-m1-vias-case

check-m1-vias:
	@$(CHECK_M1_VIAS) --final $(METAL_LAYOUT)/oaken_ha.def

check-m1-vias-case:
	@mkdir -p $(METAL_DIR)/checks/cases
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index("- full_seen_flag "); \
		match = re.compile(r"\( (\d+) (\d+) \) VIA12").search(text, start); \
		moved = "( %d %s ) VIA12" % (int(match.group(1)) + 5, match.group(2)); \
		open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])' \
		$(METAL_LAYOUT)/oaken_ha.def $(METAL_DIR)/checks/cases/via_moved.def
	@$(CHECK_M1_VIAS) --final $(METAL_DIR)/checks/cases/via_moved.def > $(METAL_DIR)/checks/cases/via_moved.txt; \
	$(call expect_fault,M1 enclosure of a moved via,$(METAL_DIR)/checks/cases/via_moved.txt,reaches past)

# masks
# Release 1.5's GDS and release 1.5.1's, compared layer by layer by XOR after flattening: only V1 to V3 and M2
# to M4 may differ. Its case adds one M1 square beside a new via of the change.
CHECK_MASKS = taskset -c $(CHECK_CPUS) $(PYTHON) scripts/check_masks.py --start $(METAL_BASE)/oaken_ha.gds \
	--lyt $(FLOW_PLATFORM)/KLayout/asap7.lyt --changeable V1 M2 V2 M3 V3 M4

.PHONY: check-masks check-masks-case

check-masks:
	@mkdir -p $(METAL_DIR)/checks
	@$(CHECK_MASKS) --final $(METAL_LAYOUT)/oaken_ha.gds > $(METAL_DIR)/checks/masks.txt; status=$$?; \
	tail -n 1 $(METAL_DIR)/checks/masks.txt; exit $$status

check-masks-case:
	@mkdir -p $(METAL_DIR)/checks/cases
	@$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		layout.top_cell().shapes(layout.layer(19, 0)).insert(db.DBox(34.70, 12.80, 34.718, 12.818)); \
		layout.write(sys.argv[2])' $(METAL_LAYOUT)/oaken_ha.gds $(METAL_DIR)/checks/cases/m1_added.gds
	@$(CHECK_MASKS) --final $(METAL_DIR)/checks/cases/m1_added.gds > $(METAL_DIR)/checks/cases/m1_added.txt; \
	$(call expect_fault,an M1 square added beside a new via,$(METAL_DIR)/checks/cases/m1_added.txt,held layers differ: 19/0 M1)

ifeq ($(GRADE),metal)
BENCH_EXTRA_RUNS = strict:10 grant_order:11 reset_wake:12 full_seen:13
BENCH_EXTRA_NETLIST_RUNS = full_seen:13
endif

# test=full_seen must fail on release 1.5's RTL, whose STATUS bit 3 reads 0, with release 1.5.1's bench.
FULL_SEEN_CASE_DIR = $(CHECKS_DIR)/cases/full_seen

.PHONY: check-full-seen-case

check-full-seen-case: $(METAL_DIR)/design.json
	$(call need_simulator,full_seen_case)
	@rm -rf $(FULL_SEEN_CASE_DIR)
	@mkdir -p $(FULL_SEEN_CASE_DIR)
	@cp -r $(METAL_DIR)/src $(FULL_SEEN_CASE_DIR)/src
	@patch -R -d $(FULL_SEEN_CASE_DIR)/src -p1 --quiet --no-backup-if-mismatch < metal/rtl.patch
	@python3 -c 'import json; d = json.load(open("$(METAL_DIR)/design.json")); \
		print("\n".join(d["files"] + d["bench"]["files"]))' \
		| sed 's|^$(METAL_DIR)/src/|$(FULL_SEEN_CASE_DIR)/src/|' > $(FULL_SEEN_CASE_DIR)/sources.f
	@python3 scripts/gate_models.py $$(grep '/rtl/' $(FULL_SEEN_CASE_DIR)/sources.f) -o $(FULL_SEEN_CASE_DIR)/cells.v
	@{ echo $(FULL_SEEN_CASE_DIR)/cells.v; cat $(FULL_SEEN_CASE_DIR)/sources.f; } > $(FULL_SEEN_CASE_DIR)/files.f
	@{ $(CHECK_RUN) $(subst {files},$(FULL_SEEN_CASE_DIR)/files.f,$(subst {top},oaken_ha_tb,$(SIM_RUN))) \
		+test=full_seen +seed=13 +period_ns=1.111 > $(FULL_SEEN_CASE_DIR)/simulator.log 2>&1; \
		test "$$(tail -n 1 $(FULL_SEEN_CASE_DIR)/simulator.log)" = "BENCH PASS"; } || (exit 1); \
	$(call expect_fault,STATUS.FULL_SEEN on the RTL of release 1.5,$(FULL_SEEN_CASE_DIR)/simulator.log,FULL_SEEN reads 0)

# STATUS.FULL_SEEN's set, clear, reset and priority, proved on the patched register file by k-induction
# (tests/formal/full_seen.sv). The bench cannot tell the set's priority over a clear at the block's ports.
# The equivalence check carries the proof from the RTL to the changed netlist. Its case swaps the priority.
FULL_SEEN_PROOF_FILES = rtl/oaken_pkg.sv rtl/oaken_clock_gate.sv rtl/oaken_register_file.sv
full_seen_proof = rm -rf $(2); mkdir -p $(2); \
	{ printf '[options]\nmode prove\ndepth 4\n\n[engines]\nsmtbmc z3\n\n[script]\n'; \
	  printf 'read_slang --top oaken_register_file %s clock_gate_cell.sv full_seen.sv\n' '$(notdir $(FULL_SEEN_PROOF_FILES))'; \
	  printf 'prep -top oaken_register_file\n\n[files]\n'; \
	  for file in $(FULL_SEEN_PROOF_FILES); do echo $(abspath $(1))/$$file; done; \
	  echo $(abspath tests/formal/clock_gate_cell.sv); echo $(abspath tests/formal/full_seen.sv); } > $(2)/full_seen.sby; \
	cd $(2) && sby -f -d run full_seen.sby > proof.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' proof.log; then echo "CHECK full_seen_proof: PASS"; exit 0; fi; \
	grep 'failed assertion\|DONE\|ERROR' proof.log; echo "CHECK full_seen_proof: FAIL ($(2)/proof.log)"; exit 1

# It runs on the sources of the part that FULL_SEEN_DIR names, release 1.5.1's unless the part sets another.
FULL_SEEN_DIR ?= $(METAL_DIR)

.PHONY: check-full-seen-proof check-full-seen-proof-case

check-full-seen-proof: $(FULL_SEEN_DIR)/design.json
	@$(call full_seen_proof,$(FULL_SEEN_DIR)/src,$(FULL_SEEN_DIR)/checks/proof)

check-full-seen-proof-case: $(FULL_SEEN_DIR)/design.json
	@rm -rf $(FULL_SEEN_DIR)/checks/cases/proof
	@mkdir -p $(FULL_SEEN_DIR)/checks/cases/proof
	@cp -r $(FULL_SEEN_DIR)/src $(FULL_SEEN_DIR)/checks/cases/proof/src
	@patch -d $(FULL_SEEN_DIR)/checks/cases/proof/src -p1 --quiet --no-backup-if-mismatch < tests/cases/full_seen_clear_wins.patch
	@( $(call full_seen_proof,$(FULL_SEEN_DIR)/checks/cases/proof/src,$(FULL_SEEN_DIR)/checks/cases/proof/run) ) \
		> $(FULL_SEEN_DIR)/checks/cases/proof/check.txt 2>&1; \
	$(call expect_fault,STATUS.FULL_SEEN with the clear winning,$(FULL_SEEN_DIR)/checks/cases/proof/check.txt,failed assertion)
