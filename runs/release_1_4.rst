Release 1.4
===========

Release 1.4 adds ``ddc_fast``, a speed grade of the block for a 1.25 GHz ``clk`` (800 ps), in the outline and with the
pins of release 1.3. Its function is that of ``ddc_metal``: the frozen RTL with the rounding change and the no-estimate
word. It is synthesized, placed, routed and signed off as a fourth level on base layers of its own, and the three
levels of release 1.3 rebuild byte for byte. The grade's copy of the RTL carries a third patch of its own, the loop
path, and the flow takes the grade's settings as parameters:

- ``flow/settings.tcl`` reads the period, the functional constraints, ABC's target, the threshold-voltage policy, the
  port skew's chain ends and the SLVT step's target and cap from ``FLOW_*`` parameters. Their defaults are the block's,
  and ``make fast`` (``eco/fast.mk``) passes the grade's. No copy of a flow script is edited.
- ``eco/loop_path.patch`` moves ``apply``, ``load_init`` and the pending IF bin from the head of the tracking loop's
  integrator cone to its end. The running sum is formed once and clamped against the current and the pending bin, the
  initial load is clamped on its own, and the selects pick among the finished results at the integrator's D pins.
- Under the grade's policy SLVT is on the dont_use list of every repair. Placement repair stays LVT. After the tree,
  the RVT swap keeps its 150 ps threshold and exclusions, the setup repair runs on LVT, and then one priced step
  (``flow/slvt_priced.tcl``) swaps the cells that buy the most slack per watt of workload power, priced by a power
  session on the activity of the placed netlist simulated at 800 ps (the new ``activity`` stage). A recovery returns to
  LVT the SLVT cells whose paths keep the target without them.
- The tree stage raises late chain ends with the port registers after the chains are stitched again along the tree,
  puts back raised registers that the sized tree left early, and fails when the port skew of the 94 registers on port
  paths is over 5% of the period.

Runs
----

Every run of the grade is at 800 ps with ``constraints/fast/func.sdc``. Setup is at SS and hold at FF, on the
stage's own estimate up to the routed database and on extracted wires after it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``fast-place-a``
     - two patches, ABC at the period (800 ps), placement
     - 53,927 cells, 7,932.1 um2, 24.64 mW. Setup -95.6 ps, all of it in the 43 endpoints from the frame sequencer into
       the loop (TNS -3,562 ps); every other class at +4.1 ps or more
   * - ``fast-place-abc``
     - as ``fast-place-a`` with ABC at 560 ps, which allows for the 232 ps that the loop path took beyond ABC's own
       estimate in release 1.3's layout
     - 53,932 cells, 7,934.7 um2, 24.66 mW. Setup -110.1 ps (TNS -4,244 ps), the loop class 14 ps worse and no class
       better. ABC restructured little, because only the loop and the NCO multipliers estimate above 560 ps
   * - ``fast-tree-a``
     - the tree on ``fast-place-a``, the SLVT step left out
     - failed on port skew, 47.6 ps at SS (``u_adc_input.adc_word[16]``, raised before the leaves were sized and then
       early). Setup -106.0 ps after the LVT repair, on the loop path. The chain ends were traced only through buffers,
       so 2 of 23 were found
   * - ``fast-c``
     - three patches, ABC at the period, chain ends traced through the clock gates, raised registers put back when
       early, the priced SLVT step
     - signed off at 800 ps (below)

The loop patch moved the loop class from -95.6 ps to +7.8 ps at placement, which closed placement with LVT alone
(worst +1.4 ps, in the IFFT). The plain ABC target was kept.

Released levels
---------------

