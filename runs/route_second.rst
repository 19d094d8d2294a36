Second routed run on the frozen RTL
===================================

Run 9 is the first run on the frozen RTL (commit 4027944) and the flow of
9b2b8ec. It took the design from synthesis to GDS and through the full
sign-off. A clean clone built the same stages to the routed database with the
same thread count (8) and gave the same databases, stage by stage, by the
checksums that the flow prints::

    1_synth       7c0ab01f765044831dce   (both builds)
    3_2_place_iop 2be3f23646abed80b10c   (both builds)
    5_1_grt       e527730ad6f0d1f7b6c1   (both builds)

Slack is in ps, with 5% derates (10% on the macros, whose views are typical
only, so SRAM paths are estimates), setup uncertainty in, and propagated
clocks.

What changed after run 6
------------------------

Run 6 missed setup at SS by 28.5 ps after routing, in the final addition of
the vertical filter stage (``u_pipe0.vertical_partial[25]`` to
``u_pipe0.out_pred[31]``, 732 ps of data path through 22 cells), and the
product stage before it had only 2.9 ps left::

    u_pipe1.vertical_coef[13] -> u_pipe1.vertical_partial[6]    2.932  slack (MET)
    u_pipe0.vertical_partial[25] -> u_pipe0.out_pred[31]      -28.508  slack (VIOLATED)

Neither stage could take work from the other, so the filter pipe got one
more stage. The products are now kept as four carry-save rows, and the final
addition is split at bit 12: the new stage adds the low bits and keeps their
carry, and the output stage adds the high bits. The pipe's latency grew by
one cycle, which the lanes follow through the valid and position flags. The
bench (9 of 9 runs), the unit benches and the throughput figures (178.45 and
177.22) were unchanged.

The clock tree of run 8 put a delay buffer in front of every clock gate whose
registers ran more than 12 ps ahead of the register tree. A gate that runs
more than 12 ps behind it is now moved one level up the tree, onto the input
net of the buffer that drove it, and that buffer goes if it has no load left.
Gates behind a delay buffer of the flow are not moved, so the two rules do
not undo each other.

Placement, clock tree and global route
--------------------------------------

=============================  ==========  ==========  ==========  ==========
Run 9                          WC setup    WC TNS      WC hold     BC hold
=============================  ==========  ==========  ==========  ==========
Placement (ideal clocks)       13.5        0.0
Tree, before repair            -116.0      -1,103.2    -58.8       -61.7
Tree, after repair             3.3         0.0         31.5        13.1
Global route, after repair     0.2         0.0         >= 15.0     >= 15.0
=============================  ==========  ==========  ==========  ==========

Placement held 46,035 cells and 6,561 um2 of cells at 51.9% of the core, with
chains of 2,058, 2,058, 2,058 and 91 flops. Gate balancing took three rounds,
added 44 delay buffers and moved 14 of the 71 gates up::

    [INFO FLW-1052] round 1: 30 gates ahead of the register tree, 13 moved up
    [INFO FLW-1052] round 2: 12 gates ahead of the register tree, 1 moved up
    [INFO FLW-1052] round 3: 2 gates ahead of the register tree, 0 moved up

The skew check read 59.5 ps for ``clk`` on the tree database, against 123.5
ps in run 6 and 55.5 ps in run 8. Hold repair added 4,624 buffers after the
tree (7,700 in run 6) and 172 at global route. Global routing found no
overflow on any layer, and the 875 reserved M7 tracks were blocked before it
started::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2      405715     152116   37.49%      0
    M3      554015     122915   22.19%      0
    M4      424806      79014   18.60%      0
    M5      440626      13582    3.08%      0
    M6      307614      28781    9.36%      0
    M7      218961        333    0.15%      0

Detailed routing
----------------

With setup met at global route, detailed routing started at once. It took
1 h 51 min on 8 threads, longer than run 6 because a second build ran beside
it, and peaked at 18.1 GB::

    [INFO DRT-0199]   Number of violations = 11746.   (pass 0)
    [INFO DRT-0199]   Number of violations = 956.     (pass 1)
    [INFO DRT-0199]   Number of violations = 505.     (pass 2)
    [INFO DRT-0199]   Number of violations = 0.       (pass 6)
    [INFO FLW-1041] detailed routing left 0 markers

The routed design has 228,262 um of wire and 481,893 vias. M7 carries 171 um.

Sign-off of the routed database
-------------------------------

The full sign-off (``make signoff``) on the final database of run 9, before
any ECO, passed 24 checks. Setup, hold, port skew and clock slew now pass at
every corner:

=========================================  ============  ============  ==========
Figure                                     Run 6         Run 9         Limit
=========================================  ============  ============  ==========
Setup at SS (ps)                           -28.5         +5.3          0
Hold at FF (ps)                            +7.3          +8.0          0
Port register skew, clk at SS (ps)         49.2          24.9          41.65
Clock pin slew at TT (ps)                  72.1          32.8          60
Clock skew by the sign-off (ps)                          41.7
Clock skew by ``make check-skew`` (ps)     123.5         49.3          80
Placed cells                               56,048        54,704
Cell area (um2)                            7,399         7,340
Utilization at the end (%)                 56.4          56.1
Power on the workload (mW)                               78.2
=========================================  ============  ============  ==========

The worst setup path is now in the product stage of the vertical filter
(``u_pipe0.vertical_coef[21]`` to ``u_pipe0.vertical_partial[150]``). These
items failed:

