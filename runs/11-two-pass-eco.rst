Run 11, final RTL and the two-pass sign-off ECO
===============================================

This layout (build folder flow) is the first of the final RTL, with the
queued cyclic-shift generator (58,181 cells in synthesis). Placement read
-1.232 ns at slow on the lane's drain path, which repair after the tree
closed (+0.327 ns). After routing the flow read -0.157 ns on the back end's
reset tree, whose repair had strung buffers one after another, and -0.028 ns
of hold at fast.

The ECO in one pass first left one pin at 1.005 ns of transition in sign-off
and scan_in[0] meeting its chain's first flip-flop with no buffer. A target
of 0.95 ns for the repairs was tried and dropped: it touched hundreds of
nets near the limit, and their new wires cost 0.4 to 2 ns of setup on the
correlation-store read paths. The ECO now runs in two passes, each on
sign-off's parasitics of the layout before it, and buffers input ports that
meet logic. Its figures after the second pass:

.. code-block:: text

   eco: final: setup WNS 0.098 ns, TNS 0.000 ns at slow
   eco: final: hold WNS 0.332 ns, TNS 0.000 ns at slow, SRAM inputs 0.470 ns
   eco: final: hold WNS 0.095 ns, TNS 0.000 ns at fast, SRAM inputs 0.152 ns
   eco: final: 0 slew, 0 capacitance and 0 fanout violations at slow, typ and fast

The whole sign-off run on it (signoff run --record, 60 minutes):

.. code-block:: text

   PASS  lock design size bench placement structure antenna grid coverage
   PASS  crossings macros equiv parasitics electrical slack corners mutants
   PASS  gatesim power constrained exceptions sdc ir routing lvs drc
   FAIL  clocks  port_skew/func/slow_1p08V_125C/clk_core: 0.78308 ns (at most 0.5),
                 u_bist_mux.bist_dout[3]$_DFF_PN0_/CLK at 3.075, mean 2.292;
                 3 of 562 port registers over (0.640 ns at typ, 0.532 ns at fast)
   FAIL  rtl     7 of 8 items passed; the eighth failed only because its open item
                 no longer matched anything; 326 of 43,669 compare points rest on
                 20,000 random cycles
   SIGNOFF FAIL pucch_detector (not signed off): 26 passed; failed: rtl, clocks;
                 open: goals
   OPEN  goals   the two locked two-lane figures (336 and 2,321 cycles measured)

The three late port registers sit beyond the band of correlation-store
SRAMs, where the tree's level-9 net runs from a buffer below the band to
buffers above it over 2.9 mm of wire. The ECO now clocks such a register
from a copy of a nearby leaf buffer whose arrival is near the port
registers' mean (run 12).

The routed netlist of this run is proved equal to the RTL, with scan held
off and both resets named (make equivalence, 76 s), once the synthesis stage
hints were left out of the proof; with them the netlist after repair gave
no answer.
