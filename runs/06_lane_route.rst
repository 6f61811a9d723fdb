Lane clock tree and routing
===========================

The lane placed in run 04 (netlist of RTL af05ca7) was taken through the new
clock tree, global routing and detailed routing stages
(``flow/scripts/cts.tcl``, ``global_route.tcl``, ``detail_route.tcl``), at 8
threads. The RTL commits since then change only the form of five lane files
for Icarus, proved unchanged in function by Yosys, so the layout was not
rebuilt for them.

Clock tree
----------

The first tree, built by the tree builder through the clock gates, put each
gate high in the tree and two buffer levels under it. An enable launched at
the registers' latency then lost the whole subtree delay:

.. code-block:: text

   worst slack max -268.5
   Endpoint: u_decode.u_boundary_finder.u_rows_gate.u_icg/ENA (clock gating check)
   latency 166.7 to 479.8 ps, skew 313.1 ps

Every gate with more than 20 registers is now cloned next to each group of at
most 20 of them (68 gates, 527 clones, ``ICGx4``), and the tree is built only
from the clock port to the gates and the free registers, so each clone drives
its registers directly (R19). The memories' clock pins are hung on the nearest
leaf after the tree is built. Arrivals at SS with placement parasitics:

.. code-block:: text

   class         pins    min_ps   mean_ps    max_ps
   gates          595     241.9     251.7     328.5
   gated         8594     286.3     303.9     413.3
   free          1561     256.8     291.1     317.1
   memories        12     292.6     316.9     365.6

Two attempts stopped on Tcl errors that named no real command
(``repair_timing -r_timing is not a known keyword or flag`` and ``unknown or
ambiguous subcommand "0"``). Both came after setup repair had swapped or
resized registers, and the port budgets hold a pointer to one register's clock
pin as their reference. The reference registers are now kept from setup
repair, and no such error has come back.

Routing
-------

Global routing ends with no overflow and uses a third of the tracks:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        470919   213103      45.25%          0
   M3        670406   384068      57.29%          0
   M4        515002   112076      21.76%          0
   M5        513193   115678      22.54%          0
   M6        342171     2635       0.77%          0
   Total wirelength: 614017 um

The first detailed route stopped in row fill (``DPL-0050 No fillers found for
LVTN``), because fillers must match the implant of their neighbours, so the
fill list now holds all three flavours. Detailed routing then took 1 h 45 min
at 8 threads (24 GB peak) and ended clean:

.. code-block:: text

   violations after each pass: 24331, 3727, 2737, 66, 3, 1, 1, 0
   route: 0 violations after detailed routing
   Total wire length = 492462 um (M2 96616, M3 224811, M4 98641, M5 69073, M6 3319)
   Total number of vias = 822469
   ANT-0002 Found 0 net violations.

The final database was extracted with the kit's rules and timed at SS and FF
in ``final.tcl``. The worst setup paths are the boundary finder's row-gate
enable, about 13 gate levels from the byte decoder's ``decoded_start``
registers into 40 clone enables, and the record framer's and schema lookup's
stage registers:

.. code-block:: text

   unit                           endpoints   worst_ps    tns_ps
   u_decode.u_boundary_finder            76      -31.2    -997.9
   u_decode.u_record_framer               9      -27.3    -199.7
   u_decode.u_byte_decoder                5      -25.2    -111.5
   u_decode.u_schema_lookup              34      -19.8    -217.4
   u_decode.u_window_control              7      -11.6     -39.2
   u_decode.u_ingress_queue               3       -0.4      -0.6

The GDS was streamed from the final DEF with the kit's cell layouts
(``gds.sh``). The register files have no layout in the kit and stay empty
cells. The lane's views for the top (LEF, and Liberty at SS, TT and FF, each
written in a session of its own from the constraints without drivers and
derates) were then written from the routed lane.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
     - Utilization
   * - Placement (run 04)
     - -2.8
     - -0.010
     - -11.5 (ideal clocks)
     - 65,843
     - 52.1%
   * - Clock tree, after repair
     - -0.5
     - -0.001
     - +7.4
     - 72,482
     - 55.3%
   * - Global route, after repair
     - -10.1
     - -0.266
     - +2.8
     - 72,974
     - 55.5%
   * - Routed and extracted
     - -31.2
     - -1.566
     - -3.6
     - 72,974
     - 55.5% (cells), 96.9% with fill

Not done
--------

No ECO was run on the routed lane, so the setup misses above and the hold
miss stand. The row-gate enable asks for an RTL change (an earlier register on
the enable, or fewer levels), and the RTL is not frozen for that reason. The
lane's sign-off run is recorded in run 08.

Trial of the next clock tree
----------------------------

With ``scan_en`` released for the clock tree stage's repair and the split
bounded at 40 um, the lane's clock tree and global route were built again
from the same placement (not routed in detail). The split made 532 clones,
and the clock tree stage left no slew violation where run 06 had the row
gate's clones at 443 ps:

.. code-block:: text

   clock tree:    wns_ps -2.3   tns_ps -4.3    worst_hold_ps 8.2   (run 06: -0.5, -0.7, 7.4)
   global route:  wns_ps -24.2  tns_ps -697.0  worst_hold_ps 2.9   (run 06: -10.1, -266.1, 2.8)
   max slew at global route: u_boundary_finder.u_stage_gate.u_icg_clone15/SE 582.65 ps (320 allowed)

The repair on the global routes still held ``scan_en`` by case analysis, so
the test enables slewed again there. That stage now releases it too, and no
run has used it yet.
