#!/usr/bin/env python3
# Cells per unit of a synthesized netlist

import argparse
import re
import sys

UNITS = [
    ("Correlator lanes", [r"g_lane\["]),
    ("Channel estimator, combiner, detector and RM decoder", [r"u_mrc_detect\."]),
    ("Memory wrappers with capture registers", [r"g_antenna\[", r"u_desc_table\.u_sram\.", r"u_result_buffer\.u_sram\."]),
    ("Descriptor table and result buffer", [r"u_desc_table\.", r"u_result_buffer\."]),
    ("Input writer, ring, BIST access, resets and clock gates",
     [r"u_re_writer\.", r"u_cfg_ring\.", r"u_bist_mux\.", r"u_reset_", r"g_lane_reset\[", r"u_gate", r"u_clock_gate"]),
    ("Sequencer, cyclic-shift generator and top", [r"u_sequencer\.", r"u_cs_hopping\.", r"[^.]*$"]),
]


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each unit in a flat synthesized netlist")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    columns = []
    for path in args.netlists:
        counts = {name: 0 for name, _ in UNITS}
        total = 0
        for line in open(path):
            match = re.match(r"\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(", line)
            if not match:
                continue
            instance = match.group(2)
            total += 1
            for name, patterns in UNITS:
                if any(re.match(pattern, instance) for pattern in patterns):
                    counts[name] += 1
                    break
            else:
                print(f"cells_by_unit: FAIL, {instance} belongs to no unit", file=sys.stderr)
                return 1
        if total == 0:
            print(f"cells_by_unit: FAIL, no cell found in {path}", file=sys.stderr)
            return 1
        counts["Total"] = total
        columns.append(counts)

    print("unit | " + " | ".join(args.netlists))
    for name in [name for name, _ in UNITS] + ["Total"]:
        print(f"{name} | " + " | ".join(f"{column[name]:,}" for column in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
