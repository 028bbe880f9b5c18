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

*Routed frozen design (run `route-chains`, `make picture-routed`): signal routing with M2 and M3 as a blue-green wash,
M4 orange, M5 vermilion, M6 purple and M7 blue, and the 14 macros outlined (input buffer at the west edge, the bin
buffer's two columns, the output buffer column). The power grid is not drawn. The placed picture is
`runs/layout_placed.png`.*

## Release 1.0

Release 1.0 is commit 44b4fb5. One `make signoff` from a clean clone of that commit (run `release-1.0`,
`runs/release_1_0.rst`) rebuilt the frozen database to GDS, applied the rounding ECO to it, and ran the whole sign-off of
both levels, the project's own checks on both databases and the views of both. It gives **SIGNOFF PASS** at `ddc` (the
frozen database) and at `ddc_eco` (the ECO), and `signoff run --release` passes at both. The figures below come from that
run; `runs/signoff.csv` holds sign-off's figures of both levels from the same build.

| target | limit | frozen (`ddc`) | after the ECO (`ddc_eco`) |
|---|---|---|---|
| main clock, setup at SS with OCV | 889 ps, 27 ps uncertainty | +15.4 ps | +14.8 ps |
| hold at FF, both modes | 8 ps uncertainty | +11.1 ps | +10.0 ps |
| hold at SS | 8 ps uncertainty | +19.3 ps | +19.4 ps |
| ring clock / scan shift | 5 ns / 10 ns | met; shift setup +3.6 ns | met; shift setup +3.6 ns |
| throughput | 1 sample per cycle | 1.0 (bench `workload`) | 1.0 |
| loop latency | at most 12 cycles | 10 cycles (bench `latency`) | 10 cycles |
| ADC input delay, west | 356 ps | +276 ps setup at SS | met |
| east input and output delay | 578 ps | `cr_` +50 ps, `bb_` +120 ps setup at SS; port skew 41 ps (44 allowed) | met; port skew 41 ps |
| ring input and output delay | 2.5 ns | met, over 2 ns of slack | met |
| outline | about 1.6:1, 52% starting utilization, fixed at RTL freeze | die 164.646 x 104.490 um, core 1.60:1, 52.02% | unchanged |
| layers | signals M1 to M7, M8 and M9 power only | top signal layer M7, 0 router violations | same |
| SLVT share of cells | at most 28% | 0.1% of 58,159 cells | 0.1% of 58,608 cells |
| static IR drop | at most 3% per rail | 1.57% VDD, 1.71% VSS at 101.3 mW (estimate) | 1.57%, 1.71% at 101.4 mW (estimate) |
| scan | 12 balanced chains | 688 and 689 flops; shift simulation passes | 690 and 691 flops; passes |
| ECO reserve, bin_quant stage slack | at least 300 ps | 437.3 ps | 338.7 ps |
| ECO: frozen cells left in place | at least 97% | | 99.78% (126 of 58,159 removed, 0 moved) |
| ECO: outline, pins, macros | unchanged | | unchanged (`[frozen]`), 914 nets rerouted |
| cells | about 50,000 placed (corrected to about 58,000, see below) | 58,159 placed, 3,223 of them hold buffers | 58,608 |
| DRC and LVS | no class of error beyond a stock block's | pass | pass |

The power and IR figures are estimates: the SRAM views are typical only, and sign-off adds the specification's 1.2 and
2.5 mW per macro to each view's own power (69.7 mW in the 14 macros). Timing through the SRAMs rests on the same
typical-only views.

### Placed size

The statement of work estimates about 50,000 placed cells. At `FFT_WIDTH` 9, the lowest accepted width, the function
alone synthesizes to 53,930 cells, so the planned size is corrected to about 58,000 placed cells. Nothing is padded and
no function is cut. The frozen database by class (`scripts/cell_classes.tcl` on run `release-1.0`, the same as `route-chains`):

| logic | flops | clock gates | lockup latches | tie cells | port buffers | repair buffers | clock buffers | hold buffers | placed | taps |
|---|---|---|---|---|---|---|---|---|---|---|
| 43,042 | 8,263 | 69 | 1 | 731 | 115 | 1,561 | 1,154 | 3,223 | 58,159 | 2,643 |

