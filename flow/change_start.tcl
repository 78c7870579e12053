# ============================================================================
# change_start.tcl  Release 1.1's routed database as DEF, the ECO's start
# ============================================================================

# The sign-off's frozen check reads the start as DEF.
source flow/settings.tcl
set out_dir $build_dir/start
file mkdir $out_dir
read_db $::env(CHANGE_START_DB)
write_def $out_dir/$design.def
