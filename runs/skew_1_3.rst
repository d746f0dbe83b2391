==========================================
Skew and partition hold cells, 1.3
==========================================

Release 1.3 (commit ``12608e2``) missed two closure targets that the clock
trees set: the skew of all registers at the slow corner, flat, was 0.447 ns
against no worse than release 1.2.1's 0.312 ns (and the target of 0.25 ns),
and the partition held 563 hold cells against at most 540. This run finds
the cause in the partition's tree and in the chains that delay the
partitions' clock pins at the top, and changes two settings. It also costs
power, given below.

Every figure here comes from ``make all`` in a working build (both levels,
about two minutes), ``make flat-timing``, ``scripts/hold_cells.tcl`` on each
level's databases, one session of the flat view of ``scripts/integration_figures.tcl``
(slow corner, ``func``) and ``signoff run --only power``, unless a row says
otherwise. The clock arrivals inside the partition come from a timing session
of the routed partition with its own constraints at the slow corner, derates
included, so they are wider than the nominal flat figures. Release 1.2.1 was
rebuilt from its commit (``310a9b8``) for the comparison; it gave its
recorded 528 hold cells again.

Cause
=====

Partition tree
--------------

The partition's tree builder reports nearly the same skew by its own
estimate in both releases (112.7 ps in release 1.2.1, 104.8 ps in
release 1.3), but the tree of release 1.3 is two levels deeper (path depth 8
to 10 against 7 to 8), has 59 more buffers (1,146 against 1,087) for the 126
spare flops among its 5,418 sinks, and the timer's spread of the registers at
the tree stage grew from 0.300 to 0.420 ns. Routed, the late edges of the
registers lie 0.268 ns apart against 0.157 ns. The spread is by region, not
at random: the registers of the rotate-and-accumulate band's entries sit at
levels 9 and 10 and come about 0.15 ns after the descriptor queue's at level
9, where release 1.2.1 clocked them at levels 8 and 7, about 0.04 ns apart.

* With the spare flops' clock pins taken off the tree while it is built (a
  diagnostic only, the flops left unclocked), the tree had 990 buffers and
  path depth 8 to 9, and its spread at the tree stage was 0.371 ns: the
  spare flops account for part of the growth, the rest comes with the
  placement around the fixed islands.
* The tree's slew aim at the registers is the libraries' own pace, 103.6 ps.
  The deeper the tree, the more the timer's delays of its slow edges depart
  from the builder's estimate.

Hold cells in the partition follow from the same tree: 86 of the 563 pad
``u_correlator.pass_phasor``, whose registers the release 1.3 tree clocked
about 22 ps after ``dop_phasor_q`` at the fast corner.

Partition clock pins at the top
-------------------------------

Flat, the partitions' registers must also line up with the top's. A chain of
up to eight buffers beside each partition's clock pin aims the partition's
registers at the mean of the top's own, plus ``part_clock_bias`` (0.07 ns),
which release 1.2 set for what routing added to the top's leaves. With the
partition's new tree (below), that bias left the partitions' registers late:
their means 0.02 to 0.15 ns after the top's (top 2.638 ns; partitions 2.676,
2.658, 2.693 and 2.784 ns), and a flat skew of 0.398 ns.

The routed pins differ from the tree stage's estimate by partition: the
chain inputs of ``u_part2`` and ``u_part3`` hang from a 1,055 um branch of the
2,390 um root net, and their routed arrivals came 0.05 ns later against the
other two than the estimate said. A global route at the tree stage measured
offsets of at most 0.017 ns, so the difference arises in detailed routing
and extraction, not in the routes' lengths.

Fix
===

Two settings:

* ``cts_sink_slew`` 0.09 ns in the partition (``flow/xcorr_part.tcl``): the
  tree's leaves aim at 80 ps at the registers in place of the libraries'
  pace. The tree builder takes it as its limit on register slew, through the
  router options hook (``tools/``). The top keeps the libraries' pace.
