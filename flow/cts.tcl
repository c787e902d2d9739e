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

# successor gates on their head gate's net
# A grant moves a list's successor entry up to its head, from the registers of one clock gate to those of
# the other. Where the tree hangs the two gates on branches that part near the root, the path gets little
# common-path credit and takes delay cells for hold. Where the build sets SUCCESSOR_JOIN, each successor gate
# joins the clock net of its own list's head gate, a few um away.
set successor_joins {}
if {[info exists ::env(SUCCESSOR_JOIN)] && $::env(SUCCESSOR_JOIN) ne ""} {
    set lists 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_list_table\.g_list\\?\[([0-9]+)\\?\]\.u_successor_gate\.u_cell$} [$inst getName] -> index]} {
            continue
        }
        incr lists
        set head [$block findInst [string map {u_successor_gate u_head_gate} [$inst getName]]]
        if {$head eq "NULL"} {
            error "cts: list $index has no head gate"
        }
        set head_net [[$head findITerm CLK] getNet]
        set clock_pin [$inst findITerm CLK]
        set old_net [$clock_pin getNet]
        if {$old_net ne $head_net} {
            $clock_pin disconnect
            $clock_pin connect $head_net
            lappend successor_joins [list $index [$inst getName] [$head getName] [$old_net getName] [$head_net getName]]
        }
    }
    if {$lists == 0} {
        error "cts: no successor gate found"
    }
    puts "cts: [llength $successor_joins] of $lists successor gates join their head gate's clock net"
}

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
set memory_lead_from [expr {[info exists ::env(MEMORY_LEAD_FROM)] ? $::env(MEMORY_LEAD_FROM) : ""}]
if {$memory_lead_from ni {"" launch}} {
    error "cts: MEMORY_LEAD_FROM is empty or launch, not $memory_lead_from"
}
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

# Where the build sets MEMORY_LEAD_FROM to launch, the lead is read against the registers that launch into
# the gate's macros, which sit behind gates of their own and are clocked earlier than the nearest leaf's
# registers. Going up from the nearest leaf, each candidate net is tried through one buffer beside the gate
# and then alone, and the gate takes the first that gives its macros at least the lead. The buffer puts the
# lead between two levels of the tree, which lie 30 to 90 ps apart.
proc scene_arrival {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no clk_core arrival at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

proc mean_scene_arrival {pins scene which} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [lindex [scene_arrival $pin $scene] [expr {$which eq "late"}]]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc launch_rule {gate clock_pin nearest macro_pins} {
    global memory_clock_lead
    set block [ord::get_db_block]
    set inputs {}
    foreach pin $macro_pins {
        foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
            if {![sta::is_clock $input] && [get_full_name $input] ne [get_full_name $pin]} {
                lappend inputs $input
            }
        }
    }
    set launch {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_port]} {
            continue
        }
        if {[string match SDFH* [get_property [$start instance] ref_name]]} {
            lappend launch $start
        }
    }
    if {[llength $launch] == 0} {
        error "cts: no register launches into the macros of [$gate getName]"
    }
    set launch_arrival [mean_arrival $launch]
    set launch_fast [mean_scene_arrival $launch fast late]

    set candidates {}
    set buffer $nearest
    for {set level 1} {$level <= 6 && $buffer ne "NULL"} {incr level} {
        set net [[$buffer findITerm A] getNet]
        lappend candidates $level $net 1 $level $net 0
        set driver [$net getFirstOutput]
        set buffer [expr {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]] ? "NULL" : [$driver getInst]}]
    }
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set chosen ""
    foreach {level net through} $candidates {
        if {$through} {
            set name "[string map {. _ \\ {} [ {} ] {}} [$gate getName]]_clock"
            set added [odb::dbInst_create $block $master "${name}_buffer"]
            set added_net [odb::dbNet_create $block $name]
            $added_net setSigType CLOCK
            [$added findITerm A] connect $net
            [$added findITerm Y] connect $added_net
            $clock_pin connect $added_net
            $added setLocation $gate_x $gate_y
            $added setPlacementStatus PLACED
        } else {
            $clock_pin connect $net
        }
        estimate_parasitics -placement
        set arrival [mean_arrival $macro_pins]
        set lead [expr {$launch_arrival - $arrival}]
        set lead_fast [expr {$launch_fast - [mean_scene_arrival $macro_pins fast late]}]
        puts [format "cts: %s on %s%s, %d above leaf %s: macros at %.1f ps, %d launching registers at %.1f ps, lead %.1f ps, %.1f ps at FF" \
            [$gate getName] [$net getName] [expr {$through ? " through a buffer" : ""}] $level [$nearest getName] \
            $arrival [llength $launch] $launch_arrival $lead $lead_fast]
        if {$lead >= $memory_clock_lead} {
            set chosen [list $level $net $through $lead $lead_fast]
            break
        }
        $clock_pin disconnect
        if {$through} {
            odb::dbInst_destroy $added
            odb::dbNet_destroy $added_net
        }
    }
    if {$chosen eq ""} {
        error "cts: no candidate net gives the macros of [$gate getName] a lead of $memory_clock_lead ps"
    }
    lassign $chosen level net through lead lead_fast
    puts [format "cts: %s joins %s%s, %d above its leaf, macros %.1f ps ahead of their launching registers, %.1f ps at FF, late arrivals" \
        [$gate getName] [$net getName] [expr {$through ? " through a buffer" : ""}] $level $lead $lead_fast]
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
    set macro_pins [lmap iterm [dict get $entry pins] {pin_of $iterm}]
    if {$memory_lead_from eq "launch"} {
        launch_rule $gate $clock_pin $nearest $macro_pins
        continue
    }
    set registers_arrival [mean_arrival $registers]
    set target [expr {$registers_arrival - $memory_clock_lead}]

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

