=============
Design review
=============

The plan was reviewed before design work began, against the requirements alone,
by reviewers who had no part in it. Each finding gives a concrete failing case.
A second review of the plan added the cases S1 to S6, and the review of
release 1.2's area and power recovery, before its design work, the cases R11
to R15. R16 was found in release 1.2's mutant analysis, and the review of
release 1.2.1's plan added R17 and R18, and that of release 1.3's plan R19 to
R21. The table keeps each
finding that held, the change that answers it, and the test or run that covers
it. Test names are runs of the top-level testbench (``+test=NAME``) or project
scripts; a row whose covering check is incomplete says so and stands in the
pending list.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - No port carried ``axi_clk``. An AXI master on its own divide-by-two of
       ``clk`` is in the opposite phase after about half of all resets, leaving
       1.2 ns for the inputs.
     - high
     - ``axi_clk`` is forwarded as ``axi_clk_out`` and the AXI budgets are taken
       at that pin. The divider is set only while both resets are asserted.
     - bench runs ``reset_core``, ``reset_axi`` and ``reset_both`` (phase of
       ``axi_clk_out``); SDC checked by the early sign-off run
   * - R2
     - ``rst_n`` alone in mid-access loses a write that the slave handed to the
       core, and the slave hangs until ``s_axi_aresetn``.
     - high
     - While the core is in reset the slave accepts nothing and answers an
       accepted access with SLVERR. The ready outputs come from flops on
       ``axi_clk`` and rise only while the core's warning, one ``axi_clk``
       cycle ahead of its reset, is high. A reset of one domain alone never
       touches ``axi_clk``.
     - bench runs ``reset_core``, ``reset_axi``, ``reset_both``,
       ``reset_sweep``
   * - R3
     - Integrations counted from the last mark never end with 64-segment
       templates and one-second integrations.
     - high
     - Integrations are counted in segments by the time base, independent of
       marks.
     - bench run ``longint``
   * - R4
     - Mark intervals of 65,535 or 65,537 samples slip the segment count, and a
       mark in mid-segment splits a segment.
     - high
     - Numbering is in slots, a mark within 16 slots only re-aligns, and each
       segment is announced by a tagged descriptor with its start slot.
     - bench run ``marks``
   * - R5
     - The first integration after a reset dumps power-up contents, after a
       memory test zeros, and a configuration change gives a mixed result.
     - medium
     - An integration that a reset, realignment, memory test or configuration
       write touched is neither dumped nor reported.
     - bench runs ``reset_core`` (first result after reset), ``axi``
       (configuration write in mid-integration)
   * - R6
     - Full-scale input overflows the mixer, the lane sums, the accumulator and
       the magnitude word.
     - medium
     - Widths derived in the plan: 17-bit mixer output, saturated decimator,
       shift of 7 before the 32-bit add, 30-bit saturated magnitude, 38-bit
       noise floor.
     - bench run ``tag`` (full scale) against the reference model; model unit
       tests
   * - R7
     - SRAM input hold of about 1.0 ns at the slow corner fails on 424 macro
       inputs a partition with a balanced tree.
     - medium
     - The tree clocks every macro about 0.75 ns ahead of its flops.
     - the clock-tree stage's SRAM advance report (0.75 to 0.87 ns at the slow
       corner) and the partition's whole sign-off, hold +0.090 ns
   * - R8
     - Straps sized for the workload's current run near 180% of the DC limit
       during the memory test.
     - medium
     - Peak current is the larger of the workload and the memory test.
     - ``make em``, which solves each level's grid with the activity of the
       workload and of the memory test on the final netlists at the fast
       corner, and judges every piece at the larger current
   * - R9
     - The magnitude SRAMs' Metal4 supply pins were left unconnected at the
       top.
     - medium
     - A macro grid of their own, with ``VDDARRAY!`` joined to VDD.
     - top-level power grid stage and the early sign-off run (supply checks)
   * - R10
     - The die estimate left no room for partition margins, pins or trunks.
     - medium
     - Partition outline is its core plus 10 um; the die adds 30 um a side.
     - floorplan check script on the placed top
   * - S1
     - A restart that waits for the next slot boundary varies its latency by up
       to 29 cycles, about 75 m of ranging.
     - high
     - A mark opens a new slot at the marked sample; the decimator's outputs
       around the shortened slot are specified, and the restart latency is
       fixed at four cycles to the partition.
     - restart-latency assertion in the top; bench run ``marks`` with marks off
       the slot grid
   * - S2
     - An asynchronous clear of one domain lets the other capture a half-cleared
       request.
     - high
     - Both edges of each reset pass through flops on ``clk``; the other domain
       ignores the bridge from two cycles before the clear.
     - bench runs ``reset_core``, ``reset_axi``, ``reset_both`` (reset in each
       cycle of a transfer)
   * - S3
     - The dump flag is fixed before the previous integration has finished, so
       a configuration write in that window is reported as valid.
     - high
     - Validity is kept per carrier until the first word of the dump; the
       magnitude unit discards a dump that became invalid.
     - bench run ``axi`` (write between the announcement and the dump)
   * - S4
     - A late mark arrives after the wrapped segment has been announced, so 120
       samples count twice.
     - high
     - The announcement at the expected start is held until the mark arrives or
       16 slots pass; the descriptor carries its start slot.
     - bench run ``marks`` (late by one and by eight slots)
   * - S5
     - A realignment during a dump leaves the magnitude unit part-way through
       its lags, and later lags are misnumbered.
     - medium
     - ``dmp_first`` marks the first word; a cut dump is discarded and never
       searched.
     - bench run ``marks`` (mark outside the window during a dump)
   * - S6
     - Current along the partitions' TopMetal1 straps is missing from both
       levels' supply analysis.
     - medium
     - A flat drop and electromigration run of the whole grid from the six taps
       per rail, with the four partitions' grids and currents, held to 1.6% and
       48%.
     - ``make flat-supply``, which replaces each partition instance by the
       partition's own cells and grid and solves the whole grid from the six
       taps a rail
   * - R11
     - A die 5% smaller did not follow from the plan's figures: with 5% less
       partition area and the strip of release 1.1 the die is about 4.1%
       smaller, and 3.5% with the strip sized again.
     - medium
     - Both outlines come from the first synthesis of the new RTL by the
       rules of the Floorplan section, and the strip keeps at least the cell
       density of release 1.1, lowered where global route allows. The die
       target is "smaller, by the rule".
     - ``scripts/outline.py`` on the first floorplan of the new netlist and
       the strip trials at global route (``runs/release_1_2_pass_1.rst``);
       sign-off ``goals`` on ``die_area_um2`` in the release run
       (``runs/release_1_2.rst``)
   * - R12
     - The 1,244 hold cells of release 1.1 came from the ECO stage padding
       every endpoint under its margin at the fast corner, led by a magnitude
       SRAM address at +0.044 ns, and a tree with less skew leaves that path
       as it is.
     - medium
     - The magnitude SRAMs' clock advance keeps a minimum at the fast corner
       when the tree is built, each partition's clock pin is delayed until its
       registers' mean meets the top's, and hold repair pads only the
       endpoints that miss its margin. At most 100 ECO hold cells a level, and
       the skew of all registers of both levels at the slow corner at most
       0.25 ns.
     - ``sram_clock.rpt`` and ``6_3_eco.rpt`` of each level, ``make
       hold-cells`` and the flat view's clock arrivals in
       ``runs/closure_1_2.rst``, and the release run
       (``runs/release_1_2.rst``); the skew of 0.25 ns is not met and stands in
       ``signoff/pending``
   * - R13
     - Neither change saves switching power: one table stepping through four
       phases every cycle switches about 3,760 times a segment, and a split by
       real and imaginary part swaps the multipliers' 23-bit sum operand every
       cycle.
     - medium
     - The sine table is read only in the four cycles after an announcement
       and its index is held otherwise. The rotation is split by phasor byte,
       so that each multiplier keeps its sum operand for the lag. A survey of
       power by unit sets the power fixes and targets.
     - ``runs/recovery_survey.rst``; sign-off ``power`` and ``ir`` of the
       release run against release 1.1 (``runs/release_1_2.rst``), and ``make
       supply-sram`` with one SRAM access energy an access
       (``runs/sram_power_1.rst``)
   * - R14
     - The locked testbench takes no new test, so a new mutant survivor in the
       new logic cannot be answered, and the partition's control draw stood at
       17 of 20 against a bar of 17.
     - medium
     - The new logic loads in fixed cycles with no repeated refresh, so that a
       fault in it shows at the ports in the existing cases. A survivor that
       the bench cannot reach is listed with its reason, and a release bar
       that it breaks stays open.
     - sign-off ``mutants`` of the whole runs and of ``signoff run
       --release`` in ``runs/release_1_2.rst``; every survivor analysed in
       ``tb/README.rst``; the bar of 26 of 30 by the own bench is met at the
       partition (26 of 30) and not at the top (25 of 30)
   * - R15
     - A wrap at T + 16 followed by a mark at T + 112 gives announcements 96
       slots apart, not 112, and the order 0, 2, 1, 3 at two cycles a
       hypothesis reads and writes ``acc0`` in one cycle.
     - low
     - The specification states 96 slots. The hypotheses go in the order 0 to
       3 with each write four to six cycles after its read, and an RTL
       assertion fails where an accumulator macro is read and written in one
       cycle.
     - the RTL assertions of the rotate-and-accumulate and Doppler units in
       every bench run of the release run (``runs/release_1_2.rst``)
   * - R16
     - Found in release 1.2's mutant analysis, after the review: a write that
       lowers ``TEMPLATE_LEN`` between a segment boundary and a marked sample
       in the new window gives two announcements in consecutive cycles, so the
       96-slot spacing of R15 does not hold there. The Doppler schedules of the
       two announcements overlap, and where the boundary is the last segment
       of its integration (``INTEG_LEN`` 2) the rejoin opens an integration
       that is dumped with wrong phases: every report and magnitude word of it
       differed from the model.
     - medium
     - Release 1.2.1: an announcement restarts the Doppler schedule at
       hypothesis 0, so the second announcement forms every phase from its
       own restart. The specification states the case.
     - ``template_len`` (after ``marks``) in every bench run of the release
       run at both levels (``runs/release_1_2_1.rst``); it failed with the
       release 1.2 RTL
   * - R17
     - A logic fault found by the new run had no release to go into, since
       release 1.3 keeps the RTL, the mutant draw and the figures of release
       1.2.1.
     - medium
     - The fault of R16 is fixed in the RTL of release 1.2.1, which was then
       synthesized, laid out and run through the whole sign-off of both
       levels with a new mutant draw, equivalence included. The partition's
       netlist and layout did not change and it passed. The top's were
       rebuilt; its run failed on its mutants, as in release 1.2, and on the
       ``rtl`` comparison of the partitions' scan inputs, which the
       configuration of ``11271e6`` answers.
     - ``runs/release_1_2_1.rst``
   * - R18
     - The restated staging assertion rested on a false premise: with
       ``INTEG_LEN`` 2 the rejoin one cycle after the last segment's boundary
       opens an integration that is dumped, and a rule for integrations that
       can still be dumped, as first worded, dropped the exemption of first
       segments.
     - medium
     - First segments and announcements of integrations already invalidated
       (``integ_live`` of the time base low) are exempt. At every other
       announcement four lookups must have come since the previous one, and
       each staging word must equal the table's value at its hypothesis's
       current phase, computed in the assertion through copies of the table.
       The run writes ``TEMPLATE_LEN`` in every cycle from four before to four
       after an announcement at ``INTEG_LEN`` 2 and 3 and checks the next
       dumped integration at the ports.
     - ``template_len`` and the assertion in every bench run of the release
       run (``runs/release_1_2_1.rst``); the assertion was seen to fail on a
       table read from the wrong phase (``tb/README.rst``)
   * - R19
     - The island reach failed beside every keep-out: on a 150 um grid with a
       row of points dropped at an SRAM halo or the pin row, a register at
       the keep-out's edge lies about 168 um from an island, and the
       rotate-and-accumulate band can fall between two rows of points.
     - medium
     - A point in a keep-out or over a macro moves to the nearest legal place,
       and is merged into an island within 75 um of that place. Each island
       stands in the middle of a tile of about 150 um, so that no register
       lies further than half a tile's diagonal from a point. The floorplan
       check fails where any register lies more than 115 um from an island's
       centre.
     - ``make check-floorplan`` and ``make check-floorplan-top`` in the
       release run of release 1.3: 112.07 um and 112.39 um at most, islands
       beside the ring's and template's pin edge and in the
       rotate-and-accumulate band (``runs/release_1_3.rst``), and in that of
       release 1.3.1, with the same islands: 112.07 um and 111.74 um
       (``runs/release_1_3_1.rst``); ``check-floorplan-spares-fault`` fails on
       a layout with an island removed (140.67 um)
   * - R20
     - The hold-cell limits contradicted each other: the top's allowed about
       one hold cell a spare flip-flop and the partition's one in seven to
       ten.
     - low
     - Both limits are release 1.2.1's counts plus the rate a spare flip-flop
       that a trial with the islands shows, the same at both levels, within
       the caps of release 1.2.
     - the trial gave 0.048 and 0.056 hold cells a spare flop on their own
       shift paths, and the release build 0.040 (5 of 126) and 0.033 (6 of
       180), so 0.04 at both levels (``make hold-cells``); release 1.3 had
       398 at the top's tree stage against 450 and 563 in the partition
       against 540, over because its tree clocked ``pass_phasor`` late;
       release 1.3.1, with the partition's rebuilt tree, has 368 and 512,
       within both (``runs/skew_1_3.rst``, ``runs/release_1_3_1.rst``)
   * - R21
     - The skew target was reset to its missed figure, so the miss against
       0.25 ns would drop out of the record.
     - low
     - The target stays 0.25 ns with its miss listed, and release 1.3 may be
       no worse than release 1.2.1.
     - the skew row of ``signoff/pending`` and the README's targets
       (``doc/integration_figures.rst`` of the release run): release 1.3
       gave 0.447 ns, worse than release 1.2.1's 0.312 ns; release 1.3.1
       gives 0.279 ns (``runs/skew_1_3.rst``), no worse than release 1.2.1's
       and within the plan's 0.280 ns, and the row stays open against
       0.25 ns

