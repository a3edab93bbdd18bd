# Hand-off views check

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import DefError, read_def  # noqa: E402

OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
# Voltage and temperature of sign-off's cell views at each corner
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
BREAKS = ["lef-obstruction", "fast-liberty", "empty-netlist"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        if not ok:
            self.failures += 1
        return ok


# Read a LEF abstract's size, pins and obstructions
def read_lef(text, design):
    macro = re.search(rf"^MACRO {re.escape(design)}$(.*?)^END {re.escape(design)}$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;$", body, re.M)
    if not size:
        raise ValueError("no SIZE in the macro")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.S | re.M):
        use = re.search(r"USE (\w+) ;", match.group(2))
        pins[match.group(1)] = {"use": use.group(1) if use else "", "shapes": read_shapes(match.group(2))}
    obstructions = re.search(r"^  OBS$(.*?)^  END$", body, re.S | re.M)
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "pins": pins,
        "obstructions": read_shapes(obstructions.group(1)) if obstructions else [],
    }


# Read the layer and rectangle of each shape in a LEF port or obstruction
def read_shapes(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 6 or words[5] != ";":
                raise ValueError(f"unparsed shape: {line.strip()}")
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


def same_box(first, second):
    return all(abs(a - b) < 0.0015 for a, b in zip(first, second))


# Check the abstract against the DEF of the layout
def check_lef(report, text, design, die, def_pins):
    lef = read_lef(text, design)
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(lef["size"][0] - width) < 0.001 and abs(lef["size"][1] - height) < 0.001,
                 f"lef: size {lef['size'][0]} x {lef['size'][1]} um is the die's {width:.3f} x {height:.3f} um")

    # Compare each signal pin's shapes with the DEF's
    signal = [pin for pin in def_pins if pin["use"] not in ("POWER", "GROUND")]
    moved = []
    for pin in signal:
        shapes = lef["pins"].get(pin["name"], {}).get("shapes", [])
        wanted = [(layer, tuple(value - offset for value, offset in zip(box, (die[0], die[1], die[0], die[1]))))
                  for layer, box in pin["shapes"]]
        if len(shapes) != len(wanted) or not all(any(layer == other and same_box(box, other_box) for other, other_box in shapes)
                                                 for layer, box in wanted):
            moved.append(pin["name"])
    report.check(not moved, f"lef: {len(signal) - len(moved)} of {len(signal)} signal pins on the DEF's edge, layer and place"
                 + (f", not {', '.join(moved[:5])}" if moved else ""))
    extra = sorted(set(lef["pins"]) - {pin["name"] for pin in def_pins})
    report.check(not extra, "lef: no pin that the DEF lacks" + (f", but {', '.join(extra[:5])}" if extra else ""))
    layers = sorted({layer for pin in signal for layer, _ in pin["shapes"]})
    print(f"lef: signal pins on {', '.join(layers)}")

    # Check the supply pins
    for name, use in SUPPLY_USE.items():
        pin = lef["pins"].get(name)
        if not report.check(pin is not None, f"lef: supply pin {name} present"):
            continue
        pin_layers = sorted({layer for layer, _ in pin["shapes"]})
        report.check(pin["use"] == use, f"lef: {name} is USE {pin['use']}, wanted {use}")
        report.check(pin_layers == [SUPPLY_LAYER] and len(pin["shapes"]) > 0,
                     f"lef: {name} has {len(pin['shapes'])} shapes on {', '.join(pin_layers) or 'no layer'}, wanted {SUPPLY_LAYER} only")

    # Check the obstruction layers
    found = {}
    for layer, _ in lef["obstructions"]:
        found[layer] = found.get(layer, 0) + 1
    print("lef: obstructions " + ", ".join(f"{layer} {count}" for layer, count in found.items()))
    report.check(sorted(found) == sorted(OBSTRUCTION_LAYERS),
                 f"lef: obstructions on {', '.join(found) or 'no layer'}, wanted {', '.join(OBSTRUCTION_LAYERS)}")
    report.check(FREE_LAYER not in text, f"lef: {FREE_LAYER} carries no obstruction and no pin")


# Read a timing model's conditions, pins and the worst table values of its arcs
def read_liberty(text, design):
    if not re.search(rf'^\s*cell ?\("?{re.escape(design)}"?\)', text, re.M):
        raise ValueError(f"no cell {design}")
    voltage = re.search(r"^\s*nom_voltage : (-?[0-9.]+);", text, re.M)
    temperature = re.search(r"^\s*nom_temperature : (-?[0-9.]+);", text, re.M)
    if not voltage or not temperature:
        raise ValueError("no nom_voltage or nom_temperature")
    pins = {}
    for match in re.finditer(r'^\s*pin\("?([^")]+)"?\) \{$(.*?)(?=^\s*(?:pin|bus)\(|\Z)', text, re.S | re.M):
        kinds = {}
        for arc in re.finditer(r"timing_type : (\w+);(.*?)(?=timing\(\)|\Z)", match.group(2), re.S):
            values = [float(value) for table in re.findall(r'values\(([^;]*)\);', arc.group(2))
                      for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table)]
            if values:
                kinds.setdefault(arc.group(1), []).append(max(values))
        pins[match.group(1)] = kinds
    return {"voltage": float(voltage.group(1)), "temperature": float(temperature.group(1)), "pins": pins}


