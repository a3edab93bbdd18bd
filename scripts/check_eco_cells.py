# Cells and connections of a metal-only ECO against its start layout

import argparse
import glob
import os
import re
import sys
import time

SPARE = re.compile(r"^spare_(\d{4})_([a-z0-9]+)_(\d+)$")
KINDS = ("and2", "nand2", "nor2", "inv", "buf", "mux2", "a21oi", "o21ai", "xor2", "sdff")
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

# Names printed for each finding
SHOWN = 5


def read_directions(paths):
    """{master: {pin: direction}} from LEF views."""
    directions = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif master and words[:2] == ["END", master]:
                master = pin = None
    return directions


def read_def(path):
    """Components {name: (master, x, y, orientation, status)}, ports {name: direction} and nets {net: [(instance, pin)]}."""
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    net = None
    in_connections = False
    for line in open(path):
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
            continue

        # Components and ports, one statement up to its semicolon
        if section in ("COMPONENTS", "PINS"):
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if section == "PINS":
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                ports[words[1]] = direction.group(1) if direction else "INOUT"
                continue
            placed = PLACEMENT.search(text)
            if words[0] != "-" or len(words) < 3 or not placed:
                raise ValueError(f"{path}: unplaced or unread component: {text[:100]}")
            components[words[1]] = (words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4), placed.group(1))
            continue

        # Connections of a net, up to its first property
        if stripped.startswith("- "):
            net = stripped.split()[1]
            nets[net] = []
            in_connections = True
            stripped = stripped[2 + len(net):]
        if in_connections:
            head = stripped.split(" + ")[0] if not stripped.startswith("+") else ""
            nets[net].extend(CONNECTION.findall(head))
            if stripped.startswith("+") or " + " in stripped or stripped.endswith(";"):
                in_connections = False
    if not components or not nets:
        raise ValueError(f"{path} has no COMPONENTS or no NETS section")
    return components, ports, nets


def graph(components, ports, nets, directions):
    """Drivers of each load pin and loads of each driver pin, by pin, whatever the nets are named."""
    drivers = {}
    loads = {}
    net_of = {}
    unknown = set()
    for net, pins in nets.items():
        sources = []
        sinks = []
        for instance, pin in pins:
            if instance == "PIN":
                # An input port drives its net, an output port is a load
                direction = ports.get(pin, "INOUT")
                role = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, "INOUT")
            else:
                master = components.get(instance, (None,))[0]
                role = directions.get(master, {}).get(pin)
                if role is None:
                    unknown.add(f"{instance}/{pin} ({master})")
                    continue
            net_of[(instance, pin)] = net
            if role in ("OUTPUT", "INOUT"):
                sources.append((instance, pin))
            if role in ("INPUT", "INOUT"):
                sinks.append((instance, pin))
        for sink in sinks:
            drivers[sink] = frozenset(source for source in sources if source != sink)
        for source in sources:
            loads[source] = frozenset(sink for sink in sinks if sink != source)
    return drivers, loads, net_of, unknown


def is_spare(name):
    return name.startswith("spare_")


