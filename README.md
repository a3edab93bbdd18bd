# PUCCH detector

`pucch_detector` is the LTE PUCCH format 1/1a/1b/2 detector of a four-antenna
small-cell uplink, in IHP SG13G2 at 122.88 MHz. It stores each slot of the
PUCCH region in double-buffered grid banks, derotates and transforms every
PRB-symbol in a correlator lane, despreads the cover codes into per-antenna
correlation stores, and combines the four antennas into ACK/NACK/DTX
decisions and maximum-likelihood (20,A) Reed-Muller words, descrambled with
each user's sequence. It has 14 SRAMs, one correlator lane (LANES = 1) and
about 58,000 cells before scan, tree and repair (about 83,000 instances
routed, of them 6,171 spare cells and 6,252 tie cells). Revision B
(`pucch_detector_revb`) is the same design re-closed by an ECO to 60 ps of
hold uncertainty and a 0.7 ns transition limit. Revisions A1 and B1
(`pucch_detector_a1`, `pucch_detector_b1`) add the receive-chain exclusion
(ring byte 2, bits 7:4) to A and B by a change in metal alone on spare
cells.

![Routed layout](doc/images/routed.png)

**Status: release 1.2 is signed off; the two-lane derivative is laid out
again with its mends and is open only on its record.** Release 1.2 is
release 1.1 with two format 2 defects mended in the RTL (the pairing of an
odd slot with its even slot, and in the derivative the format 2 threshold),
laid out again from the RTL of commit ba0f8d9: A by the whole flow, B by
its ECO on A, and A1 and B1 by the metal-only ECO on A and B. Run 22 built
every layout from an empty build folder, A, B and A1 at commit 64a51ee and
B1 at commit fd31d40, and ran the sign-off command with `--release` on
each: all four gave SIGNOFF PASS (A 30 checks, B, A1 and B1 31 each), after
a record run of each that wrote `runs/signoff.csv`, and every own check of
the four passed. Sign-off's `rtl` check now covers every register, the
correlator lane included, with no register listed as moved (section Open
items). Release 1.1 (below) is superseded. Each figure below names the run
that made it; the run record is `runs/22-mended-rtl.rst`.

