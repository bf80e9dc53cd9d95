# QUERIES
# Names in the database escape their brackets; patterns here are regular expressions on the
# names without the escapes.
proc plain {name} {
    string map {\\ {}} $name
}

proc find_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp "^$pattern" [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# The net that NET buffers, through any number of buffers.
proc root_of {net} {
    while {[string match BUFx* [master_of [set driver [[driver_of $net] getInst]]]]} {
        set net [pin_net $driver A]
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Every net reached from NET through buffers and inverters, with its polarity against NET
# (1 the same, 0 inverted).
proc copies_of {net} {
    set seen [dict create $net 1]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set polarity [dict get $seen $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            switch -glob -- [master_of $inst] {
                BUFx* { set next_polarity $polarity }
                INVx* { set next_polarity [expr {!$polarity}] }
                default continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && ![dict exists $seen $out]} {
                dict set seen $out $next_polarity
                lappend queue $out
            }
        }
    }
    return $seen
}

# Whether NET reaches TARGET through at most DEPTH gates.
proc reaches {net target depth} {
    if {$net eq $target} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set out [[$iterm getInst] findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL" && [reaches [$out getNet] $target [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# SPARE CELLS
# A spare is unused while every input but the clock and scan pins is on its group's tie nets and
# its output drives nothing but the scan chain. A flop's output reaches the next scan input,
# through hold buffers on some links.
proc scan_only {net driver} {
    foreach other [$net getITerms] {
        if {$other eq $driver} continue
        set inst [$other getInst]
        if {[[$other getMTerm] getName] eq "SI"} continue
        if {![string match BUFx* [master_of $inst]]} {
            return 0
        }
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL" && ![scan_only [$out getNet] $out]} {
            return 0
        }
    }
    return 1
}

proc unused {inst group} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SE SI}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni [list ${group}_high ${group}_low]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![scan_only [$iterm getNet] $iterm]} {
            return 0
        }
    }
    return 1
}

# The unused group nearest CENTRE that has every cell of KINDS (role and cell suffix pairs), as a
# list of the group and a dictionary of its cells by role, or an empty list.
proc nearest_group {kinds centre {skip {}}} {
    set best {}
    foreach tie [$::block getInsts] {
        if {![regexp {^(spare_g\d+)_TIEHIx1_0$} [$tie getName] -> group]} continue
        if {$group in $skip} continue
        set cells [dict create]
        foreach {role kind} $kinds {
            set inst [$::block findInst ${group}_$kind]
            if {$inst eq "NULL" || ![unused $inst $group]} {
                set cells ""
                break
            }
            dict set cells $role $inst
        }
        if {$cells eq ""} continue
        set gap [distance [location $tie] $centre]
        if {$best eq "" || $gap < $best_gap} {
            set best [list $group $cells]
            set best_gap $gap
        }
    }
    if {$best ne ""} {
        puts [format "ECO spare group %s, %.1f um from the cone's cells" [lindex $best 0] [microns $best_gap]]
    }
    return $best
}

proc centre_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [location $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# RECONNECTION
# Spare cells, their tie nets and the revision cells are dont_touch, which also bars a change of
# their pins. The hold is lifted for the edit and put back by restore_holds.
set touched_nets {}
set reconnected 0
set held {}

proc release {object} {
    global held
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

proc reconnect {inst pin net} {
    global touched_nets reconnected
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        release $old
        lappend touched_nets $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        release $net
        $iterm connect $net
        lappend touched_nets $net
    }
    incr reconnected
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

proc restore_holds {} {
    global held
    foreach object [lsort -unique $held] {
        if {[string match *dbNet* $object] && [llength [$object getITerms]] == 0} continue
        $object setDoNotTouch 1
    }
}

# DESIGN REVISION
# Each bit's net moves to the tie cell of the new value, and the other cell of the pair takes
# the net that the moved one held, so every pair keeps one cell on the bit and one spare.
proc revision_cell {bit level} {
    find_inst "u_reg_file\\.u_revision\\.g_bit\\\[$bit\\\]\\.u_$level\$"
}

proc revision_value {} {
    set value 0
    for {set bit 0} {$bit < 4} {incr bit} {
        set net [[[revision_cell $bit high] findITerm H] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            set value [expr {$value | (1 << $bit)}]
        }
    }
    return $value
}

proc set_revision {revision} {
    set old_revision [revision_value]
    for {set bit 0} {$bit < 4} {incr bit} {
        set high [revision_cell $bit high]
        set low [revision_cell $bit low]
        set high_net [[$high findITerm H] getNet]
        set low_net [[$low findITerm L] getNet]
        if {(($revision >> $bit) & 1) == (($old_revision >> $bit) & 1)} continue
        release $high
        release $low
        reconnect $high H $low_net
        reconnect $low L $high_net
    }
    set new_revision [revision_value]
    puts "ECO revision $old_revision to $new_revision"
    if {$new_revision != $revision} {
        error "the tie cells read revision $new_revision, not $revision"
    }
}

# CELLS AND ROUTING
# Nothing may be added, moved, resized or removed. Every net that gained or lost a pin loses its
# wires and is routed again.
proc check_cells_unchanged {start_cells} {
    report_cell_changes $start_cells metal
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne
            [list [master_of $inst] {*}[$inst getLocation]]} {
            error "cell $name changed"
        }
    }
    if {[llength [$::block getInsts]] != [dict size $start_cells]} {
        error "the cell count changed"
    }
}

proc reroute_touched {} {
    global touched_nets reconnected
    set touched_nets [lsort -unique $touched_nets]
    set rerouted 0
    foreach net $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr rerouted
        }
    }
    puts "ECO pins reconnected $reconnected"
    puts "ECO nets rerouted $rerouted of [llength $touched_nets] touched"
    foreach net $touched_nets {
        puts "ECO net [$net getName] [llength [$net getITerms]] pins"
    }
}
