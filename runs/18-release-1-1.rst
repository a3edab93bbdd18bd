Run 18, spare cells and the receive-chain exclusion (release 1.1)
=================================================================

Release 1.1 puts spare cells into revision A's base and makes one function
change in metal alone on each delivered revision: A1 on A's routed
database and B1 on B's. The change is the receive-chain exclusion of the
specification (ring byte 2, bits 7:4), held as patches to a copy of the
RTL, the model and the testbench.

Spares and shared tie cells
---------------------------

A first build put 443 groups of 15 cells on a square 95 um lattice
(91,631 um2). The reach check (``make check-spares``) failed at 1,395 of
76,879 logic cells, mostly along the edges of the logic regions and at
convex corners, where a lattice whose points stand half a pitch from the
edge leaves only two to four groups within 150 um:

.. code-block:: text

   FAIL flip-flops: worst 3 of 4 needed, 14 points short
   FAIL AND capacity: worst 14 of 32 needed, 1,395 points short

A finer lattice would have cost about 120,000 um2 and taken revision B over
56 %. The groups are now placed by a greedy cover (``scripts/spare_sites.py``)
that gives every point of the free rows four groups within 140 um, with
the points that have fewest candidates served first, and the group was
changed to 17 cells with the design's own scan flip-flop. The result is 363
groups, 6,171 cells and 79,694 um2. One tie cell now serves up to 8 pins
of one value within 20 um, the spares' inputs included.

.. list-table:: Tie cells and spares, revision A
   :header-rows: 1

   * - 
     - Release 1.0 (runs 16 and 17)
     - Release 1.1 (run 18)
   * - Tie cells
     - 13,443 (97,564 um2)
     - 6,252 (45,375 um2), at most 8 pins each
   * - Spare cells
     - none
     - 6,171 in 363 groups (79,694 um2)
   * - Instances, routed, fillers left out
     - 84,061 (B 85,353)
     - 82,811 (B 83,517)
   * - Standard-cell area, A and B
     - 1,517,540 and 1,535,530 um2
     - 1,537,031 and 1,546,136 um2
   * - Utilization, A and B
     - 54.7 %, 55.1 %
     - 55.1 %, 55.3 %
   * - Constant nets at sign-off, slow
     - 1 pin a tie cell, worst slew 0.037 ns
     - at most 8 pins, worst slew 0.011 ns

Revision B on the new A
-----------------------

The first build of B by its unchanged ECO on the new A did not converge.
Its rounds went from -0.182 ns to -0.767, -0.703 and -0.828 ns at slow,
and the second pass ended at -0.931 ns (TNS -19.8 ns), on recovery paths
from lane 0's reset stage:

.. code-block:: text

   Startpoint: g_lane_reset[0].u_reset_lane.stage$_DFF_PN0_
   Endpoint: g_lane[0].u_corr_lane.emit_valid[0]$_DFF_PN0_
             (recovery check against rising-edge clock clk_core)
      0.219    3.068 ^ g_lane_reset[0].u_reset_lane.u_bypass/X (sg13g2_mux2_2)
      ... 61 more buffers, load_slew and rebuffer ...
      0.110   10.866 ^ rebuffer76144/X (sg13g2_buf_2)
              10.867   data arrival time

The stage stood 300 um east of the centre of the 97 flip-flops that it
resets, because placement gives a net of that fanout little weight, and
its reset reached them through a chain of some 30 repair buffers. B's slew
repair at 0.7 ns lengthened the chain in each round, while the utilization
cap held back setup repair. Release 1.0's B had the same stage in the same
place and closed at +0.085 ns with more room.

The fix moves each unit's reset stage to the centre of the flip-flops that
it resets after global placement (``flow/place.tcl``). On the rebuilt A,
B's ECO converged in two rounds to +0.090 ns on the flow's extraction, with
no slew violation, touching 1.26 % of A's instances at 55.32 %.

The metal-only ECO
------------------

``scripts/eco_patch.py`` reads the start's final netlist and the
synthesized netlist of the patched RTL, and simulates both with the same
4,096 random values on every register, port and macro output. Registers
whose next state differs are changed, and registers of the patched netlist
alone are new. Each changed register is rectified as its start function
joined with a function of its new registers and up to three other sources,
found from the signatures: here the 32 sample registers take ``D AND
keep``, where ``keep`` is a function of the four new registers and the two
``select_delay[1]`` bits. The new registers' next state is built from the
start's own nets (the copy strobe, the image bits and their own output).
The script then maps the 44 gates by function onto the nearest free spares,
buffers the select's 32 loads from four spare buffers, and repeats each net
longer than 250 um along a path round the macros, which the four flip-flop
outputs need on their way from the ring to the lane.

