# SETUP AT SS, RUN 13
# u_pipe1.horizontal_coef[28] to horizontal_partial[13] missed by 5.2 ps. Its
# coefficient net (60 loads, one BUFx10) reached the NOR2 of the path through
# 78.6 ps of wire with a 240.6 ps slew. The loads south of y = 96 um get a
# buffer of their own, and the NOR2 goes to LVT.
eco_buffer net4676 BUFx6f_ASAP7_75t_L {
    {_54271_/A1}
    {_54052_/A}
    {_53925_/A}
    {_53815_/A}
    {_53671_/A}
    {_53494_/A}
    {_53488_/A1}
    {_53479_/A}
    {_53349_/A1}
    {_53344_/A}
    {_53263_/A1}
    {_53260_/A1}
    {_53255_/A}
    {_52479_/A}
    {_52282_/A}
    {_52121_/A}
    {_51937_/A}
    {_51863_/A}
    {_51729_/A}
    {_51726_/A1}
    {_51711_/A1}
    {_51709_/B}
    {_51592_/A}
    {_51580_/A1}
    {_51578_/A}
    {_51575_/B}
    {_51439_/A1}
    {_51436_/A1}
    {_51430_/A}
}
eco_size _51578_ NOR2x1_ASAP7_75t_L

# HOLD AT FF, RUN 13
# The sign-off read 7.6 ps at FF, and a block's hold reads 4 to 6 ps worse in
# the chip's flat timing. The inputs under 10 ps with more than 60 ps of
# setup get a delay cell, from make eco-hold-list HOLD_TARGET=10.
eco_hold {gen_bank[0].u_ref1.u_macro/wen_in} HB1xp67_ASAP7_75t_L ;# hold 6.1 ps, setup 436.5 ps
eco_hold {u_mask_loader.entry_data[1][2]$_DFFE_PP_/D} HB1xp67_ASAP7_75t_L ;# hold 6.2 ps, setup 263.7 ps
eco_hold {gen_lane[1].u_lane.input_pred0[22]$_DFF_P_/D} HB1xp67_ASAP7_75t_L ;# hold 6.3 ps, setup 627.5 ps
eco_hold {u_mask_loader.entry_data[0][2]$_DFFE_PP_/D} HB1xp67_ASAP7_75t_L ;# hold 6.4 ps, setup 263.3 ps
eco_hold {u_source_ram.u_macro/we_in} HB1xp67_ASAP7_75t_L ;# hold 7.1 ps, setup 325.4 ps
eco_hold {u_mask_loader.entry_data[0][60]$_DFFE_PP_/D} HB1xp67_ASAP7_75t_L ;# hold 7.6 ps, setup 258.5 ps
eco_hold {u_source_ram.u_macro/wd_in[21]} HB1xp67_ASAP7_75t_L ;# hold 7.8 ps, setup 395.1 ps
eco_hold {u_source_ram.u_macro/wd_in[19]} HB1xp67_ASAP7_75t_L ;# hold 7.8 ps, setup 360.7 ps
eco_hold {u_mask_loader.entry_data[1][60]$_DFFE_PP_/D} HB1xp67_ASAP7_75t_L ;# hold 8.0 ps, setup 258.8 ps
eco_hold {u_source_ram.u_macro/wd_in[22]} HB1xp67_ASAP7_75t_L ;# hold 8.7 ps, setup 427.2 ps
eco_hold {gen_mask[1].u_mask_ram.read_hold[1]$_DFF_P_/SI} HB1xp67_ASAP7_75t_L ;# hold 8.9 ps, setup 612.7 ps
eco_hold {gen_lane[0].u_lane.gen_product[1].rows[208]$_DFF_P_/SI} HB1xp67_ASAP7_75t_L ;# hold 9.0 ps, setup 650.5 ps
eco_hold {u_source_ram.u_macro/wd_in[23]} HB1xp67_ASAP7_75t_L ;# hold 9.1 ps, setup 423.0 ps
eco_hold {gen_lane[1].u_lane.input_pred0[17]$_DFF_P_/D} HB1xp67_ASAP7_75t_L ;# hold 9.3 ps, setup 620.0 ps
eco_hold {gen_bank[0].u_ref1.u_macro/ren_in} HB1xp67_ASAP7_75t_L ;# hold 9.4 ps, setup 439.2 ps
eco_hold {u_source_ram.u_macro/wd_in[20]} HB1xp67_ASAP7_75t_L ;# hold 9.6 ps, setup 373.7 ps
eco_hold {gen_lane[0].u_lane.input_pred0[22]$_DFF_P_/D} HB1xp67_ASAP7_75t_L ;# hold 9.7 ps, setup 622.9 ps
eco_hold {u_source_ram.u_macro/wd_in[31]} HB1xp67_ASAP7_75t_L ;# hold 9.8 ps, setup 384.2 ps
eco_hold {gen_bank[0].u_ref0.u_macro/raddr_in[0]} HB1xp67_ASAP7_75t_L ;# hold 9.8 ps, setup 478.9 ps
eco_hold {_82043_/SI} HB1xp67_ASAP7_75t_L ;# hold 10.0 ps, setup 611.6 ps
