set report_dir $view_dir/reports
# Paths between the two clocks are bounded by set_max_delay, and OpenSTA
# warns on every search that crosses them that the periods share no multiple.
suppress_message STA 1010
set stem ${view_mode}_${view_corner}
file mkdir $report_dir

proc heading {title} {
    sta::report_line ""
    sta::report_line "==== $title"
}

# Path ends live only until the next search, so their figures are read at
# once.
proc worst_path {delay args} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

proc slack_text {worst} {
    if {![llength $worst]} {
        return "no path"
    }
    return [format "%.1f ps" [lindex $worst 0]]
}

# PATH GROUPS
# Groups are taken by the endpoint's register, except the macro reads, which
# start at a macro, and the port groups.
set group_cells {filter_pipe {} lanes {} macros {}}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match fake* [get_property $cell ref_name]]} {
        dict lappend group_cells macros $cell
    } elseif {[regexp {^u_pipe[01]\.} $name]} {
        dict lappend group_cells filter_pipe $cell
    } elseif {[regexp {^gen_lane\[[0-9]+\]\.} $name]} {
        dict lappend group_cells lanes $cell
    }
}
dict for {group cells} $group_cells {
    if {![llength $cells]} {
        utl::error FLW 1321 "no register found for the $group group"
    }
}
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports ring_clk]]

set groups [list \
    "filter pipe" [list -to [dict get $group_cells filter_pipe]] \
    "lanes" [list -to [dict get $group_cells lanes]] \
    "macro inputs" [list -to [dict get $group_cells macros]] \
    "macro outputs" [list -from [dict get $group_cells macros]] \
    "input ports" [list -from $data_inputs] \
    "output ports" [list -to [all_outputs]]]

# WORST PATHS
sta::redirect_file_begin $report_dir/paths_${stem}.rpt
sta::report_line "Worst paths of $design, mode $view_mode, corner $view_corner, with the SDC of the mode and extracted parasitics."
sta::report_line "SRAM timing rests on typical-only views with 10% derates and is an estimate."
foreach {delay check} {max SETUP min HOLD} {
    heading "$check, WORST OF EACH PATH GROUP"
    report_checks -path_delay $delay -group_path_count 1 -format full_clock -fields {slew cap} -digits 1
    foreach {group arguments} $groups {
        heading "$check, [string toupper $group]"
        report_checks -path_delay $delay {*}$arguments -format full_clock -fields {slew cap} -digits 1
    }
}
sta::redirect_file_end

# PORT BUDGETS
# Budgets are read back from the SDC that the views hand over, so the table
# shows what the chip is held to.
set port_budgets {}
set input [open $view_dir/${design}_${view_mode}.sdc r]
foreach line [split [string map [list "\\\n" " "] [read $input]] "\n"] {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]\s*$} \
            $line -> direction value clock options port]} continue
    set sides [expr {[string match *-min* $options] ? {min} : [string match *-max* $options] ? {max} : {min max}}]
    foreach side $sides {
        dict set port_budgets $port $side [list $clock $value]
    }
}
close $input

set interfaces {
    "ref input"         {ref_tvalid ref_tdata[*] ref_tlast ref_tuser}
    "ref output"        {ref_tready}
    "src input"         {src_tvalid src_tdata[*] src_tlast}
    "src output"        {src_tready}
    "mask input"        {mask_tvalid mask_tdata[*] mask_tlast mask_tdest[*]}
    "mask output"       {mask_tready}
    "cmd input"         {cmd_valid cmd_data[*]}
    "cmd output"        {cmd_ready}
    "res input"         {res_ready}
    "res output"        {res_valid res_data[*]}
    "ring_in input"     {ring_in_valid ring_in_data[*]}
    "ring_out output"   {ring_out_valid ring_out_data[*]}
    "scan_in input"     {scan_in[*]}
    "scan_out output"   {scan_out[*]}
    "rst_n input"       {rst_n}
    "ring_rst_n input"  {ring_rst_n}
}

