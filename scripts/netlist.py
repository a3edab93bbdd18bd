# Flat gate netlist reader and edits

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)", re.S)
STATEMENT = re.compile(r"[^;]*;", re.S)
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
ASSIGN = re.compile(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*;\s*$", re.S)
KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1")


def net_name(text):
    """Return one net's name in a single form, an escaped name keeping its backslash."""
    text = text.strip()
    if text.startswith("\\"):
        escaped, _, rest = text.partition(" ")
        rest = rest.replace(" ", "")
        return f"{escaped} {rest}" if rest else escaped
    return text.replace(" ", "")


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.instances = {}
        self.assigns = []
        self.driver = {}
        self._parse()

    def _parse(self):
        text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), self.text, flags=re.S)
        text = re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)
        header = True
        for match in STATEMENT.finditer(text):
            body = match.group(0)
            if header:
                header = False
                continue
            word = body.split(None, 1)[0] if body.strip() else ""
            if word == "assign":
                parts = ASSIGN.match(body)
                lhs, rhs = net_name(parts.group(1)), net_name(parts.group(2))
                self.assigns.append((lhs, rhs, match.start(), match.end()))
                self.driver[lhs] = ("assign", rhs)
                continue
            if word in KEYWORDS or not word:
                continue
            parts = INSTANCE.match(body)
            if not parts:
                raise ValueError(f"{self.path}: cannot read statement at offset {match.start()}: {body.strip()[:80]}")
            pins = {pin: connection.strip() for pin, connection in PIN.findall(parts.group(3))}
            instance = Instance(parts.group(1), net_name(parts.group(2)), pins, match.start(), match.end())
            self.instances[instance.name] = instance
            for pin, connection in pins.items():
                if pin in OUTPUT_PINS and connection and not connection.startswith("{"):
                    self.driver[net_name(connection)] = (instance.name, pin)

    def scan_flops(self):
        return [inst for inst in self.instances.values() if inst.pins.get("SCD") is not None and "SCE" in inst.pins]

    def trace_chain(self, index):
        """Follow scan_out[index] back to scan_in[index]; return the flip-flops from scan_in on and the inversions."""
        net = f"scan_out[{index}]"
        target = f"scan_in[{index}]"
        flops = []
        inversions = 0
        limit = len(self.instances) + 16
        while net != target:
            if len(flops) > limit:
                raise ValueError(f"chain {index} loops")
            source = self.driver.get(net)
            if source is None:
                raise ValueError(f"chain {index}: net {net} has no driver after {len(flops)} flip-flops")
            name, pin = source
            if name == "assign":
                net = pin
                continue
            instance = self.instances[name]
            if pin in ("X", "Y") and re.match(r"sg13g2_(buf|inv|dlygate)", instance.cell):
                if instance.cell.startswith("sg13g2_inv"):
                    inversions += 1
                net = net_name(instance.pins["A"])
                continue
            if pin in ("Q", "Q_N") and "SCD" in instance.pins:
                if pin == "Q_N":
                    inversions += 1
                flops.append(instance)
                net = net_name(instance.pins["SCD"])
                if not net:
                    raise ValueError(f"chain {index}: scan input of {instance.name} is open after {len(flops)} flip-flops")
                continue
            raise ValueError(f"chain {index}: net {net} comes from {instance.cell} {instance.name} pin {pin}")
        flops.reverse()
        return flops, inversions

    def replace_pin(self, instance, pin, connection):
        """Return the text of an instance with one pin connected anew."""
        body = self.text[instance.start:instance.end]
        pattern = re.compile(r"\.%s\s*\([^()]*\)" % re.escape(pin))
        if not pattern.search(body):
            raise ValueError(f"{instance.name} has no pin {pin}")
        return pattern.sub(f".{pin}({connection})", body, count=1)


def write_edits(netlist, edits, path):
    """Write the netlist with text spans replaced, edits being (start, end, text)."""
    pieces = []
    at = 0
    for start, end, text in sorted(edits):
        if start < at:
            raise ValueError("two edits touch one statement")
        pieces.append(netlist.text[at:start])
        pieces.append(text)
        at = end
    pieces.append(netlist.text[at:])
    with open(path, "w") as out:
        out.write("".join(pieces))


def chains(netlist, count):
    found = []
    for index in range(count):
        flops, inversions = netlist.trace_chain(index)
        found.append((index, flops, inversions))
    return found


def drop_port(netlist, port):
    """Remove an output port: its declaration, its assigns and the pins that drive it."""
    edits = []
    text = netlist.text
    header_end = text.index(";")
    header = text[:header_end]
    new_header = re.sub(r",\s*%s\b(?=\s*[,)])" % re.escape(port), "", header, count=1)
    if new_header == header:
        new_header = re.sub(r"\b%s\s*,\s*" % re.escape(port), "", header, count=1)
    if new_header == header:
        raise ValueError(f"port {port} is not in the module header")
    edits.append((0, header_end, new_header))
    declaration = re.compile(r"\boutput\s*(\[[^\]]*\])?\s*%s\s*;" % re.escape(port))
    match = declaration.search(text, header_end)
    if not match:
        raise ValueError(f"no output declaration of {port}")
    edits.append((match.start(), match.end(), ""))
    bit = re.compile(r"^%s(\[\d+\])?$" % re.escape(port))
    for lhs, rhs, start, end in netlist.assigns:
        if bit.match(lhs):
            edits.append((start, end, ""))
    for instance in netlist.instances.values():
        body = netlist.text[instance.start:instance.end]
        touched = False
        for pin, connection in instance.pins.items():
            if bit.match(net_name(connection)):
                body = re.sub(r"\.%s\s*\([^()]*\)" % pin, f".{pin}()", body, count=1)
                touched = True
        if touched:
            edits.append((instance.start, instance.end, body))
    return edits


