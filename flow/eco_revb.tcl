# Revision B ECO on revision A's routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set started [clock seconds]

# Read the layout views and the corners of sign-off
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

# Read revision A's routed design with revision B's constraints in both modes
# Scan shift times the flip-flops' data pins too, with other clock gating, and sign-off judges hold there as well,
# so each corner gets a scene of the shift mode beside the functional one.
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
foreach corner [dict keys $signoff_corners] {
    set libraries [lmap library [get_libs *] { expr {[string match *_[lindex [dict get $signoff_corners $corner] 0] [get_name $library]] ||
        [string match *_[lindex [dict get $signoff_corners $corner] 1] [get_name $library]] ? [get_name $library] : [continue]} }]
    define_scene shift_$corner -mode shift -liberty $libraries
}
set scenes {slow typ fast shift_slow shift_typ shift_fast}
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Read the constraints of both modes again, once parasitics are read
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they are
# read. Picked on sign-off's parasitics, it puts the ports' hold slack where sign-off does, 28 ps below the first pick.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
}

# Read sign-off's parasitics, one file a corner, in both modes
set spef_dir $::env(FLOW_SPEF_DIR)
foreach scene $scenes {
    read_spef -corner $scene $spef_dir/[lindex [dict get $signoff_corners [regsub {^shift_} $scene {}]] 0].spef
}
read_constraints

# Keep logic, port buffers, tie cells and the clock tree as revision A has them
# Sign-off compares B's netlist and clock tree with A's: only sizes, buffers and inverter pairs may change, and no
# cell that carries a clock. Setup repair would also rebuild logic, merge tie cells and trim the tree otherwise.
set_opt_config -keep_logic 1 -keep_tie_cells 1 -keep_port_buffers 1
set block [ord::get_db_block]
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets $net 1
    }
}
foreach mode {shift func} {
    set_mode $mode
    foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
        if {[$iterm getNet] ne "NULL"} {
            dict set clock_nets [$iterm getNet] 1
        }
    }
}
set clock_cells [dict create]
foreach net [dict keys $clock_nets] {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            dict set clock_cells [$iterm getInst] 1
        }
    }
}
set clock_places [dict create]
foreach inst [dict keys $clock_cells] {
    $inst setDoNotTouch 1
    dict set clock_places $inst [$inst getLocation]
}
puts "revb: [dict size $clock_cells] clock tree cells and [dict size $clock_nets] clock nets kept as they are"

# Revision B's margins on sign-off's parasitics
# The repairs read sign-off's own extraction, so a margin only covers the estimate of the new wires until they are
# extracted. Each instance it touches counts against the ECO's limit of 4 % of A's.
set revb_setup_margin_ns 0.02
set revb_hold_margin_ns 0.02

# Report timing and the electrical limits in every scene
proc report_revb {stage} {
    global scenes
    foreach scene $scenes {
        set counts {}
        foreach option {-max_slew -max_capacitance -max_fanout} {
            with_output_to_variable report [list report_check_types $option -violators -scenes $scene]
            lappend counts [regexp -all {\(VIOLATED\)} $report]
        }
        puts [format "%s: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, %d slew, %d capacitance and %d fanout violations" \
            $stage $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene] {*}$counts]
    }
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
    global extraction_rules out_dir scenes signoff_corners spef_dir
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $out_dir/$name.spef
    dict for {corner views} $signoff_corners {
        set channel [open $spef_dir/[lindex $views 0].spef]
        set found [regexp -line {^\*C_UNIT .*$} [read $channel 4096] unit]
        close $channel
        if {!$found} {
            error "no capacitance unit in $spef_dir/[lindex $views 0].spef"
        }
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
    }
    foreach scene $scenes {
        read_spef -corner $scene $out_dir/${name}_[regsub {^shift_} $scene {}].spef
    }
    read_constraints
}

