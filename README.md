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

*Routed frozen design of release 1.2 (run `route-spares`, `make picture-routed`): signal routing with M2 and M3 as a
blue-green wash, M4 orange, M5 vermilion, M6 purple and M7 blue, and the 14 macros outlined (input buffer at the west
edge, the bin buffer's two columns, the output buffer column). The power grid is not drawn. The placed picture is
`runs/layout_placed.png`.*

## Release 1.2

Release 1.2 is commit 1c58d2f, signed off from a clean clone at all three levels. It makes the block ready for
metal-only fixes and proves that on one small change:

- The base layers hold 40 spare groups of 15 LVT cells on an 8 x 5 grid, tied low, so that a later fix needs new metal
  only (`flow/spares.tcl`, specification section Spare cells). Adding them changes the frozen design's scripts, so
  release 1.2 replaces release 1.1's frozen database, and `ddc` and `ddc_eco` are signed off again on it.
- The no-estimate word of the carrier-recovery block (0x8000) is now dropped as if `cr_err_valid` were 0. The change is
  `eco/no_estimate_word.patch`, applied after the rounding patch, and `make metal` puts it into the delivered design
  (the rounding ECO) on eleven spare gates of two groups, in metal and vias only. It is signed off as a third level,
  `ddc_metal`.
- The hold repair on extracted wires times shift mode through `scan_shift.sdc` in a session of its own.

One `make signoff` from a clean clone of 1c58d2f beside the locked limits (run `release-1.2b`) gives **SIGNOFF PASS** at
`ddc`, `ddc_eco` and `ddc_metal`, with every locked goal met and the project's own checks and views passing on all three
databases, and `signoff run --release` passes at all three levels (`runs/release_1_2.rst`). Its databases equal those of
the stage-by-stage runs `route-spares`, `eco-spares` and `metal-spares` byte for byte, whose sign-off with `--record`
renewed `runs/signoff.csv`, so the figures below are those runs' and this run's alike. A first clean clone, of 7c52cfc
(run `release-1.2`), failed `ddc_metal` on the record check alone, because that commit did not yet hold the level's
`signoff.csv` rows; 1c58d2f has the same flow and adds them. Releases 1.0 (commit 44b4fb5) and 1.1 (commit fc73459) were
rebuilt from their commits with the installed tools, ECOs included, and every database equals the release's own.

| target | limit | 1.1 frozen | 1.1 ECO | 1.2 frozen (`ddc`) | 1.2 ECO (`ddc_eco`) | 1.2 metal (`ddc_metal`) |
|---|---|---|---|---|---|---|
| main clock, setup at SS with OCV | 889 ps, 27 ps uncertainty; goal at least +10 ps | +35.2 ps | +35.1 ps | +20.9 ps | +21.0 ps | +21.0 ps |
| hold at FF, both modes | 8 ps uncertainty; goal at least +10 ps | +14.1 ps | +14.1 ps | +14.4 ps | +14.4 ps | +14.4 ps |
| hold at SS | 8 ps uncertainty | +38.0 ps | +37.8 ps | +37.4 ps | +34.0 ps | +34.0 ps |
| standard-cell power on the workload at SS | goal at most 28.4 mW | 27.4 mW | 27.6 mW | 27.5 mW | 27.6 mW | 27.6 mW |
| ring clock / scan shift | 5 ns / 10 ns | met; shift setup +3.59 ns | met | met; shift setup +3.59 ns | met | met |
| throughput | 1 sample per cycle | 1.0 | 1.0 | 1.0 (bench `workload`) | 1.0 | 1.0 |
| loop latency | at most 12 cycles | 10 cycles | 10 cycles | 10 cycles (bench `latency`) | 10 cycles | 10 cycles |
| east input and output delay | 578 ps | port skew 35.8 ps (44 allowed) | 35.5 ps | port skew 36.3 ps | 35.8 ps | 35.8 ps |
| ADC and ring port budgets | 356 ps, 2.5 ns | met | met | met | met | met |
| clock-pin slew at TT | 60 ps | 41.4 ps | 44.4 ps | 41.5 ps | 41.5 ps | 41.5 ps |
| outline | about 1.6:1, fixed at RTL freeze | die 164.646 x 104.490 um | unchanged | unchanged | unchanged | unchanged |
| layers | signals M1 to M7, M8 and M9 power only | M7 top, 0 router violations | same | same | same | same |
| SLVT share of cells | at most 28% | 0.3% | 0.3% | 0.3% | 0.3% | 0.3% |
| ECO reserve, bin_quant stage slack | at least 300 ps | 392.5 ps | 359.5 ps | 388.4 ps | 364.1 ps | 364.1 ps |
| static IR drop | at most 3% per rail | 2.01% (estimate) | 2.01% | 2.01% (estimate) | 2.01% | 2.01% |
| scan | 12 balanced chains | 689 and 690 flops | 691 and 692 | 689 and 690 flops | 691 and 692 | 691 and 692 |
| ECO: frozen cells left in place | at least 97% | | 99.79% | | 99.79% (126 removed, 0 moved) | all (base layers unchanged) |
| ECO: outline, pins, macros | unchanged | | unchanged, 754 nets rerouted | | unchanged (`[frozen]`), 966 nets rerouted | unchanged, base layers too (`[frozen]`), 31 nets rerouted |
| placed cells | about 50,000 (corrected to about 58,000) | 58,805 | 59,269 | 59,462 with 600 spares | 59,932 | 59,932 (11 spares in use) |
| DRC and LVS | no class of error beyond a stock block's | pass | pass | pass | pass | pass |

The power and IR figures are estimates: the SRAM views are typical only, and sign-off adds the specification's 1.2 and
2.5 mW per macro to each view's own power (69.7 mW in the 14 macros). Timing through the SRAMs rests on the same
typical-only views. The setup margin of the frozen design fell from +35.2 to +20.9 ps with the spares in place: the
worst path is now an IFFT twiddle product (`u_ifft.u_butterfly2` to `u_ifft.u_twiddle64`), which placement moved.

### Spare cells and the metal-only change

The spares take 600 cells (1.0% of the placed cells) and 68 um2 of the core, and add only leakage. Every row point lies
within 16.1 um of a group; the grid alone reaches 14.2 um, and grid points on a macro move up to 9 um (`make check`).
The metal-only change used 11 spare cells of two groups and left 549 of the 560 spare gates, buffers and flops, touched
and rerouted 31 nets, and changed 11 layers of the GDS, M1 to M6 and V1 to V5, and no base layer, cell or placement
(`scripts/gds_layers.py`, `runs/release_1_2.rst`). Its new paths have +312.4 ps of setup at SS and +44.9 ps of hold at
FF in both modes on extracted wires (`flow/metal_timing.tcl`). `doc/integration.rst` (Metal-only fixes) gives the
procedure for the next such fix.

### Power

The standard cells spend 27.5 mW on the sustained workload at SS, against 31.6 mW in release 1.0
(`runs/power_recovery.rst`). The 16-word delay lines are circular buffers, the clock tree takes leaves of up to 30
registers, and logic with more than 150 ps of setup slack at the clock tree is RVT.

| figure (mW, SS, workload) | release 1.0 | release 1.1 | release 1.2 frozen |
|---|---|---|---|
| total | 101.3 | 97.2 | 97.2 |
| macros (views plus the stated powers) | 69.7 | 69.7 | 69.7 |
| standard cells | 31.6 | 27.4 | 27.5 |
| clock network | 6.8 | 4.8 | 4.8 |
| sequential | 11.8 | 9.6 | 9.6 |
| combinational | 12.9 | 13.1 | 13.1 |

The macro clocks are not gated: a gate there would add its delay and slew to every macro input's hold.

### Placed size

At `FFT_WIDTH` 9, the lowest accepted width, the function alone synthesizes to about 54,000 cells, so the planned size
is corrected to about 58,000 placed cells, and the spares add 600. The frozen database by class
(`scripts/cell_classes.tcl`):

| run | logic | flops | clock gates | lockup latches | tie cells | port buffers | repair buffers | clock buffers | hold buffers | spare cells | placed | taps |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| `release-1.0` | 43,042 | 8,263 | 69 | 1 | 731 | 115 | 1,561 | 1,154 | 3,223 | | 58,159 | 2,643 |
| `route-fix` (release 1.1) | 42,761 | 8,271 | 99 | 1 | 731 | 115 | 1,620 | 923 | 4,284 | | 58,805 | 2,643 |
| `route-spares` (release 1.2) | 42,761 | 8,271 | 99 | 1 | 731 | 115 | 1,624 | 923 | 4,337 | 600 | 59,462 | 2,643 |

## What is closed and what is open

Closed, by the clean-clone run `release-1.2b` and stage by stage: the specification, reference model and RTL (frozen),
with the rounding change and the no-estimate word as patches; the self-checking testbench (11 runs, 12 in the metal
copy) on the RTL and the netlists, with coverage and the mutant bars; equivalence, crossings, timing in both modes at
SS, TT and FF with the 10 ps margins, clocks, electrical rules, routing, power, static IR drop, DRC and LVS at all three
levels; the standard-cell power goal; the fixed outline, the macro clocks and the spare groups (`make check` rejects a
changed outline, a gated macro clock, a stripped group, a used spare and a spare flop outside the chains); the rounding
ECO; the metal-only change in metal and vias only; the hand-off views of all three databases, written and checked.

Open or weak:
- Every row point lies within 16.1 um of a spare group, a little beyond the 15 um aimed at, where grid points fall on
  macros.
- The hold buffers are 4,337 (release 1.0: 3,223); 1,839 of them are at macro inputs. They are left for a later area job.
- Mutant survivors can be three, at `fft_twiddle8.sv:239`, `split_lane.sv:167` and `ring_registers.sv:87`, each answered
  in `doc/verification.rst`; the answer for `split_lane.sv:167` rests on reading the RTL and a differential run.
- The metal-only change's database is rebuilt from its DEF, so it carries no router guides or pin-access data; a
  further change on it starts its routing afresh.
- Combinational power was not split by unit; the clock insertion (304 ps at SS) was not shortened; the bands of the
  floorplan are not enforced by placement regions; the restart after DRT-1231 has run only in a harness.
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
| `make signoff` | from a clean checkout: everything to GDS, the whole `signoff run` of `ddc`, the project's own floorplan, spare-group, target, scan shift and four-state checks and the views; then the rounding ECO and the same for `ddc_eco`; then the metal-only change and the same for `ddc_metal` |
| `make views` | the hand-off views of the routed database into `build/ddc/views/`, with their check |
| `make targets` | SLVT share and bin_quant stage slack of the routed database |
| `make eco` | the late rounding change: patches a copy of the tree, synthesizes it, edits the routed database and repairs hold on its extracted wires, into `build/eco/` |
| `make eco-xcheck` | the four-state check on the ECO's patched RTL |
| `make metal` | the no-estimate word as a metal-only change: patches a copy of the tree after the rounding patch, synthesizes it, maps the change onto spare gates of the rounding ECO's database, routes only the touched nets, and times the new paths, into `build/metal/` |
| `make metal-xcheck` | the four-state check on the metal copy's RTL |
| `make picture`, `make picture-routed` | the layout pictures in `runs/` from the placed and the routed database (`PICTURE_ODB`) |
| `make scan-sim` | shifts a pattern through all 12 scan chains of a database (`SCAN_ODB`) |
| `make power` | the flow's own power estimate of a database (`POWER_ODB`, default the clock-tree database) on the sustained workload: a gate-level run of the workload case, its SAIF and `report_power` at SS |
| `make ci` | the landing checks (this is the test command): bank-conflict check, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement and the spare cells, `signoff run --early` on the placed database and on the synthesized netlists of `ddc_eco` and `ddc_metal`, the floorplan and target checks and their failing inputs; about 10 minutes |
| `make check` | holds the placed database to the floorplan and scan targets |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases/` from `tests/scenarios.py` |
| `python3 model/quality.py` | signal-quality figures of the arithmetic |
| `tests/unit/run_<unit>.sh` | unit testbenches, after `python3 model/dump_units.py` |

A stage reruns when the content of its inputs changes. The recorded runs used the pinned thread counts: `THREADS=4` (the
default) to placement and for the ECO, and 6 from the clock tree to the GDS, fixed in the Makefile. At those counts a
rebuild gives the same database. Make `build/` a link to a scratch folder if you want the results outside the checkout.
`make signoff` took 131 minutes for three levels in run `release-1.2b`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `sim/` the macro models |
| `tb/`, `tests/` | the top-level testbench, its scenarios and generated cases, unit benches, the four-state check |
| `model/` | the bit-accurate reference model, case generator, bank check and quality study |
| `constraints/` | SDC by mode (`func`, `scan_shift`) |
| `flow/`, `Makefile` | the flow, one script per stage |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification plan, model |
| `runs/` | run records, report excerpts, `signoff.csv` and the layout pictures |
