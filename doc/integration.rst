PUCCH detector integration guide
================================

``pucch_detector`` is a flat hard block in IHP SG13G2 that detects the LTE
PUCCH of a four-antenna small cell at 122.88 MHz. Its die is 2,659.20 x
1,780.38 um, with the long side east-west, and it holds 14 SRAMs and about
84,200 routed instances in revision A (run 22). This guide tells you where to place it,
how to join its pins, supplies, clocks and resets, and which views you
receive. The interface specification gives the ports and protocols, and the
specification gives the function. It comes in two revisions, A and B, with
the same pins and outline, which the project's README lists with the run
that signed each off. Release 1.1 adds revisions A1 and B1, which differ
from A and B in metal alone. Release 1.2 is the current one: all four
revisions laid out again from the RTL of commit ba0f8d9. A figure marked
run 22 is of its layouts, built at commit 64a51ee (A, B and A1) and
fd31d40 (B1); one marked run 19 is of release 1.1's layouts, at commit
87cf1c6.

Placement and neighbours
------------------------

Place the block as it was laid out, with no rotation or mirror, so that each
edge faces the unit it talks to. The grid banks line the north and the south
edge for 1,727 um from the west corner (the specification, section
Floorplan), so the north and south pins sit on the eastern third of those
edges.

=====  ============================  =================  ============  ==========================
Edge   Neighbour                     Ports              Pins          Stretch (the frozen floorplan)
=====  ============================  =================  ============  ==========================
West   FFT front end                 ``re_*``           144, Metal3   y = 223 to 1,556 um,
                                                                      between the bank rows
North  MAC, register ring            ``desc_*``,        214, Metal2   x = 1,757 to 2,639 um,
       controller, BIST controller   ``ring_*``,                      east of the bank row
                                     ``bist_*``
East   control processor side        ``res_*``          66, Metal3    whole edge, 20 um clear
                                                                      of the corners
South  clock, reset and test         ``clk_core``,      22, Metal2    x = 1,757 to 2,639 um,
       control                       ``ring_clk``,                    east of the bank row
                                     ``rst_*``,
                                     ``test_mode``,
                                     ``scan_*``
=====  ============================  =================  ============  ==========================

The layout fixes only the edge and the stretch of each group. Within a
stretch it placed the pins in its own order, not by name, so the bits of a
bus need not be in bit order and groups on one edge may interleave. You
find every pin with its edge, order and position, and every supply strap,
in the pin order table beside this guide, which is generated from the
routed layout.

Supplies
--------

The block has one supply, ``VDD`` (1.20 V typical), and its ground
``VSS``. The SRAMs' array supply joins ``VDD`` inside the block. The grid
has three levels.

=========  ==========  =======  ==========================  ==================================
Layer      Direction   Width    Pitch of each net           Where
=========  ==========  =======  ==========================  ==================================
Metal1     horizontal  0.44 um  every cell row              standard-cell rails
Metal5     horizontal  2.2 um   37.8 um                     over the SRAMs, across their
                                                            Metal4 supply pins
TopMetal1  vertical    5.0 um   75.6 um, the first 37.8 um  whole core height, ``VDD`` and
                                into the core               ``VSS`` alternating
=========  ==========  =======  ==========================  ==================================

The TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the
chip and the block uses none of it. Run your TopMetal2 straps east-west
across the block and join them with TopVia2 to every TopMetal1 strap of
the same net that they cross. Metal5 carries no straps over the cell rows,
because the rails join TopMetal1 directly and Metal5 stays free for
signals.

IR drop
~~~~~~~

The specification allows a static drop of 3 % per rail, shared between the
chip's grid and the block's. Revision A's sign-off measured the drop inside
the block at the workload's power (71.9 mW at the typical corner), with each
net fed at its TopMetal1 pins, and found 0.033 % on ``VDD`` and 0.043 % on
``VSS`` (run 22). Your grid may therefore drop up to about 2.95 % on each
rail from the pads to the block's TopMetal1 pins. Dynamic drop was not
analysed.

