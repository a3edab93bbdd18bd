Run 17, density fill and the kit's extra rules
==============================================

The kit's density deck, run on revision A's GDS of an earlier build with
the same floorplan, found every global density under the kit's minimum but
GatPoly's, and 98 markers of 800 um windows under 25 % on Metal1 to Metal5:

.. code-block:: text

   Activ      Density % = 32.44%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 22.85%  [Min = 15.00%]
   Metal1     Density % = 26.58%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 13.84%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 17.74%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 16.99%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 10.82%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 12.95%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   markers    AFil.g, M1.j to M5.j, TM1.c, TM2.c, M1Fil.h to M5Fil.h (98 windows)

The block had no fill. The GDS merge now adds it (``flow/fill.py``) in the
top cell, on the kit's filler datatype: metal tiles of 4 um and then long
and small tiles in the remaining gaps, 0.5 um from drawn metal (0.45 um on
Metal1, where a 2.4 um tile then fits between the rails of a row of filler
cells), 8 um tiles 3 um from the straps on TopMetal1, and Activ tiles only
outside the cell and SRAM outlines. Activ cannot reach the rows, which are
full of cells, but the halos and the margins gave enough. TopMetal2 stays
free for the chip, so TM2.c stays open (see below).

Fill and timing
---------------

Sign-off extracts the routed database, which holds no fill, so the fill's
effect on timing is not measured. ``make paths`` on sign-off's parasitics of
A with every capacitance 10 % higher gave a worst setup slack of -0.136 ns,
against +0.232 ns at sign-off. The path runs in lane 0 from
``record_f2[0]``, clocked in the north half, to
``u_despread.value_shift[0]`` in the south half. Its 7.0 ns of data path are
mostly repeaters on long wires (15 slew buffers and 2 detour buffers). With
5 % more the slack was +0.051 ns for A and +0.002 ns for B.

A new stage (``flow/fill_nets.tcl``) therefore lists the nets of every setup
path at slow with under 1 ns of slack on the flow's extraction: 3,382 nets
on 338 paths for A, 3,789 on 433 for B. The merge reads the DEF a second
time with each wire tagged by its net, and the fill keeps 2 um from those
wires on their layer and off them on the layers above and below.
``make paths-fill-estimate`` then scales every other net's capacitance by
1.10 in copies of sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - A setup at slow
     - B setup at slow
     - A hold at fast
     - B hold at fast
   * - sign-off, no fill (run 16)
     - +0.232 ns
     - +0.085 ns
     - +0.061 ns
     - +0.041 ns
   * - every net +5 %
     - +0.051 ns
     - +0.002 ns
     - +0.061 ns
     - +0.041 ns
   * - every net +10 %
     - -0.136 ns
     - not run
     - +0.060 ns
     - not run
   * - every net +10 % but the kept-clear nets
     - +0.223 ns
     - +0.070 ns
     - +0.060 ns
     - +0.041 ns
   * - every net +20 % but the kept-clear nets
     - +0.116 ns
     - -0.052 ns
     - +0.060 ns
     - +0.039 ns

These figures are estimates: the 10 % and 20 % stand for the fill's
coupling and rest on no extraction of it. B's worst path at 20 % is not on
the kept-clear list, which the flow's extraction chose.

First sign-off with fill
------------------------

``SIGNOFF_OPTIONS=--release make signoff`` in a clean clone of commit
f04a8ee failed A's DRC, which reads the filled GDS; LVS and every other
check passed:

.. code-block:: text

   FAIL  drc   3 of 6 items passed, 1518 s
         fail rule/AFil.c: 22 of 'Min. Activ:filler space to Cont, GatPoly is 1.1 um'
         fail rule/AFil.d: 193 of 'Min. Activ:filler space to NWell, nBuLay is 1.0 um'
         fail rule/M1Fil.c: 897 of 'Min. Metal1:filler space to Metal1 is 0.42 um'
   PASS  lvs   12 of 12 items passed, 1448 s
   SIGNOFF FAIL pucch_detector (not signed off): 28 passed; failed: drc

The fill script cut the region back from drawn metal and from the cell
outlines once, by the first pass's half space. The later passes keep a
smaller space between their tiles (0.45 um on Metal1, 0.6 um on Activ),
so their tiles came up to 0.375 um from Metal1 and 0.9 um from the SRAM
outlines. Each pass now cuts the region back by the full distance less its
own half space (commit f8a2e68). A plain spacing count on the GDS, not
committed, found the same three rules on the failing GDS (897, 22 and 377
edge pairs) and none on the new GDS of either revision. The run was
stopped during B's sign-off.

Sign-off of the filled GDS
--------------------------

