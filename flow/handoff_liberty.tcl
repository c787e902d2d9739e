set ::clock_tree_built 1
source flow/handoff_setup.tcl
# The build's timer settings for the models, so that each gate is timed as the sign-off times it. The
# build names the file; a session without it stops, since its models would not match the sign-off.
if {![info exists ::env(TIMER_SETUP)] || ![file exists $::env(TIMER_SETUP)]} {
    error "handoff: TIMER_SETUP does not name the timer settings of the timing models"
}
source $::env(TIMER_SETUP)
set name [string tolower $corner]
file mkdir $::env(OUT_DIR)/spef $::env(OUT_DIR)/lib

# parasitics
# ASAP7 has one set of extraction rules, so the corners share the wires and differ in the cells.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/spef/oaken_ha_$name.spef

# The SPEF is read after the constraints, so that the port loads are timed with it.
read_mode_constraints $::env(MODEL_SDC)
read_spef $::env(OUT_DIR)/spef/oaken_ha_$name.spef

# timing model of the block
write_timing_model -library_name oaken_ha_$name -cell_name oaken_ha $::env(OUT_DIR)/lib/oaken_ha_$name.lib
