========================
seaboard-xcorr interface
========================

This document specifies what is seen at the ports and registers of
``xcorr_top`` and at the ports of the partition ``xcorr_part``. The function
behind them is specified in the design plan. All inputs are sampled and all
outputs change on the rising edge of ``clk``, except the AXI4-Lite ports, which
are on ``axi_clk_out``.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous to ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - south
     - AXI reset, active low, asynchronous to ``clk``
   * - ``in_valid``
     - in
     - 1
     - west
     - ingress sample valid
   * - ``in_ready``
     - out
     - 1
     - west
     - ingress ready, from a flop
   * - ``in_i``, ``in_q``
     - in
     - 16 each
     - west
     - ingress sample, signed
   * - ``time_mark``
     - in
     - 1
     - west
     - headend time mark, one cycle high
   * - ``rpt_valid``
     - out
     - 1
     - east
     - report word valid
   * - ``rpt_ready``
     - in
     - 1
     - east
     - report word ready
   * - ``rpt_data``
     - out
     - 64
     - east
     - report word
   * - ``axi_clk_out``
     - out
     - 1
     - east
     - ``axi_clk`` forwarded, the clock of every ``s_axi_`` port
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out, in
     -
     - east
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - east
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - east
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out, in
     -
     - east
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - east
     - read data channel
   * - ``irq``
     - out
     - 1
     - east
     - interrupt, active high, from a flop
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     - scan chains
   * - ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - in, out, out
     - 1 each
     - south
     - memory test

Ingress
-------

A sample transfers at a rising edge where ``in_valid`` and ``in_ready`` are both
high. ``in_ready`` may fall at any time; the source must then hold its sample.
``time_mark`` is sampled at every edge, whether a sample transfers or not, and
marks the sample that transfers at that edge or, if none does, the next one. A
mark while the core is in reset or a memory test runs is ignored.

Report stream
-------------

A word transfers at a rising edge where ``rpt_valid`` and ``rpt_ready`` are both
high. Once raised, ``rpt_valid`` and ``rpt_data`` hold until the transfer.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - carrier
   * - 61:54
     - lag
   * - 53:52
     - Doppler bin (hypothesis)
   * - 51:22
     - strength ``M``
   * - 21:6
     - integration number, modulo ``2**16``
   * - 5:3
     - rank in the list, 0 for the strongest
   * - 2
     - last entry of the list
   * - 1:0
     - zero

Back-pressure on the report stream never stalls correlation. While a carrier's
list is held, a newer result of that carrier is dropped and counted.

AXI4-Lite
---------

The slave handles one access at a time. When a write (address and data both
valid) and a read are presented at the same edge, the write is taken first, so
a read of the same address returns the written value. ``s_axi_awready`` and
``s_axi_wready`` rise together, for one ``axi_clk`` cycle, once both channels
are valid. Responses are OKAY except:

* SLVERR for an address outside the map below;
* SLVERR for an access that the slave accepted and that the core reset cut
  short.

