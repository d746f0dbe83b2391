=================
Integration notes
=================

``xcorr_top`` is delivered to chip integration as a hard block, which holds
four copies of the hardened partition ``xcorr_part``. ``make handoff`` gathers
the views of both levels in ``build/handoff``: the GDS, the final netlists, the
abstract LEF, the Liberty views and extracted parasitics of the slow, typical
and fast corners, and the constraints of each mode (``func``, ``shift``,
``capture`` and ``mbist``). Port and register behaviour is specified in the interface document,
and clocks, resets and modes in the design plan.

The tables of figures in this document are generated from the final build by
``make integration-figures``, which reads the final layouts, netlists and
parasitics of both levels, the sign-off reports and the results of the
project's own checks. The first line of ``doc/integration_figures.rst`` names
the build. The generator stops without writing where an input is missing or
belongs to another layout. The figures here are those of release 1.6,
commit ``8593da7``, made with ``make integration-figures`` from the whole runs
in the checkout of the release run, because the top's ``signoff run
--release`` did not pass. The top is not signed off at that release.

Status
======

.. include:: integration_figures.rst
   :start-after: .. begin status
   :end-before: .. end status

A stricter copy of the kit's antenna deck, which credits no diode that only a
higher metal joins, ran on the top's GDS with the partitions merged in and
found no marker (``make antenna-strict``). The kit's extra DRC rules, which
the top's whole run leaves out at this size, ran on the top's GDS through
sign-off's ``drc`` check, which takes the signed-off partitions as black boxes
(``make drc-extra-rules``), and found no marker; each partition had them in its
own whole run. They were not run with the partitions merged in, for the
memory and time that takes (``runs/release_1_2.rst``). Sign-off's DRC of the top's GDS with the partitions merged
in (``make drc-merged``) found only the kit's SRAM pins off the 5 nm grid
inside the partitions, as in release 1.2.1, and passed every other rule. The
project's own checks cover what the sign-off command does not measure. Their
results on the same layouts are:

.. include:: integration_figures.rst
   :start-after: .. begin own checks
   :end-before: .. end own checks

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file in ``build/handoff``
     - content
   * - ``LEVEL.gds``
     - the final layout, with the partitions and the kit's cells and SRAMs
       merged in
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - the netlist that sign-off read, and a copy with the supply connections
       of every cell, macro and partition for the chip's LVS
   * - ``LEVEL.lef``
     - abstract with every pin, the supply taps as VDD (``USE POWER``) and VSS
       (``USE GROUND``) pins, and obstructions on every layer the block uses,
       TopMetal2 over the whole die
   * - ``LEVEL_CORNER.lib``
     - timing model of the slow, typical and fast corners from the ``func``
       constraints, each written in a session of its own with no driving cell
       on the ports
   * - ``xcorr_top_capture_CORNER.lib``
     - the top's timing model of each corner from the ``capture`` constraints
   * - ``LEVEL_CORNER.spef``
     - parasitics of the final layout at each corner: maximum RC at the slow
       corner and minimum RC at the fast one, as sign-off extracts them
       (Parasitics below)
   * - ``LEVEL_MODE.sdc``
     - plain constraints of ``func``, ``shift``, ``capture`` and ``mbist``,
       written from the final database with every number resolved and each
       exception's reason as a comment; each reads without warning in a fresh
       timer session
   * - ``reports/``
     - timing by mode and corner, drop maps and figures, and supply current by
       layer with the worst pieces, of both levels and of the flat supply run

The timing model times the AXI ports on ``clk``, not on ``axi_clk_out``,
because the model cannot hold paths that a generated clock launches. The arcs
are those of the ``clk`` edge that ``axi_clk`` passes. ``test_mode`` has no
arcs, since every mode holds it by case analysis. ``mbist_en`` has setup and
hold arcs on ``clk``, because ``func`` and ``mbist`` time it. The
model's delays already carry the 5% derates of the session that wrote it, so
the chip's timer must not derate the block's arcs again. ``make check-views``
compares each model with the routed layout and its corner parasitics at the
slow and fast corners, port group by port group.

