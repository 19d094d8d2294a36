source $::env(SCRIPTS_DIR)/load.tcl

set read_corner $::env(CORNERS)
set views $::env(IFS_READ_BACK_VIEWS)
set design $::env(DESIGN_NAME)
set top siquijor_ifs_read_back
set failures 0

proc fail {message} {
    global read_corner failures
    puts "FAIL read_back $read_corner: $message"
    incr failures
}

proc stop {message} {
    fail $message
    exit 1
}

proc first_of {names} {
    set count [llength $names]
    set shown [join [lrange $names 0 4] ", "]
    return [expr {$count > 5 ? "$count, the first $shown" : "$count: $shown"}]
}

# VIEWS
# Of the kit's cells only the library with the driving cell of the SDC
# (BUFx2_ASAP7_75t_R) is read, so that the log holds only what the views
# bring.
set kit_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) *_28_R_1x_*]
set kit_lib [lsearch -inline -glob $::env(${read_corner}_LIB_FILES) *INVBUF_RVT*]
set lef_file $views/${design}.lef
set lib_file $views/${design}_${read_corner}.lib
set sdc_file $views/${design}_boundary_${read_corner}.sdc
set untimed_file $views/reports/untimed_func_${read_corner}.txt
foreach file [list $kit_lef $kit_lib $lef_file $lib_file $sdc_file $untimed_file $::env(IFS_READ_BACK_TOP)] {
    if {![file exists $file]} {
        stop "no file $file"
    }
}

# Every message of the readers is kept, and a warning fails the check as
# much as an error does.
proc read_step {label script} {
    utl::teeStringBegin
    set status [catch {uplevel 1 $script} message]
    set messages [utl::teeStringEnd]
    if {$status} {
        stop "$label: $message"
    }
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $messages]
    if {[llength $warnings]} {
        stop "$label: [first_of $warnings]"
    }
}

read_step "the LEF does not read cleanly" {
    read_lef $::env(TECH_LEF)
    read_lef $kit_lef
    read_lef $lef_file
}
read_step "the Liberty does not read cleanly" {
    define_corners $read_corner
    read_liberty -corner $read_corner $kit_lib
    read_liberty -corner $read_corner $lib_file
}
read_step "the top does not link cleanly" {
    read_verilog $::env(IFS_READ_BACK_TOP)
    link_design $top
}

# LINKED CELLS
set block [ord::get_db_block]
set unlinked {}
foreach inst [$block getInsts] {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {![llength $cell]} {
        lappend unlinked [$inst getName]
    }
}
if {[llength $unlinked]} {
    stop "instances without a Liberty cell: [first_of $unlinked]"
}
set instance [$block findInst u_block]
if {$instance eq "NULL" || [[$instance getMaster] getName] ne $design || ![[$instance getMaster] isBlock]} {
    stop "u_block is not the LEF block $design"
}
if {[get_full_name [get_lib_cells */$design]] ne "${design}_${read_corner}/$design"} {
    stop "$design comes from [get_full_name [get_lib_cells */$design]], not from ${design}_${read_corner}"
}

