# PUCCH detector, two-lane derivative, revision B
include = "signoff/pucch_detector_2l.limits.toml"
name = "pucch_detector_2l_revb"
design = "design_2l.json"
patience = 4

# The derivative's build folder, and revision B's, which an ECO pass replaces with -D revb=NAME
[vars]
flow = "flow2l"
revb = "revb2l"

# Revision B keeps the derivative's synthesized netlist, since the RTL is unchanged
[files]
synth = "build/$flow/synth/pucch_detector.v"
def = "build/$revb/final/final.def"
gds = "build/$revb/final/final.gds"

# The kit's extra DRC rules run only at a release over 10,000 cells; they take over an hour on one core each here
[decks]
extra_rules = false

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/revb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/shift.sdc"]

# Revision B's hold uncertainty, on both clocks in both modes
[[timing.clock]]
name = ["clk_core", "ring_clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.06, 0.25]

# Revision B is an ECO on the derivative's routed layout: logic, ports, pins, outline and clock tree stay as they are
[frozen]
start = "build/$flow/final/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Instances that the ECO adds, removes, resizes or moves, as a share of the derivative's, at most 4 %
# Sign-off's placement count holds antenna diodes, which the frozen check leaves out, so the share is a little low.
[[goal]]
figure = "eco_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04

# Utilization in the frozen outline, at most 56 %
[[goal]]
figure = "utilisation_pct"
max = 56.0

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and the eight chains are stitched by placement"

# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_ring_n"]
to = ["u_cfg_ring.ring_busy"]
modes = ["func"]
reason = "ring_busy is set at once by the raw ring reset, so that the ring refuses shifts while its logic is in reset; at the release its input is already 1, so it keeps its value and cannot go metastable"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ring.request", "u_cfg_ring.acknowledge"]
reason = "the apply request and its acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring.image"]
reason = "the core copies the ring image only while the synchronized request is high, and the ring refuses shifts from the apply until the acknowledge returns, so the image is held still during the copy"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"
