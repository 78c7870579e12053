# ============================================================================
# clock_balance.tcl  Sizing of core_clk tree cells against the clock targets
# ============================================================================
#
# Sourced by the ECO stage once the routed wires are extracted, ahead of its
# timing repair. The tree builder balances the tree on estimated wires, and
# routing and repair then spread it past the design specification's targets
# (section 7.1): register skew at most 30 ps and each port register group's
# mean offset within +-10 ps, at SS and FF. Here the tree's buffers and clock
# gates are resized one step at a time, each step the one that best lowers
# the worst of those figures against the aims below, measured by the clock
# report's own latencies on the extracted wires. A step smaller delays every
# register under the cell, a step larger advances them, so only cells on the
# clock paths of the registers that set a figure are tried. No cell is added
# or moved here; the ECO's placement and routing take the resized cells in.
#
# A step is not taken if it would bring the registers' mean insertion delay at
# the first scene past clock_balance_insertion, since the insertion delay has
# a target of its own. A tree that starts past it may take only steps that
# do not raise the mean.
#
# A resized cell's input net is routed again by the ECO, which the trial
# sizing here cannot see. The cells of the top clock_balance_keep_levels
# levels keep their sizes, so that the trunk nets keep their wires.
#
# Needs clock_report.tcl, the extracted parasitics, and from settings.tcl:
# clock_balance_cells, clock_balance_spread, clock_balance_offset,
# clock_balance_insertion, clock_balance_steps, clock_balance_gain and
# clock_balance_keep_levels.

# Register clock pins of core_clk, the SRAMs left out
proc balance_sinks {} {
    set pins {}
    foreach entry [dict get [clock_sinks] core_clk] {
        lassign $entry kind pin
        if {$kind eq "register"} { lappend pins $pin }
    }
    return $pins
}

# Size ladder of a master, or an empty list where it has none
proc balance_ladder {master} {
    foreach ladder $::clock_balance_cells {
        if {$master in $ladder} { return $ladder }
    }
    return {}
}

# Tree cells on the clock path of each register clock pin, leaf first, as
# names of instances whose master is on a size ladder
proc balance_paths {pins} {
    set block [ord::get_db_block]
    set paths {}
    foreach pin $pins {
        set name  [get_full_name $pin]
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} { error "clock balance: no pin $name in the database" }
        set cells {}
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL"} break
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver $term }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {![llength [balance_ladder [[$inst getMaster] getName]]]} break
            lappend cells [$inst getName]
            set iterm ""
            foreach term [$inst getITerms] {
                if {[[$term getMTerm] getName] in {A CLK}} { set iterm $term }
            }
            if {$iterm eq ""} break
        }
        if {$::clock_balance_keep_levels > 0} {
            set cells [lrange $cells 0 end-$::clock_balance_keep_levels]
        }
        dict set paths $name $cells
    }
    return $paths
}

# Latency of each pin at one scene; a pin that the clock does not reach is an
# error, since it would drop out of every figure
proc balance_latencies {pins scene} {
    set values {}
    foreach pin $pins {
        set latency [pin_latency $pin $scene core_clk]
        if {$latency eq ""} { error "clock balance: no core_clk latency at [get_full_name $pin]" }
        lappend values $latency
    }
    return $values
}

# Figures of the tree: for each scene the mean, the earliest and latest pin
# and the spread, and each port register group's mean offset. Each spread
# and offset is taken as a ratio to its aim; the worst ratio decides whether
# the aims are met, and the cost adds a quarter of the mean ratio to it, so
# that a step which eases a figure other than the worst still counts.
proc balance_figures {pins groups scenes} {
    set figures {}
    set ratios {}
    foreach scene $scenes {
        set values [balance_latencies $pins $scene]
        set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low    [tcl::mathfunc::min {*}$values]
        set high   [tcl::mathfunc::max {*}$values]
        dict set figures $scene mean   $mean
        dict set figures $scene spread [expr {$high - $low}]
        dict set figures $scene early  [lindex $pins [lsearch -exact -real $values $low]]
        dict set figures $scene late   [lindex $pins [lsearch -exact -real $values $high]]
        lappend ratios [expr {($high - $low) / $::clock_balance_spread}]
        foreach {group group_pins} $groups {
            set offset [expr {[tcl::mathop::+ {*}[balance_latencies $group_pins $scene]] / [llength $group_pins] - $mean}]
            dict set figures $scene offset $group $offset
            lappend ratios [expr {abs($offset) / $::clock_balance_offset}]
        }
    }
    set worst [tcl::mathfunc::max {*}$ratios]
    dict set figures worst $worst
    dict set figures cost [expr {$worst + 0.25 * [tcl::mathop::+ {*}$ratios] / [llength $ratios]}]
    return $figures
}

