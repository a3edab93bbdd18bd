# Clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set started [clock seconds]

# Read the placement
source $flow_dir/corners.tcl
source $flow_dir/timing.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Lay the trunks and hang each region's sinks on taps
source $flow_dir/clock_tree.tcl
detailed_placement

# Check that no trunk buffer stood on a macro
# Legalizing moves such a buffer past the macro's edge, often to the far side of the band.
dict for {inst place} $trunk_places {
    lassign $place x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {abs([ord::dbu_to_microns $placed_x] - $x) + abs([ord::dbu_to_microns $placed_y] - $y)}]
    if {$moved > $cts_trunk_drift_um} {
        error [format "cts: trunk buffer %s moved %.0f um from (%.0f, %.0f) when legalized" [$inst getName] $moved $x $y]
    }
}

# Build the trees below the taps and below the clock gates
# Leaves drive 8 pins at most, the kit's fanout limit. The builder buffers long clock wires itself: a fixed buffer
# distance, even at its least of 151 um, made clk_core 47 levels deep with 3 to 4 ns of latency.
set tool_options [expr {[info exists ::env(FLOW_CTS_OPTIONS)] ? $::env(FLOW_CTS_OPTIONS) : ""}]
clock_tree_synthesis -clk_nets $clock_tree_nets -sink_clustering_size $cts_cluster_size {*}$tool_options
detailed_placement

# Count port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock pins of registers and macros below a clock net, through buffers, inverters and gates
proc clock_pins_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]} }]
        if {[llength $outputs] && [[[lindex $outputs 0] getNet] getSigType] eq "CLOCK"} {
            lappend found {*}[clock_pins_below [[lindex $outputs 0] getNet]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc middle_arrival {pin corner} {
    lassign [clock_arrival $pin $corner] early late
    expr {($early + $late) / 2}
}

proc head_pin {net} {
    set driver [driver_of $net]
    return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Split the loads of the listed nets into groups under buffers of their own where they exceed the fanout limit
# The builder leaves up to 17 leaf buffers on the net of a small tap.
set block [ord::get_db_block]
set splits 0
foreach name $clock_tree_nets {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] <= $cts_cluster_size} {
        continue
    }
    set loads [lsort -command {apply {{a b} { expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]} }}} $loads]
    set groups [expr {int(ceil([llength $loads] / double($cts_cluster_size)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        lassign [centre_of $group] x y
        set output [trunk_buffer clock_split_[incr splits] $cts_trunk_buffer $x $y $net]
        hang_on $group $output
    }
}
puts "cts: $splits buffers split nets over the fanout limit"

# Drive each SRAM clock pin from a buffer beside it
# A macro clock pin can sit hundreds of microns from the buffer of its tap, and the macro's clock slew limit is
# 0.38 ns. The buffer leaves the long wire on a clock buffer's input, and the taps are evened out with its delay.
set srams {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} { lappend srams $inst }
}
foreach inst $srams {
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set macro_box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[ord::dbu_to_microns [$macro_box yMin]] - $sram_clock_buffer_gap_um}]
    } else {
        set y [expr {[ord::dbu_to_microns [$macro_box yMax]] + $sram_clock_buffer_gap_um}]
    }
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/A_CLK] \
        -location [list $x $y] -buffer_name sram_clock_buffer -net_name sram_clock
}
detailed_placement
estimate_parasitics -placement

