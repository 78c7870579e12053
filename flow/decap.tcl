# ============================================================================
# decap.tcl  Decap cells before detailed routing
# ============================================================================

if {[llength $decap_cells]} {

# Placed where the static IR drop of VDD is largest, into the gaps of the
# rows, so that the router sees them and fill takes only what is left. The
# bank strip is kept clear: its channels hold the crossbar registers and the
# repair's buffers, and the ECO's new and resized cells need their free
# sites there. The placement takes one target for the whole core, so the
# cells that it puts in the strip are taken out again.
set block [ord::get_db_block]
set strip {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    if {![llength $strip]} { set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]; continue }
    lassign $strip x1 y1 x2 y2
    set strip [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
if {![llength $strip]} { error "decap: no $bank_master to find the bank strip by" }
lassign $strip strip_x1 strip_y1 strip_x2 strip_y2
set strip_y1 [expr {$strip_y1 - round($macro_halo * [$block getDbUnitsPerMicron])}]

analyze_power_grid -net VDD
insert_decap -target_cap $decap_target_cap -cells $decap_cells -net VDD
set removed 0
foreach inst [$block getInsts] {
    if {![dict exists $decap_cells [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= $strip_x1 && $x < $strip_x2 && $y >= $strip_y1 && $y < $strip_y2} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "decap: $removed cells taken out of the bank strip"
global_connect

set decap_count 0
set decap_area  0
set decap_cap   0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $decap_cells $master]} continue
    incr decap_count
    set decap_area [expr {$decap_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    set decap_cap  [expr {$decap_cap + [dict get $decap_cells $master]}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts "decap: $decap_count cells, [format %.1f [expr {double($decap_area) / $dbu / $dbu}]] um2,\
      [format %.1f $decap_cap] fF of $decap_target_cap fF"

}
