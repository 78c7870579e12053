# ============================================================================
# floorplan.tcl  Outline, macros, keep-outs, taps and pins
# ============================================================================

source flow/settings.tcl
set out_dir $build_dir/floorplan
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_verilog $build_dir/synth/$design.v
link_design $design

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The frozen outline, held against the netlist's own area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area  [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_width / $core_height}]
if {abs($utilization - $core_utilization) > 0.005} {
    error "floorplan: the netlist fills [format %.1f [expr {100 * $utilization}]]% of the frozen core"
}

# The bank strip spans the north edge: banks, one pin channel per pair, and the
# gaps between pairs.
set bank_master_db [[ord::get_db] findMaster $bank_master]
set row_master_db  [[ord::get_db] findMaster $row_master]
set bank_width     [expr {double([$bank_master_db getWidth]) / $dbu}]
set bank_height    [expr {double([$bank_master_db getHeight]) / $dbu}]
set row_width      [expr {double([$row_master_db getWidth]) / $dbu}]
set row_height     [expr {double([$row_master_db getHeight]) / $dbu}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    if {![regexp $bank_pattern [$inst getName] -> index]} {
        error "bank [$inst getName] carries no bank index"
    }
    dict set banks $index $inst
}
set bank_count [dict size $banks]
set pair_count [expr {$bank_count / 2}]
if {$bank_count != 16} { error "found $bank_count instances of $bank_master, expected 16" }

set strip_width [expr {$bank_count * ($bank_width + 0.054) + $pair_count * ($bank_channel_min + 0.054) \
                       + ($pair_count - 1) * $bank_pair_gap}]
if {$core_width < $strip_width} {
    error "floorplan: the core is [format %.1f $core_width] um wide, the bank strip needs [format %.1f $strip_width]"
}

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} { set site $found }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_pitch   [expr {double([$site getHeight]) / $dbu}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_pitch - round($core_height / $row_pitch)) > 1e-6} {
    error "floorplan: the core is not a whole number of sites and rows"
}

set core_llx $core_margin_west
set core_lly $core_margin_y
set core_urx [expr {$core_margin_west + $core_width}]
set core_ury [expr {$core_margin_y + $core_height}]
set die_urx  [expr {$core_urx + $core_margin_east}]
set die_ury  [expr {$core_ury + $core_margin_y}]
if {abs($die_urx - 2 * $die_ury) > $site_width} {
    error "floorplan: the die is [format %.3f $die_urx] x [format %.3f $die_ury] um, not 2:1 within a site"
}
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Bank strip
# ----------------------------------------------------------------------------

# Bank 2k faces bank 2k+1 across the pin channel of bank pair k: all pins lie
# on the west edge of the LEF, so the first bank is mirrored (MY).
set channel [expr {floor(($core_width - $bank_count * ($bank_width + 0.054) \
                          - ($pair_count - 1) * $bank_pair_gap) / $pair_count / $site_width) * $site_width}]
set pin_pitch 0.048
set bank_y    [expr {floor(($core_ury - $bank_height) / $pin_pitch) * $pin_pitch}]
set x $core_llx
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set first_x  [expr {ceil($x / $site_width - 1e-6) * $site_width}]
    set second_x [expr {ceil(($first_x + $bank_width + $channel) / $site_width - 1e-6) * $site_width}]
    place_macro -macro_name [[dict get $banks [expr {2 * $pair}]] getName] \
        -location [list $first_x $bank_y] -orientation MY -exact
    place_macro -macro_name [[dict get $banks [expr {2 * $pair + 1}]] getName] \
        -location [list $second_x $bank_y] -orientation R0 -exact
    set x [expr {$second_x + $bank_width + $bank_pair_gap}]
}

# ----------------------------------------------------------------------------
# Row memory
# ----------------------------------------------------------------------------

# The low and high halves face each other across the eliminator, centred in
# the band under the strip.
set band_top  [expr {$bank_y - $macro_halo}]
set row_y     [expr {floor(($core_lly + ($band_top - $core_lly - $row_height) / 2) / $pin_pitch) * $pin_pitch}]
set row_mid   [expr {$core_llx + $row_center_x * $core_width}]
set low_x     [expr {floor(($row_mid - $row_gap / 2 - $row_width) / $site_width) * $site_width}]
set high_x    [expr {ceil(($row_mid + $row_gap / 2) / $site_width) * $site_width}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $row_master} continue
    if {![regexp $row_pattern [$inst getName] -> half]} {
        error "row memory [$inst getName] is neither low nor high"
    }
    if {$half eq "low"} {
        place_macro -macro_name [$inst getName] -location [list $low_x $row_y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $high_x $row_y] -orientation R0 -exact
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each port goes where the written pin order puts it: a group of ports along
# one edge from a start position at a fixed pitch. The positions were chosen on
# the layer's tracks, and a pin that lands off its track stops the floorplan.
proc expand_bus {token} {
    if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> name first last]} { return [list $token] }
    set step [expr {$last >= $first ? 1 : -1}]
    set ports {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend ports "$name\[$bit\]" }
    return $ports
}

set placed_ports {}
set pin_file [open $pin_order_file]
while {[gets $pin_file line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    set ports [concat {*}[lmap token [lrange $line 4 end] { expand_bus $token }]]
    lassign $line edge layer start pitch
    set position $start
    foreach port $ports {
        if {[get_ports -quiet $port] eq ""} { error "pin order: $port is no port of $design" }
        switch $edge {
            west  { set location [list [expr {$pin_depth / 2}] $position]; set size [list $pin_depth $pin_width] }
            east  { set location [list [expr {$die_urx - $pin_depth / 2}] $position]; set size [list $pin_depth $pin_width] }
            south { set location [list $position [expr {$pin_depth / 2}]]; set size [list $pin_width $pin_depth] }
            north { set location [list $position [expr {$die_ury - $pin_depth / 2}]]; set size [list $pin_width $pin_depth] }
            default { error "pin order: unknown edge $edge" }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size

        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        if {$edge in {west east}} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
        if {abs($centre - $position) > 0.0005} {
            error "pin order: $port landed at [format %.3f $centre] um, written at $position"
        }
        lappend placed_ports $port
        set position [expr {$position + $pitch}]
    }
}
close $pin_file

foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed_ports} { error "pin order: no place for [$bterm getName]" }
}

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------

set report [open $out_dir/floorplan.rpt w]
puts $report "cell_area_um2    [format %.1f $cell_area]"
puts $report "macro_area_um2   [format %.1f $macro_area]"
puts $report "core_width_um    [format %.3f $core_width]"
puts $report "core_height_um   [format %.3f $core_height]"
puts $report "utilization      [format %.4f [expr {($cell_area + $macro_area) / $core_width / $core_height}]]"
puts $report "bank_channel_um  [format %.3f $channel]"
close $report

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
