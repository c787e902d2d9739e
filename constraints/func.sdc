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
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period 3333 [get_ports clk_fab]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Functional mode holds the test controls low, so the scan and test paths are not timed here.
set_case_analysis 0 [get_ports test_mode]
# The shift enable is low in functional mode. Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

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

# ingress, from the port
set ingress_in [get_ports {ing_valid ing_data[*] ing_be[*] ing_last ing_addr[*] ing_rid[*] ing_ro ing_fence}]
set_input_delay {*}$core -max 500 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 500 [get_ports ing_ready]
set_output_delay {*}$core -min 0 [get_ports ing_ready]

# egress and completions, to and from the fabric
set egress_in [get_ports {egr_ready cpl_valid cpl_tag[*]}]
set_input_delay {*}$core -max 555 $egress_in
set_input_delay {*}$core -min 0 $egress_in
set egress_out [get_ports {egr_valid egr_data[*] egr_be[*] egr_last egr_addr[*] egr_rid[*] egr_ro egr_tag[*] cpl_ready}]
set_output_delay {*}$core -max 610 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# read-return pass-through
set_input_delay {*}$core -max 445 [get_ports {pt_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$core -max 445 [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {pt_out[*]}]

# test ports, chains 0 to 14 on clk_core and chain 15 on clk_fab
set core_test_in {test_mode scan_en}
set core_test_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_test_in "scan_in\[$chain\]"
    lappend core_test_out "scan_out\[$chain\]"
}
set core_test_in [get_ports $core_test_in]
set core_test_out [get_ports $core_test_out]
set_input_delay {*}$core -max 500 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max 500 $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
set_input_delay {*}$fab -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[15]}]

# control, AHB-Lite on clk_fab
set control_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
                          rst_fab_n}]
set control_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab -max 1670 $control_in
set_input_delay {*}$fab -min 0 $control_in
set_output_delay {*}$fab -max 1670 $control_out
set_output_delay {*}$fab -min 0 $control_out

# crossings between clk_core and clk_fab
# The clocks are asynchronous. Every crossing goes through a synchronizer or is held stable
# under a request and acknowledge handshake, so it is bounded to one core period and not checked for hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Hold between asynchronous clocks has no meaning. The setup bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Synchronized or handshake-held, as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning. The setup bound above stays.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# reset pin
# rst_core_n is asynchronous at the pin and feeds only the reset synchronizers. It takes the
# budget of the other ports against clk_core, and its copy into clk_fab is bounded by the crossing above.
set_input_delay {*}$core -max 500 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