set worst_port {}
sta::redirect_file_begin $report_dir/ports_${stem}.rpt
sta::report_line "Port budgets of $design, mode $view_mode, corner $view_corner. Delays count from the mean clock"
sta::report_line "arrival at the registers. Slack in ps, worst over the ports of each row."
sta::report_line ""
sta::report_line [format "%-17s %-26s %-5s %11s %11s  %s" Interface "Max delay" Min Setup Hold "Worst setup at"]
foreach {interface patterns} $interfaces {
    set direction [lindex $interface 1]
    set ports [get_ports $patterns]
    set maximum {}
    set minimum {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[dict exists $port_budgets $name max]} {
            lassign [dict get $port_budgets $name max] clock value
            lappend maximum "[format %g $value] ($clock)"
        }
        if {[dict exists $port_budgets $name min]} {
            lappend minimum [format %g [lindex [dict get $port_budgets $name min] 1]]
        }
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set setup [worst_path max $side $ports]
    set hold [worst_path min $side $ports]
    set where [expr {$direction eq "input" ? 1 : 2}]
    set port_name [expr {[llength $setup] ? [lindex $setup $where] : "-"}]
    sta::report_line [format "%-17s %-26s %-5s %11s %11s  %s" $interface \
        [join [lsort -unique $maximum] ", "] [join [lsort -unique $minimum] ", "] \
        [slack_text $setup] [slack_text $hold] $port_name]
    foreach {check worst} [list setup $setup hold $hold] {
        if {[llength $worst] && (![dict exists $worst_port $check] || [lindex $worst 0] < [lindex [dict get $worst_port $check] 0])} {
            dict set worst_port $check [list [lindex $worst 0] [lindex $worst $where]]
        }
    }
}
sta::report_line ""
sta::report_line "Resets carry set_max_delay from the port, and their hold is false, as the SDC gives the reasons."
sta::redirect_file_end

# UNTIMED PORTS
# Ports without a constrained path in the block's own func timing, by check.
# The read-back of the views expects exactly these to stay untimed at the
# top.
if {$view_mode eq "func"} {
    set untimed {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in {clk ring_clk} || $direction ni {input output}} continue
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {delay check} {max setup min hold} {
            if {![llength [find_timing_paths -path_delay $delay $side $port -group_path_count 1]]} {
                lappend untimed "$name $check"
            }
        }
    }
    set output [open $report_dir/untimed_${stem}.txt w]
    puts $output [join [lsort -dictionary $untimed] "\n"]
    close $output
}

# CLOCKS
# report_clock_skew stops on its -clocks option in this OpenSTA, so each
# check covers every clock and the figures are cut out per clock. Clock pin
# slew is taken over every register and macro clock pin.
set skew {}
set skew_text {}
foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -digits 1
    dict set skew_text $check [sta::redirect_string_end]
}
foreach line [split [dict get $skew_text setup] "\n"] {
    regexp {^Clock (\S+)} $line -> clock
    regexp {^\s*(-?[0-9.]+) clock uncertainty} $line -> uncertainty
    if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> value]} {
        dict set skew $clock [list $value $uncertainty]
    }
}

set slew {}
foreach clock {clk ring_clk} {
    set largest 0.0
    set largest_pin -
    set pins [all_registers -clock_pins -clock [get_clocks $clock]]
    foreach pin $pins {
        set value [get_property $pin slew_max]
        if {$value > $largest} {
            set largest $value
            set largest_pin [get_full_name $pin]
        }
    }
    dict set slew $clock [list [llength $pins] $largest $largest_pin]
}

sta::redirect_file_begin $report_dir/clocks_${stem}.rpt
sta::report_line "Clocks of $design, mode $view_mode, corner $view_corner, propagated through the extracted tree."
sta::report_line "report_clock_skew pairs launch and capture registers and adds the uncertainty. The specification's"
sta::report_line "80 ps of skew is measured by make check-skew."
heading "CLOCKS"
report_clock_properties
heading "LATENCY"
report_clock_latency -digits 1
foreach check {setup hold} {
    heading "SKEW, [string toupper $check]"
    sta::report_line [string trimright [dict get $skew_text $check]]
}
foreach clock {clk ring_clk} {
    heading "CLOCK PIN SLEW, $clock"
    sta::report_line [format "%d clock pins, largest slew %.1f ps at %s" {*}[dict get $slew $clock]]
}
sta::redirect_file_end

