First clock tree and routing
============================

These runs take the placed two-lane design (outline of c2c3cdf, 165.9 x
110.7 um core, 9,528 um2 of cells and macros at 52%) through the clock tree,
global and detailed routing, fill and GDS. Run 6 was built with the
flow of 0f64723 and is the database that the full sign-off reads. Runs 7
and 8 repeat the clock tree and global routing from the same placement
with the changes that the first run called for, and were judged at global
route only.

Slack is in ps, with 5% derates (10% on the macros, whose views are typical
only, so SRAM paths are estimates), setup uncertainty in, and propagated
clocks. Setup is at WC (SS, 0.63 V, 100 C) and hold at both corners. The flow
repairs both corners in one session with a hold margin of 15 ps.

Clock tree
----------

The clock enters at the middle of the south edge. The tree is built from
BUFx12 cells with the clock wires estimated on M5, after the eleven clock pins
of the seven macros are taken off the clock net. The tree builder puts the 69
clock gates on a tree of their own and the 1,355 ungated registers on another
(``clk_regs``), and builds a branch below every gate::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 1355
    [INFO CTS-0100]  Leaf buffers 127
    [INFO CTS-0102]  Path depth 4 - 5

After the tree each macro clock pin was put on the leaf net of the register
tree whose driver lay nearest, 4 to 32 um away. The SDC was then read again,
so that the port budgets count from the registers' mean arrival, and setup
and hold were repaired.

=======================  =========  =========  =========  =========
Run 6                    WC setup   WC TNS     WC hold    BC hold
=======================  =========  =========  =========  =========
Tree, before repair      -79.6      -3,820.2   -101.9     -104.8
Tree, after repair       -33.5         -95.6     27.4       13.7
Global route             -66.9        -143.0   >= 15.0    >= 15.0
=======================  =========  =========  =========  =========

Hold repair added 7,700 buffers after the tree and 204 more at global route,
and stopped at its margin of 15 ps. The worst hold endpoints were scan inputs
fed by a neighbouring flop. Global routing
found no overflow on any layer. M5, M6 and M7 carry little, because the
design is dense in cells rather than in long nets::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2      407062     152977   37.58%      0
    M3      554015     123288   22.25%      0
    M4      424806      77993   18.36%      0
    M5      440626      15095    3.43%      0
    M6      307614      29218    9.50%      0
    M7      218961        360    0.16%      0

The 875 reserved M7 tracks were blocked when global routing started
(``FLW-1032``), and global routing saw two thirds of M7.

Skew of the gated branches
--------------------------

The worst setup path after global routing ran inside ``u_pipe0`` from the
vertical stage to the output register, and the clock decided it. The launch
register sat behind ``u_vertical_gate``, whose branch the tree builder had
delayed with four buffers, and the capture register behind ``u_output_gate``,
which had none::

    u_pipe0.vertical_partial[25]$_DFF_P_/CLK    401.56  (launch)
    u_pipe0.out_pred[31]$_DFF_P_/CLK            303.22  (capture, less the period)
    slack (VIOLATED)                            -33.50  (after the tree)

Each gated branch was tight inside (a few ps), but the branches lay between
288 and 383 ps at WC, against 349 ps for the ungated registers. The skew
check read 123.5 ps for ``clk`` on this database, against a target of 80 ps.
The reference banks were the latest sinks, at 400 to 411 ps, because each
carries two 25 fF clock pins at the end of up to 32 um of wire on a leaf net.

``flow/post_cts.tcl`` now does two things before the constraints are read
again:

- Every gate whose registers are clocked more than 12 ps ahead of the
  register tree gets a BUFx2 in front of its clock pin, one round at a time.
  Three rounds added 40 buffers to 28 gates.
- Every macro gets a BUFx12 of its own at its clock pin, driven from the net
  one level above the nearest leaf net.

====================================  ===========  ===========  ===========
Run                                   6            7            8
====================================  ===========  ===========  ===========
Gate branches balanced                no           yes          yes
Macro clock buffers                   no           no           yes
Skew check, ``clk`` (ps)              123.5        75.9         55.5
WC setup after the tree (ps)          -33.5        -17.7        -17.7
WC TNS after the tree (ps)            -95.6        -30.2        -29.6
Hold buffers after the tree           7,700        7,314        6,920
WC setup at global route (ps)         -66.9        -47.4        -47.9
WC TNS at global route (ps)           -143.0       -71.3        -72.4
====================================  ===========  ===========  ===========

The skew figures come from ``make check-skew`` on each clock tree database
(nominal delays at SS, placement parasitics with the clock on M5). What is
left at global route is ``u_pipe0.out_pred[31]`` again: its data path takes
732 ps through 22 cells, so the skew fix alone does not close it.

Detailed routing
----------------

We started detailed routing of run 6 at -66.9 ps, which is more than we
wanted to carry into it, because the full sign-off needed a routed database
and the clock fix could be judged at global route beside it. The router took
1 h 20 min on 8 threads and up to 18.1 GB, most of it in the first two
passes of 25 and 30 minutes::

    [INFO DRT-0199]   Number of violations = 10981.   (pass 0)
    [INFO DRT-0199]   Number of violations = 1132.    (pass 1)
    [INFO DRT-0199]   Number of violations = 589.     (pass 2)
    [INFO DRT-0199]   Number of violations = 11.      (pass 3)
    [INFO DRT-0199]   Number of violations = 0.       (pass 6)
    [INFO FLW-1041] detailed routing left 0 markers

