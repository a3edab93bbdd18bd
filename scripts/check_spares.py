# Spare cell check

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, read_def, read_lef, read_settings  # noqa: E402

SPARE = re.compile(r"^spare_(\d{4})_([a-z0-9]+)_(\d+)$")
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")
# Side of the squares that sort the points short, for the report
SQUARE_UM = 100.0
FUNCTIONS = [("sdff", "flip-flops"), ("mux2", "mux2"), ("buf", "buffers"), ("inv", "inverters"), ("and", "AND capacity")]


def read_group(settings):
    words = settings["spare_group"]
    return {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}


def read_need(settings):
    words = settings["spare_patch_need"]
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


def break_copy(source, target, box):
    # Write a copy of the DEF without the spare groups whose cells all lie in the box
    x1, y1, x2, y2 = box
    text = open(source).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for match in re.finditer(r"^\s*- (spare_(\d{4})_\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M):
        if SPARE.match(match.group(1)):
            places.setdefault(match.group(2), []).append((float(match.group(3)) / scale, float(match.group(4)) / scale))
    removed = {group for group, cells in places.items()
               if all(x1 <= x <= x2 and y1 <= y <= y2 for x, y in cells)}
    lines = []
    dropped = 0
    for line in text.splitlines(keepends=True):
        match = re.match(r"^\s*- (spare_(\d{4})_\S+) ", line)
        if match and SPARE.match(match.group(1)) and match.group(2) in removed:
            dropped += 1
            continue
        if removed and "( spare_" in line:
            line = re.sub(r"\( spare_(\d{4})_([a-z0-9]+)_(\d+) \S+ \) ?",
                          lambda m: "" if m.group(1) in removed else m.group(0), line)
        lines.append(line)
    text = "".join(lines)
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - dropped} ;", text, count=1, flags=re.M)
    with open(target, "w") as out:
        out.write(text)
    print(f"check_spares: removed {len(removed)} groups ({dropped} cells) in ({x1:.0f}, {y1:.0f}) to ({x2:.0f}, {y2:.0f}) um, "
          f"copy written to {target}", flush=True)
    return len(removed)


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells of a placed or final layout to the reach rule")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True, help="settings files, later ones overriding")
    parser.add_argument("--break-box", help="x1,y1,x2,y2 in um: check a copy of the DEF without the groups in this box")
    parser.add_argument("--broken-def", help="where the copy goes")
    args = parser.parse_args()
    report = Report()

    settings = read_settings(args.settings)
    group_spec = read_group(settings)
    need = read_need(settings)
    reach = float(settings["spare_reach_um"])
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in settings["sram_masters"]]
    masters = read_lef(lefs)

    def_file = args.def_file
    box = None
    if args.break_box:
        box = [float(value) for value in args.break_box.split(",")]
        if len(box) != 4 or not args.broken_def:
            parser.error("--break-box takes x1,y1,x2,y2 and needs --broken-def")
        os.makedirs(os.path.dirname(os.path.abspath(args.broken_def)), exist_ok=True)
        if not break_copy(args.def_file, args.broken_def, box):
            print("check_spares: FAIL, no group lies in the box to remove", flush=True)
            return 1
        def_file = args.broken_def
    print(f"check_spares: reading {' and '.join(args.settings)} and {def_file}", flush=True)
    design = read_def(def_file)
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values()} - set(masters))
    if not report.check(not unknown, f"every master has a LEF view {unknown[:5]}"):
        return 1

    def centre(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["at"][0] + width / 2, component["at"][1] + height / 2

    # Sort the spares into groups by name
    groups = {}
    strays = []
    wrong = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in group_spec or component["at"] is None:
            strays.append(name)
            continue
        kind = match.group(2)
        master = group_spec[kind][0]
        # Repair may resize a spare flip-flop, which is not dont_touch, within its family
        family = re.sub(r"_\d+$", "_", master)
        if component["master"] != master and not (kind == "sdff" and component["master"].startswith(family)):
            wrong.append(f"{name} ({component['master']})")
        groups.setdefault(match.group(1), {}).setdefault(kind, []).append(name)
    if not report.check(groups, f"spare cells named spare_<group>_<kind>_<n> ({len(groups)} groups)"):
        return 1
    report.check(not strays, f"every instance named spare_ is a placed spare of a known kind ({len(strays)} not) {strays[:3]}")
    report.check(not wrong, f"every spare has its kind's master ({len(wrong)} not) {wrong[:3]}")
    short_groups = [group for group, kinds in groups.items()
                    if any(len(kinds.get(kind, [])) != count for kind, (master, count) in group_spec.items())]
    print(f"check_spares: {len(short_groups)} of {len(groups)} groups differ from the composition of flow/settings.tcl "
          f"{sorted(short_groups)[:5]}", flush=True)

    # Totals
    rows = design["rows"]
    row_height = float(settings["row_height_um"])
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    total_cells = 0
    total_area = 0.0
    for kind in group_spec:
        names = [name for kinds in groups.values() for name in kinds.get(kind, [])]
        area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1] for name in names)
        print(f"spares: {kind:6s} {len(names):6d} cells {area:10.0f} um2", flush=True)
        total_cells += len(names)
        total_area += area
    print(f"spares: {len(groups)} groups, {total_cells} cells, {total_area:.0f} um2, {100 * total_area / core_area:.2f} % of the core",
          flush=True)

    # Ties, open outputs, clock and scan enable of the spares
    nets = design["nets"]
    pins = design["pins"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def tie_value(net):
        source = driver(net)
        if source is None or source[0] == "PIN":
            return None
        master = components[source[0]]["master"]
        return {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}.get(master)

    def source_port(net, through_gates):
        # Follow a net back through buffers and inverters, and through clock gates if asked, to its input port
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            master = components[inst]["master"]
            if master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
                net = pin_net.get((inst, "A"))
            elif "gcp" in master and through_gates:
                net = pin_net.get((inst, "CLK"))
            else:
                return None
        return None

    untied = []
    driven = []
    flop_faults = []
    for kinds in groups.values():
        for kind, names in kinds.items():
            for name in names:
                master_pins = masters[components[name]["master"]]["pins"]
                if kind != "sdff":
                    for pin, direction in master_pins.items():
                        net = pin_net.get((name, pin))
                        if direction == "INPUT" and tie_value(net) != 0:
                            untied.append(f"{name}/{pin}")
                        if direction == "OUTPUT" and net is not None and len(nets.get(net, [])) > 1:
                            driven.append(f"{name}/{pin}")
                    continue
                if tie_value(pin_net.get((name, "D"))) != 0:
                    flop_faults.append(f"{name}/D not tied low")
                if tie_value(pin_net.get((name, "RESET_B"))) != 1:
                    flop_faults.append(f"{name}/RESET_B not tied high")
                if source_port(pin_net.get((name, "CLK")), False) != settings["scan_core_clock"]:
                    flop_faults.append(f"{name}/CLK not on an ungated leaf of {settings['scan_core_clock']}")
                if source_port(pin_net.get((name, "SCE")), False) != settings["scan_enable_port"]:
                    flop_faults.append(f"{name}/SCE not on {settings['scan_enable_port']}")
                if pin_net.get((name, "SCD")) is None:
                    flop_faults.append(f"{name}/SCD on no chain")
    report.check(not untied, f"every spare gate input tied low ({len(untied)} not) {untied[:3]}")
    report.check(not driven, f"every spare gate output open ({len(driven)} not) {driven[:3]}")
    report.check(not flop_faults, f"spare flip-flops: D low, RESET_B high, ungated {settings['scan_core_clock']}, "
                                  f"{settings['scan_enable_port']} and a chain ({len(flop_faults)} faults) {flop_faults[:3]}")

    # Points of the logic: every standard cell that is no spare
    spare_names = {name for kinds in groups.values() for names in kinds.values() for name in names}
    logic = [name for name, component in components.items()
             if name not in spare_names and component["at"] is not None
             and component["master"].startswith("sg13g2_") and not component["master"].startswith(PHYSICAL)]
    if not report.check(logic, f"{len(logic)} standard cells of logic to hold to the reach rule"):
        return 1
    points = np.array([centre(name) for name in logic])

    # Count the spares of each kind within reach of each point, from the centre of each group
    kinds = list(group_spec)
    group_names = sorted(groups)
    group_centres = np.array([np.mean([centre(name) for names in groups[group].values() for name in names], axis=0)
                              for group in group_names])
    group_counts = np.array([[len(groups[group].get(kind, [])) for kind in kinds] for group in group_names], dtype=float)
    counts = np.zeros((len(points), len(kinds)))
    for first in range(0, len(points), 4000):
        chunk = points[first:first + 4000]
        distance = np.hypot(chunk[:, None, 0] - group_centres[None, :, 0], chunk[:, None, 1] - group_centres[None, :, 1])
        counts[first:first + 4000] = (distance <= reach).astype(float) @ group_counts
    have = {kind: counts[:, index] for index, kind in enumerate(kinds)}
    # Count the ANDs: AND2s, muxes beyond the mux count, and NANDs that find an inverter
    # An A21OI with B1 low or an O21AI with A2 low is a NAND, and a NOR2 with joined inputs an inverter.
    nands = have["nand2"] + have["a21oi"] + have["o21ai"]
    inverters = have["inv"] - need["inv"] + have["nor2"]
    have["and"] = have["and2"] + np.maximum(0, have["mux2"] - need["mux2"]) + np.maximum(0, np.minimum(nands, inverters))

    # Apply the reach rule to each function
    print(f"check_spares: {len(points)} points of logic, spares within {reach:.0f} um of each, group centres counted", flush=True)
    for key, label in FUNCTIONS:
        values = have[key]
        worst = int(values.min())
        at = int(values.argmin())
        x, y = points[at]
        short = values < need[key]
        where = f"at ({x:.1f}, {y:.1f}) um, cell {logic[at]}"
        if box is not None and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            where += ", in the removed area"
        text = f"{label}: worst {worst} of {need[key]} needed {where}; {int(short.sum())} of {len(points)} points short"
        if short.any():
            squares = {}
            for px, py in points[short]:
                square = (int(px // SQUARE_UM), int(py // SQUARE_UM))
                squares[square] = squares.get(square, 0) + 1
            most = sorted(squares.items(), key=lambda item: -item[1])[:5]
            places = ", ".join(f"({(sx + 0.5) * SQUARE_UM:.0f}, {(sy + 0.5) * SQUARE_UM:.0f}) {count}" for (sx, sy), count in most)
            text += f", most in the {SQUARE_UM:.0f} um squares at {places}"
        report.check(not short.any(), text)

    print(f"check_spares: {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
