Run 10, review fixes and the sign-off ECO
=========================================

This layout (build folder flow6) is the first of the RTL with the fixes of
review findings R19 to R24 (57,945 cells in synthesis), in the outline sized
for them (core 2,639.04 x 1,757.70 um), and the first with the sign-off ECO
stage. The RTL differs from the final one only in the cyclic-shift generator,
whose queue came after this run.

Before the ECO, sign-off's slack, electrical and clocks checks on the
finished layout gave setup -0.099 ns on 3 endpoints (a BIST select register
to a correlation store's write enable), 51 slew pins over 1.0 ns at slow
(worst 1.837 ns, at the input of a repair buffer on a long net), 15 at typ
and 3 at fast, and passed clocks. The flow's own view of the same layout was
+0.116 ns and 3 slew pins.

The ECO read sign-off's parasitics and ran two rounds. Its own figures on its
last extraction, with the technology LEF's via resistance and sign-off's
capacitance units:

.. code-block:: text

   eco: 511 cells added, 3 of them clock buffers, 50 repeaters on detours and 338 hold cells
   eco: final: setup WNS 0.084 ns, TNS 0.000 ns at slow
   eco: final: hold WNS 0.284 ns, TNS 0.000 ns at slow, SRAM inputs 0.501 ns
   eco: final: hold WNS 0.078 ns, TNS 0.000 ns at fast, SRAM inputs 0.163 ns
   eco: final: 0 slew, 0 capacitance and 0 fanout violations at slow, typ and fast
   eco: final: 0 register clock pins over 150 ps at typ, worst 0 ps
   eco: 0 router DRC markers

Sign-off on the ECO's layout (signoff run -D flow=flow6 --only
slack,electrical,clocks): slack and electrical found no miss, and failed only
because their rows in the open items no longer matched anything; those rows
are removed. make measure gave 55.5 % utilization (1.553 mm2 of cells, 1.020
mm2 of macros over 4.639 mm2), 5,149 hold cells (3.6 % of the standard-cell
area), and eight scan chains, seven of 1,908 or 1,909 flip-flops and one of 262. The
forecast for revision B: 1 endpoint under 20 ps of hold (no SRAM input), 119
pins over 0.7 ns at slow, about 120 cells to change against 3,525, and 55.5 %
utilization.
