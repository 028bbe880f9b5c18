Integration notes
=================

``claytonia_ddc`` is a flat hard block. The chip's DSP holds two instances of it, one for each polarization. This document
gives what you need to place, connect, time and test the block at the chip level. The ports and their behaviour are in
the interface document, and the arithmetic in the specification.

Placement and pins
------------------

The block is a rectangle of width to height 1.6, with its outline fixed from the first synthesis at 52% starting
utilization. Data flows from west to east, and every port sits on the edge that faces its neighbour.

.. list-table:: Pin order
   :header-rows: 1

   * - edge
     - stretch (fraction of the core edge)
     - pins, in order
   * - west, below the input buffer
     - 0.02 to the input buffer's lower edge
     - ``adc_data[15]`` to ``adc_data[0]``, from south to north
   * - west, above the input buffer
     - the input buffer's upper edge to 0.98
     - ``adc_data[31]`` to ``adc_data[16]``
   * - north
     - 0.30 to 0.48, from west to east
     - ``rst_n``, ``ring_rst_n``, ``ring_din[7:0]``, ``ring_shift``, ``ring_load``, ``ring_clk``, ``ring_dout[7:0]``
   * - east
     - 0.50
     - ``clk``
   * - east, upper half
     - 0.56 to 0.80, from south to north
     - ``cr_err_valid``, ``cr_err[15:0]``
   * - east, lower half
     - 0.20 to 0.44
     - ``bb_q[9:0]``, ``bb_i[9:0]``, ``bb_marker``, ``bb_valid``
   * - south
     - 0.04 to 0.96, from west to east
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[5]``, ``scan_out[5]``, ``scan_en``, then chains 6 to 11

West and east pins are on M4, north and south pins on M5, each on a routing track. The order is set in
``flow/pins.tcl``, which is the reference if this table and the layout ever differ.

Signals use M1 to M7. M8 and M9 carry only the power mesh, and the block's VDD and VSS pins are M9 straps. The chip's
grid must feed them from above at the bump pattern that the sign-off configuration lists under ``[power] sources``.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - notes
   * - ``clk``
     - 889 ps
     - east edge, centre, next to the chip's clock spine
     - every register of the datapath and the loop
   * - ``ring_clk``
     - 5 ns
     - north edge
     - asynchronous to ``clk``; only the ring and its crossings

Port budgets count from the mean clock arrival at the block's registers. The east interface has 578 ps outside the
block in each direction and no repeater station at the top, so the ``cr_`` input flops and the ``bb_`` output flops are at
the pins, and no logic stands between those flops and the pins. Keep the wire from the carrier-recovery block within the
578 ps budget.

.. list-table:: Port budgets (func mode)
   :header-rows: 1

   * - ports
     - input delay (max)
     - output delay (max)
     - load
   * - ``adc_*``
     - 356 ps
     -
     -
   * - ``cr_*``
     - 578 ps
     -
     -
   * - ``bb_*``
     -
     - 578 ps
     - 10 fF
   * - ``ring_*``
     - 2.5 ns
     - 2.5 ns
     - 4 fF
   * - ``scan_*``
     - 40% of the period
     - 40% of the period
     - 4 fF

Every input's minimum delay is 0. The constraints by mode are ``constraints/func.sdc`` and ``constraints/scan_shift.sdc``.
Timing holds at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at FF.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Balance the chip's clock tree to the block's mean insertion delay. The figures are measured from each clock pin to the
clock pins of the block's registers and macros, on the extracted layout with the 5% derates (earliest with the early
derate, latest with the late one). They come from ``scripts/boundary_timing.tcl`` on the rounding ECO's database (run
``eco-15b``) with the flow's extraction. The frozen design (run ``route-15b``) shares its tree and differs from it by
less than 0.5 ps. On the metal-only change (run ``metal-15c``) the mean insertion delays and the setup slack at each
port group were measured at SS only, and they differ from these by at most 0.3 ps.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - clock
     - corner
     - mean
     - earliest
     - latest
   * - ``clk``
     - SS
     - 288.8
     - 226.2
     - 383.0
   * - ``clk``
     - FF
     - 164.4
     - 130.9
     - 215.9
   * - ``ring_clk``
     - SS
     - 278.0
     - 256.4
     - 299.8
   * - ``ring_clk``
     - FF
     - 156.1
     - 144.0
     - 168.3

