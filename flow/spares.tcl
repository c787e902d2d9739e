source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# cells of one cluster
# Every flip-flop of the kit has only QN. NAND2 and OAI22 inputs are tied high, all others low.
set kit {
    flop     SDFHx1_ASAP7_75t_L  {D low}
    nand2_0  NAND2x1_ASAP7_75t_L {A high B high}
    nand2_1  NAND2x1_ASAP7_75t_L {A high B high}
    nor2_0   NOR2x1_ASAP7_75t_L  {A low B low}
    nor2_1   NOR2x1_ASAP7_75t_L  {A low B low}
    inv_0    INVx1_ASAP7_75t_L   {A low}
    inv_1    INVx1_ASAP7_75t_L   {A low}
    aoi22    AOI22x1_ASAP7_75t_L {A1 low A2 low B1 low B2 low}
    oai22    OAI22x1_ASAP7_75t_L {A1 high A2 high B1 high B2 high}
    xor2     XOR2x1_ASAP7_75t_L  {A low B low}
    buf      BUFx4_ASAP7_75t_L   {A low}
}

# clusters by unit
# Fixes land most often in the register file and control, the ingress classification, the list table
# and the scheduler, so those get the most. Egress and the pass-through stages get few.
# Two clusters sit beside the STATUS logic, and the AHB slave's clusters take clk_fab flops.
set plan {
    status                    2  clk_core
    u_control.u_register_file 4  clk_core
    u_control.u_ahb_slave     2  clk_fab
    u_ingress                 4  clk_core
    u_fence_epochs            1  clk_core
    u_list_table              18 clk_core
    u_scheduler               3  clk_core
    u_next_table              1  clk_core
    u_entry_table             3  clk_core
    u_completion              2  clk_core
    u_allocator               2  clk_core
    u_egress                  6  clk_core
    u_passthrough             2  clk_core
}

