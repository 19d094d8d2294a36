Release 1.3: mask reload hold
=============================

Release 1.3 is release 1.2 with a mend of the mask loader. A reload of a
wedge slot could be accepted while a waiting command still needed the
slot's previous mask, and the command then read the new one. Ports, pins,
outline, protocol and every target stay as in release 1.2. Slack is in ps,
setup at SS (WC) and hold at FF (BC). SRAM figures are estimates, since the
views are typical only.

The fault
---------

The interface specification (Mask stream) makes a slot loaded with the last
beat of its mask, and holds the first beat of a new mask for a loaded slot
while an accepted command still uses it. A command accepted while its slot
is empty or loading waits for that mask and uses it, so the next mask for
the slot must wait until that pass has issued its last mask read.

Release 1.2 took the next mask too early in two ways, both at every lane
count:

- Back to back. A command waits on the empty slot 4 of mask macro 0 because
  its windows are withheld, and two masks for slot 4 follow with
  ``mask_tvalid`` high throughout. ``mask_tready`` stayed high after the
  first mask's last beat, and the second mask's first beat was taken on the
  next edge. The pass later read the second mask.
- Behind a delayed write. A mask read of the running pass delays the write
  of beat 30 of the first mask, so its last beat waits in the loader's
  second queue entry. The second mask's first beat was taken two cycles
  after the last beat of the first, while the next command still waited on
  the slot.

``ifs_mask_loader`` counted a slot as loaded for the hold only when
``loaded`` was set or when the beat at the head of its queue was a last
beat. A last beat taken in the same cycle, and one in the queue's second
entry, were left out, so the slot looked empty to the ready logic although
its mask was complete at the port.

The mend
--------

A last beat that has been taken but not yet written now counts its slot as
loaded for the hold, whether it is taken in this cycle or waits in either
queue entry (commit dfa29bb). The assertion on an accepted first beat counts
the queued last beats as well. The added term lies on the ``mask_`` input
path to ``mask_tready``. After placement, before repair and with ideal
clocks, that path read -54.5 ps (``mask_tvalid`` through 11 cells); after
the clock tree the input port group has 96.5 ps of setup (run 23), and the
sign-off's timing and port checks passed in runs 24 to 26.

The test
--------

The cases come from the interface specification and the failing cases
above, and are written by ``model/gen_cases.py``. A first version added a
thirteenth bench run, which the sign-off's design check refused::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/runs: 13 runs (at most 12)

The cases therefore follow the existing content of the ``masks`` run, after a
core reset, and the first part of ``masks.hex`` is unchanged. They send two
masks for one slot in a row while a command that needs the slot has not
read it yet:

- back to back while the command waits 300 cycles for its windows, on each
  mask macro;
- back to back while a pass runs on mask macro 0 and the next command waits
  on slot 4, with the masks sent d cycles after the bench has seen that
  command taken;
- the same with exactly one idle cycle between the masks, with
  ``LANE_ENABLE`` at 0b10 and a disabled wedge lane on an empty slot, so the
  running pass holds no slot;

with d from 0 to 180 in steps of 5, each in its own core reset. A control
step requires the mask stream to stand at the end of the first mask while
the pass cannot have read it, and every result beat is checked. The two
masks of a pair are a wedge and its inverse, and the generator stops if any
checked pass gives equal results with either mask. To place exactly one
idle cycle, the aux field of a stream entry now gives the idle cycles before
that beat (0 in every other case), and the bench reads case files of up to
32,768 entries (``tests/cases/README.rst``).

With release 1.2's ``ifs_mask_loader.sv`` the ``masks`` run fails and the
other eleven pass::

    test=masks                   BENCH FAIL     273 ms
    ERROR 7444.937 ns: step 88: stream 3 is at 1120, expected 1088
    ERROR 7699.002 ns: result beat 72: expected tag 37 lane 0 winner 1 last 0 forced 0 cost 0x004df680 (word 0x00250004004df680)

A copy of the bench without its limit of 20 errors counted the failures by
part: both first parts (mask macros 0 and 1) on the control step and on the
costs, the second part at 13 of 37 delays (0, 45, 55, 75, 95, 125 and 150 to
180) and the third at 7 (0, 10, 30, 50, 80, 130 and 145). The delays from
150 on come after the running pass has ended, where the back-to-back fault
applies again. With the mend all twelve runs pass (``masks`` in 59,227
cycles, 0.3 s under Verilator), and so does the sign-off's bench on both
netlists (runs 24 to 26).

