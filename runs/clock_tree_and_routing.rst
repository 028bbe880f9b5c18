Clock tree, routing and GDS at FFT_WIDTH 9
==========================================

Run ``route-w9``: ``make gds`` from the placed database of ``place-w9``, with the clock tree, global and detailed
routing, fill and the GDS at six threads. The tree took 176 s, global routing 243 s, detailed routing 993 s and
the final stage 79 s. Sign-off ran on the result with ``signoff run signoff/ddc.toml``.

Clock tree
----------

The macro clock pins are taken off the clock before the tree is built, and each is then hung on the nearest leaf of the
ungated clk tree, one macro to a leaf. The clk tree is rooted at the east-edge pin and the ring_clk tree at the north
edge. The clock wires are estimated as M5 and routed on M5 to M7.

.. code-block:: text

   mean_latency_clk_ss_ps 318.2        mean_latency_clk_ff_ps 182.3
   mean_latency_ring_clk_ss_ps 103.8   mean_latency_ring_clk_ff_ps 59.4
   setup_wns_ss_ps 15.2   hold_wns_ss_ps 14.0   hold_wns_ff_ps 9.6   hold_buffers 6547   clock_buffers 1111

In the first run the registers' clk latencies spread from 281 to 366 ps at SS, and the registers of the rotator and
tracking loop, which hold the ``cr_`` and ``bb_`` ports, sat 11 to 14 ps above the mean. Sign-off reads 36 ps of port skew.

Before the tree, hold missed at 2,922 endpoints by up to 85 ps at FF, and 5,963 buffers repaired them. Many of these
endpoints are scan inputs (QN to SI of the next flop), where the 5% derates on 300 ps of unshared clock path outweigh
the short data path. Another 584 buffers delay the 38 paths between ring_clk and clk, which only the scan_shift mode
times for hold. The ring tree is about 215 ps shorter than the clk tree.

Routing
-------

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        392254   161108      41.07%          0
   M3        551389   142495      25.84%          0
   M4        423105    40299       9.52%          0
   Total    2346855   374028      15.94%          0      (groute_route.log)

Global routing has no overflow on any layer, and M2 is the busiest. Setup read -25 ps at SS with the global-route
parasitics, and one round of repair brought it to -0.9 ps. Detailed routing ended with no violation after four
iterations (14,450 markers after the first), with 217,669 um of wire and 549,174 vias. After fill and extraction
the flow reads +86.2 ps of setup at SS and -4.8 ps of hold at FF (final.rpt), on u_fft.u_twiddle1 register pairs.
Sign-off's own extraction reads +5.7 ps there, so the flow's hold figure is the more pessimistic of the two.

Fixes between the runs
----------------------

The first sign-off on the routed design failed electrical, clocks and slack items that the tree stage can mend, and
the stage now does so:

- The scan enable reached 8,400 pins from its port without a buffer (48 ns of slew). The case analysis on scan_en made
  repair_design skip it, so the case is lifted while the ports are buffered and repaired.
- Synthesis leaves one tie cell of each kind, whose nets had 7.6 ns of slew. repair_tie_fanout now gives each
  constant input a tie cell (731 cells).
- 14 ports (rst_n, ring_rst_n, ring_load and the scan outputs) met logic without a buffer. buffer_ports now buffers
  every port.
- Two bin-buffer macros had been hung on one leaf, which then had 86 ps of clock slew at TT (limit 60). Each macro now
  takes a leaf of its own, and the leaf's driver is a BUFx16f.
- Hold into the macros at FF read 18 ps worse after extraction than at placement. The macro clock pins get 20 ps more
  hold uncertainty during repair.
- Shift-mode hold between the two clocks missed by 206 ps. The functional hold exceptions between the clocks are lifted
  for one more hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - hold buffers
     - 5,704
     - 6,547
   * - setup WNS at SS, global route (ps)
     - -0.6
     - -0.9
   * - router violations
     - 0
     - 0
   * - setup / hold slack at sign-off (ps)
     - +19.1 / -206.0 (scan_shift SS)
     - +13.4 / +5.7 (func FF)
   * - clock slew at TT, sign-off (ps)
     - 86.0
     - 52.9
   * - IR drop, VDD / VSS
     - 7.65% / 6.60%
     - 7.65% / 6.61%

Sign-off
--------

The whole run (``signoff run signoff/ddc.toml``, about 6 minutes) passed every check on its merits except two, and the
verdict is FAIL only because twelve rows of the pending list no longer cover any failure.

.. code-block:: text

   setup_slack_ns 0.013393   hold_slack_ns 0.005695   clock_slew_ps 52.9   port_skew_ns 0.036   clock_latency_ns 0.293
   router_violations 0   drc_violations 0   placed_cells 61448   utilisation_pct 60.9   power_mw 101.6
   OPEN  ir      drop/VDD: 7.6537 % (at most 3), 48.2 mV at u_bin_buffer.g_bank[1].u_ping.u_macro (85.105, 57.6)
                 drop/VSS: 6.6056 % (at most 3), 41.6 mV at u_output_buffer.g_lane[1].u_ping.u_macro (145.261, 46.368)
   OPEN  record  runs/signoff.csv has no row for ddc

The pending rows for routing, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners, power, drc
and lvs must be removed. The static drop is over the 3% limit at the macros. Sign-off counts 69.7 mW of macro power,
the fakeram views' own Liberty power on top of the stated 1.2 and 2.5 mW, against a grid that was sized for the
stated figures alone. Neither the routing nor the tree changes this, so the rows for ir and record stay.

Not checked
-----------

The run table in the index was not updated, and no row was written for sign-off (``--record``). The IR drop was not
worked on. Hold at FF has 5.7 ps of margin at sign-off, under the 4 to 6 ps that flat timing of the chip can lose
against the block alone. The hold buffers were counted but not split by cause.
