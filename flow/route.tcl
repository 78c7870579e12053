# ============================================================================
# route.tcl  Global route, repair on routes, detailed route
# ============================================================================

source flow/settings.tcl
source flow/clock_report.tcl
set out_dir $build_dir/route
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design and corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner tag} $corners {
    foreach lib [corner_libs $tag] { read_liberty -corner $corner $lib }
}
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
write_clock_report $out_dir/clocks_global.rpt {slow SS fast FF}

# The SRAM tree's tap is chosen again on routed clock wires, which the
# placement's estimate misses most on the long wires of that tree.
set parasitics -global_routing
set sram_report_file $out_dir/sram_clocks.rpt
source flow/sram_tap.tcl

set global_setup [worst_slack -max -corner slow]
set global_hold  [worst_slack -min -corner fast]
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/setup_slow_global.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# scan_en is freed for the design rules, so that its tree is buffered.
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $route_setup_margin
if {[llength $hold_cells]} { unset_dont_use $hold_cells }
repair_timing -hold -hold_margin $hold_margin
source flow/scan_hold.tcl
if {[llength $hold_cells]} { set_dont_use $hold_cells }
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

set repaired_setup [worst_slack -max -corner slow]
set repaired_hold  [worst_slack -min -corner fast]
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/setup_slow_repaired.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/hold_fast_repaired.rpt
write_db $out_dir/${design}_global.odb

# Detailed routing starts only from a global route without overflow, which
# global_route refuses by itself, and with timing within the stated reach.
if {$repaired_setup < -$route_setup_reach || $repaired_hold < -$route_hold_reach} {
    error "route: timing at global route is too far off for detailed routing\
           (setup [format %.1f $repaired_setup] ps, hold [format %.1f $repaired_hold] ps)"
}

# ASAP7's technology LEF holds no antenna rules; the check stands to show it.
set antenna_count [check_antennas -report_file $out_dir/antenna_global.rpt]

source flow/decap.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_db      $out_dir/$design.odb
write_verilog -remove_cells $physical_cells $out_dir/$design.v

source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/hold_fast.rpt
report_clock_skew -setup > $out_dir/skew.rpt
report_clock_skew -hold >> $out_dir/skew.rpt
write_clock_report $out_dir/clocks.rpt {slow SS fast FF}

set report [open $out_dir/route.rpt w]
puts $report "global_setup_slow_ps     [format %.1f $global_setup]"
puts $report "global_hold_fast_ps      [format %.1f $global_hold]"
puts $report "repaired_setup_slow_ps   [format %.1f $repaired_setup]"
puts $report "repaired_hold_fast_ps    [format %.1f $repaired_hold]"
puts $report "antenna_violations       $antenna_count"
puts $report "router_violations        $drc_count"
puts $report "setup_wns_slow_ps        [format %.1f [worst_slack -max -corner slow]]"
puts $report "setup_tns_slow_ps        [format %.1f [total_negative_slack -max -corner slow]]"
puts $report "hold_wns_fast_ps         [format %.1f [worst_slack -min -corner fast]]"
puts $report "hold_tns_fast_ps         [format %.1f [total_negative_slack -min -corner fast]]"
close $report
report_design_area
