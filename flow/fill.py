# Density fill

import argparse
import sys
import time

import klayout.db as db

# Drawn, pin, fill and no-fill datatypes
DRAWN = 0
PIN = 2
FILL = 22
NO_FILL = 23

# Metal fill: layer, space to drawn metal, then tile width, height and space of each pass (um)
# Long tiles follow each layer's routing direction into the channels between wires.
# The space to drawn metal is held at 0.5 um, over the kit's 0.42, to keep the coupling to signal wires
# small, since timing is signed off on the routed database without fill. Metal1 takes 0.45 um, so that a
# 2.4 um tile fits between the rails of a row of filler cells.
METALS = [
    ("Metal1", 8, 0.45, [(4.0, 4.0, 0.6), (4.0, 2.4, 0.6), (1.4, 1.4, 0.45)]),
    ("Metal2", 10, 0.5, [(4.0, 4.0, 0.6), (1.4, 4.0, 0.5), (4.0, 1.4, 0.5), (1.4, 1.4, 0.45)]),
    ("Metal3", 30, 0.5, [(4.0, 4.0, 0.6), (4.0, 1.4, 0.5), (1.4, 4.0, 0.5), (1.4, 1.4, 0.45)]),
    ("Metal4", 50, 0.5, [(4.0, 4.0, 0.6), (1.4, 4.0, 0.5), (4.0, 1.4, 0.5), (1.4, 1.4, 0.45)]),
    ("Metal5", 67, 0.5, [(4.0, 4.0, 0.6), (4.0, 1.4, 0.5), (1.4, 4.0, 0.5), (1.4, 1.4, 0.45)]),
    ("TopMetal1", 126, 3.0, [(8.0, 8.0, 3.0)]),
]

# Space of fill to a listed net on its own layer, and overlap kept off it on the layers above and below
NET_SPACE = 2.0
NET_OVERLAP = 0.5

# SRAMs use Metal1 to Metal4 inside, so those layers get no fill over them
SRAM_METALS = {"Metal1", "Metal2", "Metal3", "Metal4"}

# Activ fill keeps off every cell, since no device layer may lie over one
ACTIV = 1
ACTIV_PASSES = [(4.6, 4.6, 1.0), (1.6, 1.6, 0.6)]
ACTIV_KEEP_OUT = [(1, 0.42), (5, 1.1), (6, 1.1), (31, 1.0), (32, 1.0), (26, 1.0)]
CELL_KEEP_OUT = 1.1

# Distance from the block's edge, over half of a neighbour's space
EDGE = 1.5


def microns(layout, value):
    return int(round(value / layout.dbu))


def square_microns(layout, area):
    return area * layout.dbu * layout.dbu


def layer_region(layout, top, layer, datatypes, skip):
    """Flatten a layer's shapes, the cells named in skip left out."""
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(sorted(skip))
        region.insert(shapes)
    region.merge()
    return region


def sram_area(layout, top, layer, srams):
    """Sum the SRAMs' own merged area on a layer, one flattening for each master."""
    index = layout.find_layer(layer, DRAWN)
    if index is None:
        return 0.0
    area = 0
    for cell_index, count in srams.items():
        area += count * db.Region(layout.cell(cell_index).begin_shapes_rec(index)).merged().area()
    return square_microns(layout, area)


def fill_cell(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILL)).insert(db.Box(0, 0, microns(layout, width), microns(layout, height)))
    return cell


def fill(layout, top, name, layer, region, obstacles, passes):
    """Fill a region in passes of smaller tiles and return their area.

    Each pass keeps its tiles half its space inside what is left of the region, and the full distance from
    each (shapes, distance) pair of obstacles.
    """
    area = 0.0
    for number, (width, height, space) in enumerate(passes):
        cell = fill_cell(layout, f"{name}_FILL_{number}", layer, width, height)
        half = microns(layout, space / 2)
        frame = db.Box(-half, -half, microns(layout, width) + half, microns(layout, height) + half)
        for shapes, distance in obstacles:
            region = region - shapes.sized(microns(layout, distance - space / 2))
        remaining = db.Region()

        # Place the tiles in a scratch cell, then copy them flat into the top cell
        # Flattening each tile instance in the top cell took minutes a pass.
        scratch = layout.create_cell(f"{name}_FILL_{number}_SCRATCH")
        scratch.fill_region(region, cell.cell_index(), frame, None, remaining, db.Vector(0, 0), None)
        tiles = db.Region()
        tiles.insert(scratch.begin_shapes_rec(layout.layer(layer, FILL)))
        top.shapes(layout.layer(layer, FILL)).insert(tiles)
        layout.delete_cell(scratch.cell_index())
        layout.delete_cell(cell.cell_index())
        area += tiles.count() * width * height
        print(f"fill: {name} pass {number}, {tiles.count()} tiles of {width} x {height} um", flush=True)
        region = remaining
    return area


