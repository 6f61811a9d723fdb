Top with the two-bank output register
=====================================

The top's netlist with the two-bank output register (6125b9f, R22) was
placed and given its clock tree on early lane views while the lane was routed
again: the LEF written from the lane's placement and the Liberty views from
its clock tree stage, timed on estimated parasitics (``lane_abstract.tcl``
with ``LANE_VIEW_SOURCE``). Global routing was then tried with and without
resistance-aware layer assignment. The run was stopped in the first repair
pass on the global routes, once the comparison below had settled the router
setting.

.. image:: img/ieper_dec_place_run13.png
   :width: 600
   :alt: Top placed in run 13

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
     - 41,940, 10,048 flops, SLVT 8.4%
   * - Placement, ideal clocks (1,292 s)
     - +0.3
     - 0.0
     - -26.8
     - 46,728, 72.1%
   * - Clock tree, after repair (1,337 s)
     - -29.6
     - -0.928
     - +4.0
     - 54,397
   * - Global routes, default layers, before repair
     - -456.6
     - -254.0
     - -161.1
     - 54,397
   * - Global routes, resistance-aware, before repair
     - -92.5
     - -10.3
     - -7.4
     - 54,397

At placement, the output register no longer limits the top (run 12 read
-30.7 ps there, with 437 misses from ``m_axis_tready``). After the clock tree
the misses are in the record ingress:

.. code-block:: text

   unit                                 endpoints   worst_ps       tns_ps
   u_record_ingress.u_front_gate               17       -5.6        -42.3
   u_record_ingress.u_segments                 18      -29.2       -248.3
   u_record_ingress.u_splitter                 66      -29.6       -636.7

The worst is ``s_axis_tvalid`` into the splitter's input buffer, through a
NOR2 and a BUFx24 with 152 loads to the D pins of the data flops. The input
delay counts from the reference register's late arrival (735.0 ps), and the
capture register takes the clock early (614.5 ps), so the path has about
120 ps less than its 515 ps budget. This asked for the change of R23. The
segment paths are about 30 logic levels from the splitter's reach registers
and miss by skew alone.

Global routing
--------------

Both global routes of the clock tree's database ended with 0 overflow. With
the router's default layer assignment, the slack on the global routes fell by
more than 400 ps. The worst path ran from ``u_flush_merger.half1_select[2]``,
whose clock pin was reached at 953.2 ps with a slew of 215 ps (652.2 ps at the
capture register), through wires of 20 to 40 fF into the output banks.
Resistance-aware assignment moved the long wires up and gave:

.. code-block:: text

   assignment          wns_ps    tns_ns   hold_ps   wire_um     usage
   default             -456.6    -254.0    -161.1   1,106,287   21.74%
   resistance-aware     -92.5     -10.3      -7.4   1,029,576   20.16%

The flow's own global route (default assignment) repaired the design rule
misses of 852 nets, which left -283.7 ps over 2,618 endpoints, and setup
repair brought it to -77.8 ps before hold repair started on -161.1 ps. The
run was stopped there. Resistance-aware assignment is now set for the top in
``flow/config/ieper_dec_route.tcl``.

The two comparisons ran outside the flow, in sessions that read the clock
tree's database, routed it globally with the flow's layer settings and timed
it on the global routes with 4 threads. No detailed route has checked the
resistance-aware guides yet.
