# memory clock gates
# Where the RTL gates a memory clock (the low-power part), a clock gate drives a clock buffer, and the
# buffer drives the clock pins of one column of macros or one pin of the next-pointer macro. They are
# found from the macros' pins. A layout whose memory clocks are not gated has none.

# Each entry is a dict: gate, buffer (instances) and pins (the macro clock pins that the buffer drives).
proc memory_clock_gates {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set buffer [$driver getInst]
            set buffer_input [[$buffer findITerm A] getNet]
            if {$buffer_input eq "NULL"} {
                continue
            }
            set gate_output [$buffer_input getFirstOutput]
            if {$gate_output eq "NULL" || ![string match {ICG*} [[[$gate_output getInst] getMaster] getName]]} {
                continue
            }
            set name [$buffer getName]
            if {![dict exists $found $name]} {
                dict set found $name [dict create gate [$gate_output getInst] buffer $buffer pins {}]
            }
            dict with found $name {
                lappend pins $iterm
            }
        }
    }
    return [dict values $found]
}

# The middle of a gate's macro clock pins, in um, and the side of its macros that they are on (1 east, -1 west).
proc memory_pins_middle {pins} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set sum_x 0.0
    set sum_y 0.0
    set side 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set box [[$iterm getInst] getBBox]
        set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $side]
}
