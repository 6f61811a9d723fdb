Top of the current netlist on run 26's lane views
=================================================

``make gds LEVEL=ieper_dec`` with the netlist of 71d7857 (41,980 cells) on
the views of run 26's routed lane. The floorplan and placement ran with the
scripts of 379f8fc; the clock tree stage that the later stages build on ran
with those of ae9ea0e (each memory on a tree buffer of its own, hold mend
after the hold repair); global routing with those of c4cb584. A first clock
tree stage with 379f8fc (memories on register leaves) read -29.2 ps of hold
and was replaced. Detailed routing waited for run 29's lane ECO round to
leave enough memory and restarted at 22:50.

.. image:: img/ieper_dec_final_run28.png
   :width: 600
   :alt: Top after the ECO stage, run 28

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
   * - Placement, ideal clocks
     - -1.9
     - -0.002
     - -13.4
     - 46,669
   * - Clock tree, after repair and hold mend
     - -30.8
     - -0.597
     - -30.3
     - 53,901
   * - Global route, no repair (overflow 0, 1,048,358 um)
     - -53.8
     - -5.13
     - -15.7
     - 53,901
   * - Detailed routes, extracted (ECO round 1 before the swaps)
     - -83.3
     - -4.05
     - -28.1 at FF
     - 
   * - ECO round 1: 322 threshold voltage swaps, no wire changed
     - -39.9
     - -0.186
     - -28.1 at FF
     - 
   * - ECO round 2: hold and slew repair, on its global routes
     - -39.4
     - -0.162
     - +5.0 at FF
     - 54,964
   * - ECO round 2 routed, extracted (final stage)
     - -185.6
     - -8.57
     - -21.7
     - 54,964

Clock tree stage: the lane branches delay the top's tree by 152.2 ps at its
root (154.9 ps needed); nine memories take buffers of their own; 18 clock
pins over 60 um from their buffer move to a nearer leaf (up to 113.6 um
before). The hold repair found 3,741 endpoints under the 5 ps margin,
inserted 1,395 buffers and stopped with RSZ-0064; the hold mend added 1,412
BUFx2 in 10 rounds and left 5 endpoints, each with less than 100 ps of
setup slack, worst -30.3 ps at FF at the flush-time registers of the
segment table (``u_record_ingress.u_segments.closed_end[10]``, launch at
392.6 ps, capture at 498.3 ps at FF). Arrivals at SS after repair:

.. code-block:: text

   class         pins    min_ps   mean_ps    max_ps
   gates          567      64.8     633.6     704.2
   gated         7792     109.8     683.2     763.3
   free          2256     110.1     667.6     773.2
   memories        13     439.0     625.8     770.0

(the minimum of each class is a ``reg_clk`` register or gate). Whole
register leaves arrive late: ``clkbuf_leaf_32_clk_regs`` (20 registers of
the lane 1 reader and the segment table) at 770 ps, behind a long-wire
buffer of fanout 6 (53.9 ps) and a leaf delay of 98.8 ps. The memories'
own buffers did not change the late leaves (free registers at most 775.8 ps
before the change, 773.2 ps after).

At global route the worst setup paths start at the record input ports and
end in the splitter (189 endpoints, -2.82 ns), the front gate and the
segment table:

.. code-block:: text

   unit                                 endpoints   worst_ps       tns_ps
   u_record_ingress.u_front_gate               69      -36.7      -1125.0
   u_record_ingress.u_segments                 49      -51.0       -797.6
   u_record_ingress.u_splitter                189      -53.8      -2821.7

Detailed routing and ECO stage
------------------------------

Detailed routing: 0 violations in 2,601 s at 14 threads. ECO round 1
swapped 322 cells on the extracted routes (-83.3 ps to -39.9 ps). Round 2,
with ``repair_design`` at a 20% slew and 10% capacitance margin, put 665
buffers in 740 nets, resized 80 cells and added 398 hold buffers (the hold
mend found nothing left), moved 1,084 cells in legalization and changed
2,177 nets; their detailed routing ended with 0 violations. Extracted, the
block read -185.6 ps: the worst paths run from the segment table's write
data across the die to lane 3's input buffer memory, through placement
repeaters (BUFx2 and BUFx3) that drive 27 to 31 fF at up to 268 ps of slew
and through hold buffers that round 2 put on that trunk
(``u_record_ingress.g_lane[3]``: 94 endpoints, -6.52 ns). A third round that
repaired in full on these extracted routes (356 buffers in 536 nets, 309
cells resized, 78 hold buffers, 1,024 nets changed; +0.2 ps setup and +5.0
ps hold on its global routes) stopped with DRT-1231 on
``u_record_ingress.u_splitter.far_reach_measured[3]/SI``; its retry went
16,864, 1,047, 819, 441 and then stayed at 436 violations, and the stage
failed. The final stage and GDS were then made from round 2's output by
their commands, and the ECO settings went back to two rounds (bc16329 had
added the third).

