Release 1.2
===========

Release 1.2 puts 40 spare groups into the base layers of the frozen design (``spare_cells.rst``) and proves the
metal-only flow on one change, the no-estimate word, signed off as a third level, ``ddc_metal``. Adding the spares is a
change of the frozen design's scripts, so release 1.2 replaces release 1.1's frozen database, and ``ddc`` and
``ddc_eco`` are signed off again on the new one. The release is commit 1c58d2f: one ``make signoff`` from a clean clone
of it gives SIGNOFF PASS at all three levels (run ``release-1.2b``, below).

Stage-by-stage runs
-------------------

The flow of commit 7c52cfc was run stage by stage in the working checkout, at the pinned thread counts: ``route-spares``
(frozen, ``build/ddc12b``), ``eco-spares`` (the rounding ECO on it, ``build/eco12b``) and ``metal-spares`` (the
metal-only change on the ECO, ``build/metal12b``). The frozen flow and the ECO scripts are those of b6ecfa2; the later
commits change only the metal stage and ``make signoff``. Each level's whole ``signoff run`` with ``--record`` renewed
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on all three databases:

.. code-block:: text

   check_floorplan: 115 passed, 0 failed        (clock-tree and final frozen databases, ECO database)
   check_floorplan: 116 passed, 0 failed        (metal database, 11 spare cells listed as used)
   run_spares_negative: stripped group, used spare and clocked spare flop all rejected
   check_targets: bin_quant 388.4 ps frozen, 364.1 ps after the ECO and the metal change; SLVT 0.3% at all three
   SCAN PASS, XCHECK PASS, VIEWS PASS           (all three)

Two sign-off runs failed on the way and were repeated. The first ``ddc_eco`` run failed its mutants check, because a
``make metal`` started beside it exported the ECO's copy of the tree again and rewrote the bench cases while the
mutants check read them (``case=reset_both ... does not pass on the RTL``); with nothing else writing the copy, the
same configuration passed. The first ``ddc_metal`` run (``metal-spares-a``) failed routing and DRC:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 7 in .../routing/violations.txt: _23559_ and _45889_ at 154.683 81.060 um,
        _24122_ and u_tracking_loop.no_estimate_high_nand2 at 155.223 72.427 um, _38690_ and _45889_ ...
   fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (153.10, 91.68) ...

Each marker lies between a new wire and a held one. The scratch route holds every other net as special wiring, and the
router does not apply the corner spacing against those shapes, so it reported no violation. The stage now checks the
spliced layout with the router's rules around the touched nets (``drt::check_drc``), turns each marker that names a
touched net into a keep-out, and routes again: run ``metal-spares`` found 7 markers after the first attempt and none
after the second, and sign-off passed.

The metal-only change
---------------------

``flow/metal.tcl`` traced the 16 word flops from the ``cr_err`` ports and the valid flop from its inverter, took the
two free groups nearest them (``spare_39`` at 151.4, 92.0 um and ``spare_31`` at 154.2, 72.1 um, against a flop centre
of 159.0, 80.7 um) and mapped the qualifier by its table. Synthesis also reads the valid flop's inverted output directly
in the ``step_valid`` path, so that reader moved to a spare inverter on the new valid. A sweep of all 131,072 word and
valid values on the edited database found no error.

.. code-block:: text

   spare_cells_used 11        spare_cells_left 549 (of 560 gates, buffers and flops)   spare_groups_left 38
   nets_listed 31   nets_pins_changed 31   nets_added 10   nets_rerouted 31   nets_held 59809   vias_added 0
   router_markers_at_change 7 (attempt 1), 0 (attempt 2)
   setup_new_paths_ps 312.4 (SS func)   hold_new_paths_ps 101.0 (SS), 44.9 (FF func and scan_shift)

Sign-off's ``frozen`` check at ``ddc_metal`` found ``base_layers``, ports, pins, pin order and outline unchanged against
the ECO's database (0 cells added, removed, moved or resized) and 31 nets rerouted, the stage's own count.
``scripts/gds_layers.py`` compared the GDS with the ECO's, layer by layer (``make metal``, ``gds_layers.rpt``). Cells,
cell masters and placements are the same. The wires of the top cell and the via placements differ on 11 layers:

