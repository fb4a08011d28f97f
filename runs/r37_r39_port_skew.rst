r37 to r39: the stall copies' port skew, and hold repair on the global routes
=============================================================================

The sign-off of commit c5b12ea failed port skew at the slow corner
(``runs/r34_r36_port_skew.rst``):

.. code-block:: text

   yildun_btt:clocks:port_skew/func/slow_1p08V_125C/clk: 0.72253 ns (at most 0.5),
       u_hold_match.hold[1]$_DFF_PN0_/CLK at 2.511, mean 1.789; 1 of 324 port registers over

The stall register copies (``u_hold_*``) are port registers, because
``match_ready`` reaches their next value. The tree stage gave every copy a
fixed chain of two ``sg13g2_buf_1`` after its leaf, and never measured where
the copy then stood against the mean clock arrival. The runs below take the
fix through routing and sign-off. Each is ``make signoff`` on a clean clone of
``main`` with an empty build, on 4 threads (8 for routing and repair).

Attempts
--------

1. Commit 0200ddb (runs r35 and r36): the chains were built, then cut back
   buffer by buffer until each copy stood within 0.25 ns of the mean. The tree
   met the budget, but global route's hold repair stopped with GRT-0183, and
   the change was reverted.
2. Commit 3b9468c (run r37): each chain is built to a measured budget. After
   the tree is legalized, every copy is measured at the slow corner against
   ``mean_clock_arrival clk``, with wires estimated from placement; a copy
   within ``useful_skew_budget`` (0.3 ns) gets one more buffer beside it, a copy
   over it loses its last one, round by round, and a copy that its leaf alone
   takes over the budget stops the stage.
3. Commits 4e712e7 and 10664ae (runs r38 and r39): the budget of attempt 2 at
   0.28 ns, which leaves the 0.215 ns that a copy moved from the tree's
   estimate to sign-off in r34 (0.3 left only 0.2); clock nets routed on
   Metal3 to Metal5; and the hold repairs after the tree stage bounded by a
   count of buffers.

r37: 3b9468c, global route's hold repair stalled
-------------------------------------------------

The tree stage ended with 11 copies on their leaves alone and
``u_hold_lane1.hold[1]`` on one buffer, 0.214 to 0.295 ns after a mean of
1.841 ns; setup after the tree read +0.151 ns and hold +0.018 ns (fast).
Global route read, before its repair:

.. code-block:: text

   slow setup WNS   -0.566 ns  TNS    -28.988 ns
   slow hold  WNS   -0.389 ns  TNS     -2.651 ns
   fast hold  WNS   -0.531 ns  TNS    -12.498 ns

The hold repair stood at -0.290 ns on
``u_candidates.prefetch_data[118]/SCD`` from its 10th iteration on. At its
160th it had added no buffer for many iterations. The machine was then
replaced, and r37's folder and logs were lost with it. The tree database was
built again from 3b9468c in a scratch folder and was byte for byte r37's
(md5 86b951cd...); the figures above and below are from that copy, read by
scratch scripts that are not committed.

The worst path is a scan link between two halves of the candidates' prefetch
register, each behind its own clock gate:

.. code-block:: text

   launch  prefetch_data[55]/CLK   0.842 ns  (through u_cg_prefetch0)
   capture ...u_cg_prefetch1.gated_clk_split20915/X   8 loads, 0.439 pF
           clkbuf_4_11__f_u_candidates.u_cg_prefetch1.gated_clk/X   0.618 ns
           prefetch_data[118]/CLK  1.589 ns  -> hold -0.531 ns (fast)

The global router had detoured that clock net. Clock nets were routed on
Metal2 to Metal5, with Metal2 derated by 67% and Metal3 by 52% for
congestion, while Metal4 and Metal5 were only 20 to 28% used. The same
tree, routed globally with clock nets on Metal3 to Metal5 and nothing else
changed, read:

.. code-block:: text

   slow setup WNS   -0.601 ns  TNS    -28.296 ns
   slow hold  WNS   -0.182 ns  TNS     -1.461 ns
   fast hold  WNS   -0.186 ns  TNS     -2.547 ns

The worst path then ran through the same gate's other split net (8 loads,
0.371 pF), whose load buffer took 0.366 ns, and the hold repair went to
-0.020 ns in 50 iterations. Commit 4e712e7 routes clock nets on Metal3 to
Metal5 in global route, detailed route and the repair rounds, and sets the
budget to 0.28 ns.

r38: 4e712e7, stopped in global route's hold repair
----------------------------------------------------

With a budget of 0.28 ns, the first round gave each copy a buffer, the second
took all twelve off, and the tree stage printed:

.. code-block:: text

   stall copy u_hold_lane1.hold\[1\]$_DFF_PN0_: 0 buffers, clock 0.167 ns after the mean of 1.841 ns
   (the other eleven 0.214 to 0.261 ns after it, all on their leaves alone)
   slow setup WNS 0.151 ns, slow hold 0.067 ns, fast hold 0.018 ns

Global route read setup -0.611 ns (TNS -28.660) and hold -0.221 ns (fast, TNS
-3.071, 242 endpoints) before its repair. The repair took the total to
-0.037 ns by its 90th iteration, all of it on
``u_candidates.prefetch_data[74]/D``, a direct path from
``u_candidates.capture_data[10]`` with 5.3 ns of setup to spare. It then
added one buffer per iteration, 111 by its 140th, without changing that
slack, as the scratch route of r37's tree on Metal3 to Metal5 did at
-0.017 ns on the same endpoint, and as r35 did before GRT-0183. r38 was
stopped there, 39 minutes after its start.

