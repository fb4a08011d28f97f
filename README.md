# Yildun-BTT, release 2.0

Yildun-BTT is the beam-track time-tagger of the kaon beam-line trigger
processor, built as one flat hard macro, `yildun_btt`, on IHP SG13G2 at
140 MHz. It takes timestamped hits from three pixel stations, forms triplets
around each station-2 hit, fits them in two lanes with coefficient tables, and
matches the accepted tracks in time against downstream candidates. The chip
carries four instances.

![Routed layout of release 2.0](runs/r26_final.png)

Release 2.0 compares every outer hit with a seed by its whole distance: each
station counts the wraps of its 16-bit times, an offset places stations 1 and
3 among station 2's wraps, and the specification now says how stations that
the operating conditions do not relate are paired (*Yildun-BTT
specification*, *Time alignment*; design review E-2, E-3 and V-1 to V-11). The
three sequences of release 1.0 and 1.1 that lost tracks within the operating
conditions now give the true-time result, and `make limits`, in CI, passes all
eleven limit probes. The RTL is a new freeze, and the block is implemented
again with the release 1.0 flow at release 1.1's pins and outline, which
sign-off's `[frozen]` check holds against `signoff/yildun_btt_start.def`
(written from the release 1.1 database of run r21 by
`scripts/write_start_def.tcl`). Release 2.0 was built and signed off in run
r26 (`runs/r26_release_2_0.rst`), one `make signoff` on a clean clone of its
release commit with an empty build.

## Release 2.0 (r26, commit 5e4c250)

@@R25_TABLE@@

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

It checks the committed test cases against their generator, runs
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
| `make start-def START_DB=... START_FROM=...` | write the frozen start, `signoff/yildun_btt_start.def`, from a routed database |
| `make ir-map` | the sign-off IR drop of both rails as `build/ir_map.png` |

Build results go to `build/`. Each flow stage is redone when the content of
its inputs changes. The whole `make signoff` takes about 150 minutes on 4
threads (8 for routing and repair), as run r26 did.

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

Release 1.0 was signed off on r15 and again on r17, r18, r19, r21 and r22.
Release 1.1 was signed off on r18 and r19, and in its present form on r21 and
r22. `signoff/pending` holds only the four failing limit probes below, under
keys that no sign-off check uses, and there is no `tool:` row.

Listed misses (failing tests kept in the project, one row each in `signoff/pending`):

- `make limits` fails three of its six probes on both releases, each a
  fault of the block on inputs whose expected triplets the operating
  conditions fix (design review E-2, `tests/limits/README.rst`, run r20). A
  hit more than 2<sup>15</sup> LSB after the first of five close seeds under a
  long output stall enters the window behind them and is retired at the next
  seed load. The retire of the spill start also removes station-1 hits ahead
  of the last seed while station 2 pauses. The first seed more than
  2<sup>15</sup> LSB after the first outer hits leaves the oldest outer hit in
  the window as a later entry, and the next 16 seeds form no triplet. No fix
  is made.
- `limit_unrelated_far` fails on both releases and on any block with these
  ports: it is the same stimulus as `limit_unrelated_near`, with the outer hits
  meant 65536 LSB later, where the operating conditions relate nothing (design
  review E-3). The specification does not yet say how such stations pair. The
  sign-off bench does not run the probes, and CI does not run `make limits`.

Waived, with its reason:

- Starting utilization. The outline was fixed at the RTL freeze from a netlist
  that started at 53.4% of the core. The compare rewrite of release 1.0 added
  5,491 synthesized cells, and the netlist now starts at 54.98%. The outline
  stays fixed, so `make utilization` and `make check-floorplan` print the
  figure as a waived miss up to 55.0% (`floorplan_utilization_waived` in the
  flow settings) and fail above it. The final release 1.1 design uses 62.44%
  of the core and routes without DRC violations.

Weaknesses:

- The spill-start rules decide from arrival, and a fix of E-2 needs each
  ring to count its station's time beyond 16 bits. How those counts are
  aligned between stations depends on the open point E-3.
- The mutant proofs of 94, 19 and 23 rest on a weaker bound than in release
  1.0, which the operating conditions imply except in the three sequences that
  `tests/mutants/README.rst` (in the patched copy) lists under *Limits*, so
  the proofs still rest on an assumption that the conditions do not imply.
- The reference model applies the retire rule only to hits given to it in a
  call without seeds, while the RTL retires whenever no seed is in the block.
  The cases are written so that the two agree. Where the rule changes a
  result within the operating conditions (design review E-2), the two can
  differ, as in `limit_retire_gap`.
- The placed cell count, 41,719 in release 1.1, is a third above the 31,000
  that the requirements expect; registers added by the timing fixes before the
  freeze and the compare rewrite after it account for the difference.
- Setup holds by 31 ps at the slow corner in release 1.1, and by 25 ps
  in release 1.0, on paths into the window and the selector.
- Release 1.0's own repair rounds (`flow/eco.tcl`) extract in the session that
  saves the block, which drops the router's patches, so each round moves the
  wires of some 13,000 nets (`runs/r18_release_1_1.rst`). The release 1.0 flow
  scripts stay as released, so this was not changed there.
- Each detailed route on the released database finds some 270 to 440 spacing
  violations of clock nets against their non-default rule, where the release
  1.0 rounds lost the taper marks, and moves some 200 to 300 nets aside. Of
  the 572 rerouted nets of release 1.1 in r21, 301 were moved aside by the router.
- The equivalence of release 1.0's rewritten compare with the old one was
  proved once with a Yosys SAT miter and is not repeated in CI.
