# Revision B forecast

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/timing.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/rc.tcl
read_scaled_spef $::env(FLOW_SPEF)

# Revision B's limits
set extra_hold_ns 0.020
set slew_limit_ns 0.7
set eco_share 0.04
set hold_share_limit 0.10

# Count the endpoints that B's extra hold uncertainty makes fail, at either corner
set short_ends [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -slack_max $extra_hold_ns -group_path_count 100000 -endpoint_path_count 1 -scenes $corner] {
        dict set short_ends [get_full_name [get_property $path endpoint]] 1
    }
}
set sram_ends 0
foreach pin [dict keys $short_ends] {
    if {[regexp {u_macro/} $pin]} {
        incr sram_ends
    }
}
puts [format "forecast: %d endpoints with hold slack under %.0f ps at slow or fast, %d of them SRAM inputs" \
    [dict size $short_ends] [expr {$extra_hold_ns * 1000}] $sram_ends]

# Count the nets whose transition exceeds B's limit
set_max_transition $slew_limit_ns [current_design]
with_output_to_variable report { report_check_types -max_slew -violators -scene slow }
set slow_nets [regexp -all -line {\(VIOLATED\)$} $report]
puts [format "forecast: %d pins over a transition of %.1f ns at slow" $slow_nets $slew_limit_ns]

# Estimate B's cells: a delay cell for each short endpoint, a buffer for each slow net
set block [ord::get_db_block]
set instances 0
set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr fillers
    } else {
        incr instances
    }
}
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set delay_area [expr {[ord::dbu_to_microns [$delay_master getWidth]] * [ord::dbu_to_microns [$delay_master getHeight]]}]
set buffer_area [expr {[ord::dbu_to_microns [$buffer_master getWidth]] * [ord::dbu_to_microns [$buffer_master getHeight]]}]
set eco_cells [expr {[dict size $short_ends] + $slow_nets}]
set eco_limit [expr {int($eco_share * $instances)}]
puts [format "forecast: about %d cells changed or added, against %d (%.0f %% of %d instances without fillers)" \
    $eco_cells $eco_limit [expr {$eco_share * 100}] $instances]

# Estimate B's hold-cell share and utilization in the frozen outline
set cells [standard_cells]
set hold_area 0.0
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* $name]} {
        set logic_area [expr {$logic_area + $area}]
        if {[string match sg13g2_dlygate* $name]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }
}
set added_area [expr {[dict size $short_ends] * $delay_area + $slow_nets * $buffer_area}]
set core [[$block getCoreArea] dx]
set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
set hold_share [expr {($hold_area + [dict size $short_ends] * $delay_area) / ($logic_area + $added_area)}]
puts [format "forecast: A uses %.1f %% of the core, B about %.1f %%" \
    [expr {100 * ($logic_area + $macro_area) / $core_area}] [expr {100 * ($logic_area + $macro_area + $added_area) / $core_area}]]
puts [format "forecast: delay cells are %.1f %% of standard-cell area in A, about %.1f %% in B, against %.0f %%" \
    [expr {100 * $hold_area / $logic_area}] [expr {100 * $hold_share}] [expr {100 * $hold_share_limit}]]
