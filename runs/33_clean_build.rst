Both levels built by make from an empty build folder
====================================================

The build folder was empty at the start (a new machine), so every result
here comes from the committed files: ``make signoff`` at 3e2d8c6 and
f2b4e14 (the lane's detailed routing and ECO rounds pinned at 14 threads;
the top's settings of this run, below). Run 29's lane, built stage by stage
in a checkout of its own, is replaced by the lane that ``make`` builds from
synthesis, with the memory clock buffers placed in the clock tree stage.
The netlists are those of 71d7857 (frozen RTL).

How the run went
----------------

- ``make signoff`` started at 22:34:46 and built the lane to its detailed
  routes. The lane's ECO stage stopped in round 1 with RSZ-3006:
  ``repair_design`` could not insert a buffer on a scan enable net because
  one load, ``u_decode.u_record_framer.framed_data[16]/SE``, belongs to a
  port budget reference register that the flow keeps (dont_touch) against
  setup repair. 41aa0b3 releases those registers during ``repair_design``
  in the ECO stage, as the stage already did for hold repair.
- ``make signoff`` started again at 23:30:35 from the ECO stage and wrote
  the lane's GDS and its four views (LEF, SS, TT, FF, one session a view)
  by 00:09:55.
- The run was then stopped by hand as the top's floorplan began, and
  ``make top`` (every lane stage up to date) and the lane's sign-off were
  started side by side, so that the lane's sign-off did not wait for the
  top. The top's sign-off and ``make own-checks`` ran as the ``signoff``
  target runs them.

Stage times, lane (seconds): synthesis 69, floorplan 17, grid 34, placement
422, clock tree 502, global routing 459, detailed routing 1,602, ECO 2,098
(three rounds, round 1 routes every signal net again), final 108, picture
4, GDS 10, views 8 + 44 + 42 + 36. In all 5,457 s (1 h 31 min) of stages
from synthesis to the views, besides the stopped ECO attempt. The top's
synthesis (39 s) ran beside the lane's placement.

Lane
----

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
   * - Placement (ideal clocks)
     - -3.3
     - -0.005
     - -11.4
     - 65,541
   * - Clock tree, after repair
     - -4.0
     - -0.014
     - +7.9
     - 72,123
   * - Global route, after repair (overflow 0)
     - -12.5
     - -0.409
     - +7.4
     - 72,540
   * - Detailed routes, extracted (ECO round 1 before repair)
     - -23.4
     - -0.382
     - +14.2 at SS, +0.4 at FF
     -
   * - ECO round 1: repair, every signal net routed again
     - +0.1 (global routes)
     - 0.0
     - +10.0 at FF
     - 218 cells added
   * - ECO round 2: threshold voltage swaps (8 cells) on the extracted routes of round 1
     - +2.0 (from -12.1)
     - 0.0
     - +8.5 at FF
     - 72,758
   * - ECO round 3 (hold alone): setup and hold met, passed through
     - +2.0
     - 0.0
     - +8.5 at FF
     - 72,758

Detailed routing: 24,063 violations after the first pass, then 3,390, 2,705,
60, 7, 7 and 0, in 1,602 s at 14 threads (peak 26.0 GB). ECO round 1's
repair inserted buffers for setup and hold (75,358 cells before repair,
75,576 after, as the stage counts them with fill), moved 221 cells in
legalization and changed 435 nets; its detailed routing of every signal
net ended with 0 violations (peak 28.4 GB). The final database has 72,758
cells, 5.4% SLVT.

.. image:: img/dec_lane_final_run33.png
   :width: 400
   :alt: Lane after the final stage, run 33

Sign-off of the lane
--------------------

``signoff run signoff/dec_lane.toml --record --out build/signoff/dec_lane``
(795 s), with the pending row ``dec_lane:clocks`` added after a first run
(717 s) had failed on it alone:

.. code-block:: text

   OPEN  clocks       8 of 10 items passed
                      slew/func/TT: 62.196 ps (at most 60), u_store.u_flush.buffer_count[1][1]$_DFFE_PP_/CLK;
                      1 of 10187 pins over (the same in shift)
   PASS  lock, placement, size, structure, design, bench, equiv, grid, coverage, macros,
         crossings, lvs, electrical, parasitics, corners, slack, mutants, gatesim, drc, rtl,
         exceptions, constrained, sdc, power, ir, routing
   figures: setup_slack_ns=0.002046 hold_slack_ns=0.008547 power_mw=68.228
            cell_area_um2=9845 wire_length_um=4.8953e+05
   SIGNOFF OPEN dec_lane (not signed off): 26 passed; open: clocks

Static drop 0.81% on VDD and 0.73% on VSS (1.0% allowed).

The one clock pin over the limit: the tree builder hung
``u_store.u_flush.buffer_count[1][1]`` on the trunk net of
``clkbuf_3_2_0_clk_regs`` (BUFx12), whose other six loads are leaf buffers
up to 90.4 um away, and not on a leaf. The register stands 52.1 um from
that buffer and is clocked at 121.2 ps, against up to 306.7 ps over the
lane's registers (``6_final_clock.txt``); it was already there in the
clock tree stage's database. The lane's clock tree stage runs no far sink
move (``clock_sink_max_um`` is set for the top alone), so nothing moved
it to a leaf.

Against run 29 (signed off, built stage by stage): setup +2.0 against +2.1
ps, hold +8.5 against +9.2 ps at FF, 72,758 against 73,376 cells, power
68.2 against 68.3 mW.

Clock wire lengths, global routes against detailed routes
---------------------------------------------------------

Run 32 found the global route estimate of the top's clock wires about 20%
above extraction in both capacitance and resistance. On this lane, with
``report_wire_length`` in two scratch sessions (the global routes of
``5_1_grt.odb`` routed again; the detailed routes of ``5_2_route.odb``),
per net, detailed over global length:

.. code-block:: text

   nets                          count   median   10%    90%    total, global -> detailed (um)
   clock leaf nets                 279    0.71    0.58   0.82     6,594 -> 4,709
   other clock nets                520    0.64    0.55   0.81    13,547 -> 9,779
   signal nets, 1 in 25, by global length:
     under 10 um                  1,975    0.56    0.24   0.84
     10 to 30 um                    348    0.82    0.67   0.94
     30 to 100 um                   128    0.86    0.67   0.98
     over 100 um                     18    0.83    0.72   0.98

   layers, clock leaf nets (global / detailed, um):
     M2 1,444 / 888   M3 1,805 / 1,488   M4 1,430 / 999   M5 1,915 / 1,334

The global router's lengths run high on every net and every layer, most
on short nets. Clock nets, short hops between many pins, are longer by
about 40% on the global routes, and signal nets over 10 um by about 15 to
20%; the estimate's capacitance per unit length then decides how much of
that reaches the timing. This explains the direction of run 32's clock
arrival change (earlier extracted). The ratio's spread (0.58 to 0.82 for
nine leaf nets in ten) would give branches errors of their own, as run 32
saw at the top; the lane's clock arrivals were not compared here.

