Release 1.2: macro clock gating
===============================

Release 1.2 gates each of the eleven macro clock pins to the cycles in which
its port has an access, to bring the workload's power at the typical corner
from 78.1 mW to at most 58 mW. Function, pins, outline and every other
target stay as in release 1.1. Power is the sign-off's power check on the
``workload`` run (mode ``func``, typical corner, from ``measure_start_ns``
to ``measure_end_ns``), broken down by ``make power-breakdown``. Slack is in
ps, setup at SS (WC) and hold at FF (BC). SRAM figures are estimates, since
the views are typical only.

Power before the change
-----------------------

Release 1.1's database (the ECO's power check in the working tree read
78.117 mW, the figure that run 15 recorded), by kind::

    POWER BY KIND (mW)
                                      internal switching   leakage     added     total
    macro clock pins                    35.522     0.000     0.000     0.000    35.522
    macro other                          0.057     0.108     0.902    10.500    11.568
    clock network cells                  5.185     3.938     0.006     0.000     9.129
    registers                            9.374     1.501     0.017     0.000    10.892
    combinational                        5.742     5.210     0.054     0.000    11.006
    total                                                                       78.117

The added 10.5 mW is the specification's 1.5 mW a macro, which the sign-off
adds to each macro's view. Every macro clock pin toggled twice a cycle, at
1.345 pJ an edge, which is 3.23 mW a pin: 6.46 mW on each reference bank
and 3.23 mW on the source and on each mask macro, including mask 1, which
the workload never enables in its window. The cells drew 31.0 mW, of which
the filter pipes took 5.9 mW each, the lanes 3.1 mW each and the clock
network 9.1 mW.

The macro enables give each port's accesses in the window, per 552 cycles
(one sub-block at three passes of 184 cycles):

==================  ======  ============  ============
Macro               Port    Duty          Per 552
==================  ======  ============  ============
Reference banks     read    0.6226        343.7
Reference banks     write   0.0703        38.8
Source              both    0.5983        330.3 (257.7 reads, 72.6 writes)
Wedge mask 0        both    0.0868        47.9 (reads only)
Wedge mask 1        both    0             0
==================  ======  ============  ============

These correct the plan's first table in two places: fewer window beats fall
in the window than one window per 552 cycles (38.8 against 46), and the
masks are loaded before it. The implementation plan (Macro clock gating) now
uses these figures.

Cell side. Leakage at the typical corner is 0.08 mW for all 54,710 cells
(RVT 0.004, LVT 0.025, SLVT 0.049 mW), so a threshold-voltage swap has
nothing to recover, and none was made. The registers and the clock network
draw their power in every cycle because the workload runs passes back to
back with no stall, so the stall gates are open, as they must be. The tree
builder's 506 dummy loads draw 0.35 mW of their own. They balance the tree,
and taking them out would change the skew that release 1.1 signed off, so
they stay. No cell-side change was made.

The change
----------

Each SRAM wrapper holds an ``ifs_clock_gate`` (an ICGx4 through a new
``DRIVE`` parameter) per macro clock pin, with ``scan_en`` on its test
enable. A read gate is enabled by the held read request of the pass, without
the stall: each filter pipe's issue registers for the reference banks, and
stage A of the broadcast for the source and the masks. A write gate is
enabled by a word waiting in the loader: the window loader's beat register
for its reference, and the queue heads of the source and mask loaders. The
macro enables keep the exact condition. Each wrapper asserts that its
macro's enable is never high while the gate is off. No file was added. The
bench passed all twelve runs on the first try (commit 2903a7e), which is
the RTL freeze of release 1.2.

Planted faults
--------------

Both faults are patches marked as deliberate test bugs, under ``[[fault]]``
in the sign-off configuration, and each must make ``bench`` fail. Run
directly (``tests/run_bench.sh`` on a patched copy):

- ``write_gate_on_stream_beat`` (review row 12): the source gate follows
  the beat accepted on the stream. Every run fails at the wrapper's
  assertion (``rtl/ifs_sram_source.sv:67``), eight of them at 70 ns, at the
  first source write, one cycle after its beat was taken. With the
  wrapper's assertions taken out, eleven of the twelve runs still fail on
  data, ``workload`` at result beat 0 (379.431 ns). ``tie_saturated`` then
  passes, because its costs saturate whatever the source words are.
