# ============================================================================
# path_classes.tcl  Worst path of each path class, one corner
# ============================================================================

source flow/settings.tcl

# The database, its parasitics and the constraints come from the caller, so
# that one layout can be timed against another release's constraints.
foreach name {PATHS_CORNER PATHS_DB PATHS_SPEF PATHS_SDC PATHS_REPORT} {
    if {![info exists ::env($name)]} { error "path_classes: $name is not set" }
}
set paths_corner $::env(PATHS_CORNER)
if {$paths_corner ni {SS TT FF}} { error "path_classes: PATHS_CORNER must be SS, TT or FF" }
foreach name {PATHS_DB PATHS_SPEF PATHS_SDC} {
    if {![file exists $::env($name)]} { error "path_classes: $::env($name) is missing" }
}

foreach lib [corner_libs $paths_corner] { read_liberty $lib }
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set macros   [get_cells * -filter "ref_name =~ fakeram*"]
set classes [list \
    worst          {} \
    factor_to_residual   [list -from [get_pins {u_eliminator.factor[*/CLK}] -to [get_pins {u_eliminator.residual[*/D}]] \
    residual_to_factor   [list -from [get_pins {u_eliminator.residual[*/CLK}] -to [get_pins {u_eliminator.factor[*/D}]] \
    ingress_in     [list -from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]] \
    ingress_ready  [list -to [get_ports s_axis_tready]] \
    egress_ready   [list -from [get_ports m_axis_tready]] \
    egress_out     [list -to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]] \
    sram_read      [list -from $macros] \
    sram_write     [list -to $macros]]

set delay [expr {$paths_corner eq "FF" ? "min" : "max"}]
# One line a class, and the full path of each in a second file
set report [open $::env(PATHS_REPORT) w]
puts $report "corner $paths_corner, [expr {$delay eq "max" ? "setup" : "hold"}] slack, ps"
set full_report [file rootname $::env(PATHS_REPORT)]_full.rpt
file delete $full_report
foreach {name options} $classes {
    set paths [find_timing_paths {*}$options -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { error "path_classes: no path in class $name" }
    set path [lindex $paths 0]
    puts $report [format "%-20s %8.1f  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks {*}$options -path_delay $delay -sort_by_slack -fields {fanout cap} -digits 1 >> $full_report
}
close $report
