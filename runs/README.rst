Runs
====

Each row is one run of the layout flow that decided something. WNS and TNS
are setup at the slow corner, hold is the worst hold slack at the slow and
the fast corner, area is cell and macro area over the core. Placement
figures rest on estimated wires; routed figures on the flow's extraction,
read at both corners, unless a sign-off run is named. The records beside this
file give the paths, the cause and the fix.

The RTL was frozen from run 07 on (commit "Give each unit its own reset
register"). A later RTL change needs a reason from a report, a review or a
failing test, named in its commit. Two such changes followed: the fixes of
the second review's findings R19 to R24 (run 10), and the queued cyclic-shift
generator for a hang that a probe of the bench found (run 11). The RTL of run
11 is frozen again. The two-lane derivative's RTL, its copies in ``rtl_2l``
with ``rtl``, is frozen from run 21 on, as it stands at commit 27d18cf, under
the same rule.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - Router DRC
     - Area
   * - 01 two lanes
     - placement
     - -0.085
     - -0.241
     - not timed
     - not routed
     - not routed
     - 75 %
   * - 02 one lane
     - placement
     - -1.178
     - -15.310
     - not timed
     - not routed
     - not routed
     - 54 %
   * - 03 pipelined lane
     - placement
     - +0.100
     - 0.000
     - not timed
     - not routed
     - not routed
     - 53 %
   * - 04 first route
     - GDS
     - +0.120
     - 0.000
     - +0.262 / +0.077
     - 0
     - 0
     - 55 %
   * - 05 platform views
     - GDS
     - +0.443
     - 0.000
     - +0.260 / +0.072
     - 0
     - 0
     - 54.7 %
   * - 06 first sign-off
     - GDS, sign-off
     - -0.517 (sign-off)
     - not given
     - met (sign-off)
     - 0
     - 0
     - 54.7 %
   * - 07 reset registers
     - GDS
     - -0.021
     - -0.021
     - +0.259 / +0.075
     - 0
     - 0
     - 56.1 %
   * - 08 release candidate
     - GDS, sign-off
     - +0.072 (sign-off -0.120)
     - 0.000 (sign-off -0.258)
     - +0.261 / +0.076 (sign-off worst +0.074)
     - 0
     - 0
     - 54.5 %
   * - 09 larger margins
     - GDS
     - -0.266
     - -0.530
     - +0.162 / +0.081
     - 0
     - 0
     - not measured
   * - 10 review fixes, sign-off ECO
     - GDS, ECO, sign-off slack, electrical, clocks
     - +0.084 (sign-off slack passes)
     - 0.000
     - +0.284 / +0.078
     - 0
     - 0
     - 55.5 %
   * - 11 final RTL, two-pass ECO
     - GDS, ECO, whole sign-off
     - +0.098 (sign-off +0.085)
     - 0.000
     - +0.332 / +0.095 (sign-off worst +0.045)
     - 0
     - 0
     - 55.5 %
   * - 12 port registers re-clocked
     - GDS, ECO, whole sign-off
     - +0.070 (sign-off +0.131)
     - 0.000
     - +0.332 / +0.095
     - 0
     - 0
     - 55.5 %
   * - 13 sign-off's parasitics in every stage
     - GDS, ECO, sign-off slack, electrical and clocks
     - +0.085 (sign-off +0.177)
     - 0.000
     - +0.286 / +0.080
     - 0
     - 0
     - 54.6 %
   * - 14 designed clock tree
     - GDS, ECO, sign-off slack, electrical and clocks
     - +0.198 (sign-off +0.232)
     - 0.000
     - +0.246 / +0.061
     - 0
     - 0
     - 54.7 %
   * - 15 revision B by ECO
     - ECO on run 14, GDS, sign-off slack, electrical, clocks and frozen
     - +0.077 (sign-off +0.085)
     - 0.000
     - +0.227 / +0.042 (60 ps uncertainty)
     - 0
     - 0
     - 55.1 %
   * - 16 both revisions from a clean checkout
     - whole sign-off of A and B, own checks
     - A +0.232, B +0.085 (sign-off)
     - 0.000
     - A +0.246 / +0.061, B +0.227 / +0.041
     - 0
     - 0
     - A 54.7 %, B 55.1 %
   * - 17 density fill, both revisions from a clean checkout
     - whole sign-off of A and B at the release bars, own checks, the kit's density and extra decks
     - A +0.232, B +0.085 (sign-off); fill estimated A +0.223, B +0.070
     - 0.000
     - A +0.246 / +0.061, B +0.227 / +0.041
     - 0
     - 0
     - A 54.7 %, B 55.1 %
   * - 18 trial builds with spares
     - A with spares on a lattice (reach check failed), then by the greedy cover; B's ECO on the second
     - A +0.588 and +0.284 (sign-off); B -0.931 (flow, recovery at lane 0's reset)
     - B -19.812
     - A +0.066 and +0.080 (sign-off)
     - 0
     - 0
     - A 55.5 % and 55.3 %, B 55.7 %
   * - 18 release 1.1 from a clean checkout, with ``--record``
     - whole sign-off of A, B, A1 and B1, own checks, density deck of A1 and B1, views of all four
     - A +0.224, B +0.170, A1 +0.221, B1 +0.140 (sign-off); fill estimated B +0.136, A1 +0.211, B1 +0.106
     - 0.000
     - A +0.067, B +0.023, A1 +0.067, B1 +0.023 (sign-off)
     - 0
     - 0
     - A 55.1 %, B 55.3 %
   * - 19 release 1.1 from a clean checkout, at the release bars
     - whole sign-off of A, B, A1 and B1 with ``--release``, own checks; extra rules in tiles on all four
     - A +0.224, B +0.170, A1 +0.221, B1 +0.140 (sign-off); fill estimated A +0.214, B +0.136, A1 +0.211, B1 +0.106
     - 0.000
     - A +0.067, B +0.023, A1 +0.067, B1 +0.023 (sign-off)
     - 0
     - 0
     - A 55.1 %, B 55.3 %
   * - 20 the derivative's RTL
     - bench runs of the derivative's RTL, from LANES = 2 to the gapped drains
     - not laid out
     -
     -
     -
     -
     - 110,478 cells with a queue of 16, 85,870 with the drain gaps (synthesis)
   * - 21 the derivative's first full pass
     - whole sign-off of the derivative's first layout; B's ECO stopped at 56.1 %; second layout in the outline for B, with B's whole sign-off
     - first layout +0.512 (sign-off); second A +0.541 (routing stage), B +0.328 (ECO)
     - 0.000
     - first layout +0.064 (sign-off)
     - 0
     - 0
     - first 56.0 %; second A 55.0 %, B 55.06 %
   * - 22 mended RTL, every revision laid out again
     - whole sign-off of A, B, A1 and B1 with ``--release`` and of the derivative and its B; own checks
     - A +0.206, B +0.187, A1 +0.204, B1 +0.002; derivative +0.555, its B +0.294 (sign-off)
     - 0.000
     - A +0.073, B +0.053, A1 +0.073, B1 +0.053; derivative +0.059, its B +0.039 (sign-off)
     - 0
     - 0
     - A 55.4 %, B 55.65 %; derivative 54.75 %, its B 54.82 %
