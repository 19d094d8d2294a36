Siquijor-IFS interface
======================

Siquijor-IFS takes a command for one pass over a 16x16 sub-block, filters the
two reference windows of that sub-block with the command's filter pair, blends
the two predictions in ``LANES`` ways and returns one cost per lane and the
winning lane. This note gives what is seen at the ports and in the ring
registers. It is written so that a testbench can be built from it alone, and
the reference model in ``model/`` follows it.

``LANES`` is a parameter of ``siquijor_ifs`` (2 to 4, built at 2). Bit
positions are given for ``LANES`` up to 4.

Ports
-----

All ports except the ring ports and ``ring_rst_n`` belong to ``clk``. Every
output comes straight from a register. Every input ends at a register in the
cycle in which it is sampled, and no input has a combinational path to an
output.

==================  ===  =======  ========================================================
Port                Dir  Width    Use
==================  ===  =======  ========================================================
``clk``             in   1        Core clock, 1.2 GHz (833 ps)
``rst_n``           in   1        Core reset, active low, asserted asynchronously
``ring_clk``        in   1        Register ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``      in   1        Ring reset, active low, asserted asynchronously
``ref_tvalid``      in   1        Reference stream (AXI4-Stream)
``ref_tready``      out  1
``ref_tdata``       in   128      Twelve 10-bit samples
``ref_tlast``       in   1        Last beat of a window
``ref_tuser``       in   1        Reference index (0 or 1)
``src_tvalid``      in   1        Source stream (AXI4-Stream)
``src_tready``      out  1
``src_tdata``       in   64       Six 10-bit samples
``src_tlast``       in   1        Last beat of a source block
``mask_tvalid``     in   1        Mask stream (AXI4-Stream)
``mask_tready``     out  1
``mask_tdata``      in   64       Eight mask bytes
``mask_tlast``      in   1        Last beat of a mask
``mask_tdest``      in   4        Mask macro (bit 3) and slot (bits 2:0)
``cmd_valid``       in   1        Command port (valid/ready)
``cmd_ready``       out  1
``cmd_data``        in   64       Header beat or lane beat
``res_valid``       out  1        Result port (valid/ready)
``res_ready``       in   1
``res_data``        out  64       One result beat per lane
``ring_in_valid``   in   1        Ring words from the previous node (``ring_clk``)
``ring_in_data``    in   16
``ring_out_valid``  out  1        Ring words to the next node (``ring_clk``)
``ring_out_data``   out  16
``scan_en``         in   1        Scan shift enable, 0 in functional mode
``scan_mode``       in   1        Test mode, 0 in functional mode
``scan_in``         in   4        Chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``
``scan_out``        out  4        Low in the RTL, chain outputs after scan insertion
==================  ===  =======  ========================================================

A transfer on a valid/ready port happens at a rising edge of ``clk`` where
valid and ready are both high. The block never lowers ``res_valid`` or changes
``res_data`` while ``res_ready`` is low. The streams follow the AXI4-Stream
rule that a beat, once offered with valid high, stays on the port until it is
taken. Valid may stay low for any number of cycles between beats.

``clk`` may be stopped while the block is idle, that is when every accepted
command has returned its last result beat. The register ring keeps working.
Ring words pass, and a value written while ``clk`` is stopped is used by
passes that start 100 ns or more after ``clk`` runs again. ``PASS_COUNT`` and
``FLAGS`` read the last values that the core sent before ``clk`` stopped.

Operation
---------

An encoder keeps the block busy as follows. For each sub-block it sends the
two reference windows on ``ref_``, the 16x16 source block on ``src_``, any
wedge masks that it needs on ``mask_``, and then one command for each pass,
the first of them marked as the start of a new sub-block. The block returns
``LANES`` result beats for each pass, in command order. Streams, masks and
commands of the next sub-block may be sent while the current one runs; the
block buffers two windows per reference and two source blocks.

A pass takes 184 cycles. With every stream ready and ``res_ready`` high,
passes run back to back, at three passes per sub-block and at one pass per
sub-block.

Reference stream
----------------

