set corners {slow fast}
source flow/setup.tcl
source flow/timing.tcl
set_extraction_rules_file $::env(RCX_RULES)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_constraints
file mkdir $::env(OUT_DIR)
set report [open $::env(OUT_DIR)/mapping.txt w]

# STATUS logic: the drop flag's register with the gates of its next state, as where the spares were laid
set points {}
foreach cell [concat [get_fanin -to [get_pins u_control.u_register_file.cpl_drop_q*/D] -levels 4 -only_cells] \
        [get_cells u_control.u_register_file.cpl_drop_q*]] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match u_control.u_register_file.* [$inst getName]]} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set status_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set status_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
puts $report [format "STATUS logic: %d cells at %.1f %.1f um" [llength $points] $status_x $status_y]

# cluster: the nearest one whose flip-flop is on clk_core
set core_registers [dict create]
foreach cell [all_registers -clock clk_core -cells] {
    dict set core_registers [get_full_name $cell] 1
}
set cluster ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_flop$} [$inst getName] -> name]} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $status_x, ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $status_y)}]
    set clock [expr {[dict exists $core_registers [$inst getName]] ? "clk_core" : "other"}]
    puts $report [format "  %s flip-flop on %s, %.1f um" $name $clock $distance]
    if {$clock eq "clk_core" && ($cluster eq "" || $distance < $cluster_distance)} {
        set cluster $name
        set cluster_distance $distance
    }
}
if {$cluster eq ""} {
    error "metal: no spare cluster has a clk_core flip-flop"
}
puts $report [format "cluster: %s, %.1f um from the STATUS logic" $cluster $cluster_distance]

# design nets, as the net search found them with the polarity that the mapping takes
set found [dict create]
set listing [open $::env(NETS_FILE)]
gets $listing
while {[gets $listing line] >= 0} {
    lassign [split $line \t] signal net polarity
    if {![dict exists $found $signal/$polarity]} {
        dict set found $signal/$polarity [string map {\\ {}} $net]
    }
}
close $listing
proc design_net {signal polarity} {
    global found block report
    if {![dict exists $found $signal/$polarity]} {
        error "metal: no net carries $signal as $polarity"
    }
    set name [dict get $found $signal/$polarity]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal: net $name of $signal is not in the database"
    }
    puts $report "net $signal ($polarity): $name"
    return $net
}
set strobe [design_net write_strobe true]
set select_n [design_net status_select inverse]
set data_n [design_net write_data_3 inverse]
set full_n [design_net entries_full inverse]
set reset_n [design_net core_reset_n true]

# STATUS read data, bit 3
set read_register ""
foreach inst [$block getInsts] {
    if {[regexp {^u_control\.u_register_file\.read_data_q\\?\[3\\?\]} [$inst getName]]} {
        set read_register $inst
    }
}
if {$read_register eq ""} {
    error "metal: no read data register for bit 3"
}
set read_pin [$read_register findITerm D]
set read_old [$read_pin getNet]
set flop [$block findInst ${cluster}_flop]
set flop_out [[$flop findITerm QN] getNet]
set high [$block findNet ${cluster}_high]
set low [$block findNet ${cluster}_low]
puts $report "net read data bit 3: [$read_old getName], from [$read_register getName]/D"
puts $report "net flip-flop output: [$flop_out getName]"

# new nets
foreach name {select_data clear_n keep_n reset next read read_data_n read_data} {
    set new($name) [odb::dbNet_create $block full_seen_$name]
}
set new(flag) [odb::dbNet_create $block full_seen_flag]

# routing on M2 to M4 alone
# The change is drawn on three metal and three via masks. The router's incremental mode takes the nets
# whose pins change between the start and the end of the global route, and leaves every other wire. A
# joined net that runs above M4 would lose a via stack to its new global route (run metal-first-route).
set_routing_layers -signal M2-M4 -clock M4-M7

