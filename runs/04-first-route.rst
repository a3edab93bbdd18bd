Run 04, first route
===================

The first run from the clock tree to GDS showed where the SRAM clock pins
belong. With a balanced tree the 512x32 read kept 0.53 ns of setup at its
capture register and DOUT hold at fast had 2.22 ns to spare, while the SRAM
inputs needed 0.73 to 0.9 ns of hold at slow against a flip-flop clock-to-Q
of 0.34 ns. A later macro clock makes that hold requirement larger, so the
macro clocks are taken early: each SRAM clock pin moves up its branch until it
leads the clk_core register mean by about 0.35 ns, never more than 0.5 ns.

The first complete run ended at -0.83 ns setup with 786 slew violations,
because routed clock wires added skew. Two repair rounds on the global routes
and one on extracted wires followed. Final figures with extracted wires:
setup +0.120 ns at slow, hold +0.262 ns at slow and +0.077 ns at fast, SRAM
inputs +0.390 and +0.155 ns, 0 router DRC markers, 0 antenna violations, 7
slew violations (worst 1.24 ns) on nets crowded into the gaps between SRAMs.

Sign-off could not read this layout's DEF: the kit's technology view names
the Metal5 to TopMetal1 via rule viaTop1Array and the platform's view, which
sign-off reads, names it viagen56 (ODB-0421). Run 05 uses the platform's
views.
