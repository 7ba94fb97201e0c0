# =============================================================================
# cts.tcl : clock tree of revision C, SRAMs behind their clock gates
# =============================================================================

# Every SRAM of revision C is clocked through a clock gate of its own, which
# the tree builder takes as a sink of the register tree. No SRAM clock pin is
# on the clock net itself, so the base's step that takes them off the net
# finds none.
set ::env(SRAM_MASTER) gated_sram_none

source [file join [file dirname [info script]] .. cts.tcl]

# =============================================================================
# SRAM clock gates
# =============================================================================
# An SRAM left on the clock net would keep revision B's clock power, and no
# other check sees it, so the stage fails unless every SRAM clock pin is
# driven by a clock gate, through buffers alone.

set ungated {}
set gated 0
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm clk] getNet]
    set found 0
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set found 1
            break
        }
        if {![string match BUF* $master]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$found} { incr gated } else { lappend ungated [$inst getName] }
}
if {[llength $ungated] > 0} {
    error "cts: SRAM clock pins not behind a clock gate: [join $ungated {, }]"
}
puts "cts: $gated SRAM clock pins behind their clock gates"
