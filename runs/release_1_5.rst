Release 1.5
===========

Release 1.5 mends the register ring's clk side, so that every load that is taken acts at the first frame boundary after
its capture edge, ``load_init`` included. It changes the frozen RTL, so every level is laid out again: the frozen design,
the rounding ECO and the metal-only change on it, and the speed grade.

The fault
---------

The interface tells the host to space loads at least seven ring cycles (35 ns) apart. A frame is 48 clk cycles, 42.7 ns
at 889 ps and 38.4 ns at 800 ps, so two loads at that spacing can both be captured before one frame boundary. The
capture copied every shadow register into the holding registers, whether or not an earlier capture was still waiting
for its boundary, so the boundary applied only the second load's control bits. A first load with ``load_init`` and a
second one without it, the ordinary way to set an initial frequency and then enable the loop, lost the initial
frequency although both loads were taken and acknowledged, and nothing reported it.

``ring_settings`` now keeps a pending initial load: a capture while an earlier one waits, and not on the edge at which
that one applies, keeps ``load_init`` and the initial frequency unless the new load sets ``load_init`` itself
(``keep_init``). The other settings are the later load's. The reference model and the register ring's unit vectors
follow the same rule, and the interface (Where requests meet) and the specification (Register ring and crossings) state
it. Every case of both locked sets regenerates byte for byte, because none has two captures before one boundary.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - on the RTL before the mend
     - on the mended RTL
   * - ``tests/unit/run_reg_ring.sh`` with the new vectors (4 ring phases x 2 random start states, Verilator and
       Icarus)
     - 3 to 8 errors a run
     - pass
   * - bench run ``load_pair`` at 889 ps (sign-off's bench at ``ddc``)
     - first form of the case: 7,723 clk and 28 ring mismatches, ``BENCH FAIL``
     - pass, 16 of 16 bench items
   * - ``load_pair`` at 889 ps on a patched copy, ``keep_init`` tied to 0 (``run_load_pair.sh --negative``)
     - 9,124 clk and 36 ring mismatches
     - pass
   * - ``load_pair`` at 800 ps on a patched copy, ``keep_init`` tied to 0
     - 9,829 clk and 10 ring mismatches
     - pass

``load_pair`` holds 20 pairs of loads seven ring cycles apart. The first capture falls 1 to 9 clk edges after the edge at
which settings apply, each position with ``load_init`` in the first load only, and in both; two more pairs have it in
neither. Without its own ``load_init`` the second load repeats the first one's frequency at even positions and carries
another at odd ones. The loop is on from both loads and one error word follows the first boundary, so that an initial
load applied twice shows too. At 889 ps the second capture falls before the same boundary up to position 8, and on the
apply edge at position 9 and once at position 8; at 800 ps it falls before the boundary up to position 3 and on the
apply edge twice at position 4. ``gen_cases.py`` stops when the model's readback differs from the frequency that the
pair must leave.

Five hand-made faults of the new logic, each failing ``load_pair`` at both periods on a patched copy: each of the four
terms of ``keep_init`` left out, and the initial frequency written at every capture.

Sign-off allows twelve bench runs. The copies of ``ddc_metal`` and ``ddc_fast`` hold the eleven locked runs and
``no_estimate``, so ``load_pair`` runs there through ``tests/bench/run_load_pair.sh`` on the copy's RTL, in
``make signoff``, ``make fast-checks`` and CI. Its first CI run failed because the script ran the bench by a relative
path after changing into the copy (CI from a clean clone of 36af9c2, 15 of 16 steps); the fix passed on CI's own
copies.

The loop-path proof of the grade (``make fast-equiv``) proved 9,645 of 9,645 points on the mended copies.

Layout
------

Every level is built from synthesis with the mended RTL. The first layout of the frozen design (run ``route-15a``, the
flow of 65f390c) failed sign-off on two items and passed the other 26 checks:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.045095 ns (at most 0.04445), u_adc_input.adc_word[20]$_DFF_P_/CLK at 0.2439,
         mean 0.289; 4 of 94 port registers over
   FAIL  goals        7 of 8 items passed
         fail hold_slack_ns: 0.009347 (at least 0.01)

- The tree stage raised the late port registers before it sized the tree, and sizing left ``adc_word[20]`` to
  ``adc_word[27]`` early. Release 1.4 had added, for the grade only, the step that traces the 23 chain ends through the
  clock gates, raises late port-path registers again after the chains are stitched along the tree, puts back raised
  registers that the sized tree left early and fails over 5% of the period. It ran only with
  ``FLOW_SKEW_CHAIN_ENDS=1``, so that release 1.3's levels rebuilt byte for byte. It now runs at every level, and the
  parameter is gone.
- The worst hold path at FF ran from ``scan_in[6]`` to a chain head's SI, +9.3 ps in sign-off. The hold repair on
  extracted wires read the constraints before the SPEF, so the reference register that the port budgets count from was
  picked on the estimate, and the repair read every endpoint at +12.2 ps or more. The repair and its shift-mode list
  now read the SPEF first, as sign-off and the flow's final report do. In the next run the repair's first round read
  +8.0 ps (func) and +6.7 ps (shift) and buffered 31 endpoints.

Both fixes are in 0cd440f. The loop-path patch, the rounding ECO, the metal-only change and the grade's parameters
are unchanged.

Layout runs
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - ``route-15a``
     - frozen design with the mended RTL, flow of 65f390c
     - failed sign-off on port skew (45.1 ps) and hold at FF (+9.3 ps), 26 other checks passed
   * - ``fast-15a``
     - speed grade, flow of 65f390c
     - stopped in the hold repair and built again with the new flow; its tree and routes were those of ``fast-15b``
   * - ``route-15b``
     - frozen design, flow of 0cd440f
     - SIGNOFF PASS
   * - ``eco-15b``
     - rounding ECO on ``route-15b``
     - SIGNOFF PASS
   * - ``metal-15b``
     - metal-only change on ``eco-15b``, shorted held nets released (5bd0462)
     - not finished: 5 router markers on M2 at spare group 31 (below)
   * - ``metal-15c``
     - metal-only change on ``eco-15b``, a held net at a marker on a released net released too (4b12fac)
     - SIGNOFF PASS
   * - ``fast-15b``
     - speed grade, flow of 0cd440f
     - SIGNOFF PASS

Sign-off figures against release 1.3's frozen database and release 1.4's grade:

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-13f``
     - ``route-15b``
     - ``fast-c``
     - ``fast-15b``
   * - setup at SS
     - +25.4 ps
     - +24.7 ps
     - +19.5 ps
     - +15.5 ps
   * - hold at FF
     - +11.8 ps
     - +11.9 ps
     - +12.8 ps
     - +12.9 ps
   * - standard-cell power on the workload
     - 26.80 mW
     - 26.82 mW
     - 30.13 mW
     - 30.22 mW
   * - standard-cell area
     - 8,247.8 um2
     - 8,247.9 um2
     - 8,340.9 um2
     - 8,377.2 um2
   * - port skew at SS
     - 36.0 ps
     - 33.1 ps
     - 37.5 ps
     - 35.4 ps
   * - clock-pin slew at TT
     - 44.6 ps
     - 55.3 ps
     - 48.4 ps
     - 55.2 ps
   * - hold cells
     - 1,414
     - 1,390
     - 1,485
     - 1,618
   * - placed cells
     - 55,948
     - 55,954
     - 56,805
     - 57,176

The mend adds five cells to the synthesized netlist (53,945 against 53,940). The tree step at every level brought the
port skew at ``ddc`` from 45.1 ps to 33.1 ps; its cost is clock-pin slew at TT, now 55.3 ps against 60 ps, at a raised
port register (``u_nco_rotator.bb_i[3]``). The hold repair's first round on the frozen design now reads +8.0 ps at FF in
``func`` and +6.7 ps in ``scan_shift`` where it read +8.5 ps before, buffers 31 endpoints, and leaves +11.9 ps; the
grade's first round read -9.4 ps in ``scan_shift`` and buffered 55 endpoints, then one more. The grade's priced SLVT
step swapped 165 cells for 17.1 uW and its recovery returned 44 to LVT, so 121 SLVT cells (0.2%) remain.

Sign-off at ``ddc_eco`` gave SIGNOFF PASS with +25.4 ps of setup, +12.0 ps of hold at FF, 26.95 mW and 8,297.1 um2,
with 133 frozen cells removed and none moved (99.76% in place) and 881 nets rerouted. The project's own checks and the
views pass at ``ddc``, ``ddc_eco`` and ``ddc_fast`` (floorplan and spare checks on the tree and final databases, their
failing inputs at ``ddc``, targets, scan shift with the protocol's negative run, four-state check, views, and
``load_pair`` on the grade's copy with its negative run). The ``bin_quant`` reserve is 329.7 ps at ``ddc`` and 327.3 ps
at ``ddc_eco``.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

The change maps the no-estimate word onto groups 39 and 31 by its written table, as before, and routes the 31 touched
nets in a session from the DEF with every other net held as special wiring.

- ``metal-15a``: the scratch route ended at 2 markers, both M2 shorts between a touched net of
  group 31 (``no_estimate_high_nand4``, ``no_estimate_high_match``) and a held net whose wire covers the spare pin's
  access (``_38929_``, ``_38719_``). Release 1.3's routing had left those tracks free.
- 5bd0462 releases each held net that a Short pairs with a touched net and routes it again with them, in metal only.
  In ``metal-15b`` the second attempt routed the 33 nets without a marker, the splice took both released nets' wires,
  and the router's check of the spliced layout marked 6 corners at the change, which became keep-outs. The third
  attempt then left 5 markers on M2 at (155.56, 71.90), where the keep-out of the corner between ``_38918_`` and the
  released ``_38929_`` lies on ``_38929_``'s own path, and the stage failed.

The keep-out sat on the released net's own path to group 31's pin, where the router could not move around it. 4b12fac
makes ``flow/metal_final.tcl`` release the held net of such a marker instead, so that the router sees both nets as its
own, and raises the attempts from four to six. Other markers still become keep-outs. Run on ``metal-15b``'s spliced
DEF, the new check gave 5 keep-outs and released ``_38918_``. In ``metal-15c`` the stage, which starts again from its
first attempt, ran as follows:

.. list-table::
   :header-rows: 1

   * - attempt
     - released nets
     - keep-outs
     - detailed route
     - router markers
     - spliced check
   * - 1
     - 0
     - 0
     - 725 s
     - 2 shorts
     - not run; ``_38929_`` and ``_38719_`` released
   * - 2
     - 2
     - 0
     - 134 s
     - 0
     - 6 markers; ``_38918_`` released, 5 keep-outs
   * - 3
     - 3
     - 5
     - 151 s
     - 0
     - 4 markers, 4 keep-outs
   * - 4
     - 3
     - 9
     - 157 s
     - 0
     - 0 markers, 0 checks failed

::

   metal_final: router_markers_at_change 0
   metal_final: checks_failed 0
   nets_compared 56280
   nets_held 56256
   nets_rerouted 34
   cell_placements_changed 0
   masters_changed 0

The stage took 1,345 s. The compare holds the wiring of every other net and every component equal to ``eco-15b``,
and the GDS differs from ``eco-15b``'s on M1 to M6 and V1 to V5 only (M1 by its via placements). The new paths have
+348.2 ps of setup at SS and +44.4 ps of hold at FF (``metal_timing``). Sign-off at ``ddc_metal`` then gave:

::

   PASS  frozen       5 of 5 items passed, 285 s
   PASS  routing      5 of 5 items passed, 549 s
   PASS  drc          3 of 3 items passed, 625 s
   SIGNOFF PASS ddc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with +25.5 ps of setup at SS, +12.0 ps of hold at FF, 26.96 mW, 8,297.1 um2, 96.68 mW in all, port skew 33.2 ps,
clock-pin slew 55.3 ps at TT and 1.72% static drop. The project's own checks pass on the metal database: floorplan
check with the 11 used spares listed (116 passed), targets (SLVT 0.3%, ``bin_quant`` 327.3 ps), scan shift, the
four-state check on the copy, ``load_pair`` on the copy with its negative run, and the views. The mean insertion delays
and the setup slack at each port group, measured at SS only, differ from ``eco-15b``'s by at most 0.3 ps.

Release run
-----------

Run ``release-1.5`` is one ``make signoff`` from a clean clone beside the locked limits, with ``build/`` a link to an
empty folder, and ``make fast`` started in the same clone beside it. The clone was taken at 4b12fac and moved to
f70b611 during the frozen design's detailed routing, before any stage or sign-off run read a file that changed. The
commits between change only records, documents, ``runs/signoff.csv`` and ``signoff/pending``, and every sign-off run
read f70b611's.

- The databases from placement to ``final.odb``, with ``final.def`` and ``final.v``, equal those of ``route-15b``,
  ``eco-15b``, ``metal-15c`` and ``fast-15b`` byte for byte, so the stage records above are this build's. The
  metal-only change took the same four attempts. Each GDS differs from its counterpart only in its BGNLIB record and
  its BGNSTR records (178 at the released levels and 188 at the grade), which hold dates.
- ``make signoff`` ended after 276 minutes (16,575 s) without an error, with SIGNOFF PASS at ``ddc`` (29 passed) and
  at ``ddc_eco``, ``ddc_metal`` and ``ddc_fast`` (30 passed each, the lock and the record compared at every level).
  The project's own checks passed on all four databases: the floorplan, spare and chain checks, the spare-group and
  delay-cell negative runs, the targets, the scan shift simulations with the protocol's negative run, the four-state
  checks of the three released levels, ``load_pair`` with its negative run on the metal and grade copies, and VIEWS
  PASS four times. The CI run, the ``--release`` runs and the metal stage of
  ``metal-15c`` ran beside it, so its time is longer than release 1.4's 187 minutes.
- ``signoff run --release`` on the clone's databases gave SIGNOFF PASS at ``ddc`` (29 passed), ``ddc_eco``,
  ``ddc_metal`` and ``ddc_fast`` (30 passed each).
- ``make fast-equiv`` in the clone proved 9,645 of 9,645 points in 1,550 s.
- CI from a clean clone of f70b611 passed 16 of 16 steps in 915 s.

