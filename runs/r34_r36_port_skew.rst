r34 to r36: the stall copies' port skew
=======================================

A sign-off of commit c5b12ea (the head of ``main`` after release 2.0's run
r31, with the ring-head change 58a9420) failed port skew at the slow corner,
an item that ``signoff/pending`` did not list:

.. code-block:: text

   yildun_btt:clocks:port_skew/func/slow_1p08V_125C/clk: 0.72253 ns (at most 0.5),
       u_hold_match.hold[1]$_DFF_PN0_/CLK at 2.511, mean 1.789; 1 of 324 port registers over

r31, on commit 8119188, had passed the same item at 0.358 ns. The runs below
find the cause and try a change of the tree stage, which met the skew at the
tree but stopped global route, and is reverted. All ran on 4 threads.

r34: c5b12ea to the tree
------------------------

r34 is ``make cts`` on a clean clone of c5b12ea with an empty build. The
stall register copies (``u_hold_*``) are port registers, because
``match_ready`` reaches their next value. Each copy sits at the stall
decision and is clocked through a chain of two ``sg13g2_buf_1`` (design
review P-8). A scratch script (not committed) read each copy's clock arrival
at the slow corner on the tree's database, with wires estimated from
placement:

.. code-block:: text

   u_hold_match.hold[1]  2.383 ns  <- skew_6_1 (903,166) <- skew_6_0 (984,170) <- clkbuf_5_23_0_clk_regs (974,163), 2.064 ns
   u_hold_match.hold[0]  2.337 ns  <- ... <- clkbuf_5_7_0_clk_regs, 2.102 ns
   (the other ten copies 2.23 to 2.34 ns; mean_clock_arrival clk 1.818 ns)

The leaves that feed the chains already came 0.18 to 0.28 ns after the mean,
and the chains took the copies 0.41 to 0.57 ns after it. The two buffers of
``hold[1]``'s chain were legalized 81 um and 31 um apart. Between this
estimate and the sign-off of the same commit ``hold[1]`` moved from 0.507 ns
after the mean (as the tree stage of r34's second build measured it, below)
to 0.723 ns, 0.215 ns more.

The stages from the floorplan on were then rebuilt in r34's folder with the
change of 0200ddb at a budget of 0.3 ns (the settings file is an input of
every stage from the floorplan on). Its first round measured the chains as
c5b12ea built them, 0.39 to 0.51 ns after a mean of 1.841 ns; it took 11 of
the 12 chains off whole, left the copies 0.21 to 0.29 ns after the mean, and
setup after the tree read +0.151 ns.

The change (commit 0200ddb)
---------------------------

After the chains are legalized, the tree stage measures each copy against
``mean_clock_arrival clk`` at the slow corner and takes the last buffer off
every chain whose copy stands more than ``useful_skew_budget`` (0.25 ns)
after the mean, round by round, until each copy is within it or has no chain
left. The budget leaves 0.25 ns for routing, extraction and repair, above the
0.215 ns that ``hold[1]`` moved on c5b12ea.

r35: 0200ddb, stopped at global route
-------------------------------------

r35 is ``make signoff`` on a clean clone of 0200ddb with an empty build. The
tree stage took every chain off:

.. code-block:: text

   round 0: 12 chain buffers taken off
   round 1: 12 chain buffers taken off
   stall copy u_hold_match.hold\[1\]$_DFF_PN0_: 0 buffers, clock 0.214 ns after the mean of 1.841 ns
   (the other copies 0.167 to 0.261 ns after it)
   6_1_cts_timing.rpt   slow setup WNS 0.151 ns, slow hold 0.067 ns, fast hold 0.018 ns

Global route read setup -0.564 ns and hold -0.255 ns (fast) before its
repair. Its hold repair found 232 endpoints. From its 100th round the worst
stood at -0.035 ns on ``u_candidates.prefetch_data[104]``, a direct path from
``u_candidates.capture_data[40]`` (+0.271 ns at the tree), and from about its
140th the total stood at -0.052 ns while it kept adding buffers; after its
200th round the incremental global route stopped:

.. code-block:: text

   [ERROR GRT-0183] Net u_candidates.capture_data\[15\]: heap underflow during 3D maze routing.
   Error: grt.tcl, 56 GRT-0183

The stage and the run ended there, 3,628 s after the start. The copies now
launch about 0.24 ns earlier than with their chains, which is the likely
source of the larger hold repair. Trial r32 of 58a9420 with the chains had
read hold +0.042 ns after the same repair.

Two scratch copies of the global-route stage (not committed) then ran on r35's
tree database. One ended the incremental global route before the hold repair:
the repair stopped on the same net with the same error, so it routes the nets
it changes either way. The other caught the error, legalized the
cells and ended the incremental route: that routed the changed nets without
error, and global route then read:

.. code-block:: text

   slow setup WNS   -0.587 ns  TNS    -27.085 ns
   slow hold  WNS   -0.224 ns  TNS     -0.224 ns
   fast hold  WNS   -0.080 ns  TNS     -0.508 ns

Commit 3470702 put that recovery into the global-route stage and into each
repair round after routing: a GRT-0183 from the hold repair ended the repair,
and any other error still stopped the stage.

r36: 3470702, stopped at global route
-------------------------------------

r36 is ``make signoff`` on a clean clone of 3470702 with an empty build. Its
tree stage printed the same lines as r35's, figure for figure. Global route's
hold repair went as in r35 and stopped on the same net at the same round; the
stage caught the error, legalized the cells and ended the incremental route,
and then antenna repair stopped:

.. code-block:: text

   hold repair ended by the incremental global route: GRT-0183
   [INFO GRT-0012] Found 65 antenna violations.
   [INFO GRT-0302] Inserted 40 jumpers for 38 nets.
   [INFO GRT-0015] Inserted 46 diodes.
   [ERROR GRT-0172] Invalid index for position (193, 99).
   Error: grt.tcl, 72 GRT-0172

The run ended 3,570 s after the start. A third scratch copy of the stage, on
the same tree database, routed every net again with a plain ``global_route``
after catching the error and ending the incremental route; that stopped too,
before its first pass:

.. code-block:: text

   [ERROR GRT-0172] Invalid index for position (196, 95).

The router's state in that session is not sound after GRT-0183, so the
recovery of 3470702 does not serve, and neither run reached detailed routing.
Whether a new session on a database written after the error would route was
not tried.

``runs/r36_cts.png`` is r36's tree database (the same as r35's), drawn by
OpenROAD's ``save_image`` offscreen. The stall copies sit at about
(830 to 935, 150 to 235) um, just above and left of ``u_coef0``'s top left
corner, near the bottom of the die.

Outcome
-------

Commit 08cd846 reverts 3470702 and 0200ddb, so the flow on ``main`` is
c5b12ea's again, whose sign-off reached the port-skew miss above. That item is
now listed in ``signoff/pending`` with c5b12ea's figure (design review P-14).
No run here has taken ``main``'s head through routing or sign-off.

What is open, from these runs: the copies without chains meet the skew at the
tree by 0.24 ns or more, but launch about 0.24 ns earlier, and global route's
hold repair then stalls on ``u_candidates.prefetch_data[104]`` (-0.035 ns from
round 100, a direct path from ``u_candidates.capture_data[40]``) until its
router fails. Why the repair does not mend that
endpoint was not found. Feeding the chains from earlier in the tree, so that
the copies stay late but within the limit, was not tried.

Not run: detailed routing, the repair rounds, the views, sign-off and the own
checks of r35 and r36.
