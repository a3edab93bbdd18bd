# GDS merge

import argparse
import os
import sys

import klayout.db as db

from fill import ACTIV as ACTIV_LAYER
from fill import FILL as FILL_DATATYPE
from fill import add_fill

METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--masters", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--fill-nets", required=True, help="nets to keep clear of fill, one a line")
parser.add_argument("--keep-fill-from", help="GDS of the start of a metal-only ECO, whose fill is taken over")
parser.add_argument("--keep-fill-layers", nargs="*", default=[], help="layers whose fill is taken over, such as Activ")
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cell_lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
sram_dir = os.path.join(kit, "libs.ref/sg13g2_sram")
lef_files = [os.path.join(cell_lef_dir, "sg13g2_tech.lef"), os.path.join(cell_lef_dir, "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram_dir, "lef", master + ".lef") for master in args.masters]
gds_files = [os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram_dir, "gds", master + ".gds") for master in args.masters]

# Read the DEF with the kit's layer map, pins on their pin datatype with labels
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_pins = True
config.produce_labels = True
config.produce_lef_pins = True
options.lefdef_config = config
layout = db.Layout()
print(f"gds: reading {args.def_file}", flush=True)
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Empty the cells that stand for kit cells, then read the kit's layouts into them
# Vias and fill made from the DEF keep their shapes.
kit_cells = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA") and not cell.name.endswith("_DEF_FILL"):
        kit_cells.add(cell.name)
        cell.clear()
for gds in gds_files:
    print(f"gds: merging {gds}", flush=True)
    layout.read(gds)

# Check that every placed master has a layout
empty = sorted(name for name in kit_cells if layout.cell(name).is_empty())
if empty:
    sys.exit(f"gds: no layout for {', '.join(empty)}")

# Collect the wires of the nets that fill keeps clear of
# A second read of the DEF tags each wire with its net. The GDS itself carries no such tags.
with open(args.fill_nets) as source:
    fill_nets = {line.strip() for line in source if line.strip()}
config = options.lefdef_config
config.net_property_name = "net"
options.lefdef_config = config
tagged = db.Layout()
tagged.read(args.def_file, options)
tagged_top = tagged.cell(args.top)
net_shapes = {}
found = set()
for name, layer in METAL_LAYERS.items():
    index = tagged.find_layer(layer, 0)
    if index is None:
        continue
    region = db.Region()
    for shape in tagged_top.shapes(index).each():
        net = str(shape.property("net") or "").replace("\\", "")
        if net in fill_nets:
            region.insert(shape.polygon)
            found.add(net)
    if tagged.dbu != layout.dbu:
        sys.exit("gds: the tagged DEF has another database unit")
    net_shapes[name] = region.merged()
missing = fill_nets - found
if missing:
    sys.exit(f"gds: {len(missing)} listed nets have no wire in {args.def_file}, such as {sorted(missing)[0]}")
print(f"gds: {len(found)} nets kept clear of fill", flush=True)

# Take over the start's fill on the layers that a metal-only ECO keeps
kept = {}
if args.keep_fill_from:
    start = db.Layout()
    start.read(args.keep_fill_from)
    start_top = start.cell(args.top)
    if start_top is None:
        sys.exit(f"gds: no cell {args.top} in {args.keep_fill_from}")
    if start.dbu != layout.dbu:
        sys.exit("gds: the start's GDS has another database unit")
    for name in args.keep_fill_layers:
        layer = ACTIV_LAYER if name == "Activ" else METAL_LAYERS.get(name)
        if layer is None:
            sys.exit(f"gds: no fill layer {name}")
        index = start.find_layer(layer, FILL_DATATYPE)
        if index is None or start_top.shapes(index).is_empty():
            sys.exit(f"gds: the start's GDS has no {name} fill")
        kept[name] = db.Region(start_top.shapes(index))
        print(f"gds: {kept[name].count()} {name} fill shapes taken from {args.keep_fill_from}", flush=True)

# Add the density fill to the top cell
add_fill(layout, top, net_shapes, kept)

# Write the top cell and what it holds
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)
result.write(args.out)
print(f"gds: wrote {args.out} with {result.cells()} cells", flush=True)
