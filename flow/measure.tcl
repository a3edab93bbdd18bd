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

# Nets of a clock's tree, from its port through buffers, inverters and clock gates
proc clock_tree_nets {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    return $found
}

# Registers of clk_core on port paths
proc port_registers {} {
    set found {}
    foreach cell [lsort -unique [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]] {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin ne "" && [lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] clk_core] >= 0} {
            lappend found $pin
        }
    }
    return $found
}

# Find the regions of the clock tree from the SRAM boxes
# Macros that share a bottom edge form a row. The rows between the lowest and the highest join into the band, which
# blocks Metal1 to Metal4 between the channels. North and south lie west of the band's east end, on either side of
# its middle line, and the east region lies beyond that end.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
        dict lappend rows [[$inst getBBox] yMin] [$inst getBBox]
    }
}
set bottoms [lsort -integer [dict keys $rows]]
if {[llength $bottoms] < 3} {
    error "measure: expected two bank rows and a band between them, found SRAM rows at $bottoms"
}
set band_boxes [concat {*}[lmap bottom [lrange $bottoms 1 end-1] { dict get $rows $bottom }]]
set band_east [tcl::mathfunc::max {*}[lmap box $band_boxes { $box xMax }]]
set band_middle [expr {([tcl::mathfunc::min {*}[lmap box $band_boxes { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $band_boxes { $box yMax }]]) / 2}]
set die [$block getDieArea]
set region_boxes [dict create \
    north [list [$die xMin] $band_middle $band_east [$die yMax]] \
    south [list [$die xMin] [$die yMin] $band_east $band_middle] \
    east [list $band_east [$die yMin] [$die xMax] [$die yMax]]]

proc region_of {box} {
    global band_east band_middle
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {$x >= $band_east ? "east" : ($y >= $band_middle ? "north" : "south")}
}

proc pin_boxes {net} {
    concat [lmap iterm [$net getITerms] { $iterm getBBox }] [lmap bterm [$net getBTerms] { [lindex [$bterm getBPins] 0] getBBox }]
}

proc wire_box {wire} {
    set found {1e12 1e12 -1e12 -1e12}
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        lassign $found x1 y1 x2 y2
        set found [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
    }
    return $found
}

# How far the second box reaches beyond the first, in microns
proc reach_beyond {inner outer} {
    lassign $inner x1 y1 x2 y2
    lassign $outer ox1 oy1 ox2 oy2
    ord::dbu_to_microns [tcl::mathfunc::max 0 [expr {$x1 - $ox1}] [expr {$y1 - $oy1}] [expr {$ox2 - $x2}] [expr {$oy2 - $y2}]]
}

# Break the layout on purpose, to see each bar fail
# The pins of the longest clock wire move into another region and leave the wire behind, and later a port
# register's clock passes four delay cells.
if {[info exists ::env(FLOW_MEASURE_BREAK)] && $::env(FLOW_MEASURE_BREAK)} {
    set longest ""
    set longest_length 0
    foreach net [concat [clock_tree_nets clk_core] [clock_tree_nets ring_clk]] {
        if {![llength [$net getBTerms]] && [$net getWire] ne "NULL" && [[$net getWire] getLength] > $longest_length} {
            set longest $net
            set longest_length [[$net getWire] getLength]
        }
    }
    set target [expr {[region_of [lindex [pin_boxes $longest] 0]] eq "north" ? "south" : "north"}]
    lassign [dict get $region_boxes $target] x1 y1 x2 y2
    foreach iterm [$longest getITerms] {
        [$iterm getInst] setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    }
    puts "measure: broken on purpose, the cells of [$longest getName] moved into the $target region"
}
set failures {}

# Find the clock wires that leave their region and come back
# A clock net's wire must stay within the box of the regions that its pins lie in, with a margin for the way into a
# pin. A net may reach both sides of the band only from a driver east of it, whose wire passes the band's end on
# its way: from a driver on one side, the wire runs round an end of the band and back. How far a wire leaves the box
# of its own pins is reported too: a net routed without obstacles stays within it, and one that leaves it ran round
# a macro or a crowd.
set detour_margin_um 50.0
set offenders {}
set clock_nets 0
set worst_pin_box {0.0 none}
foreach net [concat [clock_tree_nets clk_core] [clock_tree_nets ring_clk]] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "measure: clock net [$net getName] has no routed wire"
    }
    incr clock_nets
    set pins [pin_boxes $net]
    set regions [lsort -unique [lmap box $pins { region_of $box }]]
    set allowed [list 1e12 1e12 -1e12 -1e12]
    foreach region $regions {
        lassign [dict get $region_boxes $region] x1 y1 x2 y2
        lassign $allowed ax1 ay1 ax2 ay2
        set allowed [list [expr {min($ax1, $x1)}] [expr {min($ay1, $y1)}] [expr {max($ax2, $x2)}] [expr {max($ay2, $y2)}]]
    }
    set pin_box [list [tcl::mathfunc::min {*}[lmap box $pins { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $pins { $box yMin }]] \
        [tcl::mathfunc::max {*}[lmap box $pins { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $pins { $box yMax }]]]
    set routed [wire_box $wire]
    set beyond_pins [reach_beyond $pin_box $routed]
    if {$beyond_pins > [lindex $worst_pin_box 0]} {
        set worst_pin_box [list $beyond_pins [$net getName]]
    }
    set beyond [reach_beyond $allowed $routed]
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [region_of [$iterm getBBox]] : [continue]} }]
    set across [expr {"north" in $regions && "south" in $regions && "east" ni $drivers}]
    if {$across || $beyond > $detour_margin_um} {
        lappend offenders [list $beyond_pins [$net getName] [ord::dbu_to_microns [$wire getLength]] $beyond [join $regions {, }]]
    }
}
foreach offender [lsort -real -decreasing -index 0 $offenders] {
    lassign $offender beyond_pins name length beyond regions
    puts [format "measure: clock net %s with pins in %s: wire %.0f um, %.0f um beyond its regions, %.0f um beyond its pins' box" \
        $name $regions $length $beyond $beyond_pins]
}
puts [format "measure: %d of %d clock nets leave their regions or cross the band from one side, the worst wire reaches %.0f um beyond its pins' box (%s)" \
    [llength $offenders] $clock_nets {*}$worst_pin_box]
