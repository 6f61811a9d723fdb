Top on the routed lane's views
==============================

The top's netlist with both port changes (9be4f7f) was placed and given its
clock tree on the views of run 15's routed lane (``make lane-view-files``),
with the scripts of the commit that records this run, and routed globally
with resistance-aware layer assignment and no repair.

.. image:: img/ieper_dec_place_run16.png
   :width: 600
   :alt: Top placed on the routed lane's views

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
   * - Placement, ideal clocks
     - -0.7
     - -0.001
     - -25.9
     - 47,085, 72.1%
   * - Clock tree, after repair, one gate unclocked
     - -26.2
     - -0.255
     - -0.1
     - 56,369
   * - Clock tree, after repair, every gate clocked (1,590 s)
     - -26.2
     - -0.255
     - -0.1
     - 56,370
   * - Global routes, resistance-aware, no repair (1,337 s)
     - -40.8
     - -3.08
     - -4.8
     - 56,370

After the clock tree, 35 endpoints miss, all in the record ingress:

.. code-block:: text

   unit                                 endpoints   worst_ps       tns_ps
   u_record_ingress.g_lane[3]                   2       -7.4         -8.9
   u_record_ingress.u_front_gate                3       -1.1         -2.4
   u_record_ingress.u_splitter                 30      -26.2       -243.5

The worst runs from the ``lanes_ready`` register over a long wire into the
AND that makes ``s_axis_tready``, whose buffer tree now reaches the write
enables of the splitter's input buffer (R23), with a BUFx5 driving 64 loads
at 149 ps slew. After pessimism removal, the capture register takes the
clock 12.1 ps earlier than ``lanes_ready``. No repair has run on these paths since the clock tree.

The floorplan check on the placed database first missed the chain balance:
it counted the top's own part of each ``clk`` chain (2,494, 2,490, 2,490 and
2,491 flops) and left out the lane flops ahead of each head that the
configuration gives. It now adds them, and the chains are 12,678, 12,678,
12,678 and 12,679 flops long, within one flop. With the first chain's lane
count set 4 short, the check reads a miss (12,674), as it should. The other
floorplan, pin, macro and scan items pass.

The lane branch put 3, 5, 7 and 9 repeaters on the way to lanes 0 to 3
(148 to 537 um from the west clock port) and delayed the top's own tree by
203.7 ps with 8 buffers (192.5 ps needed).

A gate left without a clock
---------------------------

In the first clock tree on these views, one of the 538 split gate clones,
``u_flush_merger.u_output_fifo.g_entry[3].u_low_gate.u_icg_clone17``, came
out of the tree builder with no net on its clock pin. The builder only warned
about the clone's one register:

.. code-block:: text

   [WARNING CTS-0179] No paths found for pin
     u_flush_merger.u_output_fifo.g_entry\[3\].low_data\[158\]$_DFF_P_/CLK.

The clock report showed it as a gated register with no arrival (``-inf``).
The clock tree stage now notes each gate's clock net before the tree is
built, and hangs any gate that the builder leaves without a clock on its
nearest leaf, as it does the memories' clock pins, and says so in its log.
The clock tree was then built again:

.. code-block:: text

   cts: u_flush_merger.u_output_fifo.g_entry\[3\].u_low_gate.u_icg_clone17
        left without a clock by the tree builder, hung on its nearest leaf
   cts: 1 gates hung on their nearest leaves

Global routing ended with 0 overflow at 20.02% of the resources and
1,018,299 um of wire. On its routes, 223 endpoints miss, most of them in the
segment control and the splitter:

.. code-block:: text

   unit                                 endpoints   worst_ps       tns_ps
   u_flush_merger                               5      -28.7       -123.1
   u_flush_merger.u_output_fifo                21      -34.3       -361.0
   u_record_ingress.g_lane[0]                   1      -13.5        -13.5
   u_record_ingress.g_lane[2]                   2       -8.3        -10.3
   u_record_ingress.g_lane[3]                   9      -17.0        -93.7
   u_record_ingress.u_front_gate               11      -21.2       -148.9
   u_record_ingress.u_pass_gate                 4      -14.3        -49.6
   u_record_ingress.u_segments                 54      -40.8       -830.9
   u_record_ingress.u_splitter                110      -31.7      -1389.3
   u_schema_ctrl                                6      -14.4        -64.9

The top has not been routed in detail on these views. Its next stages are the
detailed route and the ECO stage, which has not yet run at the top.
