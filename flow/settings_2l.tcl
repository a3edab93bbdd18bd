# Layout settings of the two-lane derivative

# Floorplan
# Size the core for revision B's cells, 2.39 mm2, with 0.06 mm2 of room for B's repairs
# In a core sized for 2.38 mm2, A's layout came to 56.0 % and B's ECO stopped at 56.1 % with slew repairs to do.
set cell_area_um2 2450000
set spine_west_um 420.0
set spine_east_um 2070.0

# Spare cells
# Hold every count of the exclusion patch (sdff 4, mux2 7, buf 4, inv 1, and 32) with 25 % margin at the worst point
set spare_patch_need {sdff 5 mux2 9 buf 5 inv 2 and 40}
set spare_cover_groups 5

# Global placement
set unit_channels {g_lane[0]. south u_mrc_detect.g_half[0]. south g_lane[1]. north u_mrc_detect.g_half[1]. north}

# Pins placed afresh in the derivative's outline
set pin_order_file ""