A test of the far sink move on this lane's clock tree database (scratch
session, ``clock_eco.tcl`` with 40 and with 50 um): it finds the register
and leaves it, "has no leaf root", since the move looks for the root of a
sink's driver through the leaf buffers' names alone and this driver is a
trunk buffer. Moving such a sink needs that lookup to accept trunk buffers
as well; the lane's settings and the script are unchanged in this run.

Top
---

``make top`` on the views above, with the settings of f2b4e14 against run
32:

- The memories' clock pins carry 28 ps of hold uncertainty during the hold
  repair on the global routes (``grt_memory_hold_uncertainty``), as the
  lanes' clock pins did already: run 32's worst hold at FF, -16.0 ps, ended
  at an ingress buffer memory.
- A third repair pass on the global routes, and 20% slew margin in
  ``repair_design`` there (15% in run 32).
- A clock leaf takes sinks from the far sink move only while it holds
  fewer than 20 (24 in run 32, whose leaf of 20 + 4 sinks gave 79.4 ps of
  clock pin slew at TT).
- The scan inputs keep 45 ps of shift hold at the clock tree stage (30 ps
  in run 32).

Stage times (seconds): floorplan 15, grid 144, placement 581, clock tree
848, global routing with three repair passes 3,331, detailed routing 3,067
at 14 threads (peak 22.3 GB), ECO 236, final 111, picture 6, GDS 23; 8,366 s
(2 h 19 min) for ``make top`` in all, the lane's stages up to date.

