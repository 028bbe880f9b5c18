Rounding ECO on the frozen database
===================================

Run ``eco-grid``: ``make eco`` on the frozen database of run ``route-grid`` (commit 0197faf), with the patch and script
of the rehearsal (``eco_rehearsal.rst``), then a whole ``signoff run signoff/ddc_eco.toml`` and the project's own checks
on ``build/eco/final.odb``. The ECO stage took 1,946 s at four threads.

.. code-block:: text

   eco: cells_added 558   cells_removed 126   cells_resized 0   cells_moved 0   moved_and_removed_pct 0.20
   eco: router_violations 0
   SIGNOFF PASS ddc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-grid`` (frozen)
     - ``eco-grid``
   * - setup at SS
     - +13.2 ps
     - +10.6 ps
   * - hold at FF
     - +6.1 ps
     - +4.7 ps
   * - bin_quant stage slack at SS (``make targets``)
     - 485.0 ps
     - 321.7 ps
   * - IR drop, VDD / VSS
     - 1.57% / 1.72%
     - 1.57% / 1.72%
   * - power at the workload
     - 101.7 mW
     - 101.9 mW
   * - placed cells
     - 61,553
     - 61,985
   * - frozen cells moved or removed
     -
     - 126 of 61,553 (0.20%, 3% allowed)
   * - scan chains
     - 688 and 689 flops
     - 690 and 691 flops
   * - wire length
     - 219,020 um
     - 222,251 um

``[frozen]`` found no change of ports, pins, pin order or outline, and equivalence proved every register of the routed
netlist against the patched RTL's synthesis. ``make check`` (with the frozen floorplan as start), ``make targets`` and
``make scan-sim`` pass on the ECO database, with 12 chains balanced within one flop, and
``make views VIEWS_ODB=build/eco/final.odb VIEWS_DIR=build/eco/views`` writes its hand-off views and passes their check.

Hold at FF fell to 4.7 ps of margin, because every signal net is routed again on its old guides. Flat timing of a chip
has been seen to read hold inside a block 4 to 6 ps worse than the block alone, so a top that times this block flat
must check these paths. The
ECO's own report after extraction reads no wire parasitics (the fault that ``ir_drop_grid.rst`` describes for the
final stage), so its setup and hold lines are not used; the figures above are sign-off's and ``make targets``'.
``flow/eco.tcl`` was changed after this run to read its SPEF back, as the final stage does. That changes only its
report, and it has not been run since.
The specification still describes truncation in the bin quantizer; the patch changes the RTL, model and unit bench only.
