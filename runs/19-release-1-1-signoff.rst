Run 19, release 1.1 at the release bars
========================================

Run 19 signs off release 1.1. It is one uninterrupted
``SIGNOFF_OPTIONS=--release make signoff`` of a clean checkout of commit
87cf1c6, with an empty build folder, from 08:47 to 11:20 UTC on
2026-12-21 (2 h 33 min). It built A from the RTL to GDS, B by its ECO on A,
A1 and B1 by the metal-only ECO on A and B, ran the sign-off command with
the release bars on all four, and ran every own check. Commit 87cf1c6
differs from run 18's commits only in documents, the path report's count
of annotated nets, the tie report and the DRC targets of A1 and B1.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup WNS at slow (ns)
     - Hold WNS (ns)
     - Utilization
     - Record
   * - A, ``pucch_detector``
     - SIGNOFF PASS, 29 checks
     - +0.224
     - +0.067
     - 55.13 %
     - 17 of 17 figures as recorded
   * - B, ``pucch_detector_revb``
     - SIGNOFF PASS, 30 checks
     - +0.170
     - +0.023
     - 55.32 %
     - 18 of 18
   * - A1, ``pucch_detector_a1``
     - SIGNOFF PASS, 30 checks
     - +0.221
     - +0.067
     - 55.13 %
     - 17 of 17
   * - B1, ``pucch_detector_b1``
     - SIGNOFF PASS, 30 checks
     - +0.140
     - +0.023
     - 55.32 %
     - 17 of 17

.. code-block:: text

   SIGNOFF PASS pucch_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pucch_detector_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS pucch_detector_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS pucch_detector_b1: 30 passed; not applicable: lock, rebuilt, levels, faults
   33 passed, 0 failed

The last line is ``scripts/signoff.sh``'s count: the four sign-off runs,
the two layout builds that ran beside them and 27 own checks. Every figure
that the sign-off command reports equals run 18's, and the four final DEF
files are byte for byte those of run 18 (SHA-256 329f64d9cbeb316e for A,
bcccab325a856932 for B, 509d171d42410a92 for A1, 108a9a95ad3d3566 for B1).

The lock check is not applicable in the clone, which has no locked copy of
the specification's limits beside it. ``signoff lock`` and ``signoff run
... --only lock`` on each of the four configurations passed in the working
tree at commit c3ded1f, whose ``signoff/`` folder is that of 87cf1c6.

Own checks
----------

Each passed: ``scan-flush``, ``four-state``, ``equivalence`` (56 s),
``check-floorplan``, ``check-place``, ``pin-order-check``, ``measure``,
``forecast``, ``check-revb``, ``check-revb-floorplan``,
``check-revb-place``, the scan flush, four-state and equivalence checks of
B (57 s), A1 (45 s) and B1 (48 s), ``check-spares``, ``eco-bench`` (21
cases), ``eco-bench-unpatched`` (the four new cases fail on release 1.0's
RTL), ``compare-gds-a1``, ``compare-gds-b1``, ``check-eco-cells-a1`` and
``check-eco-cells-b1``.

.. code-block:: text

   measure: clk_core at slow: 13726 registers and macros, insertion 2.222 to 2.564 ns, mean 2.370 ns, skew 0.342 ns
   PASS AND capacity: worst 32 of 32 needed at (2131.0, 1045.2) um, cell _3940_; 0 of 76547 points short
   compare gds: masks changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   compare gds: masks unchanged: Activ, Cont, DigiBnd, GatPoly, NWell, Recog, SRAM, TEXT, TopMetal1, TopVia1, layer 235, pSD, prBoundary
   eco-bench-unpatched: PASS, all 4 new cases fail on rtl

Fill estimate
-------------

``make paths-fill-estimate`` ran after the run on its layouts, on
sign-off's parasitics with every net's capacitance 10 % higher except the
nets that the fill keeps clear of. It is an estimate, since neither the
database nor sign-off's extraction holds the fill.

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup WNS at slow, sign-off's parasitics (ns)
     - With the estimate (ns)
   * - A
     - +0.224
     - +0.214
   * - B
     - +0.169
     - +0.136
   * - A1
     - +0.220
     - +0.211
   * - B1
     - +0.139
     - +0.106

Extra rules in tiles
--------------------

The sign-off configurations leave the kit's extra-rule deck out (over an
hour on one core at this size). ``make drc-tiles-A1`` and
``make drc-tiles-B1`` ran it in 24 tiles of 450 um with 30 um of margin on
the GDS of A1 and B1 built in run 18, whose DEF files equal run 19's.
Both gave no marker in a tile's core. ``scripts/compare_gds.py`` with run
18's GDS of A1 as the start and run 19's as the final found every layer
the same, and so did the same comparison of B1, so the result holds for
run 19's GDS. After the run, ``make drc-tiles-A`` and ``make drc-tiles-B``
ran in its clone on run 19's GDS of A and B, side by side on 11 cores in
about 80 minutes, and gave no marker either.

.. code-block:: text

   A1: drc: sg13g2_maximal deck finished on 24 tiles, 34204 markers in the tiles' margins left out
   A1: drc: PASS, no marker
   B1: drc: sg13g2_maximal deck finished on 24 tiles, 34620 markers in the tiles' margins left out
   B1: drc: PASS, no marker
   A: drc: sg13g2_maximal deck finished on 24 tiles, 33983 markers in the tiles' margins left out
   A: drc: PASS, no marker
   B: drc: sg13g2_maximal deck finished on 24 tiles, 34286 markers in the tiles' margins left out
   B: drc: PASS, no marker
   A1 and B1, run 18 against run 19: compare gds: masks unchanged: Activ, Cont, DigiBnd, GatPoly, Metal1, Metal2, Metal3,
       Metal4, Metal5, NWell, Recog, SRAM, TEXT, TopMetal1, TopVia1, Via1, Via2, Via3, Via4, layer 235, pSD, prBoundary

Mutant proofs
-------------

Commit 73f9914 adds ``make mutant-proofs``, run in the working tree after
run 19. The four mutants that survive every bench case in sign-off's
mutation run, the same four on A's and on A1's RTL, are proved equal to
the RTL by k-induction, and two assumptions of those proofs are proved on
the whole design. ``make mutant-proofs-broken`` shows a non-equivalent
copy at each site failing its proof.

.. code-block:: text

   mutant-proofs: result_buffer next_from_land: PASS, proved equal at module ports, assuming the BIST select implies flush (k-induction depth 3, 1 s)
   mutant-proofs: seq_walker cur_valid: PASS, proved equal at the ports of sequencer, all inputs free (k-induction depth 1, 11 s)
   mutant-proofs: lane_window tap10_im[9]: PASS, proved equal at the ports of corr_lane, all inputs free (k-induction depth 1, 249 s)
   mutant-proofs: reset_stage bypass of the sequencer: PASS, proved equal at the sequencer and its reset register, ... (k-induction depth 1, 12 s)
   mutant-proofs-broken: 4 of 4 non-equivalent copies fail their proof with the expected counterexample

Open
----

* The AND capacity of the spare pool has no margin at the worst point (32
  of 32 within 150 um).
* The release 1.0 items of the README still apply.
