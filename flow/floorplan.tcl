# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set netlist $::env(FLOW_NETLIST)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $cell_lib_slow
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Find the macros by master, in name order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Size the core from cell and macro area
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set core_area [expr {($cell_area_um2 + $macro_area) / $core_utilization}]
set core_width [snap [expr {sqrt($core_area * $core_aspect)}] $site_width_um]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $row_height_um]
set die_width [expr {$core_width + 2 * $core_margin_x_um}]
set die_height [expr {$core_height + 2 * $core_margin_y_um}]
puts [format "floorplan: macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x_um $core_margin_y_um [expr {$core_margin_x_um + $core_width}] [expr {$core_margin_y_um + $core_height}]]

# Lay tracks on the cell grid
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width_um -y_offset 0 -y_pitch 0.42
}

# Check the macro count
set banks [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set stores [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set tables [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $banks] != 8 || [llength $stores] != 4 || [llength $tables] != 2} {
    error "floorplan: expected 8 grid banks, 4 stores and 2 tables, found [llength $banks], [llength $stores] and [llength $tables]"
}
set descriptor_table ""
set result_buffer ""
foreach inst $tables {
    if {[string match -nocase *desc* [$inst getName]]} { set descriptor_table $inst }
    if {[string match -nocase *result* [$inst getName]]} { set result_buffer $inst }
}
if {$descriptor_table eq "" || $result_buffer eq "" || $descriptor_table eq $result_buffer} {
    error "floorplan: cannot tell the descriptor table from the result buffer among [lmap inst $tables { $inst getName }]"
}

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-44s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

set x0 $core_margin_x_um
set y0 $core_margin_y_um
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set store_width [ord::dbu_to_microns [[[lindex $stores 0] getMaster] getWidth]]
set store_height [ord::dbu_to_microns [[[lindex $stores 0] getMaster] getHeight]]

# Place the grid banks: antennas 2 and 3 along the north edge, 0 and 1 along the south edge
# Banks sort by name in BIST order, antenna times two plus slot parity.
set north_y [expr {$y0 + floor(($core_height - $bank_height) / $row_height_um) * $row_height_um}]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 4}]
    set x [snap [expr {$x0 + $column * ($bank_width + $macro_gap_um)}] $site_width_um]
    if {$index >= 4} {
        place_at $inst $x $north_y R0
    } else {
        place_at $inst $x $y0 MX
    }
}

# Place the spine midway between the bank rows: stores 2 and 3 and the descriptor table above, pins north,
# stores 0 and 1 and the result buffer below, pins south
set channel [expr {($core_height - 2 * $bank_height - 2 * $store_height) / 2}]
set spine_y [expr {$y0 + [snap [expr {$bank_height + $channel}] $row_height_um]}]
set upper_y [expr {$spine_y + $store_height}]
set spine_x [snap [expr {$x0 + $spine_west_um}] $site_width_um]
set second_x [snap [expr {$spine_x + $store_width + $macro_gap_um}] $site_width_um]
set table_x [snap [expr {$second_x + $store_width + $macro_gap_um}] $site_width_um]
place_at [lindex $stores 0] $spine_x $spine_y R0
place_at [lindex $stores 1] $second_x $spine_y R0
place_at $result_buffer $table_x $spine_y R0
place_at [lindex $stores 2] $spine_x $upper_y MX
place_at [lindex $stores 3] $second_x $upper_y MX
place_at $descriptor_table $table_x $upper_y MX

# Keep cells off the macros and their halos
# Cut one more micron of rows above and below, so that the first rail keeps its vias up clear of the macro grid
cut_rows -halo_width_x $macro_halo_um -halo_width_y [expr {$macro_halo_um + 1}]
set macro_boxes {}
foreach inst [concat $banks $stores $tables] {
    set box [$inst getBBox]
    set x1 [ord::dbu_to_microns [$box xMin]]
    set y1 [ord::dbu_to_microns [$box yMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set y2 [ord::dbu_to_microns [$box yMax]]
    lappend macro_boxes [list $x1 $y1 $x2 $y2 [$inst getOrient]]
    create_blockage -region [list [expr {$x1 - $macro_halo_um}] [expr {$y1 - $macro_halo_um}] [expr {$x2 + $macro_halo_um}] [expr {$y2 + $macro_halo_um}]]
}

# Screen the pin edges: capture registers and later hold cells need the room
foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2 orient
    set left [expr {$x1 - $macro_halo_um}]
    set right [expr {$x2 + $macro_halo_um}]
    if {$orient eq "MX"} {
        set bottom [expr {$y2 + $macro_halo_um}]
        set top [expr {$bottom + $pin_screen_depth_um}]
    } else {
        set top [expr {$y1 - $macro_halo_um}]
        set bottom [expr {$top - $pin_screen_depth_um}]
    }
    create_blockage -region [list $left $bottom $right $top] -max_density $pin_screen_density
}

# Close the gaps between macros in a row, which are too narrow for logic
foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    foreach other $macro_boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$oy1 == $y1 && $ox1 > $x2 && $ox1 - $x2 <= $macro_gap_um + 2 * $site_width_um} {
            create_blockage -region [list $x2 $y1 $ox1 $y2]
        }
    }
}

# Swap the flip-flops for scan flip-flops
source $flow_dir/scan_swap.tcl

# Read the constraints, which name the registers as they now stand
read_sdc $::env(FLOW_SDC)
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells

# Pins
source $flow_dir/pins.tcl

# Power grid
source $flow_dir/pdn.tcl

# Save the floorplan
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
puts "floorplan: saved $out_dir/floorplan.odb"
