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
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Take out the buffers behind tie cells and give every tied pin a tie cell of its own
# Synthesis ties the reset pin of each flip-flop without a reset (11,000 of them) to one tie cell, and placement
# buffers that net like any other, with inverter pairs too. Sign-off judges the slew of constant nets as well, so
# each pin behind the tree moves to a tie net of its value, the tree is deleted, and every pin gets its own cell.
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc separate_ties {} {
    set block [ord::get_db_block]
    set roots [dict create]
    set pending {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            set net [[output_of $inst] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set value [expr {$master eq "sg13g2_tiehi" ? 1 : 0}]
            if {![dict exists $roots $value]} {
                dict set roots $value $net
            }
            lappend pending [list $net $value 0]
        }
    }

    # Walk the trees, noting the value of each load behind a buffer
    set tree {}
    set loads {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net value depth
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master]} {
                lappend tree $inst
                lappend pending [list [[output_of $inst] getNet] $value [expr {$depth + 1}]]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend tree $inst
                lappend pending [list [[output_of $inst] getNet] [expr {1 - $value}] [expr {$depth + 1}]]
            } elseif {$depth > 0} {
                lappend loads [list $iterm $value]
            }
        }
    }

    # Make a root net for a value that has no tie cell yet
    foreach value {0 1} {
        if {![dict exists $roots $value]} {
            set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set inst [odb::dbInst_create $block $master tie_root_$value]
            set net [odb::dbNet_create $block tie_root_net_$value]
            [output_of $inst] connect $net
            dict set roots $value $net
        }
    }

    # Move the loads, then delete the tree
    set moved 0
    foreach load $loads {
        lassign $load iterm value
        set root [dict get $roots $value]
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
            incr moved
        }
    }
    foreach inst $tree {
        set net [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "place: [llength $tree] buffers and inverters behind tie cells deleted, $moved pins moved to a tie net"
    repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
    repair_tie_fanout -separation 1 sg13g2_tielo/L_LO

    # Delete tie cells left without loads
    set unused 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            set net [[output_of $inst] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                incr unused
            }
        }
    }
    puts "place: $unused tie cells without loads deleted"
}

# Buffer the ports, so that no port meets logic directly
buffer_ports -inputs -outputs

# Place with timing
global_placement -timing_driven -density $place_density
write_db $out_dir/global.odb

# Stitch the scan chains by location
source $flow_dir/scan_stitch.tcl
global_connect

# Separate the tie cells that placement buffered
separate_ties

# Mend slew, capacitance and fanout, then legalize, which also clears the keep-outs
# Repair leaves the nets of constant ports whole, and the constraints hold test_mode and scan_en constant. scan_en
# reaches every flip-flop, so its tree is built with the case analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
separate_ties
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
