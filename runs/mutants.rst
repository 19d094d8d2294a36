Mutant survivors
================

``signoff run signoff/siquijor_ifs.toml --only lock,design,bench,coverage,mutants``
at two lanes (commit d562fa8) caught 28 of 30 mutants over all modules and 20
of 20 in control logic, with one more proved equivalent and one set aside.
Coverage was 99.6% of lines and 99.2% of branches. CI runs the same mutant
draw at every landing.

Two mutants survive. We found no input sequence that reaches either, and we
give the reasoning instead of a test. Neither was proved equivalent by the
command, so both stay listed here.

======================================  ======================================================================
Mutant                                  Why no test reaches it
======================================  ======================================================================
``rtl/ifs_lane.sv:484``, ``!stall``      The gate then also opens in stalled cycles. The row registers that
stuck at 1 in lane 1's even-row clock   feed ``even_row`` are held during a stall, so the extra loads write
gate enable                             the value that the first cycle after the stall writes anyway, and no
                                        register reads ``even_row`` in between.
``rtl/ifs_window_loader.sv:53``,        ``ref_tready`` rises only when the buffer that the beat goes to is
``beat_valid`` cleared in every cycle   free, so every beat taken is written in the next cycle and
without a new beat                      ``write_now`` is true whenever ``beat_valid`` is. A beat could wait
                                        only if a sender withdrew an offered beat, which AXI4-Stream forbids.
======================================  ======================================================================

The second reason rests on an assertion of the window loader, which no bench
run has fired. The first survived at three lanes as well.

The uncovered lines and branches are the third-wedge-lane decode of
``ifs_cmd``, which two lanes cannot reach, and the ``scan_mode`` arms of
``ifs_reset_sync``, which functional runs hold at 0.
