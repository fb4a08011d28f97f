r22: both releases from an empty build at the r21 design
========================================================

Run r22 is a clean clone of commit db69f14 whose build started empty, with one
``make signoff`` that built release 1.0, made the release 1.1 ECO with its two
registers on scan chain 1, ran both sign-offs and the own checks of both
releases. It repeats r21, which had kept r19's release 1.0 stages, from
nothing. It took 150 minutes on 4 threads (8 for routing).

.. code-block:: text

   SIGNOFF PASS yildun_btt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS yildun_btt_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   scan shift: chains of 647 650 648 647 648 648 648 246 flops, 4782 in all
   real	150m26.458s

The release 1.1 DEF is byte for byte r21's, and ``runs/signoff.csv`` as
written by ``--record`` is unchanged, so every sign-off figure of both releases
equals r21's. The own checks passed on both final layouts with r21's figures:
insertion delay 1.512 to 2.054 ns (1.0) and 1.512 to 2.069 ns (1.1), idle
power 8.07% and 8.08%, scan shift through every chain, the feed points and
every view read back. The layout is r21's, so its picture is
``runs/r21_final.png``.

Stage times: release 1.0's repair rounds 1951, 1381 and 1318 s, the ECO's
change 659 s and its repair round 654 s. CI ran beside the first 15 minutes.
Commits after db69f14 change only the README and the run records.
