Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it and had only the requirements and the plan. Each finding below was
shown with a failing case. The plan was fixed as stated, and the fix is part of
the specification (*Yildun-BTT specification*). A second reading of the plan
and the requirements gave the findings R-1 to R-4.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Pairing one hit of each station per step lets one noise hit on station 1, or one missing station-2 hit, shift every later station-1 hit against its seed. A station at 1.0 hits per cycle against 0.99 on station 2 fills its ring and is throttled.
     - serious
     - Each outer window advances by time against the seed, and a seed is compared once both outer stations show a later hit.
     - bench run ``noise``
   * - DR-2
     - The selector read the window one cycle after the compare, when the oldest matching entry had already been overwritten.
     - serious
     - One spare window entry beyond the compared ones, and the compare register stores masks aligned to the window after its update.
     - bench run ``combinations``
   * - DR-3
     - During a combination stall the track store held while the lanes ran, so a track leaving the lanes was lost.
     - serious
     - Track-store writes run with the lanes. The matcher copies the store at the compare and carries the chosen track's data, never a slot index.
     - bench run ``combinations``
   * - DR-4
     - With a two-entry output buffer and the stall set only when it was full, a record pushed one cycle after ``match_ready`` fell had no place.
     - serious
     - The output cause is set when at most one entry would be free after the cycle and ``match_ready`` is low.
     - bench run ``backpressure``
   * - DR-5
     - With one stall bit, an output stall during a seed with six combinations let the selector issue into held lanes, and a pair was lost.
     - serious
     - One bit for each cause, and an output stall holds the selector too.
     - bench run ``combinations``
   * - DR-6
     - A coarse clock gate enabled only by its unit's valid data never opened after reset.
     - serious
     - The enable also takes the upstream stage's registered valid, and the gate opens in shift through its test enable.
     - every bench run starts from reset; run ``flush`` restarts after a flush
   * - DR-7
     - Side by side, the two candidate SRAMs need 1,446 um of the north edge, and only 1,107 um were free.
     - serious
     - A north-east column with the two SRAMs facing a shared channel that holds the candidate input register.
     - floorplan stage and the floorplan check in CI
   * - DR-8
     - With every flop scanned, shifting a 0 into a reset synchronizer cleared its whole domain during shift.
     - serious
     - A ``scan_mode`` multiplexer behind each reset synchronizer selects the reset port directly.
     - scan shift simulation through every chain
   * - DR-9
     - Time wraps every 6.55 us, so tracks kept from one spill matched about 1.2% of the next spill's early candidates.
     - serious
     - Bounded gaps within a spill, retiring of entries more than 4096 LSB older than the compared seed or candidate, and a flush that empties windows and store.
     - bench run ``wrap``
   * - DR-10
     - Table writes waited for a cycle without lookups, which never comes under sustained traffic.
     - minor
     - A pending table write raises a one-cycle table stall in which both copies are written.
     - bench run ``table_load``
   * - DR-11
     - Feeding the grid along the whole length of every TopMetal1 pin understated the IR drop.
     - minor
     - The drop analysis feeds the grid only where the chip's TopMetal2 straps will cross the pins.
     - sign-off ``ir`` with the feed points of the integration notes
   * - R-1
     - A flush left a station-1 noise hit later than the last seed in ring 1. The next spill, far away on the wrap, saw it as later than every seed, so seeds were compared without their station-1 hits for about 378 cycles, and the waiting hit kept the window's clock on.
     - serious
     - Once the pipeline has drained, the flush discards every hit left in rings 1 and 3, prefetched ones too, and empties the windows.
     - bench run ``flush``
   * - R-2
     - With one outer hit admitted per cycle and none ahead of its seed, station-1 hits in pairs for every other seed cut the seed rate to two thirds.
     - serious
     - Each window has ``WINDOW_AHEAD`` = 4 entries for hits later than the current seed, and only the ``WINDOW_DEPTH`` newest hits up to the seed take part in the compare.
     - bench run ``noise``
   * - R-3
     - An asynchronously asserted core reset changed the coefficient tables' address and enable pins inside the SRAM's setup and hold window during an access.
     - serious
     - Both resets are asserted and released on clock edges by their synchronizers, so the paths from them to the SRAM pins are timed.
     - bench run ``reset_core``; timing of the reset paths at sign-off
   * - R-4
     - With ``WINDOW_DEPTH`` + 1 entries all compared, 13 coincident station-1 hits let the 13th, oldest one form a triplet that the specified window excludes.
     - minor
     - Only the ``WINDOW_DEPTH`` newest entries that are not later than the seed take part in the compare.
     - bench run ``noise``