Scratch probes of the repair on r37's tree: with ``-max_passes 5`` it was
still adding buffers at its 100th iteration, and a probe of the session
before, with ``-max_iterations 150``, was still running at its 160th;
``-max_buffer_percent 0.2`` ended it with RSZ-0060 after 102 buffers.
Commit 10664ae bounds the hold repair by a count of buffers: 100 on the global routes (``grt_hold_buffers``), 200 in
each repair round after routing (``eco_hold_buffers``). RSZ-0060 ends the
repair; the scan links' functional loads are then split once more, and the
hold left goes to the next repair. Any other error still stops the stage.
Why the repair does not mend ``prefetch_data[74]`` was not found.

r39: 10664ae
------------

r39 is the run of record: ``make signoff`` on a clean clone of 10664ae with an
empty build. Its tree database was byte for byte r38's (every copy on its leaf
alone, 0.167 to 0.261 ns after the mean). Figures by stage, from the flow's
own reports (slow setup, fast hold):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - notes
   * - the tree
     - +0.151
     - 0.000
     - +0.018
     - 364 s
   * - global route, before repair
     - -0.611
     - -28.660
     - -0.221
     - overflow 0
   * - global route, end
     - -0.634
     - -29.218
     - -0.142
     - hold repair ended at its bound (101 buffers), 3 loads split; 1,318 s
   * - detailed route, extracted
     - -0.306
     - -5.778
     - -0.040
     - 0 routing violations
   * - repair round 1
     - -0.903
     - -21.328
     - -0.010
     - 72 hold buffers, 7,077 nets routed again; 3,331 s
   * - repair round 2
     - -0.211
     - -1.124
     - +0.026
     - 1,137 nets routed again; 2,788 s
   * - repair round 3
     - -0.286
     - -1.895
     - +0.027
     - 442 nets routed again; 2,422 s

On the routed database of detailed route, with its extraction, a scratch
script (not committed) read the copies 0.235 to 0.260 ns after a mean of
1.778 ns at the slow corner, from 0.02 ns earlier to 0.09 ns later than by
the tree's estimate.

Sign-off of r39
~~~~~~~~~~~~~~~

``signoff run signoff/yildun_btt.toml --record`` on r39's layout ended:

.. code-block:: text

   FAIL  clocks       14 of 17 items passed, 214 s
           fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row
               yildun_btt:clocks:port_skew/func/slow_1p08V_125C/clk: remove the row
           fail slew/func/typ_1p20V_25C: 199.68 ps (at most 150), u_candidates.prefetch_data[54]$_DFF_P_/CLK; 2 of 5381 pins over
   SIGNOFF FAIL yildun_btt (not signed off): 25 passed; failed: slack, clocks, electrical; open: rtl; ...

and its report holds, for the item that c5b12ea failed:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk  pass  0.3479 ns (at most 0.5),
       u_cfg.g_counter[0].step[0]$_DFF_PN0_/CLK at 2.125, mean 1.777; 0 of 324 port registers over
   port_skew/func/typ_1p20V_25C/clk    pass  0.24721 ns, 0 of 324 over
   port_skew/func/fast_1p32V_m40C/clk  pass  0.20666 ns, 0 of 324 over
   (the shift mode reads the same figures against a limit of 1.2 ns)

Port skew before and after, at the slow corner:

.. list-table::
   :header-rows: 1

   * - run
     - port skew (ns, limit 0.5)
     - worst register
   * - c5b12ea's sign-off (before)
     - 0.723
     - ``u_hold_match.hold[1]``, through two buffers
   * - r31 (release 2.0, two buffers)
     - 0.358
     - not in its record
   * - r39 (after)
     - 0.348
     - ``u_cfg.g_counter[0].step[0]``, not a stall copy

No stall copy is among r39's 35 setup misses, so the copies' input paths,
which the late clock serves, still meet setup, and hold passes on every
register-to-register path. The other items that r39 fails (setup, hold on
one input path, the RTL comparison and two clock pins' slew) are listed with
its figures in ``signoff/pending`` and the README's Status. ``electrical``
failed only on the pending
rows of r31's SRAM pin slew, which r39 passes (worst 0.5467 ns against
0.5952), and those rows, with the port-skew row, are gone from the list.
The same sign-off groups were run again on r39's layout with the new list
(``signoff run ... --only slack,clocks,electrical,rtl`` into a folder of its
own): ``electrical`` PASS, and ``slack``, ``rtl`` and ``clocks`` OPEN, with no
row left that nothing fails under and no failing item unlisted.

The own checks of ``make signoff`` passed: four-state simulation, insertion
delay (1.56 to 2.27 ns at the slow corner, within 2.7), idle power (8.70% of
the workload's), the scan shift on the final netlist and its broken-link
twin, the feed points and every hand-off view. ``make utilization`` failed on
the listed starting-utilization miss (60.04% of the fixed core), and so
``make signoff`` ended with an error, as it must without SIGNOFF PASS.

The whole run took 15,269 s (about 4 h 15 min) from an empty build.
``runs/r39_final.png`` is its final layout, drawn by the flow's GDS step.

Outcome
-------

The third attempt meets the port-skew limit at every corner and in both
modes: 0.348 ns at the slow corner against 0.723 ns before, with every stall
copy on its leaf alone and none of them the worst register. The item is gone
from ``signoff/pending`` and design review P-14 is closed by r39. The design
is still not signed off, on the items above.

Not run: a second build of 10664ae to see the figures repeat, and any
scratch variant of the clock layers (Metal4 to Metal5, say) or of the hold
bounds.
