# Siquijor-IFS

Siquijor-IFS is the compound-prediction interpolation filter search block of
an AV1 encoder core. For each 16x16 sub-block it filters two 23x23 reference
windows with separable 8-tap filters, blends the two predictions in two ways
per pass (average, distance weights, a stored wedge mask or difference
weighting), and returns one SATD-based rate-distortion cost per lane and the
winning lane, bit-exact to the reference model in `model/`. It is
implemented flat in ASAP7 at 833 ps (1.2 GHz) with seven SRAM macros on a
3:2 die of 168.48 x 112.32 um, with 54,708 placed cells (run 14). Release
1.0 is signed off: `signoff run --release` gives SIGNOFF PASS on run 14.

![Run 13 placed, which run 14 rebuilt exactly: cells by unit, the seven macros with their pin edges, and the ports by interface](runs/images/floorplan.png)

## Targets and results

The run named in each row made the figure. The RTL is frozen at commit
4027944. Run 14 is one uninterrupted `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` of commit 4ffd709 in a clean clone beside the
locked limits, with an empty `HOME` (flow of 9cde7bd, ECO list of 6a84988).
Its databases equal those of run 13 in the working tree, and it wrote
`runs/signoff.csv` (closure record, Run 14). Bench, coverage and mutant
figures come from the function checks of the same sign-off run. The run
table in `runs/` lists every run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bit-exact results under random stalls | every beat equals the model | 10 of 10 bench runs pass, among them the sustained run of 36 passes with random stalls on every stream at once, also on the synthesized and final netlists | run 14, `signoff` bench and gatesim | met |
| Throughput, three passes per sub-block | `pass_cycles` at most 184 | 184.00 (intervals between pass ends) | run 14, bench `test=workload` | met |
| Throughput, one pass per sub-block | `pass_cycles_single` at most 184 | 184.00 | run 14, bench `test=single` | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.2% branches | run 14, `signoff` coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 100%; both survivors proved equivalent under stated input rules | run 14, `signoff` mutants; `make mutant-proofs` in CI | met |
| Core clock at SS | setup slack not negative at 833 ps | +8.6 ps after the ECO (-5.2 ps before it in run 13), extracted, 5% derates | run 14, `signoff` slack | met |
| Hold at SS and FF | not negative | +25.9 ps at SS, +7.2 ps at FF | run 14, `signoff` slack | met |
| Clock skew | within 80 ps | clk 56.8 ps, ring_clk 0.6 ps (39.9 ps by the sign-off) | run 14, `make check-skew` | met |
| Port register skew and clock slew | within 41.65 ps of the mean, at most 60 ps at TT | 18.7 ps, 27.0 ps | run 14, `signoff` clocks | met |
| Slew at every pin | Liberty's limit (320 ps) | every pin within it; worst pin 245.2 ps at SS, worst SE pin 79.6 ps (run 13 before the ECO) | run 14, `signoff` electrical; `make report-slew` | met |
| Routing | no overflow, no marker | 0 overflow, 0 router markers, DRC and LVS pass | run 14 | met |
| Scan chains | every chain shifts | 4 chains (2,058, 2,058, 2,058 and 91 flops), no mismatch | run 14, `make scan-shift` on the final database | met |
| No unknown control output after reset | four-state simulation | none in 1,200 cycles | run 14, `make four-state` | met |
| Utilization | 52% at placement | 52.2% (56.4% after the clock tree and repair) | run 14, `make check-floorplan` | met |
| Outline | 3:2 rectangle | die 168.48 x 112.32 um (3:2 to one site), core 166.32 x 110.16 um | run 14 | met, frozen |
| Cells | about 50,000 placed | 46,351 at placement, 54,708 after the clock tree and repair | run 14 | met |
| SLVT share | at most 28% of cells | 8.3% of 54,708 cells | run 14, `make check-slvt` | met |
| M7 reservation | one track in three free | 877 of 2,633 tracks blocked | run 14, `make check-floorplan` | met |
| Static IR drop | at most 3% per rail with 1.5 mW per macro | 2.38% VDD, 2.24% VSS by the sign-off, which counts 8.1 mW per reference bank; 1.42% and 1.46% by `make check-ir` at 1.5 mW per macro | run 14, `signoff` ir | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, 6 not applicable with reasons; every own check passes; `--release` gives SIGNOFF PASS with 29 | run 14 and the release run | met |

