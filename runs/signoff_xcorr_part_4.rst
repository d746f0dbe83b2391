======================================
Fourth whole sign-off of the partition
======================================

``make signoff RECORD=1`` was run in a clean checkout of commit ``8d6d4dd``
(with the open-items update of ``fceecd1`` taken in before the sign-off
started). It rebuilt the partition from its RTL to GDS, with the clock root
placed at the clock pin, and ran the whole
``signoff run signoff/xcorr_part.toml -j 8 --record`` in all three modes at the
slow, typical and fast corners. The run took 26 minutes. Its figures are in
``runs/signoff.csv``, which the sign-off command wrote.

Verdict: SIGNOFF PASS, 28 checks passed (frozen, rebuilt, levels, goals,
faults and record had nothing to judge).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  coverage     4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          12 of 12 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS xcorr_part: 28 passed

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - this run
   * - setup slack
     - +0.970 ns
     - +0.978 ns
   * - hold slack
     - +0.090 ns
     - +0.090 ns
   * - power at the workload
     - 20.96 mW
     - 20.92 mW
   * - cell area
     - 613,543 um2
     - 613,400 um2
   * - mutants, all and control
     - 86.7% and 85.0%
     - 86.7% and 85.0%

The surviving partition mutants are the correlator's copy flag, the
configuration acknowledge without reset, an inverted accumulator address bit,
the BIST collar's compare enable, and three control mutants in the
correlator's order check and buffer flow.

Not checked: metal density (the DRC check notes that it was not run), and the
inside of the kit's SRAM macros, which are black boxes to DRC and LVS.
