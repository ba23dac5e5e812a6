# PARTIAL PARASITICS
# The extractor can leave one branch of a routed net unjoined where the layout
# connects it: in run 17 one of the eight RESET_B pins of net15525, on the ring
# read side, had no parasitics at every corner, while LVS passed. The nets
# whose drivers the annotation report lists as partly unannotated are
# returned.
proc partial_parasitic_nets {report} {
    report_parasitic_annotation -report_unannotated > $report
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream
    set count -1
    set nets {}
    foreach line $lines {
        if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} continue
        if {$count < 0 || ![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
        } elseif {[llength [get_ports -quiet $name]] == 1} {
            lappend nets [[ord::get_db_block] findNet [get_full_name [get_ports $name]]]
        } else {
            error "no pin or port $name in $report"
        }
    }
    if {$count < 0 || [llength $nets] != $count} {
        error "read [llength $nets] partly unannotated drivers from $report, expected $count"
    }
    return $nets
}

# ROUND FIGURES
# Setup is read at the slow corner and hold at the fast one. The electrical
# figure is the number of pins over their max slew plus those over their max
# capacitance, at any corner.
proc eco_figures {stage} {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    puts "max slew pins $slew, max capacitance pins $capacitance"
    set partial [partial_parasitic_nets $::env(REPORTS_DIR)/$::env(ECO_NAME)_${stage}_annotation.rpt]
    puts "nets with partial parasitics [llength $partial]: [lmap net $partial {$net getName}]"
    return [dict create \
        setup [worst_slack -max -corner slow] \
        hold [worst_slack -min -corner fast] \
        electrical [expr {$slew + $capacitance}] \
        partial $partial]
}

proc eco_format_figures {figures} {
    return [format "setup %+.3f ns, hold %+.3f ns, electrical %d, partial parasitics %d" \
        [dict get $figures setup] [dict get $figures hold] [dict get $figures electrical] \
        [llength [dict get $figures partial]]]
}

# ROUND ACCEPTANCE
# Slacks are compared to the picosecond, as the log prints them. A slack that
# still meets after the round does not count against it, so that a round which
# mends setup is not thrown away for a hold slack going from +31 ps to +30 ps.
proc eco_worse_figures {before after} {
    set worse {}
    foreach figure {setup hold} {
        set old [expr {min(round([dict get $before $figure] * 1000.0), 0)}]
        set new [expr {min(round([dict get $after $figure] * 1000.0), 0)}]
        if {$new < $old} {
            lappend worse $figure
        }
    }
    if {[dict get $after electrical] > [dict get $before electrical]} {
        lappend worse electrical
    }
    if {[llength [dict get $after partial]] > [llength [dict get $before partial]]} {
        lappend worse "partial parasitics"
    }
    return $worse
}

# ROUND RESULT
# A round that leaves a figure worse is not kept: its database is set aside
# as <round>_not_kept.odb and the input database goes on as the output.
proc eco_decide_round {before after} {
    set results $::env(RESULTS_DIR)
    set output $results/$::env(ECO_OUTPUT)
    set worse [eco_worse_figures $before $after]
    set figures "before [eco_format_figures $before]; after [eco_format_figures $after]"

    set stream [open $::env(REPORTS_DIR)/$::env(ECO_NAME)_result.rpt w]
    puts $stream "round   $::env(ECO_NAME), $::env(ECO_INPUT) to $::env(ECO_OUTPUT)"
    puts $stream "before  [eco_format_figures $before]"
    puts $stream "after   [eco_format_figures $after]"
    if {[llength $worse] == 0} {
        puts $stream "result  kept"
        close $stream
        puts "ECO: round kept: $figures"
        return 1
    }
    puts $stream "result  not kept, [join $worse {, }] worse"
    close $stream

    puts "ECO: round not kept: [join $worse {, }] worse; $figures"
    file rename -force $output $results/$::env(ECO_NAME)_not_kept.odb

    # The input is copied byte by byte rather than with file copy, which keeps
    # the input's time stamp: make would then take the output for out of date
    # and run the round again.
    set source [open $results/$::env(ECO_INPUT) rb]
    set target [open $output wb]
    fcopy $source $target
    close $source
    close $target
    return 0
}
