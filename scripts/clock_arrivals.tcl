set kit $::env(KIT_DIR)
set corner $::env(CORNER)
set out [open $::env(OUT_FILE) w]

# libraries of the corner
# The memories have one view, which serves every corner.
foreach lib [lsort [glob $kit/lib/asap7sc7p5t_*_${corner}_nldm_*.lib]] {
    read_liberty $lib
}
read_liberty $kit/lib/fakeram7_128x64.lib
read_liberty $kit/lib/fakeregfile_64x64.lib

# layout
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $kit/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
read_lef $kit/lef/fakeram7_128x64.lef
read_lef $kit/lef/fakeregfile_64x64.lef
read_def $::env(DEF_FILE)

# constraints, with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics
# A routed layout is extracted with the platform's rules. Before routing, wires are estimated
# from placement with the flow's own layer values, read from its setup script.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    puts $out "info parasitics spef $::env(SPEF_FILE)"
} elseif {$::env(ROUTED)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OUT_FILE).spef
    read_spef $::env(OUT_FILE).spef
    file delete $::env(OUT_FILE).spef
    puts $out "info parasitics extracted"
} else {
    set setup [open $::env(WIRE_RC_SCRIPT)]
    foreach line [split [read $setup] "\n"] {
        if {[regexp {^set_(layer|wire)_rc } $line]} {
            eval $line
        }
    }
    close $setup
    estimate_parasitics -placement
    puts $out "info parasitics placement"
}

# clock gates held open by test
# The timer passes no clock through a clock gate whose test enable is held at 1, which leaves
# the registers behind it without an arrival. In such a mode the gates' test enables are set
# to 0 for this reading only, and the gate's clock arc is then timed with its enable unknown.
set unreached 0
foreach pin [all_registers -clock_pins] {
    if {[regexp -nocase {inf} [get_property $pin arrival_max_rise]]} {
        incr unreached
    }
}
if {$unreached > 0} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
        set_case_analysis 0 $pin
    }
    puts $out "info gates_opened [llength $gates] gates, $unreached register clock pins had no arrival"
}

# clocks
puts $out "info time_unit [sta::unit_scale_abbrev_suffix time]"
foreach clock [all_clocks] {
    puts $out "clock [get_name $clock] [get_property $clock period]"
}

# every register clock pin
set clock_of {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set pin_name [get_full_name $pin]
        dict set clock_of $pin_name $name
        puts $out "sink $name $pin_name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
}

# registers that no clock reaches
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clock_of [get_full_name $pin]]} {
        puts $out "noclock [get_full_name $pin]"
    }
}

# registers on port paths
# A path from an input ends at a register's data pin, and a path to an output starts at a
# register's clock or output pin. Either way the register's clock pin is the one measured.
proc register_clock_pins {pin} {
    set found {}
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
            lappend found [get_full_name $other]
        }
    }
    return $found
}

set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
        lappend inputs $port
    }
}
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
        continue
    }
    foreach pin [register_clock_pins $endpoint] {
        dict set port_registers $pin [get_full_name [get_property $path startpoint]]
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set startpoint [get_property $path startpoint]
    if {[get_property $startpoint is_port]} {
        continue
    }
    foreach pin [register_clock_pins $startpoint] {
        dict set port_registers $pin [get_full_name [get_property $path endpoint]]
    }
}
dict for {pin port} $port_registers {
    if {[dict exists $clock_of $pin]} {
        puts $out "port [dict get $clock_of $pin] $pin $port"
    } else {
        puts $out "unclocked $pin $port"
    }
}

# clock network, from each clock port to the register clock pins
# Cells whose output carries a clock are followed. Their pins and the register clock pins
# are the tree's pins.
# The timer's patterns take * and ? as wildcards and brackets as they are.
proc find_pin {name} {
    return [get_pins -quiet [string map {* \\* ? \\?} $name]]
}

set block [ord::get_db_block]
set tree_cells 0
set unread 0
set todo {}
foreach source $sources {
    set bterm [$block findBTerm $source]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend todo [$bterm getNet]
    }
}
set visited {}
while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [find_pin $pin_name]
        if {$pin eq ""} {
            incr unread
            continue
        }
        puts $out "slew $pin_name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
        if {[get_property $pin is_register_clock]} {
            continue
        }
        incr tree_cells
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set output_name "[$inst getName]/[[$output getMTerm] getName]"
            set output_pin [find_pin $output_name]
            if {$output_pin eq ""} {
                incr unread
                continue
            }
            if {[llength [get_property $output_pin clocks]] == 0} {
                continue
            }
            puts $out "slew $output_name [get_property $output_pin slew_max_rise] [get_property $output_pin slew_max_fall]"
            lappend todo [$output getNet]
        }
    }
}
puts $out "info tree_cells $tree_cells"
puts $out "info tree_pins_unread $unread"
puts $out "info done"
close $out
