# PORT GROUPS
set fail_inputs [get_ports {fail_valid fail_data*}]
set fail_outputs [get_ports fail_ready]
set sol_inputs [get_ports sol_ready]
set sol_outputs [get_ports {sol_valid sol_data*}]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set reg_side [get_ports {reg_clk reg_rst_n}]
set core_side [get_ports {core_clk core_rst_n}]
set test_inputs [get_ports {scan_en test_mode}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                 scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set reg_scan_inputs [get_ports {scan_in[0]}]
set scan_outputs [get_ports scan_out*]

# BUDGETS
# In shift every pin belongs to the tester and gets 40% of its 10 ns clock, a BUFx4 and 5 fF.
set test_budget [expr {0.4 * $core_period}]
set reg_test_budget [expr {0.4 * $reg_period}]
if {$sdc_mode eq "shift"} {
    set fail_budget $test_budget
    set sol_budget $test_budget
    set reg_budget $reg_test_budget
    set fail_driver BUFx4_ASAP7_75t_R
    set reg_driver BUFx4_ASAP7_75t_R
    set fail_load 5
} else {
    set fail_budget 470
    set sol_budget 650
    set reg_budget 2500
    set fail_driver BUFx2_ASAP7_75t_R
    set reg_driver BUFx2_ASAP7_75t_R
    set fail_load 2
}

# DRIVERS AND LOADS
# The block's timing views are written without the drivers, since the model would count the
# clock port's driver into every arc and the chip top adds its own.
if {![info exists ::block_views] || !$::block_views} {
    set_driving_cell -lib_cell $fail_driver -pin Y $fail_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $sol_inputs
    set_driving_cell -lib_cell $reg_driver -pin Y [concat $reg_inputs $reg_side]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $core_side $test_inputs $core_scan_inputs $reg_scan_inputs]
}
set_load $fail_load $fail_outputs
set_load 5 [concat $sol_outputs $reg_outputs $scan_outputs]

# Port budgets count from the mean clock arrival at the registers, once a tree exists.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# FAIL STREAM
# The pattern comparators abut the west edge.
set_input_delay {*}$core_edge -max $fail_budget $fail_inputs
set_input_delay {*}$core_edge -min 0 $fail_inputs
set_output_delay {*}$core_edge -max $fail_budget $fail_outputs
set_output_delay {*}$core_edge -min 0 $fail_outputs

# SOLUTION PORT
# The host DMA sits across the die.
set_input_delay {*}$core_edge -max $sol_budget $sol_inputs
set_input_delay {*}$core_edge -min 0 $sol_inputs
set_output_delay {*}$core_edge -max $sol_budget $sol_outputs
set_output_delay {*}$core_edge -min 0 $sol_outputs

# REGISTER PORT
set_input_delay {*}$reg_edge -max $reg_budget $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max $reg_budget $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

# SCAN AND TEST PORTS
# Chain 0 starts with the reg_clk flops, so its input is timed on reg_clk.
set_input_delay {*}$core_edge -max $test_budget [concat $test_inputs $core_scan_inputs]
set_input_delay {*}$core_edge -min 0 [concat $test_inputs $core_scan_inputs]
set_input_delay {*}$reg_edge -max $reg_test_budget $reg_scan_inputs
set_input_delay {*}$reg_edge -min 0 $reg_scan_inputs
set_output_delay {*}$core_edge -max $test_budget $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs
