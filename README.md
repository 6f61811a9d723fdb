# Ieper-DEC

Ieper-DEC is the four-lane columnar decoder of the analytics ingest chip. It
takes records in protocol-buffer wire format from a 256-bit AXI4-Stream at one
beat per cycle, deals whole records to four identical decode lanes, resolves
each field through a writer-to-reader schema to one of 16 columns, promotes the
value to 64 bits, and sends full chunks of eight values out on a 512-bit
AXI4-Stream. It is built in ASAP7 at 1.06 GHz (943 ps). One hardened lane
(`dec_lane`) fills all four seats of the top (`ieper_dec`).

<img src="runs/img/ieper_dec_eco_run19.png" width="480" alt="Top after the ECO stage: four lanes along the north edge over the strip of ingress buffers and the merger">

**Status: the lane is signed off; the top is not.** The lane of the
current netlist reads `SIGNOFF PASS dec_lane` (run 29: 27 checks pass, setup
+2.1 ps, hold +9.2 ps, clock pin slew 58.7 ps at TT, static drop 0.66%),
from run 26's clock tree and routes with three ECO rounds: memory clock pins
on tree buffers of their own, repair with slew margins and every signal net
routed again, threshold voltage swaps, and a hold round. The top was laid out
again on run 29's lane in run 32, from placement, with slew, setup and hold
repaired on its global routes in two passes, and reads `SIGNOFF OPEN
ieper_dec`: 27 checks pass (DRC, LVS, equivalence with the RTL, gate-level
runs, port skew at 39.2 ps, 357.0 mW and 1.60% static drop among them), no
check fails, and three stay open in `signoff/pending`: setup by 34.4 ps
(inside the splitter, from clock skew), hold by 16.0 ps at FF (the segment
table's write data into lane 1's first ingress buffer) and by 3.0 ps at SS
in shift mode, slew on 45 pins (up to 0.425 ns) and clock pin slew at TT
(79.4 ps on 14 pins). The RTL is frozen at 317e278, with the two port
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
The lane layouts of runs 22, 26 and 29 come from 71d7857 (the freeze with both
port changes and R24's arming). The top's layouts of runs 17 and 19 come from
9be4f7f with run 15's lane, before R24 changed the netlists; run 28 routes
the top of the current netlist on run 26's lane views, and runs 30 to 32
on run 29's. The bench figures are the same at 67d3c7d, at the freeze, after the
two port changes and after R24.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, lane, routed and extracted | 943 ps at SS, no negative slack | WNS +2.1 ps, TNS 0 after three ECO rounds, passed in sign-off | run 29 |
| Hold, lane, every corner | no negative slack | +9.2 ps (record figure), met at every corner in sign-off | run 29 |
| Core clock, top, routed and extracted | 943 ps at SS, no negative slack at any corner | setup -34.4 ps (4 of 23,508 endpoints, TNS -0.073 ns), hold -16.0 ps at FF (7 endpoints), met at SS and TT in the functional mode; in shift -3.0 ps at SS and -4.2 ps at TT from `scan_in[4]`, -16.0 ps at FF; in sign-off after the ECO stage (threshold voltage swaps alone); run 31: setup -39.1 ps, hold -23.5 ps | run 32 |
| Flat timing, four lanes in place | no negative slack, every mode and corner | inside every lane setup +2.1 ps and hold +9.2 ps or more in every mode and corner (run 31's misses at the lane 1 to lane 2 scan link and the schema store to lane 3 are gone); top outside the lanes: func SS setup -55.1 ps (an input port path, against a mean arrival of 685.8 ps over every register of the flat design), hold -16.0 ps at FF in both modes, in shift -2.8 ps at SS and -2.1 ps at TT; func TT met (+88.7 ps, +6.8 ps) (per lane and port group in the record) | run 32 |
| Field-dense throughput | at least 7,600 values per 1,000 cycles | 7,693 | bench `workload`, RTL at the freeze and with both port changes; runs 09 and 15 (gate-level simulation passes) |
| Lane size | planned 27,000 cells (`FIELD_SLOTS` 3 to 5) | 63,544 synthesized, 73,376 after the ECO stage, at `FIELD_SLOTS` = 3 | run 29 |
| Top size besides the lanes | planned 15,000 cells | 41,980 synthesized at 71d7857, 50,570 after the clock tree, 52,780 after the repair on the global routes and after the ECO stage | run 32 |
| SLVT share | at most 28% of cells | lane 5.44%, top 4.59%, total with four lanes 5.31% (`flow/checks/slvt_share.tcl` on run 29's lane and run 32's top) | runs 29, 32 |
| Lane outline | aspect 1.5, 48% starting utilization | 118.80 x 178.20 um die, aspect 1.5000, 48.19% at the floorplan | run 22, CI |
| Lane pins and layers | all on the south edge, M1 to M6 | held by `flow/check_floorplan.tcl` on the routed lane (no signal wire above M6) | run 11 |
| Top floorplan | lanes in a row along the north, channels at most 12 um | 517.37 x 282.96 um die, channels 9.98 to 10.02 um (floorplan report) | runs 16, 17 |
| Flush grant to output register | at most 6 cycles | at most 6 cycles over 7,127 chunks, merger assertion and bench checker in every run | `flow/checks/target_checks.sh`, RTL at the freeze and again with both port changes |
| Next window start | resolved in one cycle | every field window over the 11 runs (21,179 windows) | `flow/checks/target_checks.sh`, RTL at the freeze |
| Scan | full scan, chains balanced, one domain each | lane: 4 chains of 2,546 to 2,547 flops shift clean on run 29's final netlist (80 s); top: 4 `clk` chains of 12,678 to 12,679 flops through the four lanes and a `reg_clk` chain of 77 shift clean on run 32's final netlist (0 misses, 357 s), chains balanced within one flop on the placed and on the final database (`flow/check_floorplan.tcl`) | runs 29, 32, `flow/checks/scan_shift.py`, `flow/check_floorplan.tcl` |
| No unknown control output after reset | four-state simulation | none over 2,118 `clk` and 397 `reg_clk` cycles of traffic, on the RTL and on both synthesized netlists of 71d7857 (run 32's session) | `flow/checks/four_state.sh` |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.62% VDD, 0.66% VSS; top 1.60% VDD, 1.41% VSS, in sign-off | runs 29, 32 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | lane: SIGNOFF PASS, 27 checks (run 29); top: SIGNOFF OPEN (run 32), 27 checks pass, none fails, open on slack, electrical (slew on 45 pins) and clocks (clock pin slew at TT on 14 pins); `runs/signoff.csv` holds run 29's lane and run 32's top | runs 29, 32 |

## What is open

Every item that signoff fails stands in `signoff/pending` with its figure.

- Repair on the top's global routes (run 32). The global routing stage
  now repairs slew, setup and hold on global route parasitics and routes
  every net again after each of two passes; run 31, without it, read 690
  slew pins at SS in sign-off, run 32 reads 45 (up to 0.425 ns): 20 were
  already over on the routes of the stage's last reroute, which no repair
  follows, and 25 came over with detailed routing and extraction, past the
  repair's 15% margin.
- The ECO stage at the top adds no cell. It swaps threshold voltages alone
  (run 32: 60 cells, TNS -0.416 to -0.073 ns; run 31: 372 cells, -60.2 ps
  to -39.1 ps). Every round that added cells on the routed top has failed
  so far: run 30's reroute of every signal net read -244.2 ps once routed
  and extracted, against -11.3 ps on its global routes; run 28's route of
  only the changed nets read -185.6 ps against -39.4 ps promised; and in
  run 31 a round with slew, sizing and hold repair (1,875 nets changed) and
  one with hold buffers alone (426 nets) both stopped with DRT-1231 on scan
  enable pins of untouched nets and then stayed at 6,046 and 331 routing
  violations south of the lanes.
- Hold at the top's FF corner: -16.0 ps in run 32 (7 endpoints), the
  segment table's write data into lane 1's first ingress buffer. The hold
  repair on the global routes kept 15 ps, but the extracted clock tree is
  faster than its global route estimate by 12.7 ps at FF on average over
  the registers and by up to 24 ps on some branches (run 32's record), and
  that path's launching register gained 18.1 ps on the memory. The lanes'
  clock pins, which carried 20 ps more hold uncertainty in that repair,
  have no miss. On run 32's nets the global route estimate of the clock
  leaf wires runs about 20% high in capacitance and in resistance against
  extraction (median; 0.50 to 1.39 of it from net to net), where the
  signal nets' capacitance agrees. Why has not been found; the margin or
  the estimate needs to cover the spread between branches.
- Setup at the top: -34.4 ps after the swaps (run 32), inside the splitter
  (`last_start[2]` to `far_reach_measured[20]`), whose capture register is
  clocked 94.2 ps before its launch register, through two clones of the
  pass gate on different leaves (48.1 ps of it back as reconvergence
  pessimism). The setup repair on the global routes took it to -19.1 ps
  and no further; the skew needs the clock tree stage.
- Flat timing (run 31) found two kinds of top nets that the views hide:
  the scan link from lane 1's `scan_out` to lane 2's `scan_in` had no
  repeater (67.6 fF on the lane's output buffer, 447 ps of slew, -43.7 ps
  of setup in the functional mode), and the schema store's nets to lane 3
  crossed the die on two placement repeaters (-23.7 ps). The top's
  constraints now set the kit's 320 ps slew limit on the design, so that
  the lanes' pins, whose views state none, are repaired and checked
  (run 32).
- Clock pin slew at TT on the top: 79.4 ps on 14 pins in run 32 (60 ps
  allowed). The clock tree stage's far sink move (`clock_sink_max_um` 60,
  `clock_leaf_max_sinks` 24) hung four sinks from 71.6 to 85.8 um away on
  `clkbuf_leaf_106_clk_regs`, which then drove 24 sinks over 60 by 52 um;
  11 of the 14 pins are there. Port skew passes in run 32 (39.2 ps; run
  31 failed at 50.5 ps with the same settings on another placement).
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
- Shift-mode hold from the scan inputs: -15.2 ps at SS from `scan_in[3]`
  to lane 0 in run 28's sign-off. The clock tree stage now mends it under
  the shift constraints (one buffer in run 30, +44.3 ps on estimates), and
  run 31's sign-off read -4.6 ps there (run 30: -2.0 ps, and -5.5 ps at FF
  from `scan_in[4]`), run 32's -3.0 ps at SS from `scan_in[4]` to the
  register front end, which the mend, run before routing, does not reach.
  The ECO stage times the functional constraints only; reading the shift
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
- The lane's build. The signed-off lane (run 29) is run 26's clock tree and
  routes with ECO rounds run stage by stage in a checkout of their own; the
  flow now places the memory clock buffers in the clock tree stage, and a
  lane built so by `make` from its clock tree has not been made or signed
  off. The ECO stage's route of only the changed nets stopped with
  DRT-1231 and stayed at 107 violations on the retry (run 29, attempt a);
  round 1 now routes every signal net again (about 40 minutes).
- The top's clock tree is delayed at its root by about 180 to 255 ps so that
  the farthest lane, 535 um of repeated wire from the west clock port, can
  meet it (R20). The top's registers are then clocked most of a period late,
  which costs derate on the clock paths that a lane and the top do not share.
- `make signoff` has not run from a clean checkout. Stage times: the lane
  took about 1 h 40 min to its views in run 22 (detailed routing 41 min and
  the ECO stage 22 min at 8 threads; run 15 took 1 h 46 min and 51 min) and
  its sign-off about 12 minutes; the top's placement and clock tree about
  20 minutes (555 s and 676 s, run 32), its global routing with two repair
  passes 2,195 s and detailed routing 3,910 s at 14 threads, the
  swap round 222 s (run 32), and the top's sign-off run about 36 minutes,
  most of it in DRC (1,911 s in run 32; 1,535 s in run 31).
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
