r17: release 1.1, the spill-start ECO on the release 1.0 block
==============================================================

Run r17 built release 1.0 and release 1.1 in one clean clone whose build
started empty. ``make final views`` ran the release 1.0 flow at commit
faee5f8. The checkout then moved to later commits, which change no input of
those stages (each kept its output by its input hash), and ``make signoff``
ran the ECO and both sign-offs. It ran four times, each keeping every stage
whose inputs were unchanged. The first was stopped at once, to run the two
levels side by side. The second was stopped while the ECO's sign-off ran,
after one repair round had left -0.003 ns, and a second round was added. The
third found the ECO's timing met, but its sign-off could not run ``power`` and
``ir``, because the configuration named the workload run by its full cases
path where ``signoff`` uses the last folder, and it was stopped. The fourth
ran both sign-offs and all own checks. The first repair round ran under the
stage layout of commit e9d0b37, which wrote its result as ``6_final``. That
database was kept as ``8_2_repair``, the name that commit 156d87b gives the
same stage, so the second round started from it.

``signoff`` gave SIGNOFF PASS for release 1.0. Release 1.1 passed 29 checks
and failed one of the ECO's own goals, so it is not signed off:

.. code-block:: text

   SIGNOFF PASS yildun_btt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
         fail nets_rerouted: 13476 (at most 800)
   SIGNOFF FAIL yildun_btt_eco1 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

With the miss listed in ``signoff/pending``, a run of ``--only frozen,goals``
marks it ``[open: ...]``, so that a full run reads SIGNOFF OPEN.

Release 1.0 came out exactly as in r15 (setup +0.024648 ns, hold +0.040295
ns, 41,651 instances in the views' netlist), and its own checks passed again.

Trials on the r15 database
--------------------------

Before r17, the ECO stage was tried on r15's routed database, which is the
same as r17's, and each trial was judged at the repair round's own timing
report on the extracted routes. The slow-corner setup figures were:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - before repair
     - after repair
   * - 1
     - full 16-bit rules, each new cell at the middle of its placed neighbours
     - -13.235 ns
     - -10.26 ns, then repair_antennas crashed
   * - 2
     - cells placed as clusters, one for each output group
     - -4.159 ns
     - -1.085 ns
   * - 3
     - rules on blocks of 4096 LSB (4-bit subtractions)
     - -1.983 ns
     - +0.030 ns, stopped before routing
   * - 4
     - the seed test registered
     - -2.448 ns
     - -0.191 ns
   * - 5
     - each station's retire logic beside its admit driver
     - -2.352 ns
     - -0.003 ns
   * - r17
     - the stall copy's hold taken in one gate beside each pop
     - -1.891 ns
     - -0.003 ns after routing, +0.035 ns in round 2's estimate

Trial 1 spread the 158 cells over 500 um, and one-drive gates drove up to
0.3 pF (5.1 ns of slew). Its antenna repair crashed with signal 11 in
``insertDiode``: the router names a new diode after the count of those already
placed, and the diodes removed with the emptied buffers had freed names below
the highest, so the new name was taken. The stage now gives the highest-
numbered diodes the freed names. In trial 2 the 16-bit subtraction in front of
the seed completion, a path of release 1.0 with little margin, still missed by
1.1 ns, so the rules now compare block numbers, which the specification
states, and the seed test is registered. In trial 4 the stall copy's hold,
which arrives late by design, ran through retire logic placed among the ring
registers, 300 um from the pop gates, and in trial 5 through a nor4 shared by
both stations that drove 0.19 pF. Each station's retire now takes the hold in
its own gate beside the pop.

The change
----------

``runs/r17_eco1_changes.txt`` lists every change of stage ``8_1_patch`` with
its reason. The 49 cells of ``eco/eco1_logic.v`` were added, two of them the
registers ``u_window.seed_far`` and ``u_window.seed_loaded`` at the leaf
``clkbuf_3_5__f_u_window.u_cg_unit.gated_clk`` of the unit clock. Nine loads
moved: three ring-1 and four ring-3 loads of the windows' admit signals to the
new pops, and the window's two loads of the flush flag to
``flush_or_behind``. Three buffers were left without loads and were removed
with their five antenna diodes. Routing was incremental, with no violation
left. Then two rounds of the release 1.0 repair ran on the extracted routes.

.. list-table:: Release 1.0 and 1.1 in r17
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, slow corner, ``func``
     - +0.025 ns
     - +0.033 ns, ``u_window.compare_match3[13]`` to ``u_lane1.triplet_column1[3]``
   * - setup and recovery, slow corner, ``shift``
     - +25.636 and +25.349 ns
     - +25.639 and +25.358 ns
   * - hold, fast corner
     - +0.040 ns
     - +0.036 ns, ``u_lane0.triplet_row3[0]`` to ``u_coef0`` address
   * - clock insertion, ``clk``
     - 1.512 to 2.054 ns
     - 1.512 to 2.048 ns, skew 0.536 ns
   * - port skew, clock-pin slew
     - 0.31 ns, 89.9 ps
     - 0.30 ns, 90.3 ps
   * - IR drop, VSS and VDD
     - 0.162% and 0.159%
     - 0.164% and 0.160%
   * - idle against workload power
     - 8.07% (4.06 of 50.29 mW)
     - 8.09% (4.07 of 50.35 mW), ``runs/r17_power_*.txt``
   * - placed cells, cell area
     - 41,651 instances in the views, 686,861 um2
     - 41,742, 688,177 um2 (62.44% of the core)
   * - ECO size
     - none
     - 78 added, 3 removed, 29 resized, 138 moved, 13,476 nets rerouted

The two repair rounds took setup from -1.891 ns (before the first) to
-0.003 ns after the first and +0.033 ns after the second, at sign-off. The
ECO stages took 107 s (synthesis of the patched copy), 1175 s (the change and
its routing), 1387 and 1537 s (the repair rounds), 13 s (GDS) and 60 s (views),
on 4 threads (8 for routing) beside the release 1.0 sign-off.

Not run or left open
--------------------

* ``nets_rerouted``: 13,476 against the goal of 800, set before the run from
  the change's trial (418 nets). The repair rounds' detailed routing moved
  wires of nets that the change did not touch. Listed in ``signoff/pending``.
  The count of the change stage alone in r17 was not measured.
* The release 1.1 configuration was not run whole once more with the pending
  row in place, only ``--only frozen,goals``.
* The two new registers are on no scan chain.
* The views of release 1.1 were read back (``make eco1-own-checks``), and its
  LEF equals release 1.0's.