def worst(model, kind):
    values = [value for kinds in model["pins"].values() for value in kinds.get(kind, [])]
    return max(values) if values else None


# Check each mode's timing models against the corners and the abstract's pins
def check_liberty(report, texts, design, lef_pins, modes, corners):
    signal = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for mode in modes:
        models = {}
        for corner in corners:
            name = f"{design}_{mode}_{corner}.lib"
            try:
                model = read_liberty(texts[(mode, corner)], design)
            except ValueError as error:
                report.check(False, f"liberty: {name}: {error}")
                continue
            models[corner] = model
            voltage, temperature = CORNER_CONDITIONS[corner]
            report.check(abs(model["voltage"] - voltage) < 1e-6 and abs(model["temperature"] - temperature) < 1e-6,
                         f"liberty: {name} at {model['voltage']} V and {model['temperature']} C, wanted {voltage} V and {temperature} C")
            missing = sorted(signal - set(model["pins"]))
            report.check(not missing, f"liberty: {name} has the abstract's {len(signal)} signal pins"
                         + (f", not {', '.join(missing[:5])}" if missing else ""))
            arcs = {}
            for kinds in model["pins"].values():
                for kind, values in kinds.items():
                    arcs[kind] = arcs.get(kind, 0) + len(values)
            untimed = sorted(pin for pin, kinds in model["pins"].items() if not kinds)
            report.check(arcs.get("rising_edge", 0) > 0 and arcs.get("setup_rising", 0) > 0,
                         f"liberty: {name} arcs " + ", ".join(f"{kind} {count}" for kind, count in sorted(arcs.items())))
            print(f"liberty: {name} pins without arcs: {', '.join(untimed) or 'none'}")

        # Order the corners by clock-to-output and clock tree delay
        # A model written with several corners loaded takes the slow corner's clock-to-output at fast.
        if len(models) != len(corners):
            continue
        for kind in ("rising_edge", "max_clock_tree_path"):
            values = [worst(models[corner], kind) for corner in corners]
            if not report.check(None not in values, f"liberty: {mode} has {kind} arcs at every corner"):
                continue
            ordered = all(values[index] > values[index + 1] for index in range(len(values) - 1))
            report.check(ordered, f"liberty: {mode} worst {kind} " + ", ".join(f"{value:.3f} ns at {corner}" for value, corner in zip(values, corners))
                         + ", falling from slow to fast")


# Check each corner's parasitics
def check_spef(report, paths, design):
    counts = {}
    digests = {}
    for corner, path in paths.items():
        nets = 0
        named = False
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for line in source:
                digest.update(line)
                if line.startswith(b"*D_NET"):
                    nets += 1
                elif line.startswith(b"*DESIGN") and design.encode() in line:
                    named = True
        counts[corner] = nets
        digests[corner] = digest.hexdigest()
        report.check(named and nets > 0, f"spef: {os.path.basename(path)} names {design} and holds {nets} nets")
    report.check(len(set(counts.values())) == 1, "spef: the same nets at every corner")
    report.check(len(set(digests.values())) == len(digests), "spef: each corner's file differs from the others")


# Read committed constraints with the constraint files they source, which name their paths from the project's root
def read_constraints(path, depth=0):
    if depth > 4:
        raise ValueError(f"{path}: constraint files source each other too deep")
    lines = []
    with open(path) as source:
        for line in source:
            sourced = re.match(r"^\s*source (\S+\.sdc)\s*$", line)
            lines.append(read_constraints(sourced.group(1), depth + 1) if sourced else line)
    return "".join(lines)


