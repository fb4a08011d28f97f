Yildun-BTT specification
========================

Yildun-BTT is the beam-track time-tagger of the kaon beam-line trigger
processor. It takes timestamped hits from three hybrid-pixel stations, forms
triplets around each station-2 hit, fits them in two lanes and matches the
accepted tracks in time against candidates from the downstream concentrator.
The chip carries four instances, and each one sees a quarter of the beam in
time-interleaved frames.

The block is one flat hard macro, ``yildun_btt``, on IHP SG13G2. The core clock
``clk`` runs at 140 MHz (7.142 ns) and the configuration clock ``cfg_clk`` at
40 MHz, asynchronous to it. This document is the reference for the RTL, the
reference model (``model/btt_model.py``) and the testbench. The port-level view
is in the interface document (*Yildun-BTT interface*), and the hand-off view in
the integration notes (*Yildun-BTT integration notes*).

Data formats
------------

Times are 16-bit counts of 100 ps, so they wrap every 6.55 us. The
difference of two times modulo 2\ :sup:`16`, taken as a signed 16-bit value and
written ``diff(a, b)`` below, is unique only within 2\ :sup:`15` LSB (3.28 us).
The lanes and the matcher use it. An outer hit is compared with a seed by its
whole distance from the seed, which *Time alignment* defines.

