# Trunks and regional taps of the clocks

set block [ord::get_db_block]

proc box_microns {box} {
    list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

proc box_centre {box} {
    lassign [box_microns $box] x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# Find the SRAMs by master
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
        lappend macro_boxes [box_microns [$inst getBBox]]
    }
}
if {[llength $macro_boxes] == 0} {
    error "cts: no SRAM of the masters $sram_masters"
}

# Tell the bank rows from the band between them
# Macros that share a bottom edge form a row. The lowest and the highest rows are the bank rows, and the rows
# between them join into the band, which blocks Metal1 to Metal4 from one channel to the other.
set row_bottoms [lsort -real -unique [lmap box $macro_boxes { lindex $box 1 }]]
if {[llength $row_bottoms] < 3} {
    error "cts: expected two bank rows and a band between them, found macro rows at y = $row_bottoms"
}
set band {1e9 1e9 -1e9 -1e9}
foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 == [lindex $row_bottoms 0] || $y1 == [lindex $row_bottoms end]} {
        continue
    }
    lassign $band bx1 by1 bx2 by2
    set band [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
}
lassign $band band_west band_south band_east band_north
set band_middle [expr {($band_south + $band_north) / 2}]
lassign [box_microns [$block getCoreArea]] core_west core_south core_east core_north
puts [format "cts: SRAM band %.0f to %.0f um east, %.0f to %.0f um north" $band_west $band_east $band_south $band_north]

# Name the region of a point: east of the band, or north or south of its middle line
proc region_of {x y} {
    global band_east band_middle
    if {$x >= $band_east} {
        return east
    }
    expr {$y >= $band_middle ? "north" : "south"}
}

# Move a point out of every macro and its halo, to the nearest side
proc clear_of_macros {x y} {
    global macro_boxes macro_halo_um
    set gap [expr {$macro_halo_um + 2.0}]
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x <= $x1 - $gap || $x >= $x2 + $gap || $y <= $y1 - $gap || $y >= $y2 + $gap} {
            continue
        }
        set moves [list [list [expr {$x1 - $gap}] $y] [list [expr {$x2 + $gap}] $y] [list $x [expr {$y1 - $gap}]] [list $x [expr {$y2 + $gap}]]]
        set best [lindex [lsort -real -index 0 [lmap point $moves {
            list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point
        }]] 0]
        lassign $best distance x y
    }
    list $x $y
}

# Tell whether a straight segment misses every macro and its halo
# A segment along the seam between two macros touches both and counts as blocked.
proc segment_clear {x1 y1 x2 y2} {
    global macro_boxes macro_halo_um
    set low_x [expr {min($x1, $x2)}]
    set high_x [expr {max($x1, $x2)}]
    set low_y [expr {min($y1, $y2)}]
    set high_y [expr {max($y1, $y2)}]
    foreach box $macro_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$high_x >= $bx1 - $macro_halo_um && $low_x <= $bx2 + $macro_halo_um &&
            $high_y >= $by1 - $macro_halo_um && $low_y <= $by2 + $macro_halo_um} {
            return 0
        }
    }
    return 1
}

# Find the network of a clock from its port: register and macro clock pins, and clock gates with their loads
proc clock_network {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set sinks {}
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp_* $master]} {
                lappend gates $inst
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                error "cts: $port already has a buffer, [$inst getName], ahead of the tree"
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $sinks $gates
}

# Region of a clock input pin, from its place
proc pin_region {iterm} {
    region_of {*}[box_centre [$iterm getBBox]]
}

# Loads of a net by region, as a dict of region and input pins
proc loads_by_region {net} {
    set found [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            dict lappend found [pin_region $iterm] $iterm
        }
    }
    return $found
}

proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [box_centre [$iterm getBBox]] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    list $x $y
}

# Place a buffer at a point, driven from a net, and return the net that it drives
proc trunk_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::trunk_buffers $inst
    dict set ::trunk_places $inst [list $x $y]
    return $net
}

