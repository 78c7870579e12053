# ============================================================================
# eco.tcl  Timing ECO on the routed design, extracted parasitics
# ============================================================================

source flow/settings.tcl
source flow/clock_report.tcl
source flow/clock_balance.tcl
source flow/port_budgets.tcl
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
# Cells that the repair left as they were keep their places, so that only new
# and resized cells move, and decap gives way to them. Only the nets whose
# pins changed are routed again.
proc route_changes {pins_before masters drc_name} {
    global block out_dir signal_layers decap_cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        if {[dict exists $decap_cells [dict get $masters $name]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set rerouted 0
    dict for {name terms} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

    detailed_route \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    [lindex [split $signal_layers -] 1] \
        -output_drc           $out_dir/$drc_name.rpt \
        -verbose              1

    set drc_count 0
    set drc_file [open $out_dir/$drc_name.rpt]
    foreach line [split [read $drc_file] \n] {
        if {[string match "violation type:*" $line]} { incr drc_count }
    }
    close $drc_file
    list $rerouted $drc_count
}

proc cell_masters {} {
    global block
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

# Where the settings ask for the sign-off's view of the wires, the layout is
# extracted by a session of its own (EXTRACT_RUN, flow/extract_spef.tcl) on
# DEF, and its SPEF is timed. The SDC is then read again, so that the port
# budgets count from the register nearest the mean of the extracted tree,
# and bound per corner as the sign-off times them.
proc time_extracted {tag} {
    global out_dir design platform func_sdc eco_signoff_timing
    if {!$eco_signoff_timing} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        return
    }
    if {![info exists ::env(EXTRACT_RUN)] || $::env(EXTRACT_RUN) eq ""} { error "eco: EXTRACT_RUN names no extraction" }
    set def  $out_dir/${design}_$tag.def
    set spef $out_dir/${design}_$tag.spef
    if {[info exists ::env(ECO_TIMING_HOOK)] && $::env(ECO_TIMING_HOOK) ne ""} { source $::env(ECO_TIMING_HOOK) }
    write_def $def
    set ::env(EXTRACT_DEF)  $def
    set ::env(EXTRACT_SPEF) $spef
    exec {*}$::env(EXTRACT_RUN) flow/extract_spef.tcl >& $out_dir/extract_$tag.log
    if {![file exists $spef]} { error "eco: the extraction wrote no $spef" }
    read_spef $spef
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    bind_port_budgets slow fast
}

set pins_before [net_pins]
set masters [cell_masters]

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

# The sized tree is routed and extracted before the repair, so that the
# repair reads the arrivals and port references that the sign-off reads.
if {$eco_signoff_timing} {
    set tree_routed [route_changes $pins_before $masters drc_tree]
    puts "eco: tree routed, [lindex $tree_routed 0] nets, [lindex $tree_routed 1] router violations"
    time_extracted tree
    set pins_before [net_pins]
    set masters [cell_masters]
    global_route -start_incremental

    # The sizing's trials cannot see how the ECO routes a resized cell's
    # input net again, so it runs once more on the routed tree.
    set rebalanced [balance_clock_tree $out_dir/clock_balance_routed.rpt [dict keys $corners]]
    puts "eco: [llength $rebalanced] clock tree cells resized on the routed tree"
    set balanced [concat $balanced $rebalanced]
}

# Each data input reaches its boundary register through its port buffer and
# the hold buffers that the repair on global routes put behind it. That
# repair read the clock wires late and padded past need, which costs setup at
# SS. Each chain is cut back one buffer at a time from the register's end
# while hold at FF keeps the trim margin above the ECO's own. The merged net
# keeps the parasitics of its driving part only, so its hold reads low until
# it is routed again, which errs on the safe side.
proc hold_chain {net} {
    global eco_hold_chain_cells
    set chain {}
    while {1} {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : 0} }] 0]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        set passes 0
        foreach pattern $eco_hold_chain_cells { if {[string match $pattern $master]} { set passes 1 } }
        if {!$passes} break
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

# A buffer that the removal leaves in place is not counted.
proc trim_input_chains {} {
    global block eco_hold_margin eco_hold_trim
    set trimmed 0
    foreach port [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready ring_in_data[*] ring_in_valid}] {
        set name  [get_full_name $port]
        set chain [hold_chain [[$block findBTerm $name] getNet]]
        while {[llength $chain]} {
            set slack [port_hold_slack $name]
            if {$slack eq "" || $slack < $eco_hold_margin + $eco_hold_trim} break
            set buffer [lindex $chain end]
            remove_buffers [list $buffer]
            set chain [lrange $chain 0 end-1]
            if {[$block findInst $buffer] eq "NULL"} { incr trimmed }
        }
    }
    puts "eco: $trimmed hold buffers taken off the input ports"
    return $trimmed
}

# The ECO's hold repair pads again the ports that the trim leaves just over
# its margin, so where the settings say so the trim comes after it.
if {!$eco_trim_after_repair} { set trimmed [trim_input_chains] }

repair_timing -setup -setup_margin $eco_setup_margin
if {[llength $hold_cells]} { unset_dont_use $hold_cells }
repair_timing -hold -hold_margin $eco_hold_margin
source flow/scan_hold.tcl
if {[llength $hold_cells]} { set_dont_use $hold_cells }

if {$eco_trim_after_repair} { set trimmed [trim_input_chains] }

set routed [route_changes $pins_before $masters drc]
set rerouted  [lindex $routed 0]
set drc_count [lindex $routed 1]
set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_db      $out_dir/$design.odb
write_verilog -remove_cells $physical_cells $out_dir/$design.v

time_extracted final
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

# Budgets bound to SS setup and FF hold read kind at FF setup and SS hold,
# so those two are timed with the budgets bound to them.
if {$eco_signoff_timing} {
    bind_port_budgets fast slow
    set other_setup [worst_slack -max -corner fast]
    set other_hold  [worst_slack -min -corner slow]
    report_checks -path_delay max -corner fast -group_path_count 10 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $out_dir/setup_fast.rpt
    report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $out_dir/hold_slow.rpt
    bind_port_budgets slow fast
}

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
if {$eco_signoff_timing} {
    puts $report "setup_wns_fast_ps        [format %.1f $other_setup]"
    puts $report "hold_wns_slow_ps         [format %.1f $other_hold]"
}
close $report
report_design_area
