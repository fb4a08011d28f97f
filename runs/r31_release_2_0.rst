r31: release 2.0 from an empty build, short of setup
====================================================

Run r31 is one ``make signoff`` on a clean clone of commit 8119188 with an
empty build, on 4 threads (8 for routing and repair). It is the last of four
release runs of the release 2.0 RTL (commit bc43661). It is not signed off:
setup at the slow corner misses on two groups of paths, from ring 3's head
into its wrap count and from ring 1's head wrap count into ring 2's prefetch
register. The netlist also fails sign-off's comparison with the RTL, and
one clock pin and one SRAM pin miss their slew limits.

.. code-block:: text

   SIGNOFF FAIL yildun_btt (not signed off): 26 passed; failed: rtl, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -0.2114 ns (at least 0), u_station3.head_data[25]$_DFF_P_/Q to u_station3.head_epoch[14]$_DFFE_PN0P_/D; 17 of 11211 endpoints miss, by 0.9215 ns in all
   fail registers: 406 of 5409 registers' next states differ from the RTL: u_align.write_valid, u_cfg.g_counter[5].step, u_station3.gen_chain.input_written, u_align.age[0], u_align.age[10] and 401 more
   fail macros: 10 of 1848 macro inputs differ from the RTL: u_ring3.u_macro/A_MEN, u_ring3.u_macro/A_WEN, ...
   fail slew/func/typ_1p20V_25C: 217.87 ps (at most 150), u_candidates.prefetch_data[54]$_DFF_P_/CLK; 1 of 5381 pins over
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_coef0.u_macro/A_ADDR[4] 0.6016 ns (at most 0.5952)
   pass frozen: pins 0 changes, pin_order 0 changes, outline 0 changes
   pass hold/func/fast_1p32V_m40C: 0.035389 ns; setup/shift/slow_1p08V_125C: 25.1 ns; recovery/shift/slow_1p08V_125C: 23.83 ns
   pass drop/VSS 0.19492 %, drop/VDD 0.19817 %; power total 99.4 mW (workload, typical corner)
   pass mutants all: 26 of 30 caught; control: 19 of 20 caught
   figures: placed_cells=51999 logic_cells=42417 registers=5381 utilisation_pct=69.45 port_skew_ns=0.358

Release runs
------------

.. list-table::
   :header-rows: 1

   * - run, commit
     - after the tree
     - global route
     - routed
     - repair rounds 1, 2, 3
     - what stopped it
   * - r28, fc40e42
     - -0.070 ns
     - -1.049 ns, TNS -77.7 ns
     - -1.556 ns, TNS -63.3 ns
     - not reached
     - GRT-0232 in the first round's incremental global route
   * - r29, 84baddc
     - -0.070 ns
     - -1.042 ns, TNS -65.3 ns
     - -1.330 ns, TNS -61.9 ns
     - not reached
     - as r28
   * - r29 again, with the change of 1202fd2
     - kept
     - kept
     - kept
     - -0.423 ns
     - stopped for r30
   * - r30, 1202fd2
     - -0.070 ns
     - -1.042 ns
     - -1.330 ns
     - -0.423, -0.455 ns (TNS -4.5 ns)
     - stopped once round 2 gave no gain
   * - r31, 8119188
     - +0.185 ns
     - -0.721 ns, TNS -32.3 ns
     - -0.673 ns, TNS -13.1 ns
     - -0.395, -0.317, -0.211 ns (TNS -6.7, -2.5, -0.9 ns)
     - setup at sign-off (below)

The flow changes between them, each from a report of the run before:

* fc40e42 moves functional loads off the delay cells that hold repair puts on
  a flop's output for the next flop's scan input. In trial r27 such a cell
  (0.65 ns) sat on ring 3's head wrap count ahead of the seed completion.
* 84baddc repairs hold again after each such move, because in r28 the move
  left ring 3's SRAM address pins 0.125 ns short of hold at global route. In
  r29 hold at the end of global route read -0.022 ns, and the repair rounds
  after routing met it. One SRAM data pin still moves in every round, so the
  third repair's delay cells are kept shared.
* 1202fd2 lets the incremental global route of the repair rounds carry
  congestion to the detailed router. r28 and r29 stopped there (GRT-0232)
  with about 7,400 nets to reroute, where the main global route had no
  overflow. In r29 again the detailed router then left 0 violations.
* 8119188 repairs setup after the tree to a margin of 0.3 ns. The repair
  rounds after routing only size cells, and in r29 and r30 they won back
  nothing on the paths that left the tree near zero. r31 left the tree at
  +0.185 ns and reached global route 0.32 ns better than r30.

Worst setup paths
-----------------

Release 1.1 closed at +0.031 ns. After the last repair round of r31 the flow
read -0.211 ns (TNS -0.922 ns), on ring 3's head into its wrap count, and
-0.065 ns from ring 1's head wrap count into ring 2's prefetch register,
through the window's admission of the station-1 head and ring 2's pop. Every
other path met. Sign-off read the same -0.211 ns, with 17 endpoints missing
and 0.922 ns in all.