# branches
# The write strobe and the inverted select run above M4, where a new global route of the whole net takes
# off via stacks. Their new pins are routed as a branch net of their own instead, which takes the net's pin
# nearest to the cluster until the branch is routed, and then joins the net with its wire, so the router
# never sees these two nets change. The pin is taken on a cell of three inputs at most, since the pins of a
# larger cell left no room for the branch's via beside the net's own (DRT-0073 on an OA332).
lassign [[$flop findITerm QN] getAvgXY] found cluster_x cluster_y
set branches [dict create]
set count 0
foreach net [list $strobe $select_n] {
    set anchor ""
    foreach iterm [$net getITerms] {
        set inputs 0
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isInputSignal]} {
                incr inputs
            }
        }
        if {$inputs > 3} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
        if {$anchor eq "" || $distance < $anchor_distance} {
            set anchor $iterm
            set anchor_distance $distance
        }
    }
    set branch [odb::dbNet_create $block full_seen_branch_$count]
    set inst [$anchor getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $anchor disconnect
    $anchor connect $branch
    $inst setDoNotTouch $held
    dict set branches [$net getName] $branch
    $net setSpecial
    puts $report [format "branch of %s from %s/%s, %.1f um from the cluster" [$net getName] [$inst getName] \
        [[$anchor getMTerm] getName] [expr {double($anchor_distance) / $dbu}]]
    incr count
}

# Every other net with wires in the area of the change is held the same way while the router works, so
# that it routes around them and moves none.
set window_x0 $cluster_x
set window_y0 $cluster_y
set window_x1 $cluster_x
set window_y1 $cluster_y
foreach inst [concat [lmap role {nor2_0 nand2_0 inv_0 nand2_1 inv_1 aoi22 flop nor2_1 oai22 xor2} {$block findInst ${cluster}_$role}] \
        [list $read_register] [lmap branch [dict values $branches] {[lindex [$branch getITerms] 0] getInst}]] {
    set box [$inst getBBox]
    set window_x0 [expr {min($window_x0, [$box xMin])}]
    set window_y0 [expr {min($window_y0, [$box yMin])}]
    set window_x1 [expr {max($window_x1, [$box xMax])}]
    set window_y1 [expr {max($window_y1, [$box yMax])}]
}
set margin [expr {3 * $dbu}]
set routed [list $strobe $select_n $data_n $full_n $reset_n $flop_out $high $low $read_old]
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $routed $net] >= 0} {
        continue
    }
    set box [[$net getWire] getBBox]
    if {[$box xMin] < $window_x1 + $margin && [$box xMax] > $window_x0 - $margin &&
        [$box yMin] < $window_y1 + $margin && [$box yMax] > $window_y0 - $margin} {
        $net setSpecial
        lappend held_nets $net
    }
}
puts $report [format "held while routing: %d nets with wires within 3 um of %.1f %.1f to %.1f %.1f um" [llength $held_nets] \
    [expr {double($window_x0) / $dbu}] [expr {double($window_y0) / $dbu}] [expr {double($window_x1) / $dbu}] [expr {double($window_y1) / $dbu}]]

proc route_net {net} {
    global branches
    return [expr {[dict exists $branches [$net getName]] ? [dict get $branches [$net getName]] : $net}]
}
global_route -start_incremental

# connections: cell, pin, net
# FULL_SEEN holds its flag inverted in QN. next = reset_n & (full | (flag & !(strobe & select & data[3]))),
# read data bit 3 = old bit 3 | (select & flag).
set joins [list \
    nor2_0  A  [route_net $select_n]  B  $data_n        Y  $new(select_data) \
    nand2_0 A  [route_net $strobe]    B  $new(select_data) Y $new(clear_n) \
    inv_0   A  $flop_out  Y  $new(flag) \
    nand2_1 A  $new(flag) B  $new(clear_n)  Y  $new(keep_n) \
    inv_1   A  $reset_n   Y  $new(reset) \
    aoi22   A1 $full_n    A2 $new(keep_n)   B1 $new(reset) B2 $high Y $new(next) \
    flop    D  $new(next) \
    nor2_1  A  [route_net $select_n]  B  $flop_out      Y  $new(read) \
    oai22   A1 $read_old  A2 $new(read)     B1 $high B2 $high Y $new(read_data_n) \
    xor2    A  $new(read_data_n) B $high    Y  $new(read_data) \
]
set used {}
foreach {role} {nor2_0 nand2_0 inv_0 nand2_1 inv_1 aoi22 flop nor2_1 oai22 xor2} {
    lappend used [$block findInst ${cluster}_$role]
}

