Design review
=============

The architecture plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and
the plan. Each finding below came with a failing case, and the fix is in the specification. A second set of cases, found by
reading the plan and the requirements, is listed after the first. The last column names the test or run that covers each
finding; a run that does not exist yet is marked as planned.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - A per-block phase correction computed as 3cb jumps by 90 to 270 degrees when the window centre steps.
     - Quarter-turn register q advanced by the previous block's centre; the block is rotated by i^q.
     - bench run ``ramp``; model phase-continuity figure at W = 9 (reference model, Quality figures): 0.28 degree for a
       carrier on a bin. A carrier between bins jumps up to 4.34 degrees at a step, against up to 4.44 degrees at other
       block starts of the block method, so the 1-degree bound holds only for a carrier on a bin
   * - DR-02
     - high
     - IFFT lanes taking window bins n and n+32 put the carrier on index 32, so every output sample alternates in sign.
     - Lane 0 takes bin c+n, lane 1 takes c-32+n; the carrier lands on index 0.
     - model against a floating-point downconverter; every bench run, bit-exact to the model
   * - DR-03
     - medium
     - The NCO taking the bin offset of the sample at the rotator applied a bin step three samples late.
     - The offset and centre travel with the block and are read at the NCO frequency load (E3); one-time phase step.
     - bench run ``ramp``, cycle-exact against the model
   * - DR-04
     - medium
     - A small error word moves the first affected sample by less than an output LSB, so latency reads 14 to 19 cycles.
     - Latency measured with 0x4000 steps of both signs against the model's output without the step.
     - bench run ``latency``, figure ``loop_latency_cycles``
   * - DR-05
     - high
     - Toggle crossings: a reset of one domain alone clears a toggle and causes a false or lost settings transfer.
     - Reset-aware handshake: reset states cross both ways, receivers adopt the incoming toggle in defined windows.
     - bench runs ``reset_clk``, ``reset_ring``, ``reset_both``; ring unit bench
   * - DR-06
     - medium
     - Window clamp wind-up: the integrator climbs to its rail while the window is clamped, and the offset overflows.
     - Offset clamped, integrator clamped one bin beyond, hysteresis of 0.75 bin, status bit ``offset_clamped``.
     - bench run ``clamp``
   * - DR-07
     - medium
     - Rotator output wraps: (400, 400) at -45 degrees gives 566, stored as -458.
     - Round, then saturate symmetrically to +-511; all datapath saturation symmetric, so negation is exact.
     - bench run ``fullscale``
   * - DR-08
     - medium
     - The late rounding change has no bits to round, and needs more slack than reserved.
     - bin_quant is its own stage with at least 300 ps of slack; placement and clock room at the FFT output.
     - bin_quant slack in every run record (437.3 ps on the frozen database, 338.7 ps after the ECO, ``make targets`` in
       run ``release-1.0``); ECO rehearsal on the first routed database (run ``eco-rehearsal``)
   * - DR-09
     - high
     - The bin-buffer channel cannot hold its logic; 64x28 macros do not fit the band.
     - Band 0.50 to 0.70 with a 21 um channel for hold buffers, address drivers and crossbar only; W settled first.
     - run ``place-w9``: the channel is held free by a soft blockage, global-route estimate 14.7% with no overflow;
       ``scripts/check_floorplan.tcl`` holds macro positions and keep-outs
   * - DR-10
     - high
     - The FFT band starts at 65% and reaches 71 to 81% after scan and repair.
     - Bands resized from the cell estimate, each near 50%, resized again from the first synthesis.
     - run ``place-w9``: bands at 38 to 60% after placement
   * - DR-11
     - medium
     - An allowance of 4,000 cells for scan, tree and repair is too small, so W would be chosen against the wrong total.
     - Allowance of 7,000 to 8,000 cells; W set against logic plus allowance.
     - cell counts by unit and by class (specification, Size); FFT_WIDTH set to 9; 53,930 cells from synthesis and
       58,159 placed in run ``release-1.0``, 3,223 of them hold buffers after the chains were ordered along the clock tree
   * - DR-12
     - medium
     - About 45 mW in 0.016 mm2 with point feeds exceeds 3% of IR drop.
     - M7 straps and wide M8 and M9 straps, denser over the bin buffer; feeds over each bump's pad area.
     - IR drop at the floorplan with macro powers, 1.37% and 1.41%; sign-off ir check at the workload's power
       (101.3 mW): 1.57% on VDD and 1.71% on VSS in run ``release-1.0``

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 6 30 34 30

   * - case
     - failing case
     - fix or outcome
     - covered by
   * - 2-1
     - Dropping samples 0 to 15 leaves wrap-around distortion at the end of every block (magnitude 1.16 at sample 63).
     - Samples 8 to 55 are kept; the NCO phase step is derived for that choice.
     - model against an ideal time-domain downconverter (``model/quality.py``)
   * - 2-2
     - A reset of the clk domain alone re-synchronizes a toggle that still holds 1 and applies old settings, or blocks later loads.
     - The receiver adopts the incoming toggle during and after its own reset; the sender abandons a transfer when it sees
       the other side in reset and reports ``load_lost``.
     - bench run ``reset_clk``
   * - 2-3
     - A second ``ring_load`` rewrites the shadow registers while the clk domain copies them.
     - Shadows are copied into clk-domain holding registers at the capture edge; a load during a transfer is not taken and
       sets ``load_lost``; the load spacing and the status wait are specified.
     - bench run ``ring``
   * - 2-4
     - The east output budget leaves no room for the clock insertion delay of the ``bb_`` flops.
     - A logic-free output stage E10 at the pins; the ``bb_`` flops get an early clock branch in the clock tree.
     - sign-off on run ``release-1.0``: ``bb_`` output setup +120 ps at SS, port skew 41 ps (44 ps allowed)
   * - 2-5
     - An NCO limited to +-1 bin cannot follow the proportional term or a 20-bin initial frequency.
     - The NCO frequency is taken modulo 64 bins with wrap-around, formed at full width.
     - bench run ``nco_range``
   * - 2-6
     - A 24-bit integrator drops error words below 2^ishift LSB and drifts on zero-mean noise.
     - Integrator of 35 bits with LSB 2^-27 bin, so that every integral shift up to 15 is exact.
     - bench run ``integrator``

