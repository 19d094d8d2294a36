ECO 1 and release 1.1
=====================

ECO 1 changes the winner rule of the result unit on release 1.0's final
database (run 14, commit 4ffd709). Release 1.1 is the result. Slack is in ps,
setup at SS (WC) and hold at FF (BC), with 5% derates and 10% on the macros,
whose views are typical only, so SRAM paths are estimates.

The fault
---------

Mode decision reads ``WINNER`` without ``FORCED``. With ``LAMBDA`` and the
rates at 0xFFFF, a lane with SATD of 512 or more costs 0xFFFFFFFF, the same
as a disabled lane. Release 1.0 gave such a tie to the lower index, so with
``LANE_ENABLE`` = 0b10 it reported lane 0, which was never evaluated. The
``corners`` case had this pass (tag 46) and expected 0, because the model
had the same rule. The new rule lets a lane without ``FORCED`` win a tie over
a forced lane, then the lowest index. Review row 22 has the case.

The patch
---------

``eco/winner_tie.patch`` changes the result unit's winner loop, the model,
the case generator, the cases, the model tests, ``design.json`` and the
interface specification's winner rule. The frozen files stay as they are,
and ``make eco-source`` applies the patch to a copy in ``build/eco1/src``,
with ``build/eco1/design.json`` pointing at it.

- The winner loop lets lane k beat a lower lane if its cost is lower or if
  the other lane is forced and lane k is not, and lose to a higher lane on
  the mirror condition. A forced lane always reports 0xFFFFFFFF, so no
  unforced lane costs more than a forced one and the flag alone settles the
  tie. An assertion holds that invariant for every captured lane. For two
  lanes the next winner is (cost 1 < cost 0) or (lane 0 forced and lane 1
  not). A Yosys SAT run outside the repository showed the loop equal to that
  expression for every input, and the sign-off's equivalence check proves
  the ECO's netlist against the patched RTL.
- Two new bench runs, ``tie_saturated`` (five passes at ``LAMBDA`` and rates
  of 0xFFFF with SATD of 37,670 to 42,544: both lanes saturated, lane 0
  disabled, lane 1 disabled) and ``tie_forced`` (two passes with every lane
  forced, then two with normal costs). The bench itself needed no change.
  The bench now has twelve runs, the sign-off's maximum.
- ``corners.hex`` changes in pass 46 only (result beats 90 and 91, ``WINNER``
  from 0 to 1). The other nine cases are unchanged.
- On release 1.0's result unit, ``make eco-bench-release`` runs
  ``tie_saturated`` and requires it to fail. It does, on the four beats of the
  two passes with lane 0 disabled::

    ERROR 960.032 ns: result beat 4: expected tag 3 lane 0 winner 1 last 0 forced 1 cost 0xffffffff (word 0x00030204ffffffff)
          got tag 3 lane 0 winner 0 last 0 forced 1 cost 0xffffffff (word 0x00030200ffffffff)

  ``tie_forced`` passes there, as it must, since lane 0 wins in both rules.
  The regenerated ``corners`` also fails on release 1.0's RTL, on beats 90
  and 91.

The netlist change
------------------

No tool computes a functional patch, so the change was derived by hand and
is proved by the sign-off's equivalence check against the patched RTL
through the flow's synthesis. The flops map to cells with QN only, and each
holds its RTL value. The winner register loads ``winner_next`` while
``busy`` and not ``scored``, so forcing its D input to 1 in that cycle when
lane 0 is forced and lane 1 is not gives the new rule in front of the logic
that synthesis made for the old comparison:

    D = D_old | (busy & !scored & forced0 & !forced1)

``eco/eco_winner.tcl`` finds the five registers by name, takes !scored and
!forced1 from their QN nets and busy and forced0 from the inverters that the
netlist already has on their QN nets, and adds an AND4 for the product and
an OR2 in front of D. That is the count the change needs: the library has no
cell that ORs a four-input product with a fifth input (no AO41), and no net
of the netlist carries busy & !scored alone. We did not search the netlist
for a net that carries part of the product. Its lines in the trial::

    [INFO FLW-1205] ECO: busy _41744_, not scored _00509_, forced0 _24807_, not forced1 _06392_, old next state _08059_
    [INFO FLW-1206] ECO: 2 cells added on 7 nets
    [INFO FLW-1207] ECO: eco_winner_forced_tie AND4x1_ASAP7_75t_R at 107.298 46.71 um
    [INFO FLW-1207] ECO: eco_winner_next OR2x2_ASAP7_75t_R at 107.784 47.25 um

