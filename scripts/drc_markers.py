#!/usr/bin/env python3
"""Marker count of the kit's DRC run."""

import argparse
import collections
import pathlib
import sys
import xml.etree.ElementTree as ElementTree


def write_bad_layout(path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("bad")
    metal1 = layout.layer(8, 0)
    # Draw a Metal1 wire of 0.1 um, under the kit's minimum width of 0.16 um
    cell.shapes(metal1).insert(db.Box(0, 0, 100, 5000))
    layout.write(str(path))
    print(f"drc: wrote {path} with a Metal1 wire under the minimum width")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run-dir", help="output folder of the kit's DRC run")
    parser.add_argument("--log", help="log of the kit's DRC run, which must show that it finished")
    parser.add_argument("--write-bad", help="write a small layout that breaks a Metal1 rule, and stop")
    args = parser.parse_args()

    if args.write_bad:
        write_bad_layout(args.write_bad)
        return 0

    if args.log:
        text = pathlib.Path(args.log).read_text(errors="replace") if pathlib.Path(args.log).exists() else ""
        if "Total DRC Run time" not in text:
            print(f"drc: FAIL, {args.log} does not show a finished run")
            return 1

    result = count_markers(args.run_dir)
    if result is None:
        return 1
    reports, counts = result
    print(f"drc: read {len(reports)} marker databases in {args.run_dir}")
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
