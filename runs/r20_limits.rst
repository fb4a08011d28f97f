r20: the limit probes with the unrelated-stations pair
======================================================

Run r20 is ``make limits`` at commit c148fb7, on the patched copy of release
1.1 and on release 1.0, with the bench built by Verilator as the sign-off bench
builds it. It added two cases to the probes of E-2. ``limit_unrelated_near``
sends a seed at 20000 and, 100 cycles later, the station-1 and station-3 hits
of its particle at 20000 and a later hit on each. ``limit_unrelated_far`` means
the outer hits 65536 LSB later, which gives the same words. The script checks
that the two case folders differ only in ``probe.json``:

.. code-block:: text

   limits: [1s] limit_unrelated_near and limit_unrelated_far are the same at the ports (10 files)

Both releases give the same matches and records for the two cases, so the far
case fails on both, as it must on any block with these ports:

.. code-block:: text

   seed 0 at 20000 (seed), model differs from expected:
     expected st1 [] st3 []
     model    st1 [85536] st3 [85536]
     rtl      st1 [85536] st3 [85536] (compared in cycle 8634)
     seed related to station 1 never, station 3 never
   matches: at 1 of the 1 seeds where the model differs, the conditions do not relate station 2 to both outer stations, so no block can tell the expected matches from the ports

The check now prints from which cycle the conditions relate station 2 to each
outer station. In the three earlier failing cases they relate them before the
seeds that lose their triplets are compared, so those are faults of the block
(design review E-2). The pair is a gap of the specification (E-3).

.. list-table::
   :header-rows: 1

   * - case
     - release 1.1
     - release 1.0
     - stations related from
   * - ``limit_far_ahead``
     - PASS
     - PASS
     - every seed as expected
   * - ``limit_seed_far_ahead``
     - FAIL, RTL differs from the model at 16 seeds
     - FAIL, as 1.1
     - cycle 9647, first differing seed compared in cycle 9653
   * - ``limit_stall_lookahead``
     - FAIL, RTL differs from the model at 1 seed
     - FAIL, as 1.1
     - cycle 8527, differing seed compared in cycle 9476
   * - ``limit_retire_gap``
     - FAIL, model differs from expected at 7 seeds, RTL from the model at 1
     - FAIL, RTL differs from the model at 5 seeds
     - cycle 8527, first differing seed compared in cycle 9637
   * - ``limit_unrelated_near``
     - PASS
     - PASS
     - every seed as expected
   * - ``limit_unrelated_far``
     - FAIL, model and RTL differ from expected at seed 0
     - FAIL, as 1.1
     - never in the first spill

Every case kept the operating conditions. The run took 55 s on two cores.
Nothing in the layout or the sign-off configurations changed, so no flow or
sign-off ran.
