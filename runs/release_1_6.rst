===========
Release 1.6
===========

Release 1.6 is commit ``8593da7``. It holds the RTL, constraints and flow of
release 1.5 (``runs/release_1_5.rst``) and changes the testbench's power-up
reset, which the top's gate-level simulation failed at release 1.5. Both
levels were built again from the RTL and the whole sign-off ran at both
levels: the partition passed it and the top ended OPEN on its mutants, the
row of ``signoff/pending`` that has stood since release 1.2. No ECO or
metal-only patch was made, so no such script stands outside the build.

Power-up reset in the bench
===========================

At release 1.5 the top's gate-level ``axi`` run failed from the initial state
of seed 3, in the whole run and at ``--release``. All four partitions'
``NCO_FREQ`` read their power-up values after the power-up reset. The core
reset synchronizer takes both edges through four flops that have no reset of
their own. The bench held both resets low from time zero, so where the last
flop started at 0 the synchronized reset never fell. A simulated flop with an
asynchronous reset takes it when the reset falls or at a clock edge while it
is low, and ``NCO_FREQ`` sits behind a clock gate that opens only for its
write, so it kept its random value. In silicon the low level clears it.

The bench's power-up now asserts both resets from time zero for 8 rising
edges as before, raises them for 6 edges, which fills the synchronizers with
ones, and asserts them again for exactly 8 edges, released at a random point
(``8593da7``). A first attempt raised the resets for 6 edges before a single
reset instead. It passed the gate-level runs, but the simulator's RTL run of
the workload then failed the design's own assertions in the first cycles,
where the design ran from its power-up state with its reset inputs high, so
that form was not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - before (release 1.5's bench)
     - after (``8593da7``)
   * - top netlist of release 1.5, gate level, ``axi`` from seed 3
     - 4 errors, ``NCO_FREQ`` read ``115d44a9``, ``943c18ab``,
       ``fe542461`` and ``9325e7f2``
     - BENCH PASS
   * - sign-off's ``gatesim`` of the top, whole run
     - FAIL, 23 of 24 items
     - PASS, 24 of 24 items (all 12 runs on both netlists from seeds 1 to 3
       and all ones)

The bench's change reaches the layout through the workload activity that
weighs the decoupling stage. The activity window moved by 14 cycles. The
partition's decoupling database came out the same, so nothing after it was
redone. The top's changed, and the top was placed and routed again from that
stage in 94 s. Its cell counts, hold cells, slacks and routed picture came
out as in release 1.5, the picture byte for byte.

Release run
===========

The run used a clone of ``8593da7`` in ``/work/rel16`` with a copy of
release 1.5's build. ``make final-part final-top THREADS=8`` redid the
activity and the top's layout from the decoupling stage. Then ``make signoff
RECORD=1 THREADS=8 SIGNOFF_CORES=6`` ran the whole sign-off of each level and
the own checks, with the partition's ``signoff run --release`` beside it
(``-j 4``). The top's ``--release`` run (``-j 4``) started once the
partition's whole run had passed. The own check targets and the fault
targets ran one by one beside them, with at most 4 threads each.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - verdict
   * - partition, whole run (22:15 to 22:56 UTC)
     - SIGNOFF PASS, 29 checks; mutants 27 of 30 and 17 of 20 with the fault
       bench
   * - partition, ``signoff run --release`` (22:15 to 23:03)
     - SIGNOFF PASS, 30 checks; mutants 26 of 30 (86.7%) and 16 of 20
   * - top, whole run (22:56 to 23:44)
     - SIGNOFF OPEN, 29 checks passed, ``gatesim`` among them (24 of 24);
       open: ``mutants``, 25 of 30 and 19 of 20 (the row in
       ``signoff/pending``)
   * - top, ``signoff run --release`` (22:56 to 00:06)
     - SIGNOFF FAIL, 30 checks passed; failed: ``mutants``, 25 of 30, since a
       release takes no pending row
   * - own checks (``make extra-checks``)
     - PASS: flat setup +0.727 ns and hold +0.056 ns in all four modes; EM
       9.3% (partition), 22.3% (top), 23.5% (flat); March C- on all 18 macros
       in 5,144 cycles; 8 of 8 chains shift (3,872 to 3,877 flops); restart
       latency 4 cycles in every partition; utilization 0.5500 listed
   * - ``make check-views``, ``make check-sdc``, ``make views-partition-arcs``
     - PASS (largest 9.5 ps slow and 4.4 ps fast against 25 ps), PASS (no
       untimed port), exit 0 (largest 7.4 ps)
   * - ``make spef-connected``
     - 0 open nets of 30,994 (partition) and 28,940 (top) at each corner
   * - ``make supply-sram``
     - PASS; flat drop 0.881% and 0.769%, 1.018% and 0.888% with SRAM access
       energy; EM 24.2% (top) and 25.5% (flat) with it
   * - ``make hold-cells``
     - partition 501 / 525 / 525, top 441 / 455 / 516 (tree, global route,
       final)
   * - ``make check-floorplan``, ``make check-floorplan-top``
     - utilization 0.5502 OPEN (listed up to 0.555), spare reach 111.29 um;
       PASS, spare reach 112.71 um
   * - fault targets
     - every one failed as it should: ``flat-timing``, ``restart-latency``,
       ``targets``, ``fourstate``, ``em``, ``flat-supply``, ``supply-sram``,
       ``check-floorplan``, spares, ``check-sdc``, ``check-sdc-held``,
       ``check-views``, ``spef-connected``, ``integration-figures``,
       ``spare-islands``, ``antenna-strict``, ``mbist-netlist`` and
       ``scan-shift``
   * - ``make handoff THREADS=4`` (00:19 to 00:27)
     - exit 0: every view of both levels in ``build/handoff``, with the view
       and constraint checks passed
   * - ``make antenna-strict THREADS=2`` (00:19 to 00:53)
     - 0 markers on the top's GDS with the partitions merged (2,015 s)
   * - ``make drc-extra-rules THREADS=4`` (00:19 to 01:24)
     - PASS, 3 of 3 items in 3,887 s, with the partitions as signed-off black
       boxes
   * - ``make integration-figures``
     - wrote ``doc/integration_figures.rst`` from the whole runs; its figures
       are those of release 1.5, with the top's verdict now OPEN

Figures of sign-off: partition setup +0.988 ns and hold +0.081 ns, power
21.03 mW, drop 0.121%; top setup +0.839 ns and hold +0.082 ns, power about
94.75 mW with the partitions, drop 1.02% (VDD). The placed cells are 31,176 a
partition and 30,752 at the top, with 20,403 and 9,921 decoupling cells.

The top's survivors are those of release 1.5: ``tpl_req``, ``advance_delayed``,
``mark`` and ``smp_valid`` never reset and ``core_warn_n`` stuck at 1, and
``guard[1]`` in the control draw. The testbench notes argue each of them
equivalent at the ports under every reset of the specification's form, so no
bench run that keeps to the specification can catch one, and the top stays
one mutant short of the bar. The partition's survivors are the eight of
release 1.5. The testbench notes hold a row for each. The RTL changes since
those rows were written (the ring guard and the queue's depth in the
correlator, the decimator, the registers and the magnitude memory) were read
against them: none touches the logic that the rows rely on, and the order
check's proof that no descriptor is dropped now rests on the eight-entry
queue.

The bench's runs took 57 s together in each level's whole run and 66 s in
the partition's release run, over the 40 s that sign-off advises for gatesim
and mutants. Sign-off notes it and fails nothing.

Not run at this release: the merged DRC (``make drc-merged``, about 75
minutes with the machine to itself), so its ``tool:`` row of release 1.3.1
stands unchanged and is not checked against this layout. It was started once
and stopped at once.

A CI run of ``393bdcd``, a commit of this record, in a clean clone passed 14
of 14 steps in 12 minutes.
