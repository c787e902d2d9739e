set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# pins of a released layout
# A grade that takes the slot of a released layout takes its signal pins from that layout's DEF, each
# with its layer, shape and placement status, in place of the pin plan below.
proc copy_pins {def_file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set source [open $def_file]
    set section 0
    set pins {}
    set name ""
    while {[gets $source line] >= 0} {
        if {[regexp {^PINS } $line]} {
            set section 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {$section} {
            if {[regexp {^\s*- (\S+) } $line -> name]} {
                set special [regexp {\+ SPECIAL} $line]
                set shapes {}
            } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
                lappend shapes [list $layer $x0 $y0 $x1 $y1]
            } elseif {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
                if {!$special} {
                    if {$orient ne "N" || [llength $shapes] != 1} {
                        error "pins: $name in $def_file has [llength $shapes] shapes and orientation $orient"
                    }
                    lappend pins [list $name $status $x $y {*}[lindex $shapes 0]]
                }
            }
        }
    }
    close $source
    set count 0
    foreach pin $pins {
        lassign $pin name status x y layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $name of $def_file is no port of the design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
            [expr {$x + $x1}] [expr {$y + $y1}]
        # DEF's FIXED is the database's FIRM
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        incr count
    }
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$count != $signals} {
        error "pins: $def_file places $count of $signals signal pins"
    }
    puts "pins: $count signal pins as placed in $def_file"
}

if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
    copy_pins $::env(PIN_DEF)
} else {
    # pass-through, west to east on M6
    # The bus crosses the macro field on M6, so its pins take free M6 tracks between the supply straps,
    # spread over the field's height. pt_out[i] stands level with pt_in[i].
    set m6 [$tech findLayer M6]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $m6} {
                    lappend straps [$wire yMin] [$wire yMax]
                }
            }
        }
    }
    set clearance [expr {round(0.1 * $dbu)}]
    lassign [macro_field] field_x0 field_y0 field_x1 field_y1
    set free {}
    foreach y [[$block findTrackGrid $m6] getGridY] {
        if {$y < round($field_y0 * $dbu) || $y > round($field_y1 * $dbu)} {
            continue
        }
        set blocked 0
        foreach {low high} $straps {
            if {$y > $low - $clearance && $y < $high + $clearance} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend free $y
        }
    }
    set width [llength [get_ports {pt_in[*]}]]
    if {[llength $free] < $width} {
        error "pins: [llength $free] free M6 tracks for $width pass-through bits"
    }
    set step [expr {double([llength $free]) / $width}]
    suppress_message PPL 70
    for {set bit 0} {$bit < $width} {incr bit} {
        set y [expr {double([lindex $free [expr {int($bit * $step)}]]) / $dbu}]
        place_pin -pin_name "pt_in\[$bit\]" -layer M6 -location [list $die_x0 $y] -force_to_die_boundary
        place_pin -pin_name "pt_out\[$bit\]" -layer M6 -location [list $die_x1 $y] -force_to_die_boundary
    }

    # clock and reset of the core
    # clk_core enters at the middle of the south edge, where its tree starts.
    set middle [expr {($die_x0 + $die_x1) / 2}]
    place_pin -pin_name clk_core -layer M5 -location [list $middle $die_y0] -force_to_die_boundary
    set_io_pin_constraint -region bottom:[expr {$middle - 3}]-[expr {$middle + 3}] \
        -pin_names {rst_core_n test_mode scan_en}

    # south edge
    # Control (AHB, clk_fab) takes the west end of the south strip, ingress the rest of it.
    # Scan ports of the core chains start under the east core, which holds most flops, and are moved
    # along the edge to their chains when these are stitched.
    set field_end [expr {round($field_x1)}]
    set_io_pin_constraint -region bottom:2-27 \
        -pin_names [get_ports {ahb_* clk_fab rst_fab_n scan_in[15] scan_out[15]}]
    set_io_pin_constraint -region bottom:28-$field_end -pin_names [get_ports ing_*]
    set core_scan {}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_io_pin_constraint -region bottom:[expr {$field_end + 2}]-[expr {round($die_x1) - 2}] -pin_names $core_scan

    # north edge
    # Completions come in at the east end of the north strip, nearest the entry table.
    set_io_pin_constraint -region top:2-[expr {$field_end - 14}] -pin_names [get_ports egr_*]
    set_io_pin_constraint -region top:[expr {$field_end - 14}]-$field_end -pin_names [get_ports cpl_*]

    place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# pin sides
# Each port prefix has its own edge; a pin that lands elsewhere stops the flow.
set sides [dict create ing_ bottom ahb_ bottom scan_ bottom clk_ bottom rst_ bottom test_ bottom \
    egr_ top cpl_ top pt_in left pt_out right]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set edge [expr {$y <= $die_y0 + 0.5 ? "bottom" : $y >= $die_y1 - 0.5 ? "top" :
        $x <= $die_x0 + 0.5 ? "left" : $x >= $die_x1 - 0.5 ? "right" : "inside"}]
    set want ""
    dict for {prefix side} $sides {
        if {[string match $prefix* $name]} {
            set want $side
        }
    }
    if {$want eq ""} {
        error "pins: $name has no edge in the plan"
    }
    if {$edge ne $want} {
        error "pins: $name is on the $edge edge, not the $want edge"
    }
}
