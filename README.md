# Siquijor-IFS

Siquijor-IFS is the compound-prediction interpolation filter search block of
an AV1 encoder core. For each 16x16 sub-block it filters two 23x23 reference
windows with separable 8-tap filters, blends the two predictions in two ways
per pass (average, distance weights, a stored wedge mask or difference
weighting), and returns one SATD-based rate-distortion cost per lane and the
winning lane, bit-exact to the reference model in `model/`. It is
implemented flat in ASAP7 at 833 ps (1.2 GHz) with seven SRAM macros on a
3:2 die of 168.48 x 112.32 um, with 54,708 placed cells (run 13).

![Run 13 placed: cells by unit, the seven macros with their pin edges, and the ports by interface](runs/images/floorplan.png)

## Targets and results

The run named in each row made the figure. The RTL is frozen at commit
4027944. Bench, coverage and mutant figures come from the function checks on
that RTL, and the layout figures from run 13 (flow of 9cde7bd, ECO list of
6a84988), checked by the steps of `make signoff` run one by one in the
working tree (`runs/closure.rst`). Run 13 has not yet been rebuilt from a
clean clone.
`runs/README.rst` lists the runs, and `runs/signoff.csv` holds the figures of
the recorded sign-off run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bit-exact results under random stalls | every beat equals the model | 10 of 10 bench runs pass, among them the sustained run of 36 passes with random stalls on every stream at once, also on the synthesized and final netlists | `signoff` bench and gatesim | met |
| Throughput, three passes per sub-block | `pass_cycles` at most 184 | 184.00 (intervals between pass ends) | bench `test=workload` | met |
| Throughput, one pass per sub-block | `pass_cycles_single` at most 184 | 184.00 | bench `test=single` | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.2% branches | `signoff` coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 100%; both survivors proved equivalent under stated input rules | `signoff` mutants, `make mutant-proofs` | met |
| Core clock at SS | setup slack not negative at 833 ps | +8.6 ps after the ECO (-5.2 ps before it), extracted, 5% derates | run 13, `signoff` slack | met |
| Hold at SS and FF | not negative | +25.9 ps at SS, +7.2 ps at FF | run 13, `signoff` slack | met |
| Clock skew | within 80 ps | clk 56.8 ps, ring_clk 0.6 ps (39.9 ps by the sign-off) | run 13, `make check-skew` | met |
| Port register skew and clock slew | within 41.65 ps of the mean, at most 60 ps at TT | 18.7 ps, 27.0 ps | run 13, `signoff` clocks | met |
| Slew at every pin | Liberty's limit (320 ps) | every pin within it; worst SE pin 79.6 ps, worst pin of the design 246.1 ps (before the ECO) | run 13, `signoff` electrical, `make report-slew` | met |
| Routing | no overflow, no marker | 0 overflow, 0 markers, DRC and LVS pass | run 13 | met |
| Scan chains | every chain shifts | 4 chains (2,058, 2,058, 2,058 and 91 flops), no mismatch | `make scan-shift` on the final database | met |
| No unknown control output after reset | four-state simulation | none in 1,200 cycles | `make four-state` | met |
| Utilization | 52% at placement | 52.2% (56.4% after the clock tree and repair) | run 13, `make check-floorplan` | met |
| Outline | 3:2 rectangle | die 168.48 x 112.32 um (3:2 to one site), core 166.32 x 110.16 um | run 13 | met, frozen |
| Cells | about 50,000 placed | 46,351 at placement, 54,708 after the clock tree and repair | run 13 | met |
| SLVT share | at most 28% of cells | 8.3% of 54,708 cells | `make check-slvt` on the final database | met |
| M7 reservation | one track in three free | 877 of 2,633 tracks blocked | run 13 | met |
| Static IR drop | at most 3% per rail with 1.5 mW per macro | 1.58% VDD, 2.52% VSS by `make check-ir`; the sign-off's ir check reads 2.89% VDD, which passes, and 4.20% VSS because it counts 8.1 mW per bank | run 13 | met by the own check, pending in the sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, ir is open and pending on VSS, record not applicable with `--record`; every own check passes | run 13, the steps of `make signoff` in the working tree | open |

## Closed and open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`) and integration notes for the chip team
  (`doc/integration.rst`).
- Reference model, RTL at two lanes (frozen), self-checking testbench with
  ten runs (the sustained run under random stalls on every stream among
  them), coverage, mutants and the formal proofs of the two surviving mutants,
  all in CI (`make ci`, 9 steps, 12 min on 6 threads in a clean clone of
  6a84988).
- Constraints by mode (`constraints/`), synthesis, floorplan on the 3:2 die,
  power grid with a grid of its own over each macro, scan insertion and a
  designed `scan_en` tree, placement, clock tree, global and detailed routing,
  an ECO stage, fill and GDS (`flow/`), and the hand-off views with their
  timing reports and read-back check (`make views`, `make check-views`).
