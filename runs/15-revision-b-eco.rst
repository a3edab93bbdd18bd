Run 15, revision B by ECO on run 14's layout
============================================

Revision B (``pucch_detector_revb``) takes revision A's final layout, the one
of run 14, as it stands and re-closes it to 60 ps of hold uncertainty and a
transition limit of 0.7 ns on every net. The RTL, the clock tree, the
outline, the pins and the SRAMs do not change. ``make revb`` runs two passes
of ``flow/eco_revb.tcl``. Each reads sign-off's parasitics of its input at
the slow, typical and fast corners and times both modes together. It puts a
repeater at the far point of each detour round the SRAM band that breaks the
slew limit, repairs slew and load with the clock tree held, then setup, and
hold only where an endpoint falls under 20 ps. Unchanged cells are locked
around legalization, and only the changed nets are routed again. Each pass
runs up to four rounds of repair, routing and extraction.

This record is the ECO of the whole sign-off run of commit d429398, which
builds A from a clean checkout and B from A (build folder revb of that run).

.. list-table::
   :header-rows: 1

   * - Figure
     - A's final layout with B's constraints
     - B's final layout
   * - Setup WNS / TNS at slow
     - +0.232 / 0.000 ns
     - +0.077 / 0.000 ns
   * - Hold WNS at slow / fast
     - +0.226 / +0.041 ns
     - +0.227 / +0.042 ns
   * - Pins over 0.7 ns at slow / typical / fast
     - 594 / 56 / 0
     - 0 / 0 / 0
   * - Cells added / removed / resized / moved
     -
     - 1,292 / 0 / 558 / 164
   * - Instances touched, share of A's 84,061
     -
     - 2,014, 2.40 % (limit 4 %)
   * - Delay cells, share of standard-cell area
     - 0.4 % (forecast)
     - 1.00 %
   * - Utilization
     - 54.7 %
     - 55.10 % (limit 56 %)

Both columns are the ECO's own timing on sign-off's parasitics of that
layout; the second is the second pass's reading of the first pass's result,
in which it found nothing to change.

.. code-block:: text

   revb: round 1: repaired: slow setup WNS -0.696 ns, TNS -2.167 ns, hold WNS 0.226 ns, 4 slew
   revb: round 2: repaired: slow setup WNS -0.216 ns, TNS -0.628 ns, hold WNS 0.227 ns, 2 slew
   revb: round 3: extracted: slow setup WNS 0.022 ns, TNS 0.000 ns, hold WNS 0.227 ns, 0 slew
   revb: 1292 cells added, 0 removed, 558 resized and 164 moved: 2014 of 84061 instances of the start, 2.40 %
   revb: sign-off parasitics: slow setup WNS 0.077 ns, TNS 0.000 ns, hold WNS 0.227 ns, 0 slew   (second pass)

The first round put 229 repeaters on detours, the wires that run round the
SRAM band at up to ten times their pins' spread, and buffered the rest of
the 594 slew pins. The buffers cost setup time on the SRAM read-data and
BIST paths through those nets (-0.696 ns at slow), which the next two rounds
won back by resizing and buffering along the paths. No endpoint needed hold
repair: the SRAM inputs kept their 60 ps reserve from A, and no other
endpoint came within 20 ps of the new uncertainty.

The forecast of 541 cells (the specification, section Revision B forecast)
counted one cell per pin; the ECO touched 3.7 times as many, all within the
4 % bound. On run 12's layout, before the stages took sign-off's
parasitics, the same ECO touched 2.3 % for 393 slew pins.

Sign-off's slack, electrical, clocks and frozen checks, run on the same two
layouts before the whole run, pass: setup +0.085 ns and hold +0.041 ns in
both modes, no change of logic, ports, pins, pin order, outline or clock
tree, and 1,292 cells added, 558 resized and 477 moved by sign-off's count
(which counts a cell that was resized and moved under both), with 5,044 nets
routed again.