# second pass-through stage
# pt_out leaves the second stage's registers through a buffer alone, against a minimum output delay of 0 from
# the output budget's reference register. At FF the tree clocks the stage early enough against that
# reference's late arrival that its fastest bits take delay cells for hold. Where the build sets
# PASSTHROUGH_BALANCE, the stage's registers of each leaf net get a buffer of their own, and then another,
# up to three, until their mean early arrival at FF is no earlier than the reference's late one. The stage's
# registers are port registers, so a buffer that takes any of them more than 40 ps past the mean clk_core
# arrival at SS, the tree's own skew bound, is taken out again. pt_out has over 300 ps of setup slack.
proc midway_arrival {pin scene} {
    lassign [scene_arrival $pin $scene] early late
    return [expr {($early + $late) / 2.0}]
}

if {[info exists ::env(PASSTHROUGH_BALANCE)] && $::env(PASSTHROUGH_BALANCE) ne ""} {
    set reference [lindex [at_mean_arrival clk_core] 3]
    set target [lindex [scene_arrival $reference fast] 1]
    set bound [expr {[mean_clock_arrival clk_core slow] + 40.0}]
    puts [format "cts: pt_out's reference %s at %.1f ps late at FF, second stage at most %.1f ps at SS" \
        [get_full_name $reference] $target $bound]
    set stage_nets [dict create]
    foreach pin [get_pins -of_objects [get_cells u_passthrough.stage2_q*] -filter "lib_pin_name == CLK"] {
        dict lappend stage_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set count 0
    set kept 0
    for {set round 1} {$round <= 3 && [dict size $stage_nets] > 0} {incr round} {
        set added [dict create]
        dict for {net pins} $stage_nets {
            set early [mean_scene_arrival $pins fast early]
            if {$early >= $target} {
                continue
            }
            set buffer [insert_buffer -net $net -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
                -buffer_name passthrough_clock_buffer_$count -net_name passthrough_clock_$count]
            if {[catch {set name [get_full_name $buffer]}]} {
                set name [$buffer getName]
            }
            dict set added $name [list $net $pins $early]
            incr count
        }
        estimate_parasitics -placement
        set stage_nets [dict create]
        dict for {name entry} $added {
            lassign $entry net pins early
            set inst [$block findInst $name]
            set latest [tcl::mathfunc::max {*}[lmap pin $pins {midway_arrival $pin slow}]]
            if {$latest > $bound} {
                set input [[$inst findITerm A] getNet]
                set output [[$inst findITerm Y] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm getInst] ne $inst} {
                        $iterm disconnect
                        $iterm connect $input
                    }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                puts [format "cts: round %d, %d second-stage registers on %s stay at %.1f ps early at FF, a buffer would take them to %.1f ps at SS" \
                    $round [llength $pins] $net $early $latest]
            } else {
                incr kept
                set buffered_net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
                dict set stage_nets $buffered_net $pins
                puts [format "cts: round %d, %d second-stage registers on %s from %.1f to %.1f ps early at FF, at most %.1f ps at SS" \
                    $round [llength $pins] $net $early [mean_scene_arrival $pins fast early] $latest]
            }
        }
        estimate_parasitics -placement
    }
    puts "cts: the second pass-through stage takes $kept clock buffers"
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# first pass-through stage
# pt_in reaches the first stage's registers through a buffer alone, against a minimum input delay of 0 from the
# input budget's reference register. The stage lies on the west edge, at the end of some of the tree's deepest
# branches, so at FF its late arrival is about 25 ps past the reference's early one, and with the derates, the
# uncertainty and the hold time each of its 576 bits takes two or three delay cells. Where the build sets
# PASSTHROUGH_LEAD, each leaf buffer that clocks the stage's registers alone is moved onto the input net of the
# buffer above it, so that the stage is clocked one buffer earlier, and a buffer left without load is removed.
# The stage's registers are port registers, so a move that takes any of them more than 40 ps ahead of the mean
# clk_core arrival at SS, the tree's own skew bound, is taken back. pt_in has over 500 ps of setup slack.
if {[info exists ::env(PASSTHROUGH_LEAD)] && $::env(PASSTHROUGH_LEAD) ne ""} {
    set bound [expr {[mean_clock_arrival clk_core slow] - 40.0}]
    set stage_nets [dict create]
    foreach pin [get_pins -of_objects [get_cells u_passthrough.stage1_q*] -filter "lib_pin_name == CLK"] {
        dict lappend stage_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set moved [dict create]
    dict for {net pins} $stage_nets {
        set leaf_net [$block findNet $net]
        if {[llength [$leaf_net getITerms]] != [llength $pins] + 1} {
            puts "cts: $net also clocks other cells and keeps its place"
            continue
        }
        set leaf [[$leaf_net getFirstOutput] getInst]
        set input [[$leaf findITerm A] getNet]
        set above [$input getFirstOutput]
        if {$above eq "NULL" || [[[$above getInst] getMaster] getName] ni [list BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]} {
            puts "cts: $net hangs on no clock buffer and keeps its place"
            continue
        }
        set target [[[$above getInst] findITerm A] getNet]
        set before [mean_scene_arrival $pins fast late]
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $target
        dict set moved $net [list $leaf $input $pins $before]
    }
    estimate_parasitics -placement
    set kept 0
    dict for {net entry} $moved {
        lassign $entry leaf input pins before
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins {midway_arrival $pin slow}]]
        if {$earliest < $bound} {
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $input
            puts [format "cts: %d first-stage registers on %s stay at %.1f ps late at FF, the move would take them to %.1f ps at SS" \
                [llength $pins] $net $before $earliest]
        } else {
            incr kept
            puts [format "cts: %d first-stage registers on %s from %.1f to %.1f ps late at FF, at least %.1f ps at SS" \
                [llength $pins] $net $before [mean_scene_arrival $pins fast late] $earliest]
        }
    }
    set removed 0
    foreach name [lsort -unique [lmap entry [dict values $moved] {[lindex $entry 1] getName}]] {
        set input [$block findNet $name]
        if {[llength [$input getITerms]] == 1} {
            odb::dbInst_destroy [[$input getFirstOutput] getInst]
            odb::dbNet_destroy $input
            incr removed
        }
    }
    puts "cts: $kept of [dict size $stage_nets] first-stage leaf nets moved up one buffer, $removed buffers removed"
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# port buffers
# A port must meet a buffer, an inverter or a delay cell alone, not logic. Repair leaves some ports
# (AHB controls, scan outputs that also feed logic) on gates, and these get a buffer beside their pin,
# kept from later repairs, which would take it out again. The port keeps its own net, which then joins
# the buffer alone, so that no inner net is named after a port.
proc buffer_port {bterm name {cell BUFx4_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set port_net [$bterm getNet]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "cts: no cell $cell for the buffer of port [$bterm getName]"
    }
    set buffer [odb::dbInst_create $block $master $name]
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
    set wire_buffer BUFx4_ASAP7_75t_L
    if {[info exists ::env(PORT_WIRE_BUFFER)] && $::env(PORT_WIRE_BUFFER) ne ""} {
        set wire_buffer $::env(PORT_WIRE_BUFFER)
    }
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
            buffer_port $bterm "input_buffer_$driven" $wire_buffer
            incr driven
        }
    }
    puts "cts: $driven inputs drive wires over $::env(PORT_WIRE_MAX_UM) um and take a $wire_buffer beside their pin"
}

