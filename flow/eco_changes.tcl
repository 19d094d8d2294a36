# CHANGES
# Instance and net names follow synthesis and clock tree synthesis, so a
# list holds only for the netlist and tree that it was written against.
# Release 1.0's list (a buffer on a coefficient net and one NOR2 in LVT, for
# a setup miss of 5.2 ps at SS in run 13) stays at that release's commit.

# MACRO CLOCK SKEW
# The read gate of bank 1, reference 1 hangs on a leaf net, and with the
# routed wires its macro pin arrives 78 ps after its neighbours (run 24).
# It moves to the level-3 net that clocks the same bank's write gate, which
# stands beside it.
eco_clock {gen_bank\[1\].u_ref1.u_read_gate.gen_strong.u_icg} clknet_3_7_0_clk_regs
