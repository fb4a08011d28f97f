r18: release 1.1 signed off, with a repair that keeps untouched wires
======================================================================

Run r18 built release 1.0 and release 1.1 in one clean clone whose build
started empty. ``make final views`` ran the release 1.0 flow at commit
4f156a0. The checkout then moved to commit 94d1962, which changes no input of
those stages (each kept its output by its input hash), and one ``make
signoff`` ran the ECO, both sign-offs and the own checks of both releases.

.. code-block:: text

   SIGNOFF PASS yildun_btt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS yildun_btt_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.0 came out exactly as in r15 and r17 (setup +0.024648 ns, hold
+0.040295 ns, idle power 8.07%), and its own checks passed again.

Cause of r17's rerouted nets
----------------------------

r17 rerouted 13,476 nets against the goal of 800. The repair rounds, which are
release 1.0's ``flow/eco.tcl``, extract the routes at the start of the session
that then repairs, routes and saves the block. Extraction rewrites every net's
wires in path order and drops the router's patches. Read back from r18's
``6_4_eco_1`` database, one extraction left the metal of every net as it was
but took all 77,677 patches off 29,551 nets, and 2,036 of the 3,191 taper
marks of the clock nets with them. The saved block had lost them all, and the
next detailed route, seeing some 12,000 violations in its first pass, moved
the wires of about 13,000 nets to mend them. The 18 nets that the router
refused in every round (DRT-1010, non-orthogonal wires) held short diagonal
joints between pieces of one net, and no net was refused once the extraction
ran apart, so the path order is taken to have drawn them.

The same happens in release 1.0's own three rounds, which are left as they
are. ``flow/eco1_nets.py`` on r18's release 1.0 stages:

.. list-table::
   :header-rows: 1

   * - round
     - nets whose pins changed
     - nets with other wires
     - of these, moved aside by the router
   * - ``6_4_eco_1``
     - 4,188
     - 17,386
     - 13,279
   * - ``6_4_eco_2``
     - 490
     - 14,000
     - 13,363

Fix
---

Release 1.1 now has its own repair stage. ``flow/eco1_extract.tcl`` extracts
in a session of its own and writes the SPEF of each corner, and
``flow/eco1_repair.tcl`` reads it, repairs with release 1.0's margins and
cells, legalizes only new and resized cells (every other cell locked) and
routes only the nets whose pins changed. The patch stage uses the same
placement and routing procedures (``flow/eco1_route.tcl``).

The fix was judged on r18's ``6_4_eco_1`` database, against release 1.0's
second round on the same database. The repair was the same, and with the
extraction apart and the cells locked, 190 nets were routed again, no net was
refused, and 392 nets differed at the end, 215 of them moved aside by the
router (against 14,000). Setup went from -0.202 to +0.029 ns in the round's
own report.

