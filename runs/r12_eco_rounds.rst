r12: three ECO rounds and corrected violator sizing, from a clean checkout
==========================================================================

``make signoff`` ran in a fresh clone of commit 6f985e2 beside the project's
shared folder, on 4 threads (8 for detailed routing and the ECO). Placement,
the tree and global routing repeat r11. The ECO keeps delay cells for hold,
sizes up the drivers of slew and capacitance violators by their unescaped pin
names, and runs three rounds. The sign-off finished. Of the own checks, xprop,
the clock report (insertion 1.504 to 2.081 ns), utilization and idle power
passed; the scan shift on the final layout, the feed-point comparison and the
views check were still running when the session stopped and are not recorded.
``runs/signoff.csv`` stays r11's.

.. image:: r12_final.png

Stage times
-----------

.. code-block:: text

   5_place 121 s   6_1_cts 89 s   6_2_grt 238 s   6_3_route 1014 s
   6_4_eco_1 1561 s   6_4_eco_2 1218 s   6_4_eco 1241 s   6_5_gds 12 s   7_views 50 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (two rounds)
     - r12 (three rounds)
   * - slow setup WNS after each ECO round, flow
     - -0.134, -0.061 ns
     - -0.126, -0.084, -0.091 ns
   * - slow setup WNS, sign-off
     - -0.061 ns, 6 endpoints, TNS -0.239 ns
     - -0.091 ns, 10 endpoints, TNS -0.361 ns
   * - fast hold WNS, sign-off
     - +0.020 ns
     - +0.015 ns
   * - electrical, sign-off
     - 6 coefficient SRAM data pins over (1.12 ns)
     - every slew, capacitance and fanout limit met; every port buffered
   * - clocks, sign-off
     - pass
     - pass

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row yildun_btt:electrical: remove the row
   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.090955 ns, u_station2.head_data[17]$_DFF_P_/Q
           to u_window.gen_station[0].coincident_bits[7]$_DFF_P_/D; 10 of 9994 endpoints miss, by 0.3612 ns in all
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row yildun_btt:clocks: remove the row
   SIGNOFF FAIL yildun_btt (not signed off): 26 passed; failed: clocks, electrical; open: slack
   drc, lvs, ir, routing, antenna, gatesim, equiv, rtl, mutants, power and the rest pass

What it showed
--------------

The corrected sizing closes the electrical class: the delay cells are gone
from the coefficient tables' data nets. The third ECO round does not help
setup: the window's compare paths moved by a few picoseconds either way
between rounds 2 and 3, and the worst stays on the ring-2 head to the window's
coincidence and valid bits. Sizing on the routed database has reached its
limit there. What is left needs the compare logic placed tighter around the
seed's fan-out or fewer gate levels between the ring-2 head and the window's
flag registers.
