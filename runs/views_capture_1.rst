==========================================
The top's capture view: the reset arc
==========================================

``make check-views`` compares each port's setup, hold and clock to output in
the timing views with the routed layout at the slow and fast corners. In
release 1.2 (commit ``f72d1d2``, ``runs/release_1_2_run_1.rst``) it failed on the
top's ``capture`` view at the slow corner only: the view asks 4.3883 ns of
recovery on ``rst_n`` where the layout asks 4.3313 ns, 57.0 ps more against a
tolerance of 25 ps. The view is pessimistic, so a chip timed with it is safe,
but the check stands as a miss. This record gives what was run to find the
cause. Nothing in the flow, the views or the check was changed by it.

The path
========

Both sides were run as the check runs them (``scripts/check_views.tcl`` with
the layout's netlist and SPEF, and with the view in a wrapper), with a
``report_checks -from [get_ports rst_n] -path_delay max`` added, on the build
of that release run (commit ``f72d1d2``). Commit ``71b74ed`` changes only the
bench, and its release run rebuilt both levels' DEF byte for byte. In ``capture`` the bypass takes ``rst_n`` straight to the reset pins,
and the worst recovery is into ``u_part0/rst_n``: 3.720 ns through the reset
buffers against a clock arrival of 1.135 ns at ``u_part0/clk`` and the
partition view's recovery time of 1.747 ns. The view's whole arc at zero
slew is the first entry of its ``setup_rising`` table, 4.3883 ns. The
parasitics are not the cause: the layout side read with the view's own SPEF
(``views_capture_slow_1p08V_125C.spef``) gave the same slack.

The derates
===========

The constraints derate cell and net delays by 0.95 early and 1.05 late. The
view was written again in a session of its own from the same database, as
``flow/views.tcl`` writes it (one corner loaded), with the derates overridden
after the constraints were read, and the layout side was run with the same
override. Figures are the recovery that each side asks on ``rst_n``, in ns.

.. list-table::
   :header-rows: 1

   * - derates
     - view
     - layout
     - view minus layout, ps
   * - early 0.95 and late 1.05 (as written)
     - 4.3883
     - 4.3313
     - 57.0
   * - none
     - 4.0973
     - 4.0944
     - 2.9
   * - late 1.05 only
     - 4.2841
     - 4.2716
     - 12.5
   * - early 0.95 only
     - 4.1569
     - 4.1542
     - 2.7
   * - early 0.95 on clock paths and late 1.05 on data paths only, the two
       that setup and recovery read
     - 4.3883
     - 4.3313
     - 57.0
   * - the written derates set again as four separate commands (early and
       late, clock and data)
     - 4.3883
     - 4.3313
     - 57.0

Without derates the view agrees with the layout within 3 ps, and each derate
alone within 13 ps. With the late data derate and the early clock derate
together, the view asks 57 ps more. That equals the layout's arc with the
clock arrival at the partition's clock pin derated early a second time
(3.720 - 0.95 x 1.135 + 1.747 = 4.388 ns). The timing-model writer
therefore combines the two derates on this arc in a way that the layout's own analysis does not. Why it does so was not
found. In the release run every other figure of the check, at both levels
and in both modes, agreed within the tolerance; whether other arcs into a
partition's Liberty checks carry the same error was not examined.

What stands
===========

No change to the flow was found that keeps the derates in the view and gives
the layout's figure on this arc: the derates written in other forms gave the
same 4.3883 ns, and a view without them would be 234 ps optimistic. The miss
stays in the README as an open item, with ``make handoff`` stopping at
the view check, so ``build/handoff`` is not gathered. Neither the tolerance
nor the check was changed.

How it was run
==============

In the release run's checkout, with ``flow/views.tcl`` copied to a scratch
folder and edited to run ``eval $::env(DERATE_CMD)`` after ``read_sdc`` and to
write its Liberty, SPEF and latency there, the view side was written with
``MODE=capture CORNER=slow_1p08V_125C`` and the partition view of that corner,
as ``scripts/handoff.mk`` does, and ``DERATE_CMD`` set to
``set_timing_derate -early 1.0``, ``set_timing_derate -late 1.0``, both, or
the ``set_timing_derate`` commands with ``-clock`` and ``-data`` of the last
two rows. The layout side was ``scripts/check_views.tcl`` with
``SIDE=layout``, the same commands and the ``report_checks`` added before its
table, and ``build/xcorr_top/final_capture.sdc`` as
its constraints. The scratch copies are not part of the repository.