.. code-block:: text

   layer 19/0 'M1 drawing' ... via placements changed 140, differs
   layer 20/0 'M2 drawing' top-cell shapes 271288 removed 234 added 296, via placements changed 789, differs
   layer 30/0 'M3 drawing' top-cell shapes 232132 removed 205 added 338, via placements changed 903, differs
   layer 40/0 'M4 drawing' top-cell shapes 36242 removed 33 added 126, via placements changed 276, differs
   layer 50/0 'M5 drawing' top-cell shapes 4471 removed 1 added 14, via placements changed 26, differs
   layer 60/0 'M6 drawing' top-cell shapes 1452 removed 0 added 2, via placements changed 4, differs
   layers_changed 11 19/0 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0
   cells_and_masters same

M1 changes only through the landing pads of new V1 vias. M7, V6 and every layer above and below the metal stack are
unchanged, so the change needs 11 new masks. The same script on the frozen and ECO streams reports 1,956 changed cell
placements and 13 changed layers, so it does see a change of the base layers.

Before and after
----------------

Sign-off's figures of release 1.1 (run ``release-1.1b``) and release 1.2 (runs ``route-spares``, ``eco-spares`` and
``metal-spares``). Power and IR drop are estimates, because the SRAM views are typical only and sign-off adds the
specification's macro powers to them.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 frozen
     - 1.1 ECO
     - 1.2 frozen
     - 1.2 ECO
     - 1.2 metal
   * - total power (mW)
     - 97.16
     - 97.31
     - 97.20
     - 97.35
     - 97.36
   * - macros (mW)
     - 69.72
     - 69.72
     - 69.72
     - 69.72
     - 69.72
   * - standard cells (mW)
     - 27.44
     - 27.59
     - 27.48
     - 27.63
     - 27.64
   * - clock network (mW)
     - 4.80
     - 4.81
     - 4.80
     - 4.81
     - 4.81
   * - sequential (mW)
     - 9.58
     - 9.62
     - 9.58
     - 9.62
     - 9.62
   * - combinational (mW)
     - 13.06
     - 13.17
     - 13.09
     - 13.20
     - 13.20
   * - leakage, all cells and macros (mW)
     - 2.38
     - 2.39
     - 2.39
     - 2.39
     - 2.39
   * - setup, func, SS
     - +35.2 ps
     - +35.1 ps
     - +20.9 ps
     - +21.0 ps
     - +21.0 ps
   * - hold, func, SS
     - +38.0 ps
     - +37.8 ps
     - +37.4 ps
     - +34.0 ps
     - +34.0 ps
   * - setup, func, TT
     - +137.2 ps
     - +136.9 ps
     - +133.9 ps
     - +133.5 ps
     - +132.4 ps
   * - hold, func, TT
     - +22.7 ps
     - +22.7 ps
     - +22.6 ps
     - +22.6 ps
     - +22.6 ps
   * - setup, func, FF
     - +174.1 ps
     - +173.7 ps
     - +170.5 ps
     - +170.6 ps
     - +169.7 ps
   * - hold, func, FF
     - +14.1 ps
     - +14.1 ps
     - +14.4 ps
     - +14.4 ps
     - +14.4 ps
   * - hold, scan_shift, SS
     - +38.0 ps
     - +37.8 ps
     - +37.4 ps
     - +34.0 ps
     - +34.0 ps
   * - hold, scan_shift, FF
     - +14.1 ps
     - +14.1 ps
     - +14.4 ps
     - +14.4 ps
     - +14.4 ps
   * - setup, scan_shift, SS
     - +3.59 ns
     - +3.59 ns
     - +3.59 ns
     - +3.59 ns
     - +3.59 ns
   * - clk mean insertion, SS
     - 305.9 ps
     - 306.3 ps
     - 304.4 ps
     - 305.3 ps
     - 305.3 ps
   * - ring_clk mean insertion, SS
     - 317.0 ps
     - 317.0 ps
     - 316.5 ps
     - 316.5 ps
     - 316.5 ps
   * - clk mean insertion, FF
     - 174.2 ps
     - 174.5 ps
     - 173.7 ps
     - 174.2 ps
     - 174.2 ps
   * - port skew
     - 35.8 ps
     - 35.5 ps
     - 36.3 ps
     - 35.8 ps
     - 35.8 ps
   * - clock-pin slew at TT (ps)
     - 41.4
     - 44.4
     - 41.5
     - 41.5
     - 41.5
   * - IR drop (% of VDD)
     - 2.01
     - 2.01
     - 2.01
     - 2.01
     - 2.01
   * - placed cells
     - 58,805
     - 59,269
     - 59,462
     - 59,932
     - 59,932
   * - cell area (um2)
     - 8,414
     - 8,466
     - 8,487
     - 8,539
     - 8,539
   * - utilization (%)
     -
     -
     - 60.8
     - 61.2
     - 61.2
   * - cells added / removed / moved
     -
     - 590 / 126 / 0
     -
     - 596 / 126 / 0
     - 0 / 0 / 0
   * - nets rerouted
     -
     - 754
     -
     - 966
     - 31

