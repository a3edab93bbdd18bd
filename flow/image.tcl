# Picture of the placed or routed layout

source [file dirname [file normalize [info script]]]/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(FLOW_DEF)

# Show a routed layout's cells, macros and clock wires: hide the supply straps, fillers and data wires
set display {}
if {[info exists ::env(FLOW_ROUTED)]} {
    foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Reset Nets/Scan "Instances/Physical/Fill cell"} {
        lappend display -display_option [list $control false]
    }
}

# Draw the whole die, a micron to the pixel
file mkdir [file dirname $::env(FLOW_IMAGE)]
save_image -width 1000 {*}$display $::env(FLOW_IMAGE)
