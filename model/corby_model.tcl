namespace eval corby {
    variable analyzer_counts {10 20}
    variable orders {}
    variable fail_reason {}
    variable open 0
    variable solutions {}
    variable dropped_count 0
    variable region
    array set region {}
}

# SHARED PROCEDURES

proc corby::popcount {value} {
    set count 0
    while {$value != 0} {
        set value [expr {$value & ($value - 1)}]
        incr count
    }
    return $count
}

proc corby::bits_of {value} {
    set bits {}
    for {set b 0} {$value != 0} {incr b} {
        if {$value & 1} {
            lappend bits $b
        }
        set value [expr {$value >> 1}]
    }
    return $bits
}

proc corby::make_orders {} {
    set orders {}
    for {set code 0} {$code < 64} {incr code} {
        if {[popcount $code] != 3} {
            continue
        }
        set order {}
        for {set step 5} {$step >= 0} {incr step -1} {
            lappend order [expr {($code >> $step) & 1 ? "C" : "R"}]
        }
        lappend orders $order
    }
    return $orders
}
set corby::orders [corby::make_orders]

# RECORD FORMAT

proc corby::encode {kind tag row group map {first 0} {high 0}} {
    return [expr {($high << 90) | ($first << 89) | ($kind << 87) | ($tag << 79) |
                  ($row << 68) | ($group << 64) | $map}]
}

proc corby::decode {record} {
    return [dict create \
        map   [expr {$record & 0xFFFFFFFFFFFFFFFF}] \
        group [expr {($record >> 64) & 0xF}] \
        row   [expr {($record >> 68) & 0x7FF}] \
        tag   [expr {($record >> 79) & 0xFF}] \
        kind  [expr {($record >> 87) & 0x3}] \
        first [expr {($record >> 89) & 1}] \
        high  [expr {($record >> 90) & 0x3F}]]
}

proc corby::malformed {fields} {
    dict with fields {}
    if {$high != 0} {
        return 1
    }
    switch $kind {
        0 {
            return [expr {$map == 0}]
        }
        1 {
            return [expr {$row > 2 || $map == 0}]
        }
        2 {
            return [expr {$group != 0 || ($map >> 4) != 0 || ($map & 7) == 0 ||
                          (($map & 8) != 0 && $row > 2)}]
        }
        3 {
            return [expr {$map != 0 || $group != 0 || $row != 0}]
        }
    }
}

# REGION STATE

proc corby::reset {} {
    variable open 0
    variable solutions {}
    variable dropped_count 0
}

proc corby::open_region {tag first} {
    variable region
    variable open
    array unset region
    array set region [list \
        tag $tag dropped [expr {!$first}] overflow 0 unrepairable 0 \
        words {} mrcols {} \
        spare_bits {0 0 0} row_unusable {0 0 0} \
        spare_rows {{} {} {}} col_unusable {0 0 0} \
        scl {} crossing 0]
    set open 1
}

proc corby::close_region {} {
    variable open
    variable solutions
    lappend solutions [analyze]
    set open 0
}

proc corby::is_mrcol {column} {
    variable region
    return [expr {[lsearch -exact $region(mrcols) $column] >= 0}]
}

# CAPTURE

proc corby::capture {record} {
    variable open
    variable region
    variable dropped_count
    set fields [decode $record]

    # region rules
    set tag [dict get $fields tag]
    set first [dict get $fields first]
    if {$open && ($tag != $region(tag) || $first)} {
        close_region
    }
    if {!$open} {
        open_region $tag $first
    }

    # A malformed region end is dropped like any other bad record and leaves the region open.
    if {[malformed $fields]} {
        incr dropped_count
        set region(dropped) 1
        return
    }

    dict with fields {}
    switch $kind {
        0 {
            capture_main $row $group $map
        }
        1 {
            capture_spare_row $row $group $map
        }
        2 {
            if {$map & 8} {
                set region(crossing) [expr {$region(crossing) | (($map & 7) << (3 * $row))}]
            } else {
                capture_spare_column $row [expr {$map & 7}]
            }
        }
        3 {
            close_region
        }
    }
}

