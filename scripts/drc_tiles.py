#!/usr/bin/env python3
"""Cut a GDS into overlapping tiles for the kit's extra-rule deck."""

import argparse
import json
import math
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the tiles and their list")
    parser.add_argument("--tile", type=float, default=450.0, help="core of a tile, um")
    parser.add_argument("--overlap", type=float, default=30.0, help="margin around each core, um")
    args = parser.parse_args()

    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"tiles: FAIL, no cell {args.top} in {args.gds}")
    die = top.bbox()
    dbu = layout.dbu
    columns = math.ceil(die.width() * dbu / args.tile)
    rows = math.ceil(die.height() * dbu / args.tile)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Clip each tile with its margin, and keep its core for the marker count
    tiles = []
    for row in range(rows):
        for column in range(columns):
            core = [die.left * dbu + column * args.tile, die.bottom * dbu + row * args.tile]
            core += [min(core[0] + args.tile, die.right * dbu), min(core[1] + args.tile, die.top * dbu)]
            clip = db.DBox(core[0] - args.overlap, core[1] - args.overlap, core[2] + args.overlap, core[3] + args.overlap)
            clipped = layout.cell(layout.clip(top.cell_index(), clip.to_itype(dbu)))
            tile = db.Layout()
            tile.dbu = dbu
            tile.create_cell(args.top).copy_tree(clipped)
            name = f"tile_{row}_{column}"
            tile.write(str(out / f"{name}.gds"))
            tiles.append({"name": name, "core": core})
            print(f"tiles: {name} core {core[0]:.0f} {core[1]:.0f} {core[2]:.0f} {core[3]:.0f}", flush=True)

    (out / "tiles.json").write_text(json.dumps({"gds": args.gds, "top": args.top, "overlap": args.overlap, "tiles": tiles}, indent=1))
    print(f"tiles: {len(tiles)} tiles of {args.tile:.0f} um with {args.overlap:.0f} um of margin in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
