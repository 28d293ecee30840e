# Cluster settings by stage

set design ge_cluster
set build_dir $::env(BUILD_DIR)/ge_cluster
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/ge_cluster.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$build_dir/synth/ge_cluster.sdc"}]

source flow/lib/platform.tcl
source flow/lib/grid_plan.tcl
source flow/lib/checks.tcl

# Tile views at the corner of the session, from the make include: the placed
# views until the tile is routed, its final views after. The tile ties the byte
# offset of its edge requests low, so those outputs have no arcs in its view
# and the reader's complaint about them is let through.
set tile_lef $::env(TILE_LEF)
lappend lef_files $tile_lef
expect_messages tile_view
foreach timing_corner $timing_corners {
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $timing_corner] : {}}]
  read_liberty {*}$corner_option $::env(TILE_LIBERTY_$timing_corner)
}

# floorplan
set tile_master ge_tile
set tile_channel 10.8
set edge_margin 2.16
set macro_halo 1.08
set region_type INCLUSIVE

# Spine units by instance name, as boxes along the spine. An x range counts
# from the spine's west end, centre or east end, and a band is the whole
# spine height or its north or south half. Only registers keep their unit's
# name after synthesis, so a box holds its unit's registers alone.
set spine_units {
  pass_west   {u_pass.u_stage_west.*}        {{west 0 10.8 full}}
  pass_middle {u_pass.u_stage_middle.*}      {{centre -5.4 5.4 full}}
  pass_east   {u_pass.u_stage_east.*}        {{east -10.8 0 full}}
  crossbar    {u_crossbar.*}                 {{centre -64.8 -5.4 full} {centre 5.4 64.8 full}}
  axi         {u_axi.*}                      {{centre -194.4 -64.8 south}}
  link        {u_link.*}                     {{centre -129.6 -64.8 north}}
  regs        {u_regs.*}                     {{centre 64.8 129.6 north}}
  tap         {u_tap.* u_bist_seq.*}         {{centre 129.6 162.0 north}}
}

# Pin groups as stretches of an edge, placed over or under the unit that each
# serves, so that north and south wires cross the tile rows straight on M7. A
# stretch counts from the spine's centre line (west and east edges) or from the
# centre of the spine or of a tile column (north and south edges). A port joins
# the first group that names it. Tile chains of columns 1 and 2 enter with the
# clocks, because the register block and TAP take the edge over those columns.
set pin_stretches {
  pass_in    {pass_in_*}                                          {left spine -36.0 36.0}
  pass_out   {pass_out_*}                                         {right spine -36.0 36.0}
  axi        {m_axi_*}                                            {bottom centre -194.4 -64.8}
  scan_west  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[16] scan_in[17] scan_in[18] scan_in[19]
              scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
                                                                  {top column0 -21.6 21.6}
  scan_east  {scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[28] scan_in[29] scan_in[30] scan_in[31]
              scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[28] scan_out[29] scan_out[30] scan_out[31]}
                                                                  {top column3 -21.6 21.6}
  link       {link_*}                                             {top centre -129.6 -64.8}
  control    {clk_* *_rst_n scan_en test_mode scan_in* scan_out*} {top centre -43.2 43.2}
  regs       {s_axil_* irq}                                       {top centre 64.8 129.6}
  tap        {tck tms tdi tdo trst_n}                             {top centre 129.6 162.0}
}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M7}

# power grid
set stack_cut_pitch 0.078
set mesh_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# routing
set min_signal_layer M2
set max_signal_layer M7

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
# The top's own chains are the last four scan ports. The TAP stays off every
# chain, since it drives the test itself, and so do the tck side of the BIST
# sequencer and the first stage of every synchronizer, because a scan path out
# of a first stage would be a second reader of a metastable flop. The chain
# output reads no synchronizer flop either.
set scan_chains 4
set scan_first_port 32
set scan_kept {u_tap.* u_bist_seq.u_acknowledge_sync.* u_bist_seq.request* u_bist_seq.bist_status* *_sync.stage1*}
set scan_not_last {*_sync.*}

# placement
# The spine is sized by routing, so its cells fill about a tenth of the rows.
# The target keeps them at a normal block's density near their connections,
# not spread over the whole spine.
set placement_density 0.55
set kept_regions {pass_west pass_middle pass_east}

# clock tree
# The top's own skew is held to 40 ps, which leaves the rest of the 100 ps
# budget to the tile's tree and to the spread of its insertion delay.
set clock_max_skew 40
set clock_ndr none
set clock_root_buffer BUFx4_ASAP7_75t_R
set clock_delay_cell BUFx2_ASAP7_75t_R
set clock_balance_tolerance 15
set clock_delay_limit 40
set cts_setup_margin 20
set hold_margin 10

# routing
set groute_iterations 200
set route_setup_margin 10
set route_report_step 4
set route_time_limit 1500

# Fill comes in every threshold flavor, since a gap between two cells of one
# flavor takes a filler of the same. The spine's rows are mostly empty, and
# fillers alone took 1.5 million instances there, so decap cells, the widest
# first, take most of the room.
set filler_masters {}
foreach vt $vt_flavors {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${size}_ASAP7_75t_$vt
  }
}

# ECO on the routed cluster
# Sign-off's extraction read setup 30 to 40 ps worse than the flow's on the
# crossbar's longest paths, and slews up to a fifth over its limit.
set eco_setup_margin 40
set eco_hold_margin 5
set port_buffer_cell BUFx4f_ASAP7_75t_R
set eco_slew_margin 20
set eco_route_time_limit 900
