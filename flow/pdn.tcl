# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rows: Metal1 rails under TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -pins $strap_v_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer $strap_v_layer -width $strap_v_width_um -pitch $strap_v_pitch_um -offset $strap_v_offset_um
add_pdn_connect -grid core -layers [list Metal1 $strap_v_layer]

# Macros: Metal5 straps across their Metal4 supply pins, joined to the TopMetal1 straps above
# The cell rows carry no Metal5 straps: the rails join TopMetal1 straight, and Metal5 stays free for signals.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_stripe -grid sram -layer $strap_h_layer -width $strap_h_width_um -pitch $strap_h_pitch_um -offset $strap_h_offset_um
add_pdn_connect -grid sram -layers [list Metal4 $strap_h_layer]
add_pdn_connect -grid sram -layers [list $strap_h_layer $strap_v_layer]

pdngen
