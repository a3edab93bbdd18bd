# Layout settings of the two-lane derivative

# Floorplan
# Size the core for the second lane: about 0.6 mm2 more cells after scan, tree and repair than release 1.1's 1.54 mm2
set cell_area_um2 2200000
set spine_west_um 420.0
set spine_east_um 2070.0

# Spare cells
# Hold every count of the exclusion patch (sdff 4, mux2 7, buf 4, inv 1, and 32) with 25 % margin at the worst point
set spare_patch_need {sdff 5 mux2 9 buf 5 inv 2 and 40}
set spare_cover_groups 5
