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
# each pin behind the tree moves to a tie net of its value, the tree is deleted, and every pin gets its own cell,
# which share_ties then shares among pins nearby.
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
    # Spare buffers and inverters, which are dont_touch, are loads and no part of a tree.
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
            if {[$inst isDoNotTouch]} {
                if {$depth > 0} {
                    lappend loads [list $iterm $value]
                }
            } elseif {[regexp {^sg13g2_buf_} $master]} {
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
    repair_tie_fanout -separation 1 -dont_touch_loads sg13g2_tiehi/L_HI
    repair_tie_fanout -separation 1 -dont_touch_loads sg13g2_tielo/L_LO
    puts "place: [delete_unused_ties] tie cells without loads deleted"
}

# Delete tie cells left without loads and return their count
proc delete_unused_ties {} {
    set unused 0
    foreach inst [[ord::get_db_block] getInsts] {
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
    return $unused
}

# Move an input pin onto a net
# The database refuses to connect a pin of a dont_touch cell, such as a spare gate, so the mark is lifted meanwhile.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

# Share each tie cell among up to tie_share_pins tied pins of its value that lie within reach of each other
# Take the pins along the rows. Each pin that has no tie cell yet gathers the nearest free pins within reach of it,
# keeps its own tie cell for all of them, and the tie cell stands at their centre. Nets of ports keep their ties, and
# each SRAM pin keeps a tie cell of its own, which repair_design would otherwise split off again.
proc share_ties {} {
    global tie_share_pins tie_share_reach_um
    set block [ord::get_db_block]
    set pins [dict create 0 {} 1 {}]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master]} {
            continue
        }
        set net [[output_of $inst] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set value [expr {$master eq "sg13g2_tiehi" ? 1 : 0}]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                set box [$iterm getBBox]
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                dict lappend pins $value [list $x $y $iterm $inst]
            }
        }
    }

    set shared 0
    set largest 0
    set widest 0.0
    set serving [dict create]
    set created 0
    dict for {value found} $pins {
        # Sort the pins along the rows and bin them by reach
        set found [lsort -real -index 1 [lsort -real -index 0 $found]]
        set bins [dict create]
        set index 0
        foreach pin $found {
            lassign $pin x y
            dict lappend bins "[expr {int($x / $tie_share_reach_um)}],[expr {int($y / $tie_share_reach_um)}]" $index
            incr index
        }
        set taken [lrepeat [llength $found] 0]

        # Gather each cluster round its first pin
        set index 0
        foreach pin $found {
            if {[lindex $taken $index]} {
                incr index
                continue
            }
            lassign $pin x y iterm tie
            lset taken $index 1
            set bin_x [expr {int($x / $tie_share_reach_um)}]
            set bin_y [expr {int($y / $tie_share_reach_um)}]
            set near {}
            for {set dx -1} {$dx <= 1} {incr dx} {
                for {set dy -1} {$dy <= 1} {incr dy} {
                    set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
                    if {![dict exists $bins $key]} {
                        continue
                    }
                    foreach other [dict get $bins $key] {
                        if {[lindex $taken $other]} {
                            continue
                        }
                        lassign [lindex $found $other] other_x other_y
                        set distance [expr {hypot($other_x - $x, $other_y - $y)}]
                        if {$distance <= $tie_share_reach_um} {
                            lappend near [list $distance $other]
                        }
                    }
                }
            }
            set members [list $pin]
            foreach item [lrange [lsort -real -index 0 $near] 0 [expr {$tie_share_pins - 2}]] {
                lassign $item distance other
                lset taken $other 1
                lappend members [lindex $found $other]
                set widest [expr {max($widest, $distance)}]
            }

            # Give the cluster a tie cell of its own where the first pin's already serves another
            if {[dict exists $serving $tie]} {
                set name tie_shared_[incr created]
                while {[$block findInst $name] ne "NULL"} {
                    set name tie_shared_[incr created]
                }
                set tie [odb::dbInst_create $block [$tie getMaster] $name]
                set net [odb::dbNet_create $block ${name}_net]
                [output_of $tie] connect $net
            }
            dict set serving $tie 1

            # Move the members onto the tie net and stand the tie cell at their centre
            set net [[output_of $tie] getNet]
            set centre_x 0.0
            set centre_y 0.0
            foreach member $members {
                lassign $member member_x member_y member_iterm
                if {[$member_iterm getNet] ne $net} {
                    move_pin $member_iterm $net
                }
                set centre_x [expr {$centre_x + $member_x / [llength $members]}]
                set centre_y [expr {$centre_y + $member_y / [llength $members]}]
            }

            # Rename a tie cell that repair_tie_fanout named after a spare, so that spare_ names only spares
            if {[string match spare_* [$tie getName]]} {
                $tie rename "tie_near_[string range [$tie getName] 6 end]"
            }
            set master [$tie getMaster]
            $tie setLocation [ord::microns_to_dbu [expr {$centre_x - [ord::dbu_to_microns [$master getWidth]] / 2}]] \
                [ord::microns_to_dbu [expr {$centre_y - [ord::dbu_to_microns [$master getHeight]] / 2}]]
            $tie setPlacementStatus PLACED
            set largest [expr {max($largest, [llength $members])}]
            incr shared
            incr index
        }
    }
    set unused [delete_unused_ties]
    puts [format "place: %d tied pins share %d tie cells, at most %d pins a cell, %.1f um at most from the first pin, %d tie cells deleted" \
        [expr {[llength [dict get $pins 0]] + [llength [dict get $pins 1]]}] $shared $largest $widest $unused]

    # Count all tie cells
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_tie* [$master getName]]} {
            incr count
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    puts [format "place: %d tie cells, %.0f um2" $count $area]
}

