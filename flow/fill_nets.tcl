# Nets kept clear of density fill

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_file $::env(FLOW_OUT)
set started [clock seconds]

# Read the final layout
source $flow_dir/corners.tcl
source $flow_dir/timing.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/rc.tcl

# Extract the wires and read them at both corners
set spef_file [file rootname $out_file].spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_file
read_scaled_spef $spef_file

# Collect the nets of every setup path at slow under 1 ns of slack
# A net on such a path gets no fill beside, above or below it, since sign-off extracts no fill. The bound covers
# a path whose wires take 30 % more capacitance, at the steepest loss seen, 0.37 ns for 10 %.
set fill_net_slack 1.0
with_output_to_variable report [list report_checks -path_delay max -scenes slow -slack_max $fill_net_slack \
    -group_path_count 100000 -endpoint_path_count 1 -fields {net} -format full -digits 3]
set nets [dict create]
set paths 0
foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+\(net\)\s*$} $line -> net]} {
        dict set nets $net 1
    } elseif {[regexp {^Startpoint:} $line]} {
        incr paths
    }
}
if {$paths == 0} {
    puts "fill nets: no setup path at slow under $fill_net_slack ns"
}

# Check that each name is a net of the layout
foreach net [dict keys $nets] {
    if {[[ord::get_db_block] findNet $net] eq "NULL"} {
        error "fill nets: FAIL, net $net of the timing report is not in the layout"
    }
}

set channel [open $out_file w]
puts $channel [join [lsort [dict keys $nets]] "\n"]
close $channel
file delete $spef_file {*}[glob -nocomplain [file rootname $spef_file]_*.spef]
puts [format "fill nets: %d nets on %d setup paths under %.2f ns at slow, written to %s after %d s" \
    [dict size $nets] $paths $fill_net_slack $out_file [expr {[clock seconds] - $started}]]
