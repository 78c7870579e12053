# ============================================================================
# loop_report.tcl  Eliminator loop paths at one corner
# ============================================================================

source flow/settings.tcl
set out_dir $build_dir/views

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Each corner is timed in a session of its own, so that no corner's delays
# leak into another's. The parasitics are those of the hand-off views.
if {![info exists ::env(LOOP_CORNER)]} {
    error "loop_report: LOOP_CORNER is not set"
}
set loop_corner $::env(LOOP_CORNER)
set spef_file   $out_dir/${design}_$loop_corner.spef
set report_file $out_dir/${design}_loop_$loop_corner.rpt
if {![file exists $spef_file]} {
    error "loop_report: $spef_file is missing"
}

foreach lib [corner_libs $loop_corner] { read_liberty $lib }
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# ----------------------------------------------------------------------------
# Registers of the loop
# ----------------------------------------------------------------------------

set registers [dict create]
foreach {name pattern} {factor {u_eliminator.factor\[*} residual {u_eliminator.residual\[*}} {
    foreach pin {CLK D} {
        set pins [get_pins -quiet $pattern/$pin]
        if {![llength $pins]} {
            error "loop_report: no $pin pin matches $pattern"
        }
        dict set registers $name $pin $pins
    }
}

# ----------------------------------------------------------------------------
# Worst path of each part, setup and hold
# ----------------------------------------------------------------------------

# The slack in the table is read from the printed path and must agree with a
# plain report of the same path, so the table cannot drift from the timer.
set macro_pattern [join $macro_names |]
set paths_text ""
set rows {}
foreach {part from to} {
    residual_to_factor   residual factor
    factor_to_residual   factor   residual
    residual_to_residual residual residual
} {
    set row [list $part]
    set estimate 0
    foreach delay {max min} {
        set start [dict get $registers $from CLK]
        set end   [dict get $registers $to D]
        with_output_to_variable plain {
            report_checks -from $start -to $end -path_delay $delay
        }
        with_output_to_variable text {
            report_checks -from $start -to $end -path_delay $delay -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1
        }
        set slack_line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)}
        if {![regexp -line $slack_line $plain -> reference] || ![regexp -line $slack_line $text -> printed]} {
            error "loop_report: no $delay path from $from to $to"
        }
        if {abs($printed - $reference) > 0.06} {
            error "loop_report: $part $delay slack printed as $printed against $reference in a plain report"
        }
        if {[regexp $macro_pattern $text]} { set estimate 1 }

        lappend row $printed
        append paths_text "$part, [expr {$delay eq "max" ? "setup" : "hold"}]\n\n" $text
    }
    lappend row [expr {$estimate ? "estimate" : ""}]
    lappend rows $row
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set halves [lrange $rows 0 1]
set loop_setup [tcl::mathfunc::min {*}[lmap row $halves { lindex $row 1 }]]
set loop_hold  [tcl::mathfunc::min {*}[lmap row $halves { lindex $row 2 }]]

set report [open $report_file w]
puts $report "Eliminator loop of $design at $loop_corner"
puts $report ""
puts $report [format "%-12s %s" database $build_dir/final/$design.odb]
puts $report [format "%-12s %s" constraints $func_sdc]
puts $report [format "%-12s %s" parasitics $spef_file]
puts $report [format "%-12s %s" registers \
    "residual [llength [dict get $registers residual CLK]], factor [llength [dict get $registers factor CLK]]"]
puts $report ""
puts $report [format "%-22s %10s %10s  %s" path setup_ps hold_ps note]
foreach row $rows {
    puts $report [format "%-22s %10.1f %10.1f  %s" {*}$row]
}
puts $report [format "%-22s %10.1f %10.1f  %s" loop_through_factor $loop_setup $loop_hold "worse half"]
puts $report ""
puts $report "The loop through the factor register is the pair residual_to_factor and"
puts $report "factor_to_residual, one cycle each, and its row gives the worse half. A note"
puts $report "\"estimate\" marks a path through an SRAM, whose only timing view is typical."
puts $report ""
puts -nonewline $report $paths_text
close $report
