set ::clock_tree_built 1
source flow/handoff_setup.tcl
file mkdir [file dirname $::env(OUT_SDC)]

# Port budgets count from the register nearest the mean clock arrival, so the wires must be in place
# before the constraints are read.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_mode_constraints $::env(MODE_SDC)

write_sdc $::env(OUT_SDC)
