# the derivative's full-mask revision (release 1.6)
# Its RTL and bench are release 1.5.1's: the derivative's patches, then STATUS.FULL_SEEN (metal/rtl.patch) and
# its test (metal/tb.patch), now synthesized and laid out on all layers. The layout is built in release 1.4's
# outline and pins with release 1.5's spare clusters. Four settings of the tree stage answer the causes traced
# on release 1.5 (FLOW_ENABLE_SLEW_PS, FLOW_SUCCESSOR_JOIN, FLOW_MEMORY_LEAD_FROM, FLOW_PASSTHROUGH_BALANCE).
# The control build (GRADE=rev-control) takes the revision's netlist through the same flow with the four off,
# so that each fix is told from the spread of a rebuild. It is no release.

REVISION_DIR = $(BUILD)/rev
REVISION_PATCHES = $(METAL_PATCHES)

.PHONY: revision-source

revision-source: $(REVISION_DIR)/design.json

$(REVISION_DIR)/design.json: $(ECO_DIR)/design.json scripts/grade_design.py FORCE
	$(call lp_copy,$(REVISION_DIR),$(REVISION_PATCHES),--add-file $(REVISION_DIR)/src/rtl/oaken_clock_buffer.sv $(REVISION_DIR)/src/rtl/oaken_clock_gate.sv)

# The drop-in's pins are release 1.4's, which is built first where it is missing. The control's netlist is
# the revision's.
ifneq ($(filter rev rev-control,$(GRADE)),)
$(FLOW_PIN_DEF):
	$(MAKE) final GRADE=128
endif

ifeq ($(GRADE),rev-control)
$(FLOW_NETLIST):
	$(MAKE) synth GRADE=rev
endif
