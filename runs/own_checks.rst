Own checks
==========

These checks cover what the ``signoff`` command does not measure: a scan
shift through every chain, a four-state run of the RTL after reset, the SLVT
share and the clock skew. Each prints one ``PASS`` or ``FAIL`` line with its
figure, and each has a ``-selftest`` target that plants a fault and expects
the failure. ``make own-checks`` runs the three that need no clock tree and
their self-tests. ``make check-skew`` needs a database with a clock tree. All
output goes to ``build/checks``, and the flow's databases are only read.

The figures below come from the two-lane design, placed (``3_place.odb``)
and with its clock tree (``4_cts.odb``).

Results
-------

==============  ===========  =======  ====================================================
Check           Database     Result   Figure
==============  ===========  =======  ====================================================
Scan shift      3_place      PASS     4 chains of 1990, 1990, 1989 and 91 flops, 8,216 bits, 0 mismatches
Scan shift      4_cts        PASS     the same chains and bits, 0 mismatches
Four-state      RTL          PASS     1,200 clk and 200 ring_clk edges, no unknown control output
SLVT share      3_place      PASS     3,961 of 46,663 cells (8.5%), limit 28%
Clock skew      4_cts        FAIL     clk 123.5 ps, limit 80 ps
Clock skew      4_cts        PASS     ring_clk 1.3 ps
Clock skew      3_place      FAIL     no clock tree
==============  ===========  =======  ====================================================

``make -j 3 own-checks`` took 2 min 18 s, almost all of it in the two scan
simulations.

Scan shift
----------

``scripts/sim_scan_shift.tcl`` follows each chain back from ``scan_out[i]``
through buffers, delay cells and inverters to ``scan_in[i]`` in the database.
It counts the scan flops and the inversions, fails on any other cell in the
path, and fails unless the chains hold every SDFH cell. It then writes the
netlist without the cells that have no signal pins. Icarus simulates that
netlist with the kit's cell models and the macro models of ``tb/macros``, with
``scan_mode`` and ``scan_en`` high and both clocks at 10 ns. The bench shifts
a pattern 64 bits longer than the longest chain into every chain and expects
it at ``scan_out`` after exactly the traced number of cycles, inverted when
the chain has an odd number of inversions::

    chain 0: 1990 flops, not inverting, 2054 bits compared, 0 mismatches
    chain 1: 1990 flops, not inverting, 2054 bits compared, 0 mismatches
    chain 2: 1989 flops, inverting, 2054 bits compared, 0 mismatches
    chain 3: 91 flops, inverting, 2054 bits compared, 0 mismatches
    PASS scan_shift: 4 chains of 1990 1990 1989 91 flops, 8216 bits compared, 0 mismatches

The self-test ties the SI pin of the middle scan flop of a netlist copy to
``scan_mode``. The tied flop lay in chain 0::

    chain 0: 1990 flops, not inverting, 2054 bits compared, 992 mismatches, the first at bit 0
    FAIL scan_shift: 4 chains of 1990 1990 1989 91 flops, 992 of 8216 bits mismatch

We first built the bench with Verilator. With the kit's primitives it
compiled in 2.5 min and ran in 1.3 s, but every chain came out at about half
its length (986 cycles for chain 0), because a flop saw its neighbour's new
output in the same edge. With 10 ps on every flop output it passed, but the
build took 7 min. Icarus builds in seconds and passed the clock tree netlist
even without the delay. The 10 ps stay in the simulation copy as a guard for
deeper trees. A pattern of random bits took Icarus 10 to 12 min, most of it spent
evaluating the datapath behind toggling flops. Holding each pseudo-random
level for 1 to 32 cycles brought that to about 2 min, and a chain of the
wrong length still shows at every change of level.

Four-state
----------

``tests/four_state/four_state_tb.sv`` runs the RTL of ``design.json`` in
Icarus with the macro models and the kit's ``ICGx1_ASAP7_75t_R``. Both resets
are held for 24 clk cycles. Every control input is known, and every data bus
(stream data, ``cmd_data`` between beats, ``ring_in_data``) is X. After the
release, the bench sends both windows, a source block and one two-lane
command, whose result comes back. At every edge from the release on it
checks the ready outputs, ``res_valid`` and ``scan_out`` on ``clk`` and
``ring_out_valid`` on ``ring_clk``::

    PASS four_state: 1200 clk and 200 ring_clk edges after reset, no unknown control output, 2 result beats

