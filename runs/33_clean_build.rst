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
