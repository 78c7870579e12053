# ============================================================================
# cts.tcl  Clock trees, early SRAM clocks, setup and hold repair
# ============================================================================

source flow/settings.tcl
source flow/clock_report.tcl
set out_dir $build_dir/cts
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design and corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner tag} $corners {
    foreach lib [corner_libs $tag] { read_liberty -corner $corner $lib }
}
read_db $build_dir/place/$design.odb
read_sdc $func_sdc

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of its own making,
# clocked well before the registers. They are taken off here and get a tree
# of their own below, tapped from the register tree where it gives them the
# lead they need for input hold.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend srams [$inst getName]
    [$inst findITerm $sram_clock_pin] disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}
detailed_placement

clock_tree_synthesis \
    -buf_list             $clock_buffers \
    -root_buf             $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size \
    -max_skew             $clock_max_skew

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock tree
# ----------------------------------------------------------------------------

# The SRAMs get a small tree of their own, rooted at the middle of their clock
# pins. Its root first hangs on the clock port and is then moved to a tap on
# the free-running register tree that gives the SRAMs their lead.
set sram_net [odb::dbNet_create $block sram_clock]
set sum_x 0
set sum_y 0
foreach sram_name $srams {
    set clock_pin [[$block findInst $sram_name] findITerm $sram_clock_pin]
    $clock_pin connect $sram_net
    lassign [$clock_pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
}
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $sram_root_name]
[$sram_root findITerm Y] connect $sram_net
[$sram_root findITerm A] connect [[$block findBTerm core_clk] getNet]
$sram_root setLocation [expr {$sum_x / [llength $srams]}] [expr {$sum_y / [llength $srams]}]
$sram_root setPlacementStatus PLACED

clock_tree_synthesis -clk_nets sram_clock \
    -buf_list             $sram_clock_buffers \
    -sink_clustering_size $sram_cluster_size

set parasitics -placement
estimate_parasitics $parasitics
set sram_report_file $out_dir/sram_clocks.rpt
source flow/sram_tap.tcl
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source flow/scan_order.tcl

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the SDC reads once the
# tree is marked as built.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency > $out_dir/latency_before_repair.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/setup_slow_unrepaired.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/hold_fast_unrepaired.rpt
set unrepaired_setup [worst_slack -max -corner slow]
set unrepaired_hold  [worst_slack -min -corner fast]

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $cts_setup_margin
if {[llength $hold_cells]} { unset_dont_use $hold_cells }
repair_timing -hold -hold_margin $hold_margin
source flow/scan_hold.tcl
if {[llength $hold_cells]} { set_dont_use $hold_cells }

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
report_clock_skew -setup > $out_dir/skew.rpt
report_clock_skew -hold >> $out_dir/skew.rpt
report_clock_latency > $out_dir/latency.rpt
write_clock_report $out_dir/clocks.rpt {slow SS fast FF}

unset_case_analysis [get_ports $scan_enable_port]
set shift_hold [worst_slack -min -corner fast]
set_case_analysis 0 [get_ports $scan_enable_port]

set report [open $out_dir/cts.rpt w]
puts $report "unrepaired_setup_slow_ps  [format %.1f $unrepaired_setup]"
puts $report "unrepaired_hold_fast_ps   [format %.1f $unrepaired_hold]"
puts $report "setup_wns_slow_ps         [format %.1f [worst_slack -max -corner slow]]"
puts $report "setup_tns_slow_ps         [format %.1f [total_negative_slack -max -corner slow]]"
puts $report "hold_wns_fast_ps          [format %.1f [worst_slack -min -corner fast]]"
puts $report "hold_tns_fast_ps          [format %.1f [total_negative_slack -min -corner fast]]"
puts $report "hold_wns_fast_scan_ps     [format %.1f $shift_hold]"
close $report
report_design_area

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $out_dir/$design.odb
write_sdc $out_dir/$design.sdc
