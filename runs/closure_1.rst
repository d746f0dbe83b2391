=====================================
Closure with margin from a frozen die
=====================================

The fifth whole runs (``be9f5b7``) passed sign-off with thin margins: top setup
+0.068 ns on the AXI ready outputs, flat hold +0.019 ns in ``shift``, and a top
mutant score that only the fault bench lifted over the release bar. This
record gives each change made since, its cause, and its figures before and
after. The figures after are those of the release run
(``runs/release_1_0.rst``), unless a row names another run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``be9f5b7`` (runs 5)
     - release run
   * - top setup slack, slow corner
     - +0.068 ns (``s_axi_awready``)
     - +0.675 ns (register read mux in ``u_regs``)
   * - top hold slack, fast corner
     - +0.050 ns (``shift``)
     - +0.083 ns (``func``, an SRAM test address)
   * - flat setup and hold across both levels
     - +0.077 ns and +0.019 ns
     - +0.884 ns and +0.078 ns
   * - partition setup and hold
     - +0.934 ns and +0.097 ns
     - +0.934 ns and +0.097 ns (layout unchanged)
   * - top mutants by the design's own bench
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%), release run
   * - top static drop, VDD and VSS (limit 1.1%)
     - 1.05% and 0.96%
     - 1.08% and 0.96%
   * - die area, partition and top
     - 1,970,380 and 11,604,394 um2
     - the same, from the frozen outline

Frozen outline
==============

The die of each level was recomputed from each synthesis, and the top's had
moved between 4,772 and 4,870 um wide over the runs. The specification's
limits now carry the outline at RTL freeze as a die-area goal (at most
1,971,000 um2 for the partition and 11,605,000 um2 for the top), and the
floorplan scripts take the partition's core (1,128.00 x 1,693.44 um) and the
top's strip height (563.22 um) from the settings. The plan keeps the
derivation. A floorplan run on the current netlists gave the same die as
before: partition 1,148.16 x 1,716.12 um at 51.94% utilization of its
synthesized cells and macros, top 4,834.56 x 2,400.30 um with the strip at
29.94%.

AXI ready outputs
=================

In top run 5 the worst setup path ran from the core reset's warning flop on
``clk`` through the ready gating to ``s_axi_awready``: one ``clk`` cycle into
the 6.8 ns output budget on ``axi_clk_out``. The readies now come straight
from the slave's flops on ``axi_clk``, raised only at an edge at which the
core's warning is high, and each reset synchronizer gained a flop so that the
warning leads the reset by one ``axi_clk`` cycle (``c395d76``). A transfer is
therefore taken no later than the edge at which the core enters reset, where
it is answered with SLVERR, as before. The plan, the interface document and
review rows R2 and S2 follow, with four cycles from a reset input to its
domain.

``reset_core``, ``reset_axi``, ``reset_both`` and ``reset_sweep`` pass on the
new RTL. With the warning only one cycle ahead, ``reset_sweep`` fails with "AXI
ready high while the core is in reset", so the bench sees the hazard. The
worst setup path of the top is now a reset recovery path inside the top, and
the shift-mode false path from ``rst_n`` to the readies matched no path any
more (the top's sixth whole run failed its exceptions check on it), so it was
removed (``9358e0e``).

Release bars
============

A release counts only the design's own bench, which caught 25 of the top's 30
mutants (``runs/release_bars_1.rst``). The mark runs of the fault bench became
one run of the own bench (``mark_reset``), and ``reset_core`` gained a step
that marks in a part-filled slot without a transfer and then idles, which
catches the ring-guard mutant: 26 of 30 by the own bench alone. The
memory-fault run stays in the fault bench, because sign-off's design check
refuses the bind statements on the macro models in the own bench. The
magnitude unit's ``guard[1]`` survivor was analysed: no dump word can reach
the unit 16 to 31 cycles after a realignment, the only window in which the
stuck bit changes anything (``tb/README.rst``).

Post-route ECO stage
====================

``flow/eco.tcl`` runs between routing and the final views on each level (make
targets ``eco-part`` and ``eco-top``), with a setup margin of +0.17 ns and a
hold margin of 0.05 ns above the constraints' uncertainty, in every mode at
the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - layout
     - what the stage did
   * - top of ``be9f5b7``, trial on a copy
     - one round: 330 cells added, 162 resized, 964 nets routed again, no
       router violation; hold in ``shift`` at the fast corner +0.066 to
       +0.085 ns; setup stayed at +0.077 ns on ``s_axi_awready``, which no
       repair could reach
   * - partition with a hold margin of 0.12 ns, trial on a copy
     - 1,162 hold buffers, fast hold +0.129 ns, no router violation, 15 s
   * - partition and top of the release run
     - nothing: every mode met both margins on the routed database, which
       ``6_3_eco.rpt`` of each level says

The flat hold of +0.019 ns in ``shift`` was on ``req_addr[2]`` of the AXI
slave. On the new layout the flat worst hold is +0.078 ns, so the
stage had nothing to do there either.

Supply taps
===========

The integration notes' generator found that no chip strap on TopMetal2 could
reach a VSS tap: the taps were squares on the ring, and VDD's ring lies
outside VSS's on the same layer. Each tap is now a 10 um stub from its ring
to the die edge. The VDD ring is cut where a VSS stub passes and bridged under
it on TopMetal1, and each VSS tap stands 40 um east of its VDD tap, moved
until the bridge keeps 5 um from the vias of the TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - run
   * - square taps on the ring
     - 1.05%
     - 0.96%
     - top run 5
   * - stubs, VDD ring cut and not bridged
     - 1.31% (fails 1.1%)
     - 0.95%
     - ``ir`` alone, scratch build
   * - stubs and bridges as wide as the ring
     - 1.08%
     - 0.96%
     - ``ir`` alone, then the release run

A bridge twice the ring's width gave the same drop but put its centre line off
the ring's, and the own supply checks then found no via for 24 pieces of the
solver's grid, so the bridges stay as wide as the ring.

Portability
===========

The equivalence step is named by the neutral make variable ``EQUIV``, bound in
the tool include. Three layout scripts used commands that OpenROAD lacks
(``set_extraction_rules_file``, ``repair_routed_timing``) and three used
options of the router's own (``extract_parasitics -for_timing``,
``clock_tree_synthesis -max_skew``, the layer bounds of ``detailed_route``).
These now come from hook files in ``tools/``, which the stages source where
the tool include binds them. With the hooks bound, the partition's layout came
out the same byte for byte.

Scan check
==========

The own scan check of the sixth runs' layouts failed on the AXI reset
synchronizer's first stage, kept off the chains by name: timing repair had put
a buffer ahead of its data input, and the scan input stayed on the net before
the buffer. The check now compares the nets ahead of any buffers. A copy of
that netlist with the scan input moved to another net still fails.

Not done
========

The supply drop of the top keeps a thin margin (1.08% of 1.1%), for the reason
given in the fifth run: sign-off feeds each partition's current at its centre.
The flat run, which spreads it, reads 0.87% and 0.81%.
