# Scan chain stitching

set block [ord::get_db_block]

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *gcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Follow a data net back through buffers and inverters to the cell that drives it
proc data_source {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $inst
        }
    }
    return ""
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__q"]
        $q connect $net
    }
    return $net
}

# Sort the scan flip-flops by clock domain
set domain [dict create $scan_core_clock {} $scan_ring_clock {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain $port]} {
        error "scan stitch: [$inst getName] is clocked from '$port', not from $scan_core_clock or $scan_ring_clock"
    }
    dict lappend domain $port $inst
    dict set clock_of $inst $port
}

# Mark synchronizer first stages: fed by the other domain or by a constant
set first_stages [dict create]
dict for {inst port} $clock_of {
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source eq ""} continue
    set source_master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $source_master] || ([dict exists $clock_of $source] && [dict get $clock_of $source] ne $port)} {
        dict set first_stages $inst 1
    }
}
puts "scan stitch: [dict size $first_stages] flip-flops fed from the other clock or a constant, kept off chain ends"

# Order a domain's flip-flops along the rows in a serpentine
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Put each synchronizer's second stage right after its first, and end no chain on a first stage
proc settle_chain {chain first_stages} {
    foreach inst $chain {
        if {![dict exists $first_stages $inst]} continue
        set q [[$inst findITerm Q] getNet]
        if {$q eq "NULL"} continue
        foreach iterm [$q getITerms] {
            if {[[$iterm getMTerm] getName] ne "D"} continue
            set second [$iterm getInst]
            set at [lsearch -exact $chain $second]
            if {$at < 0 || $second eq $inst} continue
            set chain [lreplace $chain $at $at]
            set chain [linsert $chain [expr {[lsearch -exact $chain $inst] + 1}] $second]
        }
    }
    set last [expr {[llength $chain] - 1}]
    if {[dict exists $first_stages [lindex $chain $last]]} {
        for {set at [expr {$last - 1}]} {$at >= 0} {incr at -1} {
            if {![dict exists $first_stages [lindex $chain $at]]} {
                set tail [lindex $chain $at]
                set chain [linsert [lreplace $chain $at $at] end $tail]
                break
            }
        }
    }
    return $chain
}

set band [ord::microns_to_dbu [expr {8 * $row_height_um}]]
set core_order [serpentine [dict get $domain $scan_core_clock] $band]
set ring_order [serpentine [dict get $domain $scan_ring_clock] $band]
set core_chains [expr {$scan_chain_count - 1}]
set chains {}
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set from [expr {$chain * $count / $core_chains}]
    set to [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [lrange $core_order $from $to]
}
lappend chains $ring_order

# Wire each chain from scan_in to scan_out
set report [open $::env(FLOW_OUT)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set chain [settle_chain $chain $first_stages]
    if {![llength $chain]} {
        error "scan stitch: chain $index is empty"
    }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: ports scan_in\[$index\] and scan_out\[$index\] are needed"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $net
        set net [q_net $inst]
    }

    # Free scan_out from its tie cell
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        if {![llength [$old getBTerms]]} {
            set loads 0
            set ties {}
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {!$loads} {
                foreach tie $ties { odb::dbInst_destroy $tie }
                odb::dbNet_destroy $old
            }
        }
    }
    $scan_out connect $net
    puts $report "chain $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    puts "scan stitch: chain $index has [llength $chain] flip-flops"
    incr index
}
close $report
