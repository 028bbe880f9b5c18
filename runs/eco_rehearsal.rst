ECO rehearsal on the first routed database
==========================================

Run ``eco-rehearsal``: the late rounding change (convergent rounding and symmetric saturation where the FFT outputs
enter the bin buffer) applied by ``make eco ECO_START=build/first_route/final.odb ECO_DIR=build/eco_rehearsal`` to a copy
of the routed database of run ``route-w9`` (commit db311e7), then
``signoff run signoff/ddc_eco.toml -D eco=build/eco_rehearsal -D start=build/first_route/final.odb
--only frozen,equiv,placement,routing,slack,goals,bench``. The whole ECO took 1,901 s at four threads.

What the ECO does
-----------------

``eco/bin_quant_rounding.patch`` changes ``rtl/bin_quant.sv``, the model's quantizer and the quantizer's unit bench.
``make eco`` exports the committed tree, applies the patch, regenerates the cases from the model and synthesizes the
patched RTL with the frozen script. ``flow/eco.tcl`` then edits the routed database.

- It matches registers by name between the new netlist and the database. 76 registers of bin_quant have a new next
  state, and 24 FFT output registers (the three low bits of each component in four lanes) exist only in the new netlist.
- It copies the fan-in cone of each of these 100 registers from the new netlist (519 cells), cut at registers, ports
  and macro pins, and removes the 126 cells that no register reads any more.
- The 24 new flops are scan flops on the leaf clock nets of their neighbours in the FFT output register, and join the
  chains two per chain between two flops of the clk tree, so no lockup latch is needed and the chains stay within one
  flop of each other.
- Unchanged cells are locked while the new ones are legalized, and repair may only size and buffer at the change (15
  buffers).
- Routing only the touched nets stopped in the router's third iteration with DRT-1231 on an untouched flop's SI pin.
  The script therefore destroys every signal wire and routes the whole design again on its kept global-route guides.
  Detailed routing took 23 min 37 s and ended with 0 violations.

.. code-block:: text

   eco: registers_changed 76
   eco: registers_added 24
   eco: cone_cells 519
   eco: cells_removed_by_sweep 126
   eco: cells_added 558   cells_moved 0   cells_resized 0   moved_and_removed_pct 0.21
   eco: placed_bin_quant_setup_slack_ps 326.7

Sign-off
--------

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  placement    4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       4 of 4 items passed     (ports, pins, pin_order, outline: 0 changes)
   PASS  equiv        6 of 6 items passed     (8287 of 8287 registers' next states proved)
   PASS  routing      5 of 5 items passed
   PASS  goals        3 of 3 items passed     (frozen_cells_moved_or_removed 126, at most 1843)

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-w9``
     - after the ECO
   * - setup at SS
     - +13.4 ps
     - +12.7 ps
   * - hold at FF
     - +5.7 ps
     - +5.9 ps
   * - bin_quant stage slack at SS
     - 473 ps (placement estimate of ``place-w9``)
     - 327 ps (placement estimate)
   * - placed cells
     - 61,448
     - 61,880
   * - frozen cells moved or removed
     -
     - 126 of 61,448 (0.21%, 3% allowed)
   * - wire length
     - 217,669 um
     - 221,040 um

The bench runs the patched RTL against cases made by the patched model, so the rounding is compared bit for bit,
including saturation and the flag. Both bin_quant figures above are placement estimates. On the frozen database the
same change took the stage from 485.0 to 321.7 ps of extracted slack (``make targets``, record ``eco.rst``), so the
300 ps reserve held.

Not run and weaknesses
----------------------

This rehearsal ran only the checks above. Power, IR drop, DRC, LVS, crossings, structure, electrical and clock checks
were not run on it; the first routed database had the old power grid, which failed the IR drop. The whole sign-off of
the ECO on the frozen database is a separate run. The ECO report's own timing after extraction reads no wire
parasitics, for the reason that ``ir_drop_grid.rst`` gives for the final stage, so its setup and hold figures are not
used here; the slack figures above are sign-off's. Rerouting every signal net keeps all cells and guides but not the
frozen wires, which the late change does not require.