A window is the 23x23 region of a reference frame that holds the sub-block's
16x16 samples with three samples more on the top and left and four more on
the bottom and right. Window sample (r, x), with row r and column x from 0 to
22, lies at frame position (y0 - 3 + r, x0 - 3 + x) for a block whose integer
motion vector points to (y0, x0).

A window is 46 beats. Beat 2r carries columns 0 to 11 of row r and beat 2r + 1
carries columns 12 to 22 of row r. Column j of a beat (0 to 11) is at
``ref_tdata[10j+9:10j]``. Column 11 of an odd beat and bits 127:120 are not
used. ``ref_tuser`` gives the reference (0 or 1) and must be the same on every
beat of a window. ``ref_tlast`` is high on beat 45 only.

The windows of a sub-block may arrive in either reference order, and the
windows of the next sub-block may arrive as soon as ``ref_tready`` allows. The
block holds ``ref_tready`` low while the buffer that the next window would
fill is still in use. A window of the sub-block after next must not be sent
before both windows of the next sub-block. It would wait for a buffer that
only the start of the next sub-block frees, and hold back the window that
this start needs.

Source stream
-------------

The source block is 256 samples sent in the lanes' read order. Sample k is at
block row y and column x with strip s = k / 64, y = (k / 4) mod 16 and
x = 4s + (k mod 4). A block is 43 beats. Beat b carries samples 6b to 6b + 5:
sample 6b + j at ``src_tdata[10j+9:10j]`` for j = 0 to 2 and at
``src_tdata[10j+11:10j+2]`` for j = 3 to 5. Bits 31:30 and 63:62 are not used,
and so are samples 256 and 257 of beat 42. ``src_tlast`` is high on beat 42
only. The source block of a sub-block may arrive before or after its windows.

The block accepts at most one source beat every two cycles.

Mask stream
-----------

A wedge mask is 256 bytes, one for each sample of the block in the lanes' read
order, each from 0 to 64. Mask byte k is at ``mask_tdata[8(k mod 8)+7:8(k mod 8)]``
of beat k / 8. A mask is 32 beats, with ``mask_tlast`` on beat 31 only.
``mask_tdest`` must be the same on every beat of a mask. Bit 3 selects mask
macro 0 or 1 and bits 2:0 the slot (0 to 7). Mask bytes above 64 are not
allowed, and the costs of a pass that uses one are undefined.

Each slot has a loaded state. A slot is empty after a core reset. The first
beat of a mask makes its slot not loaded, and the last beat makes it loaded.
A command is accepted with its last lane beat, and from then on it uses every
slot that its wedge lanes read, until its pass has issued its last mask read.
While any accepted command uses a slot that is loaded, a beat of a new mask
for that slot is held (``mask_tready`` stays low) until the last mask read of
the last such pass has been issued. So a command accepted before the first
beat of a reload uses the old mask. A command accepted after it, or on the
same edge, waits for the new mask to complete.

``mask_tready`` is registered, so a beat can wait a few cycles even when it is
not held. A beat that is not held is accepted at most three cycles after the
first rising edge of ``clk`` at which it is offered. A held beat is accepted
at most four cycles after the edge at which the last mask read that held it
is issued.

Masks must be sent in an order that the commands allow: a mask that an
accepted command needs must not be queued behind a reload of a slot that an
accepted command still uses, that same command included. The block would hold
the reload, and the command would wait for the mask behind it.

Commands
--------

A command is a header beat followed by exactly ``LANES`` lane beats, one per
lane in lane order. Bit 63 marks the header.

Header beat:

=========  ==============  ==========================================================
Bits       Field           Meaning
=========  ==============  ==========================================================
63         ``HEADER``      1
62         ``NEW_BLOCK``   First pass of a new sub-block
55:48      ``TAG``         Returned in every result beat of the pass
19:18      ``FILTER_Y``    Vertical filter: 0 regular, 1 smooth, 2 sharp, 3 as regular
17:16      ``FILTER_X``    Horizontal filter, coded as ``FILTER_Y``
15:12      ``PHASE_Y1``    Vertical sixteenth-pel phase of reference 1
11:8       ``PHASE_X1``    Horizontal phase of reference 1
7:4        ``PHASE_Y0``    Vertical phase of reference 0
3:0        ``PHASE_X0``    Horizontal phase of reference 0
=========  ==============  ==========================================================