## Closed and open

Closed:

- Interface specification, implementation plan, design review table and
  integration notes for the chip team, in `doc/`.
- Reference model, RTL at two lanes (frozen), self-checking testbench with
  ten runs (the sustained run under random stalls on every stream among
  them), coverage, mutants and the formal proofs of the two surviving mutants,
  all in CI (`make ci`, 9 steps, 11 min 40 s on all 15 threads in a clean
  clone of 20ae772).
- Constraints by mode (`constraints/`), synthesis, floorplan on the 3:2 die,
  power grid with a grid of its own over each macro, scan insertion and a
  designed `scan_en` tree, placement, clock tree, global and detailed routing,
  an ECO stage, fill and GDS (`flow/`), and the hand-off views with their
  timing reports and read-back check (`make views`, `make check-views`).
- Sign-off: run 14 gives SIGNOFF PASS from one `make signoff` in a clean
  clone, every own check passes on its databases, and `signoff/pending` is
  gone.

Open and weak points:

- Release 1.0's ECO rerouted every signal net from its guides (43 min in
  run 14). The markers that an incremental reroute left came from the kept
  wires of the clock nets with a non-default rule, and `flow/eco.tcl` now
  reroutes those nets too. On a scratch copy of run 13 that routed to 0
  markers in 23 min, but its timing was not signed off, so the release list
  still routes from the guides.
- Setup in lane 1 (+8.6 ps) and hold at FF (+7.2 ps) are met with less than
  the 15 ps that the flow aims at.
- The static IR figures rest on the chip's grid landing on the M8/M9
  crossings that the integration notes list. The sign-off's solver joins a
  point between two crossings to its strap through one end only, which read
  4.20% on VSS with the earlier points on the bump rows.
- SRAM timing rests on typical-only views with 10% derates and is an
  estimate at every corner.

The block is flat, so no timing across levels of hierarchy applies. The
checks that `signoff` does not make are the project's own scripts: the
floorplan and scan check (`scripts/check_floorplan.tcl`), the scan shift
simulation, the four-state simulation, the SLVT share, the clock skew, the
static IR drop at the specification's macro power (`scripts/checks.mk`) and
the read-back of the hand-off views (`scripts/handoff.mk`). Each is seen to
fail on a planted fault by its self-test (the run records Own checks, Flow
checks seen to fail, and Hand-off views and their read-back).

## Release 1.0

Release 1.0 is the database of run 14, built from commit 4ffd709.
`signoff run --release` on it, in the same clean clone, gave
`SIGNOFF PASS siquijor_ifs: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, and its record check found the figures equal to
`runs/signoff.csv`. No item is pending. The checks that did not apply say
why: the kit has no antenna rules, the configuration freezes nothing and
lists no rebuilt view or planted fault, and no macro is a hardened block.
The hand-off views and reports of the release were written from the same
database by the views script of commit a4a7910, which reads the SPEF before
the SDC so that the boundary SDC's reference pins are chosen on extracted
arrivals (hand-off record, Reference pins). `make eco` at b288e9e, with the
incremental path of the ECO stage changed, rebuilt the release's routed
database with the same checksum. The open and weak points above stand, and
none of them fails a check.

## RTL freeze

The RTL is frozen at commit 4027944, the last change being the two-stage
vertical sum of the filter pipe, made for the setup miss of run 6. The
outline is fixed with it. The 3:2 applies to the die, which the LEF abstract
hands to chip integration: 168.48 x 112.32 um (18,923.7 um2), with the core
of 166.32 x 110.16 um 1.08 um inside it. Run 13 placed at 52.2%. The first
frozen outline had made the core 3:2 instead, which left the die at
168.102 x 112.860 um, and was moved for that reason (implementation plan,
Floorplan, and the closure record, Outline). The specification's limits hold the die area and the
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
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Specification, plan, review and integration notes |
| `runs/` | Run table, run records and the recorded sign-off figures |