The ``func`` model serves ``shift`` and ``mbist`` too, since their clocks reach
each port's register through the same cells. In ``capture`` the clock does as
well, but ``rst_n`` is a timed input that the bypass takes to the reset pin of
every register, where ``func`` bounds only its wire into the synchronizer. The
``capture`` model therefore carries setup (recovery) and hold (removal) arcs
on ``rst_n``, and the chip times its scan capture with it. ``make
check-views`` compares it with the layout in ``capture`` as well. In release
1.6 every view lies within 9.5 ps of the layout at the slow corner and
4.4 ps at the fast, the ``capture`` model included, the top's arcs whose
worst path meets a partition pin within 7.4 ps, and the ``rst_n`` recovery
arc, whose worst path ends at ``u_part3/rst_n``, within 0.4 ps (release
1.3.1: 6.5 ps, 4.3 ps, 3.7 ps, and 1.5 ps at ``u_part1/rst_n``). On
release 1.2's layout the same arc came out 57.0 ps pessimistic, over the
check's tolerance of 25 ps, because the timing-model writer counted the early
clock derate a second time on the clock arrival at ``u_part0``'s clock pin
(``runs/views_capture_1.rst``, ``runs/views_capture_2.rst``). The writer is
unchanged, so a later layout can show that pessimism again, and the check
runs at every hand-off. ``make views-partition-arcs`` lists the arcs of the
top whose worst path meets a partition pin (``rst_n``, ``scan_en`` and the
eight ``scan_out`` ports) with view minus layout. ``make handoff`` gathers
every view with the reports of the view and constraint checks in
``build/handoff/reports``, and exits with an error after gathering if either
check failed.

Parasitics
----------

Each SPEF is one extraction of the final layout with the kit's extraction rules
and the technology LEF's via resistances, with every capacitance multiplied by
1.12 at the slow corner and 0.88 at the fast one and the resistance as
extracted. These are the factors of sign-off's own corner SPEF. The router's
extraction and sign-off's differ in their capacitance: per net, the hand-off's
is a few percent higher at the median (figures in ``runs/parasitics_1.rst``).

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``clk``
     - chip clock, pin at the middle of the south edge
     - 8.51 ns in ``func`` and ``mbist``, 40 ns in ``shift`` and ``capture``
   * - ``axi_clk_out``
     - ``clk`` divided by two inside the block, pin on the east edge
     - 17.02 ns; in ``shift`` and ``capture`` ``clk`` itself

Insertion delay
---------------

The chip's clock tree must treat the ``clk`` pin as a sink whose insertion
delay is that of the block's registers. The port budgets on ``clk`` are counted
from the clock edge at one reference register, which the constraints choose as
the register nearest the mean arrival. The chip must therefore balance the
registers that exchange data with the block to the arrival at the reference
register, and count the skew of the port registers in its clock uncertainty.

The table gives the arrival of the rising edge of ``clk`` at each group of
clock pins, in ns after the edge at the ``clk`` pin. The arrivals are without
the derates for on-chip variation, and use the hand-off parasitics of each
corner (Parasitics). The row for sign-off gives the mean arrival at the top's
registers in sign-off's own run, within 3 ps of the flow's at the slow corner
and 23 ps at the fast one. The partition registers are timed with both levels
linked flat.

.. include:: integration_figures.rst
   :start-after: .. begin clock insertion
   :end-before: .. end clock insertion

The partitions' clock pins are reached well ahead of the top's registers,
because each partition's tree lies behind its pin. The SRAMs are clocked
ahead of the registers around them on purpose, for their large input hold
times (design plan, section SRAMs). Neither is skew that the chip must balance.

Forwarded clock
---------------

``axi_clk_out`` is ``clk`` through the clock gate of the divider and a buffer.
It carries one pulse, as long as the high phase of ``clk``, at every second
rising edge of ``clk``, so it is high for a quarter of its period. Its rising
edge reaches the pin at about the time that ``clk`` reaches the block's
registers (last rows of the table above). The AXI4-Lite master must be clocked
from ``axi_clk_out``. The AXI budgets are taken at this pin, so the clock
insertion from the pin to the master's registers counts against them. Which
edges of ``clk`` the pulses follow is fixed at each reset (Resets below). A
master clocked from a separate divide-by-two of ``clk`` would be in the
opposite phase after about half of all resets.

Ports
=====

