set odb_file $::env(IFS_IR_ODB)
set power_file $::env(IFS_IR_POWER)
set sources_file $::env(IFS_IR_SOURCES)
set macro_watts [expr {$::env(IFS_IR_MACRO_MW) * 1e-3}]
set limit $::env(IFS_IR_LIMIT)
set out_dir $::env(IFS_IR_OUT)

foreach {what file} [list database $odb_file "power report" $power_file "feed point list" $sources_file] {
    if {![file readable $file]} {
        puts "FAIL ir_drop: no $what $file"
        exit 1
    }
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# STRAP RESISTANCE
# The platform leaves M8 and M9 at zero, which stops the solver (PSM-0021).
# The values are those that flow/final.tcl takes from the kit's extraction
# rules, in kOhm per um as in the flow session, where Liberty sets the units.
set_cmd_units -resistance kOhm -distance um
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FEED POINTS
# The solver feeds a net over every shape of its block pins. The net's own
# pins are therefore turned into wires, and a 1.6 um square pin is placed at
# each point where the chip's grid lands.
set points {}
set sources [open $sources_file]
while {[gets $sources line] >= 0} {
    lassign $line net layer x y
    dict lappend points $net [list $layer $x $y]
}
close $sources

proc covered {net layer x1 y1 x2 y2} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
                return 1
            }
        }
    }
    return 0
}

set half [expr {round(0.8 * $dbu)}]
set errors 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![dict exists $points $net_name]} {
        puts "FAIL ir_drop $net_name: no such net in the database or no feed point for it"
        incr errors
        continue
    }

    set pin_wire NULL
    set moved 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[covered $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
                if {$pin_wire eq "NULL"} { set pin_wire [odb::dbSWire_create $net ROUTED] }
                odb::dbSBox_create $pin_wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                incr moved
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
    }

    foreach point [dict get $points $net_name] {
        lassign $point layer_name x y
        set layer [$tech findLayer $layer_name]
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        if {$layer eq "NULL" || ![covered $net $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]} {
            puts "FAIL ir_drop $net_name: feed point $point is not on any $layer_name wire of the net"
            incr errors
            continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        $bpin setPlacementStatus FIRM
    }
    puts "  $net_name fed at [llength [$bterm getBPins]] points, $moved pin shapes kept as wires"
}

# INSTANCE POWER
# Names in the report carry no escapes, so the database's are compared
# without their backslashes.
set report [open $power_file]
set header [gets $report]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    puts "FAIL ir_drop: $power_file does not start with the power report's header"
    exit 1
}
set power {}
set bad_lines {}
set line_number 1
while {[gets $report line] >= 0} {
    incr line_number
    set fields [split $line \t]
    set total [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $total] || $total < 0} {
        lappend bad_lines $line_number
        continue
    }
    dict set power [lindex $fields 0] $total
}
close $report

set scene [sta::cmd_scene]
set cell_watts 0.0
set report_macro_watts 0.0
set macros 0
set cells 0
set physical {}
set missing {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {[dict exists $power $name]} {
        set watts [dict get $power $name]
        dict unset power $name
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr physical [$master getName]
        set watts 0.0
    } else {
        lappend missing $name
        continue
    }
    if {[$master isBlock]} {
        set report_macro_watts [expr {$report_macro_watts + $watts}]
        set watts $macro_watts
        incr macros
    } else {
        set cell_watts [expr {$cell_watts + $watts}]
        incr cells
    }
    psm::set_inst_power $inst $scene $watts
}

puts [format "  %d cells at %.2f mW from the power report" $cells [expr {$cell_watts * 1e3}]]
puts [format "  %d macros at %s mW each, where the report gives %.2f mW for all" \
    $macros $::env(IFS_IR_MACRO_MW) [expr {$report_macro_watts * 1e3}]]
set physical_count 0
dict for {master count} $physical {
    puts "  $count $master cells without a row, at 0 W"
    incr physical_count $count
}
if {!$physical_count} { puts "  every physical-only cell has a row" }

if {[llength $bad_lines]} {
    puts "FAIL ir_drop: unparsed lines in $power_file: [llength $bad_lines], the first is line [lindex $bad_lines 0]"
    incr errors
}
if {[llength $missing]} {
    puts "FAIL ir_drop: instances without a row in $power_file: [llength $missing], the first is [lindex $missing 0]"
    incr errors
}
if {[dict size $power]} {
    puts "FAIL ir_drop: rows of $power_file that name no instance of the database: [dict size $power], the first is [lindex [dict keys $power] 0]"
    incr errors
}
if {!$macros} {
    puts "FAIL ir_drop: the database holds no macro"
    incr errors
}
if {$errors} { exit 1 }

# STATIC DROP PER NET
# The drop is taken against the platform's typical supply (0.7 V), the
# corner of the power report.
set supply $::env(TC_VOLTAGE)
set failures 0
foreach net_name {VDD VSS} {
    set rail [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set voltage_file $out_dir/$net_name.voltage.csv
    set error_file $out_dir/$net_name.error.rpt
    file delete $voltage_file $error_file
    set_pdnsim_net_voltage -net $net_name -voltage $rail
    if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file -error_file $error_file} message]} {
        puts "FAIL ir_drop $net_name: the solver stopped, $message"
        incr failures
        continue
    }
    if {[file exists $error_file] && [file size $error_file]} {
        puts "FAIL ir_drop $net_name: the grid has unconnected parts, listed in $error_file"
        incr failures
        continue
    }
    if {![file exists $voltage_file]} {
        puts "FAIL ir_drop $net_name: the solver wrote no voltages"
        incr failures
        continue
    }

    set worst -1.0
    set nodes 0
    set voltages [open $voltage_file]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set fields [split $line ,]
        lassign [lrange $fields end-4 end] terminal layer x y voltage
        set drop [expr {abs($rail - $voltage)}]
        incr nodes
        if {$drop > $worst} {
            set worst $drop
            set worst_at [format "%s (%.2f, %.2f um)" [string map {\\ {}} [join [lrange $fields 0 end-5] ,]] $x $y]
        }
    }
    close $voltages
    if {!$nodes} {
        puts "FAIL ir_drop $net_name: the solver wrote no voltages"
        incr failures
        continue
    }

    set percent [expr {100.0 * $worst / $supply}]
    set line [format "ir_drop %s: %.2f%% (%.1f mV), worst at %s, over %d pins (limit %s%%)" \
        $net_name $percent [expr {$worst * 1e3}] $worst_at $nodes $limit]
    if {$percent > $limit} {
        puts "FAIL $line"
        incr failures
    } else {
        puts "PASS $line"
    }
}
if {$failures} { exit 1 }
