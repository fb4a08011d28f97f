r21: release 1.1 with the seed test registers on scan chain 1
==============================================================

In r18 and r19 the two registers that release 1.1 adds (``u_window.seed_far``
and ``u_window.seed_loaded``) were plain ``sg13g2_dfrbpq_1`` flops on no scan
chain, against the specification's rule that every register is scanned. The
ECO now maps them to ``sg13g2_sdfrbpq_1`` and links them on chain 1 between
``u_window.seed_valid`` and its successor, ``u_window.window1_data[242]``,
whose scan input moves to ``seed_loaded``. Their scan enable is the net of
``seed_valid``'s. The patch stage finds the link in release 1.0's chain list and
writes release 1.1's, where chain 1 has 650 flops. The rest of the gate list is
the same 49 cells.

Run r21 is the r19 clone (a clean clone of c40b63e) brought to commit bbbe3b7,
with one ``make signoff`` and the build of r19. The release 1.0 stages and the
synthesis of the patched copy kept r19's results, since their inputs were
unchanged. Every ECO stage, both sign-offs and the own checks of both releases
ran again. It took 53 minutes: the ECO's change 969 s and its repair round
778 s on 4 threads (8 for routing).

.. code-block:: text

   SIGNOFF PASS yildun_btt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS yildun_btt_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   moved u_window.window1_data\[242\]$_DFF_P_/SCD from u_window.seed_valid to eco1_scan_next: scan chain 1 runs through the two seed test registers
   scan shift: chains of 647 650 648 647 648 648 648 246 flops, 4782 in all
   scan shift passed

Release 1.0 gave r19's figures again. Release 1.1 against r18 and r19:

.. list-table::
   :header-rows: 1

   * - figure
     - r18, r19
     - r21
   * - setup, slow corner, ``func``
     - +0.031761 ns
     - +0.031128 ns, ``u_window.compare_match3[1]`` to ``u_lane1.triplet_column1[1]``
   * - hold, fast corner
     - +0.040037 ns
     - +0.040168 ns
   * - ``shift`` setup and recovery, slow corner
     - +25.645 and +25.344 ns
     - +25.652 and +25.352 ns
   * - port skew ``clk``, clock-pin slew
     - 0.32 ns, 89.9 ps
     - 0.324 ns, 89.9 ps
   * - insertion delay ``clk``, slow corner
     - 1.511 to 2.067 ns
     - 1.512 to 2.069 ns, skew 0.558 ns
   * - static IR drop
     - 0.163% (VSS), 0.160% (VDD)
     - 0.163% (VSS), 0.160% (VDD)
   * - idle against workload power
     - 8.08% (4.07 of 50.35 mW)
     - 8.08% (4.07 of 50.36 mW)
   * - placed cells, utilization
     - 41,717, 62.43%
     - 41,719, 62.44%
   * - goals
     - 71 added, 3 removed, 569 nets rerouted
     - 72 added, 3 removed, 572 nets rerouted (22 resized, 11 moved)
   * - scan flops on chains
     - 4780 of 4782
     - 4782 of 4782

The gate list did not grow. The repair round added one more buffer and one
more antenna diode than in r18, which gives the two more placed cells, and
resized slightly different cells (``runs/r21_eco1_changes.txt``,
``runs/r21_eco1_nets.txt``). The frozen pins,
outline and clock tree show 0 changes, and the views were rebuilt and read back.
The layout picture is ``runs/r21_final.png``.

Not run: a build from an empty folder at this commit, ``make limits`` (its
results are r20's and do not depend on the layout), and the ``--break`` check
of the scan shift on release 1.1 (it runs on release 1.0 only).
