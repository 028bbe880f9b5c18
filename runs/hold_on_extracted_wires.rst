Hold repair on extracted wires
==============================

Run ``release-1.1`` (commit 220b6fd) met the power goal but missed the setup and hold margins of 10 ps at both levels:
setup +3.4 ps and hold +8.2 ps at FF frozen, +3.0 and +1.6 ps after the ECO. The causes are traced in
``power_recovery.rst``. The setup path ran through RVT buffers on the high-fanout select nets of a delay line, and the
global-route repair restored no setup margin. The hold paths ran between clock-gate subtrees through the tree builder's
delay buffers and split leaves, which extraction reads 14 to 17 ps worse than the estimates that the clock-tree and
global-route repairs work on. A margin of 25 ps on every path at the clock tree asked for more than 11,000 buffers,
and 10 or 20 ps more on the scan flops fed from another leaf did not reach the data paths (runs ``route-power`` and
``route-margin``).

Fix
---

Hold is now repaired on the extracted wires themselves, in a stage of its own after detailed routing (``make route``,
stage ``fix``):

- ``flow/extract.tcl`` extracts the routed database with the platform's rules in a session of its own, because
  extraction drops the router's patches from the database in memory.
- ``flow/hold_fix.tcl`` reads that SPEF, times hold at FF with the functional constraints and with the hold exceptions
  between ``clk`` and ``ring_clk`` lifted for shift mode, and, if some endpoint is under 12 ps, puts a BUFx2 in front
  of every register or macro input under 14 ps (one for each 10 ps missing), provided its setup slack at SS covers
  25 ps a buffer and the 10 ps margin. Only the new buffers are legalized, the nets at them are routed again
  incrementally, and the result is written. The stage runs two such rounds, and a round with no endpoint under 12 ps
  changes nothing.
- The incremental routing is the ECO's, moved to ``flow/reroute.tcl`` so that both use it, with the restart after
  DRT-1231.
- The ECO runs the same stage (``eco_fix``) on its patched database, taking the fill out around the new buffers and
  putting it back.

Setup takes the two changes that run ``route-margin`` tried: the RVT swap at the clock tree keeps buffers and inverters
LVT, and the global-route repair restores 10 ps of setup margin instead of 0.

Runs
----

``fix-trial`` ran the new stage by hand on the routed database of run ``route-power`` (release 1.1), one round:

.. code-block:: text

   fix1: extracted_setup_wns_ss_ps 3.4
   fix1: extracted_hold_wns_ss_ps 27.3
   fix1: extracted_hold_wns_ff_ps 8.1
   fix1: short_endpoints 367
   fix1: hold_buffers_added 367
   fix1: route_round_1 nets_destroyed 735 violations 0 nets_named 0 seconds 651
   fix2: extracted_hold_wns_ss_ps 38.6
   fix2: extracted_hold_wns_ff_ps 13.9

The endpoints were 327 scan inputs and 40 data inputs, the tracking loop's proportional path, the NCO's centre
register and delay-line registers among them. ``fix-trial-eco`` ran it on the ECO database of run ``eco-power``,
which holds fill: hold at FF went from +0.8 to +13.9 ps with 372 buffers at 371 endpoints and 739 nets rerouted (969 s
of detailed routing at 4 threads). Neither trial was signed off.

``route-fix`` is the flow of commit c16c62b from the placement of ``route-power``, stage by stage (the later commits
only move the loading of the corner views into one procedure):

.. code-block:: text

   cts:    setup_wns_ss_ps 15.2  hold_wns_ff_ps 14.3  hold_buffers 3869  rvt_swaps 16243
   groute: setup_wns_ss_ps 9.2   hold_wns_ff_ps 15.0  overflow 0
   fix1:   extracted_setup_wns_ss_ps 35.2  extracted_hold_wns_ff_ps 9.6  hold_buffers_added 364
   fix1:   route_round_1 nets_destroyed 731 violations 0 nets_named 0 seconds 614
   fix2:   extracted_hold_wns_ff_ps 13.3  short_endpoints 0
   final:  setup_wns_ss_ps 35.2  hold_wns_ss_ps 38.0  hold_wns_ff_ps 13.3  router_violations 0

