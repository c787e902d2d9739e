source flow/setup.tcl
set block [ord::get_db_block]

# pass-through stages
# Stage 1 registers are kept in the west strip and stage 2 along the east edge, so the bus
# crosses the die once, between them. They are found from the ports, not by name.
proc region_of {name boxes registers} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach {x0 y0 x1 y1} $boxes {
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach register $registers {
        $group addInst [$block findInst [get_full_name $register]]
    }
    puts "place: [llength $registers] registers in region $name"
}
set stage1 [get_cells -of_objects [get_fanout -from [get_ports {pt_in[*]}] -endpoints_only -levels 2]]
set stage2 [get_cells -of_objects [get_fanin -to [get_ports {pt_out[*]}] -startpoints_only -levels 2]]
set dbu [$block getDefUnits]
set core [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] xMax]] {expr {double($value) / $dbu}}]
lassign [macro_field] field_x0 field_y0 field_x1 field_y1
region_of west_strip [list [lindex $core 0] [expr {$field_y0 - 2}] [expr {$field_x0 - 1.1}] [expr {$field_y1 + 2}]] $stage1
region_of east_edge [list [expr {[lindex $core 1] - 9}] [expr {$field_y0 - 4}] [lindex $core 1] [expr {$field_y1 + 4}]] $stage2

# memory clock gates
# Where the memory clocks are gated, each gate and its buffer are kept in a region on the pins' side of
# their macros, beside the middle of the clock pins that they drive, so that the gated clock runs along
# its column from the middle. The region starts 1.5 um from the pins, outside the macros' halo. The two
# gates of the next-pointer macro share one region, since its two clock pins lie 0.1 um apart.
source flow/memory_clocks.tcl
set regions [dict create]
foreach entry [memory_clock_gates] {
    set macros [lsort -unique [lmap iterm [dict get $entry pins] {[$iterm getInst] getName}]]
    dict lappend regions $macros $entry
}
set count 0
dict for {macros entries} $regions {
    set pins {}
    set cells {}
    foreach entry $entries {
        lappend pins {*}[dict get $entry pins]
        lappend cells [dict get $entry gate] [dict get $entry buffer]
    }
    lassign [memory_pins_middle $pins] x y side
    set near [expr {$x + 1.5 * $side}]
    set far [expr {$x + 5.5 * $side}]
    set region [odb::dbRegion_create $block "memory_clock_$count"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round(min($near, $far) * $dbu)}] [expr {round(($y - 1.5) * $dbu)}] \
        [expr {round(max($near, $far) * $dbu)}] [expr {round(($y + 1.5) * $dbu)}]
    set group [odb::dbGroup_create $region "memory_clock_$count"]
    foreach cell $cells {
        $group addInst $cell
    }
    puts [format "place: %d gates and buffers in region memory_clock_%d at %.1f %.1f um, for %d clock pins of %s" \
        [llength $cells] $count [expr {($near + $far) / 2}] $y [llength $pins] [join $macros ", "]]
    incr count
}

# global placement at the real clock, clocks ideal
global_placement -timing_driven -density 0.65
check_supplies

file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/oaken_ha.odb
