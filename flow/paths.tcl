# Worst paths by class at sign-off

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

# Read the layout views and the corners of sign-off, as the sign-off ECO does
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

# Keep each via's resistance from the technology LEF
set via_resistance [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        dict set via_resistance [$layer getName] [$layer getResistance]
    }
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

# Read the final layout
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $wire_rc_file
dict for {via ohms} $via_resistance {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}

# Read sign-off's parasitics, one file a corner, each with its own capacitance unit
set spef_dir $::env(FLOW_SPEF_DIR)
dict for {corner views} $signoff_corners {
    set spef $spef_dir/[lindex $views 0].spef
    if {![file exists $spef]} {
        error "paths: FAIL, no parasitics $spef for the $corner corner"
    }
    read_spef -corner $corner $spef
}

# Refuse parasitics of another layout
# The second ECO pass changes nets after sign-off extracted its input, so that pass's parasitics leave the new
# nets to estimates. Sign-off's parasitics of the final layout itself are needed then.
# A spare gate's open output is a driver without a net, which no extraction holds, so it is not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "paths: FAIL, no annotation counts in: $annotation"
}
set open_outputs 0
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
            incr open_outputs
        }
    }
}
set unannotated [expr {$unannotated - $open_outputs}]
if {$unannotated + $partial > 0} {
    error "paths: FAIL, $unannotated nets without and $partial nets with partial parasitics from $spef_dir, which belong to another layout"
}
puts "paths: parasitics of $spef_dir cover every net of $::env(FLOW_IN)"

# Read the constraints again, so that the port budgets count from the mean clock arrival on the real wires
# The constraints pick their reference pin from the clock arrivals when they are read. Picked before the parasitics,
# it put the worst hold at fast, on a port, 28 ps above sign-off's on the layout of commit 649365a.
read_sdc $::env(FLOW_SDC)

