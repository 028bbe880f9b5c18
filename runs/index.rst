Runs
====

Every run of the flow that decided something, in order. Timing is at SS (0.63 V, 100 C) with 5% derates and 27 ps of
setup uncertainty; placement runs use ideal clocks, and ``route-w9`` and ``route-grid`` give sign-off's figures on the
extracted layout (hold at FF). Area is the standard-cell area, macros, taps and fill aside.

.. list-table::
   :header-rows: 1

   * - run
     - FFT_WIDTH
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - global route overflow
     - DRC
     - cells / area (um2)
     - record
   * - ``place-w10-abcbuf``
     - 10
     - placement
     - +20.3
     - 0
     - not run
     - 0
     - not run
     - 94,287 / about 11,300
     - first placement, synthesis script
   * - ``place-w10-abc``
     - 10
     - placement (scratch)
     - +5.6
     - 0
     - not run
     - 0
     - not run
     - 54,581
     - synthesis script
   * - ``place-w9-abcbuf``
     - 9
     - placement
     - +29.4
     - 0
     - not run
     - 0
     - not run
     - 83,369 / about 10,000
     - synthesis script
   * - ``place-w9``
     - 9
     - placement
     - +2.5
     - 0
     - not run
     - 0
     - not run
     - 52,779 / 7,675
     - placement at FFT_WIDTH 9, scan output short
   * - ``route-w9``
     - 9
     - GDS and whole sign-off
     - +13.4
     - 0
     - +5.7 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 61,448 / 8,490
     - clock tree and routing
   * - ``route-grid``
     - 9
     - GDS and whole sign-off
     - +13.2
     - 0
     - +6.1 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 61,553 / 8,498
     - power grid for the IR drop
   * - ``eco-rehearsal``
     - 9
     - ECO on the routed ``route-w9``, part of sign-off
     - +12.7
     - 0
     - +5.9 ps at FF
     - 0
     - 0 router violations; DRC and LVS not run
     - 61,880 / 8,539
     - ECO rehearsal
   * - ``eco-grid``
     - 9
     - ECO on the frozen ``route-grid``, GDS and whole sign-off
     - +10.6
     - 0
     - +4.7 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 61,985 / 8,547
     - rounding ECO
   * - ``route-chains``
     - 9
     - GDS and whole sign-off (frozen database)
     - +15.4
     - 0
     - +11.1 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 58,159 / 8,252
     - hold buffers and hold margin
   * - ``route-chains-nomacro``
     - 9
     - GDS; sign-off's parasitics, slack, clocks, corners and electrical checks
     - +15.1
     - 0
     - +10.6 ps at FF
     - 0
     - 0 router violations; DRC and LVS not run
     - about 57,740 / not measured
     - hold buffers and hold margin
   * - ``cts-slvt``
     - 9
     - clock tree (SLVT clock buffers)
     - +15.3
     - 0
     - +14.7 ps at FF, estimated
     - not run
     - not run
     - not counted
     - hold buffers and hold margin
   * - ``eco-chains``
     - 9
     - ECO on the frozen ``route-chains``, GDS and whole sign-off
     - +14.8
     - 0
     - +10.0 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 58,608 / 8,301
     - rounding ECO with incremental routing
   * - ``release-1.0``
     - 9
     - ``make signoff`` from a clean clone: both databases to GDS, whole sign-off of ``ddc`` and ``ddc_eco``, checks,
       views, then ``--release`` at both levels
     - +15.4 / +14.8
     - 0
     - +11.1 / +10.0 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass at both levels
     - 58,159 / 8,252 and 58,608 / 8,301
     - release 1.0
   * - ``cts-clusters``
     - 9
     - clock tree alone on the ``release-1.0`` placement, five clusterings, sizing and splitting of slow leaves
     - not repaired
     - not repaired
     - not repaired
     - not run
     - not run
     - 720 to 1,142 clock buffers
     - standard-cell power
   * - ``route-tree``
     - 9
     - routed final database (circular lines of 4 words or more, new clock tree); no GDS
     - +25.5
     - 0
     - +2.9 ps at FF, final report
     - 0
     - 0 router violations; DRC and LVS not run
     - not counted / 7,346 at the floorplan
     - standard-cell power
   * - ``eco-tree``
     - 9
     - ECO on ``route-tree``; ``make check`` on it
     - +24.6
     - 0
     - +2.8 ps at FF, ECO report
     - 0
     - 0 router violations; the floorplan check fails the starting utilization (53.27%)
     - 735 added, 126 removed
     - standard-cell power
   * - ``cts-rvt``
     - 9
     - clock tree of ``route-tree``, LVT logic with setup slack moved to RVT, one SS session
     - +15.5
     - 0
     - not run
     - not run
     - not run
     - 31,387 cells moved
     - standard-cell power
   * - ``route-power``
     - 9
     - GDS and whole sign-off (frozen database of release 1.1), after two stopped attempts
     - +3.4
     - 0
     - +8.2 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 58,318 / 8,378
     - standard-cell power
   * - ``eco-power``
     - 9
     - ECO on ``route-power``, GDS and whole sign-off
     - +3.0
     - 0
     - +1.6 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 58,753 / 8,428
     - standard-cell power
   * - ``route-margin``
     - 9
     - routed final database on the ``route-power`` placement (buffers kept LVT, 20 ps on cross-leaf scan flops, 10 ps
       setup margin at global route); no GDS, no sign-off
     - +33.8
     - 0
     - +8.9 ps at FF, final report
     - 0
     - 0 router violations; DRC and LVS not run
     - not counted
     - standard-cell power
   * - ``release-1.1``
     - 9
     - ``make signoff`` from a clean clone beside the locked limits: both databases to GDS, whole sign-off of ``ddc``
       and ``ddc_eco`` (SIGNOFF OPEN), checks, views, then ``--release`` at both levels (fails on the open goals)
     - +3.4 / +3.0
     - 0
     - +8.2 / +1.6 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass at both levels
     - 58,318 / 8,378 and 58,753 / 8,428
     - release 1.1

   * - ``fix-trial``
     - 9
     - hold repair on extracted wires, by hand, on the routed database of ``route-power``, one round; no sign-off
     - +3.5
     - 0
     - +13.9 ps at FF, extracted
     - 0
     - 0 router violations; DRC and LVS not run
     - 367 buffers added
     - hold on extracted wires
   * - ``fix-trial-eco``
     - 9
     - the same on the ECO database of ``eco-power`` (with fill); no sign-off
     - +3.0
     - 0
     - +13.9 ps at FF, extracted
     - 0
     - 0 router violations; DRC and LVS not run
     - 372 buffers added
     - hold on extracted wires
   * - ``route-fix``
     - 9
     - clock tree to GDS on the ``route-power`` placement with the fix stage, buffers kept LVT and 10 ps setup margin at
       global route; whole sign-off (SIGNOFF PASS, then ``--record``)
     - +35.2
     - 0
     - +14.1 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 58,805 / 8,414
     - hold on extracted wires
   * - ``eco-fix``
     - 9
     - ECO on ``route-fix`` with buffered long scan connections and the fix stage; whole sign-off
     - +35.1
     - 0
     - +14.1 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 59,269 / 8,466
     - hold on extracted wires
   * - ``release-1.1b``
     - 9
     - ``make signoff`` from a clean clone of fc73459 beside the locked limits: both databases to GDS, whole sign-off of
       ``ddc`` and ``ddc_eco`` (SIGNOFF PASS at both), checks, views, then ``--release`` at both levels (SIGNOFF PASS)
     - +35.2 / +35.1
     - 0
     - +14.1 / +14.1 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass at both levels
     - 58,805 / 8,414 and 59,269 / 8,466
     - release 1.1
   * - ``route-spares-tie``
     - 9
     - flow of a493f8e with the spare groups, stage by stage to GDS; whole sign-off: the tie cell and net of each group
       shared a name, so the netlist reads stopped
     - +20.9
     - 0
     - +14.4 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 59,462 / 8,487
     - spare cells
   * - ``route-spares``
     - 9
     - the same with the tie nets named ``spare_<group>_low``, from the spare stage; whole sign-off (SIGNOFF PASS,
       ``--record``)
     - +20.9
     - 0
     - +14.4 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 59,462 / 8,487
     - release 1.2
   * - ``eco-spares``
     - 9
     - rounding ECO on ``route-spares`` with the spares held; whole sign-off (SIGNOFF PASS, ``--record``, after a run
       whose mutants check read cases being rewritten)
     - +21.0
     - 0
     - +14.4 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 59,932 / 8,539
     - release 1.2
   * - ``metal-spares-a``
     - 9
     - metal-only change on ``eco-spares``: 31 nets routed from the DEF with the others held; whole sign-off failed
       routing and DRC on 7 M3 corner-spacing markers against held wires
     - +21.0
     - 0
     - +14.4 ps at FF
     - 0
     - 7 corner-spacing markers
     - 59,932 / 8,539
     - release 1.2
   * - ``metal-spares``
     - 9
     - the same with the router's check after the splice and a second route around the markers; whole sign-off
       (SIGNOFF PASS, ``--record``)
     - +21.0
     - 0
     - +14.4 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 59,932 / 8,539
     - release 1.2
   * - ``release-1.2``
     - 9
     - ``make signoff`` from a clean clone of 7c52cfc beside the locked limits: all three databases to GDS, SIGNOFF PASS
       at ``ddc`` and ``ddc_eco``, SIGNOFF FAIL at ``ddc_metal`` on the record check alone (no ``signoff.csv`` row for
       the level in that commit)
     - +20.9 / +21.0 / +21.0
     - 0
     - +14.4 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass at all three levels
     - 59,462 / 8,487 and 59,932 / 8,539
     - release 1.2
   * - ``release-1.2b``
     - 9
     - ``make signoff`` from a clean clone of 1c58d2f beside the locked limits: all three databases to GDS, SIGNOFF PASS
       at ``ddc``, ``ddc_eco`` and ``ddc_metal``, checks, views, then ``--release`` at all three levels (SIGNOFF PASS)
     - +20.9 / +21.0 / +21.0
     - 0
     - +14.4 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass at all three levels
     - 59,462 / 8,487 and 59,932 / 8,539
     - release 1.2

   * - ``route-trial-a``
     - 9
     - frozen flow to the final database: delay cells sized down, shared tie cells, release 1.2's margins
     - +29.0
     - 0
     - -1.8 ps at FF (an SRAM input after the second reroute)
     - 0
     - 0 router violations
     - 57,348 / 8,325
     - release 1.3
   * - ``route-trial-e``
     - 9
     - first round on extracted wires, stopped: 592 delay cells for a 14 ps target
     - +28.4
     - 0
     - +10.0 ps at FF before the round
     - 0
     - 0 router violations
     - 56,430 / 8,282 at global route
     - release 1.3
   * - ``route-13``
     - 9
     - frozen database, SIGNOFF PASS at ``ddc`` with ``--record``; its ECO (``eco-13``) stopped at 8,329 um2
     - +25.1
     - 0
     - +13.1 ps at FF
     - 0
     - 0 router violations
     - 56,443 / 8,280
     - release 1.3
   * - ``route-13f-a``
     - 9
     - frozen database; sign-off failed electrical (five pins at 346 ps of slew after downsizing)
     - +25.4
     - 0
     - +11.8 ps at FF
     - 0
     - 0 router violations
     - 55,948 / 8,248
     - release 1.3
   * - ``route-13f``
     - 9
     - release 1.3: frozen, ECO (``eco-13f``) and metal-only change (``metal-13f``), each signed off with ``--record``
     - +25.4 / +25.3 / +25.3
     - 0
     - +11.8 / +12.2 / +12.2 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 55,948 / 8,248 and 56,388 / 8,298
     - release 1.3
   * - ``functions-889``, ``functions-800``
     - 9
     - bench, coverage and mutants at ``ddc``, ``ddc_eco``, ``ddc_metal`` (889 ps) and ``ddc_fast`` (800 ps)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release 1.4 groundwork
   * - ``synth-fast-trial``
     - 9
     - synthesis of ``ddc_fast`` at 800 ps, ``signoff run --early``
     - not run
     - not run
     - not run
     - not run
     - not run
     - 54,253 / 7,313.6, equal to ``ddc_metal``'s netlist
     - release 1.4 groundwork
   * - ``gatesim-fast-synth``
     - 9
     - the 12 bench runs of ``ddc_fast`` at 800 ps on its synthesized netlist, four starts each
     - not run
     - not run
     - not run
     - not run
     - not run
     - 54,253 / 7,313.6
     - release 1.4 groundwork
   * - ``count-800``
     - 9
     - read-only timing of release 1.3's ``ddc_metal`` database at 800 ps, SLVT swap in the timer
     - -63.7, after the swap -35.3
     - -9,467, after the swap -805
     - +12.2 at FF, after the swap +7.6
     - not run
     - not run
     - 56,388 / 8,298, 13.5% SLVT after the swap
     - release 1.4 count
   * - ``power-800``
     - 9
     - workload power of release 1.3's ``ddc_metal`` database at 889 and 800 ps
     - not run
     - not run
     - not run
     - not run
     - not run
     - 26.98 and 29.90 mW of standard cells
     - release 1.4 groundwork
   * - ``fast-place-a``
     - 9
     - placement of ``ddc_fast`` at 800 ps, two patches, ABC at the period
     - -95.6
     - -3,562
     - not run
     - 0
     - not run
     - 53,927 / 7,932.1, 24.64 mW
     - release 1.4
   * - ``fast-place-abc``
     - 9
     - as ``fast-place-a`` with ABC at 560 ps
     - -110.1
     - -4,244
     - not run
     - 0
     - not run
     - 53,932 / 7,934.7, 24.66 mW
     - release 1.4
   * - ``fast-tree-a``
     - 9
     - clock tree on ``fast-place-a``, without the SLVT step
     - -106.0
     - -3,787
     - +13.1 at FF
     - not run
     - not run
     - failed on port skew, 47.6 ps at SS
     - release 1.4
   * - ``fast-c``
     - 9
     - ``ddc_fast`` with the loop patch and the priced SLVT step, to sign-off
     - +19.5
     - 0
     - +12.8 at FF
     - 0
     - 0
     - 56,805 / 8,340.9, 30.13 mW, 0.1% SLVT; SIGNOFF PASS
     - release 1.4
   * - ``rebuild-14``
     - 9
     - ``ddc`` rebuilt with the release 1.4 scripts
     - +25.4
     - 0
     - +11.7 at FF
     - 0
     - 0
     - every database equal to ``release-1.3``'s
     - release 1.4
   * - ``release-1.4``
     - 9
     - one ``make signoff`` from a clean clone of 526eb20, all four levels, and ``--release`` at each
     - +25.4, +25.3, +25.3, +19.5
     - 0
     - +11.8, +12.2, +12.2, +12.8 at FF
     - 0
     - 0
     - SIGNOFF PASS at all four levels; databases equal to ``release-1.3``'s and ``fast-c``'s
     - release 1.4
   * - ``route-15a``
     - 9
     - ``ddc`` with the mended ring settings, flow of 65f390c, to sign-off
     - +24.8
     - 0
     - +9.3 at FF
     - 0
     - 0
     - 55,929 / 8,245.3; SIGNOFF FAIL on port skew (45.1 ps) and the hold goal
     - release 1.5
   * - ``fast-15a``
     - 9
     - ``ddc_fast`` with the mended ring settings, flow of 65f390c
     - -2.5 at global route (estimate)
     - 0
     - not reached
     - 0
     - not run
     - stopped in the hold repair when the flow changed
     - release 1.5
   * - ``route-15b``
     - 9
     - ``ddc``, tree step at every level, hold repair reading the wires first, to sign-off
     - +24.7
     - 0
     - +11.9 at FF
     - 0
     - 0
     - 55,954 / 8,247.9, 26.82 mW; SIGNOFF PASS
     - release 1.5
   * - ``eco-15b``
     - 9
     - rounding ECO on ``route-15b``, to sign-off
     - +25.4
     - 0
     - +12.0 at FF
     - 0
     - 0
     - 56,382 / 8,297.1, 26.95 mW, 133 frozen cells removed, 0 moved; SIGNOFF PASS
     - release 1.5
   * - ``metal-15a``
     - 9
     - metal-only change on ``eco-15b``
     - not reached
     - 0
     - not reached
     - 0
     - 2 (M2 shorts to held nets)
     - the scratch route stopped on two shorts at spare group 31
     - release 1.5
   * - ``metal-15b``
     - 9
     - metal-only change with the shorted held nets released
     - not reached
     - 0
     - not reached
     - 0
     - 5 (M2, at a keep-out on a released net)
     - the stage failed on its third attempt
     - release 1.5
   * - ``metal-15c``
     - 9
     - metal-only change, a held net at a marker on a released net released too, to sign-off
     - +25.5
     - 0
     - +12.0 at FF
     - 0
     - 0 after four attempts
     - 56,382 / 8,297.1, 26.96 mW, 34 nets rerouted; SIGNOFF PASS
     - release 1.5
   * - ``fast-15b``
     - 9
     - ``ddc_fast`` with the flow of 0cd440f, to sign-off
     - +15.5
     - 0
     - +12.9 at FF
     - 0
     - 0
     - 57,176 / 8,377.2, 30.22 mW, 0.2% SLVT; SIGNOFF PASS
     - release 1.5
   * - ``release-1.5``
     - 9
     - one ``make signoff`` from a clean clone of f70b611, all four levels, and ``--release`` at each
     - +24.7, +25.4, +25.5, +15.5
     - 0
     - +11.9, +12.0, +12.0, +12.9 at FF
     - 0
     - 0
     - SIGNOFF PASS at all four levels; databases equal to ``route-15b``'s, ``eco-15b``'s, ``metal-15c``'s and ``fast-15b``'s
     - release 1.5

