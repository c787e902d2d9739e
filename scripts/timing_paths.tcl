# worst setup path of each endpoint at the slow corner, functional mode, for scripts/path_classes.py
# IN_DB a stage's database, ROUTED 1 for extracted wires and the built tree, TREE 1 (optional) for the
# built tree with wires estimated from placement, SLACK_MAX in ps
set corners {slow}
set tree [expr {[info exists ::env(TREE)] && $::env(TREE)}]
if {$::env(ROUTED) || $tree} {
    set ::clock_tree_built 1
}
source flow/setup.tcl
if {$::env(ROUTED)} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    read_constraints
} elseif {$tree} {
    read_constraints
    estimate_parasitics -placement
} else {
    estimate_parasitics -placement
}

proc point {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    set inst [$pin instance]
    return "[get_full_name $pin]:[get_property [get_lib_cells -of_objects $inst] name]"
}

set out [open $::env(OUT_FILE) w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(SLACK_MAX)] {
    set clocks {}
    foreach clock [list [$path startpoint_clock] [$path endpoint_clock]] {
        lappend clocks [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
    }
    set start [$path startpoint]
    if {![$start is_top_level_port]} {
        set start [lindex [get_pins -of_objects [$start instance] -filter "direction == output"] 0]
    }
    puts $out [format "%.1f %s %s %s -> %s" [expr {[$path slack] * 1e12}] {*}$clocks [point $start] \
        [point [$path endpoint]]]
}
close $out