Most markers of the first pass lay on M2 (3,033 end-of-line keep-outs and
1,175 shorts), where the pins of the dense rows are reached. The routed
design has 230,053 um of wire and 488,031 vias. M2 to M4 carry 89% of the
wire, M5 and M6 carry 24,416 um, and M7 carries 237 um, which the blockages
keep off the reserved tracks. The filler step then placed fill and decap
cells around the taps, and the flow's own count was::

    Design area 10364 um^2 56% utilization.

=================  ===========  ============  ===========
Stage of run 6     Cells        Cell area     Utilization
=================  ===========  ============  ===========
Placement          46,663       6,563 um2     51.9%
Global route       56,048       7,399 um2     56.4%
=================  ===========  ============  ===========

Cell counts leave out taps, fill and the macros, and utilization counts
cells, taps and macros over the core. Hold buffers make up most of the
9,385 cells added after placement. The slack of run 6 in ``runs.csv`` is
the sign-off's after routing (setup at SS, hold at FF), and those of runs 7
and 8 are at global route. Cell area and utilization are at global route.

Sign-off
--------

The full sign-off (``signoff run signoff/siquijor_ifs.toml -j 8 --out
build/signoff/full``) read the final database and GDS of run 6. These checks
failed:

===========  ==================================  ===========================
Check        Item                                Figure
===========  ==================================  ===========================
slack        setup/func/SS                       -28.5 ps, 4 of 12,687 endpoints, -36.4 ps in all
clocks       port_skew/func/SS/clk               49.2 ps (limit 41.65), 12 of 526 port registers
clocks       slew/func/TT and slew/shift/TT      72.1 ps (limit 60), 9 of 6,064 clock pins
ir           drop/VDD                            5.15%, 36.1 mV (limit 3%)
ir           drop/VSS                            7.16%, 50.1 mV (limit 3%)
structure    constant_output, unread_input       19 outputs and 38 inputs not listed
===========  ==================================  ===========================

The worst setup path is the one above, now at -28.5 ps with extracted
parasitics against -66.9 ps at global route. Hold passed at every corner,
with 7.3 ps left at FF against the flow's margin of 15 ps. The slow clock
pins sit on the leaf nets that carry a reference bank's clock pins, and the
worst IR drop lies at the east reference bank, whose supply pins the grid
reaches on M5 only. The structure items are result bits that the interface
leaves 0 and command and reference bits that carry nothing. They are now
listed under ``[[allow]]`` with their reasons, after this run. DRC, LVS,
routing, placement, grid, timing constraints, crossings, power, equivalence
and the gate-level runs passed.

Power sources
-------------

The IR check feeds the grid at points where the chip's grid lands on the
block. We assume that the chip's bumps land on the block's M9 straps every
50 um along each strap, at 6.43, 56.43 and 106.43 um from the bottom of the
die, which puts the middle point on the block's centre line. The block has
eight VDD and eight VSS straps on M9, 1.6 um wide at a pitch of 21.504 um, so
each net is fed at 24 points. The points are the ``[power]`` sources in
``signoff/siquijor_ifs.toml``. The drop at the chip's bumps and on the chip's
own grid comes on top of the block's figure.

The flow's own analysis in the final report, with the tool's default
activity at WC and every M9 strap fed over its whole length, already reads
twice the specification's 3%::

    Net              : VDD
    Total power      : 1.59e-01 W
    Worstcase IR drop: 4.01e-02 V
    Percentage drop  : 6.37 %
    Net              : VSS
    Worstcase IR drop: 4.22e-02 V
    Percentage drop  : 6.70 %

The sign-off takes the workload's activity at the typical corner and the 24
points above, so its figure will differ, but the grid needs a look before
the next routed run. The M6 to M8 via stacks, one every 15 M7 tracks, are
the first suspect.

Own checks seen to fail
-----------------------

Each check in the new flow hooks was run once on a database with the fault
planted:

- ``flow/global_route.tcl`` with the M7 blockages removed from the placed
  database: ``[ERROR FLW-1031] no reserved M7 track is blocked before global
  routing``. On the clean database it printed ``FLW-1032`` with 875 tracks.
- ``flow/cts.tcl`` with the clock pin of the source macro disconnected:
  ``[ERROR FLW-1001] u_source_ram.u_macro/clk is on no net before the clock
  tree``.
- ``scripts/write_views.tcl`` with both corners loaded: ``[ERROR FLW-1101]
  views are written one corner a session, got 'WC BC'``.

Layout
------

.. image:: images/route_first.png

Run 6 after detailed routing, with fill, power straps and blockages hidden.

Not checked
-----------

- Timing after detailed routing and extraction is not in this record. The
  flow's stage reports skip timing (``SKIP_REPORT_METRICS``), because
  ``scan_en`` reaches the clock gates ahead of the reference pins, where the
  report's search from the inputs is known not to end. The sign-off's timing
  check gives the routed figures.
- The hand-off views of run 6 are written after the final stage by the
  commands of ``make views``. The abstract was tried on the global route
  database, where it kept 875 reserved M7 tracks open between 876 blocked
  strips (``FLW-1104``).
- Runs 7 and 8 stop at global route. The flow now builds the tree of run 8,
  which has not been routed.
- The mutants, goals and record checks of the sign-off had not finished
  when this record was written.