Records:

- ``ddc_first_placement.rst``: the first placement of the full RTL (``place-w10-abcbuf``).
- ``synthesis_script_and_width.rst``: the synthesis script and the choice of FFT_WIDTH.
- ``scan_output_short.rst``: the scan outputs shorted to their ties in the written netlist.
- ``place_w9.rst``: the placement at FFT_WIDTH 9.
- ``clock_tree_and_routing.rst``: the clock tree, routing, GDS and the whole sign-off run (``route-w9``).
- ``ir_drop_grid.rst``: the power grid rebuilt for the static IR drop, and the whole sign-off run on it (``route-grid``).
- ``eco_rehearsal.rst``: the rounding ECO rehearsed on the first routed database (``eco-rehearsal``).
- ``rtl_freeze.rst``: RTL freeze, with the outline.
- ``eco.rst``: the rounding ECO on the frozen database, signed off as ``ddc_eco`` (``eco-grid``).
- ``hold_closure.rst``: hold buffers split by cause and halved, hold margin at FF, the clock insertion delay
  (``route-chains``, ``route-chains-nomacro``, ``cts-slvt``).
- ``eco_chains.rst``: the rounding ECO routed incrementally on the new frozen database (``eco-chains``).
- ``ci_time.rst``: CI time from a clean clone, before and after the function checks ran beside the flow.
- ``release_1_0.rst``: release 1.0, one ``make signoff`` from a clean clone of 44b4fb5 (``release-1.0``).
- ``power_recovery.rst``: standard-cell power cut for release 1.1 (``cts-clusters``, ``route-tree``, ``eco-tree``,
  ``cts-rvt``, ``route-power``, ``eco-power``, ``route-margin``).
