r05: timing repair after routing, on the r03 database
=====================================================

``flow/eco.tcl`` of commit 4d65b6f was run on the routed r03 database
(``build/flow-base``, RTL of commit a91d4bc) on 8 threads, three times, to
develop the stage before the new RTL reached routing.

Cause and fix
-------------

The first version repaired on the extracted wires and then routed only the
nets of changed cells incrementally. The router stopped on pieces of its own
earlier routing (``[ERROR DRT-1010] Unsupported non-orthogonal wire`` at SRAM
and port pins) and on nets whose cells were merged by the repair. The second
version stripped every wire and routed the block again, which worked but lost
part of the repair. The third compares every net's pins before and after the
repair, strips only the nets that changed (436), and strips and routes again
the nets that the router refuses (14 in the first attempt).

.. list-table::
   :header-rows: 1

   * - version
     - slow setup WNS (ns)
     - TNS (ns)
     - fast hold WNS (ns)
     - routing violations
   * - routed r03, before repair
     - -1.337
     - -47.75
     - -0.037
     - 0
   * - incremental, first version
     - stopped by DRT-1010
     -
     -
     -
   * - every wire stripped
     - -0.830
     - -5.25
     - -0.028
     - 0
   * - changed and refused nets stripped
     - -0.703
     - -3.91
     - +0.016
     - 0

The repair buffers little on extracted wires (``RSZ-0075 makeBufferedNet
failed``); most of its gain is from sizing.
