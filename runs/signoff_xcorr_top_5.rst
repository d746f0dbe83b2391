===============================
Fifth whole sign-off of the top
===============================

The same ``make signoff RECORD=1`` in a clean checkout of commit ``be9f5b7``
rebuilt the top beside the partition of the fifth partition run, with the clock
root's input over the clock pin, and ran the whole
``signoff run signoff/xcorr_top.toml -j 8 --record`` in all three modes at the
slow, typical and fast corners, in 22 minutes. Its figures are in
``runs/signoff.csv``. The project's own checks followed in the same command
(``runs/own_checks_2.rst``).

Verdict: SIGNOFF PASS, 30 checks passed (frozen, rebuilt, faults and record had
nothing to judge).

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 849 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  lvs          11 of 11 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1108 s
   PASS  rtl          6 of 6 items passed, 1263 s
   PASS  mutants      2 of 2 items passed, 1288 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS xcorr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run
     - this run
   * - worst setup slack (``s_axi_awready``, slow)
     - +0.254 ns
     - +0.068 ns
   * - worst hold slack (``shift``, fast)
     - +0.087 ns
     - +0.050 ns
   * - static drop, VDD and VSS (limit 1.1%)
     - 1.05% and 0.96%
     - 1.05% and 0.96%
   * - power at the workload, partitions included
     - 111.9 mW
     - 111.8 mW
   * - cell area
     - 711,500 um2
     - 722,450 um2
   * - lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 86.7% and 95.0%
     - 86.7% and 95.0%

The setup slack fell with the clock root's move: the worst path runs from the
core reset's warning flop to ``s_axi_awready``, whose 6.8 ns output budget on
``axi_clk_out`` leaves little room. In the flow's own report of this layout
the launching ``clk`` arrives 2.61 ns after its edge and the capturing
``axi_clk_out`` 2.41 ns; the earlier layout was not measured the same way. Both the slack and the
drop (the partitions' current fed at their centres) have thin margins.

The survivors of the all-modules draw are the same four as in the fourth run,
and the control draw keeps the magnitude unit's guard bit; ``tb/README.rst``
gives the reasons. With the design's own bench alone, which binds at a release,
the all-modules score is 83.3%. Not checked: the kit's extra DRC rules at this
level (``decks.extra_rules = false``; they run at the partition's level),
metal density, and the inside of the SRAMs and partitions, which are black
boxes here and passed in the partition's own run.
