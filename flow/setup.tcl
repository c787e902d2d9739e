set kit $::env(KIT_DIR)

# libraries
# Placement times the slow corner alone. From the clock tree on, a stage sets corners to {slow fast}
# before it sources this file, so that hold is repaired at FF too. The memories have a typical view
# only, which stands in at both corners.
if {![info exists corners]} {
    set corners {slow}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_${process}_nldm_*.lib]] {
        read_liberty {*}$scene $lib
    }
    read_liberty {*}$scene $kit/lib/fakeram7_128x64.lib
    read_liberty {*}$scene $kit/lib/fakeregfile_64x64.lib
}

# design
if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $kit/lef/asap7sc7p5t_28_*_1x_*.lef]] {
        read_lef $lef
    }
    read_lef $kit/lef/fakeram7_128x64.lef
    read_lef $kit/lef/fakeregfile_64x64.lef
    read_verilog $::env(NETLIST)
    link_design oaken_ha
}

# constraints
# A name in the constraints that matches nothing is only a warning to the timer, so every
# warning while they are read stops the flow. They are read again once the clock tree stands,
# when the port budgets move to the registers' mean clock arrival.
proc read_constraints {} {
    with_output_to_variable sdc_log {
        read_sdc $::env(SDC_FILE)
    }
    puts -nonewline $sdc_log
    set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $sdc_log]
    if {$warnings > 0} {
        error "constraints: $warnings warnings while reading $::env(SDC_FILE)"
    }
}
read_constraints

# wire parasitics
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
# The kit gives M8 and M9 no resistance, which stops the power-grid analysis.
# These values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
# Clock trees are routed on M5 and up, not at the kit's averaged clock value.
set_wire_rc -clock -layer M5

# routing layers, once a floorplan has tracks
# M8 and M9 carry power only.
if {[info exists ::env(IN_DB)]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# cells kept out of repair
# These follow synthesis. Every flop needs a scan twin, flops stay LVT, and RVT only drives the ports.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    DFFHQN*_ASAP7_75t_SL
    *_ASAP7_75t_R
}

# checks shared by the stages
# An endpoint that nothing times, or a supply pin on no net, stops the flow.
proc check_constrained {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints
    }
    puts -nonewline $report
    if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $report -> count]} {
        error "constraints: $count unconstrained endpoints"
    }
}

proc check_supplies {} {
    global_connect
    set floating 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
                incr floating
            }
        }
    }
    if {$floating > 0} {
        error "supplies: $floating supply pins are unconnected"
    }
}

# outline of the buffer macros, in um
proc macro_field {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set field {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
            continue
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$field eq ""} {
            set field $corners
        }
        set field [list [expr {min([lindex $field 0], [lindex $corners 0])}] \
            [expr {min([lindex $field 1], [lindex $corners 1])}] \
            [expr {max([lindex $field 2], [lindex $corners 2])}] \
            [expr {max([lindex $field 3], [lindex $corners 3])}]]
    }
    return [lmap value $field {expr {double($value) / $dbu}}]
}