def cut_scan(netlist, chain):
    """Open the scan input of the middle flip-flop of a chain."""
    flops, _ = netlist.trace_chain(chain)
    victim = flops[len(flops) // 2]
    print(f"netlist: chain {chain} cut at flip-flop {len(flops) // 2} of {len(flops)}, {victim.name}", flush=True)
    return [(victim.start, victim.end, netlist.replace_pin(victim, "SCD", ""))]


def output_flop(netlist, port):
    net = port
    for _ in range(16):
        source = netlist.driver.get(net)
        if source is None:
            break
        name, pin = source
        if name == "assign":
            net = pin
            continue
        instance = netlist.instances[name]
        if "RESET_B" in instance.pins:
            return instance
        if "A" not in instance.pins:
            break
        net = net_name(instance.pins["A"])
    raise ValueError(f"no flip-flop with a reset drives {port}")


def tie_reset(netlist, port):
    """Tie off the reset of the flip-flop that drives an output."""
    flop = output_flop(netlist, port)
    print(f"netlist: reset of {flop.name}, which drives {port}, tied off", flush=True)
    return [(flop.start, flop.end, netlist.replace_pin(flop, "RESET_B", "1'b1"))]


def stick_output(netlist, port, value):
    """Drive an output from a constant through the buffer ahead of it."""
    source = netlist.driver.get(port)
    if source is None or source[0] == "assign":
        raise ValueError(f"no cell drives {port} directly")
    instance = netlist.instances[source[0]]
    if "A" not in instance.pins:
        raise ValueError(f"{instance.cell} {instance.name} ahead of {port} has no input A")
    print(f"netlist: {port} stuck at {value} through {instance.cell} {instance.name}", flush=True)
    return [(instance.start, instance.end, netlist.replace_pin(instance, "A", f"1'b{value}"))]


def drop_spares(netlist):
    """Take out the spare cells that nothing uses.

    A spare gate is unused when its output is open. An unused spare flip-flop has its data input on a tie cell,
    and its output reaches only the next scan input, so it is replaced by a constant 0 on that net, which is exact
    while scan_en holds the scan inputs off.
    """
    edits = []
    gates = 0
    flops = 0
    for instance in netlist.instances.values():
        if not instance.name.lstrip("\\").startswith("spare_"):
            continue
        outputs = {pin: net_name(connection) for pin, connection in instance.pins.items() if pin in OUTPUT_PINS}
        if "SCD" in instance.pins:
            data = netlist.driver.get(net_name(instance.pins.get("D", "")))
            tied = data is not None and data[0] != "assign" and netlist.instances[data[0]].cell.startswith("sg13g2_tie")
            if not tied:
                continue
            text = "".join(f"assign {net} = 1'b0;\n" for net in outputs.values() if net)
            edits.append((instance.start, instance.end, text))
            flops += 1
        elif not any(outputs.values()):
            edits.append((instance.start, instance.end, ""))
            gates += 1
    print(f"netlist: {gates} unused spare gates and {flops} unused spare flip-flops taken out", flush=True)
    return edits


def main():
    parser = argparse.ArgumentParser(description="Read and edit a flat gate netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("chains", help="list the scan chains")
    command.add_argument("netlist")
    command.add_argument("--count", type=int, default=8)
    command = commands.add_parser("copy", help="copy the netlist with edits")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--drop-port", action="append", default=[], metavar="PORT", help="remove an output port")
    command.add_argument("--cut-scan", type=int, action="append", default=[], metavar="CHAIN",
                         help="open the scan input in the middle of a chain")
    command.add_argument("--tie-reset", action="append", default=[], metavar="PORT",
                         help="tie off the reset of the flip-flop that drives an output")
    command.add_argument("--drop-spares", action="store_true", help="take out the spare cells that nothing uses")
    command.add_argument("--stick-output", action="append", default=[], metavar="PORT=VALUE",
                         help="drive an output from a constant through its buffer")
    arguments = parser.parse_args()

    print(f"netlist: reading {arguments.netlist}", flush=True)
    netlist = Netlist(arguments.netlist)
    print(f"netlist: {len(netlist.instances)} instances", flush=True)
    if arguments.command == "chains":
        for index, flops, inversions in chains(netlist, arguments.count):
            print(f"chain {index} {len(flops)} {flops[0].name} {flops[-1].name} inversions {inversions}")
        return 0
    edits = []
    for port in arguments.drop_port:
        edits += drop_port(netlist, port)
    for chain in arguments.cut_scan:
        edits += cut_scan(netlist, chain)
    for port in arguments.tie_reset:
        edits += tie_reset(netlist, port)
    for setting in arguments.stick_output:
        port, value = setting.split("=")
        edits += stick_output(netlist, port, value)
    if arguments.drop_spares:
        edits += drop_spares(netlist)
    write_edits(netlist, edits, arguments.output)
    print(f"netlist: {arguments.output} written", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"netlist: FAIL {error}")
        sys.exit(1)
