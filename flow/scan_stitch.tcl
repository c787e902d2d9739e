source flow/setup.tcl
set block [ord::get_db_block]

# A chain's half runs through its flops in bands of eight rows, turning at each band.
proc serpentine {flops upward} {
    set band [expr {round(2.16 * [[ord::get_db_block] getDefUnits])}]
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set bands [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set bands [lreverse $bands]
    }
    set order {}
    set eastward 1
    foreach row $bands {
        set members [lsort -integer -index 1 [dict get $rows $row]]
        lappend order {*}[expr {$eastward ? $members : [lreverse $members]}]
        set eastward [expr {!$eastward}]
    }
    return $order
}

# A chain runs up the west half of its slab and down the east half, so that it starts and
# ends at the south edge, where its ports are.
proc loop_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set west [serpentine [lrange $flops 0 [expr {$half - 1}]] 1]
    set east [serpentine [lrange $flops $half end] 0]
    return [concat $west $east]
}

# A first stage is the stage_q[0] flop of a synchronizer wrapper, or any flop whose data input
# is reached from a flop of the other clock.
proc first_stage {inst clock domain} {
    if {[regexp {_sync\.stage_q\\?\[0\\?\]} [$inst getName]]} {
        return 1
    }
    foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -only_cells] {
        set name [get_full_name $start]
        if {[dict exists $domain $name] && [dict get $domain $name] ne $clock} {
            return 1
        }
    }
    return 0
}

proc unused {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

# A scan port moves along the south edge to the free M5 track nearest its chain's end,
# two tracks clear of any other pin.
proc move_port {name x} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set edge [[$block getDieArea] yMin]
    set taken {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {[$bterm getName] ne $name && [$box yMin] == $edge} {
            lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set core [$block getCoreArea]
    set tracks {}
    foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
        if {$track >= [$core xMin] && $track <= [$core xMax]} {
            lappend tracks $track
        }
    }
    set tracks [lsort -integer $tracks]
    set start 0
    while {$start < [llength $tracks] - 1 && [lindex $tracks $start] < $x} {
        incr start
    }
    set clear [expr {round(0.1 * $dbu)}]
    for {set step 0} {$step < [llength $tracks]} {incr step} {
        foreach index [list [expr {$start + $step}] [expr {$start - $step}]] {
            set track [lindex $tracks $index]
            if {$index < 0 || $track eq ""} {
                continue
            }
            set free 1
            foreach other $taken {
                if {abs($other - $track) < $clear} {
                    set free 0
                    break
                }
            }
            if {$free} {
                place_pin -pin_name $name -layer M5 -force_to_die_boundary \
                    -location [list [expr {double($track) / $dbu}] [expr {double($edge) / $dbu}]]
                return
            }
        }
    }
    error "scan_stitch: no free M5 track on the south edge for $name"
}

# scan flip-flops by clock
# Chains never mix clocks. Chains 0 to 14 share the clk_core flops evenly, chain 15 takes every clk_fab flop.
set domain [dict create]
foreach clock {clk_core clk_fab} {
    foreach register [all_registers -clock $clock -cells] {
        if {![string match SDFH* [get_property $register ref_name]]} {
            continue
        }
        set name [get_full_name $register]
        if {[dict exists $domain $name]} {
            error "scan_stitch: $name is clocked by both clocks"
        }
        dict set domain $name $clock
    }
}
set flops [dict create clk_core {} clk_fab {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [get_full_name [get_cells [$inst getName]]]
    if {![dict exists $domain $name]} {
        error "scan_stitch: $name is on no clock"
    }
    set box [$inst getBBox]
    dict lappend flops [dict get $domain $name] \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains by location
# The clk_core flops are cut into 15 slabs of equal count from west to east.
set chains {}
set core [lsort -integer -index 1 [dict get $flops clk_core]]
set count [llength $core]
set start 0
for {set chain 0} {$chain < 15} {incr chain} {
    set size [expr {$count / 15 + ($chain < $count % 15 ? 1 : 0)}]
    lappend chains [loop_order [lrange $core $start [expr {$start + $size - 1}]]]
    incr start $size
}
lappend chains [loop_order [dict get $flops clk_fab]]

# chain ends
# No chain may end on the first stage of a synchronizer, whose output would then reach a port.
# The last flop that is no first stage moves to the end.
for {set chain 0} {$chain < 16} {incr chain} {
    set order [lindex $chains $chain]
    set clock [expr {$chain < 15 ? "clk_core" : "clk_fab"}]
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [first_stage [lindex $order $last 0] $clock $domain]} {
        incr last -1
    }
    if {$last < 0} {
        error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    lset chains $chain [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# stitching
# SDFH has only QN, so each flop shifts the inverse of what it took and the chains invert.
file mkdir $::env(OUT_DIR)
set listing [open $::env(OUT_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tclock\tinstance"
for {set chain 0} {$chain < 16} {incr chain} {
    set order [lindex $chains $chain]
    set clock [expr {$chain < 15 ? "clk_core" : "clk_fab"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set previous [$bterm getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $bterm connect $previous
    }
    set position 0
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $listing "$chain\t$position\t$clock\t[get_full_name [get_cells [$inst getName]]]"
        incr position
    }

    # The scan output is tied low until now. Its tie cell and the buffers behind it go once they
    # drive nothing else, and the port joins the last flop.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    $bterm disconnect
    while {[unused $net]} {
        set drivers [$net getITerms]
        odb::dbNet_destroy $net
        set net "NULL"
        foreach iterm $drivers {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match TIELO* $master]} {
                odb::dbInst_destroy $inst
            } elseif {[string match BUF* $master]} {
                set net [[$inst findITerm A] getNet]
                odb::dbInst_destroy $inst
            } else {
                error "scan_stitch: scan_out\[$chain\] is driven by [$inst getName] ($master), not tied low"
            }
        }
    }
    $bterm connect $previous

    # Pins taken from a released layout stay where they are.
    if {![info exists ::env(PIN_DEF)] || $::env(PIN_DEF) eq ""} {
        move_port "scan_in\[$chain\]" [lindex $order 0 1]
        move_port "scan_out\[$chain\]" [lindex $order end 1]
    }
    puts [format "scan_stitch: chain %2d, %s, %d flops" $chain $clock [llength $order]]
}
close $listing

# balance
set sizes [lmap order [lrange $chains 0 14] {llength $order}]
set longest [tcl::mathfunc::max {*}$sizes]
set shortest [tcl::mathfunc::min {*}$sizes]
if {$longest > 1.05 * $shortest} {
    error "scan_stitch: core chains run from $shortest to $longest flops, over 5% apart"
}

# placement goes on with the chains wired
global_placement -timing_driven -incremental -density 0.65
check_supplies

write_db $::env(OUT_DIR)/oaken_ha.odb
