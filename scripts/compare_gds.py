# Layer-by-layer comparison of a revision's GDS with its start's

import argparse
import os
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

# Layers of the power grid, which must stay as they are
GRID = ("TopMetal1", "TopVia1")

# Interconnect layers above the devices, which a metal-only change may alter
# Every other layer of the kit, and any layer that the kit's map does not name, counts as a base layer.
BACK_END = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
            "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "MIM", "Vmim", "Passiv")

# Base layers that the kit's map must name, or the map is not the one this check was written for
EXPECTED_BASE = ("Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "PWell", "ThickGateOx")

# Difference boxes printed for each layer
SHOWN = 3


def read_layer_map(path):
    """Name of each (layer, datatype) in the kit's layer properties, such as Activ.filler."""
    names = {}
    for properties in tree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = (properties.findtext("source") or "").split("@")[0]
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name
    return names


def read_top(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"no cell {top_name} in {path}")
    return layout, top


def classify(key, names):
    """Class (base, grid or other), mask and full name of a layer."""
    name = names.get(key)
    if name is None:
        return "base", f"layer {key[0]}", "unnamed"
    mask = name.split(".")[0]
    if mask in GRID:
        return "grid", mask, name
    if mask in BACK_END:
        return "other", mask, name
    return "base", mask, name


def spoil(layout, top, what):
    """Move one Activ fill tile or one standard cell of the revision as read, by one site."""
    step = int(round(0.48 / layout.dbu))
    if what == "activ-fill":
        index = layout.find_layer(1, 22)
        shapes = [] if index is None else list(top.shapes(index).each())
        if not shapes:
            raise ValueError("no Activ fill tile in the top cell to move")
        shape = min(shapes, key=lambda one: (one.bbox().bottom, one.bbox().left))
        box = shape.bbox()
        polygon = shape.polygon.moved(step, 0)
        top.shapes(index).erase(shape)
        top.shapes(index).insert(polygon)
        return f"Activ fill tile at {box.to_dtype(layout.dbu)} moved 0.48 um east"
    cells = [one for one in top.each_inst() if one.cell.name.startswith("sg13g2_") and "_fill_" not in one.cell.name]
    if not cells:
        raise ValueError("no standard cell in the top cell to move")
    instance = min(cells, key=lambda one: (one.bbox().bottom, one.bbox().left))
    box = instance.bbox()
    instance.transform(db.Trans(step, 0))
    return f"cell {instance.cell.name} at {box.to_dtype(layout.dbu)} moved 0.48 um east"


def main():
    parser = argparse.ArgumentParser(description="Compare a revision's GDS with its start's, layer by layer")
    parser.add_argument("--start", required=True, help="GDS of the start layout")
    parser.add_argument("--final", required=True, help="GDS of the revision")
    parser.add_argument("--top", default="pucch_detector")
    parser.add_argument("--threads", type=int, default=12)
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge, um")
    parser.add_argument("--break", dest="broken", choices=("activ-fill", "cell"),
                        help="spoil the revision as read, so that the check must fail")
    args = parser.parse_args()
    started = time.time()

    # Read the kit's layer names
    layer_map = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(layer_map):
        print(f"FAIL compare gds: the kit's layer map {layer_map} is missing")
        return 1
    names = read_layer_map(layer_map)
    masks = {name.split(".")[0] for name in names.values()}
    missing = [mask for mask in EXPECTED_BASE + BACK_END if mask not in masks]
    if missing:
        print(f"FAIL compare gds: the kit's layer map names no {', '.join(missing)}")
        return 1
    print(f"compare gds: {len(names)} layers in the kit's map {layer_map}", flush=True)

    # Read both layouts
    for path in (args.start, args.final):
        if not os.path.isfile(path):
            print(f"FAIL compare gds: {path} is missing")
            return 1
    print(f"compare gds: reading {args.start} and {args.final}", flush=True)
    start, start_top = read_top(args.start, args.top)
    final, final_top = read_top(args.final, args.top)
    if abs(start.dbu - final.dbu) > 1e-12:
        print(f"FAIL compare gds: database units differ, {start.dbu} and {final.dbu} um")
        return 1
    print(f"compare gds: read in {time.time() - started:.0f} s, die {start_top.dbbox()} and {final_top.dbbox()} um", flush=True)

    # Spoil the revision as read when asked
    if args.broken:
        print(f"compare gds: revision spoiled, {spoil(final, final_top, args.broken)}", flush=True)

    # Pair the layers of both files
    keys = sorted({(info.layer, info.datatype) for layout in (start, final)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    layers = []
    for key in keys:
        kind, mask, name = classify(key, names)
        layers.append((key, kind, mask, name, start.layer(*key), final.layer(*key)))
    for kind in ("base", "grid", "other"):
        listed = [f"{name} {key[0]}/{key[1]}" for key, one, _, name, _, _ in layers if one == kind]
        print(f"compare gds: {len(listed)} {kind} layers: {', '.join(listed)}", flush=True)

    # Refuse a start without devices or grid, whose comparison would pass on nothing
    drawn = {name for _, _, _, name, index, _ in layers if not start_top.bbox_per_layer(index).empty()}
    absent = [name for name in ("Activ.drawing", "TopMetal1.drawing", "TopVia1.drawing") if name not in drawn]
    if absent:
        print(f"FAIL compare gds: the start draws nothing on {', '.join(absent)}")
        return 1

    # XOR each layer of the whole die in tiles, side by side
    processor = db.TilingProcessor()
    processor.dbu = start.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    outputs = []
    script = []
    for number, (key, _, _, _, start_index, final_index) in enumerate(layers):
        processor.input(f"a{number}", start, start_top.cell_index(), start_index)
        processor.input(f"b{number}", final, final_top.cell_index(), final_index)
        region = db.Region()
        processor.output(f"o{number}", region)
        outputs.append(region)
        script.append(f"_output(o{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    print(f"compare gds: XOR of {len(layers)} layers in tiles of {args.tile:g} um on {args.threads} threads", flush=True)
    xor_started = time.time()
    processor.execute("compare gds")
    print(f"compare gds: XOR done in {time.time() - xor_started:.0f} s", flush=True)

    # Report each layer, base and grid layers as checks
    failures = 0
    changed_masks = set()
    all_masks = set()
    for (key, kind, mask, name, _, _), region in zip(layers, outputs):
        all_masks.add(mask)
        region.merge()
        label = f"{name} {key[0]}/{key[1]}"
        if region.is_empty():
            print(f"PASS {kind} {label}: same" if kind != "other" else f"other {label}: same")
            continue
        changed_masks.add(mask)
        pieces = sorted(region.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))
        boxes = " ".join(str(piece.bbox().to_dtype(start.dbu)) for piece in pieces[:SHOWN])
        area = region.area() * start.dbu * start.dbu
        text = (f"{kind} {label}: changed, {len(pieces)} differences, {area:.2f} um2 within "
                f"{region.bbox().to_dtype(start.dbu)} um, first at {boxes}")
        if kind == "other":
            print(text)
        else:
            print(f"FAIL {text}")
            failures += 1

    # List the masks that changed
    print("compare gds: note: text labels are not compared, since no mask carries them")
    print(f"compare gds: masks changed: {', '.join(sorted(changed_masks)) or 'none'}")
    print(f"compare gds: masks unchanged: {', '.join(sorted(all_masks - changed_masks)) or 'none'}")
    print(f"compare gds: {time.time() - started:.0f} s in all")
    print("COMPARE GDS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL compare gds: {error}")
        print("COMPARE GDS FAIL")
        sys.exit(1)