# Even out the taps of each clock, with the SRAMs early
# The builder balances the tree below each tap, not the taps against each other, whose trunks differ by up to
# 1.5 mm. A tap that arrives early gets small buffers ahead of its trunk, beside its first buffer, until its head is
# late enough, with the delay below each head taken as built from a sample of its pins. The SRAM taps aim at the lead
# before the registers' mean. A macro's read (clock to DOUT 6.5 ns at slow) ends at a capture register with no
# logic before it, and its inputs hold about 0.9 ns after the clock at slow, so an early macro clock gives both
# paths time. Most input paths have nanoseconds of setup to spare, and the capture registers over 2 ns of hold at
# fast.
set below [dict create]
set latest [dict create]
dict for {tap lead} $tap_leads {
    set pins [clock_pins_below [$block findNet $tap]]
    set step [expr {max(1, [llength $pins] / $cts_balance_sample)}]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set total [expr {$total + [middle_arrival [lindex $pins $index] slow]}]
        incr count
    }
    set mean [expr {$total / $count}]
    dict set below $tap [expr {$mean - [middle_arrival [head_pin [$block findNet $tap]] slow]}]
    set clock [dict get $tap_clocks $tap]
    dict set latest $clock [expr {[dict exists $latest $clock] ? max([dict get $latest $clock], $mean + $lead) : $mean + $lead}]
}
set padding 0
for {set pass 0} {$pass < 40} {incr pass} {
    set added 0
    dict for {tap delay} $below {
        set aim [expr {[dict get $latest [dict get $tap_clocks $tap]] - [dict get $tap_leads $tap] - $cts_balance_tolerance_ns}]
        if {[middle_arrival [head_pin [$block findNet $tap]] slow] + $delay >= $aim} {
            continue
        }
        set first [dict get $tap_chains $tap]
        set input [[$first findITerm A] getNet]
        lassign [$first getLocation] x y
        set output [trunk_buffer clock_delay_[incr padding] $cts_delay_buffer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $input]
        hang_on [list [$first findITerm A]] $output
        dict set tap_chains $tap [$block findInst clock_delay_$padding]
        incr added
    }
    if {!$added} {
        break
    }
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
dict for {clock mean} $latest {
    puts [format "cts: %s taps evened out to a register mean of %.3f ns at slow" $clock $mean]
}
puts "cts: $padding buffers even out [dict size $below] taps"

# Hold back the SRAMs that lead by more than the limit
# The tree below an SRAM tap spreads its macros by up to 0.2 ns. A small buffer ahead of such a macro's own buffer
# keeps it within 0.5 ns of the registers' mean, the bound on port skew, should a macro on a port path count among
# the port registers.
set held 0
for {set pass 0} {$pass < 4} {incr pass} {
    set mean [mean_clock_arrival clk_core slow]
    set added 0
    foreach inst $srams {
        if {$mean - [middle_arrival [$inst getName]/A_CLK slow] <= $sram_clock_lead_max_ns} {
            continue
        }
        set buffer [[driver_of [[$inst findITerm A_CLK] getNet]] getInst]
        lassign [$buffer getLocation] x y
        insert_buffer -buffer_cell $cts_delay_buffer -load_pins [get_pins [$buffer getName]/A] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_clock_delay -net_name sram_clock_delay
        incr added
    }
    if {!$added} {
        break
    }
    incr held $added
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $held buffers hold back SRAMs that lead by over $sram_clock_lead_max_ns ns"

# Report the trees
set lines {}
foreach corner {slow fast} {
    foreach clock {clk_core ring_clk} {
        set mean [mean_clock_arrival $clock $corner]
        lappend lines [format "%s %s register clock arrival mean %.3f ns" $corner $clock $mean]
    }
    set core_mean [mean_clock_arrival clk_core $corner]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"] {
        lassign [clock_arrival [get_full_name $pin] $corner] early late
        set arrival [expr {($early + $late) / 2}]
        lappend lines [format "%s SRAM clock %-52s %.3f ns, %.3f ns before the mean" $corner [get_full_name $pin] $arrival [expr {$core_mean - $arrival}]]
    }
}
set report $out_dir/clock.rpt
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3 >> $report
    report_clock_skew -scenes $corner -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_sram_clock_leads cts
report_corners cts
report_design_area

# Save the tree
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
puts [format "cts: saved %s after %d s" $out_dir/cts.odb [expr {[clock seconds] - $started}]]
