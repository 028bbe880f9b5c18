Power grid for the static IR drop
=================================

Run ``route-w9`` failed only the IR drop check: 7.65% on VDD (48.2 mV at u_bin_buffer.g_bank[1].u_ping.u_macro)
and 6.61% on VSS, against 3% of each rail. The floorplan estimate had read 1.97% with the stated macro power alone.

Cause
-----

Two things separated the estimate from sign-off.

- Sign-off reads M7 to M9 at 0.401 ohm a square and V8 at 6.3 ohm a cut. The platform gives M8 and M9 almost no
  resistance, and the floorplan estimate had used its values. The first grid had M8 and M9 straps of 1.6 um every
  10.8 um for each net, so the top mesh alone was about 2.7 ohm a square for each rail.
- Sign-off counts 101.6 mW at the workload, 69.7 mW of it in the macros. It adds the stated 1.2 and 2.5 mW for each
  macro to the power that the fakeram views give at the workload (3.0 mW for a 64x21 and 6.1 mW for a 64x64 macro).
  The estimate had used the stated macro power alone.

The sign-off voltage file showed the drop spread over the whole block (median cell 14 mV on VDD, 10,919 cells over
18.9 mV), with about 20 mV more at each bin-buffer and output-buffer macro. A macro draws 6 to 14 mA through its
M4 stripes, and only one M6 strap of each net and at most one M7 strap crossed each 5.5 um wide macro.

Study
-----

The grid variants below were built on the routed database of ``route-w9`` by a scratch OpenROAD script (not kept in
the repository): the grid was ripped up and rebuilt with pdngen, every instance was given the power that sign-off
had computed for it, the layers were given sign-off's sheet and via resistances, and each rail was fed from 1.6 um
squares on a 2 um grid over the M9 straps under its bumps. On the unchanged grid this script read 44.5 mV where
sign-off had read 48.2 mV, so its figures are a few mV optimistic.

.. list-table:: Worst static drop of the study, in mV (percent of 0.63 V)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - median cell, VDD
   * - first grid (M8 and M9 1.6 um every 10.8 um, M7 0.544 um every 10.8 um, M6 0.288 um)
     - 44.5 (7.06%)
     - 37.8 (5.99%)
     - 10.3
   * - M8 and M9 2.0 um every 6.0 um
     - 32.6 (5.17%)
     - 30.2 (4.80%)
     - 4.1
   * - and M6 0.544 um, M7 every 5.4 um
     - 17.8 (2.83%)
     - 18.1 (2.87%)
     - 3.4
   * - and M7 every 2.7 um
     - 15.3 (2.43%)
     - 15.4 (2.44%)
     - 2.9
   * - and macro grid M5 0.216 um every 1.35 um
     - 12.8 (2.03%)
     - 12.9 (2.04%)
     - 2.9
   * - and macro grid M6 0.544 um every 2.7 um, joined to M7 (chosen)
     - 9.5 (1.51%)
     - 10.5 (1.67%)
     - 2.9
   * - the same with M7 every 5.4 um
     - 12.0 (1.90%)
     - 14.0 (2.23%)
     - 3.3

M8 and M9 are at their 2 um maximum width (M8's MAXWIDTH), with the 1 um spacing that wide straps need. M6 and M7
are at 0.544 um, the widest entry of their width tables. The denser M7 was kept because the first routing used only
240 um of M7 for signals.

Fix
---

flow/pdn.tcl now builds the chosen grid, lists the feed points on a 2 um grid over the part of each M9 strap under a
pad, and estimates the drop at the floorplan with sign-off's resistances and with each macro at the power that
sign-off counts for it (4.2 and 8.6 mW). That estimate reads 1.37% on VDD and 1.41% on VSS with the macros alone.

Result
------

Run ``route-grid``: ``make gds`` from the power grid stage on, at the pinned thread counts (four to placement, six from
the clock tree on), then ``signoff run signoff/ddc.toml``. Placement and the clock tree came out as in ``route-w9``
(placement WNS +2.5 ps, 6,547 hold buffers), because the grid changes only M5 and up. Global routing used 16.9% of
its resources (15.9% before) with no overflow, and detailed routing took 1,249 s (993 s before) to 0 violations.

.. code-block:: text

   PASS  ir           3 of 3 items passed
   drop/VDD pass 1.5716 % (at most 3), 9.9 mV at u_input_buffer.g_half[0].u_regfile.u_macro (6.34, 66.144)
   drop/VSS pass 1.717 % (at most 3), 10.8 mV at u_output_buffer.g_lane[0].u_pong.u_macro (145.261, 57.6)

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-w9``
     - ``route-grid``
   * - IR drop, VDD / VSS
     - 7.65% / 6.61%
     - 1.57% / 1.72%
   * - power at the workload
     - 101.6 mW
     - 101.7 mW
   * - setup at SS
     - +13.4 ps
     - +13.2 ps
   * - hold at FF
     - +5.7 ps
     - +6.1 ps
   * - wire length
     - 217,669 um
     - 219,020 um
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The global-route repair now keeps a 10 ps hold margin, as the tree stage does. It took setup from -26.7 to -0.9 ps and
hold at FF from 5.6 to 10.0 ps on global-route parasitics, and the detailed wires then brought hold at FF back to
about 6 ps. The flow's own final report now reads the extracted SPEF back: before, its
timing had no wire parasitics (+86.2 ps of setup), and it now reads +13.2 ps at SS and +5.3 ps of hold at FF.
