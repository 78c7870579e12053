# ============================================================================
# change.tcl  Netlist patch placed and routed on the frozen layout
# ============================================================================

source flow/settings.tcl
source flow/change_settings.tcl
set out_dir $build_dir/change
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design and corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner tag} $corners {
    foreach lib [corner_libs $tag] { read_liberty -corner $corner $lib }
}
read_db $change_start_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]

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

set start_insts {}
set names_file [open $out_dir/start_cells.txt w]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getLocation]
    puts $names_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $names_file

set patch_lines {}
set patch_file [open $change_patch]
foreach line [split [read $patch_file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lappend patch_lines $line
}
close $patch_file

# The layout keeps the brackets of an escaped Verilog name as \[ and \].
proc layout_name {name} {
    string map {[ \\[ ] \\]} [string map {\\ {}} $name]
}

# Slack at the start of each frozen pin that the patch reads, for the
# isolation of tight nets below. It is taken before the first edit, since the
# timer follows the edits and would see paths through new cells that are not
# placed yet.
proc start_slack {name pin} {
    global start_slacks
    if {![dict exists $start_slacks $name/$pin]} {
        dict set start_slacks $name/$pin [get_property [sta::find_pin $name/$pin] slack_max]
    }
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set start_slacks {}
foreach line $patch_lines {
    if {[lindex $line 0] ni {load endpoint} || [lindex $line 3] ne "pin"} continue
    lassign [lrange $line 4 5] name pin
    set inst [$block findInst [layout_name $name]]
    if {$inst eq "NULL"} continue
    start_slack [$inst getName] $pin
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
            start_slack [$load getName] Y
        }
    }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

proc find_inst {name} {
    global block
    set inst [$block findInst [layout_name $name]]
    if {$inst eq "NULL"} { error "change: no instance $name in the layout" }
    return $inst
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "change: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# New registers are scan flops from the start, with the twin of the cell
# that synthesis chose.
set new_registers {}
set changed_registers {}
foreach line $patch_lines {
    lassign $line kind state name master
    if {$kind ne "register"} continue
    if {$state eq "changed"} {
        find_inst $name
        lappend changed_registers [layout_name $name]
        continue
    }
    if {![dict exists $scan_twins $master]} { error "change: $master of $name has no scan twin" }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [layout_name $name]]
    lappend new_registers $inst
}

# Copied gates and their output nets
set new_cells {}
foreach line $patch_lines {
    lassign $line kind name master
    if {$kind ne "cell"} continue
    set master_cell [$db findMaster $master]
    if {$master_cell eq "NULL"} { error "change: no cell $master" }
    lappend new_cells [odb::dbInst_create $block $master_cell $name]
}

# A frozen net with little setup slack gives the new loads a buffer of their
# own beside its driver, so that its own paths see one more pin and no more.
set isolated {}
set isolation_slacks {}
set isolation_index 0
proc source_net {inst pin} {
    global block db isolated isolation_slacks start_slacks isolation_index start_insts change_prefix change_isolation_slack change_isolation_buffer
    set net [output_net $inst $pin]
    set name [$inst getName]
    if {![dict exists $start_insts $name]} { return $net }
    if {[dict exists $isolated $name/$pin]} { return [dict get $isolated $name/$pin] }
    if {![dict exists $start_slacks $name/$pin]} { error "change: no start slack of $name/$pin" }
    set slack [dict get $start_slacks $name/$pin]
    if {$slack eq "" || $slack >= $change_isolation_slack} { return $net }
    # A buffer of the start on that net whose own output has the slack serves;
    # otherwise a new one is placed beside the driver.
    set buffered ""
    set best $change_isolation_slack
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$load getMaster] getName]]} continue
        if {![dict exists $start_insts [$load getName]]} continue
        set load_slack [dict get $start_slacks [$load getName]/Y]
        if {$load_slack ne "" && $load_slack >= $best} {
            set best $load_slack
            set buffered [[$load findITerm Y] getNet]
        }
    }
    if {$buffered eq ""} {
        set buffer_name "${change_prefix}isolation_$isolation_index"
        incr isolation_index
        set buffer [odb::dbInst_create $block [$db findMaster $change_isolation_buffer] $buffer_name]
        set buffered [odb::dbNet_create $block "${buffer_name}_Y"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    dict set isolated $name/$pin $buffered
    dict set isolation_slacks $name/$pin $slack
    return $buffered
}

proc key_net {key} {
    global block
    lassign $key kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
        pin  { return [source_net [find_inst $name] $pin] }
        port {
            # An input port's only load is its port buffer, whose output
            # carries the signal inside.
            set net [[$block findBTerm $name] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { return [output_net [$iterm getInst] Y] }
            }
            error "change: port $name has no port buffer"
        }
        default { error "change: no constant is expected in the patch ($key)" }
    }
}