proc balance_summary {figures scenes} {
    set text [format "worst %.3f cost %.3f" [dict get $figures worst] [dict get $figures cost]]
    foreach scene $scenes {
        append text [format " | %s mean %.1f spread %.1f" $scene \
            [dict get $figures $scene mean] [dict get $figures $scene spread]]
        dict for {group offset} [dict get $figures $scene offset] {
            append text [format " %s %+.1f" $group $offset]
        }
    }
    return $text
}

# Moves that can lower the binding figure: a step smaller on the path of the
# earliest register, a step larger on that of the latest, and for each group
# whose offset exceeds its aim, the step that moves it towards the mean on
# every path into the group
proc balance_moves {figures paths groups scenes} {
    set moves {}
    foreach scene $scenes {
        foreach {end step} {early -1 late 1} {
            foreach cell [dict get $paths [get_full_name [dict get $figures $scene $end]]] {
                dict set moves "$cell $step" 1
            }
        }
        foreach {group group_pins} $groups {
            set offset [dict get $figures $scene offset $group]
            if {abs($offset) <= $::clock_balance_offset} continue
            set step [expr {$offset < 0 ? -1 : 1}]
            foreach pin $group_pins {
                foreach cell [dict get $paths [get_full_name $pin]] { dict set moves "$cell $step" 1 }
            }
        }
    }
    set result {}
    foreach move [dict keys $moves] {
        lassign $move cell step
        set master [[[ord::get_db_block] findInst $cell] getMaster]
        set ladder [balance_ladder [$master getName]]
        set index  [expr {[lsearch -exact $ladder [$master getName]] + $step}]
        if {$index < 0 || $index >= [llength $ladder]} continue
        lappend result [list $cell [lindex $ladder $index]]
    }
    return [lsort $result]
}

# Resizes tree cells until the figures meet their aims, no step lowers the
# cost by clock_balance_gain, or clock_balance_steps are taken. Writes each
# step to the report file and returns the list of resized cells with their
# old and new masters.
proc balance_clock_tree {report_file scenes} {
    set block  [ord::get_db_block]
    set pins   [balance_sinks]
    set paths  [balance_paths $pins]
    set groups {}
    foreach {group clock group_pins} [port_register_groups] {
        if {$clock eq "core_clk"} { lappend groups $group $group_pins }
    }

    set report  [open $report_file w]
    set figures [balance_figures $pins $groups $scenes]
    puts $report "start   [balance_summary $figures $scenes]"
    set resized {}
    set insertion_cap [expr {max($::clock_balance_insertion, [dict get $figures [lindex $scenes 0] mean])}]
    for {set step 1} {$step <= $::clock_balance_steps} {incr step} {
        if {[dict get $figures worst] <= 1.0} break
        set best ""
        foreach move [balance_moves $figures $paths $groups $scenes] {
            lassign $move cell master
            set old [[[$block findInst $cell] getMaster] getName]
            replace_cell $cell $master
            set trial [balance_figures $pins $groups $scenes]
            replace_cell $cell $old
            if {[dict get $trial [lindex $scenes 0] mean] > $insertion_cap} continue
            if {$best eq "" || [dict get $trial cost] < [dict get $best_figures cost]} {
                set best [list $cell $old $master]
                set best_figures $trial
            }
        }
        if {$best eq "" || [dict get $best_figures cost] > [dict get $figures cost] - $::clock_balance_gain} break
        lassign $best cell old master
        replace_cell $cell $master
        set figures $best_figures
        lappend resized $best
        puts $report [format "step %-2d %s %s -> %s | %s" $step $cell $old $master [balance_summary $figures $scenes]]
    }
    puts $report "end     [balance_summary $figures $scenes]"
    close $report
    return $resized
}
