Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row below gives the failing case, how serious it is, what we
changed, and the bench run or layout run that covers it. Bench runs are named
by their plusargs (``+test=NAME``) in ``design.json``. A second review of the
plan added rows 12 to 16, and the change in row 17 was reviewed the same way.
Row 18 records a change of pipeline depth that the plan leaves to the first
routed timing. It was checked by the bench and the sign-off, not by a
separate review. Row 22 is a fault found in release 1.0 and fixed by ECO 1.
Its case was worked through the result unit, the model and the netlist, and
it is covered by bench runs of its own. Row 23 is a fault found in release
1.2 and mended in release 1.3, with bench cases of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Sharp filter at the half-sample phase in both directions, with window
       rows of 0 and 1023 matched to the tap signs. The vertical output of
       36,956 wraps in 16 bits signed and the averaged sample clips to 0
       instead of 1023.
     - serious
     - Predictions are carried as 16-bit unsigned values offset by 24,576,
       and every blend removes the offset.
     - ``corners`` (directed extreme pattern), model known-answer test
   * - 2
     - One swap of window and source buffers at a new sub-block. The last
       window read of the old block and the first source read of the new one
       are cycles apart in opposite order, so every sub-block gets a wrong
       cost.
     - serious
     - A new-sub-block flag travels with the pass. The window select changes
       at the first window read and the source select at the first source
       read, and a buffer returns to its loader after its last read.
     - ``workload``, ``single``, ``stalls``
   * - 3
     - ``res_ready`` registered before use. With ``res_ready`` high in two
       cycles, beat 0 is still on the port in the second and is taken twice.
     - serious
     - ``res_ready`` drives the load enable of the result output registers in
       the same cycle. No input has a combinational path to an output.
     - ``stalls`` (random ``res_ready``)
   * - 4
     - A wedge slot read before it is loaded, or overwritten while an
       accepted pass still reads it.
     - serious
     - Loaded flag and use count per slot (see rows 12 and 13).
     - ``masks``
   * - 5
     - Reset of one domain alone with a toggle-based configuration transfer.
       The core's values after the reset depend on the number of earlier
       ring writes and differ from the ring's read-back.
     - serious
     - After its reset the core asks for a resend and holds ``cmd_ready`` low
       until the values arrive. After its reset the ring sends its reset
       values once.
     - ``core_reset``, ``ring_reset``, ``ring``
   * - 6
     - Macro clocks hung behind the stall clock gates. A ``src_wait`` stall
       stops the write clock, the word is never written and the stall never
       ends.
     - serious
     - Each macro clock pin has a clock gate of its own in the SRAM wrapper,
       enabled while an access of its port waits, stalled or not, so the
       stall never stops a macro clock (release 1.2, rows 12 and 13 below).
       The clock tree scripts hang every macro gate on a net of the clock
       tree ahead of the register gates, and stop with an error when a macro
       clock pin is not driven by a gate of its own.
     - ``stalls`` (late source words) and ``sustained`` on the RTL and on
       both netlists; ``FLW-1004`` of ``flow/cts.tcl`` for a macro clock pin
       without a gate of its own
   * - 7
     - A 25 um channel between a bank pair leaves about 168 um2 for a pipe's
       read and horizontal stages, which need about 590 um2.
     - serious
     - Channels of about 50 um, pairs flush with the side edges, the window
       loader in the gap between the pairs, halos of 2 um and a
       density-limited zone in front of each pin edge.
     - Placement runs 3 to 5 (First placements and the outline)
   * - 8
     - Source stored two samples per word. A pass reads 128 words, which
       leaves 56 free cycles, so a pass at one pass per sub-block takes 256
       cycles.
     - moderate
     - Three samples per word in the lanes' read order, 86 words per block,
       98 free cycles per pass.
     - ``single`` (``FIGURE pass_cycles_single``)
   * - 9
     - After a core reset in mid-command the sender goes on with lane beats,
       which the block takes as a header. After a reset in mid-result the
       receiver pairs beats of two results.
     - moderate
     - Header beats and last result beats are marked. After a core reset the
       block drops beats until a header, and a result in progress is cut
       off.
     - ``core_reset``
   * - 10
     - Throughput timed from the start of the run includes the first fill and
       the pipeline latency.
     - moderate
     - Timed from the end of the first pass of the second sub-block, and
       divided by the passes that end after it, so that passes every 184
       cycles read 184.00.
     - ``workload``, ``single``
   * - 11
     - The broadcast was counted as 84 bits. With two bytes from each mask
       macro it is 116.
     - moderate
     - The plan and the congestion estimate use 116 bits.
     - Placement and global-route runs in ``runs/``
   * - 12
     - A command accepted before its wedge mask is loaded. The pass waits for
       the mask, and a loader that holds every beat for a slot in use waits
       for the pass.
     - serious
     - A beat is held only when its slot is loaded and in use. A command
       accepted before the first beat of a reload uses the old mask, and one
       accepted after it waits for the new one.
     - ``masks`` (command before the mask and after beat 16)
   * - 13
     - Two passes of one sub-block use the same slot while a reload waits.
       One in-use flag is cleared by the first pass's last read, and the
       second pass reads new or mixed weights.
     - serious
     - A use count per slot, raised when a command is accepted and lowered
       after that pass's last mask read. A reload waits for zero.
     - ``masks`` (overlapping passes)
   * - 14
     - The next sub-block's pass starts before its window has arrived, stalls
       on it, and holds the previous pass's result in the stalled pipeline.
       If that window depends on the result the encoder hangs.
     - serious
     - ``win_wait`` is no longer a stall. A new sub-block starts only with
       both windows complete and its first 22 source words stored.
     - ``masks`` (next window withheld)
   * - 15
     - A core reset discards prefetched windows and source blocks while the
       senders go on, so every later command pairs with the wrong data, and
       a window cut by the reset is completed by the next one's beats.
     - serious
     - The interface requires the senders to abandon their packets and
       commands at a core reset and restart together at a new sub-block.
     - ``core_reset`` (prefetched data, reset in mid-window)
   * - 16
     - Asynchronous reset assertion reaches the D inputs of synchronously
       reset registers at different times, and a ready output still high at
       the first edge in reset accepts a beat for logic in reset.
     - serious
     - Two more flops after each synchronizer make assertion synchronous.
       Ready outputs take the reset one cycle earlier than the logic behind
       them.
     - ``core_reset``, ``ring_reset``
   * - 17
     - Change review of row 14. Without ``win_wait`` a window that is not
       complete when its sub-block starts would be read as stale data.
     - moderate
     - The start condition covers every read of the pass, because passes of
       one sub-block read only its windows, which are complete.
     - ``stalls`` (windows sent late and in random order)
   * - 18
     - Vertical filter stage at SS after routing (run 6). The final 22-bit
       addition misses setup by 28.5 ps, and the product stage before it
       has 2.9 ps left, so neither can take logic from the other.
     - serious
     - The four carry-save rows of the products are registered, and the
       final addition is split at bit 12 over two stages. The pipe gains one
       cycle of latency, which every flag that travels with the data follows.
     - every bench run, the unit filter bench, run 9 (setup +5.3 ps at SS)
   * - 19
     - Outline at RTL freeze. The core was made 3:2 and the 1.08 um pin
       margin put around it, so the die, which the abstract hands to chip
       integration, was 168.102 x 112.860 um, an aspect of 1.4895. The
       floorplan check measured the core with a tolerance of 0.02 and passed.
     - moderate
     - The die is 168.48 x 112.32 um, exactly 3:2, with the core of 3,080
       sites by 408 rows inside the same margin. The floorplan check measures
       the die to one site.
     - ``make check-floorplan`` and its self-test on the old outline, run 12
   * - 20
     - Throughput count. Counting from the first result of the second
       sub-block to the last, divided by the passes that ended in between,
       includes the starting pass, so 184-cycle passes read 178.45.
     - minor
     - The count is of intervals between pass ends (row 10).
     - ``workload``, ``single``
   * - 21
     - IR landing points. The plan landed the chip's bumps on each M9 strap
       at the bump rows, between two M8 crossings of the strap's net. The
       solver joins such a point to the strap only through one end of a
       chain of nodes, so the current of the north-east point ran 4.9 um
       north and 6.8 um back to the crossing at y = 104.19 um. The sign-off
       read 4.20% on VSS at the east bank.
     - moderate
     - Each rail lands on the crossings of its own M8 straps nearest to the
       bump rows, at most 4.83 um from the row. The integration notes give
       the points to the chip team.
     - the sign-off's ir check on run 13 after the ECO (VDD 2.38%, VSS 2.24%)
   * - 22
     - A disabled lane wins a saturated tie. With ``LAMBDA`` and every rate
       at 0xFFFF, a lane with SATD of 512 or more costs 0xFFFFFFFF, which is
       also the cost of a lane that ``LANE_ENABLE`` disables. With
       ``LANE_ENABLE`` = 0b10, release 1.0 reports ``WINNER`` = 0, so mode
       decision picks a candidate that was never evaluated. The ``corners``
       case had this pass and expected 0, because the model applied the same
       rule.
     - moderate
     - ECO 1, now part of the sources. Among lanes of equal cost a lane
       without ``FORCED`` wins over a forced lane, then the lowest index wins. A forced lane
       always costs 0xFFFFFFFF, so for two lanes the next winner becomes
       (cost 1 < cost 0) or (lane 0 forced and lane 1 not). On the final
       database an AND4 and an OR2 in front of the winner register make the
       change.
     - ``tie_saturated`` (fails on release 1.0's RTL), ``tie_forced``,
       ``corners`` pass 46, on the patched RTL and on both netlists of the
       ECO's sign-off
   * - 23
     - A reload accepted while a waiting command still needs the slot's
       previous mask. A command waits on an empty slot, and two masks for
       the slot follow back to back. The first beat of the second mask is
       taken on the edge after the last beat of the first, because the
       slot counts as loaded only once that last beat is written. The same
       happens when a lane's mask read delays the write of beat 30 and the
       last beat waits behind it in the loader's queue. The command then
       reads the second mask.
     - serious
     - A last beat that has been taken but not yet written counts its slot
       as loaded for the hold, whether it is taken in this cycle or waits in
       either queue entry.
     - ``masks`` (the reload hold parts at its end fail on release 1.2's
       RTL), on the RTL and on both netlists
   * - 24
     - A reload that follows the mask before it for the same slot at once,
       while a pass reads the macro. A mask read delays the write of the
       first mask's last beat until the reload's first beat has been taken,
       so the slot reads loaded for the whole reload. A command accepted
       after the reload's first beat starts before its last beat and reads
       parts of both masks.
     - serious
     - The write of a last beat leaves the slot not loaded when the first
       beat of the next mask for the same slot waits in the other queue
       entry.
     - ``masks`` (the reload order part at its end fails on release 1.3's
       RTL), on the RTL and on both netlists

Release 1.2: macro clock gating
-------------------------------

The change was reviewed against the requirements and the whole plan in one
pass that worked stalls, loads, resets, scan and the power and timing budgets
through the RTL of release 1.1 and the kit's views. Its rows keep the
numbers 12 to 16 of that review, which are separate from the rows above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Write gate enabled by the beat accepted on the stream. The source
       loader accepts a beat and writes its two words in the next cycles
       with ``src_tready`` low, so the gate is off for the second word, and
       words 1, 3 and so on of every block are never stored while the count
       advances. A mask beat deferred by a lane's read loses its edge the
       same way.
     - serious
     - A write gate is enabled by a word waiting in the loader: the window
       loader's beat register, the source and mask loaders' queues.
     - planted fault ``write_gate_on_stream_beat`` (must fail ``bench``;
       caught by the ``workload`` run at the source wrapper's assertion in
       runs 21 and 22; the faults check also passed in runs 16, 18 and 19), and the wrappers' assertion that no macro enable is
       high while its gate is off, in every bench run
   * - 13
     - Read gate enabled from the next slot, one cycle ahead, without the
       stall. A ``res_wait`` stall holds a half-0 slot that reads both banks
       while the slot registers already carry the half-1 slot that reads
       none. The gate enable loads 0, the stall ends, both banks are read
       and neither gets an edge. The source fails the same way under
       ``src_wait``.
     - serious
     - A read gate is enabled in the cycle of the access, from the issue
       registers that the stall holds, without the stall term.
     - planted fault ``read_gate_from_next_slot`` (must fail ``bench``;
       caught by ``stalls`` seed 1 at a regfile wrapper's assertion in runs
       21 and 22), the wrappers' assertion, and the stall runs
   * - 14
     - An ICGx1 driving a 25 fF macro clock pin gives 357 ps of slew and
       184 ps of delay at SS (the views are characterized to 227 ps), so the
       macro is clocked at least 104 ps after its neighbours and about 78 ps
       of hold is lost at FF on each of 494 macro inputs.
     - serious
     - Each macro gate is an ICGx4, placed in front of its pin and hung one
       level above the nearest leaf net, or higher while the flow estimates
       its pin more than 12 ps behind the register tree; the balancing of
       the register gates leaves it alone. The skew check counts the macro
       clock pins, and FF hold on the macro inputs is judged after the clock
       tree.
     - run record Release 1.2 (Macro clocks; Setup and hold by group):
       slew, delay and skew to the neighbouring registers at SS before and
       after (run 22: 77.6 to 80.9 ps of slew, 15.9 ps ahead to 22.2 ps
       behind), and FF hold on the macro inputs after the tree (14.8 ps) and
       routed (6.3 ps by the group report, 8.8 ps by the sign-off)
   * - 15
     - With its gate off a behavioural SRAM model keeps its output, so a
       wrapper that always passes the macro output through is caught only
       when a stall falls on the capture cycle.
     - moderate
     - The gated macro holds its output the same way, so the stall runs are
       the test. A surviving mutant gets a better test, or is listed.
     - the sign-off's mutant check: every mutant drawn in the wrappers is
       caught (run record Release 1.2, Mutants in the wrappers)
   * - 16
     - The first power table counted 46 window writes in 184 cycles, which
       holds only at one pass per sub-block, and its low end gave 64.4 mW
       against a target of 64 mW.
     - moderate
     - Savings are stated at the workload's three passes per sub-block,
       from the accesses measured on the workload.
     - implementation plan (Macro clock gating), the sign-off's ``power_mw``
       goal of at most 58 mW (53.63 mW in run 22)