proc corby::capture_main {row group map} {
    variable region
    set key cam,$row,$group
    set hit [info exists region($key)]
    if {$hit} {
        set slot $region($key)
        set old [lindex $region(words) $slot 2]
    } else {
        set old 0
    }

    # column counts
    set added [expr {$map & ~$old}]
    set fresh {}
    foreach b [bits_of $added] {
        set column [expr {$group * 64 + $b}]
        if {[is_mrcol $column]} {
            continue
        }
        set count [expr {[info exists region(count,$column)] ? $region(count,$column) : 0}]
        if {$count == 3} {
            lappend fresh $column
        } else {
            set region(count,$column) [expr {$count + 1}]
        }
    }
    if {[llength $region(mrcols)] + [llength $fresh] > 3} {
        set region(unrepairable) 1
    } else {
        lappend region(mrcols) {*}$fresh
    }

    # merge or store
    if {$hit} {
        set merged [expr {$old | $map}]
        lset region(words) $slot [list $row $group $merged [expr {[popcount $merged] > 3}]]
        return
    }
    set outside $map
    foreach column $region(mrcols) {
        if {$column / 64 == $group} {
            set outside [expr {$outside & ~(1 << ($column % 64))}]
        }
    }
    if {$outside == 0} {
        return
    }
    if {[llength $region(words)] == 256} {
        set region(overflow) 1
        return
    }
    set region($key) [llength $region(words)]
    lappend region(words) [list $row $group $map [expr {[popcount $map] > 3}]]
}

proc corby::capture_spare_row {spare group map} {
    variable region
    set entry [expr {16 * $spare + $group}]
    set old [expr {[info exists region(rf,$entry)] ? $region(rf,$entry) : 0}]
    set region(rf,$entry) [expr {$old | $map}]
    set bits [expr {[lindex $region(spare_bits) $spare] + [popcount [expr {$map & ~$old}]]}]
    lset region(spare_bits) $spare $bits
    if {$bits > 3} {
        lset region(row_unusable) $spare 1
    }
}

proc corby::capture_spare_column {row mask} {
    variable region
    set new 0
    foreach j [bits_of $mask] {
        set rows [lindex $region(spare_rows) $j]
        if {[lsearch -exact $rows $row] >= 0} {
            continue
        }
        if {[lindex $region(col_unusable) $j] || [llength $rows] == 3} {
            lset region(col_unusable) $j 1
        } else {
            lset region(spare_rows) $j [linsert $rows end $row]
            set new [expr {$new | (1 << $j)}]
        }
    }
    if {$new != 0} {
        lappend region(scl) [list $new $row]
    }
}

# ANALYSIS

proc corby::gather {} {
    variable region
    set ucols {}
    for {set k 0} {$k < 3} {incr k} {
        if {[lindex $region(row_unusable) $k]} {
            continue
        }
        for {set g 0} {$g < 16} {incr g} {
            set entry [expr {16 * $k + $g}]
            if {![info exists region(rf,$entry)]} {
                continue
            }
            foreach b [bits_of $region(rf,$entry)] {
                set ucols [merge_unlisted $ucols [expr {$g * 64 + $b}] $k]
            }
        }
    }
    set urows {}
    foreach item $region(scl) {
        lassign $item mask row
        foreach j [bits_of $mask] {
            if {![lindex $region(col_unusable) $j]} {
                set urows [merge_unlisted $urows $row $j]
            }
        }
    }
    return [list $urows $ucols]
}

proc corby::merge_unlisted {list line spare} {
    set index [lsearch -exact -index 0 $list $line]
    if {$index < 0} {
        lappend list [list $line [expr {1 << $spare}]]
    } else {
        lset list $index 1 [expr {[lindex $list $index 1] | (1 << $spare)}]
    }
    return $list
}

proc corby::allowed {subset} {
    variable region
    set spare_rows [expr {$subset & 7}]
    set spare_cols [expr {$subset >> 3}]
    for {set k 0} {$k < 3} {incr k} {
        if {!($spare_rows >> $k & 1)} {
            continue
        }
        if {[lindex $region(row_unusable) $k]} {
            return 0
        }
        if {($region(crossing) >> (3 * $k)) & $spare_cols} {
            return 0
        }
    }
    foreach j {0 1 2} {
        if {($spare_cols >> $j & 1) && [lindex $region(col_unusable) $j]} {
            return 0
        }
    }
    return 1
}

# A failed pass leaves its cause in fail_reason: rows, mr_rows, steps or columns_N (N columns needed).
# A pass without a valid subset leaves subsets.
proc corby::pass_one {order} {
    variable region
    variable fail_reason {}
    set rows {}
    set cols $region(mrcols)
    set steps 0
    foreach word $region(words) {
        lassign $word row group map mr
        if {[lsearch -exact $rows $row] >= 0} {
            continue
        }
        set uncovered $map
        foreach column $cols {
            if {$column / 64 == $group} {
                set uncovered [expr {$uncovered & ~(1 << ($column % 64))}]
            }
        }
        if {$uncovered == 0} {
            continue
        }
        if {$mr} {
            set step R
        } elseif {$steps == 6} {
            set fail_reason steps
            return {}
        } else {
            set step [lindex $order $steps]
            incr steps
        }
        if {$step eq "R"} {
            if {[llength $rows] == 3} {
                set fail_reason [expr {$mr ? "mr_rows" : "rows"}]
                return {}
            }
            lappend rows $row
        } else {
            if {[llength $cols] + [popcount $uncovered] > 3} {
                set fail_reason columns_[popcount $uncovered]
                return {}
            }
            foreach b [bits_of $uncovered] {
                lappend cols [expr {$group * 64 + $b}]
            }
        }
    }
    return [list $rows $cols]
}