Signal pins lie on Metal3 on the west and east edges and on Metal4 on the south
edge, and the north edge has none. The budget of a port is the external delay
in the constraints, the share of the cycle that the block leaves to the chip.
For an input it is the latest arrival at the pin after the clock edge. For an
output it is the time that the chip may take from the pin to its capturing
register, setup included. Budgets on ``clk`` count from the edge at the
reference register, and budgets on ``axi_clk_out`` from the edge at that pin.
The minimum external delay is 0 ns on all ports. The resets are asynchronous,
and only their wire from the pin to the first synchronizer flop is bounded,
except in ``capture``, where the tester drives ``rst_n`` with a budget of
20 ns like any other input. The
last column gives the driving cell or the load that the constraints assume for
the chip.

.. include:: integration_figures.rst
   :start-after: .. begin ports
   :end-before: .. end ports

Supply
======

Taps and current
----------------

Supplies enter on TopMetal2 at six taps per rail, three on the north edge and
three on the south, near a sixth, a half and five sixths of the die width. Each
tap is a 10 um TopMetal2 stub from the block's supply ring to the die edge, and
the chip's TopMetal2 straps abut it there. VDD is the outer ring and VSS the
inner one. Each VSS stub passes the VDD ring through a 20 um gap, which a
TopMetal1 bridge under the stub closes, and stands 40 um east of its VDD tap.
``VDDARRAY!`` of the SRAMs is joined to VDD inside the block.

The current is that of the whole block, partitions included, from the activity
of the final netlists in the streaming window of the workload and in the memory
test. VDD and VSS each carry the full current.

.. include:: integration_figures.rst
   :start-after: .. begin supply current
   :end-before: .. end supply current

The current per tap comes from the flat supply run, which solves the grid of
both levels together, fed at the twelve taps. The fast corner draws the most.

.. include:: integration_figures.rst
   :start-after: .. begin tap current
   :end-before: .. end tap current

Landing
-------

The specification limits the current in every power wire and via to 60% of the
technology LEF's DC limit at 1.25 times peak current, and the chip's straps
must meet the same limit where they land. The widths in the table below carry
the largest tap current within it.

A TopMetal2 line wider than 5 um must keep 5 um from any other TopMetal2 line
that runs beside it for more than 50 um (rule TM2.bR of the PDK). The straps of
both rails come to the same x on each edge, so where the chip runs them side by
side they must keep 5 um apart if either is wider than 5 um. The block's
TopMetal2 lines that run along an edge lie at the distance given in the table
inside the die, so chip lines outside the die keep the rule against them.

Every tap reaches the die edge, so a chip strap meets it there without
entering the block's outline.

.. include:: integration_figures.rst
   :start-after: .. begin landing
   :end-before: .. end landing

Drop
----

The specification allows a static drop of 2% per rail at 1.25 times the
workload's power, which is 1.6% at the workload. Because the drops of the levels
add, the block's limits share this between the partition and the top, and
together they take all of it. The limits therefore leave the chip no drop
between its supply and the taps. The flat run of the final layouts leaves the
margin in the last column.

.. include:: integration_figures.rst
   :start-after: .. begin drop
   :end-before: .. end drop

Decoupling
----------

Both levels hold explicit decoupling cells (``sg13g2_decap_8``, named
``decap_N``) of at least five times the capacitance that each switches in a
cycle at the workload: 20,403 cells and 689.0 pF in each partition, and 9,921
cells and 335.0 pF in the top's strip, 2,091 pF in the block with four
partitions. They are spread over the rows in proportion to the workload power
of the cells around them (the design plan, section Decoupling). The
capacitance is that of the slow corner at 1.08 V, the smallest of the corners.
The sizing is an estimate: no dynamic drop analysis was run, and the chip's
own decoupling is not counted on.

Routing over the block
======================

The top routes signals on Metal2 to TopMetal1 and its grid on TopMetal1 and
TopMetal2, with TopMetal2 straps across the whole die and the partitions'
TopMetal1 over each partition. An abstract of the final layout obstructs the
layers as below, so the chip may route over the block only in the free band.
The chip's straps to the north taps cross that band.

.. include:: integration_figures.rst
   :start-after: .. begin routing
   :end-before: .. end routing

Antenna
=======

Each connected input pin drives the inputs of the cells in the table, and their
gate area is what the pin presents to the chip's antenna check.
A diode stands only where the router's antenna repair placed one. The block's
wiring from each pin to its cell passed the antenna check of sign-off. The
unconnected pins are the AXI address bits 1:0, which the interface ignores.

.. include:: integration_figures.rst
   :start-after: .. begin antenna
   :end-before: .. end antenna

