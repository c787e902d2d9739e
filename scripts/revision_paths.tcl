# setup paths that the revision's fixes move, and the three that come near its goal, at both corners
# IN_DB a stage's database from the tree on, ROUTED 1 for extracted wires, else estimated from placement;
# OUT_FILE the report
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/timing.tcl
if {$::env(ROUTED)} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
    set_extraction_rules_file $::env(RCX_RULES)
    estimate_parasitics -placement
}
read_constraints
free_scan_enable

set macros [get_cells -filter "ref_name =~ fakeram7*" *]
set groups [list \
    "egress gate enable" [list -to [get_pins u_egress.u_out_gate.u_cell/ENA]] \
    "egr_ready to u_egress.count_q\[2\]" [list -from [get_ports egr_ready] -to [get_pins {u_egress.count_q[2]$_DFF_P_/D}]] \
    "counter carry, g_counter\[3\]" [list -from [get_pins {u_control.u_register_file.g_counter[3].count_q[1]*/CLK}] \
        -to [get_pins {u_control.u_register_file.g_counter[3].count_q[31]*/D}]] \
    "buffer read address" [list -to [get_pins -of_objects $macros -filter "name =~ addr_in*"]] \
    "buffer ce_in" [list -to [get_pins -of_objects $macros -filter "name == ce_in"]] \
    "bank gate enables" [list -to [get_pins u_buffers.g_bank*.g_column*.u_gate.u_cell/ENA]] \
    "pt_out" [list -to [get_ports pt_out*]] \
    "any" {}]

set out [open $::env(OUT_FILE) w]
puts $out "setup slack (ps), functional mode, [expr {$::env(ROUTED) ? {extracted wires} : {wires estimated from placement}}]"
foreach {name points} $groups {
    set line [format "%-40s" $name]
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay max -scene $corner {*}$points]
        if {[llength $paths] == 0} {
            error "paths: no path for $name in $corner"
        }
        set path [lindex [lsort -real -index 0 [lmap path $paths {list [$path slack] $path}]] 0 1]
        append line [format " %8.1f" [expr {[$path slack] * 1e12}]]
        if {$corner eq "slow"} {
            set end [get_full_name [$path endpoint]]
        }
    }
    puts $out "$line  $end"
}
close $out

# the egress gate's path, stage by stage
report_checks -path_delay max -scene slow -to [get_pins u_egress.u_out_gate.u_cell/ENA] -fields {slew cap fanout} \
    -digits 1 > $::env(OUT_FILE).egress