``flow/eco_function.tcl`` applies the pin edits, names each used spare
flip-flop after the register that it holds, routes the touched nets
incrementally, cures antennas with metal bridges only, and stops if any
cell was added, removed, resized or moved. The start's Activ and TopMetal1
fill is taken over in the GDS.

.. list-table:: The ECO in run 18, on the flow's extraction at slow and fast
   :header-rows: 1

   * - 
     - A1, on A
     - B1, on B
   * - Spares used
     - 68: 32 AND2, 24 buffers, 7 muxes, 4 flip-flops, 1 inverter
     - the same
   * - Pin edits, nets routed again
     - 218 on 195 nets, 99 of them with wires before
     - the same
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Setup WNS at slow, before and after
     - +0.146 ns, +0.144 ns
     - +0.169 ns, +0.062 ns
   * - Hold WNS at fast, before and after
     - +0.068 ns, +0.068 ns
     - +0.024 ns, +0.029 ns
   * - New and touched nets' pins: worst setup, hold, transition
     - +0.674 ns, +0.210 ns, 0.690 ns (limit 1.0 ns)
     - +0.366 ns, +0.190 ns, 0.631 ns (limit 0.7 ns)
   * - Masks changed
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4

The 32 ANDs took AND2 spares within 180 um of the sample registers, and
the four flip-flops' outputs reach the lane's select through five
repeaters each. ``flow/eco_function.tcl`` writes the pins of every new or
touched net with their slack and transition (``new_nets.rpt``):

.. code-block:: text

   net          pin                                                  setup   hold   slew
   eco_join_20  g_lane[0].u_corr_lane.u_derotator.sample_im[2]$_DFF_P_/D  0.674  0.440  0.136   (A1)
   eco_join_37  g_lane[0].u_corr_lane.u_derotator.sample_re[3]$_DFF_P_/D  0.366  0.320  0.109   (B1)

Equivalence with spares
-----------------------

With 363 spare groups, the proof of A's routed netlist against the RTL gave
no answer after 11 minutes, where release 1.0's took 52 s. The unused spare
gates and flip-flops are now taken out of the copy that the proof reads,
each unused flip-flop's output held at 0, which is exact with ``scan_en``
held at 0 since that output reaches only the next scan input. The proof
then took 51 s, and a trial A1 netlist proved equal to the patched RTL in
40 s. Sign-off's own ``equiv`` and ``rtl`` checks read the whole netlist
and passed on that trial in 43 s and about 30 minutes.

Sign-off's frozen check pairs the clock tree's sinks by name, so the four
renamed spare flip-flops showed as 8 changes. They are excepted by name in
A1's and B1's configurations, with the reason. ``base_layers`` passed with
them, since it compares cells by master and place.

The run
-------