def shown(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def main():
    parser = argparse.ArgumentParser(description="Check that a metal-only ECO kept every cell and rewired only spares")
    parser.add_argument("--start", required=True, help="final DEF of the start layout")
    parser.add_argument("--final", required=True, help="final DEF of the revision")
    parser.add_argument("--break", dest="broken", choices=("move", "driver"),
                        help="spoil the revision as read (move one cell, or rewire one register input), so that the check must fail")
    args = parser.parse_args()
    started = time.time()
    failures = 0

    def check(ok, text):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        failures += not ok

    # Read the pin directions of every master
    lef_files = [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")]
    lef_files += sorted(glob.glob(os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")))
    for path in lef_files[:1] + [args.start, args.final]:
        if not os.path.isfile(path):
            print(f"FAIL check eco cells: {path} is missing")
            return 1
    directions = read_directions(lef_files)

    # Read both layouts
    print(f"check eco cells: reading {args.start}", flush=True)
    start, start_ports, start_nets = read_def(args.start)
    print(f"check eco cells: reading {args.final}", flush=True)
    final, final_ports, final_nets = read_def(args.final)
    print(f"check eco cells: {len(start)} and {len(final)} components, {len(start_nets)} and {len(final_nets)} nets, "
          f"read in {time.time() - started:.0f} s", flush=True)
    masters = {one[0] for one in list(start.values()) + list(final.values())}
    unviewed = sorted(masters - directions.keys())
    if unviewed:
        print(f"FAIL check eco cells: masters without a LEF view: {shown(unviewed)}")
        return 1

    # Take a spare that keeps its master, place and orientation under a register's name as renamed
    # The ECO names each spare flip-flop that it uses after the register that it now holds, which changes no mask.
    places = {}
    for name, one in start.items():
        if is_spare(name):
            places[one[:4]] = name
    renamed = {}
    for name in sorted(final.keys() - start.keys()):
        spare = places.get(final[name][:4])
        if spare and spare not in final:
            renamed[name] = spare
    for name, spare in renamed.items():
        final[spare] = final.pop(name)
        for pins in final_nets.values():
            for index, pin in enumerate(pins):
                if pin[0] == name:
                    pins[index] = (spare, pin[1])
    print(f"check eco cells: {len(renamed)} spares renamed after the registers that they hold"
          + (f", {shown(f'{spare} as {name}' for name, spare in renamed.items())}" if renamed else ""), flush=True)

    # Spoil the revision as read when asked
    if args.broken == "move":
        name = min(name for name, one in final.items() if not is_spare(name) and "_fill_" not in one[0])
        master, x, y, orientation, status = final[name]
        final[name] = (master, x + 480, y, orientation, status)
        print(f"check eco cells: revision spoiled, {name} moved 0.48 um east", flush=True)
    elif args.broken == "driver":
        # Move one register's D pin onto the net of another register's output
        flops = sorted(name for name, one in final.items() if not is_spare(name) and "dfrbp" in one[0])
        first, second = flops[0], flops[1]
        target = next(net for net, pins in final_nets.items() if (second, "Q") in pins)
        for pins in final_nets.values():
            if (first, "D") in pins:
                pins.remove((first, "D"))
        final_nets[target].append((first, "D"))
        print(f"check eco cells: revision spoiled, {first}/D moved onto {second}/Q's net {target}", flush=True)

    # Compare every component, fill cells too
    added = sorted(final.keys() - start.keys())
    removed = sorted(start.keys() - final.keys())
    kept = start.keys() & final.keys()
    resized = sorted(name for name in kept if final[name][0] != start[name][0])
    moved = sorted(name for name in kept if final[name][0] == start[name][0] and final[name][1:3] != start[name][1:3])
    turned = sorted(name for name in kept if final[name][0] == start[name][0] and final[name][1:3] == start[name][1:3]
                    and final[name][3] != start[name][3])
    restated = sorted(name for name in kept if final[name][:4] == start[name][:4] and final[name][4] != start[name][4])
    for word, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved), ("reoriented", turned)):
        check(not names, f"{word}: {len(names)} components" + (f", {shown(names)}" if names else ""))
    if restated:
        print(f"check eco cells: note: {len(restated)} components changed only their placement status, {shown(restated)}")

    # Trace every pin's drivers and loads in both layouts
    start_drivers, start_loads, start_net_of, start_unknown = graph(start, start_ports, start_nets, directions)
    final_drivers, final_loads, final_net_of, final_unknown = graph(final, final_ports, final_nets, directions)
    unknown = start_unknown | final_unknown
    check(not unknown, f"pins: {len(unknown)} connected pins without a direction in the LEF views"
          + (f", {shown(unknown)}" if unknown else ""))

    # Sort each changed pin by its cell and role
    used = {}
    rewired_loads = {}
    taps = {}
    ties = {}
    outside = []
    new_roles = []
    opened = []
    for pin in sorted(start_drivers.keys() | final_drivers.keys()):
        before, after = start_drivers.get(pin), final_drivers.get(pin)
        if before == after:
            continue
        instance = pin[0]
        if is_spare(instance):
            used.setdefault(instance, set()).add(pin[1])
        elif after is None:
            opened.append(f"{instance}/{pin[1]}")
        elif after and all(is_spare(source[0]) for source in after):
            rewired_loads.setdefault(instance, set()).add(pin[1])
        else:
            outside.append(f"{instance}/{pin[1]} now on {final_net_of.get(pin)}")
    for pin in sorted(start_loads.keys() | final_loads.keys()):
        before, after = start_loads.get(pin, frozenset()), final_loads.get(pin, frozenset())
        if before == after and (pin in start_net_of) == (pin in final_net_of):
            continue
        instance = pin[0]
        if is_spare(instance):
            used.setdefault(instance, set()).add(pin[1])
            continue
        gained = sorted(f"{sink[0]}/{sink[1]}" for sink in after - before if not is_spare(sink[0]))
        if gained:
            new_roles.append(f"{instance}/{pin[1]} now drives {shown(gained)}")
        elif instance != "PIN" and final.get(instance, ("",))[0] in TIE_MASTERS:
            ties.setdefault(instance, set()).add(pin[1])
        else:
            taps.setdefault(instance, set()).add(pin[1])

    # Non-spare cells may only have loads moved onto the patch, or lose loads to it
    check(not new_roles, f"drivers: {len(new_roles)} non-spare outputs drive loads that they did not drive before"
          + (f", {shown(new_roles)}" if new_roles else ""))
    check(not outside, f"loads: {len(outside)} non-spare inputs moved to a net that no spare drives"
          + (f", {shown(outside)}" if outside else ""))
    check(not opened, f"open: {len(opened)} non-spare inputs left unconnected" + (f", {shown(opened)}" if opened else ""))
    for word, cells in (("non-spare cells with inputs now driven by the patch", rewired_loads),
                        ("non-spare cells whose outputs feed the patch or lost loads to it", taps),
                        ("tie cells whose loads dropped", ties)):
        print(f"check eco cells: {len(cells)} {word}" + (f", {shown(cells)}" if cells else ""))

    # Count the spares used and left of each kind
    spares = {}
    for name, one in start.items():
        match = SPARE.match(name)
        if is_spare(name):
            spares.setdefault(match.group(2) if match else "other", []).append(name)
    check(bool(spares), f"spares: {sum(len(names) for names in spares.values())} spare cells in the start layout")
    total_used = 0
    for kind in list(KINDS) + sorted(spares.keys() - set(KINDS)):
        names = spares.get(kind, [])
        taken = [name for name in names if name in used]
        total_used += len(taken)
        print(f"check eco cells: spares {kind}: {len(taken)} used, {len(names) - len(taken)} of {len(names)} left")
    print(f"check eco cells: {total_used} spares used of {sum(len(names) for names in spares.values())}")
    print(f"check eco cells: {time.time() - started:.0f} s in all")
    print("CHECK ECO CELLS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, StopIteration, IndexError) as error:
        print(f"FAIL check eco cells: {error!r}")
        print("CHECK ECO CELLS FAIL")
        sys.exit(1)
