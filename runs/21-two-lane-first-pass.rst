Run 21, the two-lane derivative's first full pass
=================================================

Run 21 takes the derivative ``pucch_detector_2l`` with the RTL of run 20
(commit 27d18cf) through the whole flow twice. The first layout (commit
969d51a, the core sized for 2.38 mm2 of cells) went through the whole
sign-off run of ``pucch_detector_2l`` and its own checks, and revision B's
unchanged ECO stopped on it at the utilization cap. The second layout
(commit ddd4576, sized for 2.45 mm2) gives the outline stated below; B was
built on it and its whole sign-off run of ``pucch_detector_2l_revb`` ran,
with the own checks of both. Both layouts keep the lanes and the combiner's
halves in their channels (commit 969d51a). The sign-off command ran at
commit c7bdb86 on the first layout and at a75c1cb on the second's B, whose
design description adds the run ``f2_round``.

Sign-off of the first layout
----------------------------

.. code-block:: text

   SIGNOFF FAIL pucch_detector_2l (not signed off): 29 passed; failed: record;
   not applicable: frozen, rebuilt, levels, faults
   ERROR record  runs/signoff.csv has no row for pucch_detector_2l: run once with --record, and commit it
   PASS  size    81273 cells (at most 93000), buffers and ties aside; 62000 planned
   PASS  slack   setup 0.51202 ns at slow, g_lane[1].u_corr_lane.readout_step[3] to
                 g_lane[1].u_corr_lane.u_dft12.odd_im[19]; hold 0.064096 ns at fast, ring_in[3]
   PASS  ir      drop/VDD 0.034083 %, drop/VSS 0.031333 % (at most 3)
   PASS  rtl     not a full proof: 551 of 69538 compare points rest on 20000 random cycles

Every check but the record passed, ``drc`` and ``lvs`` on the filled GDS
among them. The record check fails because no figure of the derivative is
recorded yet; the figures are to be recorded once its outline is locked.

.. list-table:: Figures of the first layout (sign-off)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at slow, hold WNS
     - +0.512 ns, +0.064 ns (fast)
   * - Utilization, cells
     - 56.02 %, 2.379 mm2 in a core of 6.069 mm2
   * - Power at the workload, typical corner
     - 78.6 mW
   * - Static IR drop
     - 0.034 % on VDD, 0.031 % on VSS
   * - Lines and branches covered
     - 98.0 %, 94.7 %
   * - Mutants caught, all and control
     - 93.3 %, 90 %; 4 survivors (closed in commit a75c1cb)
   * - ``clk_core`` at slow: mean arrival, port register spread
     - 2.652 ns, 0.138 ns
   * - Bench
     - 168 cycles per PRB-slot, 1,245 cycles of latency

Worst paths by class on sign-off's parasitics (``make 2l-paths``):

.. code-block:: text

   paths: SRAM read: setup 0.726 ns at slow, hold 1.650 ns at fast and 4.588 ns at slow
   paths: combiner multiply: setup 0.625 ns at slow, hold 0.269 ns at fast and 0.725 ns at slow
   paths: Reed-Muller compare-select: setup 2.913 ns at slow, hold 0.271 ns at fast and 0.722 ns at slow
   paths: input ports: setup 0.592 ns at slow, hold 0.064 ns at fast and 0.202 ns at slow
   paths: output ports: setup 1.520 ns at slow, hold 0.121 ns at fast and 0.447 ns at slow
   paths: design: setup 0.511 ns at slow, hold 0.064 ns at fast and 0.202 ns at slow

The worst setup path runs inside lane 1, from its readout step register to
the transform's odd half, and no path of the second lane is long, so the RTL
needed no timing change. The placed design met setup with +0.101 ns at slow
with scan flip-flops, clock gates, 5 % OCV and 0.25 ns of uncertainty.

Revision B on the first layout
------------------------------

The layout came to 56.0 % (2.379 mm2 of cells, of them 5,564 hold cells from
repair and routing). B's ECO found 229 pins over 0.7 ns at slow on sign-off's
parasitics, repaired them in its first round with 431 cells, and in its
second round laid 93 repeaters on nets whose wires detour 1.7 to 2.9 mm round
the band for a spread of 300 to 600 um. It then stopped:

.. code-block:: text

   [ERROR RSZ-0025] max utilization reached: cells fill 56.1 % of the core, -max_utilization is 56.0.

The outline
-----------

The core was sized again for 2.45 mm2 of cells: B's 2.39 mm2 and 0.06 mm2
of room for B's repairs. At 1.5:1 on the site and row grid the core is
3,048.96 x 2,033.64 um (6,200,487 um2), and with the grid margin of 10.08 x
11.34 um the die is 3,069.12 x 2,056.32 um, 6,311,093 um2.