``SIGNOFF_OPTIONS=--release make signoff`` then ran in a clean clone of
commit f8a2e68. Both routed databases have the DEF checksums of run 16 and
the same GDS content as the working build (KLayout's layout comparison; the
GDS header holds the time it was written). Every own check passed
(17 of 17), and both sign-off runs passed at the release bars:

.. code-block:: text

   PASS  lvs     12 of 12 items passed, 1601 s
   PASS  drc      3 of 3 items passed, 1696 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  record  17 of 17 items passed, 0 s
   figures: ... power_mw=69.507 period_ns=8.138 setup_slack_ns=0.23244 hold_slack_ns=0.060668 ...
   SIGNOFF PASS pucch_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  frozen   6 of 6 items passed, 507 s
   PASS  lvs     12 of 12 items passed, 1479 s
   PASS  drc      3 of 3 items passed, 1585 s
   PASS  goals    5 of 5 items passed, 0 s
   PASS  record  18 of 18 items passed, 0 s
   figures: ... power_mw=69.77 period_ns=8.138 setup_slack_ns=0.084696 ...
   SIGNOFF PASS pucch_detector_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

A's sign-off run took 44 minutes and B's 40. The timing, power and layout
figures are those of run 16, since the databases are the same.

Density after fill
------------------

The fill script's own count on the final layouts (build logs of the GDS
stage):

.. list-table::
   :header-rows: 1

   * - Layer
     - A before
     - A after
     - B before
     - B after
   * - Activ
     - 32.4 %
     - 36.5 %
     - 32.5 %
     - 36.5 %
   * - Metal1
     - 26.6 %
     - 36.9 %
     - 26.7 %
     - 36.4 %
   * - Metal2
     - 13.8 %
     - 36.9 %
     - 13.9 %
     - 36.4 %
   * - Metal3
     - 17.7 %
     - 36.6 %
     - 17.9 %
     - 36.6 %
   * - Metal4
     - 17.0 %
     - 40.9 %
     - 16.8 %
     - 41.2 %
   * - Metal5
     - 12.2 %
     - 47.3 %
     - 12.0 %
     - 48.2 %
   * - TopMetal1
     - 14.8 %
     - 45.5 %
     - 14.8 %
     - 45.5 %

The script counts Metal5 and TopMetal1 with their pin shapes, so its
figures before fill stand above the deck's there.

The kit's decks
---------------

``make drc-full-A`` and ``drc-full-B`` ran the kit's density deck on the
filled GDS of each revision (10 minutes on four threads). Only TM2.c is
left, on both:

.. code-block:: text

   A  Activ 36.43 %  GatPoly 22.85 %  Metal1 36.86 %  Metal2 36.50 %  Metal3 35.92 %
      Metal4 40.65 %  Metal5 45.25 %  TopMetal1 43.65 %  TopMetal2 0.00 %
   B  Activ 36.51 %  GatPoly 22.78 %  Metal1 36.36 %  Metal2 36.04 %  Metal3 35.93 %
      Metal4 40.95 %  Metal5 46.17 %  TopMetal1 43.65 %  TopMetal2 0.00 %
   drc: rule TM2.c: 1 markers

TopMetal2 belongs to the chip, whose supply straps cross the block there,
so TM2.c stays open for the chip's straps and fill to close.

The extra-rule deck ran on the whole GDS of each revision on one core and
had written no rule's result after two hours; a 400 um square of A's GDS
took 10 minutes. ``make drc-tiles-A`` and ``drc-tiles-B`` therefore
cut each GDS into 24 tiles of 450 um with 30 um of margin and run the deck
on the tiles side by side. Only markers centred in a tile's core count.
Markers inside the cut copies of cells, which KLayout names ``NAME$N`` and
reports in the cell's own coordinates, drop out with the margin. The first
count, on A's first 14 tiles, took 227 of them for real markers near the
origin; all lay in cut copies of flip-flops, SRAM blocks and buffers.

.. code-block:: text

   drc: sg13g2_maximal deck finished on 24 tiles, 34291 markers in the tiles' margins left out
   drc: PASS, no marker

That is revision A, in 48 minutes on nine cores. Revision B, in 73 minutes
on six cores beside A's tiles:

.. code-block:: text

   drc: sg13g2_maximal deck finished on 24 tiles, 35193 markers in the tiles' margins left out
   drc: PASS, no marker

A rule that reaches more than 30 um across a cut would be missed there. The
whole-die runs were stopped after three hours, with no rule's result.

Not run
-------

The kit's extra-rule deck has not finished on the whole die of either
revision. ``scripts/scale_spef.py`` was seen to fail on a list with a net
that the parasitics lack; it is an estimate's tool and has no broken target.
