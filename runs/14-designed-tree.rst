Run 14, clk_core's tree designed from the floorplan
===================================================

Run 13's tree was the builder's, with clusters of eight and the SRAM clock
pins moved up their branches. On run 13's layout the builder's tree spread
the ``clk_core`` registers over 0.68 ns at slow, and 26 clock nets left the
regions of their pins, the worst reaching 706 um beyond its pins' box (run
12's had a 2.9 mm detour round the SRAM band). The ports passed sign-off's
skew item with 0.36 ns of the 0.5 ns allowed.

The tree is now laid from the floorplan, as the specification's section
Clock tree describes. The root stands beside the clock pin on the south
edge, and the trunk runs east and north to a junction beside the band's east
end, the free point nearest the centre of the sinks. Branches from it serve
the north channel, the south channel and the east region, each with a tap
for its SRAMs, one for its clock gates and one for its registers, below
which the builder makes the tree. The taps are evened out against each
other, with the SRAM taps 0.42 ns ahead of the registers' mean. Clock gates
whose registers lie on both sides of the band stand at the junction and feed
one branch per region. ``flow/clock_tree.tcl`` finds the band, the regions
and the sinks by query.

This layout is build folder a1, ``make layout`` at commit 7a337b4. The
whole sign-off run of commit a515417 rebuilt it from a clean checkout, with
the same checksums of the final DEF and netlist.
The builder's tree is run 13 (build folder rc3), on the same flow
otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Builder's tree (run 13)
     - Designed tree (run 14)
   * - clk_core insertion at slow, registers and macros
     - 2.036 to 2.719 ns (0.683)
     - 2.223 to 2.586 ns (0.363)
   * - clk_core insertion at fast
     - 0.830 to 1.299 ns
     - 0.959 to 1.125 ns
   * - Clock nets off their regions (``make measure``)
     - 26
     - 0
   * - Worst clock wire beyond its pins' box
     - 706 um
     - 96 um
   * - Port registers, worst offset from the mean at slow
     - +0.354 ns
     - -0.078 ns
   * - Sign-off port skew, clk_core at slow
     - 0.363 ns
     - 0.080 ns
   * - Sign-off setup / hold WNS
     - +0.177 / +0.080 ns
     - +0.232 / +0.061 ns
   * - Hold cells, share of standard-cell area
     - 1.37 %
     - 0.85 %
   * - Utilization
     - 54.6 %
     - 54.7 %

.. code-block:: text

   measure: 0 of 2515 clock nets leave their regions or cross the band from one side, the worst wire
            reaches 96 um beyond its pins' box (clknet_5_5__f_clk_core_south_4_net)
   measure: clk_core at slow: 13363 registers and macros, insertion 2.223 to 2.586 ns, mean 2.431 ns
   measure: PASS on clock detours, clk_core spread and port registers
   port_skew/func/slow_1p08V_125C/clk_core  pass  0.079796 ns (at most 0.5), 0 of 561 port registers over

The ECO no longer clocks late port registers from other leaves
(``eco_reclock_port_registers`` is 0): none lies 0.4 ns from the mean.
``make measure-broken`` moves the longest clock net's cells across the band
and delays a port register, and all three bars fail.

A non-default rule on the trunk was judged at global route (build folder
cts_dev) and not used. The trunk's wires already ran 35 of their 53 mm on
Metal4 and Metal5, and the congestion (2,588 tracks of overflow in the
global route's report) sat at the gap between the two western correlation
stores, which the north and south branches pass, and round the junction,
where 157 trunk segments lay on congested cells. Wider or spaced wires would
take tracks where none were free, and trunk wires are at most 400 um between
buffers.

The designed tree costs about 176 more clock buffers than the builder's
(2,371 against 2,195 on clk_core, about 6,600 um2) and 0.17 ns more mean
latency (2.43 ns at slow). The junction stands in the corridor that all
traffic between the channels shares, where congestion rose; detailed routing
still ended with no marker. The output port ``scan_out[1]`` lost the hold
cell that had happened to buffer it, and sign-off's electrical check failed
on it until the ECO buffered output ports whose driver also feeds logic.
