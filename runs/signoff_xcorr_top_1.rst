===============================
First whole sign-off of the top
===============================

The first whole ``signoff run signoff/xcorr_top.toml``, in all three modes at
the slow, typical and fast corners, on the top routed by ``make final-top``
(commit ``6ca01ab``) with the partition views of ``8b3efb3``, run from a
snapshot of commit ``05d5637``. The layout's RTL predates the AXI ready fix of
that commit, so the RTL comparison was expected to fail on the AXI readies.
It took 80 minutes on 6 cores, most of it in the DRC deck.

Verdict: SIGNOFF FAIL, 19 checks passed.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed
   FAIL  structure    unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  crossings    unlisted/func: 45 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_control.u_axi_slave.state[2] (clk)
   FAIL  equiv        32 of 1404 macro inputs differ from the synthesised netlist: u_part3/scan_in[0] ...
   FAIL  rtl          3 of 111 outputs differ from the RTL: s_axi_arready, s_axi_awready, s_axi_wready
   FAIL  bench        reset_axi: assertion at 4 ns before the core had been reset
   FAIL  gatesim      reset_axi, reset_sweep on both netlists
   ERROR lvs          inside/xcorr_part: nothing shows that this macro is clean
   ERROR drc          klayout exited with -9
   FAIL  levels       xcorr_part: no run of its own has judged this GDS

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +1.017 ns
   * - hold slack
     - +0.102 ns
   * - power (whole workload run)
     - 27.4 mW
   * - top cell area (partitions and SRAMs aside)
     - 723,790 um2
   * - die area
     - 11.15 mm2

Diagnosis and fixes:

* crossings: synthesis had merged the test-mode bypass of the AXI reset with
  the synchronizer output into a consensus term, so the raw ``rst_n`` reached
  the bridge and AXI slave flops structurally in ``func`` (a timer path with
  ``test_mode`` held at 0 confirmed it). The bypass muxes are now kit cells
  behind ``xcorr_reset_bypass``, kept by synthesis (``ecf156a``).
* structure: address bits 1:0 are ignored by the interface; listed.
* bench and gatesim: two bench runs powered up with one reset only; both
  resets now come together at power-up (``ccd655b``), and ``reset_sweep`` is
  met by the AXI ready fix (``05d5637``).
* equiv: the partitions' scan inputs are rewired through lockup latches by
  the layout; still open.
* lvs and levels: they need a passing run of the partition on the same GDS.
* drc: the deck was killed (exit -9) while the machine ran three other jobs;
  it was not repeated.