The self-test removes the reset of the ``scored`` flag from a copy of
``rtl/ifs_result.sv``::

    FAIL four_state: 1195 of 1400 clock edges after reset with an unknown control output, first res_valid = x at edge 6 after reset

At the first edge after the release, Icarus found ``$isunknown`` true for a
concatenation of the outputs while each of them was known, so the bench
tests each output alone.

SLVT share
----------

``scripts/check_slvt.tcl`` counts standard cells by the flavour suffix of
their master and leaves out fill, taps and decaps. A master of no known
flavour fails the check.

======  ======  ======
Vt      Cells   Share
======  ======  ======
SLVT     3,961    8.5%
LVT      9,779   21.0%
RVT     32,923   70.6%
SRAM         0    0.0%
======  ======  ======

With the limit lowered to 1% it printed
``FAIL slvt_share: 8.5% of 46663 cells are SLVT (limit 1%)``.

Clock skew
----------

``scripts/check_skew.tcl`` reads the SS libraries and the functional SDC,
propagates the clocks and removes the OCV derates, so the figures are
nominal. Wires are estimated from placement, with clock wires on M5 as in the
flow. A database with routed clock wires is extracted instead. It takes the
late rising arrival at every register clock pin and at every macro clock pin
of each clock. On the clock tree database::

    clk      early   292.4 ps  u_pipe1.history[247]$_DFF_P_/CLK
    clk      late    415.9 ps  gen_bank[0].u_ref0.u_macro/rclk
    clk      late    415.8 ps  gen_bank[0].u_ref0.u_macro/wclk
    clk      late    406.1 ps  gen_bank[1].u_ref0.u_macro/rclk
    FAIL clock_skew clk: 123.5 ps over 5982 clock pins (292.4 to 415.9 ps, limit 80 ps)
    PASS clock_skew ring_clk: 1.3 ps over 93 clock pins (76.5 to 77.8 ps, limit 80 ps)

The latest pins are the reference banks' clock pins, hung on the register
tree after it was built. Without the macro pins, the registers of ``clk``
alone spread over 99.6 ps, from 292.4 ps in filter pipe 1 to 392.0 ps at
lane 0's ``even_row`` registers. Both figures are
over the specification's 80 ps, and the clock tree is where the fix belongs.

On the placed database the check stops before any timing with
``FAIL clock_skew: clk drives 1327 clock pins straight from its port, so
3_place.odb has no clock tree``, and without a database it says so. The
self-test at a limit of 1 ps failed on both clocks.

Static IR drop
--------------

The specification counts 1.5 mW for each SRAM macro. The ``signoff``
command's IR item takes each macro's power from its Liberty view and adds
1.5 mW to it, so it counts 8.1 mW for a reference bank and 4.9 mW for each
other macro, and its item stays pending for that reason.
``scripts/check_ir.tcl`` solves the same grids with the specification's
counting. ``make check-ir`` reads:

