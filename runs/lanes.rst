Choice of LANES
===============

The plan builds ``LANES`` blend-and-cost lanes, 2 to 4, and sets the number
from the first synthesis so that the block comes nearest the specification's
estimate of about 50,000 placed cells.

We synthesized the full RTL flat with the flow's settings at ``LANES = 3``
(variant ``base``) and at ``LANES = 2`` (variant ``lanes2``, ``make synth
FLOW_VARIANT=lanes2 VERILOG_TOP_PARAMS="LANES 2"``), and placed the
``LANES = 3`` netlist once. Counts exclude taps and macros. The RTL was that
of commit a79ae43.

=========  ================  ===============================
LANES      Synthesized cells  Placed cells (global placement)
=========  ================  ===============================
3          53,101            53,666 (first placement)
2          46,203            about 46,800 (estimated)
=========  ================  ===============================

A lane costs about 6,900 cells. Placement added about 600 cells of repair
buffers at three lanes, so two lanes place at about 46,800 cells, 3,200
below the estimate, and three lanes 3,700 above it. The clock tree, hold
repair and timing repair still to come add cells to both, which moves three
lanes further away. We therefore build with ``LANES = 2``. Four lanes were
not tried, since they would add a further 6,900 cells.

Per-unit counts are in the record Synthesis by unit. With two lanes a command has
two lane beats and a pass returns two result beats. A third wedge lane cannot
occur, so that rule of the interface is tested in the reference model only.