# successor gates after their join, slew at SS and the two gates' registers at FF
foreach join $successor_joins {
    lassign $join index successor head old_net head_net
    set successor_pins [get_pins -of_objects [get_nets -of_objects [get_pins $successor/GCLK]] -filter "direction == input"]
    set head_pins [get_pins -of_objects [get_nets -of_objects [get_pins $head/GCLK]] -filter "direction == input"]
    set slew [get_property [get_pins $successor/CLK] slew_max_rise]
    set apart [expr {[mean_scene_arrival $successor_pins fast late] - [mean_scene_arrival $head_pins fast late]}]
    puts [format "cts: list %d successor gate from %s to %s, clock slew %.1f ps, its registers %+.1f ps from the head gate's at FF" \
        $index $old_net $head_net $slew $apart]
}

# clock-gate enables
# At SS a gate's setup time grows from about 70 ps at 20 to 40 ps of enable slew to about 85 ps at 110 ps,
# and the setup repair does not visit paths with that much slack. Where the build sets ENABLE_SLEW_PS, each
# enable over the limit at SS gets the smallest size of its driver's kind that meets it, in place, and a
# buffer beside it where no size does. The timer takes a slew limit on ports and designs, not on pins, so
# the limit is read here. The design repair then runs ahead of the setup repair.
if {[info exists ::env(ENABLE_SLEW_PS)] && $::env(ENABLE_SLEW_PS) ne ""} {
    set limit $::env(ENABLE_SLEW_PS)
    set record [open $::env(OUT_DIR)/enables.txt w]
    puts $record "enable, driver, cell before and after, slew before and after at SS (ps)"
    set resized 0
    set buffered 0
    set over 0
    foreach enable [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"] {
        set slew [expr {max([get_property $enable slew_max_rise], [get_property $enable slew_max_fall])}]
        if {$slew <= $limit} {
            continue
        }
        incr over
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction == output"] 0]
        set done 0
        if {$driver ne "" && ![[$block findInst [get_full_name [$driver instance]]] isDoNotTouch]} {
            set inst [$driver instance]
            set before [get_property $inst ref_name]
            if {[regexp {^(.+?)x[0-9]+f?_(ASAP7_75t_[A-Z]+)$} $before -> kind threshold]} {
                set area [get_property [lindex [get_lib_cells */$before] 0] area]
                set sizes {}
                foreach cell [get_lib_cells */${kind}x*_$threshold] {
                    if {[regexp "^${kind}x\[0-9\]+f?_$threshold\$" [get_name $cell]] && ![get_property $cell dont_use] &&
                        [get_property $cell area] > $area} {
                        lappend sizes [list [get_property $cell area] [get_name $cell]]
                    }
                }
                foreach size [lsort -unique -real -index 0 $sizes] {
                    replace_cell $inst [lindex $size 1]
                    set after [expr {max([get_property $enable slew_max_rise], [get_property $enable slew_max_fall])}]
                    if {$after <= $limit} {
                        puts $record [format "%s %s %s %s %.1f %.1f resized" [get_full_name $enable] [get_full_name $inst] \
                            $before [lindex $size 1] $slew $after]
                        incr resized
                        set done 1
                        break
                    }
                }
                if {!$done} {
                    replace_cell $inst $before
                }
            }
        }
        if {!$done} {
            set buffer [insert_buffer -load_pins [list $enable] -buffer_cell BUFx2_ASAP7_75t_L \
                -buffer_name enable_buffer_$buffered -net_name enable_$buffered]
            set after [expr {max([get_property $enable slew_max_rise], [get_property $enable slew_max_fall])}]
            puts $record [format "%s %s %s %s %.1f %.1f buffered" [get_full_name $enable] \
                [expr {$driver eq "" ? "none" : [get_full_name [$driver instance]]}] \
                [expr {$driver eq "" ? "none" : [get_property [$driver instance] ref_name]}] \
                [get_property $buffer ref_name] $slew $after]
            incr buffered
        }
    }
    close $record
    puts "cts: $over clock-gate enables over $limit ps at SS, $resized drivers resized, $buffered enables buffered"
    global_connect
    detailed_placement
    estimate_parasitics -placement
    repair_design
}

# port budgets on the wires
# The budgets count from the register nearest the mean clock arrival, which the constraints above chose on the
# tree alone. Where the build sets PORT_REFERENCE_WIRES, they are read again on the estimated wires and the tree
# as the changes above left it, so that every input port's hold repair follows a register chosen as the sign-off
# chooses it, with its wires in place.
if {[info exists ::env(PORT_REFERENCE_WIRES)] && $::env(PORT_REFERENCE_WIRES) ne ""} {
    read_constraints
    free_scan_enable
    puts "cts: port budgets from [get_full_name [lindex [at_mean_arrival clk_core] 3]]"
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
