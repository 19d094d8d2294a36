# Siquijor-IFS

Siquijor-IFS is the compound-prediction interpolation filter search block of
an AV1 encoder core. For each 16x16 sub-block it filters two 23x23 reference
windows with separable 8-tap filters, blends the two predictions in two ways
per pass (average, distance weights, a stored wedge mask or difference
weighting), and returns one SATD-based rate-distortion cost per lane and the
winning lane, bit-exact to the reference model in `model/`. It is
implemented flat in ASAP7 at 833 ps (1.2 GHz) with seven SRAM macros on a
3:2 die of 168.48 x 112.32 um, with 54,936 placed cells (run 28).

Release 1.4 is the current signed-off release. It is release 1.3 with a
second mend of the mask loader, whose slot state could read loaded while the
next mask for the slot was still being written (run record Release 1.4).
Release 1.3 mended a reload of a wedge slot that the loader could accept
while a waiting command still needed the slot's previous mask. Release 1.2
gated each of the eleven macro clock pins to the cycles in which its port
has an access, which brought the workload's power at the typical corner
from 78.1 mW to 53.6 mW. Pins and outline are those of
release 1.1, which kept release 1.0's: every pin stands on release 1.0's box
(`make check-pins`). Releases 1.0 to 1.3 are rebuilt from their own commits
(Releases, below).

![Run 28 placed: cells by unit, the seven macros with their pin edges and the eleven macro clock gates (black squares), and the ports by interface](runs/images/release14_placed.png)

## Targets and results

The run named in each column made its figures. Run 28 is one uninterrupted
`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` of commit 60abb1f in a
clean clone beside the locked limits, with an empty `HOME`, and it wrote
`runs/signoff.csv`. Bench, coverage and mutant figures come from the
function checks of the same sign-off runs. Run 29, the same command on
commit f4d1c35, which adds the short-reset part of the `core_reset` bench
run and changes no RTL, constraint or flow file, repeated every figure of
run 28 and its placement, and gave SIGNOFF PASS and `--release` PASS (run
record Short core resets on the netlists). Run 26 (commit a325d97) signed
off release 1.3 and run 22 (commit 1f87c09) release 1.2; run 22's clock
skew with the routed wires comes from the own skew check of commit f37e9ee,
run on its final database after the sign-off. Release 1.4's RTL was frozen
at 0b86187. The commits after 60abb1f change the bench cases, documents
and run records, and those after f4d1c35 documents and run records only.
The run table in `runs/` lists every run.

