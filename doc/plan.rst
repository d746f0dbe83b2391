==========================
seaboard-xcorr design plan
==========================

seaboard-xcorr is the leakage-tag correlator of a cable-leakage field receiver.
It takes one complex sample stream at 32 MS/s, tracks four tagged carriers in
four copies of one hardened partition (``xcorr_part``), and reports the
strength, Doppler bin and arrival delay of each leak on a 64-bit stream. It is
built in IHP SG13G2 for a core clock of 117.5 MHz (8.51 ns). Ports and
registers are specified in the interface document; this document specifies the
function, the arithmetic, the time base, resets, modes and the floorplan.

Levels
======

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``xcorr_top``
   * - partition (one per carrier, index 0 to 3)
     - ``xcorr_part``, instances ``u_part0`` to ``u_part3``
   * - lag lanes per partition
     - parameter ``LANES``, 12 (12 to 24 allowed)
   * - modes
     - ``func``, ``shift``, ``capture``, ``mbist``
   * - clocks
     - ``clk`` (core), ``axi_clk`` (``clk`` divided by two),
       ``axi_clk_out`` (``axi_clk`` forwarded to a port)

Arithmetic conventions
======================

All values are two's complement unless called unsigned. ``rnd(x, k)`` is
``(x + 2**(k-1)) >> k`` with an arithmetic shift, which rounds halves towards
plus infinity. ``sat(x, m)`` limits ``x`` to the range ``-m`` to ``m``.

Sine table
----------

The quarter table holds 65 entries, ``Q[j] = floor(32767 * sin(2*pi*j/256) + 0.5)``
for ``j`` from 0 to 64. A phase index ``p`` of 8 bits gives

.. list-table::
   :header-rows: 1

   * - ``p``
     - ``SIN[p]``
   * - 0 to 64
     - ``Q[p]``
   * - 65 to 128
     - ``Q[128 - p]``
   * - 129 to 192
     - ``-Q[p - 128]``
   * - 193 to 255
     - ``-Q[256 - p]``

and ``COS[p] = SIN[(p + 64) mod 256]``. The carrier NCO and the Doppler phasors
both use this table, indexed by the top eight bits of a 32-bit phase.

Complex rotation
----------------

Rotating a sample ``(I, Q)`` by a phase index ``p`` with a shift ``k`` gives

* ``I' = rnd(I * COS[p] + Q * SIN[p], k)``
* ``Q' = rnd(Q * COS[p] - I * SIN[p], k)``

which multiplies by ``exp(-j * 2*pi * p/256)`` scaled by ``32767 / 2**k``.

Data path
=========

The core clock gives 117.5 / 32 = 3.67 cycles per ingress sample and 29.375
cycles per decimated sample. Every unit below runs on ``clk``.

Ingress (top)
-------------

A sample is accepted in a cycle where ``in_valid`` and ``in_ready`` are both
high. ``in_i``, ``in_q``, ``in_valid`` and ``time_mark`` are registered at the
west edge and carried east in a register pipeline with the same number of stages
to every partition. ``in_ready`` is driven from a flop. It is high when the core
is out of reset, no memory test runs and every partition reports room in its
sample ring.

A time mark sampled at clock edge *t* reaches the ``restart`` input of every
partition in the cycle that ends at edge *t* + 4, together with the sample
accepted at edge *t*, if any. The mark belongs to that sample or, where no
sample was accepted at edge *t*, to the next sample accepted. This latency is
fixed and equal for all four partitions (requirement: at most five cycles).

Carrier NCO and mixer (partition)
---------------------------------

The NCO holds a 32-bit phase ``theta``, zero after reset. Each accepted sample
``(I, Q)`` is mixed with ``p = theta[31:24]`` and shift 15, giving a 17-bit
result (at most 46,341 in magnitude), and then ``theta`` advances by the
carrier's ``NCO_FREQ`` register, modulo ``2**32``. A write to ``NCO_FREQ``
applies to every sample accepted after its AXI response and to none accepted
before its address and data handshake (interface, Requests that meet on one
resource). The phase is never reset by a mark or a realignment.

Decimator (partition)
---------------------

A three-stage CIC filter decimates by eight. Accepted samples are grouped into
slots. A slot closes after its eighth sample, or just before a marked sample
when the slot holds at least one sample, so a mark always opens a new slot with
the marked sample. Each closed slot yields one decimated sample.

* Integrators: ``A1 += x``, then ``A2 += A1``, then ``A3 += A2`` for every
  accepted sample, 26 bits each, wrapping, where each stage adds the value that
  the stage before it has just taken. A step input of 1000 therefore gives the
  outputs 234, 891 and 1000.
* At each slot close, the combs take ``A3`` (as it stands after the slot's last
  sample): ``C1 = A3 - A3_prev``, ``C2 = C1 - C1_prev``, ``C3 = C2 - C2_prev``,
  26 bits each, wrapping, where ``_prev`` is the value at the previous close
  and each comb takes the value that the comb before it has just formed.
* Output: ``y = sat(rnd(C3, 9), 32767)`` for each of I and Q.

