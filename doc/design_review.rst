Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it and had only the requirements and the plan. Each finding below was
shown with a failing case. The plan was fixed as stated, and the fix is part of
the specification (*Yildun-BTT specification*). A second reading of the plan
and the requirements gave the findings R-1 to R-4. Reading the first routed layout
(run r03) and its flow gave the findings P-1 to P-6, which changed the clock
structure and three paths of the RTL. The paths of the full sign-off runs r07
and r09 gave P-7 to P-10, which changed the flow, and those of r11 and r12 gave
P-11, which changed the window's compare logic after the RTL freeze.
Testing the spill start of the released block gave E-1, which release 1.1
fixes by a functional ECO on the routed release 1.0 block. Simulating the
sequences that the mutant proofs of release 1.1 list as their limits gave E-2,
and a pair of inputs that no block can tell apart gave E-3. Release 2.0 fixes
E-2 in the RTL and takes the decision that E-3 asks for. Building it gave E-4,
P-12 and P-13, and its specification was reviewed again (findings V-1 onwards).
A sign-off of commit c5b12ea, release 2.0's flow on the RTL of P-13's fix,
gave P-14, which run r39 closes.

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
   * - P-1
     - The root gates ``u_cg_core`` and ``u_cg_cfg`` had their enables tied high, so they never gated. Each was one of three ``sg13g2_slgcp_1`` stages in series on the way to a register, each a weak driver.
     - serious
     - The root gates are removed. Registers without an enable are clocked from the tree directly.
     - r04: insertion delay 1.41 to 1.93 ns after the tree, against 2.51 to 3.32 ns before
   * - P-2
     - Three gate levels in series made insertion long and put the upper gates' clocks early, which shortened every clock-gating check below them.
     - serious
     - Each unit enable is ANDed into the enables of the unit's bank gates, and every gate hangs on its clock port and is placed at its loads, so a register has at most one gate in its clock path. The unit enable still gates the control registers, which keeps the idle power low.
     - r06: insertion delay 1.51 to 2.08 ns at the slow corner over every sink, idle standard-cell power 8.98% of the workload's (``make idle-power``, extracted, slow corner)
   * - P-3
     - The worst path of r03 (-1.393 ns) was a clock-gating check from ``u_stall.stall_table`` to the enable of ``u_candidates.u_cg_head``, because the one stall register drove gate and read enables across the die.
     - serious
     - Each unit region loads its own copy of the hold signals from the same next values (``btt_stall_copy``, kept apart in synthesis), placed at the centroid of its loads. An assertion checks in every cycle that the copies agree with the stall register.
     - r04: no stall path among the failing paths; ``tests/stall_reach`` fails on an inverted copy
   * - P-4
     - ``u_candidates.head_data[56]`` to ``u_match.compare_in_range[5]`` (-0.967 ns in r03) was a wire from the candidate buffer to the store followed by two subtractions, a multiplexer and a compare.
     - serious
     - The matcher takes the candidate into an arrival register placed beside the store, and tests the range as one difference from the window's low edge, which the arrival register holds. Candidates are compared one cycle later, which the interface's bound of at least 6 cycles after the transfer states.
     - r04: the path is gone from the failing list; bench runs ``workload``, ``wrap`` and ``backpressure``
   * - P-5
     - Neither fixed latency was tested: the seed-to-track latency was given by design only, and nothing held the one-cycle stall reach.
     - serious
     - The ``workload`` run prints ``FIGURE seed_to_track_cycles`` from probe seeds at the ports (7 cycles, limit 10), and assertions in every unit check that no held bank loads and no held SRAM read is issued in the cycle after the stall is set.
     - ``tests/latency`` (a design with four more stages fails with 11) and ``tests/stall_reach`` (nine designs with one hold broken each fail)
   * - P-6
     - The sign-off configuration said that the placed database stood in for the final one, gave no feed points and no crossing entries.
     - minor
     - The configuration reads the final database, the feed points of the chip's TopMetal2 straps and seven ``[[crossing]]`` entries that match the SDC's bound of one core period.
     - sign-off ``crossings`` (9 of 10 items, the tenth the pending row it removed) and ``ir``
   * - P-7
     - The window's valid, coincidence and later bits paths ran through 25 ``rebuffer`` cells in series (2.6 ns), each driving only the next one, left by the placement stage's setup repair.
     - serious
     - Every stage that repairs setup removes ``rebuffer`` cells that stand in series and repairs again without buffering.
     - r09: no such chain after placement, the tree or the ECO; the window's worst path went from -0.33 to -0.15 ns at sign-off
   * - P-8
     - The stall copies sat at their loads, so the stall decision's long logic was followed by a wire across the die, while the copies' outputs had over 3 ns to spare (r07, -0.565 ns).
     - serious
     - The copies sit at the stall decision, whose last gate moves to its critical input, and are clocked late. They are port registers, because ``match_ready`` reaches their next value, so each is held within the port skew limit of 0.5 ns: a copy takes up to two buffers after its leaf only while it stands within 0.28 ns of the mean clock arrival by the tree's estimate (P-14).
     - r09 (five stages): the copies passed, but port skew failed at 0.86 ns. r11 (two stages): no stall copy among the misses, port skew 0.32 ns. r39: see P-14
   * - P-9
     - The flow extracted nominal parasitics and read them into both corners, while the sign-off takes 12% more capacitance at the slow corner and 12% less at the fast one. The flow read -0.237 ns where the sign-off read -0.565 ns, and hold passed in the flow but missed by 9 ps at sign-off.
     - serious
     - The flow scales its extraction to each corner in the same way before every repair and report, and the views carry the scaled SPEF.
     - r09: the flow and the sign-off both read -0.206 ns, hold passes at sign-off
   * - P-10
     - The ungated registers' tree left leaf buffers up to 470 um from the middle of their registers, which gave 160 ps of clock-pin slew at ring 1's write side.
     - minor
     - Each leaf buffer that drives only registers moves to their centroid, with the tree's dummy loads.
     - r09: worst clock-pin slew 111 ps at the typical corner
   * - P-11
     - The window's compare of every entry with the next seed missed setup at sign-off by 0.061 ns (r11) and 0.091 ns (r12). The low-byte difference was compared with the half-width only after the subtraction's carry, and synthesis shared one high-byte subtractor whose carry-in waited for the borrow, so three carry chains ran in series.
     - serious
     - The low byte is compared with each bound in one carry-save sum of hit, inverted seed and inverted bound, and each high-byte difference gets its own flags before the borrow selects between them. A Yosys SAT miter, run once on the change and not kept in CI, proved the new flag functions equal to the old ones for every input.
     - r13: the seed-compare paths hold +0.209 ns at global route (r12: -0.625 ns) and setup passes at sign-off by +0.025 ns; the noise run's edge hits catch a bound bit stuck in one entry
   * - E-1
     - At a spill start stations 1 and 3 delivered while station 2 was quiet, until the oldest waiting hit lay more than 2\ :sup:`15` LSB before the first seed. Its signed difference read as later, so the first seeds of the spill were compared with empty windows and lost their tracks. With station 1 quiet instead, old seeds waited until station-1 hits far after them arrived, which read as stale and were dropped. Release 1.0's specification excluded the case only by an assumption that its operating conditions do not imply.
     - serious
     - With no seed in the block, a ring head four or more blocks of 4096 LSB behind the newest hit of its station (always from 16384 LSB on) is retired without entering the window, and an empty outer ring completes a seed four or more blocks behind the newest seed. A first version compared full 16-bit differences and missed setup by 1.1 ns after repair on the routed block, so the rules compare block numbers and the seed test is registered (*Yildun-BTT specification*, *Spill start*). Made as a functional ECO on the routed release 1.0 block, release 1.1.
     - the ``wrap`` run's five spill-start spills, which fail on release 1.0 (r16) and pass on release 1.1; r18 and r21, in which release 1.1 is signed off
   * - E-2
     - Three sequences within the operating conditions lose tracks on both releases, and in each the conditions relate station 2 to both outer stations before the lost seeds are compared, so the expected triplets are fixed by the inputs. Five close seeds under a long output stall fill the look-ahead, and a hit 40016 LSB after the first seed reads as behind the seed and enters valid behind the four later entries, to be retired at the next seed load, and a candidate for the first particle's track retires that particle's track in the store, which reads as 25536 LSB behind it. The retire of *Spill start* acts whenever no seed is in the block, so it also removes hits that lie ahead of the last seed, which later seeds still need. Where the first seed lies more than 32768 LSB after the first outer hits, the oldest outer hit enters the window as a later entry and the next 16 seeds are compared before their partners enter. The last two also need the distance along one station's hits beyond 2\ :sup:`15` LSB, which no 16-bit difference gives.
     - serious
     - Release 2.0 compares an outer hit with a seed by its whole distance (*Yildun-BTT specification*, *Time alignment*). Each ring counts its station's time wraps at its head and ``btt_align`` at its input, and an offset places stations 1 and 3 among station 2's wraps. A head hit half a wrap or more after the seed waits in its ring, and the head's and every entry's flags come from the whole distance, so no window entry is retired. A stored track is retired only while every track accepted before it is retired or stale. The spill-start retire and the seed test of release 1.1 are gone, since an old hit or seed is now placed by its whole distance.
     - ``make limits``, in CI: all six probes pass on the release 2.0 RTL; the ``wrap`` run's spill-start spills
   * - E-3
     - The operating conditions relate the times of two stations only through hits that reach the block within 64 cycles of each other. Where a spill has no such pair for station 2 and an outer station, the times before the wrap can differ by any multiple of 65536 LSB with the same words at the ports. The probes ``limit_unrelated_near`` and ``limit_unrelated_far`` are one stimulus, with the outer hits meant at the seed's time and 65536 LSB later, so every block with these ports fails one of them. A result that depends on the times before the wrap for every input the conditions allow therefore cannot be specified.
     - serious
     - Decided for release 2.0. The operating conditions stay as they are. The first pair of hits of station 2 and an outer station in a spill sets the offset that places them within half a wrap of each other, every pair transferred within 64 cycles of each other sets it again, and a seed and a hit are compared with the offset in force at the later of their transfers. Where the conditions relate the stations by then, that offset is the true one, so the result is the true-time result; otherwise the first pair places them. The result depends only on the words, their order and their transfer cycles.
     - ``limit_unrelated_near`` and ``limit_unrelated_far`` are kept as one stimulus with one expected result (both pair), and ``make limits`` checks that their folders differ only in ``probe.json``; the ``wrap`` run's spills that place a station a wrap early or late and realign it
   * - E-4
     - The first build of release 2.0 still retired a window entry that a seed found more than 4096 LSB behind, with the offset of that seed's pair. In ``limit_far_ahead`` the first pair places stations 1 and 3 a wrap early, so the first seeds find the second particle's outer hits far behind and retire them. The second particle's seed is transferred with a pair that realigns the stations, and by the true times its outer hits are coincident with it, but they were retired, so it formed no triplet.
     - serious
     - No window entry is retired. At every seed load each entry's flags come from its whole distance to the seed, with the offset of its own or the seed's realignment, so an entry that the old offset placed far behind is coincident again under the new one. Each entry keeps the two low bits of its wrap count and a realignment bit.
     - ``limit_far_ahead``; the ``wrap`` run's spills ``realign_early`` and ``realign_by_hit``
   * - P-12
     - The trial runs r23 to r27 (``runs/r23_r27_trials.rst``) missed setup on the new logic: the alignment unit's wrap count, pair offset, compare and offset load in one cycle (-1.258 ns at placement); ring 3's realignment count through the head's 16-bit wrap adder, the seed completion and the pop into ring 2's count (-0.752 ns); the head's wrap adder into the stall copies once the pop only selected (-0.128 ns); at global route, ring 1's input register into the pair's difference (-0.883 ns), a configuration counter's 32-bit increment as one ripple chain (-0.843 ns), the head's flags against the next seed (-0.712 ns), ring 1's head wrap count through the seed completion into ring 2's wrap-count gate (-0.740 ns), and the pair's offset decrement and compare into the window's realignment gate (-0.566 ns), then, with the whole offset before the pair's register, that register (-1.028 ns, r26).
     - serious
     - The alignment unit registers the ring writes, then the pair's wrap counts and wrap, then its finished offset, so the realignment is one compare. The head's class against the current and the next seed comes from carry-free equalities and the sign of the cycle before, with the head held one cycle after a jump of its wrap count. The rings form their realignment counts with and without the pop, and their wrap-count gates open with the read side. Each counter's upper half steps on a carry from a register.
     - the release 2.0 sign-off run r31
   * - P-13
     - In the release runs r30 and r31 every setup miss left after the repair rounds ran from ring 3's head into its wrap count (``u_station3.head_epoch``): the head's time is compared with the next word's, and the compare is the carry into the 16-bit increment, about 36 cells, with the count's gated clock 0.35 ns before the head's. r31 ended its last round at -0.211 ns there, and at -0.065 ns from ring 1's head wrap count through the window's admission into ring 2's prefetch register.
     - serious
     - Commit 58a9420 forms the increment from the count register alone and selects it by the compare. It does not change the second path.
     - the bench, coverage, mutant draw, mutant proofs and limit probes on 58a9420, and trial r32 at global route (``runs/r31_release_2_0.rst``); r39, the first routed run of 58a9420, has neither path among its 35 setup misses, and misses setup by 0.286 ns elsewhere (README, Status)
   * - P-14
     - The sign-off of commit c5b12ea failed port skew at 0.723 ns (limit 0.5): ``u_hold_match.hold[1]`` took its clock 2.511 ns after the edge against a mean of 1.789 ns. The tree fed the stall copies' chains (P-8) from leaves already 0.18 to 0.28 ns after the mean, and the two-buffer chains took the copies 0.41 to 0.57 ns after it by the tree's estimate (r34); ``hold[1]`` then moved 0.215 ns further through routing and extraction.
     - serious
     - After the tree is legalized, each copy is measured against the mean clock arrival at the slow corner and takes a buffer only while it stays within 0.28 ns of it, which leaves the 0.215 ns that ``hold[1]`` moved; a copy that its leaf alone takes over that stops the stage. Clock nets are routed on Metal3 to Metal5, because on Metal2 the router's detours of the prefetch registers' gated clock left global route's hold repair stalled, and the hold repairs after the tree are bounded by a count of buffers, because the repair could stand on one endpoint and add buffers without end (r35 to r38).
     - r39: every copy on its leaf alone, 0.167 to 0.261 ns after the mean at the tree; sign-off port skew 0.348 ns at the slow corner, on a register that is not a stall copy (``runs/r37_r39_port_skew.rst``)
   * - V-1
     - Station 1 hits at 0 and station 3 at 0 in cycle 0; station 3 steps to 60,000 and meets seed s1 at 60,000 in cycle 760; station 1 steps to 60,000 by cycle 1,600 without meeting station 2. The conditions fix station 1 against station 2 through station 3, but the rule pairs only station 2 with each outer station, so station 1's first pair places it a wrap late and s1 forms no station-1 triplet.
     - serious
     - Not changed: the specification relates two stations only by a direct pair, as decided for E-3, and now says that a relation through the other outer station is not used (*Time alignment*). Pairing every two stations and chaining the offsets is left for a later release.
     - ``limit_chain``, which passes as the specification states
   * - V-2
     - The first draft took the offset in force at the later transfer of a seed and a hit. (a) With station 1 placed a wrap late by its first pair, seed s1 is compared in cycle 1,008 with a0 as a later hit, while the hit a6 that the rule pairs with it arrives in cycle 1,630, after the realignment. (b) With station 1 placed a wrap early, 100 hits pass the window before the seed that realigns it, and the rule paired that seed with hits already pushed out.
     - serious
     - A seed and a hit on one side of the last realignment take that side's offset; across it the seed takes the larger offset for a later hit and the smaller for an earlier one, which keeps the station in time order for every seed. The true-time result is promised where the conditions relate the stations by the earlier of the two transfers, which narrows the E-3 decision. The RTL keeps the old and new offsets and whether the new one is larger.
     - ``limit_realign_late``, ``limit_realign_pushed_out``; the ``wrap`` run's realignment spills
   * - V-3
     - Twelve tracks at s + 40,016 fill the store, and a candidate at s + 20 arrives after them. It finds them all more than 4,096 LSB behind, with no older track live, and retires them, so the next candidate, for the fourth track, finds none.
     - serious
     - Not changed. With 16-bit times a track 40,000 LSB ahead and one 25,536 LSB behind look the same, and the conditions do not relate candidates to hits, so any retire rule has a limit. A rule that retires only while a newer track lies near the candidate fails the ``wrap`` run's retire of old tracks a wrap later instead. The limit is stated in the specification and the interface.
     - ``limit_store_ahead``, which passes as the specification states
   * - V-4
     - Station 1 is quiet while stations 2 and 3 deliver a hit a cycle. The first seed waits for a later station-1 hit, ring 2 fills and the station-2 and station-3 ports are held back: 320 station-2 hits take 2,710 cycles.
     - serious
     - Not changed: a seed must wait for its outer stations wherever they may still deliver its partners. The specification and the interface now state that the rate holds while every outer station keeps delivering. Release 1.1's completion under an old seed depended on whether the ring was empty at the compare, so it was not kept.
     - ``limit_quiet_outer``
   * - V-5
     - The interface document still described the spill-start retire and the seed test of release 1.1 and the 16-bit pairing of unrelated stations.
     - serious
     - The interface rows now give the pairing of *Time alignment*, the rate condition of V-4 and the store limit of V-3.
     - read against the specification
   * - V-6
     - The netlist of release 1.0 starts at 54.98% of the fixed core, and release 2.0 adds the alignment unit, wrap counts and exact entry flags, so it cannot fit the waived bound of 55.0%.
     - serious
     - The outline and the bound stay as fixed. The utilization check fails with its figure, a listed miss (run record of release 2.0).
     - utilization check
   * - V-7
     - The flush and the core reset did not name the alignment state; a pair could otherwise form across two spills.
     - minor
     - Both now clear it (*Flush* step 4, *Resets*), and the RTL clears it with the flush.
     - no test of its own; the bench's spills after a flush and after a core reset run with it cleared
   * - V-8
     - The bookkeeping text did not say that ring 2 and the seed keep one realignment bit for each outer station, put the window's bits among the units that are never held, listed too little of ``btt_align``, and counted 16 steps for any window depth.
     - minor
     - *Window depth*, *Stall* and the units table are corrected.
     - read against the RTL
   * - V-9
     - The text said that the matches never depend on back-pressure, though back-pressure moves the transfer cycles and with them the pairs, did not define the offset in force for the transfer that forms a pair, and did not say that the 16-bit counts roll over.
     - minor
     - *Time alignment* now says all three.
     - text only; ``tests/limits/check.py`` replays the model with the transfer cycles of the run
   * - V-10
     - A track that no candidate finds too old within a wrap can meet a candidate a wrap later.
     - minor
     - Stated as a limit of the retire rule (*Retiring old tracks*).
     - the ``wrap`` run's retire spills
   * - V-11
     - The specification did not say whether release 2.0 is an ECO or a new freeze.
     - minor
     - *RTL freeze* names release 2.0 as a new freeze of the RTL at its release commit.
     - read
