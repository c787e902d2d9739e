set corners {slow fast}
source flow/setup.tcl
source flow/timing.tcl
set_extraction_rules_file $::env(RCX_RULES)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# memory clock pins
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers at
# their pins. Their clock pins leave clk_core here and join the register tree once it is built.
set memory_pins {}
foreach iterm [[$block findNet clk_core] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memory_pins $iterm
    }
}
foreach iterm $memory_pins {
    $iterm disconnect
}
puts "cts: [llength $memory_pins] memory clock pins held off the tree"

# memory clock gates
# Where the memory clocks are gated, the tree builder would take each gate as a sink and clock its macros
# later than the registers at their pins by the gate and its buffer. The gates' clock pins leave clk_core
# here, and each joins the register tree once it is built, at the level that clocks its macros with the
# registers around them.
source flow/memory_clocks.tcl
set memory_gates [memory_clock_gates]
foreach entry $memory_gates {
    [[dict get $entry gate] findITerm CLK] disconnect
}
puts "cts: [llength $memory_gates] memory clock gates held off the tree"

# tree rules
# Trunks get twice the spacing of the layer at its least width, which halves their coupling. The kit's
# width tables allow no width between the least and five times it, and the router writes a wider rule
# back at the least width without its spacing (DRT-9973). Nets at the registers keep the default rule,
# since 12,500 clock pins in the east core and the channels leave no tracks for spaced leaves.
create_ndr -name clock_trunk -spacing *2

# clock trees
# The skew bound keeps the tree builder from spending skew on timing. Port registers must arrive within
# 55.6 ps (5% of the period) of the mean at sign-off, and the bound leaves room for routing below that.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 40 \
    -max_slew 60 \
    -apply_ndr none

# clock input buffers
# The tree's root stands at its sinks' centre, 46 um from the clk_core pin. A buffer beside each clock
# pin, added once the tree is built, drives that wire, so the port sees one cell input and a short wire,
# which the block's timing model takes as they are. Every sink moves by the same delay.
foreach port {clk_core clk_fab} {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu) + 1.0}]
    set buffer [insert_buffer -net $port -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $y] \
        -buffer_name ${port}_input -net_name ${port}_pin]
    puts "cts: $port drives [$buffer getName] at [format {%.1f %.1f} $x $y] um"
}

# memories on the register tree
# Each memory clock pin gets a copy of the nearest ungated leaf buffer, fed from that buffer's own input
# net, so that the macro sees the latency of the registers around it.
proc ungated_leaves {} {
    set block [ord::get_db_block]
    set leaves {}
    set nets [list [[$block findBTerm clk_core] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match {SDFH*} $master]} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [$driver getInst] ni $leaves} {
                    lappend leaves [$driver getInst]
                }
            } elseif {[string match {BUF*} $master] || [string match {*INV*} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $leaves
}

set leaves [ungated_leaves]
if {[llength $leaves] == 0} {
    error "cts: clk_core has no ungated leaf buffer"
}
set count 0
foreach iterm $memory_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set distance 0
    foreach leaf $leaves {
        lassign [[$leaf findITerm Y] getAvgXY] found x y
        set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $here < $distance} {
            set nearest $leaf
            set distance $here
        }
    }
    set name "memory_clock_$count"
    set buffer [odb::dbInst_create $block [$nearest getMaster] "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # The buffer stands 3 um outside the macro, on the pin's side, and is legalized below.
    set macro [[$iterm getInst] getBBox]
    set outside [expr {$pin_x > ([$macro xMin] + [$macro xMax]) / 2 ? [$macro xMax] + 3 * $dbu : [$macro xMin] - 3 * $dbu}]
    $buffer setLocation $outside $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s on %s, copy of %s at %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        $name [$nearest getName] [expr {double($distance) / $dbu}]]
    incr count
}
global_connect
detailed_placement

# scan chains by leaf
file mkdir $::env(OUT_DIR)
source flow/scan_reorder.tcl