The gain is ``8**3 = 512``, so full-scale input gives at most
``46,341 * 512 < 2**25``, and 26 bits hold every comb value exactly. A slot that
a mark shortens spans fewer than eight samples, and the three outputs that
follow it are formed over uneven spans. They are computed by the same formulas
and are deterministic, but the whole history of the integrators enters their
combs, so their comb values can take any 26-bit value, wrapping, and the output
saturates. Their filter response is distorted. With a 64-segment template
that touches 3 of 8,192 chips.

All registers of the decimator are zero after reset. The top counts slots with
the same rule, so that slot *k* since reset is decimated sample *k* in every
partition, and its sample ring address is ``k mod 512``. The first slot after
reset is slot 0.

Sample ring (partition, 512x32)
-------------------------------

Decimated sample *k* is written once to ring address ``k mod 512`` as
``{I[15:0], Q[15:0]}``. The partition counts the slots written since reset, and
the next write is the slot that this count names. The count rises at the 13th
clock edge after the edge that takes a slot's eighth sample on ``smp_``, or at
the 12th after the edge that takes the marked sample before which a shorter
slot closes. A descriptor on ``dop_`` is read against the count as it stands
after the edge that takes it, so at the ports the next write is the number of
slots closed 13 or more edges before that edge (12 or more where a marked
sample closed them). Segment *s* starting at slot ``a`` needs samples
``a`` to ``a + 382``. The partition lowers ``smp_ready`` while the distance
from the oldest start still needed (the segment being correlated and every
descriptor in the queue) to the next write is 504 or more, which leaves eight
slots (64 ingress samples) for samples already in flight. Every queued start is
compared, because a wrap starts 16 slots before its announcement and so can
start before the segment ahead of it.

Lag lanes (partition)
---------------------

For a segment that starts at slot ``a`` with template segment index ``t``, the
lanes compute for each lag ``l`` from 0 to 255

``S[l] = sum over n = 0..127 of c[n] * x[a + n + l]``

where ``x`` is the decimated sample and chip ``c[n]`` is +1 where bit
``n mod 16`` of template word ``8*t + n/16`` is 1, and -1 where it is 0. A
segment starts once sample ``a + 382`` is in the ring. The lags are taken in
passes of ``LANES`` consecutive lags; a pass reads the ring once per step,
shifts the sample into a register of ``LANES`` samples and adds or subtracts it
in each lane. Each component of ``S`` needs 23 bits: ``128 * 32767 < 2**22``.
A pass costs 128 steps plus about ``LANES + 4`` cycles of fill, flush and ring
writes, so with 12 lanes a segment of ``ceil(256 / 12) = 22`` passes takes about
``22 * 144 = 3,170`` cycles, or 24.8 cycles per decimated sample against 29.375
available. ``LANES`` was set to 12 after the trial synthesis, as the value of
12 to 24 that comes nearest the estimate of 18,000 cells per partition; every
value gave more (27,810 cells at 12 and 33,001 at 24), because the rest of the
partition takes about 22,800 cells whatever the lane count.

Rotate and accumulate (partition)
---------------------------------

