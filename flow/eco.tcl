# Sign-off ECO on the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
file delete -force $out_dir/eco.spef
set started [clock seconds]

# Read the layout views and the corners of sign-off
# Sign-off's typical corner joins the two of the other stages.
set signoff_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
define_corners {*}[dict keys $signoff_corners]
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

# Read the cells' timing views
dict for {corner views} $signoff_corners {
    lassign $views cell_view sram_view
    read_liberty -corner $corner $platform_lib_dir/sg13g2_stdcell_$cell_view.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_view.lib
    }
}
source $flow_dir/timing.tcl

# Read the routed design
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Read sign-off's parasitics, one file a corner
set spef_dir $::env(FLOW_SPEF_DIR)
dict for {corner views} $signoff_corners {
    read_spef -corner $corner $spef_dir/[lindex $views 0].spef
}
read_sdc $::env(FLOW_SDC)

# Register clock pins whose slew at the typical corner exceeds a bound, as a dict of pin and slew
proc slow_clock_pins {bound} {
    set found [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] || [get_property $pin slew_max] <= $bound} {
            continue
        }
        with_output_to_variable report [list report_slews -scenes typ -digits 4 $pin]
        if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $report -> rise fall]} {
            error "no typical slew at [get_full_name $pin]"
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > $bound} {
            dict set found [get_full_name $pin] $slew
        }
    }
    return $found
}

# Report timing, the electrical limits and the clock pins at sign-off's corners
proc report_eco {stage} {
    report_corners $stage
    foreach corner {slow typ fast} {
        set counts {}
        foreach option {-max_slew -max_capacitance -max_fanout} {
            with_output_to_variable report [list report_check_types $option -violators -scenes $corner]
            lappend counts [regexp -all {\(VIOLATED\)} $report]
        }
        puts [format "%s: %d slew, %d capacitance and %d fanout violations at %s" $stage {*}$counts $corner]
    }
    set clock_pins [slow_clock_pins 0.15]
    set worst 0.0
    dict for {pin slew} $clock_pins { set worst [expr {max($worst, $slew)}] }
    puts [format "%s: %d register clock pins over 150 ps at typ, worst %.0f ps" $stage [dict size $clock_pins] [expr {1000 * $worst}]]
}

# Report the layout on sign-off's parasitics
report_eco "eco: sign-off parasitics"


# Buffer each input port that meets logic directly
# Scan stitching wires the scan inputs after the ports are buffered, and a chain's first flip-flop may stand next
# to its port, where no repair puts a buffer. The port buffers that repair has since resized, inverted or turned
# into delay cells still count as buffers, and an antenna diode beside a port is no logic.
proc buffer_input_ports {} {
    foreach port [all_inputs] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq "" || [lsearch -exact {clk_core ring_clk} [get_full_name $port]] >= 0} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set logic [lmap pin $loads {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^sg13g2_(buf|inv|dlygate|antennanp)} $master]} { continue }
            set pin
        }]
        if {[llength $logic] == 0} {
            continue
        }
        lassign [[sta::sta_to_db_inst [[lindex $logic 0] instance]] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_port_buffer -net_name eco_port_net
        puts "eco: buffer at the port [get_full_name $port] for [llength $loads] loads"
    }
}

# Buffer each output port whose driver also feeds logic
# Scan stitching can end a chain on a register that also drives the logic, and sign-off wants a buffer between
# such a port and the logic.
proc buffer_output_ports {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach port [all_outputs] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            continue
        }
        set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $port -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_port_buffer -net_name eco_port_net
        puts "eco: buffer at the output port [get_full_name $port], whose driver feeds logic"
    }
}

