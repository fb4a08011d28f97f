# Yildun-BTT

Yildun-BTT is the beam-track time-tagger of the kaon beam-line trigger
processor, built as one flat hard macro, `yildun_btt`, on IHP SG13G2 at
140 MHz. It takes timestamped hits from three pixel stations, forms triplets
around each station-2 hit, fits them in two lanes with coefficient tables, and
matches the accepted tracks in time against downstream candidates. The chip
carries four instances.

![Routed layout](runs/r06_final.png)

The design is not signed off. The table gives the full `make signoff` run r06
on the frozen RTL (commit 2fdf797, flow of commit 4d65b6f); its record is
`runs/r06_final.rst`. The RTL is frozen at commit 2fdf797.

| target | limit | measured (r06) | source |
| --- | --- | --- | --- |
| throughput (`bench_hit_rate`) | 1.0 hit per station per cycle | 1.0 | sign-off `bench`, run `workload` |
| seed to track (`bench_seed_to_track_cycles`) | at most 10 cycles | 7 | sign-off `bench`, run `workload` |
| setup, slow corner, `func` | WNS at least 0 | -1.234 ns, 112 of 9994 endpoints (open) | sign-off `slack` |
| hold, fast corner, both modes | at least 0 | +0.014 ns | sign-off `slack` |
| clock insertion delay, slow corner | at most 2.7 ns | 1.51 to 2.08 ns, skew 0.57 ns | `make clock-report` |
| clock-pin slew, typical corner | at most 150 ps | 245 ps on 24 of 4780 pins (open) | sign-off `clocks` |
| slew, capacitance, port buffers | none over | 10 slew, 12 capacitance, 171 ports unbuffered (open) | sign-off `electrical` |
| static IR drop | at most 3% per rail | 0.19% (VDD), 0.16% (VSS) | sign-off `ir` |
| idle standard-cell power | at most 15% of the workload's | 8.98% (4.24 of 47.25 mW, slow corner, extracted) | `make idle-power` |
| DRC, LVS, antennas | none | pass | sign-off `drc`, `lvs`, `antenna` |
| equivalence, netlist against RTL, gate-level bench | pass | pass | sign-off `equiv`, `rtl`, `gatesim` |
| clock-domain crossings | every crossing listed and safe | pass, 7 entries | sign-off `crossings` |
| die area | at most 2,095,500 um2 | 1823.52 x 1149.12 um, 2,095,443 um2 | sign-off `goals` |
| cells | about 31,000 placed | 36,489 final (34,953 synthesized) | `make utilization` |
| coverage | 90% lines and branches | pass | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | pass, 3 survivors (see Status) | sign-off `mutants` |

## What you need

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus Verilog, KLayout (with its Python module in `$PYTHON_EXE`), Python 3 and
the IHP SG13G2 kit in `$PDK_ROOT`. Only a `signoff` verdict of SIGNOFF PASS
counts as signed off.

## Test command

```
make ci
```

It checks the committed test cases against their generator, runs
`signoff run signoff/yildun_btt.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation, the stall-reach assertions and the seed-to-track
figure on designs that must fail them, takes the flow through placement, runs
`signoff run --early` on the placed database, holds it to the floorplan
targets and shifts a pattern through every scan chain. CI (`.ci/run`) calls it.

## Make targets

| target | what it does |
| --- | --- |
| `make cases` | generate the test cases from the model |
| `make bench` | run the bench on the RTL through `signoff` |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement |
| `make eco` | clock tree, global and detailed routing, and the repair on the extracted routes |
| `make views` | GDS, LEF, slow and fast Liberty, netlist, SPEF and the SDC of each mode |
| `make signoff` | the whole flow, the views, `signoff run --record` and the own checks |
| `make own-checks` | four-state simulation, clock report, utilization and idle power |
| `make own-checks-bad` | each own check on a bad input, which it must reject |

Build results go to `build/`. Each flow stage is redone when the content of
its inputs changes. Stage times of a full run are in `runs/r06_final.rst`:
about 50 minutes to GDS on 4 threads (8 for routing), and 15 minutes more for
`signoff run`.

## Own checks

`signoff` makes every sign-off check. The project's own scripts cover what it
does not measure: `scripts/xprop_sim.sh` (Icarus, no control output unknown
after reset), `scripts/scan_shift_sim.sh` (a pattern through every chain of
the stitched layout), `scripts/clock_report.tcl` (insertion delay over every
sink of each clock), `scripts/utilization.tcl`, `scripts/idle_power.sh` (idle
against workload standard-cell power on the final netlist with its
parasitics), `scripts/power_sources.tcl` (the TopMetal2 feed points),
`scripts/check_views.tcl` and `scripts/check_gds.py` (each view read back),
`tests/stall_reach/run.sh` and `tests/latency/run.sh`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | generated test cases, and the inputs of the own checks |
| `sdc/` | constraints for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |

## Status

Closed on r06: function (bench, coverage, mutants, gate-level bench,
equivalence), crossings, hold, clock insertion delay and port skew, IR drop,
idle power, DRC, LVS, antennas, structure and power.

Open, as listed in `signoff/pending`:

- `slack`: setup misses by 1.234 ns at the slow corner. The candidate ring's
  control nets detour around `u_cand_lo`, and the window's time-flag logic and
  the stall copies' next value take most of the period.
- `clocks`: clock-pin slew at the typical corner is over 150 ps on 24 pins of
  the candidate ring's capture registers.
- `electrical`: nets that detour around `u_cand_lo`, SRAM output pins driving
  long wires, and 171 ports without a buffer.
- `record`: `runs/signoff.csv` has no row until a run with `--record` is
  committed.

The next run places every port buffer and every SRAM capture register at its
pin and repairs the detoured nets after routing (commit a01ff04).

Three mutants survive the bench because they change no output that the
interface defines: `match_data` loaded while `match_valid` is low, a lost reset
on a stall copy that reloads every cycle while the core is in reset, and a
window count term that in-order hits never reach.
