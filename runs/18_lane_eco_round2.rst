Lane ECO round 2
================

A second ECO round on run 15's lane, with the 10 ps setup margin that
``eco.tcl`` gives a later round, ran outside make in the main build
(``ECO_ROUND=2``, the scripts of d56036a, reading ``5_3_eco_round1.odb``,
which is run 15's ECO output). No database was written, and run 15 stays the
lane's layout.

After extraction the round read what sign-off read on run 15, which confirms
that the stage's extraction and sign-off's agree on this layout:

.. code-block:: text

   eco: before ss wns_ps -5.6 tns_ps -45.2 worst_hold_ps 12.3
   eco: before ff wns_ps 174.1 tns_ps 0.0 worst_hold_ps 9.1

The round built the guides of every net again (``global_route
-congestion_iterations 100``) and started the setup repair on incremental
global routes. On its first move it stopped:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver
     u_decode.u_schema_lookup.verdict_start\[0\]$_DFF_P_/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'u_decode.u_window_control.window_start\[2\]$_SDFFE_PN0P_/QN' and net
     '_000915_' at grid (60705, 84075): found route to 1 pins, expected 2

A second try with ``repair_timing -skip_buffering`` stopped on the same net
and message, so it is not the rebuffering move alone. Run 11's round 2 had
stopped the same way without the new guides. The lane's ECO stays at one
round (``flow/config/dec_lane_eco.tcl``), and the lane's -5.6 ps stays open.
Next: take out the three-buffer chain after ``verdict_start`` within
round 1, or let round 2 time its changed nets without global routes.
