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

*Routed frozen design of release 1.1 (run `route-fix`, `make picture-routed`): signal routing with M2 and M3 as a
blue-green wash, M4 orange, M5 vermilion, M6 purple and M7 blue, and the 14 macros outlined (input buffer at the west
edge, the bin buffer's two columns, the output buffer column). The power grid is not drawn. The placed picture is
`runs/layout_placed.png`.*

## Release 1.1

Release 1.1 is commit fc73459. It cuts the power of the standard cells by 13% against release 1.0 at the same
function and outline, and holds the setup and hold margins of 10 ps at both levels. One `make signoff` from a clean
clone of that commit, placed beside the locked limits so that the lock is judged in the same run (run `release-1.1b`,
`runs/release_1_1.rst`), rebuilt the frozen database to GDS, applied the rounding ECO to it, and ran the whole sign-off
of both levels, the project's own checks on both databases and the views of both. It gives **SIGNOFF PASS** at `ddc`
(the frozen database) and at `ddc_eco` (the ECO), and `signoff run --release` passes at both. `signoff/pending` is
empty, and `runs/signoff.csv` holds sign-off's figures of both levels from the stage-by-stage runs `route-fix` and
`eco-fix`, which the release run repeated byte for byte. Release 1.0 (commit 44b4fb5, run `release-1.0`) stays buildable
from its commit, and its figures stand beside the new ones below. The figures here come from commit fc73459, and the
commits after it change only documents and run records.

A first build of release 1.1 (commit 220b6fd, run `release-1.1`) met the power goal but missed both margins (setup
+3.4 ps and hold +8.2 ps at FF frozen, +3.0 and +1.6 ps after the ECO). Hold is now repaired once more after routing, on
the extracted wires, and setup keeps its margin at global route (`runs/hold_on_extracted_wires.rst`).

| target | limit | 1.0 frozen | 1.0 ECO | 1.1 frozen (`ddc`) | 1.1 ECO (`ddc_eco`) |
|---|---|---|---|---|---|
| main clock, setup at SS with OCV | 889 ps, 27 ps uncertainty; goal at least +10 ps from release 1.1 | +15.4 ps | +14.8 ps | +35.2 ps | +35.1 ps |
| hold at FF, both modes | 8 ps uncertainty; goal at least +10 ps from release 1.1 | +11.1 ps | +10.0 ps | +14.1 ps | +14.1 ps |
| hold at SS | 8 ps uncertainty | +19.3 ps | +19.4 ps | +38.0 ps | +37.8 ps |
| standard-cell power on the workload at SS (goal from release 1.1) | at most 28.4 mW | 31.6 mW | 31.7 mW | 27.4 mW | 27.6 mW |
| ring clock / scan shift | 5 ns / 10 ns | met; shift setup +3.6 ns | met | met; shift setup +3.59 ns | met |
| throughput | 1 sample per cycle | 1.0 | 1.0 | 1.0 (bench `workload`) | 1.0 |
| loop latency | at most 12 cycles | 10 cycles | 10 cycles | 10 cycles (bench `latency`) | 10 cycles |
| ADC input delay, west | 356 ps | +276 ps setup at SS | met | +284 ps setup at SS | met |
| east input and output delay | 578 ps | `cr_` +50, `bb_` +120 ps; port skew 41 ps (44 allowed) | met; 41 ps | `cr_` +69, `bb_` +112 ps setup at SS; port skew 35.8 ps | met; 35.5 ps |
| ring input and output delay | 2.5 ns | met, over 2 ns of slack | met | met, over 1.8 ns of slack | met |
| clock-pin slew at TT | 60 ps | 59.1 ps | 59.1 ps | 41.4 ps | 44.4 ps |
| outline | about 1.6:1, 52% starting utilization, fixed at RTL freeze | die 164.646 x 104.490 um, 52.02% | unchanged | same die; 52.82% after the delay-line change | unchanged |
| layers | signals M1 to M7, M8 and M9 power only | M7 top, 0 router violations | same | M7 top, 0 router violations | same |
| SLVT share of cells | at most 28% | 0.1% | 0.1% | 0.3% | 0.3% |
| ECO reserve, bin_quant stage slack | at least 300 ps | 437.3 ps | 338.7 ps | 392.5 ps | 359.5 ps |
| static IR drop | at most 3% per rail | 1.71% (estimate) | 1.71% | 2.01% VDD, 1.90% VSS (estimate) | 2.01% |
| scan | 12 balanced chains | 688 and 689 flops | 690 and 691 | 689 and 690 flops | 691 and 692 |
| ECO: frozen cells left in place | at least 97% | | 99.78% | | 99.79% (126 removed, 0 moved) |
| ECO: outline, pins, macros | unchanged | | unchanged, 914 nets rerouted | | unchanged (`[frozen]`), 754 nets rerouted |
| cells | about 50,000 placed (corrected to about 58,000) | 58,159 | 58,608 | 58,805, 4,284 of them hold buffers | 59,269 |
| DRC and LVS | no class of error beyond a stock block's | pass | pass | pass | pass |

The power and IR figures are estimates: the SRAM views are typical only, and sign-off adds the specification's 1.2 and
2.5 mW per macro to each view's own power (69.7 mW in the 14 macros). Timing through the SRAMs rests on the same
typical-only views.

### Power

The standard cells spend 27.4 mW on the sustained workload at SS, against 31.6 mW in release 1.0
(`runs/power_recovery.rst`, `runs/hold_on_extracted_wires.rst`). Three changes made the difference:

- The 16-word delay lines of the FFT and IFFT commutators are circular buffers with an output register, so a word is
  clocked once in 15 shifts instead of in every shift. Shorter lines stay shift registers, because their read
  multiplexers would have pushed the starting utilization of the fixed outline past 53%.
- The clock tree takes leaves of up to 30 registers within 25 um and sizes or splits each leaf by its slew, so it needs
  923 clock buffers (1,154 in release 1.0). Each macro has a leaf buffer of its own.
- Logic other than buffers and inverters with more than 150 ps of setup slack at the clock tree moves from LVT to RVT.

| figure (mW, SS, workload) | release 1.0 | release 1.1 |
|---|---|---|
| total | 101.3 | 97.2 |
| macros (views plus the stated powers) | 69.7 | 69.7 |
| standard cells | 31.6 | 27.4 |
| clock network | 6.8 | 4.8 |
| sequential | 11.8 | 9.6 |
| combinational | 12.9 | 13.1 |

The macro clocks are not gated: a gate there would add its delay and slew to every macro input's hold, and would remove
on paper only the views' idle-edge energy, which a real macro does not spend.

### Placed size

The statement of work estimates about 50,000 placed cells. At `FFT_WIDTH` 9, the lowest accepted width, the function
alone synthesizes to about 54,000 cells, so the planned size is corrected to about 58,000 placed cells. Nothing is padded
and no function is cut. The frozen database by class (`scripts/cell_classes.tcl`):

| run | logic | flops | clock gates | lockup latches | tie cells | port buffers | repair buffers | clock buffers | hold buffers | placed | taps |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `release-1.0` | 43,042 | 8,263 | 69 | 1 | 731 | 115 | 1,561 | 1,154 | 3,223 | 58,159 | 2,643 |
| `route-power` (first build of 1.1) | 42,761 | 8,271 | 99 | 1 | 731 | 115 | 1,616 | 923 | 3,801 | 58,318 | 2,643 |
| `route-fix` (release 1.1) | 42,761 | 8,271 | 99 | 1 | 731 | 115 | 1,620 | 923 | 4,284 | 58,805 | 2,643 |

## What is closed and what is open

Closed: the specification, reference model and RTL (frozen, with the delay-line change of release 1.1 made for power
and recorded with its figures); the self-checking testbench (11 runs) on the RTL, the synthesized netlist and the routed
netlist, with coverage and the mutant bars, and an answer for each of the three surviving mutants
(`doc/verification.rst`); equivalence, crossings, timing in both modes at SS, TT and FF with the 10 ps setup and hold
margins, clocks, electrical rules, routing, power, static IR drop, DRC and LVS at both levels; the standard-cell power
goal; the fixed outline (`make check` rejects a changed one) and the macro clocks (`make check` rejects a gated one);
the rounding ECO, with two new flops in every scan chain; the hand-off views of both databases, written and checked.

Open or weak:
- The hold buffers rose from 3,223 in release 1.0 to 4,284 (`scripts/hold_buffers.tcl`): 1,839 at macro inputs, 1,325
  at scan inputs, and 364 of all of them placed by the repair on extracted wires. The power work aimed at fewer.
- The repair on extracted wires times shift mode through the functional constraints with the clock-crossing hold
  exceptions lifted, not through `scan_shift.sdc`; sign-off's shift-mode hold equals the functional one in these runs.
- The answer for mutant survivor 100 rests on reading the RTL and a differential run; a `pdr` proof of it stopped
  undecided after 40 minutes.
- Combinational power (13.1 mW) was not split by unit, because the synthesized logic carries no unit names, so no
  operand or select of it was held beyond the valid gating that the registers already had.
- The restart after DRT-1231 (ECO and repair stages) has still run only in a harness; no routed run has met that error.
- The mean clock insertion is 306 ps at SS, not shortened.
- The bands of the floorplan are not enforced by placement regions.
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
| `make` | synthesis, floorplan, power grid, global placement, scan stitching and placement repair into `build/ddc/` |
| `make gds` | the clock tree, global and detailed routing, hold repair on the extracted wires, fill and the GDS (`build/ddc/final.gds`) |
| `make signoff` | from a clean checkout: everything to GDS, the whole `signoff run` of `ddc`, the project's own floorplan, target, scan shift and four-state checks and the views; then the ECO and the same for `ddc_eco` |
| `make views` | the hand-off views of the routed database into `build/ddc/views/`, with their check |
| `make targets` | SLVT share and bin_quant stage slack of the routed database |
| `make eco` | the late rounding change: patches a copy of the tree, synthesizes it, edits the routed database and repairs hold on its extracted wires, into `build/eco/` |
| `make eco-xcheck` | the four-state check on the ECO's patched RTL |
| `make picture`, `make picture-routed` | the layout pictures in `runs/` from the placed and the routed database (`PICTURE_ODB`) |
| `make scan-sim` | shifts a pattern through all 12 scan chains of a database (`SCAN_ODB`) |
| `make power` | the flow's own power estimate of a database (`POWER_ODB`, default the clock-tree database) on the sustained workload: a gate-level run of the workload case, its SAIF and `report_power` at SS |
| `make ci` | the landing checks (this is the test command): bank-conflict check, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement, `signoff run --early` on the placed database, the floorplan and target checks and their failing inputs; about 10 minutes |
| `make check` | holds the placed database to the floorplan and scan targets |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases/` from `tests/scenarios.py` |
| `python3 model/quality.py` | signal-quality figures of the arithmetic |
| `tests/unit/run_<unit>.sh` | unit testbenches, after `python3 model/dump_units.py` |

A stage reruns when the content of its inputs changes. The recorded runs used the pinned thread counts: `THREADS=4` (the
default) to placement and for the ECO, and 6 from the clock tree to the GDS, fixed in the Makefile. At those counts a
rebuild gives the same database. Make `build/` a link to a scratch folder if you want the results outside the checkout.
`make signoff` took 123 minutes in run `release-1.1b`.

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
