set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

# clocks
if {$sdc_mode eq "shift"} {
    set core_period 10000
    set apb_period 10000
} else {
    set core_period 1000
    set apb_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# The flow leaves scan_en free, like the shift mode, so that shift paths get hold repair too.
if {$sdc_mode eq "shift"} {
    # test mode: the reset synchronizers are bypassed and scan controls the reset
    set_case_analysis 1 [get_ports test_mode]
} else {
    # test_mode is held low outside test mode, so the reset pins reach only the synchronizers
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "func"} {
    # functional mode: flops capture D and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk apb_clk}]
set_load 5 [all_outputs]
# the specification's fanout limit, applied to every net so that repair splits them
set_max_fanout 24 [current_design]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the sram has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set apb_reference [at_mean_arrival apb_clk]

# front end
set_input_delay {*}$core_reference -max 400 [get_ports fe_*]
set_input_delay {*}$core_reference -min 0 [get_ports fe_*]

# ldpc link
set_input_delay {*}$core_reference -max 450 [get_ports ldpc_ready]
set_input_delay {*}$core_reference -min 0 [get_ports ldpc_ready]
set_output_delay {*}$core_reference -max 450 [get_ports {ldpc_valid ldpc_data* ldpc_last}]
set_output_delay {*}$core_reference -min 0 [get_ports {ldpc_valid ldpc_data* ldpc_last}]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_reference -max 2500 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 2500 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# scan
# The specification gives the test pins no budget, so they get 30% of the period on the tester side.
# Chains 0 to 6 run on core_clk and chain 7 on apb_clk.
set scan_budget [expr {0.3 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max $scan_budget $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max $scan_budget $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$apb_reference -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_reference -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[7]}]

# scan_en wherever it is not held
# scan_en is one tester pin, so both clocks take one window, counted from core_clk. The core
# registers see their clock last, and the APB registers are then checked against the later launch.
if {$sdc_mode ne "func"} {
    set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
    # The flow times at the functional period with scan_en free, so that shift paths get hold repair.
    # scan_en only changes between shifts at the 10 ns shift period, which the shift mode signs off, so
    # the flow bounds it by that period less the tester's share, whichever clock captures it.
    set_max_delay 7000 -from [get_ports scan_en]
}

# resets
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$apb_reference 0 [get_ports apb_rst_n]
# core_rst_n is asynchronous at the pin: bound it to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# asynchronous pin, no hold relation
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n is asynchronous at the pin: bound it to one apb period
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# asynchronous pin, no hold relation
set_false_path -hold -from [get_ports apb_rst_n]

# crossings
# Sign-off bounds the sources of the listed crossings alone, so that any other path between the clocks
# is timed. The flow swaps in scan flops after it reads this file, which would leave a register list
# empty in the constraints it writes, so the flow bounds the crossings from clock to clock.
if {$sdc_mode eq "flow"} {
    set core_crossing [get_clocks core_clk]
    set apb_crossing [get_clocks apb_clk]
} else {
    set core_crossing [get_cells {u_regs.access_acknowledge* u_regs.core_in_reset* u_control.irq_level* u_regs.access_rdata*}]
    set apb_crossing [get_cells {u_apb_bridge.access_request* u_apb_bridge.access_address* u_apb_bridge.access_write* u_apb_bridge.access_wdata*}]
}
# core to apb acknowledge, read data and interrupt: one core period keeps the data ahead of the synchronized acknowledge
set_max_delay $core_period -ignore_clock_latency -from $core_crossing -to [get_clocks apb_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from $core_crossing -to [get_clocks apb_clk]
# apb to core request and held address and data: one core period keeps the data ahead of the synchronized request
set_max_delay $core_period -ignore_clock_latency -from $apb_crossing -to [get_clocks core_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from $apb_crossing -to [get_clocks core_clk]
