# ============================================================================
# route_def.tcl  DEF of the routed database, before the ECO stage
# ============================================================================

# The spare report reads a DEF. CI stops release 1.4 at detailed routing,
# so the routed database is written out as one here; the stage changes
# nothing in it.
source flow/settings.tcl
read_db $build_dir/route/$design.odb
write_def $build_dir/route/$design.def
