=====================================
Third whole sign-off of the partition
=====================================

The whole ``signoff run signoff/xcorr_part.toml --record`` on the partition
rebuilt with the clock-fanout fix of commit ``3dde315``, in all three modes at
the slow, typical and fast corners, with the testbench of commit ``ccd655b``.
It took 25 minutes on 7 cores. Its figures are recorded in
``runs/signoff.csv``, which the sign-off command wrote.

Verdict: SIGNOFF PASS, 28 checks passed (frozen, rebuilt, levels, goals,
faults and record had nothing to judge).

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS xcorr_part: 28 passed

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - this run
   * - worst clock buffer fanout
     - 10
     - 8 or fewer
   * - setup slack
     - +1.018 ns
     - +0.970 ns
   * - hold slack
     - +0.092 ns
     - +0.090 ns
   * - power, streaming window
     - 20.91 mW
     - 20.96 mW
   * - static drop
     - 0.035%
     - 0.030%
   * - lines, branches covered
     - 99.9%, 99.7%
     - 100%, 100%
   * - mutants caught, all and control
     - 86.7%, 85.0%
     - 86.7%, 85.0%
   * - clock skew, clock-pin slew (typical)
     - 0.233 ns, 80.8 ps
     - 0.179 ns, 80.8 ps
   * - cell area, utilization
     - 613,311 um2, 54.4%
     - 613,543 um2, 54.4%

The partition's own checks that the command does not make (supply
electromigration, the flat drop of the whole grid) are not part of this
verdict; see the README.