Resets
======

Both resets are active low and asynchronous to ``clk``, and ``clk`` must run
while they are asserted. Each passes through four flops on ``clk``, for both of
its edges, so its domain enters and leaves reset at the fourth ``clk`` edge
after the input changes. The other domain is warned two cycles ahead. The
minimum length of each reset is 8 ``clk`` cycles (design plan, section Resets).

At power-up both resets must be asserted together for at least the minimum
length, because every flop powers up at random and the clock divider is cleared
only while both are asserted. After that, a reset of one domain alone is safe in
mid-traffic, and it does not change ``axi_clk_out``.

The edges below are rising edges of ``clk``, counted from the edge F that first
samples a reset low, or the edge E that first samples it high. They follow the
interface document (sections Requests that meet on one resource and Clock and
reset at the AXI ports).

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - the other domain is warned
     - F + 1
   * - the domain is in reset, and for ``rst_n`` ``in_ready`` and ``rpt_valid`` are low and no AXI access is taken
     - F + 3
   * - last rising edge of ``axi_clk_out``, where both resets are sampled low
       together at two or more consecutive edges, the first being F
     - at or before F + 5
   * - the domain leaves reset
     - E + 3
   * - ``axi_clk_out`` rises again after it stopped, and at every second edge
       after it
     - E + 5

Where both resets are low together at one edge only, ``axi_clk_out`` runs on
unchanged.

The AXI ready outputs come straight from flops on ``axi_clk``. A ready raised
before the core entered reset is taken by the master at the latest at the edge
at which the core enters reset, and that access is answered with SLVERR. After
either reset ends, the first access is accepted in the first cycle in which the
slave raises its ready signals.

Test
====

.. include:: integration_figures.rst
   :start-after: .. begin test
   :end-before: .. end test

Scan shift
----------

``test_mode`` is held at 1 for the whole test. With ``scan_en`` at 1, each
``clk`` pulse shifts the eight chains from ``scan_in[k]`` to ``scan_out[k]``, at
a period of 40 ns or more. Loading or unloading the chains takes as many pulses
as the longest chain has flops (table above). Top-level chain *k* runs through
the top's segment *k* and then chain *k* of ``u_part0`` to ``u_part3``, with
a lockup latch wherever it passes between clock trees.

In test mode the clock gates pass ``clk``, so ``axi_clk`` is ``clk``, and the
reset synchronizers are bypassed, so ``rst_n`` drives the resets of both
domains directly. ``rst_n`` must be held high and still during the shift. The
first two flops of each synchronizer are kept off the chains and go on
synchronizing.

Scan capture
------------

With ``test_mode`` at 1 and ``scan_en`` at 0, one ``clk`` pulse captures the
response of the logic in every flop. The ``capture`` mode of the constraints
times that cycle at the scan clock of 40 ns, with 1.2 ns of setup and 50 ps of
hold uncertainty, at both levels and with both levels linked flat. It differs
from ``shift`` in the paths that are live: between the ``clk`` and ``axi_clk``
registers, which both take every ``clk`` edge, into and out of the SRAMs, and
from ``rst_n`` through the reset bypass to every register's reset pin. A
stuck-at pattern runs as follows.

#. ``test_mode`` is 1 and ``mbist_en`` 0 for the whole test. ``s_axi_aresetn``
   is not read while ``test_mode`` is 1.
#. With ``scan_en`` at 1 and ``rst_n`` held high, as many ``clk`` pulses as the
   longest chain has flops load the pattern and unload the response of the
   pattern before.
#. ``scan_en`` falls between two pulses. The Liberty views carry its setup and
   hold arcs against ``clk``, from which the chip times that change.
#. The inputs take the pattern's values, ``rst_n`` among them, by 20 ns after
   the last shift edge, and one ``clk`` pulse captures. The outputs are valid
   for the chip's strobe within their 20 ns budget before that edge.
#. ``rst_n`` is high again, ``scan_en`` rises, and the next load begins.

The cycle counts of a pattern are in the table at the top of this section.
At-speed capture is not part of the specification, and nothing here times it.
The chip would have to add launch and capture pulses at the functional period
from its own clock under test control, and a mode of its constraints for them.
With ``test_mode`` at 1 the ``axi_clk`` registers then run at the ``clk``
period, so the paths between the two domains, which ``func`` times over a
17.02 ns ``axi_clk`` cycle, would have to close at 8.51 ns, which the layout
was not built for.

