Siquijor-IFS implementation plan
================================

Siquijor-IFS is the interpolation filter search unit of an AV1 encoder core.
For one 16x16 sub-block at a time it filters the two reference windows with
one filter pair, blends the two predictions in ``LANES`` ways (average,
distance weights, a stored wedge mask or difference weighting), and returns
one rate-distortion cost per way together with the winning lane. Every result
is bit-exact to the reference model in ``model/``. The block is implemented
flat in ASAP7 at 833 ps (1.2 GHz) with seven SRAM macros and about 50,000
placed cells. The ports, beat formats and ring registers are specified in the interface
specification.

``LANES`` may be 2 to 4. We build two lanes, because two come nearest the
estimate of about 50,000 placed cells (46,663 placed in run 5, where three
lanes placed at 53,666). The choice is recorded in the run record Choice of LANES.

Throughput
----------

A pass produces 256 predicted samples per reference. Each filter pipe
computes two output columns per cycle and walks the block in four strips, each
four samples wide. A strip needs 23 input rows (16 plus the 7 that fill the
vertical filter) and each row takes two cycles, so a pass takes
4 x 23 x 2 = 184 cycles.

A strip row needs 11 input samples, which lie in at most three 64-bit words of
six samples. The two cycles of a row read them from the two banks of the
reference, which hold alternate words, so no bank is read twice in a cycle.
Strips two samples wide would need 207 reads per bank per pass, which is more
than the 184 cycles, and the four-wide strip lines up with the 4x4 transform.

At 4K60 the block must evaluate 3840 x 2160 x 60 / 256 = 1,944,000 sub-blocks
per second. At three passes per sub-block that is 5,832,000 passes or
1.073 G cycles per second, against 1.2 G cycles. The margin is 10.6%, which
covers the gap between sub-blocks at a window or source hand-over and the
odd stall.

We measure throughput with every stream ready and ``res_ready`` high, and
count intervals between pass ends. The count starts at the last result beat of
the first pass of the second sub-block, which leaves out the first fill and
the pipeline latency, and stops at the last result beat of the run. N is the
number of cycles in between divided by the number of passes that ended in
that time, which must be at least 24. Passes that follow each other every 184
cycles read exactly 184.00. The bench prints N as ``FIGURE pass_cycles`` at
three passes per sub-block (32 intervals) and as
``FIGURE pass_cycles_single`` at one pass per sub-block (26 intervals). Both
must be 184 or less. Before this definition the count also took in the pass
that starts the measurement, and the bench runs ``test=workload`` and
``test=single`` read 178.45 and 177.22 for the same 184-cycle passes.

The streams keep up at one pass per sub-block:

- Two windows are 92 reference beats, which fit in the 184 cycles of a pass.
- A source block is 86 words. A pass reads each word once, which leaves 98
  cycles of the single-port source macro for the 86 writes of the next block.
- A wedge mask is 32 words, read once per pass from a macro that is otherwise
  free.

Units
-----

========================  =====================  ========================================================================================================================
Unit                      Module                 Function
========================  =====================  ========================================================================================================================
Command and pass control  ``ifs_cmd``            Accepts commands, decodes the wedge order, starts passes and issues the 184 read slots of each
Window loader             ``ifs_window_loader``  Writes 46-beat windows into the free buffer of the reference's two banks
Source loader             ``ifs_source_loader``  Writes 43-beat source blocks as 86 words into the free half of the source macro
Mask loader               ``ifs_mask_loader``    Writes 32-beat masks into a slot, with a loaded flag and a use count per slot
Filter pipe (x2)          ``ifs_filter_pipe``    Horizontal then vertical 8-tap filter, two columns per cycle
Blend-and-cost lane (xK)  ``ifs_lane``           Blend, clip to 10 bits, 4x4 Hadamard SATD, saturating cost
Result                    ``ifs_result``         Winner and ``LANES`` result beats, in command order
Stall                     ``ifs_stall``          Condition registers and their copies per region
Ring node                 ``ifs_ring_node``      Ring registers on ``ring_clk``
Configuration crossing    ``ifs_config_sync``    Handshake crossings of the ring values and the status
Wrappers                  ``ifs_sram_*``         Macro wrappers, and ``ifs_clock_gate``, ``ifs_sync`` and ``ifs_reset_sync`` around the clock gate and synchronizer cells
========================  =====================  ========================================================================================================================

