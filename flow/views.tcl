# Hand-off views of a final layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set view $::env(FLOW_VIEW)
set out_file $::env(FLOW_OUT)
file mkdir [file dirname $out_file]
set started [clock seconds]

# Name sign-off's corners with their cell and SRAM views
set signoff_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Load one corner for a timing model, every corner for the constraints
# With several corners loaded, the fast model takes the slow corner's clock-to-output and hides hold misses.
set corners {}
if {$view eq "liberty"} {
    set corners [list $::env(FLOW_CORNER)]
} elseif {$view eq "sdc"} {
    set corners [dict keys $signoff_corners]
} elseif {$view ne "lef"} {
    error "views: unknown view $view"
}
foreach corner $corners {
    if {![dict exists $signoff_corners $corner]} {
        error "views: unknown corner $corner"
    }
}

# Read the layout views
if {[llength $corners] > 0} {
    define_corners {*}$corners
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

# Read the cells' timing views, sign-off's platform views
foreach corner $corners {
    lassign [dict get $signoff_corners $corner] cell_view sram_view
    read_liberty -corner $corner $platform_lib_dir/sg13g2_stdcell_$cell_view.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_view.lib
    }
}

# Read the final layout
read_db $::env(FLOW_IN)
puts "views: read $::env(FLOW_IN)"

# Write the abstract with every used layer obstructed in full
# The GDS adds density fill on Metal1 to TopMetal1 that the database lacks, so no gap may be left open.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out_file
} else {

    # Read sign-off's parasitics of each corner, ahead of the constraints, whose port budgets count from the
    # registers' mean clock arrival
    foreach corner $corners {
        set spef $::env(FLOW_SPEF_DIR)/[lindex [dict get $signoff_corners $corner] 0].spef
        read_spef -corner $corner $spef
        puts "views: $corner parasitics from $spef"
    }

    # Leave the driving cells out of a timing model's constraints, those of sourced files too
    # The timing model counts the clock port's driving cell into every arc.
    set dropped_drivers 0
    if {$view eq "liberty"} {
        rename set_driving_cell views_set_driving_cell
        proc set_driving_cell {args} {
            incr ::dropped_drivers
        }
    }

    # Read the mode's constraints behind the built tree
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    puts "views: mode $::env(FLOW_MODE) from $::env(FLOW_SDC), $dropped_drivers driving cell commands left out"

    # Check that no driving cell is left for the model
    if {$view eq "liberty"} {
        set model_sdc $::env(FLOW_WORK)/model_$::env(FLOW_MODE)_$::env(FLOW_CORNER).sdc
        write_sdc $model_sdc
        set channel [open $model_sdc]
        set model_constraints [read $channel]
        close $channel
        if {[string first set_driving_cell $model_constraints] >= 0} {
            error "views: driving cells left in $model_sdc"
        }
    }

    # Write the constraints as they apply to the routed design, or the corner's timing model
    if {$view eq "sdc"} {
        write_sdc -digits 4 $out_file
    } else {
        set corner [lindex $corners 0]
        report_checks -path_delay max -format end -digits 3 -scenes $corner
        report_checks -path_delay min -format end -digits 3 -scenes $corner
        write_timing_model -corner $corner -library_name ${design}_$::env(FLOW_MODE)_$corner -cell_name $design $out_file
    }
}
puts "views: wrote $out_file after [expr {[clock seconds] - $started}] s"