Clocks
------

============  =============================  ==============  ================================  ================================
Clock         Functional mode                Shift mode      Insertion at slow (run 22)        Insertion at fast (run 22)
============  =============================  ==============  ================================  ================================
``clk_core``  8.138 ns (122.88 MHz)          40 ns (25 MHz)  2.399 to 2.739 ns, mean 2.517 ns  1.027 to 1.172 ns, mean 1.092 ns
``ring_clk``  20 ns (50 MHz), asynchronous   40 ns (25 MHz)  1.706 to 1.770 ns, mean 1.715 ns  0.738 to 0.770 ns, mean 0.745 ns
============  =============================  ==============  ================================  ================================

Insertion runs from the block's clock pin to the clock pins of its
registers and SRAMs, as ``make measure`` gives it on revision A's layout of
run 22. The clock tree is the same in all four revisions. The trunk of each clock runs from a
root beside its pin on the south edge round the east end of the SRAM band,
and the SRAM clock pins lead the registers by about 0.4 ns by design (the
specification, section Clock tree).

The two clocks need no phase relation. They meet only in the ring's apply
handshake, whose request and acknowledge each pass a two-flop synchronizer
inside the block.

Port budgets
~~~~~~~~~~~~

The block's timing leaves each port a budget outside the block. For an
input it is the time from the clock edge to the pin, and for an output the
time from the pin to the next clock edge. Each budget counts from the mean
arrival of the port's clock at the block's registers, not from the clock
pin. So clock your neighbours' registers when the clock reaches the
block's registers on average, 2.517 ns after it reaches the block's
``clk_core`` pin at slow (run 22), and the budgets below are yours. The
block's port registers sit within 0.07 ns of that mean at slow (run 22,
sign-off clocks, against a bound of 0.5 ns).

=====  ============  ==============  ===============================================
Edge   Clock         Budget in, out  Ports
=====  ============  ==============  ===============================================
west   ``clk_core``  3.3 ns          ``re_*``
north  ``clk_core``  3.7 ns, 3.7 ns  ``desc_valid``, ``desc_data``, ``desc_ready``
north  ``ring_clk``  9.0 ns, 9.0 ns  ``ring_in``, ``ring_shift``, ``ring_apply``,
                                     ``ring_out``, ``ring_busy``
north  ``clk_core``  4.0 ns, 4.0 ns  ``bist_*``
east   ``clk_core``  4.1 ns, 4.1 ns  ``res_ready``, ``res_valid``, ``res_data``
south  ``clk_core``  4.0 ns, 4.0 ns  ``rst_core_n``, ``test_mode``, ``scan_en``,
                                     scan chains 0 to 6
south  ``ring_clk``  4.0 ns, 4.0 ns  ``rst_ring_n``, scan chain 7
all    its clock     16 ns, 16 ns    every port, in the shift mode
=====  ============  ==============  ===============================================

The minimum outside delay is 0 ns on every port. The block's timing assumes
that a cell like ``sg13g2_buf_2`` drives each input and that each output
drives 20 fF. Every output comes from a flip-flop through a buffer.

Resets
------

==============  ============  ===============================================================
Reset           Clock         What it resets
==============  ============  ===============================================================
``rst_core_n``  ``clk_core``  datapath, descriptor pages, result buffer, active configuration
``rst_ring_n``  ``ring_clk``  the ring's shift and handshake control, not its image
==============  ============  ===============================================================

Both resets are low active, asserted asynchronously and released through a
two-flop synchronizer on their own clock, so keep each clock running while
you release its reset. The two are independent, and you may release them
in either order. The interface specification, section Resets, gives what
each does alone. After power-up, bring the block into use in this order:

