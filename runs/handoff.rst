Hand-off views and their read-back
==================================

``make views`` writes the hand-off views of the final database, and ``make
check-views`` reads the abstract and the Liberty views back with a top that
only instantiates the block. Both were built while run 12 was being placed
and routed, so they were developed and tested on that run's earlier
databases. The views of run 13's final database were then written by ``make
views`` as part of ``make signoff``, and read back.

What the target writes
----------------------

Each OpenROAD session loads one corner, because with both corners loaded
the fast Liberty view takes the slow clock-to-output, which hides hold at
the top. The sessions run in this order:

==============  ==============================================================================
Session         Writes
==============  ==============================================================================
func at WC      SPEF (extracted once, since ASAP7 has one set of rules), netlist, abstract,
                func SDC, boundary SDC at WC, reports, pin list, scan chains
model at WC     Liberty view at WC, from the func SDC without ``set_driving_cell``
func at BC      Boundary SDC at BC, reports
model at BC     Liberty view at BC
shift at WC     Shift SDC, reports
shift at BC     Reports
==============  ==============================================================================

The reports (``build/views/reports``) give the worst setup and hold path of
each path group, the filter pipes, the lanes, the macro inputs and outputs
and the input and output ports, a port budget table, the clock latency, skew
and clock pin slew, and an index with the headline figures of every session.

Databases used
--------------

No routed database existed during the development. Extraction on an unrouted database
writes nothing::

    [WARNING RCX-0107] Nothing is extracted out of 47364 nets!
    [INFO RCX-0134] Can't execute write_spef command. There's no extraction data.

and ``scripts/write_views.tcl`` then stops with ``FLW-1107``. For the
tests below a wrapper outside the repository replaced extraction by
placement estimates (``estimate_parasitics -placement -spef_file``), ran
``make views`` with ``FLOW_BUILD`` pointing at a copy of the database, and
left every other line of the scripts as committed.

=============================  ================================================================
Database of run 12             What ran on it
=============================  ================================================================
``2_floorplan.odb``            func session at WC. It stopped in the pin list, because pins are
                               placed later: ``[ERROR FLW-1122] port clk has no pin shape``
``3_2_place_iop.odb``          func sessions at both corners, read-back at both corners
``3_5_place_dp.odb``           ``make views`` (six sessions, 8 min on 2 threads), read-back,
                               self-test
``4_cts.odb`` (md5 0988c3ea)   ``make views``, read-back and self-test, after the fixes below
=============================  ================================================================

What the tests showed
---------------------

The Liberty views are nominal. ``write_timing_model`` leaves every derate of
the SDC out of its arcs: with ``set_timing_derate -late 2.0`` the path to
``cmd_ready`` went from 6,124.9 to 11,666.5 ps of arrival, and the two models
were identical. The boundary SDC therefore keeps the block's 5% derates for
the top, and only the SRAM derates, which name cells inside the block, are
left out.

Holding back ``set_driving_cell`` while the SDC is read changes the reference
pins that ``at_mean_arrival`` picks. On ``3_2_place_iop.odb`` the worst setup
slack from ``cmd_valid`` read -3,104.9 ps with the drivers added after the
SDC and -1,985.6 ps with the SDC read whole. The reports and the SDC are now
written by sessions that read the SDC whole, and only the model sessions
drop the drivers.

The boundary SDC first moved every port delay by the mean clock arrival
that ``mean_clock_arrival`` gives, and added it to output delays as well.
Output delays must shrink by it, since the outside register is captured that
much later. The block's own check takes the arrival of the reference pin,
late for input ``-max`` and output ``-min`` and early otherwise, and that
arrival includes the clock port's driver, which the model session leaves out.
The boundary SDC now takes those arrivals from the func session. On
``4_cts.odb`` at WC, worst slack in ps:

=================  ==============  ==================  ==================
Ports, setup       Block's own     Top, mean arrival   Top, reference pin
=================  ==============  ==================  ==================
``ref`` input      28.5            119.6               52.6
``mask`` input     7.1             104.4               37.4
``cmd`` input      8.9             109.3               42.3
``ref`` output     189.0           136.7               155.0
``res`` output     250.8           198.1               216.3
=================  ==============  ==================  ==================

The remaining difference, up to 34 ps better at the inputs and 35 ps worse at
the outputs, comes from the nominal arcs: in the block the capture clock is
derated early and the data late, while the top derates only the arc that it
sees. At BC the inputs read up to 18 ps better and the outputs up to 27 ps
worse. These figures rest on placement estimates.

Other findings:

- ``report_clock_skew -clocks`` stops in this OpenSTA with ``can't read
  "clks": no such variable``, so the reports take every clock at once.
- A path end lives only until the next ``find_timing_paths``. Reading the
  slack of an older one crashed OpenROAD (``Signal 11`` in
  ``sta::Properties::getProperty``), so every figure is read at once.
- The Liberty view lists ``VDD`` and ``VSS`` as plain input pins without
  arcs.
