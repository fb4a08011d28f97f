r33: release 2.0's run r31 repeated to its first repair round
=============================================================

Run r33 is ``make signoff`` on a clean clone of commit 8119188 (r31's) with an
empty build, on 4 threads, on a machine whose build cache had been emptied. It
was run to measure what r31's record does not keep: the mean insertion delay
of ``cfg_clk`` and the latest ``clk`` sinks, which the integration notes give.
It was stopped in its second repair round after routing, because the first
round took 97 minutes here and the run could not reach sign-off before the
session's stop. No sign-off check ran on it.

Up to the point where it stopped it repeats r31 figure for figure:

.. list-table::
   :header-rows: 1

   * - setup WNS, slow corner
     - r31
     - r33
   * - after the tree
     - +0.185 ns
     - +0.185 ns
   * - routed
     - -0.673 ns, TNS -13.1 ns
     - -0.673 ns, TNS -13.064 ns
   * - after repair round 1
     - -0.395 ns, TNS -6.7 ns
     - -0.395 ns, TNS -6.676 ns, hold at the fast corner +0.022 ns, 0 routing violations

Stage times on 4 threads (the detailed router used more cores than that):
synthesis 115 s, placement 309 s, tree 481 s, global route 1,626 s, detailed
route 4,468 s, repair round 1 about 5,800 s. A CI run shared the machine during
the first 35 minutes.

Clock report
------------

``scripts/clock_report.tcl`` was run by hand on the databases of two stages,
each with the flow's own extraction at the slow corner (``CLOCK_DB`` and
``CLOCK_SPEF`` set to the stage's ``.odb`` and ``_slow.spef``). r31's figures
come from the final database with sign-off's extraction.

.. code-block:: text

   6_3_route   clock clk: insertion delay min 1.567, max 2.251, mean 1.880 ns; skew at the registers 0.684 ns
   6_3_route   clock cfg_clk: insertion delay min 0.896, max 0.998, mean 0.945 ns; skew at the registers 0.102 ns
   6_4_eco_1   clock clk: insertion delay min 1.569, max 2.267, mean 1.888 ns; skew at the registers 0.698 ns
   6_4_eco_1   clock clk: latest sink u_station3.prefetch_valid[0]$_DFF_PN0_/CLK
   6_4_eco_1   clock cfg_clk: insertion delay min 0.899, max 0.995, mean 0.947 ns; skew at the registers 0.096 ns
   6_4_eco_1   clock cfg_clk: latest sink u_cfg.table_addr[7]$_DFF_P_/CLK
   r31 final   clk 1.569 to 2.264 ns, mean 1.880 ns; cfg_clk 0.899 to 0.994 ns

A list of the 40 latest ``clk`` register clock pins on the round-1 database,
written by a scratch copy of the report's measuring loop (not committed),
begins with ring 3's read-side registers in ``u_station3`` (2.258 to
2.267 ns: ``prefetch_valid``, ``head_valid``, ``mem_read_addr``,
``capture_valid``, ``pending``), then the stall register copies
``u_hold_station3`` (2.254 ns), ``u_hold_select`` (2.227 ns),
``u_hold_candidates`` (2.224 ns), ``u_hold_match`` (2.208 ns) and the lanes'
copies (2.19 ns), with ring 3's SRAM clock pins at 2.219 and 2.190 ns.

``runs/r33_eco_1.png`` is the database after repair round 1, drawn by
OpenROAD's ``save_image``.

Not run: repair rounds 2 and 3, the final stage, views, sign-off and the own
checks of r33.
