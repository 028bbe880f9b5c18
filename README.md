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

*Routed frozen design of release 1.5 (run `route-15b`, `make picture-routed`): signal routing with M2 and M3 as a
blue-green wash, M4 orange, M5 vermilion, M6 purple and M7 blue, and the 14 macros outlined (input buffer at the west
edge, the bin buffer's two columns, the output buffer column). The power grid is not drawn. The placed picture is
`runs/layout_placed.png`.*

## Release 1.5

Release 1.5 mends the register ring, so that a load that is taken always acts at the first frame boundary after its
capture edge. Two loads at the specified spacing of seven ring cycles can both be captured before one frame boundary,
and the clk side used to overwrite the first load's `load_init` and initial frequency with the second load's
settings. The interface (Where requests meet) and the specification (Register ring and crossings) state the outcome,
and the model, the RTL (`ring_settings`) and a new bench run, `load_pair`, follow it (`runs/release_1_5.rst`). Every
locked case is unchanged.

The mend is in the frozen RTL, so every level is laid out again: the frozen design, the rounding ECO and the
metal-only change on it, and the speed grade, each with the same flow, outline, pins, macros, spare groups and
patches as in release 1.4. Two flow changes came from the first layout, which failed sign-off on port skew and on
hold at a `scan_in` port: the tree stage now holds the 94 port-path registers, chain ends included, at every level,
and the hold repair on extracted wires reads the wires before the constraints, as sign-off does.

The frozen design, the rounding ECO and the speed grade were built stage by stage in the working checkout with the
flow of commit 0cd440f, and the metal-only change on the new ECO database with the stage of commit 4b12fac, which
routes again in metal the held nets that block a spare gate's pin access. Each level's whole `signoff run --record`
gives **SIGNOFF PASS** at `ddc`, `ddc_eco`, `ddc_metal` and `ddc_fast` with every locked goal met, and the project's
own checks and views pass on all four databases (runs `route-15b`, `eco-15b`, `metal-15c` and `fast-15b`;
`runs/signoff.csv` holds their figures). One `make signoff` from a clean clone of f70b611 (run `release-1.5`) rebuilt
all four databases, DEF and netlists byte for byte and gave SIGNOFF PASS at every level with the project's own checks passing, and
`signoff run --release` passed on its databases. The figures below are those runs'; later commits change only records
and documents.

| target | `ddc` | `ddc_eco` | `ddc_metal` | `ddc_fast` | limit |
|---|---|---|---|---|---|
| `clk` | 889 ps | 889 ps | 889 ps | 800 ps | 889 ps (800 ps at `ddc_fast`), 27 ps setup uncertainty |
| setup at SS with OCV, both modes | +24.7 ps | +25.4 ps | +25.5 ps | +15.5 ps | at least +10 ps |
| hold at FF, both modes | +11.9 ps | +12.0 ps | +12.0 ps | +12.9 ps | at least +10 ps, 8 ps uncertainty |
| standard-cell power on the workload at SS | 26.8 mW | 27.0 mW | 27.0 mW | 30.2 mW | at most 28.4 mW (31.6 mW at `ddc_fast`) |
| standard-cell area | 8,247.9 um2 | 8,297.1 um2 | 8,297.1 um2 | 8,377.2 um2 | at most 8,300 um2 (8,800 at `ddc_fast`) |
| SLVT share of cells | 0.3% | 0.3% | 0.3% | 0.2% | at most 28% |
| port skew at SS | 33.1 ps | 33.2 ps | 33.2 ps | 35.4 ps | at most 44 ps (40 ps at `ddc_fast`) |
| ADC, east and ring port budgets | met | met | met | met | 356, 578 and 2,500 ps (320, 520 and 2,500 at `ddc_fast`) |
| clock-pin slew at TT | 55.3 ps | 55.3 ps | 55.3 ps | 55.2 ps | at most 60 ps |
| static IR drop | 1.72% | 1.72% | 1.72% | 1.88% | at most 3% per rail |
| ECO reserve, `bin_quant` stage slack | 329.7 ps | 327.3 ps | 327.3 ps | not applicable (rounding built in) | at least 300 ps |
| throughput, loop latency | 1 sample per cycle, 10 cycles | the same | the same | the same | 1 sample per cycle, at most 12 cycles |
| placed cells | 55,954 with 600 spares | 56,382 | 56,382, 11 spares used | 57,176 | about 50,000 planned, corrected to about 58,000 |
| scan | 12 chains, 689 and 690 flops | 691 and 692 | 691 and 692 | 691 and 692 | 12 balanced chains |
| ECO: frozen cells in place; outline, pins, macros | | 99.76% (133 removed, 0 moved); unchanged (`[frozen]`), 881 nets rerouted | base layers, outline, pins and pin order as `ddc_eco` (`[frozen]`), 34 nets rerouted | outline, pins and pin order as `ddc` (`[frozen]`) | at least 97%; unchanged |
| outline, layers | die 164.646 x 104.490 um, signals M1 to M7 | unchanged | unchanged | unchanged | fixed at RTL freeze; M8 and M9 power only |
| DRC, LVS, router violations | pass, 0 | pass, 0 | pass, 0 | pass, 0 | no class of error beyond a stock block's |

The power and IR figures are estimates: the SRAM views are typical only, and sign-off adds the specification's 1.2 and
2.5 mW per macro (1.34 and 2.78 mW at `ddc_fast`) to each view's own power. Timing through the SRAMs rests on the same
typical-only views. The clock insertion delay, the slack at each port group and the block's total power are in
`doc/integration.rst`.

![Speed grade, routed](runs/fast_layout_routed.png)

*Routed speed grade `ddc_fast` (run `fast-15b`): the macros stay where the frozen design has them, and the layers are
coloured as in the picture above. The placed picture is `runs/fast_layout_placed.png`.*

### The speed grade

`ddc_fast` is the function of `ddc_metal` at four samples in and one baseband sample out per cycle of an 800 ps `clk`,
in the same outline and pins, for a 5.0 GS/s transponder (`signoff/ddc_fast.toml` on the locked
`signoff/ddc_fast.limits.toml`). Its budgets keep their share of the cycle (`constraints/fast/func.sdc`). `make fast`
builds it into `build/fast/` from a copy of the tree with three patches, the rounding change, the no-estimate word and
the grade's loop path, and with the grade's flow parameters (`FLOW_*` in `flow/settings.tcl`, whose defaults are the
block's). The loop patch is proved equal to the two-patch RTL point for point (`make fast-equiv`, 9,645 of 9,645
points). SLVT comes from one priced step after the tree (`flow/slvt_priced.tcl`); every other repair is kept from it
(`runs/release_1_4.rst`).

### Spare cells and the metal-only change

The spares take 600 cells (1.1% of the placed cells) and 68 um2 of the core, and add only leakage. Every row point lies
within 16.1 um of a group; the grid alone reaches 14.2 um, and grid points on a macro move up to 9 um (`make check`).
On release 1.5's ECO database the metal-only change uses 11 spare cells of groups 39 and 31, reroutes 34 nets (31
touched and 3 held nets released at the spare pins) and changes 11 layers of the GDS, M1 to M6 and V1 to V5, and no
base layer (run `metal-15c`, `runs/release_1_5.rst`). Its new paths have +348.2 ps of setup at SS and +44.4 ps of hold
at FF.
`doc/integration.rst` (Metal-only fixes) gives the procedure for the next such fix.

