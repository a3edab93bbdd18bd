# Global and detailed routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set started [clock seconds]

# Read the repaired design
source $flow_dir/corners.tcl
source $flow_dir/timing.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Route globally
# Take capacity off the lower layers, which the cells' pins crowd, so that the detailed router finds its way sooner.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $out_dir/route.guide -congestion_report_file $out_dir/congestion.rpt
puts [format "route: global routing done after %d s" [expr {[clock seconds] - $started}]]
estimate_parasitics -global_routing
report_corners "route: global"

# Repair timing on the global routes, in two rounds
# Nets that cross the SRAM spine or the bank rows detour around the macros, which placement estimates do not see.
# The first round's hold cells, once placed and routed, cost setup slack, which the second round wins back. Slew
# keeps a margin: the wires crowded into the gaps between the SRAMs extract at up to twice their estimate.
set hold_cells {}
foreach round {1 2} {
    global_route -start_incremental
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -slew_margin $route_slew_margin_pct
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    repair_timing -setup -setup_margin $setup_margin_ns
    lappend hold_cells {*}[repair_hold_with_reserve $::env(FLOW_SDC) $hold_margin_ns $sram_hold_reserve_ns]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_corners "route: round $round"
}

# Repair antennas on the global routes
repair_antennas $antenna_diode
check_placement -verbose
global_connect
write_db $out_dir/global_route.odb

# Route in detail on Metal2 to Metal5
set detail_options [list -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $out_dir/route_drc.rpt -verbose 1]
detailed_route {*}$detail_options
puts [format "route: detailed routing done after %d s" [expr {[clock seconds] - $started}]]

# Time the extracted wires
# Repairs on these wires are left to the sign-off ECO, which locks the rest of the layout. Here they asked for over
# 1,300 cells that the incremental route then led round the crowded SRAM gaps, and setup fell from +0.025 ns to
# -1.006 ns at slow.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/route.spef
read_scaled_spef $out_dir/route.spef
report_corners "route: extracted"

# Count the router's markers and the antenna violations
set markers 0
if {[file exists $out_dir/route_drc.rpt]} {
    set channel [open $out_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers router DRC markers"
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "route: $antennas antenna violations"
puts "route: [llength $hold_cells] hold cells added"
report_design_area

# Save the routed design
write_db $out_dir/route.odb
write_def $out_dir/route.def
puts [format "route: saved %s after %d s" $out_dir/route.odb [expr {[clock seconds] - $started}]]
