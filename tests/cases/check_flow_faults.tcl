# =============================================================================
# check_flow_faults.tcl : placed bank with one fault of each kind
# =============================================================================
# Writes FAULT_DB from the database in IN_DB: a west SRAM turned upright onto
# its neighbour, and a tap cell cut off VDD. check_flow.tcl must fail on it.

source [file join [file dirname [info script]] ../../flow/load.tcl]

set block [ord::get_db_block]
set srams [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set moved [$block findInst [lindex $srams 0]]
set other [[$block findInst [lindex $srams 1]] getBBox]
$moved setPlacementStatus PLACED
$moved setOrient R0
$moved setLocation [expr {[$other xMin] - 1000}] [$other yMin]
$moved setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

write_db $::env(FAULT_DB)
