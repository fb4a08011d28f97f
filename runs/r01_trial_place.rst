r01: trial netlist through placement
====================================

The first full-size RTL (``WINDOW_DEPTH`` = 12) was synthesized by ORFS and
taken through the project's floorplan, scan replacement, power grid and
placement stages at commit 9388123, on 4 threads, in about five minutes.

.. image:: r01_place.png

Synthesis and size
------------------

.. code-block:: text

   34578 1.07E+06 cells
   Chip area for module '\yildun_btt': 1066769.550500
   Removed 7268 buffers
   synthesized: 32468 standard cells, 460019 um2, macros 580310 um2
   core 1772.16 x 1107.54 um, die 1792.32 x 1130.22 um, starting utilization 53.00%

Of the 34,578 synthesized cells, 7,265 are buffers that ABC leaves and the
floorplan stage removes, and 5,167 tie cells appear at the floorplan, 3,905 of
them on the reset pins of flops without a reset. The logic itself is about
27,300 cells. With the tie cells shared and the repair buffers of placement,
the placed count lands near the planned 31,000, so ``WINDOW_DEPTH`` stays at
12. The module counts of a separate synthesis put the two windows and the
selector at 9,188, 11,677 and 14,241 mapped cells for depths 8, 12 and 16, so
one step of depth moves the block by about 630 cells.

The standard cells take 460,019 um2 against the plan's estimate of 550,000, so
the core at 53% is 1.96 mm2 instead of 2.13 mm2.

Timing
------

Placement was legal (``Total Placement Failures: 0``) and both supply nets
were joined (``PSM-0040``). No ``repair_timing`` had run yet.

.. code-block:: text

   Startpoint: u_window.seed_data[17]$_DFF_P_
   Endpoint: u_station2.mem_read_addr[7]$_DFF_PN0_
     7.764   data arrival time
    -1.195   slack (VIOLATED)
   Endpoint: u_stall.stall_combination$_DFF_PN0_      -1.049
   Endpoint: u_window.compare_match1[14]$_DFF_P_      -1.016
   Endpoint: u_station1.mem_read_addr[7]$_DFF_PN0_    -0.983

Every failing path starts at the seed register. The seed bits fan out to all
34 window entries through chains of ``buf_1`` (about 1 ns), then run through
the coincidence compare and either the combination test into the stall
register, the admission decision into the mask alignment, or the window's pop
into the rings, whose SRAM read address depends on the pop in the same cycle.

Fix that followed: duplicate the seed-derived bounds per group of entries,
make the ring's read issue independent of the pop in the same cycle, and add
``repair_timing`` at placement. See the next run.

Not done in this run: timing repair, clock tree, routing, and any check of hold
with a real tree.
