==================================
Release 1.2, first full pass
==================================

This is the first pass of release 1.2 through every level and check, on the
frozen RTL and outlines. It changed the rotation (two cycles a hypothesis,
split by phasor byte), the Doppler unit (one sine table with staging), the
clocking of the top's magnitude path, configuration, register and memory-test
state at both levels, the clock tree (a minimum SRAM clock advance at the fast
corner and partition clocks aimed at the top's registers), the hold repair
(only endpoints that miss its margin), and both outlines. The survey that set
the power work and its targets is ``runs/recovery_survey.rst``.

The RTL was frozen at commit ``8a442e4`` and the outlines at ``d450ac0``. The
flow ran as ``make all THREADS=8`` on the content of commit ``75ff78d``, and
the rest on ``6a6d20d``, which adds only the partition's pending row and list
of survivors: a whole ``signoff run`` of each level with ``--record``
(partition, then top), ``make -k extra-checks``, the flat clock arrivals of
``scripts/integration_figures.tcl`` at the slow and fast corners, and ``make
power-survey`` and ``make hold-survey`` on the result.

A first attempt at the pass, on ``d450ac0``, stopped at the partition's
whole run: gatesim, equiv, rtl, structure, crossings, power, ir and
parasitics failed on one cause, the clock buffers of the SRAMs sharing their
names with their nets, so that the final netlist could not be read::

  ERROR: Cannot add cell `\g_acc[0].u_acc.u_macro_clock_buffer' because a
  signal with the same name was already created

The nets were renamed (``75ff78d``) and both levels were built again from the
clock tree on.

RTL
===

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - cells as synthesis counts them, release 1.1 to 1.2
   * - rotation over two cycles, split by phasor byte, hypotheses 0 to 3
     - ``c3f4926``
     - partition 27,871 to 22,920 (``u_rotate`` 11,830 to 6,986)
   * - clock gates in the magnitude path, peak search, magnitude store and
       report
     - ``ff17c82``
     - top 26,373 to 23,492
   * - clock gates on configuration, register and memory-test state
     - ``a99f6bd``
     - top to 25,557, partition to 27,694
   * - one sine table for the Doppler phasors
     - ``8a442e4``
     - ``u_doppler`` 4,006 to 1,360
   * - all together at the freeze
     - ``8a442e4``
     - partition 22,977 (5,170 registers), top 20,084 (7,283 registers)

The cell figures of single changes come from synthesis of that change alone
on release 1.1. With the locked bench, every run passes at both levels on
the frozen RTL and the dump and report streams are those of the model cases.
The two new assertions were each seen to fire on a copy with a broken
schedule (a write two cycles late, one lookup skipped). The rotation's
arithmetic was compared against release 1.1's unit on 200,000 random and
edge vectors without a mismatch, and its bench also passes at 16 and 24
lanes. Four-state reset passes with no unknown output.

Hold and clock, designed in at the tree
=======================================

The survey found the ECO stage's 1,226 hold cells to come from one endpoint
under its margin and from hold repair padding every endpoint near it. Four
changes answer it (``18e5c2c``, ``f8d4ef2``):

* each SRAM's clock buffer is hung from the tree net that keeps at least
  0.45 ns of advance at the fast corner at the top (0.3 ns in the partition),
  aiming at 1.2 ns at the slow corner;
* each partition's clock pin gets a short chain of buffers, sized step by
  step, until the mean of its registers (the partition's own latency file)
  meets the mean of the top's registers, 0.07 ns late for what routing adds
  to the top's leaves;
* hold repair pads only endpoints that miss its margin;
* the partition writes its register latency with its views.

They were tried on the release 1.1 RTL before the freeze, one run to GDS each
(a build of this checkout, not a release run):

.. list-table::
   :header-rows: 1

   * - trial
     - magnitude SRAM advance, fast, placement
     - ECO cells (hold)
     - hold cells at the top
     - skew of all registers, slow
   * - release 1.1
     - 0.29 ns (routed)
     - 1,244 (1,226)
     - 2,524
     - 0.526 ns
   * - fast minimum with the slow aim at 0.75 ns, partitions hung from tree
       nets
     - 0.35 ns, minimum missed
     - 61 (43)
     - 590
     - 0.411 ns
   * - slow aim 1.2 ns, a chain of buffers on each partition clock
     - 0.47 ns
     - 19 (2)
     - about 570
     - 0.355 ns
   * - chain aimed 0.07 ns late, each step sized
     - 0.47 ns
     - 17 (1)
     - 569
     - 0.304 ns

Hanging the partition pins from distant tree nets missed the target by up to
0.3 ns after routing, because the long wires' estimate strays. The local
chains land within about 0.05 ns.

Outlines
========

``scripts/outline.py`` derived both outlines from the first floorplan of the
frozen netlist (on release 1.1's reports it gives that release's partition
core exactly). The partition's cells take 505,365 um2 with flops as scan
twins, and with the SRAMs' 425,234 um2 at 52% on 1.5:1 the core is 1,092.48 x
1,640.52 um. The strip was tried at global route, each from a copy of the
settings with only ``strip_height`` changed, on a trial netlist of this RTL
(cell area 742,969 um2 against 740,830 at the freeze) and the partition's
views from its first layout on the new outline:

.. list-table::
   :header-rows: 1

   * - strip
     - density
     - overflow at placement
     - overflow after global route (gcell edges)
     - WNS at global route
   * - 540.54 um, channels open
     - 0.300
     - 172
     - 195
     - +1.076 ns
   * - 491.40 um, channels open
     - 0.331
     - 189
     - 380
     - +1.022 ns
   * - 449.82 um, channels open
     - 0.361
     - 374
     - 511
     - +1.092 ns
   * - 540.54 um, channels blocked
     - 0.300
     - 51
     - 104
     - +1.181 ns
   * - 491.40 um, channels blocked
     - 0.331
     - 60
     - 99
     - +1.008 ns
   * - 449.82 um, channels blocked
     - 0.361
     - 632
     - 599
     - +1.034 ns

The congestion map of the first trials had a column of overflow up the
channel between the middle partitions. The placer had put 286 cells there
(349 above the strip in all), mostly of the register file, in a 20 um gap
between two halos. Placement blockages now cover the channels above the
strip. With them 491.40 um overflowed no more than 540.54 um, and at 449.82
um the overflow gathered round the magnitude SRAMs in the middle of the
strip, so the strip is 491.40 um.

Clock arrivals on the new layouts
---------------------------------

Early arrivals in ns on the routed top with the corner parasitics (``make
hold-survey``), against the registers wired to each macro:

.. list-table::
   :header-rows: 1

   * - macro
     - fast: SRAM, registers, advance
     - slow: SRAM, registers, advance
   * - ``u_mag_store.g_sram[0]``, release 1.1
     - 0.767, 1.053, 0.285
     - 1.780, 2.472, 0.692
   * - ``u_mag_store.g_sram[0]``, release 1.2
     - 0.627, 1.130, 0.503
     - 1.395, 2.566, 1.170
   * - ``u_mag_store.g_sram[1]``, release 1.1
     - 0.701, 1.001, 0.300
     - 1.681, 2.395, 0.714
   * - ``u_mag_store.g_sram[1]``, release 1.2
     - 0.639, 1.134, 0.496
     - 1.425, 2.602, 1.177

At the tree (``sram_clock.rpt``, placement estimates) the top's registers
averaged 2.781 ns and the partitions' registers lie 1.762 ns behind their
clock pin, so the chains aimed the pins at 1.089 ns. One buffer each took the
pins from 0.863 to 0.887 ns to 1.040 to 1.083 ns. The ECO stage then found no
hold endpoint under its margin at either level; at the top it added 28
buffers for slew and no hold cell, and in the partition nothing.

Results against release 1.1
===========================

.. image:: release_1_2_top_routed.png
   :width: 480

The routed top of this pass, with the strip 72 um lower than in release 1.1.
``release_1_2_part_routed.png`` shows the partition.

Release 1.1's figures are those of its release run (``runs/release_1_1.rst``),
and its cells and overflow were read from that run's checkout. The skew of all
registers is the spread of their clock arrivals in the flat view of both
levels, without derates, at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2, first pass
   * - cells of the synthesis netlists by sign-off's count, partition and
       top
     - 27,867 and 31,433
     - 22,973 and 25,045
   * - placed cells a partition, fill left out
     - 33,232
     - 28,078 (-15.5%)
   * - placed cells at the top
     - 37,132
     - 29,609
   * - placed cells in all
     - 170,060
     - 141,921
   * - partition: logic, flops, clock gates, buffers, tie and antenna
     - 19,053, 5,477, 74, 8,286, 342
     - 15,523, 5,170, 78, 6,966, 341
   * - top: logic, flops, clock gates, buffers, tie and antenna
     - 14,433, 7,308, 13, 13,696, 1,682
     - 10,061, 7,316, 104, 10,435, 1,693
   * - hold cells, partition and top
     - 540 and 2,524
     - 726 and 1,138
   * - hold cells added by the ECO stage, partition and top
     - 0 and 1,226 (1,244 cells in all)
     - 0 and 0 (28 slew buffers at the top)
   * - partition die
     - 1,148.16 x 1,716.12 um, 1,970,380 um2
     - 1,112.64 x 1,663.20 um, 1,850,543 um2 (-6.1%)
   * - top die
     - 4,834.56 x 2,400.30 um, 11,604,394 um2
     - 4,692.48 x 2,275.56 um, 10,678,020 um2 (-8.0%)
   * - power at the workload, partition
     - 20.92 mW
     - 19.59 mW (-6.4%)
   * - power at the workload, top with partitions
     - 111.03 mW (27.3 mW of the top's own cells)
     - 87.70 mW (-21.0%; 9.3 mW of the top's own cells)
   * - static drop at the top, VDD and VSS
     - 1.081% and 0.959%
     - 0.949% and 0.80%
   * - static drop in the partition
     - 0.039%
     - 0.045%
   * - flat drop, VDD and VSS
     - 0.884% and 0.820%
     - 0.815% and 0.746%
   * - supply current against the DC limit, partition, top, flat
     - 11.6%, 21.0%, 22.0%
     - 9.3%, 21.5%, 22.7%
   * - skew of all registers, slow corner
     - 0.526 ns
     - 0.329 ns
   * - sign-off clock skew and port skew, top
     - 0.223 and 0.129 ns
     - 0.187 and 0.067 ns
   * - magnitude SRAM advance at the fast corner (early arrivals)
     - 0.285 and 0.300 ns
     - 0.503 and 0.496 ns
   * - partition setup, slow: func and mbist / shift / capture
     - +0.934 / +15.735 / +15.735 ns
     - +0.723 / +15.524 / +15.524 ns
   * - partition hold, fast, every mode
     - +0.097 ns
     - +0.083 ns
   * - top setup, slow: func and mbist / shift / capture
     - +1.036 / +13.220 / +11.872 ns
     - +1.347 / +12.823 / +10.798 ns
   * - top hold, fast: func and mbist / shift and capture
     - +0.106 / +0.106 ns
     - +0.093 / +0.085 ns
   * - flat timing, setup slow and hold fast, worst over the modes
     - +0.727 and +0.074 ns
     - +0.518 and +0.0015 ns
   * - overflow after global route, partition and top (gcell edges)
     - 7 and 84
     - 1 and 549
   * - router DRC after the ECO stage, partition and top
     - 0 and 0
     - 0 and 0
   * - mutants by the own bench, partition (all, control) and top
     - 86.7%, 85.0% and 86.7%, 95.0%
     - 83.3%, 80.0% and 90.0%, 95.0%

Verdicts and checks
===================

The partition's whole run ended SIGNOFF OPEN (28 passed, open: mutants) in
22 minutes, and the top's SIGNOFF OPEN (29 passed, open: levels) in 26
minutes, the top's only open item being the partition's verdict. Every
timing, power, drop, DRC, LVS, equivalence, gate-level and coverage check
passed at both levels, in the four modes at every corner. ``make -k
extra-checks`` passed every own check: four-state reset (no unknown output),
memory test on the final netlists (18 of 18 macros in 5,144 cycles), scan
shift (8 of 8 chains, 3,493 to 3,498 flops), flat timing in four modes,
floorplan targets (utilization 0.515, 12 of 12 top trunk nets doubled),
supply electromigration and the flat supply run.

What failed or is open, with its cause
======================================

* Partition mutants, 25 of 30 in the ``all`` draw against 85%. The draw on the
  new RTL took two mutants that the own bench cannot show, the collar's
  ``compare`` stuck at 0 (a memory fault is needed) and the correlator's
  ``segment_busy``, and the three survivors of release 1.1's draw that were
  drawn again. ``tb/README.rst`` lists them and ``signoff/pending`` keeps the
  bar open.
* Skew of all registers 0.329 ns against the target of 0.25 ns. The top's own
  registers spread 0.257 ns (2.629 to 2.886 ns) and each partition's 0.24 ns;
  the partition means (2.655 to 2.717 ns) sit 0.03 to 0.09 ns under the top's
  (2.746 ns). The chains set the partitions' mean, so what is left is the
  spread of the two trees themselves.
* Flat hold in ``shift`` and ``capture`` at the fast corner is +0.0015 ns, from
  ``s_axi_araddr[5]`` into ``u_control.u_axi_slave.req_addr[3]``. The
  register is now behind the new address gate under the gate of the divided
  clock, so it is clocked 0.2 ns after the partition register that the port
  budget refers to. It passes, but with no margin.
* The top's global route ended with 549 overflowed gcell edges, against 73
  at placement and 99 in the strip trial. The clock tree stage added 1,010 hold
  cells (444 on the release 1.1 RTL), most on scan inputs of the report unit,
  the peak search and the magnitude units, whose registers the new gates
  clock at different times, and they crowd the row under the partitions'
  pins. Detailed routing ended clean at both levels.
* Partition setup fell from +0.934 to +0.723 ns. The worst path now runs
  from the ``dmp_ready`` port, with its budget of half the period, into the
  new dump buffer's fill count (``u_rotate.fill[3]``). It meets the closure
  margin of +0.17 ns.
* The partition's power fell by 6.4%, not the 13% that the survey's fixes
  gave for it: the correlator's ``last_iseg`` and template host registers,
  the port copies of the samples and the sample-rate registers were not
  gated. The top's own cells fell from 27.3 to 9.3 mW.

Whole runs again with the fault bench
=====================================

After the pass the partition's configuration took the top's fault bench as an
extra bench (``d848a22``), and its pending row was removed. Both whole runs
were repeated on the same layouts with ``--record``: the partition gave
SIGNOFF PASS (29 passed) in 20 minutes and the top SIGNOFF PASS (30 passed)
in 20 minutes. Only the mutant figures moved: the partition's whole run now
catches 26 of 30 and 17 of 20, and 83.3% and 80.0% by the own bench alone,
so at a release the partition's ``all`` draw is still under its bar of 85%.
Every other figure in the table above is unchanged.

Not run in this pass: ``signoff run --release``, ``make handoff``, the
stricter antenna deck and the kit's extra DRC rules.
