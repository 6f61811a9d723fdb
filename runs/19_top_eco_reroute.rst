Top ECO, routed again whole, and signed off
============================================

Run 17's routed top (0 violations, -87.1 ps setup and -12.0 ps hold after
extraction, on the views of run 15's lane) went through the ECO stage by
``make eco LEVEL=ieper_dec`` with the scripts of 9d5fd03, then through
``make gds LEVEL=ieper_dec`` and a whole ``signoff run signoff/ieper_dec.toml
--record``. This is the first top layout that the committed flow makes
through the ECO stage to GDS. Two ECO attempts of the same session, below,
did not finish.

.. image:: img/ieper_dec_eco_run19.png
   :width: 600
   :alt: Top after the ECO stage, every net routed again

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
   * - Detailed routes of run 17, extracted (ECO stage's report before repair)
     - -87.1
     - -6.45
     - -12.0 at FF
     - 56,370
   * - Repair on the extracted routes, new nets on wire-load estimates
     - +0.1
     - 0.0
     - -6.3 at FF, 8 hold buffers (RSZ-0064)
     - 57,116
   * - Every net routed again globally, estimated
     - -229.3
     - -36.38
     - -5.8 at FF
     - 57,116
   * - Routed again in detail, extracted (final stage's report)
     - -191.3
     - -20.02
     - -11.2 at FF
     - 57,116

What the stage did
------------------

- Clock tree ECO (``flow/scripts/clock_eco.tcl``): 19 register and gate
  clock pins that hung 61.9 to 90.7 um from their tree buffer moved to the
  nearest leaf of the same root (3.9 to 28.7 um), among them the two output
  bank gate clones behind a chain of long-wire buffers (the port skew miss
  of run 17) and the flush merger's select registers at 72.7 ps clock slew;
  four tree buffers left without loads were taken out.
- The TIELO that drove 25 loads across the die was split into 25.
- ``repair_design``: 403 slew misses, 288 buffers in 394 nets, 10 cells
  resized. Setup read -183.8 ps after it (its new nets on wire-load
  estimates, EST-0027).
- Setup repair to +0.067 ps: 436 cells resized (113 larger, 323 threshold
  swaps), 31 pin swaps, 1 buffer, 1 clone.
- Hold repair at 5 ps margin: 409 endpoints under the margin, 8 buffers,
  stopped at -6.3 ps without harming setup (RSZ-0064).
- Legalization held 56,280 cells in place (cells swapped to a master of
  their own width among them) and moved 834; 1,710 nets were new or changed.
- Every other wire (58,445) was destroyed and the block routed again:
  global route with no overflow (1,032,752 um, run 16's 1,018,299 um), then
  detailed routing from a block computed whole, 0 violations after the 17th
  iteration (23,431, 4,233, 3,221, ...), 1 h 29 min at 14 threads, peak
  24.5 GB; 912,247 um of wire and 713,283 vias (run 17: 898,749 um, 701,699).
  The stage took 6,879 s.

The stage ended with rc 0 but wrote its database to a file in the checkout
named after a pin object: ``clock_eco.tcl``, sourced into the stage, had set
the stage's variable ``output`` while it collected leaf buffers. The file was
moved to ``build/ieper_dec/5_3_eco.odb`` by hand and ``make gds`` went on from
it. 1f39462 makes the clock ECO one procedure (the same 19 moves and 4
removals, and the caller's variables unchanged, in a session of its own) and
makes every stage fail when its command writes no output.

Why the reroute lost timing
---------------------------

The repair met setup on the extracted routes of run 17, but routing every
net again lost more than the repair gained: -191.3 ps after extraction,
against -87.1 ps before the repair. The whole-block global route of the ECO
stage put less wire on the upper layers than the route stage's global route
of run 16 did (detailed routes, M6 193,223 um against 219,978 um, M7 21,096
um against 34,578 um; M2 to M5 each 11,000 to 15,000 um longer). Both use
``-resistance_aware`` with the same layer adjustments; this run did not find
why the ECO stage's assignment differs. The worst paths now run through
long nets on the lower layers, for example the output bank's select
registers to the bank data (an OA222 driving 31 fF at 266 ps slew).

The two attempts before
-----------------------

Both started from the same database in the same session.

1. A trial with a copy of ``eco.tcl`` outside the repository, stopped after
   the global route: tie split, ``repair_design`` (288 buffers), a setup
   repair that keeps footprints (-16.7 ps, 337 cells resized), hold at 5 ps
   (445 buffers, 398 endpoints under the margin), new cells legalized
   without padding: 768 cells moved by legalization, 1,703 nets changed.
   Threshold swaps were moved as well, since legalization held only cells
   with their master unchanged.
2. ``make eco`` with the scripts of 144c112: clock tree ECO as above, tie
   split, no ``repair_design``, footprint-keeping setup repair (-31.4 ps,
   TNS -0.12 ns on global routes), hold at 2 ps (+2.0 ps at FF), cells of
   unchanged width held in place: 202 cells added, 222 moved, 498 nets
   changed, 291 wires destroyed. Detailed routing of the changed nets
   stopped with DRT-1231 (no access point) at
   ``u_flush_merger.g_lane[0].u_input_register.data_out[95]$_DFF_P_/SE``
   at 20% of its first iteration, and again at
   ``u_schema_ctrl.lane_errors[2][27]$_SDFFCE_PN0P_/SE`` at 30% of the
   second attempt. Each attempt started with the violations of the one
   before (765 at 10% of the second, 2,316 at 10% of the third), so the
   stopped attempts leave their partial routes behind. The third attempt
   had 3,873 violations at 30% of its first iteration when it was stopped by
   hand. The full repair's run of run 17 had stopped on DRT-1231 twice
   before it stuck at 5,159 violations, densest in the south-west corner.

OpenROAD's incremental detailed routing (its pull request "drt: add net when
it does not exist in drt yet") routes the nets that a repair after detailed
routing makes. This stage reads a database that an earlier session routed;
whether the router's failure comes from that was not found. Running the repair inside the route stage's session, between two detailed
routes, is the next trial. It was not run.

Sign-off
--------

``signoff run signoff/ieper_dec.toml --record --out build/signoff/ieper_dec``
(signoff 1.6d) took 4,217 s, most of it in DRC (4,204 s, 302 of 1,508
windows, 15 KLayout processes at a time, about 20 GB in all). It reads
**SIGNOFF FAIL**: 25 checks pass; gatesim and clocks fail; slack,
electrical and levels are open under their pending rows. The figures went to
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock design bench coverage mutants size equiv rtl structure crossings
         placement macros grid routing power ir drc lvs corners parasitics sdc
         constrained exceptions rebuilt goals
   FAIL  gatesim   final netlist, third random start: lane 3's flush buffer
                   assertion grant_expected in the first three cycles
   FAIL  clocks    only "nothing fails under the pending row ieper_dec:clocks"
   OPEN  slack     setup -191.3 ps at SS (553 of 23,472), output setup -41.1 ps
                   (128 of 564), hold -11.2 ps at FF (28), -7.0 ps at SS (9)
   OPEN  electrical slew 0.84 ns on 817 pins at SS, one pin at 24.2 fF
   OPEN  levels    the lane's own report reads OPEN

- Clocks: every port skew and clock slew item passes. Port register skew at
  SS is 38.9 ps (47.2 ps allowed; run 17: 129.6 ps with 208 of 1,606 over),
  the earliest now the splitter's input buffer at 606.9 ps against a mean of
  645.8 ps; clock pin slew at TT at most 47.4 ps (run 17: 72.7 ps). The
  pending row ``ieper_dec:clocks`` is removed.
- IR drop 1.57% VDD and 1.32% VSS (2% allowed; run 17: 1.16% and 1.22%);
  power 354 mW at TT on the workload run, each lane counted at the 67.58 mW
  of its own run.
- DRC: the deck ran 258 rules on 302 windows with 0 judged markers; 310,106
  markers lie in 19 rules that stock blocks break too, which sign-off does
  not judge. LVS traces the GDS's metal to the cells' pins (the kit has no
  LVS deck), and passes.
- Gate-level simulation: every run from the third random start stops on the
  lane's assertion; the same runs on the synthesized netlist pass, as do the
  other starts on the final netlist. The lane reset registers at the top
  (``lane_reset_delay``, ``lane_rst_n``) are plain flops behind the reset
  synchronizer, so a random start can give a lane a short reset and release
  it before the top's reset reaches the merger, whose random grants the lane's
  checks then judge. This was not traced in a waveform. Giving the checks'
  arming bit (``reset_seen``) a start value of 0 in its declaration, in a
  work tree of its own, changed neither synthesized netlist (both identical
  byte for byte) and did not cure the run (the same assertion fails), so
  that change was not kept.

Scan shift on the final netlists (``flow/checks/scan_shift.py``, own check):
PASS, 5 chains, 0 misses, 624 s; 10,042 scan flops at the top and 6 without
scan (the asynchronously cleared stages of the three reset synchronizers).

Own checks on run 19, by ``make flat-timing``, ``make slvt-share`` and
``make check-floorplan LEVEL=ieper_dec``:

- Flat timing over the four lanes in place (sign-off's netlists and SPEFs of
  run 19's top and run 15's lane, the lane's SPEF read for each instance), 2,611 s for
  the six runs: FAIL as the figures stand.

  .. code-block:: text

     mode   corner  worst setup  worst hold
     func   SS        -235.0 ps     -7.0 ps
     shift  SS        +752.0 ps     -7.0 ps
     func   FF         +92.7 ps    -11.2 ps
     shift  FF        +848.5 ps    -11.2 ps
     func   TT         -35.0 ps     -3.2 ps
     shift  TT        +813.5 ps     -3.2 ps

     func SS, worst slack per lane (ps)   u_lane0  u_lane1  u_lane2  u_lane3
     inside setup                            -5.6     -5.6   -183.9   -235.0
     schema setup                           490.9    341.2   -183.9   -235.0

  The worst path runs from the top's schema broadcast register
  ``lane_sch_entry[88]`` through two BUFx5 on 55 fF and 82 fF nets (333 ps in
  the second) to ``u_lane3/sch_entry_q[4]``.
- SLVT share: lane 5.42%, top 3.52%, total 5.11% (at most 28%): PASS.
- Floorplan and scan structure at the top: PASS (chains balanced within one
  flop, 12,678 to 12,679 on ``clk`` and 77 on ``reg_clk``).

