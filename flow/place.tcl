# Global placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set started [clock seconds]

# Read the floorplan
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $cell_lib_slow
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(FLOW_FLOORPLAN)
read_sdc $::env(FLOW_SDC)
source $wire_rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Place with timing
global_placement -timing_driven -density $place_density
write_db $out_dir/global.odb

# Stitch the scan chains by location
source $flow_dir/scan_stitch.tcl
global_connect

# Mend slew, capacitance and fanout, then legalize, which also clears the keep-outs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/setup.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $out_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "place: WNS %.3f ns, TNS %.3f ns" $wns $tns]
report_design_area

# Save the placement
write_db $out_dir/place.odb
write_def $out_dir/place.def
puts [format "place: saved %s after %d s" $out_dir/place.odb [expr {[clock seconds] - $started}]]
