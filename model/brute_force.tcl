source [file join [file dirname [info script]] corby_model.tcl]

namespace eval brute {}

# RAW FAILS OF ONE REGION

# Collects the fails of one well-formed region from its records: main cells as {row column},
# the failing columns of each spare row, the failing DUT rows of each spare column and the crossings.
proc brute::raw_fails {records} {
    set cells {}
    set row_faults {{} {} {}}
    set col_faults {{} {} {}}
    set crossing 0
    foreach record $records {
        set fields [corby::decode $record]
        dict with fields {}
        switch $kind {
            0 {
                foreach b [corby::bits_of $map] {
                    lappend cells [list $row [expr {$group * 64 + $b}]]
                }
            }
            1 {
                foreach b [corby::bits_of $map] {
                    lset row_faults $row [concat [lindex $row_faults $row] [expr {$group * 64 + $b}]]
                }
            }
            2 {
                if {$map & 8} {
                    set crossing [expr {$crossing | (($map & 7) << (3 * $row))}]
                } else {
                    foreach j [corby::bits_of [expr {$map & 7}]] {
                        lset col_faults $j [concat [lindex $col_faults $j] $row]
                    }
                }
            }
        }
    }
    set row_faults [lmap list $row_faults {lsort -unique -integer $list}]
    set col_faults [lmap list $col_faults {lsort -unique -integer $list}]
    return [list [lsort -unique $cells] $row_faults $col_faults $crossing]
}

# OPTIMUM

proc brute::coverable {cells rows cols} {
    if {[llength $cells] == 0} {
        return 1
    }
    lassign [lindex $cells 0] row column
    if {$rows > 0} {
        set rest [lsearch -all -inline -not -index 0 -exact $cells $row]
        if {[coverable $rest [expr {$rows - 1}] $cols]} {
            return 1
        }
    }
    if {$cols > 0} {
        set rest [lsearch -all -inline -not -index 1 -exact $cells $column]
        if {[coverable $rest $rows [expr {$cols - 1}]]} {
            return 1
        }
    }
    return 0
}

proc brute::without {cells index values} {
    foreach value $values {
        set cells [lsearch -all -inline -not -index $index -exact $cells $value]
    }
    return $cells
}

# Least number of spares over every set of physical spares, or -1.
proc brute::optimum {cells row_faults col_faults crossing} {
    set best -1
    for {set subset 0} {$subset < 64} {incr subset} {
        set spare_rows [expr {$subset & 7}]
        set spare_cols [expr {$subset >> 3}]
        set cost [corby::popcount $subset]
        if {$best >= 0 && $cost >= $best} {
            continue
        }
        set blocked 0
        foreach k [corby::bits_of $spare_rows] {
            if {($crossing >> (3 * $k)) & $spare_cols} {
                set blocked 1
            }
        }
        if {$blocked} {
            continue
        }
        set need_rows {}
        foreach j [corby::bits_of $spare_cols] {
            lappend need_rows {*}[lindex $col_faults $j]
        }
        set need_cols {}
        foreach k [corby::bits_of $spare_rows] {
            lappend need_cols {*}[lindex $row_faults $k]
        }
        set need_rows [lsort -unique -integer $need_rows]
        set need_cols [lsort -unique -integer $need_cols]
        set free_rows [expr {[corby::popcount $spare_rows] - [llength $need_rows]}]
        set free_cols [expr {[corby::popcount $spare_cols] - [llength $need_cols]}]
        if {$free_rows < 0 || $free_cols < 0} {
            continue
        }
        set rest [without [without $cells 0 $need_rows] 1 $need_cols]
        if {[coverable $rest $free_rows $free_cols]} {
            set best $cost
        }
    }
    return $best
}

