=====================================
The capture mode's first whole runs
=====================================

The ``capture`` mode (stuck-at capture at the scan clock: ``test_mode`` 1,
``scan_en`` 0, ``mbist_en`` 0, ``clk`` at 40 ns with 1.2 ns of setup and 50 ps
of hold uncertainty, every port at 20 ns each way) entered both levels in
``364fe1e``. The layouts were rebuilt with the corner parasitics of ``c28c866``
in the same working tree, at commit ``4ca988b``, with ``make all THREADS=8``,
and both levels then ran sign-off as their eighth whole runs, side by side
with ``-j 7`` each and their own ``--out``. This record gives what they showed
in ``capture``, the cause of each shortfall, and the fix. The release run
(``runs/release_1_1.rst``) repeats all of it from a clean checkout.

What the mode adds
==================

With ``test_mode`` at 1 every clock gate is open and the divider passes
``clk``, so ``axi_clk`` is ``clk`` through the divider's gate, and the resets of
both domains come from ``rst_n`` through the bypass. ``shift`` has the same
clocks, but with ``scan_en`` at 1 only the scan paths are live. ``capture``
times the functional paths under these clocks: between the ``clk`` and
``axi_clk`` registers, into and out of the SRAMs, and from the ``rst_n`` pin
through the bypass to the reset pin of every register (recovery and removal)
and into the synchronizers' first flops (setup and hold). The constraints
time ``rst_n`` in ``capture`` as a port with the 20 ns budget, because the
tester drives it on the scan clock; the other modes keep the bound on the
asynchronous reset wire.

Before repair
=============

The routed top before the ECO stage (``6_2_route.odb``), timed in ``capture``
with the corner parasitics by ``scripts/mode_paths.tcl`` (one session a
corner):

.. list-table::
   :header-rows: 1

   * - corner
     - worst hold
     - worst setup
   * - fast
     - +0.044 ns, ``u_mag_store.g_sram[0].addr[3]`` to the magnitude SRAM's
       ``A_ADDR[3]``
     - +16.132 ns, ``rst_n`` to ``u_part0``
   * - slow
     - +0.220 ns
     - +11.647 ns

The worst hold path in ``capture`` is the worst in ``func`` too: the
magnitude SRAM is clocked 0.144 ns ahead of its address flop on purpose, and
its hold time is 0.319 ns at the fast corner, so the path leaves only a hold
delay cell's worth of slack. It fell under the ECO stage's hold margin of
0.05 ns when the fast corner's parasitics went to minimum RC (capacitance
times 0.88), not because of the new mode. The paths through the reset
bypass keep more: removal at the top's registers +0.325 ns at the fast
corner (``rst_n`` through ``u_control.u_core_reset.u_reset_bypass`` to
``u_peak_search.ev_searched[3]``), and hold into the core synchronizer's first
flop +0.072 ns.

The ECO stage's own session, which holds all four modes at both corners,
measured ``capture`` at +0.035 ns of hold at the fast corner and +0.189 ns at
the slow, 9 and 31 ps below the single-mode sessions above on the same
database. Why the sessions differ was not looked into; the ECO acts on its
own figures.

Fix
===

The ECO stage, with ``capture`` among its modes (``eco_modes``), repaired
hold on the routed database in one round: 1,244 cells added (hold delay
cells and buffers) and 118 resized, rerouted with no router violation. The
router's hold repair pads every endpoint near the margin, not only those
under it (``tools/README.rst``). From its report, ``build/xcorr_top/6_3_eco.rpt``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - hold before
     - hold after
     - setup before
     - setup after
   * - ``func``, fast
     - +0.044
     - +0.093
     - +2.121
     - +2.067
   * - ``func``, slow
     - +0.263
     - +0.276
     - +1.044
     - +1.003
   * - ``capture``, fast
     - +0.035
     - +0.093
     - +16.173
     - +16.057
   * - ``capture``, slow
     - +0.189
     - +0.276
     - +11.679
     - +11.666

``shift`` and ``mbist`` moved as ``func`` did. The partition's ECO stage
found every mode, ``capture`` included, over its margins (+0.069 ns of hold at
the fast corner) and changed nothing.

After repair: the eighth whole runs
===================================

.. list-table::
   :header-rows: 1

   * - figure
     - partition, run 8
     - top, run 8
     - flat, both levels
   * - ``capture`` setup, slow corner
     - +15.735 ns
     - +11.872 ns
     - +11.803 ns
   * - ``capture`` hold, fast corner
     - +0.097 ns
     - +0.106 ns
     - +0.074 ns
   * - ``capture`` hold, slow corner
     - +0.325 ns
     - +0.299 ns
     - +0.276 ns
   * - worst setup and hold over all modes
     - +0.934 / +0.097 ns
     - +1.036 / +0.106 ns
     - +0.727 / +0.074 ns

The top's worst ``capture`` hold path in sign-off is the magnitude SRAM's
data input (``u_mag_store.g_sram[1].din[5]`` to ``A_DIN[5]``, +0.106 ns); the
flat run's is a partition's scan input (``u_part3/u_rotate.add_first``,
+0.074 ns), the same path as in the other modes. Removal through the reset
bypass is +0.375 ns at the fast corner in the flat run. The top's static drop
in this layout, ECO cells included, is 1.081% of 1.1% (``signoff run --only
ir``), against 1.08% on the top of release 1.0.

Partition run 8 passed every check but ``record``: the new mode adds 12,486
timed endpoints (49,944 against 37,458 recorded). That is the new mode, and
the release run records the figures again. Top run 8 passed every check that
finished but ``lvs``, timing, ``ir``, ``gatesim``, ``mutants`` and ``rtl`` among
them, and was stopped after more than an hour in ``drc``. Its ``lvs`` reported an error, because the
partition's own run in the same build had been written to another folder, so
nothing showed the partition signed off; the same cause made ``drc`` check the
SRAMs inside each partition, which is what took the hour. Neither says
anything of the layout, and the release run orders both levels as the
project's sign-off does.
