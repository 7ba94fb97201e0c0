# =============================================================================
# scan_swap.tcl : flops to scan flops, clock gates to scan_en
# =============================================================================
# Every DFFHQN (or DFFLQN) becomes the SDFH (SDFL) of the same drive and
# threshold, with SE on scan_en. Reset and crossing synchronizers (instances
# below a u_*sync* or u_*reset* wrapper) stay plain. Until the chains are stitched by location
# after placement, each flop's SI reads its own QN, which adds one light load
# and no new net to route.

source [file join [file dirname [info script]] load.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} { error "scan_en drives nothing" }

# =============================================================================
# Flops
# =============================================================================

set keep_plain [env_or SCAN_EXCLUDE {(^|\.)u_\w*(sync|reset)\w*\.}]
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFF[HL]QNx\d_} [[$inst getMaster] getName]]} continue
    if {[regexp $keep_plain [$inst getName]]} continue
    lappend flops $inst
}

set swapped 0
foreach inst $flops {
    regexp {^DFF([HL])QNx(\d)_(.*)$} [[$inst getMaster] getName] -> edge size suffix
    set twin [$db findMaster SDF${edge}x${size}_$suffix]
    if {$twin eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    set qn [dict get $nets QN]
    if {$qn eq "NULL"} {
        set qn [odb::dbNet_create $block "${name}_qn"]
        [$flop findITerm QN] connect $qn
    }
    [$flop findITerm SI] connect $qn
    [$flop findITerm SE] connect $scan_en
    incr swapped
}

# =============================================================================
# Clock gates
# =============================================================================
# A gate that synthesis tied off gets scan_en too, so that shift passes the
# clock to every register.

set gates 0
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^ICGx} [[$inst getMaster] getName]]} continue
    incr gates
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_en} {
        $pin disconnect
        $pin connect $scan_en
        incr moved
    }
}

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        incr plain
        puts "scan: not a scan flop: [$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "scan: $swapped flops swapped, $plain left without scan, $gates clock gates ($moved moved to scan_en)"

# =============================================================================
# Results
# =============================================================================

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
