# Ieper-DEC

Ieper-DEC is the four-lane columnar decoder of the analytics ingest chip. It
takes records in protocol-buffer wire format from a 256-bit AXI4-Stream at one
beat per cycle, deals whole records to four identical decode lanes, resolves
each field through a writer-to-reader schema to one of 16 columns, promotes the
value to 64 bits, and sends full chunks of eight values out on a 512-bit
AXI4-Stream. It is built in ASAP7 at 1.06 GHz (943 ps). One hardened lane
(`dec_lane`) fills all four seats of the top (`ieper_dec`).

<img src="runs/img/ieper_dec_eco_run19.png" width="480" alt="Top after the ECO stage: four lanes along the north edge over the strip of ingress buffers and the merger">

**Status: neither level is signed off.** Run 33 built both levels with
`make signoff` from an empty build folder, so every figure below comes from
committed files. The lane reads `SIGNOFF OPEN dec_lane`: 26 checks pass
(setup +2.0 ps, hold +8.5 ps, DRC, LVS, equivalence, gate-level runs, 68.2
mW, static drop 0.81%), and one stays open in `signoff/pending`: clock pin
slew 62.2 ps at TT (60 ps allowed) on one register that the tree builder
hung on a trunk buffer. Run 29's lane, signed off but built stage by stage
outside `make`, is replaced. The top, on run 33's lane views, reads
`SIGNOFF OPEN ieper_dec`: 27 checks pass (clock pin slew and port skew,
hold in the functional mode at every corner, DRC, LVS, equivalence,
gate-level runs, 357.0 mW and 1.60% static drop among them), and three stay
open: slack (setup -26.9 ps inside the splitter, from clock skew between two
clones of the pass gate; shift-mode hold -6.3 ps at SS and -7.8 ps at FF from
`scan_in[4]`), electrical (slew on 22 pins at SS, up to 0.411 ns) and
levels (the lane is open). The RTL is frozen at 317e278, with the two port
changes after it.

## RTL freeze

The RTL is frozen at commit 317e278. Its last two changes were asked for by
the runs: the framer's one-hot starts take the select off the front end's
shift (the lane's setup miss at the row gate's enable, run 08), and the output
register's clock gate no longer waits for `m_axis_tready` (the top's worst
path after the clock tree, R22). A later RTL change needs a reason from a
report, a review or a failing test, which its commit message names. The
layouts of runs 06 to 10 come from netlists before the freeze.

Two changes followed the freeze, both at the top's ports. At the top's clock
tree on the frozen lane (run 12), `m_axis_tready` still missed by 90.3 ps at
516 D pins of the output register, so the output register is now two banks
and the port reaches only the valid flag, the bank select and the FIFO's read
control (R22). In run 13, `s_axis_tvalid` then missed by 29.6 ps at the write
enable of the splitter's input buffer, so the free entry now takes the bus
whenever `s_axis_tready` is high and the port moves only the write index
(R23). In both, the ports see the same beats in the same cycles, and the bench
figures are unchanged. The lane is not affected.