Arithmetic
----------

The horizontal stage produces 16-bit signed intermediates (-7,161 to 23,529
for 10-bit samples). The vertical stage's compound prediction ranges from
-20,588 to 36,956. The upper end is reached by the sharp filter at the
half-sample phase in both directions, with rows of 0 and 1023 matched to the
tap signs. It does not fit 16 bits signed, so we carry each prediction as a
16-bit unsigned value offset by 24,576, and each blend removes the offset.

Each tap multiplies a sample by a coefficient that changes every pass, so the
multipliers are general. Coefficients, compound types, weights, rates and
lambda travel with the pass: each stage loads its own copy when the first row
of a new pass reaches it, because the vertical stage and the lanes still
finish the previous pass while the horizontal stage starts the next one.

The unnormalized 4x4 Hadamard transform scales the Euclidean norm of a
block by 4, so a 4x4 block of residuals of at most 1023 gives a sum of
absolute coefficients of at most 4 x 16 x 1023 = 65,472, and SATD of a 16x16
block is at most 1,047,552 (20 bits). With a 16-bit lambda and a 16-bit rate the cost can exceed 32 bits, so it
saturates.

Memories
--------

==================  ==========================  =====  ==============================================================
Role                Macro                       Count  Organization
==================  ==========================  =====  ==============================================================
Reference banks     ``fakeregfile_128x64``      4      Two banks per reference, six samples per word, word w of row r in bank w mod 2, buffer b at address 64b + 2r + (w >> 1)
Source              ``fakeram7_256x32``         1      Three samples per word in the lanes' read order, 86 words per block, halves of 128 words
Wedge masks         ``fakeram_256x64``          2      Eight bytes per word, eight slots of 32 words per macro
==================  ==========================  =====  ==============================================================

A reference beat carries twelve samples, so it writes one word to each bank
in the same cycle, and a window takes 46 beats. The reference banks have a
separate read and write port, and a pass reads only a complete buffer while
the loader writes only the other one. The source and mask macros have one
port each, so a read takes the cycle and the loader writes in the cycles
without a read.

The macro area is 4 x 280.9 + 351.1 + 2 x 702.2 = 2,879 um2. The ASAP7 macro
views are timing abstracts with a typical corner only, so the constraints
derate them by 10% and every figure that rests on SRAM timing is an
estimate. The read path from the macro's 218 ps clock-to-output, 240 ps with
the derate, leaves more than half of the period for the wrapper and the first
register.

Each wrapper registers the macro output in the cycle after a read and passes
the macro output through in that cycle. Its output therefore holds from the
cycle after a read until the cycle after the next read, and a read issued
before a stall completes into the wrapper and waits there. The 1RW wrappers
need this, because the loaders write the source and mask macros during a
stall, and without it a stall would block the writes that end it.

Macro clock gating
~~~~~~~~~~~~~~~~~~

The macros' Liberty views charge 1.345 pJ on every edge of a clock pin,
whether the port is used or not. At 1.2 GHz that is 3.23 mW a pin, and the
eleven pins (a read and a write clock on each reference bank, one clock on
the source and on each mask macro) drew 35.5 mW of release 1.1's 78.1 mW on
the workload. From release 1.2 each pin is gated to the cycles in which its
port has an access.

- Each wrapper holds an ``ifs_clock_gate`` per macro clock pin, with
  ``scan_en`` on its test enable like every other gate.
