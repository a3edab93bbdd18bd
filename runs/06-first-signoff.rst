Run 06, first whole sign-off
============================

The layout with separated tie cells, port buffers and a buffer at each SRAM
clock pin (core of 2,556.48 x 1,704.78 um) had its first whole sign-off run.
The RTL changed while it ran (run 07's reset registers), so its rtl check
read the new RTL against the old netlist and could not elaborate, and its
gatesim test_mode runs used the new bench. The run was stopped in the kit's
extra DRC rules after 40 minutes on one core each, with no marker found by
the rules that had finished.

.. code-block:: text

   PASS  lock design size bench coverage placement structure grid antenna
   PASS  equiv macros parasitics corners mutants exceptions constrained sdc
   PASS  power ir routing lvs
   FAIL  crossings  184 crossings with no [[crossing]] entry ... ring_busy
   FAIL  electrical slew/func/slow_1p08V_125C: 66 pins over; worst
         g_antenna[1].u_corr_store.u_sram._335_/B1 1.628 ns (at most 1)
   FAIL  slack      setup/func/slow_1p08V_125C: -0.517 ns ... u_grid_bank
         .u_sram.u_macro/A_DOUT[30] to ... dout[30]/D; 18 endpoints miss
   FAIL  clocks     port_skew/func/slow_1p08V_125C/clk_core: 1.169 ns
         (at most 0.5), u_re_writer.input_data[53] at 3.49, mean 2.321
   FAIL  gatesim    case=test_mode: ring_out 0x14, image byte 31 is 0xdd
   ERROR rtl        read_slang: unknown module 'reset_stage'

Causes and fixes, in the runs that followed:

* Crossings: the apply handshake and the ring image were not listed, and
  ring_busy, which the raw ring reset sets on purpose, looked like a reset
  synchronizer stage. They are now listed with their schemes and reasons.
* Slew: test_mode and scan_en were left unbuffered because the functional
  constraints hold them constant; repairs now lift that case analysis.
* Setup on the 512x32 reads: buffers put in after the SRAM clock moves made
  some macro clocks late. The buffers now go in first.
* Port skew: the tree of this layout was skewed by the late buffer insertion
  above; run 08 measures 0.24 ns from the mean at slow.
* gatesim test_mode: the bench now forgets the ring image while test_mode is
  high, as the interface specification says.
