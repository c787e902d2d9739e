set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/timing.tcl
free_scan_enable

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# lookups
proc inst {name} {
    set found [[ord::get_db_block] findInst $name]
    if {$found eq "NULL"} {
        error "eco: no instance $name"
    }
    return $found
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is on no net"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc expect_master {iterm pattern} {
    if {![string match $pattern [master_of $iterm]]} {
        error "eco: [[$iterm getInst] getName] is a [master_of $iterm], a $pattern was expected"
    }
}

# The load on a flop's output that carries the scan chain: a scan input, or a delay or buffer cell
# whose output leads on to one.
proc chain_load {net} {
    foreach iterm [loads $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        set master [master_of $iterm]
        if {[string match HB* $master] || [string match BUF* $master]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next ne "NULL" && [chain_load $next] ne ""} {
                return $iterm
            }
        }
    }
    return ""
}

set added {}
proc add_cell {master name anchor} {
    global added
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco: cannot create $name ($master)"
    }
    set box [$anchor getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    lappend added $cell
    return $cell
}

set changed_nets {}
proc new_net {name} {
    global changed_nets
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend changed_nets $net
    return $net
}

proc connect {cell pin net} {
    global changed_nets
    set iterm [$cell findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend changed_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    lappend changed_nets $net
}

# fill out, global routes kept for the incremental route
remove_fillers
global_route -start_incremental

# CTRL.STRICT
# The register sits beside CTRL's other bits, on their gated clock and scan enable, and stores the
# write data's bit 2, or 0 in reset. Its reset term is the one that CTRL.ISSUE_EN's input gate reads.
set issue [inst {u_control.u_register_file.ctrl_q[1]$_DFF_P_}]
set data [inst {u_control.u_ahb_slave.write_data_q[2]$_DFF_P_}]
set issue_gate [driver [pin_net $issue D]]
expect_master $issue_gate NAND2*
set issue_data [pin_net [inst {u_control.u_ahb_slave.write_data_q[1]$_DFF_P_}] QN]
set reset_net ""
foreach pin {A B} {
    set net [pin_net [$issue_gate getInst] $pin]
    if {$net ne $issue_data} {
        set reset_net $net
    }
}
set reset_inverter [driver $reset_net]
expect_master $reset_inverter INV*
set not_reset [pin_net [$reset_inverter getInst] A]

# The database keeps a bus bit of a register's name escaped, as synthesis wrote it.
set strict_reg [add_cell SDFHx1_ASAP7_75t_L {u_control.u_register_file.ctrl_q\[2\]$_DFF_P_} $issue]
set strict_next [add_cell NOR2x1_ASAP7_75t_L eco_strict_next $issue]
set strict_inverter [add_cell INVx1_ASAP7_75t_L eco_strict_value $issue]
set strict_d [new_net eco_net_strict_d]
set strict_n [new_net eco_net_strict_n]
set strict [new_net eco_net_strict]
connect $strict_next A $not_reset
connect $strict_next B [pin_net $data QN]
connect $strict_next Y $strict_d
connect $strict_reg D $strict_d
connect $strict_reg CLK [pin_net $issue CLK]
connect $strict_reg SE [pin_net $issue SE]
connect $strict_reg QN $strict_n
connect $strict_inverter A $strict_n
connect $strict_inverter Y $strict

# scan chains
# Each new register goes into the chain of its neighbour, right after it.
set chain_entries {}
proc insert_in_chain {register after} {
    global chain_entries
    set from [pin_net $after QN]
    set next [chain_load $from]
    if {$next eq ""} {
        error "eco: [$after getName] leads to no scan input"
    }
    connect $register SI $from
    connect [$next getInst] [[$next getMTerm] getName] [pin_net $register QN]
    lappend chain_entries [list [string map {\\ {}} [$after getName]] [string map {\\ {}} [$register getName]]]
}
insert_in_chain $strict_reg $issue

# read-back of CTRL bit 2
# CTRL's select is the pair of terms that CTRL.ISSUE_EN's read-back gate ANDs with that bit.
set issue_true ""
foreach iterm [loads [pin_net $issue QN]] {
    if {[string match INV* [master_of $iterm]]} {
        set issue_true [pin_net [$iterm getInst] Y]
    }
}
if {$issue_true eq ""} {
    error "eco: CTRL.ISSUE_EN has no inverter on its output"
}
set select_gate ""
foreach iterm [loads $issue_true] {
    if {[master_of $iterm] eq "AO32x1_ASAP7_75t_L" && [[$iterm getMTerm] getName] eq "A3"} {
        set select_gate [$iterm getInst]
    }
}
if {$select_gate eq ""} {
    error "eco: no read-back gate of CTRL.ISSUE_EN"
}
set read_reg [inst {u_control.u_register_file.read_data_q[2]$_DFF_P_}]
set read_next [pin_net $read_reg D]
set read_gate [add_cell AO31x2_ASAP7_75t_L eco_strict_read $read_reg]
set read_d [new_net eco_net_strict_read_d]
connect $read_gate A1 [pin_net $select_gate A1]
connect $read_gate A2 [pin_net $select_gate A2]
connect $read_gate A3 $strict
connect $read_gate B $read_next
connect $read_gate Y $read_d
connect $read_reg D $read_d

# STRICT sampled with beat 0
# The sample sits beside the relaxed-ordering bit of beat 0, on its gated clock. The inverse of
# line_strong is the AND gate that the relaxed bit's compare cell feeds, and it now also needs the
# sample at 0.
set relaxed [inst {u_ingress.ro_q$_DFF_P_}]
set sample [add_cell SDFHx1_ASAP7_75t_L {u_ingress.strict_q$_DFF_P_} $relaxed]
set sample_n [new_net eco_net_strict_sample_n]
connect $sample D $strict
connect $sample CLK [pin_net $relaxed CLK]
connect $sample SE [pin_net $relaxed SE]
connect $sample QN $sample_n
insert_in_chain $sample $relaxed

set relaxed_inverter ""
foreach iterm [loads [pin_net $relaxed QN]] {
    if {[string match INV* [master_of $iterm]]} {
        set relaxed_inverter [$iterm getInst]
    }
}
if {$relaxed_inverter eq ""} {
    error "eco: the relaxed bit has no inverter on its output"
}
set compare ""
foreach iterm [loads [pin_net $relaxed_inverter Y]] {
    if {[master_of $iterm] eq "OA331x1_ASAP7_75t_L" && [[$iterm getMTerm] getName] eq "C1"} {
        set compare [$iterm getInst]
    }
}
set weak_gate [lindex [loads [pin_net $compare Y]] 0]
expect_master $weak_gate AND4*
set weak [pin_net [$weak_gate getInst] Y]
set weak_loads [loads $weak]
set weak_gate [add_cell AND2x2_ASAP7_75t_L eco_strict_weak [$weak_gate getInst]]
set weak_new [new_net eco_net_strict_weak]
foreach iterm $weak_loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $weak_new
}
connect $weak_gate A $weak
connect $weak_gate B $sample_n
connect $weak_gate Y $weak_new

