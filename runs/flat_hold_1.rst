=====================================
Flat hold of the top's inputs, 1.3
=====================================

Release 1.3 (commit ``12608e2``) missed the flat hold target of at least
+0.05 ns, and failed the own check ``make flat-timing``, in ``shift`` and
``capture`` at the fast corner. Sign-off's own timing of the top, with the
partitions as their Liberty views, passed in every mode (hold +0.055 ns).

Cause
=====

The port budgets count from the register whose clock arrives nearest the mean
of all registers (``at_mean_arrival clk``). Timed alone, the top sees only its
own registers. Flat, the partitions' 21,184 registers come in too, and at the
fast corner they are clocked earlier than the top's: the reference register
of flat timing arrives at 1.405 ns, against 1.530 ns for the top alone. The
tree aims the partitions' registers at the top's own at the slow corner
only. The spare flip-flops deepened both trees in release 1.3, and the
difference grew from about 0.03 ns to 0.125 ns.

The inputs whose minimum budget of 0 counts from that reference then lose
the difference, where they feed registers behind the clock divider and
another gate. Every endpoint below +0.06 ns at the fast corner
(``find_timing_paths -slack_max 0.06`` in a flat session of the release
layout) starts at an input port or a partition's ``cfg_rdata``:

.. list-table::
   :header-rows: 1

   * - startpoints
     - endpoints
     - worst flat hold, fast corner
   * - ``s_axi_wdata``, ``s_axi_araddr``, ``s_axi_wstrb`` and the other AXI
       inputs (``shift`` and ``capture``, where they count from clk)
     - 53 registers of the AXI slave
     - -0.025 ns (``req_wdata[28]``)
   * - ``time_mark``, ``rpt_ready``, ``in_valid``
     - ``u_ingress.mark``, ``u_report.rpt_valid``, ``u_ingress.accept``
     - +0.001 ns (``func`` and ``mbist``)
   * - ``u_part1`` and ``u_part2`` ``cfg_rdata``
     - ``g_port[*].u_port.cfg_rdata``
     - +0.052 ns

Fix
===

A first trial put a delay cell behind each listed input port, as the flow
does ahead of the AXI outputs. Flat hold went from -0.025 to -0.011 ns only,
because the repair then needed fewer hold cells to reach the same margin in
the top's own timing, and ``rst_n`` in ``capture`` (-0.011 ns into the core
reset synchronizer) came up as the next path.

The flow now lowers the minimum input delay of those inputs by
``port_flat_hold`` (0.15 ns) in every session that repairs timing, after it
reads the constraints (``lower_port_minimum`` in ``flow/open.tcl``): ``in_*``,
``time_mark`` and ``rpt_ready`` in every mode, the AXI inputs in ``shift``
and ``capture``, and ``rst_n`` in ``capture``. The repair then pads those
paths as flat timing needs. The constraints that sign-off reads are not
changed. The partition's layout does not change.

Results on the rebuilt layout (``make all`` and ``make flat-timing``, same
RTL and settings otherwise):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - with the fix
   * - flat hold, fast corner, ``func`` / ``shift`` / ``capture`` / ``mbist``
     - +0.001 / -0.025 / -0.025 / +0.001 ns
     - +0.063 / +0.063 / +0.063 / +0.063 ns
   * - flat setup, slow corner, ``func``
     - +0.686 ns
     - +0.628 ns
   * - cells added by the top's ECO stage
     - 41
     - 79
   * - top setup and hold, sign-off ``slack`` (four modes, both corners)
     - +0.871 / +0.055 ns
     - +0.785 / +0.070 ns

On the rebuilt layout, ``signoff run signoff/xcorr_top.toml --only
slack,electrical,clocks,corners,parasitics,sdc,constrained,exceptions,structure,equiv``
passed all ten checks. The partition's final DEF came out byte for byte that
of the release. The deck, function, power and drop checks of the top were not
run on this layout. The fix is not part of release 1.3: its layouts and every other figure of the
release are those of ``12608e2``, and the next release run takes the fix
through the whole sign-off.

Release 1.3.1 (``bb77487``, ``runs/release_1_3_1.rst``) took the fix through
the whole sign-off with the partition's rebuilt tree of ``runs/skew_1_3.rst``:
``make flat-timing`` passed with flat hold +0.054 ns in ``capture`` and
+0.059 ns in the other modes at the fast corner, and the top's whole run
passed every check but its mutants.
