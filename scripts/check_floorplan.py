# Floorplan and scan check

import argparse
import math
import os
import re
import sys
import tomllib

BANK = "RM_IHPSG13_1P_512x32_c2_bm_bist"
STORE = "RM_IHPSG13_1P_256x48_c2_bm_bist"
TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SUPPLY_PINS = {"VDD", "VSS"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        if not ok:
            self.failures += 1
        return ok


def read_settings(paths):
    settings = {}
    lines = [line for path in ([paths] if isinstance(paths, str) else paths) for line in open(path)]
    for line in lines:
        match = re.match(r"^set (\w+) (.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    masters = {}
    name = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INOUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    numbers = [float(n) / scale for n in re.search(r"DIEAREA(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    xs, ys = numbers[0::2], numbers[1::2]
    design["die"] = (min(xs), min(ys), max(xs), max(ys))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [(float(x) / scale, float(y) / scale, int(count) * float(step) / scale) for x, y, count, _, step, _ in rows]

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "at": (float(placed.group(2)) / scale, float(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"LAYER (\S+)", item)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        direction = re.search(r"DIRECTION (\S+)", item)
        net = re.search(r"\+ NET (\S+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "layers": re.findall(r"LAYER (\S+)", item),
            "at": (float(placed.group(2)) / scale, float(placed.group(3)) / scale) if placed else None,
            "direction": direction.group(1) if direction else None,
            "net": net.group(1) if net else name,
        }
    design["pins"] = pins

    blockages = []
    for item in statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in item:
            continue
        rect = [float(n) / scale for n in re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item).groups()]
        partial = re.search(r"PARTIAL (\S+)", item)
        blockages.append({"rect": rect, "partial": float(partial.group(1)) if partial else None})
    design["blockages"] = blockages

    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        head = item.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    design["nets"] = nets
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", statements_text(text, "NETS")))
    design["special_layers"] = {}
    for item in statements(text, "SPECIALNETS"):
        design["special_layers"][item.split()[1]] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHAPE \w+)\s+(\w+)\s+\d", item))
    return design


def statements_text(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    return match.group(1) if match else ""


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["at"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.01):
    return outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True, help="settings files, later ones overriding")
    parser.add_argument("--limits", default="signoff/pucch_detector.limits.toml")
    parser.add_argument("--break-channels", action="store_true", help="swap each unit's channel, which must fail")
    args = parser.parse_args()
    report = Report()

    print(f"check_floorplan: reading {' and '.join(args.settings)}, {args.limits} and {args.def_file}", flush=True)
    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in settings["sram_masters"]]
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    components = design["components"]

    unknown = sorted({c["master"] for c in components.values()} - set(masters))
    if not report.check(not unknown, f"every master has a LEF view {unknown[:5]}"):
        return 1
    unplaced = [name for name, c in components.items() if c["at"] is None]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} not)")

    # Outline
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + float(settings["row_height_um"]))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die = design["die"]
    print(f"check_floorplan: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    aspect = float(settings["core_aspect"])
    report.check(abs(core_width / core_height - aspect) <= 0.01 * aspect,
                 f"core aspect {core_width / core_height:.3f}, long side east-west, against {aspect}")
    macros = {name: c for name, c in components.items() if c["master"] in settings["sram_masters"]}
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros.values())
    utilization = float(settings["core_utilization"])
    planned = (float(settings["cell_area_um2"]) + macro_area) / utilization
    report.check(abs(core_width * core_height - planned) <= 0.01 * planned,
                 f"core area {core_width * core_height:.0f} um2 against {planned:.0f} um2 planned")

    # Utilization
    cell_area = 0.0
    for c in components.values():
        if c["master"] in settings["sram_masters"] or c["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = masters[c["master"]]["size"]
        cell_area += width * height
    used = (cell_area + macro_area) / (core_width * core_height)
    report.check(used <= utilization, f"utilization {100 * used:.1f} % (cells {cell_area:.0f} um2) at most {100 * utilization:.0f} %")

    # Macros
    by_master = {}
    for name in sorted(macros, key=natural):
        by_master.setdefault(macros[name]["master"], []).append(name)
    report.check(len(by_master.get(BANK, [])) == 8 and len(by_master.get(STORE, [])) == 4 and len(by_master.get(TABLE, [])) == 2,
                 "8 grid banks, 4 stores and 2 tables")
    boxes = {name: box_of(c, masters) for name, c in macros.items()}
    for name, box in boxes.items():
        report.check(covers(core, box), f"{name} inside the core")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check(not clashes, f"macros do not overlap {clashes[:2]}")

    row_height = float(settings["row_height_um"])
    gap = float(settings["macro_gap_um"])
    banks = by_master.get(BANK, [])
    for index, name in enumerate(banks):
        antenna = index // 2
        box = boxes[name]
        column = index % 4
        if antenna >= 2:
            ok = macros[name]["orient"] == "N" and core[3] - box[3] < row_height
            report.check(ok, f"{name}: antenna {antenna} in the north row, R0, pins south")
        else:
            ok = macros[name]["orient"] == "FS" and box[1] - core[1] < row_height
            report.check(ok, f"{name}: antenna {antenna} in the south row, MX, pins north")
        width = box[2] - box[0]
        expected = core[0] + column * (width + gap)
        report.check(abs(box[0] - expected) <= 1.0, f"{name}: column {column} from the west corner at {box[0]:.2f} um")
    stores = by_master.get(STORE, [])
    tables = by_master.get(TABLE, [])
    spine = stores + tables
    if len(stores) == 4 and len(tables) == 2:
        descriptor = [t for t in tables if "desc" in t.lower()]
        result = [t for t in tables if "result" in t.lower()]
        upper = stores[2:] + descriptor
        lower = stores[:2] + result
        for name in upper:
            report.check(macros[name]["orient"] == "FS", f"{name}: upper spine, MX, pins north")
        for name in lower:
            report.check(macros[name]["orient"] == "N", f"{name}: lower spine, R0, pins south")
        upper_bottom = min(boxes[n][1] for n in upper)
        lower_top = max(boxes[n][3] for n in lower)
        report.check(upper_bottom >= lower_top - 0.01, "upper spine half above the lower half")
        west = min(boxes[n][0] for n in spine) - core[0]
        east = max(boxes[n][2] for n in spine) - core[0]
        report.check(abs(west - float(settings["spine_west_um"])) <= 10 and abs(east - float(settings.get("spine_east_um", 2070))) <= 20,
                     f"spine from {west:.0f} to {east:.0f} um")
        south_top = max(boxes[n][3] for n in banks[:4])
        north_bottom = min(boxes[n][1] for n in banks[4:])
        south_channel = min(boxes[n][1] for n in lower) - south_top
        north_channel = north_bottom - max(boxes[n][3] for n in upper)
        report.check(abs(south_channel - north_channel) <= 2 * row_height,
                     f"logic channels {south_channel:.0f} and {north_channel:.0f} um")

        # Units in their channels, north or south of the band
        channels = settings.get("unit_channels", [])
        channels = channels if isinstance(channels, list) else channels.split()
        band_south = min(boxes[n][1] for n in spine)
        band_north = max(boxes[n][3] for n in spine)
        for prefix, side in zip(channels[0::2], channels[1::2]):
            if args.break_channels:
                side = "north" if side == "south" else "south"
            places = [c["at"] for name, c in components.items() if name.replace("\\", "").startswith(prefix) and c["at"]]
            inside = sum(1 for x, y in places if (y < band_south if side == "south" else y > band_north))
            report.check(bool(places) and inside >= 0.95 * len(places),
                         f"{prefix}: {inside} of {len(places)} cells {side} of the SRAM band, at least 95 %")

    # Keep-outs
    halo = float(settings["macro_halo_um"])
    hard = [b["rect"] for b in design["blockages"] if b["partial"] is None]
    partial = [b for b in design["blockages"] if b["partial"] is not None]
    depth = float(settings["pin_screen_depth_um"])
    for name, box in boxes.items():
        ring = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        report.check(any(covers(rect, ring) for rect in hard), f"{name}: keep-out of {halo} um")
        if macros[name]["orient"] == "N":
            edge = (box[0], box[1] - halo - depth, box[2], box[1] - halo)
        else:
            edge = (box[0], box[3] + halo, box[2], box[3] + halo + depth)
        report.check(any(covers(b["rect"], edge) and b["partial"] <= float(settings["pin_screen_density"]) for b in partial),
                     f"{name}: density screen along its pin edge")
    intruders = []
    for name, c in components.items():
        if name in macros or c["at"] is None:
            continue
        width, height = masters[c["master"]]["size"]
        cell = (c["at"][0], c["at"][1], c["at"][0] + width, c["at"][1] + height)
        for box in boxes.values():
            if overlaps(cell, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)):
                intruders.append(name)
                break
    report.check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} inside) {intruders[:3]}")

    # Pins
    pins = design["pins"]
    signal_pins = {n: p for n, p in pins.items() if n not in SUPPLY_PINS}
    south_east = max(boxes[n][2] for n in banks[:4]) if banks else core[0]
    north_east = max(boxes[n][2] for n in banks[4:]) if banks else core[0]
    def side(pin):
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)
    groups = [
        ("west", lambda n: n.startswith("re_"), None),
        ("north", lambda n: n.startswith(("desc_", "bist_")) or (n.startswith("ring_") and n != "ring_clk"), north_east),
        ("east", lambda n: n.startswith("res_"), None),
        ("south", lambda n: n in ("clk_core", "ring_clk", "test_mode") or n.startswith(("rst_", "scan_")), south_east),
    ]
    grouped = set()
    for edge, member, east_of in groups:
        members = [n for n in signal_pins if member(re.sub(r"\[.*", "", n))]
        grouped.update(members)
        wrong = [n for n in members if signal_pins[n]["at"] is None or side(signal_pins[n]) != edge
                 or (east_of is not None and signal_pins[n]["at"][0] < east_of)]
        where = f" east of the bank row at {east_of:.0f} um" if east_of is not None else ""
        report.check(members and not wrong, f"{len(members)} pins on the {edge} edge{where} {wrong[:3]}")
    report.check(grouped == set(signal_pins), f"every signal pin has its edge {sorted(set(signal_pins) - grouped)[:3]}")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    report.check(settings["signal_layer_top"] == top_layer, f"signals routed up to {settings['signal_layer_top']}, limit {top_layer}")
    report.check(settings["strap_v_layer"] == top_supply, f"supply pins on {settings['strap_v_layer']}, limit {top_supply}")
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    high_pins = [n for n, p in signal_pins.items() if p["layer"] is None or order.index(p["layer"]) > order.index(top_layer)]
    report.check(not high_pins, f"signal pins on {top_layer} or below {high_pins[:3]}")
    high_wires = [layer for layer in design["wire_layers"] if layer in order and order.index(layer) > order.index(top_layer)]
    report.check(not high_wires, f"signal wires on {top_layer} or below {high_wires}")
    supply_layers = set().union(*design["special_layers"].values()) if design["special_layers"] else set()
    above = [layer for layer in supply_layers if layer in order and order.index(layer) > order.index(top_supply)]
    report.check(not above, f"supply grid up to {top_supply} {above}")
    report.check(all(top_supply in pins.get(net, {}).get("layers", []) for net in SUPPLY_PINS),
                 f"VDD and VSS pins on {top_supply}")
    report.check({"Metal1", settings["strap_h_layer"], top_supply} <= supply_layers,
                 f"grid on Metal1, {settings['strap_h_layer']} and {top_supply}")

    # Scan chains
    nets = design["nets"]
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
    def clock_port(net):
        for _ in range(32):
            source = driver(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            master = components[inst]["master"]
            if "gcp" in master:
                net = pin_net.get((inst, "CLK"))
            elif master.startswith(("sg13g2_buf", "sg13g2_inv")):
                net = pin_net.get((inst, "A"))
            else:
                return None
        return None
    def data_source(net):
        for _ in range(8):
            source = driver(net)
            if source is None or source[0] == "PIN":
                return source
            master = components[source[0]]["master"]
            if master.startswith(("sg13g2_buf", "sg13g2_inv")):
                net = pin_net.get((source[0], "A"))
            else:
                return source
        return None

    def scan_loads(net):
        # Follow buffers and inverters that repair put on the chain
        loads, outputs, nets_seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current is None or current in nets_seen:
                continue
            nets_seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        outputs.append(pin)
                elif pin == "SCD":
                    loads.append(inst)
                elif components[inst]["master"].startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")) and pin == "A":
                    todo.append(pin_net.get((inst, "Y" if "inv" in components[inst]["master"] else "X")))
        return loads, outputs

    flops = [name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")]
    plain = [name for name, c in components.items() if re.match(r"sg13g2_df", c["master"])]
    report.check(not plain, f"every flip-flop is a scan flip-flop ({len(plain)} not)")
    domain = {name: clock_port(pin_net.get((name, "CLK"))) for name in flops}
    first_stages = set()
    for name in flops:
        source = data_source(pin_net.get((name, "D")))
        if source is None or source[0] == "PIN":
            continue
        if components[source[0]]["master"].startswith("sg13g2_tie") or (source[0] in domain and domain[source[0]] != domain[name]):
            first_stages.add(name)
    count = int(settings["scan_chain_count"])
    ring_chain = int(settings["scan_ring_chain"])
    seen = set()
    for chain in range(count):
        net = pins.get(f"scan_in[{chain}]", {}).get("net")
        order_of = []
        ended = False
        for _ in range(len(flops) + 1):
            loads, outputs = scan_loads(net)
            if outputs:
                ended = outputs == [f"scan_out[{chain}]"] and not loads
                break
            if len(loads) != 1:
                break
            inst = loads[0]
            order_of.append(inst)
            net = pin_net.get((inst, "Q"))
        clock = settings["scan_ring_clock"] if chain == ring_chain else settings["scan_core_clock"]
        foreign = [n for n in order_of if domain.get(n) != clock]
        report.check(ended and order_of, f"chain {chain}: scan_in[{chain}] to scan_out[{chain}] through {len(order_of)} flip-flops")
        report.check(not foreign, f"chain {chain}: only {clock} flip-flops {foreign[:2]}")
        report.check(not order_of or order_of[-1] not in first_stages, f"chain {chain}: ends on no synchronizer first stage")
        repeated = seen.intersection(order_of)
        report.check(not repeated, f"chain {chain}: shares no flip-flop with another chain")
        seen.update(order_of)
    missing = [n for n in flops if n not in seen]
    report.check(not missing, f"every scan flip-flop is on a chain ({len(missing)} not)")

    print(f"check_floorplan: {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
