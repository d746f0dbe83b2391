================================
Fourth whole sign-off of the top
================================

The top of commit ``5af1eb5`` was rebuilt in the clean checkout of the third run,
beside the partition of that checkout and its passing fourth run, and the whole
``signoff run signoff/xcorr_top.toml -j 8 --record`` ran in all three modes at
the slow, typical and fast corners. It took 21 minutes. Its figures are in
``runs/signoff.csv``, which the sign-off command wrote.

Verdict: SIGNOFF PASS, 30 checks passed (frozen, rebuilt, faults and record had
nothing to judge).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        69 of 69 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     5 of 5 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS xcorr_top: 30 passed

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - this run
   * - worst setup slack (``s_axi_awready``, slow)
     - +0.297 ns
     - +0.254 ns
   * - hold slack
     - +0.072 ns
     - +0.087 ns
   * - static drop, VDD and VSS (limit 1.1%)
     - 2.53% and 3.90%
     - 1.05% and 0.96%
   * - power at the workload, partitions included
     - 111.4 mW
     - 111.9 mW
   * - die
     - 4,774.08 x 2,339.82 um
     - 4,814.40 x 2,400.30 um
   * - lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 86.7% and 95.0%
     - 86.7% and 95.0%

The drop has little margin: sign-off feeds each partition's 20.9 mW into the
top grid at one point, the instance's centre, and the worst points lie there
(11.3 mV at ``u_part2``). The flat supply run, which spreads the partitions'
current over their own grids, reads 0.84% and 0.77% (``runs/supply_1.rst``).

The four surviving mutants of the all-modules draw are the magnitude unit's
queue-full test, one partition's ring guard, the bridge's reset warning and the
ingress mark flop without reset, and the control draw keeps one, a magnitude
unit's guard bit stuck at 0. The mark flop's mutant was caught by the fault
bench before the time base's fix of commit ``998f07c``; since that fix a mark
left by a reset is taken while the time base is stopped and no longer holds
back the first mark after enable, so nothing at the ports shows it.
``tb/README.rst`` gives the reasons for each. Not checked: the
extra DRC rules of the kit (``decks.extra_rules = false``; they run at the
partition's own level), metal density, and the inside of the SRAM macros and of
the partitions, which are black boxes to DRC and LVS here and were checked in
the partition's own run.