# legal places for the new cells
# Every other cell is locked while the detailed placer runs, so only the new ones move.
set held {}
foreach cell [$block getInsts] {
    if {[lsearch -exact $added $cell] < 0 && [$cell getPlacementStatus] eq "PLACED"} {
        $cell setPlacementStatus LOCKED
        lappend held $cell
    }
}
detailed_placement
foreach cell $held {
    $cell setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# routes of the changed nets
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
check_supplies
drt::check_drc -output_file $reports/drc.rpt

set file [open $reports/eco.txt w]
puts $file "cells added: [llength $added]"
foreach cell $added {
    set box [$cell getBBox]
    puts $file "  [$cell getName] [[$cell getMaster] getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}
puts $file "nets changed: [llength $changed_nets]"
foreach net $changed_nets {
    puts $file "  [$net getName]"
}
close $file

# new scan chain list
set chains [open $::env(SCAN_CHAINS) r]
set rows [split [string trim [read $chains]] \n]
close $chains
set inserted [dict create]
foreach entry $chain_entries {
    dict set inserted [lindex $entry 0] [lindex $entry 1]
}
set file [open $out/scan_chains.tsv w]
puts $file [lindex $rows 0]
set last_chain ""
foreach row [lrange $rows 1 end] {
    lassign [split $row \t] chain position clock name
    if {$chain ne $last_chain} {
        set index 0
        set last_chain $chain
    }
    puts $file [join [list $chain $index $clock $name] \t]
    incr index
    if {[dict exists $inserted $name]} {
        puts $file [join [list $chain $index $clock [dict get $inserted $name]] \t]
        incr index
    }
}
close $file

# database, DEF and netlist
write_db $out/oaken_ha.odb
write_def $out/oaken_ha.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $out/oaken_ha.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
write_reports eco