set old_d_nets {}
foreach line $patch_lines {
    set kind [lindex $line 0]
    switch $kind {
        drive {
            lassign $line kind name pin net_name
            if {$net_name eq "-"} continue
            [[find_inst $name] findITerm $pin] connect [key_net [list net $net_name]]
        }
        load {
            lassign $line kind name pin
            [[find_inst $name] findITerm $pin] connect [key_net [lrange $line 3 end]]
        }
        endpoint {
            lassign $line kind name pin
            set iterm [[find_inst $name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                lappend old_d_nets [$iterm getNet]
                $iterm disconnect
            }
            $iterm connect [key_net [lrange $line 3 end]]
        }
    }
}
set isolation_buffers 0
foreach buffered [lsort -unique [dict values $isolated]] {
    foreach iterm [$buffered getITerms] {
        if {[$iterm isOutputSignal] && ![dict exists $start_insts [[$iterm getInst] getName]]} {
            lappend new_cells [$iterm getInst]
            incr isolation_buffers
        }
    }
}
set isolation_file [open $out_dir/isolated_nets.txt w]
dict for {pin slack} $isolation_slacks {
    puts $isolation_file [format "%-60s %8.1f %s" $pin $slack [[dict get $isolated $pin] getName]]
}
close $isolation_file
puts "change: [llength $new_registers] registers and [llength $new_cells] gates added,\
      [llength $changed_registers] registers given new fan-in cones, [dict size $isolated] nets isolated, $isolation_buffers by new buffers"

# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------

# Each new register takes the clock leaf, scan enable and place of its
# partner among the frozen registers, and follows it in its scan chain.
set chains {}
set chain_file [open $change_chains_in]
set chain_index -1
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+) flops \d+ lockups (\d+)} $line -> chain_index lockups]} {
        dict set chains $chain_index [list $lockups {}]
    } elseif {[string trim $line] ne ""} {
        set flops [lindex [dict get $chains $chain_index] 1]
        lappend flops [string trim $line]
        dict set chains $chain_index [list [lindex [dict get $chains $chain_index] 0] $flops]
    }
}
close $chain_file

proc partner_of {name} {
    global change_partners
    set name [string map {\\ {}} $name]
    foreach {pattern partner} $change_partners {
        if {[regexp $pattern $name -> index]} { return [format $partner $index] }
        if {[regexp $pattern $name]} { return $partner }
    }
    error "change: no partner register for $name"
}

set moved_scan 0
foreach inst $new_registers {
    set name    [$inst getName]
    set partner [find_inst [partner_of $name]]
    [$inst findITerm CLK] connect [[$partner findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$partner findITerm SE] getNet]
    output_net $inst QN
    lassign [$partner getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # In the chain, the partner's successor now takes its scan input from
    # the new register, which takes the partner's scan path.
    set found 0
    dict for {chain entry} $chains {
        lassign $entry lockups flops
        set position [lsearch -exact $flops [$partner getName]]
        if {$position < 0} continue
        if {$position == [llength $flops] - 1} { error "change: partner [$partner getName] ends chain $chain" }
        set next [find_inst [lindex $flops [expr {$position + 1}]]]
        set scan_net [[$next findITerm SI] getNet]
        foreach iterm [$scan_net getITerms] {
            if {[$iterm isOutputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
                error "change: [$next getName] follows a lockup latch"
            }
        }
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect [[$inst findITerm QN] getNet]
        [$inst findITerm SI] connect $scan_net
        dict set chains $chain [list $lockups [linsert $flops [expr {$position + 1}] $name]]
        set found 1
        break
    }
    if {!$found} { error "change: partner [$partner getName] is in no scan chain" }
}

set chain_report [open $out_dir/scan_chains.rpt w]
dict for {chain entry} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $entry lockups flops
    puts $chain_report "chain $chain flops [llength $flops] lockups $lockups"
    foreach name $flops { puts $chain_report "  $name" }
}
close $chain_report

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# The gates that only fed the old cones are taken out of the logic, and kept
# in place as spare cells with their inputs tied low, since the frozen
# placement keeps every cell of the start.
proc net_is_read {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    set name [$master getName]
    return [expr {![string match SDF* $name] && ![string match DFF* $name] && ![string match DLL* $name] &&
                  ![string match ICG* $name] && ![string match TAP* $name] && ![string match FILL* $name]}]
}

set spares {}
set queue $old_d_nets
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[net_is_read $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_logic $driver]} continue
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_is_read [$iterm getNet]]} { set live 1 }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend inputs [$iterm getNet]
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    lappend spares $driver
    lappend queue {*}$inputs
}

