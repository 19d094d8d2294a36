Release 1.4: mask slot state order
==================================

Release 1.4 is release 1.3 with a second mend of the mask loader. A slot
could read loaded while the next mask for it was still being written, so a
command that needed the new mask started early and read parts of both.
Ports, pins, outline, protocol and every target stay as in release 1.3.
Slack is in ps, setup at SS (WC) and hold at FF (BC). SRAM figures are
estimates, since the views are typical only.

The fault
---------

The interface specification (Mask stream) makes a slot not loaded with the
first beat of a mask and loaded with its last beat, and a command waits
until every wedge slot that it reads is loaded (Pass start). A command
accepted after the first beat of a reload therefore waits for the whole
reload.

In release 1.3 ``ifs_mask_loader`` set ``loaded`` when a last beat was
written and cleared it when a first beat was taken. A mask read of the
running pass delays a write by a cycle (``read_busy``). When mask A's last
beat is taken in the cycle before such a read and mask B's first beat for
the same slot follows at once, B's first beat waits behind A's last beat in
the queue's other entry. The push cleared ``loaded`` first, and the delayed
write of A's last beat set it again a cycle later, so the slot read loaded
for the whole of B's load.

The ready logic lets B's first beat follow A's last beat at once only while
no slot is blocked and no command is being accepted. While a pass reads the
macro, that holds when the pass's wedge lane on that macro is disabled and
its slot is not loaded, so the case needs ``LANE_ENABLE`` with a disabled
wedge lane.

The mend
--------

The write of a last beat now leaves its slot not loaded when the queue's
other entry holds a beat for the same macro and slot (commit 0b86187). After
a last beat the other entry can only hold the first beat of the next mask,
so the loaded state follows the beats in the order in which they were
taken, whatever the timing of their writes. A push of a first beat in the
same cycle as the write still clears the slot, as before. The change adds
one 4-bit compare and an AND term in front of the 16 ``loaded`` flops.

The test
--------

The case comes from the interface specification and the failing case
above, and is written by ``model/gen_cases.py`` (``mask_reload_order``).
The sign-off allows twelve bench runs, so it follows the reload hold parts
at the end of the ``masks`` run, after a core reset with ``LANE_ENABLE`` at
0b10. A pass whose disabled lane 0 is a wedge lane on the empty slot 2 reads
mask macro 0. d cycles after the bench has seen it taken, masks A and B for
slot 4 follow back to back, B's later beats each after seven idle cycles.
When B's first beat has been taken, a command on slot 4 (lane 1, the first
wedge lane) is sent, with the next such pass behind it. When B's beat 30
has been taken, a control step requires that the pass behind has not been
taken, since it is taken only once the command has started, and the
command's results must carry the costs with mask B. d runs from 0 to 177 in
steps of 3 (``tests/cases/README.rst``, Reload order).

With release 1.3's ``ifs_mask_loader.sv`` the ``masks`` run fails and the
other eleven pass::

    test=masks                   BENCH FAIL    1490 ms
    ERROR 50324.445 ns: step 1099: stream 4 is at 585, expected 582
    ERROR 62112.228 ns: result beat 495: expected tag 248 lane 1 winner 1 last 1 forced 0 cost 0x00888780 (word 0x00f8010500888780)

The command check failed at 8 of the 60 delays (6, 33, 45, 75, 87, 129, 141
and 147), and 4 result beats differed. Two probe files outside the
repository swept every d from 0 to 179 (one file would exceed the bench's
entry limit of 32,768), and on release 1.3's loader 19 delays failed there.
With the mend all twelve runs pass, both probe files pass, and the
sign-off's function checks passed with the same two surviving mutants as
before (93.3%, control 100%) and coverage of 99.6% of lines and 99.2% of
branches. The ``masks`` run now takes 93,753 cycles on the RTL, against
59,227.

The fault can also occur on mask macro 1 when lanes 0 and 1 are disabled and
lane 2 is the second wedge lane. That needs three lanes, and the bench runs
at two, so no committed run reaches it; the mend is the same compare for
every slot of both macros.

Runs
----

Release 1.3's database was not on the machine, and the mend changes the
netlist, so the release is a new run rather than an ECO on release 1.3.
Release 1.3's change list named cells and nets of run 26's netlist and tree,
so it moved to ``eco/release_1_3_changes.tcl``, outside the build (it runs as
``flow/eco_changes.tcl`` at commit a325d97), and run 27 started with an
empty list.