Lane beat:

=========  ===============  =========================================================
Bits       Field            Meaning
=========  ===============  =========================================================
63         ``HEADER``       0
23:22      ``DIST_INDEX``   Row of the distance weight table (type 1)
21         ``INVERT``       Swaps the roles of the two predictions (types 1, 2 and 3)
20:18      ``SLOT``         Mask slot (type 2)
17:16      ``TYPE``         0 average, 1 distance weights, 2 wedge, 3 difference weighted
15:0       ``RATE``         Rate of the candidate in eighth-bits
=========  ===============  =========================================================

Bits not listed are ignored. The first wedge lane of a command (type 2, lowest
lane index) reads its slot in mask macro 0 and the second reads mask macro 1.
A third or later wedge lane in one command is not evaluated: its cost is
reported as 0xFFFFFFFF with ``FORCED`` set, its slot is not waited for, and
``FLAGS.WEDGE3`` is set. A wedge lane that ``LANE_ENABLE`` disables keeps its
place in this order, and its slot is not waited for. The command still uses
that slot, so a reload of it is held as for an enabled lane.

A header beat that arrives before the lane beats of the previous header are
complete starts a new command, and the incomplete one is dropped. A lane beat
with no header before it is dropped. After a core reset the block drops beats
until the next header.

The first command after a core reset starts a new sub-block whether or not
``NEW_BLOCK`` is set.

Pass start
----------

``cmd_ready`` is low while one accepted command is waiting to start, so the
block holds at most one waiting command besides the passes in flight. A
command starts as a pass in the first cycle in which the block is not stalled
(see below), the previous pass has issued its last window read, and all of
the following hold:

- for ``NEW_BLOCK``: the next window of both references has been stored in
  full, and at least the first 22 words (the first strip plus two samples) of
  the next source block have been stored;
- every wedge slot that it reads is loaded;
- the ring values have arrived after a core reset (see below).

A condition that a transfer completes holds at most 13 cycles after the
cycle of that transfer: three after the command's last lane beat, two after
the last beat of a window, three after the last beat of a mask and 13 after
beat 10 of the source block, which completes its first 22 words. Source words
take longest because they are written only in cycles that the lanes' source
reads leave free. A pass whose last condition is completed by a transfer in
cycle t therefore starts in cycle t + 13 at the latest, unless a stall or the
previous pass holds it back, and then in the first cycle free of both.
``cmd_ready`` rises in the cycle after the start.

A pass without ``NEW_BLOCK`` uses the windows and source block of the current
sub-block. Within a pass, the block stalls (holds every pipeline register)
while a source word that the lanes need has not been stored yet, and while a
finished result cannot be handed to the result port because an earlier one is
still waiting there.

Commands may be sent before their windows, source block or masks. The order
between those streams and the command port is free, subject to the window
order rule (Reference stream) and the mask order rule (Mask stream).

Prediction
----------

The prediction of reference i follows the AV1 specification's block inter
prediction process (section "Block inter prediction process") with the
rounding variables of its section "Rounding variables derivation process" for
10-bit compound prediction: InterRound0 = 3, InterRound1 = 7 and
InterPostRound = 4. The filters are the specification's Subpel_Filters rows 0
(regular), 1 (smooth) and 2 (sharp). With ``Round2(x, n) = floor((x + 2^(n-1)) / 2^n)``
for every integer x, F the eight taps of filter ``FILTER_X`` at phase
``PHASE_Xi`` and G those of ``FILTER_Y`` at ``PHASE_Yi``:

- ``inter[r][x] = Round2(sum over t of F[t] * window[r][x + t], 3)`` for r from 0 to 22 and x from 0 to 15;
- ``pred_i[y][x] = Round2(sum over t of G[t] * inter[y + t][x], 7)`` for y and x from 0 to 15.

``pred_i`` ranges from -20,588 to 36,956.

Blend
-----

