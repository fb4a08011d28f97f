r09: stall copies at the decision, buffer chains removed, flow on sign-off parasitics
=====================================================================================

The flow ran from synthesis to the final database on the scripts of the commit
that adds this record, with two differences: the stall copies were clocked
through five buffers instead of two, and the window's copy stayed at its
loads. It used 4 threads (8 for detailed routing and the ECO). The sign-off ran
in full on the result, outside the repository's checkout, so its lock check
had nothing to compare.

.. image:: r09_final.png

Causes found in r07
-------------------

- The window's valid, coincidence and later bits paths ran through 25
  ``rebuffer`` cells in series, each driving only the next one, 2.6 ns in all.
  They came from the placement stage's setup repair.
- The stall copies sat at their loads, so the stall decision's wire crossed
  the die ahead of them, while their outputs had over 3 ns to spare.
- The ungated registers' tree left leaf buffers up to 470 um from the middle
  of their registers, which gave the 160 ps clock-pin slew at ring 1.
- The ECO extracted nominal parasitics and read them into both corners, while
  the sign-off takes 12% more capacitance at the slow corner and 12% less at
  the fast one. The flow read -0.237 ns where the sign-off read -0.565 ns.

Fixes
-----

Every stage that repairs setup now removes ``rebuffer`` cells that stand in
series and repairs again without buffering. The stall copies are placed at
the driver of their next value and clocked late through a buffer chain, which
moves time from their outputs to their inputs. Each leaf buffer that drives
only registers moves to their centroid. The ECO scales the extraction to each
corner as the sign-off does, and sizes up the drivers of slew and capacitance
violators.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r09
   * - slow setup WNS after the tree (estimated)
     - -0.431 ns, TNS -2.94 ns
     - -0.139 ns, TNS -0.14 ns
   * - slow setup WNS at global route
     - -0.694 ns, TNS -58.8 ns
     - -0.672 ns, TNS -47.9 ns
   * - slow setup WNS after the ECO, flow
     - -0.237 ns (nominal extraction)
     - -0.206 ns (sign-off scaling)
   * - slow setup WNS, sign-off
     - -0.565 ns, 91 endpoints, TNS -14.09 ns
     - -0.206 ns, 40 endpoints, TNS -3.20 ns
   * - fast hold WNS, sign-off
     - -0.009 ns
     - +0.024 ns
   * - clock-pin slew at the typical corner
     - 159.8 ps, 6 pins over 150 ps
     - 111.2 ps, none over
   * - port skew, slow corner
     - 0.153 ns
     - 0.859 ns, 9 of 324 port registers over 0.5 ns
   * - electrical misses
     - 5 slew, 1 capacitance
     - 6 slew (``u_coef0`` data pins, 0.96 ns), 1 capacitance (350.7 fF)
   * - final cells, cell area
     - 37,092, 649,856 um2
     - 37,028, 649,412 um2

.. code-block:: text

   SIGNOFF FAIL yildun_btt (not signed off): failed: record; open: slack, clocks, electrical
   setup/func/slow_1p08V_125C: -0.20634 ns (at least 0), u_window.compare_match3[0]$_SDFF_PP0_/Q
       to u_lane1.triplet_column1[1]$_DFF_P_/D; 40 of 9994 endpoints miss, by 3.201 ns in all
   port_skew/func/slow_1p08V_125C/clk: 0.85909 ns (at most 0.5), u_hold_match.hold[0]$_DFF_PN0_/CLK
       at 2.501, mean 1.641; 9 of 324 port registers over
   slew/func/slow_1p08V_125C: 6 pins over; worst u_coef0.u_macro/A_DIN[26] 0.9608 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout16751/X 350.7 fF (at most 300)
   drc, lvs, antenna, gatesim, equiv, rtl, ir (0.16%), power and the rest pass

What it showed
--------------

The stall copies are port registers, because ``match_ready`` reaches their
next value through the output cause, so the chain is bounded by the port skew
of 0.5 ns. Two stages fit. The stall decision's last gate stood 190 um below
the copies, pulled toward the selector by its two slack-rich inputs, and cost
about 0.6 ns. The remaining misses are the window's compare logic and the lane
triplet logic behind ``u_window.compare_match3``. The ``u_coef0`` data pins
and the reset buffer are driven by one-drive buffers that the ECO's repair
inserted: its new nets have no wire estimate, so it took the smallest buffer
for nets of 500 um.