The first sign-off of ``ddc`` on this database failed only on the record and on the two pending rows under which
nothing failed any more. With the rows removed, ``signoff run --record`` gave SIGNOFF PASS and took the new figures:

.. code-block:: text

   setup_slack_ns=0.035204 hold_slack_ns=0.01406 cell_power_mw=27.441 power_mw=97.164

The rounding ECO on this database first missed setup: its own extraction read +8.9 ps at SS, on a functional path from
``u_ifft.u_butterfly4.out_re[11]`` whose QN gained the scan input of a new flop 42 um away (chain 9's nearest place).
The flop's clock-to-output grew to 115 ps. Hold at FF read +12.9 ps, so the fix stage left it alone. The ECO now puts a
BUFx2 beside the driver of every new scan connection longer than 10 um (23 of them), so the scan wire no longer loads
the functional output. Run ``eco-fix`` is that ECO:

.. code-block:: text

   eco:      scan_buffers 23  repair_buffers 18  cells_added 572  cells_removed 126  cells_moved 0
   eco:      nets_rerouted 719  setup_wns_ss_ps 35.1  hold_wns_ss_ps 19.2  hold_wns_ff_ps 2.3
   eco_fix1: short_endpoints 17  hold_buffers_added 18
   eco_fix1: route_round_1 nets_destroyed 35 violations 0 nets_named 0 seconds 825
   eco_fix2: extracted_setup_wns_ss_ps 35.1  extracted_hold_wns_ss_ps 37.8  extracted_hold_wns_ff_ps 14.0  short_endpoints 0

Sign-off of ``ddc_eco`` passes every check (``--record`` wrote its figures):

.. code-block:: text

   setup_slack_ns=0.035137 hold_slack_ns=0.01406 cell_power_mw=27.591 power_mw=97.313 frozen_cells_moved_or_removed=126

The bin_quant stage kept 359.0 ps of setup slack in the ECO's report (329.6 ps in the first ECO run, with the
unbuffered scan wires), and 359.5 ps in ``make targets``.

.. list-table:: Sign-off figures before and after
   :header-rows: 1

   * - figure
     - ``route-power``
     - ``route-fix``
     - ``eco-power``
     - ``eco-fix``
   * - setup at SS
     - +3.4 ps
     - +35.2 ps
     - +3.0 ps
     - +35.1 ps
   * - hold at FF
     - +8.2 ps
     - +14.1 ps
     - +1.6 ps
     - +14.1 ps
   * - standard-cell power
     - 27.22 mW
     - 27.44 mW
     - 27.36 mW
     - 27.59 mW
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - 3,801
     - 4,284
     -
     -
   * - placed cells
     - 58,318
     - 58,805
     - 58,753
     - 59,269

Keeping buffers and inverters LVT and the added hold buffers together cost 0.22 mW of standard-cell power, and the
power goal still holds with 1.0 mW to spare. The hold buffers rose by 483: 364 are the fix stage's, and 133 more came at
the clock tree, where the buffers kept LVT make short paths faster.

Not done or not checked: the fix stage times shift mode through the functional constraints with the clock-crossing
hold exceptions lifted, not through ``scan_shift.sdc``; sign-off's shift-mode hold equals the functional one in these
runs. The first trial's session stopped after writing its database, because its script was edited while OpenROAD was
still reading it. Its second round, run by hand, reported the figures above and was stopped before routing the three
buffers that it chose at 13.9 and 14.0 ps, a round that the 12 ps trigger now skips. The first ECO trial crashed once on
path ends freed by a later timing command, which the script now avoids. The DRT-1231 restart was again not met.