- ``check_setup`` on the top lists ``rst_n`` and ``ring_rst_n`` without an
  input delay, and those two and the 19 constant ``res_data`` bits as
  unconstrained endpoints. In the block they carry only ``set_max_delay`` or
  nothing, so the read-back judges every port against the block's own timing
  (``reports/untimed_func_*.txt``) and keeps ``check_setup`` for clocks,
  loops and generated clocks.

Read-back
---------

On the views of ``4_cts.odb`` of run 12 both corners passed, and the
self-test damaged a copy of the WC views three ways, each of which failed
with its own message. By hand, an abstract with one obstruction moved to an
unknown layer failed on the reader's warning::

    FAIL read_back WC: the LEF does not read cleanly: 1: [WARNING ODB-0176] error: undefined layer (M10) referenced

Run 13
------

``make views`` took 7 minutes on 2 threads on run 13's ``6_final.odb``.
Extraction found every net, and no session printed a warning::

    [INFO RCX-0045] Extract 54977 nets, 436593 rsegs, 436593 caps, 538040 ccs
    [INFO FLW-1111] boundary SDC at WC: 888 port delays moved by clk 320.5 ps late, 274.2 ps early; ring_clk 76.3 ps late, 63.7 ps early
    [INFO FLW-1104] abstract keeps 877 reserved M7 tracks open between 878 strips
    [INFO FLW-1111] boundary SDC at BC: 888 port delays moved by clk 175.1 ps late, 151.9 ps early; ring_clk 44.0 ps late, 37.3 ps early

``make check-views`` and ``make check-views-selftest`` on these views::

    PASS read_back WC: 452 pins agree in LEF and Liberty, 776 port checks timed, 61 ports untimed as in the block, worst setup 36.9 ps at mask_tdest[3], worst hold 58.1 ps at ring_in_data[5]
    PASS read_back BC: 452 pins agree in LEF and Liberty, 776 port checks timed, 61 ports untimed as in the block, worst setup 212.6 ps at ref_tvalid, worst hold 18.5 ps at ring_in_data[5]
    FAIL read_back WC: Liberty pins missing in the LEF: 1: ref_tlast
    FAIL read_back WC: no constrained path at the top where the block has one: 1: cmd_valid (hold)
    FAIL read_back WC: no constrained path at the top where the block has one: 2: res_valid (setup), res_valid (hold)
    read-back fails on a LEF without a pin, a Liberty view without a hold arc and an SDC without an output delay

Worst port slack in ps, from the block's port report and from the
read-back:

===================  =============  =============  =============  =============
Ports (block / top)  Setup, WC      Hold, WC       Setup, BC      Hold, BC
===================  =============  =============  =============  =============
``ref`` input        34.0 / 54.2    68.2 / 96.6    199.7 / 212.6  11.6 / 25.9
``mask`` input       9.7 / 36.9     37.6 / 65.3    227.2 / 244.4  5.1 / 20.1
``cmd`` input        18.3 / 46.0    58.5 / 87.6    239.7 / 254.4  11.4 / 25.7
``res`` input        20.3 / 49.6    77.1 / 100.3   244.9 / 261.8  23.3 / 34.8
``ref`` output       194.9 / 165.3  124.3 / 84.8   257.4 / 239.2  71.7 / 54.2
``res`` output       241.9 / 212.0  115.4 / 69.3   355.6 / 337.3  64.4 / 43.9
===================  =============  =============  =============  =============

The top reads the inputs up to 30 ps better and the outputs up to 46 ps
worse at WC, and 17 ps better and 21 ps worse at BC, close to the figures of
run 12's clock tree database. The tightest hold of the block, 5.1 ps on the mask inputs at
BC, reads 20.1 ps at the top, so a chip that times the block by its Liberty
views should keep that much margin on the block's inputs or time them flat.

Before the ECO, the hand-off reports of run 13 read -5.2 ps of setup at WC,
from ``u_pipe1.horizontal_coef[28]`` to ``u_pipe1.horizontal_partial[13]``,
as the sign-off of the same database does (-5.245 ps at SS). For hold they
read +5.1 ps at BC, on a port path from ``mask_tdata[2]``, where the sign-off
reads +7.6 ps at FF. The difference after the ECO is traced below. After the ECO,
``make views`` wrote the views again and ``make check-views`` and its
self-test passed on them; the reports read +8.6 ps of setup at WC (lane 1)
and +6.1 ps of hold at BC (``mask_tdata[60]``), the sign-off +8.6 ps at SS
and +7.2 ps at FF. The mean clock arrival at SS by the sign-off, 295.3 ps,
lies between the reference pin's early and late arrivals that the boundary
SDC takes (274.2 and 320.5 ps). The abstract kept 877 reserved M7 tracks open, the
pins and the scan chains (2,058, 2,058, 2,058 and 91 flops) are those of run
12, and the GDS holds the kit's SRAM macros as empty cells
(``LEF Cell 'fakeram7_256x32' ignored. Matches GDS_ALLOW_EMPTY``).