Runs
----

Run 23, a clean clone of dfa29bb (the mend alone), was stopped in detailed
routing when the cases were ready, since the cases change no input of the
layout. Run 24, a clean clone of c1efcdf with the cases, built the same
layout from the start.

Run 24: skew with the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off passed (``SIGNOFF PASS siquijor_ifs: 29 passed``) and every
own check passed but the skew::

    clk      late    376.8 ps  gen_bank[1].u_ref1.u_macro/rclk
    clk      late    336.2 ps  u_pipe0.vertical_coef[33]$_SDFF_PN0_/CLK
    FAIL clock_skew clk: 91.8 ps over 6187 clock pins (285.0 to 376.8 ps, limit 80 ps)

The read gate of bank 1, reference 1 hung on the leaf net
``clknet_4_15__leaf_clk_regs`` at 296.8 ps, and its pin arrived 78.0 ps
after its neighbours. Without that pin the spread is 51.2 ps. The clock
tree stage had estimated the pin at 442.2 ps against a register tree of
350.9 ps, and its level rule had tried the gate one level up and moved it
back, because on the placement estimates that left it further from the
register tree. This is the weakness that release 1.2's record names: the
rule works on estimates that misjudge the gate's wires, and a new placement
can leave one macro read clock behind.

The repair is the ECO stage's ``eco_clock``, as tried on run 21. The gate
moves to ``clknet_3_7_0_clk_regs``, the level-3 net that clocks the same
bank's write gate, which stands 0.3 um away (``flow/eco_changes.tcl``). On a
copy of run 24's routed database, ``make final`` on 12 threads reran only
the ECO and final stages in about 8 min::

    [INFO FLW-1105] ECO: applied 1 changes on 2 nets
    [INFO FLW-1109] ECO: 0 neighbouring nets, 149 nets with a non-default rule, 151 nets rerouted in all
    [INFO FLW-1106] ECO: 2 nets changed, 125 other nets rerouted, 0 router markers
    PASS clock_skew clk: 56.5 ps over 6187 clock pins (286.0 to 342.5 ps, limit 80 ps)

with the read pin at 342.4 ps, beside the bank's write pin at 342.5 ps.

Run 25: the clock change, and hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 25 is a clean clone of d4a77eb, which adds that line to the change
list. The ECO stage repeated the trial exactly (``FLW-1106 ECO: 2 nets
changed, 125 other nets rerouted, 0 router markers``), the sign-off passed
with 29 checks and every own check passed, the skew at 56.5 ps. FF hold,
however, fell from 7.6 to 3.3 ps::

    hold/func/FF 0.003302 ns (at least 0), u_window_loader.beat_data[72]$_DFFE_PP_/QN to gen_bank[1].u_ref1.u_macro/wdata_in[12]

The read gate now loads the net of the same bank's write gate, whose pin
moved from 332.9 to 342.5 ps, so the bank's write data is captured 9.6 ps
later. ``make report-groups`` put the macro inputs at 1.0 ps of hold (it
reads lower than the sign-off), against the flow's aim of 15 ps, and
``make eco-hold-list`` listed 17 write data pins of that bank, 9 of wedge
mask 0 and one filter pipe register under 8 ps. Each of these 27 pins gets
one ``HB1xp67`` in front (commit a325d97, whose message miscounts the bank's
pins as 24). On a copy of run 25's routed database::

    [INFO FLW-1105] ECO: applied 28 changes on 56 nets
    [INFO FLW-1109] ECO: 805 neighbouring nets, 145 nets with a non-default rule, 1006 nets rerouted in all
    [INFO FLW-1106] ECO: 56 nets changed, 646 other nets rerouted, 0 router markers
    PASS clock_skew clk: 51.8 ps over 6187 clock pins (285.9 to 337.7 ps, limit 80 ps)

and the worst hold by group rose to 7.8 ps at the macro inputs
(``gen_mask[0].u_mask_ram.u_macro/wd_in[18]``), with setup by group within
0.7 ps of run 25.

Run 26: release 1.3
~~~~~~~~~~~~~~~~~~~

