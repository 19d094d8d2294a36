# CHANGES
# Instance and net names follow synthesis and clock tree synthesis, so a
# list holds only for the netlist and tree that it was written against.
# The lists of earlier releases are kept in eco/ and run at their own
# commits.

# MACRO CLOCK SKEW
# The read gates of bank 1 hang on leaf nets, and with the routed wires
# their macro pins arrive 64 and 77 ps after their neighbours (run 27,
# skew 94.0 ps). Each moves to the net that clocks the same bank's write
# gate beside it.
eco_clock {gen_bank\[1\].u_ref0.u_read_gate.gen_strong.u_icg} clknet_1_1_0_clk_regs
eco_clock {gen_bank\[1\].u_ref1.u_read_gate.gen_strong.u_icg} clknet_3_7_0_clk_regs

# MASK READY SETUP
# The input path from mask_tdest to the mask_tready register missed setup at
# SS by 7.5 ps through 15 SLVT cells (run 27). One buffer in front of that
# register's clock pin delays its capture edge. The paths that it launches
# have over 200 ps of setup, and its input hold at FF was 23.5 ps.
eco_buffer clknet_leaf_22_clk_regs BUFx2_ASAP7_75t_R {{u_mask_loader.mask_tready$_SDFF_PP0_/CLK}}

# HOLD AT FF
# The bank 1, reference 1 read gate now loads the net of that bank's write
# gate, and FF hold on the bank's write data fell to 3.6 ps. No delay cells
# are added. On the trial's final database a delay cell in front of each
# macro input under 8 ps of hold (20 pins) made the stage reroute 1,506
# nets, and the four filter pipe 0 register pins at 4.5 to 6.3 ps would
# add about 400 each, against the 1,100 nets that the ECO stage is held to.
