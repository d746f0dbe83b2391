===========
Release 1.5
===========

Release 1.5 is commit ``63bcca2``. It holds the five repairs of release 1.4
(``runs/release_1_4.rst``) and mends a sixth fault, found after release 1.4's
run. Both levels were laid out again from the RTL and the whole sign-off ran at
both levels: the partition passed it and the top failed it. No ECO
or metal-only patch was made for any of the six repairs, so no such script
stands outside the build.

Ring guard
==========

A ``TEMPLATE_LEN`` write that puts ``T + 16`` in the past makes the time base
wrap at the next slot with a start 16 slots before that slot, so the wrap's
segment starts before the boundary announced just ahead of it. The ring guard
measured its 504 slots from the segment being correlated alone (else the
queue head). With a sample offered in every cycle the write pointer ran 504
slots past the boundary at slot 384 and over slots 369 to 376, which the
wrap's segment still had to read. The head's 10-bit distance then read
negative, so in the bench the wrap never looked ready and no later
integration was dumped at all.

The descriptor queue now gives each entry's start slot and valid bit, and
``smp_room`` falls when the segment being correlated or any valid entry is
504 slots or more behind the write pointer (``9be0f92``). The design plan's
bound on waiting descriptors now includes the wrap. The model's enumeration
of the time base's rules (``model/descriptor_bound.py``) gives eight within
the 511-slot window and nine at 520 slots, and a model test holds the
queue's depth to it (seen to fail with a depth of seven).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - test
     - before the mend (``1ca267f``)
     - after it (``9be0f92``)
   * - bench run ``ring_wrap`` (two streams, after ``tag`` at both levels)
     - 32 errors: no report word of either stream, 128 magnitude words
       wrong in each, ``in_ready`` held off only 8,868 cycles
     - BENCH PASS, ``in_ready`` held off 18,694 cycles a stream
   * - the other twelve simulations of both configurations
     - pass
     - pass

The model's own queue depth was still four, from before release 1.4, and
moved to eight with the mend. Every committed vector file came out the same.
The run checks a new length of 1. A new length of 2 gives the same starts
and is not among its streams.

Release run
===========

The layout was built from commit ``63bcca2``'s RTL, flow and constraints in
``/work/rel15``, first at a local commit with the same ``rtl/``, ``flow/``,
``constraints/`` and ``tools/`` as ``63bcca2``. That checkout was then moved
to ``63bcca2`` itself, and ``make signoff RECORD=1 THREADS=8
SIGNOFF_CORES=5`` redid only the decoupling stage, whose DEF and routed
databases came out unchanged, before the whole sign-off of each level.
``signoff run --release`` of both levels ran beside it (``-j 4`` each, own
``--out``), with the strict antenna deck, the kit's extra rules and the own
checks and fault targets one by one. So many jobs at once held about 23
cores' load on 15, and that cost the top's release run two checks (below).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - verdict
   * - partition, whole run
     - SIGNOFF PASS, 29 checks
   * - partition, ``signoff run --release``
     - SIGNOFF PASS, 30 checks; mutants 26 of 30 (86.7%) and 16 of 20
   * - top, whole run
     - SIGNOFF FAIL, 28 checks passed (``lvs`` and ``drc`` among them);
       failed: ``gatesim`` (``axi`` at initial state seed 3); open:
       ``mutants`` (25 of 30, the row in ``signoff/pending``)
   * - top, ``signoff run --release``
     - ``gatesim`` fails the same way; ``lvs`` ended in error because the
       partition's own run was not yet signed off when it looked, and
       ``drc`` because its checker was killed by the system while memory was
       short; the rest that had run passed
   * - own checks (``make extra-checks``)
     - PASS: flat setup +0.727 ns and hold +0.056 ns in all four modes; EM
       9.3% (partition), 22.3% (top), 23.5% (flat); March C- on all 18
       macros in 5,144 cycles; 8 of 8 chains shift (3,872 to 3,877 flops);
       restart latency 4 cycles in every partition; utilization 0.5500
       listed
   * - ``make check-views``, ``make check-sdc``, ``make views-partition-arcs``
     - PASS (5 of 5, largest 9.5 ps slow and 4.4 ps fast against 25 ps),
       PASS (no untimed port), exit 0 (largest 7.4 ps)
   * - ``make spef-connected``
     - 0 open nets of 30,994 (partition) and 28,940 (top) at each corner
   * - ``make supply-sram``
     - PASS; flat drop 0.881% and 0.769%, 1.018% with SRAM access energy;
       flat EM 23.5%
   * - ``make antenna-strict``
     - 0 markers on the top's GDS with the partitions merged (1,686 s)
   * - ``make drc-extra-rules``
     - did not finish: the checker was killed (signal 9) after 8,174 s
   * - ``make hold-cells``
     - partition 501 / 525 / 525, top 441 / 455 / 516 (tree, global route,
       final)
   * - ``make check-floorplan``, ``make check-floorplan-top``
     - utilization 0.5502 OPEN (listed up to 0.555), spare reach 111.29 um;
       PASS, spare reach 112.71 um
   * - fault targets run before this record
     - every one failed as it should (``check-floorplan``, spares,
       ``check-sdc``, ``check-sdc-held``, ``check-views``, ``spef-connected``,
       ``integration-figures``, ``spare-islands``, ``antenna-strict``,
       ``mbist-netlist``, ``scan-shift``)

