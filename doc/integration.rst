Yildun-BTT integration notes
============================

``yildun_btt`` is a flat hard macro on IHP SG13G2, and the chip carries four
instances of it. Each instance has its own core clock ``clk`` at 140 MHz, its
own configuration clock ``cfg_clk`` at 40 MHz and its own supply straps. These
notes say what you receive, where the pins are, and what the chip must provide
so that the block works as it was signed off. The ports and registers are
described in the interface document (*Yildun-BTT interface*) and the design in
the specification (*Yildun-BTT specification*).

The die measures 1823.52 x 1149.12 um (2,095,443 um2), with its origin at
the lower left corner, and the core is inset by 10.08 um at the sides and
11.34 um at the top and bottom. The outline is fixed.

Hand-off views
--------------

Every view is built from the repository by make, and comes from the final
routed database. Each Liberty view is written in a session that holds one
corner only, so that its arcs are not mixed with another corner's.

.. list-table:: Views
   :header-rows: 1

   * - view
     - contents
     - make target
   * - GDS
     - the full layout, SRAMs included
     - ``make views``
   * - LEF
     - the abstract: outline, signal pins on Metal2 and Metal3, supply pins on TopMetal1, and the layers that the block occupies as obstructions
     - ``make views``
   * - Liberty, slow
     - ``slow_1p08V_125C``, standard cells at 1.08 V and 125 C, SRAMs in their slow view
     - ``make views``
   * - Liberty, fast
     - ``fast_1p32V_m40C``, standard cells at 1.32 V and -40 C, SRAMs in their fast view, which the kit characterizes at -55 C
     - ``make views``
   * - netlist
     - the final Verilog netlist, scan chains stitched, fill cells left out
     - ``make views``
   * - SPEF
     - parasitics extracted from the final layout, one file for each corner
     - ``make views``
   * - SDC
     - the constraints of each mode (``func`` and ``shift``) as the block was closed
     - ``make views``

``make views`` writes every view into ``build/flow/views/``, and
``make views-check`` reads each one back: the LEF and both Liberty views into
OpenROAD, the netlist linked with both SDC files read on it, and the GDS into
KLayout.

Pins
----

Signal pins are 0.2 um wide and reach 1 um into the block from its edge. Pins
on the north and south edges are on Metal2, and pins on the east and west
edges on Metal3.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - ports
     - place on the edge
   * - west
     - ``st1_valid``, ``st1_data[31:0]``, ``st1_ready``, then station 2, then station 3
     - station 1 northmost, station 3 southmost; stations 1 and 2 face the channel between ``u_ring1`` and ``u_ring2``, station 3 lies under ``u_ring3``
   * - north
     - ``cand_valid``, ``cand_data[63:0]``, ``cand_ready``
     - just west of the candidate SRAM column in the north-east corner
   * - east
     - ``match_valid``, ``match_data[95:0]``, ``match_ready``
     - between ``u_coef1`` and ``u_cand_lo``
   * - south
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - both clocks in the middle of the edge, the configuration and scan ports beside them

The block was timed with these conditions at its pins, and your side of each
interface must keep them. External delays count from the mean arrival of the
clock at the block's registers, which the Liberty views already include.

.. list-table:: Conditions at the pins
   :header-rows: 1

   * - ports
     - input delay, most
     - output delay, most
     - driver and load
   * - station ports
     - 2.9 ns
     - 3.2 ns
     - ``sg13g2_buf_2``, 20 fF
   * - candidate ports
     - 3.6 ns
     - 3.2 ns
     - ``sg13g2_buf_2``, 20 fF
   * - match ports
     - 3.2 ns (``match_ready``)
     - 3.2 ns
     - ``sg13g2_buf_2``, 20 fF
   * - configuration port
     - 10 ns on ``cfg_clk``
     - 10 ns on ``cfg_clk``
     - ``sg13g2_buf_2``, 20 fF
   * - ``clk``, ``cfg_clk``
     -
     -
     - ``sg13g2_buf_8``

