source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
set view_mode $::env(IFS_VIEW_MODE)
set view_dir $::env(IFS_VIEWS)
set design $::env(DESIGN_NAME)
if {[llength $view_corner] != 1} {
    utl::error FLW 1101 "views are written one corner a session, got '$view_corner'"
}

# DATABASE
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The Liberty view must not count the driving cell of the clock port into its
# arcs, so set_driving_cell is dropped from the mode SDC here.
rename set_driving_cell ifs_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source [file join [file dirname $::env(IFS_FUNC_SDC)] siquijor_ifs_${view_mode}.sdc]
rename set_driving_cell {}
rename ifs_set_driving_cell set_driving_cell
write_sdc -no_timestamp $view_dir/${design}_${view_mode}.sdc
if {$view_mode ne "func"} {
    exit
}

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners get the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/${design}_${view_corner}.spef
read_spef $view_dir/${design}_${view_corner}.spef

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_${view_corner} -cell_name $design $view_dir/${design}_${view_corner}.lib
if {$view_corner ne "WC"} {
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
    utl::error FLW 1102 "no reserved M7 track found for the abstract"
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
    utl::error FLW 1103 "the abstract has $replaced M7 obstruction sections, expected one"
}
utl::info FLW 1104 "abstract keeps [llength $channels] reserved M7 tracks open between [llength $strips] strips"