- ``read_gate_from_next_slot`` (review row 13): the bank read gates are
  loaded from the next slot on the free-running clock. Only the three runs
  with stalls fail, which is the hazard: ``stalls`` seed 1 at the regfile
  assertion (``rtl/ifs_sram_regfile.sv:74``, ``gen_bank[1].u_ref1``) at 220
  ns, seed 2 at 1486 ns and ``sustained`` at 2339 ns. Without the
  assertions the same three fail on data: seed 1 at result beat 0 (337.781
  ns), seed 2 at beat 8 (1524.806 ns) and ``sustained`` at beat 18
  (2919.248 ns).

The sign-off's ``faults`` check passed on both in run 16.

Mutants in the wrappers
-----------------------

The sign-off's default mutant draw on the release 1.2 RTL put five mutants in
the SRAM wrappers, and the bench caught each:

======  =======  =====================================================================  ==================
Number  Draw     Mutant                                                                 Caught by
======  =======  =====================================================================  ==================
9       all      ``gen_mask[0].u_mask_ram.read_last`` inverted                          ``tie_forced``
13      all      ``gen_bank[0].u_ref0.read_address[5]`` inverted at the macro pin       ``tie_forced``
16      all      ``u_source_ram.read_hold[29]`` stuck at 1                              ``tie_forced``
90      control  ``~read`` stuck at 0 in ``write & ~read`` of the source wrapper        ``tie_forced``
105     control  ``gen_mask[1].u_mask_ram.write`` inverted in ``read || write``         ``core_reset``
======  =======  =====================================================================  ==================

No mutant fell on a gate enable, so no extra bench was needed. The check
reports 106 control mutants set aside by rule and redrawn, each changing
only a RAM's idle pins, unused reads, the order of words or scan mode. The
two survivors are the ones of release 1.0 (mutant record). The window
loader's proof needed one change, since its mutant now also changes the new
``write_pending`` output in cycles without a write.

Runs
----

Four runs led to the release database. Each is the whole flow on the full
design, and the first three failed or were stopped.

Run 16 (working tree of 42d5d5e) left the macro gates where global
placement put them and balanced them with the register gates. Placement
pulled the bank write gates toward the window loader, up to 60 um from their
pins, which gave 137 to 153 ps of slew at two write clocks in the tree's
estimate. The balancing then read the gates as late and moved them up to
four levels, onto the nets under the tree's root. Routed, the macro pins
arrived 25 to 56 ps ahead of their neighbours, and the loaded upper nets
spread the port registers. The sign-off failed three checks, with power at
53.7 mW::

    FAIL  electrical   9 of 13 items passed, 144 s
            fail slew/func/SS: 14 pins over; worst _80034_/B 0.3245 ns (at most 0.32), _80035_/A2 0.3245 ns (at most 0.32)
    FAIL  clocks       15 of 16 items passed, 427 s
            fail port_skew/func/SS/clk: 0.051896 ns (at most 0.04165), u_source_ram.read_hold[5]$_DFF_P_/CLK at 0.371, mean 0.3191; 217 of 526 port registers over
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 53.694, recorded as 78.117 (within 1.56)

and the skew check read ``FAIL clock_skew clk: 82.0 ps over 6187 clock pins
(192.9 to 274.9 ps, limit 80 ps)``. The slew failure is one net of 99 pins
in the source loader (``net5083``, the select of the write-data multiplexer,
driven by a BUFx10 from placement). Its estimate at global routing was
137 ps at the same pin, so the repair there, which aims 20% under the limit,
did not see it. ``record`` fails on the new power by design, and
``--record`` renews it. Setup was +1.2 ps at SS, on ``mask_tdest[3]`` into
the mask loader's ready register, and hold +10.2 ps at FF.

Two fixes followed. ``flow/pre_detail_place.tcl`` places each macro gate
5 um in front of its macro's clock pin before legalization, so the long net
is the enable, which has over 500 ps of slack. ``flow/post_cts.tcl`` balances
the register gates while the macro gates are still off the tree, and then
hangs each macro gate on the net one level above its nearest leaf.

