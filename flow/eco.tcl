# ============================================================================
# eco.tcl  Timing ECO on the routed design, extracted parasitics
# ============================================================================

source flow/settings.tcl
source flow/clock_report.tcl
source flow/clock_balance.tcl
set out_dir $build_dir/eco
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design and corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner tag} $corners {
    foreach lib [corner_libs $tag] { read_liberty -corner $corner $lib }
}
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

# The repair on global routes sees the clock wires late by tens of ps at both
# corners, so it buffers some hold paths well past need and leaves their setup
# short. These figures come from the extracted wires, as sign-off reads them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set routed_setup [worst_slack -max -corner slow]
set routed_hold  [worst_slack -min -corner fast]
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/setup_slow_routed.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/hold_fast_routed.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each net's pins before the repair, so that only the nets it touches are
# routed again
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

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental

# The tree's cells are resized first, so that the repair below sees the clock
# arrivals that the layout keeps. Sizes that the settings give by name come
# before the search, which moves one step at a time.
foreach {cell master} $clock_balance_presize {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "eco: no tree cell $cell to resize" }
    if {![llength [balance_ladder [[$inst getMaster] getName]]] || $master ni [balance_ladder [[$inst getMaster] getName]]} {
        error "eco: $cell ([[$inst getMaster] getName]) cannot take $master"
    }
    replace_cell $cell $master
}
set balanced [balance_clock_tree $out_dir/clock_balance.rpt [dict keys $corners]]
puts "eco: [llength $balanced] clock tree cells resized"

# Each data input reaches its boundary register through its port buffer and
# the hold buffers that the repair on global routes put behind it. That
# repair read the clock wires late and padded past need, which costs setup at
# SS. Each chain is cut back one buffer at a time from the register's end
# while hold at FF keeps the trim margin above the ECO's own. The merged net
# keeps the parasitics of its driving part only, so its hold reads low until
# it is routed again, which errs on the safe side.
proc hold_chain {net} {
    set chain {}
    while {1} {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : 0} }] 0]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        if {[string match hold* [$inst getName]]} { lappend chain [$inst getName] }
        set net [[$inst findITerm Y] getNet]
    }
    return $chain
}

proc port_hold_slack {port} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay min -corner fast -group_path_count 1]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

set trimmed 0
foreach port [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready ring_in_data[*] ring_in_valid}] {
    set name  [get_full_name $port]
    set chain [hold_chain [[$block findBTerm $name] getNet]]
    while {[llength $chain]} {
        set slack [port_hold_slack $name]
        if {$slack eq "" || $slack < $eco_hold_margin + $eco_hold_trim} break
        remove_buffers [list [lindex $chain end]]
        set chain [lrange $chain 0 end-1]
        incr trimmed
    }
}
puts "eco: $trimmed hold buffers taken off the input ports"

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
source flow/scan_hold.tcl

# Cells that the repair left as they were keep their places, so that only new
# and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set pins_after [net_pins]
set rerouted 0
dict for {name terms} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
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
set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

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
puts $report "trimmed_hold_buffers     $trimmed"
puts $report "resized_clock_cells      [expr {[llength $balanced] + [llength $clock_balance_presize] / 2}]"
puts $report "antenna_violations       $antenna_count"
puts $report "router_violations        $drc_count"
puts $report "setup_wns_slow_ps        [format %.1f [worst_slack -max -corner slow]]"
puts $report "setup_tns_slow_ps        [format %.1f [total_negative_slack -max -corner slow]]"
puts $report "hold_wns_fast_ps         [format %.1f [worst_slack -min -corner fast]]"
puts $report "hold_tns_fast_ps         [format %.1f [total_negative_slack -min -corner fast]]"
puts $report "hold_wns_fast_scan_ps    [format %.1f $shift_hold]"
close $report
report_design_area
