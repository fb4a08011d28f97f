# Yildun-BTT, release 2.0

Yildun-BTT is the beam-track time-tagger of the kaon beam-line trigger
processor, built as one flat hard macro, `yildun_btt`, on IHP SG13G2 at
140 MHz. It takes timestamped hits from three pixel stations, forms triplets
around each station-2 hit, fits them in two lanes with coefficient tables, and
matches the accepted tracks in time against downstream candidates. The chip
carries four instances.

![Routed layout of the head of main, run r39](runs/r39_final.png)

Release 2.0 compares every outer hit with a seed by its whole distance: each
station counts the wraps of its 16-bit times, an offset places stations 1 and
3 among station 2's wraps, and the specification now says how stations that
the operating conditions do not relate are paired (*Yildun-BTT
specification*, *Time alignment*; design review E-2, E-3 and V-1 to V-11). The
three sequences of release 1.0 and 1.1 that lost tracks within the operating
conditions now give the true-time result, and `make limits`, in CI, passes all
eleven limit probes. The RTL is a new freeze, and the block is implemented
again with the release 1.0 flow at release 1.1's pins and outline, which
sign-off's `[frozen]` check holds against the table
`signoff/yildun_btt_start.txt` of release 1.1's die, rows, macros and pins
(written from the release 1.1 database of run r21 by
`scripts/write_start_def.tcl` and `scripts/start_table.py`), which
`make frozen-start` turns into `build/frozen/yildun_btt_start.def` for it.
Release 2.0 was built in run r31
(`runs/r31_release_2_0.rst`), one `make signoff` on a clean clone of commit
8119188 with an empty build, and is **not signed off**: setup misses by
0.211 ns on ring 3's head wrap count (design review P-13), and the RTL
comparison and two slew limits fail (Release 2.0). The head of `main`, whose
RTL, constraints and flow are those of commit 10664ae, carries the RTL fix for
that path (commit 58a9420) and holds the stall register copies within the
port skew limit (design review P-14). It was built in run r39
(`runs/r37_r39_port_skew.rst`) and is **not signed off** either (Head of
main, Status).

## Head of main (r39, commit 10664ae)

The head of `main` is release 2.0's RTL with the ring-head change of commit
58a9420, built by a flow that measures each stall register copy's clock
against the mean at the tree, routes clock nets on Metal3 to Metal5 and
bounds the hold repairs after the tree by a count of buffers. Run r39 built
it with one `make signoff` on a clean clone of 10664ae with an empty build.
Port skew passes; setup, hold on one input path, the netlist against the RTL
and one clock pin's slew fail, so it is not signed off. The figures are
r39's.

