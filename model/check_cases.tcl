source [file join [file dirname [info script]] corby_model.tcl]

proc describe {solution} {
    set fields [corby::solution_fields $solution]
    set text "[corby::hex_solution $solution] tag [dict get $fields tag] status [dict get $fields status] dropped [dict get $fields dropped]"
    foreach {k row} [dict get $fields rows] {
        append text " R$k=$row"
    }
    foreach {j column} [dict get $fields cols] {
        append text " C$j=([join $column ,])"
    }
    return $text
}

# Replays one case file through the model and returns the number of mismatches.
proc check_file {path show} {
    set channel [open $path]
    set lines [split [read -nonewline $channel] \n]
    close $channel

    set records {}
    set expected {}
    set names {}
    set name ""
    set ended 0
    set errors 0
    set number 0
    foreach line $lines {
        incr number
        if {$ended} {
            puts "$path:$number: text after end"
            incr errors
            break
        }
        switch -regexp -matchvar match -- $line {
            {^#} {}
            {^case (\S+)$} {
                set name [lindex $match 1]
            }
            {^rec ([0-9a-f]{24})$} {
                lappend records [expr {"0x[lindex $match 1]"}]
            }
            {^sol ([0-9a-f]{20})$} {
                lappend expected [expr {"0x[lindex $match 1]"}]
                lappend names $name
            }
            {^idle [0-9]+$} {}
            {^end$} {
                set ended 1
            }
            default {
                puts "$path:$number: cannot parse '$line'"
                incr errors
            }
        }
    }
    if {!$ended} {
        puts "$path: no end line"
        incr errors
    }

    set actual [corby::run_records $records]
    if {$corby::open} {
        puts "$path: the last region is never closed"
        incr errors
    }
    if {[llength $actual] != [llength $expected]} {
        puts "$path: model gives [llength $actual] solutions, file expects [llength $expected]"
        incr errors
    }
    foreach want $expected got $actual case $names {
        if {$want eq "" || $got eq ""} {
            continue
        }
        if {$want != $got} {
            puts "$path: case $case: expected [describe $want], model gives [describe $got]"
            incr errors
        } elseif {$show} {
            puts "$case: [describe $got]"
        }
    }
    puts "$path: [llength $records] records, [llength $expected] solutions, $errors errors"
    return $errors
}

set show 0
if {[lindex $argv 0] eq "--show"} {
    set show 1
    set argv [lrange $argv 1 end]
}
if {[llength $argv] == 0} {
    set argv [lsort [glob [file join [file dirname [info script]] .. tests cases *.txt]]]
}
set total 0
foreach path $argv {
    incr total [check_file $path $show]
}
exit [expr {$total != 0}]
