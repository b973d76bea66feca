# Usage: tclsh scripts/model_compare.tcl BOUND_PS CORNER FLAT_TABLE MODEL_TABLE [CORNER FLAT_TABLE MODEL_TABLE]..
set bound [lindex $argv 0]
set problems {}

proc read_table {file} {
    set table [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 4} {
            puts "FAIL model_compare: unparsed line in [file tail $file]: $line"
            exit 1
        }
        lassign $line port direction setup hold
        dict set table $port [list $direction $setup $hold]
    }
    close $handle
    if {![dict size $table]} {
        puts "FAIL model_compare: [file tail $file] is empty"
        exit 1
    }
    return $table
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

puts [format "%-6s %-6s %6s %9s %9s %9s  %s" Corner Check Ends Median Worst "Most opt" "Most optimistic end"]
foreach {corner flat_file model_file} [lrange $argv 1 end] {
    set flat [read_table $flat_file]
    set model [read_table $model_file]
    # Port ends on one side only
    dict for {port entry} $flat {
        if {![dict exists $model $port]} {
            lappend problems "$corner: $port is a port of the block but not of the model"
        }
    }
    dict for {port entry} $model {
        if {![dict exists $flat $port]} {
            lappend problems "$corner: $port is a port of the model but not of the block"
        }
    }

    # Model slack minus flat slack: below zero the model is pessimistic, above it optimistic.
    foreach check {setup hold} index {1 2} {
        set differences {}
        set worst_end -
        set most_optimistic {}
        set only_model 0
        dict for {port entry} $flat {
            if {![dict exists $model $port]} continue
            set flat_slack [lindex $entry $index]
            set model_slack [lindex [dict get $model $port] $index]
            if {$flat_slack eq "-" && $model_slack eq "-"} continue
            if {$model_slack eq "-"} {
                lappend problems "$corner $check: $port is timed flat ($flat_slack ps) but has no arc in the model"
                continue
            }
            if {$flat_slack eq "-"} {
                incr only_model
                continue
            }
            set difference [expr {$model_slack - $flat_slack}]
            lappend differences $difference
            if {$most_optimistic eq "" || $difference > $most_optimistic} {
                set most_optimistic $difference
                set worst_end $port
            }
            if {$difference > $bound} {
                lappend problems [format "%s %s: %s is %.2f ps optimistic (model %.2f, flat %.2f)" $corner $check $port $difference $model_slack $flat_slack]
            }
        }
        if {![llength $differences]} {
            lappend problems "$corner $check: no port end timed on both sides"
            continue
        }
        set pessimistic [lindex [lsort -real $differences] 0]
        puts [format "%-6s %-6s %6d %+9.2f %+9.2f %+9.2f  %s" $corner $check [llength $differences] \
            [median $differences] $pessimistic $most_optimistic $worst_end]
        if {$only_model} {
            puts "model_compare: $corner $check: $only_model port ends timed in the model only"
        }
    }
}
puts "Model slack minus flat slack in ps: Median and Worst (most pessimistic) below zero are safe, Most opt is the largest."
foreach problem [lrange $problems 0 19] {
    puts "model_compare: $problem"
}
if {[llength $problems] > 20} {
    puts "model_compare: and [expr {[llength $problems] - 20}] more"
}
if {[llength $problems]} {
    puts "FAIL model_compare: [llength $problems] problems, bound $bound ps"
    exit 1
}
puts "PASS model_compare: no model slack above flat by more than $bound ps"
