read_db $::env(IN_DB)
set block [ord::get_db_block]
set out $::env(OUT_DIR)
file mkdir $out/verilog $out/def $out/lef

# netlists and DEF
# Physical-only cells are the masters without a signal pin, the taps and fill of this layout.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
puts "views: physical-only cells [lsort $physical]"
write_verilog -remove_cells $physical $out/verilog/oaken_ha.v
write_verilog $out/verilog/oaken_ha_physical.v
write_def $out/def/oaken_ha.def

# LEF abstract
# M1 to M7 are closed over the die but for an opening at each signal pin, so the top reaches the block
# only at its edge pins. An opening runs from the die's edge past the pin's inner end and clears the pin
# on its sides and at that end by the spacing that the layer asks between a wire and a wide shape, since
# the router takes an obstruction as wide metal. Cut layers get no obstruction of their own, since
# a via needs the metal on both sides. M8 and M9 keep the grid's own straps at their drawn size, so the
# top can route and strap between them. All changes below live in this session alone, after the DEF is
# written, and the database is not saved.
set die [$block getDieArea]
set tech [ord::get_db_tech]

# openings by layer and edge, as {low high depth} along the edge
array set openings {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set clearance [$layer getSpacing [$die dx] [$die dx]]
            set name [$layer getName]
            if {[$box yMin] == [$die yMin]} {
                lappend openings($name,south) [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
                    [expr {[$box yMax] - [$die yMin] + $clearance}]]
            } elseif {[$box yMax] == [$die yMax]} {
                lappend openings($name,north) [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
                    [expr {[$die yMax] - [$box yMin] + $clearance}]]
            } elseif {[$box xMin] == [$die xMin]} {
                lappend openings($name,west) [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}] \
                    [expr {[$box xMax] - [$die xMin] + $clearance}]]
            } elseif {[$box xMax] == [$die xMax]} {
                lappend openings($name,east) [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}] \
                    [expr {[$die xMax] - [$box xMin] + $clearance}]]
            } else {
                error "abstract: pin [$bterm getName] does not touch the die's edge"
            }
        }
    }
}

# Openings that touch or overlap merge. Each edge has one depth, the deepest opening's, since every pin
# of a layer has one shape.
proc merged_openings {list} {
    set merged {}
    foreach opening [lsort -integer -index 0 $list] {
        lassign $opening low high depth
        if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
            lset merged end 2 [expr {max([lindex $merged end 2], $depth)}]
        } else {
            lappend merged $opening
        }
    }
    return $merged
}

set opened_layers 0
set opening_count 0
foreach layer [$tech getLayers] {
    set name [$layer getName]
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > 7} {
        continue
    }

    # bands along the edges with openings, and the rest of the die closed
    set x0 [$die xMin]
    set y0 [$die yMin]
    set x1 [$die xMax]
    set y1 [$die yMax]
    set depth(south) 0
    set depth(north) 0
    set depth(west) 0
    set depth(east) 0
    set edges {}
    foreach edge {south north west east} {
        if {[info exists openings($name,$edge)]} {
            set merged($edge) [merged_openings $openings($name,$edge)]
            set depth($edge) [tcl::mathfunc::max {*}[lmap opening $merged($edge) {lindex $opening 2}]]
            lappend edges $edge
            incr opening_count [llength $merged($edge)]
        }
    }
    if {[llength $edges] > 0} {
        incr opened_layers
    }
    set inner_x0 [expr {$x0 + $depth(west)}]
    set inner_x1 [expr {$x1 - $depth(east)}]
    set inner_y0 [expr {$y0 + $depth(south)}]
    set inner_y1 [expr {$y1 - $depth(north)}]
    odb::dbObstruction_create $block $layer $inner_x0 $inner_y0 $inner_x1 $inner_y1

    # South and north bands run the die's width, west and east bands between them.
    foreach edge $edges {
        switch $edge {
            south {set along_low $x0; set along_high $x1}
            north {set along_low $x0; set along_high $x1}
            west {set along_low $inner_y0; set along_high $inner_y1}
            east {set along_low $inner_y0; set along_high $inner_y1}
        }
        set closed_from $along_low
        foreach opening $merged($edge) {
            lassign $opening low high
            set low [expr {max($low, $along_low)}]
            set high [expr {min($high, $along_high)}]
            if {$low > $closed_from} {
                lappend bands($edge) [list $closed_from $low]
            }
            set closed_from [expr {max($closed_from, $high)}]
        }
        if {$closed_from < $along_high} {
            lappend bands($edge) [list $closed_from $along_high]
        }
        foreach band $bands($edge) {
            lassign $band low high
            switch $edge {
                south {odb::dbObstruction_create $block $layer $low $y0 $high $inner_y0}
                north {odb::dbObstruction_create $block $layer $low $inner_y1 $high $y1}
                west {odb::dbObstruction_create $block $layer $x0 $low $inner_x0 $high}
                east {odb::dbObstruction_create $block $layer $inner_x1 $low $x1 $high}
            }
        }
    }
    if {[llength $edges] > 0} {
        set layer_openings($name) [array get merged]
    }
    array unset bands
    array unset merged
}
puts "abstract: $opening_count pin openings on $opened_layers layers"

