source flow/setup.tcl

# scan flip-flops
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, under the same name, so that
# the equivalence check pairs the registers. SDFH has only QN too, so D, CLK and QN keep their nets.
# SI is left open until the chains are stitched after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set location [$inst getLocation]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setLocation {*}$location
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flip-flops swapped to SDFH"

# full scan
# A register of any other kind has no scan twin and would be left out of every chain.
# The memories count as registers to the timer and are left aside.
set plain 0
foreach register [all_registers -cells] {
    set cell [get_property $register ref_name]
    if {$cell ni {fakeram7_128x64 fakeregfile_64x64} && ![string match SDFH* $cell]} {
        puts "scan_swap: [get_full_name $register] ($cell) has no scan twin"
        incr plain
    }
}
if {$plain > 0} {
    error "scan_swap: $plain registers are not scan flip-flops"
}
global_connect

file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/oaken_ha.odb