| Target | Specification | Release 1.4 (run 28) | Release 1.3 (run 26) | Release 1.2 (run 22) | State |
|---|---|---|---|---|---|
| Bit-exact results under random stalls | every beat equals the model | 12 of 12 bench runs pass, also on the resynthesized and final netlists; `masks` ends with the reload hold cases and the reload order part, which fail on the RTL of releases 1.2 and 1.3; `core_reset` ends with 26 short core resets (run 29) | 12 of 12, with the reload hold cases | 12 of 12 | met |
| Throughput, three and one passes per sub-block | `pass_cycles` and `pass_cycles_single` at most 184 | 184.00, 184.00 | 184.00, 184.00 | 184.00, 184.00 | met |
| Power on the workload, typical corner | `power_mw` at most 58 (release 1.2's goal) | 53.89 mW: macros 22.67, clock network 9.06, leakage 1.01 | 53.94 mW: macros 22.68, clock network 9.04, leakage 1.02 | 53.63 mW: macros 22.69 (clock pins 11.17), clock network 8.91, leakage 0.99 | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.2% branches | 99.6%, 99.2% | 99.6%, 99.2% | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 100%, the same two survivors, proved equivalent under stated input rules | the same | the same | met |
| Planted faults of the gating | each fails `bench` | both caught, by the same runs as in 1.2 | the same | both caught: `write_gate_on_stream_beat` by `workload`, `read_gate_from_next_slot` by `stalls` seed 1 | met |
| Core clock at SS | setup slack not negative at 833 ps | +10.6 ps | +16.6 ps | +17.5 ps | met |
| Hold at SS and FF | not negative | +18.0 ps at SS, +3.6 ps at FF | +17.2 ps, +9.6 ps | +23.4 ps, +8.8 ps | met |
| Clock skew, macro clock pins counted | within 80 ps | clk 59.4 ps and ring_clk 2.8 ps with the wires, after the ECO stage moved both read gates of bank 1 to their write gates' nets (55.5 ps by the sign-off) | clk 51.8 ps and ring_clk 2.7 ps, after one read gate moved up (49.0 ps by the sign-off) | clk 58.6 ps and ring_clk 3.9 ps (52.7 ps by the sign-off) | met |
| Port register skew and clock slew | within 41.65 ps of the mean, at most 60 ps at TT | 37.6 ps, 32.4 ps | 27.9 ps, 38.9 ps | 28.3 ps, 38.9 ps | met |
| Slew at every pin | Liberty's limit (320 ps) | every pin within it; worst 256.5 ps at SS | worst 251.3 ps | worst 239.7 ps | met |
| Routing | no overflow, no marker | 0 overflow, 0 markers after the ECO stage, DRC and LVS pass | the same | 0 overflow, 0 markers, DRC and LVS pass | met |
| Scan chains | every chain shifts | 4 chains (2,058, 2,058, 2,058 and 91 flops), no mismatch | the same | the same | met |
| No unknown control output after reset | four-state simulation | none in 1,200 cycles | none | none | met |
| Utilization | 52% at placement | 52.2% (56.4% after the clock tree, repair and ECO) | 52.2% (56.4%) | 52.2% (56.5%) | met |
| Outline and pins | 3:2 rectangle; pins as release 1.1 | die 168.48 x 112.32 um; all 450 pins on release 1.0's boxes (`make check-pins`) | the same | the same, and LEF PIN sections equal | met |
| Cells | about 50,000 placed | 54,936 (46,428 after synthesis) | 54,859 (46,342) | 55,010 | met |
| SLVT share | at most 28% of cells | 13.9% of 54,936 | 14.1% of 54,859 | 9.7% of 55,010 | met |
| M7 reservation | one track in three free | 877 of 2,633 tracks blocked | the same | the same | met |
| Static IR drop | at most 3% per rail with 1.5 mW per macro | 1.77% VDD and 1.71% VSS by the sign-off; 1.48% and 1.55% by `make check-ir` | 1.76% and 1.52%; 1.51% and 1.42% | 2.23% and 2.07%; 1.85% and 1.75% | met |
| ECO size | at most 1,100 nets rerouted | 492 nets rerouted by the ECO stage (two macro clock pins moved, one clock buffer), 0 markers | 1,006 nets (one clock pin moved, 27 delay cells) | no ECO (the flow's ECO stage ran with an empty list) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed); every own check passes; `--release`: `SIGNOFF PASS siquijor_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the record check of 19 figures against `runs/signoff.csv` | SIGNOFF PASS (29 passed); every own check passes; `--release` PASS with 30 | SIGNOFF PASS (29 passed); every own check passes; `--release` PASS with 30 | met |

## Closed and open

Closed:

- Interface specification, implementation plan, design review table and
  integration notes for the chip team, in `doc/`.
- Reference model, RTL at two lanes (frozen), self-checking testbench with
  ten runs in release 1.0 and twelve with ECO 1 (the sustained run under
  random stalls on every stream among them), coverage, mutants and the formal proofs of the two surviving mutants,
  all in CI.
- Constraints by mode (`constraints/`), synthesis, floorplan on the 3:2 die,
  power grid with a grid of its own over each macro, scan insertion and a
  designed `scan_en` tree, placement, clock tree, global and detailed routing,
  an ECO stage, fill and GDS (`flow/`), and the hand-off views with their
  timing reports and read-back check (`make views`, `make check-views`).
- ECO 1 merged into the sources: the winner rule in the RTL, model, case
  generator, cases (`tie_saturated`, `tie_forced`, and `corners` pass 46),
  model tests, `design.json` with twelve runs and the interface
  specification. The patch, its copy, the netlist script and the ECO's
  configuration are gone. The flow's ECO stage keeps the incremental path
  that release 1.1 signed off, as its only rerouting code.
- Release 1.2, macro clock gating: an `ifs_clock_gate` (ICGx4) for each
  macro clock pin in its wrapper, enabled from the held read request or a
  word waiting in the loader, with an assertion in each wrapper that no
  macro enable is high while its gate is off; the two planted faults of the
  plan review's rows 12 and 13, both caught by the bench; the macro gates
  placed in front of their pins and hung above the leaf nets after the tree;
  a fanout limit of 64 in the flow's SDC; every pin fixed at release 1.0's
  place (`flow/pin_placement.tcl`, `make check-pins`); the power breakdown
  (`make power-breakdown`).
- Release 1.3, the mask reload hold: a last beat that has been taken but
  not yet written counts its slot as loaded in `ifs_mask_loader`; the
  reload hold cases at the end of the `masks` run (back to back, behind a
  write delayed by a mask read, and one cycle apart), which fail on release
  1.2's RTL; the bench's idle cycles before a stream entry; review row 23.
  The ECO stage's list for run 26's netlist and tree (one macro read gate
  moved up, 27 delay cells) is kept in `eco/release_1_3_changes.tcl`,
  outside the build, and runs as `flow/eco_changes.tcl` at commit a325d97.
- Release 1.4, the mask slot state order: the write of a mask's last beat
  leaves its slot not loaded while the first beat of the next mask for the
  same slot waits in the loader's queue; the reload order part at the end
  of the `masks` run, which fails on release 1.3's RTL; review row 24; the
  ECO stage's list in `flow/eco_changes.tcl` for the netlist and tree of
  commit 60abb1f (both read gates of bank 1 moved to their write gates'
  nets, one clock buffer in front of the `mask_tready` register).
- The interface specification states the ring reset release edge by edge,
  the mask order rule for the command that uses the slot itself, the window
  order across sub-blocks, the readiness bounds of the mask stream, how
  soon a pass starts, the edge on which a command and a reload meet, when
  `clk` may stop and what a short reset pulse does; the integration notes
  and review row 6 agree with it.
- Sign-off of release 1.4: run 28 gave SIGNOFF PASS from one `make signoff`
  of 60abb1f in a clean clone, and every own check passed on its final
  database. `signoff run --release` in the same clone: `SIGNOFF PASS siquijor_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the record check of 19 figures against `runs/signoff.csv`.
- The short-reset part of the `core_reset` run: 26 core reset pulses of
  1.24 cycles, 25 of them while a pass runs, each followed at once by two
  new sub-blocks. It fails when the filter pipe's `select_valid` keeps its
  value through a reset, which no other run does, and passes on the RTL and
  on both netlists of run 29, whose sign-off repeated run 28's.
- Sign-off of release 1.3 (run 26), release 1.2 (run 22), release 1.1 (run
  15) and release 1.0 (run 14), from their own commits.

Open and weak points:

- The macro gate level rule of the clock tree works on placement estimates
  that misjudge the gate's wires. Release 1.3's placement (run 24) left the
  read clock of bank 1, reference 1 78 ps behind its neighbours with the
  routed wires (skew 91.8 ps), and release 1.4's (run 27) both read clocks
  of bank 1 up to 69 ps behind them (skew 94.0 ps). Each time the ECO
  stage's `eco_clock` moved the gates. Each later placement needs its skew
  read with the wires and, where it misses, a change list written against
  its own tree.
- Hold at FF is +3.6 ps by the sign-off, at a write data pin of bank 1,
  reference 1, whose write gate's net also drives the bank's read gates
  since the ECO stage, and 1.8 ps at the same pin by the own group report.
  Filter pipe 0 has 4.5 ps by that report. These are under the 15 ps that
  the flow aims at, and macro timing rests on typical-only views with 10%
  derates. Release 1.4 has no delay cells, because on copies of run 27's
  database the delay cells for the pins under 8 ps made the ECO stage
  reroute 1,506 to 2,235 nets, over the 1,100 that it is held to.
- Setup at SS is +10.6 ps, on the ready logic from `mask_tdest` into the
  `mask_tready` register, which meets it only with the ECO stage's clock
  buffer (about 11 ps of capture delay). The same buffer puts that register
  37.6 ps from the mean clock arrival of the port registers, against the
  41.65 ps allowed.
- The own skew check timed routed databases without their wires until
  commit f37e9ee, so the 56.8 ps of releases 1.0 and 1.1 was taken without
  them, and those databases were not rebuilt to measure it.
- The readiness bounds of the mask stream and the pass start bound in the
  interface specification were taken from the RTL and from probe
  simulations kept out of the repository; no committed run checks them.
- The `masks` run takes 27.4 to 30.8 s per start on the final netlist,
  and the twelve runs 54.5 to 58.4 s together, over the sign-off's guidance
  of 40 s for all runs (run 29; 30.8 to 33.3 s and 54.1 to 55.6 s in run
  28). `core_reset` takes 4.2 to 4.6 s of it.
- Without its reset, `capture_valid` in the filter pipe or `in_valid` in
  the broadcast still passes all twelve bench runs (a probe on changed
  copies of the RTL, outside the repository). Whether either can change an
  output was not analysed. Each other valid flag of the filter pipe and the
  broadcast fails `core_reset` without its reset (Testbench cases, Short
  core resets while a pass runs).
- The slot state fault of release 1.3 can also occur on mask macro 1 with
  lanes 0 and 1 disabled and lane 2 a wedge lane. That needs three lanes,
  the bench runs at two, and no committed run reaches it.
- The static IR figures rest on the chip's grid landing on the M8/M9
  crossings that the integration notes list.
- The LEFs of releases 1.3 and 1.4 were not compared with the issued LEF
  of the release before, whose database was not on the machine; the pins
  are held by `make check-pins`.
- No cell-side power recovery was made: leakage at the typical corner is
  0.09 mW, and the registers and clock network draw their power because the
  workload never stalls (run record Release 1.2).
- The ECO stage's first detailed-routing pass covers the whole die (15 min
  on 12 threads in run 28).

The block is flat, so no timing across levels of hierarchy applies. The
checks that `signoff` does not make are the project's own scripts: the
floorplan and scan check (`scripts/check_floorplan.tcl`), the scan shift
simulation, the four-state simulation, the SLVT share, the clock skew, the
static IR drop at the specification's macro power (`scripts/checks.mk`) and
the read-back of the hand-off views (`scripts/handoff.mk`). Each is seen to
fail on a planted fault by its self-test (the run records Own checks, Flow
checks seen to fail, and Hand-off views and their read-back).

## Releases

| Release | Commit | Run | Rebuild from a clean clone | Views |
|---|---|---|---|---|
| 1.4 | 60abb1f | 28 | `git checkout 60abb1f && make signoff NUM_CORES=12` | `build/views` |
| 1.3 | a325d97 | 26 | `git checkout a325d97 && make signoff NUM_CORES=12` | `build/views` |
| 1.2 | 1f87c09 | 22 | `git checkout 1f87c09 && make signoff NUM_CORES=12` | `build/views` |
| 1.1 | c4e7253 | 15 | `git checkout c4e7253 && make signoff NUM_CORES=8` | `build/eco1/views` |
| 1.0 | 4ffd709 | 14 | `git checkout 4ffd709 && make signoff NUM_CORES=8` (c4e7253 rebuilds the same database first) | `build/views` |

Each rebuild needs the locked limits beside the clone, as `signoff lock`
expects. Release 1.4's took 77 min (64 to the end of the sign-off) on 12
threads, release 1.3's 73 min (66) and release 1.2's 106 min on the same
count, and releases 1.0 and 1.1 about three hours on 8 threads.
The flows repeat exactly at the same thread count, and the ECO stage's
change list names instances and nets of that build.

Release 1.4 is the database of run 28, built from commit 60abb1f. `make
signoff` there gave `SIGNOFF PASS siquijor_ifs: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record`, and every own check passed on its
final database. `signoff run --release` in the same clone: `SIGNOFF PASS siquijor_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the record check of 19 figures against `runs/signoff.csv`.
The fault, the case that finds it, the runs that led to the release (27,
which missed setup by 7.5 ps and the skew target, and 28) and the figures
before and after are in the run record Release 1.4; the integration notes
(Release 1.4) say what changed for the chip team.

Release 1.3 is the database of run 26, built from commit a325d97. `make
signoff` there gave `SIGNOFF PASS siquijor_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`, and every own check passed on its final
database. `signoff run --release` in the same clone: `SIGNOFF PASS siquijor_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the record check of 19 figures against `runs/signoff.csv`. The fault, the cases that find it, the runs that led to
the release (23 to 26: one stopped, one that missed the skew target and one
whose FF hold margin the ECO list then restored) and the figures before and
after are in the run record Release 1.3; the integration notes (Release
1.3) say what changed for the chip team.

Release 1.2 is the database of run 22, built from commit 1f87c09. `make
signoff` there gave `SIGNOFF PASS siquijor_ifs: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record`, with `power_mw` at 53.63 mW
against the goal of at most 58 and both planted faults caught, and every own
check passed on its final database. `signoff run --release` in the same
clone: `SIGNOFF PASS siquijor_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the record check of 19 figures against `runs/signoff.csv`. The own skew check of commit f37e9ee, which times the
routed wires, read 58.6 ps on the same database. The change, the runs that
led to it (16 to 22, four of them failed or stopped) and the figures before
and after are in the run record Release 1.2; the integration notes (Release
1.2) say what changed for the chip team.

Release 1.1 is the database of ECO 1 from run 15, built from commit
c4e7253. `make signoff` there gave SIGNOFF PASS on release 1.0's
configuration and on the ECO's, and every own check passed on both final
databases. `signoff run --release` on the ECO's configuration, in the same
clean clone, gave `SIGNOFF PASS siquijor_ifs-eco1: 30 passed; not
applicable: antenna, rebuilt, levels, faults`, with the frozen check against
release 1.0 and a record check of 19 figures among the passes. The
database, the hand-off views, the record in `runs/signoff.csv` and the
figures above all come from that one commit and run. The change, the cells
and nets it touched, the tool's lines and the figures before and after are
in the run record ECO 1 and release 1.1. The integration notes (Release 1.1)
say what changed for the chip team: function only, with the pins and the
abstract unchanged.

Release 1.0 is the database of run 14, built from commit 4ffd709.
`signoff run --release` on it, in the same clean clone, gave
`SIGNOFF PASS siquijor_ifs: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, and its record check found the figures equal to
`runs/signoff.csv`. The hand-off views and reports of the release were
written from the same database by the views script of commit a4a7910, which
reads the SPEF before the SDC so that the boundary SDC's reference pins are
chosen on extracted arrivals (hand-off record, Reference pins).

## RTL freeze

Release 1.0's RTL was frozen at commit 4027944, the last change being the two-stage
vertical sum of the filter pipe, made for the setup miss of run 6. The
outline is fixed with it. The 3:2 applies to the die, which the LEF abstract
hands to chip integration: 168.48 x 112.32 um (18,923.7 um2), with the core
of 166.32 x 110.16 um 1.08 um inside it. Run 13 placed at 52.2%. The first
frozen outline had made the core 3:2 instead, which left the die at
168.102 x 112.860 um, and was moved for that reason (implementation plan,
Floorplan, and the closure record, Outline). The specification's limits hold the die area and the
sign-off configuration each side. A later RTL change needs a reason from a
report, a review or a failing test. ECO 1 changed the result unit's winner
rule, and release 1.2 changes the SRAM wrappers. Release 1.2's RTL was frozen
at commit 2903a7e, the macro clock gating, which passed all twelve bench
runs on its first run. Release 1.3 changes the mask loader for bench cases
that fail on release 1.2's RTL (design review row 23), and its RTL was
frozen at commit dfa29bb. Release 1.4 changes the mask loader's slot state
for a case that fails on release 1.3's RTL (design review row 24), and its
RTL is frozen at commit 0b86187. No RTL file has changed since.

## Using it

The project needs these tools, as installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
SymbiYosys with Yices, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: model tests, generated cases, `signoff run --only lock,design,bench,mutants,coverage`, the mutant proofs, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, the scan shift, four-state and SLVT checks, and a self-test of each own check |
| `make signoff` | The flow to GDS with its ECO stage, the hand-off views, `signoff run` on the final layout and every own check on the final database; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make route-pictures` | Pictures of the routed M5 and M6 wires and of M7 with its reserved tracks |
| `make place`, `make global-route`, `make route`, `make eco`, `make final` | The flow up to a stage, into `build/flow`; `make eco` applies the changes listed in `flow/eco_changes.tcl` to the routed database |
| `make views`, `make check-views`, `make handoff` | GDS, LEF abstract with the reserved M7 tracks open, Liberty at WC and BC, scan-inserted netlist, SPEF, SDC for both modes and timing reports into `build/views`, and the read-back of the abstract and Liberty with a small top |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make report-slew SLEW_STAGE=place\|grt\|final` | The 20 worst slew margins at SS and the `scan_en` leaves at a stage |
| `make report-groups`, `make eco-hold-list` | Worst setup and hold by unit group (`GROUPS_STAGE=4_cts` for the clock tree stage), and a list of delay cells for weak hold endpoints, on the final database |
| `make power-breakdown POWER_RUN=build/signoff/full` | The power of a sign-off run by kind, by unit, by macro and by threshold voltage, and the accesses of each macro port on the workload |
| `make check-skew`, `make check-ir`, `make check-slvt` | The own clock skew (with the macro clock pins), static IR drop and SLVT share checks on the final database |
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
| `signoff/` | The sign-off configuration and the specification's locked limits |
| `doc/` | Specification, plan, review and integration notes |
| `runs/` | Run table, run records and the recorded sign-off figures |
