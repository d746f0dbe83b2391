===========================================
Survey of release 1.1 for area and power
===========================================

This survey reads the layouts and the whole sign-off runs of release 1.1 (a
clean checkout of commit ``86d7712``) before any change of release 1.2. Its
tables are what the later records of release 1.2 compare against. Power comes
from sign-off's own per-instance table of its power check, so the activity
(the ``workload`` run, from 111,621 to 240,863 ns) and the slow corner are
those of sign-off's power figure. ``make power-survey`` and ``make
hold-survey`` with ``SURVEY_BUILD`` at that checkout's build gave every table
below (``scripts/power_survey.py``, ``scripts/hold_survey.tcl``,
``scripts/hold_groups.py``).

Power by unit
=============

Cells that carry no unit in their name take the unit of the net they drive,
else the most common unit of their loads, drivers or neighbours. Clock buffers
take the unit of their sinks, and those that feed only other buffers or a
partition form the shared tree. Eight top cells stay unattributed: a tie cell
and seven repair buffers on unconnected nets. The clock network holds clock
buffers and gates and the registers' clock pins. A clock pin's share is its
transition rate times an energy per transition (17.0 fJ for
``sg13g2_sdfrbpq_1``, the median of registers whose data never toggles), so it
is an estimate within about 2%. Both totals match sign-off's ``power_mw``
within 0.001 mW, and the clock buffers and gates match its ``clock_power_mw``.

Partition, mW:

===================== ====== ============= ========= ===== ===== ====== =======
unit                   cells clock network registers logic SRAMs  total share %
===================== ====== ============= ========= ===== ===== ====== =======
lanes                  5,591         3.744     2.540 1.135 0.000  7.419  35.458
mixer                  5,543         0.283     0.206 0.741 0.000  1.230   5.880
NCO                      295         0.262     0.017 0.065 0.000  0.344   1.645
CIC                    2,263         0.412     0.332 0.157 0.000  0.901   4.305
descriptor queue         958         0.065     0.007 0.000 0.000  0.072   0.342
correlator             2,798         1.785     0.164 0.079 2.432  4.460  21.314
dump                   3,763         0.210     0.157 0.148 0.000  0.514   2.457
rotate and accumulate  9,864         1.094     0.302 0.689 0.881  2.966  14.174
memory test              545         0.893     0.070 0.006 0.000  0.969   4.633
configuration            624         0.554     0.004 0.000 0.000  0.559   2.669
port registers           692         0.118     0.087 0.046 0.000  0.251   1.200
scan                      16         0.000     0.000 0.001 0.000  0.001   0.007
clock tree, shared       284         1.238     0.000 0.000 0.000  1.238   5.916
total                 33,236        10.658     3.886 3.068 3.313 20.925 100.000
===================== ====== ============= ========= ===== ===== ====== =======

Top with the four partitions, mW:

================== ====== ============= ========= ====== ====== ======= =======
unit                cells clock network registers  logic  SRAMs   total share %
================== ====== ============= ========= ====== ====== ======= =======
ingress               171         0.176     0.096  0.118  0.000   0.391   0.352
time base             766         0.648     0.103  0.010  0.000   0.761   0.685
Doppler             4,440         1.188     0.004  0.003  0.000   1.195   1.076
relay                 373         0.183     0.141  0.000  0.000   0.324   0.291
partition ports     4,687         4.126     0.723  0.716  0.000   5.564   5.011
magnitude           9,456         8.546     0.040  0.094  0.000   8.681   7.818
memory test           548         0.721     0.002  0.000  0.000   0.723   0.651
magnitude store     1,243         1.050     0.007  0.011  0.047   1.115   1.004
peak search         5,159         2.237     0.014  0.034  0.000   2.286   2.059
report              5,849         0.446     0.010  0.009  0.000   0.466   0.419
AXI and registers   3,889         2.719     0.011  0.010  0.000   2.740   2.468
clocks and resets      61         0.103     0.007  0.009  0.000   0.120   0.108
scan                  184         0.143     0.000  0.001  0.000   0.143   0.129
partitions              4        42.631    15.543 12.271 13.254  83.699  75.381
clock tree, shared    300         2.828     0.000  0.000  0.000   2.828   2.547
unattributed            8         0.000     0.000  0.000  0.000   0.000   0.000
total              37,138        67.745    16.701 13.287 13.301 111.034 100.000
================== ====== ============= ========= ====== ====== ======= =======

Register clocking at the top. Edges per cycle is the share of cycles in which a
unit's registers are clocked, and the idle clock pins are the clock-pin power
of edges that leave Q unchanged:

