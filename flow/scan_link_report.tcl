# ============================================================================
# scan_link_report.tcl  Lockup-latch links of mode shift, one corner
# ============================================================================

source flow/settings.tcl

set link_corner [expr {[info exists ::env(LINK_CORNER)] ? $::env(LINK_CORNER) : ""}]
if {$link_corner ni {SS FF}} { error "scan_link_report: LINK_CORNER must be SS or FF" }
set out_dir $build_dir/views
set spef    $out_dir/${design}_$link_corner.spef
set report  $out_dir/${design}_scan_links_$link_corner.rpt
if {![file exists $spef]} { error "scan_link_report: no parasitics $spef" }

# ----------------------------------------------------------------------------
# Design in mode shift
# ----------------------------------------------------------------------------

foreach lib [corner_libs $link_corner] { read_liberty $lib }
read_db $build_dir/final/$design.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Links into and out of each lockup latch
# ----------------------------------------------------------------------------

set latches [get_cells -filter "ref_name == $scan_lockup_latch" *]
if {![llength $latches]} { error "scan_link_report: no lockup latch in the design" }

set channel [open $report w]
puts $channel "corner $link_corner, mode shift, parasitics $spef"
puts $channel [format "%-20s %-6s %-44s %10s %10s" latch side endpoint setup_ps hold_ps]
set rows {}
foreach latch $latches {
    set name [get_full_name $latch]
    set into [get_pins $name/D]
    set from [get_pins $name/Q]
    foreach side {into from} {
        if {$side eq "into"} {
            set selection [list -to $into]
        } else {
            set selection [list -through $from]
        }
        set slacks {}
        set endpoint ""
        foreach delay {max min} {
            set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1]
            if {![llength $paths]} { error "scan_link_report: no $delay path $side $name" }
            set path [lindex $paths 0]
            lappend slacks [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
        }
        puts $channel [format "%-20s %-6s %-44s %10.1f %10.1f" $name $side $endpoint {*}$slacks]
        lappend rows [list $name $side $selection]
    }
}
puts $channel ""
foreach row $rows {
    lassign $row name side selection
    foreach delay {max min} {
        with_output_to_variable text { report_checks {*}$selection -path_delay $delay -format full_clock_expanded -digits 1 }
        puts $channel $text
    }
}
close $channel