Run 17, a clean clone of d7a58ef with the first fix only, was stopped in
detailed routing once run 16 had shown the balancing at fault.

Run 18, a clean clone of 163efd0 with both fixes, routed with no marker. Its
tree estimate already put the macro pins 48 to 64 ps behind the register
tree, and routed they were 40 to 50 ps behind their neighbours
(``FAIL clock_skew clk: 83.5 ps over 6187 clock pins (216.6 to 300.2 ps,
limit 80 ps)``). The ICGx4 at the pin takes 71 ps, against 50 ps for the
BUFx12 of release 1.1, and the gate's clock input now sits 23 to 27 um from
the leaf's parent net, since the bank pins are at the top of the die, away
from any leaf.

Apart from the skew, run 18 failed only ``electrical``: the source loader's
write-data select again, now 104 loads on one BUFx10, at 320.2 ps against
320 at SS (2 pins) and 325.8 ps at FF (12 pins). Power was 53.75 mW, setup
+15.1 ps and hold +6.5 ps at FF.

``flow/post_cts.tcl`` therefore moves a macro gate that is estimated more
than 12 ps behind the register tree one level up at a time, and back if
that leaves it further away. Run 19 is a clean clone of 1e69c2b with this
rule. Its tree estimate put the macro pins 19 ps ahead to 43 ps behind, and
routed they arrived 17 ps ahead to 22 ps behind their neighbours. The skew
check passed (``PASS clock_skew clk: 58.2 ps over 6187 clock pins (216.6 to
274.9 ps, limit 80 ps)``), and the sign-off failed ``electrical`` alone::

    FAIL  electrical   7 of 13 items passed, 169 s
            fail slew/func/SS: 38 pins over; worst _79996_/B 0.3318 ns (at most 0.32), _79997_/A2 0.3318 ns (at most 0.32)
            fail slew/func/TT: 13 pins over; worst _79996_/B 0.327 ns (at most 0.32), _79997_/A2 0.327 ns (at most 0.32)
            fail slew/func/FF: 40 pins over; worst _79996_/B 0.339 ns (at most 0.32), _79997_/A2 0.339 ns (at most 0.32)
    SIGNOFF FAIL siquijor_ifs (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

The failing pins are the same structure in all three runs: the 98-load
select ``net5083`` (BUFx10 ``place5088``) inside a 14 x 10 um patch in front
of the source macro's pin edge, where the routed slew was 2.4 times the
placement estimate (137 ps at ``_80034_/B`` in run 16). Fifteen nets had
more than 64 loads in run 19, each driven by one placement buffer, and each
had at least 72 ps of setup slack. The flow's SDC now limits fanout to 64,
so that repair splits them before routing. The mode SDCs that sign-off
reads are unchanged.

Run 20, a clean clone of f0a2dd8 with this limit, split every such net at
placement (no net above 64 loads at global routing) and was in detailed
routing when the machine was replaced, which ended the run and emptied the
build cache. It has no result. Run 21 is a clean clone of dfa7c50, whose
flow and design equal f0a2dd8's (the commit between them only adds a CI
record).

Run 21
~~~~~~

