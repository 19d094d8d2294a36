Siquijor-IFS integration notes
==============================

Siquijor-IFS is the compound-prediction interpolation filter search block of
the AV1 encoder core. It is a flat ASAP7 hard block with seven SRAM macros,
two asynchronous clocks (``clk`` at 833 ps and ``ring_clk`` at 5 ns), a
reset for each, and four scan chains. These notes give what the chip team
needs to place, route, power and time one instance. The port behaviour is
specified in the interface specification and the floorplan is derived in
the implementation plan (Floorplan).

The current views are those of release 1.4, written by run 28. Releases 1.3
and 1.4 mend the mask loader (see Release 1.3 and Release 1.4 below).
Release 1.2 gated the macro clocks for power and kept the boundary of release 1.1,
which in turn is release 1.0 with ECO 1, a change of one rule of the result
unit. A figure that names run 13, 14, 15, 22 or 26 describes an earlier
release and holds for release 1.4 only where the sections below say so. Every
figure names the run that made it or comes from the constraints.

Outline and pins
----------------

The die is 168.48 x 112.32 um, with the core 1.08 um inside it on every side
(166.32 x 110.16 um, 408 rows). Signal pins sit on the die edge, on M5 along
the north and south edges and on M4 and M6 along the east and west edges.
Power comes only through M9 (see below). ``make views`` writes every pin
with its edge, layer and centre to ``build/views/reports/pins.txt``.

The pin regions follow the macros, so that each interface enters next to the
logic it feeds. The spans below run from the first to the last pin centre in
run 13.

====================================  ======  ============  =================  ========
Interface                             Edge    Layers        Span (um)          Pins
====================================  ======  ============  =================  ========
``ref_`` (reference stream)           north   M5            x 76.33 to 92.17   132
``src_``, ``mask_``, ``cmd_``         west    M4, M6        y 46.19 to 74.60   204
``res_`` (result)                     east    M4, M6        y 13.07 to 71.05   66
``clk``                               south   M5            x 83.82            1
``rst_n``, ``scan_``                  south   M5            x 75.95 to 83.15   11
``ring_`` (clock, reset, data)        south   M5            x 85.26 to 88.62   36
====================================  ======  ============  =================  ========

Port budgets
------------

Every input ends at a register in the same cycle and every output comes
straight from a register, with no combinational path from an input to an
output. The budgets below are the time outside the block, counted from the
mean clock arrival at the block's registers. A ready output has the budget
of its interface's inputs, because it travels the same wires back. The
specification has every port driven by at most a BUFx2 and loaded with at
least 4 fF, and the block is timed with a BUFx2 on each input and 4 fF on
each output.

============================================  ============  ==========  ===========
Ports                                         Clock         Input (ps)  Output (ps)
============================================  ============  ==========  ===========
``ref_``                                      ``clk``       455         455
``src_``, ``mask_``, ``cmd_``                 ``clk``       375         375
``res_``                                      ``clk``       333         333
``ring_in_``, ``ring_out_``                   ``ring_clk``  2,000       2,000
``scan_in[2:0]``, ``scan_out[2:0]`` in func   ``clk``       375         375
``scan_in[3]``, ``scan_out[3]`` in func       ``ring_clk``  2,000       2,000
``scan_in``, ``scan_out`` in shift            its chain's   2,000       2,000
============================================  ============  ==========  ===========

The minimum delay of every port is 0 ps, and hold is checked against it. Some port bits
carry nothing, and the Liberty views have no arc for them:
``cmd_data[47:24]``, ``cmd_data[61:56]`` and ``ref_tdata[127:120]`` are not
read, and in the block as built, with ``LANES`` = 2, ``res_data`` bits 35 to
39, 42 to 47 and 56 to 63 are tied to 0. Bit 35 is the upper bit of
``WINNER``, which carries a value only with more lanes.

The block's own SDC counts the budgets from a register clock pin near the
mean arrival (``-reference_pin``), which only means something with the
netlist. The boundary SDC of each corner counts them from the clock edge at
the block's clock pin instead. It raises each input delay and lowers each
output delay by the clock arrival at that register, late where the block's
check takes it late (input maximum, output minimum) and early elsewhere:

