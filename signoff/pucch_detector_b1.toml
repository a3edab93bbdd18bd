# PUCCH detector, revision B1
include = "signoff/pucch_detector.limits.toml"
name = "pucch_detector_b1"
design = "eco/design.json"
patience = 4

# Revision B's build folder, revision B1's, which an ECO pass replaces with -D b1=NAME, and the patched sources'
[vars]
revb = "revb"
b1 = "b1"
eco = "eco"

# Revision B1 is signed off against the resynthesized patched RTL
[files]
synth = "build/$eco/synth/pucch_detector.v"
def = "build/$b1/final/final.def"
gds = "build/$b1/final/final.gds"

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

# Revision B1 is a metal-only ECO on revision B's routed layout: cells, fill, ports, pins, outline and clock tree stay as they are
# The clock tree holds, names aside, because the ECO connects the clock pin of no new flip-flop. Its four flip-flops are spares that
# are already sinks of clk_core's tree on ungated leaves, so the tree's cells, places and sinks do not change.
[frozen]
start = "build/$revb/final/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*_sdff_*", "u_cfg_ring.cfg_antenna_off*"]
reason = "the ECO renames the four spare flip-flops that it uses after the registers that they now hold, for the equivalence proof and the constraints; each keeps its cell, place and clock leaf"

# Revision B's share of instances touched is left out. It bounds B's ECO against revision A, which B's own sign-off
# judges, and against B1's start it counts only the cells that a metal-only ECO may not touch, which base_layers
# already forbids, so it would pass at zero without measuring anything.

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