Run 21 is one uninterrupted ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` of dfa7c50 in a clean clone beside the locked
limits, with an empty ``HOME``. It took 149 min (10:13 to 12:42). Global
routing had no overflow and read -13.9 ps of setup after its repair;
detailed routing left 0 markers. The sign-off passed::

    PASS  electrical   13 of 13 items passed, 220 s
    PASS  clocks       16 of 16 items passed, 739 s
    PASS  goals        10 of 10 items passed, 0 s
            note: macro_power_mw = 22.69, with no bound
            note: clock_power_mw = 8.8778, with no bound
            note: leakage_power_mw = 0.98852, with no bound
    PASS  faults       2 of 2 items passed, 62 s
    SIGNOFF PASS siquijor_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with ``power_mw`` at 53.514 mW (goal at most 58), setup +9.3 ps at SS, hold
+6.2 ps at FF and +20.4 ps at SS, the worst pin slew 268.9 ps at SS, port
skew 25.5 ps and IR drop 2.42% on VDD and 2.10% on VSS. Every own check
passed on the final database: the floorplan and scan check, scan shift on
all four chains, four states, SLVT 9.8% of 54,654 cells, clock skew
(``PASS clock_skew clk: 77.6 ps over 6187 clock pins (195.2 to 272.8 ps,
limit 80 ps)``), IR drop at 1.5 mW a macro (2.03% VDD, 1.80% VSS) and the
read-back of the views, each with its self-test failing as it must.
``signoff run signoff/siquijor_ifs.toml --release`` in the same clone gave
``SIGNOFF PASS siquijor_ifs: 30 passed; not applicable: frozen, antenna,
rebuilt, levels``, with the record check of 19 figures against the
clone's new ``runs/signoff.csv``.

Run 21 is nevertheless not the release. Its abstract differs from release
1.1's: the flow placed the pins with ``place_pins`` inside each group's
region after global placement, and the new placement moved 370 of the 450
signal pins along their edges (``cmd_data[0]`` from y = 53.964 to 53.100
um, for one). The sign-off does not compare pins between releases, and the
plan requires them unchanged.

Pins fixed
~~~~~~~~~~

Release 1.0's pins came from the flow of commit c4e7253, which rebuilds
release 1.0's databases with run 14's checksums. That flow was run again
through pin placement at 3 and at 8 threads, and both gave a
``3_2_place_iop.odb`` whose checksum begins ``8c8a680cf4c0``.
``make pin-file`` wrote each signal pin's layer and box in database units
from it into ``flow/pin_placement.tcl`` (generated, with its generator
``scripts/write_pin_file.tcl``). ``flow/pins.tcl`` now places every pin from
that file, checks that each lies in its group's region, and leaves
``place_pins`` nothing to place. Tried on run 21's database before global
placement, it put all 450 pins on release 1.0's boxes and stopped with
``FLW-0965`` on a copy of the file without two pins and with ``FLW-0968``
on a copy with ``clk`` moved 5 um out of its region.

``make check-pins`` writes the pins of a database in the same form and
compares them with the file. On run 21's final database it failed as it
should (``FAIL fixed_pins: 370 pins differ``), on release 1.0's pin
placement it passed, and its self-test, a pin moved by one database unit,
fails. It runs in CI on the placed database and in ``make signoff`` on the
final one. Run 22, a clean clone of 1f87c09, is the flow of run 21 with the
fixed pins.

The own skew check left out the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 21's skew lines gave four macro pins the same arrival to 0.1 ps (242.2
ps) and every macro pin the same slew (71.2 ps), although their gates hang
on different nets. Timed with the flow's ``6_final.spef`` in OpenSTA, the
same pins read 308.8 to 370.9 ps. ``scripts/check_skew.tcl`` ran
``extract_parasitics`` on a routed database, which keeps the extraction in
the database, and timed without reading it back, so its routed figures since
run 9 carried no wire delay at all (the placement estimates of earlier
stages were not affected). The script now writes the extraction as SPEF and
reads it back (commit f37e9ee). On run 21's final database::

    routed: parasitics extracted and read back from .../check_skew.spef
     clk early 281.4 ps gen_lane[1].u_lane.cost[15]$_SDFF_PP1_/CLK
     clk late 370.9 ps gen_bank[1].u_ref0.u_macro/rclk
     clk late 335.9 ps gen_bank[1].u_ref1.u_macro/wclk
    FAIL clock_skew clk: 89.5 ps over 6187 clock pins (281.4 to 370.9 ps, limit 80 ps)
    PASS clock_skew ring_clk: 2.9 ps over 93 clock pins (73.9 to 76.8 ps, limit 80 ps)

So run 21 misses the 80 ps target by 9.5 ps, and every skew figure of the
records before this commit (release 1.0 and 1.1's 56.8 ps among them) was
taken without the wires. Release 1.1's database was not rebuilt here, so
its skew with the wires is not known. The sign-off's own ``clock_skew_ns``
figure, which has no limit, read 45.7 ps on run 21.

One pin makes the miss. Without ``gen_bank[1].u_ref0.u_macro/rclk`` the
spread is 54.5 ps. Its gate is clocked from ``clknet_4_13__leaf_clk_regs``,
the parent of a leaf 26.8 um away, and arrives there at 289.4 ps, while
the level rule moved the four write gates up to level 1
(``clknet_1_0_0`` and ``clknet_1_1_0``, 214 ps at the gate) on estimates
that read each pin later than the registers. With the wires, the macro
pins arrive at (ps):

===============================  =====  ========  ==========
Macro clock pin                  Slew   Arrival   Neighbours
===============================  =====  ========  ==========
gen_bank[0].u_ref0 wclk          80.6   295.6     315.9
gen_bank[0].u_ref0 rclk          80.6   329.2     315.9
gen_bank[0].u_ref1 wclk          78.8   292.1     301.9
gen_bank[0].u_ref1 rclk          77.6   328.0     301.8
gen_bank[1].u_ref0 wclk          79.0   297.3     316.6
gen_bank[1].u_ref0 rclk          77.8   370.9     316.8
gen_bank[1].u_ref1 wclk          79.0   335.9     296.3
gen_bank[1].u_ref1 rclk          78.7   335.7     295.7
gen_mask[0] clk                  78.6   316.0     310.6
gen_mask[1] clk                  79.0   308.8     303.6
u_source_ram clk                 78.4   318.2     317.6
===============================  =====  ========  ==========

Each pin is driven by its ICGx4 with 72 to 83 ps of delay at SS and 78 to
81 ps of slew, within the 227 ps to which the views are characterised.
"Neighbours" is the mean arrival of the registers within 30 um.

Run 22: the release
-------------------

Run 22 is one uninterrupted ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` of 1f87c09 in a clean clone beside the locked
limits, with an empty ``HOME``: run 21's flow with the pins fixed. The
placement put all 450 pins on release 1.0's boxes::

    [INFO FLW-0966] 450 pins fixed from flow/pin_placement.tcl
    [INFO FLW-0969] 450 fixed pins lie in their regions