A third change touches only the checks (R24): each block's assertions arm
after its reset has been low for 8 cycles, the interface's shortest reset,
instead of after one, and their arming variables start at 0. Sign-off's
gate-level run from a random start had found a lane judged before the top's
reset reached it. Every tool reads the same arming code: a first version
that gave synthesis the frozen arming behind `ifdef SYNTHESIS` failed
sign-off's design check, which allows no tool switch outside assertions.
Synthesis drops the arming with the checks, but the netlists it writes
differ from those of the freeze (lane 63,544 cells against 63,551, top
41,980 against 41,968, as the optimizer's order moves), so both levels are
laid out again from synthesis at 71d7857.

## Targets and results

Figures name the run that made them; the run records are in [runs/](runs/index.rst).
The lane layouts of runs 22, 26, 29 and 33 come from 71d7857 (the freeze with both
port changes and R24's arming). The top's layouts of runs 17 and 19 come from
9be4f7f with run 15's lane, before R24 changed the netlists; run 28 routes
the top of the current netlist on run 26's lane views, runs 30 to 32
on run 29's, and run 33 on run 33's lane, all built by `make` from an
empty build folder. The bench figures are the same at 67d3c7d, at the freeze, after the
two port changes and after R24.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, lane, routed and extracted | 943 ps at SS, no negative slack | WNS +2.0 ps, TNS 0 after the ECO stage (run 29: +2.1 ps), passed in sign-off | run 33 |
| Hold, lane, every corner | no negative slack | +8.5 ps at FF (record figure), met at every corner in sign-off | run 33 |
| Core clock, top, routed and extracted | 943 ps at SS, no negative slack at any corner | setup -26.9 ps (4 of 23,500 endpoints, TNS -0.086 ns, all in the splitter); hold met at every corner in the functional mode (+5.0 ps at FF); in shift -6.3 ps at SS and TT and -7.8 ps at FF from `scan_in[4]` (1 endpoint); in sign-off after the ECO stage (threshold voltage swaps alone); run 32: setup -34.4 ps, hold -16.0 ps at FF | run 33 |
| Flat timing, four lanes in place | no negative slack, every mode and corner | inside every lane setup +2.0 ps and hold +7.2 ps or more in every mode and corner; top outside the lanes: func SS setup -56.9 ps (an input port path, `s_axis_tkeep[31]` into the splitter, against the mean arrival over every register of the flat design), shift hold -4.9 ps at SS, -3.4 ps at TT and -4.2 ps at FF; func TT and FF met (per lane and port group in the record) | run 33 |
| Field-dense throughput | at least 7,600 values per 1,000 cycles | 7,693 | bench `workload`, RTL at the freeze and with both port changes; runs 09 and 15 (gate-level simulation passes) |
| Lane size | planned 27,000 cells (`FIELD_SLOTS` 3 to 5) | 63,544 synthesized, 72,758 after the ECO stage, at `FIELD_SLOTS` = 3 | run 33 |
| Top size besides the lanes | planned 15,000 cells | 41,980 synthesized at 71d7857, 51,047 after the clock tree, 54,001 after the repair on the global routes and after the ECO stage | run 33 |
| SLVT share | at most 28% of cells | lane 5.40%, top 4.58%, total with four lanes 5.27% (`flow/checks/slvt_share.tcl`) | run 33 |
| Lane outline | aspect 1.5, 48% starting utilization | 118.80 x 178.20 um die, aspect 1.5000, 48.19% at the floorplan | run 22, CI |
| Lane pins and layers | all on the south edge, M1 to M6 | held by `flow/check_floorplan.tcl` on the routed lane (no signal wire above M6) | run 11 |
| Top floorplan | lanes in a row along the north, channels at most 12 um | 517.37 x 282.96 um die, channels 9.98 to 10.02 um (floorplan report) | runs 16, 17 |
| Flush grant to output register | at most 6 cycles | at most 6 cycles over 7,127 chunks, merger assertion and bench checker in every run | `flow/checks/target_checks.sh`, RTL at the freeze and again with both port changes |
| Next window start | resolved in one cycle | every field window over the 11 runs (21,179 windows) | `flow/checks/target_checks.sh`, RTL at the freeze |
| Scan | full scan, chains balanced, one domain each | lane: 4 chains of 2,546 to 2,547 flops shift clean on the final netlist (84 s); top: 4 `clk` chains of 12,678 to 12,679 flops through the four lanes and a `reg_clk` chain of 77 shift clean on the final netlist (0 misses, 263 s), chains balanced within one flop on the placed and on the final database (`flow/check_floorplan.tcl`) | run 33, `flow/checks/scan_shift.py`, `flow/check_floorplan.tcl` |
| No unknown control output after reset | four-state simulation | none over 2,118 `clk` and 397 `reg_clk` cycles of traffic, on the RTL and on both synthesized netlists of 71d7857 (run 33's session) | `flow/checks/four_state.sh` |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.81% VDD, 0.73% VSS; top 1.60% VDD, 1.41% VSS, in sign-off | run 33 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | lane: SIGNOFF OPEN, 26 checks pass, open on clocks (clock pin slew 62.2 ps at TT on one pin); top: SIGNOFF OPEN, 27 checks pass, none fails, open on slack, electrical (slew on 22 pins) and levels (the lane is open); `runs/signoff.csv` holds run 33's lane and top | run 33 |

## What is open

Every item that signoff fails stands in `signoff/pending` with its figure.

- Repair on the top's global routes. The global routing stage repairs
  slew, setup and hold on global route parasitics and routes every net
  again after each of three passes (run 33; two in run 32). Sign-off reads
  22 pins over the slew limit at SS (up to 0.411 ns, the output FIFO's
  `low_data[236]` inputs; run 32: 45, run 31 without this repair: 690);
  the stage's last reroute left 23 over, which no repair follows. Which of
  the 22 were among those 23 was not compared.
- The ECO stage at the top adds no cell. It swaps threshold voltages alone
  (run 33: 35 cells, -35.5 to -26.9 ps, TNS -0.307 to -0.086 ns; run 32:
  60 cells, TNS -0.416 to -0.073 ns; run 31: 372 cells, -60.2 ps to -39.1
  ps). Every round that added cells on the routed top has failed
  so far: run 30's reroute of every signal net read -244.2 ps once routed
  and extracted, against -11.3 ps on its global routes; run 28's route of
  only the changed nets read -185.6 ps against -39.4 ps promised; and in
  run 31 a round with slew, sizing and hold repair (1,875 nets changed) and
  one with hold buffers alone (426 nets) both stopped with DRT-1231 on scan
  enable pins of untouched nets and then stayed at 6,046 and 331 routing
  violations south of the lanes.
- Hold at the top's FF corner is met in the functional mode (+5.0 ps,
  run 33; run 32: -16.0 ps at a memory's write data). The memories' clock
  pins now carry the lanes' 28 ps of hold uncertainty during the hold
  repair on the global routes. The cost: that repair inserted about 1,440
  hold buffers in run 33 (the database's count; the repair's own message
  reads 1 in its first pass). The global router's wire lengths run about
  40% over the detailed routes on clock nets and 15 to 20% on signal nets
  over 10 um (run 33's record, measured on the lane), which agrees with
  the extracted clock tree running faster than its estimate (run 32). The
  uncertainty covered it in run 33; the estimate is not corrected.
- Setup at the top: -26.9 ps after the swaps (run 33; -34.4 ps in run 32),
  inside the splitter (`last_start[0]` to `far_reach_measured[19]`, 4
  endpoints), whose capture register is clocked 89.3 ps before its launch
  register: the launch hangs on the pass gate's clone 29 under
  `clkbuf_leaf_26_clk` (four gates, 13 registers on the clone at 47 ps of
  slew), the capture on clone 36 under `clkbuf_leaf_25_clk`, from
  different branches below `clkbuf_1_0_2_clk` (48.1 ps of it back as
  reconvergence pessimism). The same skew stood at the clock tree stage
  (100 ps on placement estimates). The repair on the global routes took it
  to -14.7 ps and no further; the skew needs the clock tree stage.
- Flat timing (run 31) found two kinds of top nets that the views hide:
  the scan link from lane 1's `scan_out` to lane 2's `scan_in` had no
  repeater (67.6 fF on the lane's output buffer, 447 ps of slew, -43.7 ps
  of setup in the functional mode), and the schema store's nets to lane 3
  crossed the die on two placement repeaters (-23.7 ps). The top's
  constraints now set the kit's 320 ps slew limit on the design, so that
  the lanes' pins, whose views state none, are repaired and checked
  (run 32).
- Clock pin slew at TT on the top passes in run 33 (56.8 ps, 60 allowed;
  port skew 27.0 ps), with clock leaves taking far sinks only below 20
  sinks (run 32: 79.4 ps on 14 pins, 11 on a leaf of 20 + 4 moved sinks).
  Three far sinks stay 62.7 to 63.9 um from their leaf, with no nearer
  leaf that had room.
- Clock pin slew at TT in the lane: 62.2 ps on one register (run 33),
  `u_store.u_flush.buffer_count[1][1]`, which the tree builder hung on the
  trunk buffer `clkbuf_3_2_0_clk_regs` 52.1 um away, clocked at 121.2 ps
  against up to 306.7 ps over the lane. The lane's clock tree stage runs
  no far sink move, and the move in `flow/scripts/clock_eco.tcl` finds the
  root of a sink's driver through leaf buffer names only, so it left a
  sink on a trunk buffer where it was (scratch test on run 33's clock
  tree). The commit after run 33's records gives the lane a far sink move
  at 40 um and lets the move take a trunk buffer's root; on run 33's clock
  tree database this moved that register alone, to a leaf 3.3 um away. No
  lane has been built with it: the committed lane settings now differ
  from those that built run 33, so `make` builds the lane again from its
  clock tree stage, and the top after it.
- Hold after the top's clock tree. Run 30's stage repaired 1,808 endpoints
  with 3,110 buffers and mended 434 more, and ended at -9.9 ps (run 28:
  3,741 endpoints, -30.3 ps). Legalizing the hold buffers costs setup (run
  30's first stage: -15.1 ps before, -105.1 ps after), which the hold trim
  recovers only where hold is to spare.
- Skew in the top's clock tree. With the branches split at up to 0.8 of a
  region's sinks, the latest free register before repair fell from 775.8 to
  701.1 ps (run 28's placement); the clock gates still spread over about
  110 ps, and moving the outlying gates to other leaves made it worse
  (trial E, run 30's record).
- Shift-mode hold from the scan inputs: -6.3 ps at SS and TT and -7.8 ps
  at FF from `scan_in[4]` to the register front end's `req_wdata[6]` in
  run 33's sign-off, although the clock tree stage mended the scan inputs
  to 45.0 ps of hold on placement estimates (5 buffers; run 32 kept 30 ps
  and read -3.0 ps at SS). The repair on the global routes and the ECO
  stage time the functional constraints only. Reading the shift
  constraints and then the functional ones again in one session left the
  scan outputs misconstrained (scratch trial on run 31's global routes),
  so a mend after routing needs a session of its own.
- The scan stitch at placement ends a chain away from a synchronizer's
  `first_stage` only; the scan shift check also counts a reset
  synchronizer's `clear_stage[0]` and `release_stage[0]`. The reorder after
  the clock tree, which the top runs, uses the check's set.
- The top's input port paths lose about 110 ps to the derates on its clock
  latency of about 700 ps, since the input delay's reference register and
  the capture register share no clock path. On the routed lane's views the
  worst was the `s_axis_tready` buffer tree into the input buffer's write
  enables (-26.2 ps at the clock tree, run 16).
- The lane's build. Run 33's lane is built by `make` from synthesis, with
  the memory clock buffers placed in the clock tree stage and three ECO
  rounds (round 1 routes every signal net again, 35 minutes at 14
  threads). The ECO stage's `repair_design` stopped with RSZ-3006 on a port
  budget reference register's scan enable pin until 41aa0b3 released those
  registers for it.
- The top's clock tree is delayed at its root by about 180 to 255 ps so that
  the farthest lane, 535 um of repeated wire from the west clock port, can
  meet it (R20). The top's registers are then clocked most of a period late,
  which costs derate on the clock paths that a lane and the top do not share.
- `make signoff` from an empty build folder (run 33) was not timed in
  one piece: it stopped once at the lane's ECO stage (fixed, then started
  again from there), and it was stopped by hand after the lane's views so
  that the lane's sign-off could run beside the top's layout. Stage times
  add up to about 1 h 31 min for the lane to its views (detailed routing
  1,602 s and the ECO stage 2,098 s at 14 threads), 2 h 19 min for the top
  to GDS (global routing with three repair passes 3,331 s, detailed
  routing 3,067 s at 14 threads), about 13 minutes for the lane's sign-off
  and 27 minutes for the top's (DRC 1,609 s), and about 23 minutes for
  flat timing and 10 minutes for the other own checks: 18,193 s (5 h 3 min)
  one after the other.
- The lane synthesizes to about 2.4 times its planned cell count, and the top
  besides the lanes to about 2.7 times its plan (R18).
- Mutant survivors within the bars, at the freeze: in the lane's check, 10
  (`flush_buffers.sv`) and 28 (`boundary_finder.sv`) change values that no
  output reads; in the top's check, 104 (`chunk_scheduler.sv`, `!heap_ready`)
  changes a state that no run reaches. The survivor that added an idle framer
  step (102) went with the freeze's framer change.
- Unknown length-delimited fields hold the lane's window for about three
  cycles each.

## Using the repository

You need the installed tools of the chip machines: `signoff` (the project's
sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator,
Icarus Verilog, Python 3 and make, and the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command (run by `.ci/run`): lock, design, bench, mutants and coverage at both levels, the lane through global placement held to its floorplan, and the early constraint checks |
| `make gds LEVEL=dec_lane` | Lane synthesis, floorplan, power grid, placement, clock tree, routing, final database and GDS under `build/dec_lane` |
| `make top` | The routed lane, its views (LEF and one Liberty per corner, each in a session of its own), and the top to GDS under `build/ieper_dec` |
| `make signoff` | `make top`, then `signoff run` on the lane and the top, then `make own-checks` |
| `make own-checks` | Scan shift, four-state, flush bound and window start, flat timing, SLVT share and floorplan checks |
| `python3 model/gen_cases.py` | Regenerates the bench vectors in `tests/cases` from the reference model |
| `signoff run signoff/ieper_dec.toml` | The sign-off of the top (`signoff/dec_lane.toml` for the lane) |

A stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the lane, `top/` the top |
| `macros/` | Simulation models of the kit's memories |
| `tb/`, `tests/cases/` | The self-checking testbench, unit testbenches and generated vectors |
| `model/` | Python reference model and vector generator |
| `flow/` | Yosys and OpenROAD scripts, one per stage, constraints by mode, settings by level |
| `signoff/`, `design.json`, `designs/` | Sign-off configuration; the limits files are the specification's and are not edited |
| `doc/` | Specification, interface and design review |
| `runs/` | Run table and records |