# metal inside the openings
# The block's own wires and straps that reach into an opening are obstructed there, clipped to it, so
# that the top sees the metal of the block's other nets beside each pin. Metal of a pin's own net within
# the pin's clearance stays open, since the top's wire joins it there.
proc opening_at {edge openings die x0 y0 x1 y1} {
    if {$edge in {south north}} {
        set low $x0
        set high $x1
    } else {
        set low $y0
        set high $y1
    }
    set lows [lmap opening $openings {lindex $opening 0}]
    set index [lsearch -sorted -integer -bisect $lows $high]
    set found {}
    for {set i $index} {$i >= 0} {incr i -1} {
        lassign [lindex $openings $i] opening_low opening_high depth
        if {$opening_high <= $low} {
            break
        }
        if {$opening_low >= $high} {
            continue
        }
        switch $edge {
            south {set box [list $opening_low [$die yMin] $opening_high [expr {[$die yMin] + $depth}]]}
            north {set box [list $opening_low [expr {[$die yMax] - $depth}] $opening_high [$die yMax]]}
            west {set box [list [$die xMin] $opening_low [expr {[$die xMin] + $depth}] $opening_high]}
            east {set box [list [expr {[$die xMax] - $depth}] $opening_low [$die xMax] $opening_high]}
        }
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            lappend found [list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
        }
    }
    return $found
}

proc obstruct_in_openings {block die layer x0 y0 x1 y1 net} {
    upvar #0 layer_openings layer_openings pin_boxes pin_boxes
    set name [$layer getName]
    if {![info exists layer_openings($name)]} {
        return 0
    }
    if {[info exists pin_boxes($net,$name)]} {
        foreach box $pin_boxes($net,$name) {
            lassign $box px0 py0 px1 py1
            if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
                return 0
            }
        }
    }
    set count 0
    foreach {edge openings} $layer_openings($name) {
        foreach box [opening_at $edge $openings $die $x0 $y0 $x1 $y1] {
            odb::dbObstruction_create $block $layer {*}$box
            incr count
        }
    }
    return $count
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set clearance [$layer getSpacing [$die dx] [$die dx]]
            lappend pin_boxes([[$bterm getNet] getName],[$layer getName]) \
                [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
}
set reach 0
foreach {key edges} [array get layer_openings] {
    foreach {edge list} $edges {
        foreach opening $list {
            set reach [expr {max($reach, [lindex $opening 2])}]
        }
    }
}
set inner [odb::new_Rect [expr {[$die xMin] + $reach}] [expr {[$die yMin] + $reach}] \
    [expr {[$die xMax] - $reach}] [expr {[$die yMax] - $reach}]]
set metal 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] x y
                    foreach cut [$via getBoxes] {
                        incr metal [obstruct_in_openings $block $die [$cut getTechLayer] [expr {$x + [$cut xMin]}] \
                            [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}] $name]
                    }
                } else {
                    incr metal [obstruct_in_openings $block $die [$box getTechLayer] [$box xMin] [$box yMin] \
                        [$box xMax] [$box yMax] $name]
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set bbox [$wire getBBox]
    if {[$inner contains $bbox]} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach cut [$via getBoxes] {
                incr metal [obstruct_in_openings $block $die [$cut getTechLayer] [expr {$x + [$cut xMin]}] \
                    [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}] $name]
            }
        } else {
            incr metal [obstruct_in_openings $block $die [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] $name]
        }
    }
}
puts "abstract: $metal shapes of the block's metal obstructed inside the openings"

# The abstract is drawn from the pins, the supply straps and the obstructions above. Cells and signal
# wires are taken out of this session's copy, since their implant shapes and the wires over the pins
# would otherwise be written as obstructions of their own.
foreach net [$block getNets] {
    $net setDoNotTouch false
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
}

# clock pins
foreach port {clk_core clk_fab} {
    [$block findBTerm $port] setSigType CLOCK
}

write_abstract_lef -bloat_factor 0 $out/lef/oaken_ha.lef
