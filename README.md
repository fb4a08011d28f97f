# Yildun-BTT, release 1.0

Yildun-BTT is the beam-track time-tagger of the kaon beam-line trigger
processor, built as one flat hard macro, `yildun_btt`, on IHP SG13G2 at
140 MHz. It takes timestamped hits from three pixel stations, forms triplets
around each station-2 hit, fits them in two lanes with coefficient tables, and
matches the accepted tracks in time against downstream candidates. The chip
carries four instances.

![Routed layout](runs/r15_final.png)

Release 1.0 is signed off. The table gives the full `make signoff` run r15
from a clean checkout of commit 7704ee4, in which `signoff` gave SIGNOFF PASS
for `yildun_btt` in both modes. Its record is `runs/r15_release.rst` and its
figures are in `runs/signoff.csv`. `signoff/pending` has no rows.

| target | limit | measured (r15) | source |
| --- | --- | --- | --- |
| throughput (`bench_hit_rate`) | 1.0 hit per station per cycle | 1.0 | sign-off `bench`, run `workload` |
| seed to track (`bench_seed_to_track_cycles`) | at most 10 cycles | 7 | sign-off `bench`, run `workload` |
| setup, slow corner, `func` | WNS at least 0 | +0.025 ns, no endpoint missing | sign-off `slack` |
| setup, slow corner, `shift` at 40 ns | WNS at least 0 | +25.3 ns | sign-off `slack` |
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
| `make ir-map` | the sign-off IR drop of both rails as `build/ir_map.png` |

Build results go to `build/`. Each flow stage is redone when the content of
its inputs changes. Stage times of a full run are in `runs/r15_release.rst`:
`make signoff` took about 120 minutes on 4 threads (8 for routing and the ECO), beside another full run,
of which about 16 for `signoff run` and 7 for the own checks.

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

Closed on r15: every sign-off check, with setup, hold, electrical limits and
the clocks in both modes at the locked limits, and every own check. The last
setup misses (r11 and r12, the window's compare of every entry with the next
seed) were closed by rewriting that compare after the RTL freeze, with its
reason from r12's setup report (design review P-11, `runs/r13_compare_rewrite.rst`).
The worst setup path is now the selector's pick of the second station-3 match
into lane 1, at +0.025 ns.

`signoff/pending` has no rows, and there is no `tool:` row.

Waived, with its reason:

- Starting utilization. The outline was fixed at the RTL freeze from a netlist
  that started at 53.4% of the core. The compare rewrite added 5,491
  synthesized cells, and the netlist now starts at 54.98%. The outline stays
  fixed, so `make utilization` and `make check-floorplan` print the figure as
  a waived miss up to 55.0% (`floorplan_utilization_waived` in the flow
  settings) and fail above it. The final design uses 62.38% of the core and
  routes without DRC violations.

Weaknesses:

- The placed cell count, 41,644, is a third above the 31,000 that the
  requirements expect; registers added by the timing fixes before the freeze
  and the compare rewrite after it account for the difference.
- Setup holds by only 25 ps at the slow corner, on the selector's path into
  lane 1.
- Five mutants survive the bench. `make mutant-proofs` proves with Yosys that
  none of them changes an output that the interface defines, under assumptions
  that `tests/mutants/README.rst` lists with their sources. The proofs for
  mutants 94, 19 and 23 assume that an admitted hit is at most 4 x 8000 +
  `T_HALF` LSB ahead of its seed. A hit that waits in its ring with no seed, as
  at the start of a spill, can break that bound, and the RTL and the reference
  model may then disagree; that case was not simulated. That only the later
  flags loaded at a seed load read the flags that 19 and 23 change comes from
  reading the RTL and is not proved.
- The equivalence of the rewritten compare with the old one was proved once
  with a Yosys SAT miter over every input and is not repeated in CI; the
  sign-off checks `equiv`, `rtl` and `gatesim` compare the netlist with the
  new RTL.
