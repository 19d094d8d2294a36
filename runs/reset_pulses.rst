Short core resets on the netlists
=================================

Commit f4d1c35 adds the short-reset part to the ``core_reset`` bench run:
26 pulses of ``rst_n`` of 1.24 cycles, 25 of them while a pass runs, each
followed at once by two new sub-blocks (Testbench cases, Short core resets
while a pass runs). It changes the case generator, the case file and the
documents, and no RTL, constraint or flow file. The part fails when the
reset of ``select_valid`` in ``ifs_filter_pipe`` is removed, which no other
run does. Run 29 checks the part on the resynthesized and final netlists
and repeats release 1.4's sign-off on the new commit.

Run 29
------

Run 29 is a clean clone of f4d1c35 beside the locked limits, one
uninterrupted ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` with an
empty ``HOME``, on another machine than run 28's. It took 170 min, 141 of
them to the end of the sign-off, with 62 min in detailed routing and 34 min
in the ECO stage's routing pass (77 min in all for run 28). The ECO stage
repeated run 28 line for line::

    [INFO FLW-1105] ECO: applied 3 changes on 6 nets
    [INFO FLW-1109] ECO: 338 neighbouring nets, 148 nets with a non-default rule, 492 nets rerouted in all
    [INFO FLW-1106] ECO: 6 nets changed, 392 other nets rerouted, 0 router markers
    PASS  gatesim      24 of 24 items passed, 634 s
    SIGNOFF PASS siquijor_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    setup/func/SS: 0.01059 ns (at least 0), mask_tdest[3] to u_mask_loader.mask_tready$_SDFF_PP0_/D
    hold/func/FF: 0.00363 ns (at least 0), u_window_loader.beat_data[98]$_DFFE_PP_/QN to gen_bank[1].u_ref1.u_macro/wdata_in[38]
    PASS clock_skew clk: 59.4 ps over 6187 clock pins (304.2 to 363.6 ps, limit 80 ps)

The record step wrote ``runs/signoff.csv`` with no change from run 28, and
``make floorplan-picture`` on the placed database gave a file equal byte for
byte to run 28's picture (run record Release 1.4). Every own check passed on
the final database with run 28's figures. ``signoff run --release`` in the
same clone: ``SIGNOFF PASS siquijor_ifs: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``, with the record check of 19 figures.

The ``core_reset`` run passed from all four starts (three seeds and all
ones) on both netlists. Its times, and those of the twelve runs, are the
wall times that Verilator printed while other checks of the sign-off ran
beside it.

==================================  =============  =============
Figure                              Run 28         Run 29
==================================  =============  =============
Commit                              60abb1f        f4d1c35
``core_reset`` on the RTL (cycles)  2,720          13,711
``core_reset``, final netlist (s)   not kept       4.2 to 4.6
``core_reset``, synthesis (s)       not kept       1.2 to 1.5
``masks``, final netlist (s)        30.8 to 33.3   27.4 to 30.8
Twelve runs, final netlist (s)      54.1 to 55.6   54.5 to 58.4
Setup at SS / hold at FF (ps)       +10.6 / +3.6   +10.6 / +3.6
Power on the workload (mW)          53.893         53.893
Coverage, lines / branches          99.6% / 99.2%  99.6% / 99.2%
Mutants, all / control              93.3% / 100%   93.3% / 100%
==================================  =============  =============

Not checked
-----------

- The times of ``core_reset`` on the netlists in run 28 were not kept, so
  the cost of the part is read from the RTL's cycle count alone.
- The removal of the reset of ``capture_valid`` in the filter pipe or of
  ``in_valid`` in the broadcast still passes all twelve runs, on RTL copies
  outside the repository. Whether either can change an output was not
  analysed.
- The final netlist's twelve runs stay over the sign-off's guidance of
  40 s, as in run 28.
