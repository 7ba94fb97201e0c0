# =============================================================================
# load.tcl : session set-up shared by the stage scripts
# =============================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Stage hooks from the tool set-up, sourced where a stage names them
proc run_hook {name} {
    set dir [env_or HOOK_DIR ""]
    if {$dir ne "" && [file exists $dir/$name.tcl]} {
        puts "hook: $name"
        uplevel #0 [list source $dir/$name.tcl]
    }
}

set_thread_count [env_or THREADS 8]

# =============================================================================
# Corners
# =============================================================================

set corners [env_or CORNERS "slow fast"]
define_corners {*}$corners
foreach corner $corners {
    set variable [string toupper $corner]_LIB_FILES
    foreach lib $::env($variable) { read_liberty -corner $corner $lib }
    foreach lib [env_or MACRO_LIB_FILES ""] { read_liberty -corner $corner $lib }
}

# =============================================================================
# Design
# =============================================================================

if {[env_or IN_DB ""] ne ""} {
    read_db $::env(IN_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEFS)   { read_lef $lef }
    foreach lef [env_or MACRO_LEFS ""] { read_lef $lef }
    read_verilog $::env(IN_NETLIST)
    link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routing layers, once the tracks exist
proc set_layers {} {
    if {[env_or MIN_ROUTING_LAYER ""] eq ""} return
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
}
if {[env_or IN_DB ""] ne ""} { set_layers }
if {[env_or DONT_USE_CELLS ""] ne ""} { set_dont_use $::env(DONT_USE_CELLS) }
