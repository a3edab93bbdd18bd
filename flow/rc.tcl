# Wire and via parasitics

# Give each routing layer the platform's capacitance, the extraction rules' resistance and each via the
# technology LEF's
# Sign-off extracts with these, while the platform's values give a via a tenth of the LEF's resistance and a wire two
# to six times the rules'. The routed database keeps what set_layer_rc writes, so the values are read from the files.
proc rules_layer_resistance {rules_file} {
    set channel [open $rules_file]
    set text [read $channel]
    close $channel
    set found [dict create]
    foreach {match level width ohms} [regexp -all -inline {Metal (\d+) RESOVER 0\s+DIST count \d+ width ([0-9.]+)\s+[-0-9.e]+ [-0-9.e]+ [-0-9.e]+ ([-0-9.e]+)} $text] {
        dict set found $level $ohms
    }
    return $found
}

proc lef_via_resistance {lef_file} {
    set channel [open $lef_file]
    set found [dict create]
    set layer ""
    set cut 0
    while {[gets $channel line] >= 0} {
        set line [regsub {#.*} $line ""]
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
            set layer ""
            set cut 0
        }
    }
    close $channel
    return $found
}

set layer_resistance [rules_layer_resistance $extraction_rules]
set via_resistance [lef_via_resistance $tech_lef]

# Scale capacitance as sign-off's corners do
# Sign-off extracts once and reads the slow corner with 12 % more capacitance and the fast one with 12 % less. The
# placement stages time the slow corner alone, under the default corner's name.
set capacitance_scale {default 1.12 slow 1.12 typ 1.0 fast 0.88}
set corner_names [lmap corner [sta::corners] { $corner name }]

# Set each layer and the per-length values at each corner
set channel [open $wire_rc_file]
set platform_values [read $channel]
close $channel
foreach corner $corner_names {
    set scale [expr {[dict exists $capacitance_scale $corner] ? [dict get $capacitance_scale $corner] : 1.0}]
    foreach {match layer capacitance} [regexp -all -inline -line {^set_layer_rc -layer (Metal\d) -resistance \S+ -capacitance (\S+)} $platform_values] {
        set level [string index $layer end]
        if {![dict exists $layer_resistance $level]} {
            error "rc: no resistance of $layer in $extraction_rules"
        }
        set_layer_rc -corner $corner -layer $layer -resistance [dict get $layer_resistance $level] \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach {match kind resistance capacitance} [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $platform_values] {
        set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        if {![dict exists $via_resistance $via]} {
            error "rc: no resistance of $via in $tech_lef"
        }
        set_layer_rc -corner $corner -via $via -resistance [expr {[dict get $via_resistance $via] / 1000.0}]
    }
}

# Source the router's own estimate settings
if {[info exists ::env(FLOW_RC_HOOK)] && $::env(FLOW_RC_HOOK) ne ""} {
    source $::env(FLOW_RC_HOOK)
}

# Read an extraction at each corner with that corner's capacitance unit
proc read_scaled_spef {spef_file} {
    global capacitance_scale corner_names
    foreach corner $corner_names {
        set scale [expr {[dict exists $capacitance_scale $corner] ? [dict get $capacitance_scale $corner] : 1.0}]
        set source [open $spef_file]
        set copy_file [file rootname $spef_file]_$corner.spef
        set copy [open $copy_file w]
        set found 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT ([0-9.]+) (\S+)} $line -> value unit]} {
                puts $copy "*C_UNIT [expr {$value * $scale}] $unit"
                set found 1
                break
            }
            puts $copy $line
        }
        fcopy $source $copy
        close $source
        close $copy
        if {!$found} {
            error "rc: no capacitance unit in $spef_file"
        }
        read_spef -corner $corner $copy_file
    }

    # Read the constraints again, whose port budgets count from the clock arrivals on these wires
    read_sdc $::env(FLOW_SDC)
}
