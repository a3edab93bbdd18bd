# Figures of the final layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/timing.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/rc.tcl
read_scaled_spef $::env(FLOW_SPEF)
set block [ord::get_db_block]

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Sum areas by kind
set macro_area 0.0
set cell_area 0.0
set filler_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        set filler_area [expr {$filler_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "measure: utilization %.1f %% (cells %.0f um2 and macros %.0f um2 over a core of %.0f um2, fillers left out)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts [format "measure: hold cells %d, %.0f um2, %.2f %% of standard-cell area" $hold_count $hold_area \
    [expr {100 * $hold_area / $cell_area}]]

# Measure insertion delay and skew at the registers of each clock
foreach clock {clk_core ring_clk} {
    foreach corner {slow fast} {
        set arrivals {}
        foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true"] -filter "is_clock == true"] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} {
                continue
            }
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
                continue
            }
            lassign [clock_arrival [get_full_name $pin] $corner] early late
            lappend arrivals [expr {($early + $late) / 2}]
        }
        if {[llength $arrivals] == 0} {
            error "measure: no register of $clock found"
        }
        set sorted [lsort -real $arrivals]
        set total 0.0
        foreach value $arrivals {
            set total [expr {$total + $value}]
        }
        puts [format "measure: %s at %s: %d registers and macros, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
            $clock $corner [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] \
            [expr {$total / [llength $arrivals]}] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
}

# Report the scan chain lengths of the stitching
set report [open $::env(FLOW_SCAN_REPORT)]
foreach line [split [read $report] "\n"] {
    if {[regexp {^chain\s+(\d+)\D+(\d+)} $line -> chain length]} {
        puts "measure: scan chain $chain has $length flip-flops"
    }
}
close $report