# Buffer the ports, so that no port meets logic directly
buffer_ports -inputs -outputs

# Keep each listed unit in its channel, north or south of the SRAM band and west of its east end
# Left alone, placement put half of each of the derivative's lanes on the far side of the band from its banks
# and stores.
if {[llength $unit_channels] > 0} {
    set block [ord::get_db_block]
    set band_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && ![string match *512x32* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend band_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set band_south [tcl::mathfunc::min {*}[lmap box $band_boxes { lindex $box 1 }]]
    set band_north [tcl::mathfunc::max {*}[lmap box $band_boxes { lindex $box 3 }]]
    set band_east [tcl::mathfunc::max {*}[lmap box $band_boxes { lindex $box 2 }]]
    set core [$block getCoreArea]
    set gap [ord::microns_to_dbu $macro_halo_um]
    set east [expr {$band_east + [ord::microns_to_dbu $channel_east_reach_um]}]
    set region_index 0
    foreach {prefix side} $unit_channels {
        if {$side eq "south"} {
            set box [list [$core xMin] [$core yMin] $east [expr {$band_south - $gap}]]
        } else {
            set box [list [$core xMin] [expr {$band_north + $gap}] $east [$core yMax]]
        }
        set region [odb::dbRegion_create $block channel_[incr region_index]]
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region channel_$region_index]
        set members 0
        foreach inst [$block getInsts] {
            if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
                $group addInst $inst
                incr members
            }
        }
        puts [format "place: %d cells of %s kept %s of the band, in (%.0f, %.0f) to (%.0f, %.0f)" $members $prefix $side \
            {*}[lmap value $box { ord::dbu_to_microns $value }]]
    }
}

# Place with timing
global_placement -timing_driven -density $place_density

# Lift the channels and place again from there, so that other cells may join the lanes
# Spare groups, tie cells and buffers stay out of a region's boxes, and the fenced placement left 381 spare groups
# beyond their reach and setup 3 ns short.
if {[llength $unit_channels] > 0} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
    global_placement -timing_driven -incremental -density $place_density
}
write_db $out_dir/global.odb

# Put spare cells over the logic, for metal-only changes later
source $flow_dir/spares.tcl

# Move each unit's reset stage to the centre of the flip-flops that it resets
# Placement gives a net of hundreds of loads little weight, so lane 0's stage stood 300 um east of its flip-flops'
# centre, and its reset reached them through a chain of some 30 repair buffers. Revision B's slew repair then
# lengthened the chain until recovery failed by 0.93 ns. The stage's own input is one wire from the synchronizer.
set block [ord::get_db_block]
foreach bypass [$block getInsts] {
    set name [$bypass getName]
    if {![string match *.u_bypass $name]} {
        continue
    }
    set stage [$block findInst "[string range $name 0 end-9].stage\$_DFF_PN0_"]
    if {$stage eq "NULL"} {
        continue
    }
    set sinks {}
    set pending [list [[$bypass findITerm X] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend sinks [$load getLocation]
            }
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $sinks { lindex $point 0 }]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $sinks { lindex $point 1 }]] / double([llength $sinks]))}]
    $stage setLocation $x $y
    $bypass setLocation $x $y
    puts [format "place: reset stage %s moved to (%.0f, %.0f), the centre of %d flip-flops" [string range $name 0 end-9] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $sinks]]
}

# Stitch the scan chains by location
source $flow_dir/scan_stitch.tcl
global_connect

# Separate the tie cells that placement buffered, then share them among nearby pins
separate_ties
share_ties

# Mend slew, capacitance and fanout, then legalize, which also clears the keep-outs
# Repair leaves the nets of constant ports whole, and the constraints hold test_mode and scan_en constant. scan_en
# reaches every flip-flop, so its tree is built with the case analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
separate_ties
share_ties
detailed_placement
check_placement -verbose

# Report how far legalizing moved the spare groups from their points
set moved_total 0.0
set moved_most 0.0
set moved_far 0
dict for {group target} $spare_targets {
    set x 0.0
    set y 0.0
    foreach cell $group_cells {
        lassign $cell kind n
        set box [[$block findInst [format "spare_%04d_%s_%d" $group $kind $n]] getBBox]
        set x [expr {$x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] / [llength $group_cells]}]
        set y [expr {$y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $group_cells]}]
    }
    set moved [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}]
    set moved_total [expr {$moved_total + $moved}]
    set moved_most [expr {max($moved_most, $moved)}]
    if {$moved > $spare_reach_um - $spare_plan_reach_um} {
        incr moved_far
    }
}
puts [format "place: spare groups %.1f um from their points on average, %.1f um at most, %d beyond the margin of %.0f um" \
    [expr {$moved_total / max(1, [dict size $spare_targets])}] $moved_most $moved_far [expr {$spare_reach_um - $spare_plan_reach_um}]]

# Fix the spare cells where they now stand
# The hold cells of the routing stage, legalized among them, pushed whole groups up to 45 um beyond their reach.
set fixed 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "place: $fixed spare cells fixed in place"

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