Run 18 is ``SIGNOFF_OPTIONS=--record make signoff`` in a clean clone of
commit 1a89f05 with an empty build folder. It built A, then B beside A's
sign-off run, then A1 and B1 beside B's, and ran the sign-off command with
``--record`` on each revision and the own checks. The sign-off command
refuses ``--record`` together with ``--release`` ("CI and releases compare
figures with the record; write it in a run of your own"), so the run with
the release bars has to follow as a run of its own.

A and B passed:

.. code-block:: text

   SIGNOFF PASS pucch_detector: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pucch_detector_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   goals eco_share | 0.014119 (at most 0.04)
   goals utilisation_pct | 55.324 (at most 56)
   PASS share: 1044 instances touched, 1.26 % of A's 82811, at most 4 %
   measure: clk_core at slow: 13726 registers and macros, insertion 2.222 to 2.564 ns, mean 2.370 ns, skew 0.342 ns
   measure: PASS on clock detours, clk_core spread and port registers
   PASS AND capacity: worst 32 of 32 needed at (1695.4, 1056.5) um, cell _3834_; 0 of 77500 points short

A1's sign-off run then failed its parasitics: 24 nets had no or partial
parasitics, the clock leaves, reset, scan and output nets of the four
spare flip-flops that the ECO had renamed. The database holds the
netlist's escaped identifiers with their brackets escaped, and the new
names had been given without, so they read as bus bits in the DEF. The
run was stopped there, the fix (commit cede193) was pulled into the same
clone, and ``make a1 b1`` remade A1 and B1 from A's and B's final layouts,
which the fix does not touch. The sign-off command with ``--record`` and
A1's and B1's own checks then ran as ``scripts/signoff.sh`` runs them.

A1 passed at its second run, as did each of its own checks:

.. code-block:: text

   SIGNOFF PASS pucch_detector_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   frozen base_layers | 0 changes
   frozen clock_tree | 0 changes      (note: frozen.except allows 8 changes, the renamed flip-flops)
   equiv registers | 13629 of 13629 registers' next states proved equal to the synthesised netlist
   rtl registers | 13553 of 13874 registers' next states proved equal to the RTL
   rtl random | 0 differences from the RTL in 64 random runs of 20000 cycles
   coverage lines | 98.004 % (at least 90), 2062 of 2104 covered
   mutants all | 93.333 % (at least 85), 28 of 30 caught
   compare gds: masks changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   compare gds: masks unchanged: Activ, Cont, DigiBnd, GatPoly, NWell, Recog, SRAM, TEXT, TopMetal1, TopVia1, layer 235, pSD, prBoundary
   CHECK ECO CELLS PASS
   equivalence: 37 s, exit 0 (routed A1 netlist against the patched RTL)

B1's first sign-off run stopped when the disk filled (``signoff itself
failed (OSError(28, 'No space left on device'))`` in ``rtl``, and
``lvs``), and its own checks failed for the same reason. Once space was
freed, both ran again in the same clone and passed:

.. code-block:: text

   SIGNOFF PASS pucch_detector_b1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   frozen base_layers | 0 changes
   goals utilisation_pct | 55.324 (at most 56)
   compare gds: masks changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   CHECK ECO CELLS PASS
   equivalence: 46 s, exit 0 (routed B1 netlist against the patched RTL)
   SCAN FLUSH PASS
   FOUR STATE PASS

B1's setup slack at sign-off is +0.140 ns and its hold slack +0.023 ns,
at B's limits.

Density fill is not extracted, so its effect on timing is estimated as in
run 17: ``make paths-fill-estimate`` on sign-off's parasitics of each final
layout, with the capacitance of every net that fill does not keep clear of
10 % higher. The worst setup slack at slow stays positive:

.. list-table:: Fill estimate, setup WNS at slow (an estimate)
   :header-rows: 1

   * - 
     - On sign-off's parasitics
     - Other nets 10 % higher
   * - B
     - +0.169 ns
     - +0.136 ns
   * - A1
     - +0.220 ns
     - +0.211 ns
   * - B1
     - +0.139 ns
     - +0.106 ns


Not run or open
---------------

* The run at the release bars has not been run. The sign-off command
  refuses ``--record`` and ``--release`` in one run, so release 1.1 needs
  a second clean run, ``SIGNOFF_OPTIONS=--release make signoff``, which
  compares with the figures recorded here.
* A1 and B1 were made again in the same clone after the fix of the renamed
  flip-flops (commit cede193), so run 18 is not one uninterrupted run of
  one commit.
* The kit's extra rules were not run in tiles on A1's and B1's GDS. The
  density deck was: A1 Activ 36.45 %, Metal1 35.29 %, Metal2 36.73 %,
  Metal3 36.03 %, Metal4 41.93 %, Metal5 48.33 %, TopMetal1 43.65 %; B1
  36.49, 35.19, 36.10, 35.91, 41.59, 48.47 and 43.65 %. Only TM2.c
  (TopMetal2 at 0 %, the chip's) remains, as for A and B in run 17.
  Metal1 is 0.2 to 0.3 points over its minimum of 35 %.
* Two of 30 mutants survived on the patched RTL, the same two as on A's
  RTL in this run: bit 9 of tap 10 in ``lane_window``, and pin S of
  ``u_reset_sequencer.u_bypass`` stuck at 1 (the report names the shared
  ``test_mode`` net after one of its loads, in lane 0's DFT). Release 1.0
  argued both equivalent; neither is proved.
* The ECO's AND capacity had no margin at the worst point (32 of 32).
* The release 1.0 open items of the README still apply.
