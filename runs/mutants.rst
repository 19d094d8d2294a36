Mutant survivors
================

``signoff run signoff/siquijor_ifs.toml --only lock,design,bench,coverage,mutants``
at two lanes (commit d562fa8) caught 28 of 30 mutants over all modules and 20
of 20 in control logic, with one more proved equivalent and one set aside.
Coverage was 99.6% of lines and 99.2% of branches. CI runs the same mutant
draw at every landing.

Two mutants survive, and the command's own proof left both undecided. We
found no input sequence that reaches either, so each now has a proof of our
own that the mutant changes no output of its module under every input that
the rest of the block and the senders can give. The RTL is unchanged.

===============================  ==========================================  ========  ==============================
Mutant                           Change                                      Before    After
===============================  ==========================================  ========  ==============================
``rtl/ifs_lane.sv:484``          ``!stall`` stuck at 1 in lane 1's even-row  survivor  proved equivalent under the
                                 clock gate enable                                     pair order, in functional mode
``rtl/ifs_window_loader.sv:54``  ``beat_valid`` cleared in every cycle       survivor  proved equivalent under the
                                 without a new beat                                    window, sub-block and read
                                                                                       order
===============================  ==========================================  ========  ==============================

Both mutants still survive the command's check, whose bars allow them.

How the proofs are built
------------------------

``make -j2 mutant-proofs`` (``scripts/formal.mk``) writes each mutant into
``build/formal/mutants`` with ``tests/formal/mutate.py``, which changes one
line of a copy of the frozen RTL and renames the module. The line is named by
number and checked by its text, so an edit of the RTL stops the run. A wrapper
in ``tests/formal`` holds the original module and the mutant side by side on
the same inputs and asserts that every output matches in every cycle, valid
or not. Both copies start from zeros, and a reset is applied in the first
cycle.

Every environment rule is an ``assume`` on the wrapper's inputs, with its
reason beside it, and nothing else is constrained. The engines are SymbiYosys
with ABC's PDR and with Yices k-induction. An undecided proof, a time-out
(600 s a task) or an error fails the target, like a counterexample.

Window loader
-------------

The wrapper drives the loader through the real reset synchronizer from
``rst_n``, and counts the beats that the loader takes outside a reset as the
sender sees them. PDR proves that all outputs match, so the mutant is
equivalent.

========================  ============================================================
Assumption                Reason
========================  ============================================================
Power-on reset            ``rst_n`` is low in the first cycle.
46-beat windows           The interface note (Reference stream): ``ref_tlast`` on beat
                          45 only.
Sub-block pairs           The interface note (Operation): the sender sends the two
                          windows of each sub-block, in either order, so each sub-block
                          has one window of each reference.
Restart after reset       The interface note (Resets): senders abandon their packets
                          and restart together at a new sub-block. Beats taken while
                          ``rst_n`` is low or the loader is in reset are free.
Read order of the pipes   The pipes read a buffer only while both of its windows are
                          stored. ``ifs_cmd`` starts a new sub-block only on two stored
                          windows, and a buffer is released only by the first read of
                          the other one. Not assumed while ``reset`` is high.
========================  ============================================================

The earlier argument rested on the AXI4-Stream rule that an offered beat is
never withdrawn. The proof does not need it, and the wrapper lets the sender
change or withdraw a waiting beat. What keeps ``beat_valid`` from waiting is
the pairing: at a sub-block boundary both references hold the same buffers,
so the check of one reference's next buffer also covers the other. We
dropped each assumption in turn (``abc bmc3``, bound 400), and each of the
other three is needed:

======================================  ===============================================
Assumption dropped                      Result
======================================  ===============================================
46-beat windows                         counterexample at step 15
One window of each reference            counterexample at step 101
Read order of the pipes                 counterexample at step 146
AXI4-Stream hold of a waiting beat      proved (PDR, 128 s), so it was left out
======================================  ===============================================

Release 1.2 gave the loader an output ``write_pending``, which enables the
write clock gates of the banks while a beat waits. The mutant changes it:
PDR found a beat that waits for a full buffer as the core enters reset
(step 157), which the original holds and the mutant drops. The banks' macro
enables are ``write``, so a gate that is on or off in a cycle without a
write changes no macro state. The comparison therefore requires
``write_pending`` to match only in cycles in which either side writes, and
with that PDR proves the mutant equivalent again. The survivor's line moved
from 53 to 54 in the sign-off's list.

