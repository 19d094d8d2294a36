# Siquijor-IFS

Siquijor-IFS is the compound-prediction interpolation filter search block of
an AV1 encoder core. For each 16x16 sub-block it filters two 23x23 reference
windows with separable 8-tap filters, blends the two predictions in two ways
per pass (average, distance weights, a stored wedge mask or difference
weighting), and returns one SATD-based rate-distortion cost per lane and the
winning lane, bit-exact to the reference model in `model/`. It is
implemented flat in ASAP7 at 833 ps (1.2 GHz) with seven SRAM macros and
54,704 placed cells (run 9).

![Run 9 after detailed routing](runs/images/route_run9.png)

## Targets and results

The run named in each row made the figure. The RTL is frozen at commit
4027944 (see below). Bench, coverage and mutant figures come from the
function checks on that RTL, and the layout figures from run 9 (flow of
9b2b8ec), which `make signoff` built again from a clean clone (see below).
`runs/README.rst` lists the runs, and `runs/signoff.csv` holds the figures of
the recorded sign-off run, against which the sign-off's record check compares
every full run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bit-exact results under random stalls | every beat equals the model | 9 of 9 bench runs pass, also on the final netlist | `signoff` bench and gatesim | met |
| Throughput, three passes per sub-block | `pass_cycles` at most 184 | 178.45 (184 cycles between passes) | bench `test=workload` | met |
| Throughput, one pass per sub-block | `pass_cycles_single` at most 184 | 177.22 (184 cycles between passes) | bench `test=single` | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.2% branches | `signoff` coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% | `signoff` mutants | met |
| Core clock at SS | setup slack not negative at 833 ps | +5.3 ps after routing (extracted, 5% derates) | run 9, `signoff` slack | met |
| Hold at SS and FF | not negative | +31.3 ps at SS, +8.0 ps at FF | run 9, `signoff` slack | met |
| Clock skew | within 80 ps | clk 49.3 ps, ring_clk 0.2 ps (41.7 ps by the sign-off) | run 9, `make check-skew` on the final database | met |
| Port register skew and clock slew | within 41.65 ps of the mean, at most 60 ps at TT | 24.9 ps, 32.8 ps | run 9, `signoff` clocks | met |
| Slew at every pin | Liberty's limit (320 ps at SE pins) | 30 SE pins at up to 328.8 ps at SS on the `scan_en` tree | run 9, `signoff` electrical | open |
| Routing | no overflow, no marker | 0 overflow, 0 markers, DRC and LVS pass | run 9 | met |
| Scan chains | every chain shifts | 4 chains (2,058, 2,058, 2,058 and 91 flops), no mismatch | `make scan-shift` on the final database | met |
| No unknown control output after reset | four-state simulation | none in 1,200 cycles | `make four-state` | met |
| Utilization | 52% at placement | 51.9% (56.1% after the clock tree and repair) | run 9 | met |
| Outline | 3:2 rectangle | die 168.102 x 112.860 um, core 165.942 x 110.700 um | run 9 | met, frozen |
| Cells | about 50,000 placed | 46,035 at placement, 54,704 after the clock tree and repair | run 9 | met |
| SLVT share | at most 28% of cells | 8.3% | `make check-slvt` on the final database | met |
| M7 reservation | one track in three free | 875 of 2,627 tracks blocked, 171 um of wire on M7 | run 9 | met |
| Static IR drop | at most 3% per rail with 1.5 mW per macro | 1.82% VDD, 2.19% VSS by `make check-ir`; the sign-off's ir check reads 5.18% and 7.22% because it counts 8.1 mW per bank | run 9 | met by the own check, pending in the sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, electrical (the `scan_en` slew) and ir are open and pending, lock and record not applicable in a clone without the locked folder and with `--record` | run 9, `make signoff` from a clean clone | open |

## Closed and open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review
  table (`doc/design_review.rst`).
- Reference model, RTL at two lanes (frozen), self-checking testbench with
  nine runs, coverage and mutants, all in CI.
- Constraints by mode (`constraints/`), synthesis, floorplan, power grid,
  scan insertion, placement, clock tree, global and detailed routing, fill
  and GDS (`flow/`), and the hand-off views from `make views`.
- Run 9 meets setup and hold at every corner in both modes, port skew,
  clock slew, DRC, LVS, routing, equivalence, the gate-level runs, crossings
  and the outline goals, and every own check passes on its final database
  (`runs/route_second.rst`).
- `make signoff` from a clean clone: a clone of be577a9 built synthesis to
  routing with 8 threads and gave the same databases as run 9, stage by
  stage. It was then moved to 5fa9ff7, which changes only `signoff/pending`
  and the run records, and `make signoff SIGNOFF_FLAGS=--record` built the
  final stage and the views and ran the command and the own checks. The
  command gave SIGNOFF OPEN and wrote `runs/signoff.csv`.

Open:

- The design is not signed off.
- Slew on the `scan_en` tree at SS: 30 SE pins at up to 328.8 ps against
  320 ps. An ECO on the routed database failed in detailed routing, and a
  slew margin for the flow's repair reached only 3 nets (run 11), so the
  next run bounds the leaf nets of the `scan_en` tree themselves.
- Static IR drop by the sign-off: 5.18% VDD and 7.22% VSS. The command adds
  the specification's 1.5 mW per macro to the 6.6 mW of clock-pin power that
  the kit's fake bank views give, so it counts 8.1 mW per bank. The own
  check, at 1.5 mW per macro as the specification counts, reads 1.82% and
  2.19%. The item is pending as a fault of the command.
- The locked limits plan 100,000 cells, while the specification estimates
  about 50,000 (`locked_cells` in `signoff/pending`).

The block is flat, so no timing across levels of hierarchy applies. The
checks that `signoff` does not make are the project's own scripts: the
floorplan and scan check (`scripts/check_floorplan.tcl`), the scan shift
simulation, the four-state simulation, the SLVT share, the clock skew and the
static IR drop at the specification's macro power (`scripts/checks.mk`). Each
is seen to fail on a planted fault by its self-test (`runs/own_checks.rst`,
`runs/flow_checks.rst`).

## RTL freeze

The RTL is frozen at commit 4027944, the last change being the two-stage
vertical sum of the filter pipe, made for the setup miss of run 6. The
outline is fixed with it: the die is 168.102 x 112.860 um (18,972 um2), the
core 165.942 x 110.700 um, and run 9 placed at 51.9%. The sign-off
configuration holds the die to these figures. A later RTL change needs a
reason from a report, a review or a failing test.

## Using it

The project needs these tools, as installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: model tests, generated cases, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, the scan shift, four-state and SLVT checks, and a self-test of each own check |
| `make signoff` | The flow to GDS, the hand-off views, `signoff run` on the final layout, and every own check on the same databases; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make place`, `make global-route`, `make route`, `make final` | The flow up to a stage, into `build/flow` |
| `make views` | GDS, LEF abstract with the reserved M7 tracks open, Liberty at WC and BC (one corner a session, from an SDC without `set_driving_cell`), scan-inserted netlist, SPEF and SDC for both modes, into `build/views` |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` |
| `bash tests/run_bench.sh` | The bench on its own, under Verilator |

The test command is `make ci`. `.ci/run` installs what it needs and calls it.
`build/` may be a link to a cache folder. Every result in it is rebuilt from
the committed files, and a stage is rebuilt only when the content of its
inputs changes.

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
| `runs/` | Run table, run records and the recorded sign-off figures |
