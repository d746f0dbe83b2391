================================
Second sign-off run of the top
================================

After the fixes that the top's first whole run called for (reset bypass
cells, crossing and structure settings, the AXI ready gating, the clock-fanout
change and the shift-mode reset path), the top was routed again by
``make final-top`` and judged by ``signoff run signoff/xcorr_top.toml --only``
with every check but bench, coverage, mutants, gate simulation and DRC, which
ran separately or not at all for lack of time (commit ``3dde315`` and later
constraints of ``8643adf``). Equivalence and the RTL comparison ran again
alone after a configuration fix.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  equiv        32 of 1404 macro inputs differ from the synthesised netlist: u_part3/scan_in[0] ...
   FAIL  rtl          32 of 1404 macro inputs differ from the RTL: u_part3/scan_in[0] ...
   FAIL  levels       xcorr_part: no run of its own has judged this GDS
   SIGNOFF FAIL xcorr_top (not signed off): 21 passed; failed: equiv, rtl, levels, goals

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - setup slack, worst mode and corner
     - +1.017 ns
     - +0.272 ns (the AXI ready gating)
   * - hold slack
     - +0.102 ns
     - +0.079 ns
   * - crossings
     - 2 of 6
     - 6 of 6
   * - power (streaming window)
     - 27.4 mW (whole run)
     - 28.0 mW
   * - top cell area
     - 723,790 um2
     - 714,990 um2

The only differences left in equivalence are the partitions' scan inputs: the
layout puts the top's own scan segment and a lockup latch ahead of each
partition's chain, where the RTL ties the chains straight through. In
functional mode the partitions ignore these pins. ``levels`` needs a whole run
of the partition on the same sources as the top's, which the bench change
after the partition's passing run invalidated. The goals check failed only
because the bench did not run in this partial run.
