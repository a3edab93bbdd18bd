# Placed design checks

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "check_place: FAIL $text"
}

# Read the placed design
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $cell_lib_slow
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(FLOW_PLACED)
set block [ord::get_db_block]

# Read each mode's constraints and count objects they name that do not exist
# A query that matches nothing returns an empty list, so wrap the queries and count the empty answers.
set empty_queries 0
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [sdc_QUERY {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            incr ::empty_queries
            puts "check_place: QUERY matches nothing: $args"
        }
        return $found
    }]
}
foreach sdc $::env(FLOW_SDCS) {
    set before $empty_queries
    read_sdc $sdc
    if {$empty_queries > $before} {
        fail "$sdc names [expr {$empty_queries - $before}] objects that do not exist"
    }

    # Look for endpoints without a constraint
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set report [sta::redirect_string_end]
    puts $report
    if {[regexp {unconstrained endpoint} $report]} {
        fail "$sdc leaves endpoints unconstrained"
    } else {
        puts "check_place: $sdc constrains every endpoint"
    }
}

# Check the macros are placed legally
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    if {![$inst isPlaced]} {
        fail "macro [$inst getName] is not placed"
    }
}
if {[catch {check_placement} message]} {
    fail "check_placement: $message"
}

# Check every supply pin is on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    fail "$unconnected supply pins are not connected"
} else {
    puts "check_place: every supply pin is connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

puts "check_place: $failures failed"
if {$failures > 0} {
    exit 1
}
