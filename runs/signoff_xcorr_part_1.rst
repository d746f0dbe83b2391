=====================================
First whole sign-off of the partition
=====================================

The first whole ``signoff run signoff/xcorr_part.toml`` on the routed 12-lane
partition (``make final-part``, commit ``8b3efb3`` with the assertion guards of
``0ee4a10``), in all three modes at the slow, typical and fast corners. It
took 19.5 minutes on 8 cores, most of it in the DRC deck.

Verdict: SIGNOFF FAIL, 24 checks passed; bench, coverage, mutants, gatesim and
record failed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   PASS  crossings    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  bench        10 of 14 items passed
   FAIL  gatesim      15 of 22 items passed
   ERROR mutants      with no mutant on, run test=axi ... does not pass
   ERROR coverage     run test=axi of xcorr_tb does not pass
   ERROR record       runs/signoff.csv has no row for xcorr_part

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +1.030 ns
   * - hold slack, worst mode and corner
     - +0.090 ns (fast corner)
   * - clock latency, skew, slew (typical)
     - 1.709 ns, 0.190 ns, 83.6 ps
   * - static drop at the workload
     - 0.037% (0.40 mV) against 0.5%
   * - power
     - 9.16 mW
   * - cell area, core area
     - 612,111 um2, 1,905,125 um2
   * - DRC markers
     - 0

The four failing bench runs are the same on the RTL and both netlists, so they
are not layout faults: ``axi`` (``irq`` against ``STATUS``), ``reset_core``
(an access after the reset answered with SLVERR), ``reset_axi`` (an assertion
in the register block while the core domain had never been reset at power-up)
and ``reset_sweep`` (AXI ready high at the edge where the core enters reset).
Mutants and coverage did not run because a run fails without any mutant.

The power figure is averaged over the whole workload run, configuration and
idle time included, so it understates the peak workload. The drop check must be
run again with the power window set to the streaming part of the run.
