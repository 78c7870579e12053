# ============================================================================
# settings.tcl  Layout settings of rlnc_decoder, by stage
# ============================================================================

set design      rlnc_decoder
set build_dir   build/flow
if {[info exists ::env(FLOW_DIR)]} { set build_dir $::env(FLOW_DIR) }
set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set vt_flavors  {R L SL}
set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [lmap vt $vt_flavors { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_names {fakeram_256x128 fakeram7_64x256}
set macro_lefs  [lmap name $macro_names { string cat $platform/lef/$name.lef }]

# Liberty by corner: the RVT files first, then LVT and SLVT, then the SRAMs,
# whose typical-only views serve both corners under the SDC's 10% derate.
proc corner_libs {corner} {
    global lib_dir macro_names
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach name $macro_names { lappend files $lib_dir/$name.lib }
    return $files
}
set corners     {slow SS fast FF}
set func_sdc    constraints/rlnc_decoder.func.sdc
set shift_sdc   constraints/rlnc_decoder.shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, fixed at RTL freeze: the frozen netlist's cells (10,421.3 um2) and
# macros (25,583.9 um2) fill 61.9% of the core. The floorplan stops if a
# netlist lands more than half a point away from the 62% target. The die is
# 2:1. The west margin keeps the core's origin on the grid that the sites and
# the M4 to M6 tracks share (0.432 um), and the east margin takes the rest of
# the die's width; the south and north margins are 8 rows.
set core_utilization  0.62
set core_width        340.848
set core_height       170.640
set core_margin_west  4.32
set core_margin_east  4.752
set core_margin_y     2.16
set site_name         asap7sc7p5t

# Bank strip along the north edge: 8 facing pairs, back to back. The bank
# width is no multiple of the site, so abutting backs would be snapped 0.02 um
# apart, under the M4 spacing of their obstructions; the gap keeps them at
# least 0.048 um apart.
set bank_master       fakeram_256x128
set bank_pattern      {g_bank\\?\[(\d+)\\?\]}
set bank_pair_gap     0.048
set bank_channel_min  8.0

# Row memory in the south band, facing across the eliminator
set row_master        fakeram7_64x256
set row_pattern       {u_sram_(low|high)}
set row_center_x      0.30
set row_gap           40.0

# Keep-outs and taps
set macro_halo        2.0
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

# Pins, by edge, layer and position
set pin_order_file    flow/pin_order.txt
set pin_width         0.024
set pin_depth         0.384

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018
set m5_strap          {-width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300}
set m6_strap          {-width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513}
set m7_strap          {-width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.000}
set m6_m7_cut_pitch   0.078

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each plain flop and its scan twin, which keeps D, CLK and QN
set scan_twins {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
    DFFLQNx2_ASAP7_75t_R SDFLx2_ASAP7_75t_R
    DFFLQNx3_ASAP7_75t_R SDFLx3_ASAP7_75t_R
}
set scan_enable_port  scan_en
set scan_lockup_latch DLLx1_ASAP7_75t_R
set scan_port_buffer  BUFx4_ASAP7_75t_R
set scan_ring_tail    8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set clock_wire_layer  M5
set place_density     0.70
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* ICG* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}
set placement_seed    1

# Spare cells, placed after global placement and before the scan chains are
# stitched (flow/spares.tcl): the cells of one group, as kind, master and
# count, the tie cells that hold their inputs, the groups of each unit, as
# name, instance prefixes, group count and clock port, and the units whose
# groups hold flops. None in releases 1.1 to 1.3.
set spare_group_cells {}
set spare_tie_low     TIELOx1_ASAP7_75t_R
set spare_tie_high    TIEHIx1_ASAP7_75t_R
set spare_tie_fanout  10
set spare_units       {}
set spare_flop_units  {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built from the core_clk pin in the middle of the south edge.
# Only the three largest base Vt buffers serve, in clusters of up to 40
# registers, so every branch is made of a few strong stages rather than of
# long wires or chains of small cells, and the branches of the west and east
# port registers track the rest at both corners. The skew bound keeps the
# builder from spending skew on timing, and leaves about 10 ps of the 30 ps
# target for routing and repair.
set clock_buffers      {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer  BUFx16f_ASAP7_75t_R
set clock_cluster_size 40
set clock_max_skew     20
set clock_gate_pattern ICG*

# The clock gates come from the RTL as ICGx1, too weak for the root of a tree
# of 128 to 1,060 registers: as ICGx4 they shorten every gated branch, and
# the free-running branches, balanced against them, with it.
set clock_gate_cell    ICGx4_ASAP7_75t_R

# SRAM clocks lead the registers that drive them, which covers the macros'
# input hold without delay cells. Their small tree keeps the smaller buffers,
# whose finer steps let its tap on the register tree give the lead.
set sram_clock_pin      clk
set sram_clock_lead     60
set sram_lead_corner    slow
set sram_root_name      sram_clock_root
set sram_cluster_size   4
set sram_clock_buffers  {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set sram_tap_wire_cost  0.01
set sram_tap_rounds     6
set sram_lead_tolerance 8

# Repair margins, ps
set cts_setup_margin   10
set hold_margin        5

# Hold cells that only the hold repairs may use, none in releases 1.1 to 1.3
set hold_cells         {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back on each layer for the router's own detours. With a
# quarter of every layer held back, the incremental route after the repair
# detoured the banks' write-data nets around the bank strip's overflow
# (release 1.1 at commit 8c2a9c8: 3,995 edges over, setup -156.4 ps after
# the repair). A tenth of M4 to M7 keeps them direct (15 edges over, +25.2
# ps), as it did for release 1.3 (run grade_first).
set route_layer_adjustments {M2-M3 0.25 M4-M7 0.10}

# Setup margin of the repair on global routes, and how far setup and hold at
# global route may still miss for detailed routing to start, ps. Global routes
# read the clock wires and the long write-data wires from the ingress to the
# east banks later than extraction does (register skew 97.5 ps on global
# routes against 43.9 ps extracted, run route_eco; setup -42.6 ps on global
# routes against +34.3 ps after detailed routing, run route_margins), and the
# ECO on extracted wires closes what remains, so setup may miss by up to 60 ps
# here.
set route_setup_margin 5
set route_setup_reach  60
set route_hold_reach   5

# Decap placed before detailed routing (flow/decap.tcl): each master with its
# capacitance between the supplies in fF, and the total to place. None in
# releases 1.1 to 1.3.
set decap_cells       {}
set decap_target_cap  0

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Margins of the last repair, on extracted wires, ps
set eco_setup_margin   5
set eco_hold_margin    3

# A hold buffer comes off an input port's chain only while the port's hold
# slack at FF exceeds the margin by this much, more than one buffer's delay
# there, ps
set eco_hold_trim      20

# The cells that a port's chain may pass through on its way to the register,
# and whether the trim comes after the ECO's hold repair
set eco_hold_chain_cells  {BUF*}
set eco_trim_after_repair 0

# Whether the sized tree is routed before the repair, and the repair and the
# reports time the sign-off's extraction with the port budgets bound to it
set eco_signoff_timing    0

# Sizing of the routed core_clk tree against the design specification's clock
# targets (flow/clock_balance.tcl). Each buffer or clock gate of the tree may
# move along its ladder, one step at a time. The aims keep 6 ps of the 30 ps
# skew target and 4 ps of the +-10 ps offset target for the repair and the
# routing of the ECO that follow, and the mean insertion delay at SS 10 ps
# under its 340 ps target, ps.
set clock_balance_cells {
    {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
     BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
    {ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
}
set clock_balance_spread    24
set clock_balance_offset    6
set clock_balance_insertion 330
set clock_balance_steps     20
set clock_balance_gain      0.005
set clock_balance_keep_levels 0
set clock_balance_presize   {}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Fillers of every Vt, since a gap takes the implant of the cells beside it
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# ----------------------------------------------------------------------------
# Variant
# ----------------------------------------------------------------------------

# A variant of the layout (the 1.25 GHz grade) names a file of its own in
# FLOW_SETTINGS, which sets again only what differs from the settings above.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

# Cells with no logic, which the netlists leave out
set physical_cells [concat [list $tap_master] [dict keys $decap_cells]]
