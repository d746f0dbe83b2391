==========================================
Own checks on the final layouts, first run
==========================================

The project's own checks (``make extra-checks`` and each check's ``-fault``
target) were run on the final layouts of commit ``8d6d4dd``, which the clean
checkout of ``make signoff`` rebuilt to the same DEF files, byte for byte. They
judge what the sign-off command does not measure. Supply electromigration and
the flat supply run are recorded apart.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - planted fault, and what the check printed
   * - four-state reset (``make fourstate``)
     - 0 control outputs unknown after reset
     - ``in_ready`` flop without reset: ``FIGURE fourstate_unknown_outputs 1``
   * - MBIST on the final netlists (``make mbist-netlist``)
     - 18 of 18 macros pass in 5,143 cycles
     - read data bit 5 of an accumulator of ``u_part1`` stuck at 0:
       ``FIGURE mbist_macros_passed 17``
   * - scan shift (``make scan-shift``)
     - 8 of 8 chains shift, 3,644 to 3,649 flops each (908 or 909 in the top
       and 684 or 685 in each partition), 33 lockup latches, the four reset
       synchronizer stages kept off by name
     - one partition chain cut after 10 flops: 7 chains pass; one top flop
       taken off chain 5: ``MISS 1 scan flops on no chain``
   * - flat timing (``make flat-timing``)
     - every mode at both corners meets: worst setup +0.293 ns (``func``,
       slow), worst hold +0.018 ns (``shift``, fast)
     - 40 delay cells ahead of a partition flop: setup -18.6 ns at that flop
   * - targets (``make targets``)
     - partition utilization 51.4% on its synthesized cells (53.2% placed,
       54.4% routed), aspect 1.501; channels 40.32 um; three taps a rail on
       each of the north and south edges; no TopMetal2 pair closer than 5 um;
       trunk rule drawn on 1 of 1 partition and 9 of 9 top nets; restart
       latency 4 cycles in every partition
     - a close TopMetal2 strap, a trunk net without its rule and a tap on
       TopMetal1 each fail; a restart a cycle late gives 5 cycles

The flat timing run reads the SPEF that the flow writes for each corner of the
final databases (``make handoff`` gathers them), and times the top netlist with
the four partition netlists below it:

.. code-block:: text

   FIGURE flat_func_slow_setup_wns_ns 0.2931
   FIGURE flat_func_slow_hold_wns_ns 0.1929
   FIGURE flat_shift_fast_hold_wns_ns 0.0175
   FIGURE flat_mbist_fast_hold_wns_ns 0.0801

The trunk check first failed on the clock-pin net at both levels, which the
router ran along the die edge at single width (110 um in the partition, 76 um
at the top). The clock tree stage now places the root buffer straight inward
of the clock pin, and the longest narrow piece is 2.9 um, at the pin.

Not checked here: the shift simulation has no delays, so hold across the
lockup latches rests on the sign-off timing of the ``shift`` mode and on the
flat timing above.
