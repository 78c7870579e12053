# ============================================================================
# stretch_power.tcl  Power and static IR drop from simulated activity
# ============================================================================

source flow/settings.tcl
set out_dir  $::env(STRETCH_OUT)
set activity $::env(STRETCH_ACTIVITY)
set macro_mw $::env(STRETCH_MACRO_MW)

# ----------------------------------------------------------------------------
# Routed design at the typical corner
# ----------------------------------------------------------------------------

foreach lib [corner_libs TT] { read_liberty $lib }
read_db $build_dir/final/$design.odb
read_sdc $func_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Each net's toggle rate and duty go to every pin on it, and an input port's
# to the port. The rates are per ns, while the constraints leave the unit at ps.
set_cmd_units -time ns
set file [open $activity]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name density duty
    dict set toggles $name [list -density $density -duty $duty]
}
close $file
if {![info exists toggles]} { error "stretch_power: $activity holds no net" }

set annotated 0
set pin_count 0
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    incr pin_count [llength $pins]
    set name [string map {\\ {}} [get_full_name $net]]
    if {$pins eq "" || ![dict exists $toggles $name]} { continue }
    set_power_activity -pins $pins {*}[dict get $toggles $name]
    incr annotated [llength $pins]
}
foreach port [get_ports -filter direction==input] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $toggles $name]} { set_power_activity -input_ports $port {*}[dict get $toggles $name] }
}

# Below 95% of the pins the unannotated rest, which the timer guesses, would
# move the result, so the run stops.
if {$annotated < 0.95 * $pin_count} {
    error "stretch_power: activity on $annotated of $pin_count pins only"
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

report_power -format json -digits 6 > $out_dir/power.json

set summary [open $out_dir/summary.tsv w]
puts $summary "annotated\t$annotated\t$pin_count"
set macros [concat {*}[lmap name $macro_names { get_cells -quiet -filter "ref_name == $name" * }]]
puts $summary "macros\t[lmap inst $macros { get_property $inst ref_name }]"

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

# Each SRAM takes its Liberty power plus the fixed power per macro of the
# sign-off configuration.
foreach inst $macros {
    set master [get_property $inst ref_name]
    if {![dict exists $macro_mw $master]} { continue }
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$watts + 1e-3 * [dict get $macro_mw $master]}]
}

# The grid is fed at its block pins. These must all lie on one layer, the
# highest, where the sign-off feeds the net too.
set block  [ord::get_db_block]
set supply [[[lindex [get_libs *] 0] default_operating_conditions] voltage]
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER   { set volts $supply }
        GROUND  { set volts 0.0 }
        default { continue }
    }
    set layers {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] != 1} { error "stretch_power: [$net getName] has pins on layers {$layers}" }

    set rail [$net getName]
    set_pdnsim_net_voltage -net $rail -voltage $volts
    analyze_power_grid -net $rail -voltage_file $out_dir/$rail.voltage.csv
    puts $summary "rail\t$rail\t$volts\t$layers"
}
close $summary
