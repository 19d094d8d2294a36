Synthesis by unit
=================

The flow synthesizes flat. To see where the cells go we synthesized the same
RTL once with the hierarchy kept (``make synth-hier``, variant ``hier``), with
the same Vt list, adder setting and ABC script as the flat run. The RTL was
that of commit 2073527.

Cells per unit
--------------

Counts are Yosys cells after mapping, before scan, taps and repair. Area is
the Liberty area in um2. The SRAM wrappers row holds the seven macros (2,824
um2 by their Liberty views) and the wrappers' read registers.

========================  ========  ==========  =======
Unit                         Cells        Area    Flops
========================  ========  ==========  =======
``u_pipe0``                 14,550     2,109.2    1,031
``u_pipe1``                 14,535     2,107.6    1,031
``gen_lane[2].u_lane``       7,187     1,039.8    1,034
``gen_lane[1].u_lane``       7,187     1,039.8    1,034
``gen_lane[0].u_lane``       7,039     1,023.1    1,034
``u_broadcast``              1,455       192.0      392
SRAM wrappers                1,424     3,040.9      423
``u_result``                 1,218       150.3      195
``u_mask_loader``            1,210       153.6      198
``u_cmd``                      896       121.9      255
``u_source_loader``            834       103.9      156
``u_window_loader``            651        80.6      141
``u_ring_node``                433        51.7       64
``u_config_sync``              340        45.6       78
``u_stall``                     26         3.4        8
``u_reset_sync``                11         1.8        4
``u_ring_reset_sync``           11         1.8        4
Top level                        9         0.7        0
Total                       59,016    11,268.0    7,082
========================  ========  ==========  =======

The two filter pipes are half of the logic, and the three lanes another third.
The flat synthesis of the RTL a few commits later mapped
to 52,758 cells and 6,938 um2 of standard cells, about 11% fewer cells than
the hierarchical one, because ABC then works across unit boundaries.

Kept registers
--------------

The first flat runs folded the eight stall copies of ``u_stall`` into one
flop. ``(* keep *)`` sits on the wire, which is an alias of the flop output,
and opt_merge does not look at wire attributes. ``flow/synth.tcl`` now splits
the flops behind kept wires into single bits and marks each one, and the
report ``synth_kept.txt`` shows 8 kept flops.

Vt mix
------

With ``ASAP7_USE_VT = LVT RVT SLVT`` (LVT first, so flops are LVT) the flat
netlist has 15.1% LVT, 71.2% RVT and 13.7% SLVT cells. After placement and
repair the SLVT share was 9.0% (run 1 in the run table), well under the
specification's 28%.
