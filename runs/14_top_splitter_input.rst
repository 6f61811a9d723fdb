Top with the splitter's input change, on early lane views
=========================================================

The top's netlist with both port changes (9be4f7f, R22 and R23) was placed and
given its clock tree on the early lane views of run 13, with the scripts of
cfd87a8, and routed globally with resistance-aware layer assignment.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
   * - Synthesis
     - -
     - -
     - -
     - 41,968, 10,048 flops, SLVT 8.3%
   * - Placement, ideal clocks
     - 0.0
     - 0.0
     - -28.2
     - 46,922, 72.1%
   * - Clock tree, after repair (1,713 s)
     - -18.3
     - -0.119
     - -2.3
     - 55,014
   * - Global routes, resistance-aware, before repair
     - -33.7
     - -3.02
     - -7.6
     - 55,014

After the clock tree, 15 endpoints miss, all by less than 19 ps:

.. code-block:: text

   unit                                 endpoints   worst_ps       tns_ps
   u_flush_merger.u_output_fifo                 3       -2.4         -6.4
   u_record_ingress.g_lane[3]                   8      -10.6        -64.9
   u_record_ingress.u_splitter                  4      -18.3        -47.3

The worst is now ``s_axis_tkeep[3]`` through the splitter's valid-end
encoder, a chain of 14 gates, into ``fifo_valid_end``. Like the input
buffer's data flops in run 13, the capture register takes the clock about
30 ps ahead of the mean arrival, and about 110 ps ahead of the input delay's
reference once the derates apply. Clocking the input port registers later,
within the 47 ps that sign-off allows around the mean, is the next remedy on
the clock side.

Global routing
--------------

On the global routes, before any repair, the design reads -33.7 ps (TNS
-3.02 ns) and -7.6 ps hold, the worst setup in the splitter and the segment
control and the worst hold on scan inputs. This was measured outside the
flow, in a session that routed the clock tree's database with the flow's
layer settings and timed it with 4 threads.

The flow's global route stage itself stopped in its first repair pass:

.. code-block:: text

   [ERROR GRT-0183] Net net26323: heap underflow during 3D maze routing.
   Error: global_route.tcl, 98 GRT-0183

The repair reroutes the nets that it changes, and on resistance-aware routes
this OpenROAD build stops in its 3D maze router. The fault is known in the
router and was mended after the build installed here. Since the routes
before repair are within 34 ps, the top's global routes are now left
unrepaired (``repair_after_global_route none``) and the ECO stage repairs on
the detailed routes. The clock tree stage's input hash was written by hand
for the route settings of this change, which the clock tree stage does not
read.

Detailed routing on these global routes, a trial of the resistance-aware
guides on early lane views, ended with 0 violations in 2 h 29 min at
8 threads (19.5 GB peak), beside the placement and clock tree of run 16:

.. code-block:: text

   iteration          violations after it
   0                  15,158
   1                   3,708
   2                   2,872
   3                     224
   4                      71
   5 (guides tiles)       10
   6, 7                    2
   8 (stubborn tiles)      0
   route: 0 violations after detailed routing

The ECO script (``flow/scripts/eco.tcl``, one round) was then run on this
layout by hand, outside make, as a trial of the stage at the top. Its
extraction gave the first figures of a routed top on the frozen lane, and its
repair on incremental global routes went through without GRT-0228:

.. code-block:: text

   eco: before ss wns_ps -52.5 tns_ps -2275.1 worst_hold_ps -18.0
   eco: before ff wns_ps 156.0 tns_ps 0.0 worst_hold_ps -14.8
   eco: 54867 cells held in place, 60844 cells before repair, 61550 after
   eco: 1542 nets new or changed, 836 wires destroyed
   eco: after ss wns_ps 0.1 tns_ps 0.0 worst_hold_ps 9.1
   eco: after ff wns_ps 160.4 tns_ps 0.0 worst_hold_ps 5.0
   eco: detailed routing, attempt 1

The "after" figures time the changed nets on their global routes. The
detailed routing of the changed nets was still running when the session
ended, so neither its violations nor an extraction after it are known, and
no sign-off has read this layout. Its lane views are the early ones, so the
top must be routed again on the views of run 15 (run 16).
