Top on the frozen lane through the clock tree
=============================================

The top's netlist at the freeze (317e278) was placed and given its clock tree
on the routed lane's views of run 11 (before that lane's ECO stage), with the
scripts of 8db628f: scan chain offsets for the frozen lane's chains, the grid
sources for the die of 517.374 x 282.96 um, and the lane branch's bulk delay
stopping one step short of the target. Global routing was started with two
repair passes and did not finish.

The build machine was replaced before the run was recorded, and its database,
reports and layout pictures went with it. The figures below were read off the
stage reports while the run went on. There is no picture of this run.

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
     - 40,846, 9,523 flops, SLVT 9.1%
   * - Placement, ideal clocks (1,259 s)
     - -30.7
     - -9.6
     - -26.1
     - 45,676, 71.9%
   * - Clock tree, before repair
     - -337.7
     - -
     - -
     - -
   * - Clock tree, after repair (1,023 s)
     - -90.3
     - -46.5
     - met
     - 53,802 (7,151 hold buffers)

The clock tree delayed the top's root by 203.2 ps for the lane branch (194.8 ps
needed), and every lane clock pin landed within 4 ps of its target. Register
arrivals of ``clk`` spread from about 660 to 830 ps.

The worst paths after the clock tree:

.. code-block:: text

   group                         endpoints   worst_ps
   u_output_fifo (m_axis_tready)       516      -90.3
   u_splitter                            -      -80
   segment paths                         -      -77

At placement, 437 of the misses were already ``m_axis_tready`` into the
output register's held-beat selects: the port passed an OR2, an AO21, a
buffer tree of five levels, an OA211 and an AOI22, about 430 ps of logic, to
the D pins. The output register was therefore rebuilt as two banks (R22), and
the port now reaches about 20 flops.

The other misses are port paths. With about 700 ps of clock latency, the 5%
derate costs about 70 ps on each path between a port and a register, because
the port's reference pin and the capture register share no tree that
pessimism removal could credit.

Clock wires
-----------

A non-default rule for the clock nets was tried on this placement in a study
outside the flow. A double-width rule cannot be built in ASAP7, whose M4
width table allows only 0.024 um and then 0.12 um and up. A spacing-only rule
moved the clock arrivals by +49.3 ps on average between placement estimate
and global routes, against +52.9 ps without it, and the global routes read
setup -357 ps and hold -119.3 ps before repair. The gain is within the
scatter of the tree, so no rule was adopted.