### Placed size

At `FFT_WIDTH` 9, the lowest accepted width, the function alone synthesizes to about 54,000 cells, so the planned size
is corrected to about 58,000 placed cells, and the spares add 600. The frozen database by class
(`scripts/cell_classes.tcl`):

| run | logic | flops | clock gates | lockup latches | tie cells | port buffers | repair buffers | clock buffers | hold buffers | spare cells | placed | taps |
|---|---|---|---|---|
| `release-1.0` | 43,042 | 8,263 | 69 | 1 | 731 | 115 | 1,561 | 1,154 | 3,223 | | 58,159 | 2,643 |
| `route-fix` (release 1.1) | 42,761 | 8,271 | 99 | 1 | 731 | 115 | 1,620 | 923 | 4,284 | | 58,805 | 2,643 |
| `route-spares` (release 1.2) | 42,761 | 8,271 | 99 | 1 | 731 | 115 | 1,624 | 923 | 4,337 | 600 | 59,462 | 2,643 |
| `route-13f` (release 1.3) | 42,761 | 8,271 | 99 | 1 | 144 | 115 | 1,627 | 916 | 1,414 | 600 | 55,948 | 2,643 |
| `route-15b` (release 1.5) | 42,765 | 8,271 | 100 | 1 | 150 | 115 | 1,640 | 922 | 1,390 | 600 | 55,954 | 2,643 |

### Releases

Each release builds from its own commit, with the locked limits of its time, and its record is in `runs/`.

| release | commit | what it delivered | release run |
|---|---|---|---|
| 1.0 | 44b4fb5 | the frozen design and the rounding ECO | clean clone, SIGNOFF PASS at two levels |
| 1.1 | fc73459 | standard-cell power under its goal, hold repair on extracted wires | clean clone, SIGNOFF PASS at two levels |
| 1.2 | 1c58d2f | spare cells in the base layers and the metal-only change, `ddc_metal` | clean clone `release-1.2b`, SIGNOFF PASS at three levels |
| 1.3 | 2e9c80f | standard-cell area under 8,300 um2 at every level | clean clone `release-1.3`, SIGNOFF PASS at three levels |
| 1.4 | 526eb20 | the 1.25 GHz speed grade `ddc_fast` | clean clone `release-1.4`, SIGNOFF PASS at four levels in 187 minutes |
| 1.5 | f70b611 | the register ring's two-load mend, laid out again at every level | clean clone `release-1.5`, SIGNOFF PASS at four levels in 276 minutes beside other runs |

