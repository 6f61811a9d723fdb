Top with repair on its global routes and a slew limit on the lanes' pins
========================================================================

``make gds LEVEL=ieper_dec`` at 60f07a4 (netlist of 71d7857, run 29's lane
views), from placement on, since the top's constraints changed. Two changes
against run 31:

- The global routing stage repairs on global route parasitics and routes
  every net again after each of two passes (``repair_after_global_route
  reroute``): ``repair_design`` at 15% slew and capacitance margin, setup
  repair at 10 ps, hold repair at 15 ps, with 28 ps of hold uncertainty on
  the lanes' clock pins (8 ps in the constraints) during the hold repair
  alone. Run 31 did not repair here.
- The functional and shift constraints set the kit's 320 ps slew limit on
  the design (``set_max_transition``), so that the lanes' pins, whose views
  state no limit, are repaired and checked like the cells' pins.

Why
---

Scratch sessions on run 31's databases, on the 690 pins that its sign-off
found over the slew limit at SS:

.. code-block:: text

   stage, parasitics                   slew on the 690 pins (ps)
                                       min     median   max
   clock tree, placement estimates      79.8    167.5   303.7
   global routes, their estimates      222.1    354.4   573.9
   final, extracted                    320.2    363.7   562.2

On the placement estimates that the clock tree stage's ``repair_design``
used, none of them was over the limit; on the global routes 468 were (615
within 15% of it), and no stage repaired on the global routes. The
worst was a flush merger input register (SDFHx1) driving 73 um of wire to
three loads: 187 ps estimated at the clock tree, 498 ps on the global
routes, 562 ps extracted.

Hold: run 31's worst, lane 3's reader into ``u_lane3/ing_valid`` at FF,
read +6.2 ps on the global routes and -23.5 ps extracted. The launching
register's clock arrived 16.0 ps earlier extracted (332.0 to 316.0 ps) and
the lane's clock pin 11.3 ps later (259.6 to 270.9 ps). Of run 31's 83 hold
misses at FF, 43 were at the lanes' pins and none of the other 40 worse
than -14.3 ps. A clock pin hold uncertainty was tried in a scratch session
first: on ``u_lane3/clk`` 28 ps in place of 8 ps moved that path's slack by
20.0 ps, and unsetting it restored it.

Placement and clock tree
------------------------

.. code-block:: text

   4_place: 46,528 cells, WNS +9.5 ps, hold -14.4 ps (ideal clocks)
   5_cts:   50,570 cells, WNS -21.0 ps, TNS -53.9 ps, hold -11.8 ps
            hold repair 2,689 buffers, mend 191 in 4 rounds, 6 endpoints
            left under the margin (port or setup slack under 100 ps)

Global routing
--------------

.. code-block:: text

   pass  repair_design                 setup repair         hold repair    after the reroute
   1     644 slew, 1 cap violations:   318 endpoints,       841 buffers    -23.3 ps, TNS -0.102 ns,
         995 buffers in 641 nets       57 buffers, 459      (785           hold +6.1 ps, 109 slew pins
                                       resized (370 VT)     endpoints)
   2     140 slew violations:          102 endpoints,       89 buffers     -20.3 ps, TNS -0.081 ns,
         217 buffers in 140 nets       13 buffers, 141                     hold +8.1 ps, 44 slew pins
                                       resized (123 VT)

   overflow 0 after each route; 52,780 cells, 4.5% SLVT

   unit                                 endpoints   worst_ps       tns_ps
   u_flush_merger.u_output_fifo                 2       -7.7        -11.8
   u_record_ingress.g_lane[3]                   3       -7.9        -12.1
   u_record_ingress.u_segments                  4       -5.4         -9.2
   u_record_ingress.u_splitter                  3      -20.3        -47.8

