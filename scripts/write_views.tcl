source $::env(SCRIPTS_DIR)/load.tcl
set script_dir [file dirname [file normalize [info script]]]

set view_corner $::env(CORNERS)
set session $::env(IFS_VIEW_SESSION)
set view_dir $::env(IFS_VIEWS)
set design $::env(DESIGN_NAME)
if {[llength $view_corner] != 1} {
    utl::error FLW 1301 "views are written one corner a session, got '$view_corner'"
}
if {$session ni {func model shift}} {
    utl::error FLW 1305 "no session '$session', expected func, model or shift"
}
set view_mode [expr {$session eq "model" ? "func" : $session}]
set spef $view_dir/${design}.spef
set sdc_file $view_dir/${design}_${view_mode}.sdc

# DATABASE
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IFS_VIEW_ODB)

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners get the same RC. The
# first session extracts, and the others read its SPEF. The SPEF is read
# before the SDC, because at_mean_arrival chooses its reference pins from the
# clock arrivals that it finds when the SDC is read.
if {$session eq "func" && $view_corner eq "WC"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    if {![file exists $spef]} {
        utl::error FLW 1307 "extraction gave no parasitics, so [file tail $::env(IFS_VIEW_ODB)] is not routed"
    }
}
if {![file exists $spef]} {
    utl::error FLW 1308 "no SPEF at $spef, so the func session at WC has not run"
}
read_spef $spef

# CONSTRAINTS
# The Liberty view must not count the driving cell of the clock port into its
# arcs, so the model session drops set_driving_cell from the func SDC. The
# other sessions read the SDC whole, because its reference pins are chosen
# with the drivers in place.
set dropped_drivers 0
if {$session eq "model"} {
    rename set_driving_cell ifs_set_driving_cell
    proc set_driving_cell {args} {
        incr ::dropped_drivers
    }
}
set ::clock_tree_built 1
source [file join [file dirname $::env(IFS_FUNC_SDC)] siquijor_ifs_${view_mode}.sdc]
if {$session eq "model"} {
    rename set_driving_cell {}
    rename ifs_set_driving_cell set_driving_cell
    if {!$dropped_drivers} {
        utl::error FLW 1306 "the func SDC sets no driving cell"
    }
}

# TIMING MODEL
if {$session eq "model"} {
    write_timing_model -library_name ${design}_${view_corner} -cell_name $design $view_dir/${design}_${view_corner}.lib
    exit
}

# SDC
# write_sdc leaves out the units, which the mode SDC sets. Each session
# writes the SDC as its own corner chose the reference pins, and the WC one
# is handed over.
set session_sdc $::env(RESULTS_DIR)/${design}_${session}_${view_corner}.sdc
write_sdc -no_timestamp $session_sdc
set input [open $session_sdc r]
set sdc_text "set_units -time ps -capacitance fF\n[read $input]"
close $input
if {$view_corner eq "WC"} {
    set output [open $sdc_file w]
    puts -nonewline $output $sdc_text
    close $output
}

# BOUNDARY CONSTRAINTS
# A top that times the block by its Liberty view has the clock tree inside
# the arcs, so its port delays count from the clock edge at the block's clock
# pin. A delay against a reference pin is moved by that pin's clock arrival
# at this corner: an input arrives that much later, and an output is
# captured that much later, so its delay shrinks by it. The arrival is the
# late one where the block's own check takes it late (input -max, output
# -min) and the early one elsewhere. write_timing_model leaves every derate
# out of the arcs, so the global derates stay. The SRAM derates go, because
# they name cells inside the block and no port path crosses a macro.
if {$session eq "func"} {
    set output [open $view_dir/${design}_boundary_${view_corner}.sdc w]
    set moved 0
    set arrivals {}
    foreach line [split [string map [list "\\\n" " "] $sdc_text] "\n"] {
        if {[regexp {^\s*(#|$|current_design)} $line]} continue
        if {[regexp {^set_timing_derate .*get_lib_cells} $line]} continue
        if {[regexp {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
                $line -> command value clock options pin rest]} {
            set late [expr {($command eq "set_input_delay") == [string match *-max* $options]}]
            set arrival [get_property [get_pins $pin] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
            set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
            set line [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command \
                [expr {$value + $sign * $arrival}] $clock $options $rest]
            dict set arrivals $clock [expr {$late ? "late" : "early"}] [format "%.1f ps" $arrival]
            incr moved
        }
        if {[regexp {get_(pins|cells|nets|lib_cells)} $line]} {
            utl::error FLW 1310 "the boundary SDC cannot carry '$line'"
        }
        puts $output $line
    }
    close $output
    set shifts [lmap {clock times} $arrivals {format "%s %s late, %s early" $clock [dict get $times late] [dict get $times early]}]
    utl::info FLW 1311 "boundary SDC at $view_corner: $moved port delays moved by [join $shifts {; }]"

    set output [open $view_dir/reports/index.txt a]
    puts $output ""
    puts $output "Boundary SDC at $view_corner: port delays moved by the clock arrival at the reference pin,"
    puts $output "  [join $shifts {; }]"
    close $output
}

# REPORTS
source [file join $script_dir handoff_reports.tcl]
if {$session ne "func" || $view_corner ne "WC"} {
    exit
}

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $view_dir/${design}.v

# ABSTRACT
# Every layer that the block uses is blocked whole, except the reserved M7
# tracks, which stay open for chip routes across the block. The M7 blockage is
# rebuilt as strips between the reserved tracks.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set spacing [$m7 getSpacing]
set channels {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lappend channels [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
    odb::dbObstruction_destroy $obstruction
}
if {![llength $channels]} {
    utl::error FLW 1302 "no reserved M7 track found for the abstract"
}
write_abstract_lef -bloat_occupied_layers $view_dir/${design}_bloated.lef

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set strips {}
set left [$die xMin]
foreach channel [lsort -integer -index 0 $channels] {
    lassign $channel channel_left channel_right
    if {$channel_left > $left} {
        lappend strips [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
            [expr {double($channel_left) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set left $channel_right
}
if {$left < [$die xMax]} {
    lappend strips [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

set input [open $view_dir/${design}_bloated.lef r]
set lines [split [read $input] "\n"]
close $input
set output [open $view_dir/${design}.lef w]
set in_obs 0
set in_m7 0
set replaced 0
foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} { set in_obs 1 }
    if {$in_obs && $word eq "LAYER"} {
        set in_m7 [expr {[lindex [string trim $line] 1] eq "M7"}]
        if {$in_m7} {
            puts $output $line
            puts $output [join $strips "\n"]
            incr replaced
            continue
        }
    }
    if {$in_obs && $word eq "END"} {
        set in_obs 0
        set in_m7 0
    }
    if {$in_m7 && $word in {RECT POLYGON}} continue
    puts $output $line
}
close $output
file delete $view_dir/${design}_bloated.lef
if {$replaced != 1} {
    utl::error FLW 1303 "the abstract has $replaced M7 obstruction sections, expected one"
}
utl::info FLW 1304 "abstract keeps [llength $channels] reserved M7 tracks open between [llength $strips] strips"
