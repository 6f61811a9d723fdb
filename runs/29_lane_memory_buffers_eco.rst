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

Attempt d, round 3 (scripts 70247d7)
------------------------------------

70247d7 adds a third round that repairs hold alone on the extracted routes
of round 2 and routes the changed nets. It runs on attempt c's round 2
output (copied to the name that round 3 reads), after the top's ECO
routing. Its result is added here when it ends.