#. Hold both resets low with both clocks running, then release them.
#. Wait for ``ring_busy`` to fall, shift the 32 bytes of the ring image in,
   byte 31 first, raise ``ring_apply``, and wait for ``ring_busy`` to fall
   again. The image has no reset, and the core reset leaves detection off
   until the first apply.
#. Let the MAC write a descriptor page, header first, once ``desc_ready``
   is high, and let the front end send slots.

Scan and BIST
-------------

Every flip-flop is a scan flip-flop on one of eight chains. Chains 0 to 6
hold the ``clk_core`` flip-flops and chain 7 the ``ring_clk`` ones. In both
revisions chains 0 to 6 hold 1,962 flip-flops each, the spare
flip-flops among them, and chain 7 holds 262 (run 22, scan flush). The
chains are stitched during placement, so take their order from the netlist
of the revision that you test. For scan shift, set ``test_mode`` and
``scan_en`` high and run both clocks at up to 25 MHz. ``test_mode`` opens
every clock gate and bypasses the reset synchronizers. Hold ``test_mode`` and
``scan_en`` low in function. The block is timed in the functional and the
shift mode only.

For memory test, raise ``bist_en`` and select one of the 14 SRAMs with
``bist_sel`` (0 to 7 the grid banks, 8 to 11 the correlation stores, 12 the
descriptor table, 13 the result buffer). A read that you present in cycle c
returns on ``bist_dout`` in cycle c + 4. BIST exit acts as a datapath reset
and keeps the configuration. The interface specification, section BIST,
gives the details.

Hand-off views
--------------

``make views`` writes the views of a revision to ``build/views/<revision>/``.

============  ==============================================================
View          Content
============  ==============================================================
GDS           the full layout, with the kit's cell and SRAM layouts merged in
              and density fill on Activ, Metal1 to Metal5 and TopMetal1
LEF abstract  outline, signal pins, the TopMetal1 straps as supply pins,
              Metal1 to Metal5 and TopMetal1 obstructed over the whole
              outline, and TopMetal2 free
Liberty       a timing model of the block's ports at each of the slow
              (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
              -40 C) corners
Verilog       the routed flat netlist, with the clock tree and scan chains
SPEF          the parasitics of the routed layout, one file per corner
SDC           the constraints of the functional and the shift mode as they
              apply to the routed block, one file each
============  ==============================================================

Density fill
------------

The block's GDS carries its own density fill, so you must not fill over its
outline on Activ, GatPoly or Metal1 to TopMetal1. TopMetal2 is left to the
chip, whose supply straps and fill there must bring TopMetal2 to the kit's
global minimum of 25 %. The fill lies in the GDS alone, in the block's top
cell, on the kit's filler datatype 22. The routed database, the netlist and
the SPEF have none of it.