# Nets left with no pin at all
set removed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}

# Spare inputs, tied low by a tie cell beside each group of spares
set tie_master [$db findMaster $change_tie_cell]
set ties 0
set spare_groups {}
foreach inst $spares {
    lassign [$inst getLocation] x y
    set pitch [expr {$change_tie_pitch * [$block getDbUnitsPerMicron]}]
    set key "[expr {int($x / $pitch)}] [expr {int($y / $pitch)}]"
    dict lappend spare_groups $key $inst
}
dict for {key group} $spare_groups {
    set pins {}
    foreach inst $group {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend pins $iterm }
        }
    }
    for {set first 0} {$first < [llength $pins]} {incr first $change_tie_fanout} {
        set name "${change_prefix}tie_$ties"
        set tie  [odb::dbInst_create $block $tie_master $name]
        set net  [odb::dbNet_create $block "${name}_L"]
        [$tie findITerm L] connect $net
        set near [[lindex $pins $first] getInst]
        lassign [$near getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        foreach iterm [lrange $pins $first [expr {$first + $change_tie_fanout - 1}]] { $iterm connect $net }
        lappend new_cells $tie
        incr ties
    }
}
puts "change: [llength $spares] gates left dead and kept as spares, $ties tie cells, $removed_nets nets removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new gate starts at the mean place of the placed cells that it
# connects, in a few rounds, so that chains of new gates follow their ends.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            lappend points [$neighbour getLocation]
        }
    }
    return $points
}

for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        if {[string match "${change_prefix}tie_*" [$inst getName]]} continue
        set points [placed_neighbours $inst]
        if {![llength $points]} continue
        set sum_x 0
        set sum_y 0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}

# Only the new cells move: every cell of the start is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] && [dict get $start_insts $name] ne [$inst getLocation]} { incr moved }
}
if {$moved} { error "change: $moved cells of the start moved" }

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The nets whose pins changed are routed again, and the repair may work on
# them alone.
set pins_after [net_pins]
set rerouted 0
set changed_file [open $out_dir/changed_nets.txt w]
dict for {name terms} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $changed_file $name
    incr rerouted
}
close $changed_file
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

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_db $out_dir/$design.odb
write_verilog -remove_cells [list $tap_master] $out_dir/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/hold_fast.rpt

set report [open $out_dir/change.rpt w]
puts $report "new_registers            [llength $new_registers]"
puts $report "changed_registers        [llength $changed_registers]"
puts $report "added_gates              [expr {[llength $new_cells] - $ties - $isolation_buffers}]"
puts $report "tie_cells                $ties"
puts $report "isolated_nets            [dict size $isolated]"
puts $report "isolation_buffers        $isolation_buffers"
puts $report "spare_cells              [llength $spares]"
puts $report "start_cells_moved        $moved"
puts $report "rerouted_nets            $rerouted"
puts $report "router_violations        $drc_count"
puts $report "setup_wns_slow_ps        [format %.1f [worst_slack -max -corner slow]]"
puts $report "hold_wns_fast_ps         [format %.1f [worst_slack -min -corner fast]]"
close $report
