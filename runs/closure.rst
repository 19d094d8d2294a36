Closure runs on the 3:2 die
===========================

Runs 12 and 13 take the frozen RTL (commit 4027944) through the changes that
run 9 left open: the outline, the slew on the ``scan_en`` tree, an ECO stage
and the static IR drop. Run 12 was started and stopped several times while
the new scan enable tree was brought up, and decided the fixes that run 13
carries. Run 13 is the full run. Slack is in ps at the SS corner (WC) for
setup and the FF corner (BC) for hold, with 5% derates (10% on the macros,
whose views are typical only, so SRAM paths are estimates) and propagated
clocks after the tree.

Outline
-------

Run 9's die was 168.102 x 112.860 um, an aspect of 1.4895. The core had been
made 3:2 and the 1.08 um pin margin put around it, and the floorplan check
measured the core with a tolerance of 0.02, so it passed. The 3:2 of the
requirements applies to the die, which the LEF abstract hands to chip
integration. The die is now 168.48 x 112.32 um (18,923.7 um2), exactly 3:2,
and the core 3,080 sites by 408 rows (166.32 x 110.16 um). The floorplan
check measures the die to one site (0.054 um) and the utilization at
placement against 52% +- 1. Its self-test plants run 9's die in a copy of
the placed database, and the check fails on it::

    FAIL  outline                die 168.102 x 112.860 um, width - 1.5 x height = -1.188 um (one site 0.054)

The macro, pin and M7 placement, the grid and the bump points follow the die
by query. The bumps moved to y = 6.16, 56.16 and 106.16 um, so that the
middle row stays on the die's centre line.

Scan enable tree
----------------

In run 9, 30 SE pins reached up to 328.8 ps at SS after extraction, against
the 320 ps of Liberty, on leaf nets of 30 to 50 pins. The timing-driven
placement had buffered ``scan_en`` for its wire estimates, which put the
worst SE pin at 286 ps, 15% under the extracted figure. Run 9's databases
were lost with the build machine, so the comparison of estimate and
extraction net by net is made on run 13's leaves below.

``flow/scan_enable_tree.tcl`` now builds the tree after the timing-driven
global placement. It takes out the buffers that the placement put on
``scan_en`` (179 in run 12, leaves of about 35 pins), cuts the 6,336 sinks
(6,265 SE pins of the scan flops and the test enables of the clock gates) by
location into leaves of at most 16 pins within 40 um of half perimeter,
drives each from a BUFx4f, and groups the leaf buffers the same way, at most
12 within 90 um, under BUFx8 buffers until the port's input buffer drives
12 or fewer. The tree's cells and inner nets are marked dont_touch, so that
the later repair keeps their fanout and span. OpenSTA refuses a
``set_max_transition`` on pins (``unsupported object type Pin``), so the flow
SDC cannot carry a limit for these nets alone. The bounds are in the script
instead, and were set from run 9's 15% gap: an estimate of 72 ps, as run 12
placed it, leaves room for far more than that.

Three faults of the first version were found on the way, each in run 12:

- Built after the scan chains, before the timing-driven placement, the tree
  was removed again by the ``remove_buffers`` at the start of that step
  (``RSZ-0026 Removed 3232 buffers``), and the placement buffered
  ``scan_en`` as before.
- Built after that placement, it found only the 20 buffers that the
  placement had hung below the port, so it now collects the sinks through
  those buffers and removes them first.