A detailed route with no change at all still finds 441 (``6_4_eco_1``) and
272 (the ECO's ``8_1_patch``) Metal Spacing violations of clock nets against
their non-default rule, where the release 1.0 rounds lost the taper marks, so
each detailed route moves some 200 to 300 nets aside, most of them clock nets
and their neighbours.

The trial of the whole ECO on r18's release 1.0 database, with the scripts of
94d1962, repaired in one round from -1.891 ns to +0.032 ns, and a second round
would have found nothing to repair but still routed. ``signoff run --only
parasitics,slack,clocks,electrical`` on it gave setup +0.031761 ns and hold
+0.040037 ns, and ``--only frozen,goals`` counted 569 rerouted nets. The ECO
therefore has one repair round. r18 gave the same database.

Report lines
------------

From ``build/eco1/flow/logs/8_2_repair.log`` and ``make eco1-final`` in r18:

.. code-block:: text

   before the repair:
   slow setup WNS   -1.891 ns  TNS   -106.477 ns
   fast hold  WNS    0.036 ns  TNS      0.000 ns
   legalizing with 41662 cells locked
   132 nets to route
   after the repair:
   slow setup WNS    0.032 ns  TNS      0.000 ns
   fast hold  WNS    0.041 ns  TNS      0.000 ns
   routing violations: 0
   eco1_nets:     71 new net
   eco1_nets:      3 only the router's patches changed
   eco1_nets:    118 pins changed, routed again
   eco1_nets:    304 the router moved its wires aside
   eco1_nets:     73 the router wrote the same metal again in another order
   eco1_nets: 569 nets changed, 3 removed

The change
----------

``runs/r18_eco1_changes.txt`` lists each change of stage ``8_1_patch`` with its
reason, and then every cell that differs from release 1.0 with the step that
made it. ``runs/r18_eco1_nets.txt`` lists every net that differs, with its
reason. The patch added the 49 cells of ``eco/eco1_logic.v``, moved nine loads
and removed three buffers with their five diodes, as in r17, and routed 100
nets. The repair round routed 132 nets again.

Own checks passed on both final layouts: four-state simulation, clock report,
utilization (the 54.98% start stays a waived miss), idle power with the
sign-off parasitics, scan shift through every chain, the feed points and the
views read back. The LEF of release 1.1 is byte for byte release 1.0's.

.. list-table:: Release 1.0 and 1.1 in r18
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, slow corner, ``func``
     - +0.024648 ns
     - +0.031761 ns, ``u_window.compare_match3[1]`` to ``u_lane1.triplet_column1[1]``
   * - setup and recovery, slow corner, ``shift``
     - +25.636 and +25.349 ns
     - +25.645 and +25.344 ns
   * - hold, fast corner
     - +0.040295 ns
     - +0.040037 ns, ``st3_data[28]`` to ``u_station3.mem_write_data[28]``
   * - clock insertion, ``clk``
     - 1.512 to 2.054 ns, skew 0.542 ns
     - 1.511 to 2.067 ns, skew 0.556 ns
   * - port skew, clock-pin slew
     - 0.31 ns, 89.9 ps
     - 0.32 ns, 89.9 ps
   * - IR drop, VSS and VDD
     - 0.162% and 0.159%
     - 0.163% and 0.160%
   * - idle against workload power
     - 8.07% (4.06 of 50.29 mW)
     - 8.08% (4.07 of 50.35 mW), ``runs/r18_power_*.txt``
   * - placed cells, cell area
     - 41,644, 686,861 um2
     - 41,717, 687,937 um2 (62.43% of the core)
   * - ECO size (``goals``)
     - none
     - 71 added, 3 removed, 21 resized, 10 moved, 569 nets rerouted (goals 100, 10 and 800)

Against r17, release 1.1 lost 13,476 - 569 = 12,907 rerouted nets, 7 added
cells and 128 moved cells, and kept its timing (setup +0.033 to +0.032 ns,
hold +0.036 to +0.040 ns). Of the 569 nets, 71 are new, 118 had their pins
changed and were routed again, 304 were moved aside by the router, 73 carry
the same metal written in another order and 3 only other patches. The cell
list has 76 additions, five of them antenna diodes of the repair round.
``signoff``'s count of 71 equals the list's additions without those diodes.
Its 10 moved cells are the 10 resized cells that the legalizer moved. Ten
diodes changed place under their names, because the patch renames the
highest-numbered diodes into the names it frees and the repair names its own
by count.

The stages took 50 s (synthesis of the patched copy), 622 s (the change and its
routing), 661 s (extraction and the repair round), 8 s (GDS) and 40 s (views),
on 4 threads (8 for routing), beside the release 1.0 sign-off.

Not run or left open
--------------------

* The make that built release 1.0's stages and the ``make signoff`` were two
  invocations at two commits, as stated above. Commits after 94d1962 change
  the docs, the run records, the limit probes and the cell list of
  ``flow/eco1_nets.py``, which wrote ``runs/r18_eco1_changes.txt`` from r18's
  databases after the run.
* The limit probes (``make limits``, ``tests/limits``) fail three of four
  probes on both releases and are a listed miss (design review E-2). The
  sign-off bench does not run them.
* The mutant proofs of 94, 19 and 23 still rest on an assumption that the
  operating conditions do not imply.
* The two new registers are on no scan chain.
* Release 1.0's own repair rounds still extract in the saving session; that
  flow is left as released.
