#!/usr/bin/env python3
"""Marker count of the kit's DRC run."""

import argparse
import collections
import json
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree


def write_bad_layout(path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("bad")
    metal1_fill = layout.layer(8, 22)
    # Draw a Metal1 fill tile of 0.5 um, under the kit's minimum fill width of 1.0 um
    cell.shapes(metal1_fill).insert(db.Box(0, 0, 500, 5000))
    layout.write(str(path))
    print(f"drc: wrote {path} with a Metal1 fill tile under the minimum width")


def count_markers(run_dir):
    reports = sorted(pathlib.Path(run_dir).glob("*.lyrdb"))
    if not reports:
        print(f"drc: FAIL, no marker database in {run_dir}")
        return None
    counts = collections.Counter()
    for report in reports:
        try:
            root = ElementTree.parse(report).getroot()
        except ElementTree.ParseError as error:
            print(f"drc: FAIL, {report} cannot be read: {error}")
            return None
        items = root.find("items")
        if items is None:
            print(f"drc: FAIL, {report} has no item list")
            return None
        for item in items.findall("item"):
            category = item.findtext("category", default="").strip("'")
            counts[category] += 1
    return reports, counts


def count_tile_markers(run_dir, tile_list, deck):
    """Count each tile's markers whose centre lies in the tile's core, so that the cuts' own markers drop out."""
    listing = json.loads(pathlib.Path(tile_list).read_text())
    counts = collections.Counter()
    seen = set()
    dropped = 0
    for tile in listing["tiles"]:
        log = pathlib.Path(run_dir) / f"{tile['name']}.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        if not re.search(r"KLayout DRC run for \S+ (table|ruleSet) completed", text):
            print(f"drc: FAIL, {log} does not show a finished run")
            return None
        report = pathlib.Path(run_dir) / f"{tile['name']}.lyrdb"
        try:
            items = ElementTree.parse(report).getroot().find("items")
        except (OSError, ElementTree.ParseError) as error:
            print(f"drc: FAIL, {report} cannot be read: {error}")
            return None
        if items is None:
            print(f"drc: FAIL, {report} has no item list")
            return None
        left, bottom, right, top = tile["core"]
        for item in items.findall("item"):
            category = item.findtext("category", default="").strip("'")
            cell = item.findtext("cell", default="").strip("'")
            text = " ".join(value.text or "" for value in item.iter("value"))

            # Drop markers inside the cut copies of cells, which the clip names NAME$N
            # Such copies exist only where a cell crosses a cut, in a tile's margin.
            if "$" in cell:
                dropped += 1
                continue

            # Count a marker inside a whole cell once, in the cell's own coordinates
            if cell != listing.get("top", "pucch_detector"):
                if (category, cell, text) not in seen:
                    seen.add((category, cell, text))
                    counts[category] += 1
                continue

            points = [(float(x), float(y)) for x, y in re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", text)]
            if not points:
                print(f"drc: FAIL, a {category} marker of {report} has no place")
                return None
            x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
            y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
            if left <= x < right and bottom <= y < top:
                counts[category] += 1
            else:
                dropped += 1
    print(f"drc: {deck} deck finished on {len(listing['tiles'])} tiles, "
          f"{dropped} markers in the tiles' margins left out")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run-dir", help="output folder of the kit's DRC run")
    parser.add_argument("--decks", nargs="+", default=[], help="decks whose report and finished log must be in the folder")
    parser.add_argument("--write-bad", help="write a small layout that breaks a Metal1 rule, and stop")
    parser.add_argument("--tiles", help="tile list of a deck run in tiles, whose reports lie in --tile-dir")
    parser.add_argument("--tile-dir", help="folder of the tiles' reports and logs")
    args = parser.parse_args()

    if args.write_bad:
        write_bad_layout(args.write_bad)
        return 0

    # Check that each deck finished and wrote its report
    for deck in args.decks:
        log = pathlib.Path(args.run_dir) / f"{deck}.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        if not re.search(r"KLayout DRC run for \S+ (table|ruleSet) completed", text):
            print(f"drc: FAIL, {log} does not show a finished run")
            return 1
        if not (pathlib.Path(args.run_dir) / f"{deck}.lyrdb").exists():
            print(f"drc: FAIL, the {deck} deck wrote no report")
            return 1
        print(f"drc: {deck} deck finished")

    counts = collections.Counter()
    if args.run_dir:
        result = count_markers(args.run_dir)
        if result is None:
            return 1
        reports, counts = result
        print(f"drc: read {len(reports)} marker databases in {args.run_dir}")
    elif not args.tiles:
        print("drc: FAIL, neither a run folder nor a tile list given")
        return 1
    if args.tiles:
        tile_counts = count_tile_markers(args.tile_dir, args.tiles, "sg13g2_maximal")
        if tile_counts is None:
            return 1
        counts.update(tile_counts)
    for category, count in sorted(counts.items()):
        print(f"drc: rule {category}: {count} markers")
    total = sum(counts.values())
    if total:
        print(f"drc: FAIL, {total} markers")
        return 1
    print("drc: PASS, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
