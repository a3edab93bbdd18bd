# PUCCH detector, scan shift

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Case analysis
# Hold scan shift: clock gates open, resets bypass the synchronizers, every flip-flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
# Count each budget from the mean arrival of its clock at the registers, which is the clock edge before the tree.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival ring_clk]

# Ports on clk_core
set core_inputs [get_ports {re_* desc_valid desc_data* bist_en bist_sel* bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm* res_ready rst_core_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 16.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set core_outputs [get_ports {desc_ready bist_dout* res_valid res_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Ports on ring_clk
set ring_inputs [get_ports {ring_in* ring_shift ring_apply rst_ring_n scan_in[7]}]
set_input_delay {*}$ring_edge -max 16.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out* ring_busy scan_out[7]}]
set_output_delay {*}$ring_edge -max 16.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# Apply handshake between ring_clk and clk_core
# Join hierarchy levels as the netlist does: a slash below a kept module, a dot in a flat netlist.
set ring_block u_cfg_ring
set level [expr {[llength [get_cells -quiet $ring_block]] ? "/" : "."}]

# Bound the apply request into its clk_core synchronizer and release it from hold. The first stage resolves the
# request, so only the wire and cell delay up to it matters, and it stays under one clk_core period.
set request [get_cells $ring_block${level}request*]
set request_sync [get_cells $ring_block${level}u_request_sync${level}first_stage*]
set_max_delay 8.0 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# Bound the acknowledge into its ring_clk synchronizer and release it from hold, for the same reason.
set acknowledge [get_cells $ring_block${level}acknowledge*]
set acknowledge_sync [get_cells $ring_block${level}u_acknowledge_sync${level}first_stage*]
set_max_delay 8.0 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Bound the ring image into the active configuration and release it from hold. The core copies the image only
# while the synchronized request is high and shifts are refused, so the image is held still for the copy.
set image [get_cells $ring_block${level}image*]
set configuration [get_cells $ring_block${level}cfg_*]
set_max_delay 8.0 -ignore_clock_latency -from $image -to $configuration
set_false_path -hold -from $image -to $configuration