# Returns {cost subset rows cols} of the analyzer's best subset, or {} if it is unsuccessful.
proc corby::run_analyzer {order urows ucols} {
    set lines [pass_one $order]
    if {$lines eq ""} {
        return {}
    }
    lassign $lines rows cols

    # fault replay
    set extra_rows {}
    foreach item $urows {
        lappend extra_rows [expr {[lsearch -exact $rows [lindex $item 0]] < 0}]
    }
    set extra_cols {}
    foreach item $ucols {
        lappend extra_cols [expr {[lsearch -exact $cols [lindex $item 0]] < 0}]
    }

    # subset evaluation
    set best {}
    for {set subset 0} {$subset < 64} {incr subset} {
        if {![allowed $subset]} {
            continue
        }
        set spare_rows [expr {$subset & 7}]
        set spare_cols [expr {$subset >> 3}]
        set need_rows $rows
        foreach item $urows uncovered $extra_rows {
            if {$uncovered && ([lindex $item 1] & $spare_cols)} {
                lappend need_rows [lindex $item 0]
            }
        }
        set need_cols $cols
        foreach item $ucols uncovered $extra_cols {
            if {$uncovered && ([lindex $item 1] & $spare_rows)} {
                lappend need_cols [lindex $item 0]
            }
        }
        if {[llength $need_rows] != [popcount $spare_rows] ||
            [llength $need_cols] != [popcount $spare_cols]} {
            continue
        }
        set cost [expr {[llength $need_rows] + [llength $need_cols]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $subset $need_rows $need_cols]
        }
    }
    if {$best eq ""} {
        set corby::fail_reason subsets
    }
    return $best
}

proc corby::select {analyzers urows ucols} {
    variable orders
    set rounds [expr {(20 + $analyzers - 1) / $analyzers}]
    set best {}
    for {set round 0} {$round < $rounds} {incr round} {
        for {set i 0} {$i < $analyzers} {incr i} {
            set index [expr {$round * $analyzers + $i}]
            if {$index >= 20} {
                continue
            }
            set result [run_analyzer [lindex $orders $index] $urows $ucols]
            if {$result ne "" && ($best eq "" || [lindex $result 0] < [lindex $best 0])} {
                set best $result
            }
        }
    }
    return $best
}

proc corby::analyze {} {
    variable region
    variable analyzer_counts
    set head [expr {($region(dropped) << 2) | ($region(tag) << 3)}]
    if {$region(unrepairable)} {
        return [expr {$head | 1}]
    }
    if {$region(overflow)} {
        return [expr {$head | 2}]
    }
    lassign [gather] urows ucols

    # Every legal analyzer count must give the same solution.
    set solution {}
    foreach analyzers $analyzer_counts {
        set best [select $analyzers $urows $ucols]
        if {$best eq ""} {
            set value [expr {$head | 1}]
        } else {
            set value [expr {$head | [encode_repair {*}[lrange $best 1 3]]}]
        }
        if {$solution ne "" && $value != $solution} {
            error "solution depends on ANALYZERS for tag $region(tag)"
        }
        set solution $value
    }
    return $solution
}

proc corby::encode_repair {subset rows cols} {
    set value 0
    set spare_rows [expr {$subset & 7}]
    set spare_cols [expr {$subset >> 3}]
    foreach k [bits_of $spare_rows] row $rows {
        set value [expr {$value | (1 << (11 + $k)) | ($row << (14 + 11 * $k))}]
    }
    foreach j [bits_of $spare_cols] column $cols {
        set value [expr {$value | (1 << (47 + $j)) | ($column << (50 + 10 * $j))}]
    }
    return $value
}

# SOLUTION FIELDS

