=========================================
Release 1.2: scan order, skew and hold
=========================================

The first full pass of release 1.2 (``runs/release_1_2_pass_1.rst``, commit
``7eef48b``) left four figures of the layout open: 1,010 hold cells at the
top's tree stage, 726 in the partition, 549 overflowed gcell edges after the
top's global route, a skew of all registers of 0.329 ns against 0.25 ns, and
flat hold of +0.0015 ns in ``shift`` and ``capture``. This record gives the
cause of each, what changed, and the figures before and after.

"Before" is the build of that first pass. "After" is the build of commit
``baf794a`` (``make all THREADS=8``, the RTL with every power fix), which the
release run rebuilds from a clean checkout at the same thread count.
Trials ran single stages of the flow from the first pass's databases with one
setting changed. Each is named by what it changed, and none of them is a
committed state unless the text says so.

Scan order and hold cells
=========================

The clock gates of release 1.2 clock their registers at different times, and
the chains still ran east to west by location, so most scan paths joined
registers of different gates. The hold repair at the tree stage padded them:
823 of the top's 1,066 padded endpoints were scan inputs, 484 of them in the
report lists. In the partition the lanes' scan inputs took 187.

The chains now pass the registers of one clock gate in a row
(``flow/stitch.tcl``). The registers of each gate are cut into tiles of
150 um, the walk goes on to the nearest tile, a tile of another gate counting
300 um further, and each tile is swept in rows from its corner nearest the
walk. A lockup latch takes each change of gate or clock tree. It sits beside
the launching register and takes the clock ahead of that register's gate, so
it closes before the register launches and opens half a cycle later. The
first trials took the latch's clock from the gated net. That made the latches
sinks of the gated subtrees, and the skew of all registers rose to 0.406 ns
in the build of commit ``e84917b``. Clocked ahead of the gate, the same RTL
gave 0.303 ns (``3417d6d``). The scan-shift check then found two lockups after
AXI registers clocked on ``clk``, because the divider's own gate had been
stepped past; a lockup now steps past a clock gate only, never past the gate
that starts a clock domain (``baf794a``).

.. list-table:: hold cells (endpoints padded by kind), after the tree stage,
   global route and the ECO stage
   :header-rows: 1

   * - level
     - stage
     - before
     - after
   * - ``xcorr_top``
     - tree
     - 1,010 (823 scan, 243 data)
     - 277 (5 scan, 277 data)
   * -
     - global route
     - 1,138
     - 293
   * -
     - ECO
     - 1,138 (no cell added)
     - 310 (17 added)
   * - ``xcorr_part``
     - tree
     - 556 (161 scan, 254 data, 108 macro)
     - 459 (4 scan, 323 data, 102 macro)
   * -
     - global route and ECO
     - 726
     - 528

``make hold-cells`` writes the tables by unit. At the top the report lists'
484 scan endpoints and the magnitude units' 146 are gone. What remains is data
inputs between gated subtrees: the peak search's carrier copies (145), the
top level's own registers (77), the ingress (33) and the AXI slave (16). In the
partition the lanes' scan inputs fell from 187 to 1. The partition's input
ports (324 endpoints), which the budget lets arrive at the clock edge, and
the accumulator macros' inputs (114) stay. The top has 183 lockups against 33,
and each partition 113 against none.

The targets were at most 450 at the top's tree stage, at most 540 in the
partition (release 1.1) and at most 100 from the ECO stage at each level. All
three are met: 277, 528, and 17 and 0.

Overflow at the top's global route
===================================

The overflowed gcell edges were horizontal (420 of 549), in the band under
the partitions from x = 1,500 to 3,000 um. The nets there run from the middle
of the strip to the four port units, which lie under their partitions: the
memory test's commands, the descriptors and the samples, each across about
3,000 um. Metal3 carries the horizontal wires and kept 50% of its tracks at
global route, a setting that was made for detailed routing time. At the top
it now keeps 70%. The first trial of the new scan order without that change
had 563 edges. With it, 49, and 53 in the build of ``baf794a``. The
partition's global route ends with 1.

Skew of all registers
=====================

