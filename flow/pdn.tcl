# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -starts_with GROUND

# Each M8 strap lies over an M6 strap of its own net, every second M6 pair.
# post_pdn.tcl joins the two with single via stacks on M7 tracks that are not
# reserved, because pdngen cannot join parallel straps. Offsets are to the
# strap centre line. Without an extension pdngen ends each M8 strap at the
# last M9 strap of its net, which left the east bank with no VSS strap above
# it. post_pdn.tcl cuts the straps back to the core.
set m6_vss_centre 0.513
set m6_vdd_centre [expr {$m6_vss_centre + 0.288 + 0.096}]
add_pdn_stripe -grid core -layer M8 -nets VDD -width 0.8 -pitch 10.8 -offset $m6_vdd_centre -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -nets VSS -width 0.8 -pitch 10.8 -offset [expr {$m6_vss_centre + 5.4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.504 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# A bank draws its whole read and write current through its M4 supply pins,
# which run across it every 0.768 um. Pairs of M5 straps every 1.44 um cross
# them, and each strap meets an M6 strap of the core grid above. The first
# and last straps stay 0.9 um inside the macro, clear of its signal pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.9
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