Reference pins
--------------

The hold figures of the hand-off reports and of the sign-off differed on a
port path. The sign-off times ``mask_tdata[60]`` at FF with +10.0 ps,
launched at ``u_pipe0.gen_vertical[1].taps[0]$_DFF_P_/CLK`` (155.5 ps),
and the BC report read +6.1 ps, launched at ``u_pipe1.head[0]$_DFF_P_/CLK``
(151.6 ps). Every cell and wire delay of the path was the same in both. The
views script read the mode SDC before the SPEF, so ``at_mean_arrival`` chose
its reference pins from clock arrivals without parasitics, while the sign-off
reads the SPEF first. The script now reads the SPEF first. ``make views``,
``make check-views`` and its self-test on run 13 after the ECO then gave::

    [INFO FLW-1311] boundary SDC at WC: 888 port delays moved by clk 317.1 ps late, 272.5 ps early; ring_clk 77.7 ps late, 64.9 ps early
    [INFO FLW-1311] boundary SDC at BC: 888 port delays moved by clk 180.7 ps late, 155.5 ps early; ring_clk 45.1 ps late, 38.4 ps early
    PASS read_back WC: 452 pins agree in LEF and Liberty, 776 port checks timed, 61 ports untimed as in the block, worst setup 42.2 ps at mask_tdest[3], worst hold 59.3 ps at ring_in_data[5]
    PASS read_back BC: 452 pins agree in LEF and Liberty, 776 port checks timed, 61 ports untimed as in the block, worst setup 206.9 ps at ref_tvalid, worst hold 19.6 ps at ring_in_data[5]

==============================================  =================  =================
Run 13 after the ECO                            SDC before SPEF    SPEF before SDC
==============================================  =================  =================
BC report, ``mask_tdata[60]`` hold              +6.1 ps            +10.0 ps
BC report, worst hold                           +6.1 ps            +7.2 ps
Sign-off at FF, worst hold                      +7.2 ps            +7.2 ps
Boundary SDC, clk late and early at WC          320.5, 274.2 ps    317.1, 272.5 ps
Boundary SDC, clk late and early at BC          175.1, 151.9 ps    180.7, 155.5 ps
Read-back, worst setup and hold at WC           36.9, 58.1 ps      42.2, 59.3 ps
Read-back, worst setup and hold at BC           212.6, 18.5 ps     206.9, 19.6 ps
==============================================  =================  =================

Before and after
----------------

============================  ============================================  ================================================
Item                          Before (189489b)                              After
============================  ============================================  ================================================
SDC handed over               func and shift, without ``set_driving_cell``  func and shift as signed off
SDC for the Liberty views     none                                          boundary SDC at WC and BC
SPEF                          one extraction per corner, same RC            one extraction
Timing reports                none                                          paths, ports and clocks, both corners and modes
Pin list and scan chains      none                                          ``pins.txt``, ``scan_chains.txt``
Read-back of LEF and Liberty  none                                          ``make check-views``, with a self-test
============================  ============================================  ================================================

Not checked
-----------

- The development ran on placement estimates. Only run 13's views rest on
  extraction.
- The abstract was read by OpenROAD only. No chip route was tried on the
  reserved M7 channels.
- The read-back checks that every timed port stays timed and reads the
  views without a message. It does not bound the slack difference between
  the Liberty views and the block.
- The Liberty views model the func mode only. Shift is left to the netlist,
  the SPEF and the shift SDC.

Release views
-------------

The views of release 1.0 come from run 14's ``6_final.odb`` in the clean
clone of its sign-off. Run 14's own ``make signoff`` wrote them with the
views script of 4ffd709, which read the SDC before the SPEF. The clone was
then moved to a4a7910, and ``make views check-views check-views-selftest``
wrote them again from the same database in 7 min, which rebuilt only the
views::

    [INFO RCX-0045] Extract 54978 nets, 436284 rsegs, 436284 caps, 537820 ccs
    [INFO FLW-1311] boundary SDC at WC: 888 port delays moved by clk 317.1 ps late, 272.5 ps early; ring_clk 77.7 ps late, 64.9 ps early
    [INFO FLW-1311] boundary SDC at BC: 888 port delays moved by clk 180.7 ps late, 155.5 ps early; ring_clk 45.1 ps late, 38.4 ps early
    PASS read_back WC: 452 pins agree in LEF and Liberty, 776 port checks timed, 61 ports untimed as in the block, worst setup 42.2 ps at mask_tdest[3], worst hold 59.3 ps at ring_in_data[5]
    PASS read_back BC: 452 pins agree in LEF and Liberty, 776 port checks timed, 61 ports untimed as in the block, worst setup 206.9 ps at ref_tvalid, worst hold 19.6 ps at ring_in_data[5]
    read-back fails on a LEF without a pin, a Liberty view without a hold arc and an SDC without an output delay

Every view and report equals the one written in the working tree from run 13
after the ECO, except the GDS and the SPEF, whose headers carry the time of
writing, and the index, which names the commit.
