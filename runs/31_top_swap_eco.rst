Top rebuilt with the fixed scan reorder, threshold voltage swaps after routing
==============================================================================

``make gds LEVEL=ieper_dec`` with the netlist of 71d7857 on run 29's lane
views, from the clock tree stage on, after the scan reorder's two fixes
(756f8cd: link buffers that also drive functional loads stay; 438ac68: no
chain ends on a reset synchronizer's first stages). Placement is run 30's.
The clock tree and global routing stages of this build were run and
recorded in run 30's record (its "Next" section): 0 undriven nets, clock
tree stage -15.7 ps setup and -9.9 ps hold with 51,380 cells, global routing
0 overflow at -45.9 ps, TNS -2.26 ns, hold -3.1 ps.

Detailed routing
----------------

.. image:: img/ieper_dec_route_run31.png
   :width: 600
   :alt: Top after detailed routing, run 31

Detailed routing at 14 threads: 0 violations after 32 iterations, 3,675 s.
The stage's record was written by hand once it had finished: its inputs
include the ECO settings, which it reads only to decide whether a few
violations may pass to an ECO round that routes every net again, and these
settings were changed while it ran (the first round's reroute was ``none``
in every version, so no violation may pass, and the database is the same).

Extracted, before the ECO stage:

.. code-block:: text

   eco: before ss wns_ps -60.2 tns_ps -3465.9 worst_hold_ps -3.0
   eco: before ff wns_ps 164.0 tns_ps 0.0 worst_hold_ps -23.5

   unit                                 endpoints   worst_ps       tns_ps
   u_flush_merger.u_output_fifo                 2      -19.7        -37.1
   u_record_ingress.g_lane[3]                  98      -59.1      -1914.1
   u_record_ingress.u_segments                 29      -29.4       -193.2
   u_record_ingress.u_splitter                 62      -60.2      -1322.0

Run 30's routes read -85.0 ps here. What moved from global to detailed
routes is again the write data trunk to lane 3's ingress buffers: on this
build's global routes (scratch session on ``5_1_grt.odb``) the worst path
into lane 3's first buffer runs from ``u_segments.write_data[235]``
through two hold buffers, an inverter and a BUFx24 into five BUFx2
placement repeaters, two of which drive 37.5 and 33.9 fF at 252 and 228 ps
of slew, so that the repeaters after them take 194 and 184 ps each; the
memory is clocked at 576.6 ps against the launch at 647.3 ps. That path read -13.8 ps on global routes and -59.1 ps extracted.

ECO stage
---------

Round 1 swapped 372 cells to another threshold voltage in four passes
(280, 338, 372, 372), with no cell moved and no wire changed:

.. code-block:: text

   eco: swap pass 1 (280 cells swapped in all) ss wns_ps -39.0 tns_ps -255.4 worst_hold_ps -3.0
   eco: swap pass 4 swapped no further cell, stopping
   eco: 372 cells swapped to another threshold voltage, no net changed, every wire as routed

What remains after the swaps is no longer the trunk (lane 3's paths are
all met) but the splitter and the segment table:

.. code-block:: text

   unit                                 endpoints   worst_ps       tns_ps
   u_record_ingress.u_segments                 20      -29.8       -159.4
   u_record_ingress.u_splitter                  4      -39.1        -99.1

The worst path, ``u_splitter.last_start[3]`` to
``u_splitter.far_reach_measured[20]``, is 27 cells, all SLVT; its launch
register is clocked at 619.8 ps and its capture register at 511.8 ps (48.4
ps of that back as reconvergence pessimism). The miss is clock skew inside
the splitter, which swaps cannot reach.

Two second rounds were tried after the swaps, each on round 1's database,
and neither routed clean:

a. Slew and capacitance repair (``repair_design`` with margins: 662
   buffers in 692 nets, 94 cells resized), setup repair by sizing up alone
   at a 10 ps margin (36 cells up, 34 swaps), hold repair (240 buffers);
   1,875 nets new or changed, -36.1 ps and hold +5.0 ps on global routes.
   Three routing attempts stopped with DRT-1231 on the scan enable pins of
   flops whose nets the round had not touched
   (``u_schema_ctrl.records_dropped[10]``,
   ``u_flush_merger.g_lane[3].u_input_register.data_out[112]``,
   ``u_record_ingress.g_lane[3].u_reader.ing_data[50]``); the fourth
   stayed at 6,046 violations (3,886 shorts) from about its 20th iteration
   to its 64th, all in the strip south of the lanes (y < 100 um).
b. Hold repair alone (214 buffers, 426 nets new or changed, hold +5.0 ps
   on global routes, setup unchanged at -39.1 ps). Two attempts stopped
   with DRT-1231 on the same scan enable pins; the third stayed at 331
   violations, about a third at the clock root's delay buffers in the
   south-west corner (M1 spacing against the rails) and most of the rest
   around x = 50 to 100 um, y = 50 to 100 um, at lane 0's ingress buffer
   pins, where the hold buffers crowd the memory's pin edge.

The ECO stage now runs the swap round alone (``flow/config/ieper_dec_eco.tcl``),
and ``make gds`` ran it again so: the same 372 swaps and figures.

Final stage, extracted: WNS -39.1 ps, TNS -0.259 ns, hold -23.5 ps at FF,
51,381 cells, 4.4% SLVT.

.. image:: img/ieper_dec_final_run31.png
   :width: 600
   :alt: Top after the final stage, run 31

.. code-block:: text

   unit                                 endpoints   worst_ps       tns_ps
   u_record_ingress.u_segments                 20      -29.8       -159.4
   u_record_ingress.u_splitter                  4      -39.1        -99.1

Sign-off
--------

``signoff run signoff/ieper_dec.toml --record --out build/signoff/ieper_dec``
(about 26 minutes, DRC 1,535 s on 302 of 1,508 windows):

.. code-block:: text

   FAIL  structure    fail pending/*: nothing fails under the pending row ieper_dec:structure: remove the row
   FAIL  equiv        fail pending/*: nothing fails under the pending row ieper_dec:equiv: remove the row
   OPEN  electrical   slew/func/SS: 690 pins over; worst _47962_/A2 0.5622 ns (at most 0.32)
                      slew/func/TT: 284 pins over; slew/func/FF: 246 pins over (and the same in shift)
   OPEN  slack        setup/func/SS: -0.039149 ns, u_splitter.last_start[3] to
                      u_splitter.far_reach_measured[20]; 24 of 23480 endpoints miss, by 0.2585 ns in all
                      hold/func/SS: -0.003034 ns, fifo_valid_end[2] to stage1_next[171]/SI
                      hold/func/TT: -0.007703 ns; hold/func/FF: -0.023529 ns,
                      g_lane[3].u_reader.ing_valid to u_lane3/ing_valid; 83 of 23423 endpoints miss
                      hold/shift/SS: -0.00461 ns, scan_in[3] to u_lane0/scan_in[3]
   FAIL  gatesim      fail pending/*: nothing fails under the pending row ieper_dec:gatesim: remove the row
   FAIL  power        fail pending/*: ... ieper_dec:power: remove the row (356.5 mW, workload, TT)
   FAIL  rtl          fail pending/*: nothing fails under the pending row ieper_dec:rtl: remove the row
   FAIL  clocks       port_skew/func/SS/clk: 0.050522 ns (at most 0.04715), u_output_fifo.m_axis_tvalid
                      at 0.5376, mean 0.5882; 8 of 1606 port registers over
                      slew/func/TT: 62.895 ps (at most 60), g_lane[2].u_reader.ing_data[32]/CLK; 11 of 10048 pins over
   FAIL  ir           fail pending/*: ... ieper_dec:ir: remove the row (VDD 1.6021 %, VSS 1.4137 %, at most 2)
   PASS  lock, rebuilt, size, placement, bench, grid, crossings, design, coverage, macros,
         parasitics, corners, constrained, exceptions, sdc, mutants, lvs, routing, drc, levels, goals
   SIGNOFF FAIL ieper_dec (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure,
   power, ir, clocks; open: slack, electrical

With the scan reorder fixed, the final netlist matches the synthesized
netlist and the RTL, the gate-level runs, the workload's power (356.5 mW)
and static drop (1.60% on VDD, 1.41% on VSS, 2.0% allowed) pass; the six
failures above that only ask to remove their pending rows were removed
after the run. The clock tree of this build misses port skew (50.5 ps
against 47.15 ps; run 30's tree, built with the same settings before the
reorder's fix, read 42.7 ps) and clock pin slew at TT on 11 pins; both
stand in a new pending row. Slew on data pins grew from run 30's 98 pins
to 690, since this ECO stage runs no ``repair_design``.

Own checks
----------

On this layout (commands of ``make own-checks``, each run alone):

- ``make scan-shift``: the top's five chains shift clean (258, 258, 258,
  257 and 12,859 bits out as shifted in), 274 s; the lane's four chains
  (run 29's netlist) shift clean, 80 s.
- ``make four-state``: no unknown control value over 2,118 ``clk`` and
  397 ``reg_clk`` cycles, on the RTL and on both synthesized netlists.
- ``make slvt-share``: lane 5.44% (run 29), top 4.44%, total with four
  lanes 5.29%.
- ``make check-floorplan LEVEL=ieper_dec``: PASS on the placed database,
  and with ``PLACED_ODB=build/ieper_dec/6_final.odb`` PASS on the final
  one, whose 54,935 routed signal nets stay at or below M7.

Flat timing
-----------

``make flat-timing`` (``flow/checks/flat_timing.tcl`` in ``sta``, the top's
and the lane's sign-off netlists, each lane instance with the lane's SPEF
read with ``-path``, both modes at SS, FF and TT; about 21 minutes in all)
fails at every corner. Whole design, and the top outside the lanes, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, whole
     - Hold, whole
     - Setup, top
     - Hold, top
     - Worst lane groups
   * - func SS
     - -57.3
     - -11.5
     - -57.3
     - -3.0
     - setup: inside lane 2 -43.7, lane 3 -23.7 (test group of lanes 1 and 2 -43.7, schema group of lane 3 -23.7); hold: ingress of lane 1 -11.5
   * - shift SS
     - +761.9
     - -11.5
     - +761.9
     - -3.0
     - hold: ingress of lane 1 -11.5
   * - func FF
     - +174.9
     - -31.0
     - +174.9
     - -14.2
     - hold: ingress of lanes 3, 1, 0 at -31.0, -20.7, -9.3
   * - shift FF
     - +852.5
     - -31.0
     - +852.5
     - -14.2
     - hold: as func FF
   * - func TT
     - +105.6
     - -20.0
     - +105.6
     - +1.1
     - hold: ingress of lanes 3, 1, 0 at -20.0, -18.8, -10.0
   * - shift TT
     - +820.1
     - -20.0
     - +820.1
     - -1.0
     - hold: as func TT

Per lane and port group, the tables are in ``build/own_checks/flat``. Three
paths were read in full (the check's own path file, and a scratch ``sta``
session with the check's loading for the two lane paths):

- Top, -57.3 ps at SS: ``s_axis_tdata[136]`` to the splitter's
  ``fifo_data[136]`` through seven hold buffers. In flat timing the input
  budget counts from the mean arrival over every register of the design,
  691.2 ps with the lanes' own registers, against which the capture
  register is clocked at 559.0 ps. With the lane views, sign-off's mean is
  that of the top's registers and the lanes' clock pins, and the same path
  is not among its misses.
- Lane 2, -43.7 ps at SS in the functional mode: the scan link from lane
  1's ``scan_out`` to lane 2's ``scan_in``, a top net without a repeater:
  lane 1's output buffer (BUFx2) drives 67.6 fF at 447 ps of slew, and the
  wire and lane 2's first hold buffer take 374.7 ps. The scan input's setup
  is timed in the functional mode too.
- Lane 3, -23.7 ps at SS: the schema store's ``lane_sch_entry[103]`` to
  lane 3's ``sch_entry_q[19]`` across the die, through placement repeaters
  (BUFx3, BUFx6f) and 461.9 ps of wire and lane 3's first hold buffer.

The hold misses at FF are those of sign-off (the reader registers into
each lane's ingress ports), 7.5 ps worse in flat timing than against the
lane view's hold time.

Not run on this layout
----------------------

``make signoff`` from a clean checkout (its wall time is still not
measured); the lane was not rebuilt by ``make`` from its clock tree.
``make target-checks`` (the flush bound and window start assertions, on the
RTL) passed again in this session: 11 runs, slowest timed chunk 6 cycles
after its grant, 36 s.

Next
----

- Hold at FF and data pin slew need a round that adds cells and routes
  clean at the top. Both failures of this run came from routing around
  wires in place in the strip south of the lanes; DRT-1231 stopped both on
  the same scan enable pins before they got there. Read in a scratch
  session on the ECO stage's database: the flops are SDFHx1 in R0, and
  their scan enable nets have 49 and 50 pins each, driven by the
  placement's repair buffers (``wire19294``, ``load_slew19238``); what
  takes their access points has not been found.
- The lane-to-lane scan links and the schema store's nets to lane 3 need
  repeaters at the top; why the top's repair left them without has not
  been read.
- Clock skew inside the splitter (108 ps between the worst path's
  registers) and the top's port skew (50.5 ps).