# keep-outs, in um: the macro field and every macro with its halo, and the regions placed so far
set halo 1.08
set keepouts {}
lassign [macro_field] field_x0 field_y0 field_x1 field_y1
lappend keepouts [list [expr {$field_x0 - $halo}] [expr {$field_y0 - $halo}] [expr {$field_x1 + $halo}] [expr {$field_y1 + $halo}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
            [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# A cluster's region is 5.4 um wide and eight rows high, on the row grid.
set width 5.4
set height 2.16
proc cluster_box {x y} {
    global width height core_box
    set y0 [expr {0.27 * round(($y - $height / 2) / 0.27)}]
    set x0 [expr {0.054 * round(($x - $width / 2) / 0.054)}]
    set x0 [expr {max($x0, [lindex $core_box 0])}]
    set y0 [expr {max($y0, [lindex $core_box 1])}]
    set x0 [expr {min($x0, [lindex $core_box 2] - $width)}]
    set y0 [expr {min($y0, [lindex $core_box 3] - $height)}]
    return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

proc clear_of {box} {
    lassign $box x0 y0 x1 y1
    foreach keepout $::keepouts {
        lassign $keepout k0 l0 k1 l1
        if {$x0 < $k1 && $x1 > $k0 && $y0 < $l1 && $y1 > $l0} {
            return 0
        }
    }
    return 1
}

# cells of a unit, as {x y} in um, outside the keep-outs
proc unit_points {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || ![string match $pattern [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[clear_of [list $x $y $x $y]]} {
            lappend points [list $x $y]
        }
    }
    return $points
}

# The points are cut in two along their wider spread, in proportion to the clusters on each side,
# until each part holds one cluster.
proc split_points {points count} {
    if {$count == 1} {
        return [list $points]
    }
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set left [expr {$count / 2}]
    set cut [expr {[llength $points] * $left / $count}]
    return [concat [split_points [lrange $points 0 [expr {$cut - 1}]] $left] \
        [split_points [lrange $points $cut end] [expr {$count - $left}]]]
}

# A cluster stands at the middle cell of its part, or at the nearest cell of the part whose region
# is clear of the keep-outs and of the clusters placed before it.
proc cluster_site {points} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set middle [expr {[llength $points] / 2}]
    set x [lindex $xs $middle]
    set y [lindex $ys $middle]
    set ranked [lsort -real -index 2 [lmap point $points {
        list {*}$point [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    }]]
    foreach point $ranked {
        set box [cluster_box [lindex $point 0] [lindex $point 1]]
        if {[clear_of $box]} {
            return $box
        }
    }
    error "spares: no clear site among [llength $points] cells"
}

# The STATUS logic is the drop flag's register with the gates of its next state.
set status_cells [get_fanin -to [get_pins u_control.u_register_file.cpl_drop_q*/D] -levels 4 -only_cells]
lappend status_cells {*}[get_cells u_control.u_register_file.cpl_drop_q*]
set status_points {}
foreach cell $status_cells {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match u_control.u_register_file.* [$inst getName]]} {
        set box [$inst getBBox]
        lappend status_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set status_x [expr {[tcl::mathop::+ {*}[lmap point $status_points {lindex $point 0}]] / [llength $status_points]}]
set status_y [expr {[tcl::mathop::+ {*}[lmap point $status_points {lindex $point 1}]] / [llength $status_points]}]
puts [format "spares: STATUS logic of %d cells at %.1f %.1f um" [llength $status_points] $status_x $status_y]

# clusters
set scan_enable [[$block findBTerm scan_en] getNet]
file mkdir $::env(OUT_DIR)
set report [open $::env(OUT_DIR)/spares.tsv w]
puts $report "cluster\tunit\tclock\tx0\ty0\tx1\ty1"
set cluster 0
set clusters {}
foreach {unit count clock} $plan {
    if {$unit eq "status"} {
        # sites on the STATUS logic's own cells, west and east of it
        set parts {}
        foreach side {-1 1} {
            set near [lsort -real -index 2 [lmap point [unit_points u_control.u_register_file.*] {
                list {*}$point [expr {hypot([lindex $point 0] - ($status_x + 3.5 * $side), [lindex $point 1] - $status_y)}]
            }]]
            lappend parts [lrange [lmap point $near {lrange $point 0 1}] 0 40]
        }
    } else {
        set parts [split_points [unit_points $unit.*] $count]
    }
    set clock_net [[$block findBTerm $clock] getNet]
    foreach points $parts {
        set name [format spare_%02d $cluster]
        set box [cluster_site $points]
        lappend keepouts $box
        lassign $box x0 y0 x1 y1

        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set group [odb::dbGroup_create $region $name]

        set high [odb::dbNet_create $block ${name}_high]
        set low [odb::dbNet_create $block ${name}_low]
        set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
        set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
        foreach {role master net} [list tie_high TIEHIx1_ASAP7_75t_L $high tie_low TIELOx1_ASAP7_75t_L $low] {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$role]
            [$inst findITerm [expr {$role eq "tie_high" ? "H" : "L"}]] connect $net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $group addInst $inst
            $inst setDoNotTouch 1
        }
        foreach {role master ties} $kit {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$role]
            dict for {pin level} $ties {
                [$inst findITerm $pin] connect [expr {$level eq "high" ? $high : $low}]
            }
            if {$role eq "flop"} {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_flop_out]
            } else {
                # The tree builder refuses a dont_touch flip-flop, so only the gates are held.
                $inst setDoNotTouch 1
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $group addInst $inst
        }
        $high setDoNotTouch 1
        $low setDoNotTouch 1
        puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $unit $clock $x0 $y0 $x1 $y1]
        lappend clusters [list $name $clock [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        incr cluster
    }
}
close $report
puts "spares: $cluster clusters of [expr {[llength $kit] / 3 + 2}] cells"

# The clusters nearest the STATUS logic must have clk_core flip-flops within 10 um.
set near 0
foreach entry $clusters {
    lassign $entry name clock x y
    if {$clock eq "clk_core" && hypot($x - $status_x, $y - $status_y) <= 10.0} {
        incr near
    }
}
if {$near < 2} {
    error "spares: $near clk_core clusters within 10 um of the STATUS logic"
}
global_connect
check_supplies

write_db $::env(OUT_DIR)/oaken_ha.odb
