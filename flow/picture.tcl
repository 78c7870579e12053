# ============================================================================
# picture.tcl  Layout picture coloured by unit
# ============================================================================

source flow/settings.tcl
set def_file $build_dir/place/$design.def
if {[info exists ::env(PICTURE_DEF)]} { set def_file $::env(PICTURE_DEF) }
set png_file [file rootname $def_file].png
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

# ----------------------------------------------------------------------------
# Units and legend
# ----------------------------------------------------------------------------

# Highlight group by top-level instance prefix. The GUI offers eight groups
# with fixed colours, so the register units share one. Cells outside the
# units (top-level buffers and clock tree) stay grey.
set unit_groups {
    u_engine      0
    u_egress      1
    u_window      2
    u_ingress     3
    u_store       4
    u_eliminator  5
    u_core_regs   6
    u_reg_cdc     6
    u_ring_node   6
    u_row_memory  6
    u_core_reset  6
    u_ring_reset  6
}
set macro_group   7

# Group colours as the GUI draws them
set group_colors {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}

set legend {
    ingress     3
    eliminator  5
    window      2
    engine      0
    store       4
    egress      1
    registers   6
    SRAM        7
}

# The spare picture of a layout with decap and no fill draws the spare cells
# and the decap over the units in grey.
set spare_picture [expr {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES) ne ""}]
if {$spare_picture} {
    set legend {
        spares  1
        decap   5
        SRAM    7
    }
}

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

# Highlights and display controls exist only while the GUI runs, so the
# drawing is handed to gui::show, which runs it offscreen and then exits.
proc draw_picture {} {
    global unit_groups macro_group group_colors legend width png_file spare_picture

    # Cells, macros and pins only
    gui::set_display_controls "*"                     visible false
    gui::set_display_controls "Instances/StdCells/*"  visible true
    if {$spare_picture} { gui::set_display_controls "Instances/Physical/*" visible true }
    gui::set_display_controls "Instances/Macro"       visible true
    gui::set_display_controls "Nets/*"                visible true
    gui::set_display_controls "Shape Types/Pins"      visible true
    gui::set_display_controls "Shape Types/Pin Names" visible true
    gui::set_display_controls "Misc/Labels"           visible true

    # Pin markers are drawn only on visible layers, in the layer's colour.
    # The pin layers are shown in white while their routing stays hidden.
    foreach layer {M4 M5} {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color   "#ffffff"
    }

    # Cells by unit, macros apart
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set unit [lindex [split $name .] 0]
        if {$spare_picture} {
            if {[[$inst getMaster] isBlock]} {
                gui::highlight_inst $name $macro_group
            } elseif {[string match spare_* $name]} {
                gui::highlight_inst $name 1
            } elseif {[string match DECAP* [[$inst getMaster] getName]]} {
                gui::highlight_inst $name 5
            }
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            gui::highlight_inst $name $macro_group
        } elseif {[dict exists $unit_groups $unit]} {
            gui::highlight_inst $name [dict get $unit_groups $unit]
        } elseif {[string match u_* $unit]} {
            error "no colour for unit $unit"
        }
    }

    # Frame of the die plus 5%, with a legend strip below it. The scale is
    # rounded up to a whole database unit a pixel, and the frame is widened
    # by a quarter pixel, since the image otherwise comes out a pixel short.
    lassign [ord::get_die_area] x0 y0 x1 y1
    set dbu [[ord::get_db] getDbuPerMicron]
    set margin_y [expr {0.05 * ($y1 - $y0)}]
    set um_per_px [expr {ceil(1.1 * ($x1 - $x0) * $dbu / $width) / $dbu}]
    set margin_x [expr {(($width + 0.25) * $um_per_px - ($x1 - $x0)) / 2}]
    set strip [expr {44 * $um_per_px}]
    set area [list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y - $strip}] \
                   [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]]

    # Legend, two rows of five
    set entries {}
    foreach {label group} $legend { lappend entries $label [lindex $group_colors $group] }
    lappend entries pins #ffffff
    set pitch [expr {($x1 - $x0) / 5}]
    set row_height [expr {20 * $um_per_px}]
    set index 0
    foreach {label color} $entries {
        set x [expr {$x0 + ($index % 5) * $pitch}]
        set y [expr {$y0 - $margin_y - ($index / 5 + 0.5) * $row_height}]
        add_label -position [list $x $y] -anchor "left center" -color $color "\u25a0"
        add_label -position [list [expr {$x + 18 * $um_per_px}] $y] -anchor "left center" \
            -color #d0d0d0 $label
        incr index
    }

    save_image -area $area -resolution $um_per_px $png_file
}

gui::show draw_picture false
