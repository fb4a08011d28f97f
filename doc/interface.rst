Yildun-BTT interface
====================

This document gives what you see at the ports and registers of ``yildun_btt``,
completely enough to verify the block from it. The words, the track finding
and the fit are defined in the specification (*Yildun-BTT specification*,
sections *Data formats* and *Track finding*).

Ports
-----

All data ports except the configuration port are synchronous to ``clk``. Every
output is driven from a register.

.. list-table:: Ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``st1_valid``, ``st1_data``, ``st1_ready``
     - in, in, out
     - 1, 32, 1
     - ``clk``
     - west, northmost
     - station-1 hits
   * - ``st2_valid``, ``st2_data``, ``st2_ready``
     - in, in, out
     - 1, 32, 1
     - ``clk``
     - west
     - station-2 hits (seeds)
   * - ``st3_valid``, ``st3_data``, ``st3_ready``
     - in, in, out
     - 1, 32, 1
     - ``clk``
     - west, southmost
     - station-3 hits
   * - ``cand_valid``, ``cand_data``, ``cand_ready``
     - in, in, out
     - 1, 64, 1
     - ``clk``
     - north
     - downstream candidates
   * - ``match_valid``, ``match_data``, ``match_ready``
     - out, out, in
     - 1, 96, 1
     - ``clk``
     - east
     - matched records
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - configuration clock, 40 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - configuration reset, active low
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - ``cfg_clk``
     - south
     - configuration request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``cfg_clk``
     - south
     - configuration acknowledge and read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - south
     - scan shift enable and test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - per chain
     - south
     - scan chains 0 to 7; chain 7 runs on ``cfg_clk``

Streams
-------

The station, candidate and match ports are valid/ready streams. A word is
transferred at a rising edge of ``clk`` at which both valid and ready are high.
A source that raises valid keeps it high, with its data unchanged, until the
transfer. ``match_valid`` and ``match_data`` follow this rule as outputs, and
the block accepts any input behaviour, since it samples only at transfers.

``stN_ready`` and ``cand_ready`` are high while the buffer behind the port has
room, and low while the core is in reset, during a flush, and when 252 of the
256 places are taken. With ready high and valid held high, each port accepts
one word per cycle. The station ports keep that rate without a break as long
as no seed has more than two combinations, ``match_ready`` stays high, every
outer station keeps delivering hits later than the seeds, and no outer station
runs more than 248 hits ahead of station 2: in no cycle has it transferred more
than 248 hits later than the seed transferred in that cycle. The hits later
than the seed being compared wait in the station's window, which takes 4 of
them, and in its ring, which lowers ready when it holds 252 words, so at most
255 can wait; a seed is compared 7 cycles after its transfer, which leaves 248
at the transfer, and each cycle that a seed waits longer lowers the figure by
one, as when seeds that waited in ring 2 for a quiet outer station stay there
at the full rate. A seed waits for a later hit of each outer station, so while
one is quiet ring 2 fills and the other station ports are held back
(*Yildun-BTT specification*, *Spill start*).

``match_valid`` is low while the core is in reset. Records leave in the order
of their candidates. A low ``match_ready`` never loses a record, and it stalls
the block (see *Stall* in the specification) from the cycle after it is seen
with a record waiting.

Configuration port
------------------