The loader's own assertions (``rtl/ifs_window_loader.sv`` lines 182 to 184)
are removed from the proof. They are guarded by ``reset`` alone, and PDR fired
lines 183 and 184 on a beat that the sender offers as it resets the core,
taken in the cycle before ``reset`` and then discarded (line 183 at step 157,
line 184 at step 205).
No bench run reaches this.

Lane
----

The extra loads of the mutant write the value that the held row registers
give, and the original writes the same value in the first cycle after the
stall, as argued before. The argument missed one case: a stall in the first
cycle of a reset. The row registers then load, and the extra load stays in
the even-row store after the reset, where the original store keeps its old
word. It is never read only because the first pairs after a reset are row 0,
which rewrites both words before row 1 reads them.

The proof has two steps.

- A lemma on the original lane alone (PDR): a read of the even-row store by
  an odd row always finds that word written since the last reset.
- The comparison of the two lanes (k-induction, eight solver steps), with the
  lemma assumed. Besides the outputs it asserts the facts that make it
  inductive: every register outside the even-row store and the two stages
  that read it matches, a word of the store differs only while the mutant's
  load waits for the original's or before it is first written after a reset,
  and the later stages differ only while they are not valid.

========================  ============================================================
Assumption                Reason
========================  ============================================================
Power-on reset            ``reset`` is high in the first cycle.
Functional mode           ``scan_en`` is low (interface note, Scan). A shift cycle
                          loads the row registers during a stall.
Pair order                The pairs that the lane takes (``in_valid``, no stall, no
                          reset) run through (row, half) = (0, 0), (0, 1), (1, 0) up to
                          (3, 1) in turn, from (0, 0) after every reset. Each strip
                          leaves the filter pipes row by row, and a pass is 128 pairs.
========================  ============================================================

The clock gates hold their enables in latches, so the lane runs on the
solver's own step (``multiclock on``), two steps a clock cycle. The gate cell
model is ``tests/unit/ICGx1_ASAP7_75t_R.sv``.

A weaker order, only that an even row's half-1 pair comes before any pair of
an odd row after a reset, was not enough: the lemma failed at step 43, where
row 1 half 1 followed row 0 half 1 directly, so row 0's second part never
reached the store. PDR on the plain comparison, without the facts above, had
not finished after 20 min, and with them as one property it took 450 s.

Self-tests
----------

Each proof must reject a reachable mutant of the same module.

================================  ======================================================
Reachable mutant                  Result
================================  ======================================================
``rtl/ifs_window_loader.sv:56``   ``beat_valid`` set instead of cleared after a write:
                                  counterexample at step 8, the outputs differ.
``rtl/ifs_lane.sv:632``           ``!stall`` stuck at 1 in the enable of the lambda x
                                  rate multiplier's gate: counterexample at step 5, the
                                  multiplier starts in a stalled cycle.
================================  ======================================================

Run time
--------

``make -j2 mutant-proofs`` in a clean clone of e6e5c6f, on a machine that
also ran an 8-thread place-and-route job::

    SBY 12:44:42 [build/formal/lane_order] summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:02 (62)
    SBY 12:44:42 [build/formal/lane_order] DONE (PASS, rc=0)
    SBY 12:45:00 [build/formal/window_loader_survivor] summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:20 (80)
    SBY 12:45:00 [build/formal/window_loader_survivor] DONE (PASS, rc=0)
    SBY 12:45:05 [build/formal/lane_reachable] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:04 (4)
    SBY 12:45:05 [build/formal/lane_reachable] DONE (FAIL, rc=2)
    lane proof fails on the reachable mutant
    SBY 12:45:06 [build/formal/window_loader_reachable] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1)
    SBY 12:45:06 [build/formal/window_loader_reachable] DONE (FAIL, rc=2)
    window loader proof fails on the reachable mutant
    SBY 12:45:36 [build/formal/lane_survivor] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:53 (53)
    SBY 12:45:36 [build/formal/lane_survivor] DONE (PASS, rc=0)

The target took 117 s on two threads. Its five runs add up to 200 s, which
is about what one thread needs. PDR on the loader took 80 to 130 s in runs
on the same input.

Open
----

- The assumptions are read from the interface note and from the RTL of
  ``ifs_cmd``, ``ifs_filter_pipe``, ``ifs_broadcast`` and
  ``ifs_reset_sync``. No proof at the top level checks them, because the
  block is too large for these engines.
- The interface note does not say when a sender may start again after a
  core reset. A beat taken in the two cycles after ``rst_n`` falls is
  discarded, and a sender that counted it would leave the loader one beat
  into its first window. The proof assumes that the first beat that the
  loader takes after a reset opens a window.
- The lane proof holds in functional mode only, and both proofs start from
  zeros.
