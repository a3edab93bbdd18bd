# PUCCH detector

`pucch_detector` is the LTE PUCCH format 1/1a/1b/2 detector of a four-antenna
small-cell uplink, in IHP SG13G2 at 122.88 MHz. It stores each slot of the
PUCCH region in double-buffered grid banks, derotates and transforms every
PRB-symbol in a correlator lane, despreads the cover codes into per-antenna
correlation stores, and combines the four antennas into ACK/NACK/DTX
decisions and maximum-likelihood (20,A) Reed-Muller words. It has 14 SRAMs,
one correlator lane (LANES = 1) and about 56,000 cells before scan, tree and
repair (82,000 instances routed, 12,400 of them tie cells).

![Routed layout](doc/images/routed.png)

**Status: not signed off.** Revision A is routed to GDS and has had a whole
sign-off run (run 08), whose misses are listed in `signoff/pending`: setup
at the slow corner misses by 0.120 ns on three endpoints, 40 pins exceed the
1.0 ns transition limit and one SRAM output its load limit in sign-off's
extraction, four register clock pins exceed 150 ps at the typical corner,
the proof of the routed netlist against the RTL gave no answer, and
sign-off's register comparison with the RTL, re-run with the lane's joined
pipeline registers listed, had not finished (the placed netlist is proved
equal to the RTL in CI).
Revision B is not started; its forecast is in the specification. The RTL is
frozen. The layout of run 08 was built from commit 684ac6e, and the RTL,
constraints and flow are unchanged since then. Figures come from the runs
named in the last column and described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per PRB-slot | 336 with one lane (168 with two, locked) | 336 | bench `workload` |
| Format 1 latency, cycles | 2,500 with one lane (1,300 with two, locked) | 2,322 | bench `workload` |
| Setup WNS at slow, 0.25 ns uncertainty, 5 % OCV | 0 ns | -0.120 ns (sign-off), +0.072 ns (flow) | run 08 |
| Hold at slow and fast, 40 ps uncertainty | 0 ns | met in every mode and corner (sign-off) | run 08 |
| SRAM input hold at fast (revision B reserve) | 60 ps plus margin | 159 ps (flow) | run 08 |
| Max transition on core nets | 1.0 ns | 40 pins over at slow, worst 1.547 ns (sign-off) | run 08 |
| Static IR drop per rail, fed at the TopMetal1 pins | 3 % (shared with the chip's grid) | 0.054 % (sign-off ir) | run 08 |
| Power at the workload (typical corner) | | 63.9 mW (sign-off power) | run 08 |
| Utilization, cell and macro area over core | 56 % | 54.5 % | run 08, `make measure` |
| Outline | 1.5:1, long side east-west | die 2,618.40 x 1,753.92 um | run 08 |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1 | run 08 |
| Router DRC, antennas, DRC (main rules), LVS | 0 | 0, 0, 0, clean (sign-off) | run 08 |
| Scan chains | 8, flushed | 7 x 1,762 to 1,763 and 262 flip-flops, flush passes | run 08, `make scan-flush` |
| RTL lines and branches covered | 90 % | 97.2 %, 93.3 % | CI |
| Mutants caught, all and control | 85 %, 70 % | 100 %, 80 % | CI |
| B: ECO size, hold cells, utilization (forecast) | 4 %, 10 %, 56 % | about 8 instances, 1.6 %, 54.5 % | run 08, `make forecast` |

## Using it

You need the IHP SG13G2 kit in `$PDK_ROOT`, the flow scripts' platform in
`$FLOW_HOME`, the installed `signoff` command, Python 3 with NumPy,
Verilator, KLayout, OpenROAD, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, which also says which tool
runs each step.

    make layout          # synthesis, floorplan, placement, tree, routing, GDS
    make ci              # the test command: the steps that CI runs
    make signoff         # layout, the sign-off command and the project's own checks

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-check, compares freshly generated bench cases with the committed ones,
runs `signoff` on the lock, design, bench, mutants and coverage, places the
design, checks its constraints, floorplan and scan chains, proves the placed
netlist equal to the RTL, and runs the early sign-off on the placed DEF.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, review table, fixed-point study |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench and the netlist benches |
| `model/` | bit-exact reference model and bench case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, grid, scan, placement, tree, routing and GDS scripts |
| `scripts/` | floorplan, scan and netlist checks; CI and sign-off steps |
| `tools/` | tool command lines, the synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
