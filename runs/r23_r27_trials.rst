r23 to r27: trial implementations of the release 2.0 RTL
==========================================================

Runs r23 to r27 took intermediate versions of the release 2.0 RTL through the
release 1.0 flow, on clean clones with empty builds, to judge the new logic at
placement and global route before the release run. Each was stopped once it
had shown what it was run for. None was signed off.

.. list-table::
   :header-rows: 1

   * - run, commit
     - starting utilization
     - setup WNS, placement
     - after the tree
     - global route, before repair on extracted routes
   * - r23 first trial, 7ec1ba0
     - 58.76%
     - -1.258 ns
     - not reached
     - not reached
   * - r23 second trial, c1052ed
     - not kept
     - -0.752 ns
     - not reached
     - not reached
   * - r23, 887c0d7
     - 58.94%
     - -0.128 ns
     - not reached
     - not reached
   * - r24, 20e6b74
     - 59.79%
     - +0.054 ns
     - -0.196 ns
     - -0.883 ns, TNS -82.3 ns
   * - r25, 62f1ee9
     - 60.00%
     - +0.019 ns
     - -0.044 ns
     - -0.740 ns, TNS -61.6 ns
   * - r26, 5e4c250
     - 59.99%
     - +0.026 ns
     - +0.029 ns
     - -1.039 ns, TNS -67.7 ns
   * - r27, bc43661
     - 60.22%
     - -0.018 ns
     - -0.459 ns
     - -1.250 ns, TNS -149.8 ns

What they showed, each answered in the RTL or the flow of the next run:

* The first alignment unit formed the wrap count, the pair's offset, its
  compare with the offset in force and the load of the offset registers in one
  cycle after the ring write (-1.258 ns). The pair is registered since c1052ed
  (design review P-12). At c1052ed the worst path ran from ring 3's
  realignment count through the head's wrap adder and the seed completion into
  ring 2's count (-0.752 ns); since 887c0d7 the pop only selects between counts
  formed before it.
* At 887c0d7 the worst path ran from ring 1's head wrap count through the
  head's 16-bit wrap adder and the seed completion into the stall copies
  (-0.128 ns). The head's class against the seed comes from carry-free
  equalities and the sign of the cycle before since 045dd7d.
* r24 stopped once at placement (``no driven net hold_upstream_next``): ABC
  had put a buffer after the stall decision, and the floorplan's buffer
  removal renamed the net. The stall decision is found at a stall copy's data
  pin since 20e6b74, and behind placement's buffers since 62f1ee9.
* At r24's global route the worst paths were ring 1's input register into the
  alignment pair's difference (-0.883 ns), a configuration counter's 32-bit
  increment (-0.843 ns), which ABC had mapped as one ripple chain, and ring
  3's head wrap count through the head's flags against the next seed
  (-0.712 ns). Commit b94f0f9 registers the ring writes at the alignment unit,
  classes the head against the next seed like against the current one, and
  carries each counter's upper half from a register.

* r25 stopped once at placement (EST-0104) after moving a repair buffer in
  place of the stall decision's gate; since 62f1ee9 the stage walks back
  through buffers to the gate. At r25's global route the worst paths were
  ring 1's head wrap count through the seed completion and ring 2's pop into
  the enable of ring 2's wrap-count gate (-0.740 ns) and the alignment pair's
  offset decrement and compare into the window's realignment gate
  (-0.566 ns). Commit 5e4c250 opens the rings' wrap-count gates with the read
  side and registers the pair's finished offset.
* At r26's global route the pair's finished offset before its register missed
  by 1.028 ns (the alignment unit's registered ring writes through the wrap
  count, the pair's difference and its wrap), and ring 2's wrap count through
  its compare and increment by 0.581 ns. Commit bc43661 forms the
  offset over two registers. A variant of the ring's count that kept the count
  plus one beside it failed the bench's ``workload`` run and was not kept; the
  ring path was left to the repair rounds. The
  candidate ring's head into the matcher's arrival register (-0.643 ns) and the
  selector into lane 1 (-0.537 ns), both release 1.0 logic, were left to the
  repair rounds.
* r27 was meant as the release run. After the tree its worst path ran from
  ring 3's head wrap count through a hold delay cell of 0.65 ns
  (``hold21147``), which the hold repair had put on the flop's output for the
  next flop's scan input and which also drove the seed completion (-0.459 ns,
  and -1.250 ns at global route). Since fc40e42 the flow moves such functional
  loads back ahead of the delay cell after each hold repair
  (``split_scan_holds``), and since 84baddc it repairs hold again after each
  move (``repair_hold_apart``), because in r28 the move had left ring 3's SRAM
  address 0.125 ns short of hold. r27 was stopped in detailed routing.

.. code-block:: text

   r24 6_2_grt: slow setup WNS   -0.883 ns  TNS    -82.342 ns
   Startpoint: u_station1.mem_write_data[19]$_DFF_P_
   Endpoint: u_align.gen_outer[0].pair_wraps[15]$_DFF_P_           -0.883
   Startpoint: u_cfg.g_counter[8].count_low[0]$_DFF_PN0_
   Endpoint: u_cfg.g_counter[8].count_high[15]$_DFF_PN0_           -0.843
   Startpoint: u_station3.head_epoch[1]$_DFF_PN0_
   Endpoint: u_window.gen_station[1].coincident_bits[0]$_DFF_P_     -0.712

The starting utilization of every trial lies above the waived bound of 55.0%,
as the release run's does (listed miss). Not checked in these runs: anything
after global route except what the r24 route gave, and no sign-off run.
