======================================
Second whole sign-off of the partition
======================================

The whole ``signoff run signoff/xcorr_part.toml`` on the partition rebuilt
after the power-up and assertion fixes (RTL of commit ``7c5498d``, layout of
``make final-part`` at ``bc9e812``; the later RTL commit changed assertions
only), with the second round of the testbench in the work tree. It took 26
minutes on 6 cores.

Verdict: SIGNOFF FAIL, 27 checks passed; electrical and record failed.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  slack        63 of 63 items passed
   FAIL  electrical   19 of 28 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_1_0__f_clk/X 10 (at most 8)
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for xcorr_part

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - setup slack
     - +1.030 ns
     - +1.018 ns
   * - hold slack
     - +0.090 ns
     - +0.092 ns
   * - power (streaming window)
     - 9.16 mW (whole run)
     - 20.91 mW
   * - static drop
     - 0.037%
     - 0.035%
   * - lines, branches covered
     - not run
     - 99.9%, 99.7%
   * - mutants caught, all and control
     - not run
     - 86.7%, 85.0%
   * - cell area
     - 612,111 um2
     - 613,311 um2

Cause of the electrical miss: the SRAM clock advance hangs each SRAM's buffer
from the tree net nearest 0.75 ns ahead of its registers, and two of them
landed on a tree buffer that already drove eight loads. The flow's advance
step must respect the fanout limit of 8; the fix is in the next layout run.
Seven mutants survived (among them the descriptor order check, the hand-off
buffer's ready and the BIST compare enable); each gets a better test.