================= ========= =============== ================== ================= ============= ==================
unit              registers edges per cycle Q changes per edge tree and gates mW clock pins mW idle clock pins mW
================= ========= =============== ================== ================= ============= ==================
ingress                  35           1.000              0.473             0.036         0.140              0.074
time base               173           0.798              0.125             0.119         0.528              0.460
Doppler                 384           0.667              0.000             0.292         0.896              0.896
relay                   199           0.181              0.460             0.039         0.144              0.078
partition ports       1,468           0.564              0.088             0.973         3.153              2.865
magnitude             1,804           1.000              0.007             1.700         6.846              6.802
memory test             147           1.000              0.003             0.142         0.578              0.577
magnitude store         208           1.000              0.006             0.258         0.793              0.788
peak search             805           0.605              0.004             0.379         1.858              1.851
report                1,448           0.061              0.001             0.114         0.332              0.332
AXI and registers       594           0.920              0.000             0.551         2.168              2.168
clocks and resets        10           1.000              0.100             0.064         0.040              0.036
scan                     33           0.894              0.001             0.027         0.116              0.116
total                 7,308           0.631                                4.694        17.592             17.042
================= ========= =============== ================== ================= ============= ==================

And in the partition:

===================== ========= =============== ================== ================= ============= ==================
unit                  registers edges per cycle Q changes per edge tree and gates mW clock pins mW idle clock pins mW
===================== ========= =============== ================== ================= ============= ==================
lanes                     1,488           0.490              0.397             0.894         2.850              1.695
mixer                       186           0.296              0.475             0.063         0.221              0.116
NCO                          50           1.000              0.105             0.069         0.193              0.172
CIC                         533           0.131              0.376             0.133         0.278              0.173
descriptor queue            591           0.012              0.001             0.040         0.025              0.025
correlator                  634           0.553              0.086             0.468         1.317              1.198
dump                        733           0.041              0.159             0.095         0.115              0.096
rotate and accumulate       699           0.282              0.192             0.335         0.759              0.607
memory test                 207           1.000              0.079             0.166         0.727              0.664
configuration               157           0.701              0.000             0.115         0.440              0.440
port registers              199           0.079              0.312             0.054         0.063              0.043
total                     5,477           0.333                                2.433         6.987              5.229
===================== ========= =============== ================== ================= ============= ==================

Cells by unit and kind
======================

The partition goes from 27,871 cells at synthesis to 33,236 after layout: 1,085
clock buffers, 4,761 repair buffers, 540 hold cells and 340 tie and antenna
cells come in, and logic falls from 22,314 to 20,953. The top goes from 26,373
to 37,138. Fill and decap are left out (74,122 in the partition).

Partition after layout:

===================== ====== ===== =========== ============= ============== ========== =============== ====== ======
unit                   logic flops clock gates clock buffers repair buffers hold cells tie and antenna macros  cells
===================== ====== ===== =========== ============= ============== ========== =============== ====== ======
lanes                  3,102 1,488          36           240            721          4               0      0  5,591
mixer                  4,875   186           3            28            450          1               0      0  5,543
NCO                      198    50           0             8             37          2               0      0    295
CIC                    1,457   533           8            75            190          0               0      0  2,263
descriptor queue          48   591           4            86            229          0               0      0    958
correlator             1,366   634           2            93            529         90              82      2  2,798
dump                   2,069   733          11           104            845          0               1      0  3,763
rotate and accumulate  7,412   699           7            97          1,223        165             259      2  9,864
memory test              194   207           0            22            103         19               0      0    545
configuration            224   157           1            21            159         62               0      0    624
port registers             0   199           2            27            267        197               0      0    692
scan                       8     0           0             0              8          0               0      0     16
clock tree, shared         0     0           0           284              0          0               0      0    284
total                 20,953 5,477          74         1,085          4,761        540             342      4 33,236
===================== ====== ===== =========== ============= ============== ========== =============== ====== ======

Top after layout:

================== ====== ===== =========== ============= ============== ========== =============== ====== ======
unit                logic flops clock gates clock buffers repair buffers hold cells tie and antenna macros  cells
================== ====== ===== =========== ============= ============== ========== =============== ====== ======
ingress                 5    35           0             6             53         72               0      0    171
time base             482   173           1            22             80          8               0      0    766
Doppler             3,521   384           1            56            451         27               0      0  4,440
relay                   0   199           1            29             55         89               0      0    373
partition ports         0 1,468           4           215          1,338        187           1,475      0  4,687
magnitude           6,170 1,804           0           261          1,171         49               1      0  9,456
memory test           302   147           0            18             69         12               0      0    548
magnitude store       572   208           0            34            250         47             130      2  1,243
peak search         3,238   805           1           100            892        123               0      0  5,159
report              1,255 1,448           4           196          1,176      1,770               0      0  5,849
AXI and registers   2,302   594           0            87            767        137               2      0  3,889
clocks and resets       9    10           1             4             30          3               4      0     61
scan                    8    33           0            11             63          0              69      0    184
partitions              0     0           0             0              0          0               0      4      4
clock tree, shared      0     0           0           300              0          0               0      0    300
unattributed            0     0           0             0              7          0               1      0      8
total              17,864 7,308          13         1,339          6,402      2,524           1,682      6 37,138
================== ====== ===== =========== ============= ============== ========== =============== ====== ======

The tables at synthesis are in the survey's output (``power_xcorr_part.rst``
and ``power_xcorr_top.rst``); the rotate-and-accumulate unit has 8,650 cells
there and the Doppler unit is the largest of the top's logic per register.

Hold cells of the top's ECO stage
=================================

The ECO stage of release 1.1 found one endpoint under its 0.05 ns hold margin,
a magnitude SRAM address at +0.044 ns at the fast corner, and added 1,226 hold
cells and 18 repair buffers. The router's hold repair, by default, also keeps
slack in hand at endpoints that already meet the margin, so once started it
padded every endpoint up to about +0.09 ns. The groups below trace each hold
cell through buffers to the pin that it delays, and take each pin's worst hold
slack over the four modes at the fast corner on the routed database before the
stage, with the corner parasitics.

.. list-table::
   :header-rows: 1

   * - unit
     - endpoint
     - hold cells
     - pins
     - worst slack before, ns
     - median, ns
   * - u_report
     - scan input
     - 564
     - 468
     - +0.070
     - +0.114
   * - u_report
     - data input
     - 223
     - 246
     - +0.089
     - +0.133
   * - u_peak_search
     - scan input
     - 117
     - 93
     - +0.081
     - +0.107
   * - g_port
     - scan input
     - 66
     - 54
     - +0.084
     - +0.113
   * - u_relay
     - data input
     - 58
     - 54
     - +0.085
     - +0.114
   * - u_peak_search
     - data input
     - 36
     - 17
     - +0.086
     - +0.102
   * - u_ingress
     - data input
     - 31
     - 15
     - +0.106
     - +0.137
   * - g_magnitude
     - scan input
     - 25
     - 20
     - +0.083
     - +0.113
   * - u_doppler
     - scan input
     - 25
     - 24
     - +0.094
     - +0.112
   * - u_control
     - data input
     - 19
     - 14
     - +0.074
     - +0.128
   * - u_control
     - scan input
     - 17
     - 12
     - +0.072
     - +0.113
   * - u_relay
     - scan input
     - 15
     - 15
     - +0.100
     - +0.115
   * - u_mag_store
     - SRAM address
     - 12
     - 7
     - +0.044
     - +0.074
   * - u_mag_store
     - scan input
     - 11
     - 5
     - +0.074
     - +0.089
   * - u_time_base
     - scan input
     - 8
     - 4
     - +0.083
     - +0.113
   * - u_time_base
     - data input
     - 6
     - 2
     - +0.093
     - +0.094
   * - u_mag_store
     - data input
     - 4
     - 2
     - +0.088
     - +0.112
   * - g_magnitude
     - data input
     - 4
     - 3
     - +0.125
     - +0.162
   * - u_control
     - logic input
     - 1
     - 1
     - +0.325
     - +0.325
   * - g_port
     - data input
     - 1
     - 1
     - +0.120
     - +0.120
   * - u_doppler
     - data input
     - 1
     - 1
     - +0.127
     - +0.127

Every group but the SRAM address had at least +0.07 ns before the stage. Scan
inputs of the report unit's lists take most of the cells, and the report, relay
and ingress data inputs most of the rest. These are short paths between
registers that the top's tree clocks about 0.4 ns after the partitions'
registers (skew of all registers 0.526 ns at the slow corner), so they were
near the margin but not under it.

Clock of the magnitude SRAMs
----------------------------

Early clock arrivals on the routed database with the corner parasitics, in ns,
against the mean of the registers wired to each macro:

.. list-table::
   :header-rows: 1

   * - macro
     - fast: SRAM
     - fast: registers
     - fast: advance
     - slow: SRAM
     - slow: registers
     - slow: advance
   * - ``u_mag_store.g_sram[0]``
     - 0.767
     - 1.053
     - 0.285
     - 1.780
     - 2.472
     - 0.692
   * - ``u_mag_store.g_sram[1]``
     - 0.701
     - 1.001
     - 0.300
     - 1.681
     - 2.395
     - 0.714