Power change of release 1.1
---------------------------

The change that cut the standard-cell power for release 1.1 touches the clock structure, so it was reviewed in the same
way: a reviewer with no part in it, given the requirements and a first version of the change, worked failing cases
through it. That first version also gated the macro clocks and bounded the total power. The change was corrected before
any of it was built.

.. list-table:: Findings of the power-change review
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R4-1
     - high
     - A clock gate in a macro wrapper stands between the register tree and the macro clock pin, so the tree script,
       which takes each macro clock pin off the tree and hangs it on a register leaf, meets the gate.
     - The macro clocks are not gated.
     - ``make check`` traces every macro clock pin to ``clk`` through buffers only, and fails a database with a gate
       put in front of one (``tests/floorplan/run_negative.sh``, in CI); sign-off's clocks check
   * - R4-2
     - high
     - An ICGx1 driving a 25 fF fakeram clock pin gives about 290 ps of slew at SS and arrives about 67 ps after the facing
       flops at FF, so each of the 348 macro inputs needs about 70 ps more hold.
     - As R4-1. Each macro gets a leaf buffer of its own beside a register leaf.
     - as R4-1; clock-pin slew in sign-off (41.4 ps at TT in run ``route-fix``, was 59.1 ps)
   * - R4-3
     - high
     - A commutator delay line gated by its stage's input valid freezes 16 words of one block in cycles 32 to 47 and
       releases them into the next block.
     - No line is gated by a valid. Lines of 4 words or more became circular buffers whose words are written once in
       N-1 shifts, so each word's clock gate follows the write pointer, not the data's validity.
     - the locked bench, bit-exact on the RTL and on the netlists; the FFT and IFFT unit benches at every width
   * - R4-4
     - high
     - A goal on total power is met only by removing the macro views' idle-edge energy, which a real macro does not
       spend.
     - The goal bounds the standard-cell power (``power_mw`` less ``macro_power_mw``, at most 28.4 mW); the total is
       reported.
     - sign-off's goals check at both levels (27.44 mW frozen and 27.59 mW after the ECO in runs ``route-fix`` and ``eco-fix``)
   * - R4-5
     - medium
     - Stitching each ECO flop at the nearest chain place puts one cluster's flops on one or two chains and unbalances
       the 12 chains.
     - Two new flops for every chain, each at the place of that chain nearest to it, preferably on its own clock leaf.
     - ``make check`` on the ECO database (chains of 691 and 692 flops in run ``eco-fix``), ``make scan-sim`` on it

