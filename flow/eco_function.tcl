# Metal-only functional ECO on spare cells

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set started [clock seconds]

# Read the final layout of the start
source $flow_dir/corners.tcl
source $flow_dir/timing.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/rc.tcl
set block [ord::get_db_block]

# Note every cell's master, place and orientation, to prove that none changes
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_start [cell_places]

# Pin edits of the patch
# An edit moves a pin from its net to another, making the net if it is new. A spare's inputs leave their tie
# nets, and a tie cell whose loads are all gone stays in place with an open output.
set touched [dict create]
set joined [dict create]
set edits 0
proc eco_connect {inst_name pin_name net_name} {
    global block touched joined edits
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "eco: no net $net_name in the start layout"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    # Lift a spare's dont_touch for the edit and set it again, so that no later step resizes the cell
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict set touched $net_name 1
    dict set joined $net_name 1
    incr edits
}

# Give a spare flip-flop the name of the register that it now holds
# Sign-off and the constraints find registers by name, and a name is no part of any mask.
set renamed {}
proc eco_rename {inst_name new_name} {
    global block renamed
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    $inst rename $new_name
    lappend renamed [list $inst_name $new_name]
}

source $::env(FLOW_EDITS)
puts "eco: $edits pin edits on [dict size $touched] nets, [llength $renamed] spare flip-flops renamed"
foreach pair $renamed {
    puts "eco: [lindex $pair 0] now holds [lindex $pair 1]"
}

# Route the touched nets again
# The router works around the wires that stay. It cures antennas with metal bridges only, because a diode or a
# repeater would be a new cell in the base layers.
global_route -start_incremental
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental
puts "eco: wires of $rerouted nets destroyed, [dict size $touched] nets routed again"
set detail_options [list -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $out_dir/route_drc.rpt -bridge_antennas -verbose 1]
detailed_route {*}$detail_options
puts [format "eco: detailed routing done after %d s" [expr {[clock seconds] - $started}]]
set markers 0
if {[file exists $out_dir/route_drc.rpt]} {
    set channel [open $out_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: $markers router DRC markers"

# Repair antennas with bridges alone
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {$antennas > 0} {
    repair_antennas $antenna_diode -jumper_only
    detailed_route {*}$detail_options
    set antennas [check_antennas -report_file $out_dir/antenna.rpt]
}
puts "eco: $antennas antenna violations"

# Route a net over its slew limit again, alone
# Where the touched nets leave an overflow, the global router also reroutes the nets around it, and a longer route
# can take a net that the patch does not touch over its slew limit. Routed again with every other wire in place,
# such a net takes the shortest way left. Metal alone changes, so the limit is met by wires or stays missed.
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $out_dir/slew_round.spef
    read_scaled_spef $out_dir/slew_round.spef
    with_output_to_variable report {report_check_types -max_slew -violators}
    set slow_nets [dict create]
    foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        set pin [get_pins -quiet $pin_name]
        if {$pin ne ""} {
            dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    puts "eco: slew round $round: [dict size $slow_nets] nets over their slew limit"
    if {[dict size $slow_nets] == 0} {
        break
    }
    global_route -start_incremental
    foreach name [dict keys $slow_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "eco: slew round $round: $name routed again"
        }
    }
    global_route -end_incremental
    detailed_route {*}$detail_options
}
file delete -force $out_dir/slew_round.spef
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "eco: $antennas antenna violations after the slew rounds"

# Prove that no cell was added, removed, resized, moved or turned
set places_end [cell_places]
set changed 0
dict for {name place} $places_start {
    set now $name
    foreach pair $renamed {
        if {[lindex $pair 0] eq $name} {
            set now [lindex $pair 1]
        }
    }
    if {![dict exists $places_end $now] || [dict get $places_end $now] ne $place} {
        puts "eco: FAIL cell $name changed"
        incr changed
    }
}
if {[dict size $places_end] != [dict size $places_start]} {
    puts "eco: FAIL [dict size $places_start] cells in the start, [dict size $places_end] now"
    incr changed
}
if {$changed} {
    error "eco: $changed cells added, removed or changed in a metal-only ECO"
}
puts "eco: [dict size $places_end] cells, none added, removed, resized or moved"

# Write the final views
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $filler_cells $out_dir/final.v
puts [format "eco: wrote %s, %s and %s" $out_dir/final.odb $out_dir/final.def $out_dir/final.v]

# Time the new nets on the extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/final.spef
read_scaled_spef $out_dir/final.spef
set new_nets [lsort [dict keys $joined]]
set channel [open $out_dir/new_nets.rpt w]
puts $channel [format "%-40s %-64s %9s %9s %9s" net pin setup hold slew]
foreach name $new_nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        puts $channel [format "%-40s %-64s %9.3f %9.3f %9.3f" $name [get_full_name $pin] \
            [get_property $pin slack_max] [get_property $pin slack_min] [get_property $pin slew_max]]
    }
}
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 -scenes slow > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 -scenes fast > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_corners eco
foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    with_output_to_variable report [list report_check_types $option -violators]
    puts "eco: [regexp -all {\(VIOLATED\)} $report] max $kind violations"
}
puts [format "eco: done after %d s" [expr {[clock seconds] - $started}]]
