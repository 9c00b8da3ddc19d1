# Luffing-PMI functional mode (ps, fF)

# Core clock
set clk_period 904.2
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 6 [get_clocks clk]

# Control clock
set ctrl_period 4069
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
set_clock_uncertainty -setup 27 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 6 [get_clocks ctrl_clk]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Transition limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays take 10%. Their setup and hold times both
# grow by 10%, because OpenSTA applies the early check derate to hold and 0.90 would shrink it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# Mode
# Scan shift and the reset bypass are off in functional mode. The flow's own
# constraints (luffing_pmi_flow.sdc) read this file with both left free, so
# that repair buffers their trees and fixes hold on the shift paths too.
if {![info exists ::luffing_test_ports_free] || !$::luffing_test_ports_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# Channel-estimate link
set link_inputs [get_ports {ce_valid ce_data[*]}]
set_input_delay {*}$clk_outside -max [expr {0.65 * $clk_period}] $link_inputs
set_input_delay {*}$clk_outside -min 0 $link_inputs
set_output_delay {*}$clk_outside -max [expr {0.65 * $clk_period}] [get_ports ce_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports ce_ready]

# Report link
set_input_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] [get_ports rpt_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $report_outputs
set_output_delay {*}$clk_outside -min 0 $report_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$ctrl_outside -max [expr {0.40 * $ctrl_period}] $register_inputs
set_input_delay {*}$ctrl_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$ctrl_outside -max [expr {0.40 * $ctrl_period}] $register_outputs
set_output_delay {*}$ctrl_outside -min 0 $register_outputs

# Scan chains
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$ctrl_outside -max [expr {0.40 * $ctrl_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ctrl_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ctrl_outside -max [expr {0.40 * $ctrl_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ctrl_outside -min 0 [get_ports {scan_out[8]}]

# Clock crossings
# clk and ctrl_clk are asynchronous. Every path between them ends on a synchronizer's first stage or carries
# register-port fields that are held while a synchronized request or acknowledge qualifies them; the control
# side takes no acknowledge that a core reset has cut short, so the read data is held across a core reset too.
# We bound it to one clk period, which is shorter than either synchronizer's latency, and drop the hold check,
# which has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]

# Asynchronous resets
# Each reset asserts at any time, clears its reset synchronizers at once and is released through them (rst_n
# has one on clk and one on ctrl_clk, which holds back the register port's completion). Through the cleared
# synchronizers rst_n forces ce_ready and rpt_valid low and ctrl_rst_n forces reg_ack low, so we bound every
# path from a reset pin to its domain's period, output budget included, and drop the hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ctrl_rst_n] $ctrl_period
set_false_path -hold -from [get_ports ctrl_rst_n]
