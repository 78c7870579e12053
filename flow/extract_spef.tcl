# ============================================================================
# extract_spef.tcl  Parasitics of a DEF, as the sign-off extracts them
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach name {fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$name.lef }
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the
# platform's values, which are in kohm.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