Each macro clock pin hangs on a leaf buffer of its own, driven from the parent of the nearest register leaf, so the
macros are clocked at the level of the registers beside them, and no macro clock passes a clock gate. The ``ring_clk``
tree is delayed at its root to the mean of ``clk``, so that both arrive together in ``scan_shift``. The spread of ``clk``
runs from the lockup latch ``scan_lockup_11_0`` (earliest) to an FFT register at SS and an output-buffer macro's clock
at FF (latest), and it includes the derates, which widen it by about 10% of the insertion.

Port timing
~~~~~~~~~~~

Each port is driven in the constraints by a BUFx4_ASAP7_75t_R, and each output loads 4 fF, except the ``bb_`` outputs at
10 fF. Every port has a BUFx4 of its own inside the block. The worst slack at SS and FF, against the budgets above and
counted from the mean clock arrival, is given below for the same database. The port registers and chain ends on ``clk``
arrive within 33.2 ps of the mean at SS (sign-off's port skew), against the 44.45 ps allowed.

.. list-table:: Worst slack at the ports, func mode (ps)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at FF
   * - ``adc_data`` inputs
     - +306.4
     - +15.5
   * - ``cr_err``, ``cr_err_valid`` inputs
     - +92.4
     - +14.0
   * - ``ring_din``, ``ring_shift``, ``ring_load`` inputs
     - +1,974.7
     - +16.3
   * - ``scan_in`` inputs
     - +298.6
     - +12.6
   * - ``bb_`` outputs
     - +134.8
     - +46.0
   * - ``ring_dout`` outputs
     - +2,323.3
     - +50.1
   * - ``scan_out`` outputs
     - +277.7
     - +49.8

The 1.25 GHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade ``ddc_fast`` drops into the same place with the same pins. Only its timing differs: ``clk`` runs at
800 ps (``constraints/fast/func.sdc``), and the budgets keep their share of the cycle. ``ring_clk``, scan shift and the
ring budgets are unchanged, and so are the drivers and loads.

.. list-table:: Budgets of the speed grade, counted from the mean clock arrival (ps)
   :header-rows: 1

   * - ports
     - block at 889 ps
     - speed grade at 800 ps
   * - ``adc_data`` inputs
     - 356
     - 320
   * - ``cr_err``, ``cr_err_valid`` inputs
     - 578
     - 520
   * - ``bb_`` outputs
     - 578
     - 520
   * - ``scan_in`` inputs, ``scan_out`` outputs (func mode)
     - 356
     - 320
   * - port skew
     - 44
     - 40

The grade's layout is its own, so its tree differs. The figures below are from ``scripts/boundary_timing.tcl`` on the
grade's routed database of run ``fast-15b`` with the flow's extraction at each corner. The ``cr_`` inputs have the least
room: keep the wire from the carrier-recovery block within the 520 ps.

.. list-table:: Insertion delay of the speed grade (ps)
   :header-rows: 1

   * - clock
     - corner
     - mean
     - earliest
     - latest
   * - ``clk``
     - SS
     - 303.0
     - 246.4
     - 395.3
   * - ``clk``
     - FF
     - 174.4
     - 141.3
     - 220.6
   * - ``ring_clk``
     - SS
     - 289.4
     - 268.3
     - 311.4
   * - ``ring_clk``
     - FF
     - 162.0
     - 150.5
     - 174.2

.. list-table:: Worst slack at the ports of the speed grade, func mode (ps)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at FF
   * - ``adc_data`` inputs
     - +208.4
     - +31.2
   * - ``cr_err``, ``cr_err_valid`` inputs
     - +28.4
     - +27.1
   * - ``ring_din``, ``ring_shift``, ``ring_load`` inputs
     - +1,960.4
     - +17.4
   * - ``scan_in`` inputs
     - +205.9
     - +24.6
   * - ``bb_`` outputs
     - +100.9
     - +38.8
   * - ``ring_dout`` outputs
     - +2,309.9
     - +49.9
   * - ``scan_out`` outputs
     - +259.6
     - +42.1

The port registers and chain ends on ``clk`` arrive within 35.4 ps of the mean at SS (sign-off's port skew), against the
40 ps allowed.

Power and supply
----------------

Sign-off counts 96.7 mW at SS for the sustained workload (one sample per cycle) at ``ddc_eco``, 69.7 mW of it in
the 14 macros, and 107.6 mW at ``ddc_fast``, 77.4 mW of it in the macros. The macro figure is each fakeram
view's own power plus the specification's 1.2 mW for each 64x21 macro and 2.5 mW for each 64x64 macro (1.34 and 2.78 mW
at ``ddc_fast``), and the views are typical only, so the power and the drop are estimates. The standard-cell power and
the static drop of each level are in the README's table of targets (runs ``route-15b``, ``eco-15b`` and ``fast-15b``).
The chip must feed the block at the bump pattern that the sign-off configuration lists under ``[power] sources``: VDD and VSS bumps on a 40 um checkerboard, each a 16 um pad over the M9 straps, fed at points on a
2 um grid under each pad. At the chip, the block's drop adds to the drop of the chip's own grid.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the block. Hold ``ring_rst_n`` low for at least 20 ns,
and ``rst_n`` for at least 20 ns and at least four ``ring_clk`` cycles, with both clocks running. Either may be pulsed
alone: a reset of the clk domain returns the datapath to its defaults without losing the ring's contents, and a reset of
the ring leaves the clk domain's settings and traffic running.

Register ring
-------------

The ring's ``ring_din`` and ``ring_dout`` chain from block to block, and each ring is nine stages (R0 to R7 and
``ring_dout``). With two blocks in a chain, the near block driven by your host and the far block by the near block's
``ring_dout``, shift 17 bytes to configure both: the far block's R7 to R0, one byte that stays in the near block's
``ring_dout``, then the near block's R7 to R0. Then pulse ``ring_load`` once. Wait seven ring cycles after the load
before you shift the status out, and space loads at least seven ring cycles apart.

Test
----

All flops are in 12 scan chains (``scan_in[11:0]`` to ``scan_out[11:0]``), balanced to within one flop. In shift, hold
``scan_en`` at 1, which also opens every clock gate, and run both clocks from the tester in phase at up to 100 MHz. Set
``scan_en`` to 1 at least half a shift period (5 ns at 100 MHz) before the first shift edge of either clock, and keep it
there until at least half a period after the last one. The ``scan_shift`` constraints bound its wires to 40% of the
period and check no hold on them, which rests on this rule. The shift simulation checks its own stimulus against the
rule with the assertion ``scan_en_protocol`` in ``tests/scan/scan_shift_tb.v``, and the run fails if ``scan_en`` is not
1 at a shift edge or changes within half a period of one. The scan ports are timed at 40% of the 10 ns period. The
chains invert (SDFH scan flops have an inverted output), so a pattern shifted in comes out inverted after an odd number
of flops. The chain order is written by the flow at placement and written again along the clock tree's leaves after the
tree is built.

.. list-table:: Scan chains (run ``route-13f``, and after the ECO in run ``eco-13f``)
   :header-rows: 1

   * - chain
     - ports
     - flops, frozen
     - flops, after the ECO
     - clocks
     - lockup latches
   * - 0 to 8
     - ``scan_in[n]``, ``scan_out[n]``
     - 689 each
     - 691 each
     - ``clk``
     - none
   * - 9 and 10
     - ``scan_in[n]``, ``scan_out[n]``
     - 690 each
     - 692 each
     - ``clk``
     - none
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - 690, the ``ring_clk`` flops last
     - 692
     - ``clk``, then ``ring_clk``
     - one DLLx1, clocked by ``clk``, before the first ``ring_clk`` flop

The ECO adds two flops to every chain, each at the place of that chain nearest to it and on its own clock leaf where
one of the chain's places is there. A new flop more than 10 um from its neighbour in the chain reaches it through a
buffer.

``make scan-sim`` shifts a pattern through every chain of a database in gate-level simulation and checks what comes out.

Views
-----

Four databases are handed over: the frozen design, the same design after the rounding ECO, the metal-only change on
it, and the 1.25 GHz speed grade. ``make signoff`` builds all four from a clean checkout, signs them off, and writes and
checks the views of each.

.. list-table:: Databases
   :header-rows: 1

   * - database
     - made by
     - routed database
     - views folder
     - sign-off
   * - frozen
     - ``make gds``
     - ``build/ddc/final.odb``
     - ``build/ddc/views/``
     - ``signoff/ddc.toml``
   * - after the ECO
     - ``make eco``
     - ``build/eco/final.odb``
     - ``build/eco/views/``
     - ``signoff/ddc_eco.toml``
   * - metal-only change
     - ``make metal``
     - ``build/metal/final.odb``
     - ``build/metal/views/``
     - ``signoff/ddc_metal.toml``
   * - 1.25 GHz speed grade
     - ``make fast``
     - ``build/fast/final.odb``
     - ``build/fast/views/`` (``make fast-checks``)
     - ``signoff/ddc_fast.toml``

The hand-off views are built from the routed database by ``make views``, each in its own OpenROAD session, and checked
by ``scripts/check_views.py`` before the target ends. By default the views of ``build/ddc/final.odb`` are written to
``build/ddc/views/``, and ``make gds`` runs first if the database is missing or out of date. For another routed database,
such as an ECO, name it and a folder of its own::

    make views VIEWS_ODB=build/eco/final.odb VIEWS_DIR=build/eco/views

The GDS is copied from ``final.gds`` beside the database, or from ``VIEWS_GDS`` if you give it. A step reruns only when
the content of its inputs changes, and its log is ``views_STEP.log`` in the build folder.

.. list-table:: Views
   :header-rows: 1

   * - view
     - file
     - how it is made
     - corner
   * - layout
     - ``claytonia_ddc.gds``
     - copy of the stream written by ``make gds``
     -
   * - abstract
     - ``claytonia_ddc.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, then the M9 obstruction is removed
     -
   * - netlist
     - ``claytonia_ddc.v``
     - ``write_verilog`` without fill, decap and tap cells
     -
   * - netlist with supplies
     - ``claytonia_ddc_power.v``
     - ``write_verilog -include_pwr_gnd`` with every cell, for LVS
     -
   * - pin order
     - ``claytonia_ddc_pins.csv``
     - read from the pins of the database
     -
   * - parasitics
     - ``claytonia_ddc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``
     - SS, TT, FF
   * - constraints
     - ``claytonia_ddc_func.sdc``, ``claytonia_ddc_scan_shift.sdc``
     - ``write_sdc`` after the mode's SDC, with the clocks propagated
     - SS wires
   * - timing model
     - ``claytonia_ddc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` in func mode, one session per corner
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C

The abstract blocks M1 to M8 over the whole block. Signal pins sit at the edge of the outline on the layers given
under Placement and pins, and VDD and VSS are 28 M9 straps each, 2.0 um wide every 6.0 um and as tall as the core. M9
carries no obstruction, so your grid can land on the straps from the pad layer, and the M9 gaps between them are free.

The pin order lists every signal port with its edge, its place along that edge (from 1, south to north on the west and
east edges, west to east on the north and south edges), its layer and the centre of its pin in um from the block's
lower-left corner. It is generated from the database with the other views, so take it from the views folder rather than
from the pin order table under Placement and pins.

The timing models hold scan_en at 0, so scan_en has no arcs. Each output's clock-to-output includes the block's own
clock tree, and the ``clk`` and ``ring_clk`` pins carry its minimum and maximum latency, so time your top with
propagated clocks. The models are made from ``constraints/func.sdc`` without its ``set_driving_cell``, because
``write_timing_model`` counts a driving cell on the clock port into every arc (36 ps more clock-to-output of
``bb_valid`` at SS). The constraints that each model was made from are kept in ``work/`` in the views folder.
Never write models of several corners in one session. The fast model then carries the slow corner's clock-to-output,
which hides hold misses at the top.

The extraction rules hold one process corner, so the three SPEF files carry the same values. They are named by corner
so that you can read each with ``read_spef -corner``. The SDC views name registers inside the block as the reference
pins of the port budgets (the registers nearest the mean clock arrival at SS), so they serve timing of the block's
netlist with its SPEF, not of the timing model.

The check fails ``make views`` unless every view is present, every netlist port appears in the LEF, the pin order and
each Liberty with the same direction, the supply pins are M9 straps with no M9 obstruction, each Liberty carries its
corner's nominal voltage, and the clock-to-output of every ``bb_`` output falls from SS to TT to FF.

Besides that check, each view rests on what sign-off judged on the same database. The GDS is the stream that passed DRC
and LVS. The netlist is the one that passed equivalence against the RTL and the testbench in gate-level simulation. The
SPEF is written with the extraction rules that sign-off's parasitics check uses, and the SDC views are the committed
constraints that passed its constraint checks. The Liberty models and the LEF are checked only by ``check_views.py`` and
were not compared with a flat timing run.

What the ECO changes at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins. ``[frozen]`` in the ECO's sign-off finds no change of ports, pins, pin order or outline, and the 14
macros stay where they are. The pin order and the LEF are therefore the same for both databases. The GDS, netlists, SPEF
and Liberty models differ, because the ECO adds 596 cells, removes 126 and reroutes 966 nets inside the block, and the
ECO's clock-to-output and setup arcs may move by a few ps. Take the Liberty, SPEF and netlist of the database that you
integrate. The scan chains grow from 689 and 690 to 691 and 692 flops.

Metal-only fixes
----------------

From release 1.2 the base layers hold 40 spare groups, so that a functional fix found after the base masks are
committed can be made in metal and via layers alone. The groups sit on an 8 x 5 grid of about 20 um over the core,
each a row of 15 LVT cells (specification, Spare cells), and every row point lies within about 16 um of one. All
their inputs are tied low and their outputs are open. The delivered design (the rounding ECO) holds them all unused,
and release 1.2's own metal-only change uses eleven cells of two of them (below).

To make the next fix:

1. Write the change as RTL, model and case changes and keep it as a patch in ``eco/``, applied to a copy of the tree
   after the patches before it, as ``eco/metal.mk`` does for ``eco/no_estimate_word.patch``. The copy's synthesized
   netlist is the reference for equivalence.
2. Find the registers that the new logic reads and drives in the delivered database, by their register names or by
   tracing from the ports, never by the synthesis names of gates and nets, which change from run to run.
3. Find the nearest free groups. Every spare is ``spare_<group>_<cell>``. A group is free while no output of its
   cells has a net, and its place is the centre of its cells. ``flow/metal.tcl`` picks the two free groups nearest the
   registers of the change this way.
4. Map the new logic onto the groups' gates by hand and write the mapping out as a table of group, cell, pins and
   nets. Take each input off the group's tie net ``spare_<group>_low`` when you connect it. Add, remove, move or
   resize no cell. A long or heavy new net can take a group's BUFx4, and a new register takes its SDFHx1, which must
   then join a scan chain in metal.
5. Route only the nets whose pins changed. ``make metal`` writes the patched DEF, routes those nets in a session of
   their own with every other net held as special wiring, splices their wiring back into the patched DEF, reads that
   into a fresh database, and fails if the components, the special nets or the wiring of any other net differ from
   the start. The scratch router does not apply the corner spacing against held wires, so the stage checks the
   spliced layout with the router's rules around the touched nets and routes again around each marker. Where a held
   wire covers the only access to a spare pin, the router shorts the new net to it. The stage then releases that held
   net, and any held net that a later marker pairs with it, and routes them again with the touched nets. It makes at
   most six attempts.
6. Time the new paths on extracted wires at SS and FF in both modes. Repair, if any is needed, uses spare cells only.
7. Sign off with a configuration like ``signoff/ddc_metal.toml``: ``[frozen]`` keeps ``base_layers``, ports, pins,
   pin order and outline against the delivered database. Give ``make check`` the list of the spare cells that the
   change uses (``CHECK_SPARES_USED``), so that the other groups are still held complete and tied off.

The no-estimate change used groups 39 and 31, the two nearest the ``cr_err`` flops at the east edge: a NAND4, NAND2,
AND2, NOR4, AOI21 and both inverters of group 39, and a NAND4, NAND2, NOR4 and an inverter of group 31. It touched and
rerouted 31 nets, and on release 1.5's ECO database it also rerouted 3 held nets released at group 31's pins. It
changed M1 to M6 and V1 to V5, 11 masks. At the boundary nothing changes: ports, pins, pin order,
outline and every cell stay as in the delivered design, and its LEF and pin order serve both. Take the netlist, SPEF
and Liberty of the database that you integrate. The new gates lie between registers of the tracking loop, so no path
from or to a port runs through them. The chains keep 691 and 692 flops, and 38 groups stay free for the next fix.
