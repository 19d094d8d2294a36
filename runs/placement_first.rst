First placements and the outline
================================

These are the first runs of ``make place`` on the full design: synthesis,
floorplan with scan swap, power grid and M7 reservation, scan stitching, pin
placement, timing-driven global placement, repair and detailed placement.
Slack is at the WC (SS) corner with ideal clocks, 5% derates (10% on the
SRAMs, whose views are typical only, so SRAM paths are estimates) and setup
uncertainty. Hold is at BC before any hold repair.

Outline
-------

The plan sized the core from an estimate of 5,500 um2 of cells, which gave
about 156 x 104 um. The first flat synthesis mapped 6,942 um2 of standard
cells, so runs 1 and 2 used a 183.0 x 122.0 um core. At placement, with scan
flops, taps and repair buffers in, run 2 held 7,692 um2 of cells and 2,879
um2 of macros, 47.3% of the core. For 52% the core must be

    (7,692 + 2,879) / 0.52 = 20,329 um2, so 174.6 x 116.4 um at 3:2,

which is 3,233 sites by 431 rows (174.582 x 116.370 um). Run 3 measured
51.8%. The RTL then went to two lanes (5f2f4c5), and run 4 filled only 47.0%
of that core with 6,665 um2 of cells. Again for 52%:

    (6,665 + 2,879) / 0.52 = 18,354 um2, so 165.9 x 110.6 um at 3:2,

which is 3,073 sites by 410 rows (165.942 x 110.700 um). Run 5 measured
51.9%. The outline is set again at RTL freeze.

The macro positions follow from the outline:

- Each pair of reference banks is (165.9 - 22) / 2 = 72.0 um wide, so the
  channel between the banks of a pair is 72.0 - 2 x 8.36 = 55.2 um. The plan
  asked for about 50 um. We gave the extra width to the pipes' channels and
  kept the window loader's gap at 22 um, because each pipe is 2,110 um2 of
  cells (see Synthesis by unit) and the loader 81 um2.
- The source and mask macros take 8.36 + 2 x 16.72 + 3 x 10 = 71.8 um along
  the south edge, against about 66 um in the plan. A channel of 8 um leaves
  rows of 4 um that no M5 strap pair crosses, so their rails floated
  (Flow checks seen to fail). A 10 um channel is also the depth of the density
  zone in front of the pins.
- The west edge keeps about 29 um between the south-west macros and the
  west reference bank for the 201 ``src_``, ``mask_`` and ``cmd_`` pins, on
  M4 and M6. The 132 ``ref_`` pins take 16 um of the north edge above the
  window loader.

Results
-------

===  ===========  ===========  ========  ========  ===========  ============  ========
Run  Core (um)    RTL          WNS (ps)  TNS (ps)  Hold (ps)    Cells (um2)   Util.
===  ===========  ===========  ========  ========  ===========  ============  ========
1    183.0x122.0  2073527      -102.6    -723.7    not taken    not taken     not taken
2    183.0x122.0  a490b1a      -101.5    -579.8    -13.9        7,692         47.3%
3    174.6x116.4  a79ae43        -4.4      -7.8    -14.8        7,653         51.8%
4    174.6x116.4  5f2f4c5         0.2       0.0    -13.3        6,665         47.0%
5    165.9x110.7  5f2f4c5        -9.6     -54.3    -14.8        6,649         51.9%
===  ===========  ===========  ========  ========  ===========  ============  ========

The RTL column is the last RTL commit in the tree when synthesis ran. The
tree changed while runs 1 and 2 started, so those two are close to, not
exactly, the named commit. Runs 1 to 3 have three lanes, runs 4 and 5 two.
SLVT cells were 9.0%, 8.4%, 7.9% and 8.0% of the cells in runs 2 to 5.

Worst endpoint by unit (ps, from ``place_units.rpt``):

=========================  =======  =======  =======  =======
Unit                       Run 1    Run 2    Run 3    Run 5
=========================  =======  =======  =======  =======
``u_result``               -102.6   -101.5     50.8     96.7
``u_mask_loader``           -63.1     10.7     44.0     10.1
``u_stall``                  47.8    -19.4    109.5    166.8
``gen_lane[0].u_lane``       -6.9     26.1      1.5     -3.7
``gen_lane[1].u_lane``        6.4     31.9     -4.4     10.6
``gen_lane[2].u_lane``       -1.2     15.6      2.5
``u_pipe0``                   7.0     15.2      3.7     -9.6
``u_pipe1``                   8.4      5.5      2.3     -7.0
``u_window_loader``          26.8     -3.7     14.4     26.8
``u_broadcast``              47.5      2.7    260.2    293.9
=========================  =======  =======  =======  =======

Cause and fix
-------------

In runs 1 and 2 the worst path ran from ``res_ready`` (333 ps budget) through
the 16-bit increment of ``u_result.pass_count``::

    res_ready (in)                     399.19
    input529/Y (BUFx2_ASAP7_75t_L)     438.62
    ... nine OR2/OR3 stages of the carry ...
    _82176_/Y (XOR2x2_ASAP7_75t_R)     851.00
    u_result.pass_count[14]/D          881.22   required 779.72, slack -101.50

The RTL now registers the last beat's transfer before the counter
(a79ae43), and ``u_result`` has 50.8 ps left in run 3. In run 1
``mask_tvalid`` reached ``u_mask_loader.mask_tready`` through a wide enable
(-63.1 ps). That was fixed in the RTL before run 2 (89a366d).

Run 2 also failed in ``u_stall`` and the lane clock gates by up to 19.4 ps,
on paths from ``scan_mode`` through the reset bypass. Those paths exist only
in the flow, which leaves ``scan_mode`` free. It had a 375 ps input delay
there. It now gets the whole period, since sign-off holds it constant in
both modes.

What was left in run 3 is in the lanes: ``gen_lane[1].u_lane.column_part``
fans out to about 25 loads through two buffers, and its path to
``maximum[39]`` runs through 18 more cells, the last but two an AND2x4 with
26 loads. It arrives at 788 ps against 784 ps required. Two endpoints fail,
by up to 4.4 ps. The same path is the lanes' worst in run 5 (-3.7 ps in
``gen_lane[0]``).

Run 4 met timing at placement with two lanes in the three-lane outline. The
tighter outline of run 5 costs 9.8 ps: the worst paths are now in the pipes'
vertical stage, from the coefficient registers to the partial products
(``u_pipe0.vertical_coef[31]`` to ``u_pipe0.vertical_partial[77]``, -9.6 ps,
and -7.0 ps in ``u_pipe1``), 11 endpoints in the pipes and 5 in a lane. The
clock tree will add skew, so the pipes' vertical stage and the lanes'
``column_part`` fanout should each give up a little logic before the tree is
judged.

Not checked
-----------

- Clock tree, routing, parasitics, IR drop and DRC: these runs stop at
  placement.
- Hold is shown before repair, with ideal clocks.
- ``signoff run --early`` on run 3 passed lock, placement (taps),
  constrained and exceptions, and failed sdc only because the sign-off
  configuration gave no port budget for the scan ports in func, nor for the
  functional ports in shift, while the SDCs time them. The configuration
  now has those budgets (380249e), and on run 5 the early run passed all
  five of its checks (``SIGNOFF PARTIAL``, 5 passed).