## What is closed and what is open

Closed: the specification, reference model and RTL (frozen); the self-checking testbench (11 runs) on the RTL, the
synthesized netlist and the routed netlist, with coverage and the mutant bars; equivalence, crossings, timing in both
modes at SS, TT and FF, clocks, electrical rules, routing, power, static IR drop, DRC and LVS at both levels; the fixed
outline (`make check` rejects a changed one); the edge at which a flagged FFT word sets its status bit (pinned by the bench run `fullscale`); the ECO patch, which carries the rounding into the specification's copy; the rounding ECO with 99.8% of the frozen cells in place and the frozen
wiring kept except on 914 nets; the hand-off views of both databases, written and checked.

The hold buffers were halved at their causes (`runs/hold_closure.rst`): scan chains follow the clock gates and the tree's
leaves, and the ring clock is delayed to the main clock's insertion, so 6,652 hold buffers became 3,223, and hold at FF
rose from +6.1 to +11.1 ps.

Open or weak:
- Hold at FF after the ECO is +10.0 ps, the margin aimed at with nothing to spare. Its worst path is the scan input of an
  added flop that joined a chain 34 um away, below another clock gate.
- The clock slew at TT is 59.1 ps against the 60 ps limit, on the leaf that clocks both ports of an input-buffer regfile.
- The mean clock insertion is 318 ps at SS. SLVT clock buffers shortened it to 277 ps in a tree-only trial (`cts-slvt`),
  which was not carried to routing.
- The scan chains start and end wherever their clock gates' groups do, so the scan ports have long wires, and the first
  flop of chain 9 sets the port skew (41.1 of 44.5 ps).
- The bands of the floorplan are not enforced by placement regions.
- Power and IR drop are estimates (typical-only SRAM views with the stated macro powers added).
- This is a flat block, so there is no flat timing across a hierarchy to check. `signoff/pending` is empty.

## RTL freeze

The RTL is frozen (`runs/rtl_freeze.rst`). The outline is fixed with it: die 164.646 x 104.490 um, core 160.326 x
100.170 um from (2.160, 2.160), 52.02% starting utilization. The floorplan stage takes these figures as input and
`make check` fails a database whose die or core differs. Later changes to the function go through `eco/` and `make eco`
only.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS is signed off. It also uses
Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, used in place.

## Use

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid, global placement, scan stitching and placement repair into `build/ddc/` |
| `make gds` | the clock tree, global and detailed routing, fill and the GDS (`build/ddc/final.gds`) |
| `make signoff` | from a clean checkout: everything to GDS, the whole `signoff run` of `ddc`, the project's own floorplan, target, scan shift and four-state checks and the views; then the ECO and the same for `ddc_eco` |
| `make views` | the hand-off views of the routed database into `build/ddc/views/`, with their check |
| `make targets` | SLVT share and bin_quant stage slack of the routed database |
| `make eco` | the late rounding change: patches a copy of the tree, synthesizes it and edits the routed database into `build/eco/` |
| `make eco-xcheck` | the four-state check on the ECO's patched RTL |
| `make picture`, `make picture-routed` | the layout pictures in `runs/` from the placed and the routed database (`PICTURE_ODB`) |
| `make scan-sim` | shifts a pattern through all 12 scan chains of a database (`SCAN_ODB`) |
| `make ci` | the landing checks (this is the test command): bank-conflict check, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement, `signoff run --early` on the placed database, the floorplan and target checks and their failing inputs; about 9 minutes |
| `make check` | holds the placed database to the floorplan and scan targets |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases/` from `tests/scenarios.py` |
| `python3 model/quality.py` | signal-quality figures of the arithmetic |
| `tests/unit/run_<unit>.sh` | unit testbenches, after `python3 model/dump_units.py` |

A stage reruns when the content of its inputs changes. The recorded runs used the pinned thread counts: `THREADS=4` (the
default) to placement and for the ECO, and 6 from the clock tree to the GDS, fixed in the Makefile. At those counts a
rebuild gives the same database. Make `build/` a link to a scratch folder if you want the results outside the checkout.
`make signoff` took 97 minutes in run `release-1.0`.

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