- electrical, ``slew/func/SS`` and ``slew/shift/SS``: 30 SE pins of scan
  flops at up to 328.8 ps against the 320 ps that Liberty allows. Placement
  buffered ``scan_en`` for its estimated wires, and the routed leaf nets of 30
  to 50 pins are slower.
- ir: 5.18% on VDD and 7.22% on VSS, pending as a fault of the command (see
  below).
- slack and clocks: only the pending rows of run 6, under which nothing
  failed any more. They were removed.
- record: ``runs/signoff.csv`` had no row yet.

DRC, LVS, routing, equivalence, the gate-level runs, crossings, power and
the outline goals passed. The own checks on the same database passed: scan
shift through all four chains, the four-state run, an SLVT share of 8.3%,
clock skew of 49.3 ps, and the floorplan check.

Static IR drop
--------------

The sign-off's ir check counts each macro at the power that its Liberty
view gives plus the 1.5 mW of the limits. The kit's fake SRAM views put
1.345 pJ on every edge of each clock pin, and the macro clocks are never
gated, so each reference bank counts 8.1 mW and each other macro 4.9 mW,
47.1 mW of the 78.2 mW in all. The specification counts 1.5 mW per macro.
The own check (``make check-ir``) takes the sign-off's power of every cell,
counts each macro at exactly 1.5 mW and feeds the grid at the same 24
points a net:

=================================  =========  =========
Run 9                              VDD        VSS
=================================  =========  =========
Sign-off ir check                  5.18%      7.22%
Own check, 1.5 mW per macro        1.82%      2.19%
Own check, 8.1 mW per macro        5.01%      6.95%
=================================  =========  =========

The last row is the check's self-test. The worst drop under the sign-off's
counting lies at the east reference bank, whose 11.6 mA reach the grid
through a single M5 strap of each net. The item stays pending with a reason
that starts with 'tool:'.

ECO attempt on the scan enable
------------------------------

An ECO script on the routed database of run 9 extracted the parasitics at
SS, sized up the driver of every SE pin above 300 ps by one step in its own
Vt flavour, removed the fill, legalized and took the wires off the nets of
every cell that had moved or changed::

    [INFO FLW-1204] sized up 177 scan enable buffers
    [INFO FLW-1205] 407 nets lose their wires

Incremental global routing on the database as read from disk gave every net
a guide again (432,922 guides), and the detailed router then routed every
net against the wires that were already there::

        Completing 50% with 431495 violations.

A second try kept guides only on the 407 nets without wires (23,363 guides).
The router then worked on those alone for its first 20%, but from 30% on it
again reported 431,555 markers, now on the wires of nets that it had not
touched (``_06398_`` on M2, ``net10055`` on M3). We stopped it there as
well. The ECO is not in the flow, and the slew item stands in
``signoff/pending`` with its figure.

Run 11 then repeated run 9 to global route with a slew margin of 20% for the
flow's repair (``SLEW_MARGIN=20`` on the command line, not committed). The
repair at placement found nothing to do, because the ``scan_en`` buffers are
placed during global placement, and the repair at global route found only
three nets over the lowered limit::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 3 nets.

Setup, hold and congestion at global route were those of run 9. The wire
estimates of global routing put the SE pins far below the 300 to 329 ps that
extraction gives after routing, and the placement estimate put the worst at
286 ps, so a margin alone does not reach them. The next run must bound the
leaf nets of the ``scan_en`` tree themselves, by fanout or by a tighter
transition limit on those nets in the flow's SDC, and be judged after
routing.

Sign-off from a clean clone
---------------------------

A clean clone of be577a9 ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` with an empty home folder. Synthesis, placement, the
tree, global and detailed routing gave the same databases as run 9 (the
checksums above, and 0 markers after routing). We stopped it when the final
stage began, moved the clone to 5fa9ff7, which changes only the pending list
and the run records, and ran the same command again. Make rebuilt the final
stage and the views and ran the command and the own checks. It took 35 min
from there and ended with exit code 0::

    PASS  slack        42 of 42 items passed, 194 s
    PASS  clocks       16 of 16 items passed, 608 s
    OPEN  electrical   11 of 13 items passed, 184 s
    OPEN  ir           0 of 2 items passed, 720 s
    PASS  drc          3 of 3 items passed, 966 s
    PASS  lvs          7 of 7 items passed, 296 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN siquijor_ifs (not signed off): 25 passed; open: ir, electrical;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS scan_shift: 4 chains of 2058 2058 2058 91 flops, 8488 bits compared, 0 mismatches
    PASS four_state: 1200 clk and 200 ring_clk edges after reset, no unknown control output, 2 result beats
    PASS slvt_share: 8.3% of 54704 cells are SLVT (limit 28%)
    PASS clock_skew clk: 49.3 ps over 6187 clock pins (231.9 to 281.3 ps, limit 80 ps)
    PASS ir_drop VDD: 1.82% (12.7 mV), worst at clkbuf_4_13__f_clk_regs (91.31, 81.81 um), over 124925 pins (limit 3%)
    PASS ir_drop VSS: 2.19% (15.3 mV), worst at FILLER_301_1688 (92.50, 82.62 um), over 124925 pins (limit 3%)

The lock check is not applicable in the clone because it compares the
project with the locked folder beside the working tree, which the clone does
not have. In the working tree it passed on the same database. The figures
equal those of run 9 in the working tree, and ``runs/signoff.csv`` is the
clone's record.
