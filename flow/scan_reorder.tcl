# Chains were stitched by location before the clock tree stood, so neighbours in a chain often sit on
# different leaves of the tree, and their skew in shift mode then needs hold delay on the scan input.
# Each chain keeps its flops, its first and its last flop, and is reordered so that the flops of one
# leaf follow each other. Leaves follow each other in the order of their flops' mean place in the old
# chain, which keeps the chain's path across its slab.

proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc scan_chain_order {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
        set flop [scan_successor $net]
        if {$flop eq ""} {
            break
        }
        lappend order $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $order] > 20000} {
            error "scan_reorder: chain $chain does not end"
        }
    }
    if {[llength $order] == 0} {
        error "scan_reorder: chain $chain has no flop"
    }
    return $order
}

proc scan_unused {net} {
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

set block [ord::get_db_block]
set listing [open $::env(OUT_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tclock\tinstance"
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < 16} {incr chain} {
    set order [scan_chain_order $chain]
    set clock [expr {$chain < 15 ? "clk_core" : "clk_fab"}]

    # leaf of each flop, and each leaf's mean position in the old order
    set leaves [dict create]
    set position 0
    foreach flop [lrange $order 1 end-1] {
        incr position
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        lappend groups [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 1}]]
    }
    set interior {}
    foreach group [lsort -real -index 0 $groups] {
        lappend interior {*}[lindex $group 1]
    }
    set new_order [concat [list [lindex $order 0]] $interior [list [lindex $order end]]]
    if {[llength $new_order] != [llength $order]} {
        error "scan_reorder: chain $chain lost flops"
    }

    # leaf changes along the chain, before and after
    foreach {list counter} [list $order crossings_before $new_order crossings_after] {
        set previous ""
        foreach flop $list {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {$previous ne "" && $leaf ne $previous} {
                incr $counter
            }
            set previous $leaf
        }
    }

    # rewiring: each scan input joins the output net of its new predecessor
    set old_nets {}
    for {set index 1} {$index < [llength $new_order]} {incr index} {
        set flop [lindex $new_order $index]
        set input [$flop findITerm SI]
        lappend old_nets [$input getNet]
        $input disconnect
        $input connect [[[lindex $new_order [expr {$index - 1}]] findITerm QN] getNet]
    }

    # buffers and inverters left with no load go, with their nets
    foreach net $old_nets {
        while {[scan_unused $net]} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                break
            }
            set upstream [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $upstream
        }
    }

    set position 0
    foreach flop $new_order {
        puts $listing "$chain\t$position\t$clock\t[get_full_name [get_cells [$flop getName]]]"
        incr position
    }
}
close $listing
puts "scan_reorder: leaf changes along the chains from $crossings_before to $crossings_after"