# Tell whether setup, hold and the electrical limits are met in every scene
proc revb_clean {} {
    global scenes
    foreach scene $scenes {
        if {[sta::worst_slack -max -scene $scene] < 0 || [sta::worst_slack -min -scene $scene] < 0} {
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

# Tell whether any scene misses a slack target, on the setup (max) or hold (min) side
proc short_of {side target} {
    global scenes
    foreach scene $scenes {
        if {[sta::worst_slack -$side -scene $scene] < $target} {
            return 1
        }
    }
    return 0
}

# Pins over the slew, capacitance or fanout limit in any scene, as a dict of pin and net, the test nets with their
# case analysis lifted
proc limit_violations {} {
    global scenes
    set found [dict create]
    unset_case_analysis [get_ports {test_mode scan_en}]
    foreach scene $scenes {
        foreach option {-max_slew -max_capacitance -max_fanout} {
            with_output_to_variable report [list report_check_types $option -violators -scenes $scene]
            foreach line [split $report \n] {
                if {[regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} {
                    set pin [get_pins -quiet $pin_name]
                    if {$pin eq ""} {
                        set pin [get_ports -quiet $pin_name]
                    }
                    if {$pin eq ""} {
                        error "revb: $pin_name of the limit report is neither a pin nor a port"
                    }
                    dict set found $pin_name [get_full_name [get_nets -of_objects $pin]]
                }
            }
        }
    }
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    return $found
}

# Hold cells: those that hold repair names, and any delay cell
proc hold_cell {inst} {
    expr {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

# Report the layout on sign-off's parasitics
report_revb "revb: sign-off parasitics"

# Take the fillers out and keep revision A's cells for the count of changes
remove_fillers
set cells_start [cell_places]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set detail_options [list -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $out_dir/route_drc.rpt -verbose 1]

# Repair, legalize and route in rounds, each on the extraction of the round before
# The first round repairs on sign-off's parasitics. Its new wires are only estimated there, so the next round
# repairs what their extraction still shows.
set eco_rounds 4
if {[[ord::get_db_block] findNonDefaultRule revb_clock_wide] eq "NULL"} {
    create_ndr -name revb_clock_wide -width Metal2:Metal5 *2 -spacing Metal2:Metal5 *2
}
set widened {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set places_before [cell_places]
    set pins_before [net_pins]
    global_route -start_incremental

    # Sort the pins over a limit into those on the frozen clock tree and the others
    set clock_faults [dict create]
    set data_faults 0
    dict for {pin net_name} [limit_violations] {
        set net [[ord::get_db_block] findNet $net_name]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            dict set clock_faults $net_name 1
        } else {
            incr data_faults
        }
    }

    # Widen the wires of the clock nets over the slew limit
    # No cell of the clock tree may change, but a wire of twice the width has half the resistance and sharpens the
    # edge at the far end of a long clock net. The wire is routed anew with the rule.
    set widened_now 0
    foreach net_name [dict keys $clock_faults] {
        set net [[ord::get_db_block] findNet $net_name]
        if {[lsearch -exact $widened $net_name] >= 0} {
            puts "revb: round $round: clock net $net_name is over the slew limit with wide wires"
            continue
        }
        assign_ndr -ndr revb_clock_wide -net $net_name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend widened $net_name
        incr widened_now
        puts "revb: round $round: clock net $net_name widened"
    }

    # Repair the other nets only where one breaks a limit
    # Slew repair also buffers nets just under the limit, such as the reset tree, whose recovery slack the buffers
    # then take.
    if {$data_faults > 0} {

        # Put a repeater on each detour round the SRAM band that breaks the slew limit
        # Nets whose pins lie on either side of the band of SRAMs across the core run round its ends, often ten times
        # their pins' spread, and the far end of such a wire sees a slow edge that no driver mends. A buffer at the
        # point of the wire farthest from the net's pins cuts the detour in two.
        set detour_loads [dict create]
        foreach scene $scenes {
            with_output_to_variable report [list report_check_types -max_slew -violators -scenes $scene]
            foreach line [split $report \n] {
                if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
                    continue
                }
                set pin [get_pins -quiet $pin_name]
                if {$pin eq "" || [get_property $pin direction] ne "input"} {
                    continue
                }
                dict set detour_loads [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] 1
            }
        }
        dict for {net_name loads} $detour_loads {
            set net [[ord::get_db_block] findNet $net_name]
            if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net isDoNotTouch]} {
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
                -buffer_name eco_revb_detour_buffer -net_name eco_revb_detour_net
            puts [format "revb: round %d: repeater at (%.1f, %.1f) on %s, wire %.0f um for a spread of %.0f um" $round {*}$location \
                $net_name [ord::dbu_to_microns $wire_length] [ord::dbu_to_microns $spread]]
        }

        # Repair slew, capacitance and fanout, the test nets with their case analysis lifted
        # Sign-off judges the test nets' slew as well, and the functional mode holds them constant.
        unset_case_analysis [get_ports {test_mode scan_en}]
        repair_design -slew_margin 5 -cap_margin 5
        set_case_analysis 0 [get_ports {test_mode scan_en}]
    }

    # Repair setup where the new cells cost it, leaving the clock tree and the cells' places as they are
    if {[short_of max 0.0]} {
        repair_timing -setup -setup_margin $revb_setup_margin_ns -skip_last_gasp -skip_cell_moves -skip_buffer_removal \
            -max_utilization [expr {100 * $core_utilization}]
    }

    # Repair hold at revision B's uncertainty in both modes
    if {[short_of min $revb_hold_margin_ns]} {
        repair_timing -hold -hold_margin $revb_hold_margin_ns -hold_missed_only -max_utilization [expr {100 * $core_utilization}]
    }
    report_revb "revb: round $round: repaired"

    # Legalize the new and resized cells, with all others locked
    set changed [changed_cells $places_before]
    if {[dict size $changed] == 0 && $widened_now == 0} {
        global_route -end_incremental
        puts "revb: round $round: nothing changed"
        break
    }
    # Put every cell of the clock tree back where revision A has it and lock it with the others
    # The tree's cells must not move at all, because sign-off's frozen check compares them with A's by place.
    set restored 0
    dict for {inst location} $clock_places {
        if {[$inst getLocation] ne $location} {
            $inst setLocation {*}$location
            incr restored
        }
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {(![dict exists $changed [$inst getName]] || [dict exists $clock_places $inst]) && $status in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    set shifted 0
    dict for {inst location} $clock_places {
        if {[$inst getLocation] ne $location} {
            incr shifted
        }
    }
    if {$shifted > 0} {
        error "revb: round $round: legalization moved $shifted cells of the clock tree"
    }
    check_placement -verbose
    puts "revb: round $round: [dict size $changed] cells new, resized or moved, [llength $locked] locked, $restored clock tree cells put back"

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
    puts "revb: round $round: wires of $rerouted nets destroyed"

    # Route the changed nets
    global_route -end_incremental
    detailed_route {*}$detail_options
    puts [format "revb: round %d: detailed routing done after %d s" $round [expr {[clock seconds] - $started}]]

    # Repair antennas on the new wires
    set antennas [check_antennas -report_file $out_dir/antenna.rpt]
    if {$antennas > 0} {
        repair_antennas $antenna_diode
        detailed_route {*}$detail_options
        set antennas [check_antennas -report_file $out_dir/antenna.rpt]
    }
    puts "revb: round $round: $antennas antenna violations"

    # Time the new wires
    read_extraction eco
    report_revb "revb: round $round: extracted"
    if {[revb_clean]} {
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
puts "revb: $markers router DRC markers"

# Count the instances that the ECO added, removed, resized or moved, fillers aside
set cells_end [cell_places]
set counts {added 0 removed 0 resized 0 moved 0}
dict for {name place} $cells_start {
    if {[string match sg13g2_fill_* [lindex $place 0]]} {
        continue
    }
    if {![dict exists $cells_end $name]} {
        dict incr counts removed
    } elseif {[lindex [dict get $cells_end $name] 0] ne [lindex $place 0]} {
        dict incr counts resized
    } elseif {[lrange [dict get $cells_end $name] 1 2] ne [lrange $place 1 2]} {
        dict incr counts moved
    }
}
dict for {name place} $cells_end {
    if {![dict exists $cells_start $name]} {
        dict incr counts added
    }
}
set start_count [llength [lmap {name place} $cells_start { expr {[string match sg13g2_fill_* [lindex $place 0]] ? [continue] : 1} }]]
set touched [tcl::mathop::+ {*}[dict values $counts]]
puts [format "revb: %d cells added, %d removed, %d resized and %d moved: %d of %d instances of the start, %.2f %%" \
    {*}[dict values $counts] $touched $start_count [expr {100.0 * $touched / $start_count}]]

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose

# Report hold cells and utilization, fillers left out
set cell_insts [lmap inst [standard_cells] { expr {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0 ? [continue] : $inst} }]
set cell_area [cell_area $cell_insts]
set hold_area [cell_area [lmap inst $cell_insts { expr {[hold_cell $inst] ? $inst : [continue]} }]]
set macro_area [cell_area [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "revb: hold cells %.0f um2, %.2f %% of the standard-cell area; utilization %.2f %%" $hold_area \
    [expr {100 * $hold_area / $cell_area}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Free the clock tree again, which later steps may size
foreach net [dict keys $clock_nets] {
    $net setDoNotTouch 0
}
foreach inst [dict keys $clock_cells] {
    $inst setDoNotTouch 0
}

# Write the final views
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog -remove_cells $filler_cells $out_dir/eco.v
puts [format "revb: wrote %s, %s and %s" $out_dir/eco.odb $out_dir/eco.def $out_dir/eco.v]

# Report timing on the final wires
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 -scenes slow > $out_dir/setup.rpt
close [open $out_dir/hold.rpt w]
foreach scene {slow fast shift_slow shift_fast} {
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 -scenes $scene >> $out_dir/hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_revb "revb: final"
puts [format "revb: done after %d s" [expr {[clock seconds] - $started}]]