# Lay a trunk from a point to another along an L that misses the macros, with a buffer at least every step
# Return the net of the last buffer, which stands at the far end.
proc lay_trunk {name from to input_net} {
    global trunk_buffer_cell trunk_step_um
    lassign $from x1 y1
    lassign $to x2 y2
    if {[segment_clear $x1 $y1 $x2 $y1] && [segment_clear $x2 $y1 $x2 $y2]} {
        set corner [list $x2 $y1]
    } elseif {[segment_clear $x1 $y1 $x1 $y2] && [segment_clear $x1 $y2 $x2 $y2]} {
        set corner [list $x1 $y2]
    } else {
        return [lay_trunk_around $name $from $to $input_net]
    }
    lassign $corner corner_x corner_y
    set first [expr {abs($corner_x - $x1) + abs($corner_y - $y1)}]
    set length [expr {$first + abs($x2 - $corner_x) + abs($y2 - $corner_y)}]
    set count [expr {max(1, int(ceil($length / $trunk_step_um)))}]
    set net $input_net
    set first_buffer [llength $::trunk_buffers]
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * $step / $count}]
        if {$along <= $first} {
            set share [expr {$first > 0 ? $along / $first : 1.0}]
            set x [expr {$x1 + ($corner_x - $x1) * $share}]
            set y [expr {$y1 + ($corner_y - $y1) * $share}]
        } else {
            set share [expr {($along - $first) / ($length - $first)}]
            set x [expr {$corner_x + ($x2 - $corner_x) * $share}]
            set y [expr {$corner_y + ($y2 - $corner_y) * $share}]
        }
        set net [trunk_buffer ${name}_$step $trunk_buffer_cell $x $y $net]
    }
    set ::trunk_start [lindex $::trunk_buffers $first_buffer]
    puts [format "cts: trunk %s, %.0f um with %d buffers" $name $length $count]
    return $net
}

# Lay a trunk along three legs, out to a line beside the band, along it and back, where no L misses the macros
# Loads beside the west end of the band, within its height, lie behind it from the junction on either L.
proc lay_trunk_around {name from to input_net} {
    global trunk_buffer_cell trunk_step_um band_south band_north macro_halo_um
    lassign $from x1 y1
    lassign $to x2 y2
    set routes {}
    foreach line [list [expr {$band_south - $macro_halo_um - 2.0}] [expr {$band_north + $macro_halo_um + 2.0}]] {
        if {[segment_clear $x1 $y1 $x1 $line] && [segment_clear $x1 $line $x2 $line] && [segment_clear $x2 $line $x2 $y2]} {
            set length [expr {abs($line - $y1) + abs($x2 - $x1) + abs($y2 - $line)}]
            lappend routes [list $length $line]
        }
    }
    if {[llength $routes] == 0} {
        error "cts: no way round the macros from ($x1, $y1) to ($x2, $y2) for $name"
    }
    lassign [lindex [lsort -real -index 0 $routes] 0] length line
    set points [list [list $x1 $y1] [list $x1 $line] [list $x2 $line] [list $x2 $y2]]
    set count [expr {max(1, int(ceil($length / $trunk_step_um)))}]
    set net $input_net
    set first_buffer [llength $::trunk_buffers]
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * $step / $count}]
        set start 0.0
        foreach from_point [lrange $points 0 end-1] to_point [lrange $points 1 end] {
            lassign $from_point ax ay
            lassign $to_point bx by
            set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
            if {$along <= $start + $leg || $to_point eq [lindex $points end]} {
                set share [expr {$leg > 0 ? min(1.0, ($along - $start) / $leg) : 1.0}]
                set x [expr {$ax + ($bx - $ax) * $share}]
                set y [expr {$ay + ($by - $ay) * $share}]
                break
            }
            set start [expr {$start + $leg}]
        }
        set net [trunk_buffer ${name}_$step $trunk_buffer_cell $x $y $net]
    }
    set ::trunk_start [lindex $::trunk_buffers $first_buffer]
    puts [format "cts: trunk %s, %.0f um with %d buffers, round the band at y = %.0f" $name $length $count $line]
    return $net
}

# Move input pins onto a net
proc hang_on {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Tell macros, clock gates and registers apart by a clock input pin
proc pin_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return macros
    }
    expr {[string match sg13g2_slgcp_* [$master getName]] ? "gates" : "registers"}
}

# Hang the loads of a net on taps, one for each kind of pin in each region, each at the end of its trunk
# Record each tap's first trunk buffer, ahead of which delay may go, and how far its pins are to lead the registers.
# The gates get taps of their own, since the delay through a gate and its tree is what their registers see.
proc hang_taps {clock name loads from input_net} {
    global sram_clock_lead_ns
    dict for {region iterms} $loads {
        foreach kind {macros gates registers} lead [list $sram_clock_lead_ns 0.0 0.0] {
            set pins [lmap iterm $iterms { expr {[pin_kind $iterm] eq $kind ? $iterm : [continue]} }]
            if {![llength $pins]} {
                continue
            }
            set suffix [expr {$kind eq "registers" ? "" : "_$kind"}]
            set head [clear_of_macros {*}[centre_of $pins]]
            set tap [lay_trunk ${name}_$region$suffix $from $head $input_net]
            hang_on $pins $tap
            lappend ::tap_nets $tap
            dict set ::tap_chains [$tap getName] $::trunk_start
            dict set ::tap_leads [$tap getName] $lead
            dict set ::tap_clocks [$tap getName] $clock
            puts [format "cts: %s, region %s, %d pins on %s at (%.0f, %.0f)" $name $region [llength $pins] [$tap getName] {*}$head]
        }
    }
}

