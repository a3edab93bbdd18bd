# Layout settings of the two-lane derivative

# Floorplan
# Size the core for revision B's cells: 2.33 mm2 on the first full layout, with 0.02 mm2 for the lanes' channels, 0.01 mm2 for
# the spares of the larger core and 0.02 mm2 for the placement's spread
set cell_area_um2 2380000
set spine_west_um 420.0
set spine_east_um 2070.0

# Spare cells
# Hold every count of the exclusion patch (sdff 4, mux2 7, buf 4, inv 1, and 32) with 25 % margin at the worst point
set spare_patch_need {sdff 5 mux2 9 buf 5 inv 2 and 40}
set spare_cover_groups 5

# Global placement
set unit_channels {g_lane[0]. south u_mrc_detect.g_half[0]. south g_lane[1]. north u_mrc_detect.g_half[1]. north}
