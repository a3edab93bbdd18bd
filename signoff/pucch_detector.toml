# PUCCH detector, revision A
include = "signoff/pucch_detector.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder, which a trial layout may replace with -D flow=NAME
[vars]
flow = "flow"

[files]
synth = "build/$flow/synth/pucch_detector.v"
def = "build/$flow/final/final.def"
gds = "build/$flow/final/final.gds"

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
