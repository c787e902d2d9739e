# The memories' Liberty is in ns and may be read first, so the units are set here.
set_cmd_units -time ps -capacitance fF

# grade
# The clk_core period in ps comes from the environment: 1111 for the 900 MHz part and 1000 for the
# 1 GHz grade. It has no default, so that no grade is timed at another's period.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "constraints: CORE_PERIOD_PS is not set"
}
set core_period $::env(CORE_PERIOD_PS)

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Scan shift holds test_mode high for the whole test session.
set_case_analysis 1 [get_ports test_mode]
# Shift mode times the chains alone, with the shift enable held high. Capture is timed by the functional mode.
set_case_analysis 1 [get_ports scan_en]

# ports, electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The memories have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]

# clk_core ports
set core_in [get_ports {ing_valid ing_data[*] ing_be[*] ing_last ing_addr[*] ing_rid[*] ing_ro ing_fence
                       egr_ready cpl_valid cpl_tag[*] pt_in[*] test_mode scan_en}]
set core_out [get_ports {ing_ready egr_valid egr_data[*] egr_be[*] egr_last egr_addr[*] egr_rid[*] egr_ro egr_tag[*]
                        cpl_ready pt_out[*]}]
set chains_in {}
set chains_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend chains_in "scan_in\[$chain\]"
    lappend chains_out "scan_out\[$chain\]"
}
set core_in [concat $core_in [get_ports $chains_in]]
set core_out [concat $core_out [get_ports $chains_out]]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# clk_fab ports, the AHB slave and chain 15
set fab_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
                       rst_fab_n scan_in[15]}]
set fab_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$fab -max 5000 $fab_in
set_input_delay {*}$fab -min 0 $fab_in
set_output_delay {*}$fab -max 5000 $fab_out
set_output_delay {*}$fab -min 0 $fab_out

# crossings between clk_core and clk_fab
# The clocks are asynchronous in shift too. No chain crosses between them, and the functional crossings go
# through synchronizers or handshake-held registers, so each keeps the functional bound of one clk_core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Hold between asynchronous clocks has no meaning. The setup bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Synchronized or handshake-held, as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning. The setup bound above stays.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# asynchronous reset
# In test mode rst_core_n bypasses its synchronizers and reaches the reset logic of the registers, which keeps
# the functional bound of one clk_core period. Its path to ing_ready, egr_valid and cpl_ready stays unbounded, since
# the tester holds rst_core_n through the shift and ignores those outputs.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [all_registers -data_pins]
# No hold relation exists for an asynchronous input. The setup bound above stays.
set_false_path -hold -from [get_ports rst_core_n]