Release 1.5 replaces the databases of releases 1.3 and 1.4 at every level.

## What is closed and what is open

Closed, by the stage-by-stage runs `route-15b`, `eco-15b`, `metal-15c` and `fast-15b` with `signoff run --record` at
each level: the specification, reference model and RTL (frozen), with the rounding change, the no-estimate word and the
grade's loop path as patches; the self-checking testbench (12 runs at 889 ps; 13 cases in the metal and grade copies,
of which sign-off plays 12 and `tests/bench/run_load_pair.sh` the 13th) on the RTL and the netlists, at 889 ps and at
800 ps, with coverage and the mutant bars; equivalence, crossings, timing in both modes at SS, TT and FF with the 10 ps
margins, clocks, electrical rules, routing, power, static IR drop, DRC and LVS at all four levels; the standard-cell
power and area goals there; the fixed outline, the macro clocks and the spare groups (`make check`); the rounding ECO;
the metal-only change; the speed grade at 800 ps; the hand-off views of the four databases, written and checked.

Open or weak:
- Sign-off plays at most twelve bench runs, so on the metal and grade copies the `load_pair` run is the project's own
  script on the copy's RTL, not sign-off's bench, and it is not run on their netlists.
- With `loop_enable` off a wrongly kept initial load on the apply edge would be invisible, so `load_pair` runs the loop
  on and sends one error word after the first boundary; a fault that reloads the same frequency a boundary later and
  the word exactly cancel each other is not looked for.
- The clock-pin slew at TT is 55.3 ps at `ddc` against 60 ps (44.6 ps in release 1.3). The worst pin is a raised port
  register's (`u_nco_rotator.bb_i[3]`), which now hangs on a leaf driver's input net.
- `model/quality.py` failed its own check until release 1.5: its ramp reached block numbers 0 to 2 modulo 4 only. At
  W = 12, which is not delivered, the 64.40-bin step is 1.52 degrees against 0.95 at other block starts and the check
  fails.
- The unit benches of the tracking loop and the register ring do not build on the grade's copy, whose loop patch adds
  two ports; copies with the connections passed outside the repository in release 1.4.
- The downsizing on extracted wires is undone at the grade by the `bin_quant` reserve that only the released levels
  need, so the grade gives up a little power there. The grade's `offset` cone in the loop still has `apply` at its
  head; it is not the worst path.
- Downsizing recovers a few um2 against the 75 um2 that the plan budgeted; the fractional sizes that hold most of the
  room are in the dont_use list.
- Every row point lies within 16.1 um of a spare group, a little beyond the 15 um aimed at, where grid points fall on
  macros.
- Mutant survivors can be three, at `fft_twiddle8.sv:239`, `split_lane.sv:167` and `ring_registers.sv:87`, each answered
  in `doc/verification.rst`; the answer for `split_lane.sv:167` rests on reading the RTL and a differential run.
- The metal-only change's database is rebuilt from its DEF, so it carries no router guides or pin-access data; a
  further change on it starts its routing afresh.
- The hold exception on `scan_en` in shift mode rests on the shift protocol in the integration notes (Test). The
  scan shift simulation asserts it on its own stimulus, and a negative run shows the assertion failing, but no tester
  pattern is checked.
- Combinational power was not split by unit; the clock insertion was not shortened; the bands of the floorplan are not
  enforced by placement regions; the restart after DRT-1231 has run only in a harness.
- The loop-path proof and the record's negative test are not in CI: the proof takes about 18 minutes, and the negative
  test needs a finished record.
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
| `python3 model/quality.py` | signal-quality figures of the arithmetic, with the phase run at W = 9 (`--phase-width` for another width) |
| `tests/bench/run_load_pair.sh` | the `load_pair` bench run on a patched copy (`--root`, `--period-ns`), with `--negative` its run on the copy without the kept initial load |
| `tests/unit/run_<unit>.sh` | unit testbenches, after `python3 model/dump_units.py` |

A stage reruns when the content of its inputs changes. The recorded runs used the pinned thread counts: `THREADS=4` (the
default) to placement and for the ECO, and 6 from the clock tree to the GDS, fixed in the Makefile. At those counts a
rebuild gives the same database. Make `build/` a link to a scratch folder if you want the results outside the checkout.
`make signoff` took 187 minutes for four levels in run `release-1.4`, with `make fast` running beside it, and 276
minutes in run `release-1.5`, which ran beside other runs.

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
