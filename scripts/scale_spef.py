#!/usr/bin/env python3
"""Scale the wire capacitance of a SPEF file, some nets left as they are."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--keep", help="nets left unscaled, one a line")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    keep_names = set()
    if args.keep:
        with open(args.keep) as names:
            keep_names = {line.strip() for line in names if line.strip()}

    # Copy the file, scaling each net's total and capacitances unless the net is kept
    kept = set()
    scaled = 0
    factor = args.scale
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                words = line.split()
                factor = 1.0 if words[1] in kept else args.scale
                scaled += factor != 1.0
                line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*END", "*CONN")):
                section = "net"
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[1].replace("\\", "") in keep_names:
                    kept.add(words[0])
            elif section == "cap" and line.strip():
                words = line.split()
                if len(words) not in (3, 4):
                    sys.exit(f"scale: FAIL, unread capacitance line: {line.strip()}")
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            target.write(line)

    missing = len(keep_names) - len(kept)
    print(f"scale: {scaled} nets scaled by {args.scale}, {len(kept)} kept as they are"
          + (f", {missing} listed nets not found" if missing else ""))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
