# Flow against sign-off timing table

import argparse
import json
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"


class Failure(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as channel:
        return channel.read().splitlines()


def read_flow_log(path, lines=None):
    """Figures of the last timing report in a flow stage's log."""
    lines = read_lines(path) if lines is None else lines

    # Find the stage and check that it ran to its end
    stage = None
    for line in lines:
        match = re.match(r"^([a-z]+): (?:done after|saved \S+ after) [0-9]+ s$", line)
        if match:
            stage = match.group(1)
    if stage is None:
        raise Failure(f"{path} has no line that ends a stage (done after or saved after)")

    # Take the last setup line and the hold lines of the same report
    setup = [(index, match) for index, line in enumerate(lines)
             for match in [re.match(rf"^({stage}(?:: [\w ]+)?): setup WNS {NUMBER} ns, TNS {NUMBER} ns at slow$", line)] if match]
    if not setup:
        raise Failure(f"{path} has no '{stage}...: setup WNS' line")
    index, match = setup[-1]
    label = match.group(1)
    figures = {"label": label, "setup_wns": float(match.group(2)), "setup_tns": float(match.group(3))}
    for line in lines[index + 1:]:
        match = re.match(rf"^{re.escape(label)}: hold WNS {NUMBER} ns, TNS {NUMBER} ns at (slow|fast), SRAM inputs {NUMBER} ns$", line)
        if match:
            figures.setdefault(f"hold_wns_{match.group(3)}", float(match.group(1)))
    for corner in ("slow", "fast"):
        if f"hold_wns_{corner}" not in figures:
            raise Failure(f"{path} has no '{label}: hold WNS ... at {corner}' line after its setup line")

    # Count the slew violations each corner, or over the session's corners together
    # The stages before the ECO time slow and fast in one session and count a pin once over both corners.
    for line in lines:
        match = re.match(rf"^{re.escape(label)}: ([0-9]+) slew, [0-9]+ capacitance and [0-9]+ fanout violations at (slow|typ|fast)$", line)
        if match:
            figures[f"slew_{match.group(2)}"] = int(match.group(1))
        match = re.match(rf"^{stage}: ([0-9]+) max slew violations$", line)
        if match:
            figures["slew_sessions"] = int(match.group(1))
    per_corner = [corner for corner in CORNERS if f"slew_{corner}" in figures]
    if per_corner and len(per_corner) != len(CORNERS):
        raise Failure(f"{path} counts slew violations at {', '.join(per_corner)} only")
    return figures


def signoff_corner(names, role, path):
    """Sign-off's name of a corner, such as slow_1p08V_125C for slow."""
    found = sorted({name for name in names if name.startswith(role + "_")})
    if len(found) != 1:
        raise Failure(f"{path} has {len(found)} corners named {role}_*, not one")
    return found[0]


def signoff_endpoint_slacks(folder, mode, corner):
    """Each endpoint's worst slack of the max and of the min checks, from the timer's facts."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    worst = {"max": {}, "min": {}}
    for line in read_lines(path):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6 or fields[1] not in worst:
            raise Failure(f"{path} has an unread slack line: {line}")
        try:
            slack = float(fields[4])
        except ValueError:
            raise Failure(f"{path} has an unread slack line: {line}")
        endpoint = fields[5]
        worst[fields[1]][endpoint] = min(slack, worst[fields[1]].get(endpoint, slack))
    if not worst["max"] or not worst["min"]:
        raise Failure(f"{path} has no slack lines")
    return worst


def read_signoff(path):
    """Figures of a sign-off run's slack and electrical checks in the main mode."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as channel:
        try:
            report = json.load(channel)
        except json.JSONDecodeError as error:
            raise Failure(f"{path} is not JSON: {error}")
    checks = report.get("checks", {})
    for name in ("slack", "electrical"):
        if name not in checks:
            raise Failure(f"{path} has no {name} check; run sign-off with --only slack,electrical")
    items = {item.get("name"): item for check in ("slack", "electrical") for item in checks[check].get("items", [])}
    figures = report.get("figures", {})
    mode = "func"
    folder = os.path.dirname(path)
    names = [name.split("/")[2] for name in items if name.count("/") == 2]
    result = {"layout": ", ".join(name for name in report.get("inputs", {}) if name.endswith(".def")) or "unnamed"}

    for role in CORNERS:
        corner = signoff_corner(names, role, path)

        # Take the worst slacks and check them against the endpoints' own
        slacks = signoff_endpoint_slacks(folder, mode, corner)
        for kind, side in (("setup", "max"), ("hold", "min")):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key not in figures:
                raise Failure(f"{path} has no figure {key}")
            worst = float(figures[key])
            if abs(worst - min(slacks[side].values())) > 1e-4:
                raise Failure(f"{key} {worst} is not the worst endpoint slack of {corner} in the run's facts")
            result[f"{kind}_wns_{role}"] = worst
            result[f"{kind}_tns_{role}"] = sum(min(slack, 0.0) for slack in slacks[side].values())
            item = items.get(f"{kind}/{mode}/{corner}")
            if item is None:
                raise Failure(f"{path} has no item {kind}/{mode}/{corner}")
            result[f"{kind}_path_{role}"] = item.get("text", "")

        # Count the slew pins over the limit
        item = items.get(f"slew/{mode}/{corner}")
        match = re.match(r"^([0-9]+) pins over", (item or {}).get("text", ""))
        if not match:
            raise Failure(f"{path} has no count in item slew/{mode}/{corner}")
        result[f"slew_{role}"] = int(match.group(1))
    return result


def cell(value, digits):
    if value is None:
        return "not reported"
    if isinstance(value, str):
        return value
    return f"{value:.{digits}f}" if digits else str(value)


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Flow against sign-off timing table")
    parser.add_argument("--flow", action="append", required=True, help="a flow stage's log, once a column")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run with slack and electrical")
    parser.add_argument("--break", dest="broken", action="store_true", help="drop the hold lines of the first log, to see the table fail")
    arguments = parser.parse_args()

    # Read every figure before printing any
    try:
        columns = []
        for number, path in enumerate(arguments.flow):
            lines = read_lines(path)
            if arguments.broken and number == 0:
                lines = [line for line in lines if " hold WNS " not in line]
            columns.append((path, read_flow_log(path, lines)))
        signoff = read_signoff(arguments.signoff)
    except Failure as failure:
        print(f"correlation: FAIL, {failure}")
        return 1

    # Give the stages before the ECO their one count over slow and fast
    def slew(figures, corner):
        if f"slew_{corner}" in figures:
            return str(figures[f"slew_{corner}"])
        if "slew_sessions" in figures:
            return "not timed" if corner == "typ" else f"{figures['slew_sessions']} (slow and fast)"
        return "not reported"

    rows = [
        ("Setup WNS at slow (ns)", "setup_wns", 3),
        ("Setup TNS at slow (ns)", "setup_tns", 3),
        ("Hold WNS at slow (ns)", "hold_wns_slow", 3),
        ("Hold WNS at fast (ns)", "hold_wns_fast", 3),
    ]
    header = ["Figure"] + [figures["label"] for path, figures in columns] + ["Sign-off", f"{columns[-1][1]['label']} less sign-off"]
    table = []
    for title, key, digits in rows:
        signoff_key = {"setup_wns": "setup_wns_slow", "setup_tns": "setup_tns_slow"}.get(key, key)
        last = columns[-1][1][key] - signoff[signoff_key]
        table.append([title] + [cell(figures[key], digits) for path, figures in columns]
                     + [cell(signoff[signoff_key], digits), f"{last:+.3f}"])
    for corner in CORNERS:
        values = [slew(figures, corner) for path, figures in columns]
        last = columns[-1][1].get(f"slew_{corner}")
        difference = f"{last - signoff[f'slew_{corner}']:+d}" if last is not None else "none"
        table.append([f"Slew pins over the limit at {corner}"] + values + [str(signoff[f"slew_{corner}"]), difference])

    print("Flow against sign-off")
    print("=====================")
    print()
    print("Each flow column is the last timing report of a stage's log, on that stage's own layout and extraction:")
    print()
    for path, figures in columns:
        print(f"- {figures['label']}: {path}")
    print(f"- Sign-off: {arguments.signoff}, mode func, on {signoff['layout']}")
    print()
    print(rst_table(header, table))
    print()
    print("Sign-off's worst paths:")
    print()
    for key, title in (("setup_path_slow", "setup at slow"), ("hold_path_slow", "hold at slow"), ("hold_path_fast", "hold at fast")):
        print(f"- {title}: {signoff[key]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