Placement read +23.5 ps of setup (run 21: +18.2), global routing had no
overflow, and detailed routing left 0 markers. The sign-off::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 41 s
    SIGNOFF PASS siquijor_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The faults check reports ``write_gate_on_stream_beat`` caught by
``bench:run/test=workload`` at the source wrapper's assertion
(``ifs_sram_source.sv:67``) and ``read_gate_from_next_slot`` caught by
``bench:run/test=stalls,seed=1`` at the regfile wrapper's assertion
(``ifs_sram_regfile.sv:74``, ``gen_bank[1].u_ref1``). Every own check
passed on the final database, among them ``PASS fixed_pins: 450 pins on the
same layer and box``, ``PASS slvt_share: 9.7% of 55010 cells``, IR drop at
1.5 mW a macro of 1.85% on VDD and 1.75% on VSS, and the skew check of
1f87c09 (``PASS clock_skew clk: 51.2 ps``, without the wires). The skew
check of f37e9ee on the same database, with the wires::

    PASS clock_skew clk: 58.6 ps over 6187 clock pins (280.4 to 339.0 ps, limit 80 ps)
    PASS clock_skew ring_clk: 3.9 ps over 93 clock pins (82.3 to 86.3 ps, limit 80 ps)

``scripts/compare_lef_pins.py`` found the SIZE and all 452 PIN sections of
run 22's ``siquijor_ifs.lef`` equal to a LEF that ``write_abstract_lef``
wrote from release 1.0's pin placement (the ``3_2_place_iop.odb`` of
c4e7253 at 8 threads), and the OBS sections equal to run 21's. The same
script failed on run 21's LEF against that reference (``FAIL lef_pins: pins
whose section differs: 370``).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is run 15 (power from the ECO's check of the same database,
above), release 1.2 is run 22. Run 21 is given where it was read.