Memory test
-----------

``mbist_en`` must be high when the core reset ends. The test then runs March
C- on all 18 SRAMs at once in the ``mbist`` mode's timing (``clk`` at 8.51
ns). ``mbist_done`` rises after the number of cycles in the table above and
stays high, with ``mbist_fail`` valid, until ``mbist_en`` falls or the core is
reset. The register ``MBIST_FAIL`` tells which macro failed. The test ends when
``mbist_done`` rises, and an AXI access that waited for it completes then. From
the reset release until ``mbist_en`` falls, ``in_ready`` is low, and afterwards
the time base starts unaligned.
``mbist_en`` rising at any other time starts nothing (design plan, section
Memory test).

``mbist_en``, ``mbist_done``, ``mbist_fail``, ``scan_in`` and ``scan_out`` are
timed in ``func`` and ``mbist`` at half the period each way (Ports).
``mbist_en`` may fall while ``clk`` runs, and the flop that samples it is timed
against that budget. ``test_mode`` and ``scan_en`` are held by case analysis in
every mode of the constraints, so their budgets in the table are not checked
there; the Liberty views carry the arcs of ``scan_en`` (Scan capture).

Spare cells
===========

Both levels carry islands of spare cells for a fix made in metal alone, after
the base layers are frozen. The islands stand on a grid of about 150 um over
the standard-cell rows, clear of the SRAMs' and partitions' halos, the top's
channels and the partition's pin row (the design plan, section Spare cells).
Every island holds the same 16 fixed cells, named ``spare_iNN_ROLE``. Every
logic input is tied, through the island's own tie cells, at its gate's
non-controlling level, and every output is open. The two spare flip-flops
have their data input tied low and their reset tied inactive, take the
ungated core clock from the tree, and lie on the scan chains where the stitch
put them, so that the chain lengths in the test section include them. The
tables below are generated from the routed layouts by ``make spare-islands``.

.. include:: integration_spares_xcorr_part.rst

.. include:: integration_spares_xcorr_top.rst

A metal-only fix takes the cells of the nearest island. It breaks the tie
connections of the pins that it needs and routes them and the open outputs to
the nets of the fix, on the routed database: an incremental global route, the
new connections, the removal of the wires of every net whose pins changed,
and a detailed route. The GDS is then streamed again. A spare flip-flop
keeps its clock and its place on a chain, so the fix changes neither the
clock tree nor a scan chain. Sign-off of such a fix would add a ``[frozen]``
table to the level's configuration, whose start is the release's routed
layout and which keeps ``base_layers`` (the same cells in the same places,
fill too), ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, while ``netlist`` and ``logic`` change by intent. The
procedure has not been tried on this design: no metal-only fix was made in
any release.

Limitations
===========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - limitation
     - reason
   * - The block's drop limits leave the chip no share of the drop (Drop).
     - The specification's limit is shared between the partition and the top
       alone.
   * - Capture is timed at the scan clock only (stuck-at), not at speed.
     - At-speed capture is not part of the specification (Scan capture).
   * - The layout holds no metal fill, and metal density was not checked.
     - Fill is left to the chip, whose density rules apply to the whole die.
       The PDK's extra DRC rules ran on the top's GDS in a run of their own
       (Status).
   * - The kit's extra DRC rules were not run with the partitions merged into
       the top.
     - Each level had them on its own layout, the top with the partitions as
       signed-off black boxes. A merged run also takes in the kit's SRAM
       cells; its main decks held 35 GB after four minutes, and had not
       ended after an hour in an earlier trial. It was started and stopped
       (Status).
   * - A metal-only fix with the spare islands has not been tried.
     - No such fix was made in any release (Spare cells).
   * - The decoupling is sized by an estimate.
     - No dynamic drop analysis ran; the cells are five times the charge that
       each level switches in a cycle at the workload (Decoupling).
   * - The supply currents are estimates.
     - The SRAMs' share of the power comes from their Liberty models, and the
       fast corner's SRAM models are at -55 C, not -40 C.
   * - The hand-off parasitics come from the router's extraction, not from
       sign-off's.
     - Both use the kit's rules, the LEF's via resistances and the same corner
       factors, but the router's capacitance per net is a few percent higher
       at the median (Parasitics).