set trunk_buffer_cell $cts_trunk_buffer
set trunk_step_um $cts_trunk_step_um
set trunk_buffers {}
set trunk_places [dict create]
set tap_chains [dict create]
set tap_leads [dict create]
set tap_clocks [dict create]
set tap_nets {}

# Place the junction east of the band, on its middle line
# Every region opens onto this point: the north and south channels run west from it along the band, and the east
# region lies around it. It is the free point nearest the centre of the sinks, which lies on the band.
set junction [list [expr {$band_east + $cts_junction_gap_um}] $band_middle]

# Lay the trunk of each clock from a root beside its port to the junction, and hang its sinks on taps below
foreach clock $cts_clocks {
    lassign [clock_network $clock] sinks gates
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    lassign [box_centre [[lindex [$port getBPins] 0] getBBox]] port_x port_y
    lassign [centre_of $sinks] centre_x centre_y
    puts [format "cts: %s has %d register and macro clock pins and %d clock gates, port at (%.0f, %.0f), sinks' centre at (%.0f, %.0f)" \
        $clock [llength $sinks] [llength $gates] $port_x $port_y $centre_x $centre_y]

    # Split the gates whose loads lie both north and south of the band
    # Such a gate stands at the junction beside the ungated branch, and its output feeds a gated trunk to each
    # region. A gate with loads on one side and in the east region keeps its place: no macro lies between them.
    set spanning_gates {}
    foreach gate $gates {
        set loads [loads_by_region [[$gate findITerm GCLK] getNet]]
        if {[dict exists $loads north] && [dict exists $loads south]} {
            if {[[[$gate findITerm CLK] getNet] getName] ne [$port_net getName]} {
                error "cts: [$gate getName] spans regions behind another gate, which the trunk does not provide for"
            }
            lappend spanning_gates $gate
        }
    }

    # Place the root beside the clock port and lay the trunk to the junction
    set root_x [expr {min(max($port_x, $core_west + 5.0), $core_east - 5.0)}]
    set root_y [expr {min(max($port_y, $core_south + 5.0), $core_north - 5.0)}]
    lassign [clear_of_macros $root_x $root_y] root_x root_y
    set root_loads [lmap iterm [$port_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    set root_net [trunk_buffer ${clock}_root $cts_root_buffer $root_x $root_y $port_net]
    set junction_net [lay_trunk ${clock}_trunk [list $root_x $root_y] $junction $root_net]

    # Branch the ungated sinks from the junction, through one buffer that matches the gates' delay
    set ungated_net [trunk_buffer ${clock}_ungated $trunk_buffer_cell {*}$junction $junction_net]
    set ungated [dict create]
    foreach iterm $root_loads {
        if {[lsearch -exact $spanning_gates [$iterm getInst]] >= 0} {
            hang_on [list $iterm] $junction_net
        } else {
            dict lappend ungated [pin_region $iterm] $iterm
        }
    }
    hang_taps $clock $clock $ungated $junction $ungated_net

    # Move each spanning gate to the junction and lay its gated trunks
    # A buffer beside the gate drives the trunks: the gate is too weak for their wires.
    foreach gate $spanning_gates {
        lassign $junction x y
        $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        set gate_net [[$gate findITerm GCLK] getNet]
        set loads [loads_by_region $gate_net]
        set name [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
        set gated_net [trunk_buffer ${name}_out $trunk_buffer_cell $x $y $gate_net]
        hang_taps $clock $name $loads $junction $gated_net
    }

    # List the output of each other gate, which gets its own tree only if listed
    foreach gate $gates {
        if {[lsearch -exact $spanning_gates $gate] < 0} {
            lappend tap_nets [[$gate findITerm GCLK] getNet]
        }
    }
}
set clock_tree_nets [lmap net $tap_nets { $net getName }]
puts "cts: [llength $trunk_buffers] trunk buffers, trees on [llength $clock_tree_nets] nets"
