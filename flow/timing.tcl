# Timing procedures shared by the layout stages

proc sram_input_pins {} {
    get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input && name !~ A_CLK"
}

proc sram_input_hold {corner} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -to [sram_input_pins] -group_path_count 1 -scenes $corner] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc clock_arrival {pin_name corner} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 6 [get_pins $pin_name]]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        return [list $early $late]
    }
    error "no rising clock arrival at $pin_name in the $corner corner"
}

# Report how far each SRAM clock pin leads the mean of the clk_core registers, midway between early and late
proc report_sram_clock_leads {stage} {
    foreach corner {slow fast} {
        set mean [mean_clock_arrival clk_core $corner]
        set leads {}
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"] {
            lassign [clock_arrival [get_full_name $pin] $corner] early late
            lappend leads [expr {$mean - ($early + $late) / 2}]
        }
        set leads [lsort -real $leads]
        puts [format "%s: %s clk_core register mean %.3f ns, SRAM clock pins %.3f to %.3f ns before it" \
            $stage $corner $mean [lindex $leads 0] [lindex $leads end]]
    }
}

proc standard_cells {} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Repair hold with the SRAM inputs' reserve as hold uncertainty on their clock pins, and return the new cells
# A pin's uncertainty replaces the clock's, so it is the constraints' value plus the reserve. The pins get the
# constraints' value back after the repair, so that reports read the constraints as written.
proc repair_hold_with_reserve {sdc_file margin reserve} {
    set channel [open $sdc_file]
    set constraints [read $channel]
    close $channel
    if {![regexp {set_clock_uncertainty -hold ([0-9.]+)} $constraints -> clock_hold_uncertainty]} {
        error "no hold uncertainty in $sdc_file"
    }
    set clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
    set existing [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set existing [$inst getName] 1 }
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $reserve}] $clock_pins
    repair_timing -hold -hold_margin $margin
    set_clock_uncertainty -hold $clock_hold_uncertainty $clock_pins
    lmap inst [standard_cells] { expr {[dict exists $existing [$inst getName]] ? [continue] : $inst} }
}

proc report_corners {stage} {
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns at slow" $stage [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
    foreach corner {slow fast} {
        puts [format "%s: hold WNS %.3f ns, TNS %.3f ns at %s, SRAM inputs %.3f ns" $stage [sta::worst_slack -min -scene $corner] \
            [sta::total_negative_slack -min -scene $corner] $corner [sram_input_hold $corner]]
    }
}
