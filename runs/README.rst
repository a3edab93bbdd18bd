Runs
====

Each row is one run of the layout flow that decided something. WNS and TNS
are setup at the slow corner, hold is the worst hold slack at the slow and
the fast corner, area is cell and macro area over the core. Placement
figures rest on estimated wires; routed figures on extracted wires, with one
extraction read at both corners. The records beside this file give the
paths, the cause and the fix.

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
