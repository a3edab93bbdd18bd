# Timing repair at the slow and fast corners

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set started [clock seconds]

# Read the clock tree
source $flow_dir/corners.tcl
source $flow_dir/timing.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
estimate_parasitics -placement

# Mend slew, capacitance and fanout on the tree's loads
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin $setup_margin_ns
detailed_placement
estimate_parasitics -placement

# Repair hold, SRAM inputs with their reserve
set hold_cells [repair_hold_with_reserve $::env(FLOW_SDC) $hold_margin_ns $sram_hold_reserve_ns]
detailed_placement
estimate_parasitics -placement
check_placement -verbose

# Report timing at both corners
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 -scenes slow > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_corners repair
set hold_area [cell_area $hold_cells]
puts [format "repair: %d hold cells, %.0f um2, %.1f %% of the standard-cell area" [llength $hold_cells] $hold_area [expr {100.0 * $hold_area / [cell_area [standard_cells]]}]]
report_design_area

# Save the repaired design
write_db $out_dir/repair.odb
write_def $out_dir/repair.def
puts [format "repair: saved %s after %d s" $out_dir/repair.odb [expr {[clock seconds] - $started}]]