==============================  ==============  ==============  ==============
Figure                          Release 1.1     Run 21          Run 22
==============================  ==============  ==============  ==============
Power on the workload (mW)      78.117          53.514          53.628
Macro clock pins (mW)           35.522          11.165          11.165
Macros, other (mW)              11.568          11.525          11.528
Clock network cells (mW)        9.129           8.878           8.905
Registers (mW)                  10.892          10.888          10.872
Combinational (mW)              11.006          11.059          11.158
Leakage (mW)                    0.98            0.989           0.989
Setup at SS (ps)                +9.5            +9.3            +17.5
Hold at FF / SS (ps)            +7.2 / +26.0    +6.2 / +20.4    +8.8 / +23.4
Worst pin slew at SS (ps)       245.2           268.9           239.7
Port register skew (ps)         18.8            25.5            28.3
Clock slew at TT (ps)           27.0            28.3            38.9
Clock skew, own (ps)            56.8 (no wire)  89.5            58.6
IR drop, sign-off VDD/VSS (%)   2.38 / 2.24     2.42 / 2.10     2.23 / 2.07
IR drop, own VDD/VSS (%)        1.42 / 1.46     2.03 / 1.80     1.85 / 1.75
Placed cells                    54,710          54,654          55,010
SLVT share                      8.3%            9.8%            9.7%
Cell area (um2)                 7,360.8         7,354.2         7,381.4
==============================  ==============  ==============  ==============

Release 1.1's leakage is the breakdown's 0.902 mW of the macros with
0.077 mW of cells. The power by macro is in the integration notes (Release
1.2); each gated pin toggles exactly at its port's enable duty (macro
accesses of the breakdown, equal in runs 21 and 22 to those before the
change). The own IR check rose from 1.4% to 1.8% to 2.0% because it takes
the cells' power from the sign-off's per-instance report, in which the
cells near the worst point draw more than in release 1.1 with the new
placement; it was not analysed further.

Setup and hold by group
~~~~~~~~~~~~~~~~~~~~~~~

``make report-groups`` on the final databases, setup at WC and hold at BC
from the final extraction (which reads hold lower than the sign-off), and
with ``GROUPS_STAGE=4_cts`` after the clock tree on placement estimates with
the flow's clock wire setting. Release 1.1's final figures are run 15's
(run record ECO 1 and release 1.1). Its clock-tree stage is release 1.0's
flow rebuilt from c4e7253 at 3 threads for this record (its databases
through pin placement have the checksums of the 8-thread build; later
stages were not compared).

========================  ===========  ===========  ===========  ===========  ===========  ===========
Group                     Setup, 1.1   Setup, 1.2   Hold, 1.1    Hold, 1.2    Hold, 1.1    Hold, 1.2
                          final        final        final        final        tree         tree
========================  ===========  ===========  ===========  ===========  ===========  ===========
filter pipe 0             14.8         20.5         10.7         11.8         15.0         12.9
filter pipe 1             12.3         17.5         10.4         12.1         14.2         13.2
lane 0                    18.7         22.7         9.6          9.2          14.9         13.5
lane 1                    9.5          20.2         6.0          8.6          14.9         5.6
result unit               28.2         93.8         13.4         13.1         15.1         15.3
winner register           141.7        179.8        15.7         18.6         17.2         17.8
macro inputs (estimate)   257.2        192.8        6.9          6.3          13.2         14.8
output ports              189.6        169.3        38.8         37.4         40.2         40.5
input ports               130.1        91.0         6.4          11.8         15.8         15.1
========================  ===========  ===========  ===========  ===========  ===========  ===========

FF hold on the macro inputs (row 14 of the plan review) was 13.2 ps after
the tree in release 1.0's flow and 14.8 ps in run 22, and 6.9 against 6.3
ps on the final databases, on a wedge mask's write data both times
(``gen_mask[0].u_mask_ram.u_macro/wd_in[7]`` in run 22). The sign-off's
worst FF hold of run 22, 8.8 ps, is on the same pin. Release 1.2's result
unit and winner register have more setup because the ECO's OR2 of release
1.1 became part of synthesis.

Macro clocks
~~~~~~~~~~~~

Each macro clock pin at SS, from ``make check-skew``: slew, arrival, the
delay of its driver, and the mean arrival of the registers within 30 um.
Before the change each pin was driven by a BUFx12 on a leaf net; that is
release 1.0's flow rebuilt from c4e7253, after the clock tree, on placement
estimates, since its routed database was not rebuilt. After the change:
run 22 after the tree on the same estimates, and routed with the wires.

==================  =====================  =====================  =====================
Pin                 Before, tree           Run 22, tree           Run 22, routed
                    slew/delay/skew (ps)   slew/delay/skew (ps)   slew/delay/skew (ps)
