# arguments: output folder, NUM_LISTS, constraints, sources
lassign $argv out num_lists sdc
set sources [lrange $argv 3 end]
set kit build/kit
file mkdir $out/reports

set_thread_count 8

# libraries, slow corner
# Logic may take LVT or SLVT. RVT is read for the port driver of the constraints and the clock
# gate that the RTL instantiates, and is barred from mapping.
set cells {}
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend cells {*}[glob $kit/lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
    }
}
read_liberty $cells
read_liberty [list $kit/lib/fakeram7_128x64.lib $kit/lib/fakeregfile_64x64.lib]
read_lef [list $kit/lef/asap7_tech_1x_201209.lef \
              $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $kit/lef/fakeram7_128x64.lef \
              $kit/lef/fakeregfile_64x64.lef]

# cells barred from mapping
# Every flop must have a scan twin (DFFHQN to SDFH) for the swap after the floorplan, so
# DFFHQx4, negative-edge flops, set/reset flops and latches are barred, and flops stay LVT.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    DFFHQN*_ASAP7_75t_SL
    *_ASAP7_75t_R
}

# registers as written, so that the register check of sign-off pairs them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_fab_n}

# hierarchy
# Every module is kept only to name its cells (u_list_table._123_) for placement by region.
# Logic is still optimised across the borders.
set_keep_hierarchy -all -across
set_flatten_separator .

# sources
read_rtl -top oaken_ha -parameter NUM_LISTS=$num_lists $sources
link_design oaken_ha

# clock gates as instantiated, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept as instantiated"
if {[llength $gates]} {
    set_dont_touch $gates
}

# The constraints take the clk_core period from the environment. A failed constraint is only a warning
# here, so the period is checked after they are read.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "synthesis: CORE_PERIOD_PS is not set"
}
read_sdc -read_dir /opt/signoff $sdc
set period [get_property [get_clocks clk_core] period]
if {abs($period - $::env(CORE_PERIOD_PS) / 1000.0) > 1e-6 && abs($period - $::env(CORE_PERIOD_PS)) > 1e-3} {
    error "synthesis: clk_core has a period of $period, not $::env(CORE_PERIOD_PS) ps"
}
puts "synth: clk_core period $period"

# margins for layout
# Paths between registers get 5% more late derate than the constraints give, as room for placement,
# the clock tree and the scan flops, whose setup is about 12 ps longer.
set_layout_estimate -figures {derate 0.05}
# Port budgets count from the mean clock arrival at the registers, so the ports must not gain or lose
# the depth of the clock tree that synthesis would otherwise assume.
set_clock_latency 0 [all_clocks]

# reset pin, for the 1 GHz grade (SYNTH_RESET_PIN_EARLY=1)
# Synthesis does not carry test_mode = 0 through the bypass of the reset synchronizers, so with its
# 500 ps budget rst_core_n looks like the latest input of every register and of three outputs, and the
# rest of the design is left short. In functional mode rst_core_n reaches only the synchronizers' first
# flops, so here it counts from the clock edge. Layout and sign-off keep the budget of the constraints.
# The 900 MHz part is synthesized without this line, as released.
if {[info exists ::env(SYNTH_RESET_PIN_EARLY)] && $::env(SYNTH_RESET_PIN_EARLY) eq "1"} {
    set_input_delay 0 -clock clk_core [get_ports rst_core_n]
}

synthesize -effort high -stages $out/stages

# reports
report_results > $out/reports/results.txt
report_checks -path_count 20 -digits 1 > $out/reports/paths.txt
report_checks -path_count 200 -format end -digits 1 > $out/reports/endpoints.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage -flat > $out/reports/cells.txt
report_check_types > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt
write_register_record -flat $out/reports/registers.tsv

write_netlist -flat -paths $out/oaken_ha.v