# trunk rule on every clock net whose loads are all cells of the tree
set tree [clock_cells]
set nets [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_fab] getNet]]
foreach name [dict keys $tree] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
}
set trunks 0
foreach net $nets {
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $tree [[$iterm getInst] getName]]} {
            set trunk 0
            break
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "cts: $trunks of [llength $nets] clock nets are trunks and take the double rule"

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints
free_scan_enable
estimate_parasitics -placement

# memory clock gates on the register tree
# Each gate is tried on the input net of the ungated leaf buffer nearest to it and on the input nets of the
# buffers above that leaf, up to five. It stays on the net that brings the mean clock arrival at its macro clock
# pins nearest to the mean arrival at the registers of that leaf, the registers around the macros, less
# a lead of 25 ps. The memory model asks 50 ps of hold at every input, so macros clocked with the
# registers that feed them took about 1,000 delay cells at their inputs; the lead halves that, and the
# setup paths into the macros, with 100 ps and more to spare at the first tree, pay for it. A lead of
# 50 ps took the gates onto the root net of the tree, where their wires moved its branches, and the
# pass-through outputs then took 1,100 delay cells for hold. Arrivals are in the libraries' time unit,
# ps for the kit.
set memory_clock_lead 25.0
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

if {[llength $memory_gates] > 0} {
    set leaves [ungated_leaves]
    if {[llength $leaves] == 0} {
        error "cts: clk_core has no ungated leaf buffer"
    }
}
foreach entry $memory_gates {
    set gate [dict get $entry gate]
    set clock_pin [$gate findITerm CLK]
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    set nearest ""
    set distance 0
    foreach leaf $leaves {
        lassign [[$leaf findITerm Y] getAvgXY] found x y
        set here [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$nearest eq "" || $here < $distance} {
            set nearest $leaf
            set distance $here
        }
    }
    set registers {}
    foreach iterm [[[$nearest findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend registers [pin_of $iterm]
        }
    }
    set registers_arrival [mean_arrival $registers]
    set target [expr {$registers_arrival - $memory_clock_lead}]
    set macro_pins [lmap iterm [dict get $entry pins] {pin_of $iterm}]

    set candidates {}
    set buffer $nearest
    for {set level 1} {$level <= 6 && $buffer ne "NULL"} {incr level} {
        set net [[$buffer findITerm A] getNet]
        lappend candidates $level $net
        set driver [$net getFirstOutput]
        set buffer [expr {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]] ? "NULL" : [$driver getInst]}]
    }
    set best ""
    foreach {level net} $candidates {
        $clock_pin connect $net
        estimate_parasitics -placement
        set arrival [mean_arrival $macro_pins]
        set offset [expr {$arrival - $target}]
        set lead [expr {$registers_arrival - $arrival}]
        puts [format "cts: %s on %s, %d above leaf %s: macros at %.1f ps, registers at %.1f ps" \
            [$gate getName] [$net getName] $level [$nearest getName] $arrival $registers_arrival]
        if {$best eq "" || abs($offset) < abs($best_offset)} {
            set best $net
            set best_level $level
            set best_offset $offset
            set best_lead $lead
        }
        $clock_pin disconnect
    }
    $clock_pin connect $best
    puts [format "cts: %s joins %s, %d above its leaf, macros %.1f ps ahead of the registers" \
        [$gate getName] [$best getName] $best_level $best_lead]
}
if {[llength $memory_gates] > 0} {
    estimate_parasitics -placement
}

# read registers
# The buffers' read registers feed the egress slots through one mux level, and the tree clocks them about
# 30 ps ahead of the slots at FF, so the derivative's first layouts took 250 to 300 delay cells on those
# paths for hold. Where the build names READ_CLOCK_BUFFER, the read registers of each leaf net get a buffer
# of their own, which clocks them later by its delay. The read path from the memories into them gains that
# time, and the paths out of them had over 600 ps of setup slack.
if {[info exists ::env(READ_CLOCK_BUFFER)] && $::env(READ_CLOCK_BUFFER) ne ""} {
    set read_leaves [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^u_buffers\.g_(data|header)_register\\?\[[0-9]+\\?\]\.word_q} [$inst getName]]} {
            dict set read_leaves [[[$inst findITerm CLK] getNet] getName] 1
        }
    }
    set count 0
    set registers 0
    foreach net [dict keys $read_leaves] {
        set pins {}
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
            if {[regexp {^u_buffers\.g_(data|header)_register\\?\[[0-9]+\\?\]\.word_q} [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
        insert_buffer -net $net -load_pins $pins -buffer_cell $::env(READ_CLOCK_BUFFER) \
            -buffer_name read_clock_buffer_$count -net_name read_clock_$count
        incr registers [llength $pins]
        incr count
    }
    puts "cts: $registers read registers on $count leaf nets take a buffer of their own"
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# port buffers
# A port must meet a buffer, an inverter or a delay cell alone, not logic. Repair leaves some ports
# (AHB controls, scan outputs that also feed logic) on gates, and these get a buffer beside their pin,
# kept from later repairs, which would take it out again. The port keeps its own net, which then joins
# the buffer alone, so that no inner net is named after a port.
proc buffer_port {bterm name} {
    set block [ord::get_db_block]
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set inner [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $port_net
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
}

# input wires
# Where the ingress registers stand beside the macros that they write, 90 um and more from their pins, the
# port drives that wire alone, and the block's timing model takes it as a lumped load: on the derivative's
# first layout the model read the hold of ing_data[169] at SS 6.2 ps short of the flat block. Where the
# build sets PORT_WIRE_MAX_UM, each functional input whose farthest load lies further from its pin gets a
# buffer beside the pin before repair, so that the wire is driven inside the block.
if {[info exists ::env(PORT_WIRE_MAX_UM)] && $::env(PORT_WIRE_MAX_UM) ne ""} {
    set limit [expr {$::env(PORT_WIRE_MAX_UM) * $dbu}]
    set driven 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK} ||
            $name in {clk_core clk_fab test_mode} || [string match scan_* $name]} {
            continue
        }
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set farthest 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        if {$farthest > $limit} {
            buffer_port $bterm "input_buffer_$driven"
            incr driven
        }
    }
    puts "cts: $driven inputs drive wires over $::env(PORT_WIRE_MAX_UM) um and take a buffer beside their pin"
}

puts "cts: before repair"
puts [corner_slacks]

# timing repair at both corners
# The platform bars the kit's delay cells to ease congestion. Each gives more delay than a buffer of its
# size, which the 50 ps of hold at the memory inputs needs, so they are allowed for hold repair alone.
repair_timing -setup -setup_margin 10
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_dont_use $delay_cells

# ports that repair left on logic
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core clk_fab}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            buffer_port $bterm "port_buffer_$buffered"
            incr buffered
            break
        }
    }
}
puts "cts: $buffered ports take a buffer"

global_connect
detailed_placement
check_placement -verbose
check_supplies

file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/oaken_ha.odb
write_def $::env(OUT_DIR)/oaken_ha.def

estimate_parasitics -placement
report_cts -out_file $::env(OUT_DIR)/reports_cts.txt
write_reports cts
