# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

proc box_microns {box} {
    list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

# Find the hard keep-outs, macros with their halos and the gaps between macros, and the screens of reduced density
set hard_boxes {}
set screen_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        lappend screen_boxes [box_microns [$blockage getBBox]]
        continue
    }
    lappend hard_boxes [box_microns [$blockage getBBox]]
}

# Cut the rows at the keep-outs, leaving the free rows that hold logic
set free_rows {}
foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] row_x1 row_y1 row_x2 row_y2
    set pieces [list [list $row_x1 $row_x2]]
    foreach box $hard_boxes {
        lassign $box x1 y1 x2 y2
        if {$y1 >= $row_y2 || $y2 <= $row_y1} {
            continue
        }
        set cut {}
        foreach piece $pieces {
            lassign $piece a b
            if {$x2 <= $a || $x1 >= $b} {
                lappend cut $piece
                continue
            }
            if {$x1 > $a} { lappend cut [list $a $x1] }
            if {$x2 < $b} { lappend cut [list $x2 $b] }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        lappend free_rows [list {*}$piece $row_y1]
    }
}
set free_area 0.0
foreach piece $free_rows {
    lassign $piece a b y
    set free_area [expr {$free_area + ($b - $a) * $row_height_um}]
}
puts [format "spares: %d free row pieces, %.0f um2 of rows free of macros and halos" [llength $free_rows] $free_area]

# Read the group's cells
set group_cells {}
foreach {kind master_name count} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name for the kind $kind"
    }
    for {set n 0} {$n < $count} {incr n} {
        lappend group_cells [list $kind $n $master [ord::dbu_to_microns [$master getWidth]]]
    }
}

# Share the cells out among three rows, widest first, each to the row that is shortest so far
set shelf_widths {0.0 0.0 0.0}
set group_layout {}
foreach cell [lsort -real -decreasing -index 3 $group_cells] {
    lassign $cell kind n master width
    set shelf 0
    foreach other {1 2} {
        if {[lindex $shelf_widths $other] < [lindex $shelf_widths $shelf]} {
            set shelf $other
        }
    }
    lappend group_layout [list $kind $n $master $shelf [lindex $shelf_widths $shelf]]
    lset shelf_widths $shelf [expr {[lindex $shelf_widths $shelf] + $width}]
}
set group_width [tcl::mathfunc::max {*}$shelf_widths]

# Stand the first row, with the flip-flop and the fewest cells, in the middle
# The reach check counts from the mean of the cells' centres, so the cells also shift along x to put it on the point.
set shelf_rows {0 -1 1}
set group_shift 0.0
foreach cell $group_layout {
    lassign $cell kind n master shelf offset
    set centre [expr {$offset + [ord::dbu_to_microns [$master getWidth]] / 2 - [lindex $shelf_widths $shelf] / 2}]
    set group_shift [expr {$group_shift + $centre / [llength $group_layout]}]
}

# Write the core, the group's footprint, the keep-outs and the free rows for the site choice
lassign [box_microns [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set floor_file $out_dir/spare_floor.txt
set sites_file $out_dir/spare_sites.txt
set floor [open $floor_file w]
puts $floor "core $core_x1 $core_y1 $core_x2 $core_y2"
puts $floor "group $group_width [llength $shelf_widths]"
foreach box $hard_boxes {
    puts $floor "keepout $box"
}
foreach box $screen_boxes {
    puts $floor "screen $box"
}
foreach piece $free_rows {
    lassign $piece a b y
    puts $floor "row $a $y $b [expr {$y + $row_height_um}]"
}
close $floor

# Choose the sites so that every point of the free rows has enough groups within the planning reach
file delete $sites_file
set site_script [file normalize $flow_dir/../scripts/spare_sites.py]
if {[catch {exec python3 -B $site_script --floor $floor_file --sites $sites_file --reach $spare_plan_reach_um \
        --cover $spare_cover_groups --sample $spare_sample_um --candidate $spare_candidate_um 2>@1} output]} {
    puts $output
    error "spares: the site choice failed"
}
puts $output
set points {}
set sites [open $sites_file]
foreach line [split [string trim [read $sites]] "\n"] {
    lappend points $line
}
close $sites
if {![llength $points]} {
    error "spares: no site chosen"
}

# Tie the inputs to one tie cell of each value for now
# Placement then shares tie cells among nearby pins, the spares' with the logic's.
set first_point [lindex $points 0]
set tie_nets [dict create]
foreach value {0 1} master_name {sg13g2_tielo sg13g2_tiehi} output {L_LO L_HI} {
    set tie [odb::dbInst_create $block [$db findMaster $master_name] tie_spares_$value]
    set net [odb::dbNet_create $block tie_spares_net_$value]
    [$tie findITerm $output] connect $net
    $tie setLocation [ord::microns_to_dbu [lindex $first_point 0]] [ord::microns_to_dbu [lindex $first_point 1]]
    $tie setPlacementStatus PLACED
    dict set tie_nets $value $net
}

# Find the ungated clock and the scan enable
set clock_net [[$block findBTerm $scan_core_clock] getNet]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
    error "spares: no net on the port $scan_core_clock or $scan_enable_port"
}

# Make each group, its cells in three rows centred on its point
# Legalizing moves them onto free sites nearby.
set site_width [ord::microns_to_dbu $site_width_um]
set spare_targets [dict create]
set cell_count [dict create]
set cell_master [dict create]
set gates {}
set group 0
foreach point $points {
    lassign $point x y
    foreach cell $group_layout {
        lassign $cell kind n master shelf offset
        set name [format "spare_%04d_%s_%d" $group $kind $n]
        set inst [odb::dbInst_create $block $master $name]
        set cell_x [expr {$x - [lindex $shelf_widths $shelf] / 2 + $offset - $group_shift}]
        set cell_y [expr {$y + [lindex $shelf_rows $shelf] * $row_height_um}]
        $inst setLocation [expr {[ord::microns_to_dbu $cell_x] / $site_width * $site_width}] [ord::microns_to_dbu $cell_y]
        $inst setPlacementStatus PLACED
        dict incr cell_count $kind
        dict set cell_master $kind $master

        # Tie the flip-flop's data low and its reset high, clock it from the ungated root and give it the scan enable
        if {$kind eq "sdff"} {
            [$inst findITerm D] connect [dict get $tie_nets 0]
            [$inst findITerm RESET_B] connect [dict get $tie_nets 1]
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SCE] connect $scan_enable_net
            continue
        }

        # Tie the gate's inputs low and leave its output open
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $tie_nets 0]
            }
        }
        lappend gates $inst
    }
    dict set spare_targets $group [list $x [expr {$y + $row_height_um / 2}]]
    incr group
}

# Keep the gates as they are
# The flip-flops stay free: the tree builder cannot hang a dont_touch flip-flop on its leaves.
foreach inst $gates {
    $inst setDoNotTouch 1
}

# Report the spares
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set total_cells 0
set total_area 0.0
dict for {kind count} $cell_count {
    set master [dict get $cell_master $kind]
    set area [expr {$count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    puts [format "spares: %-6s %5d cells, %8.0f um2" $kind $count $area]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
}
puts [format "spares: %d groups, %d cells, %.0f um2, %.2f %% of the core" $group $total_cells $total_area [expr {100.0 * $total_area / $core_area}]]