Run 27: skew and one setup miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 27 is one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` of
commit 8a37ab7 in a clean clone with an empty ``HOME``. Placement came out at
52.2%, global routing had no overflow and detailed routing ended with 0
violations. The sign-off failed on one endpoint, and every own check passed
but the skew::

    FAIL  slack        41 of 42 items passed, 483 s
            fail setup/func/SS: -0.007541 ns (at least 0), mask_tdest[3] to u_mask_loader.mask_tready$_SDFF_PP0_/D; 1 of 13110 endpoints miss, by 0.007541 ns in all
    SIGNOFF FAIL siquijor_ifs (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record
    FAIL clock_skew clk: 94.0 ps over 6187 clock pins (303.7 to 397.7 ps, limit 80 ps)

The bench passed on both netlists, the reload order part included.

The setup miss is the ready logic of the mask loader, from ``mask_tdest``
through 15 SLVT cells (the blocked-slot select and the admit terms) into the
``mask_tready`` register. The new synthesis shaped that cone differently
from run 26, and the cone must fit in what the 375 ps input budget and the
25 ps of uncertainty leave of the period. The next worst endpoint had
15.3 ps. Every path that the register launches has more
than 200 ps of setup (the output port 218.7 ps), and its input hold at FF
was 23.5 ps.

The skew miss is the macro gate level rule again, now on both read gates of
bank 1. They hung on leaf nets driven from the level-3 buffer at x = 115 um,
far east of the bank 1, reference 0 gate at x = 60 um::

    clk      late    397.7 ps  gen_bank[1].u_ref1.u_macro/rclk
    clk      late    393.0 ps  gen_bank[1].u_ref0.u_macro/rclk
    clk      late    355.2 ps  gen_bank[1].u_ref1.u_macro/wclk

against 320 to 329 ps for their neighbours. The clock tree stage had
estimated them at 449.5 and 459.2 ps against a register tree of 370.7 ps,
and its rounds left them on the leaves.

The ECO list
~~~~~~~~~~~~

Each read gate moves to the net of the same bank's write gate beside it
(``clknet_1_1_0_clk_regs`` for reference 0, ``clknet_3_7_0_clk_regs`` for
reference 1, the move of release 1.3), and one ``BUFx2_ASAP7_75t_R`` goes in
front of the ``mask_tready`` register's clock pin, which delays its capture
edge by about 11 ps. A second trial moved the reference 1 gate to
``clknet_1_1_0_clk_regs`` as well; it ran out of memory beside the sign-off
and was not repeated. On a copy of run 27's routed database at 12 threads
(``make final`` reran only the ECO and final stages)::

    [INFO FLW-1105] ECO: applied 3 changes on 6 nets
    [INFO FLW-1109] ECO: 338 neighbouring nets, 148 nets with a non-default rule, 492 nets rerouted in all
    [INFO FLW-1106] ECO: 6 nets changed, 392 other nets rerouted, 0 router markers
    PASS clock_skew clk: 59.4 ps over 6187 clock pins (304.2 to 363.6 ps, limit 80 ps)

The trial's setup and hold were read with the sign-off's method (its Liberty
copies and the SDC, on the trial's own extraction), which reproduced run 27's
-7.54 ps and FF hold of 8.49 ps exactly. On the trial the ``mask_tready``
endpoint has +10.6 ps at SS and 10.8 ps of hold at FF, and the worst FF hold
is 3.6 ps, at the write data of bank 1, reference 1, whose write gate's net
now also drives the read gate.

``make eco-hold-list`` on the trial listed 24 input pins under 8 ps at BC.
On another copy, the list with a delay cell in front of every pin under
8 ps gave::

    [INFO FLW-1109] ECO: 2044 neighbouring nets, 137 nets with a non-default rule, 2235 nets rerouted in all

Four of the pins are filter pipe 0 registers in dense logic, each with about
400 nets within the stage's 3 um reach. Without them, the 20 macro input
pins still gave 1,506 nets. Both are over the 1,100 nets that the ECO stage
is held to, so the list has no delay cells, and FF hold stays at the
trial's 3.6 ps. Both copies were stopped once the count was read.

Run 28: release 1.4
~~~~~~~~~~~~~~~~~~~

Run 28 is a clean clone of 60abb1f, whose change list holds the two clock
moves and the clock buffer, one uninterrupted ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` with an empty ``HOME``. It took 77 min (64 to the
end of the sign-off, 15 of them in the ECO stage). Its placement equals run
27's (the floorplan picture is the same file), and its ECO stage repeated
the trial on run 27 line for line::

    [INFO FLW-1105] ECO: applied 3 changes on 6 nets
    [INFO FLW-1109] ECO: 338 neighbouring nets, 148 nets with a non-default rule, 492 nets rerouted in all
    [INFO FLW-1106] ECO: 6 nets changed, 392 other nets rerouted, 0 router markers
    SIGNOFF PASS siquijor_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    setup/func/SS: 0.01059 ns (at least 0), mask_tdest[3] to u_mask_loader.mask_tready$_SDFF_PP0_/D
    hold/func/FF: 0.00363 ns (at least 0), u_window_loader.beat_data[98]$_DFFE_PP_/QN to gen_bank[1].u_ref1.u_macro/wdata_in[38]
    port_skew/func/SS/clk: 0.037607 ns (at most 0.04165), u_mask_loader.mask_tready$_SDFF_PP0_/CLK at 0.3515, mean 0.3139
    PASS clock_skew clk: 59.4 ps over 6187 clock pins (304.2 to 363.6 ps, limit 80 ps)

