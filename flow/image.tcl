# Picture of the placed layout

source [file dirname [file normalize [info script]]]/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(FLOW_DEF)

# Draw the whole die, a micron to the pixel
file mkdir [file dirname $::env(FLOW_IMAGE)]
save_image -resolution 1.0 $::env(FLOW_IMAGE)
