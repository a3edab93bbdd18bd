# PUCCH detector

`pucch_detector` is the LTE PUCCH format 1/1a/1b/2 detector of a four-antenna
small-cell uplink, in IHP SG13G2 at 122.88 MHz. It stores each slot of the
PUCCH region in double-buffered grid banks, derotates and transforms every
PRB-symbol in a correlator lane, despreads the cover codes into per-antenna
correlation stores, and combines the four antennas into ACK/NACK/DTX
decisions and maximum-likelihood (20,A) Reed-Muller words, descrambled with
each user's sequence. It has 14 SRAMs, one correlator lane (LANES = 1) and
about 58,000 cells before scan, tree and repair (84,000 instances routed,
13,400 of them tie cells). Revision B (`pucch_detector_revb`) is the same
design re-closed by an ECO to 60 ps of hold uncertainty and a 0.7 ns
transition limit.

![Routed layout](doc/images/routed.png)

**Status: both revisions signed off.** Both revisions were built from a clean
checkout of commit f8a2e68 by `make signoff` with the release bars
(run 17): revision A from the RTL to GDS, revision B by its ECO on A's
routed layout, each GDS with its density fill. The sign-off command gave
SIGNOFF PASS for `pucch_detector` and SIGNOFF PASS for
`pucch_detector_revb`, and every own check of both revisions passed. Each
figure below names the run that made it; the runs are described in
`runs/`, whose records hold the report excerpts. The routed databases are
those of run 16 (the same DEF checksums), so the figures that rest on them
are the same in runs 16 and 17; only the GDS has changed, by its fill.
Later commits change only documents, the tool notes and the
`make drc-full` and `drc-tiles` targets.

| Target | Limit | A | B | Run |
|---|---|---|---|---|
| Throughput, cycles per PRB-slot | 336 | 336 | 336 | bench `workload`, run 16 |
| Format 1 latency, cycles | 2,500 | 2,321 | 2,321 | bench `workload`, run 16 |
| Setup WNS at slow, 0.25 ns uncertainty, 5 % OCV | 0 ns | +0.232 ns | +0.085 ns | run 16, sign-off slack |
| Hold WNS at slow and fast | 0 ns, with 40 ps (A) and 60 ps (B) uncertainty | +0.061 ns | +0.041 ns | run 16, sign-off slack |
| Max transition on core nets, and loads | 1.0 ns (A), 0.7 ns (B), library loads | met | met | run 16, sign-off electrical |
| Clock pin slew at typical, port skew | 150 ps, 0.5 ns | 93 ps, 0.080 ns | 112 ps, 0.079 ns | run 16, sign-off clocks |
| Static IR drop per rail, fed at the TopMetal1 pins | 3 % | 0.043 % VDD, 0.041 % VSS | 0.042 % VDD, 0.041 % VSS | run 16, sign-off ir |
| Power at the workload, typical corner | | 69.5 mW | 69.8 mW | run 16, sign-off power |
| Utilization | 56 % | 54.7 % | 55.1 % | run 16, sign-off placement |
| Outline | 1.5:1, long side east-west | die 2,659.20 x 1,780.38 um | the same, frozen | run 16, sign-off goals and frozen |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | run 16 |
| Router DRC, antennas, DRC main rules, LVS, on the filled GDS | 0 | clean | clean | run 17, sign-off routing, antenna, drc, lvs |
| The kit's density rules, filled GDS | 0 markers | TM2.c only: TopMetal2 0 %, left to the chip | TM2.c only | run 17, `make drc-full-A`, `drc-full-B` |
| Global density, Activ and Metal1 to TopMetal1 | 35 % (TopMetal1 25 %) | 36.4, 36.9, 36.5, 35.9, 40.7, 45.3, 43.7 % | 36.5, 36.4, 36.0, 35.9, 41.0, 46.2, 43.7 % | run 17, the kit's density deck |
| The kit's extra DRC rules | 0 markers | 0, in 24 tiles with 30 um of margin | 0, in 24 tiles with 30 um of margin | run 17, `make drc-tiles-A`, `drc-tiles-B` |
| Setup WNS at slow, fill estimated as 10 % more capacitance off the kept-clear nets | 0 ns | +0.223 ns | +0.070 ns | run 17, `make paths-fill-estimate` (an estimate) |
| Equivalence of the routed netlist with the RTL | proved | proved (52 s); sign-off equiv and rtl pass | proved (57 s); sign-off equiv and rtl pass | run 16, `make equivalence`, `equivalence-revb` |
| Scan chains, flushed | 8 | 7 x 1,909 and 262 flip-flops | the same | run 16, `make scan-flush`, `scan-flush-revb` |
| No unknown control output after reset | | passes | passes | run 16, `make four-state`, `four-state-revb` |
| RTL lines and branches covered | 90 % | 98.0 %, 94.9 % | the same RTL | run 16, sign-off coverage |
| Mutants caught, all and control | 85 %, 70 % | 93.3 %, 90 % | the same RTL | run 16, sign-off mutants |
| clk_core insertion at slow | spread under 1.43 ns, no clock net off its regions | 2.223 to 2.586 ns, 0 nets off their regions | the same tree, frozen | run 16, `make measure` |
| Hold and delay cells, share of standard-cell area | 10 % (B) | 0.85 % | 1.00 % | run 16, `make measure`, `make check-revb` |
| B's ECO, instances touched | 4 % of A's | | 2.40 % (2.77 % by sign-off's count) | run 16, `make check-revb`, sign-off goals |
| Flow against sign-off, setup WNS before the ECO | | -0.191 ns against -0.126 ns | | run 14; run 12's flow was 0.43 ns optimistic |

## Release 1.0

Release 1.0 is the layout of commit f8a2e68, whose clean `make signoff`
with the release bars (run 17) signed off both revisions:
`pucch_detector` (revision A) and `pucch_detector_revb` (revision B) each
gave SIGNOFF PASS at the release bars (29 and 30 checks), and every own
check of both passed (17 of 17). Its routed databases are those of commit
b3d0004 (run 16, with the same DEF checksums); the GDS adds the density
fill. The hand-off views come from `make views` on the same layouts, whose
checks they passed, and `doc/pin_order.csv` is their pin order.

Closed: both revisions' sign-off runs and own checks, the designed clock
tree with its bars, the flow's parasitics (the stages now read setup within
0.07 ns of sign-off, against 0.43 ns optimistic before), revision B's ECO
within 4 % of A's instances, the density fill, the hand-off views and the
integration guide. Open: TopMetal2's density, which the chip's straps and
fill must bring, and the items listed below.