Each lane blends ``p0 = pred_0[y][x]`` and ``p1 = pred_1[y][x]`` into a 10-bit
sample, with ``Clip1(v) = min(max(v, 0), 1023)``:

=====  ====================  ===========================================================================
Type   Name                  Blended sample
=====  ====================  ===========================================================================
0      average               ``Clip1(Round2(p0 + p1, 5))``
1      distance weights      ``Clip1(Round2(w0 * p0 + w1 * p1, 8))``
2      wedge                 ``Clip1(Round2(m * p0 + (64 - m) * p1, 10))``, m the mask byte
3      difference weighted   as wedge, with ``m = min(64, 38 + Round2(abs(p0 - p1), 6) / 16)``
=====  ====================  ===========================================================================

For type 1, ``w0 = Quant_Dist_Lookup[DIST_INDEX][INVERT]`` and
``w1 = Quant_Dist_Lookup[DIST_INDEX][1 - INVERT]`` with the table
{{9, 7}, {11, 5}, {12, 4}, {13, 3}} of the AV1 specification's section
"Distance weights process". For types 2 and 3, ``INVERT`` replaces m by
``64 - m``, as the mask type does in the section "Difference weight mask
process". The division by 16 is an integer division. INVERT has no effect on
type 0.

Cost
----

The residual is the source sample minus the blended sample. The 16x16 block is
cut into sixteen 4x4 blocks, each is transformed by the unnormalized 4x4
Hadamard transform (rows, then columns, entries +1 and -1), and SATD is the sum
of the absolute values of all 256 coefficients. SATD is at most 1,047,552.

``cost = min(256 * SATD + LAMBDA * RATE, 0xFFFFFFFF)``

A lane whose bit in ``LANE_ENABLE`` is 0 at the start of the pass, and a third
or later wedge lane, report ``cost = 0xFFFFFFFF`` with ``FORCED`` set. The
winner is the lane with the lowest cost. Among lanes of equal cost, a lane
without ``FORCED`` wins over a forced lane, and the lowest lane index wins
among the rest. A lane whose cost saturates thus wins over a disabled lane,
and lane 0 wins when every lane is forced.

Results
-------

A pass returns ``LANES`` beats on ``res_``, lane 0 first:

=========  ============  =========================================================
Bits       Field         Meaning
=========  ============  =========================================================
55:48      ``TAG``       The command's tag
41         ``FORCED``    The lane was disabled or was a third wedge lane
40         ``LAST``      Last beat of the pass (lane ``LANES`` - 1)
35:34      ``WINNER``    Winning lane, the same in every beat of the pass
33:32      ``LANE``      Lane of this beat
31:0       ``COST``      Cost of the lane
=========  ============  =========================================================

All other bits are 0. Results leave in command order.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. Each word that arrives with
``ring_in_valid`` leaves on ``ring_out_valid`` and ``ring_out_data`` exactly
one ``ring_clk`` cycle later. A packet is two words, a command word and a data
word. Words of a packet may have idle cycles between them.

=========  ============  ===========================================================
Bits       Field         Meaning
=========  ============  ===========================================================
15         ``WRITE``     1 write, 0 read
14:8       ``NODE``      Node address; this block is node 0x12
7:0        ``ADDRESS``   Register address
=========  ============  ===========================================================

A packet for another node passes unchanged. For this node, a write sets the
register and the data word leaves carrying the register's value after the
write; a read leaves the register unchanged and the data word leaves carrying
its value. An unknown address reads 0 and ignores writes. The command word
always leaves unchanged.

===========  ===============  =====  ===========  ============================================
Address      Register         Type   Reset        Meaning
===========  ===============  =====  ===========  ============================================
0x00         ``LAMBDA``       RW     0x0040       Lagrange multiplier of the cost
0x01         ``LANE_ENABLE``  RW     all lanes    Bit k enables lane k (bits ``LANES``-1:0); other bits read 0
0x02         ``PASS_COUNT``   RO     0            Passes whose last result beat has left, modulo 65,536
0x03         ``FLAGS``        RO     0            Bit 0 ``WEDGE3``: a command with a third wedge lane was accepted
===========  ===============  =====  ===========  ============================================

