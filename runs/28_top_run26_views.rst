Top of the current netlist on run 26's lane views
=================================================

``make gds LEVEL=ieper_dec`` with the netlist of 71d7857 (41,980 cells) on
the views of run 26's routed lane. The floorplan and placement ran with the
scripts of 379f8fc; the clock tree stage that the later stages build on ran
with those of ae9ea0e (each memory on a tree buffer of its own, hold mend
after the hold repair); global routing with those of c4cb584. A first clock
tree stage with 379f8fc (memories on register leaves) read -29.2 ps of hold
and was replaced. Detailed routing waited for run 29's lane ECO round to
leave enough memory and restarted at 22:50; the figures below stop where
the run stands.

.. image:: img/ieper_dec_place_run28.png
   :width: 600
   :alt: Top placed on run 26's lane views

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
