CI timing
=========

CI runs ``.ci/run`` on a clean checkout. It installs what the steps need and
calls ``make ci``, which runs ``scripts/ci_steps.sh``. The script ran its
eight steps one after another, and CI took 26 to 28 min against the aim of
20 min. Each step was needed, so we looked for time that the order of the
steps wasted rather than for a step to drop.

We ran the whole of ``.ci/run`` in a fresh clone with an empty ``HOME`` and
at most 3 threads. The new ``.ci/run`` takes ``NUM_CORES=3`` from the
environment. For the old one the line ``export NUM_CORES=8`` was edited to 3
in the clone and ``CHECKS_THREADS=3`` was given through ``MAKEFLAGS``. The
machine ran an 8-thread place-and-route job at the same time (load average
8 to 10), so a step varies by about 10% between runs. The place step took
701 to 752 s in four runs.

Where the time went
-------------------

With the old script on 189489b, every step ran in turn::

    PASS function (218 s)
    PASS place (729 s)
    PASS early (138 s)
    PASS floorplan (27 s)
    PASS check-selftest (31 s)
    PASS own-checks (253 s)
    8 passed, 0 failed

- ``make function``: the mutants check took nearly all of it at ``-j 3``.
  In our first attempt the step took 215 s and mutants 215 s (30 s to read
  the RTL and draw, 20 s to build the bench, then the runs of each mutant),
  while design, bench and coverage ran beside it in 8, 38 and 40 s.
- ``make place``: synthesis 192 s on one thread (``1_2_yosys`` alone 165
  s), floorplan 99 s in four stages of 20 to 30 s, placement 415 s. The
  stages are listed below.
- ``make early``: six timing runs, both modes at SS, TT and FF. Shift at SS
  took 113 s and func at SS 86 s, the other four about 20 s each.
- ``make own-checks``: two scan simulations in Icarus, of about 110 s each
  (the check and its self-test). The four-state and SLVT checks took a few
  seconds.

=========================  =========  ==================
ORFS stage                 189489b    3f68934
                           3 threads  2 threads
=========================  =========  ==================
1_1_yosys_canonicalize     5 s        5 s
1_2_yosys                  165 s      147 s
1_synth                    22 s       21 s
2_1_floorplan              30 s       26 s
2_2_floorplan_macro        22 s       20 s
2_3_floorplan_tapcell      21 s       15 s
2_4_floorplan_pdn          26 s       22 s
3_1_place_gp_skip_io       46 s       49 s
3_2_place_iop              19 s       20 s
3_3_place_gp               179 s      220 s
3_4_place_resized          46 s       51 s
3_5_place_dp               125 s      136 s
=========================  =========  ==================

Global placement used 1.65 cores on average with 3 threads and detailed
placement 1.2, so the flow gains little from more threads. ``make
function`` needs nothing from the flow, but it ran first, and the flow
waited nearly 4 min for it.

Changes
-------

- The function steps (model, cases, function) run in one lane and the flow
  in another, side by side.
- After ``make place`` two lanes follow. One runs ``check-floorplan``,
  ``early`` and ``check-selftest`` in turn, because each of these makes
  checks the content stamps of the flow stages. Two makes that check the
  stamps at once can both rewrite one and start a stage again. The other
  lane runs ``make -j own-checks``, whose databases are not prerequisites,
  so the two scan simulations run side by side.
- A step on the placed database does not run when the place step failed,
  and fails. The old script let each of them start the flow again. In our
  first attempt at the old timing, synthesis received a SIGTERM from outside
  the run after 156 s, and ``early`` and ``check-floorplan`` each started
  synthesis once more.
- A step reads FAIL until its command has passed, and a lane that ends
  before its last step fails the run, so a killed step cannot pass.
- ``.ci/run`` sets ``NUM_CORES`` to the machine's cores unless the
  environment gives it. The script shares them out as below.

=====================  ============  ===========  ===========
Share                  Rule          3 cores      15 cores
=====================  ============  ===========  ===========
``function -j``        a third       1            5
place ``NUM_CORES``    the rest      2            10
``early -j``           half, up      2            8
``own-checks -j``      half, down    1            7
=====================  ============  ===========  ===========

The function lane takes a third while the flow runs, and finished well
before placement in every run (528 to 544 s at ``-j 1``). The two lanes
after placement share all cores.

Results
-------

Seconds per step with at most 3 threads. Steps in one lane add up, and lanes
overlap, so the total (minutes and seconds) is the wall time of
``.ci/run``, installation included.

==================  ===========  ===========  ===========
Step                before       after        after
                    189489b      189489b      3f68934
==================  ===========  ===========  ===========
model               3            3            3
cases               2            3            2
function            218          528          544
place               729          701          752
floorplan           27           27           37
early               138          149          164
check-selftest      31           23           18
own-checks          253          243          246
**.ci/run**         **23:25**    **15:49**    **16:43**
==================  ===========  ===========  ===========

The final run, on 3f68934, printed::

    NUM_CORES=3: function -j 1, place 2, early 2, own-checks -j 1
    PASS function (544 s)
    PASS place (752 s)
    PASS floorplan (37 s)
    PASS early (164 s)
    PASS check-selftest (18 s)
    PASS own-checks (246 s)
    8 passed, 0 failed in 998 s

