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

# ROUTING
# Release 1.0 was routed from the guides. Rerouting only the changed nets,
# their neighbours and the clock nets with a non-default rule also ends with
# no marker, in 23 instead of 41 minutes.
set eco_reroute all
