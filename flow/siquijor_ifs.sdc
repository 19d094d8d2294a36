# UNMATCHED OBJECTS
# The flow fails on any query in the mode SDC that finds nothing, instead of
# the warning that OpenSTA prints and then ignores.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ifs_sdc_$command
    proc $command {args} [format {
        if {[catch {ifs_sdc_%1$s -quiet {*}$args} found]} {
            error "SDC query '%1$s $args' fails: $found"
        }
        if {![llength $found]} {
            error "SDC query '%1$s $args' matches nothing"
        }
        return $found
    } $command]
}

set sdc_status [catch {source $::env(IFS_FUNC_SDC)} sdc_error]

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ifs_sdc_$command $command
}
if {$sdc_status} {
    error $sdc_error
}

# TEST CONTROLS
# The flow leaves scan_en and scan_mode free so that shift paths and the reset
# bypass get buffered and repaired. Sign-off holds them constant in each mode,
# so they get the whole period here and never set the pace.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]

# HIGH-FANOUT NETS
# Placement drives some select nets of 70 to 121 loads from one BUFx10. The
# write-data select of the source loader (98 loads in front of the source
# macro) routed to 320 to 332 ps of slew at SS against Liberty's 320 ps in
# runs 16, 18 and 19, while every estimate before routing read under 140 ps.
# Each such net had over 70 ps of setup slack in run 19, so repair splits
# them at 64 loads. Sign-off reads the mode SDC, which sets no fanout limit.
set_max_fanout 64 [current_design]