.. list-table:: Findings of the release 1.0 review
   :header-rows: 1
   :widths: 6 34 34 26

   * - id
     - finding
     - answer
     - covered by
   * - R3-1
     - Two mutants survive without a listed answer.
     - Both are equivalent at the nominal clocks, and so is a third that sign-off draws on the sources of release 1.1.
       The reasons and the scratch runs behind them are in the verification plan, section Mutants.
     - sign-off's mutants check, with the survivors listed by their place in the RTL
   * - R3-2
     - The text named a chain's first flop as the cause of the port skew. Sign-off names
       ``u_real_split.g_lane[0].u_lane.saturated``, 41.1 ps after the mean.
     - That register sits two buffers below a clock gate. The tree script now raises late port registers one level at
       a time, never past a gate.
     - sign-off's clocks check (port skew 35.8 ps in run ``route-fix``, was 41.1 ps)
   * - R3-3
     - The lock read N/A inside ``make signoff``.
     - Release 1.1 was built from a clean clone placed beside the locked limits.
     - runs ``release-1.1`` and ``release-1.1b``
   * - R3-4
     - The ECO's restart after DRT-1231 had run only in a harness.
     - The release run records whether it restarted.
     - runs ``eco-power``, ``release-1.1``, ``eco-fix`` and ``release-1.1b``: none met DRT-1231, so the restart was
       not exercised there either

.. list-table:: Findings of the release 1.1 review
   :header-rows: 1
   :widths: 6 34 34 26

   * - id
     - finding
     - answer
     - covered by
   * - R5-1
     - The hold repair on extracted wires timed shift mode through ``func.sdc`` with the crossing exceptions lifted.
     - Each round times ``scan_shift.sdc`` in a session of its own (``flow/shift_hold.tcl``) on the same wires, and the
       repair buffers its short endpoints with the functional ones. The functional exceptions stay in place.
     - run ``route-spares``: shift-mode hold at FF 11.1 ps before the repair and 14.0 ps after it, every short shift
       endpoint also short in functional mode; sign-off's hold in ``scan_shift`` at all three levels
   * - R5-2
     - The hold buffers rose from 3,223 in release 1.0 to 4,284 in release 1.1.
     - Left for a later area job. The release record keeps the count by class (``scripts/hold_buffers.tcl``).
     - ``runs/release_1_2.rst``: 4,337 in run ``route-spares``, 1,839 of them at macro inputs