A transfer starts at a rising edge of ``cfg_clk`` at which ``cfg_req`` is high
and the port is idle, and the port captures ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` at that edge. You must keep ``cfg_req`` high until the port
answers. The port completes the transfer by raising ``cfg_ack`` for exactly one
cycle. For a read, ``cfg_rdata`` carries the value while ``cfg_ack`` is high, and
keeps it until the next read completes or a configuration reset clears it to 0.

After ``cfg_ack`` the port ignores ``cfg_req`` for one cycle, so you can drop
``cfg_req``, or present the next transfer, in the cycle that follows
``cfg_ack``. The table counts from the start edge to the edge at which the
port raises ``cfg_ack``; you therefore see ``cfg_ack`` no earlier than the
second edge after the start.

.. list-table:: Transfer latency, in ``cfg_clk`` cycles from the start edge to the edge at which the port raises ``cfg_ack``
   :header-rows: 1

   * - register
     - latency
   * - configuration-side (ID to TABLE_ADDR, unmapped addresses)
     - 1
   * - core-side (TABLE_DATA and the counters, reads and writes), core running and out of reset
     - at most 12
   * - core-side, core in reset
     - waits until the core has left reset, then as above

Registers
---------

Addresses are word addresses on ``cfg_addr``. Fields that are not listed read
as 0 and ignore writes. Unmapped addresses read as 0 and ignore writes, and
are acknowledged like configuration-side registers.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - side
     - fields
     - reset
   * - 0x00
     - ID
     - R
     - cfg
     - block identifier
     - 0x42545401
   * - 0x01
     - CTRL
     - RW
     - cfg
     - ``[0]`` FLUSH: write 1 to start a flush, reads 1 until it is done; writing 1 while a flush runs, or writing 0, has no effect
     - 0
   * - 0x02
     - STATUS
     - R
     - cfg
     - ``[0]`` CORE_RESET: the core domain is in reset, seen through a synchronizer
     -
   * - 0x03
     - SCRATCH
     - RW
     - cfg
     - ``[31:0]`` free for software
     - 0
   * - 0x04
     - COINC
     - RW
     - cfg
     - ``[7:0]`` T_HALF, ``[15:8]`` COL_HALF, ``[23:16]`` ROW_HALF
     - 0x00101014
   * - 0x05
     - MOMENTUM
     - RW
     - cfg
     - ``[15:0]`` MOM_MIN, ``[31:16]`` MOM_MAX
     - 0xFFFF0000
   * - 0x06
     - ANGLE
     - RW
     - cfg
     - ``[15:0]`` ANGLE_X_MAX, ``[31:16]`` ANGLE_Y_MAX
     - 0xFFFFFFFF
   * - 0x07
     - SPREAD
     - RW
     - cfg
     - ``[15:0]`` SPREAD_MAX
     - 0x0000FFFF
   * - 0x08
     - MATCH
     - RW
     - cfg
     - ``[7:0]`` MATCH_HALF
     - 0x00000014
   * - 0x09
     - TABLE_ADDR
     - RW
     - cfg
     - ``[7:0]`` next table address
     - 0
   * - 0x0A
     - TABLE_DATA
     - W
     - core
     - a write stores the word in both coefficient tables at TABLE_ADDR and then increments TABLE_ADDR (modulo 256); a read returns 0
     -
   * - 0x10 to 0x12
     - HITS1 to HITS3
     - R
     - core
     - hits accepted at each station port
     - 0
   * - 0x13
     - SEEDS
     - R
     - core
     - seeds compared
     - 0
   * - 0x14
     - TRIPLETS
     - R
     - core
     - triplets issued to the lanes
     - 0
   * - 0x15
     - TRACKS
     - R
     - core
     - tracks accepted into the store
     - 0
   * - 0x16
     - CANDIDATES
     - R
     - core
     - candidates accepted at the port
     - 0
   * - 0x17
     - RECORDS
     - R
     - core
     - records delivered at the match port
     - 0
   * - 0x18
     - UNMATCHED
     - R
     - core
     - candidates dropped without a track in range
     - 0
   * - 0x19
     - COMB_STALLS
     - R
     - core
     - cycles with the combination stall cause set
     - 0
   * - 0x1A
     - OUT_STALLS
     - R
     - core
     - cycles with the output stall cause set
     - 0

The counters are 32 bits wide, wrap, and are cleared by the core reset only. A
read returns the count at the cycle in which the core serves it. An event is
counted one cycle after it happens, so a read may miss the events of the cycle
just before it. The coefficient tables have no read-back
path, and their contents are undefined after power-up until you load them.

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - requests
     - outcome
   * - a table write and the lanes' lookups
     - The write takes one stall cycle in which no lookup runs, and both copies are written in it. A lookup issued before that cycle returns the old word and one issued after it the new word. Both lanes always read the same contents.
   * - two tracks accepted in one cycle
     - Lane 0's track counts as the older in the store, and so loses a tie in the matcher.
   * - a candidate and tracks arriving
     - A candidate meets the store as it stands in the cycle of its compare, which comes at least 6 cycles after the candidate's transfer. A track enters the store 6 cycles after its seed's compare when nothing stalls. If no seed is compared and no triplet issued from 64 cycles before the candidate's transfer until its compare, ``match_ready`` stays high meanwhile, and no flush runs, the candidate meets exactly the newest 12 tracks of the seeds compared so far, except those that an earlier candidate retired. A candidate that arrives more than 2\ :sup:`15` LSB behind every stored track, with no older track live, retires them all, although they lie ahead of it. Otherwise a track accepted within that time may or may not be met. In every case a record pairs the candidate with a track that is in range and was accepted in the current spill, each candidate gives at most one record, and records keep the candidates' order.
   * - a flush and traffic
     - The ready outputs fall in the cycle after the flush request reaches the core. Words transferred before that belong to the ending spill and are processed. Station-1 and station-3 hits still in their rings when the pipeline has drained are discarded, because no seed of this spill can pair with them.
   * - hits of stations that reach the block far apart in time
     - An outer hit is paired with a seed by its whole distance, with the station's wrap count and the offset that *Time alignment* in the specification gives. Where the operating conditions relate station 2 and the outer station, through a station-2 hit and an outer hit transferred within 64 cycles of each other, no later than the earlier of the two transfers, the pairing is the true-time one. Otherwise the first pair of hits of the two stations in the spill places them within half a wrap of each other, so the result depends on the transfer cycles. Old hits waiting at a spill start pass through the window without pairing, and a seed waits for a later hit of each outer station.
   * - a configuration access and a core reset
     - Configuration-side registers answer as usual. A core-side access that the core has not yet served when its reset starts is not acknowledged until the reset has ended. One that the core served just before its reset may be acknowledged during it, with the value from before the reset. A table write that meets the start of a core reset may be carried out twice, which leaves the same contents. A counter read served after the reset returns the count since the reset.
   * - a configuration access and a configuration reset
     - A transfer in progress is dropped without ``cfg_ack``, and the port accepts nothing until the reset ends. A core-side access that the core has already seen still completes in the core, so a table write may take effect.
   * - a core reset and traffic
     - The ready outputs and ``match_valid`` go low at the second rising edge of ``clk`` after ``rst_n`` falls, and every word inside the core is lost. They follow the fill levels again from the third rising edge of ``clk`` after ``rst_n`` rises. A valid held high across the reset is accepted only once ready is high again.
   * - a configuration reset and traffic
     - The core keeps running, with the reset values of the configuration registers taking effect at an unspecified cycle. Results are defined again once the next flush has completed.
   * - a configuration write and traffic
     - Except for TABLE_ADDR and TABLE_DATA, write configuration only while the block is idle. A value changed during a spill takes effect at an unspecified cycle.