A weaker driver or a larger load than the table gives is not covered by the
sign-off. Each signal port has a buffer next to its pin, and every output is
driven from a register.

The LEF gives no antenna values for the pins, so the chip's router cannot see
the antenna ratio of a net that crosses into the block. Put an
``sg13g2_antennanp`` next to the driver of each net that you connect to a
block input, and next to each gate that a block output drives.

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V nominal, and one ground, ``VSS``.
``VDDARRAY`` of the SRAMs is joined to ``VDD`` inside the block. Both nets come
out as vertical TopMetal1 straps, which are the block's supply pins. The straps
are 2.2 um wide, run the height of the core from about y = 11 um to
y = 1119 um, and repeat every 75.6 um for each net.

.. list-table:: Supply pins on TopMetal1
   :header-rows: 1

   * - net
     - straps
     - x of the strap centres
   * - ``VDD``
     - 24
     - 61.48 um + k x 75.6 um, k = 0 to 23
   * - ``VSS``
     - 24
     - 23.68 um + k x 75.6 um, k = 0 to 23

Feed the block from horizontal TopMetal2 straps of the chip grid, with a via
array at every crossing with a strap of the same net. The block's IR drop was
analysed with the grid fed only at these crossings, for straps at this pitch
and position in the block's coordinates:

.. list-table:: TopMetal2 straps that the drop analysis assumes
   :header-rows: 1

   * - net
     - y of the strap centres
     - straps over the block
   * - ``VDD``
     - 37.5 um + k x 150 um
     - 8
   * - ``VSS``
     - 112.5 um + k x 150 um
     - 7