While the core is in reset, every ready output is low, and no access is
accepted. Writes honour ``s_axi_wstrb``. Writes to read-only registers are
ignored with OKAY. Addresses are byte addresses; bits 1:0 are ignored.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 10 46

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``ID``
     - RO
     - 0x58430001
     - block identity and version
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: the time base announces segments; bit 1 ``IRQ_ENABLE``
   * - 0x0008
     - ``TEMPLATE_LEN``
     - RW
     - 64
     - bits 6:0, segments per template; the written bits 6:0 are clamped
       to 1 to 64
   * - 0x000C
     - ``INTEG_LEN``
     - RW
     - 2
     - bits 14:0, segments per integration; the written bits 14:0 are
       clamped to 2 to 31,250
   * - 0x0010
     - ``THRESHOLD``
     - RW
     - 0x40
     - bits 7:0, peak threshold as a multiple of the noise-floor mean, in
       sixteenths
   * - 0x0014
     - ``STATUS``
     - RW1C
     - 0
     - sticky: bit 0 realignment, bit 1 missed mark, bit 2 result dropped, bit
       3 descriptor queue error of any carrier, bit 4 memory test done, bit 5
       memory test failed, bit 6 result reported
   * - 0x0018
     - ``MISSED_MARKS``
     - RO
     - 0
     - bits 15:0, templates that wrapped without a mark, saturating
   * - 0x001C
     - ``DROPPED_RESULTS``
     - RO
     - 0
     - bits 15:0, results dropped for back-pressure, saturating
   * - 0x0020 + 4h
     - ``DOPPLER_STEP[h]``
     - RW
     - 0
     - 32-bit phase step of hypothesis ``h`` per integration segment
   * - 0x0030
     - ``MBIST_FAIL``
     - RO
     - 0
     - sticky fail bit per macro: bit ``4c`` ring, ``4c+1`` template,
       ``4c+2`` ``acc0``, ``4c+3`` ``acc1`` of carrier ``c``; bit 16 and 17
       the magnitude SRAMs 0 and 1
   * - 0x0034
     - ``INTEG_COUNT``
     - RO
     - 0
     - bits 15:0, number of the integration in progress
   * - 0x0040 + 0x10c
     - ``NCO_FREQ[c]``
     - RW
     - 0
     - 32-bit carrier phase step per ingress sample of carrier ``c``
   * - 0x0044 + 0x10c
     - ``CARRIER_STATUS[c]``
     - RW1C
     - 0
     - sticky: bit 0 descriptor queue overflow, bit 1 descriptor order
       error; bits 31:16 searched results, saturating (read only)
   * - 0x4000 + 0x800c + 4w
     - template word ``w`` of carrier ``c``
     - RW
     - undefined
     - bits 15:0, chips ``16w`` to ``16w+15``, bit ``n mod 16`` for chip
       ``n``; ``w`` from 0 to 511
   * - 0x8000 + 0x400c + 4l
     - magnitude of lag ``l`` of carrier ``c``
     - RO
     - undefined
     - bits 31:30 Doppler bin, bits 29:0 ``M``; ``l`` from 0 to 255

``irq`` is high while ``CTRL.IRQ_ENABLE`` is set and any ``STATUS`` bit is set.
Writes to ``TEMPLATE_LEN``, ``INTEG_LEN``, ``DOPPLER_STEP`` and ``CTRL`` take
effect at once and make every carrier's integrations in progress invalid; a
write to ``NCO_FREQ[c]`` or to carrier ``c``'s template does so for carrier
``c`` alone (see the validity rule in the design plan). The time base decides
at each announcement whether the next segment opens an integration, so after an
``INTEG_LEN`` write the segment announced next is still grouped by the old
value, and the new value applies from the segment after it. Clearing ``ENABLE``
stops announcements at once; setting it again waits for a mark.

Requests that meet on one resource
==================================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - AXI template access while the lanes read the template
     - The lanes have priority; the access waits for a free cycle, at most 17
       cycles. A write makes the carrier's integrations in progress invalid.
   * - AXI magnitude read during a dump or a peak search
     - Dump writes come first, the AXI read second and search reads last, so
       a search waits for the access; the access waits at most 64 cycles. It
       returns the word as it stands, old or new; the order is free.
   * - AXI read and write of one address at the same edge
     - The write is done first; the read returns the new value.
   * - Configuration write in mid-integration
     - Applies at once; the integrations in progress are not reported.
   * - Configuration write while samples stream
     - Applies to every sample accepted after its response and to none
       accepted before its address and data handshake. In between the order
       is free, also against the announcements that validity counts from.
   * - Report back-pressure for longer than an integration
     - Correlation goes on; each newer result of a carrier whose list is held
       is dropped and counted in ``DROPPED_RESULTS``.
   * - ``rst_n`` alone during an AXI access
     - An access that the slave accepted is answered with SLVERR; ready
       outputs stay low until the core leaves reset.
   * - ``s_axi_aresetn`` alone during an AXI access
     - The slave is cleared and its response lost; an access that the core
       took is completed there. ``axi_clk`` runs on.
   * - ``rst_n`` during a transfer on ``in_`` or ``rpt_``
     - ``in_ready`` and ``rpt_valid`` are low from the fourth edge after
       ``rst_n`` falls; no transfer happens until the core leaves reset.
   * - AXI template, ``NCO_FREQ`` or magnitude access while the memory test
       runs
     - The access waits until the test ends and completes with OKAY once
       ``mbist_done`` has risen, also while ``mbist_en`` is still high.
   * - Time mark during a dump
     - A mark in the window only re-aligns and the dump goes on. A mark outside
       it cuts the dump, which is discarded. The magnitude memory then keeps the
       words of the lags that the cut dump reached. A dump that is discarded
       because its integration became invalid writes none.

