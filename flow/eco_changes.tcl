# CHANGES
# Instance and net names follow synthesis and clock tree synthesis, so a
# list holds only for the netlist and tree that it was written against.
# The lists of earlier releases are kept in eco/ and run at their own
# commits.