# PINS
if {$view_mode eq "func" && $view_corner eq "WC"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
        if {![llength $boxes]} {
            utl::error FLW 1322 "port [$bterm getName] has no pin shape"
        }
        set box [lindex $boxes 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
            [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set output [open $report_dir/pins.txt w]
    puts $output [format "Die %.3f x %.3f um. Pin centres in um." \
        [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    puts $output ""
    puts $output [format "%-20s %-6s %-6s %-6s %10s %10s" Port Dir Edge Layer X Y]
    foreach row [lsort -dictionary -index 0 $rows] {
        puts $output [format "%-20s %-6s %-6s %-6s %10.3f %10.3f" {*}$row]
    }
    close $output

    # SCAN CHAINS
    # Each chain is followed back from scan_out through buffers and
    # inverters. The scan cells drive QN, so a chain with an odd count of
    # inversions delivers its input inverted.
    set output [open $report_dir/scan_chains.txt w]
    puts $output [format "%-6s %-9s %7s %-9s  %s" Chain Clock Flops Output "First and last flop"]
    set chain 0
    while {[set scan_out [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
        set net [$scan_out getNet]
        set flops {}
        set inversions 0
        while {$net ne "NULL" && [input_port $net] eq ""} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                utl::error FLW 1323 "scan chain $chain: net [$net getName] has no driver"
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend flops [$inst getName]
                incr inversions
                set net [[$inst findITerm SI] getNet]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set net [[$inst findITerm A] getNet]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                incr inversions
                set net [[$inst findITerm A] getNet]
            } else {
                utl::error FLW 1324 "scan chain $chain passes through [$inst getName] ($master)"
            }
        }
        if {$net eq "NULL" || [input_port $net] ne "scan_in\[$chain\]" || ![llength $flops]} {
            utl::error FLW 1325 "scan chain $chain does not lead back to scan_in\[$chain\]"
        }
        set clocks {}
        foreach flop $flops {
            foreach clock [get_property [get_pins $flop/CLK] clocks] {
                lappend clocks [get_full_name $clock]
            }
        }
        puts $output [format "%-6d %-9s %7d %-9s  %s ... %s" $chain [join [lsort -unique $clocks] ,] [llength $flops] \
            [expr {$inversions % 2 ? "inverted" : "true"}] [string map {\\ {}} [lindex $flops end]] [string map {\\ {}} [lindex $flops 0]]]
        incr chain
    }
    close $output
}

# INDEX
set setup [worst_path max]
set hold [worst_path min]
set output [open $report_dir/index.txt a]
puts $output ""
puts $output "$view_mode at $view_corner"
puts $output [format "  setup      %-11s %s to %s" [slack_text $setup] [lindex $setup 1] [lindex $setup 2]]
puts $output [format "  hold       %-11s %s to %s" [slack_text $hold] [lindex $hold 1] [lindex $hold 2]]
foreach check {setup hold} {
    if {[dict exists $worst_port $check]} {
        lassign [dict get $worst_port $check] value port
        puts $output [format "  port %-5s %-11s %s" $check [format "%.1f ps" $value] $port]
    }
}
foreach clock {clk ring_clk} {
    set skew_figure "not reported"
    if {[dict exists $skew $clock]} {
        set skew_figure [format "%s ps with %s ps of uncertainty" {*}[dict get $skew $clock]]
    }
    lassign [dict get $slew $clock] count value pin
    puts $output [format "  %-10s setup skew by report_clock_skew %s, largest clock pin slew %.1f ps at %s" $clock $skew_figure $value $pin]
}
close $output