Skew is the latest late arrival less the earliest early one over the clock
pins of all 27,963 registers, in the flat view at the slow corner without
derates (``scripts/integration_figures.tcl``). The first pass had 0.329 ns.
The top's own registers spread over 0.257 ns and each partition's over
0.237 ns, and the partitions' means lay 0.03 to 0.09 ns before the top's.

The tree builder reports a skew of about 100 ps for the partition's tree and
adds a reserve of about 100 ps for routing. Routing then spread the subtrees'
means by 0.133 ns, with each gated subtree tight inside (a median of 0.016 ns).
On the global routes the subtrees' means correlate with the routed ones at
0.96, and on the placement estimate that the tree is built on, at 0.77. Three
attempts went at that cause:

.. list-table::
   :header-rows: 1

   * - attempt
     - cause addressed
     - figure (partition, routed, from its clock pin)
     - kept
   * - first pass
     - (none)
     - registers spread 0.187 ns, 0.141 ns from the 1st to the 99th percentile
     - (baseline)
   * - 1. a twin of every clock gate whose registers spread over 400 um, one
       for each tile of them (93 twins)
     - gates far from their sinks
     - 0.211 ns (0.156 ns)
     - no
   * - 2. at global route, buffers ahead of each subtree's root until its
       registers' mean meets the 90th percentile of the subtrees' means
       (330 buffers, three rounds)
     - subtrees that routing spreads, measured on the global routes
     - 0.183 ns (0.129 ns); subtree means 0.118 ns apart, from 0.133
     - no
   * - 3. the tree builder's own limits: a skew limit of 0.06 and of
       0.10 ns, copies of gates by the builder, the clock on Metal4 and
       Metal5 alone, and the router's repair of the routed tree
     - skew that the builder spends on timing, and the layers of the clock
       wires
     - 0.207 ns with either limit or the copies (the same tree), 0.244 ns on
       Metal4 and Metal5; the routed repair counts clock gates as sinks and
       undid its round
     - no

None of the three brought the partition's spread under that of the first
pass by more than 0.004 ns, so none is in the flow. The figure moved with the
scan order and its lockups instead, and with the partition's latency:

* a buffer on the clock port's own net, where the SRAM advance had hung one,
  made the partition's latency depend on the top's driver (1.428 ns in the
  latency file, 1.871 ns behind a buf_4), and the top aimed the partitions
  0.2 ns late (0.599 ns of skew in that build). That net is no longer a
  candidate;
* the lockups moved ahead of the gates, as above.

The build of ``baf794a`` has 0.280 ns: the top's own registers 0.269 ns,
each partition's 0.215 to 0.219 ns, and the partitions' means 0.036 to
0.062 ns before the top's (0.303 ns in the build of ``3417d6d``). The target of 0.25 ns stays open in
``signoff/pending``. What is left is each tree's own spread after routing,
0.2 to 0.27 ns at each level, which the builder's reserve already expects.

Flat hold
=========

In ``shift`` and ``capture`` the port budgets count from the mean arrival of
all registers, the partitions' included, which only the flat view sees. The
first pass missed the 0.05 ns margin at ``s_axi_araddr[5]`` into
``u_control.u_axi_slave.req_addr[3]`` (+0.0015 ns), whose clock passes the
divider's gate and the address gate. With the partitions aimed at the top's
mean (above) that input had +0.075 ns, and the outputs became the worst:
``s_axi_arready`` at +0.026 ns and ``rpt_data[0]`` at +0.023 ns in trials. The
AXI slave's and the report's registers are clocked up to 0.2 ns ahead of the
mean at the fast corner. The tree stage now puts a delay cell
(``sg13g2_dlygate4sd1_1``) ahead of the output buffer of each AXI and report
output (``port_hold_outputs``, 106 ports), and the same trial gave +0.059 ns in
all four modes. The build of ``baf794a`` has +0.062 ns in ``shift`` and
``capture`` and +0.063 ns in ``func`` and ``mbist`` (``make flat-timing``). These cells are not hold repair cells and are not in the
counts above.

Not done
========

* The skew target (0.25 ns) is not met.
* The trials judged one layout each. The tree builder's result moves by tens
  of picoseconds and the hold cells by about a hundred with small changes of
  placement, so a difference of that size between two trials says little.
