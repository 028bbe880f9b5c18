# Claytonia-DDC

Claytonia-DDC is a frequency-domain heterodyne downconverter for a coherent optical transponder DSP. It takes a real IF
sampled at 4.5 GS/s, four 8-bit samples per 1.125 GHz cycle, and delivers complex baseband at 1.125 GS/s (10-bit I and Q,
one sample per cycle, with a block marker). Blocks of 256 samples overlapping by 64 pass through a four-lane 128-point FFT,
a bin buffer that selects the 64 bins around the carrier, a real-input split with a per-block quarter-turn correction, a
two-lane 64-point inverse FFT and an NCO rotator. A tracking loop integrates the carrier-recovery block's frequency-error
word and steers both the bin offset and the NCO. An 8-bit daisy-chained register ring sets the IF bin, the initial
frequency and the loop gains.

The block is one flat ASAP7 design, `claytonia_ddc`, with 14 SRAM macros, built from its SystemVerilog RTL by the team's
own Yosys and OpenROAD Tcl flow.

![Routed layout](runs/layout_routed.png)

*Routed frozen design of release 1.3 (run `route-13f`, `make picture-routed`): signal routing with M2 and M3 as a
blue-green wash, M4 orange, M5 vermilion, M6 purple and M7 blue, and the 14 macros outlined (input buffer at the west
edge, the bin buffer's two columns, the output buffer column). The power grid is not drawn. The placed picture is
`runs/layout_placed.png`.*

## Release 1.3

Release 1.3 recovers standard-cell area at the same function, outline, macros, pins, spare groups, clocks and margins,
against a new locked goal of at most 8,300 um2 of standard cells at every level. It changes the frozen design's scripts
and not its RTL, so release 1.3 replaces release 1.2's frozen database, and the rounding ECO and the metal-only change
are rebuilt on it and signed off again. The causes of the hold buffers and tie cells were removed rather than the cells
(`runs/release_1_3.rst`):

- The hold repair uses the LVT delay cells HB1xp67 to HB4xp67, sized down to the margin, and on extracted wires puts
  the smallest cell that covers the shortfall at the endpoint's pin (`flow/hold_cells.tcl`). No other stage may use
  them.
- The clock wires are estimated with the values that extraction gave for the routed tree, and the hold margins are cut
  to the residual between estimate and extraction that a run measured (`runs/release_1_3_correlation.rst`): 14 ps
  everywhere (was 15), 11 ps more at the macro clock pins (was 20) and 7 ps more at scan flops fed from another leaf
  (was 10). The repair on extracted wires targets 12 ps (was 14).
- After the tree is built the chains are stitched again along it, leaf after leaf in the tree's order and latest clock
  first (`flow/scan_leaf.tcl`).
- Constant pins share tie cells, at most 8 pins within 5 um (`flow/ties.tcl`).
- Cells with 25 ps of setup slack take a smaller legal master on the first extracted wires (`flow/downsize.tcl`).
- Every script that follows a chain or a net through buffers takes one definition of a buffer that holds the delay
  cells (`is_buffer` in `flow/settings.tcl`).
- Shift mode now sets its case on the scan flops' SE pins, because with the case on the `scan_en` port OpenSTA timed
  no register behind a clock gate in that mode.

Release 1.3 is commit 2e9c80f, whose flow is that of 01a2b9b. Its databases were built and signed off stage by stage
in the working checkout (runs `route-13f`, `eco-13f` and `metal-13f`). Each
level's whole `signoff run` with `--record` gives **SIGNOFF PASS** at `ddc`, `ddc_eco` and `ddc_metal`, with every locked
goal met, the standard-cell area included, and the project's own checks and views pass on all three databases
(`runs/release_1_3.rst`). `signoff run --release` then passed at all three levels. The figures below are those runs', and `runs/signoff.csv` holds them. One
`make signoff` from a clean clone of 2e9c80f beside the locked limits (run `release-1.3`) then gave SIGNOFF PASS at all
three levels in 139 minutes, with the project's own checks passing, and its databases equal the stage-by-stage ones
byte for byte. Release 1.2's figures stand beside the new ones.

| target | limit | 1.2 frozen (`ddc`) | 1.2 ECO (`ddc_eco`) | 1.2 metal (`ddc_metal`) | 1.3 frozen | 1.3 ECO | 1.3 metal |
|---|---|---|---|---|---|---|---|
| main clock, setup at SS with OCV | 889 ps, 27 ps uncertainty; goal at least +10 ps | +20.9 ps | +21.0 ps | +21.0 ps | +25.4 ps | +25.3 ps | +25.3 ps |
| hold at FF, both modes | 8 ps uncertainty; goal at least +10 ps | +14.4 ps | +14.4 ps | +14.4 ps | +11.8 ps | +12.2 ps | +12.2 ps |
| hold at SS | 8 ps uncertainty | +37.4 ps | +34.0 ps | +34.0 ps | +21.0 ps | +20.4 ps | +20.4 ps |
| standard-cell area | goal at most 8,300 um2 (new in 1.3) | 8,486.5 um2 | 8,538.6 um2 | 8,538.6 um2 | 8,247.8 um2 | 8,297.7 um2 | 8,297.7 um2 |
| standard-cell power on the workload at SS | goal at most 28.4 mW | 27.5 mW | 27.6 mW | 27.6 mW | 26.8 mW | 26.9 mW | 26.9 mW |
| ring clock / scan shift | 5 ns / 10 ns | met; shift setup +3.59 ns | met | met | met; shift setup +2.42 ns | met | met |
| throughput | 1 sample per cycle | 1.0 (bench `workload`) | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| loop latency | at most 12 cycles | 10 cycles (bench `latency`) | 10 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles |
| east input and output delay | 578 ps | port skew 36.3 ps (44 allowed) | 35.8 ps | 35.8 ps | 36.0 ps | 36.2 ps | 36.2 ps |
| ADC and ring port budgets | 356 ps, 2.5 ns | met | met | met | met | met | met |
| clock-pin slew at TT | 60 ps | 41.5 ps | 41.5 ps | 41.5 ps | 44.6 ps | 46.4 ps | 46.4 ps |
| outline | about 1.6:1, fixed at RTL freeze | die 164.646 x 104.490 um | unchanged | unchanged | unchanged | unchanged | unchanged |
| layers | signals M1 to M7, M8 and M9 power only | M7 top, 0 router violations | same | same | same | same | same |
| SLVT share of cells | at most 28% | 0.3% | 0.3% | 0.3% | 0.3% | 0.3% | 0.3% |
| ECO reserve, bin_quant stage slack | at least 300 ps | 388.4 ps | 364.1 ps | 364.1 ps | 442.6 ps | 403.7 ps | 403.7 ps |
| static IR drop | at most 3% per rail | 2.01% (estimate) | 2.01% | 2.01% | 1.82% | 1.82% | 1.82% |
| scan | 12 balanced chains | 689 and 690 flops | 691 and 692 | 691 and 692 | 689 and 690 flops | 691 and 692 | 691 and 692 |
| ECO: frozen cells left in place | at least 97% |  | 99.79% (126 removed, 0 moved) | all (base layers unchanged) |  | 99.76% (136 removed, 0 moved) | all (base layers unchanged) |
| ECO: outline, pins, macros | unchanged |  | unchanged (`[frozen]`), 966 nets rerouted | unchanged, base layers too (`[frozen]`), 31 nets rerouted |  | unchanged (`[frozen]`), 924 nets rerouted | unchanged, base layers too (`[frozen]`), 30 nets rerouted |
| placed cells | about 50,000 (corrected to about 58,000) | 59,462 with 600 spares | 59,932 | 59,932 | 55,948 with 600 spares | 56,388 | 56,388 |
| DRC and LVS | no class of error beyond a stock block's | pass | pass | pass | pass | pass | pass |

The power and IR figures are estimates: the SRAM views are typical only, and sign-off adds the specification's 1.2 and
2.5 mW per macro to each view's own power (69.7 mW in the 14 macros). Timing through the SRAMs rests on the same
typical-only views.

### Earlier releases

Release 1.2 is commit 1c58d2f. One `make signoff` from a clean clone of it (run `release-1.2b`) gave SIGNOFF PASS at
`ddc`, `ddc_eco` and `ddc_metal` in 131 minutes (`runs/release_1_2.rst`). It put 40 spare groups into the base layers
and proved the metal-only flow on the no-estimate word. Releases 1.0 (commit 44b4fb5) and 1.1 (commit fc73459) were
rebuilt from their commits with the installed tools, ECOs included, and every database equals the release's own. Each
release builds from its own commit, with the locked limits of its time.

### Spare cells and the metal-only change

The spares take 600 cells (1.0% of the placed cells) and 68 um2 of the core, and add only leakage. Every row point lies
within 16.1 um of a group; the grid alone reaches 14.2 um, and grid points on a macro move up to 9 um (`make check`).
On release 1.3's ECO database the metal-only change used 11 spare cells of two groups and left 549 of the 560 spare
gates, buffers and flops, touched and rerouted 30 nets, and changed 11 layers of the GDS, M1 to M6 and V1 to V5, and no
base layer, cell or placement (`scripts/gds_layers.py`, `runs/release_1_3.rst`). Its new paths have +347.8 ps of setup
at SS and +59.7 ps of hold at FF in both modes on extracted wires (`flow/metal_timing.tcl`). In release 1.2 it touched
31 nets. `doc/integration.rst` (Metal-only fixes) gives the
procedure for the next such fix.

### Power

The standard cells spend 26.8 mW on the sustained workload at SS in release 1.3, against 31.6 mW in release 1.0
(`runs/power_recovery.rst`). The 16-word delay lines are circular buffers, the clock tree takes leaves of up to 30
registers, and logic with more than 150 ps of setup slack at the clock tree is RVT. Release 1.3's fewer hold and tie
cells took 0.7 mW off the combinational power.

| figure (mW, SS, workload) | release 1.0 | release 1.1 | release 1.2 frozen | release 1.3 frozen |
|---|---|---|---|---|
| total | 101.3 | 97.2 | 97.2 | 96.5 |
| macros (views plus the stated powers) | 69.7 | 69.7 | 69.7 | 69.7 |
| standard cells | 31.6 | 27.4 | 27.5 | 26.8 |
| clock network | 6.8 | 4.8 | 4.8 | 4.8 |
| sequential | 11.8 | 9.6 | 9.6 | 9.7 |
| combinational | 12.9 | 13.1 | 13.1 | 12.4 |

The macro clocks are not gated: a gate there would add its delay and slew to every macro input's hold.

### Placed size

At `FFT_WIDTH` 9, the lowest accepted width, the function alone synthesizes to about 54,000 cells, so the planned size
is corrected to about 58,000 placed cells, and the spares add 600. Release 1.3 places 55,948. The frozen database by
class (`scripts/cell_classes.tcl`):

| run | logic | flops | clock gates | lockup latches | tie cells | port buffers | repair buffers | clock buffers | hold buffers | spare cells | placed | taps |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| `release-1.0` | 43,042 | 8,263 | 69 | 1 | 731 | 115 | 1,561 | 1,154 | 3,223 | | 58,159 | 2,643 |
| `route-fix` (release 1.1) | 42,761 | 8,271 | 99 | 1 | 731 | 115 | 1,620 | 923 | 4,284 | | 58,805 | 2,643 |
| `route-spares` (release 1.2) | 42,761 | 8,271 | 99 | 1 | 731 | 115 | 1,624 | 923 | 4,337 | 600 | 59,462 | 2,643 |
| `route-13f` (release 1.3) | 42,761 | 8,271 | 99 | 1 | 144 | 115 | 1,627 | 916 | 1,414 | 600 | 55,948 | 2,643 |

## Release 1.4: the 1.25 GHz speed grade

Release 1.4 adds a speed grade of the block for a 5.0 GS/s transponder: the function of `ddc_metal` at four samples in
and one baseband sample out per cycle of an 800 ps `clk`, in the same outline and pins, signed off as a fourth level
`ddc_fast` (`signoff/ddc_fast.toml` on the locked `signoff/ddc_fast.limits.toml`). Its budgets keep their share of the
cycle: 320 ps on `adc_`, 520 ps on `cr_` and `bb_`, and 40 ps of port skew (`constraints/fast/func.sdc`). The grade has
base layers of its own, built by `make fast` into `build/fast/` from a copy of the tree with three patches: the
rounding change, the no-estimate word and the grade's loop path (`runs/release_1_4.rst`):

- The flow takes the period, the constraints, ABC's target, the Vt policy and the port-skew registers as parameters
  (`FLOW_*` in `flow/settings.tcl`), whose defaults are the block's, so the three released levels rebuild byte for
  byte from the same scripts.
- `eco/loop_path.patch` moves the loop's selects from the head of the integrator's cone to its end. It is proved equal
  to the two-patch RTL point for point (`make fast-equiv`, 9,645 of 9,645 points) and moved the loop class from
  -95.6 ps to +7.8 ps at placement.
- SLVT comes from one priced step after the tree (`flow/slvt_priced.tcl`), which buys the setup that the LVT repair
  leaves short by cell, priced by workload power at 800 ps, and returns what the slack does not need. It took 88 cells
  for 9.9 uW; every other repair is kept from SLVT.
- The tree stage raises late port registers and chain ends after the chains are stitched again, and fails on a port
  skew over 5% of the period.

One `make signoff` from a clean clone of 526eb20 beside the locked limits (run `release-1.4`, with `make fast` started
beside it in the same clone) gave SIGNOFF PASS at all four levels in 187 minutes, with the project's own checks and
views passing on all four databases. Its three released databases equal release 1.3's byte for byte, its grade equals
run `fast-c`'s, and every GDS differs from its counterpart only in its record dates. `signoff run --release` then gave
SIGNOFF PASS at all four levels on the clone's databases. CI from a clean clone of 7d0617c passed 16 of 16 checks in
635 s. Commits after 526eb20 change only records and documents.

Each level's figures below are from sign-off's whole run. `ddc`, `ddc_eco` and `ddc_metal` are release 1.3's databases
(run `release-1.3`), which the clean clone of release 1.4 rebuilds byte for byte (run `release-1.4`); `ddc_fast` is run
`fast-c`, signed off with `--record` (SIGNOFF PASS, 28 checks, every goal met) and with the project's own checks
passing (`make fast-checks`), and the clean clone's grade equals it byte for byte.

| target | `ddc` | `ddc_eco` | `ddc_metal` | `ddc_fast` | limit at `ddc_fast` |
|---|---|---|---|---|---|
| `clk` | 889 ps | 889 ps | 889 ps | 800 ps | 800 ps, 27 ps setup uncertainty |
| setup at SS with OCV | +25.4 ps | +25.3 ps | +25.3 ps | +19.5 ps | at least +10 ps |
| worst setup path | IFFT: `u_twiddle16.out_first` to `u_butterfly5.out_re[7]` | the same | the same | FFT: `u_butterfly2.out_im[12]` to `u_twiddle1.g_lane[1].product_real_sum[7]` | |
| hold at FF, both modes | +11.8 ps | +12.2 ps | +12.2 ps | +12.8 ps | at least +10 ps |
| standard-cell power on the workload at SS | 26.8 mW | 26.9 mW | 26.9 mW | 30.1 mW | at most 31.6 mW (28.4 mW at 889 ps) |
| SLVT share of cells | 0.3% | 0.3% | 0.3% | 0.1% | at most 28% |
| standard-cell area | 8,247.8 um2 | 8,297.7 um2 | 8,297.7 um2 | 8,340.9 um2 | at most 8,800 um2 (8,300 at 889 ps) |
| port skew at SS | 36.0 ps | 36.2 ps | 36.2 ps | 37.5 ps | at most 40 ps (44 at 889 ps) |
| static IR drop | 1.82% | 1.82% | 1.82% | 2.03% | at most 3% per rail |
| clock-pin slew at TT | 44.6 ps | 46.4 ps | 46.4 ps | 48.4 ps | at most 60 ps |
| placed cells | 55,948 | 56,388 | 56,388 | 56,805 | |
| throughput, loop latency | 1 sample per cycle, 10 cycles | the same | the same | the same | 1 sample per cycle, at most 12 cycles |
| outline, pins | die 164.646 x 104.490 um | unchanged | unchanged | unchanged (`[frozen]` against `ddc`) | release 1.3's |
| scan | 12 chains, 689 and 690 flops | 691 and 692 | 691 and 692 | 691 and 692 | 12 balanced chains |
| DRC, LVS, router violations | pass, 0 | pass, 0 | pass, 0 | pass, 0 | |

The macro powers at `ddc_fast` are the specification's scaled with the clock (1.34 and 2.78 mW a macro), and power and
IR drop are estimates, as at the other levels.

![Speed grade, routed](runs/fast_layout_routed.png)

*Routed speed grade `ddc_fast` (run `fast-c`, equal to the clean clone's build): the macros stay where release 1.3 has
them, and the layers are coloured as in the picture above. The placed picture is `runs/fast_layout_placed.png`.*

## What is closed and what is open

Closed, by the clean-clone run `release-1.4` of 526eb20 at all four levels, with `signoff run --release` on its
databases, and by the runs it reproduces byte for byte (`route-13f`, `eco-13f`, `metal-13f`, `fast-c`): the specification, reference model and RTL
(frozen), with the rounding change, the no-estimate word and the grade's loop path as patches; the self-checking
testbench (11 runs, 12 in the metal and grade copies) on the RTL and the netlists, at 889 ps and at 800 ps, with
coverage and the mutant bars; equivalence, crossings, timing in both modes at SS, TT and FF with the 10 ps margins,
clocks, electrical rules, routing, power, static IR drop, DRC and LVS at all four levels; the standard-cell power and
area goals at all four levels; the fixed outline, the macro clocks and the spare groups (`make check` rejects a changed
outline, a gated macro clock, a stripped group, a used spare, a spare flop outside the chains and a chain through a
delay cell that the buffer definition leaves out); the rounding ECO; the metal-only change in metal and vias only; the
speed grade in release 1.3's outline and pins at 800 ps, with SLVT at 0.1% of cells and 1.5 mW of power left; the
hand-off views of all four databases, written and checked.

Open or weak:
- The unit benches of the tracking loop and the register ring do not build on the grade's copy, whose loop patch adds
  two ports; copies with the connections passed outside the repository.
- The global-route repair resized 7 of the grade's 88 priced SLVT cells to LVT masters, so its SLVT count fell to 81
  where the review asked for equal counts. No repair chose SLVT.
- The downsizing on extracted wires is undone at the grade by the `bin_quant` reserve that only the released levels
  need, so the grade gives up a little power there.
- The grade's `offset` cone in the loop still has `apply` at its head; it is not the worst path.
- The standard-cell area at the ECO levels is 8,297.7 um2 against the 8,300 um2 allowed, so a later change has little
  room in it.
- Downsizing recovers 3.4 um2, against the 75 um2 that the plan budgeted; the fractional sizes that hold most of the
  room are in the dont_use list.
- The plan's count of 1,024 shift paths between leaves in release 1.2 could not be found in release 1.2's records,
  whose tree stage logged 784; release 1.3 has 715.
- Every row point lies within 16.1 um of a spare group, a little beyond the 15 um aimed at, where grid points fall on
  macros.
- Mutant survivors can be three, at `fft_twiddle8.sv:239`, `split_lane.sv:167` and `ring_registers.sv:87`, each answered
  in `doc/verification.rst`; the answer for `split_lane.sv:167` rests on reading the RTL and a differential run.
- The metal-only change's database is rebuilt from its DEF, so it carries no router guides or pin-access data; a
  further change on it starts its routing afresh.
- The hold exception on `scan_en` in shift mode rests on the shift protocol in the integration notes (Test). The
  scan shift simulation asserts it on its own stimulus (`scan_en_protocol`), and a negative run shows the assertion
  failing, but no tester pattern is checked.
- Combinational power was not split by unit; the clock insertion (about 290 ps at SS, 314 ps at the grade) was not
  shortened; the bands of the floorplan are not enforced by placement regions; the restart after DRT-1231 has run only
  in a harness.
- Power and IR drop are estimates (typical-only SRAM views with the stated macro powers added).
- This is a flat block, so there is no flat timing across a hierarchy to check.

## RTL freeze

The RTL is frozen (`runs/rtl_freeze.rst`). The outline is fixed with it: die 164.646 x 104.490 um, core 160.326 x
100.170 um from (2.160, 2.160), 52.02% starting utilization. The floorplan stage takes these figures as input and
`make check` fails a database whose die or core differs. Later changes to the function go through `eco/` and `make eco`
only. Release 1.1 changed the RTL of the 16-word delay lines for power without changing any output bit; the change and
the power figure that it answers are recorded in `runs/power_recovery.rst`, and the starting utilization is now 52.82%.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS is signed off. It also uses
Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, used in place.

## Use

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid, global placement, spare cells, scan stitching and placement repair into `build/ddc/` |
| `make gds` | the clock tree, global and detailed routing, hold repair on the extracted wires, fill and the GDS (`build/ddc/final.gds`) |
| `make signoff` | from a clean checkout: everything to GDS, the whole `signoff run` of `ddc`, the project's own floorplan, spare-group, target, scan shift and four-state checks and the views; then the rounding ECO and the same for `ddc_eco`; then the metal-only change and the same for `ddc_metal`; then the speed grade and the same for `ddc_fast` |
| `make views` | the hand-off views of the routed database into `build/ddc/views/`, with their check |
| `make targets` | SLVT share and bin_quant stage slack of the routed database |
| `make eco` | the late rounding change: patches a copy of the tree, synthesizes it, edits the routed database and repairs hold on its extracted wires, into `build/eco/` |
| `make eco-xcheck` | the four-state check on the ECO's patched RTL |
| `make metal` | the no-estimate word as a metal-only change: patches a copy of the tree after the rounding patch, synthesizes it, maps the change onto spare gates of the rounding ECO's database, routes only the touched nets, and times the new paths, into `build/metal/` |
| `make metal-xcheck` | the four-state check on the metal copy's RTL |
| `make picture`, `make picture-routed` | the layout pictures in `runs/` from the placed and the routed database (`PICTURE_ODB`) |
| `make scan-sim` | shifts a pattern through all 12 scan chains of a database (`SCAN_ODB`) |
| `make power` | the flow's own power estimate of a database (`POWER_ODB`, default the clock-tree database) on the sustained workload: a gate-level run of the workload case, its SAIF and `report_power` at SS; `scripts/power_estimate.sh --period-ns 0.8 --sdc constraints/fast/func.sdc --limits signoff/ddc_fast.limits.toml` runs it at 800 ps |
| `make ci` | the landing checks (this is the test command): bank-conflict check, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement and the spare cells, `signoff run --early` on the placed database and on the synthesized netlists of `ddc_eco`, `ddc_metal` and `ddc_fast`, the function checks of `ddc_fast`, the case regeneration and the wrong-period bench run, the floorplan and target checks and their failing inputs; about 10 minutes |
| `make check` | holds the placed database to the floorplan and scan targets |
| `make fast` | the speed grade: a copy of the tree with its three patches (its 800 ps cases regenerated and compared), then synthesis to GDS into `build/fast/` with the grade's flow parameters; `make fast-synth`, `fast-place`, `fast-cts` and `fast-route` stop earlier, and `make fast-early` runs `signoff run --early` on its netlist |
| `make fast-checks` | the project's own checks of the grade's tree and final databases, its targets, scan shift and views |
| `make fast-equiv` | proves the grade's loop-path patch equal to the two-patch RTL, register for register (about 18 minutes) |
| `make fast-cases` | regenerates `tests/cases/period_800ps/` from a patched copy of the working tree |
| `make fast-count` | the read-only timing count of the delivered database at 800 ps, with its SLVT swap, into `build/fast/count/` |
| `make record` | cells and area by class, hold cells by endpoint class and worst slack by corner and mode of a stage's database (`RECORD_ODB`, default the clock-tree database; `RECORD_SPEF` for extracted wires) |
| `scripts/grade_record.sh` | the speed grade's stage record of a database (`RECORD_ODB`): cells and area by class and Vt, setup at SS by path class, hold at FF, port skew and workload power at 800 ps |
| `python3 model/gen_cases.py` | regenerates the 889 ps testbench cases in `tests/cases/` from `tests/scenarios.py`; `--period-ns` gives another period's set |
| `python3 model/quality.py` | signal-quality figures of the arithmetic |
| `tests/unit/run_<unit>.sh` | unit testbenches, after `python3 model/dump_units.py` |

A stage reruns when the content of its inputs changes. The recorded runs used the pinned thread counts: `THREADS=4` (the
default) to placement and for the ECO, and 6 from the clock tree to the GDS, fixed in the Makefile. At those counts a
rebuild gives the same database. Make `build/` a link to a scratch folder if you want the results outside the checkout.
`make signoff` took 187 minutes for four levels in run `release-1.4`, with `make fast` running beside it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `sim/` the macro models |
| `tb/`, `tests/` | the top-level testbench, its scenarios and generated case sets (889 ps in `tests/cases/`, 800 ps in `tests/cases/period_800ps/`), unit benches, the four-state check, the loop-path proof (`tests/equiv/`) |
| `model/` | the bit-accurate reference model, case generator, bank check and quality study |
| `constraints/` | SDC by mode (`func`, `scan_shift`), and `fast/func.sdc` for the speed grade |
| `flow/`, `Makefile`, `eco/` | the flow, one script per stage; the patches and make files of the ECO, the metal-only change and the speed grade |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification plan, model |
| `runs/` | run records, report excerpts, `signoff.csv` and the layout pictures |
