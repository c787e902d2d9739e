# routed top of the block's LEF abstract
# The top holds the block as its one instance and a port facing each signal pin, on the pin's layer and
# joined to it by a net, so that routing proves that the top can reach every pin.
set kit $::env(KIT_DIR)
set out $::env(OUT_DIR)
file mkdir $out
read_lef [lindex [glob $kit/lef/asap7_tech_*.lef] 0]
read_lef $::env(BLOCK_LEF)

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster oaken_ha]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip oaken_ha_top]
set dbu [$tech getDbUnitsPerMicron]

# outline
# The margin is 12 tracks of M5 and 9 of M6, so the block's pins stay on the top's tracks.
set margin [expr {round(0.576 * $dbu)}]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $width $height]
set block_inst [odb::dbInst_create $block $master u_block]
$block_inst setLocation $margin $margin
$block_inst setPlacementStatus FIRM

# tracks
# M5 and M6 tracks run through the block's pins, the other layers keep the technology's pitch.
proc pin_box {mterm} {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                return $box
            }
        }
    }
    return ""
}

foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > 7} {
        continue
    }
    set pitch [$layer getPitch]
    set offset [expr {$pitch / 2}]
    foreach mterm [$master getMTerms] {
        set box [pin_box $mterm]
        if {$box ne "" && [$box getTechLayer] eq $layer} {
            if {[$layer getDirection] eq "VERTICAL"} {
                set center [expr {$margin + ([$box xMin] + [$box xMax]) / 2}]
            } else {
                set center [expr {$margin + ([$box yMin] + [$box yMax]) / 2}]
            }
            set offset [expr {$center % $pitch}]
            break
        }
    }
    set grid [odb::dbTrackGrid_create $block $layer]
    $grid addGridPatternX $offset [expr {($width - $offset) / $pitch + 1}] $pitch
    $grid addGridPatternY $offset [expr {($height - $offset) / $pitch + 1}] $pitch
}

# ports and nets
# Each port has the pin's own shape, moved to the top's edge along the pin's normal.
set ports 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set box [pin_box $mterm]
    set layer [$box getTechLayer]
    set x0 [expr {[$box xMin] + $margin}]
    set y0 [expr {[$box yMin] + $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {[$box yMin] == 0} {
        set y1 [expr {$y1 - $y0}]
        set y0 0
    } elseif {[$box yMax] == [$master getHeight]} {
        set y0 [expr {$height - ($y1 - $y0)}]
        set y1 $height
    } elseif {[$box xMin] == 0} {
        set x1 [expr {$x1 - $x0}]
        set x0 0
    } elseif {[$box xMax] == [$master getWidth]} {
        set x0 [expr {$width - ($x1 - $x0)}]
        set x1 $width
    } else {
        error "top: pin $name is not on the block's edge"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType [$mterm getSigType]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    [$block_inst findITerm $name] connect $net
    incr ports
}
puts "top: $ports ports, die [expr {double($width) / $dbu}] by [expr {double($height) / $dbu}] um"

# routing
# A failure of either router is written down and the session goes on, so that the wiring check reads
# what was routed.
set_routing_layers -signal M2-M7
set start [clock seconds]
set failures {}
if {[catch {global_route -congestion_report_file $out/congestion.rpt -verbose} message]} {
    lappend failures "global route: $message"
} elseif {[catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]} {
    lappend failures "detailed route: $message"
}
puts "top: routing took [expr {[clock seconds] - $start}] s"
foreach failure $failures {
    puts "top: $failure"
}
set file [open $out/failures.txt w]
puts -nonewline $file [join $failures \n]
close $file
write_def $out/oaken_ha_top.def
