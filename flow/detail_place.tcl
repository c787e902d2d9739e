source flow/setup.tcl
set block [ord::get_db_block]

# electrical repair
# scan_en is held low by case analysis in functional mode, and repair leaves a constant net
# unbuffered. The case is lifted while its 17,000 loads get a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement
improve_placement
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/oaken_ha.odb
write_def $::env(OUT_DIR)/oaken_ha.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(OUT_DIR)/oaken_ha.placed.v

# timing at the slow corner, clocks ideal
set reports $::env(OUT_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
with_output_to_variable summary {
    report_wns
    report_tns
    report_worst_slack -min
    report_design_area
}
puts -nonewline $summary

# congestion, from a global route that is not kept
with_output_to_variable routes {
    global_route -allow_congestion -verbose
}
set routing [open $reports/global_route.txt w]
puts -nonewline $routing $routes
close $routing
if {![regexp -line {^Total\s+[0-9]+\s+[0-9]+\s+([0-9.]+)%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)} $routes -> usage overflow]} {
    error "place: the global route printed no congestion table"
}
append summary "global route: overflow $overflow, usage $usage%\n"

# cells by kind
set kinds [dict create flops 0 clock_gates 0 buffers 0 inverters 0 hold_buffers 0 taps_and_end_caps 0 logic 0 macros 0]
foreach inst [$block getInsts] {
    switch -glob -- [[$inst getMaster] getName] {
        SDFH* - DFF* {dict incr kinds flops}
        ICG* {dict incr kinds clock_gates}
        BUF* {dict incr kinds buffers}
        INV* {dict incr kinds inverters}
        HB* {dict incr kinds hold_buffers}
        TAPCELL* {dict incr kinds taps_and_end_caps}
        fake* {dict incr kinds macros}
        default {dict incr kinds logic}
    }
}

# fill by region
# Regions follow the floorplan. The fill is cell and tap area over the room left by macros and their halos.
proc fill {name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0.0
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {min($x1 * $dbu, [$box xMax]) - max($x0 * $dbu, [$box xMin])}]
        set dy [expr {min($y1 * $dbu, [$box yMax]) - max($y0 * $dbu, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set rows [expr {$rows + double($dx) * $dy / $dbu / $dbu}]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cells [expr {$cells + double([$box dx]) * [$box dy] / $dbu / $dbu}]
        }
    }
    return [format "%-14s %8.0f %8.0f %6.1f%%" $name $cells $rows [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}]]
}

# regions, from the macro field as placed
set dbu [$block getDefUnits]
lassign [macro_field] field_x0 field_y0 field_x1 field_y1
set lefts {}
set rights {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        lappend lefts [expr {double([[$inst getBBox] xMin]) / $dbu}]
        lappend rights [expr {double([[$inst getBBox] xMax]) / $dbu}]
    }
}
set lefts [lsort -real -unique $lefts]
set rights [lsort -real -unique $rights]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

set stats [open $reports/summary.txt w]
puts $stats "instances by kind"
dict for {kind count} $kinds {
    puts $stats [format "  %-18s %7d" $kind $count]
}
puts $stats [format "  %-18s %7d" total [llength [$block getInsts]]]
puts $stats ""
puts $stats "fill by region (cell um2, row um2, fill)"
puts $stats "  [fill {east core} $field_x1 0.0 $die_x1 $die_y1]"
puts $stats "  [fill {south strip} 0.0 0.0 $field_x1 $field_y0]"
puts $stats "  [fill {north strip} 0.0 $field_y1 $field_x1 $die_y1]"
puts $stats "  [fill {west strip} 0.0 $field_y0 $field_x0 $field_y1]"
puts $stats "  [fill {channel 1} [lindex $rights 0] $field_y0 [lindex $lefts 1] $field_y1]"
puts $stats "  [fill {channel 2} [lindex $rights 2] $field_y0 [lindex $lefts 3] $field_y1]"
puts $stats ""
puts -nonewline $stats $summary
close $stats