# Spares are dont_touch, so that no repair uses them. Exactly the cells used are released while they are
# joined, and held again after.
foreach inst $used {
    $inst setDoNotTouch 0
}
$high setDoNotTouch 0
$low setDoNotTouch 0
$read_pin disconnect
$read_pin connect $new(read_data)
set index 0
while {$index < [llength $joins]} {
    set role [lindex $joins $index]
    set inst [$block findInst ${cluster}_$role]
    incr index
    while {$index < [llength $joins] && [$inst findITerm [lindex $joins $index]] ne "NULL"} {
        set iterm [$inst findITerm [lindex $joins $index]]
        set net [lindex $joins [expr {$index + 1}]]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        puts $report "  ${cluster}_$role/[lindex $joins $index] -> [$net getName]"
        incr index 2
    }
}
foreach inst $used {
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
        $inst setDoNotTouch 1
    }
}
$high setDoNotTouch 1
$low setDoNotTouch 1
puts $report "cells used: [llength $used], [join [lmap inst $used {$inst getName}] {, }]"

# nets changed
set changed [list $strobe $select_n $data_n $full_n $reset_n $read_old $flop_out $high $low]
foreach name [array names new] {
    lappend changed $new($name)
}
set names [lsort [lmap net $changed {$net getName}]]
puts $report "nets changed: [llength $names]"
foreach name $names {
    puts $report "  $name"
}
set changes [open $::env(OUT_DIR)/nets_changed.txt w]
puts $changes [join $names \n]
close $changes

# The tie nets and the old read data net lose pins, and their wires would end on pins of other nets,
# so these three are routed again whole. The joined nets keep their wires where the incremental global
# route leaves them, and gain a branch.
foreach net [list $high $low $read_old] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -verbose 1

foreach net $held_nets {
    $net clearSpecial
}

# each branch joins its net, pins and wire
dict for {name branch} $branches {
    set net [$block findNet $name]
    $net clearSpecial
    if {[$branch getWire] eq "NULL" || [$net getWire] eq "NULL"} {
        error "metal: after routing, the branch of $name has wire [$branch getWire] and the net [$net getWire]"
    }
    [$net getWire] append [$branch getWire]
    odb::dbWire_destroy [$branch getWire]
    foreach iterm [$branch getITerms] {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
    odb::dbNet_destroy $branch
}

set faults [check_wiring]
drt::check_drc -output_file $::env(OUT_DIR)/drc.rpt
set markers [regexp -all -line {^\s*violation type} [exec cat $::env(OUT_DIR)/drc.rpt]]
puts $report "routing: $faults wiring faults, $markers rule markers"

# timing of the new paths, on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
foreach {corner kind} {slow max fast min slow min} {
    puts $report "== $kind, $corner"
    with_output_to_variable text {
        report_checks -path_delay $kind -corner $corner -to [get_pins ${cluster}_flop/D] -digits 1
        report_checks -path_delay $kind -corner $corner -through [get_nets full_seen_read_data] -digits 1
    }
    puts $report $text
}
puts $report [corner_slacks]
close $report

write_db $::env(OUT_DIR)/oaken_ha.odb
write_def $::env(OUT_DIR)/oaken_ha.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $::env(OUT_DIR)/oaken_ha.v
