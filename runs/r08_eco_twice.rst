r08: a second ECO round on the r07 database (experiment)
========================================================

``flow/eco.tcl`` was run once more on the final database of r07, with the
hold margin raised from 0.03 to 0.05 ns and the ECO slew limit lowered from
0.75 to 0.6 ns, in a scratch copy of the flow (8 threads, 21 minutes).
Only ``slack``, ``clocks`` and ``electrical`` of the sign-off were run on it.
It is not part of the committed flow.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - slow setup WNS, flow
     - -0.237 ns
     - -0.176 ns
   * - slow setup WNS, sign-off
     - -0.565 ns, 91 endpoints
     - -0.414 ns, 85 endpoints
   * - fast hold WNS, sign-off
     - -0.009 ns
     - passes
   * - clock-pin slew over 150 ps (typical)
     - 6 pins, 159.8 ps
     - 5 pins, 155.4 ps
   * - electrical
     - 5 slew, 1 capacitance
     - 4 slew, 2 capacitance

A second round of repair on the new extraction helps, and the hold margin
covers the sign-off's minimum-RC corner. The worst path is still the
combination stall's next value reaching ``u_hold_station3``, which sizing
cannot close: it needs the copies' placement or the stall decision's logic
changed, the next step.