The metal change leaves the worst setup and hold paths where they were, since its new paths keep 312 ps of setup, and
its cells were already placed and powered, so its standard-cell power differs from the ECO's by the new wires only
(7.8 uW).

Cells by class in the frozen database (``scripts/cell_classes.tcl``), and the hold buffers by the endpoint that each
serves (``scripts/hold_buffers.tcl``), release 1.1 against release 1.2:

.. list-table::
   :header-rows: 1

   * - class
     - 1.1 frozen (``route-fix``)
     - 1.2 frozen (``route-spares``)
   * - logic
     - 42,761
     - 42,761
   * - flops
     - 8,271
     - 8,271
   * - clock gates, lockup latch, tie cells, port buffers
     - 99, 1, 731, 115
     - 99, 1, 731, 115
   * - repair buffers
     - 1,620
     - 1,624
   * - clock buffers
     - 923
     - 923
   * - hold buffers
     - 4,284
     - 4,337
   * - spare cells
     -
     - 600
   * - placed cells
     - 58,805
     - 59,462

.. list-table::
   :header-rows: 1

   * - hold buffers at
     - 1.1 frozen
     - 1.2 frozen
     - 1.2 ECO
   * - macro inputs
     - 1,839
     - 1,839
     - 1,839
   * - register data through logic
     - 609
     - 638
     - 648
   * - register data, direct
     - 194
     - 185
     - 194
   * - input ports
     - 245
     - 244
     - 247
   * - between clk and ring_clk
     - 72
     - 72
     - 72
   * - scan inputs on the same leaf
     - 503
     - 530
     - 533
   * - scan inputs under the same clock gate
     - 656
     - 665
     - 663
   * - scan inputs under another clock gate
     - 164
     - 163
     - 173
   * - scan inputs from a port buffer
     - 2
     - 1
     - 7
   * - total
     - 4,284
     - 4,337
     - 4,376

The hold buffers stay high for a later area job. In run ``route-spares`` the repair on extracted wires added 366 of
them in one round; shift mode, timed in its own session, had 11.1 ps at FF before that round and 14.0 ps after it, and
every short shift-mode endpoint was short in functional mode as well.

CI ran from a fresh clone of commit 9e6451b with an empty ``HOME`` (``.ci/run``): 14 of 14 steps passed in 595 s,
with the flow to the spare cells, ``--early`` at all three levels and the spare-group checks and their failing inputs.

Earlier releases rebuilt
------------------------

Releases 1.0 and 1.1 were built again from fresh clones of their commits with the installed tools (``make gds`` and
then ``make eco``, at the pinned thread counts, beside the release 1.2 runs). Every database of both compares equal byte
for byte with the release's own (``route-chains`` and ``eco-chains`` for release 1.0, ``route-fix`` and ``eco-fix``
for release 1.1), and the GDS files differ only in their header dates. Sign-off was not run again on them.

.. list-table::
   :header-rows: 1

   * - commit
     - databases compared
     - result
     - wall time
   * - 44b4fb5 (release 1.0)
     - floorplan, grid, global placement, placed, clock tree, global route, routed, final; ECO final; both GDS
     - equal
     - 3,292 s
   * - fc73459 (release 1.1)
     - floorplan to final as above, hold repair round and repaired; ECO patched, repair round and final; both GDS
     - equal
     - 6,313 s

