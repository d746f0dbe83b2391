=====================================
Fifth whole sign-off of the partition
=====================================

``make signoff RECORD=1`` was run in a clean checkout of commit ``be9f5b7``. It
rebuilt the partition from its RTL to GDS, now with the clock root's input
placed over the clock pin, and ran the whole
``signoff run signoff/xcorr_part.toml -j 8 --record`` in all three modes at the
slow, typical and fast corners, in 29 minutes. Its figures are in
``runs/signoff.csv``, which the sign-off command wrote.

Verdict: SIGNOFF PASS, 28 checks passed (frozen, rebuilt, levels, goals,
faults and record had nothing to judge).

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS xcorr_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run
     - this run
   * - setup slack
     - +0.978 ns
     - +0.934 ns
   * - hold slack
     - +0.090 ns
     - +0.097 ns
   * - static drop, VSS (limit 0.5%)
     - 0.039%
     - 0.039%
   * - power at the workload
     - 20.92 mW
     - 20.93 mW
   * - cell area
     - 613,400 um2
     - 613,070 um2
   * - lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 86.7% and 85.0%
     - 86.7% and 85.0%

Not checked: metal density, which the DRC check notes it did not run, and the
inside of the kit's SRAM macros, which are black boxes to DRC and LVS.