The fillers are removed, the two cells go to the winner register's place,
every other cell is locked around the detailed placement, and the fillers go
back after routing. The routing is the incremental path of the release's ECO
stage: the changed nets, the nets with a pin within 3 um of a new cell and
the clock nets with a non-default rule lose their wires, and the router
starts from the incremental global route. The new nets are named apart from
the new cells, because a cell and a net of one name broke the netlist that
the sign-off writes (Yosys: ``Cannot add cell `\eco_winner_forced_tie'
because a signal with the same name was already created``).

Trial in the working tree
-------------------------

The trial ran on the working tree's copy of release 1.0 (the databases of
run 13 after the ECO, which have run 14's checksums)::

    [INFO FLW-1208] ECO: 336 neighbouring nets, 146 nets with a non-default rule, 489 nets rerouted in all
    [INFO DRT-0199]   Number of violations = 529.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1209] ECO: 7 nets changed, 366 other nets rerouted, 0 router markers

The ECO stage took 29.5 min on 8 threads, most of it in the first pass of
the detailed router over the whole die. Its sign-off failed three checks, and
each failure led to a fix before run 15:

- ``frozen`` could not read the netlist because of the name clash above. The
  nets were renamed in the trial's database, and the script now names them
  apart. Then ``frozen`` passed with ``cells_added=2 cells_removed=0
  cells_resized=0 cells_moved=0 nets_rerouted=349``.
- ``power`` and ``ir`` stopped, because the ECO's bench runs are named with
  the folder of the patched cases (``test=workload,cases=cases``) and the
  shared ``[power]`` table named ``test=workload``. Each configuration now
  names its own workload, and both checks then passed (78.117 mW, as release
  1.0).
- ``record`` had no rows for the ECO's configuration, which only a run with
  ``--record`` writes.

Every other check passed, among them equiv, rtl, gatesim (24 items on both
netlists), bench (12 runs), coverage, mutants (the same two survivors as
release 1.0, in files that the patch leaves alone, which ``make
mutant-proofs`` proves equivalent), drc, lvs, routing and slack. The own
checks on the trial's final database found one fault of their own: the IR
check read the feed points from the configuration file alone, which now
names only its workload, so ``scripts/check_ir.py`` merges the power table
over the included files.

Run 15
------

Run 15 is one uninterrupted ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``
of commit c4e7253 in a clean clone beside the locked limits, with an empty
``HOME``. It rebuilt release 1.0 with run 14's checksums through the final
database (``5_route.odb`` 66d97cda..., ``6_final.odb`` 40b97c3a...), and
its ECO stage routed from the guides as before::

    [INFO FLW-1106] ECO: 4 nets changed, 22983 other nets rerouted, 0 router markers

ECO 1 then ran on that final database. Its lines equal the trial's, and
its stage took 28.4 min::

    [INFO FLW-1208] ECO: 336 neighbouring nets, 146 nets with a non-default rule, 489 nets rerouted in all
    [INFO DRT-0199]   Number of violations = 529.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1209] ECO: 7 nets changed, 366 other nets rerouted, 0 router markers

The script counts 366 nets whose encoded wires differ, among them the 146
clock nets that it reroutes on purpose. The sign-off's frozen check compares
the routed shapes and counts 349. Both sign-off runs gave SIGNOFF PASS::

    SIGNOFF PASS siquijor_ifs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS siquijor_ifs-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed, 251 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  gatesim      24 of 24 items passed, 664 s
    PASS  goals        12 of 12 items passed, 0 s
    figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=349

Record is not applicable in a run with ``--record``, which wrote both
configurations' figures to ``runs/signoff.csv``. Release 1.0's rows came out
unchanged. ``signoff run --release`` on the ECO's configuration, in the same
clone, is given under Release below.

Before and after
----------------

Worst slack of each mode and corner by the sign-off (ps). Release 1.0 is run
15's rebuild, which equals run 14.

======  ======  ===============  ===============  ==============  ==============
Mode    Corner  Setup, 1.0       Setup, 1.1       Hold, 1.0       Hold, 1.1
======  ======  ===============  ===============  ==============  ==============
func    SS      8.6              9.5              25.9            26.0
func    TT      138.9            139.2            17.8            17.9
func    FF      194.0            194.5            7.2             7.2
shift   SS      362.4            359.4            25.9            26.0
shift   TT      500.6            497.7            17.8            17.9
shift   FF      581.5            578.9            7.2             7.2
======  ======  ===============  ===============  ==============  ==============

Worst slack by group (``make report-groups``, setup at WC and hold at BC from
the final extraction, which reads hold lower than the sign-off, 6.0 against
7.2 ps on lane 1):

========================  ==========  ==========  =========  =========
Group                     Setup, 1.0  Setup, 1.1  Hold, 1.0  Hold, 1.1
========================  ==========  ==========  =========  =========
filter pipe 0             15.0        14.8        10.3       10.7
filter pipe 1             13.2        12.3        10.1       10.4
lane 0                    18.7        18.7        9.6        9.6
lane 1                    8.6         9.5         6.1        6.0
result unit               28.3        28.2        13.5       13.4
winner register           181.8       141.7       15.8       15.7
macro inputs (estimate)   257.3       257.2       6.9        6.9
output ports              189.9       189.6       38.8       38.8
input ports               130.2       130.1       6.6        6.4
========================  ==========  ==========  =========  =========

The result unit's worst setup path still ends at ``res_data[2]`` (28.2 ps),
and its worst hold path at the scan input of ``result_cost[31]`` (13.4 ps).
The winner register's worst setup path still runs through the cost
comparison, which now ends in the new OR2, and has 141.7 ps against 181.8 ps
before. The OR2 takes 41.9 ps of it. From the report of the ECO's database
(``make report-groups`` writes the full paths after its table)::

    Startpoint: u_result.result_cost[0]$_DFFE_PP_
    Endpoint: u_result.winner[0]$_DFFE_PP_
     300.5  300.5   clock network delay (propagated)
      63.2  363.7 ^ u_result.result_cost[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      ...
      18.7  901.2 v _81618_/Y (AOI211x1_ASAP7_75t_SL)
      41.9  943.0 v eco_winner_next/Y (OR2x2_ASAP7_75t_R)
       0.1  943.1 v u_result.winner[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
             141.7   slack (MET)

The worst path of the unit starts at ``res_ready``, which loads the output
register as the interface requires::

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: u_result.res_data[2]$_SDFFE_PP0P_
     333.0  647.4 v input external delay
      59.3 1021.9 v _66147_/Y (OA211x2_ASAP7_75t_R)
              28.2   slack (MET)

The other moves, up to 0.9 ps, come from the rerouted
clock nets, whose arrivals changed by a fraction of a picosecond.

==========================  ================  ================
Figure                      Release 1.0       Release 1.1
==========================  ================  ================
Placed cells                54,708            54,710
Cell area (um2)             7,360.6           7,360.8
Wire length (um)            229,482           229,496
Power (mW, workload)        78.117            78.117
IR drop VDD, VSS            2.38%, 2.24%      2.38%, 2.24%
Port skew, clock slew (ps)  18.7, 27.0        18.8, 27.0
Worst pin slew at SS (ps)   245.2             245.2
Cells of the resynthesis    46,291            46,085
==========================  ================  ================

The resynthesized patched RTL has 206 cells fewer than release 1.0's
synthesis. It is the reference for equivalence only, and nothing of it is
placed.

Pictures
--------

.. image:: images/route_m5m6_run15.png

The M5 (blue) and M6 (orange) signal wires of release 1.1, without the power
straps. M6 carries the long east-west routes between the reference banks in
the north and past the source and mask macros in the south-west, and M5 the
north-south runs between the pipes and the lanes. Which nets these are was
not traced.

.. image:: images/route_m7_run15.png

M7 of release 1.1. The reserved tracks (hatched) are finer than a pixel at
this scale, so the inset shows 2.4 x 1.6 um of them with the one wire that
lies there. The router put 121 um of signal wire on M7 in all.

.. image:: images/eco1_region_run15.png

The region of ECO 1: the two new cells (magenta, labelled), the seven nets
that changed (teal) and the rerouted nets (orange), over the dim outlines of
the cells around the result unit.

Not checked
-----------

- The floorplan check (utilization, keep-outs, pin sides, M7 reservation)
  ran on release 1.0's placed database only. The frozen check holds the
  ECO's placement, pins and outline to release 1.0's.
- The IR figures count the same feed points as release 1.0, with the same
  dependence on where the chip's grid lands.
- ``eco/eco_winner.tcl`` repeats the rerouting part of ``flow/eco.tcl``,
  which is frozen with release 1.0 and so cannot be split into a shared file.

Release
-------

``signoff run signoff/siquijor_ifs_eco1.toml --release`` ran in run 15's
clone on its databases, after ``make signoff`` had ended, and took 941 s::

    PASS  frozen       6 of 6 items passed, 173 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS siquijor_ifs-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hand-off views of release 1.1 are the ones that run 15's ``make
signoff`` wrote to ``build/eco1/views`` with the views script of the same
commit, and its read-back passed at both corners (WC worst setup 42.1 ps at
``mask_tdest[3]``, BC worst hold 19.5 ps at ``ring_in_data[3]``). The LEF
equals release 1.0's byte for byte.
