Run 01, two lanes
=================

The first synthesis of the full RTL with LANES = 2 gave 82,156 cells, of
which 19,048 flip-flops, and 2.54 mm2 with the macros. The outline still came
from the plan's estimate of 1.15 mm2 of cells, so the placed design filled
75 % of a 2,431 x 1,629 um die against the 56 % target. Placement with slew
repair reached WNS -0.085 ns.

Each lane synthesized to about 24,000 cells against the plan's 8,000, and
the rest of the design to about 33,000. With one lane the design comes to
about 55,000 cells, much nearer the planned 31,000 than 82,000, so LANES was
set to 1 and the outline was sized from measured area instead of the plan's
estimate. The throughput and latency limits are then the one-lane figures
of the requirements (336 and 2,500 cycles).

Not checked in this run: clock tree, routing, hold.
