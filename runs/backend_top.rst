======================
Top level through make
======================

The top was taken from synthesis to GDS by ``make final-top``, on the routed
partition (``LANES`` at 12) and the timing views written from it. The stage
scripts are the partition's, with the top's settings. Four routed runs were
made. The first two each failed one electrical item of the sign-off, and the
flow was changed after each. The fourth repeated the third on the top's RTL as
it now stands, after a change to the time base (its first-integration flag
held with the opposite sense). The partition itself was not rebuilt, so its
views are those of its committed run, from RTL before a change to the rotate
unit's lane select.

Global placement gate
=====================

``make place-top`` stopped at the gate after global placement, which failed
the stage on every endpoint that the constraint check listed as
unconstrained::

   Warning: There are 3 unconstrained endpoints.
     axi_clk_out
     u_control.u_axi_reset.stage1$_DFF_P_/D
     u_control.u_core_reset.stage1$_DFF_P_/D

Sign-off counts all three as constrained. ``axi_clk_out`` is the source of the
forwarded clock and carries no data. The two D pins are reached only from
``rst_n`` and ``s_axi_aresetn``, whose ``set_max_delay`` bound times them
(2.81 ns of slack at global route). The gate now takes each listed endpoint in
turn and passes it in two cases, both found by query: an output port that is a
source of a clock, and a pin whose every startpoint is an input port with a
path to it that a path delay exception times. Every other endpoint still fails
the stage, as do constraints that match nothing, unclocked registers,
generated clocks without a master, misplaced macros and loose supply pins. The
endpoints that pass are listed in ``unconstrained_exempt.rpt``::

   axi_clk_out clock source
   u_control.u_axi_reset.stage1$_DFF_P_/D max delay from s_axi_aresetn
   u_control.u_core_reset.stage1$_DFF_P_/D max delay from rst_n

Two faulty copies of the top's constraints were run through the gate on the
top's grid database. In one, ``irq`` was left out of the output delays. In
the other, the ``set_max_delay`` line of the resets was removed. Both stopped
the stage::

   FAIL 1 unconstrained endpoints: irq
   FAIL 2 unconstrained endpoints: {u_control.u_axi_reset.stage1$_DFF_P_/D} {u_control.u_core_reset.stage1$_DFF_P_/D}

The partition's gate lists no endpoint and passes as before, with the same
placement figures.

Port buffers
============

The first routed run failed one item of the sign-off's electrical check::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_aresetn

Placement leaves a buffer on every port, but the timing repair after the clock
tree also recovers area, and it removed about 1,360 buffers, among them the
one on ``s_axi_aresetn``. That port then drove the test-mode reset multiplexer
directly. The buffer of ``mbist_en`` was removed in the same way, which
sign-off does not flag because case analysis holds that port in every mode.
The detailed placement stage now marks the buffer on each port net as
dont-touch once its own repair is done (236 buffers at the top, 386 in the
partition), and the routed top keeps a buffer on every port.

Load margin
===========

The second routed run passed the port check and failed capacitance at the slow
corner in all three modes::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer4672/X 307.6 fF (at most 300)

The flow's own report of the same layout showed no violation. It extracts with
the nominal rules, while sign-off takes the slow corner at maximum RC, about
11% higher. The same difference cost the worst setup path 0.47 ns: sign-off
found 348 fF and a 1.1 ns transition on ``u_control.u_bridge.cmd_addr[0]``
and gave the path 0.708 ns of slack, where the flow gave 1.177 ns. The global
route stage now runs ``repair_design`` with slew and capacitance kept 15%
under their limits (``limit_margin``) ahead of timing repair. At the top that
buffered 75 nets. The partition keeps a margin of 0, because it met the
limits in its own sign-off and a scratch rerun with 15% lost 0.16 ns of
setup slack at the slow corner.

Results
=======

