Synthesis by unit
=================

The flow synthesizes flat. To see where the cells go we synthesized the same
RTL with the hierarchy kept (``make synth-hier``, variant ``hier``), with the
same Vt list, adder setting and ABC script as the flat run. The RTL was that
of commit 5f2f4c5, which builds two lanes.

Cells per unit
--------------

Counts are Yosys cells after mapping, before scan, taps and repair. Area is
the Liberty area in um2. The SRAM wrappers row holds the seven macros (2,821
um2 by their Liberty views) and the wrappers' read registers.

========================  ========  ==========  =======
Unit                         Cells        Area    Flops
========================  ========  ==========  =======
``u_pipe0``                 14,550     2,107.1    1,031
``u_pipe1``                 14,532     2,105.0    1,031
``gen_lane[0].u_lane``       7,218     1,038.1    1,034
``gen_lane[1].u_lane``       7,130     1,030.9    1,034
SRAM wrappers                1,424     3,040.9      423
``u_broadcast``              1,353       179.1      368
``u_mask_loader``            1,100       142.9      198
``u_source_loader``            859       106.6      163
``u_cmd``                      832       117.2      237
``u_result``                   816       106.1      161
``u_window_loader``            667        83.2      148
``u_ring_node``                407        49.1       63
``u_config_sync``              330        43.7       76
``u_stall``                     23         3.0        7
``u_reset_sync``                11         1.8        4
``u_ring_reset_sync``           11         1.8        4
Top level                        9         0.7        0
Total                       51,272    10,157.3    5,982
========================  ========  ==========  =======

The two filter pipes are over half of the logic, and the two lanes another
quarter. Each lane is about 7,200 cells, so the three-lane build of commit
2073527 had 59,016 cells in this count. The flat synthesis of 5f2f4c5 maps
to 46,203 cells and 6,060 um2 of standard cells, about 10% fewer cells than
the hierarchical one, because ABC then works across unit boundaries.

Kept registers
--------------

The first flat runs folded the stall copies of ``u_stall`` into one flop.
``(* keep *)`` sits on the wire, which is an alias of the flop output, and
opt_merge does not look at wire attributes. ``flow/synth.tcl`` now splits
the flops behind kept wires into single bits and marks each one. The report
``synth_kept.txt`` shows all 7 copies kept.

Vt mix
------

With ``ASAP7_USE_VT = LVT RVT SLVT`` (LVT first, so flops are LVT) the flat
netlist has 14.6% LVT, 72.1% RVT and 13.3% SLVT cells. After placement and
repair the SLVT share was 7.9% (run 4 in the run table), well under the
specification's 28%.
