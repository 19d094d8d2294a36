set odb_file $::env(IFS_SLVT_ODB)
set limit $::env(IFS_SLVT_LIMIT)
if {![file exists $odb_file]} {
    puts "FAIL slvt_share: no database $odb_file"
    exit 1
}
read_db $odb_file

# CELLS BY FLAVOUR
# Fill, taps and decaps carry no logic and are left out of the count.
set counts {SL 0 L 0 R 0 SRAM 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
    set name [$master getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
}

set total 0
dict for {flavour count} $counts { incr total $count }
dict for {flavour count} $counts {
    puts [format "  %-5s %7d  %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}

# VERDICT
if {[llength $unknown]} {
    puts "FAIL slvt_share: [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
    exit 1
}
if {$total == 0} {
    puts "FAIL slvt_share: no standard cells in $odb_file"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set line [format "slvt_share: %.1f%% of %d cells are SLVT (limit %s%%)" $share $total $limit]
if {$share > $limit} {
    puts "FAIL $line"
    exit 1
}
puts "PASS $line"
