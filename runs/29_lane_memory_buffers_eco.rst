Lane ECO on run 26's routes: memory clock buffers and repair margins
====================================================================

The two checks that run 26's lane failed come from its clock tree and its
ECO repair. This run takes run 26's detailed routes (``5_2_route.odb``,
-24.7 ps after extraction) through the ECO stage again with the fixes of
ae9ea0e: in round 1, each memory's clock pins move from the register or
gate leaf they shared to a tree buffer of their own, driven from the net
above that leaf (``flow/scripts/memory_clock.tcl``), and ``repair_design``
keeps a 20% slew and 10% capacitance margin. The stages after the route
stage were run by their commands as the Makefile runs them (ECO rounds,
final, picture, GDS, the four views), since the clock tree database that
make would have checked against had been deleted when a start of
``make gds`` was stopped; the build's route stage output is run 26's.

Attempt a, changed nets routed (scripts ae9ea0e)
-------------------------------------------------

Round 1 put six register file clock pin pairs on buffers of their own (four
from gate leaves with 4 other sinks, two from register leaves with 20),
inserted 17 buffers in 15 nets for slew and 300 for hold, moved 332 cells
in legalization and changed 658 nets: +0.1 ps setup and +10.0 ps hold at FF
on incremental global routes. Detailed routing of the changed nets stopped
with DRT-1231 on ``u_store.u_crossbar.bank_wdata[238]/SE``, a scan enable
net that the repair had buffered. The retry put every wire back, destroyed
that net's wire and routed again: 2,342 violations after its first
iteration, 107 from the 5th to the 64th (47 shorts, 32 metal spacing, 25
end-of-line keep-out, 2 end-of-line spacing, 1 cut short; 77 on M2, spread
over the die), peak 26.6 GB. The stage failed.

Attempt b, every net routed again in detail (scripts c4cb584)
-------------------------------------------------------------

The same round 1 with ``eco_reroute`` set to ``wires``: every wire
destroyed after the repair, the round's global routes kept. Detailed
routing: 24,309 violations after the first iteration, 3,568 after the
second, 0 after the last, in about 25 minutes at 8 threads. Round 2 swapped
71 cells (-13.9 ps to +2.1 ps). After round 2, hold read -21.9 ps at FF.
A sign-off run in a scratch checkout without the lock (not recorded):

.. code-block:: text

   PASS  electrical   (the test enable slew of run 26 is gone)
   FAIL  clocks       fail pending/*: nothing fails under the pending row dec_lane:clocks
   PASS  ir           2 of 2 items passed
   FAIL  slack        fail hold/func/FF: -0.021853 ns, u_store.u_crossbar.bank_waddr[17]$_DFF_P_/QN
                      to u_store.g_value_bank[2].u_bank.u_macro/waddr_in[3]; 36 of 21623 endpoints miss
   figures: setup_slack_ns=0.002057 hold_slack_ns=-0.021853 power_mw=68.255

Both of run 26's misses are mended. The hold misses end at register file
write ports: the memory's clock reached its pins at 345.4 ps at SS on its
BUFx4 (two pins, 50 fF) against about 260 ps at the registers, and the
detailed routes of every clock net differed from those the repair was
timed on. 483a1c2 gives the lane's memories a BUFx12 and keeps the wires of
the clock nets that the round did not change.

Attempt c, memories on BUFx12, clock wires kept (scripts 483a1c2)
------------------------------------------------------------------

Round 1 again on run 26's routes in a checkout of its own, after the top's
detailed routing (both detailed routers need about 25 GB): six memory
buffers on BUFx12, 17 buffers in 15 nets for slew, 255 for hold, 576 nets
changed; 72,436 signal wires destroyed and 1,090 clock wires kept. Detailed
routing ended with 0 violations in 41 min 38 s at 8 threads (peak 26.4 GB;
the CI run shared the machine for its first 10 minutes). Round 2 swapped 17
cells: setup -6.5 ps to +2.2 ps, hold +13.2 ps at SS and -2.6 ps at FF,
73,268 cells. The five hold misses at FF end again at register file write
ports (``g_value_bank[0]`` to ``[2]``), clocked at 179.7 to 181.9 ps against
about 146 ps at their launching registers: the BUFx12 took 17 ps off the
BUFx4's lateness, and round 1's repair to +10.0 ps on global routes lost
about 12 ps to the detailed routes.

Attempt d, round 3 (scripts 70247d7), signed off
-------------------------------------------------

70247d7 adds a third round that repairs hold alone on the extracted routes
of round 2 and routes the changed nets. It ran on attempt c's round 2 output
(copied to the name that round 3 reads, ``5_3_eco_round2.odb``): hold -2.6
ps to +10.0 ps at FF with 108 buffers, 209 nets changed, 101 wires
destroyed; detailed routing 239, 27, then 0 violations in 13 min (peak
26.1 GB). Final stage: 73,376 cells, setup +2.1 ps, hold +9.2 ps.

.. image:: img/dec_lane_final_run29.png
   :width: 400
   :alt: Lane after ECO round 3, run 29

``signoff run signoff/dec_lane.toml --record`` in a checkout of 41dd132
(the lane's pending rows removed) beside the repository's own, with this
build:

.. code-block:: text

   PASS  lock, placement, size, structure, design, bench, coverage, equiv,
         grid, macros, crossings, lvs, electrical, parasitics, corners,
         slack, gatesim, drc, mutants, rtl, exceptions, constrained,
         clocks, sdc, power, ir, routing
   slack    setup/func/SS 0.002114 ns, u_decode.u_boundary_finder.staged_two[50] to rows[178]
            hold/func/SS 0.013592 ns, scan_in[3] to a schema table register's SI
   clocks   slew/func/TT 58.697 ps (at most 60); 0 of 10187 pins over
   electrical slew/func/SS 0 pins over; worst a boundary finder gate clone's SE 0.2556 ns
   ir       VSS 0.66329 %, VDD 0.62171 % (at most 1), worst at clkbuf_mem_1
   figures: setup_slack_ns=0.002114 hold_slack_ns=0.009171 power_mw=68.265
            cell_area_um2=9889.8 wire_length_um=4.9234e+05
   SIGNOFF PASS dec_lane: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

``runs/signoff.csv`` holds these figures. The clock pin slew passes with
1.3 ps to spare at TT.

How this lane was made, and what make would do
----------------------------------------------

The signed-off layout is run 26's clock tree and detailed routes (scripts
268c79d) with three ECO rounds: round 1 and 2 of attempt c (483a1c2) and
round 3 (70247d7). Each stage after the route stage ran by its own command
in a checkout with its own build folder. ``make gds LEVEL=dec_lane`` at
70247d7 or later builds the lane again from its clock tree stage, which now
places the memory clock buffers itself; that lane has not been built. The
top of run 28 is built on run 26's lane, not on this one.
