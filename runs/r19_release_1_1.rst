r19: both releases from one make signoff on a clean clone
=========================================================

Run r19 is a clean clone of commit c40b63e whose build started empty, with one
``make signoff`` that built release 1.0, made the release 1.1 ECO on it, ran
both sign-offs and the own checks of both releases. It repeats r18, whose
release 1.0 stages had run at an earlier commit, in one invocation.

.. code-block:: text

   SIGNOFF PASS yildun_btt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS yildun_btt_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff rc=0 in 9703 s

The release 1.1 database is the same as r18's: its DEF is byte for byte r18's,
and ``flow/eco1_nets.py`` gives the same 569 nets. Every sign-off figure that
``--record`` writes equals r18's, so ``runs/signoff.csv`` is unchanged. The own checks passed on both final
layouts with r18's figures: insertion delay 1.512 to 2.054 ns (1.0) and 1.511
to 2.067 ns (1.1), idle power 8.07% and 8.08%, scan shift through every chain,
the feed points and every view read back.

Some stages took longer than in r18, for a reason not looked into: release
1.0's repair rounds 1726, 1556 and 1411 s (r18: 1541, 1165 and 1201 s), the
ECO's change 886 s and its repair round 958 s (r18: 622 and 661 s), on 4
threads (8 for routing). CI ran beside the first 11 minutes of the run.

After r19, ``flow/eco1_route.tcl`` lost the loop that stripped and routed
again the nets the router refused (DRT-1010), since neither ECO stage met one
in r18 or r19. The patch and repair stages were rerun with it by hand on r18's
release 1.0 database (the same scripts and thread counts, outside make), and
the release 1.1 DEF came out byte for byte r18's.
