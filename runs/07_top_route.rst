Top clock tree and routing
==========================

The top was synthesized again from the RTL of 67d3c7d (the merger's grant
pipeline declared packed) and placed on the lane's views from run 04's placed
lane, since the routed lane came later. Floorplan, grid and placement follow
the lane's LEF alone. The clock tree and routing stages ran at 8 threads.

Clock tree
----------

The first tree, with the lanes' clock pins left on the tree, put the lanes and
the clock gates on the tree builder's macro tree. The top's registers were
clocked between 111 ps (the ``reg_clk`` domain) and 779 ps, and the lane pins
far from the latency that their views ask for:

.. code-block:: text

   hold at u_lane1/ing_data[127], before repair:  -374.5 ps
   setup after repair: -196.4 ps at u_schema_ctrl.access_wdata[14]/SI
   [ERROR RSZ-0060] Max buffer count reached.

The lane pins are now taken off the tree (R20). The slow view gives the lane's
insertion delay as its clock tree path, 253.5 to 405.3 ps (mean 329.4 ps).
Each pin gets a branch of its own from the clock port with a ``BUFx12``
repeater every 60 um. A repeated wire takes about 0.8 ps a micron here, so
the farthest lane's pin is reached at 416 ps, and the top's tree is delayed at
its root by the difference:

.. code-block:: text

   lane branch: u_lane0/clk 149 um from the port, 3 repeaters
   lane branch: u_lane3/clk 535 um from the port, 9 repeaters
   lane branch: clk tree delayed 254.5 ps by 10 buffers, 261.8 ps needed
   lane branch: u_lane0/clk at 458.4 ps after 15 delay buffers  (target 449.8)
   lane branch: u_lane1/clk at 452.0 ps after 10 delay buffers
   lane branch: u_lane2/clk at 445.6 ps after 5 delay buffers
   lane branch: u_lane3/clk at 457.3 ps after 1 delay buffers

The top's registers are then clocked at a mean of about 780 ps at SS, most of
a period. The root delay costs the derates on the clock paths that the lanes
and the top do not share, about 5% of each side's latency.

Hold repair first stopped with ``RSZ-3009 insert_buffer failed`` on a register
kept from repair as a port budget reference, so the references are now kept
only through setup repair. After repair, with placement parasitics:

.. code-block:: text

   cells 53962, flops 9979, slvt_pct 3.6
   wns_ps -40.8   tns_ps -1946.0   worst_hold_ps -2.9
   worst setup: u_record_ingress.u_splitter.far_reach_measured[21]/D

Routing
-------

Global routing needed extra iterations to clear its overflow and then ended
with none, at 21.5% of the tracks (M7 at 4.6%). Repair on the global routes
then ran for about half an hour and stopped in the incremental global route:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (648, 118) usage=65535 limit=3300

The top is therefore routed on the clock tree stage's repair alone
(``repair_after_global_route`` is 0 for the top). Setup at the global routes
read -280.9 ps before that repair, mostly on the output FIFO's
``m_axis_tdata`` registers, against -40.8 ps with placement parasitics, and
is not repaired in this run.

The routed lane's LEF reaches 19 nm further at the lane's west edge and 11 nm
at its east edge than the placed lane's, because fill now closes every row.
Detailed routing first takes the hardened blocks' obstructions from the
current LEF, after checking that size and pins are unchanged
(``refresh_blocks.tcl``).

The worst path on the global routes shows the next cause. It launches from
the lane 0 flush input register at 1,051 ps of clock latency, with a clock
slew of 257 ps, and is captured at 762 ps:

.. code-block:: text

   1051.0  clock network delay (propagated)
   256.9 (slew)  u_flush_merger.g_lane[0].u_input_register.data_out[202]/CLK
    762.4  clock network delay (propagated), m_axis_tdata[458]/CLK
   -297.9  slack (VIOLATED)

The split gates were grouped by count alone, and 19 of the top's 456 gates
drive registers spread over more than 60 um (up to 192 um for
``g_lane[0].u_input_register.u_data_gate.u_icg_clone3``), since the flush
input registers lie along the strip. The split now also ends a group at 40 um
of half perimeter. On the top's placement it gives 520 clones with the widest
group at 39.4 um, against 433 clones before. No clock tree has been built
with it yet.

Detailed routing and the final database
---------------------------------------

Detailed routing took 2 h 28 min at 8 threads (19 GB peak), beside the lane's
sign-off runs for part of it, and ended clean:

.. code-block:: text

   violations after each pass: 20927, 3306, 2477, 163, 8, 2, 2, 0
   route: 0 violations after detailed routing
   Total wire length = 957804 um (M2 188689, M3 213790, M4 224545, M5 138943, M6 164612, M7 27224)
   Total number of vias = 665216
   ANT-0002 Found 0 net violations.

Timed on the final database with its own extraction (``final.tcl``) and the
routed lane's views, the top misses badly:

.. code-block:: text

   wns_ps -264.9   tns_ps -91858.8   worst_hold_ps -297.9
   unit                         endpoints   worst_ps     tns_ps
   u_record_ingress.g_lane[3]         562     -264.9   -47226.6
   u_flush_merger.u_output_fifo       368     -250.5   -18442.6
   u_record_ingress.u_splitter        500     -141.8   -18082.7

   hold: u_lane2/fl_data[218] to g_lane[2].u_input_register.data_out[218]/D
         lane pin clocked at 268.5 ps, capture register at 1045.7 ps, -297.9 ps

Two causes show. The capture registers of the flush inputs sit under the
split gates whose groups spread up to 192 um, which the spread bound now
prevents. The lane pins arrive at about 270 ps on the extracted branch,
against 450 ps in the estimate that the branch was balanced to, so the branch
must be balanced after routing, on extracted parasitics, or from an estimate
that matches the layer it is routed on. The routed lane's slow view also gives
a smaller insertion delay (178 to 340 ps, mean 259 ps) than the placed lane's
(mean 329 ps) that the tree was built for.

The GDS was streamed with the routed lane's GDS in each seat (``gds.sh``).
The top's sign-off run was started at the end of the session and has no
result. The project's own checks on the routed top:

.. code-block:: text

   slvt share: top without lanes 3.60%, total with 4 lanes 5.35%: PASS
   check_floorplan (routed top): PASS, top chain segments 2360 x 4 on clk, 77 on reg_clk
   scan shift: %Error: 6_final.v:182315:20: Unsupported in C: Instance has the
               same name as variable: 'lane_delay_u_lane218920'   (exit 2)
   flat timing, func, SS: FAIL, 123 nets with loads lack parasitics, such as
               lane_clock_0_u_lane0/Y

Both failures come from the lane branch, which named each repeater and delay
buffer and its output net alike, so the netlist holds instances and nets of
the same name and the SPEF's pins on them are not found. The branch now names
its nets apart, for the next run. The scan trace itself found the chains
intact (12,512 to 12,516 flops through the four lanes, 77 on ``reg_clk``),
but it did not simulate, and flat timing has no valid figure yet.
