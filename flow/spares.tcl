source flow/settings.tcl
source flow/common.tcl

open_stage 6_scan_swap
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {[microns [[$block getDieArea] xMax]] / 2.0}]

# TRIAL PLACEMENT
# A placement without timing shows where the units whose function is likeliest to change will
# lie. Only their registers keep RTL names, so each unit is read from its flops. The cells are
# then unplaced again, and the real placement starts round the fixed spares.
global_placement -skip_io -density $place_density

set hot_targets {}
foreach {prefix groups} $spare_hot_units {
    set points {}
    foreach inst [$block getInsts] {
        if {[string match "${prefix}.*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend points [centre_of $inst]
        }
    }
    if {[llength $points] < $groups} {
        error "unit $prefix has [llength $points] flops for $groups spare groups"
    }

    # The flops are cut along the unit's longer side into as many slices as it gets groups,
    # and each group goes to the centre of its slice.
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set count [llength $sorted]
    for {set slice 0} {$slice < $groups} {incr slice} {
        set members [lrange $sorted [expr {$slice * $count / $groups}] [expr {($slice + 1) * $count / $groups - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 0 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 1 }]] / [llength $members]}]
        lappend hot_targets [list $x $y $prefix]
        puts [format "SPARES unit %-12s slice %d of %d at %7.2f %7.2f (%d flops)" $prefix $slice $groups $x $y [llength $members]]
    }
}

# REGISTER PORT GROUP
# With spare_reg_group set, one more group of that mix stands at the reg_clk flops, so that a change
# on the register port's own side can be made in metal too. The reg_clk flops are found by their
# clock, traced back from each flop's CLK through buffers, inverters and clock gates to a port, as
# the scan stitch does. The group's target is the reg_clk flop nearest their centroid, which keeps
# it on a flop of the domain however the flops are spread. Without the setting nothing here runs.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set gate [$driver getInst]
        set input [expr {[$gate findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
    return ""
}

set reg_target {}
if {[info exists spare_reg_group] && [llength $spare_reg_group] > 0} {
    set reg_flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [clock_port $inst] eq "reg_clk"} {
            lappend reg_flops [concat [centre_of $inst] [list [$inst getName]]]
        }
    }
    if {[llength $reg_flops] == 0} {
        error "no flop is clocked by reg_clk, so the reg_clk spare group has no target"
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap flop $reg_flops { lindex $flop 0 }]] / [llength $reg_flops]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap flop $reg_flops { lindex $flop 1 }]] / [llength $reg_flops]}]
    set nearest_flop {}
    foreach flop $reg_flops {
        lassign $flop x y name
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$nearest_flop eq "" || $distance < [lindex $nearest_flop 3]} {
            set nearest_flop [list $x $y $name $distance]
        }
    }
    lassign $nearest_flop x y name
    set reg_target [list $x $y reg_clk]
    puts [format "SPARES reg_clk %d flops, centroid %7.2f %7.2f, nearest flop %s at %7.2f %7.2f" \
        [llength $reg_flops] $cx $cy $name $x $y]
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}

# GRID
# One group every spare_pitch in both directions over the core, less the northeast quarter. With
# spare_lines given, the pitch divides the half side into that many, so that the lines stand half a
# pitch from the middle and from the far edges.
set targets {}
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
if {$spare_lines ne ""} {
    set spare_pitch [expr {($middle - $x0) / $spare_lines}]
}
puts [format "SPARES grid pitch %.3f um" $spare_pitch]
for {set y [expr {$y0 + $spare_pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$x0 + $spare_pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $spare_pitch}]} {
        if {$x > $middle && $y > $middle} continue
        lappend targets [list $x $y grid]
    }
}
set targets [concat $targets $hot_targets]
if {$reg_target ne ""} {
    lappend targets $reg_target
}

# FREE SITES
# Each row's taken stretches, from the taps already placed. A spare keeps spare_macro_clearance
# from every macro, which also keeps it out of the channels between a bank's RAMs, where the
# collars and capture flops crowd the routing.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        [$row getOrient] [microns [$row getSpacing]] $row]
}
set rows [lsort -real -index 1 $rows]
set row_count [llength $rows]