Run 26 is a clean clone of a325d97 with both parts of the change list, one
uninterrupted ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` with an
empty ``HOME``, which took 73 min (66 to the end of the sign-off, 16 of them
in the ECO stage). Its placement equals run 24's (the floorplan picture's
dump is the same file), and its ECO stage repeated the trial on run 25 line
for line::

    [INFO FLW-1105] ECO: applied 28 changes on 56 nets
    [INFO FLW-1106] ECO: 56 nets changed, 646 other nets rerouted, 0 router markers
    SIGNOFF PASS siquijor_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    hold/func/FF 0.009619 ns (at least 0), gen_bank[1].u_ref1.read_hold[7]$_DFF_P_/QN to u_pipe1.head[20]$_DFF_P_/SI
    PASS clock_skew clk: 51.8 ps over 6187 clock pins (285.9 to 337.7 ps, limit 80 ps)

Every own check passed on its final database: the floorplan and scan check
(52.2% at placement), scan shift with no mismatch, four states, SLVT at
14.1% of 54,859 cells, fixed pins, IR drop at 1.5 mW a macro of 1.51% on
VDD and 1.42% on VSS, and the read-back of the views. Both planted faults
were caught by the same runs as in release 1.2. The bank's two macro clock
pins arrive at 336.6 and 336.7 ps against 299 ps for their neighbours, and
the worst hold by group is 7.8 ps at a wedge mask's write data.
``signoff run --release`` in the same clone: ``SIGNOFF PASS siquijor_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with the record check of 19 figures against ``runs/signoff.csv``.

Release 1.3 is run 26's database, commit a325d97.

Figures before and after
------------------------

Release 1.2 is run 22 (commit 1f87c09), release 1.3 is run 26 (commit a325d97).

================================  ============  ============  ============  ============
Figure                            Run 22 (1.2)  Run 24        Run 25        Run 26 (1.3)
================================  ============  ============  ============  ============
Power on the workload (mW)        53.628        53.942        53.942        53.939
Macros (mW)                       22.687        22.679        22.679        22.679
Clock network cells (mW)          8.905         9.042         9.043         9.041
Leakage (mW)                      0.989         1.016         1.016         1.016
Setup at SS (ps)                  +17.5         +17.1         +16.9         +16.6
Hold at FF / SS (ps)              +8.8 / +23.4  +7.6 / +18.2  +3.3 / +18.0  +9.6 / +17.2
Worst pin slew at SS (ps)         239.7         251.3         251.3         251.3
Port register skew (ps)           28.3          29.0          28.9          27.9
Clock slew at TT (ps)             38.9          38.9          38.9          38.9
Clock skew, own (ps)              58.6          91.8          56.5          51.8
Clock skew, sign-off (ps)         52.7          48.6          48.4          49.0
IR drop, sign-off VDD/VSS (%)     2.23 / 2.07   1.76 / 1.52   1.76 / 1.52   1.76 / 1.52
IR drop, own VDD/VSS (%)          1.85 / 1.75   1.51 / 1.42   1.51 / 1.42   1.51 / 1.42
Placed cells                      55,010        54,832        54,832        54,859
SLVT share                        9.7%          14.1%         14.1%         14.1%
Cell area (um2)                   7,381.4       7,376.2       7,376.2       7,377.7
Nets rerouted by the ECO stage    none          none          151           1,006
================================  ============  ============  ============  ============

The sign-off's ``clock_skew_ns`` has no limit and another definition than
the own check, and it did not see run 24's late pin. The SLVT share rose
from 9.7% to 14.1% with the new synthesis and placement; the repair that
chose these cells was not analysed further, and the share stays well under
the 28% limit. The sign-off's IR drop fell with the new placement. Its worst
points lie at (93.0, 83.4) um on VDD and (92.4, 79.9) um on VSS, at the
east edge of filter pipe 0; the cause of the fall was not analysed.

Not checked
-----------

- The LEF of release 1.3 was not compared with release 1.2's issued LEF,
  whose database is not on the machine. ``make check-pins`` found all 450
  pins on release 1.2's layers and boxes.
- The new cases reach the hold through the ports only. The readiness bounds
  that the interface specification gives for mask beats (at most three
  cycles for a beat that is not held, four after the read that held one)
  were measured with a probe copy of the bench and read from the RTL, and
  no committed run checks them.
- The macro gate level rule still works on placement estimates, so a later
  placement can again need an ``eco_clock`` entry. The change list's names
  hold only for the netlist and tree that it was written against, and the
  ECO stage stops with an error when a name is missing.