# Check each mode's constraints against the committed ones
def check_sdc(report, texts, committed, design):
    for mode, text in texts.items():
        name = f"{design}_{mode}.sdc"
        wanted = dict(re.findall(r"create_clock -name (\S+) -period ([0-9.]+)", committed[mode]))
        found = {}
        for line in text.splitlines():
            if line.startswith("create_clock"):
                clock = re.search(r"-name (\S+)", line)
                period = re.search(r"-period ([0-9.]+)", line)
                if clock and period:
                    found[clock.group(1)] = period.group(1)
        report.check(wanted and {clock: float(period) for clock, period in found.items()} == {clock: float(period) for clock, period in wanted.items()},
                     f"sdc: {name} clocks {found}, the committed {wanted}")
        report.check("set_propagated_clock" in text, f"sdc: {name} propagates the clocks")
        leftovers = [word for word in ("source ", "at_mean_arrival", "clock_tree_built") if word in text]
        report.check(not leftovers, f"sdc: {name} stands alone" + (f", but holds {', '.join(leftovers)}" if leftovers else ""))
        cases = sorted(re.findall(r"set_case_analysis (\d) \[get_ports \{?(\w+)\}?\]", text))
        wanted_cases = sorted(re.findall(r"set_case_analysis (\d) \[get_ports \{?(\w+)\}?\]", committed[mode]))
        report.check(cases == wanted_cases, f"sdc: {name} case analysis {cases}, the committed {wanted_cases}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a final layout")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--constraints", required=True, help="folder of the committed constraints, MODE.sdc")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--break", dest="fault", choices=BREAKS, help="spoil one view in memory, to see the check fail")
    args = parser.parse_args()
    report = Report()
    unknown = [corner for corner in args.corners if corner not in CORNER_CONDITIONS]
    if unknown:
        print(f"views: FAIL, unknown corners {', '.join(unknown)}")
        return 1

    # Find each view
    design = args.design
    files = {"gds": f"{design}.gds", "netlist": f"{design}.v", "lef": f"{design}.lef"}
    for mode in args.modes:
        files[f"sdc {mode}"] = f"{design}_{mode}.sdc"
        for corner in args.corners:
            files[f"liberty {mode} {corner}"] = f"{design}_{mode}_{corner}.lib"
    for corner in args.corners:
        files[f"spef {corner}"] = f"{design}_{corner}.spef"
    paths = {key: os.path.join(args.views, name) for key, name in files.items()}
    sizes = {key: os.path.getsize(path) if os.path.isfile(path) else -1 for key, path in paths.items()}
    if args.fault == "empty-netlist":
        sizes["netlist"] = 0
        print("views: the netlist counts as empty, for the broken check")
    for key, path in paths.items():
        report.check(sizes[key] > 0, f"views: {path} " + ("missing" if sizes[key] < 0 else f"{sizes[key]} bytes"))
    if report.failures:
        print(f"views: FAIL, {report.failures} views missing or empty in {args.views}")
        return 1

    try:
        # Check the GDS's header and the netlist's module
        with open(paths["gds"], "rb") as source:
            report.check(source.read(4) == b"\x00\x06\x00\x02", "gds: starts with a GDSII header record")
        with open(paths["netlist"]) as source:
            netlist = source.read()
        report.check(re.search(rf"^module {re.escape(design)}\b", netlist, re.M) is not None and netlist.rstrip().endswith("endmodule"),
                     f"netlist: module {design}, whole")

        # Check the abstract
        die, def_pins = read_def(args.def_file)
        with open(paths["lef"]) as source:
            lef_text = source.read()
        if args.fault == "lef-obstruction":
            lef_text = lef_text.replace("  OBS\n", f"  OBS\n    LAYER {FREE_LAYER} ;\n     RECT  0 0 10 10 ;\n", 1)
            print(f"views: a {FREE_LAYER} obstruction added to the abstract, for the broken check")
        check_lef(report, lef_text, design, die, def_pins)

        # Check the timing models
        texts = {}
        for mode in args.modes:
            for corner in args.corners:
                with open(paths[f"liberty {mode} {corner}"]) as source:
                    texts[(mode, corner)] = source.read()
        if args.fault == "fast-liberty":
            for mode in args.modes:
                texts[(mode, "fast")] = texts[(mode, "slow")].replace("nom_voltage : 1.08", "nom_voltage : 1.32").replace(
                    "nom_temperature : 125", "nom_temperature : -40")
            print("views: the fast models read with the slow corner's delays, for the broken check")
        check_liberty(report, texts, design, read_lef(lef_text, design)["pins"], args.modes, args.corners)

        # Check the parasitics and the constraints
        check_spef(report, {corner: paths[f"spef {corner}"] for corner in args.corners}, design)
        sdc_texts = {}
        committed = {}
        for mode in args.modes:
            with open(paths[f"sdc {mode}"]) as source:
                sdc_texts[mode] = source.read()
            committed[mode] = read_constraints(os.path.join(args.constraints, f"{mode}.sdc"))
        check_sdc(report, sdc_texts, committed, design)
    except (ValueError, DefError, OSError) as error:
        report.check(False, f"views: {error}")

    if report.failures:
        print(f"views: FAIL, {report.failures} checks failed in {args.views}")
        return 1
    print(f"views: PASS, every view in {args.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
