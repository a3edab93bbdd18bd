Run 07, reset registers
=======================

The flow's own report of run 06 showed the worst setup path on the core
reset's recovery: the synchronizer's output went through a 0.63 ns hold cell
and a chain of small repair buffers to 1,376 flip-flops across the die.

.. code-block:: text

   u_reset_core.stages[1]/Q ... hold51760/X (sg13g2_dlygate4sd3_1) 0.629
   u_reset_core.u_bypass/X ... 14 buffers ...
   u_bist_mux.bist_dout[24]/RESET_B   recovery   -0.223 (VIOLATED)

Each unit now has its own reset register, released one cycle after the
synchronizer. With that RTL the routed layout (build folder flow2) met setup
by -0.021 ns in the flow's view and its SRAM inputs kept 0.157 ns of hold at
fast. Cell and macro area reached 56.1 % of the core because every tied pin
now has its own tie cell (12,400 of them), so the core was enlarged for the
next run. The scan flush (eight chains of 1,762 to 1,763 and 262 flip-flops)
and the four-state check passed on this routed netlist.
