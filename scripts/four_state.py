# Reset of a netlist from unknown state

import argparse
import os
import sys

import gate_sim
import netlist as gates

BENCH = "tb/four_state_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from unknown state and check its control outputs")
    parser.add_argument("--netlist", default="build/flow/final/final.v")
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--simulator", required=True, help="simulator command line, given a file list after -f")
    parser.add_argument("--break", dest="port", metavar="PORT",
                        help="simulate a copy of the netlist with the reset of this output's flip-flop tied off")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Tie off a reset in a copy when asked
    simulated = arguments.netlist
    if not os.path.isfile(simulated):
        raise FileNotFoundError(f"netlist {simulated} is missing")
    if arguments.port:
        print(f"four state: reading {arguments.netlist}", flush=True)
        netlist = gates.Netlist(arguments.netlist)
        simulated = os.path.join(arguments.out, f"netlist_{arguments.port}_unreset.v")
        gates.write_edits(netlist, gates.tie_reset(netlist, arguments.port), simulated)
        print(f"four state: simulating {simulated}, where {arguments.port} has no reset", flush=True)

    # Reset and run in the simulator
    file_list = os.path.join(arguments.out, "files.f")
    gate_sim.write_file_list(file_list, simulated, BENCH, [])
    passed = gate_sim.run(arguments.simulator, file_list, os.path.join(arguments.out, "simulation.log"),
                          arguments.timeout, "four state: bench PASS", "four state")
    print("FOUR STATE " + ("PASS" if passed else "FAIL"), flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"four state: FAIL {error}")
        print("FOUR STATE FAIL")
        sys.exit(1)
