# ============================================================================
# port_groups.tcl  Worst path of each port group, as the ECO stage ends
# ============================================================================

# The ECO's database and its last extraction are timed as the ECO stage
# times them at its end: both corners, the functional constraints read on
# the extracted tree, and the port budgets bound per corner. One line a port
# group gives the worst setup path at SS and the worst hold path at FF, for
# comparison with the sign-off's timing of the final layout.

source flow/settings.tcl
source flow/port_budgets.tcl

foreach name {GROUPS_DB GROUPS_SPEF GROUPS_REPORT} {
    if {![info exists ::env($name)]} { error "port_groups: $name is not set" }
}
foreach name {GROUPS_DB GROUPS_SPEF} {
    if {![file exists $::env($name)]} { error "port_groups: $::env($name) is missing" }
}

define_corners slow fast
foreach {corner tag} $corners {
    foreach lib [corner_libs $tag] { read_liberty -corner $corner $lib }
}
read_db $::env(GROUPS_DB)
if {[info exists ::env(ECO_TIMING_HOOK)] && $::env(ECO_TIMING_HOOK) ne ""} { source $::env(ECO_TIMING_HOOK) }
read_spef $::env(GROUPS_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
bind_port_budgets slow fast

# Port groups: inputs are the start of their paths, outputs the end
set groups {
    ingress_in    from {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
    s_axis_tready to   {s_axis_tready}
    m_axis_tready from {m_axis_tready}
    egress_out    to   {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
    ring_in       from {ring_in_data[*] ring_in_valid}
    ring_out      to   {ring_out_data[*] ring_out_valid}
    scan_in       from {scan_in[*]}
    scan_out      to   {scan_out[*]}
}

set report [open $::env(GROUPS_REPORT) w]
puts $report "# group check corner slack_ps startpoint endpoint"
foreach {name side ports} $groups {
    set objects [get_ports $ports]
    if {![llength $objects]} { error "port_groups: no port matches $ports" }
    foreach {check delay corner tag} {setup max slow SS hold min fast FF} {
        set paths [find_timing_paths -$side $objects -path_delay $delay -corner $corner \
                       -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} { error "port_groups: no $check path for $name at $tag" }
        set path [lindex $paths 0]
        puts $report [format "%s %s %s %.2f %s %s" $name $check $tag \
            [expr {[get_property $path slack]}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report