- the routed database (``IR_ODB``, by default the flow's ``6_final.odb``)
- the power of every instance from the sign-off's power report
  (``build/signoff/full/power/instances.tsv``), which covers the workload's
  measured window at the typical corner
- the ``[power]`` feed points of ``signoff/siquijor_ifs.toml``, through
  ``scripts/check_ir.py``

Every macro then gets exactly ``IR_MACRO_MW`` (1.5 mW) in place of its row.
An instance without a row, a row that names no instance, a line that does
not parse or a missing file stops the check before the solver runs. Fill and
tap cells without a row would get 0 W and are counted in the log. The
solver feeds a net over all of its block pins, so the check turns the
existing pins into wires (on run 6 the M9 straps already lie under them) and
places a 1.6 um square pin on M9 at each of the 24 points of each net. Wire
and via resistances are the database's, with M8 and M9 at the values of
``flow/final.tcl`` (0.336 and 0.356 ohm per square). The drop is taken
against 0.7 V, the nominal voltage of the kit's typical Liberty, at which the
power report was made.

On run 6 with the power report of its full sign-off::

      126169 cells at 30.74 mW from the power report
      7 macros at 1.5 mW each, where the report gives 36.60 mW for all
      every physical-only cell has a row
    PASS ir_drop VDD: 1.58% (11.1 mV), worst at place7929 (106.06, 79.11 um), over 126176 pins (limit 3%)
    PASS ir_drop VSS: 2.20% (15.4 mV), worst at clkbuf_0_u_pipe1.align_clk (100.44, 76.14 um), over 126176 pins (limit 3%)

======================  ===============  ===============  =====================================
Macro power             VDD              VSS              Worst point
======================  ===============  ===============  =====================================
1.5 mW (specification)  1.58% (11.1 mV)  2.20% (15.4 mV)  beside ``gen_bank[0].u_ref1``
8.1 mW (self-test)      4.98% (34.9 mV)  6.89% (48.2 mV)  ``gen_bank[1].u_ref1`` (162.8, 95.1 um)
======================  ===============  ===============  =====================================

At 1.5 mW both worst points lie at the
south-east corner of ``gen_bank[0].u_ref1``, the west bank of the east pair,
which spans 95.1 to 103.4 um in x from y = 78.1 um. At 8.1 mW the worst point
moves to the supply pins of the east bank.
``make check-ir`` takes about 1 min 45 s on 4 threads, of which the solver takes
about 45 s per net, and the self-test about 2 min.

The self-test runs the check three times, and each run failed as expected:

- Every macro at 8.1 mW fails both nets with the figures above. The
  command, which counts 8.1 mW for the banks and 4.9 mW for the other
  macros, read 5.15% and 7.16% on the same database, so our set-up reads
  somewhat lower. We have not traced the difference. Our feed pin covers
  1.6 um of strap, which may be part of it.
- A copy of the power report with one cell's row removed and the next row's
  tabs replaced by spaces gave
  ``FAIL ir_drop: unparsed lines in .../instances.tsv: 1, the first is line 2`` and
  ``FAIL ir_drop: instances without a row in .../instances.tsv: 2, the first is _41997_``,
  and the solver did not run.
- Without a power report it printed
  ``FAIL ir_drop: no power report .../missing.tsv``.

By hand we also moved one VDD feed point 3 um off its strap, which gave
``FAIL ir_drop VDD: feed point M9 12.280 6.430 is not on any M9 wire of the
net``. A copy of the database without its M9 strap wires made the check turn
the 16 pin shapes into wires, and it read the same 1.58% and 2.20%.

The macro rows rest on the fake SRAM views, and the 1.5 mW per macro is the
specification's figure, so both drops are estimates. Current density is not
checked.

Unchecked
---------

- The extraction branch of the skew check has not run, because no routed
  database existed yet.
- The four-state run covers one pass after one reset of both domains. Resets
  of one domain alone are left to the testbench.
- The scan shift covers shift only. Capture is not simulated.

Run 13
------

On run 13's final database after the ECO, each check passed and each
self-test failed as planted:

==============  =======  ======================================================
Check           Result   Figure
==============  =======  ======================================================
Floorplan       PASS     52.2% at placement, die 168.480 x 112.320 um (3:2 to one site)
Scan shift      PASS     4 chains of 2058, 2058, 2058 and 91 flops, 8,488 bits, 0 mismatches
Four-state      PASS     1,200 clk and 200 ring_clk edges, no unknown control output
SLVT share      PASS     8.3% of 54,708 cells, limit 28%
Clock skew      PASS     clk 56.8 ps over 6,187 clock pins, ring_clk 0.6 ps
IR drop         PASS     VDD 1.58%, VSS 2.52% at 1.5 mW a macro
View read-back  PASS     abstract and Liberty at WC and BC, 452 pins
==============  =======  ======================================================

The IR self-test now plants 20 mW a macro. At 8.1 mW, the figure that the
Liberty views give a reference bank, the own check read VDD 2.95% and VSS
3.83% on run 13, so VDD no longer failed and the planted fault had to be
larger. At 20 mW both nets fail (VDD 6.97%, VSS 8.56%).