.. list-table:: The second layout
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Cells
     - 2,388,772 um2
     - 2,393,827 um2
   * - Utilization
     - 55.0 %
     - 55.06 %
   * - Setup WNS at slow, flow's extraction
     - +0.541 ns (routing stage)
     - +0.328 ns (ECO's last round)
   * - Hold cells
     - 5,818, 50,517 um2
     - 5,944, 52,543 um2, 2.19 % of the cell area
   * - Instances touched by B's ECO
     -
     - 584 of 126,554 (0.46 %): 394 added, 183 resized, 7 moved
   * - Router DRC markers
     - 0
     - 0

Sign-off of the second layout
-----------------------------

On A of the second layout the sign-off command ran only the placement,
slack, electrical and clocks checks (``--only``). Placement, slack (setup
+0.638 ns at slow, hold +0.070 ns) and electrical pass. Clocks fails on the
same port register as B's below, 0.918 ns from the mean at slow and 0.608 ns
at typical, against 0.5. Utilization is 54.98 % by sign-off's count, and the
die area 6,311,093 um2.

Sign-off of revision B on the second layout
-------------------------------------------

.. code-block:: text

   SIGNOFF FAIL pucch_detector_2l_revb (not signed off): 28 passed; failed: clocks, record;
   not applicable: lock, rebuilt, levels, faults
   FAIL  clocks  port_skew/func/slow_1p08V_125C/clk_core: 0.91489 ns (at most 0.5),
                 g_lane[0].u_corr_lane.u_dft12.held_re[1][3][1]$_DFF_P_/CLK at 3.593, mean 2.678; 1 of 561 port registers over
                 port_skew/func/typ_1p20V_25C/clk_core: 0.60546 ns (at most 0.5), the same register
   PASS  frozen  logic, ports, pins, pin order, outline and clock tree: 0 changes
   PASS  goals   bench 168 and 1,245; eco_share 0.0050419 (at most 0.04); utilisation_pct 55.06 (at most 56)
   PASS  slack   setup 0.34746 ns at slow, u_sequencer.u_list_walker.out_rank[4] to
                 g_lane[1].u_corr_lane.u_list.entries[1][25][0]; hold 0.049871 ns
   PASS  ir      drop/VDD 0.037 %, drop/VSS 0.03975 %

The run read commit a75c1cb in a clone without a locked copy beside it, so
the lock check was not applicable there. Power at the workload is 78.96 mW,
coverage 98.0 % of lines and 94.7 % of branches, and mutants 96.7 % and
90 %: the new run ``f2_round`` catches mutant 15, and the three others are
proved equivalent (``make mutant-proofs-2l``). The one register over the
port skew bound is the last of a scan chain in lane 0, and it also fails
``make measure``'s bar below.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - First layout
     - Second layout
   * - ``make two-lane-bench``
     - PASS
     - PASS
   * - ``make 2l-scan-flush``, 7 chains of 3,126 to 3,129 and 262
     - PASS
     - PASS, and B's
   * - ``make 2l-four-state``
     - PASS
     - PASS, and B's
   * - ``make 2l-check-floorplan``, ``2l-check-place``
     - not run on this layout
     - PASS; ``two-lane-channels-broken`` fails as it must
   * - ``make 2l-check-spares``
     - not run, the script stopped on a syntax error
     - FAIL: AND capacity 39 of 40 at the worst point, 683 of 115,650
       points short, most in the east region; the other kinds meet the
       margin
   * - ``make 2l-measure``
     - not run
     - FAIL: ``clk_core`` insertion 1.855 to 3.626 ns at slow, a spread of
       1.771 ns against 1.43; one port register (a scan chain's last) 0.932
       ns from the mean against 0.4
   * - ``make 2l-check-revb``
     -
     - PASS
   * - ``make 2l-equivalence``
     - FAIL: no answer within the budget (2,512 s), 16,372 registers of the
       RTL without a relation
     - FAIL on the routed netlist, no answer in 2,403 s also with the
       synthesis hints; PASS on the placed netlist with the hints, 41 s

Release 1.1 unchanged
---------------------

Each change to a shared flow script was followed by a build of revision A
from the RTL in a clean clone, whose final DEF was compared with run 19's
(SHA-256 329f64d9cbeb316e):

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - A's final DEF
   * - aa7fe72
     - settings of a derivative, build folders by variable
     - 329f64d9cbeb316e, equal
   * - 7732005
     - clock trunk round the band
     - 329f64d9cbeb316e, equal
   * - 527c30d
     - open nets split by the sign-off ECO
     - 329f64d9cbeb316e, equal
   * - 969d51a
     - units kept in channels
     - 329f64d9cbeb316e, equal

``make eco-bench`` passes on 21 cases at commit 78f6914, after release 1.1's
bench patch was carried over to the case generator as it now stands
(cd188b0); that patch writes release 1.1's 21 patched runs byte for byte.

Open, and the next fixes
------------------------

* The clock tree is release 1.1's design in a larger outline, and fails
  ``make measure``'s bars. The far taps of the larger channels and the trunk
  round the band need their own balancing. The one port register over its
  bound is a scan chain's last, and the sign-off ECO's re-clocking of late
  port registers from a nearby leaf, which release 1.1 leaves off
  (``eco_reclock_port_registers``), is the first fix to try for it.
* The spare pool's AND capacity has 22 % margin at the worst point, not 25 %,
  in the east region. The cover plans group sites and counts groups, while
  the check counts AND capacity within 150 um of the placed groups; the
  cause of the one missing AND there was not traced.
* Equivalence of the routed netlist with the derivative's RTL has no answer
  within its budget, with or without the synthesis hints, while the placed
  netlist is proved in 41 s with them. Sign-off's own ``equiv`` and ``rtl``
  checks pass on both layouts, the latter with 551 of 69,538 compare points
  on random cycles.
* Nets between the channels and the east region detour round the band, and
  B's ECO lays long repeaters on them; the junction east of the band needs
  room.
* The record checks of both configurations need their figures recorded
  once the outline is locked.
* Revision B's port register skew at slow and typical (0.915 and 0.605 ns
  against 0.5), from the same tree.

Not run: the whole sign-off command on A of the second layout, the kit's
extra rules and density deck, the fill's timing estimate and the hand-off
views of the derivative.