.. list-table:: Words
   :header-rows: 1

   * - word
     - bits
     - fields
   * - hit
     - 32
     - time ``[31:16]``, column ``[15:8]``, row ``[7:0]``, unsigned
   * - candidate
     - 64
     - time ``[63:48]``, passed through ``[47:0]``
   * - track
     - 32
     - track time ``[31:16]``, momentum byte ``[15:8]``, corrected y slope ``[7:0]`` (two's complement, saturated)
   * - coefficient
     - 32
     - momentum ``[31:16]`` unsigned, slope correction ``[15:0]`` two's complement
   * - record
     - 96
     - candidate ``[95:32]``, track ``[31:0]``

Operating conditions
--------------------

The results below hold when the inputs keep to these rules, and the testbench
keeps to them.

* The hits of each station arrive in time order, so ``diff(next, previous) >= 0``.
* Within a spill, two consecutive hits of one station are at most 8000 LSB
  (800 ns) apart, and hits that reach the block within 64 cycles of each other
  lie within 8000 LSB of each other.
* Candidates arrive in time order, and within 8000 LSB of the tracks that they
  are meant to meet.
* A spill ends with a flush (CTRL.FLUSH). The next spill may start at any time
  value, so the time may wrap between spills and within one.
* Configuration registers other than TABLE_ADDR and TABLE_DATA are written only
  while the block is idle, between a completed flush and the next spill.

Track finding
-------------

Time alignment
~~~~~~~~~~~~~~

Each station counts the wraps of its own times from its first hit after a
flush or a core reset: a hit whose time is less than that of the station's
previous hit, both read as unsigned, starts a new wrap. A station steps forward
by at most 8000 LSB, so the wrap count ``w`` and the time ``t`` give every hit
its whole time ``65536 * w + t`` along its station, exactly.

Station 2's whole times are the reference. For station 1 and for station 3,
an offset ``K`` in whole wraps places the station's hits among them, at
``x = 65536 * (w + K) + t``. The offset is set by pairs of hits, one of
station 2 and one of the outer station:

* the first pair of the spill, formed when the second of the two stations
  transfers its first hit, with the other station's newest hit;
* every pair transferred within 64 cycles of each other, formed when a hit
  transfers no more than 64 cycles after the other station's newest hit, or in
  the same cycle as a hit of the other station.

Each pair sets ``K`` so that its two hits lie within half a wrap of each
other, that is, so that ``x`` of the outer hit minus ``x`` of the station-2 hit
equals their ``diff``. A pair that changes ``K`` realigns the station. A hit
is transferred before a realignment when its transfer cycle is earlier than
that of the transfer that formed the pair, and after it otherwise. Only the
last realignment of each outer station counts.

The distance ``d(h, s)`` of an outer hit from a seed is ``x`` of the hit minus
``x`` of the seed. A seed and a hit transferred on the same side of the last
realignment take the offset of that side. When they lie on different sides,
the seed takes the offset that keeps the station's hits in time order for it:

.. list-table:: Offset of a seed and an outer hit
   :header-rows: 1

   * - seed
     - hit
     - offset
   * - before the realignment
     - before it
     - the old offset
   * - after it
     - after it
     - the new offset
   * - before it
     - after it
     - the larger of the two
   * - after it
     - before it
     - the smaller of the two

The result depends only on what the ports show: the words, their order and
their transfer cycles. Back-pressure can shift the transfer cycles, and with
them the pairs that form, so a testbench predicts the result from the observed
transfers.

The operating conditions place two hits transferred within 64 cycles of each
other at most 8000 LSB apart, so every such pair sets the offset that the
stations' true times give, and every later pair sets the same one, since each
station's whole times follow its true times exactly. The offset therefore
changes at most once in a spill, from the first pair's value to the true one.
Where the conditions relate station 2 and an outer station, by such a pair, no
later than the earlier of the transfers of a seed and a hit, both lie after
the last realignment or the first pair was already true, so the distance is
the true distance. Elsewhere the offsets of the table place the stations, and
no block with these ports can do better in every case:

* The limit probes ``limit_unrelated_near`` and ``limit_unrelated_far`` are
  the same at the ports, with the outer hits meant at the seed's time and
  65536 LSB later, and both pair as the first pair places them.
* A seed can be compared before the pair that realigns its station comes, and
  a hit can leave the window before it (``limit_realign_late`` and
  ``limit_realign_pushed_out``), so the offset of the later transfer cannot be
  kept in every case.
* Station 1 and station 3 are not paired with each other. An outer station
  that the conditions relate to station 2 only through the other outer station
  is placed by its own first pair (``limit_chain``).

The block keeps the wrap counts and offsets in 16 bits and takes their
differences modulo 2\ :sup:`16`, so the counts themselves roll over. A
distance is exact while the wrap counts of a compared seed and hit, after the
offset, lie within 2\ :sup:`15` of each other. Within the conditions the
rings' depth keeps this below about 62 wraps, except where a realignment
moves a station by more than the remaining range.

Windows and seeds
~~~~~~~~~~~~~~~~~

Each station-2 hit is a seed, taken in arrival order. Station 1 and station 3
are the outer stations. For a seed ``s`` and an outer station, a hit ``h`` is
*later* than the seed when its distance ``d(h, s)`` from the seed is more than
``T_HALF``.

The outer hits that can pair with seed ``s`` are the ``WINDOW_DEPTH`` newest
hits of that station that are not later than ``s``, counting only hits that
arrived since the last flush. This set depends only on the hit sequences and,
through the offsets, on their transfer cycles, never on back-pressure or
stalls.

An outer hit ``h`` matches seed ``s`` when all of these hold:

* ``-T_HALF <= d(h, s) <= T_HALF``
* ``|col_h - col_s| <= COL_HALF``
* ``|row_h - row_s| <= ROW_HALF``

The absolute differences are taken on the unsigned 8-bit fields. ``T_HALF``,
``COL_HALF`` and ``ROW_HALF`` come from the COINC register.

Triplets and their order
~~~~~~~~~~~~~~~~~~~~~~~~

Let ``M1`` and ``M3`` be the matching station-1 and station-3 hits of a seed,
each oldest first. The seed has ``|M1| * |M3|`` combinations, and each one is a
triplet ``(a, s, b)``. The triplets are taken station-1 entry first, in the
order

.. code-block:: text

   for a in M1 (oldest first):
       for b in M3 (oldest first):
           triplet (a, s, b)

Triplets are issued two per cycle, the first of a pair to lane 0 and the second
to lane 1. A seed with an odd count leaves lane 1 idle in its last cycle, and a
seed with no combination issues nothing. Every triplet of a seed is issued
before any triplet of the next seed.

Fit
~~~

Each lane computes, for the triplet of hits ``h1``, ``h2`` (the seed) and
``h3``, with all arithmetic exact in two's complement:

.. list-table:: Lane arithmetic
   :header-rows: 1

   * - quantity
     - definition
     - range
   * - x slope ``sx``
     - ``col3 - col1``
     - -255 to 255
   * - y slope ``sy``
     - ``row3 - row1``
     - -255 to 255
   * - vertical displacement ``v``
     - ``2 * row2 - row1 - row3``
     - -510 to 510
   * - table index
     - ``clamp(v + 128, 0, 255)``
     - 0 to 255
   * - momentum ``p``
     - ``word[31:16]`` of the lane's table at the index
     - 0 to 65535
   * - correction ``k``
     - ``word[15:0]`` as a signed value
     - -32768 to 32767
   * - corrected y slope ``ay``
     - ``sy + k``
     - 17 bits signed
   * - time offsets ``d1``, ``d3``
     - ``diff(t1, t2)``, ``diff(t3, t2)``
     - 16 bits signed
   * - sum ``q``
     - ``d1 + d3``
     - 17 bits signed
   * - average offset ``avg``
     - ``floor((q * 0x5555 + 0x8000) / 65536)``
     - -21845 to 21845
   * - track time
     - ``(t2 + avg) mod 65536``
     - 16 bits
   * - spread
     - ``max(d1, 0, d3) - min(d1, 0, d3)``
     - 0 to 65535

The average is taken relative to the station-2 time with 1/3 as 0x5555 in
0.16 format, rounded half up, so it stays correct across the time wrap. For
example ``q = 3`` gives ``floor((65535 + 32768) / 65536) = 1``, and ``q = -3``
gives ``floor((-65535 + 32768) / 65536) = -1``.

The track is accepted when all three windows pass:

* momentum: ``MOM_MIN <= p <= MOM_MAX``
* angle: ``|sx| <= ANGLE_X_MAX`` and ``|ay| <= ANGLE_Y_MAX``
* time spread: ``spread <= SPREAD_MAX``

The accepted track word is ``{track_time, p[15:8], sat8(ay)}``, where ``sat8``
clamps to -128 to 127 and keeps the low eight bits.

Both lanes hold identical tables. A lane uses its own copy, so lane 0 and
lane 1 give the same track for the same triplet.

Track store and matcher
~~~~~~~~~~~~~~~~~~~~~~~

The track store keeps the last 12 accepted tracks in the order of acceptance.
Of two tracks accepted in one cycle, lane 0's counts as the older. Each new
track pushes the oldest of the twelve out, whether or not some of them have
been retired.

For a candidate with time ``tc``, a stored track with time ``tt`` is in range
when ``|diff(tt, tc)| <= MATCH_HALF`` (MATCH register). Of the tracks in range,
the one with the smallest ``|diff(tt, tc)|`` is chosen, and of equal distances
the one accepted last. The record is ``{candidate, track}``. A candidate with no
track in range is counted in UNMATCHED and dropped.

A candidate meets the store as it stands in the cycle of its compare. Tracks
keep arriving while a candidate waits in the candidate buffer or between its
compare and its select, so the set of tracks that a candidate meets depends on
when it arrives. The guarantees are stated in the interface document.

Retiring old tracks
~~~~~~~~~~~~~~~~~~~

A stored track is compared with candidates by its 16-bit difference, which
aliases beyond 2\ :sup:`15` LSB. To keep an old track from matching across the
wrap, a track is retired (marked empty) when a candidate is compared with
``diff(t_track, tc) < -4096`` and every track accepted before it is retired
or found too old by the same candidate. A retired track can no longer match
anything, and a track more than 4096 LSB behind the candidate could not have
matched, because ``MATCH_HALF`` is at most 255. Tracks are accepted in seed
order, so a track accepted after one that the candidate finds live lies at
most 340 LSB before it, however far behind its 16-bit difference reads, and it
stays. A flush empties the windows and the track store as well.

The rule has two limits, because the operating conditions do not relate
candidates to hits. A candidate that arrives more than 2\ :sup:`15` LSB
behind every stored track, with no older track live, retires them all,
although they lie ahead of it (``limit_store_ahead``). And an old track is
retired only when a candidate finds it more than 4096 LSB behind, so a track
that no candidate reaches within a wrap can meet a candidate one wrap later,
if the candidates step by more than about 28,000 LSB.

Window entries are never retired. Each entry's flags against a seed come from
its whole distance, so an entry far behind is neither later nor coincident.

Spill start
~~~~~~~~~~~

Nothing orders the first hits of the three stations in a spill. Stations 1
and 3 can deliver while station 2 is quiet, so that their hits wait in the
rings for the first seed, and seeds can wait in ring 2 while station 1 or 3 is
quiet. The rings then fill and apply back-pressure as usual. The waiting side
can lie any number of wraps behind the other. Because outer hits and seeds are
compared by their whole distance, an old hit is neither later nor coincident
for the first seeds and passes through the window, and a waiting seed is
compared once its outer stations show a later hit, or at the flush. Where the
first hits of the two stations are not related by the conditions, the first
pair's offset places them (*Time alignment*).

A seed therefore waits while an outer station is quiet, and once ring 2 is
full station 2 is held back, together with the other outer station once its
ring fills (``limit_quiet_outer``: 320 station-2 hits take 2,710 cycles while
station 1 is quiet for 1,000). The rate of one hit per station and cycle, and
the seed-to-track latency counted from the compare, hold under the conditions
that the interface gives (*Yildun-BTT interface*, *Streams*), which bound how
far an outer station may run ahead of station 2. Release
1.1 compared a seed four blocks of 4096 LSB behind the newest seed without a
quiet station's hits, but whether it applied depended on whether the ring was
empty when the seed was compared, which the ports do not fix, so release 2.0
does not keep it.

Flush
~~~~~

A flush ends a spill. Software sets CTRL.FLUSH, and the block then:

1. drops ``st1_ready``, ``st2_ready``, ``st3_ready`` and ``cand_ready``;
2. compares every remaining seed, taking an outer station as complete once its
   ring is empty;
3. waits until ring 2, the seed and compare stages, the selector, both lanes,
   the candidate buffer and the matcher's candidate stages are empty;
4. in one cycle, discards every hit left in rings 1 and 3 (prefetched ones
   too), empties both windows and the track store, and clears the alignment
   state (the wrap counts, newest times and offsets of ``btt_align``, and the
   rings' wrap and realignment counts), so no pair forms across two spills;
5. clears CTRL.FLUSH, after which the ready outputs follow the fill levels
   again.

Records already in the output buffer are delivered as usual. Step 4 keeps
station-1 and station-3 hits that are later than the last seed from blocking
the next spill, whose times can lie anywhere on the wrap.

Microarchitecture
-----------------

Units
~~~~~

.. list-table:: Modules
   :header-rows: 1

   * - module
     - instances
     - contents
   * - ``btt_ring``
     - 4
     - input register, ring buffer in two-port SRAM, read capture, prefetch and head register; three for the stations (32 bits) and one for the candidates (64 bits over two SRAMs); the station rings also count the wraps along the head and the words transferred before the last realignment
   * - ``btt_align``
     - 1
     - wrap count, newest time and age of the newest transfer of each station at the ring inputs, the old and new offsets of stations 1 and 3 to station 2, whether each offset is set and whether the last realignment raised it, the realignment pulses
   * - ``btt_window``
     - 1
     - station-1 and station-3 windows, seed register, coincidence compare, combination test, compare register
   * - ``btt_select``
     - 1
     - triplet order, two issues per cycle, the combination-stall request
   * - ``btt_lane``
     - 2
     - slopes, table index, lookup in the lane's coefficient table, time average, windows, accepted track
   * - ``btt_match``
     - 1
     - track store, candidate compare and select, output buffer
   * - ``btt_stall``
     - 1
     - the three stall-cause registers and the hold signals
   * - ``btt_cfg``
     - 1
     - register file and port on ``cfg_clk``, crossings to ``clk``, table writes, flush control, counters
   * - ``btt_sram_2p``, ``btt_sram_1p``
     - 5, 2
     - SRAM wrappers: ``u_ring1`` to ``u_ring3``, ``u_cand_lo``, ``u_cand_hi``; ``u_coef0``, ``u_coef1``
   * - ``btt_clock_gate``
     - many
     - ``sg13g2_slgcp_1`` with its test enable on ``scan_en``
   * - ``btt_sync``, ``btt_reset_sync``
     - several, 2
     - two-flop synchronizer; reset synchronizer with the scan bypass

Window depth
~~~~~~~~~~~~

``WINDOW_DEPTH`` (``D``, 8 to 16, 12 as built) sets how many outer hits a seed
can pair with. Each window holds ``N = D + A + 1`` entries, where
``A = WINDOW_AHEAD = 4``:

* ``D`` entries for the hits that the seed can pair with;
* up to ``A`` entries of hits later than the current seed, so that an outer
  station can deliver two hits for one seed and none for the next without
  losing a cycle;
* one entry so that the hit overwritten while the selector works on the
  previous seed is never one that the selector still needs.

Each window is a shift register, position 0 newest. An outer hit moves from
its ring's head into its window, at most one per cycle, when all of these hold:
the seed register is full, the upstream hold is low, and either the hit is not
later than the seed, or fewer than ``A`` valid entries are later than the seed
and the hit lies less than half a wrap (32768 LSB) after it. A hit further
ahead waits in its ring, so every later entry lies within half a wrap of each
seed that it meets. With ``later[i]`` the later flag of position ``i``, which
is 0 for an empty entry, only the ``D`` newest entries that are not later take
part in the compare, which reduces to

.. code-block:: text

   eligible[i] = valid[i] and not later[i] and (i < D or later[i - D])

so an entry beyond them, including the spare one, never matches.

The head hit and every entry get their flags from their whole distance to the
seed. The rings count the wraps of the words that leave their heads, so the
head's wrap count comes with it, and the seed register keeps the count of its
seed. An entry keeps the two low bits of its wrap count, because the entries
are consecutive hits of one station, at most ``D + A`` steps of 8000 LSB apart
(fewer than three wraps for ``D`` up to 16), and its lag behind the newest
entry gives the rest. Each station ring counts the words it holds that came
before the last realignment of each outer station (ring 2 keeps one count for
station 1 and one for station 3), and the window and the seed register keep a
bit for each entry and for the seed, cleared at a realignment. The window then
takes the offset that *Time alignment* gives.

The head's class against the seed in the register is formed without a carry
chain, because it decides the seed's completion. Its equality with -1, 0 and
+1 wraps is tested directly, and its sign comes from the cycle before, which
is exact because the head's and the seed's wrap counts move by at most one a
cycle. In the cycle after an offset is set or changed, and after the first
seed of a spill loads, the count can jump, so the head is neither admitted nor
taken as complete in that cycle. This delays the seed by one cycle and
changes no result.

A seed is compared in the first cycle in which both outer stations are
complete. An outer station is complete when its window holds a hit later than
the seed, when its head hit is later than the seed, or when a flush is running
and its ring is empty. The first condition matters for a sparse station whose
later hit has already moved into the window as a look-ahead entry, leaving
its ring empty.

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which a seed is compared. Without stalls its track
reaches the matcher in cycle 6. A seed that finds its station-1 and station-3
partners still at their ring heads spends its first cycle in the seed register
taking them into the windows, because an outer hit moves in only while the
seed register is full, and is compared in its second cycle. From the seed
register to the matcher therefore takes 7 cycles, or 6 when the partners are
already in the windows. The first seed of a spill, and a seed in the register
when an offset is set or changed, wait one cycle more (*Window depth*), so the
longest is 8 cycles, within the limit of 10. The ``workload`` run measures it
at the ports (``FIGURE seed_to_track_cycles``) with probe seeds after the
measured window, taking 6 cycles from a station-2 transfer to the seed register
and 6 cycles from a candidate transfer to its compare, both with empty rings.

.. list-table:: Seed to track
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - before 0
     - ``btt_window``
     - the seed register loads ring 2's head, the time flags (later, coincident) of every window entry against it are registered from the entries' whole distances; a hit that enters the window later gets its flags as it enters
   * - 0
     - ``btt_window``
     - position compare of the window entries against the seed, combination test; the compare register loads
   * - 1
     - ``btt_select``
     - first pair chosen and read from the windows; the lane input registers load
   * - 2
     - ``btt_lane``
     - slopes, offsets and sum registered; table index presented to the SRAM
   * - 3
     - ``btt_lane``
     - table read; product ``q * 0x5555``, spread and the data pins' register
   * - 4
     - ``btt_lane``
     - correction, track time, window tests
   * - 5
     - ``btt_lane``
     - accepted track registered, written into the track store at the end of the cycle
   * - 6
     - ``btt_match``
     - the track is in the store for the candidate compare

The compare register stores the match masks aligned to the window positions
as they stand after the cycle-0 update. The selector therefore reads the window
at the masks' positions directly, and the shift of at most one position is
covered by the spare entry.

On the candidate side, a candidate goes from its ring head to an arrival
register beside the track store, and from there to the compare stage (distance
to every stored track, range test, retiring, a copy of the store) and then to the select stage (nearest track, record), and from there
into a two-entry output buffer that drives ``match_valid`` and ``match_data``.
The compare stage copies the twelve tracks, so the select stage carries the
chosen track's data forward and never a slot index.

Stall
~~~~~

One stall register keeps a bit for each cause. Each is computed in one cycle
and holds the block in the next. Each unit region (each ring, the window, the
selector, each lane and the matcher) has its own copy of the hold signals that
it uses, loaded from the same next values as the stall register, so that each
copy drives only its own unit. The copies sit beside the stall decision and
take their clock late, so that the decision's long logic gains time and the
wire to each unit runs after the copy, where over 2 ns are spare. The copies
are port registers, so each stays within the port skew limit of 0.5 ns: the
tree stage gives a copy up to two buffers after its leaf only while it stands
within 0.28 ns of the mean clock arrival by the tree's estimate. In run r39
the leaves alone brought the copies 0.167 to 0.261 ns after the mean, and no
copy took a buffer. An
assertion checks in every cycle that every
copy agrees with the stall register, and assertions in every unit check that
in a cycle with the unit's hold set no register bank that the hold covers is
loaded and no SRAM read is issued.

.. list-table:: Stall causes
   :header-rows: 1

   * - cause
     - set for the next cycle when
     - holds
   * - combination
     - the seed entering the compare register has more than two combinations, or the selector will still have more than two triplets left after this cycle
     - the upstream side: ring reads, windows, seed register, compare register, candidate ring reads and the matcher's candidate stages
   * - output
     - after this cycle the output buffer would hold at least one record (at most one free entry) and ``match_ready`` is low
     - everything: the upstream side, the selector's progress, both lanes and their table reads, track-store writes and the output push
   * - table
     - a table write from the configuration port is pending and was not done in this cycle
     - everything, as for the output cause; both table copies are written in the stalled cycle

During a combination stall alone the selector, the lanes and the track-store
writes keep running, or the extra triplets and the tracks already in the
lanes would be lost. An output stall holds the selector too, so a pair is never
issued into lanes that hold. Ring and candidate-buffer writes are never held,
and the input ports apply back-pressure only from the buffers' fill levels.
The alignment unit and the rings' realignment counts follow the transfers, so
they are never held either. At a realignment the window and the seed register
clear their realignment bits also in a held cycle, since every word in them
came before it.

A stalled SRAM read is not issued, because the clock of its read port is
held (a ring's read enable pin may stay high meanwhile). The register at the
SRAM's data pins is held too, and loads the SRAM output in the next unstalled cycle. The SRAM keeps its output because no
other read has reached that port meanwhile. A table write may reach the port
in between, and a write without a read leaves the output unchanged.

The stall register copies drive the enables of the stage clock gates and the
SRAM read-port clock gates, not thousands of flop enables. The
combination test that sets it is computed from the compare in the same cycle,
so the path from the window entries through the compare to the stall register
is the first candidate for a critical path.

Rings
~~~~~

A ring holds up to 256 words in its two-port SRAM, written on port A from the
input register and read on port B into a register at the data pins. The head
register, two prefetch registers and the register at the data pins give four
places. A read is issued whenever fewer words are in flight and in these places
than there are places, whether or not the consumer takes the head in the same
cycle, so the read address and enable depend on registers alone. The ring shows
its head in every cycle and can give up one word per cycle. A word is read no
earlier than the cycle after it was written, so the two ports never meet on one
address.

``stN_ready`` and ``cand_ready`` are registered. Each is low when 252 or more
words are held, counting the input register and the prefetched words, during a
flush, and while the core is in reset.

Configuration
~~~~~~~~~~~~~

The register file sits on ``cfg_clk``. The window registers reach the core as
static signals, since they are written only while the block is idle. Counter
reads and table writes go to the core through a four-phase handshake with
two-flop synchronizers in both directions, and their data through holding
registers that stay stable while the handshake runs. The flush request and its
completion use a four-phase handshake of their own. The register map is in the
interface document.

Resets
~~~~~~

``rst_n`` and ``cfg_rst_n`` are active low. Each is synchronized to its clock
for both assertion and release, two cycles each way, so an internal reset
never changes a register, and never reaches an SRAM pin, between clock edges.
Both clocks must therefore run while their reset is asserted.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - ``rst_n``
     - rings with their wrap and realignment counts, alignment unit, windows, seed, compare and selector state, lanes, track store, candidate buffer, output buffer, stall register, counters
     - the configuration registers, the table contents, a pending configuration transfer (completed once the core leaves reset)
   * - ``cfg_rst_n``
     - configuration registers to their reset values, TABLE_ADDR, CTRL.FLUSH, ``cfg_rdata`` (to 0), a transfer in progress (it is dropped without ``cfg_ack``)
     - all core state; the core keeps running with the reset values of the configuration

No port accepts a transfer while the logic behind it is in reset. The station
and candidate ready outputs and ``match_valid`` are low while the core is in
reset. ``cfg_ack`` is low while the configuration domain is in reset, and an
access to a core-side register (TABLE_DATA, the counters) is not acknowledged
until the core has left reset.

Clocks, gating and scan
-----------------------

``clk`` enters at the middle of the south edge. Every clock gate hangs
directly on its clock port, so a register has at most one gate in its clock
path. Each unit has a unit enable, which is high when the unit holds valid data
or valid data waits at its input (the upstream stage's registered valid), so a
unit wakes for the first hit after reset or a flush. The unit enable gates the
unit's control registers, and it is also ANDed into the enable of every bank
gate of the unit, so a bank loads only when both its own load and its unit
enable are high. Registers without an enable (the ring input side, the stall
register and its copies, the synchronizers, the counters' event registers and
the flush logic) are clocked from the tree directly. In an idle block only
these keep a running clock.

The SRAM clock pins are on gated clocks of their own units, and are balanced
with their capture registers. Insertion delay stays within 2.7 ns at the slow
corner with the gates in the path, and leaves have at most eight loads.

Every register is scanned. Chains 0 to 6 run on ``clk`` and chain 7 on
``cfg_clk``, and no chain mixes clocks or ends on the first stage of a
synchronizer. In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1, every
clock gate is open through its test enable, and both clocks run at 40 ns. In
``func`` mode both are 0. Behind each reset synchronizer a ``scan_mode``
multiplexer selects the reset port directly, so that the synchronizer flops can
sit on a chain without clearing their domain during shift, and the tester holds
both reset ports inactive in ``shift``. The scan ports are declared in the RTL,
with ``scan_out`` tied low until the flow stitches the chains.

Floorplan
---------

The outline is a landscape rectangle of about 1.6:1, with the data flowing from
west to east. The seven SRAMs take 580,310 um\ :sup:`2` (five two-port macros of
702.83 x 136.97 um and two single-port macros of 416.64 x 118.78 um). The core
was sized from 53% starting utilization of the first full-size netlist,
counting the macros and the synthesized standard cells, and the outline is now
fixed: a die of 1823.52 x 1149.12 um (2,095,443 um\ :sup:`2`) with a core of
1803.36 x 1126.44 um, inset by 10.08 um at the sides and 11.34 um at the top
and bottom, whole sites and rows. The netlist of the frozen RTL started at
53.4% of that core. The window compare was rewritten after the freeze to meet
setup (design review P-11), and its netlist starts at 54.98%. The outline
stays as fixed at the freeze, and the utilization and floorplan checks report
that figure as a waived miss up to 55.0%. Release 2.0 keeps the outline and
the pins of release 1.1, which the chip holds, and its netlist starts at
60.22% (run r31), so both checks fail on the starting utilization, a listed
miss; the bound is not moved.

.. list-table:: Regions
   :header-rows: 1

   * - region
     - contents
   * - west column, from the top
     - ``u_ring1`` (pins down) and ``u_ring2`` (flipped, pins up) sharing one channel with the station-1 and station-2 input logic, then ``u_ring3`` (pins down) over its own channel with the station-3 logic
   * - north-east column
     - ``u_cand_hi`` on the north edge (pins down) and ``u_cand_lo`` (flipped, pins up), sharing a channel that holds the candidate input register; the candidate pins on the north edge just west of this column
   * - centre
     - windows, seed, compare and selector, kept compact because the seed goes to every window entry
   * - east, under the candidate column
     - matcher, track store and output buffer, facing the ``match_*`` pins
   * - south, centre to east
     - ``u_coef0`` and ``u_coef1`` flipped (pins up), each under its lane
   * - south-west, under the ring column
     - configuration registers and crossings, facing the ``cfg_*`` and ``scan_*`` pins

All pins of each SRAM lie on one long edge, so every macro faces its logic.
Channels between facing macros are at least 100 um wide, and every macro has a
20 um halo. Each ring head and the matcher's arrival register sits at the
centroid of its loads, the stall register copies sit at the stall decision, and
each register that an SRAM output drives sits at that pin, just outside the
halo.

Power grid
----------

Standard cells get Metal1 followpin rails. Metal5 carries horizontal straps and
TopMetal1 vertical straps, which are the block's supply pins. Metal5 straps
cross every SRAM's Metal4 supply pins, and ``VDDARRAY`` joins ``VDD``. Nothing is
drawn on TopMetal2, which belongs to the chip. Signals use Metal1 to Metal5.
The static IR drop must stay within 3% of the supply on each rail. Because the
block is the only level, the whole 3% is its own. The drop analysis feeds the
grid only where the chip's TopMetal2 straps will cross the TopMetal1 pins, at
the pitch given in the integration notes.

Budgets
-------

.. list-table:: Timing budgets at the slow corner
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - register to register
     - 6.94 ns
     - 7.142 ns less 0.2 ns setup uncertainty, with 5% derates on cells and nets
   * - SRAM read to its capture register
     - about 1.2 ns for wire and skew
     - 5.32 ns clock-to-output of the two-port macro (5.19 ns single-port) times 1.05, plus setup, from 6.94 ns
   * - station input to the first register
     - 4.04 ns
     - 7.142 ns less the 2.9 ns input delay and 0.2 ns uncertainty
   * - candidate input to the first register
     - 3.34 ns
     - 7.142 ns less 3.6 ns and 0.2 ns, so the candidate input register sits at the north pins
   * - register to output pin
     - 3.74 ns
     - 7.142 ns less the 3.2 ns output delay and 0.2 ns uncertainty
   * - ``match_ready`` to the stall and buffer registers
     - 3.74 ns
     - 7.142 ns less 3.2 ns and 0.2 ns
   * - configuration port
     - 14.8 ns
     - 25 ns less 10 ns and 0.2 ns
   * - clock insertion delay
     - 2.7 ns at most
     - to balance with the other three instances

Idle standard-cell power must be at most 15% of the sustained workload's.
Idle means out of spill, with the hit and candidate ports quiet and both
clocks running.

Size
----

The plan put the block at about 31,000 placed cells. The first full-size
synthesis (run r01) gave 34,578 cells, of which 7,265 were buffers that the
floorplan removes, so about 27,300 cells of logic and, with shared tie cells,
about 30,400 placed. The timing fixes before the RTL freeze added about 3,200
synthesized cells (run r02, 34,242 placed), and the window compare rewrite of
design review P-11 added 5,491 more (run r13, 41,644 cells in the final
layout). The functional ECO of release 1.1 ended at 41,719 (run r21). The
alignment unit, the wrap counts and the exact entry flags of release 2.0, and
the tighter repair after the tree, took it to 51,999 placed cells (42,417
logic cells without buffers and ties) in run r31, with 5,381 registers against
4,782 in release 1.1.

RTL freeze
----------

The RTL was frozen at commit 2fdf797 for release 1.0, and release 1.1 changed
it only as a functional ECO. Release 2.0 is a new freeze, at commit bc43661,
whose ``rtl/`` the release commit 8119188 carries unchanged. It changes the
rings, the windows, the track store and the counters, and adds the alignment
unit (design review E-2, E-3, P-12 and V-1 to V-11). A
later change to ``rtl/`` needs a reason from a report, a review or a failing
test, named in its commit message, and the bench, coverage and mutants are run
again on it. Commit 58a9420 is such a change: it forms each ring's head
wrap count from an increment that the wrap compare only selects, for setup
(design review P-13), with the same function.
