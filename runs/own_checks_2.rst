===========================================
Own checks on the final layouts, second run
===========================================

Every own check and its fault target was run from make on the layouts of commit
``be9f5b7``, the ones that the last whole sign-off runs judged. They measure
what the sign-off command does not. Each check passed, and each planted fault
made its check fail. The checks ran again, without the fault targets, at the
end of ``make signoff`` in a clean checkout of the same commit, which built
the same layouts, and printed the same figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - planted fault, and what the check printed
   * - four-state reset (``make fourstate``)
     - 0 control outputs unknown after reset
     - ``in_ready`` flop without reset: ``unknown output in_ready``
   * - MBIST on the final netlists (``make mbist-netlist``)
     - 18 of 18 macros pass in 5,143 cycles
     - read data bit 5 of an accumulator of ``u_part1`` stuck at 0: 17 pass
   * - scan shift (``make scan-shift``)
     - 8 of 8 chains shift, 3,644 to 3,649 flops each; 29,177 of 29,181 scan
       flops on the chains and the four reset synchronizer stages kept off by
       name
     - a partition chain cut after 10 flops: 7 chains pass; a top flop taken
       off chain 5: ``MISS 1 scan flops on no chain``
   * - flat timing (``make flat-timing``)
     - every mode at both corners meets: worst setup +0.077 ns (``func`` and
       ``mbist``, slow), worst hold +0.019 ns (``shift``, fast)
     - 40 delay cells ahead of a partition flop: setup -18.6 ns there
   * - targets (``make targets``)
     - partition utilization 51.4% of its synthesized cells (53.2% placed,
       54.4% routed) and aspect 1.501; channels 40.32 um; three taps a rail on
       each of the north and south edges; no TopMetal2 pair closer than 5 um;
       trunk rule drawn on 1 of 1 partition and 9 of 9 top nets, longest
       narrow piece 2.88 um at a pin; restart latency 4 cycles everywhere
     - a close TopMetal2 strap, a trunk net without its rule and a tap on
       TopMetal1 each fail; a restart one cycle late reads 5 cycles
   * - supply electromigration (``make em``)
     - partition 12.4%, top 22.3% of the DC limit, against 48%
     - the memory test's power ten times over: 124.4%, 15 pieces over
   * - flat supply (``make flat-supply``)
     - drop 0.840% (VDD) and 0.774% (VSS) against 1.6%; current 23.5%
     - one tap a rail: 3.05% and 2.86%, current 58.5%

The supply checks simulate the streaming window of the workload and the memory
test on the final netlists of both levels. The fast corner draws the most: the
workload 135.9 mW (103.0 mA) and the memory test 177.9 mW (134.7 mA). Every
piece is judged at the larger of its two currents. The worst piece at both the
top and the flat run is a channel's 5 um VSS TopMetal1 strap just below the
north ring (16.7 mA against a limit of 75 mA).

.. code-block:: text

   FIGURE flat_func_slow_setup_wns_ns 0.0769
   FIGURE flat_shift_fast_hold_wns_ns 0.0194
   FIGURE em_xcorr_part_worst_pct 12.4
   FIGURE em_xcorr_top_worst_pct 22.3
   FIGURE flat_VDD_drop_pct 0.840
   FIGURE flat_VSS_drop_pct 0.774
   FIGURE em_flat_worst_pct 23.5

Not checked: the shift simulation has no delays, so hold across the lockup
latches rests on the sign-off timing of ``shift`` and on the flat timing above.
The supply checks leave glitch power out, take the LEF's metal resistance at
every corner, and use the simulator's clock, whose half period is rounded to
4.26 ns (about 0.1% less power).