Every own check passed on its final database: the floorplan and scan check
(52.2% at placement), scan shift with no mismatch, four states, SLVT at
13.9% of 54,936 cells, fixed pins, IR drop at 1.5 mW a macro of 1.48% on
VDD and 1.55% on VSS, and the read-back of the views (worst setup 28.8 ps at
``ref_tready`` at WC, worst hold 18.7 ps at BC). Both planted faults were
caught by the same runs as in release 1.2. The bench passed on both
netlists, the ``masks`` run taking 30.8 to 33.3 s per start on the final
netlist and the twelve runs 54.1 to 55.6 s. The group report
(``make report-groups``) reads the worst hold at 1.8 ps on the same macro
pin as the sign-off, and 4.5 ps in filter pipe 0.
``signoff run --release`` in the same clone: ``SIGNOFF PASS siquijor_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with the record check of 19 figures against ``runs/signoff.csv``.

Release 1.4 is run 28's database, commit 60abb1f.

Figures before and after
------------------------

Release 1.3 is run 26 (commit a325d97), release 1.4 is run 28 (commit
60abb1f).

================================  ============  ============  ============
Figure                            Run 26 (1.3)  Run 27        Run 28 (1.4)
================================  ============  ============  ============
Power on the workload (mW)        53.939        53.892        53.893
Macros (mW)                       22.679        22.672        22.672
Clock network cells (mW)          9.041         9.064         9.064
Leakage (mW)                      1.016         1.014         1.014
Setup at SS (ps)                  +16.6         -7.5          +10.6
Hold at FF / SS (ps)              +9.6 / +17.2  +8.5 / +19.3  +3.6 / +18.0
Worst pin slew at SS (ps)         251.3         256.5         256.5
Port register skew (ps)           27.9          30.6          37.6
Clock slew at TT (ps)             38.9          32.4          32.4
Clock skew, own (ps)              51.8          94.0          59.4
Clock skew, sign-off (ps)         49.0          50.8          55.5
IR drop, sign-off VDD/VSS (%)     1.76 / 1.52   1.77 / 1.71   1.77 / 1.71
IR drop, own VDD/VSS (%)          1.51 / 1.42   1.48 / 1.55   1.48 / 1.55
Placed cells                      54,859        54,935        54,936
Synthesized cells                 46,342        46,428        46,428
SLVT share                        14.1%         13.9%         13.9%
Cell area (um2)                   7,377.7       7,376.1       7,376.2
Nets rerouted by the ECO stage    1,006         none          492
================================  ============  ============  ============

Synthesis of the mended RTL gave 86 more cells than run 26's. Power, slew
and IR drop did not move with the ECO list. Port register skew rose by
7 ps with the clock buffer, which serves the setup miss at the same
register. The worst FF hold is at a write data pin of bank 1, reference 1,
whose write clock arrives at 363.6 ps, 42 ps after its neighbours and
8.4 ps later than in run 27 (355.2 ps), since its gate's net now also
drives the read gate. Run 26 had delay cells in front of such pins, and run
28 has none. The sign-off's ``clock_skew_ns`` has no limit and
another definition than the own check, and it did not see run 27's late
pins.

Not checked
-----------

- The LEF of release 1.4 was not compared with release 1.3's issued LEF,
  whose database is not on the machine. ``make check-pins`` found all 450
  pins on release 1.0's layers and boxes.
- The mask macro 1 form of the fault needs three lanes and is not reached
  by the bench, which runs at two.
- No delay cells were added for the FF hold of 3.6 ps, since they would
  take the ECO stage over its 1,100 nets. A later release that rebuilds the
  database can add hold margin in the flow's own repair instead.
- The macro gate level rule still works on placement estimates. The change
  list's names hold only for the netlist and tree of commit 60abb1f, and the
  ECO stage stops with an error when a name is missing.
- The rise of the SLVT share and of the IR drop on VSS from run 26 came with
  the new synthesis and placement and was not analysed further.
