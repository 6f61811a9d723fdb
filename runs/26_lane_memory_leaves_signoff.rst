Lane with smaller gate clones and memories on the nearest leaf, to GDS and sign-off
==================================================================================

``make gds LEVEL=dec_lane`` and ``make LEVEL=dec_lane lane-view-files``
built the lane from its clock tree stage with the scripts of 268c79d on the
netlist of 71d7857, and ``signoff run signoff/dec_lane.toml --record``
signed it off. The clock tree stage is the one that run 24's second start
wrote (gate clones of at most 16 registers within 30 um on an ICGx5, each
memory on the nearest leaf of either tree, one memory a leaf); its figures
equal run 24's. The top's run 28 starts on this run's views.

.. image:: img/dec_lane_final_run26.png
   :width: 400
   :alt: Lane after the ECO stage, run 26

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
   * - Clock tree, after repair
     - -4.0
     - -0.013
     - +7.8
     - 72,583
   * - Global route, after repair (overflow 0)
     - -15.5
     - -0.678
     - +6.3
     - 72,986
   * - Detailed routes, extracted (ECO round 1 before repair)
     - -24.7
     - -0.670
     - +14.5 at SS, -0.4 at FF
     - 
   * - ECO round 1: repair, changed nets routed again
     - +0.1 (incremental global routes)
     - 0.0
     - +10.0 at FF
     - 
   * - ECO round 2: threshold voltage swaps on the extracted routes of round 1
     - +2.5 (from -7.1)
     - 0.0
     - +9.5 at FF
     - 73,246

Detailed routing ended with 0 violations; the stage took 2,157 s at 8
threads, peak 24.3 GB. ECO round 1 inserted 4 buffers for slew and 252 for
hold, moved 265 cells in legalization, changed 531 nets and destroyed 271
wires; its detailed routing had 0 violations at the first attempt, so the
retry of 268c79d did not run. Round 2 swapped 39 cells and changed no net.

Sign-off
--------

``SIGNOFF FAIL dec_lane``: 24 checks passed (among them slack, gatesim with
22 runs, DRC, LVS, equivalence, mutants, power, routing); failed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 12 pins over; worst
         u_decode.u_boundary_finder.u_rows_gate.u_icg_clone28/SE 0.3582 ns (at most 0.32)
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 93.866 ps (at most 60),
         u_store.u_heap_writer.ready_count[2]$_SDFF_PN0_/CLK; 61 of 10187 pins over
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row dec_lane:ir: remove the row
   figures: setup_slack_ns=0.002497 hold_slack_ns=0.009537 power_mw=68.245
            cell_area_um2=9877.6 wire_length_um=4.9391e+05 timed_endpoints=43802

- Static drop now passes: the pending row of run 22 is removed.
- Clock pin slew: the leaf ``clkbuf_leaf_29_clk_regs`` (BUFx8) drives 20
  registers and both clock pins of a register file (``g_heap_bank[1]``)
  19 um away. The memory's pins on a register leaf are the new load that
  this clock tree brought; run 22 failed at one gate clone instead (16 pins,
  66.8 ps).
- Electrical: one BUFx24 (``wire18798``) drives the test enables of about
  60 gate clones of the boundary finder over 45 x 55 um. The ECO stage's
  ``repair_design``, with ``scan_en`` released, passed this net on the
  route stage's extraction, and sign-off's extraction reads 0.358 ns at 12
  of them. The smaller clones (712 against 547) put more loads on that net.

Both are mended in the ECO stage of run 29: memory clock pins on tree
buffers of their own, and ``repair_design`` with slew and capacitance
margins.
