r04: one gate level, stall copies and shorter paths, judged at global route
===========================================================================

The RTL of commits 2fdf797 (and its first step, without the matcher and
counter changes) was taken to global routing in ``build/flow`` on 4 threads,
with the flow of commits 9267262 and 4d65b6f. A copy of the tree with
placement density 0.72 ran beside it in a scratch folder.

.. image:: r04_place.png

Cause
-----

In r03 every register sat behind three ``sg13g2_slgcp_1`` gates in series
(root, unit, bank), so insertion delay ran to 3.3 ns, and a gate's clock
arrived early against the registers that drive its enable. The worst path was
the stall register's fan-out across the die to a gate enable.

Fix
---

The root gates are gone, each unit enable is ANDed into its bank gates'
enables, and every gate hangs on its clock port. Each unit region loads its
own copy of the hold signals, placed at its loads. The matcher takes the
candidate into an arrival register beside the store and tests the range with
one subtraction. The counters register their events and carry between two
halves. Placement puts the stall copies, ring heads and arrival register at
the centroid of their loads.

Figures
-------

.. code-block:: text

   synthesized: 34953 standard cells, 503710 um2, macros 580310 um2
   core 1803.36 x 1126.44 um, die 1823.52 x 1149.12 um, starting utilization 53.36%
   clk  latency after the tree  1.408 .. 1.932 ns   skew 0.524 ns   (r03 tree: 2.51 .. 3.32 ns)
   u_match.arrival_candidate[49] -> u_match.compare_in_range[7]    -1.017   (first step)
   u_cfg.g_counter[0].count[0]   -> u_cfg.g_counter[0].count[31]   -0.835   (first step)
   u_station2.head_data[17] -> u_window.gen_station[1].coincident_bits[4]   -0.784   (density 0.72)

.. list-table::
   :header-rows: 1

   * - step
     - slow setup WNS at global route (ns)
     - TNS (ns)
     - failing endpoints
   * - r03 tree, older RTL (build/flow-cts)
     - -1.101
     - not recorded
     - not recorded
   * - one gate level, stall copies, arrival register
     - -1.017
     - -118.3
     - 335
   * - and one-subtraction range test, split counters, registers at their loads
     - -0.814
     - -95.1
     - 295
   * - and placement density 0.72
     - -0.784
     - -63.2
     - 210

Global routing had no overflow in any step; Metal2 and Metal3 ran at 47% and
51% of their capacity at density 0.72. The remaining failures at global route
are the window's time-flag logic behind the ring-2 head, about 5.5 ns of
carry chains, and the window's completion logic back to the rings. Density
0.72 was kept. The RTL stays as it is for these paths, because global route
reads setup 0.3 to 0.6 ns worse than extraction does.
