Top routed on the routed lane's views
=====================================

Run 16's database (the top's netlist with both port changes, placed, given
its clock tree and routed globally on the views of run 15's routed lane) was
routed in detail by ``make route LEVEL=ieper_dec`` at 8 threads, with the
scripts of 194ac41. The ECO stage then ran by ``make eco`` with the scripts of
a7a4d90 and did not finish (below). The routed database was signed off as it
stood, before any ECO, in a work tree of its own: ``5_2_route.odb`` was copied
to the ECO stage's output name, and ``final.tcl``, ``gds.sh`` and
``signoff run signoff/ieper_dec.toml`` (whole, without ``--record``) ran on it
outside make. These figures are of a layout that the committed flow does not
make, since the flow's ECO stage repairs it first.

.. image:: img/ieper_dec_route_run17.png
   :width: 600
   :alt: Top routed in detail on the routed lane's views, before the ECO stage

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
   * - Global routes, resistance-aware, no repair (run 16)
     - -40.8
     - -3.08
     - -4.8
     - 56,370
   * - Detailed routes, extracted (ECO stage's report before repair)
     - -87.1
     - -6.45
     - -12.0 at FF, -3.4 at SS
     - 56,370
   * - ECO repair, changed nets on incremental global routes
     - +0.1
     - 0.0
     - +5.0 at FF, +5.4 at SS
     - 57,102 (732 added)

Detailed routing ended with 0 violations in 8,965 s (2 h 29 min); the
router's own time, 2 h 27 min 29 s, equals run 14's on the early views; 898,749 um of wire and 701,699
vias. Global routing of run 16 had no overflow.

After extraction, the misses are in these units (ECO stage's report before
repair):

.. code-block:: text

   unit                                 endpoints   worst_ps       tns_ps
   ports and top                               23      -13.4       -135.6
   u_flush_merger                               4       -2.6         -7.9
   u_flush_merger.u_output_fifo                35      -78.7      -1229.9
   u_record_ingress.g_lane[2]                   1       -3.9         -3.9
   u_record_ingress.g_lane[3]                 139      -87.1      -4127.5
   u_record_ingress.u_front_gate                7       -8.6        -46.9
   u_record_ingress.u_pass_gate                15      -42.9       -270.5
   u_record_ingress.u_segments                  2       -4.1         -4.8
   u_record_ingress.u_splitter                 43      -51.4       -619.5

The worst is the SRAM write data from the segment index to lane 3's ingress
buffers at the east end of the strip, as in run 09.

The ECO stage
-------------

The first ECO run at the top repaired 1,744 nets (732 cells added, 1,012
wires destroyed) to +0.1 ps setup and +5.0 ps hold on incremental global
routes, without GRT-0228. Its detailed routing stopped twice on DRT-1231
(no access point) at the scan enable pins of two flops that the repair did
not touch; the stage destroyed each net's wire and started again, as it is
written to. The third attempt reached 19,030 violations after its first
iteration, against 22,865 in the first iteration of the full route, so the
router reworks most of the die's worker regions, not only the changed nets.
The kernel's out-of-memory killer stopped the run four minutes into the
second iteration (22.3 GB resident), after an OpenROAD session that tried the
tie repair below on the same machine was started beside it while the
sign-off run below held about 10 GB. No ECO
database was written.

The ECO stage ran again by ``make eco`` with the scripts of b4ebefa (the tie
split and the release of ``test_mode`` below), with nothing heavy beside it.
It split the TIELO into 25, inserted 288 buffers in 394 nets in its
``repair_design``, and repaired to the same +0.1 ps and +5.0 ps on
incremental global routes (1,773 nets new or changed, 758 cells added, 1,014
wires destroyed). Its detailed routing stopped on DRT-1231 at the same two
scan enable pins, and the third attempt did not converge:

.. code-block:: text

   iteration   0      1      2      3      4      5 ... 64
   violations  19,272 5,967  5,682  5,247  5,161  5,159 ... 5,159

   3,379 Short, 1,237 Lef58EolKeepOut, 273 Metal Spacing,
   134 Lef58SpacingEndOfLine, 120 Lef58CutSpacingTable, 16 Cut Short;
   M2 1,679, M4 1,314, M3 997, M5 509, M6 390

The stage stopped with its error after writing
``5_3_eco_violations.odb``; there is no ECO database. The markers lie over
the whole strip south of the lanes, and most densely in the 20 um square at
the die's south-west corner (412), among the port nets (``s_axis_tkeep``,
``reg_*``, ``test_mode``). This run did not find which of its changes the
router could not place. An ECO that keeps every cell's footprint (threshold
swaps and same-size cells, ``repair_timing -match_cell_footprint``, with few
hold buffers) would leave the routes in place, and is the next trial.

