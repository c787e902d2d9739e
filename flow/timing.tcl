# flow view of both modes
# The functional constraints hold scan_en low. The flow frees it, so that the shift paths into the scan
# inputs are timed and get hold repair beside the functional ones. The enable's own setup is left out,
# since scan_en is constant in both sign-off modes.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# cells of the clock trees, by name
proc clock_cells {} {
    set block [ord::get_db_block]
    set found [dict create]
    set nets {}
    foreach port {clk_core clk_fab} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $found [$inst getName]]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![string match {BUF*} $master] && ![string match {*INV*} $master] && ![string match {ICG*} $master]} {
                continue
            }
            dict set found [$inst getName] $master
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# instances by kind
# Clock buffers are the buffers and inverters reached from the clock ports through the tree.
proc count_kinds {} {
    set clock [clock_cells]
    set kinds [dict create flops 0 clock_gates 0 clock_buffers 0 delay_cells 0 buffers 0 inverters 0 \
        logic 0 taps 0 fillers 0 macros 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match {ICG*} $master]} {
            dict incr kinds clock_gates
        } elseif {[dict exists $clock [$inst getName]]} {
            dict incr kinds clock_buffers
        } else {
            switch -glob -- $master {
                SDFH* - DFF* {dict incr kinds flops}
                HB* {dict incr kinds delay_cells}
                BUF* {dict incr kinds buffers}
                INV* {dict incr kinds inverters}
                TAPCELL* {dict incr kinds taps}
                FILLER* - DECAP* {dict incr kinds fillers}
                fake* {dict incr kinds macros}
                default {dict incr kinds logic}
            }
        }
    }
    dict set kinds total [llength [[ord::get_db_block] getInsts]]
    return $kinds
}

# slacks at each corner, in ps
proc corner_slacks {} {
    set lines {}
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        set scene [sta::find_scene $corner]
        lappend lines [format "%-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" $corner \
            [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {min(0.0, [sta::worst_slack_scene $scene min]) * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
        lappend lines [format "%-5s worst setup slack %8.1f, worst hold slack %8.1f" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    return [join $lines "\n"]
}

# timing, tree and area reports of a stage
proc write_reports {stage} {
    set reports $::env(OUT_DIR)/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
    report_clock_skew -setup -digits 1 > $reports/skew.txt
    report_clock_skew -hold -digits 1 >> $reports/skew.txt
    report_clock_latency -digits 1 > $reports/latency.txt

    set summary [open $reports/summary.txt w]
    puts $summary "$stage, instances by kind"
    dict for {kind count} [count_kinds] {
        puts $summary [format "  %-14s %7d" $kind $count]
    }
    puts $summary ""
    puts $summary "slacks (ps), scan_en free"
    puts $summary [corner_slacks]
    puts $summary ""
    with_output_to_variable area {
        report_design_area
    }
    puts -nonewline $summary $area
    close $summary
    puts "$stage: reports in $reports"
    puts -nonewline [exec cat $reports/summary.txt]
}