No repair follows the last reroute, so the 44 pins over the slew limit on
its routes stand as they are (the first pass's reroute had left 109).

Detailed routing
----------------

.. image:: img/ieper_dec_route_run32.png
   :width: 600
   :alt: Top after detailed routing, run 32

Detailed routing at 14 threads: 0 violations after 13 passes (23,058 after
the first, 4,815, 3,771, 569, 192, 132, 89, 66, 34, 35, 30, 30, 0), 3,910 s.

ECO stage
---------

The threshold voltage swaps alone, as in run 31: 60 cells swapped in one
pass, the second swapped none, no net changed.

.. code-block:: text

   eco: before ss wns_ps -34.6 tns_ps -416.4 worst_hold_ps 12.8
   eco: before ff wns_ps 154.5 tns_ps 0.0 worst_hold_ps -16.0
   eco: after ss wns_ps -34.4 tns_ps -73.3 worst_hold_ps 12.8
   eco: after ff wns_ps 154.5 tns_ps 0.0 worst_hold_ps -16.0

   unit                                 endpoints   worst_ps       tns_ps
   u_record_ingress.u_segments                  1       -1.9         -1.9
   u_record_ingress.u_splitter                  3      -34.4        -71.4

Extracted, setup lost 14.3 ps against the global routes (-20.3 to -34.6
ps), as in run 31 (-45.9 to -60.2 ps). Lane 3's ingress (``g_lane[3]``, 12
endpoints), run 31's worst before the swaps, read -34.1 ps before the swaps
and had no miss after them.

Final stage, extracted: WNS -34.4 ps, TNS -0.073 ns, hold -16.0 ps at FF,
52,780 cells, 4.6% SLVT.

.. image:: img/ieper_dec_final_run32.png
   :width: 600
   :alt: Top after the final stage, run 32

Sign-off
--------

``signoff run signoff/ieper_dec.toml --record --out build/signoff/ieper_dec``
(about 36 minutes, DRC 1,911 s):

.. code-block:: text

   OPEN  electrical   slew/func/SS: 45 pins over; worst place15054/A 0.4245 ns (at most 0.32)
                      slew/func/TT: 8 pins over; slew/func/FF: 3 pins over (the same in shift)
   OPEN  slack        setup/func/SS: -0.034363 ns, u_splitter.last_start[2] to
                      u_splitter.far_reach_measured[20]; 4 of 23508 endpoints miss, by 0.07331 ns in all
                      hold/func/FF: -0.015982 ns, u_segments.write_data[199] to
                      g_lane[1].g_buffer[0].u_buffer.u_macro/wd_in[199]; 7 of 23451 endpoints miss
                      hold/shift/SS: -0.00301 ns, scan_in[4] to u_reg_frontend.req_wdata[4]/SI
                      hold/shift/TT: -0.004158 ns; hold/shift/FF: -0.015982 ns (8 endpoints)
   OPEN  clocks       slew/func/TT: 79.393 ps (at most 60),
                      g_lane[2].u_reader.ing_data[25]/CLK; 14 of 10048 pins over
   PASS  lock, rebuilt, size, placement, structure, bench, grid, crossings, equiv, design,
         coverage, gatesim, macros, parasitics, corners, power, mutants, rtl, exceptions,
         constrained, sdc, ir, routing, lvs, drc, levels, goals
   SIGNOFF OPEN ieper_dec (not signed off): 27 passed; open: slack, clocks, electrical

Against run 31: slew from 690 pins to 45, hold at FF from -23.5 to -16.0
ps (the lanes' pins, 43 of run 31's 83 misses, all pass), setup from -39.1
to -34.4 ps and TNS from -0.259 to -0.073 ns, port skew from 50.5 ps (fail)
to 39.2 ps (pass). Of the 45 slew pins at SS, 20 were already over on
the global routes after the stage's last reroute (44 pins there), and 25
came over with detailed routing and extraction. Clock pin slew at TT grew
from 62.9 ps on 11 pins to 79.4 ps on 14. Power 357.0 mW at the workload, static drop 1.60% (11.2 mV).
The pending rows (``signoff/pending``) carry these figures.

Clock pin slew at TT, read again in a scratch session on the final
database with the typical views and the sign-off SPEF (79.4 ps, the same
worst): 11 of the 14 pins hang on ``clkbuf_leaf_106_clk_regs`` (BUFx8, 24
sinks over 60 by 52 um), which the clock tree stage's far sink move
(``clock_sink_max_um`` 60, ``clock_leaf_max_sinks`` 24) gave four sinks
from leaves 71.6 to 85.8 um away; the worst, lane 2's reader ``ing_data[25]``,
stands 53.8 um from it. The other 3 hang on ``clkbuf_leaf_92_clk_regs``
(22 sinks, up to 60.7 ps).

