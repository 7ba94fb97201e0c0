# =============================================================================
# patch.tcl : netlist patch of a routed database
# =============================================================================
# The patch comes from cone_patch.py, one Tcl list a line: cell, output,
# input, register, endpoint, port and remove. A signal is "new NAME", "pin
# INSTANCE PIN" or "port NAME".

# =============================================================================
# Signals
# =============================================================================

proc eco_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc eco_output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

# An input port's signal is taken behind its chain of port and hold buffers
proc eco_port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "eco: no port $name" }
    set net [$port getNet]
    while {[llength [$net getITerms]] == 1} {
        set load [lindex [$net getITerms] 0]
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

proc eco_signal {block signal} {
    switch -- [lindex $signal 0] {
        new  { return [eco_net $block [lindex $signal 1]] }
        port { return [eco_port_net $block [lindex $signal 1]] }
        pin {
            lassign $signal kind name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_${name}_$pin"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "eco: signal $signal not understood"
}

# =============================================================================
# Scan chains
# =============================================================================

# The load of a flop's output that carries the chain on: a scan input, a
# buffer in front of one (hold and port buffers) or the scan output port
proc eco_buffer_leads_on {net depth} {
    if {$depth > 20} { return 0 }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [eco_buffer_leads_on $out [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}

proc eco_scan_load {net} {
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { return $port }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [eco_buffer_leads_on $out 0]} { return $iterm }
    }
    error "eco: the chain stops at [$net getName]"
}

proc eco_move_load {load net} {
    $load disconnect
    $load connect $net
}

# A new flop goes into the chain behind its neighbour, ahead of the buffers
# that lead on, and takes the neighbour's clock leaf and scan enable.
proc eco_join_chain {block flop neighbour} {
    [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    set chain [[$neighbour findITerm QN] getNet]
    set qn [[$flop findITerm QN] getNet]
    if {$qn eq "NULL"} {
        set qn [odb::dbNet_create $block "[$flop getName]_qn"]
        [$flop findITerm QN] connect $qn
    }
    eco_move_load [eco_scan_load $chain] $qn
    [$flop findITerm SI] connect $chain
}

# A removed flop's successor takes its scan input
proc eco_leave_chain {flop} {
    set feed [[$flop findITerm SI] getNet]
    set qn [[$flop findITerm QN] getNet]
    if {$qn eq "NULL"} { error "eco: [$flop getName] has no output, so its chain cannot be closed" }
    eco_move_load [eco_scan_load $qn] $feed
}

# The clock gate or port at the root of a flop's clock, through the tree
proc eco_clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [eco_output_iterm $net]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : ""}]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc eco_nearest_flop {block x y root} {
    set best ""
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[string match eco_* [$inst getName]]} continue
        if {[eco_clock_root $inst] ne $root} continue
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no flop of the base is clocked from $root" }
    return $best
}

# =============================================================================
# Dead logic
# =============================================================================
# Gates whose outputs drive nothing but other dead gates are dead, back from
# the nets that the patch left. Registers, macros and the clock tree are
# never reached this way.

proc eco_dead {block nets} {
    set dead [dict create]
    set pending [lmap net $nets { $net getName }]
    while {[llength $pending] > 0} {
        set net [$block findNet [lindex $pending end]]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set driver [eco_output_iterm $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $dead [$inst getName]]} continue
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] || [$master isBlock]} continue

        # Every output of the gate must be free of live loads
        set live 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} continue
            if {![$iterm isOutputSignal]} {
                lappend inputs [$other getName]
                continue
            }
            if {[llength [$other getBTerms]] > 0} { set live 1 }
            foreach load [$other getITerms] {
                if {$load eq $iterm} continue
                if {![dict exists $dead [[$load getInst] getName]]} { set live 1 }
            }
        }
        if {$live} continue
        dict set dead [$inst getName] 1
        lappend pending {*}$inputs
    }
    return [lmap name [dict keys $dead] { $block findInst $name }]
}

# A new gate takes the place of a dead gate of the same function, no
# narrower, close to where it would go: the dead gate is rewired where it
# stands and takes the new gate's drive, rather than being removed while a
# new cell is placed.
proc eco_reuse {block added dead radius} {
    set free {}
    foreach inst $dead {
        dict lappend free [eco_family [[$inst getMaster] getName]] $inst
    }
    set kept {}
    set reused {}
    foreach inst $added {
        set family [eco_family [[$inst getMaster] getName]]
        set best ""
        set best_distance $radius
        set width [[$inst getMaster] getWidth]
        if {[dict exists $free $family]} {
            lassign [$inst getLocation] x y
            foreach candidate [dict get $free $family] {
                if {[[$candidate getMaster] getWidth] < $width} continue
                lassign [$candidate getLocation] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance <= $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            lappend kept $inst
            continue
        }
        dict set free $family [lsearch -all -inline -not -exact [dict get $free $family] $best]

        # The dead gate takes the new gate's drive, which fits in its place
        if {[$inst getMaster] ne [$best getMaster]} { $best swapMaster [$inst getMaster] }
        foreach iterm [$best getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { $iterm disconnect }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$best findITerm $pin] connect $net
        }
        lappend reused [list [$inst getName] [$best getName]]
        odb::dbInst_destroy $inst
    }
    set remaining {}
    dict for {family insts} $free { lappend remaining {*}$insts }
    return [list $kept $reused $remaining]
}

