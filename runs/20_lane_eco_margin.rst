Lane ECO round at a 10 ps setup margin (trial, not adopted)
==========================================================

The lane's -5.6 ps after one ECO round at no margin (run 15: +0.2 ps on
incremental global routes, -5.6 ps after detailed routing and extraction)
suggested a round that repairs to a margin. This trial ran ``make gds
LEVEL=dec_lane`` in a work tree of its own at 9d5fd03, with two changes that
are not committed: ``eco.tcl`` read each round's setup margin from the
level's ECO settings (``eco_setup_margins``), and the lane's settings set
one round at 10 ps. Everything before the ECO stage was run 15's (the CTS
stage, rerun this session with the current ``cts.tcl``, wrote run 15's
``5_cts.odb`` again byte for byte). A first start beside the top's sign-off
run was stopped by the out-of-memory killer (26 GB resident) in its first
routing iteration; the run below started once the sign-off had ended.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - Detailed routes of run 15, extracted (before repair)
     - -32.5
     - -0.342
     - +3.6 at FF
   * - Repair to 10 ps, changed nets on incremental global routes
     - +10.0
     - 0.0
     - +10.0 at FF
   * - Changed nets routed in detail, extracted (final stage)
     - -23.4
     - -0.138
     - +9.0 at FF

The repair changed 593 nets (run 15: 539), added 264 cells and moved 279 in
legalization; detailed routing of the changed nets ended with 0 violations
after its 6th iteration (3,134, 169, 124, ..., 4, 0). The whole make took
3,104 s.

After extraction the misses are in the window control (9 endpoints, -23.4
ps), the schema lookup (3, -4.1 ps) and the boundary finder (3, -2.1 ps).
The worst path runs from ``u_decode.u_window_control.mode[4]`` through
``place14645`` (BUFx6f, 40 loads, 54 fF), whose wire reaches the repair's
new clone ``clone24578`` (BUFx4, R) at 287.5 ps slew and 94.9 ps wire delay;
the clone itself takes 112.6 ps. The repair ran with no estimated
parasitics for the nets that it changed (EST-0027: "no estimated
parasitics. Using wire load models"), so it likely timed them far faster
than their routes; a larger margin then buys more such changes and loses
more after routing. This was not measured net by net. The trial is not
adopted; the lane stays at run 15's layout and one round at no margin.

Timing the repair's new nets on their global routes is the next trial. A
first look, with a copy of ``eco.tcl`` outside the repository stopped before
its repair, shows that it cannot simply be added: ``estimate_parasitics
-global_routing`` right after ``global_route -start_incremental`` replaced
the extracted parasitics of every net (setup at SS read -19.3 ps and TNS
-0.70 ns, against -32.5 ps and -0.34 ns on the SPEF) and warned EST-0026
(missing route to a pin) over 1,000 times; the likely reason, not checked,
is that the routing guides of a routed database are not whole global routes.

.. image:: img/dec_lane_eco_margin_run20.png
   :width: 300
   :alt: Lane after the ECO round at a 10 ps margin
