Flow checks seen to fail
========================

The flow through placement stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply, and
``make check-floorplan`` stops when the placed database misses a floorplan or
scan target. Each check was run once on a database or SDC with a planted
fault. The four flow checks were tried on a throw-away design with the real
ports and macros, placed by the same scripts, before the RTL landed. The
floorplan check was tried on the real design.

Flow checks
-----------

.. list-table::
   :header-rows: 1

   * - Check (stage)
     - Planted fault
     - What the flow printed
   * - ``ifs_check_setup`` (floorplan, place)
     - CLK pin of one scan flop disconnected
     - ``[ERROR FLW-0911] check_setup after demo found 5 problems, first:
       Warning: There is 1 unclocked register/latch pin.
       cmd_q[0]$_SDFFE_PN0P_/CLK``
   * - Query wrapper of the flow SDC (every ``read_sdc``)
     - ``get_ports res_redy`` in the mode SDC
     - ``SDC query 'get_ports res_redy' matches nothing``
   * - Query wrapper of the flow SDC (every ``read_sdc``)
     - ``get_ports {res_valid res_dat[*]}`` in the mode SDC
     - ``SDC query 'get_ports {res_valid res_dat[*]}' fails: stoi``
   * - ``ifs_check_macros`` (floorplan, place)
     - one mask macro moved onto the other and left PLACED
     - ``[ERROR FLW-0917] illegal macros after demo: u_mask_ram0.u_macro is
       PLACED, not fixed; u_mask_ram0.u_macro overlaps u_mask_ram1.u_macro``
   * - ``ifs_check_supplies`` (floorplan, place)
     - VDD pin of one scan flop disconnected
     - ``[ERROR FLW-0913] 1 supply pins are not on a supply net after demo,
       first: cmd_q\[0\]$_SDFFE_PN0P_/VDD``
   * - ``check_placement`` (place)
     - none planted, it failed on its own (see below)
     - ``[WARNING DPL-0004] Placed in rows check failed (1919).``

On the clean database the same procedures printed ``FLW-0912``, ``FLW-0918``
and ``FLW-0915`` (clean).

The supply check also found two real faults while the floorplan was being
built:

- With 8 um channels between the south-west macros, the rows left in the
  channels were 4 um wide and no M5 strap pair crossed them, so their rails
  floated (``PSM-0069 Check connectivity failed on VDD``, 261 unconnected
  rails). The channels are now 10 um, the depth of the density zone.
- The first M8 straps lay over M6 straps of the other net, so VDD had no via
  from M8 down. pdngen places straps by their centre line and starts with
  VSS. ``flow/pdn.tcl`` now sets ``-starts_with GROUND`` and derives the M8
  offsets from the M6 ones.

``check_placement`` failed once on a correct placement. The detailed placer
and ``check_placement`` both take the partial blockages in front of the macro
pins for hard ones, so cells that global placement had put there could not
be legalized (``DPL-0036``, 31 cells), and later showed as out of rows. The
zones are now lifted before detailed placement (``PRE_DETAIL_PLACE_TCL``) and
restored after ``check_placement`` has run. A later stage that legalizes again
must do the same.

Floorplan check
---------------

``make check-selftest`` copies the placed database, turns one macro by 90
degrees, moves ``clk`` to the east edge, disconnects the SI pin of one scan
flop and opens one reserved M7 track. It then expects
``check_floorplan.tcl`` to fail and to name each of the four faults. On the
database of run 3 the clean check printed::

    PASS  utilization            51.8% of the core (target 52% +- 5)
    PASS  aspect                 core 174.582 x 116.370 um, 1.500 (target 1.5)
    PASS  keep_outs              halos, empty halos and front zones at all 7 macros
    PASS  pin_sides              450 ports on their edges
    PASS  scan_chains            4 chains of 2370 2370 2368 94 flops, each on one clock, scan_in to scan_out
    PASS  m7_reservation         920 of 2762 M7 tracks blocked over the full height (0.333, one in three expected)
    PASS  m7_tracks_free         0 supply shapes on M7 come within spacing of a reserved track

and the copy with the faults::

    FAIL  macro_orientation      gen_bank\[0\].u_ref0.u_macro R90
    FAIL  keep_outs              gen_bank\[0\].u_ref0.u_macro has no density-limited zone in front of its pins
    FAIL  pin_sides              clk on east, not south; clk is not at the middle of the south edge
    FAIL  scan_chains            chain 1 from scan_in[1] does not reach scan_out[1] after 1946 flops; 424 of 7202 scan flops are in no chain
    FAIL  m7_reservation         919 of 2762 M7 tracks blocked over the full height (0.333, one in three expected)
    [ERROR FLW-0981] 5 floorplan checks fail on .../check_faults.odb

The first version missed two of the faults. It cut the chain at the
``scan_in`` net, where the port buffer already stood between port and flop,
and it took the M7 phase from the first blocked track it met, so the opened
track went unseen. Both are fixed. On the throw-away design, whose cells
fill only 28.6% of the core, the check failed as it should with
``FAIL utilization 28.6% of the core (target 52% +- 5)``.

Outline of the die
------------------

The check now measures the die rather than the core, to one placement site,
and holds the utilization at placement to 52% +- 1 point. The self-test also
puts back run 9's die (168.102 x 112.860 um) in its copy. On run 13's placed
database the clean check printed::

    PASS  utilization            52.2% of the core (target 52% +- 1)
    PASS  outline                die 168.480 x 112.320 um, width - 1.5 x height = 0.000 um (one site 0.054)

and the copy with the faults::

    FAIL  outline                die 168.102 x 112.860 um, width - 1.5 x height = -1.188 um (one site 0.054)

A die that small also leaves the pins and the M7 blockages of the real die
outside it, so ``pin_sides`` and ``m7_reservation`` fail on that copy for a
second reason.
