# ============================================================================
# spares.tcl  Spare cell groups over each unit
# ============================================================================

if {[llength $spare_units]} {

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

# The first group goes to the unit's median cell, and each further one to the
# unit cell that lies farthest from every group placed so far, so that the
# groups cover the whole unit, its outlying cells included, and no cell is
# left far from a spare.
proc median_point {points} {
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set middle [expr {[llength $points] / 2}]
    list [lindex $xs $middle] [lindex $ys $middle]
}

proc group_places {points groups} {
    set place [median_point $points]
    set places [list $place]
    set distances [lmap point $points { expr {abs([lindex $point 0] - [lindex $place 0]) + abs([lindex $point 1] - [lindex $place 1])} }]
    while {[llength $places] < $groups} {
        set farthest 0
        set index 0
        foreach distance $distances {
            if {$distance > [lindex $distances $farthest]} { set farthest $index }
            incr index
        }
        set place [lindex $points $farthest]
        lappend places $place
        set distances [lmap point $points distance $distances {
            expr {min($distance, abs([lindex $point 0] - [lindex $place 0]) + abs([lindex $point 1] - [lindex $place 1]))}
        }]
    }
    return $places
}

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------

# Each tie cell holds at most spare_tie_fanout inputs, and a new one is made
# when the last one is full. Its net is named apart from the cell, since a
# netlist may not give a net and a cell one name. The tie nets are kept from the repair once every
# input is on them, since a dont_touch net takes no new pin.
proc tie_net {prefix level x y} {
    global block db spare_tie_low spare_tie_high spare_tie_fanout tie_state
    set key $prefix,$level
    if {![info exists tie_state($key)] || [lindex $tie_state($key) 1] >= $spare_tie_fanout} {
        set count [expr {[info exists tie_state($key)] ? [lindex $tie_state($key) 2] + 1 : 0}]
        set master [$db findMaster [expr {$level ? $spare_tie_high : $spare_tie_low}]]
        set name ${prefix}_tie[expr {$level ? "high" : "low"}]_$count
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} { [$inst findITerm [$mterm getName]] connect $net }
        }
        set_dont_touch [get_cells $name]
        set tie_state($key) [list $net 0 $count]
    }
    lassign $tie_state($key) net used count
    set tie_state($key) [list $net [expr {$used + 1}] $count]
    return $net
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The cells of a group start in rows of about 5 um around its place, which
# the legalizer then spreads to free sites.
# Spare scan flops join the chains that the stitching after this builds, so
# their SE pins go on the scan enable of the other scan flops and their SI
# pins are left to the stitching.
set scan_enable_net ""
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set scan_enable_net [[$inst findITerm SE] getNet]
    break
}
if {$scan_enable_net eq "" || $scan_enable_net eq "NULL"} { error "spares: no scan flop gives the scan enable net" }

set row_height      [[$db findMaster $spare_tie_low] getHeight]
set dbu             [$block getDbUnitsPerMicron]
set spare_row_width [expr {5 * $dbu}]
set spare_count 0
set spare_report [open $build_dir/place/spares.rpt w]
puts $spare_report "group x_um y_um cells"

foreach {unit prefixes groups clock} $spare_units {
    set points {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set inside 0
        foreach prefix $prefixes { if {[string match ${prefix}.* $name]} { set inside 1; break } }
        if {!$inside} continue
        lassign [$inst getLocation] x y
        lappend points [list $x $y]
    }
    if {[llength $points] < $groups} { error "spares: unit $unit has [llength $points] placed cells for $groups groups" }
    set clock_net [[$block findBTerm $clock] getNet]

    set group 0
    foreach place [group_places $points $groups] {
        lassign $place center_x center_y
        set prefix [format spare_%s_%02d $unit $group]
        set offset 0
        set row 0
        set cells 0
        foreach {kind master_name count} $spare_group_cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            if {[$master findMTerm CLK] ne "NULL" && $unit ni $spare_flop_units} continue
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
                $inst setLocation [expr {$center_x - $spare_row_width / 2 + $offset}] [expr {$center_y + $row * $row_height}]
                $inst setPlacementStatus PLACED
                incr offset [$master getWidth]
                if {$offset > $spare_row_width} { set offset 0; incr row }
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                    set pin [$mterm getName]
                    set iterm [$inst findITerm $pin]
                    switch -- $pin {
                        CLK             { $iterm connect $clock_net }
                        SE              { $iterm connect $scan_enable_net }
                        SI              {}
                        RESETN - SETN   { $iterm connect [tie_net $prefix 1 $center_x [expr {$center_y + $row_height}]] }
                        default         { $iterm connect [tie_net $prefix 0 $center_x [expr {$center_y - $row_height}]] }
                    }
                }
                # The stitching takes a scan flop's QN net to the next SI.
                if {[$master findMTerm SI] ne "NULL"} {
                    [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
                }
                # A dont_touch flop stops the tree builder, so only the gates
                # are kept from the repair.
                if {[$master findMTerm CLK] eq "NULL"} { set_dont_touch [get_cells [$inst getName]] }
                incr cells
            }
        }
        puts $spare_report "$prefix [format %.2f [expr {double($center_x) / $dbu}]] [format %.2f [expr {double($center_y) / $dbu}]] $cells"
        incr spare_count $cells
        incr group
    }
}

foreach net [$block getNets] {
    if {[string match spare_*_tie* [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}

global_connect
close $spare_report
puts "spares: $spare_count spare cells"

}
