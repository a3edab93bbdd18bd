# Netlist of a layout database

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Read the libraries and the database
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_db $::env(FLOW_DB)

# Write the netlist
file mkdir [file dirname $::env(FLOW_NETLIST)]
write_verilog $::env(FLOW_NETLIST)
puts "netlist: $::env(FLOW_NETLIST)"
