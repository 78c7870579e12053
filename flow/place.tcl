# ============================================================================
# place.tcl  Timing-driven global placement, repair and legalization
# ============================================================================

source flow/settings.tcl
set out_dir $build_dir/place
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design and corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner tag} $corners {
    foreach lib [corner_libs $tag] { read_liberty -corner $corner $lib }
}
read_db $build_dir/scan/$design.odb
read_sdc $func_sdc

# Wire estimates: the platform's layer values, with clock wires on M5, whose
# resistance is well under the platform's blended clock figure.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in the functional SDC, which leaves its port
# and net unbuffered. Its case is lifted for the buffering and the repair, so
# that every SE pin gets a buffer tree. Ports are buffered before placement,
# where it takes seconds rather than minutes.
unset_case_analysis [get_ports $scan_enable_port]
set block [ord::get_db_block]
foreach inst [$block getInsts] { set unbuffered([$inst getName]) 1 }
buffer_ports
set_case_analysis 0 [get_ports $scan_enable_port]

# Timing-driven placement and the repairs would take a port buffer out where
# it saves a stage, as on m_axis_tready, and leave the port driving logic
# directly, so every buffer that buffer_ports adds is kept.
foreach inst [$block getInsts] {
    if {![info exists unbuffered([$inst getName])]} { set_dont_touch [get_cells [$inst getName]] }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $placement_seed

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/spares.tcl
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement

unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

detailed_placement
estimate_parasitics -placement
set unrepaired_wns [worst_slack -max -corner slow]
set unrepaired_tns [total_negative_slack -max -corner slow]
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/setup_slow_unrepaired.rpt

repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/hold_fast.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -format end > $out_dir/setup_slow_ends.rpt

set report [open $out_dir/place.rpt w]
puts $report "unrepaired_wns_ps  [format %.1f $unrepaired_wns]"
puts $report "unrepaired_tns_ps  [format %.1f $unrepaired_tns]"
puts $report "setup_wns_slow_ps  [format %.1f [worst_slack -max -corner slow]]"
puts $report "setup_tns_slow_ps  [format %.1f [total_negative_slack -max -corner slow]]"
puts $report "hold_wns_fast_ps   [format %.1f [worst_slack -min -corner fast]]"
puts $report "hold_tns_fast_ps   [format %.1f [total_negative_slack -min -corner fast]]"
close $report
report_design_area

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db      $out_dir/$design.odb
write_def     $out_dir/$design.def
write_verilog -remove_cells $physical_cells $out_dir/$design.v
