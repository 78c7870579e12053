# ============================================================================
# views.tcl  Hand-off views of the routed decoder
# ============================================================================

source flow/settings.tcl
set out_dir $build_dir/views
file mkdir $out_dir

# A session with VIEW_CORNER set to SS, TT or FF writes that corner's
# parasitics, and at SS and FF its timing model. One without it writes the
# abstract, the netlist and the constraints of each mode, and then the list of
# views.
set view_corner ""
if {[info exists ::env(VIEW_CORNER)]} { set view_corner $::env(VIEW_CORNER) }

if {$view_corner ne ""} {

    # ------------------------------------------------------------------------
    # Corner views
    # ------------------------------------------------------------------------

    # Only this corner's Liberty is loaded, since a session with both can give
    # the fast model the slow clock-to-output, which hides hold misses at the
    # top.
    set corner ""
    foreach {name tag} [concat $corners {typical TT}] {
        if {$tag eq $view_corner} { set corner $name }
    }
    if {$corner eq ""} {
        error "views: VIEW_CORNER is $view_corner, not one of [dict values $corners] TT"
    }
    define_corners $corner
    foreach lib [corner_libs $view_corner] { read_liberty -corner $corner $lib }
    read_db $build_dir/final/$design.odb

    # The functional constraints are read without their port drivers, which
    # the top brings itself. A driving cell on core_clk can otherwise enter
    # every arc of the model, and no command takes one off again, so
    # set_driving_cell does nothing while the file is read.
    rename set_driving_cell port_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $func_sdc
    rename set_driving_cell {}
    rename port_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]

    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    write_spef $out_dir/${design}_$view_corner.spef

    # The typical corner serves the loop report only and gets no model.
    if {$view_corner in [dict values $corners]} {
        write_timing_model -corner $corner -library_name ${design}_$view_corner \
            $out_dir/${design}_$view_corner.lib
    }
    report_clock_latency -digits 1

} else {

    # ------------------------------------------------------------------------
    # Abstract and netlist
    # ------------------------------------------------------------------------

    define_corners slow fast
    foreach {corner tag} $corners {
        foreach lib [corner_libs $tag] { read_liberty -corner $corner $lib }
    }
    read_db $build_dir/final/$design.odb

    # Shapes are merged by the default factor. A layer blocked over the whole
    # die would shut in the pins on it, and the router at the top then finds
    # no access to them.
    write_abstract_lef $out_dir/$design.lef
    write_verilog -remove_cells [concat $physical_cells $fill_cells] $out_dir/$design.v

    # ------------------------------------------------------------------------
    # Constraints of each mode
    # ------------------------------------------------------------------------

    # Each mode is written as the timer holds it, with the port budgets bound
    # to the reference pins chosen on the extracted clock tree, so that the
    # file stands without the helper that the source constraints call. The
    # writer names the slow library in each driving cell, which a session at
    # the fast corner does not hold, so that name is taken out.
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set ::clock_tree_built 1

    foreach {mode mode_sdc} [list func $func_sdc shift $shift_sdc] {
        set sdc_file $out_dir/${design}_$mode.sdc
        read_sdc -mode $mode $mode_sdc
        write_sdc -mode $mode $sdc_file
        set file [open $sdc_file]
        set text [read $file]
        close $file
        regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text
        set file [open $sdc_file w]
        puts -nonewline $file $text
        close $file
    }

    # ------------------------------------------------------------------------
    # List of views
    # ------------------------------------------------------------------------

    set views [list $design.gds $design.lef $design.v ${design}_pin_order.txt \
                   ${design}_func.sdc ${design}_shift.sdc ${design}_SS.lib ${design}_FF.lib]
    foreach tag {SS TT FF} { lappend views ${design}_$tag.spef }
    foreach tag {SS TT FF} { lappend views ${design}_loop_$tag.rpt }

    set report [open $out_dir/views.rpt w]
    puts $report [format "%-28s %12s" view bytes]
    foreach name $views {
        if {![file exists $out_dir/$name]} {
            close $report
            error "views: $out_dir/$name is missing"
        }
        puts $report [format "%-28s %12d" $name [file size $out_dir/$name]]
    }
    close $report
}
