Lane with the far sink move, top with the splitter mends
========================================================

Both levels built by ``make`` from an empty build folder (a new machine): the
lane at 3f2e9bc from its netlist of 71d7857 (lane RTL unchanged), with the far
clock sink move at 40 um in its clock tree stage (1543182), and the top of
31e9c86, whose splitter carries four mends, on this run's lane views, with
the scan inputs' shift hold margin at 70 ps and four repair passes on the
global routes (3f2e9bc).

Lane
----

``make lane-views``, stage times (seconds): synthesis 66, floorplan 16, grid
35, placement 379, clock tree 513, global routing 470, detailed routing
1,874, ECO 2,223 (three rounds), final 119, picture 3, GDS 11, views 6 + 40 +
38 + 39, in all 97 minutes. Detailed routing and round 1 of the ECO stage ran
beside the top's mutant check (8 threads), which slowed them against run 33
(1,602 s and about 1,240 s).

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
     - -0.013
     - +7.9
     - 72,123
   * - Global route, after repair
     - -17.4
     - -0.400
     - +7.7
     - 72,479
   * - ECO round 1 before repair (detailed routes, extracted)
     - -9.5
     - -0.183
     - +3.6 at FF
     -
   * - ECO round 1: repair, every signal net routed again (0 violations)
     - 0.0 (global routes)
     - 0.0
     - +10.0 at FF
     - 236 cells added
   * - ECO round 2: threshold voltage swaps (13 cells) on the extracted routes of round 1
     - +2.3 (from -9.8)
     - 0.0
     - +8.5 at FF
     - 72,715
   * - ECO round 3 (hold alone): met, passed through
     - +2.3
     - 0.0
     - +8.5 at FF
     - 72,715

The clock tree stage's far sink move took the one register that run 33's
tree builder had hung on a trunk buffer:

.. code-block:: text

   clock eco: u_store.u_flush.buffer_count\[1\]\[1\]$_DFFE_PP_/CLK moved from clkbuf_3_2_0_clk_regs (51.8 um) to clkbuf_leaf_72_clk_regs (3.0 um)
   clock eco: 1 clock pins over 40 um from their buffer, 1 moved, 0 buffers taken out

Detailed routing ended with 0 violations (peak 26.1 GB). The final database
has 72,715 cells, 5.5% SLVT.

.. image:: img/dec_lane_final_run34.png
   :width: 400
   :alt: Lane after the final stage, run 34

Sign-off of the lane
--------------------

The first ``signoff run signoff/dec_lane.toml --record`` (951 s) failed on
``clocks`` alone, because ``signoff/pending`` still held run 33's row for
clock pin slew, with nothing failing under it ("remove the row"). With the
row removed (764 s):

.. code-block:: text

   PASS  lock, placement, size, structure, bench, design, equiv, coverage, grid, macros,
         crossings, mutants, lvs, electrical, parasitics, corners, slack, gatesim, drc, rtl,
         power, exceptions, clocks, constrained, sdc, routing, ir
   figures: setup_slack_ns=0.002318 hold_slack_ns=0.008526 power_mw=68.221
            cell_area_um2=9840.8 wire_length_um=4.8909e+05
   SIGNOFF PASS dec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Clock pin slew 41.2 ps at TT (60 allowed; run 33: 62.2 ps), port skew 25.2
ps at SS (47.15 allowed). Worst setup +2.3 ps
(``u_boundary_finder.staged_two[15]`` to ``rows[18]``). Static drop 0.81% on
VDD and 0.73% on VSS (1.0% allowed). Mutant survivors 10 and 28, as before.

Top
---

``make top`` on this run's lane views, from 17:27, with the top's
synthesis of 31e9c86 (41,969 cells, 10,054 flops) run before it. Stage times
(seconds): floorplan 15, grid 214, placement 767, clock tree 860, global
routing with four repair passes 5,220 (run 33: 3,331 with three). Die
515.21 x 280.80 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
   * - Placement (ideal clocks)
     - +10.7
     - 0.0
     - -10.6
     - 47,035
   * - Clock tree, after repair
     - -2.3
     - -0.005
     - -12.7
     - 51,460
   * - Global route, after four repair passes
     - -12.5
     - -0.075
     - +13.6
     - 54,605

The clock tree stage split 24 clock gates into 533 clones and mended the
scan inputs' shift hold with 9 buffers to 76.1 ps on placement estimates
(70 ps kept). The repair passes on the global routes found 794, 187, 121
and 79 pins over the slew limit, each on the routes of the pass before, and
the last reroute still reads 487.96 ps at ``place15122/A`` on its own
routes; the worst setup path runs from the segment queue's
``queue_count[13]`` to the enable of the pass gate's ``u_icg_clone5``.

Detailed routing did not converge in the session: 25,969 violations after
the first pass, then 7,216, 6,506, 1,757, 1,171, 875, 577, 490, 332, 295,
163, 106, 64, 44, 40, 23 and 13, 6 from the 22nd iteration, 3 from the
27th and 2 by the 42nd. The stubborn-tile iterations then took over 15
minutes each, and the stage was stopped by hand during its 43rd iteration,
about 2 h 30 min in (run 33's top routed clean in 3,067 s). Where the last
violations lay was not read, since the router writes its report only at
the end.
The stage stops on any violation left at its 64th iteration, since the
top's ECO stage swaps threshold voltages alone and routes nothing. The top
of 31e9c86 therefore has no routed database, no GDS and no sign-off, and the
project's own checks that read the final top (flat timing, scan shift on
the top, SLVT share, the top's floorplan check on the final database) were
not run on it. The figures of the top in the README stay those of run 33,
marked as of the RTL before the mends.

.. image:: img/ieper_dec_place_run34.png
   :width: 480
   :alt: Top after placement, run 34

Own checks of this session
--------------------------

- Target checks at 31e9c86 (``make target-checks``, 34 s): the flush bound
  passes over the 12 runs (slowest timed chunk 6 cycles); the window start
  fails: 2,935 of 2,935 length-delimited fields wait 2 cycles beyond the one
  allowed, 22,883 field windows resolve in one cycle.
- Four-state simulation on the RTL and both synthesized netlists of
  31e9c86: PASS (233 s).
- CI (``.ci/run`` in a fresh clone with an empty HOME) at 99e303c: EXIT 0 in
  about 17 minutes.
- Sign-off of the top's lock, design, bench, mutants and coverage at
  31e9c86 (``--only``, 530 s): all pass; mutant survivor 104 as before.