# Checks that a repaired solution really repairs the region.
proc brute::repairs {solution cells row_faults col_faults crossing} {
    set fields [corby::solution_fields $solution]
    set rows {}
    set cols {}
    set spare_rows 0
    set spare_cols 0
    foreach {k row} [dict get $fields rows] {
        lappend rows $row
        set spare_rows [expr {$spare_rows | (1 << $k)}]
    }
    foreach {j column} [dict get $fields cols] {
        lassign $column group b
        lappend cols [expr {$group * 64 + $b}]
        set spare_cols [expr {$spare_cols | (1 << $j)}]
    }
    if {[llength [lsort -unique $rows]] != [llength $rows] || [llength [lsort -unique $cols]] != [llength $cols]} {
        return 0
    }
    foreach k [corby::bits_of $spare_rows] {
        if {($crossing >> (3 * $k)) & $spare_cols} {
            return 0
        }
        foreach column [lindex $row_faults $k] {
            if {[lsearch -exact $cols $column] < 0} {
                return 0
            }
        }
    }
    foreach j [corby::bits_of $spare_cols] {
        foreach row [lindex $col_faults $j] {
            if {[lsearch -exact $rows $row] < 0} {
                return 0
            }
        }
    }
    foreach cell $cells {
        lassign $cell row column
        if {[lsearch -exact $rows $row] < 0 && [lsearch -exact $cols $column] < 0} {
            return 0
        }
    }
    return 1
}

# SEARCH

# Small regions on a few rows and columns, so that the lines compete for the spares.
proc brute::random_region {tag} {
    set row_pool [expr {3 + int(rand() * 12)}]
    set bit_pool [expr {3 + int(rand() * 6)}]
    set groups [expr {1 + int(rand() * 3)}]
    set records {}
    set first 1
    for {set i [expr {int(rand() * 16)}]} {$i >= 0} {incr i -1} {
        set map 0
        for {set n [expr {1 + int(rand() * 4)}]} {$n > 0} {incr n -1} {
            set map [expr {$map | (1 << int(rand() * $bit_pool))}]
        }
        lappend records [corby::encode 0 $tag [expr {int(rand() * $row_pool)}] [expr {int(rand() * $groups)}] $map $first]
        set first 0
    }
    for {set k 0} {$k < 3} {incr k} {
        if {rand() < 0.4} {
            set map [expr {1 << int(rand() * $bit_pool)}]
            if {rand() < 0.3} {
                set map [expr {$map | (1 << int(rand() * $bit_pool))}]
            }
            lappend records [corby::encode 1 $tag $k [expr {int(rand() * $groups)}] $map]
        }
    }
    for {set n [expr {int(rand() * 4)}]} {$n > 0} {incr n -1} {
        set mask [expr {1 + int(rand() * 7)}]
        lappend records [corby::encode 2 $tag [expr {int(rand() * $row_pool)}] 0 $mask]
    }
    if {rand() < 0.3} {
        lappend records [corby::encode 2 $tag [expr {int(rand() * 3)}] 0 [expr {8 | (1 + int(rand() * 7))}]]
    }
    lappend records [corby::encode 3 $tag 0 0 0]
    return $records
}

proc brute::search {count seed} {
    expr {srand($seed)}
    set worse 0
    set wrong 0
    for {set n 0} {$n < $count} {incr n} {
        set records [random_region [expr {$n % 256}]]
        set solution [lindex [corby::run_records $records] 0]
        lassign [raw_fails $records] cells row_faults col_faults crossing
        set best [optimum $cells $row_faults $col_faults $crossing]
        set status [expr {$solution & 3}]
        if {$status == 0} {
            set cost [corby::spares $solution]
            if {![repairs $solution $cells $row_faults $col_faults $crossing] || $cost < $best || $best < 0} {
                incr wrong
                puts "WRONG region $n: model cost $cost, optimum $best"
                puts "  [lmap record $records {corby::hex_record $record}]"
                continue
            }
        } else {
            set cost -1
        }
        if {$cost != $best} {
            incr worse
            puts "LIMIT region $n: model [expr {$cost < 0 ? "unrepairable" : $cost}], optimum $best"
            puts "  [lmap record $records {corby::hex_record $record}]"
        }
    }
    puts "$count regions, $worse above the optimum, $wrong invalid"
    return [expr {$wrong == 0 && $worse == 0}]
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    if {[lindex $argv 0] eq "--search" && [llength $argv] == 3} {
        exit [expr {![brute::search [lindex $argv 1] [lindex $argv 2]]}]
    }
    puts stderr "usage: tclsh model/brute_force.tcl --search COUNT SEED"
    exit 2
}