- Run 13 meets setup and hold at every corner in both modes after its ECO,
  slew at every pin, port skew, clock slew, DRC, LVS, routing, equivalence,
  the gate-level runs, crossings, power and the outline goals, and every own
  check passes on its final database (`runs/closure.rst`).

Open:

- The design is not signed off.
- Static IR drop by the sign-off: 2.89% on VDD, which passes, and 4.20% on
  VSS. The command adds the specification's 1.5 mW per macro to the 6.6 mW
  of clock-pin power that the kit's fake bank views give, so it counts
  8.1 mW per bank. The own check, at 1.5 mW per macro as the specification
  counts, reads 1.58% and 2.52%. The item is pending as a fault of the
  command. `runs/closure.rst` reads where the drop lies and which grid change
  would come next.
- The ECO stage reroutes every signal net from its guides. Rerouting only the
  changed nets and their neighbours left router markers on kept wires that
  the router could not clear, and their cause was not found.
- Setup in lane 1 (+8.6 ps) and hold at FF (+7.2 ps) are met with less than
  the 15 ps that the flow aims at.
- Run 13 has not been rebuilt by one uninterrupted `make signoff` from a clean
  clone placed beside the locked limits, so `runs/signoff.csv` comes from the
  working tree, and the release run (`signoff run --release`) has not been
  made.

The block is flat, so no timing across levels of hierarchy applies. The
checks that `signoff` does not make are the project's own scripts: the
floorplan and scan check (`scripts/check_floorplan.tcl`), the scan shift
simulation, the four-state simulation, the SLVT share, the clock skew, the
static IR drop at the specification's macro power (`scripts/checks.mk`) and
the read-back of the hand-off views (`scripts/handoff.mk`). Each is seen to
fail on a planted fault by its self-test (`runs/own_checks.rst`,
`runs/flow_checks.rst`, `runs/handoff.rst`).

## Release

Release 1.0 is not declared. `signoff run --release` on run 13 after its
ECO (commit 60db1f1, the database of the sign-off above) gave
`SIGNOFF FAIL siquijor_ifs (not signed off): 28 passed; failed: ir`, because
a release allows no pending item. The one item is the sign-off's static IR
drop on VSS, 4.20% against 3% with 8.1 mW counted per reference bank, where
the own check at the specification's 1.5 mW per macro reads 2.52%. The
record check passed, so the run's figures equal `runs/signoff.csv`. Release
1.0 also waits for one uninterrupted `make signoff` from a clean clone beside
the locked limits, which must reproduce these figures.

## RTL freeze

The RTL is frozen at commit 4027944, the last change being the two-stage
vertical sum of the filter pipe, made for the setup miss of run 6. The
outline is fixed with it. The 3:2 applies to the die, which the LEF abstract
hands to chip integration: 168.48 x 112.32 um (18,923.7 um2), with the core
of 166.32 x 110.16 um 1.08 um inside it. Run 13 placed at 52.2%. The first
frozen outline had made the core 3:2 instead, which left the die at
168.102 x 112.860 um, and was moved for that reason (`doc/plan.rst`,
`runs/closure.rst`). The specification's limits hold the die area and the
sign-off configuration each side. A later RTL change needs a reason from a
report, a review or a failing test.

## Using it

The project needs these tools, as installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
SymbiYosys with Yices, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: model tests, generated cases, `signoff run --only lock,design,bench,mutants,coverage`, the mutant proofs, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, the scan shift, four-state and SLVT checks, and a self-test of each own check |
| `make signoff` | The flow to GDS with the ECO stage, the hand-off views, `signoff run` on the final layout, and every own check on the same databases; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make place`, `make global-route`, `make route`, `make eco`, `make final` | The flow up to a stage, into `build/flow`; `make eco` applies the changes listed in `flow/eco_changes.tcl` to the routed database |
| `make views`, `make check-views`, `make handoff` | GDS, LEF abstract with the reserved M7 tracks open, Liberty at WC and BC, scan-inserted netlist, SPEF, SDC for both modes and timing reports into `build/views`, and the read-back of the abstract and Liberty with a small top |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make report-slew SLEW_STAGE=place\|grt\|final` | The 20 worst slew margins at SS and the `scan_en` leaves at a stage |
| `make report-groups`, `make eco-hold-list` | Worst setup and hold by unit group, and a list of delay cells for weak hold endpoints, on the final database |
| `make -j2 mutant-proofs` | The formal proofs of the two surviving mutants, each with a self-test on a reachable mutant |
| `make floorplan-picture` | The picture above, from the placed database |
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
| `tests/` | Generated cases, model tests, unit tests and formal checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow settings, hooks and the ECO stage |
| `scripts/` | The project's own checks, the hand-off views and reports |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, plan, review and integration notes |
| `runs/` | Run table, run records and the recorded sign-off figures |
