r10: placement density 0.80, stopped at the ECO
================================================

The flow ran on the scripts of the r09 record with two skew stages, the stall
decision's last gate moved to its critical input, all stall copies at the
decision, two ECO rounds and a placement density of 0.80 instead of 0.72. It
was judged at global route and stopped in the first ECO round.

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (0.72)
     - r10 (0.80)
   * - slow setup WNS after the tree (estimated)
     - -0.139 ns
     - +0.039 ns
   * - slow setup WNS at global route, TNS
     - -0.672 ns, -47.9 ns
     - -0.569 ns, -42.8 ns
   * - global-route overflow
     - 0
     - 0
   * - stall copies' input slack at global route
     - +0.07 to +0.24 ns (five skew stages)
     - -0.15 to -0.18 ns (two skew stages)
   * - ECO, first round
     - 2834 nets routed again
     - 4875 nets to route again, then ``[ERROR GRT-0232] Routing congestion too high``

A run with only the density raised (0.80, otherwise as r09) gave -0.619 ns and
-43.2 ns at global route, so the density alone gained about 0.05 ns there. A
placement with a critical-net weight of 4 instead of the default gave -0.714 ns
and -46.3 ns, and was dropped. A synthesis with the speed script of ABC
(``ABC_AREA`` = 0) gave 4% more area and -0.769 ns, -61.7 ns at global route,
and was dropped too.

The ECO's incremental global route could not take its changes at the higher
density, so the flow keeps 0.72, where r09's ECO routed cleanly. The r10
database was not signed off.
