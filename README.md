# Ieper-DEC

Ieper-DEC is the four-lane columnar decoder of the analytics ingest chip. It
takes records in protocol-buffer wire format from a 256-bit AXI4-Stream at one
beat per cycle, deals whole records to four identical decode lanes, resolves
each field through a writer-to-reader schema to one of 16 columns, promotes the
value to 64 bits, and sends full chunks of eight values out on a 512-bit
AXI4-Stream. It is built in ASAP7 at 1.06 GHz (943 ps). One hardened lane
(`dec_lane`) fills all four seats of the top (`ieper_dec`).

<img src="runs/img/ieper_dec_place.png" width="480" alt="Placed top with four lanes along the north edge">

**Status: not signed off.** Both levels are placed at full size. No clock tree,
routing, GDS or full sign-off run exists yet, and the figures below come from
placement with ideal clocks unless the table says otherwise.

## Targets and results

Figures name the run that made them; the run records are in [runs/](runs/index.rst).
The figures come from commit e02c8b6 (lane RTL of af05ca7); the bench figures from the same RTL.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, lane, setup at SS after placement | 943 ps, WNS no worse than -47 ps | WNS -2.8 ps, TNS -9.6 ps | run 04 |
| Core clock, top, setup at SS after placement | 943 ps, WNS no worse than -47 ps | WNS +0.4 ps, TNS 0 | run 05 |
| Field-dense throughput | at least 7,600 values per 1,000 cycles | 7,693 | bench `workload` (RTL) |
| Lane size | planned 27,000 cells (`FIELD_SLOTS` 3 to 5) | 63,549 synthesized, 65,843 placed, at `FIELD_SLOTS` = 3 | run 04 |
| Top size besides the lanes | planned 15,000 cells | 40,345 synthesized, 45,413 placed | run 05 |
| SLVT share | at most 28% of cells | lane 4.1%, top 3.1% placed (9.8% and 8.6% synthesized) | runs 04, 05 |
| Lane outline | aspect 1.5, 48% starting utilization | 118.80 x 178.20 um die, aspect 1.5000, 48% within 0.5 point | run 04, CI |
| Lane pins | all on the south edge, M5 | held by `flow/check_floorplan.tcl` | CI |
| Top floorplan | lanes in a row along the north, channels at most 12 um | 515.2 x 280.8 um die, channels 9.98 to 10.03 um, lanes 2 and 3 mirrored on the M5 tracks | run 05 |
| Flush grant to output register | at most 6 cycles | at most 6 cycles over 7,127 chunks, merger assertion and bench checker in every run | bench |
| Next window start | resolved in one cycle | by construction of the window loop; no separate check yet | none |
| Uncertainty, OCV, hold at FF, both modes | 28/8 ps, 5% derates | in the constraints; only SS setup was judged | none |
| Port budgets, register clock, scan shift | per the specification | in the constraints; not yet judged after a clock tree | none |
| Static IR drop | 1.0% lane, 2.0% top | not run | none |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | lock, design, bench and mutants pass at both levels in CI, coverage (99.0% lines, 98.7% branches) in a run of its own; the rest not run | CI |

## What is open

- The lane synthesizes to about 2.4 times its planned cell count, and the top
  besides the lanes to about 2.7 times its plan. The decode front end's
  speculative per-byte decoders and row tables take most of the lane. The
  planned sizes in the specification are corrected to these measurements.
- Clock trees, routing, GDS, the lane's timing views from a routed lane, flat
  timing, power and IR drop, scan chain simulation, and every sign-off check
  beyond function are still to come.
- Mutant survivors within the bars: in the lane's check, 10 (`flush_buffers.sv`)
  and 28 (`boundary_finder.sv`) change values that no output reads; in the
  top's check, 106 (`chunk_scheduler.sv`, `!heap_ready`) changes a state that
  no run reaches, and 103 (`record_framer.sv`) adds one idle framer step at
  a segment's first unit, which moves some output beats by one cycle and
  changes no content, order or count that the specification fixes.
- Setup at placement closes only through repair at the placement stage, and
  the clock tree has no margin left (R17 in `doc/design_review.rst`). The
  top's figures time each lane by its Liberty view, so paths inside the lanes
  are not in them.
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