- ``release_1_1.rst``: release 1.1, one ``make signoff`` from a clean clone of fc73459 (``release-1.1b``), and the first
  build from 220b6fd (``release-1.1``).
- ``hold_on_extracted_wires.rst``: hold repaired on the extracted wires after routing, setup margin restored
  (``fix-trial``, ``fix-trial-eco``, ``route-fix``, ``eco-fix``).
- ``spare_cells.rst``: the spare groups in the frozen design, their reach and the name clash (``route-spares-tie``).
- ``release_1_2.rst``: release 1.2, the spares, the rounding ECO and the metal-only change signed off stage by stage
  (``route-spares``, ``eco-spares``, ``metal-spares``), and the clean-clone runs ``release-1.2`` and ``release-1.2b``.
- ``release_1_3_correlation.rst``: estimated against extracted slack by endpoint class on release 1.2's database, and
  the downsizing count.
- ``release_1_3.rst``: release 1.3, area recovery (``route-trial-a`` to ``route-13f``, ``eco-13f``, ``metal-13f``).
- ``release_1_4_groundwork.rst``: the bench at the period of a level, the function checks at 889 and 800 ps, the
  trial synthesis of ``ddc_fast`` and its gate-level runs, the power at 800 ps and the scan protocol assertion
  (``functions-889``, ``functions-800``, ``synth-fast-trial``, ``gatesim-fast-synth``, ``power-800``, ``scan-protocol``).
- ``release_1_4_count.rst``: the timing count of release 1.3's delivered database at 800 ps, with an SLVT swap priced
  from the Liberty (``count-800``).
- ``release_1_4.rst``: release 1.4, the speed grade ``ddc_fast`` laid out and signed off at 800 ps (``fast-place-a``,
  ``fast-place-abc``, ``fast-tree-a``, ``fast-c``), and the clean-clone run ``release-1.4``.
- ``release_1_5.rst``: release 1.5, the ring settings' two-load mend laid out at all four levels (``route-15a``,
  ``fast-15a``, ``route-15b``, ``eco-15b``, ``metal-15a``, ``metal-15b``, ``metal-15c``, ``fast-15b``), and the clean-clone run ``release-1.5``.