# Report of exactly one path, the first of a sorted report
proc path_report {query path_type corner slack} {
    with_output_to_variable report [list report_checks {*}$query -path_delay $path_type -scenes $corner -sort_by_slack \
        -group_path_count 1 -format full_clock_expanded -digits 3]
    set first [string first "Startpoint:" $report]
    set next [string first "Startpoint:" $report [expr {$first + 1}]]
    if {$first < 0} {
        error "paths: FAIL, no report of the path"
    }
    set text [string trim [string range $report $first [expr {$next < 0 ? "end" : $next - 1}]]]
    if {![regexp {\n\s+([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> reported] || abs($reported - $slack) > 0.0015} {
        error "paths: FAIL, the report does not give the path's slack [format %.3f $slack]"
    }
    return $text
}

# Keep the lines that tell the path apart: clock edges, the start and end, the largest step of each run and the checks
proc trim_report {text keep_names} {
    set lines [split $text \n]
    set kept {}
    set run {}
    foreach line [concat $lines [list ""]] {
        if {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+ [\^v] (\S+) \(} $line -> delay pin]} {
            lappend run [list $line $delay $pin]
            continue
        }
        if {[llength $run] > 0} {
            set largest [lindex [lsort -real -decreasing -index 1 $run] 0 0]
            set skipped 0
            foreach step $run {
                lassign $step step_line delay pin
                set named 0
                foreach name $keep_names {
                    if {[string first $name $pin] == 0} {
                        set named 1
                    }
                }
                if {$step eq [lindex $run 0] || $step eq [lindex $run end] || $step_line eq $largest || $named} {
                    if {$skipped > 0} {
                        lappend kept [format "   ... %d more lines" $skipped]
                        set skipped 0
                    }
                    lappend kept $step_line
                } else {
                    incr skipped
                }
            }
            if {$skipped > 0} {
                lappend kept [format "   ... %d more lines" $skipped]
            }
            set run {}
        }
        lappend kept $line
    }
    string trimright [join $kept \n]
}

# Break a path into launch, clock-to-output, wires, cells and capture, and name the largest contribution
proc describe_path {class check corner query} {
    global summary_channel full_channel
    set path_type [expr {$check eq "setup" ? "max" : "min"}]
    set path_ends [find_timing_paths {*}$query -path_delay $path_type -scenes $corner -sort_by_slack -group_path_count 1]
    if {[llength $path_ends] == 0} {
        error "paths: FAIL, $class has no $check path at $corner"
    }
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]

    # Sum the wire and cell steps of the data path
    set wire 0.0
    set cells 0.0
    set depth 0
    set longest_wire {0.0 ""}
    set slowest_cell {0.0 ""}
    for {set index 1} {$index < [llength $points]} {incr index} {
        set pin [get_property [lindex $points $index] pin]
        set step [expr {[get_property [lindex $points $index] arrival] - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
        if {[get_property $pin direction] eq "input" || [$pin is_top_level_port]} {
            set wire [expr {$wire + $step}]
            if {$step > [lindex $longest_wire 0]} {
                set longest_wire [list $step [get_full_name [get_nets -of_objects $pin]]]
            }
        } else {
            set cells [expr {$cells + $step}]
            incr depth
            if {$step > [lindex $slowest_cell 0]} {
                set slowest_cell [list $step "[get_full_name [$pin instance]] ([get_property [$pin instance] ref_name])"]
            }
        }
    }

    # Find the launch: a port's external delay, or the clock pin's arrival and the clock-to-output
    set text [path_report $query $path_type $corner $slack]
    set start_arrival [get_property [lindex $points 0] arrival]
    set bounded [$path_end is_path_delay]
    set contributions [dict create]
    if {[$start_pin is_top_level_port]} {
        if {![regexp {\n\s+([-0-9.]+)\s+[-0-9.]+\s+(?:[\^v]\s+)?input external delay} $text -> input_delay]} {
            error "paths: FAIL, no input delay in the report of $class"
        }
        set launch_latency [expr {$start_arrival - $input_delay}]
        set launch [format "reference clock %.3f ns, input delay %.3f ns" $launch_latency $input_delay]
        dict set contributions "input budget" $input_delay
    } else {
        set instance [$start_pin instance]
        set clock_pins [get_pins -of_objects $instance -filter "is_register_clock == 1"]
        if {[llength $clock_pins] != 1} {
            error "paths: FAIL, $class starts at $start without one clock pin"
        }
        lassign [clock_arrival [get_full_name $clock_pins] $corner] early late
        set launch_latency [expr {$bounded ? 0.0 : ($path_type eq "max" ? $late : $early)}]
        set to_output [expr {$start_arrival - $launch_latency}]
        set kind [expr {[[[sta::sta_to_db_inst $instance] getMaster] isBlock] ? "macro" : "register"}]
        set launch [format "launch clock %.3f ns, %s clock-to-output %.3f ns" $launch_latency $kind $to_output]
        if {$bounded} {
            set launch [format "%s clock-to-output %.3f ns" $kind $to_output]
        }
        dict set contributions "$kind clock-to-output" $to_output
    }

    # Find the capture: a bound on the path, an output's external delay, or the capture clock's arrival
    set capture_latency [expr {1e9 * [$path_end target_clk_delay]}]
    set crpr [expr {1e9 * [$path_end crpr]}]
    set margin [expr {1e9 * [$path_end margin]}]
    set skew [expr {$capture_latency + $crpr - $launch_latency}]
    if {$bounded} {
        set capture [format "bound %.3f ns less setup time %.3f ns, clock latency ignored" \
            [expr {1e9 * [$path_end data_required_time] + $margin}] $margin]
        set skew 0.0
    } elseif {[$path_end is_output_delay]} {
        set capture [format "reference clock %.3f ns, CRPR %.3f ns, output delay %.3f ns" $capture_latency $crpr $margin]
        dict set contributions "output budget" $margin
    } else {
        set capture [format "capture clock %.3f ns, CRPR %.3f ns, skew %+.3f ns, %s time %.3f ns" $capture_latency $crpr $skew \
            $check $margin]
    }
    dict set contributions "wire" $wire
    dict set contributions "cell chain of $depth" $cells
    dict set contributions "clock skew" [expr {-$skew}]

    # Name the largest contribution against the slack
    # A hold path loses to a late capture clock, and otherwise it is only as long as its clock-to-output and cells.
    set data [expr {$wire + $cells}]
    if {$check eq "setup"} {
        set own [dict remove $contributions "input budget" "output budget"]
        lassign [lsort -real -decreasing -stride 2 -index 1 $own] limit_name limit
        set limit [format "%s %.3f ns" $limit_name $limit]
    } elseif {$skew > 0.005 && !$bounded} {
        set limit [format "clock skew %.3f ns" $skew]
    } else {
        set limit [format "a short data path of %d cells, %.3f ns after the clock-to-output" $depth $data]
    }
    if {[lindex $slowest_cell 1] eq ""} {
        set slowest_cell {0.0 "no cell"}
    }

    puts [format "paths: %s slack %.3f ns from %s to %s, %s at %s" $class $slack $start $end $check $corner]
    puts [format "paths:   %s, wire %.3f ns, %d cells %.3f ns, %s" $launch $wire $depth $cells $capture]
    puts [format "paths:   limited by %s, longest wire %.3f ns on %s, slowest cell %.3f ns at %s" $limit {*}$longest_wire {*}$slowest_cell]

    # Write the summary, the trimmed report and the full report
    set keep_names [lsearch -all -inline -not -exact [list [get_full_name [$start_pin instance]] [get_full_name [$end_pin instance]] $start $end] ""]
    puts $summary_channel [format "%s, %s at %s\n" $class $check $corner]
    puts $summary_channel [format "  slack %.3f ns from %s to %s" $slack $start $end]
    puts $summary_channel [format "  %s\n  wire %.3f ns, %d cells %.3f ns (data path %.3f ns)\n  %s" $launch $wire $depth $cells $data $capture]
    puts $summary_channel [format "  limited by %s\n  longest wire %.3f ns on %s\n  slowest cell %.3f ns at %s\n" $limit \
        {*}$longest_wire {*}$slowest_cell]
    puts $summary_channel [trim_report $text $keep_names]
    puts $summary_channel "\n"
    puts $full_channel "$class, $check at $corner\n\n$text\n\n"
    return $slack
}

# Name the classes by the RTL's instances, joined with dots in the flat netlist
# The combiner's two halves each multiply into product_a, product_b and product_square. The Reed-Muller decoder keeps
# its running maximum in best_metric, whose compare also loads best_word and best_found in the same cycle.
proc data_pins {patterns} {
    set cells {}
    foreach pattern $patterns {
        set found [get_cells -quiet $pattern]
        if {[llength $found] == 0} {
            error "paths: FAIL, no register matches $pattern"
        }
        lappend cells {*}$found
    }
    get_pins -of_objects $cells -filter "name == D"
}

set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "name =~ A_DOUT*"]
set register_data [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "name == D"]
set multiply_patterns [lmap product {a b square} { string cat u_mrc_detect.g_half*.u_half.product_ $product * }]
set maximum_pattern u_mrc_detect.u_rm_decoder.best_metric*
set loop_pattern u_mrc_detect.u_rm_decoder.best_*
if {[llength [get_cells -quiet $maximum_pattern]] == 0} {
    error "paths: FAIL, no register matches $maximum_pattern"
}
set inputs [lmap port [all_inputs -no_clocks] { expr {[lsearch -exact {test_mode scan_en} [get_full_name $port]] >= 0 ? [continue] : $port} }]
set ring u_cfg_ring
set classes [dict create \
    "SRAM read" [list -through $sram_outputs -to $register_data] \
    "combiner multiply" [list -to [data_pins $multiply_patterns]] \
    "Reed-Muller compare-select" [list -from [get_cells $maximum_pattern] -to [data_pins $loop_pattern]] \
    "input ports" [list -from $inputs] \
    "output ports" [list -to [all_outputs]] \
    "ring request" [list -from [get_cells $ring.request*] -to [get_cells $ring.u_request_sync.first_stage*]] \
    "ring acknowledge" [list -from [get_cells $ring.acknowledge*] -to [get_cells $ring.u_acknowledge_sync.first_stage*]] \
    "ring image" [list -from [get_cells $ring.image*] -to [get_cells $ring.cfg_*]]]

# Break one class on purpose, to see the report fail
if {[info exists ::env(FLOW_PATHS_BREAK)]} {
    dict set classes $::env(FLOW_PATHS_BREAK) [list -from [get_cells $maximum_pattern] -to [get_ports [lindex $inputs 0]]]
}

# Report each class's worst setup path at slow and its worst hold paths at fast and slow
# The constraints release the ring handshake from hold, so its hold query must come back empty.
set summary_channel [open $out_dir/paths.rpt w]
set full_channel [open $out_dir/paths_full.rpt w]
puts $summary_channel "Worst paths by class on [file normalize $::env(FLOW_IN)] with the parasitics of [file normalize $spef_dir]\n"
dict for {class query} $classes {
    set setup [describe_path $class setup slow $query]
    if {[string match "ring *" $class]} {
        foreach corner {fast slow} {
            if {[llength [find_timing_paths {*}$query -path_delay min -scenes $corner]] > 0} {
                error "paths: FAIL, $class has a hold check at $corner that the constraints release"
            }
        }
        puts [format "paths: %s: setup %.3f ns at slow, hold released by the constraints" $class $setup]
        puts $summary_channel "$class, hold\n\n  released by the constraints, no hold path at fast or slow\n\n"
        continue
    }
    set hold_fast [describe_path $class hold fast $query]
    set hold_slow [describe_path $class hold slow $query]
    puts [format "paths: %s: setup %.3f ns at slow, hold %.3f ns at fast and %.3f ns at slow" $class $setup $hold_fast $hold_slow]
}

# Report the design's worst slacks, to compare with sign-off's
set worst [list [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
puts [format "paths: design: setup %.3f ns at slow, hold %.3f ns at fast and %.3f ns at slow" {*}$worst]
puts $summary_channel [format "Design\n\n  setup %.3f ns at slow, hold %.3f ns at fast and %.3f ns at slow" {*}$worst]
close $summary_channel
close $full_channel
puts "paths: wrote $out_dir/paths.rpt and $out_dir/paths_full.rpt"
