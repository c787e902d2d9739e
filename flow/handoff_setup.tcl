set kit $::env(KIT_DIR)

# libraries of one corner
# A hand-off session loads the corner named in HANDOFF_CORNER (SS, TT or FF) alone. The memories have
# a typical view only, which stands in at every corner.
set corner $::env(HANDOFF_CORNER)
foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_${corner}_nldm_*.lib]] {
    read_liberty $lib
}
read_liberty $kit/lib/fakeram7_128x64.lib
read_liberty $kit/lib/fakeregfile_64x64.lib

# final layout
read_db $::env(IN_DB)

# constraints
# As in the flow, a warning while the constraints are read stops the session, since a name that
# matches nothing is only a warning to the timer.
proc read_mode_constraints {sdc} {
    with_output_to_variable sdc_log {
        read_sdc $sdc
    }
    puts -nonewline $sdc_log
    set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $sdc_log]
    if {$warnings > 0} {
        error "constraints: $warnings warnings while reading $sdc"
    }
}