- Buffer and net had the same name, which a Verilog netlist cannot hold.
  Yosys stopped on it when the power check read a netlist of the global
  route database (``Cannot add cell `\scan_en_tree_branch1_0' because a
  signal with the same name was already created``). The buffers are now
  named after their net with ``_buffer``. Detailed routing of run 12 was
  stopped at 20% for this, and run 13 started again from placement.

Run 12 placed 514 leaves of at most 13 pins, widest 39.4 um, under 64 and
then 9 branch buffers. The worst SE estimate at placement was 72.1 ps.

At run 12's global route the 20 worst slew margins at SS over all nets were
no longer on ``scan_en`` but on the enables of the clock gates::

    Pin u_pipe1.u_vertical_gate.u_icg/ENA ^ (corner WC)
    max slew  320.00
    slew      305.53
    Slack      14.47 (MET)

Nine gates of pipe 1 stood at 305 ps and eleven of lane 0 at 272 ps, within
5% and 15% of the limit, at a stage that reads about 15% under extraction.
The repair after global routing now aims 20% under each limit
(``SLEW_MARGIN`` set in ``flow/global_route.tcl``, so that it applies to
that stage alone). Run 12's global route then put the worst pin of the
whole design at 223.1 ps (96.9 ps of margin). ``scan_mode`` and the reset
trees were not among the 20 worst at either stage.

ECO stage
---------

The flow had no ECO stage, and both tries on run 9 ended with about 431,000
router markers on nets that the change had not touched. Those tries
extracted parasitics before the change, to time it, and
``extract_parasitics`` drops the router's patches, so the router found
markers on every net that had one.

``flow/eco.tcl`` (``make eco``) stands between detailed routing with fill
(``5_3_fillcell.odb``) and the final stage, and writes ``5_route.odb``.
``flow/eco_changes.tcl`` lists the changes as commands (``eco_size``,
``eco_buffer``, ``eco_hold``). With an empty list the database passes
through. Otherwise the stage never extracts before it writes. It removes the
fill, opens an incremental global route, applies the changes, locks every
other cell around ``detailed_placement``, destroys the wires of the nets
whose pins changed, closes the incremental route, runs ``detailed_route``,
fills again and writes the database. It reports the changes, the nets
changed, the other nets that the router rewired (each net's encoded wire is
compared before and after) and the router markers.

On the flow's small example design, routed in a scratch folder, a list of
two resizes and one hold cell gave::

    [INFO FLW-1106] ECO: 6 nets changed, 6 other nets rerouted, 0 router markers

The incremental global route therefore left the guides of the untouched nets
alone, and the router reworked only six neighbours.

Power grid
----------

Reading run 12's floorplan showed why the east bank was worst in run 9.
pdngen ends an M8 strap at the last M9 strap of its net that it meets. The
last VSS M9 strap stands at x = 156.6 um, so no VSS M8 strap reached the east
bank (x = 159.0 to 167.4 um), and the bank had no M6 to M8 via stack on VSS
at all. Over the west bank, VDD had 15 stacks. Every bank's current then had
to cross the M5 and M6 mesh sideways to a stack beyond the bank.

The table counts the stacks over each bank on run 12's first floorplan,
which already had the macro stacks on every third track but M8 straps that
ended at the last M9 strap, and after the M8 straps were carried to the core
edges.

=====================  ===========  ===========  ===========  ===========
Via stacks over        VDD, ended   VSS, ended   VDD, full    VSS, full
=====================  ===========  ===========  ===========  ===========
West bank, ref 0       15           66           108          117
Inner banks            132          132          132          132
East bank, ref 1       24           0            114          126
=====================  ===========  ===========  ===========  ===========

The M8 straps are now drawn to the die edge and cut back to the core in
``flow/post_pdn.tcl``, with the M8 pins that the extension put on the die
edge removed, so both rails run over every macro. Each macro has a grid of
its own: pairs of M5 straps every 1.44 um across its M4 supply pins (five a
rail over a bank, where the core grid gave one or two), joined to the M6
straps above, and an M6 to M8 stack on every third M7 track over the macro
and its halo, against every fifteenth elsewhere. The grid of run 12 joins M6
and M8 with 6,521 stacks (5,778 before the M8 straps were carried to the
edges).

Run 13
------

Run 13 is the full run of the flow at eb522c0 and the fixes after it, from
synthesis to GDS, with 8 threads. Detailed routing took 49 min and left no
marker.

=============================  ==========  ==========  ==========  ==========
Run 13                         WC setup    WC TNS      WC hold     BC hold
=============================  ==========  ==========  ==========  ==========
Placement (ideal clocks)       11.5        0.0
Tree, before repair            -18.4       -214.2      -47.6       -47.4
Tree, after repair             3.0         0.0         25.6        11.7
Global route, after repair     -0.2                                14.9
=============================  ==========  ==========  ==========  ==========

Placement held 46,351 cells at 52.2% of the core, with chains of 2,058,
2,058, 2,058 and 91 flops. Gate balancing added 36 delay buffers and moved
24 of the 71 gates up. Global routing left no overflow, and M7 carried 197 of
215,756 global-route resources.

The sign-off of the routed run, before any ECO (``make signoff``)::

    FAIL  electrical   13 of 14 items passed, 136 s
            fail pending/slew/*/SS: nothing fails under the pending row siquijor_ifs:electrical:slew/*/SS: remove the row
    FAIL  slack        41 of 42 items passed, 139 s
            fail setup/func/SS: -0.005245 ns (at least 0), u_pipe1.horizontal_coef[28]$_DFF_P_/QN to u_pipe1.horizontal_partial[13]$_DFF_P_/D; 1 of 13099 endpoints miss, by 0.005245 ns in all
    OPEN  ir           1 of 2 items passed, 720 s
            fail drop/VSS: 4.2029 % (at most 3), 29.4 mV at gen_bank[1].u_ref1.u_macro (163.22, 94.176)
    FAIL  record       17 of 19 items passed, 0 s
            fail bench_pass_cycles: 184, recorded as 178.45 (within 3.57)

The ``electrical`` check passes on every pin, so the slew row left
``signoff/pending``. The ``record`` check compares with the figures of run 9's
recorded sign-off, in which the throughput figure still counted its starting
pass. The own checks on the same final database all passed: scan shift
through the four chains with 0 of 8,488 bits wrong, the four-state run, SLVT
8.3% of 54,707 cells, clock skew 56.8 ps on ``clk`` and 0.6 ps on
``ring_clk``, and the IR drop at 1.5 mW a macro, 1.57% on VDD and 2.52% on
VSS.

Slew after extraction
~~~~~~~~~~~~~~~~~~~~~

``make report-slew`` at global route and on the final database gave, for the
30 ``scan_en`` leaves with the highest extracted slew, these medians of
extracted over global-route figures: slew 0.89, wire capacitance 0.67 and
wire length 0.73. The global router's lengths run on the gcell grid, and the
detailed routes moved part of each leaf from M2 to M4. Over all 514 leaves the
extracted slew is 0.88 of the estimate at the median and at most 0.96, and
the worst SE pin reads 79.6 ps. Run 9's 15% gap lay between the placement
estimate and extraction on leaves of 30 to 50 pins that spanned up to
several tens of um, where the placement estimate takes an average layer. On
run 13 every leaf is short, and the estimate of each later stage lies above
the extracted figure.

The 20 worst slew margins at SS of the whole design, extracted, are the loads
south of y = 96 um on one coefficient net of pipe 1 (``net4676``, 60 loads
from one BUFx10), at 242.4 to 246.1 ps, 23% under the 320 ps limit. No
``scan_mode``, reset or ``scan_en`` pin is among them, and none is within 10%
of its limit.

ECO on run 13
-------------

The one setup miss of run 13 is a coefficient net of pipe 1. ``net4676``
carries ``u_pipe1.horizontal_coef[28]`` from one BUFx10 to 60 loads over
28 x 22 um, and reached the NOR2 of the failing path through 78.6 ps of
wire with a 240.6 ps slew::

    60   56.4129   74.1360   37.5876  431.3347 ^ place4681/Y (BUFx10_ASAP7_75t_L)
                  240.6048   78.5524  509.8871 ^ _51578_/A (NOR2x1_ASAP7_75t_R)
     3    2.8322   84.1460   85.4738  595.3609 v _51578_/Y (NOR2x1_ASAP7_75t_R)

The change list (``flow/eco_changes.tcl``) gives the 29 loads south of
y = 96 um a BUFx6f of their own at their centre, and turns the NOR2 into its
LVT twin. It took three tries on the routed database:

===  ==========================================  ===============================================  =====================================
Try  List                                        Routing                                          Outcome
===  ==========================================  ===============================================  =====================================
1    the two changes and 20 HB1xp67 delay cells  the 43 nets of the changed cells                 588 markers after the first pass, 457
     on the inputs under 10 ps of hold                                                            after the second, with 184 M1 and 270
                                                                                                  M2 spacing markers in both; stopped
2    the two changes                             their 4 nets and 520 nets with a pin within      911 markers after the first pass, 181
                                                 3 um of a changed cell                           M1 spacing markers; stopped
3    the two changes                             every signal net from the guides, which the      see below
                                                 incremental round changed for the 4 nets
===  ==========================================  ===============================================  =====================================

No cell but the new buffer moved in the legalization of try 2, and the M1
markers kept their count whatever was rerouted, so they lie on wires that the
router kept, not at the change. A bare ``drt::check_drc`` on the routed
database, which the sign-off's layout help says gives false markers at its
tiles' edges, ran out of memory beside the router and was stopped, so the
markers were not located. The delay cells left the list after try 1,
because hold at FF is met (7.6 ps) and the list should hold only what
fixes a miss.

Try 3 destroyed every signal wire and kept the guides, which the incremental
round had changed only for the four nets of the list, and routed from them
in 41 minutes with 8 threads::

    [INFO FLW-1105] ECO: applied 2 changes on 4 nets
    [INFO FLW-1109] ECO: 520 neighbouring nets, 54978 nets rerouted in all
    [INFO FLW-1106] ECO: 4 nets changed, 22983 other nets rerouted, 0 router markers

Of the 54,978 nets that the router laid again, 31,995 came out exactly as
before and 22,983 differently. The router does not reuse the kept wires of
a routed database here without markers that it cannot clear, so this stage
costs as much as the first detailed route. Try 3 is what ``make eco`` now
does for run 13.

The sign-off before and after the ECO (the same command, ``make signoff``
steps in the working tree, with ``--record`` after the ECO)::

    SIGNOFF OPEN siquijor_ifs (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ===============  ===============
Run 13                          before the ECO   after the ECO
==============================  ===============  ===============
Setup, func, SS                 -5.2 ps          +8.6 ps
Setup, func, TT                 +138.9 ps        +138.9 ps
Setup, shift, SS                +362.3 ps        +362.4 ps
Hold, func, FF                  +7.6 ps          +7.2 ps
Hold, func, SS                  +24.7 ps         +25.9 ps
Port register skew              18.6 ps          18.7 ps
Clock slew at TT                27.2 ps          27.0 ps
Clock skew, sign-off            40.0 ps          39.9 ps
Clock skew, own check (clk)     56.8 ps          56.8 ps
Placed cells                    54,707           54,708
Utilization after repair        56.4%            56.4%
Wire                            229,488 um       229,482 um
IR drop, sign-off, VDD / VSS    2.88% / 4.20%    2.89% / 4.20%
Power on the workload           78.1 mW          78.1 mW
Verdict                         FAIL             OPEN (ir pending)
==============================  ===============  ===============

Worst slack by group after the ECO (``make report-groups``, the flow's
extraction; macro paths are estimates, since the views are typical only)::

    group                       setup ps  worst setup endpoint                          hold ps
    filter pipe 0                   15.0  u_pipe0.vertical_partial[152]$_DFF_P_/D          10.3
    filter pipe 1                   13.2  u_pipe1.horizontal_partial[61]$_DFF_P_/D         10.1
    lane 0                          18.7  gen_lane[0].u_lane.maximum_sign[3]$_DFF_P_/D      9.6
    lane 1                           8.6  gen_lane[1].u_lane.maximum[40]$_DFF_P_/D          6.1
    macro inputs (estimate)        257.3  gen_mask[1].u_mask_ram.u_macro/addr_in[2]         6.9
    output ports                   189.9  ref_tready                                       38.8
    input ports                    130.2  u_ring_node.pass_count[9]$_SDFFE_PP0P_/D          6.6

Every corner and mode is non-negative. The thinnest margins are setup in
lane 1 (8.6 ps) and hold at FF (7.2 ps by the sign-off), below the 15 ps
that the flow aims at. The hand-off notes give the chip team the margins
that its flat timing needs (integration notes, Sign-off).

Static IR drop of run 13
------------------------

The sign-off's ir check on run 13 read 2.88% on VDD before the ECO and 2.89%
after it, which passes, and 4.20% on VSS, against 5.18% and 7.22% on run 9. It still counts
each reference bank at 8.1 mW, the 6.6 mW of clock-pin power that the bank's
Liberty view gives plus the specification's 1.5 mW. The own check, at
1.5 mW a macro and the same feed points, read 1.57% and 2.52%.

We read the sign-off's ``ir/VSS.voltage.csv`` and ``ir/VSS.current.csv``
for the worst bank and the worst standard cell:

- The east bank (``gen_bank[1].u_ref1``) reads 29.4 mV, and its own clock
  buffer ``macro_clock_6`` at (156.5, 109.1) um, the worst standard cell,
  27.5 mV. The other banks read 22.4 to 24.3 mV, the source and mask macros
  9.2 to 10.7 mV. Most of the drop therefore lies between the feed points
  and the bank's corner of the die, not inside the bank.
- Inside the bank's outline the 11.5 mA of the bank rise through 258 M4 to
  M5 vias (at most 0.21 mA each), 36 M5 to M6 vias (at most 1.14 mA) and
  123 M6 to M8 stacks, which carry 6.8 mA (at most 0.11 mA each). The rest
  leaves sideways on M6. At the sign-off's 11.8 ohm a cut, the busiest M5 to
  M6 via alone accounts for up to 13 mV if it is one cut, the stacks for
  under 2 mV.
- The VSS M9 strap at x = 156.6 um, the last one before the east edge,
  carries up to 5.5 mA between the feed point at y = 106.16 um and the top of
  the core. M9 is thin in ASAP7, and beyond that strap the east edge has no
  VSS M9 of its own.

The next grid change would therefore be more M5 to M6 cuts over the banks
(wider macro straps, or M6 straps of the macro grid between those of the core
grid) and a VSS M9 strap nearer the east edge, which moves the assumed feed
points and must be agreed with the chip's grid. Neither was tried in this
run. The row stays in ``signoff/pending`` as a fault of the command, with
both figures.

Release run
-----------

``signoff run --release`` on the same database (commit 60db1f1)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL siquijor_ifs (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

A release allows no pending item, so the IR item on VSS fails it. Run 13 has
not been rebuilt by one uninterrupted ``make signoff`` from a clean clone.

IR landing points
-----------------

The sign-off's ir check was tried again on run 13 after the ECO, with the
same grid. Its current file for VSS shows where the drop at the east bank
came from. The solver's mesh of each M9 strap has nodes along both edges of
the strap, joined at every M8 crossing, and a chain of nodes every 0.8 um
along its centre line, which is joined to the edges at one end of each span
only. A landing point between two crossings becomes a node of that chain.
The point at (156.608, 106.16) um therefore fed the strap 4.9 um north and
then 6.8 um back south to the crossing at y = 104.19 um::

    M9,156.6080,106.1600,M9,156.6080,107.0710,5.537e-03
    ...
    M9,156.6080,110.2710,M9,156.6080,111.0710,5.537e-03
    M9,156.6080,111.0710,M9,157.1210,104.3070,5.537e-03
    M9,156.6080,95.0710,M9,156.6080,95.8710,0.000e+00

At 0.401 ohm a square on a 1.6 um strap, those 11.7 um carry 5.5 mA over
2.9 ohm, about 16 mV of the 29.4 mV at the bank. A strap that conducts along
its length would bring the current 2 um down to the crossing. Cells within
3 um of the north-east point read 17.6 to 27.5 mV, and those of the south
row, whose points lie 0.8 um from a crossing, 2.2 to 4.3 mV.

Each rail now lands on the M8 crossing of its own net nearest to each bump
row, at most 4.83 um from the row (implementation plan, Floorplan).
The grid and the database are unchanged.

=======================================  =================  =================
Static drop, run 13 after the ECO        Points on rows     Points on crossings
=======================================  =================  =================
Sign-off ir check, VDD                   2.89%              2.38% (16.7 mV)
Sign-off ir check, VSS                   4.20% (29.4 mV)    2.24% (15.7 mV)
``make check-ir`` at 1.5 mW, VDD         1.58%              1.42%
``make check-ir`` at 1.5 mW, VSS         2.52%              1.46%
``make check-ir-selftest`` at 20 mW      fails both         4.60%, 4.89%
=======================================  =================  =================

The worst VDD point is ``hold11960`` at (92.69, 86.67) um and the worst VSS
point the east bank at (163.22, 94.18) um. The sign-off's check still counts
8.1 mW for each reference bank, so the grid now meets 3% under both
countings, and ``signoff/pending`` is empty. The sign-off run of this try
used ``--only ir`` and is not a record.

Run 14: one ``make signoff`` from a clean clone
-----------------------------------------------

Run 14 is one uninterrupted command on a clean clone of commit 4ffd709,
placed beside the locked limits so that the lock check runs, with an empty
``HOME`` and 8 threads::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

It took 138 min 50 s: synthesis 2.5 min, floorplan 1.5, placement 6.5,
clock tree 3.5, global route 5, detailed route 41 (0 markers), the ECO 43,
final 4, and then the views, the sign-off and every own check. Every
database through ``5_route.odb`` has the same checksum as run 13's in the
working tree, except ``5_1_grt.odb``, which is 12 bytes longer because it
holds the path of the flow folder. The ECO printed the same lines as on
run 13::

    [INFO FLW-1105] ECO: applied 2 changes on 4 nets
    [INFO FLW-1106] ECO: 4 nets changed, 22983 other nets rerouted, 0 router markers

The sign-off, with ``--record``::

    PASS  ir           2 of 2 items passed, 685 s
    PASS  drc          3 of 3 items passed, 733 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS siquijor_ifs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that it wrote equal those already in ``runs/signoff.csv``, so the
file did not change. Every own check passed, and each self-test failed on its
planted fault::

    PASS  outline                die 168.480 x 112.320 um, width - 1.5 x height = 0.000 um (one site 0.054)
    PASS scan_shift: 4 chains of 2058 2058 2058 91 flops, 8488 bits compared, 0 mismatches
    PASS four_state: 1200 clk and 200 ring_clk edges after reset, no unknown control output, 2 result beats
    PASS slvt_share: 8.3% of 54708 cells are SLVT (limit 28%)
    PASS clock_skew clk: 56.8 ps over 6187 clock pins (197.6 to 254.4 ps, limit 80 ps)
    PASS ir_drop VDD: 1.42% (9.9 mV), worst at hold11960 (92.69, 86.67 um), over 124633 pins (limit 3%)
    PASS ir_drop VSS: 1.46% (10.2 mV), worst at clkbuf_0_gen_lane[1].u_lane.difference_clk (117.23, 23.76 um), over 124633 pins (limit 3%)

==============================  ==================
Run 14 (sign-off)               Figure
==============================  ==================
Setup, func, SS / TT / FF       +8.6 / +138.9 / +194.0 ps
Setup, shift, SS                +362.4 ps
Hold, func, SS / TT / FF        +25.9 / +17.8 / +7.2 ps
Port register skew (clk, FF)    18.7 ps
Clock slew at TT                27.0 ps
Clock skew, sign-off            39.9 ps
Worst slew, SS                  245.2 ps (limit 320 ps)
IR drop, VDD / VSS              2.38% / 2.24% (limit 3%)
Power on the workload, TT       78.1 mW
Placed cells, utilization       54,708, 56.4%
Wire, vias                      229,482 um, 484,171
Router and DRC markers          0, 0
==============================  ==================

Release run
~~~~~~~~~~~

``signoff run --release`` on the same clone and database, after run 14::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS siquijor_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared its figures with ``runs/signoff.csv`` and found
them equal. The checks that did not apply say why: the kit has no antenna
rules, the configuration freezes nothing and lists no rebuilt view or
planted fault, and no macro is a hardened block.

Cause of the ECO markers
------------------------

The incremental reroute of try 2 was run again on a scratch copy of run 13's
``5_3_fillcell.odb``, with one round of the router's optimization, so that
it wrote its marker report. It left 460 markers, and 447 of them name a
clock net, 382 of those with a rail::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_u_pipe0.row_clk
        bbox = (23.9940, 79.3890) - (24.0300, 79.4070) on Layer M1

The clock tree's nets carry a non-default rule, and their kept wires did not
pass the router's spacing check against the rails once it read them back,
although the same wires had routed clean. The markers lay all over the
block, not at the change, which is why rerouting the neighbours did not help.
The next try rerouted the 148 nets with a non-default rule together with the
4 changed nets and their 520 neighbours::

    [INFO FLW-1190] ECO experiment: 148 nets with a non-default rule rerouted too
    [INFO DRT-0199]   Number of violations = 676.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1106] ECO: 4 nets changed, 540 other nets rerouted, 0 router markers

==================================  ====================  ===================
ECO on run 13                       From the guides       Changed, neighbours
                                    (release 1.0)         and rule nets
==================================  ====================  ===================
Nets rerouted                       54,978                672
Other nets that came out different  22,983                540
Detailed route                      41 min                23 min
Router markers                      0                     0
==================================  ====================  ===================

``flow/eco.tcl`` now reroutes the nets with a non-default rule on its
incremental path. Release 1.0 was built with the list's ``set eco_reroute
all``, which the list keeps. ``make eco`` at b288e9e in the working tree
rerouted every net again in 43 min and wrote a ``5_route.odb`` with the same
checksum as run 14's, so the release database does not change::

    [INFO FLW-1109] ECO: 520 neighbouring nets, 148 nets with a non-default rule, 54978 nets rerouted in all
    [INFO FLW-1106] ECO: 4 nets changed, 22983 other nets rerouted, 0 router markers The
timing of the incremental result was not signed off, and its database was
not kept.
