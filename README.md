# Yildun-BTT

Yildun-BTT is the beam-track time-tagger of the kaon beam-line trigger
processor, built as one flat hard macro, `yildun_btt`, on IHP SG13G2 at
140 MHz. It takes timestamped hits from three pixel stations, forms triplets
around each station-2 hit, fits them in two lanes with coefficient tables, and
matches the accepted tracks in time against downstream candidates. The chip
carries four instances.

![Routed layout](runs/r07_final.png)

The design is not signed off. The table gives the full `make signoff` run r07
from a clean checkout of commit a01ff04, on the RTL frozen at commit 2fdf797;
its record is `runs/r07_final.rst` and its figures are in `runs/signoff.csv`.
Later commits share repeated flow steps as procedures without changing them.
Placement and the clock tree were rebuilt on commit 23ac2bd and gave the same
reports as r07. Routing and the ECO were not run again.

| target | limit | measured (r07) | source |
| --- | --- | --- | --- |
| throughput (`bench_hit_rate`) | 1.0 hit per station per cycle | 1.0 | sign-off `bench`, run `workload` |
| seed to track (`bench_seed_to_track_cycles`) | at most 10 cycles | 7 | sign-off `bench`, run `workload` |
| setup, slow corner, `func` | WNS at least 0 | -0.565 ns, 91 of 9994 endpoints (open) | sign-off `slack` |
| hold, fast corner, both modes | at least 0 | -0.009 ns on 3 station-2 input paths (open) | sign-off `slack` |
| clock insertion delay, slow corner | at most 2.7 ns | 1.50 to 1.96 ns, skew 0.46 ns | `make clock-report` |
| port skew | 2% of the period or 300 ps | pass | sign-off `clocks` |
| clock-pin slew, typical corner | at most 150 ps | 159.8 ps on 6 of 4780 pins (open) | sign-off `clocks` |
| slew, capacitance, port buffers | none over | 5 SRAM input pins, 1 buffer at 360 fF (open); every port buffered | sign-off `electrical` |
| static IR drop | at most 3% per rail | 0.177% (VSS), 0.171% (VDD) | sign-off `ir` |
| idle standard-cell power | at most 15% of the workload's | 9.02% (4.32 of 47.92 mW, slow corner, extracted) | `make idle-power`, `runs/r07_power_*.txt` |
| DRC, LVS, antennas | none | pass | sign-off `drc`, `lvs`, `antenna` |
| equivalence, netlist against RTL, gate-level bench | pass | pass | sign-off `equiv`, `rtl`, `gatesim` |
| clock-domain crossings | every crossing listed and safe | pass, 7 entries | sign-off `crossings` |
| die area | at most 2,095,500 um2 | 1823.52 x 1149.12 um, 2,095,443 um2 | sign-off `goals` |
| cells | about 31,000 placed | 37,092 final (34,953 synthesized) | `make utilization` |
| coverage | 90% lines and branches | pass | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | pass, 3 survivors (see Status) | sign-off `mutants` |
| hand-off views | read back | pass | `make views-check` |
| scan shift | every chain | pass on the final layout | `make scan-check-final` |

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
its inputs changes. Stage times of a full run are in `runs/r07_final.rst`:
about 53 minutes to the views on 4 threads (8 for routing and the ECO), 16 minutes for
`signoff run` and 12 for the own checks.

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

Closed on r07: function (bench, coverage, mutants, gate-level bench,
equivalence), crossings, clock insertion delay and port skew, IR drop, idle
power, DRC, LVS, antennas, structure, power, port buffers, the views and the
scan shift on the final layout.

Open, as listed in `signoff/pending`:

- `slack`: setup misses by 0.565 ns at the slow corner on 91 endpoints. The
  combination stall's next value is computed from the window's compare and
  then crosses the die to the stall copies at the rings. Hold misses by
  0.009 ns on three station-2 input paths.
- `clocks`: clock-pin slew at the typical corner is 159.8 ps against 150 ps
  on six registers of ring 1's write side.
- `electrical`: five data pins of `u_coef0` see up to 1.02 ns of slew against
  their 0.595 ns limit, and one repair buffer drives 360 fF against 300 fF.

A second ECO round with a 0.05 ns hold margin (run r08, an experiment not yet
in the flow) took setup to -0.414 ns and closed hold.

Three mutants survive the bench because they change no output that the
interface defines: `match_data` loaded while `match_valid` is low, a lost reset
on a stall copy that reloads every cycle while the core is in reset, and a
window count term that in-order hits never reach.
