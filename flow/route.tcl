set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/timing.tcl
set_extraction_rules_file $::env(RCX_RULES)
free_scan_enable
set reports $::env(OUT_DIR)/reports
file mkdir $reports
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# global route
# A route that overflows stops the stage here, before detailed routing.
with_output_to_variable routes {
    global_route -congestion_report_file $reports/congestion.rpt -verbose
}
puts -nonewline $routes
set routing [open $reports/global_route.txt w]
puts -nonewline $routing $routes
close $routing
if {![regexp -line {^Total\s+[0-9]+\s+[0-9]+\s+([0-9.]+)%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)} $routes -> usage overflow]} {
    error "route: the global route printed no congestion table"
}
puts "route: global route overflow $overflow, usage $usage%"
if {$overflow > 0} {
    error "route: global route overflows by $overflow"
}

# repair on global routes
estimate_parasitics -global_routing
if {[info exists ::env(PORT_REFERENCE_WIRES)] && $::env(PORT_REFERENCE_WIRES) ne ""} {
    read_constraints
    free_scan_enable
    puts "route: port budgets from [get_full_name [lindex [at_mean_arrival clk_core] 3]] on global routes"
}
puts "route: at global route"
puts [corner_slacks]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: repaired at global route"
puts [corner_slacks]

# detailed route, signals on M2 to M7
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# repair on extracted wires
# The delay cells are freed for its hold repair, as at the clock tree. Where the build sets PORT_REFERENCE_WIRES,
# the port budgets are taken again from the extracted wires first.
if {[info exists ::env(PORT_REFERENCE_WIRES)] && $::env(PORT_REFERENCE_WIRES) ne ""} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    read_constraints
    free_scan_enable
    puts "route: port budgets from [get_full_name [lindex [at_mean_arrival clk_core] 3]] on extracted wires"
}
unset_dont_use $delay_cells
repair_routed_timing \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -setup_margin 0 \
    -hold_margin 10 \
    -route_args [list -output_drc $reports/repair_drc.rpt]
set_dont_use $delay_cells

# fill
# Filler cells alone fill the rows, in each threshold voltage that the cells beside a gap use. Decap
# cells carry M1 shapes of their own that wires routed over them would meet.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# wiring and rules
# The kit has no antenna rules, so there is nothing to repair and the check reports none.
set antennas [check_antennas -report_file $reports/antenna.txt]
set faults [check_wiring]
drt::check_drc -output_file $reports/drc.rpt
set markers [regexp -all -line {^\s*violation type} [exec cat $reports/drc.rpt]]
puts "route: $antennas antenna violations, $faults wiring faults, $markers rule markers"

# Markers and faults that remain are left to the sign-off's routing check, which reports each.
write_db $::env(OUT_DIR)/oaken_ha.odb

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
write_reports route