if {[llength $offenders]} {
    lappend failures "clock detours"
}

# Delay a port register's clock on purpose, once the wires are measured
# A buffer takes the wire off the net that it splits.
if {[info exists ::env(FLOW_MEASURE_BREAK)] && $::env(FLOW_MEASURE_BREAK)} {
    set register [lindex [port_registers] 0]
    foreach step {1 2 3 4} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $register -buffer_name measure_break -net_name measure_break
    }
    puts "measure: broken on purpose, four delay cells ahead of [get_full_name $register]"
}

# Measure insertion delay and skew at the registers of each clock
# The spread of clk_core at slow must stay under the 1.43 ns of the builder's own tree, measured so on the layout
# whose trunk detoured round the SRAM band.
set spread_limit_ns 1.43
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
        set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
        puts [format "measure: %s at %s: %d registers and macros, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
            $clock $corner [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] \
            [expr {$total / [llength $arrivals]}] $spread]
        if {$clock eq "clk_core" && $corner eq "slow" && $spread >= $spread_limit_ns} {
            lappend failures "clk_core spread"
        }
    }
}
puts [format "measure: clk_core insertion spread at slow under %.2f ns: %s" $spread_limit_ns \
    [expr {"clk_core spread" in $failures ? "FAIL" : "PASS"}]]

# Measure how far the port registers of clk_core sit from its mean clock arrival
# The port budgets count from that mean. The bar is the 0.4 ns at which the sign-off ECO would re-clock a register.
set port_limit_ns 0.4
set registers [port_registers]
if {![llength $registers]} {
    error "measure: no port register of clk_core found"
}
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk_core $corner]
    set worst 0.0
    set late {}
    foreach pin $registers {
        lassign [clock_arrival [get_full_name $pin] $corner] early late_arrival
        set offset [expr {($early + $late_arrival) / 2 - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) > $port_limit_ns} {
            lappend late [get_full_name $pin]
        }
    }
    puts [format "measure: %d port registers of clk_core at %s, mean clock arrival %.3f ns, worst %+.3f ns from it, %d beyond %.1f ns %s" \
        [llength $registers] $corner $mean $worst [llength $late] $port_limit_ns [join [lrange $late 0 4] {, }]]
    if {[llength $late]} {
        lappend failures "port registers at $corner"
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

# Fail on any bar missed
if {[llength $failures]} {
    error "measure: FAIL on [join $failures {, }]"
}
puts "measure: PASS on clock detours, clk_core spread and port registers"