Sign-off
--------

``signoff run signoff/ieper_dec.toml --record``:

.. code-block:: text

   FAIL  rebuilt      fail signoff/ieper_dec_power.toml: differs from build/ieper_dec/reports/power_sources.toml
   FAIL  gatesim      fail pending/*: nothing fails under the pending row ieper_dec:gatesim: remove the row
   OPEN  electrical   slew/func/SS: 417 pins over; worst wire19552/A 0.616 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.18559 ns, u_record_ingress.u_segments.write_data[117] to
                      u_record_ingress.g_lane[3].g_buffer[0].u_buffer.u_macro/wd_in[117];
                      150 of 23477 endpoints miss, by 8.571 ns in all
                      output_setup/func/SS: -0.001934 ns at m_axis_tdata[146]
                      hold/func/FF: -0.021741 ns, u_flush_merger.g_lane[1].u_input_register.stream_out[3]
                      to u_flush_merger.round_robin[0]/SI; 22 of 23420 endpoints miss
                      hold/shift/SS: -0.01516 ns, scan_in[3] to u_lane0/scan_in[3]
   FAIL  clocks       port_skew/func/SS/clk: 0.06677 ns (at most 0.04715),
                      u_flush_merger.u_output_fifo.pop_q at 0.6584, mean 0.5916; 1 of 1606 port registers over
   OPEN  levels       fail dec_lane: build/signoff/dec_lane/report.json says FAIL (run 26's lane)
   PASS  lock, size, placement, structure, bench, grid, crossings, equiv, design,
         coverage, parasitics, corners, macros, power, rtl, constrained,
         exceptions, sdc, ir, mutants, routing, lvs, drc (1,709 s), goals
   figures: setup_slack_ns=-0.18559 hold_slack_ns=-0.021741 power_mw=356.71
            cell_area_um2=7943.4 wire_length_um=9.5237e+05 timed_endpoints=48093
   SIGNOFF FAIL ieper_dec (not signed off): 24 passed; failed: gatesim, clocks,
   rebuilt; open: slack, electrical, levels

- The gate-level runs on the top's final netlist now pass (23 items); the
  pending row of run 19 is removed.
- ``rebuilt``: the committed power source list was written by an earlier
  grid stage and holds VSS points at x = 500.4 to 511.6 um that the current
  grid stage no longer writes. The IR check of this run read the committed
  list; the list is now the grid stage's own.
- Static drop 1.60% on VDD and 1.41% on VSS (2.0% allowed).
- ``runs/signoff.csv`` holds this run's top figures.

Own checks on this layout (run 26's lane in place)
--------------------------------------------------

- ``make scan-shift``: 5 chains, 0 misses, 249 s.
- ``make four-state``: passes on the RTL and on both synthesized netlists.
- ``make slvt-share``: lane 5.47%, top 3.85%, total 5.22%.
- ``make check-floorplan LEVEL=ieper_dec``: passes (chains balanced within
  one flop, 10,042 scan flops on 5 chains).
- ``make flat-timing`` (each level's sign-off netlist and SPEF, every lane
  instance with its own SPEF): FAIL in every run. Whole design, setup and
  hold in ps:

  .. code-block:: text

     func  SS  setup -185.6  hold   +1.7
     shift SS  setup +717.9  hold   -6.7
     func  FF  setup +163.0  hold  -21.7
     shift FF  setup +833.9  hold  -21.7
     func  TT  setup  +63.3  hold   -8.1
     shift TT  setup +792.9  hold   -8.1

  Per lane at func SS (lanes 0 to 3), the worst setup by port group:
  inside 2.5, 2.5, -32.7, -108.6; schema 578.5, 485.8, -32.7, -108.6;
  flush -77.3, -29.8, 168.5, 345.0. Lane 3, the farthest from the schema
  controller and the splitter, takes the longest port paths.
