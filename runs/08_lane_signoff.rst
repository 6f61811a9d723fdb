Lane sign-off
=============

``signoff run signoff/dec_lane.toml`` ran whole on the routed lane of run 06,
with the RTL of 67d3c7d (whose lane files differ from the netlist's RTL only in
form) and the top's bench, which tests the lane in all four seats. It took
about 30 minutes beside the top's detailed route.

.. code-block:: text

   SIGNOFF FAIL dec_lane (not signed off): 24 passed; failed: slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   fail setup/func/SS: -0.031225 ns, decoded_start[2]/QN to u_rows_gate.u_icg_clone1/ENA;
        135 of 21370 endpoints miss, by 1.566 ns in all
   fail hold/func/FF: -0.003599 ns, heap_wdata[44]/QN to g_heap_bank[0].u_bank.u_macro/wdata_in[44];
        3 of 21374 endpoints miss
   fail slew/func/TT (clocks): 70.287 ps (at most 60), 37 of 10155 pins over
   fail slew/func/SS (electrical): 122 pins over; worst u_rows_gate.u_icg_clone17/SE 0.8157 ns (at most 0.32)
   error run (record): runs/signoff.csv has no row for dec_lane

The checks that passed include equivalence, the RTL proof, gate-level
simulation from random and all-ones starts, structure, crossings, DRC (0
violations, 16,676 markers in the 14 rules that stock blocks also break, on 44
of 216 windows), LVS, routing (0 violations), grid, power and IR drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 08
   * - Setup slack, func, SS / TT / FF
     - at least 0
     - -31.2 / +109.6 / +164.5 ps
   * - Hold slack, func, SS / TT / FF
     - at least 0
     - +5.6 / +9.3 / -3.6 ps
   * - Setup slack, shift, SS
     - at least 0
     - +3,180 ps
   * - Clock latency and skew at SS
     - none
     - 264 ps mean, 153 ps skew
   * - Port skew (``port_skew_ns``)
     - the clocks check's port rule
     - 62 ps, passed
   * - Logic cells (size check)
     - 1.5 x 54,000 planned
     - 57,573 (63,549 synthesized)
   * - Power on the workload
     - none
     - 67.6 mW (50.0 mW in the six register files, an estimate)
   * - Static IR drop
     - 1.0%
     - 0.74% (5.2 mV), fed over the M6 supply pins
   * - Wire length
     - none
     - 492 mm, 822,469 vias

The setup and hold misses are the routed lane's own (run 06). The electrical
miss comes from the clock tree stage: its repair ran with ``scan_en`` held at 0
by case analysis, so the test enables of the new gate clones stayed on their
original gate's branch. The stage now releases ``scan_en`` for that repair, as
placement does, but the lane was not rebuilt. The clock slew miss is under the
``ICGx4`` clones that drive up to 20 registers.

A second whole run with ``--record`` wrote the lane's figures to
``runs/signoff.csv`` and gave the same results. Its only new failure was the
pending row for the record check itself, which nothing failed under any more,
so the row was removed. With ``signoff/pending`` as committed, the lane's
verdict reads OPEN on slack, clocks and electrical:

.. code-block:: text

   SIGNOFF FAIL dec_lane (not signed off): 24 passed; failed: record; open: slack, clocks, electrical
   fail pending/*: nothing fails under the pending row dec_lane:record: remove the row
   note: 14 figures were written to runs/signoff.csv, not compared

The project's own checks on the routed lane passed: the scan shift simulation
(four chains of 2,538 to 2,539 flops, 0 misses, Verilator, 158 s), the
floorplan and chain check on the routed database, and, on the RTL, the
four-state check and the flush bound and window start checkers over all 11
runs (slowest chunk 6 cycles after its grant).
