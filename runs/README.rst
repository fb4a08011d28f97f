Runs
====

Each row is one run of the flow that decided something. Slacks are at the slow
corner in ``func`` mode. Placement figures use ideal clocks. Area is the
standard-cell area without macros. The record of each run is the ``.rst`` file
of its name.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01_trial_place
     - 9388123
     - placement
     - -1.195
     - -109.5
     - not repaired
     - not routed
     - not routed
     - 32,468 at floorplan
     - 460,019 at floorplan, 523,988 placed
   * - r02_place
     - a91d4bc
     - placement
     - +0.077
     - 0.000
     - -0.628 ideal clocks
     - not routed
     - not routed
     - 34,242 placed
     - 606,423 placed
   * - r03_final
     - 47cab18
     - GDS
     - -1.393
     - -28.98
     - -0.013 fast
     - 0
     - 0
     - not counted
     - not counted
   * - r04_grt
     - 2fdf797
     - global route
     - -0.784
     - -63.2
     - +0.057 fast
     - 0
     - not routed
     - 34,953 at floorplan
     - 503,710 at floorplan
   * - r05_eco
     - a91d4bc RTL, flow 4d65b6f
     - GDS of r03 after the ECO
     - -0.703
     - -3.91
     - +0.016 fast
     - 0
     - 0
     - not counted
     - not counted
   * - r06_final
     - 2fdf797 RTL, flow 4d65b6f
     - GDS, views, full sign-off
     - -0.560 flow, -1.234 sign-off
     - -6.17 flow
     - +0.014 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 36,489 final
     - 644,419 final
   * - r07_final
     - a01ff04, clean checkout
     - GDS, views, full sign-off, own checks
     - -0.237 flow, -0.565 sign-off
     - -2.56 flow
     - -0.009 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 37,092 final
     - 649,856 final
   * - r08_eco_twice
     - r07 database, second ECO round
     - ECO (experiment)
     - -0.176 flow, -0.414 sign-off
     - -1.46 flow
     - passes
     - 0
     - not run
     - not counted
     - not counted
   * - r09_skew_chains
     - scripts of 0458d98 with five skew stages
     - GDS, full sign-off (outside the checkout)
     - -0.206 flow, -0.206 sign-off
     - -3.20 flow
     - +0.024 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 37,028 final
     - 649,412 final
   * - r10_dense_place
     - scripts of 0458d98 at density 0.80
     - first ECO round (failed, GRT-0232)
     - -0.569 global route
     - -42.8 global route
     - +0.040 fast, global route
     - 0 at global route
     - not routed to the end
     - not counted
     - not counted
   * - r11_final
     - 0458d98, clean checkout
     - GDS, views, full sign-off, own checks
     - -0.061 flow, -0.061 sign-off
     - -0.24 sign-off
     - +0.020 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 37,007 final
     - 652,324 final
   * - r12_eco_rounds
     - 6f985e2, clean checkout
     - GDS, views, full sign-off (own checks not finished)
     - -0.091 flow, -0.091 sign-off
     - -0.36 sign-off
     - +0.015 sign-off
     - 0
     - 0 (sign-off drc passes)
     - not counted
     - not counted
   * - r13_compare_rewrite
     - 5b0b468, clean checkout
     - GDS, views, full sign-off, own checks
     - +0.025 flow, +0.025 sign-off
     - 0 sign-off
     - +0.040 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 41,644 final
     - 686,861 final
   * - r15_release
     - 7704ee4, clean checkout
     - GDS, views, full sign-off (SIGNOFF PASS), own checks
     - +0.025 flow, +0.025 sign-off
     - 0 sign-off
     - +0.040 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 41,644 final
     - 686,861 final
   * - r16_spill_start
     - release 1.0 RTL with the release 1.1 bench
     - bench only
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
   * - r17_release_1_1
     - faee5f8 for the release 1.0 stages, then caa0a7d; clean clone
     - release 1.0 and the release 1.1 ECO to GDS, views, both sign-offs, own checks
     - +0.025 (1.0), +0.033 (1.1) sign-off
     - 0 sign-off
     - +0.040 (1.0), +0.036 (1.1) sign-off
     - 0
     - 0 (sign-off drc passes)
     - 41,742 final
     - 688,177 final
   * - r18_release_1_1
     - 4f156a0 for the release 1.0 stages, then 94d1962; clean clone
     - release 1.0 and the release 1.1 ECO to GDS, views, both sign-offs, own checks
     - +0.025 (1.0), +0.032 (1.1) sign-off
     - 0 sign-off
     - +0.040 (1.0), +0.040 (1.1) sign-off
     - 0
     - 0 (sign-off drc passes)
     - 41,717 final
     - 687,937 final
   * - r19_release_1_1
     - c40b63e, clean clone, one ``make signoff``
     - release 1.0 and the release 1.1 ECO to GDS, views, both sign-offs, own checks
     - +0.025 (1.0), +0.032 (1.1) sign-off
     - 0 sign-off
     - +0.040 (1.0), +0.040 (1.1) sign-off
     - 0
     - 0 (sign-off drc passes)
     - 41,717 final
     - 687,937 final
   * - r20_limits
     - c148fb7
     - ``make limits`` only, both releases
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
   * - r21_release_1_1
     - bbbe3b7 on the r19 clone, one ``make signoff``, release 1.0 stages kept
     - the release 1.1 ECO with its registers on scan chain 1, views, both sign-offs, own checks
     - +0.025 (1.0), +0.031 (1.1) sign-off
     - 0 sign-off
     - +0.040 (1.0), +0.040 (1.1) sign-off
     - 0
     - 0 (sign-off drc passes)
     - 41,719 final
     - 688,002 final
   * - r22_release_1_1
     - db69f14, clean clone, one ``make signoff``
     - release 1.0 and the release 1.1 ECO to GDS, views, both sign-offs, own checks
     - +0.025 (1.0), +0.031 (1.1) sign-off
     - 0 sign-off
     - +0.040 (1.0), +0.040 (1.1) sign-off
     - 0
     - 0 (sign-off drc passes)
     - 41,719 final
     - 688,002 final
   * - r23_r27_trials (r23)
     - 7ec1ba0, c1052ed, 887c0d7
     - placement, release 2.0 trials
     - -1.258, -0.752, -0.128 placement
     - not kept
     - not kept
     - not routed
     - not routed
     - not counted
     - not counted
   * - r23_r27_trials (r24)
     - 20e6b74
     - global route, then detailed route and the old ECO stage
     - -0.883 global route, -0.799 routed
     - -82.3, -42.2
     - -0.087 routed
     - 0
     - not checked
     - not counted
     - not counted
   * - r23_r27_trials (r25)
     - 62f1ee9
     - global route
     - -0.740 global route
     - -61.6
     - not kept
     - 0
     - not routed
     - not counted
     - not counted
   * - r23_r27_trials (r26)
     - 5e4c250
     - global route
     - -1.039 global route
     - -67.7
     - not kept
     - 0
     - not routed
     - not counted
     - not counted
   * - r23_r27_trials (r27)
     - bc43661
     - detailed route, stopped
     - -1.250 global route
     - -149.8
     - +0.041 global route
     - 0
     - not checked
     - not counted
     - not counted
   * - r31_release_2_0 (r28)
     - fc40e42, clean clone
     - first repair round after routing, stopped by GRT-0232
     - -1.556 routed
     - -63.3
     - -0.111 routed
     - 0 at global route
     - not checked
     - not counted
     - not counted
   * - r31_release_2_0 (r29)
     - 84baddc, clean clone; then with 1202fd2's change
     - first repair round; stopped for r30
     - -0.423 after round 1
     - -14.0
     - +0.010 after round 1
     - 0 at global route
     - 0 after round 1
     - not counted
     - not counted
   * - r31_release_2_0 (r30)
     - 1202fd2, clean clone
     - second repair round, stopped
     - -0.455 after round 2
     - -4.5
     - +0.025 after round 2
     - 0 at global route
     - not checked
     - not counted
     - not counted
   * - r31_release_2_0
     - 8119188, clean clone, one ``make signoff``
     - release 2.0 to GDS, views, sign-off (FAIL), own checks
     - -0.211 sign-off
     - -0.922 sign-off
     - +0.035 sign-off
     - 0 at global route
     - 0 (sign-off drc passes)
     - 51,999 final
     - 830,487 final
   * - r31_release_2_0 (r32)
     - 58a9420
     - global route, trial
     - -0.559 global route
     - -27.0
     - +0.042 global route
     - 0
     - not routed
     - not counted
     - not counted
   * - r33_r31_repeat
     - 8119188, clean clone, ``make signoff`` stopped in repair round 2
     - repair round 1 after routing (r31 repeated, for the clock figures)
     - -0.395 after round 1
     - -6.676
     - +0.022 after round 1
     - 0 at global route
     - 0 routing violations after round 1
     - not counted
     - not counted
   * - r34_r36_port_skew (r34)
     - c5b12ea, clean clone, ``make cts``; the tree rebuilt with 0200ddb's change
     - the tree
     - +0.151 after the tree (rebuilt)
     - 0.000
     - +0.067 after the tree (rebuilt)
     - not routed
     - not routed
     - not counted
     - not counted
   * - r34_r36_port_skew (r35)
     - 0200ddb, clean clone, ``make signoff``
     - global route, stopped by GRT-0183 in its hold repair
     - +0.151 after the tree, -0.564 at global route before repair
     - -28.318 at global route
     - -0.255 (fast) at global route before repair
     - 0 at global route
     - not routed
     - not counted
     - not counted
   * - r34_r36_port_skew (r36)
     - 3470702, clean clone, ``make signoff``
     - global route, stopped by GRT-0172 in antenna repair after GRT-0183
     - as r35
     - as r35
     - as r35
     - 0 at global route
     - not routed
     - not counted
     - not counted
   * - r37_r39_port_skew (r37)
     - 3b9468c, clean clone, ``make signoff``
     - global route's hold repair, stalled; the folder was lost with the machine
     - +0.151 after the tree, -0.566 at global route before repair
     - -28.988 at global route
     - -0.531 (fast) at global route before repair
     - 0 at global route
     - not routed
     - not counted
     - not counted
   * - r37_r39_port_skew (r38)
     - 4e712e7, clean clone, ``make signoff``
     - global route's hold repair, stopped after its 140th iteration
     - +0.151 after the tree, -0.611 at global route before repair
     - -28.660 at global route
     - -0.221 (fast) at global route before repair
     - 0 at global route
     - not routed
     - not counted
     - not counted
   * - r37_r39_port_skew (r39)
     - 10664ae, clean clone, one ``make signoff``
     - GDS, views, full sign-off (FAIL; port skew passes at 0.348 ns), own checks
     - -0.286 sign-off
     - -1.895 sign-off
     - -0.000005 sign-off (fast, one input path)
     - 0 at global route
     - 0 (sign-off drc passes)
     - 51,805 final
     - 828,954 final
