RTL freeze
==========

The RTL is frozen from the commit that adds this record. From here on, a change to the function reaches the frozen
database only as an ECO: a patch in ``eco/`` that ``make eco`` applies to a copy, and a script on the routed database.
The RTL, the constraints and the flow scripts of the frozen design stay as they are, so that ``make`` rebuilds its
database.

Outline
-------

The outline is fixed with the RTL. The floorplan stage writes it (``build/ddc/floorplan.rpt``).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 164.646 x 104.490 um, origin at (0, 0)
   * - core
     - 160.326 x 100.170 um, from (2.160, 2.160) to (162.486, 102.330)
   * - aspect ratio of the core
     - 1.60
   * - starting utilization
     - 52.02% (7,145.9 um2 of synthesized cells and 1,208.7 um2 of macros in the core)
   * - macros
     - 14, placed by ``flow/floorplan.tcl`` as the specification's floorplan gives
   * - pins
     - 118 signal pins on the edges that ``flow/pins.tcl`` gives, VDD and VSS as M9 straps

State at freeze
---------------

Run ``route-grid`` is the frozen database: a whole ``signoff run signoff/ddc.toml`` gives SIGNOFF PASS, and
``make check``, ``make targets`` and ``make scan-sim`` pass on it (record ``ir_drop_grid.rst``). The routed runs called
for no RTL change. Their critical paths are register-to-register paths of the frame sequencer into the tracking loop
(+13.2 ps at SS) and scan paths of the IFFT for hold (+6.1 ps at FF), which the flow closes, and the structure,
crossing and equivalence checks found nothing. Coverage is 99.8% of lines and 96.5% of branches, and CI runs it.
The ECO rehearsal on the first routed database is recorded in ``eco_rehearsal.rst``.