.. list-table:: Findings of the release 1.2 review
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R6-1
     - high
     - Stages that pick cells by master strip spare groups silently (tie-fanout repair, the RVT swap, idle-buffer
       removal), or stop on them when they are dont_touch; the rounding ECO clears dont_touch on every instance.
     - One ``spare_`` prefix, skipped by every such stage; the spare tie cells wear their RVT twin while the tie-fanout
       repair runs; gates, buffer, tie cell and net dont_touch, the flop free; the rounding ECO marks them again and its
       legalizer moves only new cells.
     - run ``route-spares`` to the clock tree and on; ``make check`` finds 40 complete, unconnected LVT groups on the
       clock-tree, final and ECO databases (runs ``route-spares``, ``eco-spares``)
   * - R6-2
     - medium
     - The detailed router rewires nets that the script did not release, clock trunks included, which base layers
       cannot absorb.
     - The changed nets are routed in a session of their own from the DEF, every other net held as special wiring,
       and their wiring is spliced back. The stage fails if any other net's wiring changed.
     - ``make metal`` in run ``metal-spares``: 31 nets touched, 31 rerouted, 59,809 other nets identical to the start,
       and sign-off's ``nets_rerouted`` 31 with ``base_layers`` kept; hold at FF +14.4 ps in both modes at
       ``ddc_metal`` (new paths +44.9 ps). The router's check after the splice, added when sign-off found 7 corner
       markers against held wires, routes again around them
   * - R6-3
     - medium
     - A spare flop without scan pins, once used, leaves a register outside the 12 chains while a chain check that
       counts only scan cells passes.
     - Spare flops are SDFHx1 with D, SI, SE and CLK tied low. The floorplan check compares every register on a clock
       net with the chains' total.
     - ``tests/floorplan/run_spares_negative.sh``: a copy with a spare flop clocked but in no chain fails the check
       (8,272 registers clocked against 8,271 flops in the chains)
   * - R6-4
     - medium
     - Adding spares rebuilds the frozen design that release 1.1 signed off, so its figures and base layers no longer
       describe what is built.
     - Recorded as a change of the frozen design. Release 1.2 replaces release 1.1's frozen database, and ``ddc`` and
       ``ddc_eco`` are signed off again beside ``ddc_metal``.
     - one ``make signoff`` from a clean clone of release 1.2, run ``release-1.2b``: SIGNOFF PASS at all three levels
       (``runs/release_1_2.rst``)

.. list-table:: Findings of the release 1.3 review
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R7-1
     - high
     - A goal of 8,250 um2 at every level needs 289 um2 from the frozen design, with the rounding ECO adding 52 um2.
       Delay cells and shared tie cells give 155 to 220 um2 at best, and downsizing had no figure, most legal steps
       saving one site.
     - Goal set at 8,300 um2 at every level, with a budget per step. The downsizing share is set from a read-only
       count on release 1.2's database before any run.
     - ``scripts/downsize_count.tcl`` on release 1.2's database: 374 cells and 13.4 um2 with the legal masters
       (``runs/release_1_3_correlation.rst``); ``cell_area_um2`` in ``runs/signoff.csv`` at all three levels:
       8,247.8, 8,297.7 and 8,297.7 um2 (runs ``route-13f``, ``eco-13f``, ``metal-13f``), with 75 um2 of downsizing
       found as 3.4 um2 and the delay cells and margins carrying the rest
   * - R7-2
     - high
     - A delay cell on a scan input ends every chain trace that follows BUF masters only, so the rounding ECO stops
       and the floorplan check's chain checks fail.
     - One definition of a buffer, ``is_buffer`` in ``flow/settings.tcl`` (BUF and HB masters), for stitching,
       restitching, idle-buffer removal, the tree's source traces, the floorplan check, the ECO and the metal-only
       change.
     - ``make check`` passes 115 of 115 on the frozen database, whose chains pass 273 delay cells; the rounding
       ECO traces all 12 chains on it (runs ``eco-13`` and ``eco-13f``); ``tests/floorplan/run_delay_cell_negative.sh``
       fails the check on a copy with ``BUFFER_MASTERS=BUF*``
   * - R7-3
     - medium
     - The tree stage already reordered the chains (3,862 to 1,024 leaf changes), and leaf order alone could remove at
       most about 600 of the 828 cross-leaf hold buffers.
     - The chains are stitched again along the tree after it is built, and the margin work carries the same-leaf
       share. Hold target 2,600 cells.
     - clock-tree stage of run ``route-13f``: 715 shift paths between leaves against 784 after release 1.2's reordering, and 268 hold cells on scan inputs
       against 974; hold cells by endpoint class in ``runs/release_1_3.rst``
   * - R7-4
     - low
     - The ECO's limit on moved and removed cells stays at 1,783 (3% of 59,462), more than 3% of a smaller frozen
       design.
     - The limit is 3% of the new frozen count.
     - ``signoff/ddc_eco.toml`` (at most 1,678 of 55,948; run ``eco-13f`` removed 136 and moved none) and the ECO stage's own 3% check (``flow/eco.tcl``)

