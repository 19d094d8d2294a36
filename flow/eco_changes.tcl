# CHANGES
# Instance and net names follow synthesis, so a list holds only for the
# netlist that it was written against. Release 1.0's list (a buffer on a
# coefficient net and one NOR2 in LVT, for a setup miss of 5.2 ps at SS in
# run 13) stays at that release's commit. The RTL has changed since, and the
# list starts empty again.
