# ============================================================================
# scan_order.tcl  Scan chains reordered by clock leaf, after the tree
# ============================================================================
#
# Sourced by cts.tcl once both trees are built, before any repair. Each chain
# keeps its flops, its ends and its lockup latches. Inside every stretch of one
# clock domain, the flops are regrouped so that flops on one leaf net of the
# tree follow each other, which leaves a clock skew only at the few links
# between leaf groups. Groups keep the order of the placement stitch, so the
# chain keeps its route along its stripe.

set block [ord::get_db_block]

proc read_chain_report {path} {
    global lockup_count
    set chains {}
    set chain ""
    set file [open $path r]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+) flops (\d+) lockups (\d+)} $line -> chain count lockups]} {
            dict set chains $chain {}
            set lockup_count($chain) $lockups
        } elseif {$chain ne "" && [string trim $line] ne ""} {
            dict lappend chains $chain [string trim $line]
        }
    }
    close $file
    return $chains
}

# The clock port behind a flop, through the tree's buffers and clock gates
proc clock_port_of_flop {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "scan_order: clock of [$inst getName] has no driver" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Removes a buffer that is left without a load, and any buffer behind it that
# thereby loses its last load.
proc remove_unloaded_buffer {net} {
    global block removed_buffers
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed_buffers
        set net $input_net
    }
}

# ----------------------------------------------------------------------------
# Chains from the placement stitch
# ----------------------------------------------------------------------------

set stitched [read_chain_report $build_dir/place/scan_chains.rpt]
set removed_buffers 0
set links_before 0
set links_after 0
set order_report [open $out_dir/scan_chains.rpt w]

foreach chain [lsort -integer [dict keys $stitched]] {
    set flops [lmap name [dict get $stitched $chain] { $block findInst $name }]

    # Stretches of one clock domain, each with its first and last flop kept
    set stretches {}
    set stretch {}
    set domain ""
    foreach flop $flops {
        set port [clock_port_of_flop $flop]
        if {$port ne $domain && $stretch ne {}} {
            lappend stretches $stretch
            set stretch {}
        }
        set domain $port
        lappend stretch $flop
    }
    lappend stretches $stretch

    set order {}
    foreach stretch $stretches {
        if {[llength $stretch] < 4} {
            lappend order {*}$stretch
            continue
        }
        set inner [lrange $stretch 1 end-1]

        # Leaf groups in the order of their mean position along the stretch
        set groups {}
        set position 0
        foreach flop $inner {
            dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
            incr position
        }
        set ranked {}
        dict for {leaf members} $groups {
            set sum 0
            foreach member $members { incr sum [lindex $member 0] }
            lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
        }
        set regrouped {}
        foreach entry [lsort -real -index 0 $ranked] {
            foreach member [lindex $entry 1] { lappend regrouped [lindex $member 1] }
        }
        lappend order [lindex $stretch 0] {*}$regrouped [lindex $stretch end]
    }

    # Links between different leaf nets, before and after
    for {set index 1} {$index < [llength $flops]} {incr index} {
        foreach list_name {flops order} counter {links_before links_after} {
            set list [set $list_name]
            set previous [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]
            set current  [[[lindex $list $index] findITerm CLK] getNet]
            if {$previous ne $current} { incr $counter }
        }
    }

    # Rewire each scan input that takes a new predecessor. The scan input goes
    # straight onto the predecessor's QN net, ahead of any buffer that the
    # placement repair put on it. A link between clock domains passes its
    # lockup latch and is never rewired, since a stretch keeps its ends.
    for {set index 1} {$index < [llength $order]} {incr index} {
        set flop     [lindex $order $index]
        set previous [lindex $order [expr {$index - 1}]]
        if {[clock_port_of_flop $flop] ne [clock_port_of_flop $previous]} continue
        set scan_in  [$flop findITerm SI]
        set wanted   [[$previous findITerm QN] getNet]
        set old_net  [$scan_in getNet]
        if {$old_net eq $wanted} continue
        $scan_in disconnect
        $scan_in connect $wanted
        remove_unloaded_buffer $old_net
    }

    # The chain ends on the same flop, so its scan_out buffer is unchanged.
    if {[lindex $order end] ne [lindex $flops end] || [lindex $order 0] ne [lindex $flops 0]} {
        error "scan_order: chain $chain changed its ends"
    }
    if {[lsort [lmap flop $order { $flop getName }]] ne [lsort [dict get $stitched $chain]]} {
        error "scan_order: chain $chain lost or gained flops"
    }

    puts $order_report "chain $chain flops [llength $order] lockups $lockup_count($chain)"
    foreach flop $order { puts $order_report "  [$flop getName]" }
}
close $order_report

# Every lockup latch still drives the scan input after it.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_lockup_latch} continue
    set loads [lsearch -all -inline -not [lmap iterm [[[$inst findITerm Q] getNet] getITerms] { $iterm isInputSignal }] 0]
    if {[llength $loads] == 0} { error "scan_order: lockup latch [$inst getName] drives nothing" }
}

puts "scan_order: links between leaf nets $links_before before, $links_after after;\
      $removed_buffers unloaded buffers removed"