The gate-level failure, from the top's whole run::

  BENCH FAIL: NCO_FREQ after reset: read 115d44a9 at 0040, expected 00000000 (mask ffffffff) (edge 254, 2161.5 ns)
  BENCH FAIL: NCO_FREQ after reset: read 943c18ab at 0050, expected 00000000 (mask ffffffff) (edge 290, 2467.9 ns)
  BENCH FAIL: 4 errors in axi

All four partitions' ``NCO_FREQ`` read their power-up values after the
power-up reset, at the initial state of seed 3 only; all ones and seeds 1 and
2 pass, and the RTL passes with seeds 3 to 7. Release 1.4's top passed the
same run at all four states. ``NCO_FREQ`` sits on a clock gate that opens
only for its write and is cleared by the partition's ``rst_n``, the
synchronized core reset. The bench holds ``rst_n`` low from time zero. Where
the synchronizer's output flop starts at 0 there is no falling edge on the
core reset, and a simulated flop on a shut gate then keeps its power-up value,
while in silicon the low reset level clears it. This reading was not
confirmed by a waveform and no change was made for it.

Figures of sign-off: partition setup +0.988 ns and hold +0.081 ns, power
21.03 mW, drop 0.121%; top setup +0.839 ns and hold +0.082 ns, drop 1.02%
(VDD) and 0.86% (VSS), the top's own cells 10.62 mW in the instance table of
sign-off's power check.

Partition survivors of the draw on this RTL, from the release run: 0
(``uncopied`` stuck at 0 on copy), 2 (``cfg_ack`` never reset), 9 (an
accumulator SRAM's address bit 5 inverted), 13 (the BIST collar's
``compare`` stuck at 0), and in the control draw 91 (``order_ok``'s first
term stuck at 1), 95 (``pass_ready`` stuck at 1 in ``buffer_free``), 96
(``bist_ren_q`` stuck at 0) and 107 (``have_last_iseg``). They pass the bar.
The testbench notes hold a row for each of the eight, written for earlier
draws that made the same change; this record did not read them again
against the release 1.5 RTL.

``make signoff`` ended at 20:22 UTC with exit 2, on the top's verdict.
Not run at this release: ``make handoff`` as one target, the merged DRC, the
kit's extra rules to the end, and the fault targets after
``scan-shift-fault`` in the list (``flat-timing-fault`` was stopped to free
the machine for the CI run).
A CI run of ``63bcca2`` in a clean clone passed 14 of 14 steps in 32 minutes.