==================  =====================  =====================  =====================
bank0 ref0 wclk     49.9 / 59.9 / +25.1    81.6 / 92.0 / +2.7     80.9 / 88.0 / -0.4
bank0 ref0 rclk     50.0 / 60.0 / +25.5    82.4 / 82.2 / +19.3    80.9 / 78.3 / +14.5
bank0 ref1 wclk     49.7 / 56.6 / +24.8    81.1 / 87.4 / -11.9    79.6 / 83.0 / -15.9
bank0 ref1 rclk     49.8 / 56.7 / +24.8    79.5 / 76.0 / +13.9    77.6 / 73.4 / +8.7
bank1 ref0 wclk     49.3 / 59.4 / +32.8    80.6 / 90.1 / -9.6     79.9 / 85.7 / -14.0
bank1 ref0 rclk     49.4 / 59.5 / +32.9    79.3 / 83.1 / +27.0    77.9 / 80.2 / +21.3
bank1 ref1 wclk     49.3 / 59.0 / +33.9    81.1 / 89.0 / +0.1     79.2 / 84.1 / -9.6
bank1 ref1 rclk     49.3 / 59.1 / +34.7    81.4 / 80.4 / +31.0    78.6 / 76.6 / +19.1
mask 0 clk          28.5 / 45.1 / +7.7     81.5 / 75.5 / +10.6    78.8 / 74.7 / +12.3
mask 1 clk          28.3 / 45.7 / +9.4     79.9 / 79.4 / +27.0    79.1 / 76.8 / +22.2
source clk          28.3 / 44.9 / +7.4     82.3 / 75.5 / -3.0     79.3 / 73.0 / -4.7
==================  =====================  =====================  =====================

"Skew" is the pin's arrival less its neighbours' mean. Release 1.1's routed
pins were not measured with the wires. In run 22 every gate's slew is within
the 227 ps to which the views are characterised, and the pins lie 15.9 ps
ahead to 22.2 ps behind their neighbours. Before the change the pins were
estimated 7 to 35 ps behind their neighbours with half the slew; the ICGx4
adds 15 to 30 ps of delay over the BUFx12, which the level rule takes back by
hanging the write gates higher. The whole tree read 51.2 ps of skew before
the change and 70.5 ps in run 22 on the same estimates after the tree
(``PASS clock_skew clk: 70.5 ps over 6187 clock pins (310.2 to 380.8 ps)``).

The picture of run 22's placement marks the eleven gates, each in front of
its macro's clock pin:

.. image:: images/release12_placed.png
   :alt: Run 22 placed, with the macro clock gates in black

``signoff run signoff/siquijor_ifs.toml --release`` in run 22's clone, on
the same database, gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS siquijor_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.2 is run 22's database, commit 1f87c09.

ECO trial on run 21: a macro clock gate moved up
------------------------------------------------

Run 21 missed the skew target on one pin, ``gen_bank[1].u_ref0``'s read
clock, whose gate hung on a leaf's parent net. The flow's ECO stage gained
a change ``eco_clock GATE NET``, which puts a clock gate's CLK pin on
another clock net and reroutes both nets on its incremental path. In a copy
of run 21's clone, with one line in ``flow/eco_changes.tcl``::

    eco_clock {gen_bank\[1\].u_ref0.u_read_gate.gen_strong.u_icg} clknet_1_1_0_clk_regs

(the level-1 net that clocks the same bank's write gate, which stands next
to it), ``make final`` on 3 threads reran only the ECO and final stages::

    [INFO FLW-1105] ECO: applied 1 changes on 2 nets
    [INFO FLW-1109] ECO: 0 neighbouring nets, 148 nets with a non-default rule, 150 nets rerouted in all
    [INFO FLW-1106] ECO: 2 nets changed, 113 other nets rerouted, 0 router markers

and the skew check with the wires then read::

    PASS clock_skew clk: 58.4 ps over 6187 clock pins (281.3 to 339.7 ps, limit 80 ps)

with that pin at 303.7 ps against 370.9 before (its neighbours at 313.7
ps). The ECO stage took 93 min on 3 threads, most of it in the router's passes over the
whole die. Its database was not signed off, and its setup and hold were not
read. The change list is empty again on the mainline, since instance and
net names hold only for the netlist that a list was written against; the
trial is the scripted repair for a later run whose skew misses on one
macro pin.
