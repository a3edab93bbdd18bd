# Tie cells and constant nets

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Read the final layout and sign-off's parasitics at slow
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $cell_lib_slow
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(FLOW_IN)
read_spef $::env(FLOW_SPEF)

# Count the tie cells and measure their nets
set count 0
set area 0.0
set worst_fanout 0
set worst_slew 0.0
set worst_pin ""
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
        continue
    }
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        set worst_fanout [expr {max($worst_fanout, $loads)}]
        foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
}
puts [format "ties: %d tie cells, %.0f um2, at most %d pins a cell, worst constant-net slew %.3f ns at %s, slow" \
    $count $area $worst_fanout $worst_slew $worst_pin]
