Run 13, sign-off's parasitics in every stage
============================================

Until run 12 each stage from placement to the finish timed the layout with
the platform's wire values, which give a via 2 ohm against the technology
LEF's 20, a routing layer two to six times the extraction rules' resistance
per micron, and one extraction read unscaled at both corners. The cells were
timed with the kit's newer Liberty views, while sign-off reads the
platform's. The flow therefore repaired long nets that it saw as fast, and
the two sign-off ECO passes mended what sign-off still found.

Three commits changed that. ``flow/rc.tcl``, which every stage and the ECO
source, sets each routing layer to the extraction rules' resistance and the
platform's capacitance, each via to the LEF's resistance, and scales the
capacitance by 1.12 at slow and 0.88 at fast, as sign-off reads its
extraction; every extraction is read at each corner with that corner's
unit, and the constraints are read again afterwards, since the port budgets
count from the clock arrivals on those wires. The stages time cells with the
platform's Liberty views. The router's own estimates take the extraction
rules, through a hook in ``tools/``.

Correlation
-----------

Both layouts are compared at the finish stage, before the ECO, against the
same layout timed on sign-off's parasitics (the first ECO pass's input, read
with sign-off's three corners). Before is run 12's flow rebuilt at commit
958c9be (build folder flow); after is build folder rc3, ``make layout`` at
commit 7943359. Slew pins are those over the 1.0 ns limit; the flow times
no typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, flow
     - Before, sign-off parasitics
     - After, flow
     - After, sign-off parasitics
   * - Setup WNS at slow (ns)
     - -0.157
     - -0.590
     - +0.025
     - +0.153
   * - Setup TNS at slow (ns)
     - -0.157
     - -0.611
     - 0.000
     - 0.000
   * - Hold WNS at slow (ns)
     - +0.266
     - +0.281
     - +0.219
     - +0.220
   * - Hold WNS at fast (ns)
     - -0.028
     - -0.057
     - -0.017
     - -0.008
   * - Slew pins at slow / typical / fast
     - 4 / not timed / 0
     - 111 / 34 / 8
     - 108 / not timed / 3
     - 112 / 22 / 3

The flow was optimistic by 0.43 ns of setup and missed 107 of 111 slew pins
at slow; it is now 0.13 ns pessimistic on setup, within 9 ps on hold, and
finds the slew pins that sign-off finds.

Margins and the repair after routing
------------------------------------

With true parasitics, the repair after detailed routing (build folder rc2,
commit bb72ecb, 10 % slew margin) found 364 slew pins and 1,115 hold
endpoints, added over 1,600 cells, and the incremental route led their
wires round the crowded SRAM gaps. Setup fell from +0.025 ns on the
extracted wires to -1.006 ns after the re-route, on chains of slew buffers
along the BIST and reset nets:

.. code-block:: text

   route: extracted: setup WNS 0.025 ns, TNS 0.000 ns at slow
   [INFO GRT-0752] Incremental routing of 1597 nets left an overflow of 8489.
   finish: setup WNS -1.006 ns, TNS -11.081 ns at slow
   eco: final: setup WNS -0.143 ns, TNS -0.489 ns at slow        (after both ECO passes)

The route stage now only extracts and reports, and the ECO, which locks the
rest of the layout, does all repair on the routed wires. The 30 % final slew
margin went with that repair. The 40 % margin at global route stays: on run
12's routed layout, global-route estimates found 207 slew pins over 0.7 ns
where the extraction found 395.

Result
------

Build folder rc3: the first ECO pass added 1,531 cells (1,151 of them hold
cells on the SRAM inputs' reserve, 104 repeaters on detours), the second
only 16. ``signoff run --only slack,electrical,clocks`` on its final layout
passed all three: setup +0.177 ns, hold +0.080 ns, port skew without
re-clocking any port register. ``make measure``: 54.6 % utilization, hold
cells 1.37 % of the standard-cell area (run 12: 55.5 % and 2.9 %), clk_core
insertion 2.036 to 2.719 ns at slow.

The second pass is still kept, since it found 16 cells to add; whether it
is needed is judged again on the final layout.