Speed grade of release 1.4
--------------------------

The plan for a 1.25 GHz speed grade of the block (``ddc_fast``, the function of ``ddc_metal`` at an 800 ps ``clk`` in
the same outline and pins) was reviewed in the same way before any work on it, against the requirements, the locked
limits of the grade and the release 1.3 project. The plan was fixed before the work started.

.. list-table:: Findings of the release 1.4 review
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R8-1
     - high
     - The bench fixed ``clk`` at 889 ps and stopped on any other ``+period_ns``, and the model and scenarios placed ring
       events in absolute time. At 800 ps every run would stop, or the power check's workload would run at 889 ps,
       every expected file changes, and a 23-line reset lasts 18.4 ns, under the specified 20 ns.
     - The bench takes the period from ``+period_ns``, the model and the scenarios take it as a parameter with every
       time of the specification converted from ns, and each period has its own case set, which names its period.
     - ``tests/bench/run_cases_regenerate.sh`` (889 ps set byte for byte) and ``tests/bench/run_period_negative.sh``
       in CI; ``make fast-source`` regenerates the 800 ps set and compares it; ``signoff run --only
       lock,design,bench,coverage,mutants`` passes at ``ddc_fast`` and at the three released levels (runs
       ``functions-800`` and ``functions-889``, ``runs/release_1_4_groundwork.rst``)
   * - R8-2
     - high
     - With the 578 ps budget kept, the ``cr_`` inputs would read about -20 ps at 800 ps, and a later capture clock
       would take hold at FF under the margin.
     - The east budgets keep 65% of the cycle (520 ps) and the ADC budget 40% (320 ps); port skew within 40 ps.
     - run ``count-800`` on release 1.3's delivered database: every ``cr_``, ``bb_`` and ``adc_`` bit meets the new
       budgets, worst +33.3 ps (``bb_q[0]``) and +44.1 ps (``cr_err[3]``) at SS, +15.2 ps (``cr_err[0]``) at FF; port
       skew 36.2 ps at SS (``runs/release_1_4_count.rst``). Sign-off's port budgets and skew at ``ddc_fast`` follow
       its layout
   * - R8-3
     - medium
     - The power headroom counted the macros' 1.8 mW of leakage as the cells', and priced SLVT from a master that the
       flow bars.
     - Headroom from cell leakage only, every swap priced per master from the Liberty, and no assumption on whether
       the power goal or the 28% cap binds.
     - run ``count-800``: 7,430 cells to SLVT (13.5% of cells) add 0.645 mW of Liberty leakage, and 7,991 RVT cells
       back to LVT 0.088 mW; the power run with every swap reads 31.55 mW against 31.6 mW, so the power goal binds
       before the cap. ``cell_power_mw`` and the SLVT share at ``ddc_fast`` follow its layout
   * - R8-4
     - medium
     - A release at "the best period" would carry a relaxed target under the grade's name, since the locked limits fix
       ``clk`` at 0.800 ns.
     - The SDC stays at 800 ps; a miss after three attempts is listed in ``signoff/pending`` with its worst slack and
       cause, and the README says that the level is not signed off.
     - ``constraints/fast/func.sdc`` at 800 ps (``signoff run --early`` in CI); ``signoff/pending`` and the README at
       the release of the grade, which is not built yet
   * - R9-1
     - high
     - ``cell_power_mw`` at 800 ps: the plan priced SLVT by Liberty leakage (39 to 121 nW a cell), but the count's power
       session measured about 170 nW a cell for its swap, two thirds of it internal power, and the 150 ps RVT
       threshold takes about 0.41 mW back before any SLVT, so the headroom is about 1.3 mW and not 1.7.
     - The RVT swap keeps its threshold and is booked first. The SLVT step prices every candidate by the difference of
       its internal, switching and leakage power at SS in a power session on the workload simulated at 800 ps (the
       activity stage's SAIF of the placed netlist), and stops at a cap of 1.0 mW.
     - The tree stage's ``slvt_*`` lines and the stage records at placement, after the tree and after global routing
       (``scripts/grade_record.sh``, power simulated at 800 ps); ``cell_power_mw`` at ``ddc_fast``
       (``runs/release_1_4.rst``)
   * - R9-2
     - high
     - ``repair_timing -setup`` after the tree (15 ps margin) and at global route (10 ps) may pick SLVT by slack alone,
       after the priced step and its recovery; at 889 ps the flow's repair put 135 of the design's 162 SLVT cells on one
       path.
     - Under the grade's Vt policy SLVT is on the dont_use list of every repair (``flow/settings.tcl``), placement
       repair stays LVT, and the downsizing on extracted wires leaves SLVT cells alone. Only the priced step swaps to
       SLVT, with ``replace_cell``.
     - The stage records' SLVT count after the tree, after global routing and in the final database, against the
       priced step's own count (``runs/release_1_4.rst``)
   * - R9-3
     - high
     - Sign-off's port skew covers 94 registers, 23 of them chain ends, but the tree stage raised only the ``adc_``,
       ``cr_`` and ``bb_`` flops, and before the chains were stitched again, so on a new tree a chain end can land on any
       leaf.
     - At every level the tree stage raises late chain ends and port registers again after the chains are
       stitched along the tree, returns raised registers that the sized tree left early, and fails when the port skew of
       the 94 registers is over 5% of the period at any corner.
     - The tree stage's ``port_skew_*`` lines; run ``fast-tree-a`` failed on them (47.6 ps at SS) before the chain ends
       were traced through the clock gates; sign-off's clocks check at ``ddc_fast`` (``runs/release_1_4.rst``) and, since
       run ``route-15a`` failed it at 45.1 ps with the step left to the grade, at every level (``runs/release_1_5.rst``)
   * - R9-4
     - medium
     - A recovery pass that takes an XNOR2x2 from LVT to RVT would be timed wrongly at one corner, since the RVT views of
       XOR, XNOR and half adders have different arcs at SS and FF, and RVT is on every repair's dont_use list.
     - The recovery returns SLVT cells to LVT only. LVT reaches RVT only through the swap after the tree, with its
       exclusions.
     - ``slvt_recovery`` in ``flow/slvt_priced.tcl``; the stage records' cells by Vt and class; sign-off's timing at SS
       and FF
   * - R9-5
     - medium
     - ``cell_area_um2``: a tighter ABC target that spends the 500 um2 of room could reach 8,800 um2 before the repair at
       800 ps, the hold cells and the loop patch are added, and 500 um2 of arithmetic costs about 0.8 mW.
     - The room is spent in order (loop patch, hold cells, repair, then ABC), and the ABC target is judged at placement
       on slack, area and power together.
     - Runs ``fast-place-a`` and ``fast-place-abc`` at placement (560 ps placed the loop class 14 ps worse for 2.6 um2
       and 0.02 mW more, so the grade maps against the period); ``cell_area_um2`` at ``ddc_fast``
