r11: full sign-off run from a clean checkout
===========================================

``make signoff`` ran in a fresh clone of commit 0458d98 (RTL frozen at
2fdf797), beside the project's shared folder so that the lock check compared
the limits, on 4 threads (8 for detailed routing and the ECO). It rebuilt
everything from synthesis to GDS and views, ran ``signoff run
signoff/yildun_btt.toml --record`` in both modes at all three corners, and then
the own checks. ``runs/signoff.csv`` is its output.

.. image:: r11_final.png

Changes since r07
-----------------

The findings P-7 to P-10 of the design review, taken from r07 and r09: repair
buffers in series are removed, the stall copies sit at the stall decision and
are clocked through two buffers, clock leaf buffers move to their registers,
and the ECO repairs in two rounds on parasitics scaled to each corner as the
sign-off scales them, with no one- or two-drive buffers.

Stage times
-----------

.. code-block:: text

   1_synth 30 s   2_floorplan 2 s   3_scan 0 s   4_pdn 1 s   5_place 101 s
   6_1_cts 80 s   6_2_grt 233 s   6_3_route 986 s   6_4_eco_1 1360 s
   6_4_eco 1098 s   6_5_gds 9 s   7_views 44 s
   make signoff: 5102 s in all (sign-off drc 818 s)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r11
   * - slow setup WNS after the tree (estimated)
     - -0.431 ns
     - +0.026 ns
   * - slow setup WNS at global route, TNS
     - -0.694 ns, -58.8 ns
     - -0.625 ns, -49.2 ns
   * - slow setup WNS after ECO round 1 and round 2, flow
     - -0.237 ns (one round, nominal)
     - -0.134 ns, -0.061 ns
   * - slow setup WNS, sign-off
     - -0.565 ns, 91 endpoints, TNS -14.09 ns
     - -0.061 ns, 6 endpoints, TNS -0.239 ns
   * - fast hold WNS, sign-off
     - -0.009 ns
     - +0.020 ns
   * - clock insertion, slow corner
     - 1.501 to 1.961 ns, skew 0.460 ns
     - 1.504 to 2.087 ns, skew 0.583 ns
   * - port skew, slow corner
     - 0.153 ns
     - 0.320 ns (a stall copy)
   * - clock-pin slew at the typical corner
     - 159.8 ps, 6 pins over
     - 119.7 ps, none over
   * - electrical misses
     - 5 slew, 1 capacitance
     - 6 slew (coefficient SRAM data pins), none else
   * - IR drop, worse rail
     - 0.177% (VSS)
     - 0.162% (VDD)
   * - idle standard-cell power (slow, extracted)
     - 9.02%
     - 9.07% (4.35 of 47.95 mW), clock tree 87% of idle, 39% of workload
   * - final cells, cell area, utilization
     - 37,092, 649,856 um2
     - 37,007, 652,324 um2, 60.68%

.. code-block:: text

   SIGNOFF FAIL yildun_btt (not signed off): 26 passed; failed: clocks; open: slack, electrical
   setup/func/slow_1p08V_125C: -0.061454 ns, u_station2.head_data[17]$_DFF_P_/Q
       to u_window.gen_station[1].valid_bits[11]$_DFFE_PN0P_/D; 6 of 9994 endpoints miss, by 0.2388 ns in all
   hold/func/fast_1p32V_m40C: +0.0196 ns
   slew/func/slow_1p08V_125C: 6 pins over; worst u_coef1.u_macro/A_DIN[4] 1.122 ns (at most 0.5952)
   clocks: pending/*: nothing fails under the pending row yildun_btt:clocks: remove the row
   xprop PASS; clock PASS (2.087 ns); utilization PASS (60.68% final); power PASS (9.07%)
   scan shift passed on the final layout; the feed points match the final grid; views PASS

The ``clocks`` check failed only because its pending row was still listed: the
clock-pin slew and the port skew pass. The row is removed.

What limits the block now
-------------------------

The six setup misses are the window's compare of every entry with the next
seed, from the ring-2 head through about 30 gate levels to the valid bits. The
second ECO round took them from -0.134 to -0.061 ns. The slew misses are table
data nets that run to both coefficient SRAMs, 450 um apart, from a delay cell
that the ECO's repair took as a buffer. The violator sizing that should have
replaced it escaped the brackets of the pin names, found no pin, and skipped
them without a word; commit 6f985e2 resolves the names, stops on a name it
cannot resolve, replaces delay cells by buffers, keeps delay cells for hold
only, and adds a third ECO round. On r11's final database the corrected
sizing left no slew or capacitance violator at the slow corner (a session
without rerouting).