``LAMBDA`` and ``LANE_ENABLE`` reach the core through a handshake crossing.
A pass uses the values that had reached the core when it started, and never
changes them while it runs. A pass that starts 100 ns or more after the data
word of a write has left the node uses the written value. ``PASS_COUNT`` and
``FLAGS`` are copies of core counters, renewed continuously, and lag the core
by at most 100 ns. Both are cleared by a core reset (after the next transfer)
and by a ring reset.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block. Each domain can be reset alone. A low pulse on ``rst_n`` or
``ring_rst_n`` shorter than two cycles of its clock resets its domain with the
same outcome as a pulse of two cycles, as long as it is wide enough to clear
the flip-flops of the reset synchronizer (the cell library's minimum pulse
width on their reset pin).

Core reset (``rst_n`` low):

- Within two ``clk`` cycles of ``rst_n`` falling, ``ref_tready``,
  ``src_tready``, ``mask_tready``, ``cmd_ready`` and ``res_valid`` are low, and
  they stay low while ``rst_n`` is low. A transfer that completes in those two
  cycles is accepted and discarded.
- Every window, source block, mask slot, waiting command, pass in flight and
  unsent result is discarded. A result whose beats have partly left is cut
  off, so the receiver sees no beat with ``LAST`` for it.
- After ``rst_n`` rises, the stream readies rise within eight cycles.
  ``cmd_ready`` stays low until the core has received ``LAMBDA`` and
  ``LANE_ENABLE`` from the ring again, which takes at most 100 ns while the
  ring runs.
- The senders must abandon their packets and queued commands when they reset
  the core, and restart together at a new sub-block, with its windows, its
  source block and its masks.
- The ring keeps its registers. ``PASS_COUNT`` and ``FLAGS`` return to 0 with
  the next status transfer.

Ring reset (``ring_rst_n`` low):

- ``ring_out_valid`` is low from the second ``ring_clk`` edge after
  ``ring_rst_n`` falls until ring words flow again. Words that arrive while the
  ring logic is in reset are dropped. Counting the first rising edge of
  ``ring_clk`` after ``ring_rst_n`` rises as edge 1, a word that arrives at
  edge 4 or earlier is dropped, a word at edge 5 may be taken or dropped, and
  words are taken from edge 6. The previous node must send nothing before
  edge 6.
- The registers return to their reset values, and the node sends the reset
  values of ``LAMBDA`` and ``LANE_ENABLE`` to the core once. Passes that start
  100 ns or more after ``ring_rst_n`` rises use them.
- After the reset the first word received is taken as a command word, so a
  packet cut by the reset must be sent again whole.
- The core keeps running. Passes in flight finish with their values.
  ``PASS_COUNT`` and ``FLAGS`` read 0 until the next status transfer brings
  the core's values back, within 100 ns.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. With ``scan_mode``
high the reset pins drive the internal resets directly, and with ``scan_en``
high every scan flip-flop shifts on its own clock. Chains do not mix clocks.
The scan cells invert, so a chain delivers its input inverted once for each
cell. The chains and their lengths are listed with the scan-inserted netlist.

Requests that meet
------------------

=======================================================================================  ===================================================================
Case                                                                                     Outcome
=======================================================================================  ===================================================================
Mask beat for a slot that an accepted pass uses                                          Held until that pass has issued its last mask read
Mask beat for a slot that is not loaded, or that no accepted command uses                Accepted; waiting passes start once the mask is complete
Command accepted during a reload of its slot, or on the edge of the reload's first beat  Waits for the new mask
Third wedge lane in one command                                                          Forced cost, ``FLAGS.WEDGE3`` set
Window for a buffer still in use                                                         Held (``ref_tready`` low) until the sub-block that uses it ends
Source block for a half still in use                                                     Held (``src_tready`` low) until the last source read of that half
Ring write during a pass                                                                 The pass keeps its values; later passes use the new one (see above)
Command before its windows, source or masks                                              Waits; the order is free
Two references' windows                                                                  Either order
Result port blocked                                                                      The pipeline stalls once a second result is complete
=======================================================================================  ===================================================================