The tree builds the advance to a target at the slow corner (0.75 ns at
placement), and it shrinks to about 0.29 ns at the fast corner, where the
macros' hold binds. The register that drives the worst address pin is clocked
later than that mean, so its own margin is smaller.

Findings and targets
====================

The top's own cells draw 27.3 mW, of which 92% is clock network, and most of it
is registers clocked in every cycle while their value does not change. By unit,
from the tables above, with the saving that a clock enable at the unit's own
work rate would give:

.. list-table::
   :header-rows: 1

   * - unit
     - work
     - clocked
     - fix
     - saving, mW
   * - magnitude units and the top's copy of the dump data
     - a dump word in about 7% of cycles
     - every cycle, Q changes on 0.7% of edges
     - one clock gate per unit, open while a word is in its pipeline; queue and
       noise floor on their own strobes; the dump copy on dump valid
     - about 8.9
   * - register file, bridge, AXI slave, configuration copies, partition
       configuration
     - no write while streaming
     - 70 to 92% of cycles, Q never changes
     - clock on a write, request or event, with synchronous clears folded into
       the enable
     - about 8.3
   * - memory-test collars, controller, checkers and command copies
     - none in ``func``
     - every cycle
     - clock only while the memory test runs or a compare is in flight
     - about 4.7
   * - sample-rate registers (NCO, front end, ring input, the top's sample chain)
     - 27% of cycles
     - every cycle
     - clock on the sample valid
     - about 4.1
   * - peak search, magnitude store and report data
     - about 1,100 cycles per integration
     - 61% of cycles or more
     - search datapath outside its idle state, store registers on their grants,
       report data on load
     - about 3.3
   * - Doppler phases
     - four steps per segment
     - 67% of cycles
     - phases clocked only after an announcement
     - about 1.1

The lanes (35% of the partition) are clocked at their work rate already, and
the mixer, CIC, rotation, dump and descriptor queue are already gated at their
duty. Every SRAM is enabled only on an access, and the multipliers' operands
are already held while idle, so neither needs a fix. Neither change of the plan
saves switching power by itself.

The savings are estimates from the tables: each is the idle clock-pin power of
the registers concerned and their share of the leaf tree, scaled by one minus
the new enable's duty. They assume that the new tree puts those registers'
leaf buffers behind the new gates. Sign-off's power takes the SRAMs' access
energy from their Liberty with independent pin probabilities, which by a hand
count is about 3 mW a partition below one energy per access. Release 1.2 is
compared by the same method, so the comparison holds.

The targets of release 1.2, from these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 target
   * - power at the workload, partition
     - 20.9 mW
     - at most 20.9 mW, about 18 mW expected from its share of the fixes
   * - power at the workload, top with partitions
     - 111.0 mW
     - at most 111.0 mW, about 85 to 90 mW expected with the first three fixes
   * - static drop at the top
     - 1.081%
     - at most 1.0%, since the fixes take about 20% of the current against the
       7.5% that 1.0% needs
   * - hold cells of the ECO stage, each level
     - 1,244 at the top, 0 in the partition
     - at most 100
   * - skew of all registers of both levels, slow corner
     - 0.526 ns
     - at most 0.25 ns

Not checked here: glitch power, which the activity (a run without cell delays)
does not hold, and the SRAMs' internal power beyond their Liberty.

Clock enables at the sample rate, in the correlator and at the ports
=====================================================================

The survey of release 1.2's first layouts (19.59 mW a partition) still showed
registers clocked in every cycle that take new data in few of them: the NCO,
the front end and the ring registers at the sample rate, the correlator's
template host registers, read data and pass counters, and the copies of the
samples on their way from the ingress to the partitions. Each group of
registers that loads on one strobe now has one clock gate, with that strobe
as its enable, and loads only through it. The gates of registers whose reset
value is used (the NCO phase and the write slot count) stay open while
``rst_n`` is low, as in the decimator. Every gate takes ``test_mode`` on its
test enable. No port, register, mode or result changes.

.. list-table::
   :header-rows: 1

   * - fix
     - registers
     - count
     - enable
   * - sample rate, partition
     - ``u_nco`` lower phase, carry and frequency copy
     - 33
     - ``advance``, the sample valid
   * -
     - ``u_nco`` upper phase
     - 16
     - ``advance_delayed``
   * -
     - ``front_i``, ``front_q``
     - 32
     - ``smp_valid``
   * -
     - ``written``, ``ring_din``
     - 42
     - ``decimated_valid``
   * -
     - ``ring_word``
     - 32
     - a ring read returning (``token_valid[1]`` without ``token_zero[1]``)
   * - sample rate, top
     - ``u_ingress`` samples
     - 32
     - ``in_valid`` and ``in_ready``
   * -
     - ``u_relay`` samples
     - 32
     - ``smp_valid_in``
   * - correlator
     - ``host_we``, ``host_addr``, ``host_wdata``, ``host_bm``
     - 42
     - ``tpl_req``
   * -
     - ``tpl_mem_addr``
     - 9
     - ``fetch`` or ``host_issue``
   * -
     - ``tpl_din``, ``tpl_mem_bm``
     - 32
     - ``host_issue``
   * -
     - ``tpl_word``
     - 16
     - a template read returning (``fetch_pipe[1]`` or ``host_pipe[1]``)
   * -
     - ``chips``
     - 16
     - a chip word loaded or a step issued
   * -
     - ``chips_next``
     - 16
     - the next chip word loaded
   * -
     - ``last_iseg``
     - 15
     - ``dop_valid``, the announcement
   * -
     - ``pass_index``, ``lag0``, ``done_lag0``, ``done_seg_last``
     - 23
     - ``segment_start`` or the last read of a pass
   * - port copies
     - ``g_port`` samples, each partition
     - 32
     - ``smp_valid_in``

The counts are those of the partition's netlist and of the top's RTL. The
mixer, decimator and lanes were looked at and left as they are. Their data
registers are already gated at their work (the lanes shift in 81% of cycles
and accumulate in 75%), and what is still clocked in every cycle there is the
valid and mark pipelines, about 20 registers with no enable of their own.

Power of the partition
----------------------

After the change the partition was laid out again from its RTL (``make
final-part THREADS=4``), and ``signoff run signoff/xcorr_part.toml --only
power`` gave 18.289 mW at the workload, against 19.589 mW on the first
layouts of release 1.2. The unit tables were taken from that run's
per-instance table by ``scripts/power_survey.py``. Rows that moved by more
than 0.02 mW, in mW:

===================== ====== ======
unit                  before  after
===================== ====== ======
correlator             4.412  3.583
NCO                    0.333  0.140
port registers         0.239  0.137
clock tree, shared     1.290  1.117
lanes                  7.471  7.391
CIC                    0.903  0.874
mixer                  1.226  1.267
rotate and accumulate  3.044  3.130
total                 19.589 18.289
===================== ====== ======

The correlator's registers are clocked in 19.9% of cycles instead of 55.3%,
and their idle clock pins fall from 1.193 to 0.371 mW. The NCO is clocked in
28.7% of cycles instead of every cycle. The port registers draw less with no
change of their own, because the top now holds a partition's sample inputs
between valid samples, so they toggle less. The rotate-and-accumulate unit and
the mixer rose with the new clock tree and repair buffers (the rotation's tree
and gates from 0.228 to 0.310 mW), not from their registers, whose clocking
is the same.

The partition has 22,415 cells at synthesis against 22,977 and 27,565 placed
cells against 28,078, since a gate replaces the hold multiplexer of its
registers. The top has 20,051 cells at synthesis against 20,084. The layout of
the new partition met setup with 0.340 ns to spare at the slow corner and hold
with 0.066 ns at the fast corner by the flow's own reports, and its ECO stage
added no cells.

With the bench as it stood at commit ``7eef48b`` every run passes at both levels, as does the four-state
check, and coverage stays at 100% of lines at both levels. The mutant draw
moved with the new text. The partition keeps 26 of 30 and 17 of 20. Against
the first pass, a stuck ``segment_busy`` is now caught and an inverted
``count[2]`` of the descriptor queue survives, which only one random start
state of a reset case caught before. An inverted announcement condition of
``have_last_iseg`` takes the place of that of ``last_iseg``. It shows only
where the first announcement after a reset is not the first segment of an
integration, which no case sends. The top falls from 27 to 25 of 30, under its bar of 26,
with 19 of 20 in control logic. Its two new survivors remove the reset of
``u_relay.smp_valid`` and of the NCO's ``advance_delayed``. Both registers
copy a valid bit whose source is held clear through the whole minimum reset,
so no case of that bench can see them, and the logic of neither changed
here.

Not run with this change: the top's layout and power (they come from the
integration run), the timing of the ingress gate, whose enable comes from
``in_valid`` with its 5.5 ns input delay, and a whole sign-off of either
level. The time base's copy of the samples is still clocked in every cycle.
