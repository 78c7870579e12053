# ============================================================================
# change_repair.tcl  Timing repair of the ECO on extracted wires
# ============================================================================

source flow/settings.tcl
source flow/change_settings.tcl
source flow/clock_report.tcl
set out_dir $build_dir/eco
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design and corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner tag} $corners {
    foreach lib [corner_libs $tag] { read_liberty -corner $corner $lib }
}
read_db $build_dir/change/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $change_register_sizes

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------------------

# The start's cells keep their masters and places: only the ECO's own cells
# are sized, and new buffers go on its nets or in front of its loads.
set start_names {}
set names_file [open $build_dir/change/start_cells.txt]
foreach line [split [read $names_file] \n] {
    if {$line ne ""} { dict set start_names [lindex $line 0] [lrange $line 1 end] }
}
close $names_file

set frozen {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend frozen $inst
}

# Nets that the patch left as they were are kept out of the repair too, and
# so are the clock nets, new sinks or not.
set changed_nets {}
set names_file [open $build_dir/change/changed_nets.txt]
foreach name [split [read $names_file] \n] {
    if {$name ne ""} { dict set changed_nets $name 1 }
}
close $names_file
set frozen_nets {}
proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $changed_nets [$net getName]] && ![is_clock_net $net]} continue
    $net setDoNotTouch 1
    lappend frozen_nets $net
}

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

proc net_pins {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set pins_before [net_pins]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set routed_setup [worst_slack -max -corner slow]
set routed_hold  [worst_slack -min -corner fast]
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/setup_slow_routed.rpt

global_route -start_incremental
set change_repair_options {}
if {[info exists ::env(CHANGE_REPAIR_HOOK)]} { source $::env(CHANGE_REPAIR_HOOK) }
# The repair legalizes around the cells it sizes: the start's cells are
# locked for it and for the placement of the new buffers.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} continue
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

repair_design
repair_timing -setup -setup_margin $change_setup_margin {*}$change_repair_options
repair_timing -hold -hold_margin $change_hold_margin {*}$change_repair_options
source flow/scan_hold.tcl

detailed_placement
foreach {inst status} $locked { $inst setPlacementStatus $status }
foreach inst $frozen { $inst setDoNotTouch 0 }
foreach net $frozen_nets { $net setDoNotTouch 0 }

set pins_after [net_pins]
set rerouted 0
dict for {name terms} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc           $out_dir/drc.rpt \
    -verbose              1

set drc_count 0
set drc_file [open $out_dir/drc.rpt]
foreach line [split [read $drc_file] \n] {
    if {[string match "violation type:*" $line]} { incr drc_count }
}
close $drc_file
set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set resized 0
set moved 0
set changed_starts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} { incr resized }
    if {![dict exists $start_names $name]} continue
    lassign [dict get $start_names $name] master x y
    if {$master ne [[$inst getMaster] getName] || "$x $y" ne [$inst getLocation]} {
        incr moved
        lappend changed_starts "[$inst getName] $master [[$inst getMaster] getName] $x $y [$inst getLocation]"
    }
}
if {$moved} { error "change_repair: $moved cells of the start moved or changed: [join $changed_starts {; }]" }

write_db      $out_dir/$design.odb
write_verilog -remove_cells [list $tap_master] $out_dir/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/hold_fast.rpt
report_clock_skew -setup > $out_dir/skew.rpt
report_clock_skew -hold >> $out_dir/skew.rpt
write_clock_report $out_dir/clocks.rpt {slow SS fast FF}

unset_case_analysis [get_ports $scan_enable_port]
set shift_hold [worst_slack -min -corner fast]
set_case_analysis 0 [get_ports $scan_enable_port]

set report [open $out_dir/eco.rpt w]
puts $report "routed_setup_slow_ps     [format %.1f $routed_setup]"
puts $report "routed_hold_fast_ps      [format %.1f $routed_hold]"
puts $report "rerouted_nets            $rerouted"
puts $report "resized_cells            $resized"
puts $report "start_cells_changed      $moved"
puts $report "antenna_violations       $antenna_count"
puts $report "router_violations        $drc_count"
puts $report "setup_wns_slow_ps        [format %.1f [worst_slack -max -corner slow]]"
puts $report "setup_tns_slow_ps        [format %.1f [total_negative_slack -max -corner slow]]"
puts $report "hold_wns_fast_ps         [format %.1f [worst_slack -min -corner fast]]"
puts $report "hold_tns_fast_ps         [format %.1f [total_negative_slack -min -corner fast]]"
puts $report "hold_wns_fast_scan_ps    [format %.1f $shift_hold]"
close $report
report_design_area