==============  ======================  ======================
Clock           WC, late and early      BC, late and early
==============  ======================  ======================
``clk``         317.1 ps and 272.5 ps   180.7 ps and 155.5 ps
``ring_clk``    77.7 ps and 64.9 ps     45.1 ps and 38.4 ps
==============  ======================  ======================

These arrivals are those of run 13 after the ECO, with the reference pins
chosen on extracted arrivals, and change with every run. The
boundary SDC of the views always carries its own.

Clocks
------

==============  ==============  ===============  =================  ================
Clock           Period (func)   Period (shift)   Setup uncertainty  Hold uncertainty
==============  ==============  ===============  =================  ================
``clk``         833 ps          10 ns            25 ps              10 ps
``ring_clk``    5 ns            10 ns            150 ps             10 ps
==============  ==============  ===============  =================  ================

The two clocks are asynchronous, and the block carries every crossing through
its own synchronizers. The chip needs no timing relation between them, and
paths between them inside the block are bounded by ``set_max_delay`` of one
destination period or less. ``clk`` enters at the middle of the south edge
and drives a buffered tree inside the block. The Liberty views carry the
tree's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on ``clk`` and ``ring_clk``, which the chip's clock tree can balance
against. The specification holds the skew inside the block within 80 ps,
counting the macro clock pins. Release 1.4 (run 28) reads 59.4 ps on
``clk`` and 2.8 ps on ``ring_clk`` by ``make check-skew`` with the routed
wires (55.5 ps by the sign-off), release 1.3 (run 26) read 51.8 ps and
2.7 ps (49.0 ps), and release 1.2 (run 22) 58.6 ps and 3.9 ps (52.7 ps). The 56.8 ps and 0.6 ps that run 13 read
for releases 1.0 and 1.1 were taken without the wires, a fault of the check
at the time, and were not measured again.

Resets
------

``rst_n`` resets the core (``clk``) and ``ring_rst_n`` the register ring
(``ring_clk``). Both are active low. Each is asserted asynchronously and
released inside the block through a two-flop synchronizer and two more
flops, so the chip may drive them from any clock or none and needs no timing
on them. Inside the block the assertion reaches every synchronizer within
one period of its domain, which the SDC bounds with ``set_max_delay`` from
the port.

The behaviour is specified in the interface specification (Resets). For the
chip it comes down to this:

- Core reset alone. Within two ``clk`` cycles of ``rst_n`` falling the
  stream readies, ``cmd_ready`` and ``res_valid`` are low, and a transfer
  that completes in those two cycles is discarded. Everything in flight is
  dropped, and a partly sent result is cut off without its ``LAST`` beat.
  After ``rst_n`` rises the stream readies rise within eight cycles, and
  ``cmd_ready`` rises once the ring values have crossed again, within 100 ns
  while ``ring_clk`` runs. The first command after the reset starts a new
  sub-block, and the senders must restart at a new sub-block with its
  windows, source block and masks. The ring keeps its registers.