# Clock the port registers that sit far behind the others from a nearby leaf of the right latency
# The tree's trunk wires detour round the band of SRAMs, and a branch beyond it arrives up to 0.8 ns after the mean
# of the registers at the ports, more than the 0.5 ns that the ports' budgets allow. A copy of a nearby leaf buffer
# whose arrival is near that mean, fed from the same net as that leaf, clocks such a register instead.
proc rehang_late_port_registers {} {
    set registers [lsort -unique [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]]
    set arrivals [dict create]
    foreach cell $registers {
        if {[get_full_name $cell] eq ""} {
            continue
        }
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin eq "" || [lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] clk_core] < 0} {
            continue
        }
        dict set arrivals [get_full_name $cell] [list [lindex [clock_arrival [get_full_name $pin] slow] 1] \
            [lindex [clock_arrival [get_full_name $pin] fast] 1]]
    }
    set count [dict size $arrivals]
    set mean_slow [expr {[tcl::mathop::+ {*}[lmap {pin times} $arrivals { lindex $times 0 }]] / $count}]
    set mean_fast [expr {[tcl::mathop::+ {*}[lmap {pin times} $arrivals { lindex $times 1 }]] / $count}]
    puts [format "eco: %d port registers on clk_core, mean clock arrival %.3f ns at slow and %.3f ns at fast" $count $mean_slow $mean_fast]
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_leaf_*_clk_core [$inst getName]]} {
            set output [get_full_name [get_pins [$inst getName]/X]]
            lappend leaves [list $inst [lindex [clock_arrival $output slow] 1] [lindex [clock_arrival $output fast] 1]]
        }
    }
    set copies 0
    set copy_nets [dict create]
    dict for {register times} $arrivals {
        lassign $times slow fast
        if {$slow - $mean_slow <= 0.4 && $fast - $mean_fast <= 0.4} {
            continue
        }
        set iterm [[[ord::get_db_block] findInst $register] findITerm CLK]
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_distance 300.0
        foreach leaf $leaves {
            lassign $leaf inst leaf_slow leaf_fast
            if {abs($leaf_slow - $mean_slow) > 0.25 || abs($leaf_fast - $mean_fast) > 0.25} {
                continue
            }
            lassign [$inst getLocation] leaf_x leaf_y
            set distance [ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts [format "eco: port register %s clocked at %.3f ns has no leaf of the right latency nearby" $register $slow]
            continue
        }
        if {![dict exists $copy_nets $best]} {
            incr copies
            set block [ord::get_db_block]
            set copy [odb::dbInst_create $block [$best getMaster] eco_port_clock_buffer_$copies]
            set net [odb::dbNet_create $block eco_port_clock_net_$copies]
            $net setSigType CLOCK
            [$copy findITerm A] connect [[$best findITerm A] getNet]
            [$copy findITerm X] connect $net
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            dict set copy_nets $best $net
        }
        $iterm disconnect
        $iterm connect [dict get $copy_nets $best]
        puts [format "eco: port register %s clocked at %.3f ns now from a copy of %s (%.3f ns), %.0f um away" \
            $register $slow [$best getName] [lindex [lsearch -inline -index 0 $leaves $best] 1] $best_distance]
    }
    return $copies
}

# Placement and pins of each cell and net, to find what the repairs change
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    }
    return $pins
}

proc changed_cells {places_before} {
    set changed [dict create]
    dict for {name place} [cell_places] {
        if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Extract the routed wires and read them with sign-off's capacitance unit at each corner
# Sign-off writes one extraction with a capacitance unit of its own for each corner, 1.12 pF at slow and 0.88 pF at
# fast. Copies of this extraction with the same units time the layout as sign-off does.
proc read_extraction {name} {
    global extraction_rules out_dir signoff_corners spef_dir
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $out_dir/$name.spef
    dict for {corner views} $signoff_corners {
        set channel [open $spef_dir/[lindex $views 0].spef]
        regexp -line {^\*C_UNIT .*$} [read $channel 4096] unit
        close $channel
        set source [open $out_dir/$name.spef]
        set copy [open $out_dir/${name}_$corner.spef w]
        while {[gets $source line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                puts $copy $unit
                break
            }
            puts $copy $line
        }
        fcopy $source $copy
        close $source
        close $copy
        read_spef -corner $corner $out_dir/${name}_$corner.spef
    }
    read_sdc $::env(FLOW_SDC)
}

# Tell whether the layout meets sign-off's limits and the flow's hold targets
proc signoff_clean {} {
    global hold_margin_ns sram_hold_reserve_ns
    if {[sta::worst_slack -max -scene slow] < 0 || [dict size [slow_clock_pins 0.15]] > 0} {
        return 0
    }
    foreach corner {slow fast} {
        if {[sta::worst_slack -min -scene $corner] < $hold_margin_ns || [sram_input_hold $corner] < $hold_margin_ns + $sram_hold_reserve_ns} {
            return 0
        }
    }
    foreach option {-max_slew -max_capacitance -max_fanout} {
        with_output_to_variable report [list report_check_types $option -violators]
        if {[regexp {\(VIOLATED\)} $report]} {
            return 0
        }
    }
    return 1
}

# Take the fillers out
remove_fillers
set cells_before [llength [standard_cells]]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set detail_options [list -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $out_dir/route_drc.rpt -verbose 1]

# Split the nets that sign-off's extraction found open, in the first round
# A spare group's shared tie net came out of sign-off's extraction with one pin on a node of its own, although its
# wires join that pin in the layout, and the router laid the same wires again when they were destroyed. Each load
# but the first of such a tie net gets a tie cell of its own beside it.
proc split_tie_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: open net $name is not in the layout"
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        error "eco: open net $name is not driven by a tie cell"
    }
    set master [[$driver getInst] getMaster]
    set output [[$driver getMTerm] getName]
    foreach iterm [lrange $loads 1 end] {
        set inst [$iterm getInst]
        set tie_name tie_open_[incr ::open_ties]
        set tie [odb::dbInst_create $block $master $tie_name]
        set tie_net [odb::dbNet_create $block ${tie_name}_net]
        [$tie findITerm $output] connect $tie_net
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $tie_net
        $inst setDoNotTouch $keep
        $tie setLocation {*}[$inst getLocation]
        $tie setPlacementStatus PLACED
    }
    puts "eco: open net $name split, [expr {[llength $loads] - 1}] loads on tie cells of their own"
}
set open_ties 0
set open_nets {}
if {[info exists ::env(FLOW_OPEN_NETS)] && [file exists $::env(FLOW_OPEN_NETS)]} {
    set channel [open $::env(FLOW_OPEN_NETS)]
    set open_nets [string trim [read $channel]]
    close $channel
}
puts "eco: [llength $open_nets] nets open in sign-off's extraction, to split: $open_nets"

