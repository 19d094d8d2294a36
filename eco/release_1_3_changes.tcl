# Release 1.3's change list, written against the netlist and clock tree of
# run 26. It is not read by the build. It ran as flow/eco_changes.tcl at
# commit a325d97.

# MACRO CLOCK SKEW
# The read gate of bank 1, reference 1 hangs on a leaf net, and with the
# routed wires its macro pin arrives 78 ps after its neighbours (run 24).
# It moves to the level-3 net that clocks the same bank's write gate, which
# stands beside it.
eco_clock {gen_bank\[1\].u_ref1.u_read_gate.gen_strong.u_icg} clknet_3_7_0_clk_regs

# HOLD AT FF
# The clock change above loads the write gate's net of the same bank, whose
# write clock then arrives 9.6 ps later, and FF hold on that bank's write
# data fell to 3.3 ps (run 25). Every input pin under 8 ps of hold at BC gets
# one delay cell. The lines below are the part under 8 ps of the list that
# make eco-hold-list (scripts/eco_hold_list.tcl) wrote from run 25's final
# database.
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[12]} HB1xp67_ASAP7_75t_L ;# hold 1.0 ps, setup 574.4 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[25]} HB1xp67_ASAP7_75t_L ;# hold 3.2 ps, setup 575.9 ps
eco_hold {gen_mask[0].u_mask_ram.u_macro/wd_in[56]} HB1xp67_ASAP7_75t_L ;# hold 3.9 ps, setup 297.9 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[22]} HB1xp67_ASAP7_75t_L ;# hold 4.2 ps, setup 573.3 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[11]} HB1xp67_ASAP7_75t_L ;# hold 5.2 ps, setup 566.7 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[41]} HB1xp67_ASAP7_75t_L ;# hold 5.2 ps, setup 571.9 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[13]} HB1xp67_ASAP7_75t_L ;# hold 5.6 ps, setup 565.5 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[43]} HB1xp67_ASAP7_75t_L ;# hold 5.6 ps, setup 572.9 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[15]} HB1xp67_ASAP7_75t_L ;# hold 5.7 ps, setup 565.0 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[35]} HB1xp67_ASAP7_75t_L ;# hold 5.8 ps, setup 568.4 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[32]} HB1xp67_ASAP7_75t_L ;# hold 5.9 ps, setup 566.6 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[8]} HB1xp67_ASAP7_75t_L ;# hold 5.9 ps, setup 572.1 ps
eco_hold {gen_mask[0].u_mask_ram.u_macro/wd_in[45]} HB1xp67_ASAP7_75t_L ;# hold 6.0 ps, setup 343.8 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[31]} HB1xp67_ASAP7_75t_L ;# hold 6.2 ps, setup 563.2 ps
eco_hold {gen_mask[0].u_mask_ram.u_macro/wd_in[59]} HB1xp67_ASAP7_75t_L ;# hold 6.4 ps, setup 310.5 ps
eco_hold {gen_mask[0].u_mask_ram.u_macro/wd_in[62]} HB1xp67_ASAP7_75t_L ;# hold 6.4 ps, setup 296.2 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[20]} HB1xp67_ASAP7_75t_L ;# hold 6.4 ps, setup 564.9 ps
eco_hold {gen_mask[0].u_mask_ram.u_macro/wd_in[16]} HB1xp67_ASAP7_75t_L ;# hold 6.6 ps, setup 292.0 ps
eco_hold {gen_mask[0].u_mask_ram.u_macro/wd_in[17]} HB1xp67_ASAP7_75t_L ;# hold 6.8 ps, setup 292.3 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[58]} HB1xp67_ASAP7_75t_L ;# hold 7.0 ps, setup 561.2 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[14]} HB1xp67_ASAP7_75t_L ;# hold 7.2 ps, setup 562.8 ps
eco_hold {gen_mask[0].u_mask_ram.u_macro/wd_in[9]} HB1xp67_ASAP7_75t_L ;# hold 7.4 ps, setup 313.1 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[1]} HB1xp67_ASAP7_75t_L ;# hold 7.5 ps, setup 569.1 ps
eco_hold {gen_bank[1].u_ref1.u_macro/wdata_in[54]} HB1xp67_ASAP7_75t_L ;# hold 7.5 ps, setup 558.3 ps
eco_hold {u_pipe0.issue_row[3]$_DFF_P_/D} HB1xp67_ASAP7_75t_L ;# hold 7.7 ps, setup 633.8 ps
eco_hold {gen_mask[0].u_mask_ram.u_macro/wd_in[26]} HB1xp67_ASAP7_75t_L ;# hold 7.8 ps, setup 288.0 ps
eco_hold {gen_mask[0].u_mask_ram.u_macro/wd_in[1]} HB1xp67_ASAP7_75t_L ;# hold 7.8 ps, setup 371.7 ps
