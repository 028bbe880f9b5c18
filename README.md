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

![Placed layout](runs/layout_placed.png)

*Placed design (run `place-w9`): input buffer at the west edge, FFT, bin buffer with its two macro columns, split and
IFFT with the output buffer column, NCO and loop at the east pins.*

## Status

The full-size design is routed and streamed to GDS, and a whole `signoff run signoff/ddc.toml` on it (run `route-grid`)
gives **SIGNOFF PASS** in both modes at SS, TT and FF. The late rounding change, applied by `make eco` to that frozen
database, gives **SIGNOFF PASS** at its own level `ddc_eco` (run `eco-grid`). The project's own checks that
`make signoff` runs pass on both databases (they were run stage by stage in one build, not yet as a single
`make signoff` from a clean checkout). The figures below come from commit 0197faf (run `route-grid`) and, for the
ECO, from commit 6fafc3c (run `eco-grid`); the sign-off figures of both levels are recorded in `runs/signoff.csv`.

| target | limit | measured | run |
|---|---|---|---|
| main clock, setup at SS with OCV | 889 ps, 27 ps uncertainty | +13.2 ps worst slack, extracted | sign-off on `route-grid` |
| hold at SS and FF | 8 ps uncertainty | +13.5 ps at SS, +6.1 ps at FF | sign-off on `route-grid` |
| ring clock / scan shift | 5 ns / 10 ns | met in both modes; shift setup +3.6 ns, hold +6.1 ps at FF | sign-off on `route-grid` |
| throughput | 1 sample per cycle | 1.0000 | bench `workload` |
| loop latency | at most 12 cycles | 10 cycles | bench `latency` |
| ADC input delay, west | 356 ps | met | sign-off on `route-grid` |
| east input and output delay | 578 ps | met; bb_ output setup +122 ps at SS, port skew 35 ps | sign-off on `route-grid` |
| ring input and output delay | 2.5 ns | met | sign-off on `route-grid` |
| outline | about 1.6:1, 52% starting utilization | core 160.3 x 100.2 um (1.60:1), 52.0% at the floorplan | `route-grid` |
| layers | signals M1 to M7, M8 and M9 power only | routing check passes with top layer M7, 0 router violations | sign-off on `route-grid` |
| SLVT share of cells | at most 28% | 0.1% of 61,553 cells | `make targets` on `route-grid` |
| static IR drop | at most 3% per rail | 1.57% VDD, 1.72% VSS at 101.7 mW | sign-off on `route-grid` |
| scan | 12 balanced chains | 12 chains of 688 and 689 flops; shift simulation passes | `make check`, `make scan-sim` on `route-grid` |
| ECO reserve (bin_quant stage slack) | at least 300 ps | 485 ps at SS | `make targets` on `route-grid` |
| cells | about 50,000 placed | 61,553 placed after the tree and hold repair (52,779 at placement) | `route-grid` |
| DRC and LVS | no class of error beyond a stock block's | both pass | sign-off on `route-grid` |

What is closed: the specification, reference model and RTL; the self-checking testbench (11 runs) passes on the RTL, on
the synthesized netlist and on the routed netlist, with coverage (99.8% of lines, 96.5% of branches) and the mutant bars
met; equivalence, crossings, timing in both modes at SS, TT and FF, clocks, electrical rules, routing, power, static IR
drop, DRC and LVS. `make views` writes the hand-off views (LEF, Liberty by corner, SPEF, netlists, SDC by mode, pin
order and GDS) and checks them.

The ECO (`runs/eco.rst`) added 558 cells and removed 126, moved none, and left 321.7 ps of slack in the bin_quant
stage; setup is +10.6 ps at SS and hold +4.7 ps at FF after it, IR drop 1.57% and 1.72%.

What is open or weak: the power and IR figures rest on the fakeram views, which sign-off counts with the
specification's 1.2 and 2.5 mW per macro added to their own power (69.7 mW in the 14 macros), so they are estimates.
Hold at FF has 6.1 ps of margin in the frozen design and 4.7 ps after the ECO, less than flat timing of a chip can take
from a block. The ECO routes every signal net again on its guides, so the frozen wires are not kept. The specification
still describes truncation in the bin quantizer. This is a flat block, so there is no flat timing across a hierarchy to
check. `signoff/pending` is empty.

## RTL freeze

The RTL is frozen (`runs/rtl_freeze.rst`). The outline is fixed with it: die 164.646 x 104.490 um, core 160.326 x
100.170 um from (2.160, 2.160), 52.02% starting utilization. Later changes to the function go through `eco/` and
`make eco` only.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS is signed off. It also uses
Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, used in place.

## Use

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid, global placement, scan stitching and placement repair into `build/ddc/` |
| `make gds` | the clock tree, global and detailed routing, fill and the GDS (`build/ddc/final.gds`) |
| `make signoff` | everything to GDS, the whole `signoff run`, the project's own floorplan, target, scan shift and four-state checks, and the views |
| `make views` | the hand-off views of the routed database into `build/ddc/views/`, with their check |
| `make targets` | SLVT share and bin_quant stage slack of the routed database |
| `make eco` | the late rounding change: patches a copy of the tree, synthesizes it and edits the routed database into `build/eco/` |
| `make scan-sim` | shifts a pattern through all 12 scan chains of a database (`SCAN_ODB`) |
| `make ci` | the landing checks (this is the test command): bank-conflict check, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement, `signoff run --early` on the placed database, the floorplan and target checks and their failing inputs |
| `make check` | holds the placed database to the floorplan and scan targets |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases/` from `tests/scenarios.py` |
| `python3 model/quality.py` | signal-quality figures of the arithmetic |
| `tests/unit/run_<unit>.sh` | unit testbenches, after `python3 model/dump_units.py` |

A stage reruns when the content of its inputs changes. `make THREADS=4` is the pinned thread count that the recorded
runs used. Make `build/` a link to a scratch folder if you want the results outside the checkout.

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
| `runs/` | run records, report excerpts and the layout picture |