Clean-clone runs
----------------

Run ``release-1.2``: one ``make signoff`` from a fresh clone of commit 7c52cfc beside the locked limits, with
``build/`` a link to an empty folder under ``/var/cache``, at the pinned thread counts. Two earlier clean clones, of
b6ecfa2 and 5faf7a1, were stopped on purpose before the ECO, to take the scan simulation's and the metal stage's fixes
above, and a first clone of 7c52cfc was stopped by the end of a working session in the hold repair. This run ended with
exit 2 after 9,141 s:

.. code-block:: text

   SIGNOFF PASS ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ddc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ddc_metal: run once with --record, and commit it
   SIGNOFF FAIL ddc_metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   make signoff exit 2 after 9141 s

Every check of the design passed at all three levels. The record check failed at ``ddc_metal`` because commit 7c52cfc
holds no ``runs/signoff.csv`` rows for that level: they were written by the ``--record`` run of ``metal-spares`` and
committed after it. The project's checks and views ran and passed on the frozen and ECO databases; on the metal
database they did not run, because ``make signoff`` stops at the first failed level. The run's databases compare equal
byte for byte with the stage-by-stage runs': synthesized netlist, placed, clock-tree, routed, repaired and final
databases of ``route-spares``, and the patched, repaired and final databases of ``eco-spares``. The GDS files differ
only in the date fields of their library and structure headers.

The release commit is therefore 1c58d2f, which adds this record. Its flow is that of 7c52cfc and its
``runs/signoff.csv`` carries the rows of all three levels.

Run ``release-1.2b``: one ``make signoff`` from a fresh clone of commit 1c58d2f beside the locked limits, with
``build/`` a link to an empty folder under ``/var/cache``, at the pinned thread counts. No stage was run by hand and
nothing was taken from an earlier build. It ended with exit 0 after 7,835 s. ``signoff run --release`` then ran at each
level on the same build, each with an output folder of its own, the frozen level's beside the ECO stage.

.. code-block:: text

   SIGNOFF PASS ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ddc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ddc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock    3 of 3 items passed (ddc; 2 of 2 at ddc_eco and ddc_metal)
   check_floorplan: 115 passed, 0 failed     (clock-tree and final frozen databases, ECO database)
   check_floorplan: 116 passed, 0 failed     (metal database, 11 spare cells listed as used)
   run_spares_negative: stripped group, used spare and clocked spare flop all rejected
   check_targets: 0 failed                   (bin_quant 388.4 ps frozen, 364.1 ps after the ECO and the metal change)
   SCAN PASS, XCHECK PASS, VIEWS PASS (0 failed)   (all three)
   make signoff exit 0 after 7835 s
   signoff run signoff/ddc.toml --release        SIGNOFF PASS ddc: 29 passed
   signoff run signoff/ddc_eco.toml --release    SIGNOFF PASS ddc_eco: 30 passed
   signoff run signoff/ddc_metal.toml --release  SIGNOFF PASS ddc_metal: 30 passed

The run's databases compare equal byte for byte with the stage-by-stage runs': the synthesized and final netlists and
every frozen database from the floorplan to the final one (``route-spares``), the ECO's patched, repaired and final
databases (``eco-spares``), and the metal change's final database, mapping, keep-outs and layer report
(``metal-spares``). The GDS files differ only in their header dates. So every figure above is also this run's. The
metal stage found the same 7 corner-spacing markers after its first route and none after the second.

.. list-table:: Wall time of each stage in run ``release-1.2b``
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, power grid
     - 38, 8, 54
   * - global placement, spares, placement
     - 263, 1, 165
   * - clock tree, global route, detailed route
     - 384, 261, 1,115
   * - hold repair on extracted wires, final, GDS
     - 726, 109, 8
   * - rounding ECO: copy, synthesis, edit and route, hold repair, GDS
     - 5, 41, 942, 953, 7
   * - metal change: copy, synthesis, map, route and splice, GDS, timing, layers
     - 4, 43, 10, 244, 7, 122, 13
