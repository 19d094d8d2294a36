set odb_file $::env(IFS_SCAN_ODB)
set out_dir $::env(IFS_SCAN_OUT)
if {![file exists $odb_file]} {
    puts "FAIL scan_shift: no database $odb_file"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# CHAIN TRACE
# Each chain is followed back from its scan_out port through buffers and
# inverters to scan_in, so the bench gets the length and the number of
# inversions that the database holds.
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} { return [list error "no port scan_out\[$chain\]"] }
    set net [$scan_out getNet]
    set length 0
    set inversions 0
    set limit [llength [$block getInsts]]
    for {set step 0} {$step < $limit} {incr step} {
        if {$net eq "NULL"} { return [list error "an unconnected pin after $length flops"] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            if {[$bterm getName] ne "scan_in\[$chain\]"} {
                return [list error "reaches [$bterm getName] after $length flops"]
            }
            return [list $length [expr {$inversions % 2}]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list error "net [$net getName] has no driver after $length flops"] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr length
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master] || [string match CKINV* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            return [list error "passes through [$inst getName] ($master)"]
        }
    }
    return [list error "loops"]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
if {$chains == 0} {
    puts "FAIL scan_shift: no scan_in ports"
    exit 1
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

file mkdir $out_dir
set plusargs [open $out_dir/chains.args w]
puts $plusargs "+chains=$chains"
set traced 0
set errors {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $chain] length invert
    if {$length eq "error"} {
        lappend errors "chain $chain $invert"
        continue
    }
    puts "chain $chain: $length flops, [expr {$invert ? {inverting} : {not inverting}}]"
    puts $plusargs "+length$chain=$length +invert$chain=$invert"
    incr traced $length
}
close $plusargs

if {[llength $errors]} {
    puts "FAIL scan_shift: [join $errors {; }]"
    exit 1
}
if {$traced != $scan_flops} {
    puts "FAIL scan_shift: the chains hold $traced of $scan_flops scan flops"
    exit 1
}

# NETLIST
# Cells without signal pins (taps, fill, decaps) have no model and stay out.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $physical [$master getName]] >= 0} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {!$signal_pins} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "netlist of $scan_flops scan flops in $chains chains, without [join $physical { }]"
