# Top-level clock tree and routing settings

# Clock tree
# The lanes get a clock branch of their own, balanced to their views.
set hardened_blocks {dec_lane}
set clock_ports {clk reg_clk}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The tree builder splits each region's sinks between two branches with at
# most 0.6 of them on either side by default. The strip's registers crowd
# its west half, so on run 28 whole leaves of the splitter and the lane 1
# reader at x = 130 to 193 um hung on a branch at x = 393 um behind a
# long-wire buffer, at 741 to 768 ps against a mean of 670 ps. At 0.8, on
# run 28's placement, the free registers' latest arrival fell from 775.8 to
# 701.1 ps before repair and the 5% to 95% spread of all clk registers from
# 76 to 62 ps.
set clock_unbalance_ratio 0.8
# Hold is repaired after the tree to 5 ps. Run 17 did so and read -4.8 ps
# at FF on its global routes (run 16) and -12.0 ps after detailed routing
# and extraction. A margin of 20 ps, tried on early lane views (run 23),
# stopped with RSZ-0064 after 291 buffers, put hold buffers on a write data
# register's trunk ahead of the input buffer's memory (setup -81.0 ps
# against -25.2 ps at 5 ps) and added 6,093 cells, so the margin stays at 5.
set hold_margin 5
# The hold repair after the tree runs up to 100 passes. With the default it
# stopped with RSZ-0064 at -71.7 ps on run 22's views (run 25); a scratch
# session with 100 passes on that stage's database reached +6.1 ps at SS and
# -23.4 ps at FF with 418 more buffers.
set hold_repair_passes 100
# Endpoints left under the margin get delay buffers in front of their pins
# (hold_mend.tcl), where their setup slack exceeds 100 ps. On run 25's clock
# tree, after the repair above had stopped at -23.4 ps at FF, 28 BUFx2 in
# three rounds took hold to +5.0 ps at FF and +6.1 ps at SS, setup unchanged
# (scratch session on that stage's database). Run 27's clock tree stage on
# run 22's views, from placement, needed 1,563 in 8 rounds after the repair
# stopped at -121.2 ps (its 8th round added 4), so up to 12 rounds run.
set hold_mend_rounds 12
set hold_mend_cell BUFx2_ASAP7_75t_R
set hold_mend_setup_floor 100
# After legalization, hold buffers leave failing setup paths where their
# output keeps 25 ps more hold slack than the margin (hold_mend.tcl). Run
# 30's first clock tree stage read -15.1 ps of setup before legalizing its
# 6,406 hold buffers and -105.1 ps after. In a scratch session on that
# stage's database, 42 buffers went, setup rose to -33.9 ps and hold stayed
# at -1.3 ps.
set hold_trim_buffer_ps 25
# The scan chains are ordered again by clock net once the tree stands
# (scan_reorder.tcl).
set scan_reorder 1
# Scan inputs get delay buffers in shift mode up to 30 ps of hold slack on
# the estimated routes: run 28 read -15.2 ps at sign-off from scan_in[3] to
# lane 0, where the same paths read +10.8 ps on estimates after the clock
# tree on run 28's placement.
set scan_hold_margin 30
# Run 32 read -3.0 ps at SS and -4.2 ps at TT in shift mode at sign-off
# from scan_in[4] into the register front end's chain (req_wdata[4]/SI)
# with 30 ps here, so the scan inputs keep 45 ps.
set scan_hold_margin 45
# Run 33 kept 45 ps here and read -6.3 ps at SS and -7.8 ps at FF at
# sign-off from scan_in[4] to req_wdata[6]/SI, 51 ps below this stage's
# estimate, so the scan inputs keep 70 ps. Shift setup has over 6 ns to
# spare on these paths.
set scan_hold_margin 70
# Far clock sinks move to their nearest leaf after the tree is built (see
# cts.tcl): 19 pins on run 17's routes were 60 to 90.7 um from their buffer,
# where the tree builder's clusters are 30 um across.
set clock_sink_max_um 60
set clock_leaf_max_sinks 24
# Run 32's worst clock pin slew at TT, 79.4 ps (60 ps allowed) on 11 of
# the 14 pins over, was on clkbuf_leaf_106_clk_regs (BUFx8), which the tree
# builder gave 20 sinks and the move 4 more from 71.6 to 85.8 um away. A
# leaf takes moved sinks only while it holds fewer than 20.
set clock_leaf_max_sinks 20

# Global routing
# Layers are assigned by resistance, so that the long strip wires and clock
# legs take the upper layers. With the default assignment, the clock tree of
# run 13 read -456.6 ps setup and -161.1 ps hold on its global routes before
# repair, and -92.5 ps and -7.4 ps with it.
# M4 to M7 keep 0.15: run 30's clock tree database stayed in overflow past
# 53 of the 100 extra iterations (32 minutes) at 0.25 on every layer, and
# converged in 7 minutes with 0.15 above M3 (scratch session), as run 28's
# placement did at 0.25.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set global_route_options {-resistance_aware}

