# Revision B's ECO limits against revision A's layout

import argparse
import math
import os
import re
import sys

FILLER = "sg13g2_fill_"
DELAY = "sg13g2_dlygate"
CHECKS = ("share", "hold", "utilization", "sram")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def read_def(path):
    """Units, rows and {instance: [master, x, y, orientation, status]} of a DEF, in microns."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    if not rows:
        raise ValueError(f"{path} has no rows")
    components = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if words[0] != "-" or len(words) < 3 or not placed:
            raise ValueError(f"{path}: unplaced or unread component: {statement.strip()[:100]}")
        components[words[1]] = [words[2], int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4), placed.group(1)]
    return rows, components


def area(master, sizes):
    width, height = sizes[master]
    return width * height


def main():
    parser = argparse.ArgumentParser(description="Hold revision B's layout to the ECO's limits against revision A's")
    parser.add_argument("--start", required=True, help="revision A's final DEF")
    parser.add_argument("--final", required=True, help="revision B's final DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--share", type=float, default=0.04, help="most instances touched, as a share of A's")
    parser.add_argument("--hold-share", type=float, default=0.10, help="hold cells under this share of standard-cell area")
    parser.add_argument("--break", dest="broken", choices=CHECKS, help="spoil B's layout as read, so that this check must fail")
    args = parser.parse_args()
    failures = 0

    def check(ok, text):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        failures += not ok

    # Read both layouts and the views of their masters
    print(f"check_revb: reading {args.start} and {args.final}", flush=True)
    for path in (args.start, args.final, args.settings):
        if not os.path.isfile(path):
            print(f"FAIL check_revb: {path} is missing")
            return 1
    settings = read_settings(args.settings)
    sram_masters = set(settings["sram_masters"])
    utilization_limit = float(settings["core_utilization"])
    row_height = float(settings["row_height_um"])
    platform_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = read_sizes([os.path.join(platform_lef, "sg13g2_stdcell.lef")] + [os.path.join(sram_lef, f"{m}.lef") for m in sram_masters])
    try:
        _, start = read_def(args.start)
        rows, final = read_def(args.final)
    except ValueError as error:
        print(f"FAIL check_revb: {error}")
        return 1
    unknown = sorted({one[0] for one in list(start.values()) + list(final.values())} - sizes.keys())
    if unknown:
        print(f"FAIL check_revb: masters without a LEF view: {unknown[:5]}")
        return 1
    start = {name: one for name, one in start.items() if not one[0].startswith(FILLER)}
    final = {name: one for name, one in final.items() if not one[0].startswith(FILLER)}

    # Spoil B's layout as read, for the broken variant of one check
    if args.broken == "share":
        unchanged = [name for name in sorted(final) if final[name] == start.get(name) and final[name][0] not in sram_masters]
        for name in unchanged[:math.ceil(args.share * len(start)) + 1]:
            final[name] = [final[name][0], final[name][1] + 0.48] + final[name][2:]
    elif args.broken in ("hold", "utilization"):
        master = f"{DELAY}4sd3_1" if args.broken == "hold" else "sg13g2_buf_16"
        total = sum(area(one[0], sizes) for one in final.values() if one[0] not in sram_masters)
        for index in range(math.ceil(0.12 * total / area(master, sizes))):
            final[f"{args.broken}_broken_{index}"] = [master, rows[0][0], rows[0][1], "N", "PLACED"]
    elif args.broken == "sram":
        name = min(name for name, one in final.items() if one[0] in sram_masters)
        final[name] = final[name][:3] + ["FN" if final[name][3] != "FN" else "N"] + final[name][4:]
    if args.broken:
        print(f"check_revb: B's layout spoiled for the check {args.broken}")

    # Count the instances that the ECO added, removed, resized or moved
    added = sorted(final.keys() - start.keys())
    removed = sorted(start.keys() - final.keys())
    kept = start.keys() & final.keys()
    resized = sorted(name for name in kept if final[name][0] != start[name][0])
    moved = sorted(name for name in kept if final[name][0] == start[name][0] and final[name][1:4] != start[name][1:4])
    touched = len(added) + len(removed) + len(resized) + len(moved)
    print(f"check_revb: {len(start)} instances in A and {len(final)} in B, fillers left out")
    print(f"check_revb: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    for word, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            print(f"check_revb: {word}, such as {', '.join(names[:3])}")
    check(touched <= args.share * len(start),
          f"share: {touched} instances touched, {100 * touched / len(start):.2f} % of A's {len(start)}, at most {100 * args.share:g} %")

    # Measure hold cells: those that hold repair names, and any delay cell
    cells = {name: one for name, one in final.items() if one[0] not in sram_masters}
    cell_area = sum(area(one[0], sizes) for one in cells.values())
    hold = [name for name, one in cells.items() if name.startswith("hold") or one[0].startswith(DELAY)]
    hold_area = sum(area(cells[name][0], sizes) for name in hold)
    check(hold_area < args.hold_share * cell_area,
          f"hold: {len(hold)} hold cells, {hold_area:.0f} um2, {100 * hold_area / cell_area:.2f} % of the standard-cell area "
          f"of {cell_area:.0f} um2, under {100 * args.hold_share:g} %")

    # Measure utilization over the core that the rows span
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(area(one[0], sizes) for one in final.values() if one[0] in sram_masters)
    used = (cell_area + macro_area) / core_area
    check(used <= utilization_limit,
          f"utilization: {100 * used:.2f} % (cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 over a core of "
          f"{core_area:.0f} um2), at most {100 * utilization_limit:g} %")

    # Compare each SRAM's master, place, orientation and status with A's
    srams = sorted(name for name, one in start.items() if one[0] in sram_masters)
    shifted = [name for name in srams if final.get(name) != start[name]]
    extra = sorted(name for name, one in final.items() if one[0] in sram_masters and name not in start)
    check(len(srams) == 14 and not shifted and not extra,
          f"sram: {len(srams)} SRAMs of 14 at A's place and orientation, {len(shifted)} not {shifted[:2]}, {len(extra)} new")

    print(f"check_revb: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
