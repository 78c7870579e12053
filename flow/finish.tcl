# ============================================================================
# finish.tcl  Fill, supply connections and the final views
# ============================================================================

source flow/settings.tcl
set out_dir $build_dir/final
file mkdir $out_dir

read_db $build_dir/eco/$design.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break the spacing
# to wires that are already there.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $out_dir/$design.odb
write_def     $out_dir/$design.def
write_verilog -remove_cells [concat $physical_cells $fill_cells] $out_dir/$design.v
