# Scan flush of a netlist

import argparse
import os
import sys

import gate_sim
import netlist as gates

BENCH = "tb/scan_flush_tb.sv"


def read_report(path):
    """Read the chain lengths that the stitching wrote."""
    lengths = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0] == "chain":
            lengths[int(words[1])] = int(words[2])
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", default="build/flow/final/final.v")
    parser.add_argument("--out", default="build/checks/scan_flush")
    parser.add_argument("--simulator", required=True, help="simulator command line, given a file list after -f")
    parser.add_argument("--expect", help="chain report of the stitching, whose lengths must match")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--break", dest="cut", type=int, metavar="CHAIN",
                        help="simulate a copy of the netlist with this chain cut in the middle")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    failures = 0

    # Trace the chains in the netlist
    print(f"scan flush: reading {arguments.netlist}", flush=True)
    netlist = gates.Netlist(arguments.netlist)
    found = gates.chains(netlist, arguments.chains)
    on_chains = 0
    for index, flops, inversions in found:
        on_chains += len(flops)
        print(f"scan flush: chain {index} has {len(flops)} flip-flops, {inversions} inversions, "
              f"from {flops[0].name} to {flops[-1].name}", flush=True)

    # Check that every scan flip-flop is on a chain
    scan_flops = len(netlist.scan_flops())
    if on_chains == scan_flops:
        print(f"scan flush: all {scan_flops} scan flip-flops are on the chains PASS", flush=True)
    else:
        print(f"scan flush: {scan_flops - on_chains} of {scan_flops} scan flip-flops are on no chain FAIL", flush=True)
        failures += 1

    # Compare with the stitching report
    if arguments.expect:
        expected = read_report(arguments.expect)
        for index, flops, _ in found:
            if expected.get(index) == len(flops):
                print(f"scan flush: chain {index} length {len(flops)} as in {arguments.expect} PASS", flush=True)
            else:
                print(f"scan flush: chain {index} length {len(flops)}, {arguments.expect} gives {expected.get(index)} FAIL",
                      flush=True)
                failures += 1

    # Cut a chain in a copy when asked
    simulated = arguments.netlist
    if arguments.cut is not None:
        simulated = os.path.join(arguments.out, f"netlist_cut_{arguments.cut}.v")
        gates.write_edits(netlist, gates.cut_scan(netlist, arguments.cut), simulated)
        print(f"scan flush: simulating {simulated}, which has chain {arguments.cut} cut", flush=True)

    # Shift the pattern in the simulator
    plusargs = []
    for index, flops, inversions in found:
        plusargs.append((f"chain{index}_length", len(flops)))
        plusargs.append((f"chain{index}_inverted", inversions % 2))
    file_list = os.path.join(arguments.out, "files.f")
    gate_sim.write_file_list(file_list, simulated, BENCH, plusargs)
    if not gate_sim.run(arguments.simulator, file_list, os.path.join(arguments.out, "simulation.log"),
                        arguments.timeout, "scan flush: bench PASS", "scan flush"):
        failures += 1

    print("SCAN FLUSH " + ("PASS" if failures == 0 else "FAIL"), flush=True)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"scan flush: FAIL {error}")
        print("SCAN FLUSH FAIL")
        sys.exit(1)