# PIN SETS
# The LEF pins and the Liberty pins must name the same signals, and the top
# must connect every one but the supplies. The timing model lists VDD and VSS
# as plain pins without arcs.
set lef_pins {}
set signal_pins {}
foreach mterm [[$instance getMaster] getMTerms] {
    lappend lef_pins [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend signal_pins [$mterm getName]
    }
}
set lib_pins {}
foreach pin [get_lib_pins ${design}_${read_corner}/$design/*] {
    if {![$pin is_bus]} {
        lappend lib_pins [get_property $pin name]
    }
}
set top_pins {}
foreach iterm [$instance getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        lappend top_pins [[$iterm getMTerm] getName]
    }
}
foreach {first second label} [list $lef_pins $lib_pins "LEF pins missing in the Liberty" \
        $lib_pins $lef_pins "Liberty pins missing in the LEF" \
        $signal_pins $top_pins "LEF pins that the top leaves open"] {
    set missing {}
    foreach name $first {
        if {$name ni $second} { lappend missing $name }
    }
    if {[llength $missing]} {
        fail "$label: [first_of [lsort -dictionary $missing]]"
    }
}
if {$failures} {
    exit 1
}

# CONSTRAINTS
# Every query in the SDC must find something, because OpenSTA only warns on an
# empty match and then drops the constraint.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ifs_read_back_$command
    proc $command {args} [format {
        set found [ifs_read_back_%1$s -quiet {*}$args]
        if {![llength $found]} {
            error "'%1$s $args' matches nothing"
        }
        return $found
    } $command]
}
read_step "the boundary SDC does not read cleanly" {
    read_sdc $sdc_file
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ifs_read_back_$command $command
}

# CLOCKS AND LOOPS
# Unconstrained endpoints and ports without delays are judged port by port
# below, against the block's own timing, because the constant result bits and
# the resets are untimed or bounded by set_max_delay there too.
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set check_text [sta::redirect_string_end]
foreach line [split [string trim $check_text] "\n"] {
    if {[string trim $line] ne ""} {
        fail "check_setup: [string trim $line]"
    }
}

# ARCS AND ENDPOINTS
# Each port must have a constrained setup and hold path at the top exactly
# where the block's own timing has one. A port without a path in the block
# (an unread input, a constant output, a port held by case analysis or a
# check that the SDC declares false) is listed in the untimed file.
set expected_untimed {}
set input [open $untimed_file r]
foreach line [split [read $input] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2 || [lindex $line 1] ni {setup hold}} {
        close $input
        stop "unparsed line in $untimed_file: '$line'"
    }
    dict set expected_untimed [lindex $line 0] [lindex $line 1] 1
}
close $input

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Slack is kept per interface and direction, for comparison with the
# block's port report. Path ends live only until the next search, so the
# slack is read at once.
set missing {}
set extra {}
set timed 0
set worst {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    regexp {^(ring_in|ring_out|ring_rst_n|rst_n|scan_in|scan_out|[a-z]+)} $name -> interface
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -path_delay $delay $side $port -group_path_count 1 -sort_by_slack]
        set expected [expr {![dict exists $expected_untimed $name $check]}]
        if {[llength $paths] && !$expected} {
            lappend extra "$name ($check)"
        } elseif {![llength $paths] && $expected} {
            lappend missing "$name ($check)"
        }
        if {![llength $paths]} continue
        incr timed
        set slack [get_property [lindex $paths 0] slack]
        foreach key [list [list all $check] [list "$interface $direction" $check]] {
            if {![dict exists $worst {*}$key] || $slack < [lindex [dict get $worst {*}$key] 0]} {
                dict set worst {*}$key [list $slack $name]
            }
        }
    }
}
dict for {group checks} $worst {
    if {$group eq "all"} continue
    set line [format "  %-16s" $group]
    foreach check {setup hold} {
        if {[dict exists $checks $check]} {
            append line [format "  %s %8.1f ps" $check [lindex [dict get $checks $check] 0]]
        } else {
            append line [format "  %s %11s" $check untimed]
        }
    }
    puts $line
}
if {[llength $missing]} {
    fail "no constrained path at the top where the block has one: [first_of $missing]"
}
if {[llength $extra]} {
    fail "a constrained path at the top where the block has none: [first_of $extra]"
}

# VERDICT
if {$failures} {
    exit 1
}
set summary {}
foreach check {setup hold} {
    lassign [dict get $worst all $check] slack name
    lappend summary [format "worst %s %.1f ps at %s" $check $slack $name]
}
puts "PASS read_back $read_corner: [llength $lef_pins] pins agree in LEF and Liberty, $timed port checks timed, [dict size $expected_untimed] ports untimed as in the block, [join $summary {, }]"
