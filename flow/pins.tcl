# Pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]

# Find the free stretch of each edge beside the bank rows
set south_top 0.0
set north_bottom 1e9
set rows_east 0.0
foreach inst [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
    set box [$inst getBBox]
    set rows_east [expr {max($rows_east, [ord::dbu_to_microns [$box xMax]])}]
    if {[$inst getOrient] eq "MX"} {
        set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set west_span [format "%.2f-%.2f" [expr {$south_top + $pin_corner_clearance_um}] [expr {$north_bottom - $pin_corner_clearance_um}]]
set east_span [format "%.2f-%.2f" [expr {$rows_east + $pin_corner_clearance_um}] [expr {$die_right - $pin_corner_clearance_um}]]

proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Keep a released pin order where the settings name one
# Each signal pin goes back to the centre, layer and size that the pin order gives, so that a layout of changed RTL
# keeps the pins of the views that the chip already uses. The supply pins are the grid's straps and stay out of it.
if {$pin_order_file ne ""} {
    set handle [open $pin_order_file]
    set placed 0
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#" || [string match "pin,*" $line]} {
            continue
        }
        lassign [split $line ","] name direction use edge order layer x y width height
        if {$use ne "SIGNAL"} {
            continue
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
        incr placed
    }
    close $handle
    set signal_pins 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL"} {
            incr signal_pins
        }
    }
    if {$placed != $signal_pins} {
        error "pins: $pin_order_file places $placed pins of $signal_pins signal pins"
    }
    puts "pins: $placed signal pins placed as $pin_order_file gives"
} else {
    # RE input, west edge between the bank rows
    set_io_pin_constraint -pin_names [ports_like {re_*}] -region left:$west_span

    # Descriptors, ring and BIST, north edge east of the bank row
    set_io_pin_constraint -pin_names [ports_like {desc_* ring_in* ring_out* ring_shift ring_apply ring_busy bist_*}] -region top:$east_span

    # Results, east edge
    set_io_pin_constraint -pin_names [ports_like {res_*}] -region right:*

    # Clocks, resets, test and scan, south edge east of the bank row
    set_io_pin_constraint -pin_names [ports_like {clk_core ring_clk rst_* test_mode scan_*}] -region bottom:$east_span

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_clearance_um -min_distance 1 -min_distance_in_tracks
}
