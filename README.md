# Yildun-BTT

Yildun-BTT is the beam-track time-tagger of the kaon beam-line trigger
processor, built as one flat hard macro, `yildun_btt`, on IHP SG13G2 at
140 MHz. It takes timestamped hits from three pixel stations, forms triplets
around each station-2 hit, fits them in two lanes with coefficient tables, and
matches the accepted tracks in time against downstream candidates. The chip
carries four instances.

![Routed layout](runs/r11_final.png)

The design is not signed off. The table gives the full `make signoff` run r11
from a clean checkout of commit 0458d98, on the RTL frozen at commit 2fdf797;
its record is `runs/r11_final.rst` and its figures are in `runs/signoff.csv`.
Commit 6f985e2 then added a third ECO round and corrected the violator sizing
that r11 showed to be at fault. Its clean-checkout run r12
(`runs/r12_eco_rounds.rst`) met every electrical limit and kept hold and the
clocks, with DRC, LVS and the rest passing, but read -0.091 ns of setup on 10
endpoints; its scan-shift, feed-point and views checks were still running when the session stopped.

| target | limit | measured (r11) | source |
| --- | --- | --- | --- |
| throughput (`bench_hit_rate`) | 1.0 hit per station per cycle | 1.0 | sign-off `bench`, run `workload` |
| seed to track (`bench_seed_to_track_cycles`) | at most 10 cycles | 7 | sign-off `bench`, run `workload` |
| setup, slow corner, `func` | WNS at least 0 | -0.061 ns, 6 of 9994 endpoints (open) | sign-off `slack` |
| hold, fast corner, both modes | at least 0 | +0.020 ns | sign-off `slack` |
| clock insertion delay, slow corner | at most 2.7 ns | 1.50 to 2.09 ns, skew 0.58 ns | `make clock-report` |
| port skew, slow corner | 3% of the period or 500 ps with macros | 0.32 ns | sign-off `clocks` |
| clock-pin slew, typical corner | at most 150 ps | 119.7 ps | sign-off `clocks` |
| slew, capacitance, port buffers | none over | 6 coefficient SRAM data pins at up to 1.12 ns (open); every port buffered | sign-off `electrical` |
| static IR drop | at most 3% per rail | 0.157% (VSS), 0.162% (VDD) | sign-off `ir` |
| idle standard-cell power | at most 15% of the workload's | 9.07% (4.35 of 47.95 mW, slow corner, extracted) | `make idle-power`, `runs/r11_power_*.txt` |
| DRC, LVS, antennas | none | pass | sign-off `drc`, `lvs`, `antenna` |
| equivalence, netlist against RTL, gate-level bench | pass | pass | sign-off `equiv`, `rtl`, `gatesim` |
| clock-domain crossings | every crossing listed and safe | pass, 7 entries | sign-off `crossings` |
| die area | at most 2,095,500 um2 | 1823.52 x 1149.12 um, 2,095,443 um2 | sign-off `goals` |
| cells | about 31,000 placed | 37,007 final (34,953 synthesized) | `make utilization` |
| coverage | 90% lines and branches | pass | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | pass; the 3 survivors proved to change no defined output | sign-off `mutants`, `make mutant-proofs` |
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
figure on designs that must fail them, the proofs of the surviving mutants
(and the same proofs on mutants that must fail them), takes the flow through
placement, runs
`signoff run --early` on the placed database, holds it to the floorplan
targets and shifts a pattern through every scan chain. CI (`.ci/run`) calls it.

## Make targets

| target | what it does |
| --- | --- |
| `make cases` | generate the test cases from the model |
| `make bench` | run the bench on the RTL through `signoff` |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement |
| `make eco` | clock tree, global and detailed routing, and three rounds of repair on the extracted routes |
| `make views` | GDS, LEF, slow and fast Liberty, netlist, SPEF and the SDC of each mode |
| `make signoff` | the whole flow, the views, `signoff run --record` and the own checks |
| `make own-checks` | four-state simulation, clock report, utilization and idle power |
| `make own-checks-bad` | each own check on a bad input, which it must reject |

Build results go to `build/`. Each flow stage is redone when the content of
its inputs changes. Stage times of a full run are in `runs/r11_final.rst`:
`make signoff` took 85 minutes on 4 threads (8 for routing and the ECO) with
two ECO rounds, of which about 14 for `signoff run` and 12 for the own checks.
A third ECO round adds about 20 minutes.

## Own checks

`signoff` makes every sign-off check. The project's own scripts cover what it
does not measure: `scripts/xprop_sim.sh` (Icarus, no control output unknown
after reset), `scripts/scan_shift_sim.sh` (a pattern through every chain of
the stitched layout), `scripts/clock_report.tcl` (insertion delay over every
sink of each clock), `scripts/utilization.tcl`, `scripts/idle_power.sh` (idle
against workload standard-cell power on the final netlist with its
parasitics), `scripts/power_sources.tcl` (the TopMetal2 feed points),
`scripts/check_views.tcl` and `scripts/check_gds.py` (each view read back),
`tests/stall_reach/run.sh`, `tests/latency/run.sh` and `tests/mutants/run.sh`
(Yosys proofs that the mutants surviving the bench change no defined output).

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

Closed on r11: function (bench, coverage, mutants, gate-level bench,
equivalence), hold in both modes, crossings, clock insertion delay, port skew
and clock-pin slew, IR drop, idle power, DRC, LVS, antennas, structure, power,
port buffers, the views and the scan shift on the final layout.

Open, as listed in `signoff/pending`:

- `slack`: setup misses at the slow corner on the window's compare of every
  entry with the next seed (ring-2 head to the window's coincidence and valid
  bits, about 30 gate levels): -0.061 ns on 6 endpoints in r11, -0.091 ns on
  10 in r12. A second ECO round helped, a third did not, and a denser
  placement left the ECO unroutable (r10).

The electrical misses of r11 (six coefficient SRAM data pins) are closed by
commit 6f985e2, as r12 shows, and their pending row is removed.

Three mutants survive the bench. `make mutant-proofs` proves with Yosys that
none of them changes an output that the interface defines, under assumptions
that `tests/mutants/README.rst` lists with their sources. The proof for mutant
95 assumes that an admitted hit is at most 4 x 8000 + `T_HALF` LSB ahead of its
seed. A hit that waits in its ring with no seed, as at the start of a spill,
can break that bound, and the RTL and the reference model may then disagree;
that case was not simulated.