- A read gate is enabled by the pass's read request without the stall term,
  taken from the registers that hold the access while the pass is stalled:
  the issue registers of each filter pipe, and stage A of the source and
  mask reads. A write gate is enabled by a word waiting in the loader: the
  window loader's beat register, and the source and mask loaders' queues.
  The beat accepted on the stream is never used, because the source loader
  writes a beat's two words in later cycles with ``src_tready`` low.
- The macro's own enable keeps the exact, stall-qualified condition. A
  stalled cycle then clocks the macro with its enable low, which does
  nothing, and the read registers of the wrapper hold as before. Each wrapper
  asserts that the macro's enable is never high while its gate is off.
- A gated macro keeps its output between edges. The wrapper's read hold does
  not rely on that, and the stall runs of the bench cover a wrapper that
  would.

The workload runs three passes of 184 cycles on each sub-block, so each
window and source block is loaded once in 552 cycles. A pass issues 115 read
slots to each reference bank (the half-0 slot of every strip row reads both
banks, and the half-1 slot of strips 1 and 2 reads one) and 86 source reads.
A window is 46 beats. The table gives each port's accesses in the power
window of the workload, taken from the duty of the macro enables in release
1.1's power check (run record Release 1.2, Power before the change), as a
count per 552 cycles, and the saving if the pin is clocked only then.

==================  ====  =======================  ==========================  =========
Macro               Pins  Accesses per 552 cycles  Saving per pin (mW)         Saving
==================  ====  =======================  ==========================  =========
Reference banks     4     38.8 (write)             3.23 x (1 - 38.8/552)       12.0 mW
Reference banks     4     343.7 (read)             3.23 x (1 - 343.7/552)      4.9 mW
Source              1     330.3 (read or write)    3.23 x (1 - 330.3/552)      1.3 mW
Wedge mask 0        1     47.9 (read)              3.23 x (1 - 47.9/552)       2.9 mW
Wedge mask 1        1     0                        3.23                        3.2 mW
==================  ====  =======================  ==========================  =========

Fewer windows arrive in the measured window than one per 552 cycles (38.8
against 46 beats), and the workload loads its masks before it. The gating
saves about 24 mW, less the gates' own power and the cycles in which a
source word waits in the queue for a free cycle, which brings the workload
to about 55 mW against the target of at most 58 mW. The specification's
1.5 mW a macro and the views' leakage do not change.

Measured on run 21 (the sign-off's power check on the workload, broken down
by ``make power-breakdown``), each gated pin toggles exactly with its
port's enable (2 x 0.6226 edges a cycle on a bank read clock, for one), and
the eleven pins draw 11.17 mW against 35.52 mW in release 1.1:

==================  ====  ===================  ==================  =========
Macro               Pins  Release 1.1 (mW)     Run 21 (mW)         Saved
==================  ====  ===================  ==================  =========
Reference banks     4     12.92 (write)        0.91 (write)        12.0 mW
Reference banks     4     12.92 (read)         8.04 (read)         4.9 mW
Source              1     3.23                 1.93                1.3 mW
Wedge mask 0        1     3.23                 0.28                2.9 mW
Wedge mask 1        1     3.23                 0                   3.2 mW
==================  ====  ===================  ==================  =========

The cells moved by less than 0.3 mW (the clock network from 9.13 to 8.88
mW with the eleven gates in place of the pin buffers), and the block draws
53.51 mW on the workload against 78.12 mW, 24.6 mW less, within the 58 mW
target (run record Release 1.2).

