source flow/setup.tcl
check_constrained

# outline
# The die's width and height (DIE_UM) are set for each part by the build, at 52% of its first scan netlist,
# counting cells, taps and macros, about 1.30 to 1. The first scan netlist at NUM_LISTS = 64 (12,548 flops)
# needs 27,928 um2 of core: a core of 3530 sites by 543 rows, 190.62 by 146.61 um, in a die of 192.78 by
# 148.77 um. The core keeps 1.08 um to the die edge on every side and must be whole sites and rows.
lassign $::env(DIE_UM) die_width die_height
set core_margin 1.08
foreach {size step name} [list [expr {$die_width - 2 * $core_margin}] 0.054 sites \
        [expr {$die_height - 2 * $core_margin}] 0.270 rows] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "floorplan: a core of $size um is no whole number of $name"
    }
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [format %.3f [expr {$die_width - $core_margin}]] \
        [format %.3f [expr {$die_height - $core_margin}]]]
puts [format "floorplan: die %.2f by %.2f um" $die_width $die_height]

# tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/macros.tcl

# taps and end caps
# Rows stop one macro halo short of each macro, which keeps the keep-out free of cells.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

source flow/pdn.tcl
source flow/pins.tcl

# utilization, counting cells, taps and macros over the core
# Each SDFH is 0.270 um wider than the DFFHQN of the same drive, and both are one row of 0.270 um.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set used 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}
set scan [expr {$used + $flops * 0.270 * 0.270}]
puts [format "floorplan: %.1f%% of a %.0f um2 core, %.1f%% once %d flops are swapped to scan" \
    [expr {100.0 * $used / $core_area}] $core_area [expr {100.0 * $scan / $core_area}] $flops]
puts [format "floorplan: 52%% needs a core of %.0f um2" [expr {$scan / 0.52}]]

file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/oaken_ha.odb
