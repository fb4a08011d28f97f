r03: first pass to GDS
======================

The RTL of commit a91d4bc was taken from synthesis to a routed, filled
database and GDS in ``build/flow`` with the flow of commit 47cab18
(``make final``, 4 threads, 8 for detailed routing).

.. image:: r03_final.png

.. code-block:: text

   cts    slow setup WNS   -0.968 ns  TNS     -2.576 ns
   grt    slow setup WNS   -1.240 ns  TNS    -99.314 ns   (after repair)
   final  slow setup WNS   -1.393 ns  TNS    -28.984 ns
          slow hold  WNS    0.007 ns
          fast setup WNS    2.037 ns
          fast hold  WNS   -0.013 ns  TNS     -0.018 ns
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Startpoint: u_stall.stall_table   Endpoint: u_candidates.u_cg_head.u_cell   -1.393
   Startpoint: u_candidates.head_data[56]   Endpoint: u_match.compare_in_range[5]   -0.967

Global routing ended without overflow, and detailed routing and antenna
repair ended with no violation. Setup misses by 1.39 ns at the slow corner.
The worst path is a clock-gating check: the stall bit reaches the enable of the
candidate ring's head gate, whose clock arrives early because the clock tree
is unbalanced between gate levels. In a separate run of the same flow
(build/flow-pd, older netlist) the clock insertion delay was 2.63 to 4.11 ns
with 1.48 ns skew, against the limit of 2.7 ns, because the tree builder's
latency balancing overshoots across the three gate levels and the SRAM-port
gates drive their clock pins with no tree.

Next: a designed clock tree (coarse gates at their units' centroids,
SRAM-port gates at their pins with a buffer, a trunk from the root gates)
and the timing repair after detailed routing as a scripted ECO stage.

Not run on this database: the full ``signoff`` run, the clock report with
extracted parasitics, the idle-power ratio with parasitics, and the IR drop.