.. code-block:: text

   4_place: 46,454 cells, WNS +7.8 ps, hold -13.3 ps (ideal clocks)
   5_cts:   51,047 cells, WNS -8.9 ps, TNS -56.1 ps, hold -2.2 ps
            hold repair 2,995 buffers on 1,587 endpoints, mend 437 buffers,
            5 endpoints left under the margin (port or setup slack under 100 ps);
            far sink move: 12 clock pins over 60 um, 9 moved, 3 left
            (62.7 to 63.9 um, no nearer leaf with room)

   pass  repair_design               setup repair           hold repair        after the reroute
   1     720 slew, 1 cap:            278 endpoints,         1,129 endpoints    -28.4 ps, TNS -0.397 ns,
         1,107 buffers in 704 nets   74 buffers, 420        (-36.2 to +13.8    hold +6.5 ps, 106 slew pins
                                     resized (363 VT)       ps with the 28 ps)
   2     166 slew:                   103 endpoints,         96 endpoints,      -18.2 ps, TNS -0.308 ns,
         238 buffers in 163 nets     11 buffers, 147        103 buffers        hold +13.3 ps, 10 slew pins
                                     resized (122 VT)
   3     48 slew:                    99 endpoints,          22 endpoints,      -14.7 ps, TNS -0.192 ns,
         70 buffers in 47 nets       11 buffers, 74         26 buffers         hold +13.4 ps, 23 slew pins
                                     resized (69 VT)

   overflow 0 after each route; 54,001 cells, 4.5% SLVT

In pass 1 the hold repair's own count reads one buffer (RSZ-0032), while
the database's hold buffers rose from 2,994 after the clock tree to 4,432
after the stage (passes 2 and 3 report 129), so that pass inserted about
1,300 (instance names counted in a scratch session).

Detailed routing: 0 violations after 17 passes (23,983 after the first,
6,239, 4,882, 793, 372, 185, 170, 167, 160, 54, 28, 28, 2, 1, 1, 1, 0),
3,067 s.

The ECO stage (threshold voltage swaps alone): 35 cells in one pass, no
net changed.

.. code-block:: text

   eco: before ss wns_ps -35.5 tns_ps -307.2 worst_hold_ps 16.9
   eco: before ff wns_ps 135.7 tns_ps 0.0 worst_hold_ps 5.0
   eco: after ss wns_ps -26.9 tns_ps -85.6 worst_hold_ps 16.9
   eco: after ff wns_ps 143.8 tns_ps 0.0 worst_hold_ps 5.0

Final stage, extracted: WNS -26.9 ps (4 endpoints, all in the splitter),
TNS -0.086 ns, hold +5.0 ps at FF, 54,001 cells, 4.6% SLVT.

.. image:: img/ieper_dec_final_run33.png
   :width: 600
   :alt: Top after the final stage, run 33

Sign-off of the top
-------------------

A first ``signoff run signoff/ieper_dec.toml --record`` (1,619 s) failed
only on ``clocks`` because run 32's pending row for clock pin slew no
longer had a miss under it ("remove the row"). With the row removed and
the other two rows set to this run's figures, the run again (``--record
--out build/signoff/ieper_dec_b``, 1,739 s, DRC 1,730 s):