| Target | Limit | A | B | A1 | B1 | Run |
|---|---|---|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | PASS, 31 checks | run 22 |
| Throughput, cycles per PRB-slot | 336 | 336 | 336 | 336 | 336 | bench `workload`, run 22 |
| Format 1 latency, cycles | 2,500 | 2,321 | 2,321 | 2,321 | 2,321 | bench `workload`, run 22 |
| Setup WNS at slow, 0.25 ns uncertainty, 5 % OCV | 0 ns | +0.206 ns | +0.187 ns | +0.204 ns | +0.002 ns | run 22, sign-off slack |
| Hold WNS at slow and fast | 0 ns, with 40 ps (A, A1) and 60 ps (B, B1) uncertainty | +0.073 ns | +0.053 ns | +0.073 ns | +0.053 ns | run 22, sign-off slack |
| Max transition on core nets, and loads | 1.0 ns (A, A1), 0.7 ns (B, B1), library loads | met | met | met | met | run 22, sign-off electrical |
| Clock pin slew at typical, port skew of clk_core at slow | 150 ps, 0.5 ns | 76 ps, 0.061 ns | 81 ps, 0.056 ns | 76 ps, 0.061 ns | 83 ps, 0.056 ns | run 22, sign-off clocks |
| Static IR drop per rail, fed at the TopMetal1 pins | 3 % | 0.033 % VDD, 0.043 % VSS | 0.033 %, 0.043 % | 0.033 %, 0.043 % | 0.033 %, 0.043 % | run 22, sign-off ir |
| Power at the workload, typical corner | | 71.9 mW | 72.0 mW | 71.9 mW | 72.0 mW | run 22, sign-off power |
| Utilization | 56 % | 55.4 % | 55.65 % | the same cells | the same cells | run 22, sign-off placement and goals |
| B's ECO, instances touched | 4 % of A's | | 1.59 % (1,335 of 84,214; 1.74 % by sign-off's count) | | | run 22, `make check-revb`, sign-off goals |
| Base layers, TopMetal1 and TopVia1 against the start's GDS | unchanged | | | unchanged | unchanged | run 22, `make compare-gds-a1`, `-b1` |
| Cells added, removed, resized or moved by the ECO | 0 | | | 0; 74 spares rewired | 0; 74 spares rewired | run 22, `make check-eco-cells-a1`, `-b1`, sign-off frozen |
| Router DRC, antennas, DRC main rules, LVS, on the filled GDS | 0 | clean | clean | clean | clean | run 22, sign-off routing, antenna, drc, lvs |
| Equivalence of the routed netlist with the RTL (A1, B1: the patched RTL) | proved | proved (37 s); sign-off equiv and rtl pass | proved (36 s); sign-off equiv and rtl pass | proved (35 s); sign-off equiv and rtl pass | proved (34 s); sign-off equiv and rtl pass | run 22, `make equivalence`, `-revb`, `-a1`, `-b1` |
| Sign-off's RTL comparison, compare points resting on random cycles | | 204 of 43,480 | 205 of 43,480 | 208 of 43,492 | 207 of 43,492 | run 22, sign-off rtl |
| Scan chains, flushed | 8 | 7 x 1,962 and 262 flip-flops | the same | the same chains | the same chains | run 22, `make scan-flush` and its variants |
| No unknown control output after reset | | passes | passes | passes | passes | run 22, `make four-state` and its variants |
| RTL lines and branches covered | 90 % | 98.0 %, 95.0 % | the same RTL | passes | the patched RTL | run 22, sign-off coverage |
| Mutants caught, all and control | 85 %, 70 % | 93.3 %, 95 %; survivors 23, 25 and 107 proved equivalent | the same RTL | passes | the patched RTL | run 22, sign-off mutants; `make mutant-proofs` |
| Spares within 150 um of every logic cell | the patch's needs | 0 points short | the same spares | 74 used | the same | run 22, `make check-spares`, the ECO's record |
| clk_core insertion at slow | spread under 1.43 ns, no clock net off its regions | 2.399 to 2.739 ns, 0 nets off their regions | the same tree, frozen | the same tree | the same tree | run 22, `make measure` |

## Two-lane derivative (release 2.0, part 1)

`pucch_detector_2l` is the same block at LANES = 2, built to 168 cycles per
PRB-slot and 1,300 cycles of format 1 latency in an outline of its own, with
revision A's other limits; `pucch_detector_2l_revb` is revision B's ECO,
unchanged, on its routed layout. `rtl/` stays as released. The derivative's
own copies of the modules that it changes stand in `rtl_2l/`, and its design
description, `design_2l.json`, lists them in place of the originals. The
specification's section Two-lane derivative describes them, and the review
table gives findings D1 to D4 with the runs that answer them.

**Status: laid out again with its mends (run 22), open only on its
record, not signed off.** Its RTL is that of commit ba0f8d9: the frozen
RTL of run 20 with the two format 2 mends of the one-lane RTL and its own
(specification, section Two-lane derivative). Its outline for the limits is
die 3,069.12 x 2,056.32 um (6,311,093 um2, core 3,048.96 x 2,033.64 um).
Run 22 laid out the derivative and its B again at commit 64a51ee; their
whole sign-off runs gave SIGNOFF OPEN, every check passing but the record
(29 and 30 checks): setup +0.555 and +0.294 ns, hold +0.059 and +0.039 ns,
port skew of clk_core 0.136 and 0.131 ns at slow, power 78.8 mW,
utilization 54.75 % and 54.82 %, B's ECO 0.45 % of A's instances by
sign-off's count, and the rtl check with 319 and 321 of 69,259 compare
points on random cycles. The table below keeps runs 20 and 21's figures
where run 22 did not measure them again.

| Target | Limit | Derivative | Run |
|---|---|---|---|
| Cycles per PRB-slot, bench `workload` | 168 | 168 | run 20; sign-off bench, run 21 |
| Format 1 latency, bench `workload` | 1,300 | 1,245 | run 20; sign-off bench, run 21 |
| Worst legal page (`worst_page`), exact mean pitch and latency | 168, 1,300 | 167.9, 1,245 | `make two-lane-bench`, run 20 |
| Synthesized cells, buffers and ties aside | 93,000 | 81,273 (85,856 with them) | sign-off size, run 21 |
| Setup and hold WNS, first layout | 0 ns | +0.512 ns, +0.064 ns | sign-off slack, run 21 |
| Utilization, first layout / second layout (A, B) | 56 % | 56.02 % / 55.0 %, 55.06 % | sign-off placement, `make 2l-check-revb`, run 21 |
| Power at the workload, typical | | 78.6 mW | sign-off power, run 21 |
| Static IR drop | 3 % | 0.034 % VDD, 0.031 % VSS | sign-off ir, run 21 |
| Lines and branches covered; mutants caught | 90 %; 85 %, 70 % | 98.0 %, 94.7 %; 93.3 %, 90 % (96.7 %, 90 % with `f2_round`, B's run) | sign-off coverage and mutants, run 21 |
| B's ECO, instances touched | 4 % | 0.46 % (584 of 126,554; 0.50 % by sign-off's count) | `make 2l-check-revb`, sign-off goals, run 21 |
| Sign-off verdict | SIGNOFF PASS | first layout: FAIL, 29 passed, record failed; B on the second layout: FAIL, 28 passed, clocks and record failed | run 21 |
| Setup and hold WNS, second layout, A and B | 0 ns | A +0.638 ns, +0.070 ns; B +0.347 ns, +0.050 ns | sign-off slack (A with `--only`), run 21 |

The first layout, in a core sized for 2.38 mm2 of cells, passed every check
of its whole sign-off run but the record (no figure of the derivative is
recorded yet), and B's ECO stopped on it at the 56 % cap. The second layout
gives the outline above. Failing and open, by class, with their figures in
`signoff/pending` where sign-off judges them:

- Record: no recorded figures for `pucch_detector_2l` or its B; they are
  recorded once the outline is locked.
- Clocks: sign-off's clocks check passes on run 22's layouts (port skew
  of `clk_core` at slow 0.136 ns on A, 0.131 ns on B, against 0.5). `make
  2l-measure` fails its insertion-spread bar of 1.43 ns at slow (run 22).
  Its figures were read in run 21, on the second layout: `clk_core`
  insertion 1.855 to 3.626 ns at slow, a spread of 1.771 ns, and a scan
  chain's last register 0.932 ns from the mean against 0.4. The tree is
  release 1.1's design in a larger outline and is not yet designed again.
- Spares: AND capacity 39 of the 40 that the 25 % margin asks at the worst
  point, 803 of 113,359 points short, in the east region (run 22).
- Equivalence of the routed netlist with the derivative's RTL was not run
  on run 22's layouts; in run 21 it had no answer
  within the budget (2,512 s on the first layout, 2,403 s on the second
  with the synthesis hints); the placed netlist is proved in 41 s, and
  sign-off's `equiv` and `rtl` checks pass.
- Routing: nets between the channels and the east region detour round the
  band, and B's ECO lays long repeaters on them.

The bench prints a mean of exactly 168 cycles per PRB-slot as 169 (it
converts the mean plus 0.5, and the conversion already rounds), so
`make two-lane-bench` forms the worst page's exact mean from the cycle of
each result word.

## Release 1.1

Release 1.1 is the layout of commit 87cf1c6, signed off in run 19; its
DEF files are byte for byte those of run 18 (commit 1a89f05). It puts 363 spare
groups (6,171 cells, 79,694 um2) into A's base, shares each tie cell among
up to 8 pins (6,252 tie cells, 45,375 um2, against 13,443 and 97,564 um2
in release 1.0), moves each unit's reset stage to the centre of the
flip-flops that it resets, and adds A1 and B1. The specification gives the
exclusion and the derivation of the spare pool (sections Receive-chain
exclusion and Spare cells), and the review table findings C1 to C7.

Closed in run 18: the exclusion specified first and patched into a copy
of the RTL, the model and the bench (21 bench runs pass on the patched
RTL, and each of the four new cases fails on release 1.0's); the spare
pool sized from its patch and placed so that every logic cell has the
patch's needs within 150 um; shared tie cells; A re-closed with the tree's
bars held; B by its unchanged ECO at 55.3 % and 1.26 % of A's instances;
A1 and B1 by one metal-only ECO script each on their start's final
database, with no cell added, removed or moved, base layers, TopMetal1 and
TopVia1 unchanged and only Metal1 to Metal5 and Via1 to Via4 new; the
own checks of all four revisions; the hand-off views of all four, built
by `make views` on run 18's layouts, whose checks they passed. Closed in
run 19: the clean run at the release bars, SIGNOFF PASS on all four
revisions with every own check passing. Closed after it: the kit's extra
rules in tiles on the GDS of all four, and proofs of the four surviving
mutants. Open: the items below, and release 1.0's open items, which still
apply.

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

- Run 19 ran in a clean clone that has no locked copy of the
  specification's limits beside it, so its sign-off runs found the lock
  check not applicable. `signoff lock` and each configuration's
  `--only lock` run passed in the working tree at commit c3ded1f, whose
  sign-off configurations are those of 87cf1c6.
- The kit's extra rules ran in tiles on all four GDS of release 1.1 and
  found no marker: on A and B from run 19 (`make drc-tiles-A`,
  `drc-tiles-B`), and on A1 and B1 from run 18 (`make drc-tiles-A1`,
  `drc-tiles-B1`), whose GDS compares equal with run 19's on every layer.
  The kit's density deck ran on A1 and B1 (run 18's layouts) and found
  only TM2.c; Metal1 stands 0.2 to 0.3 points over its 35 % minimum there.
- With spares, the equivalence proof of a routed netlist had no answer in
  11 minutes; `make equivalence` now leaves the unused spares out of the
  copy that it proves (exact with `scan_en` held at 0). Sign-off's own
  `equiv` and `rtl` read the whole netlist.
- Sign-off's parasitics once left one spare's tie net with a pin on a node
  of its own, in a trial build whose spares were not yet fixed after
  placement; it did not recur, and its cause was not found.
- The spare pool meets the patch of the exclusion with no margin on AND
  capacity at the worst point (32 of 32). A later patch of more ANDs in the
  same place would reach farther than 150 um for its spares.

- The kit's density deck finds TopMetal2 at 0 % against a global minimum of
  25 % (TM2.c) on both revisions. TopMetal2 is left free for the chip's
  supply straps, so the chip's straps and fill must bring it.
- Sign-off extracts the routed database, which holds no fill, so the fill's
  effect on timing is estimated, not measured. The fill keeps 2 um from the
  nets of every setup path at slow with under 1 ns of slack. With every other
  net's capacitance 10 % higher, the worst setup slack at slow is +0.223 ns
  for A and +0.070 ns for B; at 20 % it is +0.116 ns and -0.052 ns (run 17).
  Release 1.1's figures at 10 % are in the target table (run 19).
  With no net kept clear, 10 % took A to -0.136 ns.
- The kit's extra-rule deck did not finish on the whole die of either
  revision: both runs had gone on for over two hours on one core without a
  rule's result. It ran instead in 450 um tiles with 30 um of margin, side
  by side (`make drc-tiles-A`, `drc-tiles-B`), counting only markers centred
  in a tile's core and leaving out those inside the cut copies of cells. A
  rule that reaches over 30 um across a cut would be missed there. Both
  revisions gave no marker in 24 tiles.
- Sign-off's `rtl` check covers every register of the design, the
  correlator lane included, and lists no register as moved: ports,
  outputs, every register's clock and reset, and the macro inputs are
  proved, and the next states of all registers but those whose compare
  points rest on 64 random runs of 20,000 cycles (A: 204 of 43,480 compare
  points, 13,443 of 13,647 registers' next states proved; B 205, A1 208 of
  43,492, B1 207; the derivative 319 of 69,259 and its B 321; run 22). The
  separate proof of each release revision's routed netlist against the RTL
  is complete.
- B1's setup margin at slow is +0.002 ns (run 22): the metal-only ECO
  routed a net over its slew limit again, and the longer route cost setup
  time. The fill's effect on it was not estimated on run 22's layouts
  (`make paths-fill-estimate` not run), and a 10 % capacitance rise on the
  other nets took B1 of release 1.1 from +0.140 to +0.106 ns, so the fill
  may take release 1.2's B1 below 0.
- Not run on release 1.2's layouts: the hand-off views (`make views`), the
  path reports, the fill estimate and the kit's extra rules in tiles
  (`make drc-tiles-*`). The figures of those in this README are release
  1.1's.
- The bench run `bist_decode` (BIST entry while the decoder works on
  format 2 words) joined the bench of every configuration after run 22,
  with the one-line fault of the decode list walk that it catches (`make
  bench-faults`). The RTL did not change, so run 22's layouts and verdicts
  stand, but its bench, coverage and mutant figures were made without this
  run. CI at commit ae18539 ran sign-off's lock, design, bench, mutants and
  coverage with it on the one-lane RTL: 28 of 30 mutants and 19 of 20
  control mutants caught, the same three survivors, lines 98.0 % and
  branches 95.0 %; on the derivative's RTL it ran lock, design and bench
  only. No layout's whole sign-off has run with it.
- Three of sign-off's 30 mutants survive every bench case on release 1.2's
  RTL (run 22): 23, bit 9 of the captured tap 10 in `lane_window`; 25, the
  sequencer's reset bypass stuck at 1 (sign-off names the shared
  `test_mode` net after one of its loads); and 107, the result buffer's
  next register. The proofs below also cover the count walker's
  `cur_valid` without reset, a survivor of release 1.1. No bench can
  catch them: `make mutant-proofs` proves each equal to the RTL by
  k-induction, the walker at the ports of `sequencer` and the tap bit at
  the ports of `corr_lane` with all inputs free, the result buffer at its
  ports assuming that the BIST select comes only with flush, and the
  bypass on the sequencer and its reset register assuming that the other
  units hold their reset values up to the first cycle after release. Both
  assumptions are proved on the whole design with the ring clock's
  registers left free. One step of the bypass argument rests on reading,
  not proof: `copy_allowed`, the only output that differs in that cycle,
  has one load, which the ring's synchronized request (proved low then)
  gates. The proofs start registers without reset alike in both copies,
  take unknown values as 0, and give both copies the same SRAM read data
  while checking that they drive each macro alike. `make
  mutant-proofs-broken` shows a non-equivalent copy at each site failing.
