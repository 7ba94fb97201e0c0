# =============================================================================
# lvs_netlist.tcl : netlist with decap cells for LVS
# =============================================================================

source [file join [file dirname [info script]] .. load.tcl]

# Plain fillers have no devices of their own; decap cells and taps stay
write_verilog -remove_cells $::env(PLAIN_FILL_CELLS) $::env(OUT_NETLIST)

set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} { incr decaps }
}
puts "lvs_netlist: $decaps decap cells"