The flow parameters leave the block's stages as they were. A build of ``ddc`` with the release 1.4 scripts (run
``rebuild-14``, from a copy of the working tree with the parameters in place) gave ``synth.v`` and every database from
``floorplan.odb`` to ``final.odb``, with ``final.def`` and ``final.v``, equal byte for byte to those of the clean-clone
run ``release-1.3``. The GDS differed only in the dates of its library and structure records (1,122 bytes, all of them inside BGNLIB and
BGNSTR records). Its ``groute.odb`` also equals ``release-1.3``'s; the
working build of release 1.3 (``route-13f``) has a ``groute.odb`` that differs from both while its later databases are
equal, so that file's bytes are not repeatable, and the routed databases are compared instead.

Stage records of ``fast-c``
---------------------------

``scripts/grade_record.sh`` times each database at 800 ps by the count's path classes, counts cells by class and Vt,
and simulates the workload at 800 ps on the database's own netlist for power. The final row is sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - sign-off
   * - cells (placed, as sign-off counts them)
     - 53,825
     - 56,515
     - 56,743
     - 56,805
   * - standard-cell area
     - 7,930.9 um2
     - 8,316.8 um2
     - 8,337.1 um2
     - 8,340.9 um2
   * - LVT / RVT / SLVT cells
     - 53,726 / 99 / 0
     - 44,586 / 11,841 / 88
     - 44,821 / 11,841 / 81
     - 44,883 / 11,841 / 81 (final database)
   * - setup at SS (worst class)
     - +1.4 ps (IFFT)
     - +19.2 ps
     - +4.9 ps (NCO rotator), estimate on global routes
     - +19.5 ps (FFT)
   * - hold at FF
     - -17.8 ps, before repair
     - +11.1 ps
     - +14.0 ps
     - +12.8 ps
   * - port skew at SS / FF
     - ideal clocks
     - 33.2 / 19.7 ps
     - 41.9 / 23.9 ps, estimate on global routes
     - 37.5 ps (limit 40)
   * - standard-cell power on the workload at SS
     - 24.62 mW, ideal clocks
     - 30.12 mW
     - 31.13 mW
     - 30.13 mW (goal 31.6)

The power of the tree stage's estimate came within 0.01 mW of sign-off's, and the global-route estimate read 1.0 mW
high. Setup on the global-route estimate read 15 ps worse than on extracted wires, as in release 1.3.

The tree stage, from its report:

.. code-block:: text

   before_repair_setup_wns_ss_ps -77.3
   rvt_swaps 11742
   slvt_before_setup_wns_ss_ps 4.6
   slvt_before_endpoints_under_target 111
   slvt_cone 2084 cells under the target priced, 0.4017 mW for all of them in SLVT
   slvt_round_1 332 paths of 111 endpoints, worst 4.6 ps, shortfall 557.5 ps, ... 88 swapped, cost 0.0085 mW
   slvt_round_2 34 paths of 21 endpoints, worst 18.3 ps, shortfall 57.7 ps, ... 19 swapped, cost 0.0098 mW
   slvt_round_3 2 paths of 2 endpoints, worst 23.3 ps, shortfall 2.4 ps, ... 2 swapped, cost 0.0099 mW
   slvt_stop no endpoint under the target
   slvt_recovery_returned 21
   setup_wns_ss_ps 19.2
   hold_wns_ff_ps 10.6
   hold_buffers 1310
   port_skew_ss_ps 33.2
   port_skew_ff_ps 19.7

The LVT repair after the tree left 111 endpoints under the step's 25 ps target (10 ps and 15 ps for routing), and 109
cells in SLVT, priced at 9.9 uW in all, lifted every one of them. The recovery returned 21, so 88 cells (0.16%) stay
SLVT. The count's whole-cone swap on release 1.3's layout took 7,430 cells and 1.26 mW, because that layout was made
for 889 ps and the loop path was still in the RTL. The 11,742 RVT cells compare with release 1.3's 16,537 at 889 ps.

The global-route repair resized 7 of the 88 SLVT cells to LVT masters while their paths kept the margin, so the count
fell to 81. No repair chose an SLVT master.

Hold cells by the endpoint each serves in the final database, against release 1.3's frozen design:

