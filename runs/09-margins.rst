Run 09, larger repair margins
=============================

To meet sign-off's slower extraction, setup repair kept 0.2 ns in hand, the
last slew repairs 45 % and load repairs 20 % (build folder flow5). The flow
reported setup at -0.266 ns at slow, on the recovery of the lane's reset
tree, and SRAM input hold at fast fell to 0.081 ns, below the 0.11 ns that
revision B's reserve needs. The extra repair after hold repair moved cells
that hold repair had just placed. Run 08 stays the release candidate, and
this run's margins are not used for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Setup WNS at slow, flow's extraction
     - +0.072 ns
     - -0.266 ns
   * - Hold WNS at fast
     - +0.076 ns
     - +0.081 ns
   * - SRAM input hold at fast
     - +0.159 ns
     - +0.081 ns
   * - Hold cells
     - 2,922
     - 2,575
