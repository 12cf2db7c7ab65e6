# dpde layout settings, by stage

# platform
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# SS corner: 0.63 V, 100 C
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach master $macro_masters {
  lappend slow_libs $lib_dir/$master.lib
}

if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
} else {
  set sdc_file $repo_dir/constraints/dpde_flow.sdc
}

# Cells the resizer and the tree may not pick. The platform bars the
# smallest drives for congestion, and the scan and gate cells are placed by
# the flow itself.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# floorplan: the outline frozen with the RTL, 1.6:1 at 46% starting
# utilization of the frozen netlist with its scan flops
set site asap7sc7p5t
set start_utilization 0.46
set die_size {216.00 135.00}
set outline_ratio 1.6
set core_margin 1.08
set macro_halo 2.0
set pin_channel_min 10.0
set back_gap 4.0

# 23 rows under the capture row for the DFE input registers
set input_band 6.21

# Row pieces narrower than this beside a macro get no tap, so tapcell drops them.
set short_row_limit 14.0
set gram_channel 16.0
set gram_centre 0.46
set coupling_edge 0.30

# The solver macro draws the most current of any macro. It stands between
# the supply bump columns at x 175 (VDD) and 200 um (VSS), not in the
# corner 35 um from the nearest VDD bump.
set solver_centre 187.5
set middle_gap 4.0
set channel_mouth 6.0
set macro_pin_track {0.012 0.048}

set pin_layer M5
set pin_pitch 0.384
set pin_depth 0.4
set pin_corner 2.0
set pin_pitch_min 0.24
set m5_track_offset 0.012
set m5_track_pitch 0.048

# routing layers (M8 and M9 carry only the supply mesh)
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3

# The M8/M9 mesh is as wide as the rules allow (2 um, 1 um apart), and M6
# straps sit in the gaps between M8 straps. Offsets are strap centres.
set mesh_pitch 6.0
set mesh_offset 2.0
set mesh_width 2.0
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set m6_width 0.288
set m6_spacing [expr {$mesh_pitch / 2.0 - $m6_width}]
set m6_offset [expr {$mesh_offset + $mesh_pitch / 4.0}]

# Stacks from M5 to M8 land on M6 and M7 under the M8 strap; six rows of
# cuts keep those landings under the 640 nm width rule.
set stack_cut_pitch {0.08 0.08}
set stack_cut_rows 6

# Over the macros, whose M4 pins carry several milliamperes, M5 straps run
# at a finer pitch and each gets its own stacks to M8.
set macro_m5_pitch 2.16
set macro_m5_spacing [expr {$macro_m5_pitch / 2.0 - $m5_width}]
# The capture macros at the west and east die edges (PA0 and PA7) keep this
# pitch where a variant sets a finer one: their stacks to M8 lie beside the
# die edge, in the gaps that the abstract leaves open on the mesh layers.
set edge_macro_m5_pitch $macro_m5_pitch

# pdngen's default via arrays above M6 break the cut spacing rules of the kit
set mesh_cut_pitch 0.114

# The DFE sort crosses the input band and capture row on M6 and needs about
# 256 free tracks across its worst cut.
set sort_tracks 256

# scan
set scan_chains 16
set scan_flop_map {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4
}
set scan_exclude_pattern {u_tap[./]*}
set scan_clock_order {clk reg_clk}
set sync_first_stage_pattern {*stage1*}
set scan_enable_port scan_en
set scan_group_size 24
set scan_buffer BUFx4f_ASAP7_75t_L
set scan_root_buffer BUFx12f_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L
set lockup_master DLLx1_ASAP7_75t_L

# Release 1.0 keeps the chain order of stitching; a later layout may walk
# each chain again by clock leaf once the tree stands (scan_order_by_leaf).
set scan_order_by_leaf 0

# Scan pins go above their chain's stripe, unless a released layout's
# places are given here (port name to x in um). Every layout of the block,
# release 1.0's included, keeps the scan pins of release 1.0's first
# layout, written from its final DEF (make scan-pins).
source $flow_dir/scan_pins_release_1_0.tcl
set inverter_master INVx1_ASAP7_75t_L

# placement
set place_density 0.62
set place_threads 8
set place_seed 1

# pictures
set picture_width 920

# FF corner: 0.77 V, 0 C, for hold; the macros have one view for both
set fast_libs {}
foreach lib $slow_libs {
  lappend fast_libs [string map {_SS_ _FF_} $lib]
}
set layout_threads 8

# clock tree (ps)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set tree_max_skew 50
set macro_clock_pins {clk rclk wclk}
set port_buffer BUFx4_ASAP7_75t_L

# The macros' clock pins arrive this much before the mean register clock,
# so the 50 ps hold at their inputs needs few delay cells.
set macro_clock_lead 40
set macro_clock_buffer BUFx8_ASAP7_75t_L

# reg_clk is delayed at its root in steps of about this much (ps), to
# arrive this far ahead of clk
set reg_clk_delay_buffer BUFx4_ASAP7_75t_L
set reg_clk_step 28
set reg_clk_lead 15

# repair (ps)
set setup_margin 10
set hold_margin 5

# Extraction took up to 6 ps of hold from a DFE input path that repair on
# the global routes had left 5 ps in hand, so repair there keeps 10.
set route_hold_margin 10

# The ECO after routing repairs hold to this margin (ps) on the extracted
# wires, under the functional mode's constraints.
set eco_hold_margin 4
set eco_sdc_file $repo_dir/constraints/dpde_func.sdc
set hold_buffer_share 10

# routing
set routing_adjustment 0.25

# a macro edge with at least this many pins in one column gets blockages
set pin_column_least 10
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_threads 8

# final
set extraction_rules $platform_dir/rcx_patterns.rules

# M8 and M9 carry only the mesh, and the platform gives them no resistance;
# these are the extraction rules' values (ohm per square)
set mesh_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set layer_map $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

# The kit's fake memories have no layout; they stay empty cells in the GDS.
set empty_cells {fake(ram|regfile).*}

# A speed grade's own settings replace some of the above (fast.mk).
if {[info exists ::env(FLOW_VARIANT)]} {
  source $flow_dir/settings_$::env(FLOW_VARIANT).tcl
}
