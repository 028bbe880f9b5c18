Release 1.0
===========

Run ``release-1.0``: one ``make signoff`` from a fresh clone of commit 44b4fb5, with ``build/`` a link to an empty folder
under ``/var/cache``, at the pinned thread counts (4 to placement and for the ECO, 6 from the clock tree to the GDS). No
stage was run by hand and nothing was taken from an earlier build. The command rebuilt the frozen database to GDS, ran the
whole ``signoff run`` of ``ddc``, the project's checks and the views on it, applied the rounding ECO, and ran the same on
the ECO database. It ended with exit 0 after 5,829 s. ``signoff run --release`` and ``signoff run --record`` were then run
on that build for both levels.

.. code-block:: text

   18:28:27 SIGNOFF PASS ddc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   19:05:48 SIGNOFF PASS ddc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff run signoff/ddc.toml --release      SIGNOFF PASS ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/ddc_eco.toml --release  SIGNOFF PASS ddc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff exit 0 after 5829 s

The lock check reads N/A inside ``make signoff``, because the clone has no copy of the locked limits beside it to compare
with. For the ``--release`` runs that copy was made available beside the clone, and the lock check passed there.

The frozen database of this run is the same, file for file, as the one of run ``route-chains`` built stage by stage in
the working checkout (the placed database and the final report compare equal), and every figure below equals that run's
and ``eco-chains``'. The ``--record`` runs wrote the same figures for both levels as ``runs/signoff.csv`` already held from
those runs, so the committed file is the release build's without a change.

Wall time of each stage
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 54
   * - floorplan and power grid
     - 73
   * - global placement
     - 330
   * - placement, scan stitching and repair
     - 216
   * - clock tree, chain reordering and hold repair
     - 352
   * - global routing and repair
     - 303
   * - detailed routing
     - 1,202
   * - fill, checks and extraction
     - 126
   * - GDS
     - 7
   * - ``signoff run signoff/ddc.toml``
     - 376
   * - ``make check``, ``make targets``, ``make scan-sim``, four-state check
     - 313
   * - views of the frozen database
     - 212
   * - ECO: export and patch, synthesis, edit and routing, GDS
     - 1,239
   * - ``signoff run signoff/ddc_eco.toml``
     - 477
   * - checks of the ECO database and the patched RTL's four-state check
     - 308
   * - views of the ECO database
     - 239

Figures of both databases
-------------------------

Slack is sign-off's, on its own extraction with 5% derates. Power and IR drop are estimates, because the SRAM views are
typical only and sign-off adds the specification's macro powers to them.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (``ddc``)
     - after the ECO (``ddc_eco``)
   * - setup, func, SS
     - +15.4 ps
     - +14.8 ps
   * - setup, scan_shift, SS
     - +3,599 ps
     - +3,599 ps
   * - hold, func and scan_shift, SS
     - +19.3 ps
     - +19.4 ps
   * - hold, func and scan_shift, FF
     - +11.1 ps
     - +10.0 ps
   * - IR drop, VDD / VSS
     - 1.57% / 1.71%
     - 1.57% / 1.71%
   * - power at the workload, SS
     - 101.3 mW (69.7 mW in the macros)
     - 101.4 mW
   * - clock slew at TT (60 ps allowed)
     - 59.1 ps
     - 59.1 ps
   * - port skew at SS (44.5 ps allowed)
     - 41.1 ps
     - 41.1 ps
   * - placed cells
     - 58,159
     - 58,608
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - 3,223
     - 3,255
   * - wire length
     - 227,413 um
     - 230,294 um
   * - SLVT share (``make targets``)
     - 0.1%
     - 0.1%
   * - bin_quant stage slack (``make targets``)
     - 437.3 ps
     - 338.7 ps
   * - scan chains (``make check``, ``make scan-sim``)
     - 12, of 688 and 689 flops, all shift
     - 12, of 690 and 691 flops, all shift
   * - cells added / removed / moved by the ECO
     -
     - 575 / 126 / 0 (0.22% of the frozen cells)
   * - nets rerouted by the ECO (``[frozen]``)
     -
     - 914
   * - throughput, loop latency (bench)
     - 1 sample per cycle, 10 cycles
     - 1 sample per cycle, 10 cycles

The views of both databases were written and passed ``scripts/check_views.py``. The LEF and the pin order of the two are
equal byte for byte, as the ECO changes nothing at the pins.

Not run
-------

The CI steps were not part of this run; CI passed separately from a clean clone of e849a04 in 541 s
(``ci_time.rst``). No flat timing of two instances was run, since no chip top exists here. The Liberty models were not
compared with a flat timing run of the netlist.