Each segment carries four Doppler phasors ``p_h`` (``h`` from 0 to 3) in its
descriptor. For each lag ``l`` and hypothesis ``h`` the rotated sum is
``R = rotate(S[l], p_h)`` with shift 22 (15 for the phasor's scale and 7 more).
Its components are at most ``ceil(5,931,356 * 32767 / 2**22) = 46,339``, so 31,250
segments add up to at most ``1,448,093,750 < 2**31``, and the 32-bit
accumulator never wraps.

Four multipliers form ``R`` in two cycles. ``COS[p_h]`` and ``SIN[p_h]`` are
each split into a signed high byte and an unsigned low byte, so that
``COS = 256 * COS_high + COS_low``. The first cycle multiplies ``S[l]`` by the
high bytes and the second by the low bytes, and the sum of the first cycle is
weighted by 256 and added to that of the second before the one rounding, so
``R`` is exact. Each multiplier keeps its component of ``S[l]`` for the whole
lag, and only its phasor byte changes.

The coherent accumulator holds 1,024 complex words, ``{I[31:0], Q[31:0]}``, in
two 512x64 SRAMs: hypotheses 0 and 1 in ``acc0`` and 2 and 3 in ``acc1``, at
address ``{l[7:0], h[0]}``. For each lag and hypothesis, in the order lag 0 to
255 and within a lag hypothesis 0 to 3:

* in a segment that is not the first of its integration, the word becomes
  ``old + R``;
* in the first segment of an integration, the word becomes ``R``; where the
  segment's dump flag is set, ``old`` is sent first on the dump stream.

A word is updated once per segment, and about 2,300 cycles pass between two
updates of one word, so no bypass is needed.

A lag takes eight cycles, two for each hypothesis, and starts only when a
free-running count of eight cycles is at 0. Hypothesis ``h`` takes its high
bytes in cycle ``2h`` and its low bytes in cycle ``2h + 1``. A pass of 12 lags
therefore takes 96 cycles, and at most 103 with the wait for cycle 0, against
the 139 to 144 cycles in which the lanes deliver the next pass. Each word is
read in cycle ``2h + 1`` of its lag and written four cycles later, so each
macro is accessed only in odd cycles and never read and written in one cycle.
An assertion in the RTL fails where a read and a write of one macro fall in
the same cycle. The macro enables are high in these cycles of a lag, where
cycles 9 and 11 are cycles 1 and 3 of the next lag:

.. list-table::
   :header-rows: 1

   * - cycle
     - ``acc0``
     - ``acc1``
     - dump push
   * - 1
     - read ``h`` 0
     -
     -
   * - 3
     - read ``h`` 1
     -
     - ``h`` 0
   * - 5
     - write ``h`` 0
     - read ``h`` 2
     - ``h`` 1
   * - 7
     - write ``h`` 1
     - read ``h`` 3
     - ``h`` 2
   * - 9
     -
     - write ``h`` 2
     - ``h`` 3
   * - 11
     -
     - write ``h`` 3
     -

The first segment of an integration reads no word where it does not dump. In a
segment that dumps, the old word is pushed into a buffer of seven words in the
order of hypotheses, so dump words leave the partition at most once every two
cycles. A word is offered on ``dmp_data`` only once the next word has been
pushed or no lag is being written, so that two words share the buffer at every
push. A lag of such a segment starts only when at most three words are held or
due in the buffer, and then reserves four. With ``dmp_ready`` high at most three
are held or due at any start, so the dump never delays the rotation, and with
``dmp_ready`` low the buffer never overflows. A realignment stops the lag being
issued, empties the buffer and cancels every write and push of the lag after
the cycle in which it arrives.

Segment descriptors (partition)
-------------------------------

Each segment is announced by a descriptor (``dop_`` ports): its start slot
``a mod 512``, template segment index, integration segment index, first and dump
flags and four phasors. The partition queues up to eight descriptors and takes
them in order. Pushing into a full queue drops the descriptor and pulses
``sts_overflow``. A descriptor whose integration segment index is neither 0 with
the first flag set nor one more than the previous one pulses ``sts_order``; it
is still processed. ``realign`` empties the queue, stops the segment being
correlated and any dump in progress, and the partition is ready for a new
descriptor within 32 cycles.

Eight is the most that legal marks and writes leave waiting while a sample is
offered in every cycle. A descriptor waits from its announcement until the
segment before it ends. Every start lies 0 to 16 slots before its announcement,
and the ring guard keeps the top's slot count within 511 slots of the oldest
start still needed, so every waiting descriptor was announced within 511 slots
of the start of the segment being correlated, or of an earlier wrap start.
Within one template, boundaries are 128 slots apart. A template start that a
mark gives is at least 112 slots after the previous template's start
(``T - 16``), and a wrap at ``T + 16`` is announced at least 144 slots after it.
A write that lowers ``TEMPLATE_LEN`` just after a boundary adds one announcement
1 to 16 slots after that boundary (a rejoin, or a wrap at ``T + 16`` with start
``T``), so such a pair costs at least 129 slots of template. A write that puts
``T + 16`` in the past needs a template at least 145 slots old, and its wrap is
announced at the next slot with a start 15 slots before the write. The model's
enumeration of these rules (``model/descriptor_bound.py``) finds eight as the
most. One densest sequence follows a correlated boundary with its own pair
partner one slot later, an early rejoin 112 slots after that and three pairs of
129 slots, announced at slots 1, 113, 241, 242, 370, 371, 499 and 500 from the
correlated start. Another follows it with a wrap past ``T + 16`` at slot 1
(start -15), an early rejoin at 97 and three pairs up to slot 484, within the
496 slots that the wrap's start leaves. A window of 513 slots would admit nine.
With ``INTEG_LEN`` at least 2 at most every second of them opens an
integration, so the magnitude unit's queue of four pending dumps suffices.

Time base (top)
---------------

The time base counts accepted samples and slots by the decimator's rule. While
``CTRL.ENABLE`` is low it announces nothing. The first mark after enable realigns
(below).

Segments of a template start every 128 slots after the template's start. The
expected start of the next template is ``T = start + 128 * TEMPLATE_LEN``.

* A mark at slot ``m`` with ``T - 16 <= m <= T + 16`` re-aligns: the next
  template starts at ``m``. Its first segment is announced at ``m``. The
  integration goes on, so its segment numbering continues.
* Where no mark comes by ``T + 16``, the template wraps: its first segment
  starts at ``T`` and is announced at ``T + 16`` with start slot ``T``, and
  ``MISSED_MARKS`` counts one.
* Any other mark realigns: the current integration is abandoned and not
  dumped, ``realign`` goes to every partition with the marked sample, and a new
  integration starts at ``m`` with template segment 0. Its first segment is
  announced 32 cycles after the mark, so a configuration write in those cycles
  leaves the integration that it starts valid.

The announcement at ``T`` is held until ``T + 16``, because until then a late
mark cannot be told from a missing one. Samples are never lost by the hold: the
previous segment, still queued, keeps the ring from being overwritten.

A write to ``TEMPLATE_LEN`` moves ``T`` at once. Where a lower value puts
``T + 16`` in the past, the template wraps at the next slot, ``MISSED_MARKS``
counts one, and the wrap takes the start slot 16 slots before that slot. A later
mark realigns. Where a higher value makes a slot already passed a boundary, that
boundary is not announced, and the template goes on to the next one.

A mark sampled while ``in_ready`` is low is acted on at once. The segment that
it opens is announced as for any other mark, counted from the edge that samples
the mark, also where the marked sample transfers much later. ``INTEG_COUNT``
therefore moves at that time, and a configuration write in the gap invalidates
the new integration.

An integration holds ``INTEG_LEN`` consecutive segments (2 to 31,250). The first
integration after a realignment starts at the mark; each later one starts with
the segment after the previous one ends. Integrations are numbered from 0 after
each realignment, modulo ``2**16``. Marks while ``ENABLE`` is low still open a
slot, so the NCO, the decimator and the slot count run whether or not the time
base is enabled. Two marks with no accepted sample between them mark the same
sample, and the second counts as a mark of its own only where the first came
while ``ENABLE`` was low.

The Doppler phase of hypothesis ``h`` is 0 in the first segment of an
integration and advances by ``DOPPLER_STEP[h]``, modulo ``2**32``, in each later
segment. The descriptor carries ``p_h = phase[31:24]`` as ``{COS, SIN}``.

All four hypotheses share one sine table and one 32-bit adder. The phases for
the next segment are formed in fixed cycles after each announcement, hypothesis
0 first, and each is read from the table in the cycle after its sum into one of
four staging registers. The sum is ``DOPPLER_STEP[h]`` plus the phase just
announced, or plus 0 where that segment was the first of its integration. In
the table below the announcement is in cycle *A*.

.. list-table::
   :header-rows: 1

   * - cycle
     - adder forms the next phase of
     - table reads the next phase of
   * - *A*
     - none
     - none (the descriptor phasors are loaded)
   * - *A* + 1
     - hypothesis 0
     - none
   * - *A* + 2
     - hypothesis 1
     - hypothesis 0
   * - *A* + 3
     - hypothesis 2
     - hypothesis 1
   * - *A* + 4
     - hypothesis 3
     - hypothesis 2
   * - *A* + 5
     - none
     - hypothesis 3

The table's index changes only at the starts of cycles *A* + 2 to *A* + 5, and
the adder's inputs only at the starts of *A* + 1 to *A* + 5, so the table
switches four times a segment, no more often than one table per hypothesis
would. A first segment takes the phasor of phase 0 (``COS`` 32,767, ``SIN`` 0)
and does not read the staging registers. Every other announcement loads the
descriptor phasors from them.

Two announcements that are not both first segments are at least 96 slots
apart, as where a template wraps at ``T + 16`` and the next mark comes at the
earliest slot of the following window. A slot needs at least one accepted
sample, so that is at least 96 cycles, and the staging has always ended when it
is used. There is one exception. A write that lowers ``TEMPLATE_LEN`` can take
effect in the cycle between a segment boundary and a marked sample that falls
into the new, shorter window, and the time base then announces the boundary
and, in the next cycle, the rejoin at the mark. Each announcement therefore
restarts the schedule above at cycle *A* + 1, and the phases that the second
announcement starts are formed in full from its own restart. Where the rejoin
is a first segment (the boundary was the last segment of its integration), the
integration that it opens is valid and is dumped with those phases. Where it is
not, the write has invalidated its integration, whose phasors are never used.

The sums take ``DOPPLER_STEP`` as it stands in their cycle. A write to it
invalidates the integration in progress (see Validity of results), and the
next integration starts with a first segment, whose staging takes the new
value. The phasors of a valid integration therefore follow the rule above. An
assertion in the RTL checks every announcement that is neither a first segment
nor of an integration already invalidated by a write, a reset, a realignment or
the memory test: four lookups must have come since the previous announcement,
and each staging register must hold the table's value at the current phase of
its hypothesis.

Validity of results
-------------------

An integration is valid unless one of these events comes between its first
segment's announcement and the first word of its dump: a reset, a realignment,
a memory test, a write to ``TEMPLATE_LEN``, ``INTEG_LEN``, ``DOPPLER_STEP`` or
``CTRL``, or, for one carrier only, a write to that carrier's ``NCO_FREQ`` or
template. The first segment of integration *i* + 1 carries the dump flag of
integration *i* as it stands then; an integration that is already invalid is
not dumped. One that becomes invalid after that but before the first word of
its dump is dumped and discarded by the magnitude unit. An event after the
first word of the dump does not touch that integration, since its last segment
has then been accumulated.

Magnitude and noise floor (top)
-------------------------------

One magnitude unit per carrier takes that partition's dump, at most one word per
cycle. A dump is taken only from a word flagged ``dmp_first``; words without a
taken first word are ignored. For each word

``M = min(2**30 - 1, max(|I|, |Q|) + (min(|I|, |Q|) >> 1))``

with ``|I|`` and ``|Q|`` as 32-bit unsigned values. For each lag the unit keeps
the largest ``M`` of the four hypotheses and its bin ``h`` (the lowest ``h`` on
a tie), writes ``{h[1:0], M[29:0]}`` to the magnitude SRAMs at carrier and lag,
and adds ``M`` into a 38-bit noise-floor sum ``NF`` (``256 * (2**30 - 1) < 2**38``).
A realignment cuts a dump short: the unit returns to waiting for a first word and
the partial dump is discarded. A dump that is discarded is not searched.

Peak search and report (top)
----------------------------

After the 256th lag of a taken dump, carrier ``c`` is searched, unless its
previous list has not been fully sent, in which case the result is dropped and
``DROPPED_RESULTS`` counts one. A search reads lags 0 to 255 and computes
``THR = (NF * THRESHOLD) >> 12``, the noise-floor mean times ``THRESHOLD / 16``.
Lag ``l`` is a peak when

* ``M[l] > THR``, and
* ``l = 0`` or ``M[l] > M[l-1]``, and
* ``l = 255`` or ``M[l] >= M[l+1]``.

The list keeps the eight strongest peaks, by ``M`` descending and, for equal
``M``, by lag ascending. Searches of different carriers run one at a time in the
order that their dumps end (lowest carrier first for dumps that end in the same
cycle), and each list is sent whole on the report stream, entry 0 first. The
order between carriers is therefore free, and the order within a carrier is
fixed. A report carries the number of the integration that was dumped. An
empty list sends nothing. The search of all four carriers takes about 1,100
cycles, well inside the two segments (7,520 cycles) of the shortest integration,
so the search ends before the next dump writes the magnitude SRAMs.

Throughput
----------

The workload offers one sample every 3.67 cycles (64 samples in 235 cycles) and
must be accepted without back-pressure, 32.0 MS/s or more.

Clocks
======

``clk`` is 117.5 MHz (8.51 ns) in ``func`` and ``mbist`` and 25 MHz (40 ns) in
``shift`` and ``capture``. ``axi_clk`` is ``clk`` through a clock gate (``sg13g2_slgcp_1``)
whose enable is high in alternate cycles; the SDC creates it as a generated
clock, divided by two, on the gate's output. It is forwarded through a buffer
to ``axi_clk_out`` on the east edge, and the AXI port delays are taken against
that pin. Paths between ``clk`` and ``axi_clk`` are timed as synchronous paths.

The divider flop is set (enable low, ``axi_clk`` stopped) only while both
resets are asserted, so a reset of one domain alone never stops, shortens or
shifts ``axi_clk``. The set waits one cycle after both synchronized resets are
asserted, so the AXI slave still sees an edge with its reset asserted. Counted
at the ports: where both resets are sampled low together at two or more
consecutive edges, the first being F, ``axi_clk`` gives its last rising edge at
or before F + 5; where either reset is then first sampled high at edge E,
``axi_clk`` rises at E + 5 and at every second edge after it. Where both are low
together at one edge only, ``axi_clk`` runs on unchanged. In test mode the gate's test
enable is high, so ``axi_clk`` is ``clk`` and every flop shifts and captures
on ``clk``.

Resets
======

Both resets are active low and enter through synchronizers of two flops on
``clk``, for both edges, followed by two more flops that drive the domain's
reset, so each domain enters and leaves reset on a clock edge, four cycles
after its input. The synchronizer's output warns the other domain two cycles
(one ``axi_clk`` cycle) ahead, so that neither domain acts on a request from a
domain that is about to be cleared. The AXI ready signals come from flops on
``axi_clk`` and are raised only at an ``axi_clk`` edge at which the core's
warning is high, so the master takes a raised ready at the latest at the edge
at which the core enters reset. In test mode both synchronizers are bypassed
and ``rst_n`` drives the resets directly.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - behaviour
   * - ``rst_n``
     - core, both levels
     - 8 ``clk`` cycles
     - Clears all core logic. ``in_ready`` and ``rpt_valid`` are low while the
       core domain is in reset, from the fourth edge after ``rst_n`` falls to
       the fourth edge after it rises. No AXI access is taken while the core is
       in reset; one taken at the edge at which it enters reset is answered
       with SLVERR. An AXI access that the slave accepted
       and that is not finished is answered with SLVERR. Marks are ignored and
       the next enable starts unaligned.
   * - ``s_axi_aresetn``
     - AXI
     - 8 ``clk`` cycles (4 ``axi_clk`` cycles)
     - Clears the AXI slave alone. An access that the core has taken completes
       there and its response is dropped. The core's registers keep their
       values.

Both resets must be applied together at power-up, for at least the minimum
length with ``clk`` running, because every flop powers up at random and the
synchronizers themselves need four edges to reach their domains; until then
neither domain's state is defined. A reset of one domain alone is defined only
after that.

Each domain stays in reset for as long as its input is low, because both
edges pass through the same four flops. The lengths cover the bridge's handshake
(two ``axi_clk`` cycles) with a margin, and at power-up the four edges that
the synchronizers need come on top. Both asserted together for the same length
also clear the clock divider. After either reset ends, the first access is
accepted in the first cycle that the slave raises its ready signals.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk`` 8.51 ns, ``axi_clk`` and ``axi_clk_out`` 17.02 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``mbist_en`` 0
     - ``clk`` 40 ns
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` 0, ``mbist_en`` 0
     - ``clk`` 40 ns
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk`` 8.51 ns, ``axi_clk`` and ``axi_clk_out`` 17.02 ns

``mbist_en`` is held only in ``shift`` and ``capture``. In ``func`` and
``mbist`` it is timed into the flop that samples it, because its fall ends a
running test while ``clk`` runs.

Every flop is a scan flop, and every clock gate is ``sg13g2_slgcp_1`` behind
the wrapper ``xcorr_clock_gate``. Each level has eight scan chains; top-level
chain *k* runs through the top's segment *k* and then chain *k* of ``u_part0``
to ``u_part3``.

``capture`` is stuck-at capture at the scan clock. With ``test_mode`` at 1
every clock gate is open, the divider passes ``clk``, so the ``axi_clk``
registers are clocked on every ``clk`` edge, and the resets of both domains
come from ``rst_n`` through the bypass. Its checks differ from ``shift`` in
that the functional paths are live: between the two register domains, into
and out of the SRAMs, and from ``rst_n`` through the bypass to every
register's reset pin (recovery and removal) and into the synchronizers. The
tester drives ``rst_n`` in ``capture`` like any other input, within 20 ns of
the ``clk`` edge. At-speed capture is not part of the specification, and no
mode times it.

Memory test
-----------

With ``mbist_en`` high when the core reset ends, the controller runs March C-
on all 18 macros at once through their BIST ports: up (w0); up (r0, w1); up (r1,
w0); down (r0, w1); down (r1, w0); up (r0), with all-zero and all-one
backgrounds and full bit masks. The partitions compare their own read data and
keep a sticky fail bit per macro; the top does the same for the two magnitude
SRAMs. The test ends when ``mbist_done`` rises, and ``mbist_done`` then stays
high, with ``mbist_fail`` valid, until ``mbist_en`` falls or the core is reset.
From that reset release until ``mbist_en`` falls, ``in_ready`` is low and the
time base is idle; afterwards the time base starts unaligned. An AXI access
that waited for the test completes once ``mbist_done`` has risen.
``mbist_en`` rising at any other time starts nothing. ``A_BIST_EN`` changes only with every enable of
the macro low in the cycle before and after. The test takes ``10 * 512`` cycles
plus about 20.

SRAMs
=====

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count and place
   * - sample ring
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - one per partition
   * - template
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - one per partition
   * - coherent accumulator
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - two per partition
   * - lag magnitude
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - two at the top

Each macro stands behind a wrapper (``xcorr_sram_512x16``, ``xcorr_sram_512x32``,
``xcorr_sram_512x64``). The slow-corner clock-to-output is 6.25 to 6.56 ns, so
read data goes straight into a flop placed at the pin row. ``A_DLY`` is tied
high and ``A_BIST_CLK`` is on the clock net of ``A_CLK``. The input hold times
are large (about 1.0 ns on ``A_DIN`` and 0.9 ns on ``A_ADDR`` at the slow
corner), so the clock tree clocks every macro about 0.75 ns ahead of the flops
around it at the slow corner; that also gives the read path its margin.

Floorplan
=========

The partition is a 1.5:1 portrait rectangle at 52% utilization, with its pins on
the south edge. From the south edge up it holds the pin row with the front end,
configuration and lanes; the ring and template in R0 with their pins facing down
to the lanes; one accumulator mirrored (MX) with its pins facing up; the
rotate-and-accumulate band; and the other accumulator in R0 at the north edge
with its pins facing down. The macros are flush with the west edge, and the
column east of them carries lane sums north and dump data south. The first sizes
are derived from the trial synthesis in the run records.

The top places the four partitions in a row from west to east with channels of
40 um (at most 60 um), above a strip of top logic along the south edge. The
strip holds the ingress and time base at its west end, a magnitude unit below
each partition, the magnitude SRAMs near the middle, and the peak lists, report
and AXI interface at its east end. The clock pin is at the middle of the south
edge. The partition outline is its core plus 10 um, and the die adds 60 um a
side, where the supply ring stands 20 um clear of the core so that the
partitions' 10 um halos never cut it. The channels between partitions carry
straps, trunks and wires but no cells.

The outlines are derived at each RTL freeze from the first synthesis of the
frozen RTL, with every flop counted as its scan twin, and are then frozen in
the layout settings. At the freeze of release 1.2 the partition's cells take
505,365 um2 and its four SRAMs 425,234 um2. At 52% that is a core of 1,789,613
um2, which on a 1.5:1 rectangle rounded up to the site and row grids is
1,092.48 x 1,640.52 um, and the outline is 1,112.64 x 1,663.20 um (1,850,543
um2, against 1,970,380 um2 in release 1.1). Four outlines and three channels
of 40.32 um make the top's core 4,571.52 um wide. The top's cells and
magnitude SRAMs take 740,830 um2, so the strip at the 30% density of release
1.1 would be 540.54 um high. It is 491.40 um (33%), the lowest of the heights
tried whose global route overflowed no more than at 540.54 um. The die is
4,692.48 x 2,275.56 um (10,678,020 um2, against 11,604,394 um2 in release
1.1).

The outlines stay frozen when the RTL changes after the freeze. The repairs
since release 1.3.1, the eight-entry descriptor queue and the guard of every
queued start above all, take the partition's synthesized netlist to 55.0% of
its outline, a miss against the 52% of the freeze that the floorplan check
lists.

Spare cells
-----------

Release 1.3 gives each level islands of spare cells, so that a fault found
after the base layers are frozen can be mended in metal alone. The islands
stand on a grid of 150 um over the standard-cell rows. None sits over or within
the halo of an SRAM or a partition, in the top's channels or in the
partition's pin row. A grid point that falls into such a keep-out, or over a
macro, is moved to the nearest legal place, so that every band of rows between
keep-outs holds islands near its edges. Where that place lies within 75 um of
an island already placed, the point is merged into that island. Every register
then lies within about 110 um of an island, and the largest distance in the
routed layout of each level is recorded in its release record.

The mix follows from the fixes that an island must serve, each within one
island and each touching only a few existing nets.

.. list-table:: Small fixes and the spare cells that each takes
   :header-rows: 1

   * - fix
     - cells
   * - one more counter bit, toggled by the carry in, with its carry out
     - flip-flop, XOR2, NAND2 and inverter
   * - one more state bit whose next state is a.b + c or (a + b).c
     - flip-flop, AOI21 or OAI21, inverter
   * - a changed condition of two signals (an enable, a clear), either polarity
     - NAND2 or NOR2, and an inverter where the polarity needs it
   * - a changed choice between two values (a default, a select)
     - MUX2
   * - an inverted signal
     - inverter

A counter bit and a state bit together take both flip-flops, the XOR2, one
NAND2, one of AOI21 and OAI21, and both inverters, and leave one NAND2, two
NOR2, the other complex gate and the MUX2 for a changed condition or choice
beside them. One island therefore holds two scan flip-flops
(``sg13g2_sdfrbpq_1``, the type of 99% of the design's registers), two each
of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1`` and
``sg13g2_xor2_1``. The derivation gives no reason to change that mix. Its
25 inputs are tied, 13 low and 12 high, and the kit's fanout limit of 8 then
takes two ``sg13g2_tielo`` and two ``sg13g2_tiehi`` an island, where the
architecture counted one of each. An island is 246.8 um2 and 65.3 um of row
length (LEF sizes), laid over three rows and 22.08 um wide.

The islands are placed as fixed instances after the power grid and before
global placement, so that the placer arranges the logic around them. Every
logic input is tied through the island's own tie cells and every output is
left open, so that a fix rewires them in metal alone. A spare flip-flop has
its data input tied low and its reset tied inactive, takes the ungated core
clock, and lies on a scan chain where the stitch puts it. A fix that takes a
flip-flop then changes neither the clock tree nor a chain. Every spare
instance is named ``spare_iNN_ROLE``, with NN the island.

Power
=====

The partition grid has Metal1 rails, Metal5 straps that also cross the SRAMs'
Metal4 supply pins, and TopMetal1 straps whose shapes are the partition's supply
pins. The top grid has TopMetal1 and TopMetal2; over a partition only TopMetal2
belongs to the top, so a pair of TopMetal1 straps runs up the middle of every
channel from the south ring to the north ring and carries the partitions'
current between the taps and the TopMetal2 straps. The magnitude SRAMs get a
macro grid of their own, and
``VDDARRAY!`` joins VDD at both levels. Each rail has six taps on TopMetal2,
three on the north edge and three on the south. A tap is a 10 um stub from its
ring out to the die edge, where the chip's straps abut. VDD's ring is the outer
one, so it is cut for 20 um where a VSS stub passes and bridged there on
TopMetal1, as wide as the ring, under the stub. Each VSS tap stands 40 um east of its
VDD tap, moved along the edge where needed to keep the bridge clear of the
vias of the TopMetal1 straps. The drop limit of 2% at 1.25
times the peak workload is 1.6% at the workload, shared as 0.5% in the partition
and 1.1% at the top. The electromigration limit of 60% of the DC limit at 1.25
times peak current is 48% at peak current, where peak current is the larger of
the workload and the memory test.

The partitions' TopMetal1 straps carry current between the top's TopMetal2
straps and the partitions' Metal5, which neither level's own analysis sees. A
flat drop and electromigration run of the whole grid, fed at the six taps per
rail and loaded with the four partitions' currents, must therefore also meet
1.6% and 48%.

Decoupling
----------

Release 1.3 gives each level explicit decoupling cells (``sg13g2_decap_8``)
of at least five times the capacitance that it switches in one cycle at the
workload. A
cycle that took its whole charge from that capacitance alone would then pull
the local supply down by no more than a sixth of VDD before the grid delivers
any. The capacitance of the logic itself and of the grid comes on top and is
not counted.

The switched capacitance of a level is its power at the workload divided by
V\ :sup:`2` f, with V the slow corner's 1.08 V, at which sign-off takes the
power, and f the core clock of 117.5 MHz. The powers are those of sign-off's
power check (``func``, workload run, slow corner) in the release run of
release 1.2.1, commit ``72ff718``. The partition draws 18.890 mW. The top draws
84.738 mW with its partitions, each of which counts there with the same
18.890 mW. The top's own logic and its two magnitude SRAMs therefore draw
84.738 mW less four times 18.890 mW, which is 9.178 mW. The figures are
derived again from the final powers before the cells are placed.

``sg13g2_decap_8`` is 3.36 x 3.78 um (12.70 um2). It holds one NMOS of 0.84 um
and one PMOS of 2.0 um width, both of 1.0 um length in two fingers, each with
its gate on the opposite rail, which gives 2.84 um2 of gate. Both channels are
inverted at any supply in use, and the capacitance changes by less than 0.5%
between 1.08 V and 1.2 V. ``scripts/decap_capacitance.py`` reads the devices
from the PDK's cell netlist and the size from its LEF, and measures one cell
between VDD and VSS in ngspice on the PDK's transistor models, by an AC
analysis at 117.5 MHz. It writes its decks and logs into ``build/decap``.

.. list-table:: Capacitance of one ``sg13g2_decap_8``
   :header-rows: 1

   * - corner
     - models and temperature
     - at 1.08 V
     - at 1.2 V
   * - slow
     - ``mos_ss``, 125 C
     - 33.77 fF (2.66 fF/um2)
     - 33.92 fF (2.67 fF/um2)
   * - typical
     - ``mos_tt``, 25 C
     - 35.40 fF (2.79 fF/um2)
     - 35.47 fF (2.79 fF/um2)
   * - fast
     - ``mos_ff``, -40 C
     - 36.93 fF (2.91 fF/um2)
     - 36.93 fF (2.91 fF/um2)

The figures per um2 are of cell area. Per um2 of gate they are 11.9 to
13.0 fF, against an oxide capacitance of 15.4 fF/um2 (NMOS) and 17.5 fF/um2
(PMOS) from the models' oxide thickness. The first estimate of about 2.9 fF
per um2 of cell holds at the fast corner only, and the slow corner gives 8%
less. The decoupling is sized with the slow corner at 1.08 V, which is the
corner of the power and the smallest capacitance.

The free area of a level is the area of its standard-cell rows less the rows
under placement blockages (the top's channels) and less the placed standard
cells with fill left out. No row runs under an SRAM, a partition or their
halos. ``scripts/row_area.py`` counts these
from the final DEF of each level. In the layouts of release 1.2.1 the fill
covers exactly the free area that it gives.

.. list-table:: Decoupling of each level, from release 1.2.1
   :header-rows: 1

   * - figure
     - ``xcorr_part``
     - ``xcorr_top``, its own logic
   * - power at the workload
     - 18.890 mW
     - 9.178 mW
   * - switched capacitance
     - 137.8 pF
     - 67.0 pF
   * - explicit decoupling, at least
     - 689 pF
     - 335 pF
   * - ``sg13g2_decap_8`` cells of 33.767 fF
     - 20,410
     - 9,917
   * - their area
     - 259,223 um2
     - 125,954 um2
   * - row area
     - 1,313,930 um2
     - 2,107,654 um2
   * - rows under placement blockages
     - none
     - 100,590 um2
   * - placed standard cells, fill left out
     - 549,754 um2
     - 674,712 um2
   * - free row area
     - 764,176 um2
     - 1,332,352 um2
   * - decoupling's share of the free area
     - 34%
     - 9.5%

With the decoupling, standard cells take 62% of the partition's rows instead
of 42%, and 40% of the top's open rows instead of 34%. The cells' gate leakage
at the slow corner and 1.08 V is 0.19 nA a cell, about 4 uW in a partition
and 2 uW at the top.

The cells are placed after the clock tree's repair and before global
routing, as fixed instances in the free sites of the rows, so that no placed
cell moves. The rows are cut into bins of 50 um, and each bin takes a share of
the cells in proportion to the workload power of the cells whose centres lie
in it, at the slow corner. An SRAM's power is shared among the bins within one
bin of its halo, by their open row area, because it draws its current through
the grid around it. A bin takes decoupling up to 80% of its open rows, so
that a fifth of every bin stays free for the buffers, hold cells and antenna
diodes that global routing, routing and the ECO stage place beside the cells
they serve. What a bin at that cap cannot take goes to the other bins in
proportion to their power. The activity is that of the workload's streaming
window on the synthesized netlists of both levels (``make activity``), which
exist before either layout, so the partition's stage does not wait for the
top's. Fill after routing holds no decoupling cells, because the kit's
decoupling cells placed after routing break its Metal1 spacing rule (M1.b).

No dynamic drop analysis runs on the machines that build this design.
Sign-off's drop check and the flat supply run are both static, so the
decoupling rests on this estimate alone.
