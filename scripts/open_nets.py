#!/usr/bin/env python3
# Nets that sign-off's extraction left open

import re
import sys


def main():
    if len(sys.argv) != 2:
        print("open_nets: usage: open_nets.py PARASITICS_LOG", file=sys.stderr)
        return 2
    nets = set()
    failed_checks = []
    other = []
    for line in open(sys.argv[1]):
        text = line.strip()
        if re.match(r"^FAIL\s+\S+", text):
            failed_checks.append(text.split()[1])
        match = re.match(r"^fail \S+: \d+ of \d+ loaded nets have no or partial parasitics \(unrouted or open\?\): (.+)$", text)
        if match:
            nets.update(name.strip() for name in match.group(1).split(","))
        elif text.startswith("fail "):
            other.append(text)

    # Only open nets in the parasitics check may pass on to the ECO
    if failed_checks != ["parasitics"] or other or not nets:
        print(f"open_nets: FAIL, checks {failed_checks} failed with {len(other)} other items and {len(nets)} open nets",
              file=sys.stderr)
        for text in other:
            print(f"open_nets:   {text}", file=sys.stderr)
        return 1
    print("\n".join(sorted(nets)))
    print(f"open_nets: {len(nets)} nets open in the extraction, routed again by the ECO: {' '.join(sorted(nets))}",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
