# Synthesis of pucch_detector

lassign $argv threads out_dir
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set_thread_count $threads
file mkdir $out_dir

# Libraries, cells first and macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Keep out cells that the layout cannot use as logic, and scan flip-flops, which come in at the floorplan
set_dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*}

# Keep registers as written, each holding its own value
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Group cells by module for the reports, with logic optimised across the borders
set_keep_hierarchy -all -across

# Design
read_rtl -top pucch_detector $sources
link_design pucch_detector
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/pucch_detector.v

# Reports
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5 -format end
puts "synthesis: netlist $out_dir/pucch_detector.v"