* ``part_clock_bias`` 0 at the top (``flow/xcorr_top.tcl``): the chains aim
  the partitions' registers at the top's mean itself.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1 (rebuilt)
     - release 1.3 (``12608e2``; its partition is also that of ``1cf0a6a``)
     - with both settings
   * - partition tree: buffers, path depth
     - 1,087, 7 to 8
     - 1,146, 8 to 10
     - 1,154, 7 to 9
   * - partition registers, late edges, routed (own session)
     - 1.700 to 1.857 ns
     - 1.754 to 2.022 ns
     - 1.630 to 1.793 ns
   * - hold cells in the partition (tree stage, final)
     - 459, 528
     - 536, 563
     - 499, 512
   * - hold cells at the top (tree stage, final)
     -
     - 398, 507 (release 1.3)
     - 368, 454
   * - cells added by the top's ECO stage
     -
     - 79 (the top of ``1cf0a6a``)
     - 84
   * - skew of all registers, flat, slow corner
     - 0.312 ns (its release record)
     - 0.447 ns (release 1.3)
     - 0.275 ns
   * - partitions' mean register arrival against the top's, flat
     -
     - -0.098 to -0.018 ns (release 1.3)
     - -0.011 to +0.020 ns
   * - flat hold, fast corner, four modes
     -
     - +0.063 ns (the top of ``1cf0a6a``, ``runs/flat_hold_1.rst``)
     - +0.054 ns (``capture``), +0.059 ns (others)
   * - flat setup, slow corner
     -
     - +0.628 ns (the top of ``1cf0a6a``)
     - +0.567 ns
   * - partition setup and hold (the router's final report, slow / fast)
     -
     - +0.719 / +0.045 ns
     - +0.567 / +0.072 ns
   * - partition power at the workload (sign-off ``power``)
     - 18.89 mW (its release record)
     - 19.887 mW
     - 20.452 mW
   * - of it, the partition's clock network (``clock_power_mw``)
     -
     - 3.752 mW
     - 4.269 mW
   * - top power at the workload with partitions (the top's own run with
       ``--only power``, 10.222 mW, plus four partitions)
     - 84.74 mW (its release record)
     - 89.726 mW
     - 92.03 mW

The sharper leaves cost 0.52 mW of clock power a partition (``make
power-survey``: the shared tree 1.268 to 1.545 mW, the tree to the spare and
other ungated flops 0.286 to 0.409 mW), which widens the power miss from
5.3% to 8.3% of release 1.2.1's at the partition and from 5.9% to 8.6% at
the top. The two misses of hold cells and skew close,
and the power target of at most 2% was missed before.

Trials not taken
================

Each at the tree stage or through a whole build; none is in the flow.

.. list-table::
   :header-rows: 1

   * - trial
     - reason tried
     - result
   * - the router's own command to even out a standing tree, after the tree
     - a tree evened out by the timer's delays
     - its round was undone (skew 187 ps against 166 ps by its own measure)
   * - leaf clusters of at most 60 um
     - shorter leaf nets, less load difference
     - spread at the tree stage 0.349 ns, deeper tree; with the 0.09 ns slew
       0.363 ns
   * - leaf slew 0.08 ns in the partition
     - as the setting taken, sharper
     - tree stage 0.299 ns, routed late edges 0.200 ns apart, but 656 hold
       cells (66 on ``pass_phasor`` again)
   * - leaf slew 0.10 ns in the partition
     - as the setting taken, softer
     - tree stage 0.379 ns
   * - leaf slew 0.09 ns at the top too
     - the same cause at the top
     - ``u_part2``'s pin came in after the target before any chain buffer, so
       its chain stayed empty: flat skew 0.481 ns
   * - tree buffers at most 500 um apart at the top
     - the long root net and branch to ``u_part2`` and ``u_part3``
     - the four pins routed within 0.022 ns, but the top's tree grew to 20
       levels and its own registers spread to 0.440 ns, with 489 hold cells
       at the tree stage (limit 450)
   * - chains aimed with offsets from a global route at the tree stage
     - the routed pins' differences
     - offsets of at most 0.017 ns; flat skew 0.330 ns with the old bias
   * - spare flops hung from the tree by island after it is built, one
       buffer an island from the best of the eight nearest ungated tree nets
     - the spare flops' share of the deeper tree
     - 1,119 tree buffers, but the islands' buffers came in from 0.967 to
       2.186 ns against the registers' 1.531 ns, far from any net of the
       right arrival, and 611 hold cells at the tree stage

The leaf slew's effect is not monotonic in these trials (0.08 and 0.09 ns
narrow the spread, 0.10 ns less so, and 0.08 ns takes 144 more hold cells),
so the setting is one of two trials that met both targets, not the best of a
sweep. The release run of release 1.3.1 (``runs/release_1_3_1.rst``) rebuilt
the same layouts from a clean checkout and gave the same hold cells, flat
timing and power; its integration figures, made with OpenROAD's timer where
this run used the router's own, give a skew of all registers of 0.279 ns.