.. code-block:: text

   OPEN  electrical   slew/func/SS: 22 pins over; worst u_flush_merger.u_output_fifo.g_entry[4].low_data[236]/D
                      0.4114 ns (at most 0.32), g_entry[3].low_data[236]/D the same;
                      slew/func/TT: 7 pins over (0.377 ns); slew/func/FF: 7 pins over (0.3614 ns); the same in shift
   OPEN  slack        setup/func/SS: -0.026907 ns, u_splitter.last_start[0] to u_splitter.far_reach_measured[19];
                      4 of 23500 endpoints miss, by 0.08561 ns in all
                      hold/shift/SS: -0.006326 ns, scan_in[4] to u_reg_frontend.req_wdata[6]/SI; 1 endpoint
                      hold/shift/TT: -0.006284 ns; hold/shift/FF: -0.00778 ns
   OPEN  levels       dec_lane: its report says OPEN
   PASS  lock, rebuilt, size, placement, structure, equiv, crossings, bench, grid, design, coverage,
         gatesim, parasitics, macros, corners, rtl, power, clocks, constrained, exceptions, sdc, ir,
         mutants, routing, lvs, drc, goals
   figures: setup_slack_ns=-0.026907 hold_slack_ns=-0.00778 power_mw=356.99 cell_area_um2=8100.3
   SIGNOFF OPEN ieper_dec (not signed off): 27 passed; open: slack, electrical, levels

Clocks: clock pin slew 56.8 ps at TT (60 allowed) at
``u_segments.dropped_inc[1]``, one of the three far sinks that found no
leaf with room; port skew 27.0 ps on ``clk`` at SS (47.15 allowed). Static
drop 1.60% on VDD and 1.41% on VSS (2.0% allowed). Power 357.0 mW at the
workload. Functional hold is met at every corner: the worst at FF is +5.0
ps in the flow's final report, and sign-off's worst hold, -7.8 ps at FF,
is the shift path alone.

Against run 32: setup -34.4 to -26.9 ps (TNS -0.073 to -0.086 ns), hold in
the functional mode -16.0 ps at FF to met, slew pins at SS 45 to 22, clock
pin slew at TT 79.4 ps on 14 pins to 56.8 ps (pass), port skew 39.2 to
27.0 ps; shift hold from ``scan_in[4]`` -3.0 to -6.3 ps at SS; 52,780 to
54,001 cells.

The setup miss is run 32's: at the clock tree stage (scratch session on
this run's ``5_cts.odb``, placement estimates) the same path read -9.7 ps
with the capture register clocked 100 ps before the launch register, and
in sign-off 89.3 ps (launch at 600.3 ps through
``u_pass_gate.u_icg_clone29`` under ``clkbuf_leaf_26_clk``, capture at
511.0 ps through ``u_icg_clone36`` under ``clkbuf_leaf_25_clk``; the two
branches part below ``clkbuf_1_0_2_clk``). The logic between them is 854
ps at the clock tree stage.

Own checks
----------

On this run's final databases and sign-off netlists:

- Scan shift: lane 4 chains, 0 misses (84 s); top 5 chains (4 of 12,678
  to 12,679 flops through the lanes, ``reg_clk`` 77), 0 misses (263 s).
  PASS.
- Four-state simulation on the RTL and both synthesized netlists: PASS.
- SLVT share: lane 5.40%, top 4.58%, total with four lanes 5.27%. PASS.
- Floorplan check on the placed and the final database of both levels:
  PASS.
- Target checks (flush bound and window start): PASS, 11 runs.
- Flat timing (``make flat-timing``, 1,383 s, on the first sign-off run's
  netlists and SPEFs; the second run read the same final database): FAIL.

.. code-block:: text

   mode   corner   inside the lanes      top outside the lanes
                   setup     hold        setup     hold
   func   SS         2.0     22.0        -56.9     16.9
   func   TT       225.8     14.8         96.4     12.0
   func   FF       342.5      7.2        158.2      5.0
   shift  SS      6686.2     21.3        746.6     -4.9
   shift  TT      6748.9     14.8        809.1     -3.4
   shift  FF      6784.6      7.2        845.1     -4.2

The worst setup, -56.9 ps, is again an input port path
(``s_axis_tkeep[31]`` into the splitter's ``fifo_valid_end[4]``; 5
violating paths in the check's path file), timed against the mean clock
arrival over every register of the flat design, as in run 32; the top's
own constraints time it against the top's registers and it meets there. The shift hold misses are the
``scan_in[4]`` path that sign-off reads at -6.3 to -7.8 ps. The top has 3
untimed endpoints in the functional mode and 15 in shift (listed in the
check's ``untimed`` files, e.g. ``place15752/Y``); they were not examined
this session.