- Ring reset alone. ``ring_out_valid`` is low from the second ``ring_clk``
  edge after ``ring_rst_n`` falls, and words that arrive during the reset are
  dropped. The two synchronizer flops and the two plain flops release the
  node at the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` rises,
  or at the fifth when the first flop misses the first edge, which can happen
  when the release falls close to it. Words up to the fourth edge are
  therefore dropped, a word at the fifth may be taken or dropped, and words
  are taken from the sixth. The previous node must send nothing before the
  sixth edge, and the first word that it sends then is taken as a command
  word, so a packet cut by the reset must be sent again whole. The registers
  return to their reset values, which reach the core for passes that start
  100 ns or more after the release. The core keeps running.
- Both resets, in either order. The core asks for a resend when it leaves
  reset and the ring sends its reset values once when it leaves reset, so the
  core ends up with the values that the ring reads back whichever is released
  first. ``cmd_ready`` stays low until then.

No port accepts a transfer while the logic behind it is in reset. Every bench
run starts with both domains in reset and releases the ring first. The runs
``core_reset`` and ``ring_reset`` reset one domain in mid-traffic and check
the first access after each release. ``core_reset`` also pulses ``rst_n``
low for 1.24 cycles 26 times, 25 of them while a pass runs. A release of
the core before the ring is not run by the bench.

Reserved M7 tracks
------------------

M7 runs vertically at a pitch of 64 nm. Every third M7 track is kept free
inside the block over its full height, for chip routes that cross it from
north to south. The reserved tracks lie at x = 0.144 + 0.192k um from the
block's origin, 877 of the 2,633 tracks (run 13). Inside the
block they are routing blockages of the track's wire width, and the block's
own M7 wires and supply vias use the other tracks.

The abstract keeps these tracks open and blocks the rest of M7. Each open
channel is 0.096 um wide, the minimum wire width (0.032 um) plus the minimum
spacing on both sides, centred on the track. A chip route may therefore cross
the block on a reserved track as a minimum-width M7 wire, without vias,
because M6 below and M8 above are blocked over the whole block. Every other
layer from M1 to M8 is one obstruction over the whole block, and M9 is
obstructed except for the power pins.

Power
-----

The block's grid has M1 and M2 rails, M5 and M6 straps, M8 straps and M9
straps, joined by stacked vias through M7 on tracks that are not reserved.
The chip connects to the M9 straps, which are the block's only power pins:

- M9, vertical, 1.6 um wide, over the core's full height (y = 1.071 to
  111.249 um). Eight VDD straps centred at x = 9.280 + 21.504k um and eight
  VSS straps 3.2 um west of them, for k = 0 to 7.
- M8, horizontal, 0.8 um wide, one strap of each net every 10.8 um across
  the core (x = 1.08 to 167.40 um). These are internal, and M8 is obstructed
  in the abstract.

The IR figures assume that the chip's grid lands on each M9 strap where the
strap crosses an M8 strap of its own net, in three rows 50 um apart, which
gives 24 points on each net (the ``[power]`` table of
``signoff/siquijor_ifs.toml``):

=====  =====================================  ================================
Net    x of the M9 strap centres (um)         y of the landing points (um)
=====  =====================================  ================================
VDD    9.280 + 21.504k, k = 0 to 7            1.977, 55.977, 109.977
VSS    6.080 + 21.504k, k = 0 to 7            6.993, 60.993, 104.193
=====  =====================================  ================================

Feeding the straps over their whole length would read lower, because M9 is
thin in ASAP7. The chip's bumps or top straps should land on these points or
closer together, and on an M8 crossing of the same net.

The specification counts 1.5 mW for each SRAM macro (10.5 mW for the seven),
and the block's 3% static drop limit per rail is its share. The drop in the
chip's own grid comes on top of it.

=================================================  =====================  =====================
Figure                                             Run 9 (old outline)    Run 14
=================================================  =====================  =====================
Cell power on the workload, typical corner         31.1 mW                31.0 mW
Macros at 1.5 mW each                              10.5 mW                10.5 mW
Current per net at 0.7 V                           59 mA                  59 mA
Mean current per landing point (24 per net)        2.5 mA                 2.5 mA
Static drop, ``make check-ir``, VDD and VSS        1.82%, 2.19%           1.42%, 1.46%
Static drop, sign-off (8.1 mW a bank), VDD, VSS    5.18%, 7.22%           2.38%, 2.24%
=================================================  =====================  =====================

Run 9 fed the straps at the bump rows themselves, between M8 crossings. Run
14 feeds them at the crossings above.

The kit's SRAM views put 6.6 mW of clock-pin power on each reference bank.
If the chip's power plan takes the macros from their Liberty views, it will
count 8.1 mW per bank where the specification counts 1.5 mW.

Scan
----

The block has four chains, stitched by location after placement. Chains do
not mix clocks and need no lockup latches.

======  ============  ===============================  ===============
Chain   Clock         Flops (run 13)                   Output
======  ============  ===============================  ===============
0       ``clk``       2,058                            true
1       ``clk``       2,058                            true
2       ``clk``       2,058                            true
3       ``ring_clk``  91                               inverted
======  ============  ===============================  ===============

The scan cells drive QN, so a chain delivers its input inverted once for
each cell, and the last column gives the result at ``scan_out``. The flow
writes the chains with their first and last flops to
``build/views/reports/scan_chains.txt``.

- ``scan_en`` high shifts every chain on its own functional clock, and it is
  also the test enable of every clock gate. It is 0 in functional mode.
- ``scan_mode`` high hands ``rst_n`` and ``ring_rst_n`` straight to the
  logic, past the reset synchronizers, so the tester controls the resets. It
  is 0 in functional mode.
- Shift runs both clocks at 10 ns (100 MHz). The shift SDC holds
  ``scan_en`` and ``scan_mode`` at 1 and gives the scan ports 2.0 ns in and
  out.

Only the func and shift modes are timed. There is no separate capture mode.

Views
-----

``make views`` writes the views from the final database into
``build/views``, one corner per OpenROAD session, and ``make check-views``
reads them back. WC is the SS corner of the kit (0.63 V, 100 C) and BC the
FF corner (0.77 V, 0 C).

==================================  ===========================================================
File                                Content
==================================  ===========================================================
``siquijor_ifs.gds``                Layout of the block. The kit's SRAM macros have no layout, so their cells are empty
``siquijor_ifs.lef``                Abstract with the M9 power pins, the signal pins and the reserved M7 channels
``siquijor_ifs_WC.lib``             Liberty timing model of the func mode at WC
``siquijor_ifs_BC.lib``             Liberty timing model of the func mode at BC
``siquijor_ifs.v``                  Scan-inserted netlist without fill, tap and decap cells
``siquijor_ifs.spef``               Extracted parasitics, for both corners (ASAP7 has one set of rules)
``siquijor_ifs_func.sdc``           The block's func constraints, for the netlist and SPEF
``siquijor_ifs_shift.sdc``          The block's shift constraints, for the netlist and SPEF
``siquijor_ifs_boundary_WC.sdc``    Func constraints for timing the Liberty view at WC
``siquijor_ifs_boundary_BC.sdc``    Func constraints for timing the Liberty view at BC
``reports/``                        Timing reports at both corners and modes, pins, chains and an index
==================================  ===========================================================

Some points about the Liberty views:

- They model the func mode only. Shift is timed at the chip with the netlist,
  the SPEF and the shift SDC.
- They are nominal. OpenROAD's ``write_timing_model`` leaves the SDC's
  derates out of the arcs, so the boundary SDC keeps the block's 5% early and
  late derates for the chip to apply.
- The SRAM macros have views at the typical corner only, which the block
  derates by 10% either way, so every figure that rests on SRAM timing is an
  estimate. No port path passes through a macro.
- They list ``VDD`` and ``VSS`` as plain input pins without arcs. A timing
  netlist may leave them open.
- They were written from an SDC without ``set_driving_cell``, so that the
  clock port's driver is not counted inside every arc.

The read-back reads the abstract and each Liberty view with a top that only
instantiates the block, times it with the boundary SDC of the corner and
compares every port with the block's own timing. It fails on a read error,
an instance without a Liberty cell, pins that differ between the LEF and the
Liberty view, and a port that has a setup or hold path in the block but none
at the top (or the reverse). Its self-test (``make check-views-selftest``)
drops a pin from the abstract, a hold arc from the Liberty view and the
output delays of ``res_valid`` from the boundary SDC, and each copy must fail.
On the release views of run 14 it passed at both corners, and the self-test
failed on each damaged copy.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, a change of function in the result
unit. Mode decision reads ``WINNER`` without ``FORCED``. When every enabled
lane's cost saturates at 0xFFFFFFFF, a disabled lane ties with it, and
release 1.0 gave the win to the lower index, so mode decision could pick a
candidate that was never evaluated. In release 1.1 a lane without ``FORCED``
wins a tie over a forced lane, and the lowest index wins among the rest.
With every lane forced, lane 0 wins as before. Costs, ``FORCED``, the beat
order, the ports, the register ring and the throughput do not change. The
interface specification (Results) gives the new rule, and review row 22 the failing case.

What changed for the chip team:

- Function only. Two gates were added in front of the winner register of the
  result unit, and 349 nets around them and among the clock nets with a
  non-default rule were routed again (run 15). No cell moved.
- The pins, the outline and the abstract are unchanged. The LEF of release
  1.1 equals that of release 1.0 byte for byte.
- The GDS, the netlist, the SPEF, the Liberty views and the SDC files are
  issued again. The mean clock arrivals that the SDC files use as reference
  moved by at most 0.6 ps (``clk`` at WC 317.6 ps late and 272.4 ps early,
  at BC 180.5 and 156.0 ps), because the clock nets with a non-default rule
  were routed again, and the port budgets in the boundary SDC move with
  them.
- Checked again on the ECO's final database: the full sign-off in both
  modes and at both corners, with equivalence against the patched RTL
  resynthesized, the bench on the patched RTL and on both netlists, the
  frozen check against release 1.0, and every own check (scan shift, four
  states, SLVT share, clock skew, IR drop and the read-back of the views).

Release 1.2
-----------

Release 1.2 is release 1.1 with each of the eleven macro clock pins gated to
the cycles in which its port has an access, for power. Function, ports,
protocol, the register ring, throughput, the scan chains and the outline
are those of release 1.1.

What changed for the chip team:

- Power. The block draws 53.63 mW on the workload at the typical corner
  (run 22), against 78.1 mW in release 1.1. The table gives each macro's
  share for the chip's power plan, taken from the sign-off's power check on
  the workload (mode func, typical corner, measured window of the bench),
  with the specification's 1.5 mW a macro included.
- Pins and abstract. Every pin is placed from release 1.0's pin placement
  (``flow/pin_placement.tcl``), and the SIZE and all 452 PIN sections of the
  LEF abstract equal those of a LEF written from release 1.0's placed pins
  (``scripts/compare_lef_pins.py``; release 1.1's issued LEF was not at hand, and release 1.1 had kept release 1.0's LEF byte for byte). The obstructions are the
  whole-layer blocks and the M7 strips of the reserved tracks, which follow
  from the floorplan alone. The power pins on M9 are unchanged.
- Re-issued: the GDS, the scan-inserted netlist, the SPEF, the Liberty views
  at WC and BC and the SDC files. Unlike release 1.1, every cell was placed
  and routed again, so the netlist and SPEF of release 1.1 must not be used
  with release 1.2. The mean clock arrivals that the SDC files use as
  reference are ``clk`` at WC 315.8 ps late and 275.3 ps early, and at BC 182.0 and 156.7 ps (release 1.1: 317.6 and 272.4, 180.5 and 156.0 ps), so the port budgets in the boundary SDC move with them.
- Clock. Each macro clock pin is driven by its own ICGx4 gate inside the
  block, with ``scan_en`` on its test enable, so in shift mode every macro
  clock runs. A gated macro keeps its outputs between accesses.
- Timing. Setup at SS is +17.5 ps and hold at FF +8.8 ps (run 22).
  The worst hold at FF now ends at a wedge mask's write data input, whose
  gated clock arrives a few ps after the registers that drive it; as before,
  paths into and out of the macros rest on typical-only views.

=====================================  ===============  ===============  ==========
Macro (per instance)                   Clock pins, 1.1  Clock pins, 1.2  Total, 1.2
=====================================  ===============  ===============  ==========
Reference bank ``gen_bank[0].u_ref0``  6.46 mW          2.24 mW          3.89 mW
Reference bank ``gen_bank[0].u_ref1``  6.46 mW          2.24 mW          3.89 mW
Reference bank ``gen_bank[1].u_ref0``  6.46 mW          2.24 mW          3.91 mW
Reference bank ``gen_bank[1].u_ref1``  6.46 mW          2.24 mW          3.89 mW
Source ``u_source_ram``                3.23 mW          1.93 mW          3.57 mW
Wedge mask ``gen_mask[0]``             3.23 mW          0.28 mW          1.91 mW
Wedge mask ``gen_mask[1]``             3.23 mW          0                1.63 mW
All seven macros                       35.52 mW         11.17 mW         22.69 mW
Cells (clock network 8.91 mW)          --               --               30.94 mW
Block                                  --               --               53.63 mW
=====================================  ===============  ===============  ==========

Each total holds the clock pins, the data pins and the rest of the views' internal power (under 0.05 mW), the views'
leakage of 0.129 mW and the specification's 1.5 mW. Wedge mask 1 is never
enabled in the workload's window, so its clock does not run there; a
workload that uses both masks draws about 0.3 mW more at mask 0's rate of use, and at most 3.2 mW more. The power grid and
its landing points are unchanged; the sign-off reads 2.23% of static drop on
VDD and 2.07% on VSS (run 22).

Release 1.3
-----------

Release 1.3 is release 1.2 with a mend of the mask loader. A reload of a
wedge slot could be accepted while a waiting command still needed the
slot's previous mask, when the reload followed that mask back to back or
when the previous mask's last beat was still queued behind a write delayed
by a mask read. The command then read the new mask. The block now holds
such a reload as the interface specification (Mask stream) requires.

What changed for the chip team:

- Function. A sender that follows the mask order rule sees ``mask_tready``
  low for a reload of a slot that a waiting command still needs, where
  release 1.2 could take it. No other port behaviour changes, and the
  throughput is unchanged.
- Pins and abstract. Every pin stands on release 1.0's layer and box, as in
  releases 1.1 and 1.2 (``make check-pins``). The LEF was not compared with
  release 1.2's issued abstract.
- Re-issued: the GDS, the scan-inserted netlist, the SPEF, the Liberty
  views at WC and BC and the SDC files. Every cell was placed and routed
  again, so the netlist and SPEF of release 1.2 must not be used with
  release 1.3. The mean clock arrivals that the SDC files use as reference are ``clk`` at WC 319.1 ps late and 271.2 ps early, and at BC 180.5 and 156.0 ps (release 1.2: 315.8 and 275.3, 182.0 and 156.7 ps), so the port budgets in the boundary SDC move with them.
- Clock. One macro read gate (bank 1, reference 1) hangs one level higher
  in the tree than the flow put it, by the ECO stage, so that its pin
  arrives with its neighbours. Skew over every clock pin is 51.8 ps with
  the routed wires (run 26).
- Timing. Setup at SS is +16.6 ps and hold at FF +9.6 ps (run 26), after
  27 delay cells in front of the weakest hold pins, most of them macro
  write data inputs. Paths into and out of the macros rest on typical-only
  views, as before.
- Power. The block draws 53.94 mW on the workload at the typical corner
  (run 26), against 53.63 mW in release 1.2. Each macro's total in the
  table of release 1.2 above holds for release 1.3 to within 0.02 mW
  (``make power-breakdown`` on run 26).

Release 1.4
-----------

Release 1.4 is release 1.3 with a second mend of the mask loader. A wedge
slot could read loaded while the next mask for it was still being written,
when that mask's first beat followed the previous mask's last beat at once
and a mask read of the running pass delayed the last beat's write. A
command accepted after the first beat then started early and read parts of
both masks. The slot now stays not loaded until the new mask's last beat,
as the interface specification (Mask stream, Pass start) requires.

What changed for the chip team:

- Function. A command that reads a slot being reloaded waits for the
  reload to complete, where release 1.3 could start it. No other port
  behaviour changes, and the throughput is unchanged.
- Pins and abstract. Every pin stands on release 1.0's layer and box, as in
  the earlier releases (``make check-pins``). The LEF was not compared with
  release 1.3's issued abstract.
- Re-issued: the GDS, the scan-inserted netlist, the SPEF, the Liberty
  views at WC and BC and the SDC files. Every cell was placed and routed
  again, so the netlist and SPEF of release 1.3 must not be used with
  release 1.4. The mean clock arrivals that the SDC files use as reference
  are ``clk`` at WC 339.6 ps late and 288.2 ps early, and at BC 192.2 and
  166.8 ps (release 1.3: 319.1 and 271.2, 180.5 and 156.0 ps), so the port
  budgets in the boundary SDC move with them.
- Clock. Both read gates of bank 1 hang on the nets of the same bank's
  write gates, by the ECO stage, so that their pins arrive with their
  neighbours, and one clock buffer delays the ``mask_tready`` register by
  about 11 ps. Skew over every clock pin is 59.4 ps with the routed wires,
  and the port registers lie within 37.6 ps of their mean at SS, against
  41.65 ps allowed (run 28).
- Timing. Setup at SS is +10.6 ps, from ``mask_tdest`` into the
  ``mask_tready`` register, and hold at FF +3.6 ps, at a write data pin of
  bank 1, reference 1 (run 28). The FF hold margin is below release 1.3's
  9.6 ps, because release 1.4 has no delay cells in front of the macro
  inputs. Paths into and out of the macros rest on typical-only views, as
  before.
- Power. The block draws 53.89 mW on the workload at the typical corner
  (run 28), against 53.94 mW in release 1.3. Each macro's total in the
  table of release 1.2 above holds for release 1.4 to within 0.02 mW
  (``make power-breakdown`` on run 28).

Sign-off
--------

Release 1.4 is signed off. Run 28, one ``make signoff`` of commit 60abb1f
from a clean clone, gave ``SIGNOFF PASS siquijor_ifs: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record`` and every own check
passed on its final database. ``signoff run --release`` in the same clone:
``SIGNOFF PASS siquijor_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with the record check of 19 figures against ``runs/signoff.csv``.

Release 1.3 was signed off. Run 26, one ``make signoff`` of commit a325d97
from a clean clone, gave ``SIGNOFF PASS siquijor_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`` and every own check passed on its final
database. ``signoff run --release`` in the same clone: ``SIGNOFF PASS siquijor_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with the record check of 19 figures against ``runs/signoff.csv``.

Release 1.2 was signed off. Run 22, one ``make signoff`` of commit 1f87c09
from a clean clone, gave SIGNOFF PASS (29 checks passed) with ``power_mw``
at 53.63 mW and both planted faults of the gating caught, and every own
check passed on its final database. ``signoff run --release`` in the same
clone: ``SIGNOFF PASS siquijor_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with the record check of 19 figures. The clock skew with the routed wires (58.6 ps) was
measured on the same database by the own check of commit f37e9ee.

Release 1.1 was signed off. Run 15, one ``make signoff`` of commit c4e7253
from a clean clone, rebuilt release 1.0 and gave SIGNOFF PASS on it (28
checks passed), applied ECO 1 and gave SIGNOFF PASS on the ECO's
configuration (29 passed, the frozen check among them), and every own check
passed on both final databases. ``signoff run --release`` on the ECO's
configuration in the same clone gave SIGNOFF PASS.

Release 1.0 was signed off by run 14, one ``make signoff`` of commit 4ffd709
from a clean clone, with SIGNOFF PASS and no pending item, and
``signoff run --release`` on the same database gave SIGNOFF PASS with 29
checks passed.

Setup at SS is +10.6 ps in release 1.4, +16.6 ps in release 1.3, +17.5 ps
in release 1.2, +9.5 ps in release 1.1 and +8.6 ps in release 1.0, and hold
at FF +3.6 ps in release 1.4, +9.6 ps in release 1.3, +8.8 ps in release
1.2 and +7.2 ps in both earlier releases. In release 1.4 the thinnest setup
margin is on the ``mask_tdest`` input into the ``mask_tready`` register and
the thinnest hold margin at FF on a write data pin of bank 1, reference 1
(1.8 ps by the own group report, whose extraction differs), with filter
pipe 0 next (4.5 ps by that report), so a chip that times the block by its
Liberty views should keep the margins given above. The worst pin slew at SS
is 256.5 ps in release 1.4 (251.3 ps in release 1.3) against Liberty's
320 ps. Two points stand outside
the sign-off:

- SRAM timing at both corners is an estimate, as above.
- Timing at the chip with the Liberty views is not the block's own timing,
  because the views are nominal. On run 13 they read the inputs up to 30 ps
  better and the outputs up to 46 ps worse than the block at WC, and up to
  17 ps better and 21 ps worse at BC (hand-off record, Run 13). The tightest
  input hold of the mask inputs at BC, 10.0 ps in the block after the ECO,
  reads 24.0 ps at the top.
  Flat timing with the netlist, the SPEF and the block's SDC has no such
  difference.