This gives 192 feed points on ``VDD`` and 168 on ``VSS``. The static drop at
the workload's power is 0.198% of the supply on the worse rail, ``VDD``
(0.195% on ``VSS``), against the specification's limit of 3%, which the block
takes whole. The figure comes from the sign-off check ``ir`` on the final
database of run r31. Place each instance so
that your straps fall on these positions. If your grid has another pitch or
phase, generate the feed points for it with
``SOURCES_PITCH=P SOURCES_OFFSET=O make power-sources`` (VDD at O um above the
die's lower edge, VSS half a pitch above) and run the check ``ir`` again,
because a coarser grid raises the drop.

The standard cells draw 58.99 mW under the sustained workload
and 5.15 mW when idle, at the slow corner, and the SRAMs 23.8 mW under the
workload. These come from ``make idle-power`` on the final database of run r31
with its parasitics.

Clocks
------

``clk`` and ``cfg_clk`` enter in the middle of the south edge and are
asynchronous to each other. Inside the block each clock passes its buffer tree
and at most one clock gate before it reaches a register or an SRAM clock pin.

The insertion delay from the ``clk`` pin to every register and SRAM clock pin
must stay within 2.7 ns at the slow corner, so that the four instances can be
balanced by the chip's tree. The measured figures come from
``make clock-report`` on the final database of run r31 with its extracted
parasitics, except the mean of ``cfg_clk`` (section *Figures*).

.. list-table:: Insertion delay at the slow corner
   :header-rows: 1

   * - clock
     - min
     - mean
     - max
     - skew at the registers
   * - ``clk``
     - 1.569 ns
     - 1.880 ns
     - 2.264 ns
     - 0.695 ns
   * - ``cfg_clk``
     - 0.899 ns
     - 0.947 ns
     - 0.994 ns
     - 0.095 ns

The latest ``clk`` sinks are ring 3's read-side registers (``u_station3``) and
the stall register copies, which are clocked about 0.35 ns late on purpose.
Port registers stay within 0.358 ns of the mean at the slow corner (the port
skew of the sign-off check ``clocks``).

To balance the four instances, build your tree so that the four ``clk`` pins
see the same edge time within your skew budget, and time every chip register
that talks to a block against that pin arrival plus the mean insertion delay.
The Liberty views carry the insertion delay in their arcs, so a chip-level
timing run with them needs no latency of its own for the block. ``cfg_clk``
needs no balance with ``clk``, since every crossing between them is
synchronized inside the block.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Both are active low and may be asserted and released at any time, since each
is synchronized to its own clock inside the block, for assertion and for
release, over two stages. The clock of a domain must therefore run while its
reset is asserted, and the reset must stay low across at least three rising
edges of that clock to be seen. ``cfg_ack`` stays low while the configuration
domain is in reset.

The two resets need no order between them. When the ready outputs and
``match_valid`` fall and rise again around a core reset, what a reset of one
domain alone does, and how a configuration access meets a core reset, is given
in the interface document, section *Where requests meet*.

Scan
----

Every register is on one of eight scan chains. Chains 0 to 6 run on ``clk``
and chain 7 on ``cfg_clk``. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``, and the chain lengths are 733, 734, 733, 734, 733, 734, 734
and 246 flops, 5,381 in all, as stitched in the final database of run r31.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
     - resets
   * - ``func``
     - 0
     - 0
     - ``clk`` at 7.142 ns, ``cfg_clk`` at 25 ns
     - as you need
   * - ``shift``
     - 1
     - 1
     - both at 40 ns
     - both held high

In ``shift`` every clock gate is open through its test enable, and each reset
synchronizer is bypassed by ``scan_mode``, so that shifting through its flops
never resets a domain. The scan ports are timed at 10 ns in and out in
``shift``. In functional use, tie ``scan_en``, ``scan_mode`` and ``scan_in`` to
0, and leave ``scan_out`` open or route it to your test controller.

What the chip must not draw
---------------------------

The block draws its signals on Metal1 to Metal5 and its supply straps on
TopMetal1. Draw nothing of your own on Metal1 to TopMetal1 inside the
outline, and no fill on these layers either. TopMetal2 belongs to the chip and is
empty in the block. Use it over the block for the supply straps given above,
and for other wires only where they leave the straps' positions free.

Release 2.0
-----------

Release 2.0 changes the RTL (*Yildun-BTT specification*, *Time alignment*) and
is implemented again with the release 1.0 flow. Its build r31 is not signed
off (setup, the netlist against the RTL, one clock pin's slew and one SRAM
pin's slew fail), so its views are for trial integration only. For the chip
this means:

* The pins (names, layers, shapes, edges and order) and the outline are
  release 1.1's. Sign-off's ``frozen`` check compares them with
  ``signoff/yildun_btt_start.txt``, a table of release 1.1's die, rows,
  macros and pins from run r21 that ``make frozen-start`` writes out as a
  DEF: 0 changes to pins, pin order and outline in r31.
* Every view is rebuilt (``make views``, in ``build/flow/views``): GDS, LEF,
  Liberty, netlist, SPEF and SDC. Replace all of them; no view of release 1.0
  or 1.1 describes the new logic.
* The clock tree, the placement and the routing are new. The port timing, the
  drivers and loads, the scan ports and the modes are unchanged. The scan
  chains are restitched, with every register of release 2.0 on them, 599 more
  than in release 1.1 (section *Scan*).
* The figures that moved are in the table.

.. list-table:: Release 1.1 and 2.0
   :header-rows: 1

   * - figure
     - release 1.1 (r21)
     - release 2.0 (r31)
   * - worst setup, slow corner, ``func``
     - +0.031 ns, no endpoint missing
     - **-0.211 ns**, 17 endpoints missing (not signed off)
   * - worst hold, fast corner
     - +0.040 ns
     - +0.035 ns
   * - port skew, ``clk``, slow corner
     - 0.32 ns
     - 0.36 ns
   * - clock insertion delay, ``clk``
     - 1.51 to 2.07 ns, skew 0.56 ns
     - 1.57 to 2.26 ns, skew 0.69 ns
   * - standard-cell power, workload, slow corner
     - 50.36 mW
     - 58.99 mW
   * - idle power against workload
     - 8.08%
     - 8.73%
   * - total power, workload, typical corner (sign-off)
     - 88.7 mW (r22)
     - 99.4 mW
   * - static IR drop, worse rail
     - 0.163% (VSS)
     - 0.198% (VDD)
   * - placed cells
     - 41,719
     - 51,999

Release 1.1
-----------

Release 1.1 changes the logic of the window only, as a functional ECO on the
routed release 1.0 block (*Yildun-BTT specification*, *Spill start*). For the
chip this means:

* The pins, their layers and positions, the outline and the supply straps are
  unchanged; the sign-off check ``frozen`` compares them with the release 1.0
  database, and the LEF of release 1.1 is byte for byte that of release 1.0
  (r17, r18 and r21).
* The GDS, netlist, SPEF, Liberty views and SDC are rebuilt from the ECO's
  database (``make eco1-views`` at release 1.1's commit db69f14, in
  ``build/eco1/flow/views``). Replace all of them; the release 1.0 views do not
  describe the new logic.
* The clock tree is release 1.0's. Its only change is two new sinks at one
  leaf of the window's unit clock.
* The port timing, the drivers and loads, the scan ports and the modes are
  those of release 1.0. The two new registers (``u_window.seed_far`` and
  ``u_window.seed_loaded``) are on scan chain 1, behind
  ``u_window.seed_valid``, which has 650 flops against 648 in release 1.0. The
  figures that moved are in the table.

.. list-table:: Release 1.0 and 1.1
   :header-rows: 1

   * - figure
     - release 1.0 (r15, r17, r18)
     - release 1.1 (r21)
   * - worst setup, slow corner, ``func``
     - +0.025 ns
     - +0.031 ns, no endpoint missing
   * - worst hold, fast corner
     - +0.040 ns
     - +0.040 ns
   * - port skew, ``clk``, slow corner
     - 0.31 ns
     - 0.32 ns
   * - clock insertion delay, ``clk``
     - 1.51 to 2.05 ns
     - 1.51 to 2.07 ns, skew 0.56 ns
   * - standard-cell power, workload, slow corner
     - 50.29 mW
     - 50.36 mW
   * - idle power against workload
     - 8.07%
     - 8.08%
   * - static IR drop, worse rail
     - 0.162% (VSS)
     - 0.163% (VSS)
   * - placed cells
     - 41,644
     - 41,719

Figures
-------

The figures in the body of these notes are release 2.0's, from run r31, one
``make signoff`` on a clean checkout of commit 8119188 with an empty build,
which built the views: the drop from the sign-off check ``ir``, the port skew
from the sign-off check ``clocks``, the power from ``make idle-power`` at the
slow corner with extracted parasitics, the insertion delay from
``make clock-report``, and the chain lengths from the scan stitching of that
run. r31 is not signed off (section *Release 2.0*). Its record keeps the
minimum and maximum insertion delay of ``cfg_clk`` but not the mean, so that
mean and the latest sinks come from run r33, which repeated r31 on the same
commit with the same figures up to its first repair round after routing
(setup -0.395 ns, TNS -6.68 ns) and was stopped in the second: ``cfg_clk``
0.899 to 0.995 ns, mean 0.947 ns, on the flow's own extraction after that
round.

The release tables give release 1.0's figures from run r15 (a clean checkout
of commit 7704ee4) and release 1.1's from run r21. Release 1.0 is signed off:
``signoff`` gave SIGNOFF PASS on r15 and again on r17, r18, r19 and r21.
Run r21 remade the ECO with the two new registers on scan chain 1 and built
both releases' views, and ``signoff`` gave SIGNOFF PASS for both releases in
it. Release 1.1 without the scan
link was signed off in r18 and r19. Run r22 rebuilt both releases from an empty
build with the same figures.
