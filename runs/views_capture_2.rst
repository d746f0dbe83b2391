==============================================
The top's capture view: two more view writers
==============================================

``runs/views_capture_1.rst`` traced the 57.0 ps by which the top's ``capture``
view at the slow corner overstates the recovery on ``rst_n`` to the
timing-model writer, which counts the early clock derate a second time on the
clock arrival at ``u_part0/clk``. That was attempt 1, the writer that the flow
uses. Two more writers were tried at that cause, and every port group of every
view of both levels at both corners was compared, with the constraints'
derates in place and the check and its tolerance unchanged.

Both runs used ``make views-attempts`` (``scripts/handoff.mk``) on the layouts
of release 1.2 (the build of commit ``71b74ed``, copied), in a checkout of
commit ``cce1d7a``. The flow's own views came out byte for byte as in that
build. Each attempt's views are timed by ``scripts/check_views.tcl`` exactly as
the view check times the flow's views, against the same layout tables.

Attempts
========

Attempt 2 writes each level's views with the open timing analyzer's own model
writer (OpenSTA 3.1.0, ``flow/views_timer.tcl``), from the routed netlist and
the corner's SPEF, with the same constraints as ``flow/views.tcl``. Attempt 3
writes the top's views with the router's writer in a session where the four
partitions are read as their routed netlists with their parasitics
(``read_spef -path`` for each instance, as ``make flat-timing`` reads them),
so that no arc passes a partition's clock pin in a Liberty view
(``flow/views_flat.tcl``).

Largest difference of view minus layout, by view and corner, in ps:

.. list-table::
   :header-rows: 1

   * - view
     - attempt 1, the flow's
     - attempt 2, open writer
     - attempt 3, partitions flat
   * - ``xcorr_part``, slow and fast
     - 2.9, 1.1
     - 489.1, 193.6
     - (top only)
   * - ``xcorr_top``, slow and fast
     - 11.6, 4.0
     - 6828.0, 5266.4
     - 11.6, 4.0
   * - ``xcorr_top`` ``capture``, slow and fast
     - 57.0, 3.9
     - 21785.7, 20224.1
     - 57.0, 3.9

The open writer misses in every port group of both levels. At the partition
at the slow corner, setup is 115 to 490 ps short and clock to output 96 to
117 ps late in every group. Its tables are indexed by output load alone, with
no clock slew, and the top's ``axi_clk_out`` differs by microseconds. Written
again with the derates removed after the constraints were read, the
partition's slow view came out with the same arcs. The router's timing of the
same netlist, for example ``smp_ready`` at 2.7211 ns, agrees with the layout
table to the picosecond, so the difference is in the writer.

With the partitions flat, the router's writer gives every figure of attempt 1
again, and the same ``rst_n`` arc of 4.3883 ns. A ``report_checks`` in that
flat session, without the clock uncertainty that the check leaves out, puts the
worst recovery on ``u_part0/u_rotate.phase[0]`` at 4.334 ns, which matches the
layout side's 4.3313 ns within 3 ps. The flat netlist therefore confirms the
layout side, and the view's extra 57 ps does not come from the partition's
Liberty view.

Arcs through the partitions
===========================

``make views-partition-arcs`` lists every arc of the top's views whose worst
path meets a partition pin, with view minus layout, for the flow's writer.
In ``func`` these are ``scan_en`` (setup into ``u_part3``) and both clock to
output figures of the eight ``scan_out`` ports (from ``u_part3``). ``capture``
adds ``rst_n`` (recovery into ``u_part0``). Excerpt, slow corner:

.. code-block:: text

   mode     corner           port           figure                   pin                         ps
   func     slow_1p08V_125C  scan_en        setup                    u_part3/scan_en            0.0
   func     slow_1p08V_125C  scan_out[4]    clock to output, late    u_part3/scan_out[4]        7.3
   func     slow_1p08V_125C  scan_out[3]    clock to output, early   u_part3/scan_out[3]       -3.5
   capture  slow_1p08V_125C  rst_n          setup                    u_part0/rst_n             57.0
   capture  slow_1p08V_125C  scan_en        setup                    u_part3/scan_en            0.0
   FIGURE views_partition_arcs_largest_ps 57.0

The ``scan_out`` arcs lie within 7.3 ps at the slow corner and 1.7 ps at the
fast corner, and the ``scan_en`` setup arc into the same partition agrees
exactly. Only the recovery arc of ``rst_n`` carries the doubled derate.

On release 1.2.1's layout
=========================

Release 1.2.1 rebuilt the top's layout for the Doppler fix. Its release run
(``runs/release_1_2_1.rst``) ran ``make handoff``, ``make
views-partition-arcs`` and ``make views-attempts`` in the release checkout:

.. list-table::
   :header-rows: 1

   * - view
     - attempt 1, the flow's
     - attempt 2, open writer
     - attempt 3, partitions flat
   * - ``xcorr_part``, slow and fast
     - 2.9, 1.1
     - 489.1, 193.6
     - (top only)
   * - ``xcorr_top``, slow and fast
     - 8.6, 4.2
     - 7042.7, 5286.7
     - 8.4, 4.2
   * - ``xcorr_top`` ``capture``, slow and fast
     - 8.6, 4.2
     - 22000.5, 20244.5
     - 8.4, 4.2

Every view of the flow passes its check. The worst recovery path of ``rst_n``
now ends at ``u_part3/rst_n``, and view minus layout on that arc is -0.5 ps at
the slow corner and 1.5 ps at the fast. The arcs whose worst path meets a
partition pin are ``rst_n`` (``capture``), ``scan_en`` (3.2 ps) and the
``scan_out`` ports (at most 8.6 ps). The doubled early derate does not show
on this layout; the writer is the same, so it can return with another
layout, and the view check runs at every hand-off.

Outcome
=======

On release 1.2's layout no attempt agreed within 25 ps everywhere: the flow's
writer and the flat session missed on the ``rst_n`` recovery arc alone
(57.0 ps), and the open writer everywhere. On release 1.2.1's layout the
flow's writer and the flat session both pass. The flow keeps its writer, with
the partitions as views, since the flat session gives the same figures
within 0.2 ps and the open writer misses everywhere. No row stands in
``signoff/pending`` for the views. ``make handoff`` gathers every view with
the reports of the view and constraint checks, and would exit with an error
after gathering if either failed.
