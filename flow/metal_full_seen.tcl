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
# whose pins change between the start and the end of the global route, and leaves every other wire. Where
# a joined net runs above M4, its new global route may still take off a part of that wire, which the
# detailed route then draws again (run metal-first-route).
set_routing_layers -signal M2-M4 -clock M4-M7

global_route -start_incremental


# connections: cell, pin, net
# FULL_SEEN holds its flag inverted in QN. next = reset_n & (full | (flag & !(strobe & select & data[3]))),
# read data bit 3 = old bit 3 | (select & flag).
set joins [list \
    nor2_0  A  $select_n  B  $data_n        Y  $new(select_data) \
    nand2_0 A  $strobe    B  $new(select_data) Y $new(clear_n) \
    inv_0   A  $flop_out  Y  $new(flag) \
    nand2_1 A  $new(flag) B  $new(clear_n)  Y  $new(keep_n) \
    inv_1   A  $reset_n   Y  $new(reset) \
    aoi22   A1 $full_n    A2 $new(keep_n)   B1 $new(reset) B2 $high Y $new(next) \
    flop    D  $new(next) \
    nor2_1  A  $select_n  B  $flop_out      Y  $new(read) \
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
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(OUT_DIR)/oaken_ha.v
