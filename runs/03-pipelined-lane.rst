Run 03, pipelined lane
======================

After the two RTL fixes of run 02 the placed design met setup at the slow
corner with estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - WNS
     - -1.178 ns
     - +0.100 ns
   * - TNS
     - -15.310 ns
     - 0.000 ns
   * - Recovery on the reset tree
     - -0.648 ns
     - met
   * - Cells
     - 54,920
     - 55,480

This meets the placement target of WNS no worse than -0.41 ns.
