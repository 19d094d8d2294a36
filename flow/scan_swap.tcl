set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    utl::error FLW 921 "scan_en drives nothing, so the scan flops would have no enable"
}

# SWAP
# DFFHQNxN becomes SDFHxN of the same Vt, with the same name, place and nets.
# Flops with an asynchronous reset (the reset synchronizers) have no scan
# twin and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} continue
    set scan_master [$db findMaster SDFH${drive}_$suffix]
    if {$scan_master eq "NULL"} {
        utl::error FLW 922 "no SDFH${drive}_$suffix for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en
    if {$status ne "NONE"} {
        $scan_inst setOrigin {*}$origin
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}

if {!$swapped} {
    utl::error FLW 923 "no DFFHQN flop found to swap"
}
utl::info FLW 924 "swapped $swapped flops for SDFH scan flops"
