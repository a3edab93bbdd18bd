# Fill, final views and routed timing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set started [clock seconds]

# Read the routed design
source $flow_dir/corners.tcl
source $flow_dir/timing.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/rc.tcl

# Fill the rows
# Plain fillers only: the kit's decap cells break rule M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "finish: $antennas antenna violations"
report_design_area

# Write the final views before extraction
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $filler_cells $out_dir/final.v
puts [format "finish: wrote %s, %s and %s" $out_dir/final.odb $out_dir/final.def $out_dir/final.v]

# Extract the wires and read them at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/final.spef
read_scaled_spef $out_dir/final.spef

# Report routed timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 -scenes slow > $out_dir/setup.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 3 -scenes slow >> $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 -scenes slow > $out_dir/hold.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 -scenes fast >> $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_corners finish
report_sram_clock_leads finish
set hold_cells [lmap inst [standard_cells] { expr {[string match hold* [$inst getName]] ? $inst : [continue]} }]
set hold_area [cell_area $hold_cells]
set fillers [lmap inst [standard_cells] { expr {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0 ? $inst : [continue]} }]
puts [format "finish: %d hold cells, %.0f um2, %.1f %% of the standard-cell area without fillers" [llength $hold_cells] $hold_area \
    [expr {100.0 * $hold_area / ([cell_area [standard_cells]] - [cell_area $fillers])}]]
foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    with_output_to_variable report [list report_check_types $option -violators]
    puts "finish: [regexp -all {\(VIOLATED\)} $report] max $kind violations"
}
puts [format "finish: done after %d s" [expr {[clock seconds] - $started}]]
