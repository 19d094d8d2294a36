# Siquijor-IFS

Siquijor-IFS is the compound-prediction interpolation filter search block of
an AV1 encoder core. For each 16x16 sub-block it filters two 23x23 reference
windows with separable 8-tap filters, blends the two predictions in two ways
per pass (average, distance weights, a stored wedge mask or difference
weighting), and returns one SATD-based rate-distortion cost per lane and the
winning lane, bit-exact to the reference model in `model/`. It is
implemented flat in ASAP7 at 833 ps (1.2 GHz) with seven SRAM macros and
about 47,000 placed cells (46,663 in run 5).

![Run 6 after detailed routing](runs/images/route_first.png)

## Targets and results

The run named in each row made the figure. Bench, coverage and mutant
figures come from commit d562fa8, the placement figures from run 5 (commit
c2c3cdf), and the clock tree and routing figures from runs 6 to 8 (commits
0f64723 and 578dd29). `runs/README.rst` lists the runs. No figure here comes
from the sign-off command on a routed layout yet.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bit-exact results under random stalls | every beat equals the model | 9 of 9 bench runs pass | bench, `signoff --only design,bench` | met |
| Throughput, three passes per sub-block | `pass_cycles` at most 184 | 178.45 (184 cycles between passes) | bench `test=workload` | met |
| Throughput, one pass per sub-block | `pass_cycles_single` at most 184 | 177.22 (184 cycles between passes) | bench `test=single` | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.2% branches | `signoff --only coverage` | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% | `signoff --only mutants` | met |
| Core clock at SS | 833 ps, setup slack not negative | -9.6 ps at placement (ideal clocks), -66.9 ps at global route (run 6), -28.5 ps after routing by the sign-off's timing check (run 6, 4 of 12,687 endpoints) | runs 5, 6 | open |
| Hold at SS and FF | not negative | 15.0 ps after repair at global route | run 6 | flow figure only |
| Clock skew | within 80 ps | clk 123.5 ps (run 6), 55.5 ps (run 8); ring_clk 1.3 ps | `make check-skew` on each 4_cts | run 8 meets, not yet routed |
| Routing | no overflow, no marker | 0 overflow, 0 router markers, M7 carries 237 um | run 6 | met in the flow |
| Scan chains | every chain shifts | 4 chains (1990, 1990, 1989 and 91 flops), no mismatch | `make scan-shift` on 3_place and 4_cts | met |
| No unknown control output after reset | four-state simulation | none in 1,200 cycles | `make four-state` | met |
| Utilization | 52% | 51.9% | run 5 | met |
| Outline | 3:2 rectangle | 165.9 x 110.7 um core | run 5 | met |
| Cells | about 50,000 placed | 46,663 with two lanes at placement, 56,048 after the clock tree and repair | runs 5, 6 | near |
| SLVT share | at most 28% of cells | 8.5% of cells | `make check-slvt` on run 5 | met |
| M7 reservation | one track in three free | 1 in 3 blocked over the block | run 5 | met |
| Static IR drop | at most 3% per rail | 5.15% VDD, 7.16% VSS by the sign-off's ir check (workload activity, 24 feed points a net) | run 6 | open |
| Sign-off | SIGNOFF PASS | first full run on run 6: DRC, LVS, routing, equivalence, gate simulation, power and 16 more checks pass; slack, clocks (port skew 49.2 ps, clock slew 72.1 ps at TT) and ir fail; the last checks had not ended, so no verdict | run 6 | open |

The design is not signed off. The open items, each with its figure, are in
`signoff/pending`.

## Closed and open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review
  table (`doc/design_review.rst`).
- Reference model, full RTL at two lanes, self-checking testbench with nine
  runs, coverage and mutants.
- Constraints by mode (`constraints/`), synthesis, floorplan, power grid,
  scan insertion and placement (`flow/`), and the own floorplan and scan
  check.
- Clock tree, global and detailed routing, fill and GDS of a first
  back-end run (run 6, `runs/route_first.rst`), with own skew, scan shift,
  four-state and SLVT checks.

Open:

- Setup at SS after routing (-28.5 ps on 4 endpoints in run 6). The worst
  path, into `u_pipe0.out_pred`, has about 730 ps of data path and must get
  shorter in the RTL.
- Static IR drop (5.15% VDD, 7.16% VSS against 3%), clock port skew and
  clock slew at the reference bank read registers.
- The committed clock tree script is run 8's, so `make` no longer rebuilds
  run 6's signed database exactly.
- The full sign-off verdict, the hand-off views from `make signoff`, and
  RTL freeze.
- The locked limits plan 100,000 cells, while the specification estimates
  about 50,000 (listed in `signoff/pending`).

The block is flat, so no timing across levels of hierarchy applies. The
checks that `signoff` does not make are the project's own scripts: the
floorplan and scan check (`scripts/check_floorplan.tcl`), the scan shift
simulation, the four-state simulation, the SLVT share and the clock skew
(`scripts/checks.mk`). Each is seen to fail on a planted fault by its
self-test (`runs/own_checks.rst`, `runs/flow_checks.rst`).

## Using it

The project needs these tools, as installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: model tests, generated cases, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, the scan shift, four-state and SLVT checks, and a self-test of each own check |
| `make signoff` | The flow to GDS and the hand-off views, `signoff run` on the final layout, and every own check on the same databases |
| `make place` | Synthesis, floorplan and placement into `build/flow` |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` |
| `bash tests/run_bench.sh` | The bench on its own, under Verilator |

The test command is `make ci`. `.ci/run` installs what it needs and calls it.
`build/` may be a link to a cache folder. Every result in it is rebuilt from
the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `siquijor_ifs` |
| `tb/` | Top-level testbench and behavioural models of the SRAM macros |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated cases, model tests and unit tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow settings and hooks |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, plan and review |
| `runs/` | Run table and run records |