A macro clock pin is 25 fF, far above a flop's. An ICGx1 would drive it with
357 ps of slew and 184 ps of delay at SS, beyond the 227 ps of slew to which
the views are characterized, and clock the macro over 100 ps after its
neighbours, which costs hold on every macro input at FF. Each macro gate is
therefore an ICGx4 (about 95 ps of slew and 76 ps of delay at SS). The tree
builder leaves the eleven macro gates out. After the tree, and after the
register gates are balanced, each one is hung on the net one level above the
leaf net nearest to it, where the BUFx12 that drove the pins in release 1.1
was. The ICGx4 takes about 20 ps more than that buffer, and its clock input
lies 23 to 27 um from that net, so a gate whose pin the flow estimates more
than 12 ps behind the register tree moves up one level at a time, and back
if that leaves it further away. The balancing of the register gates does
not move the macro gates, because its placement estimates misjudge their
25 fF load (run record Release 1.2, Runs). Each gate is placed 5 um in front
of its macro's clock pin before legalization, so that the long net is the
enable, not the gated clock.
The skew check counts the macro clock pins, and hold at FF on the macro
inputs is judged after the clock tree.

Pipeline and stall
------------------

The pass sequencer in ``ifs_cmd`` issues one read slot per cycle (strip,
window row and half) to both pipes, which run in lockstep. The predictions and
a copy of the slot leave the pipes together. The source and mask read logic
issues its reads from that copy, and the predictions are delayed by a register
so that they reach every lane's own input register in the same cycle as the
source samples and mask bytes. The broadcast is 116 bits (two offset samples
from each pipe, two source samples and two bytes from each mask macro).

The stall is the OR of two condition registers, each computed one cycle ahead
from registered state:

- ``src_wait``: the source word that the lanes read next has not been written
  yet.
- ``res_wait``: a finished result cannot be handed to the result port
  because an earlier one is still waiting there.

The stall holds every pipeline register and every SRAM read of the pass in
the next cycle. We keep it at one cycle and meet timing by structure:

- The condition registers are copied per region (each pipe, each lane, the
  source and mask read logic, pass control), and each copy drives only local
  loads.
- Pipeline registers are clock gated in groups through ``ifs_clock_gate``,
  with the stall in the gate enable, so the stall drives a few hundred gate
  enables and not every flop.
- The loaders and the result port are never stalled. They use their own
  stream flow control.
- Macro clock pins are never behind a stall clock gate. A gated write clock
  would stop the very write that ends ``src_wait``. Each macro clock pin has
  a gate of its own instead, which follows its port's accesses and not the
  stall (Macro clock gating, above).

The plan first had a third condition, ``win_wait``, for a window row that had
not arrived. A pass stalled on the next sub-block's window would hold the
previous pass's result inside the stalled pipeline, and the reference cache
may need that result before it can send the window. So a new sub-block now
starts only when both of its windows are complete and the first strip of its
source block (22 words) is stored. Windows never stall a pass, and
``src_wait`` can only stall a pass after the previous pass's result has left
the lanes.

A new-sub-block flag travels with the pass. The window buffer select changes
at the first window read of a new sub-block and the source half select at its
first source read, which comes several cycles later. A loader gets a buffer
back only after the last read from it has been issued.

Clocks and resets
-----------------

==============  ==============  ===============  =================  ================
Clock           Period (func)   Period (shift)   Setup uncertainty  Hold uncertainty
==============  ==============  ===============  =================  ================
``clk``         833 ps          10 ns            25 ps              10 ps
``ring_clk``    5 ns            10 ns            150 ps             10 ps
==============  ==============  ===============  =================  ================

The clocks are asynchronous. ``LAMBDA`` and ``LANE_ENABLE`` cross from
``ring_clk`` to ``clk`` as held data behind a two-flop synchronized toggle
with an acknowledge toggle back, and the core applies them only when a pass
starts. ``PASS_COUNT`` and ``FLAGS`` cross back the same way. After a core
reset the core asks the ring for a resend and holds ``cmd_ready`` low until
the values arrive. After a ring reset the ring sends its reset values once.
Either way the core ends up with the values that the ring reads back.

