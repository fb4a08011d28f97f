r16: the spill-start case on the released RTL
=============================================

The bench of release 1.1 adds five spills to the ``wrap`` run, each started
after a flush with one side quiet. Stations 1 and 3 deliver while station 2
is quiet, until the oldest waiting hit lies 40,000 to 44,000 LSB (spill 1,
first seed just past the wrap) or 52,000 to 58,000 LSB (spill 2, first seed at
29000) before the first seed. In spills 3 and 4 station 1, then station 3, is
quiet while the other two deliver, until the oldest waiting seed lies 44,000
to 48,000 and 36,000 to 40,000 LSB before that station's first hit. In spill 5
the oldest outer hit lies 32,767 LSB before the first seed, just under
2\ :sup:`15`. Each spill then sends seeds and candidates that must form and
match tracks with the hits that are still in time, and the generator checks
that the model forms them.

The run took the release 1.0 RTL (``rtl/``) with the release 1.1 model, cases
and bench, through ``signoff run signoff/yildun_btt.toml --only design,bench``:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 14 s
           fail run/test=wrap: BENCH FAIL, after: expect: 48 entries
   ERROR cycle 8393 command 203: abort: record 1 of 5 not received in 2000 cycles
   summary: 22 records exact, 0 loose, 0 discarded, 1 errors
   BENCH FAIL

The bench stops at the first missing record, in spill 1. Copies of the case
with one spill each (made for this run and not kept) show the rest:

.. list-table::
   :header-rows: 1

   * - spill
     - release 1.0
     - release 1.1
   * - 1, outer hits 40,000 LSB ahead of the seeds, first seed past the wrap
     - ``record 1 of 5 not received in 2000 cycles``
     - pass
   * - 2, outer hits 52,000 LSB ahead, first seed at 29000
     - ``record 1 of 5 not received in 2000 cycles``
     - pass
   * - 3 and 4, seeds 44,000 and 36,000 LSB ahead of the quiet station
     - ``read of 13 gives 00000025, expected 0000002a`` (SEEDS, five seeds stuck), then ``record 1 of 6 not received``
     - pass
   * - 5, outer hits 32,767 LSB ahead
     - pass
     - pass

So release 1.0 loses the first tracks of a spill when one side waits for more
than 2\ :sup:`15` LSB, in both directions, which finding E-1 of the design
review records. The same bench passes all twelve runs (16 of 16 items) on the
release 1.1 RTL, 48 records exact in ``wrap``, both in the first version of the
rules, which compared full 16-bit differences, and in the shipped one, which
compares blocks of 4096 LSB. The cases are the same for both. A model that
retires from two blocks behind instead of four is rejected by the generator
(``the seeds at the edge of the retire span form [0, 1, 1]``), because spill 5
places the first seed's partners 8,220 LSB behind the newest outer hits. With
that check bypassed, the first version's RTL failed ``wrap`` on the SEEDS,
TRIPLETS and TRACKS counters against a model with a span of 8192 LSB
(6 errors); this was not repeated for the shipped rules.

Not run here: coverage, the mutant draw, gate-level simulation and the layout
checks, which the release 1.1 sign-off (r17) runs.
