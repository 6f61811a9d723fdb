# Ieper-DEC

Ieper-DEC is the four-lane columnar decoder of the analytics ingest chip. It
takes records in protocol-buffer wire format from a 256-bit AXI4-Stream at one
beat per cycle, deals whole records to four identical decode lanes, resolves
each field through a writer-to-reader schema to one of 16 columns, promotes the
value to 64 bits, and sends full chunks of eight values out on a 512-bit
AXI4-Stream. It is built in ASAP7 at 1.06 GHz (943 ps). One hardened lane
(`dec_lane`) fills all four seats of the top (`ieper_dec`).

<img src="runs/img/ieper_dec_route.png" width="480" alt="Routed top: four lanes along the north edge over the strip of ingress buffers and the merger">

**Status: not signed off.** The lane is routed, streamed to GDS and through a
whole `signoff run`, which reads OPEN with setup (-31.2 ps), hold (-3.6 ps),
slew and clock slew on the pending list (run 08). The top is routed clean and
streamed to GDS, but misses setup by 265 ps and hold by 298 ps after
extraction (run 07). Its sign-off run has no result yet, and flat timing and
the top's scan shift simulation failed to run on a naming fault of the clock
branch, fixed for the next run. The RTL is not frozen.

## Targets and results

Figures name the run that made them; the run records are in [runs/](runs/index.rst).
The lane layout comes from the netlist of RTL af05ca7, whose lane files differ
from the current RTL (67d3c7d) only in form, which sign-off's RTL proof and
equivalence checks confirm. The bench figures are from 67d3c7d.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, lane, routed and extracted | 943 ps at SS, no negative slack | WNS -31.2 ps, TNS -1.566 ns (135 endpoints); shift +3.18 ns | run 08 |
| Hold, lane, every corner | no negative slack | -3.6 ps at FF (3 register file write pins), +5.6 ps at SS | run 08 |
| Core clock, top | 943 ps at SS, no negative slack at any corner | setup -264.9 ps, hold -297.9 ps, routed and extracted (`final.tcl`); -40.8 ps after the clock tree | run 07 |
| Field-dense throughput | at least 7,600 values per 1,000 cycles | 7,693 | bench `workload` (RTL), run 08 (gate-level simulation passes) |
| Lane size | planned 27,000 cells (`FIELD_SLOTS` 3 to 5) | 63,549 synthesized, 57,573 logic cells in sign-off's count, 72,976 placed after clock tree and repair, at `FIELD_SLOTS` = 3 | run 08 |
| Top size besides the lanes | planned 15,000 cells | 40,249 synthesized, 53,962 placed after the clock tree | run 07 |
| SLVT share | at most 28% of cells | lane 5.7%, top 3.6%, total with four lanes 5.35%, routed | `flow/checks/slvt_share.tcl`, runs 06, 07 |
| Lane outline | aspect 1.5, 48% starting utilization | 118.80 x 178.20 um die, aspect 1.5000, 48.18% at the floorplan | run 06, CI |
| Lane pins and layers | all on the south edge, M1 to M6 | held by `flow/check_floorplan.tcl` on the routed lane (no signal wire above M6) | run 08 |
| Top floorplan | lanes in a row along the north, channels at most 12 um | 515.2 x 280.8 um die, channels 9.98 to 10.03 um | run 07 |
| Flush grant to output register | at most 6 cycles | at most 6 cycles over 7,127 chunks, merger assertion and bench checker in every run | `flow/checks/target_checks.sh` |
| Next window start | resolved in one cycle | every field window over the 11 runs (21,179 windows) | `flow/checks/target_checks.sh` |
| Scan | full scan, chains balanced, one domain each | lane: 4 chains of 2,538 to 2,539 flops shift clean on the routed netlist; top: chains traced intact on the routed netlist (12,512 to 12,516 and 77 flops, 4 apart) but not simulated | runs 07, 08, `flow/checks/scan_shift.py` |
| No unknown control output after reset | four-state simulation | none over 2,118 `clk` cycles of traffic, RTL and synthesized netlists | `flow/checks/four_state.sh` |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.74% (5.2 mV); top not run | run 08 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | lane: OPEN on slack, clocks and electrical, all in `signoff/pending` (24 checks pass, DRC and LVS among them, figures recorded in `runs/signoff.csv`); top: not run | run 08 |

## What is open

Every item that signoff fails stands in `signoff/pending` with its figure.

- The top's whole sign-off run, flat timing across the four lanes, the top's
  IR drop and the scan shift simulation of the routed top have no result.
  Flat timing and the scan simulation stopped on instances and nets of the
  same name in the lane clock branch, which the branch script no longer
  makes.
- The top's timing after routing: the flush input registers sit under split
  gates whose groups spread up to 192 um (now bounded at 40 um), and the
  lane pins arrive about 180 ps earlier on the extracted branch than in the
  estimate it was balanced to. Both need a new top clock tree.
- Timing: the lane misses setup by 31 ps on the boundary finder's row-gate
  enable, which asks for an RTL change, and hold by 4 ps at FF. The top was
  not repaired on its global routes, because the incremental global route
  under repair stopped with GRT-0228, and misses setup by 265 ps and hold by
  298 ps after routing. No ECO stage was run on either routed database.
- The top's clock tree is delayed at its root by about 255 ps so that the
  farthest lane, 535 um of repeated wire from the west clock port, can meet
  it (R20). The top's registers are then clocked most of a period late, which
  costs derate on the clock paths that a lane and the top do not share.
- The top's placed scan chains differ by 4 flops; the stitcher now balances
  whole chains, and the top needs a new placement for it.
- The RTL is not frozen: the lane's row-gate enable, the registered
  `m_axis_tready` of the plan (R22) and the per-lane copies of the schema and
  reset registers, which synthesis merges into one set for all four lanes,
  are open.
- `make signoff` has not run from a clean checkout. The stages of this
  session took about 2.5 h for the lane (detailed routing 1 h 45 min at 8
  threads) and the top's detailed routing is longer.
- The lane synthesizes to about 2.4 times its planned cell count, and the top
  besides the lanes to about 2.7 times its plan (R18).
- Mutant survivors within the bars: in the lane's check, 10 (`flush_buffers.sv`)
  and 28 (`boundary_finder.sv`) change values that no output reads; in the
  top's check, 105 (`chunk_scheduler.sv`, `!heap_ready`) changes a state that
  no run reaches, and 102 (`record_framer.sv`) adds one idle framer step at a
  segment's first unit, which moves some output beats by one cycle and
  changes no content, order or count that the specification fixes.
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