def add_fill(layout, top, net_shapes=None, kept=None):
    """Fill the top cell, with the shapes of net_shapes (by metal name) kept clear and the fill of kept taken as it is."""
    start = time.time()
    net_shapes = net_shapes or {}
    kept = kept or {}
    stack = [name for name, _, _, _ in METALS]
    die = top.bbox()
    die_area = square_microns(layout, die.area())
    inside = db.Region(die.enlarged(-microns(layout, EDGE), -microns(layout, EDGE)))

    # Collect the SRAM and cell outlines
    srams = db.Region()
    cells = db.Region()
    sram_masters = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA") or name.endswith("_DEF_FILL"):
            continue
        cells.insert(instance.bbox())
        if name.startswith("RM_IHPSG13"):
            srams.insert(instance.bbox())
            sram_masters[instance.cell_index] = sram_masters.get(instance.cell_index, 0) + 1
    srams.merge()
    cells.merge()
    print(f"fill: {len(sram_masters)} SRAM masters, cell outlines cover "
          f"{square_microns(layout, cells.area()) / die_area:.1%} of the block", flush=True)

    # Fill each metal away from its drawn shapes
    figures = {}
    for name, layer, keep_out, passes in METALS:
        skip = set(sram_masters) if name in SRAM_METALS else set()
        drawn = layer_region(layout, top, layer, [DRAWN], skip)
        if skip:
            before = square_microns(layout, (drawn - srams).area()) + sram_area(layout, top, layer, sram_masters)
        else:
            before = square_microns(layout, drawn.area())
        drawn += layer_region(layout, top, layer, [PIN, NO_FILL], skip)
        if skip:
            drawn += srams
        drawn.merge()
        obstacles = [(drawn, keep_out)]

        # Keep the fill clear of the listed nets
        position = stack.index(name)
        for neighbour in stack[max(0, position - 1):position + 2]:
            if neighbour in net_shapes:
                obstacles.append((net_shapes[neighbour], NET_SPACE if neighbour == name else NET_OVERLAP))
        if name in kept:
            top.shapes(layout.layer(layer, FILL)).insert(kept[name])
            fill_area = square_microns(layout, kept[name].area())
            print(f"fill: {name} fill taken over, {kept[name].count()} tiles", flush=True)
        else:
            fill_area = fill(layout, top, name, layer, inside, obstacles, passes)
        figures[name] = (before / die_area, (before + fill_area) / die_area)
        print(f"fill: {name} density {figures[name][0]:.1%} before, {figures[name][1]:.1%} after, "
              f"{time.time() - start:.0f} s", flush=True)

    # Fill Activ between the cells and the SRAMs
    # Device layers lie inside the cell outlines, so only the top cell's own shapes need a keep-out of their own.
    obstacles = [(cells, CELL_KEEP_OUT)]
    for layer, keep_out in ACTIV_KEEP_OUT:
        index = layout.find_layer(layer, DRAWN)
        if index is not None:
            obstacles.append((db.Region(top.shapes(index)), keep_out))
    activ = layer_region(layout, top, ACTIV, [DRAWN], set(sram_masters))
    before = square_microns(layout, (activ - srams).area()) + sram_area(layout, top, ACTIV, sram_masters)
    if "Activ" in kept:
        top.shapes(layout.layer(ACTIV, FILL)).insert(kept["Activ"])
        fill_area = square_microns(layout, kept["Activ"].area())
        print(f"fill: Activ fill taken over, {kept['Activ'].count()} tiles", flush=True)
    else:
        fill_area = fill(layout, top, "Activ", ACTIV, inside, obstacles, ACTIV_PASSES)
    figures["Activ"] = (before / die_area, (before + fill_area) / die_area)
    print(f"fill: Activ density {figures['Activ'][0]:.1%} before, {figures['Activ'][1]:.1%} after, "
          f"{time.time() - start:.0f} s", flush=True)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: no cell {args.top} in {args.gds}")
    add_fill(layout, top)
    layout.write(args.out)
    print(f"fill: wrote {args.out}")


if __name__ == "__main__":
    main()