.. list-table::
   :header-rows: 1

   * - endpoint class
     - 1.3 frozen
     - ``ddc_fast``
   * - macro inputs
     - 554
     - 426
   * - register data through logic
     - 430
     - 537
   * - register data, direct
     - 46
     - 40
   * - input ports to registers
     - 73
     - 129
   * - between ``clk`` and ``ring_clk``
     - 38
     - 40
   * - scan inputs, same leaf
     - 4
     - 13
   * - scan inputs, same clock gate
     - 211
     - 239
   * - scan inputs, other clock gate or root
     - 58
     - 61
   * - total
     - 1,414
     - 1,485

After detailed routing, extraction read setup +19.5 ps and hold +7.7 ps at FF (shift mode -3.9 ps). The stage on
extracted wires added 60 delay cells in its first round and 2 in its second, and left setup at +19.5 ps and hold at
+12.1 ps. Its downsizing was undone, because the flow keeps a 320 ps reserve in front of the ``bin_quant`` registers
for the rounding change and the grade, which carries the change, has 260.9 ps there.

Sign-off
--------

``signoff run signoff/ddc_fast.toml --record`` on ``fast-c`` gave SIGNOFF PASS with 28 checks passed and every goal met;
it wrote the grade's 19 figures to ``runs/signoff.csv``. The project's own checks (``make fast-checks``) passed: the
floorplan, spare and chain check on the tree and final databases (115 of 115 each), the target check (SLVT 0.1% of
56,805 cells), the scan shift simulation with the ``scan_en`` protocol assertion, and the views (``VIEWS PASS``).

Sign-off's power at SS on the workload, by class, against the frozen design of release 1.3 at 889 ps:

.. list-table::
   :header-rows: 1

   * - class
     - ``ddc`` at 889 ps
     - ``ddc_fast`` at 800 ps
   * - clock tree
     - 4.77 mW
     - 5.33 mW
   * - sequential
     - 9.66 mW
     - 10.68 mW
   * - combinational
     - 12.37 mW
     - 14.12 mW
   * - standard cells in all
     - 26.80 mW
     - 30.13 mW

The tree's insertion is 314 ps at SS (301 ps in release 1.3), and its clock-pin slew at TT 48.4 ps. Sign-off's gate-level
check ran the 12 bench runs at 800 ps on the synthesized netlist and on the final one, each from three random starts
and from all ones, and all 24 passed; the final half had waited for a layout. The scan shift simulation with the ``scan_en``
protocol assertion passed on the grade's final database.

Worst setup path at SS of every level, from sign-off's timing reports:

.. list-table::
   :header-rows: 1

   * - level
     - slack
     - class
     - path
   * - ``ddc``
     - +25.4 ps
     - IFFT arithmetic
     - ``u_ifft.u_twiddle16.out_first`` to ``u_ifft.u_butterfly5.out_re[7]``
   * - ``ddc_eco``
     - +25.3 ps
     - IFFT arithmetic
     - ``u_ifft.u_twiddle16.out_first`` to ``u_ifft.u_butterfly5.out_re[7]``
   * - ``ddc_metal``
     - +25.3 ps
     - IFFT arithmetic
     - ``u_ifft.u_twiddle16.out_first`` to ``u_ifft.u_butterfly5.out_re[7]``
   * - ``ddc_fast``
     - +19.5 ps
     - FFT arithmetic
     - ``u_fft.u_butterfly2.out_im[12]`` to ``u_fft.u_twiddle1.g_lane[1].product_real_sum[7]``

Clean clone
-----------

Run ``release-1.4`` is one ``make signoff`` from a clean clone of 526eb20 beside the locked limits, with ``build/`` a
link to an empty folder, and ``make fast`` started in the same clone beside it, so that the grade's stages were built
while the three released levels ran. ``make signoff`` builds and signs off the four levels in turn and finds the grade's
stages up to date when it reaches them. Later commits change only records and documents.