# Row fill
# Each flavour needs fillers of its own implant, so all three are listed.
set filler_cells {}
foreach flavour {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${size}_ASAP7_75t_$flavour
  }
}

# Clock gate split
set clock_gate_max_sinks 20
set clock_gate_max_spread_um 40
set clock_gate_cell ICGx4_ASAP7_75t_R

# Lane clock branch
# A BUFx2 adds about 15 ps at the slow corner.
set lane_delay_cell BUFx2_ASAP7_75t_L
set lane_delay_step 15.0
# Lane branch repeaters are BUFx12 at most 60 um apart.
set lane_repeater_um 60.0
set root_delay_cell BUFx4_ASAP7_75t_L

# Repair after global routing
# The global routes are repaired, every net is routed again after each
# repair, and the repair runs twice. Run 31, unrepaired here, left 690 pins
# over the 320 ps slew limit at SS after detailed routing (worst 562 ps,
# a flush merger input register driving 73 um of wire): the placement
# estimates that the clock tree stage repaired on read 80 to 304 ps on
# these pins, the global routes 222 to 574 ps (scratch session on run 31's
# databases). The incremental router is not used: on resistance-aware
# routes it stopped with GRT-0183 (heap underflow in 3D maze routing, a
# fault of this OpenROAD build) and earlier with GRT-0228. A single repair
# before a full reroute left new long wires unrepaired (run 10), so the
# second pass repairs the wires that the first pass's buffers got.
set repair_after_global_route reroute
set repair_passes 2
# Run 32 left 44 pins over the slew limit after its second pass's reroute,
# and sign-off found 45 at SS, 20 of them among those 44: a third pass
# repairs the wires of the second pass's buffers.
set repair_passes 3
# Run 33's third pass left 23 pins over on the routes of its reroute, and
# sign-off found 22 at SS (up to 0.411 ns), so a fourth pass repairs the
# third pass's wires.
set repair_passes 4
# On the same pins the extracted slew exceeded the global routes' estimate
# by up to 13% (498 to 562 ps), so slew and capacitance keep 15%.
set grt_repair_design_options {-slew_margin 15 -cap_margin 15}
# The other 25 of run 32's 45 came over the limit only with detailed
# routing and extraction (worst 424.5 ps, 33% over), so slew keeps 20%.
set grt_repair_design_options {-slew_margin 20 -cap_margin 15}
# Run 31 lost 14.3 ps of setup from its global routes to extraction.
set grt_setup_margin 10
# Hold: run 31 read -3.1 ps on its global routes and -23.5 ps at FF after
# extraction. Of its 83 misses at FF, 40 were outside the lanes, none under
# -14.3 ps, so the repair here keeps 15 ps.
set grt_hold_margin 15
# Paths into the lanes lost most: u_lane3/ing_valid read +6.2 ps on the
# global routes and -23.5 ps extracted, the lane's clock pin 11.3 ps later
# (259.6 to 270.9 ps) and the launching register 16.0 ps earlier (332.0 to
# 316.0 ps). For the hold repair here, the lanes' clock pins carry 28 ps of
# hold uncertainty instead of the constraints' 8 ps; with the 15 ps margin,
# paths into the lanes keep 35 ps on the global routes.
set grt_block_hold_uncertainty 28
# Run 32's worst hold at FF, -16.0 ps, ends at an ingress buffer memory's
# write data pin (u_segments.write_data[199] into lane 1's first buffer,
# wd_in[199]): extracted, the launching register was clocked 18.1 ps and
# the memory 5.5 ps earlier than on the global routes. The memories' clock
# pins carry the lanes' 28 ps in the hold repair here too.
set grt_memory_hold_uncertainty 28
# Detailed routing threads
# The top routes at 14 threads when nothing else runs beside it: at 8 it
# took 2 h 29 min (run 17), and the ECO stage's whole reroute at 14 took
# 1 h 29 min (run 19). Its result repeats only at this count.
set route_threads 14

# Memory clock buffers
# Each memory's clock pins take a buffer of their own at the level of the
# leaf that the clock tree stage hangs them on (memory_clock.tcl).
set memory_clock_cell BUFx4_ASAP7_75t_L
# Each memory buffer then moves to the tree net nearest in arrival to the
# registers within 60 um of it. On run 28's placement this took the latest
# memory from 771.7 to 699.4 ps, and the hold repair after the tree left
# -2.6 ps of hold with 53,398 cells (run 28: -30.3 ps, 53,901 cells).
set memory_clock_balance_um 60
# Setup repair after the tree keeps 10 ps for the routes: run 28 lost 23 ps
# from this stage to its global routes.
set cts_setup_margin 10