Hold at FF: the clock arrivals at every clock pin, global routes (this
run's ``5_1_grt.odb``, routed again in a scratch session) against the
final SPEF:

.. code-block:: text

   pins                      count   SS change (ps)           FF change (ps)
                                     mean    min     max      mean    min    max
   registers on clk          10335  -28.0  -47.6    +2.1     -12.7  -24.3   +4.4
   clock gates on clk          594  -24.3  -46.2   -13.0     -10.8  -23.6   -4.4
   memories                      9  -27.3  -39.5   -16.5     -12.6  -20.5   -5.5
   lanes' clock pins             4   -7.6  -16.1    +0.7      -1.5   -7.3   +4.4

The extracted clock tree is faster than its global route estimate
everywhere but at the lanes' branches, and by up to 24 ps more on some
branches than on others at FF. The worst hold path's launching register,
``u_segments.write_data[199]``, arrived 18.1 ps earlier extracted and lane
1's first ingress buffer 5.5 ps earlier, so the 15 ps margin of the hold
repair on the global routes was not enough there. Paths into the lanes,
which carried 20 ps more hold uncertainty in that repair, have no miss.

The global route estimate's SPEF (``estimate_parasitics -global_routing
-spef_file`` in a scratch session on this run's ``5_1_grt.odb``) against
the sign-off SPEF, wire capacitance and resistance per net, final over
estimate:

.. code-block:: text

   nets                      count   capacitance          resistance
                                     median  range        median  range
   clock tree leaf nets        265    0.81   0.50-1.39     0.81   0.51-0.99
   clock tree trunk nets        78    0.92   0.46-1.42     0.91   0.64-1.25
   lane clock branches          57    0.72   0.17-1.43     0.76   0.27-0.96
   signal nets over 1 fF    18,527    1.01                 0.91

The estimate of the clock wires runs about 20% high in both capacitance
and resistance at the leaves, where the signal nets' capacitance agrees,
and its error differs from net to net by a factor of about 2. Why the
clock wires differ has not been found; the scratch session did not compare
their layers or lengths.

Own checks on this run: scan shift through the top's five chains PASS (357
s), four-state simulation PASS (RTL and both synthesized netlists), SLVT share PASS (lane 5.44%, top 4.59%,
total 5.31%), floorplan check PASS on the placed and the final database.

Flat timing (``make flat-timing`` on this run's sign-off netlists and
SPEFs, each lane instance with its own SPEF), worst slack in ps:

.. code-block:: text

   mode   corner   inside the lanes      top outside the lanes
                   setup     hold        setup     hold
   func   SS         2.1     24.4        -55.1     12.8
   func   TT       246.2     15.8         88.7      6.8
   func   FF       365.4      9.2        147.9    -16.0
   shift  SS      6662.5     16.8        750.5     -2.8
   shift  TT      6750.7     15.8        812.3     -2.1
   shift  FF      6799.0      9.2        847.7    -16.0

   func SS, by lane and port group (setup):
   group     u_lane0   u_lane1   u_lane2   u_lane3
   inside        2.1       2.1       2.1       2.1
   ingress     499.1     424.7     439.6     505.8
   flush        76.8     177.2     294.3     344.1
   schema      552.4     419.4     194.8      73.0
   test        272.9     114.7     114.7      49.8

Run 31's flat misses inside lanes 2 and 3 (-43.7 and -23.7 ps, the lane 1
to lane 2 scan link and the schema store's nets to lane 3) are gone. The
worst setup, -55.1 ps, is an input port path, ``s_axis_tdata[222]`` into
the splitter's ``fifo_data[478]``: the flat constraints put the input
delay after the mean clock arrival over every register of the flat design,
685.8 ps with the lanes' registers, against 571.4 ps at the capturing
register; the top's own constraints, which sign-off reads, time it
against the top's registers and it meets there. The check fails, as it
did on run 31.

Target checks (flush bound and window start) PASS, 11 runs, slowest timed
chunk 6 cycles after its grant (limit 6).
