r02: placement after the RTL timing fixes
=========================================

The RTL of commit a91d4bc, with the placement stage that now stitches the
scan chains, shares the tie cells and repairs timing, was taken through
placement in ``build/flow`` on 4 threads. The flow scripts were those of the
working tree at that time, committed with this record.

.. image:: r02_place.png

Changes since r01
-----------------

The ring issues its SRAM reads from registered state alone, so the window's
pop no longer reaches the read address. The window registers each entry's time
flags when a seed loads, and keeps one copy of the position bounds per station,
so the seed no longer fans out to 34 entries inside the compare cycle. The
selector counts both of its mask sources before it chooses one. With the flow
of r01 and no repair, these changes alone moved WNS from -1.195 ns to
-0.105 ns.

Placement now stitches the eight scan chains by location before repair, and
each tie cell serves up to eight pins.

Figures
-------

.. code-block:: text

   synthesized: 35080 standard cells, 496772 um2, macros 580310 um2
   core 1803.36 x 1126.44 um, die 1823.52 x 1149.12 um, starting utilization 53.02%
   chain 0 on clk       633 flops ... chain 7 on cfg_clk   246 flops
   sg13g2_tiehi: 566 cells serve 4173 pins
   0* ... -0.164 ... 15 endpoints          (repair_timing start)
   slow setup WNS    0.077 ns  TNS      0.000 ns
   slow hold  WNS   -0.628 ns  TNS    -54.279 ns   (ideal clocks, not repaired)
   Total cells: 34242

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - synthesized cells (ORFS, with ABC buffers)
     - 34,578
     - 37,761
   * - flops
     - 4,407
     - 4,679
   * - clock gates
     - 77
     - 85
   * - placed standard cells
     - not counted
     - 34,242
   * - tie cells
     - 5,167
     - 749
   * - WNS before repair
     - -1.195 ns
     - -0.164 ns
   * - WNS after repair
     - not repaired
     - +0.077 ns
   * - die
     - 1792.32 x 1130.22 um
     - 1823.52 x 1149.12 um

The placed slack meets the milestone of -0.36 ns with scan flops, clock gates,
5% derates and 0.2 ns uncertainty in. The worst remaining paths are the
station-2 head into the window's time flags and the table-stall bit into the
32-bit counters of the configuration block, both with about 0.08 ns to spare.

The timing fixes added about 3,200 synthesized cells (272 flops), so the
placed count is now 34,242 against the planned 31,000. ``WINDOW_DEPTH`` was
set at 12 from the first synthesis (r01), where the placed count with shared
tie cells came to about 30,400, and it stays there. The growth since then
comes from registers that the timing needs, not from the window size.

The SRAM output pins ``B_DOUT[6:7]`` of ``u_ring2`` show a capacitance of
0.07 pF against their 0.06 pF limit. Not checked here: hold with a real clock
tree, and everything after placement.