Its critical path is the place step followed by ``own-checks`` at one
thread. The other lane (``floorplan``, ``early``, ``check-selftest``) took
219 s.

Not measured
------------

- We did not time the 15-core share, and did not time CI on its own
  machine. There the path is synthesis on one thread, floorplan, placement
  and the longer of the two lanes after it.
- A run on 1890531 failed two steps that the CI scripts do not own. The
  scan simulation could not build because a buffer of the ``scan_en`` tree
  and its net had one name, and the floorplan self-test stopped on its
  ``odb::Rect`` call. 9cde7bd and e998b75 fixed both before the final run.

With the mutant proofs
----------------------

The proofs of the two surviving mutants (``make -j2 mutant-proofs``) joined
the function lane. A clean clone of 6a84988, with an empty ``HOME`` and
``NUM_CORES=6``, passed all nine steps in 729 s while the ECO of run 13
routed on 8 other threads::

    PASS function (270 s)
    PASS mutant-proofs (108 s)
    PASS place (584 s)
    PASS own-checks (96 s)
    PASS early (99 s)
    9 passed, 0 failed in 729 s

At release
----------

A clean clone of de4d5d4, with an empty ``HOME`` and ``NUM_CORES=6``,
passed all nine steps in 806 s while an ECO experiment routed on 8 other
threads::

    PASS function (267 s)
    PASS mutant-proofs (123 s)
    PASS place (635 s)
    PASS floorplan (31 s)
    PASS own-checks (96 s)
    PASS early (123 s)
    PASS check-selftest (17 s)
    9 passed, 0 failed in 806 s

A clean clone of 20ae772, with an empty ``HOME`` and all 15 threads, passed
all nine steps in 694 s with the machine otherwise idle.

With ECO 1
----------

CI gained two steps in the function lane: ``make eco-function`` applies the
patch of ECO 1 to a copy and runs lock, design and bench on the ECO's
configuration, and ``make eco-bench-release`` requires ``tie_saturated`` to
fail on release 1.0's result unit. A clean clone of c4e7253, with an empty
``HOME`` and ``NUM_CORES=6``, passed all eleven steps in 849 s while run 15
routed on 8 other threads::

    PASS model (3 s)
    PASS cases (2 s)
    PASS function (294 s)
    PASS eco-function (25 s)
    PASS eco-bench-release (11 s)
    PASS mutant-proofs (114 s)
    PASS place (667 s)
    PASS floorplan (31 s)
    PASS own-checks (126 s)
    PASS early (134 s)
    PASS check-selftest (17 s)
    11 passed, 0 failed in 849 s

A clean clone of 4862b83, with an empty ``HOME`` and all 15 threads, passed
all eleven steps in 772 s while nothing else ran.

ECO 1 merged
------------

With ECO 1 in the sources, the two ECO steps went, and CI is back to nine
steps. A clean clone of 6fa4a2d, with an empty ``HOME`` and all 15 threads,
passed all nine in 685 s while nothing else ran::

    PASS model (2 s)
    PASS cases (2 s)
    PASS function (145 s)
    PASS mutant-proofs (114 s)
    PASS place (576 s)
    PASS floorplan (29 s)
    PASS early (64 s)
    PASS own-checks (102 s)
    PASS check-selftest (16 s)
    9 passed, 0 failed in 685 s

Release 1.2
-----------

A clean clone of f0a2dd8 (the macro clock gates, their placement and the
fanout limit of the flow's SDC), with an empty ``HOME`` and ``NUM_CORES=3``,
passed all nine steps in 808 s while two sign-off runs used 14 other
threads::

    PASS model (2 s)
    PASS cases (2 s)
    PASS function (486 s)
    PASS mutant-proofs (89 s)
    PASS place (677 s)
    PASS floorplan (18 s)
    PASS early (87 s)
    PASS check-selftest (10 s)
    PASS own-checks (131 s)
    9 passed, 0 failed in 808 s

A clean clone of eb87467 (the fixed pins, the pin check in ``own-checks``
and the skew check with the routed wires), with an empty ``HOME`` and
``NUM_CORES=3``, passed all nine steps in 1013 s while run 22 (12 threads)
and an ECO trial (3 threads) shared the 15 cores. ``own-checks`` now
includes ``PASS fixed_pins: 450 pins on the same layer and box`` on the
placed database and the pin check's self-test::

    PASS model (2 s)
    PASS cases (2 s)
    PASS function (498 s)
    PASS mutant-proofs (107 s)
    PASS place (752 s)
    PASS floorplan (46 s)
    PASS own-checks (237 s)
    PASS early (201 s)
    PASS check-selftest (14 s)
    9 passed, 0 failed in 1013 s

A clean clone of bccc0e6 (release 1.3: the mask loader's mend, the reload
hold cases at the end of the ``masks`` run and the ECO list of run 26), with
an empty ``HOME`` and ``NUM_CORES=14`` on an otherwise idle machine, passed
all nine steps in 586 s::

    PASS model (4 s)
    PASS cases (3 s)
    PASS function (141 s)
    PASS mutant-proofs (94 s)
    PASS place (505 s)
    PASS floorplan (22 s)
    PASS early (48 s)
    PASS own-checks (79 s)
    PASS check-selftest (10 s)
    9 passed, 0 failed in 586 s
