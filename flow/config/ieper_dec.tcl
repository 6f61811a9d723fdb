# Top-level settings

set design ieper_dec

# Design files
# The lane RTL is read for its ports and kept as a black box. Its register
# file is listed among the macros only because the lane RTL must elaborate.
# No instance of it stands at this level.
set rtl_files [list rtl/ieper_dec_pkg.sv {*}[lsort [glob rtl/common/*.sv]] {*}[lsort [glob -nocomplain rtl/lane/*.sv]] {*}[lsort [glob -nocomplain rtl/top/*.sv]]]
set macros {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64}
set black_boxes {dec_lane}
set sdc_func flow/constraints/ieper_dec_func.sdc
set sdc_shift flow/constraints/ieper_dec_shift.sdc

# Hardened lane views, written by lane_abstract.tcl
set blocks {dec_lane}
set block_views build/lane_views
set block_lef $block_views/dec_lane.lef
set block_liberty [dict create SS $block_views/dec_lane_SS.lib TT $block_views/dec_lane_TT.lib FF $block_views/dec_lane_FF.lib]

# Synthesis
set clock_period 943
set flavours {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*}
set slvt_limit_pct 28

# Lane row
set lane_pattern {u_lane[0-3]}
set lane_channel 10.0
set lane_mirrored {u_lane2 u_lane3}
set pin_track_offset 0.012
set pin_track_pitch 0.048

# Strip
# The busiest cut through the strip lies just east of the merger. The write
# bus with the control of the four eastern buffers, the flush buses of lanes 2
# and 3, the output bus and the schema load and status wires of lanes 2 and 3
# cross it.
set strip_cut_wires [expr {(256 + 4 * 8) + 2 * 275 + (512 + 16 + 3) + 2 * 34 + 2 * 6}]
set strip_track_use 0.60
set strip_m6_power_share 0.10
set buffer_macro fakeram7_64x256
set store_macro fakeram7_64x28
set lane_buffer_gap 6.480
# The reader column between a lane's two buffers holds both buffers' read
# registers and the lane's ingress register, about 700 flops at half density,
# and passes 256 write-data wires down and 141 ingress wires up. Each pair is
# centered under its lane.
set reader_column 28.080
set macro_grid 2.160
set macro_halo 2.160
# The register front end and schema control sit between the west pins and the store.
set store_inset 17.280

# Pins, north to south along each edge
set pin_layer M4
set west_pins {s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tvalid s_axis_tready clk rst_n reg_clk reg_rst_n scan_en test_mode scan_in scan_out reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
set east_pins {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdata}

# Power grid
# Bumps of each rail stand on a square array, VSS offset from VDD by half a
# pitch in both directions. The grid is fed under each bump's pad.
# The origin is an assumption about where the chip places the block on its
# bump array: a VDD bump stands over the east end of the schema store and the
# first VSS column 8.1 um in from the west edge, next to the clock buffers
# there. The array then gives VDD six rows and VSS five, each of ten columns.
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {33.1 8.1}

# Scan chains
# Chains 0 to 3 leave the last lane and end in the top's core flops. Chain 4
# holds the register domain alone. The fourth field counts the lanes' flops
# ahead of each head: the lane splits its 10,187 flops into chains of 2,546,
# 2,547, 2,547 and 2,547, four lanes deep, and the scan shift check fails when
# these figures go out of date.
set scan_chains {
  {u_lane3/scan_out[0] scan_out[0] clk 10184}
  {u_lane3/scan_out[1] scan_out[1] clk 10188}
  {u_lane3/scan_out[2] scan_out[2] clk 10188}
  {u_lane3/scan_out[3] scan_out[3] clk 10188}
  {scan_in[4] scan_out[4] reg_clk}
}

# Placement
# The strip is dense because its height is set by the buses, not by cell
# area, so setup repair may fill it further than the lane.
set repair_max_utilization 90
set place_density 0.60
# Setup repair keeps a margin against the clock tree and the routes, and
# repair_design the ECO stage's slew and capacitance margins. Run 28 went
# from -1.9 ps at placement to -30.8 ps after the clock tree's repair and
# -53.8 ps on its global routes, and its write data trunks to the far
# ingress buffers ran on BUFx2 repeaters at up to 268 ps of slew after
# detailed routing.
set place_setup_margin 10
set place_repair_design_options {-slew_margin 20 -cap_margin 10}
set place_padding 1
set routing_layers {M2 M7}
set clock_layers {M4 M6}