## Open items and known weaknesses

- The kit's density deck finds TopMetal2 at 0 % against a global minimum of
  25 % (TM2.c) on both revisions. TopMetal2 is left free for the chip's
  supply straps, so the chip's straps and fill must bring it.
- Sign-off extracts the routed database, which holds no fill, so the fill's
  effect on timing is estimated, not measured. The fill keeps 2 um from the
  nets of every setup path at slow with under 1 ns of slack. With every other
  net's capacitance 10 % higher, the worst setup slack at slow is +0.223 ns
  for A and +0.070 ns for B; at 20 % it is +0.116 ns and -0.052 ns (run 17).
  With no net kept clear, 10 % took A to -0.136 ns.
- The kit's extra-rule deck did not finish on the whole die of either
  revision: both runs had gone on for over two hours on one core without a
  rule's result. It ran instead in 450 um tiles with 30 um of margin, side
  by side (`make drc-tiles-A`, `drc-tiles-B`), counting only markers centred
  in a tile's core and leaving out those inside the cut copies of cells. A
  rule that reaches over 30 um across a cut would be missed there. Both
  revisions gave no marker in 24 tiles.
- Sign-off's register comparison with the RTL rests on 20,000 random cycles
  for 324 of its 43,669 compare points (multiplier products of the
  combiner); the rest is proved. The separate proof of each revision's
  routed netlist against the RTL is complete.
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
- The first `make signoff` of commit d429398 passed A, its own checks and
  B's own checks, but the kernel's out-of-memory killer stopped B's sign-off
  run, which then shared the machine with the hand-off views, both path
  reports and two runs of the kit's whole DRC deck. The views and the path
  reports now run apart (`make views`, `make paths`); run 16 is the second,
  clean run.
