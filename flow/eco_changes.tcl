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
# gate, and FF hold on the bank's write data fell to 1.8 ps. Every macro
# input pin under 8 ps of hold at BC gets one delay cell. The lines below
# are those pins of the list that make eco-hold-list
# (scripts/eco_hold_list.tcl) wrote from the final database of a trial of
# the changes above on a copy of run 27. The four filter pipe 0 register
# pins under 8 ps (4.5 to 6.3 ps) get none, because a delay cell among
# those registers would reroute about 400 neighbouring nets each, and the
# ECO stage is held to 1,100 nets in all.
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[38]} HB1xp67_ASAP7_75t_L ;# hold 1.8 ps, setup 582.3 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[58]} HB1xp67_ASAP7_75t_L ;# hold 2.1 ps, setup 578.2 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[32]} HB1xp67_ASAP7_75t_L ;# hold 2.5 ps, setup 577.9 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[33]} HB1xp67_ASAP7_75t_L ;# hold 2.6 ps, setup 577.8 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[40]} HB1xp67_ASAP7_75t_L ;# hold 3.5 ps, setup 572.7 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[42]} HB1xp67_ASAP7_75t_L ;# hold 4.3 ps, setup 570.1 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[47]} HB1xp67_ASAP7_75t_L ;# hold 5.5 ps, setup 569.0 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[57]} HB1xp67_ASAP7_75t_L ;# hold 5.7 ps, setup 572.0 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[48]} HB1xp67_ASAP7_75t_L ;# hold 5.8 ps, setup 571.3 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[46]} HB1xp67_ASAP7_75t_L ;# hold 6.1 ps, setup 569.7 ps
eco_hold {gen_mask[0].u_mask_ram.u_macro/wd_in[17]} HB1xp67_ASAP7_75t_L ;# hold 6.2 ps, setup 367.0 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[54]} HB1xp67_ASAP7_75t_L ;# hold 6.7 ps, setup 570.8 ps
eco_hold {gen_bank[0].u_ref1.u_macro/wdata_in[59]} HB1xp67_ASAP7_75t_L ;# hold 7.3 ps, setup 583.3 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[44]} HB1xp67_ASAP7_75t_L ;# hold 7.4 ps, setup 569.6 ps
eco_hold {gen_bank[0].u_ref0.u_macro/waddr_in[1]} HB1xp67_ASAP7_75t_L ;# hold 7.4 ps, setup 575.8 ps
eco_hold {gen_mask[0].u_mask_ram.u_macro/wd_in[32]} HB1xp67_ASAP7_75t_L ;# hold 7.5 ps, setup 365.5 ps
eco_hold {gen_mask[0].u_mask_ram.u_macro/wd_in[25]} HB1xp67_ASAP7_75t_L ;# hold 7.7 ps, setup 361.4 ps
eco_hold {gen_bank[0].u_ref1.u_macro/ren_in} HB1xp67_ASAP7_75t_L ;# hold 7.7 ps, setup 454.9 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[34]} HB1xp67_ASAP7_75t_L ;# hold 7.8 ps, setup 573.6 ps
eco_hold {gen_mask[0].u_mask_ram.u_macro/wd_in[34]} HB1xp67_ASAP7_75t_L ;# hold 7.9 ps, setup 378.3 ps