| target | limit | measured (r39) | source |
| --- | --- | --- | --- |
| throughput (`bench_hit_rate`) | 1.0 hit per station per cycle | 1.0 | sign-off `bench`, run `workload` |
| seed to track (`bench_seed_to_track_cycles`) | at most 10 cycles | 8 | sign-off `bench`, run `workload` |
| spill start, realignment, stations a wrap apart | as *Time alignment* gives | pass (the `wrap` run's spills) | sign-off `bench`, `gatesim` |
| the limit probes | every probe passes | pass, 11 of 11 | `make limits`, in CI |
| setup, slow corner, `func` | WNS at least 0 | **miss**: -0.286 ns, 35 of 11,211 endpoints (TNS -1.895 ns), from the window's compare into lane 1's triplet selection, the alignment unit's epoch and ring 2's head into the window's flags | sign-off `slack` |
| setup, slow corner, `shift` at 40 ns | WNS at least 0 | +25.246 ns (worst of setup and recovery) | sign-off `slack` |
| hold, fast corner, both modes | at least 0 | **miss**: -5e-06 ns on one input path (`st2_data[20]`); every register-to-register path holds | sign-off `slack` |
| clock insertion delay, slow corner | at most 2.7 ns | 1.56 to 2.27 ns, skew 0.71 ns (`cfg_clk` 0.98 to 1.06 ns) | `make clock-report` |
| port skew | 3% of the period or 500 ps with macros | pass: 0.348 ns at the slow corner, 0.247 typical, 0.207 fast; no stall copy is the worst | sign-off `clocks` |
| clock-pin slew, typical corner | at most 150 ps | **miss**: 199.68 ps at `u_candidates.prefetch_data[54]`, 2 of 5,381 pins over | sign-off `clocks` |
| slew, capacitance, fanout, port buffers | none over | none over; every port buffered | sign-off `electrical` |
| static IR drop | at most 3% per rail | 0.193% (VSS), 0.251% (VDD) | sign-off `ir` |
| idle standard-cell power | at most 15% of the workload's | 8.70% (5.15 of 59.18 mW, slow corner, extracted; `runs/r39_power_*.txt`) | `make idle-power` |
| DRC, LVS, antennas | none | pass | sign-off `drc`, `lvs`, `antenna` |
| equivalence, netlist against RTL, gate-level bench | pass | equivalence and gate-level bench pass; **miss**: netlist against RTL differs at 414 registers and the SRAMs' write enables behind them, cause not yet found | sign-off `equiv`, `rtl`, `gatesim` |
| pins, pin order, outline of release 1.1 | unchanged | pass: 0 changes | sign-off `frozen` |
| starting utilization | 53.0% +- 1.0 of the fixed core, waived to 55.0% | **miss**: 60.04% | `make utilization`, `make check-floorplan` |
| cells | about 31,000 placed | 51,805 final; 42,159 logic cells, buffers and ties aside | `make utilization`, sign-off `size` |
| coverage | 90% lines and branches | pass: 100% lines, 99.6% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | pass: 26 of 30, control 19 of 20 | sign-off `mutants` |
| hand-off views, scan shift, feed points | read back, every chain | pass: every view read back, the committed feed points match the final grid, a pattern shifts through all eight chains (733, 734, 733, 734, 733, 734, 734 and 246 flops, every register) and fails with a link broken | `make views-check`, `make scan-check-final`, `make power-sources-check` |

## Release 2.0 (r31, commit 8119188)

![Routed layout of release 2.0](runs/r31_final.png)

Release 2.0 was built in run r31 (`runs/r31_release_2_0.rst`), one `make
signoff` on a clean clone of commit 8119188 with an empty build. It is not
signed off: setup, the netlist against the RTL, one clock pin's slew and one
SRAM pin's slew fail. The figures are r31's.

| target | limit | measured (r31) | source |
| --- | --- | --- | --- |
| throughput (`bench_hit_rate`) | 1.0 hit per station per cycle | 1.0 | sign-off `bench`, run `workload` |
| seed to track (`bench_seed_to_track_cycles`) | at most 10 cycles | 8 | sign-off `bench`, run `workload` |
| spill start, realignment, stations a wrap apart | as *Time alignment* gives | pass (the `wrap` run's spills) | sign-off `bench`, `gatesim` |
| the limit probes | every probe passes | pass, 11 of 11 | `make limits`, in CI |
| setup, slow corner, `func` | WNS at least 0 | **miss**: -0.211 ns, 17 of 11,211 endpoints (TNS -0.922 ns), from ring 3's head into its wrap count and from ring 1's head wrap count into ring 2's prefetch register (P-13) | sign-off `slack` |
| setup, slow corner, `shift` at 40 ns | WNS at least 0 | +23.830 ns (worst of setup and recovery) | sign-off `slack` |
| hold, fast corner, both modes | at least 0 | +0.035 ns (fast corner, both modes) | sign-off `slack` |
| clock insertion delay, slow corner | at most 2.7 ns | 1.57 to 2.26 ns, skew 0.69 ns (`cfg_clk` 0.90 to 0.99 ns) | `make clock-report` |
| port skew, clock-pin slew, electrical | as release 1.0 | **miss**: port skew 0.358 ns passes; one clock pin (`u_candidates.prefetch_data[54]`) has 217.9 ps of slew at the typical corner against 150; one SRAM address pin (`u_coef0.u_macro/A_ADDR[4]`) 0.6016 ns against 0.5952 | sign-off `clocks`, `electrical` |
| static IR drop | at most 3% per rail | 0.195% (VSS), 0.198% (VDD) | sign-off `ir` |
| idle standard-cell power | at most 15% of the workload's | 8.73% (5.15 of 58.99 mW, slow corner, extracted; `runs/r31_power_*.txt`) | `make idle-power` |
| DRC, LVS, antennas | none | pass | sign-off `drc`, `lvs`, `antenna` |
| equivalence, netlist against RTL, gate-level bench | pass | equivalence and gate-level bench pass; **miss**: netlist against RTL fails at three register groups with 403 registers unmatched behind them, cause not yet found | sign-off `equiv`, `rtl`, `gatesim` |
| pins, pin order, outline of release 1.1 | unchanged | pass: 0 changes to pins, pin order and outline | sign-off `frozen` |
| starting utilization | 53.0% +- 1.0 of the fixed core, waived to 55.0% | **miss**: 60.22% | `make utilization`, `make check-floorplan` |
| cells | about 31,000 placed | 51,999 placed; 42,417 logic cells, buffers and ties aside | sign-off figures |
| coverage | 90% lines and branches | pass | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | pass: 26 of 30, the 4 survivors proved; control 19 of 20 | sign-off `mutants`, `make mutant-proofs` |
| hand-off views, scan shift, feed points | read back, every chain | pass: every view read back, the committed feed points match the grid, a pattern shifts through all eight chains (733, 734, 733, 734, 733, 734, 734 and 246 flops, every register) and fails with a link broken | `make views-check`, `make scan-check-final`, `make power-sources-check` |


## Release 1.1 (r21 and r22, commit db69f14)

Release 1.1 is a functional ECO on the routed release 1.0 block, made by the
release 1.1 commit's `make signoff` (see Earlier releases). Its listed misses
are the E-2 sequences, which lose tracks on both earlier releases, and the E-3
pair, which it paired by the 16-bit difference; both are fixed or decided in
release 2.0.


| target | limit | measured (r21) | source |
| --- | --- | --- | --- |
| throughput (`bench_hit_rate`) | 1.0 hit per station per cycle | 1.0 | sign-off `bench`, run `workload` |
| seed to track (`bench_seed_to_track_cycles`) | at most 10 cycles | 7 | sign-off `bench`, run `workload` |
| spill start, both sides, across the wrap | tracks as in a spill of their own | pass (five spills in run `wrap`) | sign-off `bench`, `gatesim` |
| the limit sequences of the mutant proofs | tracks as in a spill of their own | **miss** in three of six probes (E-2), and in one that no block can pass (E-3), run r20 | `make limits` |
| setup, slow corner, `func` | WNS at least 0 | +0.031 ns, no endpoint missing | sign-off `slack` |
| setup, slow corner, `shift` at 40 ns | WNS at least 0 | +25.652 ns (recovery +25.352 ns) | sign-off `slack` |
| hold, fast corner, both modes | at least 0 | +0.040 ns | sign-off `slack` |
| clock insertion delay, slow corner | at most 2.7 ns | 1.51 to 2.07 ns, skew 0.56 ns | `make eco1-own-checks` |
| port skew, clock-pin slew, electrical | as release 1.0 | pass | sign-off `clocks`, `electrical` |
| static IR drop | at most 3% per rail | 0.163% (VSS), 0.160% (VDD) | sign-off `ir` |
| idle standard-cell power | at most 15% of the workload's | 8.08% (4.07 of 50.36 mW, slow corner, extracted) | `make eco1-own-checks`, `runs/r21_power_*.txt` |
| DRC, LVS, antennas | none | pass | sign-off `drc`, `lvs`, `antenna` |
| equivalence with the patched RTL's synthesis, netlist against the patched RTL, gate-level bench | pass | pass | sign-off `equiv`, `rtl`, `gatesim` |
| pins, outline, clock tree of release 1.0 | unchanged | unchanged (0 changes; the two new registers join a unit-clock leaf) | sign-off `frozen` |
| ECO size | at most 100 cells added, 10 removed, 800 nets rerouted | 72 cells added, 3 removed, 22 resized, 11 moved, 572 nets rerouted | sign-off `goals`, `runs/r21_eco1_*.txt` |
| mutants | 26 of 30, 14 of 20 control | pass; the 5 survivors proved | sign-off `mutants`, `tests/mutants` in the patched copy |
| hand-off views, scan shift, feed points | read back, every chain | pass; all 4,782 registers on the eight chains | `make eco1-own-checks` |

## Release 1.0 (r15, and again in r17 and r18, commit af13056)

Release 1.0 was signed off in run r15 from a clean checkout of commit 7704ee4
(`runs/r15_release.rst`), and r17 and r18 rebuilt it with the same figures.
Its listed misses are the spill-start case above, which the release 1.0 RTL
fails (`runs/r16_spill_start.rst`) and release 1.1 fixes, and the failing limit
probes of E-2 and E-3, which both releases fail.

| target | limit | measured (r15, r17, r18) | source |
| --- | --- | --- | --- |
| throughput (`bench_hit_rate`) | 1.0 hit per station per cycle | 1.0 | sign-off `bench`, run `workload` |
| seed to track (`bench_seed_to_track_cycles`) | at most 10 cycles | 7 | sign-off `bench`, run `workload` |
| spill start | tracks as in a spill of their own | **miss**: the first seeds lose their tracks (r16) | the release 1.1 bench on the 1.0 RTL |
| the limit sequences of the mutant proofs | tracks as in a spill of their own | **miss** in three of six probes (E-2), and in one that no block can pass (E-3), run r20 | `make limits` |
| setup, slow corner, `func` | WNS at least 0 | +0.025 ns, no endpoint missing | sign-off `slack` |
| setup, slow corner, `shift` at 40 ns | WNS at least 0 | +25.636 ns (recovery +25.349 ns) | sign-off `slack` |
| hold, fast corner, both modes | at least 0 | +0.040 ns | sign-off `slack` |
| clock insertion delay, slow corner | at most 2.7 ns | 1.51 to 2.05 ns, skew 0.54 ns | `make clock-report` |
| port skew, slow corner | 3% of the period or 500 ps with macros | 0.31 ns | sign-off `clocks` |
| clock-pin slew, typical corner | at most 150 ps | 89.9 ps | sign-off `clocks` |
| slew, capacitance, fanout, port buffers | none over | none over; every port buffered | sign-off `electrical` |
| static IR drop | at most 3% per rail | 0.162% (VSS), 0.159% (VDD) | sign-off `ir`, `runs/r15_ir_map.png` |
| idle standard-cell power | at most 15% of the workload's | 8.07% (4.06 of 50.29 mW, slow corner, extracted) | `make idle-power`, `runs/r15_power_*.txt` |
| DRC, LVS, antennas | none | pass | sign-off `drc`, `lvs`, `antenna` |
| equivalence, netlist against RTL, gate-level bench | pass | pass | sign-off `equiv`, `rtl`, `gatesim` |
| clock-domain crossings | every crossing listed and safe | pass, 7 entries | sign-off `crossings` |
| die area | at most 2,095,500 um2 | 1823.52 x 1149.12 um, 2,095,443 um2 | sign-off `goals` |
| starting utilization | 53.0% +- 1.0 of the fixed core | 54.98% (a waived miss, see Status) | `make utilization`, `make check-floorplan` |
| cells | about 31,000 placed | 41,644 final (42,950 synthesized) | `make utilization`, sign-off figures |
| coverage | 90% lines and branches | pass | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | pass; the 5 survivors proved to change no defined output | sign-off `mutants`, `make mutant-proofs` |
| hand-off views | read back | pass | `make views-check` |
| scan shift | every chain | pass on the final layout | `make scan-check-final` |

## Earlier releases

You can build an earlier release from its commit, each with an empty build
folder.

| release | commit | command |
| --- | --- | --- |
| 1.0 | af13056, its release commit | `git checkout af13056 && make signoff` |
| 1.1 | db69f14 | `git checkout db69f14 && make signoff` |

At db69f14, `make signoff` rebuilds release 1.0 and makes the release 1.1 ECO
on its routed block. Run r22 (`runs/r22_release_1_1.rst`) did exactly that from
an empty build.

## What you need

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus Verilog, KLayout (with its Python module in `$PYTHON_EXE`), Python 3,
`patch` and the IHP SG13G2 kit in `$PDK_ROOT`. Only a `signoff` verdict of
SIGNOFF PASS counts as signed off.

## Test command

```
make ci
```

It checks the committed test cases against their generator, writes the
frozen start's DEF from its table (and sees a table with an unknown line
refused), runs
`signoff run signoff/yildun_btt.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation, the stall-reach assertions and the seed-to-track
figure on designs that must fail them, the proofs of the surviving mutants
(and the same proofs on mutants that must fail them) and the eleven limit
probes, takes the flow through placement, runs `signoff run --early` on the
placed database, holds it to the floorplan targets (where it accepts only the
listed starting-utilization miss) and shifts a pattern through every scan
chain. CI (`.ci/run`) calls it.

## Make targets

| target | what it does |
| --- | --- |
| `make cases` | generate the test cases from the model |
| `make bench` | run the bench on the RTL through `signoff` |
| `make limits` | the eleven limit probes against the model replayed with the run's transfer cycles |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement |
| `make eco` | clock tree, global and detailed routing, and three rounds of repair on the extracted routes |
| `make views` | GDS, LEF, slow and fast Liberty, netlist, SPEF and the SDC of each mode |
| `make signoff` | the whole flow, the views, `signoff run --record` and every own check on the final layout |
| `make own-checks` | four-state simulation, clock report, utilization and idle power |
| `make own-checks-bad` | each own check on a bad input, which it must reject |
| `make start-def START_DB=... START_FROM=...` | write the frozen start's table, `signoff/yildun_btt_start.txt`, from a routed database |
| `make frozen-start` | the DEF that sign-off's `[frozen]` check reads, `build/frozen/yildun_btt_start.def`, from that table (`make frozen-start-bad`: a table with an unknown line, which it must refuse) |
| `make ir-map` | the sign-off IR drop of both rails as `build/ir_map.png` |

Build results go to `build/`. Each flow stage is redone when the content of
its inputs changes. The whole `make signoff` takes about 255 minutes on 4
threads (8 for routing and repair), as run r39 did.

## Own checks

`signoff` makes every sign-off check. The project's own scripts cover what it
does not measure: `scripts/xprop_sim.sh` (Icarus, no control output unknown
after reset), `scripts/scan_shift_sim.sh` (a pattern through every chain of
the stitched layout, and with one link broken, which must fail),
`scripts/clock_report.tcl` (insertion delay over every sink of each clock),
`scripts/utilization.tcl`, `scripts/idle_power.sh` (idle against workload
standard-cell power on the final netlist with its parasitics),
`scripts/power_sources.tcl` (the TopMetal2 feed points),
`scripts/check_views.tcl` and `scripts/check_gds.py` (each view read back),
`tests/stall_reach/run.sh`, `tests/latency/run.sh`, `tests/mutants/run.sh`
(Yosys proofs that the mutants surviving the bench change no defined output)
and `tests/limits/run.sh` (sequences at the edge of the operating conditions,
checked against the model with the run's transfer cycles).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | generated test cases, and the inputs of the own checks |
| `sdc/` | constraints for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `signoff/` | sign-off configuration, the locked limits, the frozen start and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |

## Status

The head of `main` (commit 10664ae's RTL, constraints and flow) was built in
run r39 from a clean clone with an empty build (`runs/r37_r39_port_skew.rst`).
Its sign-off verdict is SIGNOFF FAIL, with 25 checks passed, `slack` and
`clocks` failed on the misses below and `rtl` open on its listed miss. The
run read the pending list of its commit, whose rows for the SRAM pin's slew
and for port skew had nothing under them in r39, so `electrical` and one
`clocks` item failed on those rows too, and the hold miss was not listed.
`signoff/pending` now lists r39's failing items only, with their causes,
and has no `tool:` row: `signoff run --only slack,clocks,electrical,rtl` on
r39's layout with it read `electrical` PASS and the other three OPEN. The
head is therefore not signed off. Release 2.0 (r31) is not signed off either
(Release 2.0). Releases 1.0 and 1.1 stay as signed off in runs r15 to r22,
buildable from their commits (Earlier releases).

Listed misses (failing checks kept in the project), as r39 reads them:

- Setup at the slow corner misses by 0.286 ns on 35 endpoints (1.895 ns in
  all). The worst run from the window's `compare_match3[14]` into lane 1's
  `triplet_time1`, through one-drive gates that take 0.33 to 0.57 ns each
  after the third repair round (the second round had read -0.211 ns), then
  from the alignment unit's `write_time` into its `epoch` (-0.150 ns) and from
  ring 2's head into the window's flags (-0.086 ns). r31's misses, ring 3's
  head into its wrap count and ring 1's head wrap count into ring 2's prefetch
  register (design review P-13), are not among them.
- Hold at the fast corner misses by 5e-06 ns on one endpoint in both modes,
  the input `st2_data[20]` into `u_station2.mem_write_data[20]`. Sign-off
  counts the input from a clock arrival of 0.741 ns against the register's
  0.846 ns; the flow's last repair round read +0.027 ns at the fast corner.
- The netlist does not match the RTL in sign-off's `rtl` check: 414 of 5,409
  registers differ, first the three groups that r31 also showed
  (`u_align.write_valid`, `u_cfg.g_counter[5].step`,
  `u_station3.gen_chain.input_written`), and the SRAMs' write enables and
  selects cannot be matched behind them. `equiv` (final against synthesised
  netlist) and `gatesim` (every bench run on both netlists) pass. The cause
  is not yet found.
- Two clock pins, worst `u_candidates.prefetch_data[54]`, have up to 199.68 ps
  of slew at the typical corner (limit 150) after the repair rounds.

- Starting utilization. The outline and pins are release 1.1's, which the chip
  holds, and the netlist starts at 60.04% (r39; 60.22% in r31) of the fixed core, above the waived
  bound of 55.0% (`floorplan_utilization_waived`). `make utilization` and
  `make check-floorplan` fail on it; CI's `check-floorplan-listed` accepts the
  floorplan check's failure only when that is its one failing item. The alignment
  unit, the rings' wrap and realignment counts and the exact window flags add
  about 5% of the core. The bound is not moved; area recovery is a later job.

Weaknesses:

- The decision on E-3 promises the true-time result only where the conditions
  relate station 2 and an outer station no later than the earlier of the
  transfers of a seed and a hit, and not, as first decided, the later: the
  review found pairs that no block with these ports can form under the later
  transfer's offset (V-2, `limit_realign_late`, `limit_realign_pushed_out`).
  Stations related only through the other outer station are placed by their
  own first pair (V-1, `limit_chain`).
- A candidate more than 2<sup>15</sup> LSB behind every stored track, with no
  older track live, retires them all (V-3, `limit_store_ahead`), and a quiet
  outer station holds the other station ports back once ring 2 fills (V-4,
  `limit_quiet_outer`). Both are stated limits of the specification.
- The window proofs of `tests/mutants` cover a realignment, but assume that
  every compared wrap difference lies within 16384 wraps, with either offset.
  The operating conditions imply that only in part: a spill's first pair can
  join two hits that they do not relate, and a later realignment can then move
  the offset further (`tests/mutants/README.rst`, *Limits*). The specification
  states exact distances only within 2<sup>15</sup> wraps.
- The distances are exact while a compared seed and hit lie within 2<sup>15</sup>
  wraps after the offset; the counts roll over beyond that.
- The placed cell count (51,805 in r39) is well above the 31,000 that the
  requirements expect (*Yildun-BTT specification*, *Size*).
- The repair rounds' incremental global route now allows congestion
  (1202fd2), and the detailed router clears it. In r29, r31 and r39 it left
  no violation, but a round can take 40 to 55 minutes (r39).
- The hold repair can stand on one endpoint and add a buffer at every
  iteration without gain (on the global routes of r38 and r39,
  `u_candidates.prefetch_data[74]`, with 5.3 ns of setup to spare). Why was
  not found. The bound on its buffers ends it, and the rounds after routing
  take the hold left: in r39 global route ended at -0.142 ns of hold at the
  fast corner, and the first round at -0.010 ns.
- When a repair round routes again after the router refused wires, the
  global router writes its congestion report into the checkout's root, under
  a file name made of the stage's Tcl text (seen in r39's third round); `git
  status` shows it as untracked.
- The prefetch registers' gated clock has split nets of 8 loads that span
  0.37 to 0.44 pF on the global routes, whose load buffers took up to 0.366 ns
  at the fast corner on Metal3 to Metal5 (r37's tree).
- The equivalence of release 1.0's rewritten compare with the old one was
  proved once with a Yosys SAT miter and is not repeated in CI.
