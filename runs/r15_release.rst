r15: release 1.0, full sign-off run from a clean checkout
=========================================================

``make signoff`` ran in a fresh clone of commit 7704ee4 beside the project's
shared folder, so that the lock check compared the limits, on 4 threads (8 for
detailed routing and the ECO). It rebuilt everything from synthesis to GDS and
views, ran ``signoff run signoff/yildun_btt.toml --record`` in both modes at all
three corners, and then the own checks. ``runs/signoff.csv`` is its output.
Its flow inputs equal those of r13 except for one setting that only the checks
read, and every stage gave r13's figures again. A full run of commit 810fdeb
(r14), made beside it, also gave SIGNOFF PASS with the same figures; its own
utilization check failed, as r13's did, since the waiver came in 7704ee4.

.. image:: r15_final.png

Stage times
-----------

.. code-block:: text

   1_synth 33 s   2_floorplan 2 s   3_scan 1 s   4_pdn 1 s   5_place 115 s
   6_1_cts 74 s   6_2_grt 269 s   6_3_route 1124 s   6_4_eco_1 1673 s
   6_4_eco_2 1287 s   6_4_eco 1369 s   6_5_gds 10 s   7_views 48 s
   make signoff: 08:17 to 10:18, about 120 minutes, beside another full run

Sign-off verdict
----------------

.. code-block:: text

   PASS lock, design, size, bench, placement, structure, antenna, grid, crossings,
        parasitics, electrical, corners, slack, equiv, coverage, macros, clocks,
        constrained, gatesim, exceptions, sdc, mutants, power, rtl, routing, ir, lvs,
        drc, goals
   N/A  frozen, rebuilt, levels, faults, record (20 figures written to runs/signoff.csv)
   SIGNOFF PASS yildun_btt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths
-----------

.. code-block:: text

   setup/func/slow_1p08V_125C: 0.024648 ns (at least 0), u_window.compare_match3[1]$_DFF_P_/Q to u_lane1.triplet_column1[1]$_DFF_P_/D
   setup/func/fast_1p32V_m40C: 2.075 ns (at least 0), cand_valid to u_candidates.held[7]$_DFFE_PN0P_/D
   hold/func/slow_1p08V_125C: 0.10907 ns (at least 0), u_station3.mem_write_data[27]$_DFF_P_/Q to u_ring3.u_macro/A_DIN[27]
   hold/func/fast_1p32V_m40C: 0.040295 ns (at least 0), u_station2.mem_read_addr[7]$_DFF_PN0_/Q to u_ring2.u_macro/B_ADDR[7]
   setup/shift/slow_1p08V_125C: 25.636 ns (at least 0), rst_n to u_cfg.g_counter[5].u_cg_counter.u_cell/GATE
   hold/shift/fast_1p32V_m40C: 0.040323 ns (at least 0), u_station2.mem_read_addr[7]$_DFF_PN0_/Q to u_ring2.u_macro/B_ADDR[7]

Clock tree
----------

.. code-block:: text

   clock clk: insertion delay min 1.512, max 2.054, mean 1.736 ns; skew at the registers 0.542 ns
   clock clk: latest sink u_hold_window.hold$_DFF_PN0_/CLK
   clock cfg_clk: insertion delay min 0.898, max 1.008, mean 0.952 ns; skew at the registers 0.110 ns
   port_skew/func/slow_1p08V_125C/clk: 0.31104 ns (at most 0.5), u_hold_window.hold$_DFF_PN0_/CLK at 1.939, mean 1.628; 0 of 324 port registers over
   slew/func/typ_1p20V_25C: 89.895 ps (at most 150), u_candidates.mem_read_addr[3]$_DFF_PN0_/CLK; 0 of 4780 pins over

IR drop
-------

``runs/r15_ir_map.png`` is drawn by ``make ir-map`` (``scripts/ir_map.py``)
from the node voltages of the sign-off check ``ir``: VDD on the left, VSS on
the right, north up, 8 um a pixel, dark blue for no drop and red for the worst
node, the SRAMs white.

.. image:: r15_ir_map.png

.. code-block:: text

   drop/VSS: 0.16158 % (at most 3), 1.94 mV at wire16831 (301.877, 903.722)
   drop/VDD: 0.159 % (at most 3), 1.91 mV at clkbuf_2_1_0_clk (384.72, 537.267)

Power
-----

``runs/r15_power_idle.txt`` and ``runs/r15_power_workload.txt`` are the
excerpts that ``make idle-power`` wrote, at the slow corner on the final
netlist with the sign-off parasitics.

.. code-block:: text

   power idle: clock tree 3.4896 mW, 86.0% of the standard cells
   power workload: clock tree 19.6220 mW, 39.0% of the standard cells
   power: standard cells, idle 4.058528 mW, workload 50.293000 mW, ratio 8.07%, limit 15%
   SRAMs under the workload: 23.758 mW (Macro row of the workload excerpt)

Own checks
----------

.. code-block:: text

   xprop: PASS, no control output is unknown after reset
   clock: PASS, insertion delay 2.054 ns is within 2.7 ns
   utilization final: 62.38% of 2031377 um2 core, 41644 cells of 686861 um2 and macros of 580310 um2
   utilization: WAIVED, the floorplan starts at 54.98%, not within 1.0 of 53.0%, a listed miss waived up to 55.0% (flow settings)
   utilization: PASS
   power: PASS, idle is within 15% of the workload
   scan shift passed on the final layout (chains of 647 648 648 647 648 648 648 246 flops)
   power sources: the committed feed points match the final grid
   views: PASS

What was not run
----------------

The flow repairs and reports only the slow and fast corners, and the typical
corner is timed by the sign-off alone. The stricter copy of the kit's antenna
deck was not run. Every check of ``make signoff`` finished.
