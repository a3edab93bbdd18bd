Run 02, one lane
================

With LANES = 1 (54,920 cells) and a core of 2,519.52 x 1,678.32 um, the
placed design reached WNS -1.178 ns and TNS -15.310 ns at the slow corner.
Two causes showed in the paths:

.. code-block:: text

   rst_core_n (in) ... _3297_/Y (sg13g2_a21oi_2) ... 8.313 arrival
   u_cfg_ring.cfg_f1_shift[0]/RESET_B   recovery   -0.648 (VIOLATED)

   g_lane[0].u_corr_lane.channel_record/Q ... 40 levels ...
   u_drain._5101_/Y (sg13g2_o21ai_1)  1.591
   u_drain.channel[11][58]/D          setup      -1.178 (VIOLATED)

Synthesis had merged the raw core reset into the logic of the scan bypass
behind the reset synchronizer, so rst_core_n reached every flip-flop's reset
through logic in functional mode. The bypass is now a kit mux cell, which
synthesis keeps as written, and case analysis on test_mode cuts the raw path.

The lane read the DMRS window, rounded, saturated and loaded the drain set in
one cycle through a select that fanned out to all 72 entries. The window sum
and the scaled value are now registered before the load (run 03).