The worst paths start at ring 3's head register (``u_station3.head_data``). The head's time is compared with the next
word's to find a wrap, and the compare drives the carry of the 16-bit
increment of ``u_station3.head_epoch`` through about 36 cells. The capture
flops' clock also arrives 0.35 ns before the launch flop's, behind the ring's
wrap-count gate. The three repair rounds after routing, which only size cells,
took it from -0.673 to -0.211 ns but not to 0. Commit 58a9420, which follows
the release commit on ``main``, forms the increment from the count register alone and only
selects it by the compare. Its bench, coverage, mutant draw (the same
survivors), mutant proofs and limit probes pass, and trial r32 (below) reads
better at global route, but it was not taken through routing or sign-off.

.. code-block:: text

   r31 6_final_timing.rpt, slow corner
   Startpoint: u_station3.head_data[25]$_DFF_P_
   Endpoint: u_station3.head_epoch[14]$_DFFE_PN0P_
                            2.068    2.068   clock network delay (propagated)
                                     8.491   data arrival time
                            1.646    8.788   clock network delay (propagated)
                                    -0.211   slack (VIOLATED)
   Startpoint: u_station1.head_epoch[15]$_DFFE_PN0P_
   Endpoint: u_station2.prefetch_data[22]$_DFF_P_        -0.065   slack (VIOLATED)

Other failures
--------------

Sign-off's ``rtl`` check, which proves the final netlist against the RTL, was
run on release 2.0 for the first time here. It finds three register groups
whose next states differ (``u_align.write_valid``,
``u_cfg.g_counter[5].step`` and ``u_station3.gen_chain.input_written``, each
named in ``points.txt`` as found only in the final netlist), 403 registers
that it cannot match behind them, 27 undecided, and the write enables and
selects of five SRAMs. ``equiv`` proves the final netlist equal to the
synthesised one, and ``gatesim`` passes every bench run on both netlists. The
cause was not looked into further in this run. Registers that synthesis
merged are the first suspect: ``u_align.write_valid[2]`` has no flop of its own
in the synthesised netlist. It registers ring 3's write enable, which is the
ring's ``input_valid``, on the same clock and reset as ring 3's
``input_written[0]`` does, so the two are equal and one flop serves both. The
check's manual says that it handles merged registers. Whether the difference
is real, or a limit of the check, is open, and no ``tool:`` row is written
until that is shown.

The clock pin of ``u_candidates.prefetch_data[54]`` has 217.9 ps of slew at
the typical corner (limit 150 ps), and ``u_coef0.u_macro/A_ADDR[4]`` has
0.6016 ns at the slow corner (limit 0.5952 ns). Release 1.1 passed both
checks. Neither was traced to a stage in this run.

Trial r32
---------

Trial r32 took commit 58a9420 through global route on 4 threads, beside r31's
last repair round and a CI run. Its starting utilization is 60.04% against
r31's 60.22%.

.. list-table::
   :header-rows: 1

   * - setup WNS
     - placement
     - after the tree
     - global route, after its repair
   * - r31, 8119188
     - -0.018 ns
     - +0.185 ns
     - -0.721 ns, TNS -32.3 ns
   * - r32, 58a9420
     - +0.037 ns
     - +0.151 ns
     - -0.559 ns, TNS -27.0 ns

Ring 3's head into its wrap count, -0.397 ns at r31's global route, is no
longer among the five worst paths of r32's. Those are the alignment unit's
wrap counts (-0.559 ns), which r31's repair rounds closed, and ring 2's head
wrap count into the window's flags (-0.445 ns). The path from ring 1's head
wrap count into ring 2's prefetch register is not changed by 58a9420. r32 was
not routed, so whether the repair rounds now close setup is open.

Own checks
----------

The own checks ran on r31's final layout after the sign-off run, as
``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state simulation
     - pass, no control output unknown after reset
   * - clock report, slow corner
     - pass, ``clk`` 1.569 to 2.264 ns (mean 1.880 ns, limit 2.7 ns), ``cfg_clk`` 0.899 to 0.994 ns
   * - utilization
     - **fail** (listed): 60.22% at the floorplan against 53.0% +- 1.0, 64.30% placed, 69.45% final
   * - idle power, slow corner, extracted
     - pass, 5.152 of 58.990 mW of standard-cell power, 8.73% (``runs/r31_power_*.txt``)
   * - scan shift, final layout
     - pass, chains of 733, 734, 733, 734, 733, 734, 734 and 246 flops, 5,381 in all; with chain 3 broken at ``u_lane0.coefficient[1]`` it fails, as it must
   * - feed points
     - pass, the committed points match the final grid
   * - views read back
     - pass, LEF, both Liberty views, netlist (52,006 cells), both SDCs and the GDS

``make signoff`` took 165 minutes and exited with an error, because the
sign-off verdict is FAIL and the utilization check fails.

Not checked or not run: the cause of the ``rtl`` failure and of the two slew
misses; routing and sign-off of commit 58a9420; ``signoff run --release``.