proc eco_family {master} {
    if {[regexp {^(.*?)x(p?\d+)(p\d+)?f?_ASAP7_75t_\w+$} $master -> family]} { return $family }
    return $master
}

# Removes dead gates and the nets that are left without a pin
proc eco_remove {block dead} {
    set removed {}
    set nets {}
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [[$iterm getNet] getName] }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# =============================================================================
# Application
# =============================================================================

proc eco_apply {block file} {
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle

    set added   {}
    set flops   {}
    set left    {}
    set endings 0
    foreach line $lines {
        set kind [lindex $line 0]
        switch -- $kind {
            cell - register {
                lassign $line kind name master_name root
                set master [[ord::get_db] findMaster $master_name]
                if {$kind eq "register"} {
                    if {![regexp {^DFF([HL])QNx(\d)_(.*)$} $master_name -> edge size suffix]} {
                        error "eco: no scan twin for $master_name"
                    }
                    set master [[ord::get_db] findMaster SDF${edge}x${size}_$suffix]
                }
                if {$master eq "NULL"} { error "eco: no master $master_name" }
                set inst [odb::dbInst_create $block $master $name]
                if {$kind eq "register"} { lappend flops [list $inst $root] }
                lappend added $inst
            }
            output {
                lassign $line kind name pin net
                [[$block findInst $name] findITerm $pin] connect [eco_net $block $net]
            }
            input {
                lassign $line kind name pin
                [[$block findInst $name] findITerm $pin] connect [eco_signal $block [lrange $line 3 end]]
            }
            endpoint {
                lassign $line kind name pin
                set inst [$block findInst $name]
                if {$inst eq "NULL"} { error "eco: no endpoint $name" }
                set iterm [$inst findITerm $pin]
                set old [$iterm getNet]
                set net [eco_signal $block [lrange $line 3 end]]
                if {$old ne "NULL"} {
                    $iterm disconnect
                    lappend left $old
                }
                $iterm connect $net
                incr endings
            }
            port {
                lassign $line kind name
                set net [eco_signal $block [lrange $line 2 end]]
                set port_net [[$block findBTerm $name] getNet]
                set driver [eco_output_iterm $port_net]
                if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    set iterm [[$driver getInst] findITerm A]
                    lappend left [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $net
                } else {
                    set port [$block findBTerm $name]
                    lappend left $port_net
                    $port disconnect
                    $port connect $net
                }
                incr endings
            }
            remove {
                set inst [$block findInst [lindex $line 1]]
                eco_leave_chain $inst
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
                        lappend left $net
                    }
                }
                odb::dbInst_destroy $inst
            }
            default { error "eco: patch line not understood: $line" }
        }
    }

    # Every output of a new cell gets a net, even where nothing reads it. The
    # kit's full adder forms SN from its own CON output, and the timer stops
    # with a segmentation fault on an adder whose CON is left unconnected.
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" || ![$iterm isOutputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
        }
    }
    return [list $added $flops $left $endings]
}

# =============================================================================
# Placement of new cells
# =============================================================================
# Each new cell starts at the mean of the pins it connects to, new cells
# moving with the rounds, so a chain of new gates spreads between its ends.
# Nets of more than a few pins are left out of the mean: a select that
# reaches every bit of a bus would draw its gates to the middle of the bank.

proc eco_place {block cells rounds {fanout 8}} {
    foreach inst $cells { $inst setPlacementStatus NONE }
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set points {}
            set wide {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                set here {}
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {$round == 0 && [$neighbour getPlacementStatus] eq "NONE"} continue
                    lappend here [$neighbour getLocation]
                }
                if {[llength [$net getITerms]] > $fanout} {
                    lappend wide {*}$here
                } else {
                    lappend points {*}$here
                }
            }
            if {[llength $points] == 0} { set points $wide }
            if {[llength $points] == 0} continue
            set sum_x 0
            set sum_y 0
            foreach point $points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "NONE"} { error "eco: [$inst getName] has no placed neighbour" }
    }
}