- ``make fast`` built the grade in 87 minutes (5,243 s). Its placed, tree, routed and final databases, with
  ``final.def`` and ``final.v``, equal those of ``fast-c`` byte for byte, so ``fast-c``'s stage records and sign-off
  are this build's.
- The frozen design's databases from placement to ``final.odb``, with ``final.def`` and ``final.v``, equal release
  1.3's (``release-1.3``) byte for byte, and its whole sign-off gave SIGNOFF PASS (29 passed).
- The rounding ECO's ``final.odb``, ``final.def`` and ``final.v`` equal release 1.3's byte for byte, and its sign-off
  gave SIGNOFF PASS (30 passed).
- The metal-only change's ``final.odb``, ``final.def`` and ``final.v`` equal release 1.3's byte for byte, and its
  sign-off gave SIGNOFF PASS (30 passed).
- Each level's GDS differs from its counterpart only in the dates of its library and structure records (1,122 bytes
  at the released levels and 1,074 at the grade, all inside BGNLIB and BGNSTR records).
- ``signoff run --release`` on the clone's databases: SIGNOFF PASS at ``ddc`` (29 passed), at ``ddc_eco`` (30
  passed), at ``ddc_metal`` (30 passed) and at ``ddc_fast`` (30 passed, the lock and the record compared). This had been open since release 1.3, where it ran on the stage-by-stage
  databases only.
- ``make fast-equiv`` in the clone proved 9,645 of 9,645 points in 1,072 s.

``make signoff`` ended with status 0 after 187 minutes (11,227 s), with SIGNOFF PASS at ``ddc`` (29 passed),
``ddc_eco``, ``ddc_metal`` and ``ddc_fast`` (30 passed each, the lock compared at every level and the record at the
grade), and the project's own checks passing on all four databases: the floorplan, spare and chain checks, the
targets, the spare-group and delay-cell negative runs, the scan shift simulations with the protocol's negative run, the
four-state checks of the three released levels, and VIEWS PASS four times.

CI
--

CI (``make ci`` through ``.ci/run``) from a clean clone of 526eb20 with an empty HOME passed 16 of 16 checks in 583 s,
with two flow builds running beside it, and from a clean clone of 7d0617c in 635 s. It synthesizes the grade with its parameters and runs ``signoff run --early``
on that netlist, and the function checks of ``ddc_fast``. It does not run the loop-path proof (about 18 minutes) or the
stage record's negative test, which needs a finished record of a database.

The loop path
-------------

The loop patch adds no register, so ``tests/equiv/run_loop_path_equiv.sh`` proves the three-patch RTL equal to the
two-patch RTL point for point: both are cut at every flop and macro, and ``equiv_simple`` proved 9,645 of 9,645 points
(8,478 flop next-state bits, 477 flop clocks, 648 macro input bits, 42 output bits) in about 18 minutes on one thread
(``make fast-equiv``). ``tests/equiv/run_loop_path_negative.sh`` takes the pending bin's clamp where the current bin's
belongs, and the proof left 35 points unproven, all of them the integrator's next state. On the three-patch copy,
``signoff run --only lock,design,bench,coverage,mutants`` passed: 12 of 12 bench runs, 99.8% of lines, 97.1% of
branches, mutants 30 of 30 and 18 of 20, with the known two survivors.

Not done or open
----------------

- ``tests/unit/run_tracking_loop.sh`` and ``run_reg_ring.sh`` do not build on the grade's copy, because the patch adds
  ports (``ifbin`` and ``ifbin_pending``). Copies with the two connections passed outside the repository, and the
  committed benches are not changed.
- The ``offset`` cone of the loop still has ``apply`` at its head. It is not the grade's worst path.
- The downsizing on extracted wires is undone at the grade by the ``bin_quant`` reserve, which the grade no longer
  needs. Power has 1.5 mW of room, so this was left.
- The SLVT count fell from 88 to 81 at global route; R9-2 asked for equal counts.
- The record's power uses the placement estimate, or the global-route estimate, for the wires, not extraction.