A first such trial ran on this database with a copy of ``eco.tcl`` outside
the repository (setup repair only, with ``-match_cell_footprint
-skip_buffering -skip_gate_cloning -skip_pin_swap``, no ``repair_design``,
no hold repair, stopped after the global route). It crashed with signal 11
on its first pass, in the buffer removal move
(``rsz::UnbufferMove`` through ``estimateSlewsAfterBufferRemoval`` to
``stitchTrees``), on the global route trees of the routed design, like the
lane's RSZ-0074 in run 18. Run again with ``-skip_buffer_removal`` as well,
it resized 331 cells (277 threshold swaps, 54 larger) and read -31.4 ps
setup and TNS -0.08 ns at SS, from -87.1 ps and -6.45 ns, with the changed
nets on global routes; it reported 259 nets changed, 0 wires destroyed and
289 cells moved by legalization, which this run did not explain. No
database was written and no detailed routing ran.

Sign-off of the routed layout before the ECO stage
--------------------------------------------------

``signoff run`` ran whole on the routed database, both modes at every
corner, in about 70 minutes (DRC 60 minutes):

.. code-block:: text

   SIGNOFF FAIL ieper_dec (not signed off): 23 passed; failed: macros, ir,
   record; open: slack, clocks, electrical, levels; not applicable: lock,
   frozen, antenna, faults

   fail setup/func/SS: -0.087133 ns, u_segments.write_data[161]/QN to
        g_lane[3].g_buffer[1].u_buffer.u_macro/wd_in[161]; 246 of 23472 endpoints miss, by 6.309 ns in all
   fail output_setup/func/SS: -0.013579 ns, u_output_fifo.out_bank/QN to m_axis_tdata[228]; 24 of 564
   fail hold/func/FF: -0.012038 ns, u_output_fifo.g_entry[3].low_data[160]/QN to
        g_lane[3].u_reader.ing_data[57]/SI; 93 of 23415 endpoints miss, by 0.288 ns in all
   fail hold/shift/SS: -0.003964 ns, scan_in[4] to u_reg_frontend.req_wdata[19]/SI; 5 endpoints
   fail slew/func/SS (electrical): 774 pins over; worst _67555_/A 1.144 ns (at most 0.32)
   fail slew/func/TT (clocks): 72.694 ps (at most 60) at u_flush_merger.half1_select[3]/CLK; 8 of 10048 pins
   fail port_skew/func/SS/clk: 0.12957 ns (at most 0.04715), u_output_fifo.bank_data[861]/CLK at
        0.7783, mean 0.6487; 208 of 1606 port registers over
   fail dec_lane (levels): no run of its own has judged this GDS

The macros and IR drop checks passed, and fail only because their pending
rows are no longer needed; those rows are removed. The lock check read N/A
in the work tree, which has no locked copy beside it, and the record check
compared against the figures of run 09 (no ``--record`` was given).

- IR drop: 1.16% on VDD (8.11 mV at a clock leaf buffer) and 1.22% on VSS
  (8.53 mV at the schema store), 2.0% allowed, with the denser grid and the
  bump origin of the grid script (run 09 read 9.60% and 7.39%).
- DRC: 0 violations on 302 of the die's 1,508 windows (311,019 markers in the
  19 rules that stock blocks break too, not judged). LVS, routing, grid,
  placement, equivalence, the RTL proof, gate-level simulation, structure,
  crossings, bench, coverage, mutants, power (83.6 mW) and the constraint
  checks passed.
- Electrical: the worst pins are the five output buffers of the reserved
  ``m_axis_tuser`` bits and the flops that one TIELO cell drives across the
  die (25 loads, 1.14 ns), and the loads of the ``test_mode`` inverter
  (0.56 ns). Case analysis holds both nets constant, so ``repair_design``
  passes over them. The rest are nets that only the ECO stage repairs. The
  ECO stage now splits a tie cell whose net misses its slew limit
  (``repair_tie_fanout``, only where a tie net is reported over) and
  releases ``test_mode`` with ``scan_en`` while ``repair_design`` runs. On
  this database, the split gave the TIELO 25 cells of its own; the TIEHI
  (9 loads) is within its limit.
- Clocks: 208 of the 1,606 port registers lie more than 47.2 ps from their
  mean arrival at SS. The latest are 32 of the output register's bank flops
  at 778 ps, under one gate clone, and the earliest the splitter's input
  buffer at 599 ps (mean 649 ps). The clock tree stage does not yet balance
  port registers to a band; this is the next change to the clock tree
  script. Clock pin slew is over 60 ps at 8 pins at TT.

The project's scan shift simulation (``flow/checks/scan_shift.py``, Verilator)
ran on this layout's netlist with run 15's lane netlist in its four seats:
4 ``clk`` chains of 12,678 to 12,679 flops (2,490 to 2,494 of them in the
top) and one ``reg_clk`` chain of 77 flops shifted with 0 misses (727 s).
The flat timing, SLVT share and four-state checks were not run on it.

Lane round 2
------------

Run 18 tried the lane's second ECO round on run 15's layout at the same
time; see that record.
