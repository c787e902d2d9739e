set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/timing.tcl
free_scan_enable

# hand-off views of the layout
# The database and the DEF are written before extraction, which drops the router's patches.
file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/oaken_ha.odb
write_def $::env(OUT_DIR)/oaken_ha.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $::env(OUT_DIR)/oaken_ha.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
write_reports final