- `prb4` catches the decode-list mutant through a timing margin of about 85
  cycles measured on today's lane; a lane change of that size would need the
  case re-tuned.
- In `reset_core`, whose slots come 2,200 cycles apart instead of 61,440, one
  slot's format 1 results take 2,517 cycles, above the one-lane 2,500,
  because even slots wait for the previous subframe's decoder. On the
  requirements' timeline (`workload`) the figure is 2,321.
- A subframe whose odd slot is lost gives no format 2 words; the loss shows
  in the status count or in the slot numbers of the results.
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
    make a1 b1           # A1 and B1: the metal-only ECO on A's and B's final layouts, and their GDS
    make signoff         # all four revisions, the sign-off command and the project's own checks
    make views           # hand-off views of every revision into build/views/
    make ci              # the test command: the steps that CI runs
    make 2l-layout       # the two-lane derivative: any target with 2l- runs on it, in build/flow2l
    make 2l-revb         # the derivative's revision B
    make signoff-2l      # the derivative's and its B's sign-off runs and own checks
    make two-lane-bench  # the derivative's worst page held to its limits
    make bench-faults    # the one-line faults of tests/cases/faults.toml, each caught by the bench

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-check, compares freshly generated bench cases with the committed ones,
runs `signoff` on the lock, design, bench, mutants and coverage, proves
the surviving mutants equivalent (`make mutant-proofs`), runs the bench on
the one-line faults of `tests/cases/faults.toml` and on runs that miss them
(`make bench-faults`, `bench-faults-broken`), validates
the configurations of B, A1 and B1, runs the patched bench of A1 and B1 on
the patched RTL and its new cases against release 1.0's RTL, places the
design, checks its constraints,
floorplan and scan chains, proves the placed netlist equal to the RTL, and
runs the early sign-off on the placed DEF. For the two-lane derivative it
validates both configurations, runs `signoff` on the lock, design and
bench, runs `make two-lane-bench` with its two broken demonstrations, and
proves the derivative's surviving mutants equivalent
(`make mutant-proofs-2l`). All 19 steps passed in a fresh clone of commit
ae18539 through `.ci/run` with an empty HOME, its steps taking 768 s on this
project's machine; the commits after it change only documents.