Each reset is asserted asynchronously into a two-flop synchronizer in its own
domain and passes through two more plain flops, so that both its assertion
and its release reach the logic synchronously. Every other register uses a
synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
The ready outputs and ``res_valid`` take the reset from the third flop, so
they fall one cycle before the logic behind them is reset, and no port accepts
a transfer while its logic is in reset. ``scan_mode`` bypasses the
synchronizers so that the reset pins control the resets in test.

Scan uses the functional clocks, three chains on ``clk`` and one on
``ring_clk``. Chains do not mix clock domains and never end on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test
enable. The flow maps flops to DFFHQN cells, and a script of our own swaps
them for SDFH cells and stitches the chains by location.

Port budgets
------------

The budgets count from the mean clock arrival at the port registers. Every
output comes straight from a register and every input ends at one, so each
budget leaves the rest of the period for one buffer, the wire to the edge and
the register.

=================================  ========  ===================================
Interface                          Budget    Left inside (period - budget - uncertainty)
=================================  ========  ===================================
Reference stream (north)           455 ps    353 ps
Source, mask and command (west)    375 ps    433 ps
Result (east)                      333 ps    475 ps
Ring (south, ``ring_clk``)         2.0 ns    2.85 ns
Scan (south, shift, 10 ns)         2.0 ns    7.98 ns
=================================  ========  ===================================

A ready output gets the budget of its interface's inputs. ``res_ready`` may
drive the load enable of the result output registers in the same cycle, so
that a beat is never sent twice. Every port is driven by a BUFx2 and loads
4 fF.

Floorplan
---------

The outline is a 3:2 rectangle sized so that standard cells, taps and macros
fill 52% of the core at placement with scan inserted. With C um2 of cells and
2,879 um2 of macros the core area is (C + 2,879) / 0.52, its width is the
square root of 1.5 times that area and its height two thirds of the width.
The first estimate of 5,500 um2 of cells gave a core of about 156 x 104 um.
Synthesis gave more. At two lanes the first placement with scan flops, taps
and repair buffers held 6,665 um2 of cells, so the core is

    (6,665 + 2,879) / 0.52 = 18,354 um2, or 165.9 x 110.7 um at 3:2

(3,073 sites by 410 rows), which placed at 51.9% (run 5 in ``runs/``).

The RTL is frozen at commit 4027944, and the outline with it. The 3:2
applies to the die, because the die is the outline that the LEF abstract
hands to chip integration. The first frozen outline made the core 3:2 and
put the pin margin around it, which left the die at 168.102 x 112.860 um, an
aspect of 1.4895. The outline is therefore a die of 168.48 x 112.32 um
(18,923.7 um2), exactly 3:2, with the core of 3,080 sites by 408 rows
(166.32 x 110.16 um) inside the same 1.08 um margin for the pins. It holds
the placed area of run 9 at about 52.0%. The specification's limits hold the
die area, and the sign-off configuration holds each side. A later RTL change
needs a reason from a report, a review or a failing test, and is recorded
with it in ``runs/``.

After a release, a change of function is first made as an ECO. The frozen
RTL, scripts and databases stay as they are, so ``make`` still rebuilds the
release. The change to the RTL, the model, the cases and the interface
specification is a patch that ``make`` applies to a copy in the build
folder, the netlist change is a script on the release's final database, and
the ECO has a sign-off configuration of its own with a frozen table. ECO 1
(review row 22, run record ECO 1 and release 1.1) changed the winner rule of
the result unit with two gates. Its patch was later merged into the sources,
and release 1.1 is rebuilt from its own commit, c4e7253.

Every macro has its signal pins on M4 along one long edge. M4 runs
horizontally, so macros are only mirrored (R0, MY, MX, R180), never turned by
90 degrees, and each pin edge faces east or west.

- The four reference banks stand along the north edge in two pairs, one per
  reference, flush with the west and east edges. The banks of a pair face
  each other across a channel that holds that pipe's read, sample selection
  and horizontal stages. The plan asked for about 50 um. With the outline
  above each pair is (165.9 - 22) / 2 = 72 um wide, and the channel takes
  the rest, 55 um, because a pipe is about 2,100 um2 of cells, more than the
  590 um2 first estimated for its upper half.
