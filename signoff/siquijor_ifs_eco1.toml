include = "signoff/siquijor_ifs.common.toml"
name = "siquijor_ifs-eco1"
design = "build/eco1/design.json"

# ECO 1 on release 1.0: an unforced lane wins a cost tie against a forced
# lane. The design is the patched copy that make writes to build/eco1, and
# the reference netlist is that copy through the flow's synthesis.
[files]
synth = "build/flow/results/asap7/siquijor_ifs/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/siquijor_ifs/eco1/6_final.odb"
gds = "build/flow/results/asap7/siquijor_ifs/eco1/6_final.gds"

[frozen]
start = "build/flow/results/asap7/siquijor_ifs/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional change made on release 1.0's final database, which must keep every placed cell, the clock tree and the abstract"

# ECO TARGETS
# At most 2% of the block's nets are rerouted. The change needs two new
# gates (an AND4 for the tie and an OR2 in front of the winner register) and
# removes none. Filler cells are not counted.
[[goal]]
figure = "nets_rerouted"
max = 1100

[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[power]
workload = "test=workload,cases=cases"
