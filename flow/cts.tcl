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

# Build the trees of clk_core and ring_clk
# Leaves drive 8 pins at most, the kit's fanout limit. The builder buffers long clock wires itself: a fixed buffer
# distance, even at its least of 151 um, made clk_core 47 levels deep with 3 to 4 ns of latency.
set tool_options [expr {[info exists ::env(FLOW_CTS_OPTIONS)] ? $::env(FLOW_CTS_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$tool_options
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

# Clock the SRAMs early
# A macro's read (clock to DOUT 6.5 ns at slow) ends at a capture register with no logic before it, and its inputs hold
# about 0.9 ns after the clock at slow. An earlier macro clock gives both paths time: the read gains setup slack and
# the inputs need fewer hold cells. Most input paths have nanoseconds of setup to spare, and the capture registers
# over 2 ns of hold at fast. So each macro clock pin moves up its branch, a buffer at a time, until its slow arrival,
# midway between early and late, leads the registers' mean by about the lead. No step may take it past the 0.5 ns
# that a macro on a port path may sit from the mean, nor give a net more than the leaves' fanout.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} { lappend srams $inst }
}
set sram_buffers [dict create]
# Drive each SRAM clock pin from a buffer beside it
# A macro clock pin hung on a higher branch can sit hundreds of microns from that branch's buffer, and the macro's
# clock slew limit is 0.38 ns. The buffer leaves the long wire on a clock buffer's input. It goes in before the
# macros move up their branches, so that the moves count its delay.
foreach inst $srams {
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set macro_box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[ord::dbu_to_microns [$macro_box yMin]] - $sram_clock_buffer_gap_um}]
    } else {
        set y [expr {[ord::dbu_to_microns [$macro_box yMax]] + $sram_clock_buffer_gap_um}]
    }
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/A_CLK] \
        -location [list $x $y] -buffer_name sram_clock_buffer -net_name sram_clock]
    dict set sram_buffers [$inst getName] [$block findInst [get_name $buffer]]
}
detailed_placement
estimate_parasitics -placement

set moves 0
for {set pass 0} {$pass < 8} {incr pass} {
    set mean [mean_clock_arrival clk_core slow]
    set moved 0
    foreach inst $srams {
        set clock_pin [[dict get $sram_buffers [$inst getName]] findITerm A]
        lassign [clock_arrival [$inst getName]/A_CLK slow] early late
        if {$mean - ($early + $late) / 2 >= $sram_clock_lead_ns - 0.075} continue
        set old_net [$clock_pin getNet]
        set driver [driver_of $old_net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set net [[[$driver getInst] findITerm A] getNet]
        if {[llength [$net getITerms]] > $cts_cluster_size} continue
        set parent [driver_of $net]
        if {$parent eq ""} continue
        lassign [clock_arrival [[$parent getInst] getName]/X slow] early late
        if {$mean - ($early + $late) / 2 > 0.45} continue
        $clock_pin disconnect
        $clock_pin connect $net
        incr moved

        # Remove the buffers left without loads
        while {[llength [$old_net getITerms]] == 1} {
            set driver [driver_of $old_net]
            if {$driver eq ""} break
            set buffer [$driver getInst]
            set above [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old_net
            set old_net $above
        }
    }
    estimate_parasitics -placement
    incr moves $moved
    if {!$moved} break
}
puts "cts: $moves steps of SRAM clock pins up their branches"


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