proc corby::solution_fields {solution} {
    set rows {}
    set cols {}
    for {set k 0} {$k < 3} {incr k} {
        if {($solution >> (11 + $k)) & 1} {
            lappend rows $k [expr {($solution >> (14 + 11 * $k)) & 0x7FF}]
        }
    }
    for {set j 0} {$j < 3} {incr j} {
        if {($solution >> (47 + $j)) & 1} {
            set column [expr {($solution >> (50 + 10 * $j)) & 0x3FF}]
            lappend cols $j [list [expr {$column / 64}] [expr {$column % 64}]]
        }
    }
    return [dict create status [expr {$solution & 3}] dropped [expr {($solution >> 2) & 1}] \
        tag [expr {($solution >> 3) & 0xFF}] rows $rows cols $cols]
}

proc corby::spares {solution} {
    return [popcount [expr {(($solution >> 11) & 7) | ((($solution >> 47) & 7) << 3)}]]
}

proc corby::run_records {records} {
    variable solutions
    reset
    foreach record $records {
        capture $record
    }
    return $solutions
}

proc corby::hex_record {record} {
    return [format %024llx $record]
}

proc corby::hex_solution {solution} {
    return [format %020llx $solution]
}

# SELF TEST

proc corby::check {name expected actual} {
    variable passed
    variable failed
    if {$expected eq $actual} {
        incr passed
    } else {
        incr failed
        puts "FAIL $name: expected {$expected}, got {$actual}"
    }
}

proc corby::selftest {} {
    variable passed 0
    variable failed 0
    variable orders
    variable dropped_count

    # order table
    check "order count" 20 [llength $orders]
    check "order 0" {R R R C C C} [lindex $orders 0]
    check "order 1" {R R C R C C} [lindex $orders 1]
    check "order 19" {C C C R R R} [lindex $orders 19]

    # record format
    set record [encode 2 0xA5 700 0 2 1]
    check "decode row" 700 [dict get [decode $record] row]
    check "decode tag" 165 [dict get [decode $record] tag]
    check "record hex" 000000000000000000000000 [hex_record [encode 0 0 0 0 0]]
    check "malformed high bits" 1 [malformed [decode [encode 0 1 5 0 1 1 1]]]
    check "malformed spare column group" 1 [malformed [decode [encode 2 1 5 3 1]]]
    check "well-formed crossing" 0 [malformed [decode [encode 2 1 2 0 0xF]]]

    # lone region end
    set solutions [run_records [list [encode 3 7 0 0 0 1]]]
    check "empty region" 0x38 [format 0x%x [lindex $solutions 0]]
    set solutions [run_records [list [encode 3 7 0 0 0]]]
    check "end without mark" 0x3c [format 0x%x [lindex $solutions 0]]

    # one bit takes spare row 0
    set solutions [run_records [list [encode 0 1 33 4 0x10 1] [encode 3 1 0 0 0]]]
    set fields [solution_fields [lindex $solutions 0]]
    check "single bit rows" {0 33} [dict get $fields rows]
    check "single bit cols" {} [dict get $fields cols]

    # Spare row 1 and spare column 0 come first, because subset 10 is tried before subset 17.
    set records [list [encode 2 3 0 0 0x9 1] [encode 0 3 100 2 0xF]]
    foreach row {1 2 3 4} {
        lappend records [encode 0 3 $row 5 [expr {1 << 17}]]
    }
    lappend records [encode 3 3 0 0 0]
    set fields [solution_fields [lindex [run_records $records] 0]]
    check "crossing rows" {1 100} [dict get $fields rows]
    check "crossing cols" {0 {5 17}} [dict get $fields cols]

    # malformed record dropped
    set solutions [run_records [list [encode 0 9 12 0 0 1] [encode 0 9 12 1 1] [encode 3 9 0 0 0]]]
    check "malformed flag" 1 [dict get [solution_fields [lindex $solutions 0]] dropped]
    check "malformed count" 1 $dropped_count

    # fourth must-repair column
    set records [list [encode 3 4 0 0 0 1]]
    foreach row {0 1 2 3} {
        lappend records [encode 0 4 $row 0 0xF]
    }
    lappend records [encode 3 4 0 0 0]
    check "four columns" 1 [dict get [solution_fields [lindex [run_records $records] 1]] status]

    # seven scattered bits
    set records {}
    foreach row {10 20 30 40 50 60 70} b {1 2 3 4 5 6 7} {
        lappend records [encode 0 5 $row 1 [expr {1 << $b}] [expr {$row == 10}]]
    }
    lappend records [encode 3 5 0 0 0]
    check "seven bits" 1 [dict get [solution_fields [lindex [run_records $records] 0]] status]

    puts "$passed passed, $failed failed"
    return [expr {$failed == 0}]
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    if {[lindex $argv 0] eq "--selftest"} {
        exit [expr {![corby::selftest]}]
    }
    puts stderr "usage: tclsh model/corby_model.tcl --selftest"
    exit 2
}