# Repair, legalize and route in rounds, each on the extraction of the round before
# The first round repairs on sign-off's parasitics. The new wires are only estimated there, and those that detour
# round the SRAMs extract much slower than their estimate, so the next round repairs them on their real wires.
set eco_rounds 4
set clock_buffers {}
set detour_buffers 0
set hold_cells {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set places_before [cell_places]
    set pins_before [net_pins]
    if {$round == 1} {
        foreach name $open_nets {
            dict unset pins_before $name
        }
    }
    global_route -start_incremental
    if {$round == 1} {
        foreach name $open_nets {
            split_tie_net $name
        }
        buffer_input_ports
        buffer_output_ports
        if {$eco_reclock_port_registers} {
            rehang_late_port_registers
        }
    }

    # Buffer the register clock pins that lie far from their leaf buffer
    # A few registers stand 300 um or more from the leaf buffer that clocks them, and the wire's resistance slows
    # the edge beyond 150 ps at the typical corner. A buffer at those registers drives them with a short wire.
    set clock_loads [dict create]
    dict for {pin slew} [slow_clock_pins 0.13] {
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [sta::sta_to_db_inst [[get_pins -of_objects $net -filter "direction == output"] instance]]
        lassign [$driver getLocation] driver_x driver_y
        lassign [[sta::sta_to_db_inst [[get_pins $pin] instance]] getLocation] x y
        if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > 150} {
            dict lappend clock_loads [get_full_name $net] $pin
        }
    }
    dict for {net pins} $clock_loads {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [[get_pins $pin] instance]] getLocation] inst_x inst_y
            set x [expr {$x + [ord::dbu_to_microns $inst_x] / [llength $pins]}]
            set y [expr {$y + [ord::dbu_to_microns $inst_y] / [llength $pins]}]
        }
        lappend clock_buffers [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] -location [list $x $y] \
            -buffer_name eco_clock_buffer -net_name eco_clock_net]
        puts [format "eco: round %d: clock buffer at (%.1f, %.1f) for %s on %s" $round $x $y [join $pins {, }] $net]
    }

    # Put a repeater on each detour round the SRAM band that breaks the slew limit
    # Nets whose pins lie on either side of the band of SRAMs across the core run round its ends, often ten times
    # their pins' spread, and the far end of such a wire sees a slow edge that no driver mends. A buffer at the
    # point of the wire farthest from the net's pins cuts the detour in two.
    set detour_loads [dict create]
    foreach corner {slow typ fast} {
        with_output_to_variable report [list report_check_types -max_slew -violators -scenes $corner]
        foreach line [split $report \n] {
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
                continue
            }
            set pin [get_pins $pin_name]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            dict set detour_loads [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] 1
        }
    }
    dict for {net_name loads} $detour_loads {
        set net [[ord::get_db_block] findNet $net_name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set pin_points [lmap iterm [$net getITerms] { [$iterm getInst] getLocation }]
        set xs [lmap point $pin_points { lindex $point 0 }]
        set ys [lmap point $pin_points { lindex $point 1 }]
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set wire_length [[$net getWire] getLength]
        if {$wire_length < 3 * $spread} {
            continue
        }
        set farthest -1
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set distance [tcl::mathfunc::min {*}[lmap point $pin_points { expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])} }]]
            if {$distance > $farthest} {
                set farthest $distance
                set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [dict keys $loads]] -location $location \
            -buffer_name eco_detour_buffer -net_name eco_detour_net
        incr detour_buffers
        puts [format "eco: round %d: repeater at (%.1f, %.1f) on %s, wire %.0f um for a spread of %.0f um" $round {*}$location \
            $net_name [ord::dbu_to_microns $wire_length] [ord::dbu_to_microns $spread]]
    }

    # Repair the remaining slew and capacitance, the test nets with their case analysis lifted
    # The margins are small on purpose. Each repaired net is routed anew, and its estimate does not see a detour,
    # so a wide margin only widens the change. The next round mends what the new wires break.
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -slew_margin 5 -cap_margin 5
    set_case_analysis 0 [get_ports {test_mode scan_en}]

    # Repair setup
    repair_timing -setup -setup_margin $setup_margin_ns

    # Delay the clock of registers that capture an SRAM's read data and still miss setup
    # The SRAM's access time is most of such a path, and repair has nothing left to shorten. A buffer ahead of the
    # register's clock pin moves its capture edge later, and the SRAM's clock-to-output keeps hold far from the limit.
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -scenes slow] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[$start is_top_level_port] || [$end is_top_level_port] || ![[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
            continue
        }
        set register [sta::sta_to_db_inst [$end instance]]
        set clock_pin [get_pins -quiet [get_full_name [$end instance]]/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        lassign [$register getLocation] x y
        lappend clock_buffers [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_skew_buffer -net_name eco_skew_net]
        puts [format "eco: round %d: capture clock of %s delayed, %.3f ns short from %s" $round [get_full_name $end] \
            [get_property $path slack] [get_full_name $start]]
    }

    # Repair hold with the SRAM inputs' reserve where it falls short
    foreach corner {slow fast} {
        if {[sta::worst_slack -min -scene $corner] < $hold_margin_ns || [sram_input_hold $corner] < $hold_margin_ns + $sram_hold_reserve_ns} {
            lappend hold_cells {*}[repair_hold_with_reserve $::env(FLOW_SDC) $hold_margin_ns $sram_hold_reserve_ns]
            break
        }
    }
    report_eco "eco: round $round: repaired"

    # Legalize the new, resized and moved cells, with all others locked
    set changed [changed_cells $places_before]
    if {[dict size $changed] == 0 && ($round > 1 || [llength $open_nets] == 0)} {
        global_route -end_incremental
        puts "eco: round $round: nothing changed"
        break
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "eco: round $round: [dict size $changed] cells new, resized or moved, [llength $locked] locked"

    # Destroy the wires of the nets whose pins changed or moved
    set moved [changed_cells $places_before]
    set rerouted 0
    dict for {name pins} [net_pins] {
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $moved [lindex $pin 0]]} {
                set touched 1
                break
            }
        }
        set net [[ord::get_db_block] findNet $name]
        if {$touched && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: round $round: wires of $rerouted nets destroyed"

    # Route the changed nets
    global_route -end_incremental
    detailed_route {*}$detail_options
    puts [format "eco: round %d: detailed routing done after %d s" $round [expr {[clock seconds] - $started}]]

    # Repair antennas on the new wires
    set antennas [check_antennas -report_file $out_dir/antenna.rpt]
    if {$antennas > 0} {
        repair_antennas $antenna_diode
        detailed_route {*}$detail_options
        set antennas [check_antennas -report_file $out_dir/antenna.rpt]
    }
    puts "eco: round $round: $antennas antenna violations"

    # Time the new wires
    read_extraction eco
    report_eco "eco: round $round: extracted"
    if {[signoff_clean]} {
        break
    }
}

# Count the router's markers
set markers 0
if {[file exists $out_dir/route_drc.rpt]} {
    set channel [open $out_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: $markers router DRC markers"

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose
set fillers [lmap inst [standard_cells] { expr {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0 ? $inst : [continue]} }]
set cells_added [expr {[llength [standard_cells]] - [llength $fillers] - $cells_before}]
puts "eco: $cells_added cells added, [llength $clock_buffers] of them clock buffers, $detour_buffers repeaters on detours and [llength $hold_cells] hold cells"
report_design_area

# Write the final views
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog -remove_cells $filler_cells $out_dir/eco.v
puts [format "eco: wrote %s, %s and %s" $out_dir/eco.odb $out_dir/eco.def $out_dir/eco.v]

# Extract the layout where no round did
if {![file exists $out_dir/eco.spef]} {
    read_extraction eco
}

# Report timing on the final wires
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 -scenes slow > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 -scenes slow > $out_dir/hold.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 -scenes fast >> $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_eco "eco: final"
puts [format "eco: done after %d s" [expr {[clock seconds] - $started}]]