The fill keeps 0.5 um from drawn metal (0.45 um on Metal1, 3 um on
TopMetal1) and 1.1 um from every cell's outline on Activ. It keeps 2 um
from the wires of every net on a setup path at slow with under 1 ns of
slack, and it leaves the layers above and below those wires free. Sign-off
extracts no fill, so its effect on timing is an estimate. With the
capacitance of every other net 10 % higher, the worst setup slack at slow
is +0.214 ns for revision A and +0.136 ns for B, against +0.224 ns and
+0.170 ns without fill (release 1.1's layouts, run 19). A1 and B1 gave
+0.211 ns and +0.106 ns, against +0.221 ns and +0.140 ns. This estimate
was not made again on release 1.2's layouts, whose setup slack at slow
without fill is +0.206 ns (A), +0.187 ns (B), +0.204 ns (A1) and
+0.002 ns (B1) (run 22), so the fill may take B1 below 0.

Revisions A and B
-----------------

Revision B is an ECO on revision A's routed database, signed off as
``pucch_detector_revb``. It tightens two limits.

===================================  ==========================  ===================================
Item                                 Revision A                  Revision B
===================================  ==========================  ===================================
Hold uncertainty                     40 ps                       60 ps
Maximum transition, every core net   1.0 ns                      0.7 ns
Made by                              the whole flow, RTL to GDS  an ECO that adds, resizes or moves
                                                                 standard cells only
===================================  ==========================  ===================================

The RTL, the clock tree, the outline, the pins and the SRAM placement are
frozen between the two. Both revisions have the same pins in the same
order, so one floorplan slot serves either, but take each revision's
netlist, parasitics and timing models from its own views. B's ECO
touched 1,335 instances, 1.59 % of A's 84,214, and B's port timing
differs from A's only through those cells (run 22, ``make check-revb``).
B's utilization is 55.65 % against A's 55.4 %.

Revisions A1 and B1
-------------------

Revisions A1 and B1 add the receive-chain exclusion, ring byte 2 bits
7:4 (``antenna_off``), which the interface specification describes. A1 is
made from revision A's routed database and B1 from B's, by a change in
metal alone on spare cells, and each is signed off with its own
configuration (``pucch_detector_a1``, ``pucch_detector_b1``) on the
patched RTL. A1 keeps A's limits and B1 B's. Their base layers, from the
wells to the contacts, and their TopMetal1 and TopVia1 are those of their
start, fill included, so an A1 or B1 die can be made from A's or B's base
masks with new masks for Metal1 to Metal5 and Via1 to Via4 only. Their
pins, outline and pin order are A's.

Take the netlist, parasitics and timing models of each from its own views.
The ECO's pin edits (``pucch_detector_eco.tcl``) and its record of the
gates and spares (``pucch_detector_eco.json``) come with the views of A1
and B1.

Spare cells
-----------

Revision A's base holds 363 spare groups of 17 cells, 6,171 cells and
79,694 um2, spread so that every point of the logic has four groups within
150 um. Each group holds five AND2, two NAND2, a NOR2, two inverters, a
buffer, two 2:1 muxes, an A21OI, an O21AI, an XOR2 and a scan flip-flop.
The gates' inputs are tied low and their outputs are open; the flip-flops
are on ungated ``clk_core`` leaves and in the scan chains. Their instance
names begin with ``spare_``. Revision B keeps all of them. The exclusion
uses 74 of them on A1 (32 AND2, 30 buffers, 7 muxes, 4 flip-flops and an
inverter, run 22), so every group but a few keeps its cells for a later change.

Open items
----------

These items remain open, as the project's README lists them.

* TopMetal2 is at 0 % against the kit's global minimum of 25 % (rule
  TM2.c). Your TopMetal2 straps and fill over the block must bring it.
* The fill's effect on timing is an estimate, as the section Density fill
  says.
* The kit's extra DRC rules lie outside sign-off at this size. They were
  run on each revision's GDS apart from sign-off, as the README says with
  their result.
* Sign-off's register comparison with the RTL covers every register, the
  correlator lane included, and lists none as moved. Clocks, resets,
  outputs and macro inputs are proved, and every register's next state but
  those of the compare points that rest on 64 random runs of 20,000 cycles:
  204 of 43,480 on A, 205 on B, 208 of 43,492 on A1 and 207 on B1 (run
  22), products of the derotator and the combiner among them. The separate
  proof of each revision's routed netlist against the RTL is complete.
* Three mutants of sign-off's mutation run survive every bench case (run 22). Each
  is proved equal to the RTL by k-induction, two of them under an
  assumption that is itself proved on the whole design.
* In the bench run ``reset_core``, whose slots come 2,200 cycles apart, one
  slot's format 1 results take 2,517 cycles, above the 2,500 limit. On the
  requirements' timeline (bench run ``workload``) the figure is 2,321.
* A subframe whose odd slot is lost gives no format 2 words. The loss shows
  in the status count or in the slot numbers of the results.
* The timing models leave out ``scan_en`` and ``test_mode``, which both
  modes hold constant, so a capture mode at the top has no arcs for them.