# Row pieces at one height share their list, since cut rows can overlap.
set taken [dict create]
foreach row $rows {
    dict set taken [lindex $row 1] {}
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set cell [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes $cell
        continue
    }
    dict for {height stretches} $taken {
        if {[lindex $cell 1] < $height + $row_height - 0.001 && [lindex $cell 3] > $height + 0.001} {
            dict set taken $height [lsort -real -index 0 [concat $stretches [list [list [lindex $cell 0] [lindex $cell 2]]]]]
        }
    }
}

# Each macro, grown by the clearance, is a taken stretch of every row height it covers.
foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    dict for {height stretches} $taken {
        if {$height < $my1 + $spare_macro_clearance && $height + $row_height > $my0 - $spare_macro_clearance} {
            dict set taken $height [lsort -real -index 0 [concat $stretches \
                [list [list [expr {$mx0 - $spare_macro_clearance}] [expr {$mx1 + $spare_macro_clearance}]]]]]
        }
    }
}

# The free position in row INDEX nearest to x for a cell WIDTH wide, on the row's sites, or {}.
proc free_position {index x width} {
    lassign [lindex $::rows $index] rx0 ry0 rx1 ry1 orient site
    set best {}
    set start $rx0
    set stretches [lsort -real -index 0 [concat [dict get $::taken $ry0] [list [list $rx0 $rx0] [list $rx1 $rx1]]]]
    foreach stretch $stretches {
        lassign $stretch taken_start taken_end
        set end [expr {min($taken_start, $rx1)}]
        if {$end - $start >= $width - 0.0001} {
            set left [expr {min(max($x - $width / 2.0, $start), $end - $width)}]
            set left [expr {$rx0 + ceil(($left - $rx0) / $site - 0.0001) * $site}]
            if {$left + $width > $end + 0.0001} {
                set left [expr {$left - $site}]
            }
            if {$left >= $start - 0.0001} {
                set distance [expr {abs($left + $width / 2.0 - $x)}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $left $distance]
                }
            }
        }
        set start [expr {max($start, $taken_end)}]
    }
    return $best
}

# The nearest free place to a target over every row, by Manhattan distance.
proc nearest_place {x y width} {
    set best {}
    for {set index 0} {$index < $::row_count} {incr index} {
        lassign [lindex $::rows $index] rx0 ry0 rx1 ry1
        set row_distance [expr {abs(($ry0 + $ry1) / 2.0 - $y)}]
        if {$best ne "" && $row_distance >= [lindex $best 2]} continue
        set found [free_position $index $x $width]
        if {$found eq ""} continue
        set distance [expr {$row_distance + [lindex $found 1]}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $index [lindex $found 0] $distance]
        }
    }
    if {$best eq ""} {
        error "no free site for a spare near $x $y"
    }
    return $best
}