Slack is the sign-off's, on extracted parasitics with 5% derates. The earlier
trial of the top ran on a copy of the constraints and is not repeated here.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - third run
     - fourth run
   * - setup WNS, ``func`` and ``mbist``, slow
     - +1.049 ns
     - +0.708 ns
     - +1.188 ns
     - +1.017 ns
   * - setup WNS, ``func`` and ``mbist``, fast
     - +2.124 ns
     - +2.170 ns
     - +2.174 ns
     - +2.174 ns
   * - setup WNS, ``shift``, slow and fast
     - +13.581, +17.493 ns
     - +13.418, +17.729 ns
     - +13.527, +17.604 ns
     - +12.389, +17.207 ns
   * - hold WNS, all modes, slow
     - +0.312 ns
     - +0.310 ns
     - +0.306 ns
     - +0.319 ns
   * - hold WNS, all modes, fast
     - +0.085 ns
     - +0.094 ns
     - +0.086 ns
     - +0.102 ns
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - global route overflow (tracks on gcell edges)
     - 16 on 16
     - 15 on 15
     - 15 on 15
     - 928 on 439
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
     - 0
     - 0
   * - placed cells (without fill)
     - 35,150
     - 35,351
     - 34,987
     - 36,919
   * - cell area (without partitions, SRAMs and fill)
     - 710,296 um2
     - 711,570 um2
     - 709,019 um2
     - 723,786 um2
   * - sign-off electrical
     - fail, port buffer
     - fail, capacitance
     - pass
     - pass

In the fourth run the worst setup path at the slow corner runs from
``u_control.u_bridge.cmd_addr[0]`` into the register read data, and at the
fast corner from ``in_q[9]`` into the ingress register. The worst hold path at
the fast corner lies inside the peak search. At global route, judged one
corner at a time with the flow's estimate, the same run had setup slack of
+0.861 ns at the slow corner and +2.020 ns at the fast one, and hold slack of
+0.234 ns and +0.071 ns. Every figure improved from global route to the
extracted layout.

The overflow at global route rose from 15 to 928 tracks with the new netlist.
It lies in the strip of top logic between y = 400 and 590 um, most of it near
the magnitude SRAMs at the middle of the die, and every edge over its adjusted
capacity still has free tracks. The router left no violation, but the strip is
the place to watch if the top logic grows.

The placed cells of the fourth run are 35,214 standard cells, 136 tie cells
and 1,569 antenna diodes, one beside each partition input and each gate that a
partition drives. The die is 4,772.16 by 2,336.04 um.

Clock tree
==========

The trunk from ``clk`` through the first buffers to the four partition clock
pins is seven nets with double width and double spacing. The partitions' views
carry their own insertion delay, so their clock pins are reached first (0.28
ns at the fast corner) and the top's registers last. ``axi_clk`` has a tree of
its own behind the divider gate, and ``axi_clk_out`` is forwarded from it
through the port buffer. The magnitude SRAMs are clocked 0.753 and 0.755 ns
ahead of their registers at the slow corner and 0.343 and 0.262 ns at the fast
one.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, fourth run)
     - value
   * - clock skew
     - 0.269 ns
   * - port register skew, ``clk`` and ``axi_clk``, slow
     - 0.170 ns, 0.014 ns
   * - clock pin slew, typical
     - 95 ps
   * - clock latency
     - 2.52 ns

Sign-off checks
===============

On the third and the fourth run the sign-off passed slack (69 and 72 items),
electrical, clocks, routing, antenna, placement, grid and macros. Its other
checks were not run.

Unchecked
=========

DRC, LVS, power, IR drop, the ``sdc``, ``constrained`` and ``exceptions``
checks and the bench were not run on this layout. Flat timing across the
partitions was not run, so paths inside the partitions are timed only by their
views. Sign-off holds the trunk nets to the LEF's own spacing, not to their
double rule, and the rule widths on the routed wires were not measured. A
stricter copy of the kit's antenna deck, which credits no diode that only a
higher metal joins, found no marker in the GDS of the first and the third run,
with the partitions merged in (24 minutes a run). It was not run on the fourth.
The partition was not rebuilt with the changed stage scripts or its new RTL. A
scratch rerun of the old partition netlist from its grid database gave the
same placement, setup slack of +0.835 ns and hold slack of +0.221 ns at the
slow corner, +0.093 ns of hold at the fast one, no router violation and no
antenna.