- The window loader sits in the gap of about 22 um between the two pairs,
  under the ``ref_`` pins.
- The source macro and the two mask macros stand side by side in the
  south-west, below the ``src_``, ``mask_`` and ``cmd_`` pins, with their pin
  edges facing east toward the lanes. The source and mask read logic sits in
  front of them. With 10 um channels they take 71.8 um of the south edge
  (about 66 um in the first estimate), because narrower channels left rows
  that no M5 strap crossed.
- Each pipe's vertical stage lies below its pair. The lanes fill the middle
  band below the pipes, west to east, so that the broadcast runs north to
  south and the costs run east to the result unit at the east edge.
- The ring node, the configuration crossing and the scan ports are on the
  south edge. The clock enters at the middle of the south edge.
- Every macro has a hard halo of about 2 um and a density-limited zone to
  10 um in front of its pin edge, which keeps room for pin escape and for the
  few hold buffers that each macro input needs. Macros sit flush with the
  core edge or at least 14 um from it, because rows under 14 um beside a
  macro get no tap.

Routing uses M2 to M7. One track in three of M7 is kept free across the
block for chip routes by routing blockages, so global routing sees two thirds
of M7. The power grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9
straps joined by stacked vias through M7. Every M8 strap runs the full width
of the core, so that each edge bank has both rails above it. Each macro has a
grid of its own: pairs of M5 straps every 1.44 um across its M4 supply pins,
joined to the M6 straps above, and an M6 to M8 via stack on every third M7
track over the macro and its halo, against every fifteenth elsewhere. A
reference bank's whole current comes down through these stacks in an area of
8.4 x 33.6 um.

The chip's grid feeds the block only where it lands on the block's M9
straps. We take its bumps in rows every 50 um, at y = 6.16, 56.16 and
106.16 um with the middle row on the die's centre line, and land each rail on
each of its eight M9 straps (21.5 um pitch) where the strap crosses the M8
strap of the same net nearest to the row. The static IR analysis therefore
feeds each rail at 24 points, VDD at y = 1.977, 55.977 and 109.977 um and VSS
at y = 6.993, 60.993 and 104.193 um. A landing point between two crossings
gave a drop that the strap does not have, because the solver's mesh joins
such a point to the strap only through one end of a chain of nodes, which
added up to 12 um of M9 to its path. Feeding the straps over their whole
length would hide most of the drop in M9, which is thin in ASAP7.

The analysis takes the power of the bench's workload run over its measured
window, and the limit is 3% per rail. The specification counts 1.5 mW per
macro. The sign-off's ir check adds that figure to the power of the macro's
Liberty view, which for the kit's fake SRAM views is 6.6 mW of clock-pin
power per reference bank, because the macro clocks are never gated. The grid
must meet 3% under that counting too. Our own check (``make check-ir``)
counts each macro at exactly 1.5 mW. That 3% is the block's share. The drop
in the chip's own grid comes on top of it and is budgeted at the chip level.

Risks
-----

- The stall's fanout and the 116-bit broadcast meet beside the reference
  banks' pin edges on M5 and M6, where a third of M7 is gone. The broadcast's
  source registers sit at the pipes' south edge and every lane has its own
  input register.
- Coefficients reach all 32 taps of each pipe. Each pipe keeps its own
  coefficient registers next to its multipliers.
- The vertical filter stage is the longest path. After the first routed
  run (run 6) it missed setup at SS by 28.5 ps in the final 22-bit addition,
  with the product stage before it 2.9 ps from failing. It now keeps the four
  carry-save rows of the products in registers and splits the final addition
  at bit 12 over two stages, which adds one cycle of pipe latency and leaves
  the throughput unchanged.
- Placement density and the SLVT share (at most 28% of cells) are judged at
  global route, before detailed routing is started.