Clock and reset at the AXI ports
================================

The AXI master must run on ``axi_clk_out``, which is ``clk`` divided by two.
Where both resets are sampled low together at two or more consecutive rising
edges of ``clk``, the first being F, ``axi_clk_out`` rises for the last time at
or before F + 5 and then stays low. Where either reset is then first sampled
high at edge E, it rises at E + 5 and at every second edge after it. Where both
are low together at one edge only, ``axi_clk_out`` runs on unchanged, and a
reset of one domain alone never changes it.

Partition ports
===============

Every partition port lies on the south edge and is a scalar or packed vector.
Every output comes from a flop. Every input is registered on entry except
``dmp_ready``, which steers the dump register directly so that a word can
transfer in every cycle, and the scan and test inputs, which must reach the
flops in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock; core reset from the top's synchronizer, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - in
     - 1, 16, 16
     - accepted ingress sample
   * - ``smp_ready``
     - out
     - 1
     - the ring has room (see the design plan)
   * - ``restart``
     - in
     - 1
     - the sample in this cycle, or the next one, opens a slot and a template
   * - ``realign``
     - in
     - 1
     - with ``restart``: drop the segments in flight and any dump
   * - ``dop_valid``
     - in
     - 1
     - descriptor valid
   * - ``dop_start``
     - in
     - 9
     - start slot, modulo 512, where the first slot after reset is slot 0; it
       must lie from 256 slots before to 255 slots after the next ring write,
       which the design plan defines under Sample ring
   * - ``dop_tseg``
     - in
     - 6
     - template segment index
   * - ``dop_iseg``
     - in
     - 15
     - integration segment index
   * - ``dop_first``, ``dop_dump``
     - in
     - 1 each
     - first segment of an integration; dump the old words
   * - ``dop_phasor``
     - in
     - 128
     - ``{COS, SIN}`` of hypothesis ``h`` at bits ``32h+31`` to ``32h``, 16 bits
       each
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1 each
     - one-cycle request; write when ``cfg_we``. An ``NCO_FREQ`` write taken
       at one edge applies from the sample presented on ``smp_`` at the next
       edge.
   * - ``cfg_addr``
     - in
     - 10
     - 0: ``NCO_FREQ``; ``0x200`` + ``w``: template word ``w``
   * - ``cfg_wdata``, ``cfg_be``
     - in
     - 32, 4
     - write data and byte enables
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - one-cycle completion, with read data; at most one request is
       outstanding
   * - ``dmp_valid``, ``dmp_ready``
     - out, in
     - 1 each
     - dump stream handshake
   * - ``dmp_data``
     - out
     - 64
     - ``{I[31:0], Q[31:0]}`` of one accumulator word
   * - ``dmp_first``
     - out
     - 1
     - first word of a dump (lag 0, hypothesis 0); words follow in order of lag,
       then hypothesis, 1,024 in all
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - memory test: drive the BIST ports; macro enable, write, read
   * - ``bist_addr``, ``bist_data``
     - in
     - 9, 1
     - address; background bit, copied to every data bit
   * - ``bist_cmp``, ``bist_clear``
     - in
     - 1 each
     - compare the read data of this read command against ``bist_data``;
       clear the fail bits
   * - ``bist_fail``
     - out
     - 4
     - sticky fail bits: ring, template, ``acc0``, ``acc1``
   * - ``sts_overflow``, ``sts_order``
     - out
     - 1 each
     - one-cycle pulses: descriptor queue overflow; descriptor order error

The top drives every partition input from a flop of its own, so the partition's
input register sees ``restart`` and ``smp_valid`` four cycles after the edge
that sampled ``time_mark`` and the ingress sample.
