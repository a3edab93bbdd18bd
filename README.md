# PUCCH detector

`pucch_detector` is the LTE PUCCH format 1/1a/1b/2 detector of a four-antenna
small-cell uplink, in IHP SG13G2 at 122.88 MHz. It stores each slot of the
PUCCH region in double-buffered grid banks, derotates and transforms every
PRB-symbol in a correlator lane, despreads the cover codes into per-antenna
correlation stores, and combines the four antennas into ACK/NACK/DTX
decisions and maximum-likelihood (20,A) Reed-Muller words, descrambled with
each user's sequence. It has 14 SRAMs, one correlator lane (LANES = 1) and
about 58,000 cells before scan, tree and repair (87,000 instances routed,
13,400 of them tie cells).

![Routed layout](doc/images/routed.png)

**Status: not signed off.** Revision A is routed to GDS and its whole
sign-off run (run 12) passed 28 checks and failed nothing but the goals,
then locked at the two-lane figures. The limits now give the one-lane goals
(336 and 2,500 cycles, met at 336 and 2,321) and the frozen outline as a
goal; no whole sign-off run has been made against them yet, so nothing is
signed off. Revision B is not started; its forecast is in the
specification. Figures in the table come from the runs named in its last
column, described in `runs/`; run 12 is the layout that `make layout` builds
from commit bc37f67 (no later commit changes its inputs), and the sign-off
excerpts are in `runs/12-port-register-clocks.rst`.

The RTL has changed since the freeze of run 07 for the six cases of the
second review of the plan (review findings R19 to R24 in the review table):
format 2 descrambling, phase-aligned windows for delayed users, descriptor
pages tied to slot numbers, a configured number of PUCCH PRBs and an input
time-out, and for a hang of back-to-back short slots found by a probe of the
bench. Each change names its reason in its commit, and the RTL of run 11 is
frozen again.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per PRB-slot | 336 | 336 | bench `workload` |
| Format 1 latency, cycles | 2,500 | 2,321 | bench `workload` |
| Setup WNS at slow, 0.25 ns uncertainty, 5 % OCV | 0 ns | +0.131 ns (sign-off), +0.070 ns (flow) | run 12 |
| Hold at slow and fast, 40 ps uncertainty | 0 ns | +0.067 ns, met in every mode and corner (sign-off) | run 12 |
| SRAM input hold at fast (revision B reserve) | 60 ps plus margin | 152 ps (flow) | run 12 |
| Max transition and load on core nets | 1.0 ns, library loads | met at every corner (sign-off electrical) | run 12 |
| Clock pin slew, port skew | 150 ps, 0.5 ns | met (sign-off clocks) | run 12 |
| Static IR drop per rail, fed at the TopMetal1 pins | 3 % (shared with the chip's grid) | 0.065 % VDD, 0.054 % VSS (sign-off ir) | run 12 |
| Power at the workload (typical corner) | | 71.7 mW (sign-off power) | run 12 |
| Utilization, cell and macro area over core | 56 % | 55.5 % | run 12, `make measure` |
| Outline | 1.5:1, long side east-west | die 2,659.20 x 1,780.38 um | run 12 |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1 | run 12 |
| Router DRC, antennas, DRC (main rules), LVS | 0 | 0, 0, clean, clean (sign-off routing, antenna, drc, lvs) | run 12 |
| Equivalence with the RTL, scan held off | proved | routed netlist proved (`make equivalence`, 110 s); sign-off equiv and rtl pass (rtl: 601 of 43,669 points on random cycles) | run 12 |
| Scan chains | 8, flushed | 7 x 1,909 and 262 flip-flops, flush passes | run 12, `make scan-flush` |
| No unknown control output after reset | | passes on the routed netlist | run 12, `make four-state` |
| RTL lines and branches covered | 90 % | 98.0 %, 94.9 % | run 12 sign-off coverage |
| Mutants caught, all and control | 85 %, 70 % | 93.3 %, 90 % (survivors listed below) | run 12 sign-off mutants |
| Clock insertion, clk_core at slow | | 2.05 to 3.48 ns, mean 2.21 ns (SRAM clock pins led, far registers re-clocked) | run 12, `make measure` |
| Hold cells, share of standard-cell area | | 2.9 % | run 12, `make measure` |
| B: ECO size, hold cells, utilization (forecast) | 4 %, 10 %, 56 % | about 140 instances, 2.1 %, 55.5 % | run 12, `make forecast` |

## Open items and known weaknesses

- The kit's extra DRC rules were not run (`extra_rules = false` for a design
  over 10,000 cells, over an hour each on one core); only the main rules ran.
  Density was not checked.
- Sign-off's register comparison with the RTL rests on 20,000 random cycles
  for 601 of its 43,669 compare points (multiplier products of the combiner);
  the rest is proved. The separate proof of the routed netlist against the
  RTL is complete.
- Four mutants survive and are equivalent by reasoning, not by proof: bit 9
  of the captured tap 10 in `lane_window` flips an even number of times
  before its only use; the sequencer's reset bypass acts while its outputs
  are still ignored; the result buffer's next register reloads the value it
  holds; the count walker's `cur_valid` is always cleared before it is read.
- `prb4` catches the decode-list mutant through a timing margin of about 85
  cycles measured on today's lane; a lane change of that size would need the
  case re-tuned.
- In `reset_core`, whose slots come 2,200 cycles apart instead of 61,440, one
  slot's format 1 results take 2,517 cycles, above the one-lane 2,500,
  because even slots wait for the previous subframe's decoder. On the
  requirements' timeline (`workload`) the figure is 2,321.
- A subframe whose odd slot is lost gives no format 2 words; the loss shows
  in the status count or in the slot numbers of the results.
- The clock tree's level-9 net below the band of correlation-store SRAMs
  feeds buffers above it over 2.9 mm of wire, so one branch arrives about
  0.8 ns late. The ECO re-clocks the three port registers on it; a tree that
  avoids the detour is open.
- The flow's stages extract with the platform's via resistance, a tenth of
  the technology LEF's that sign-off uses, so their own timing is optimistic
  on long nets; the ECO works on sign-off's parasitics instead.
- Revision B is not started.

## Using it

You need the IHP SG13G2 kit in `$PDK_ROOT`, the flow scripts' platform in
`$FLOW_HOME`, the installed `signoff` command, Python 3 with NumPy,
Verilator, KLayout, OpenROAD, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, which also says which tool
runs each step.

    make layout          # synthesis, floorplan, placement, tree, routing, sign-off ECO, GDS
    make ci              # the test command: the steps that CI runs
    make signoff         # layout, the sign-off command and the project's own checks

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-check, compares freshly generated bench cases with the committed ones,
runs `signoff` on the lock, design, bench, mutants and coverage, places the
design, checks its constraints, floorplan and scan chains, proves the placed
netlist equal to the RTL, and runs the early sign-off on the placed DEF.

The layout ends with a sign-off ECO in two passes (`make eco`, part of
`make layout`). Each pass reads the sign-off command's own parasitics of the
layout before it and repairs slew, load, setup and clock pins on them, since
the flow's stages extract the long nets faster than sign-off does.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, review table, fixed-point study, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench and the netlist benches |
| `model/` | bit-exact reference model and bench case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, grid, scan, placement, tree, routing, ECO and GDS scripts |
| `scripts/` | floorplan, scan and netlist checks; CI and sign-off steps |
| `tools/` | tool command lines, the synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and the sign-off record |