- The designed clock tree's junction beside the SRAM band's east end lies in
  the corridor that all traffic between the channels shares, where the
  global route's congestion rose; detailed routing ends with no marker.
- Revision B's ECO touched 3.7 times the forecast's count (2,014 instances
  for 541 slew pins), because slew buffers on long nets cost setup time that
  the ECO then wins back; it stays within 4 %.
- The timing models have no arcs for `scan_en` and `test_mode`, which both
  modes hold constant.

## Using it

You need the IHP SG13G2 kit in `$PDK_ROOT`, the flow scripts' platform in
`$FLOW_HOME`, the installed `signoff` command, Python 3 with NumPy,
Verilator, KLayout, OpenROAD, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, which also says which tool
runs each step.

    make layout          # A: synthesis, floorplan, placement, tree, routing, sign-off ECO, GDS
    make revb            # B: the ECO on A's final layout, and its GDS
    make signoff         # both revisions, the sign-off command and the project's own checks
    make views           # hand-off views of both revisions into build/views/
    make ci              # the test command: the steps that CI runs

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-check, compares freshly generated bench cases with the committed ones,
runs `signoff` on the lock, design, bench, mutants and coverage, validates
revision B's configuration, places the design, checks its constraints,
floorplan and scan chains, proves the placed netlist equal to the RTL, and
runs the early sign-off on the placed DEF.

Every layout stage times the design with sign-off's parasitics: the
extraction rules' wire resistance, the technology LEF's via resistance,
capacitance scaled by 1.12 at slow and 0.88 at fast, and the platform's
Liberty views (`flow/rc.tcl`). The layout ends with a sign-off ECO in two
passes, which read the sign-off command's own parasitics and repair on them,
with the rest of the layout locked.

`make signoff` builds A, then B from A beside A's sign-off run, and runs
the sign-off command on both (`signoff/pucch_detector.toml`,
`signoff/pucch_detector_revb.toml`); it passes only on SIGNOFF PASS. The
project's own checks run on both revisions: scan flush through the eight
chains, the four-state reset check, equivalence of the routed netlist with
the RTL, the floorplan and placement checks, and for A `make measure` (the
clock tree's bars and the utilization), `make forecast` and the pin order,
for B `make check-revb` (instances touched, hold cells, utilization, SRAM
places). Each own check has a `-broken` target that shows it failing on a
spoiled input. `make views` writes each revision's GDS, LEF abstract,
Liberty models at slow, typical and fast, netlist, SPEF per corner and SDC
per mode, and checks them; `doc/integration.rst` is the guide for the chip
team, and `doc/pin_order.csv` the generated pin order. `make paths` names
the worst path of each class on sign-off's parasitics, and
`make paths-fill-estimate` the same with every net's capacitance scaled,
but those of the nets that the fill keeps clear of. `make drc-full-A` and
`drc-full-B` run the kit's density deck and its extra rules, which sign-off
leaves out at this size, on each revision's GDS; the extra rules take hours
on the whole die. `make drc-tiles-A` and `drc-tiles-B` run the extra rules
in 450 um tiles side by side (about 50 minutes on nine cores).

The GDS merge adds density fill (`flow/fill.py`) in the top cell: metal
tiles 0.5 um from drawn metal on Metal1 to Metal5, 3 um from the straps on
TopMetal1, and Activ tiles outside the cell and SRAM outlines. Before the
merge, `flow/fill_nets.tcl` lists the nets of every setup path at slow with
under 1 ns of slack, and the fill keeps 2 um from their wires and leaves the
layers above and below them free.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration guide, pin order, review table, fixed-point study, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench and the netlist benches |
| `model/` | bit-exact reference model and bench case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC by mode, revision B's in `constraints/revb/` |
| `flow/` | floorplan, grid, scan, placement, tree, routing, ECO, revision B's ECO, views, fill and GDS scripts |
| `make/` | make fragments for revision B, the views, the path reports and the kit's extra and density decks |
| `scripts/` | floorplan, scan, netlist, revision B, view, pin order and DRC marker checks; CI and sign-off steps; the parasitics scaler |
| `tools/` | tool command lines, the synthesis script, the estimate hook and tool notes |
| `signoff/` | sign-off configurations of both revisions, locked limits, open items |
| `runs/` | run table, run records and the sign-off record |
