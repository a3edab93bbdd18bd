Run 05, platform views
======================

The same flow with the platform's technology and cell views, on the RTL
with the pipelined lane, the mux bypass and the rewritten part-selects.

.. code-block:: text

   finish: setup WNS 0.443 ns, TNS 0.000 ns at slow
   finish: hold WNS 0.260 ns, TNS 0.000 ns at slow, SRAM inputs 0.369 ns
   finish: hold WNS 0.072 ns, TNS 0.000 ns at fast, SRAM inputs 0.150 ns
   finish: 2466 hold cells, 32908 um2, 2.4 % of the standard-cell area without fillers
   route: 0 router DRC markers
   route: 0 antenna violations

The SRAM inputs keep at least 150 ps of hold at both corners, which covers
revision B's extra 20 ps with 90 ps to spare (review finding R8). One slew
miss remains at an SRAM mask pin (g_antenna[0].u_corr_store A_BM[37], 1.08 ns
against the macro's 0.60 ns limit).

The revision B forecast (flow/forecast.tcl on this database, one extraction
read at both corners) finds no endpoint with less than 20 ps of hold and 91
pins over a 0.7 ns transition at slow, so B's ECO should touch about 91 of
71,175 instances against a limit of 2,847 (4 %). Delay cells are 2.1 % of the
standard-cell area in A and about the same in B, against 10 %. Utilization is
54.7 % in A and about 54.7 % in B, within 56 % (review finding R9).

Not checked by this run: sign-off's own extraction and the fast corner with
minimum RC, which sign-off uses.
