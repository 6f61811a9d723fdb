Top clock tree trials on run 22's lane views
============================================

Three runs of the top's clock tree stage (``make cts LEVEL=ieper_dec``) on
run 25's placement (run 22's lane views, netlist of 71d7857), each with the
hold mend of 379f8fc after the hold repair (``flow/scripts/hold_mend.tcl``:
a BUFx2 in front of each endpoint still under the 5 ps margin whose setup
slack exceeds 100 ps, one a round, up to 8 rounds). Trials B and C each
changed one setting of the tree against A. Figures are the stage's summary
(SS setup, hold over both corners) and its arrival summary at SS on
estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Hold endpoints before repair
     - Hold buffers (repair + mend)
     - WNS (ps), TNS (ns)
     - Hold (ps)
     - Gated registers, mean / max arrival (ps)
     - Cells
   * - A
     - run 25's tree (gate clones of at most 20 registers within 40 um on an ICGx4)
     - 3,446
     - 1,955 (stopped at -121.2 ps, RSZ-0064) + 1,563
     - -21.4, -0.187
     - +2.3
     - 680.4 / 783.7
     - 53,517
   * - B
     - gate clones of at most 16 within 30 um on an ICGx5 (695 clones)
     - 3,584
     - 4,577 + 1,554
     - -20.4, -0.108
     - -15.8
     - 682.7 / 795.1
     - 53,968
   * - C
     - gates clustered by the tree builder in groups of up to 16 within 30 um
       (``-macro_clustering_size 16 -macro_clustering_max_diameter 30``;
       default 4 within 356.4 um)
     - 4,290
     - 601 + 2,557 (8 endpoints left with less setup slack)
     - -16.6, -0.098
     - -18.1
     - 693.7 / 812.4
     - 55,552

Trial A's settings stay. Its hold mend reached the margin that the repair
had stopped short of, at the cost of about 1,500 BUFx2. B and C were
reverted.

Before these, a scratch session on run 25's clock tree database read the
worst remaining hold path: the scan input of
``u_flush_merger.g_lane[2].u_input_register.data_out[79]``, launched by a
lane reader register clocked at 339.7 ps at FF and captured at 480.8 ps
(its gate clone hangs on a leaf behind a long-wire buffer in the east of
the die), -68.0 ps before repair, with 820.9 ps of setup slack. Lifting
each gate whose registers arrived more than 20 ps after the clock's mean
one level up the tree (12 of 34 such gates could be lifted) made it worse:
gated registers up to 898.1 ps and hold -163.1 ps at FF, since the level
above is a long net. That script was not kept.

The cause that run 28 found next is the memories' clock pins on register
leaves: the leaves that carry them clock their registers late.
