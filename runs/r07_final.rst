r07: full sign-off run from a clean checkout
============================================

``make signoff`` ran in a fresh clone of commit a01ff04 (RTL frozen at
2fdf797), on 4 threads (8 for detailed routing and the ECO). It rebuilt
everything from synthesis to GDS and views, ran ``signoff run
signoff/yildun_btt.toml --record`` in both modes at all three corners, and then
the own checks. A copy of the same tree in ``build/flow2`` gave the same
figures to the picosecond, so the flow repeats at a fixed thread count.

.. image:: r07_final.png

Changes since r06
-----------------

Placement buffers every port (219 input and 142 output buffers) and puts the
224 registers that an SRAM output drives at their pins. The ECO repairs to a
0.75 ns slew limit, so that the nets detouring around ``u_cand_lo`` get
buffers; it changed 2387 nets, and the router refused its own wires on 16 of
them, which were routed again.

Stage times
-----------

.. code-block:: text

   1_synth 34 s   2_floorplan 3 s   3_scan 1 s   4_pdn 1 s   5_place 140 s
   6_1_cts 95 s   6_2_grt 259 s   6_3_route 1372 s   6_4_eco 1266 s
   6_5_gds 9 s   7_views 44 s                    to views: 53 minutes
   signoff run: 16 minutes (drc 919 s)   own checks: 12 minutes
   make signoff: 4534 s in all

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - slow setup WNS, flow after the ECO (nominal extraction)
     - -0.560 ns
     - -0.237 ns
   * - slow setup WNS, sign-off (maximum RC)
     - -1.234 ns, 112 endpoints
     - -0.565 ns, 91 endpoints
   * - fast hold WNS, sign-off
     - +0.014 ns
     - -0.009 ns, 3 endpoints (station-2 inputs)
   * - clock insertion, slow corner
     - 1.509 to 2.083 ns, skew 0.574 ns
     - 1.501 to 1.961 ns, skew 0.460 ns
   * - clock-pin slew over 150 ps (typical)
     - 24 pins, 245 ps
     - 6 pins, 159.8 ps
   * - electrical misses
     - 10 slew, 12 capacitance, 171 ports
     - 5 SRAM input pins, 1 buffer at 360 fF, 0 ports
   * - IR drop, worse rail
     - 0.194%
     - 0.177% (VSS), 0.171% (VDD), the same with the 192 VDD feed points
   * - idle standard-cell power (slow, extracted)
     - 8.98%
     - 9.02% (4.32 of 47.92 mW), clock tree 87% of idle
   * - final cells, cell area
     - 36,489, 644,419 um2
     - 37,092, 649,856 um2

.. code-block:: text

   SIGNOFF FAIL yildun_btt (not signed off): 25 passed; failed: record; open: slack, clocks, electrical
   setup/func/slow_1p08V_125C: -0.56487 ns, u_window.gen_station[0].seed_row_high[5]$_DFF_P_/Q
       to u_hold_station3.hold$_DFF_PN0_/D; 91 of 9994 endpoints miss, by 14.09 ns in all
   hold/func/fast_1p32V_m40C: -0.00942 ns, st2_data[20] to u_station2.mem_write_data[20]$_DFF_P_/D
   xprop PASS; clock PASS (1.961 ns); utilization PASS (60.56% final); power PASS (9.02%)
   scan shift passed on the final layout; views PASS; power sources: the committed
   feed points missed the 24th VDD strap, so the check failed

The record check failed only because its pending row was still listed;
``runs/signoff.csv`` is this run's output. The committed feed points came from
an older placement and lacked the VDD strap at x = 1800.28 um. They are now
generated from this run's final database (192 VDD and 168 VSS points).

What limits setup now
---------------------

The worst paths end at the stall register copies of the rings: the
combination-stall decision is computed from the window's compare in the same
cycle, and its next value then crosses the die to the copies at the rings
(``u_hold_station3`` sits at x = 640 um, the window logic around x = 640 to
1300 um). The window's time-flag logic behind the ring-2 head follows. The
remaining electrical misses are ``u_cfg.table_data`` wires to ``u_coef0``'s
data pins, which the ECO does not see as over the SRAM pins' own 0.595 ns limit
at the slow corner.
