# Decode lane clock tree and routing settings

# Clock tree
set hardened_blocks {}
set clock_ports {clk}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 10

# Global routing
# Every signal layer keeps a quarter of its tracks free for pin access and
# the detailed router's detours, as at placement.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# Row fill
# Each flavour needs fillers of its own implant, so all three are listed.
set filler_cells {}
foreach flavour {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${size}_ASAP7_75t_$flavour
  }
}

# Clock gate split
# At most 16 registers within 30 um of half perimeter a clone, on an ICGx5.
# With 20 within 40 um on an ICGx4 (run 22), one entry gate clone of the
# ingress queue drove 18 registers over 17 x 15 um, 73.5 ps of slew at SS
# at its farthest register with 14.4 ps of wire delay, and 16 of its clock
# pins broke sign-off's clock slew limit at TT (66.8 ps, 60 ps allowed).
set clock_gate_max_sinks 16
set clock_gate_max_spread_um 30
set clock_gate_cell ICGx5_ASAP7_75t_R

# Repair after global routing
set repair_after_global_route incremental

# Memory clock buffers
# Each memory's clock pins take a buffer of their own at the level of the
# leaf that the clock tree stage hangs them on (memory_clock.tcl). A
# register file's two clock pins load 50 fF: on a BUFx4 they were clocked at
# 345.4 ps at SS against a mean of about 260 ps, and hold into one of them
# missed by 21.9 ps at FF (run 29's first attempt), so the lane's memories
# take a BUFx12.
set memory_clock_cell BUFx12_ASAP7_75t_L

# Detailed routing threads
# The lane routed at 8 threads beside other runs until run 29 (41 min 38 s,
# peak 26.4 GB). Built alone by make, it routes at 14; its result repeats
# only at this count.
set route_threads 14

# Far clock sinks move to their nearest leaf after the tree is built (see
# cts.tcl). Run 33's tree builder left u_store.u_flush.buffer_count[1][1] on
# the trunk buffer clkbuf_3_2_0_clk_regs, 52.1 um away, at 62.2 ps of clock
# pin slew at TT (60 ps allowed). In a scratch session on that run's clock
# tree database it was the only clock pin over 40 um from its buffer and
# moved to clkbuf_leaf_72_clk_regs, 3.3 um away; with leaves limited to 20
# sinks no leaf near it had room, so the lane keeps 24.
set clock_sink_max_um 40
set clock_leaf_max_sinks 24