# GROUPS
# Each group has its own tie cells, and every spare input of the group is tied to one of them.
# Flops take core_clk and scan_en now and are stitched into the chains with the rest, so that a
# flop taken into use adds no clock sink and leaves the chains as they are. The reg_clk group takes
# its own mix, and its flops take reg_clk, so that the scan stitch puts them with the other reg_clk
# flops at the head of chain 0, ahead of the lockup latch.
set db [ord::get_db]
set clock_nets [dict create grid [$block findNet core_clk] reg_clk [$block findNet reg_clk]]
set scan_net [$block findNet scan_en]
set counts {}
set group 0
foreach target $targets {
    lassign $target target_x target_y origin
    set name [format "spare_g%02d" $group]
    if {$origin eq "reg_clk"} {
        set mix $spare_reg_group
        set clock_net [dict get $clock_nets reg_clk]
    } else {
        set mix $spare_group
        set clock_net [dict get $clock_nets grid]
    }
    if {$clock_net eq "NULL"} {
        error "no clock net for the $origin spare group"
    }
    set tie_nets [dict create \
        high [odb::dbNet_create $block ${name}_high] \
        low [odb::dbNet_create $block ${name}_low]]
    set cells {}
    foreach {master count tie} $mix {
        set kind [string map {_ASAP7_75t_R "" _ASAP7_75t_L "" _ASAP7_75t_SL ""} $master]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $master ${name}_${kind}_$index $tie]
        }
    }
    foreach cell $cells {
        lassign $cell master_name inst_name tie
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        set width [microns [$master getWidth]]
        lassign [nearest_place $target_x $target_y $width] index left
        lassign [lindex $rows $index] rx0 ry0 rx1 ry1 orient
        $inst setOrient $orient
        $inst setLocation [dbu $left] [dbu $ry0]
        $inst setPlacementStatus FIRM
        dict set taken $ry0 [lsort -real -index 0 [concat [dict get $taken $ry0] [list [list $left [expr {$left + $width}]]]]]

        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set iterm [$inst findITerm $pin]
            switch -- [$mterm getIoType] {
                OUTPUT {
                    if {$master_name eq "TIEHIx1_ASAP7_75t_R"} {
                        $iterm connect [dict get $tie_nets high]
                    } elseif {$master_name eq "TIELOx1_ASAP7_75t_R"} {
                        $iterm connect [dict get $tie_nets low]
                    }
                }
                INPUT {
                    switch -- $pin {
                        CLK { $iterm connect $clock_net }
                        SE  { $iterm connect $scan_net }
                        SI  {}
                        default { $iterm connect [dict get $tie_nets $tie] }
                    }
                }
            }
        }

        # Repairs, resizing and buffer removal pass over the gates and ties. A flop held so
        # would stop the tree builder, so flops are left free and checked by name afterwards.
        if {![string match SDFH* $master_name]} {
            $inst setDoNotTouch 1
        }
        dict incr counts [lindex [split $inst_name _] 2]
    }
    dict for {tie net} $tie_nets {
        $net setDoNotTouch 1
    }
    puts [format "SPARES %s %-12s target %7.2f %7.2f, %d cells" $name $origin $target_x $target_y [llength $cells]]
    if {$origin eq "reg_clk"} {
        puts "SPARES $name is the reg_clk group: its flops are clocked by reg_clk and head chain 0"
    }
    incr group
}

# REVISION CELLS
# The design revision's tie pairs are held like the spares, the unused cell of each pair too.
set revision_cells 0
foreach inst [$block getInsts] {
    if {[string match *u_revision.* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        incr revision_cells
    }
}
if {$revision_cells != 8} {
    error "$revision_cells revision cells, not 8"
}

# With revision_place naming a hot unit, the eight cells stand together at that unit's first
# group, so that a change of revision needs only a short wire from either cell of a pair. Left to
# the placer, the unused cells drift to the core's edge.
if {[info exists revision_place] && $revision_place ne ""} {
    set target [lsearch -inline -index 2 $hot_targets $revision_place]
    if {$target eq ""} {
        error "no spare target of unit $revision_place for the revision cells"
    }
    foreach inst [$block getInsts] {
        if {![string match *u_revision.* [$inst getName]]} continue
        set width [microns [[$inst getMaster] getWidth]]
        lassign [nearest_place [lindex $target 0] [lindex $target 1] $width] index left
        lassign [lindex $rows $index] rx0 ry0 rx1 ry1 orient
        $inst setOrient $orient
        $inst setLocation [dbu $left] [dbu $ry0]
        $inst setPlacementStatus FIRM
        dict set taken $ry0 [lsort -real -index 0 [concat [dict get $taken $ry0] [list [list $left [expr {$left + $width}]]]]]
        puts [format "SPARES revision cell %s at %7.2f %7.2f" [$inst getName] $left $ry0]
    }
}

global_connect
dict for {kind count} $counts {
    puts [format "SPARES kind %-10s %4d" $kind $count]
}
puts "SPARES $group groups, [tcl::mathop::+ {*}[dict values $counts]] cells"

save_stage 6_spares
