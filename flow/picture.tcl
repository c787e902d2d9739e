set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $kit/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
read_lef $kit/lef/fakeram7_128x64.lef
read_lef $kit/lef/fakeregfile_64x64.lef
read_def $::env(DEF_FILE)

# placement view, supply wires hidden
set options {{Nets/Power false} {Nets/Ground false}}

# The routed view also hides fill and every signal layer but M6, which carries the pass-through over the macros.
if {[info exists ::env(ROUTED_VIEW)]} {
    lappend options [list "Instances/Physical/Fill cell" false]
    foreach layer {M2 M3 M4 M5 M7} {
        lappend options [list Layers/$layer false]
    }
}
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -resolution 0.1 {*}$arguments [file normalize $::env(IMAGE_FILE)]
