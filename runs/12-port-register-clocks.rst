Run 12, port registers re-clocked, whole sign-off
=================================================

This layout (build folder flow, make layout at commit bc37f67) is run 11's
finished layout through the ECO passes with the step that clocks late port
registers from a nearby leaf. The first pass buffered scan_en and scan_in[0],
and moved three port registers onto copies of leaf buffers near the port
registers' mean arrival; the second pass added 10 cells on what sign-off's
parasitics of the first still showed. The same ECO run in a separate folder
gave a DEF with the same checksum.

.. code-block:: text

   eco: port register u_bist_mux.bist_dout[3]$_DFF_PN0_ clocked at 3.213 ns now from a copy of clkbuf_leaf_244_clk_core (2.372 ns), 105 um away
   eco: port register u_bist_mux.bist_dout[6]$_DFF_PN0_ clocked at 3.213 ns now from a copy of clkbuf_leaf_244_clk_core (2.372 ns), 124 um away
   eco: port register u_re_writer.input_valid$_DFF_PN0_ clocked at 3.213 ns now from a copy of clkbuf_leaf_227_clk_core (2.373 ns), 170 um away
   eco: final: setup WNS 0.070 ns, TNS 0.000 ns at slow
   eco: final: hold WNS 0.332 ns, TNS 0.000 ns at slow, SRAM inputs 0.470 ns
   eco: final: hold WNS 0.095 ns, TNS 0.000 ns at fast, SRAM inputs 0.152 ns
   eco: final: 0 slew, 0 capacitance and 0 fanout violations at slow, typ and fast

The whole sign-off run (signoff run --record, 72 minutes, both modes, every
corner; the design is flat, so it has one level):

.. code-block:: text

   PASS  lock design size bench placement structure grid antenna coverage
   PASS  crossings equiv macros parasitics electrical slack corners mutants
   PASS  gatesim power exceptions clocks constrained sdc ir routing lvs drc rtl
   OPEN  goals  bench_prb_slot_cycles 336 (at most 168), bench_f1_latency_cycles
                2321 (at most 1300): the locked two-lane figures, in the open items
   coverage  lines 97.998 % (2056 of 2098), branches 94.906 % (913 of 962)
   mutants   all 93.333 % (28 of 30), control 90 % (18 of 20, 1 proved equivalent)
   rtl       601 of 43669 compare points rest on 20000 random cycles
   ir        0.064833 % on VDD, 0.054333 % on VSS
   power     71.74 mW on the run case=workload, mode func, corner typ_1p20V_25C
   drc       the kit's extra rules not run (decks.extra_rules is false); density not checked
   figures: synth_cells=58167 die_area_um2=4.7344e+06 core_area_um2=4.6386e+06
            cell_area_um2=1.5527e+06 power_mw=71.737 setup_slack_ns=0.13134
            hold_slack_ns=0.066552 timed_endpoints=60112
   SIGNOFF OPEN pucch_detector (not signed off): 28 passed; open: goals

The project's own checks on the same layout: the scan flush passes through
all eight chains (seven of 1,909 flip-flops and one of 262) and fails with
chain 3 cut; the four-state check passes and fails without the reset of
res_valid; make equivalence proves the routed netlist equal to the RTL in
110 s; check-floorplan and check-place pass. make measure: 55.5 %
utilization, 3,944 hold cells (2.9 % of the standard-cell area), clk_core
insertion 2.054 to 3.481 ns at slow (mean 2.212 ns, SRAM clock pins led),
ring_clk 1.456 to 1.477 ns. make forecast for revision B: no endpoint under
20 ps of hold, 138 pins over 0.7 ns at slow, about 140 cells against 3,495,
2.1 % delay cells, 55.5 % utilization.
