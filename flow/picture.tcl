set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $kit/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
read_lef $kit/lef/fakeram7_128x64.lef
read_lef $kit/lef/fakeregfile_64x64.lef
read_def $::env(DEF_FILE)

# placement view, supply wires hidden
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [file normalize $::env(IMAGE_FILE)]
