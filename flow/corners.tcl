# Kit views at the slow and fast corners

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty -corner slow $cell_lib_slow
read_liberty -corner fast $cell_lib_fast
foreach master $sram_masters {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