Every layout stage times the design with sign-off's parasitics: the
extraction rules' wire resistance, the technology LEF's via resistance,
capacitance scaled by 1.12 at slow and 0.88 at fast, and the platform's
Liberty views (`flow/rc.tcl`). The layout ends with a sign-off ECO in two
passes, which read the sign-off command's own parasitics and repair on them,
with the rest of the layout locked.

`make signoff` builds A, then B from A beside A's sign-off run, then A1
and B1 from A and B beside B's, and runs the sign-off command on all four
(`signoff/pucch_detector.toml`, `signoff/pucch_detector_revb.toml`,
`signoff/pucch_detector_a1.toml`, `signoff/pucch_detector_b1.toml`); it
passes only on SIGNOFF PASS. A1 and B1 are made by `scripts/eco_patch.py`,
which finds the patch of the resynthesized patched RTL against the start's
final netlist and maps it onto spare cells, and `flow/eco_function.tcl`,
which rewires the spares and routes the touched nets. For them the own
checks add `make compare-gds-a1` and `-b1` (every base layer and
TopMetal1 against the start's GDS, and the list of masks that changed),
`make check-eco-cells-a1` and `-b1` (no cell added, removed or moved, only
spares rewired), and equivalence with the patched RTL; `make check-spares`
checks the spare pool's reach on A. The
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
on the whole die. `make drc-tiles-A`, `drc-tiles-B`, `drc-tiles-A1` and
`drc-tiles-B1` run the extra rules in 450 um tiles side by side (about 50
minutes on nine cores for one revision).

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
| `eco/` | release 1.1's patches to the RTL, the model and the bench, and the patched design's description |
| `rtl/` | SystemVerilog, one module per file |
| `rtl_2l/` | the two-lane derivative's copies of the modules that it changes; `design_2l.json` lists its files |
| `tb/` | top-level bench and the netlist benches |
| `model/` | bit-exact reference model and bench case generator |
| `tests/cases/` | generated bench cases, the mutant copies with the rules of their proofs (`mutants/`), and the one-line faults that the bench must catch (`faults.toml`) |
| `constraints/` | SDC by mode, revision B's in `constraints/revb/` |
| `flow/` | floorplan, grid, scan, placement, tree, routing, ECO, revision B's ECO, views, fill and GDS scripts |
| `make/` | make fragments for revision B, the spares, A1 and B1 and their checks, the patched bench, the mutant proofs, the bench's fault runs, the views, the path reports, the kit's extra and density decks, and the two-lane derivative and its bench |
| `scripts/` | floorplan, scan, netlist, revision B, view, pin order and DRC marker checks; the mutant proofs and the bench's fault runs; CI and sign-off steps; the parasitics scaler |
| `tools/` | tool command lines, the synthesis script, the estimate hook and tool notes |
| `signoff/` | sign-off configurations of release 1.1's four revisions and of the derivative and its B, locked limits, open items |
| `runs/` | run table, run records and the sign-off record |
