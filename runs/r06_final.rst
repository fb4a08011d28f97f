r06: the frozen RTL to GDS, with the first full sign-off run
============================================================

The RTL of commit 2fdf797 (frozen) was taken from synthesis to GDS and views in
``build/flow`` with the flow of commit 4d65b6f and placement density 0.72, on
4 threads (8 for detailed routing and the ECO). ``make signoff`` then ran
``signoff run signoff/yildun_btt.toml`` in full, both modes and all three
corners, and the project's own checks.

.. image:: r06_final.png

Stage times
-----------

.. code-block:: text

   1_synth 36 s   2_floorplan 2 s   3_scan 0 s   4_pdn 1 s   5_place 140 s
   6_1_cts 100 s   6_2_grt 319 s   6_3_route 1153 s   6_4_eco 1268 s
   6_5_gds 10 s   7_views 47 s   (4 threads; route and ECO on 8)
   signoff run: 15 minutes, 900 s of it in drc

Flow figures
------------

.. code-block:: text

   6_3_route  slow setup WNS -2.722 ns  TNS -24.107 ns   fast hold WNS -0.085 ns
   6_4_eco    slow setup WNS -0.560 ns  TNS  -6.170 ns   fast hold WNS +0.032 ns   0 routing violations
   clock clk: insertion delay min 1.509, max 2.083, mean 1.732 ns; skew at the registers 0.574 ns
   clock cfg_clk: insertion delay min 0.874, max 0.963, mean 0.915 ns; skew at the registers 0.089 ns

Sign-off verdict
----------------

.. code-block:: text

   PASS lock design size placement bench antenna grid crossings parasitics corners macros
        coverage constrained exceptions sdc mutants routing goals
   pass equiv rtl gatesim structure power ir (0.194% on VDD, 0.158% on VSS) drc lvs,
        failed only because their pending rows were still listed
   OPEN slack       setup -1.2343 ns at slow_1p08V_125C, u_candidates.mem_write_addr[1] to
                    u_candidates.u_cg_read, 112 of 9994 endpoints
   OPEN clocks      clock-pin slew 245.28 ps at typ_1p20V_25C (at most 150) on 24 of 4780 pins
   OPEN electrical  10 slew and 12 capacitance pins at the slow corner, SRAM B_DOUT up to 95 fF
                    (at most 64), 171 ports without a buffer
   OPEN record      no runs/signoff.csv row
   hold_slack_ns=0.013645  power_mw=85.403 (typical, workload)  synth_cells=37459

Cause
-----

The worst path starts in the candidate ring's write pointer in the channel
between ``u_cand_hi`` and ``u_cand_lo`` and goes through logic that the placer
put under ``u_cand_lo``, 240 um away through the macro. The router took these
nets around the SRAM, up to 229 fF on a ``nand3_1``, which global routing had
not foreseen (-0.84 ns at global route, -2.72 ns once routed). Signoff reads it
1.23 ns short with the maximum-RC extraction, against 0.56 ns in the flow's
nominal extraction. The same detours and long wires from the SRAM outputs to
their capture registers give the electrical misses, and the port checks want a
buffer at every switching port.

Fix for the next run
--------------------

Placement buffers every port and puts each register that an SRAM output drives
at that pin; the ECO repairs to a 0.75 ns slew limit, so that the detoured nets
get buffers (commit a01ff04).
