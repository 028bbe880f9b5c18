Claytonia-DDC verification
==========================

``claytonia_ddc`` is verified at its pins by one self-checking testbench, ``ddc_tb``, that plays cases produced by the
reference model. The stimulus of every run is written in ``tests/scenarios.py``. The model turns each scenario into a case
folder with the expected output of every cycle, and the testbench drives the stimulus into the design and compares every
output line with the case. The testbench knows nothing of the arithmetic or the timing constants, so the same bench serves
the RTL, the synthesized netlist and the final netlist.

Testbench
---------

Each run plays one case folder, chosen with ``+case=<name>``, from a case set. A case set holds the cases of every run
for one ``clk`` period, and ``period_ps.txt`` at its root gives that period in picoseconds after the generator's header
line.

.. list-table:: Case sets
   :header-rows: 1

   * - ``clk`` period
     - case set
     - function
   * - 889 ps
     - ``tests/cases/``
     - the design in this tree, twelve runs
   * - 800 ps
     - ``tests/cases/period_800ps/``
     - the design with the rounding change and the no-estimate word, as signed off at ``ddc_metal``, thirteen runs

``+period_ns`` sets the ``clk`` period, rounded to whole picoseconds, and with it the case set: ``tests/cases/`` at
889 ps and ``tests/cases/period_<P>ps/`` at any other period of P ps. ``+cases=<folder>`` names another set. The bench
stops with ``BENCH FAIL`` when the period in ``period_ps.txt`` differs from the one given, and without ``+period_ns`` it
runs at the period of the set. ``ring_clk`` runs at 5 ns with every set. Both clocks run from the first line to the last.

The inputs of a clk line change 600 ps before its edge and the outputs are read 400 ps after it, so the bench stops on a
period of 600 ps or less. At 800 ps the inputs change 200 ps after the previous edge, and the outputs are read at the
falling edge of ``clk``. No flop of the design uses that edge, so the outputs are stable there. The ring lines are driven
2.5 ns before and read 2 ns after their edges. Resets are ordinary input columns of the stimulus, so a scenario can drop
either reset at any line.

Every line whose care bit is set is compared in full: ``bb_valid``, ``bb_marker``, ``bb_i`` and ``bb_q`` on the clk side,
whether a sample is valid or not, and ``ring_dout`` on the ring side. An unknown output counts as a mismatch. The first 40
mismatches of each side are printed with the line, the expected and the actual values, and the rest are counted. The run
ends with ``BENCH PASS`` only when nothing differs and both sides had lines to check. A missing or short case file, a
``period_ps.txt`` without exactly one period, a ``+period_ns`` that differs from it or an overrun of the watchdog ends it
with ``BENCH FAIL``.

The bench measures its figures on the design's outputs:

.. list-table::
   :header-rows: 1

   * - figure
     - runs
     - measurement
   * - ``cycles``
     - every run
     - clk lines played
   * - ``out_samples_per_cycle``
     - throughput run
     - valid samples per cycle from the first output marker to the last
   * - ``steady_start_ns``, ``steady_end_ns``
     - throughput run
     - times of the first and last marker, the window for the power activity
   * - ``loop_latency_cycles``
     - latency run
     - for each measured error word, the first line at or after its own where the output differs from the model's output
       without that word, minus the word's line; the largest over the run

Running
-------

You generate the cases from the scenarios with the model, then build the bench with Verilator and run it from the
repository root:

.. code-block:: sh

   python3 model/gen_cases.py
   verilator --binary --timing -Wno-fatal --top-module ddc_tb rtl/*.sv sim/*.v tb/ddc_tb.sv
   obj_dir/Vddc_tb +case=workload +period_ns=0.889

``python3 tests/scenarios.py`` lists the scenarios with their sizes. The cases must be generated again after any change to
the scenarios or to the model's timing constants. ``tests/bench/run_cases_regenerate.sh`` generates the 889 ps set into a
scratch folder and compares it byte for byte with ``tests/cases/``, leaving out the sets of other periods. Sign-off adds
``+period_ns`` with the period of the first clock in ``design.json``, so a level at 800 ps plays the 800 ps set.

The cases hold the arithmetic of one word width. ``gen_cases.py`` generates them for ``FFT_WIDTH`` 9, the default of
``claytonia_ddc``, and its ``--width`` option selects another width for both the model and the checks of the scenarios.
A bench built with another ``FFT_WIDTH`` must play cases generated with the same ``--width``.

Other periods
~~~~~~~~~~~~~

``gen_cases.py --period-ns 0.8`` writes the set for 800 ps into ``tests/cases/period_800ps/``. Every time that the
specification gives in nanoseconds is converted to cycles of the period given. A reset at its minimum length lasts the
next whole number of cycles at or above 20 ns, and ring loads and resets keep clear of the ring edges that meet a clk
edge. At 800 ps no ring edge meets one, and the closest pairs are 100 ps apart. A case lasts as long in time as at
889 ps, so it holds about 11% more clk lines at 800 ps and its ring sequences still fit. The random lines of the 889 ps
length come from the same stream as at 889 ps and any further lines from a second one, so the random choices that a
scenario makes afterwards (the gaps between groups of error words, for example) are the same at both periods unless
they depend on the length of the case. When ``gen_cases.py`` removes the stale cases of a set, it takes only folders
that hold ``info.hex``, so the sets of other periods stay.

The committed 800 ps set holds the function of ``ddc_metal``, which the RTL of this tree lacks, so you generate it in a
copy of the tree with both ECO patches applied in order:

.. code-block:: sh

   root=$PWD
   copy=$(mktemp -d)
   git ls-files -z --cached --others --exclude-standard | tar --null -T - -c | tar -x -C "$copy"
   cd "$copy"
   patch -p1 < "$root/eco/bin_quant_rounding.patch"
   patch -p1 < "$root/eco/no_estimate_word.patch"
   python3 model/gen_cases.py --period-ns 0.8 --output "$root/tests/cases/period_800ps"

The bench of such a copy, built on the copy's RTL, passes all thirteen runs of the set with ``+period_ns=0.8``, with a loop
latency of 10 cycles and one output sample per cycle, as at 889 ps.

Runs
----

All runs start with both resets, ``rst_n`` for 30 clk cycles and ``ring_rst_n`` for 5 ring cycles. Unless a run says
otherwise, it keeps the reset defaults of the clk domain, error words arrive once per block, ``cr_err`` carries random
values in the cycles without ``cr_err_valid``, and ``ring_din`` carries random bytes when the ring does not shift.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - plusargs
     - stimulus
     - rules covered
   * - ``+case=workload``
     - 16-QAM with root-raised-cosine shaping, its carrier drifting from 0.31 to 0.56 bin above bin 64, 7000 cycles;
       error words from a tracker once per block, integral shift 4 and ``load_init`` at 0.30 bin
     - sustained throughput of one sample per cycle, output block schedule and markers, power activity
       (specification, Block schedule)
   * - ``+case=latency``
     - tone 0.2 bin above the carrier; error words of 0x4000 and -0x4000 at six frame positions, each measured, and a zero
       word after each
     - loop latency of 10 cycles from E0 to E10 (specification, Tracking loop), proportional term held between words
   * - ``+case=ramp``
     - integrator ramped by 0.2 bin a block up to 3.2 bins, down to -3.2 and back, so that the offset steps at every block
       number mod 4 both ways; then by 0.15 bin with words 49 cycles apart that drift through every frame position; then
       48 words of +0.8 and -0.8 bin, 49 cycles apart, each of which steps the offset; a tone that follows the integrator
     - offset hysteresis, quarter-turn register and ping-pong parity, the NCO phase step at a centre change, the
       six-edge limit for an error word near a block's read start (interface, Where requests meet)
   * - ``+case=clamp``
     - steps of 1.5 bins past both offset clamps at IF bin 64 and back; IF bin 90 applied with the integrator at +30 bins,
       IF bin 40 applied at -11 bins; status readback after each
     - ``clampI``, the offset clamp and ``offset_clamped``, clamping with the new IF bin in the apply edge
       (specification, Tracking loop)
   * - ``+case=fullscale``
     - 16-QAM clipped at the ADC, including -128, an overdriven two-tone stretch and two-level full-scale noise; NCO
       stepping an odd multiple of
       2\ :sup:`12` a sample so that every table address is used, forward and backward; loop disabled under random
       full-range error words; then, after a reset of the clk domain alone, six isolated blocks of a period-8
       pattern that saturate either the first IFFT butterfly or the split and nothing else, and two blocks whose
       only event is a flagged bin word, each read back by two loads placed at the edges of the event
     - ADC clip to -127, saturation in the split, IFFT and rotator, ``fft_saturated`` and ``out_saturated``, quadrant
       folding, ``loop_enable`` at 0, the first IFFT butterfly as the only source of ``out_saturated``, the edges at
       which a flagged bin word, the split and the IFFT events reach the status (specification, Number formats, NCO
       rotator, Status bits)
   * - ``+case=ring``
     - 24 chained bytes through the ring; 13 configurations in mid-traffic, each read back by the next, with a load on the
       last shift edge, a second load before the status returns, shifting through the status return, ``run``,
       ``nco_enable`` and ``loop_enable`` off and on, ``load_init`` with negative and positive initial frequencies, unused
       bits of R0; an error word reaching E2 at every frame boundary
     - ring shift and ``ring_dout``, load and status transfer, ``load_lost``, the settings apply at a frame boundary,
       every request meeting in the interface table except resets
   * - ``+case=reset_clk``
     - 56 configurations, each followed by ``rst_n`` for its minimum length to 10 cycles more (23 to 33 cycles at 889 ps,
       25 to 35 at 800 ps) starting 5 cycles before to 22 cycles after the load edge, every offset once after an odd and
       once after an even number of loads; error words in the last reset cycles and at cycle 0; two long stretches in
       which the output returns on the defaults and then on a new load
     - ``rst_n`` alone at every point of a transfer, abandoned transfers, reset defaults until the next load, the word at
       cycle 0 (interface, Where requests meet)
   * - ``+case=reset_ring``
     - 32 iterations of one or two configurations followed by ``ring_rst_n`` for 4 to 6 ring cycles, starting one ring
       cycle before to six after the last load, twice over; a load or a shift in the first ring cycle after the reset
     - ``ring_rst_n`` alone at every point of a transfer, captured transfers that still apply, no lost or repeated
       acknowledge, loads refused after a ring reset
   * - ``+case=reset_both``
     - seven resets of both domains at the minimum lengths (20 ns, that is 23 clk cycles at 889 ps or 25 at 800 ps, and 4
       ring cycles) from one ring cycle before to five after a load; error words in the last reset cycle and at cycle 0,
       two loads and a shift in the first ring cycles after the reset, then the first normal load and 480 cycles of
       traffic
     - both resets together, the first load after both windows, accesses in the first cycle after a reset, block 0 from
       the word at cycle 0
   * - ``+case=integrator``
     - integral and proportional shifts of 15, an error word of +1 in each of 2200 cycles, then -1 in each of 1500,
       then large words and small random words back to back, with frequency readback
     - no loss of single-LSB words in the integrator, arithmetic shift of the proportional term, words in consecutive
       cycles, frequency readback
   * - ``+case=nco_range``
     - initial frequencies of +20 and -20 bins with proportional shift 0 under full-scale error words, +20 bins loaded
       with IF bin 100 (clamped to -3 bins) and IF bin 30, and ``init`` at 0x7FFF and 0x8000
     - NCO frequency range, ``load_init`` clamped with the new IF bin, the largest proportional term
   * - ``+case=load_pair``
     - 20 pairs of loads seven ring cycles apart, the first captured 1 to 9 clk edges after the edge at which settings
       apply, with ``load_init`` in the first, the second, both or neither, the second repeating or changing the initial
       frequency; the loop on from both and one error word after the first boundary; a third load reads the
       frequency back. The generator stops when the model's readback is not the frequency that the pair must leave
     - two captures before one frame boundary and a capture on the apply edge (interface, Where requests meet), at every
       frame position at 889 ps and at 800 ps

Two-load run in the patched copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off takes at most twelve bench runs for a level. The copies of ``ddc_metal`` and ``ddc_fast`` hold the eleven
locked runs and ``no_estimate``, so their design files leave ``load_pair`` out, and ``tests/bench/run_load_pair.sh``
plays it on the copy's RTL with the same bench: at 889 ps on the metal copy (``make signoff``, CI) and at 800 ps on the
grade's copy (``make fast-checks``, CI). With ``--negative`` it plays the case again with ``keep_init`` tied to 0 in the
copy's ``ring_settings``, which is the behaviour before the pending initial load was kept, and fails unless that run
fails. On patched copies exported from the working tree that run gave 9,124 of 9,398 clk lines wrong at 889 ps and
9,829 of 10,444 at 800 ps. Five hand-made faults of ``keep_init`` and of the initial-frequency hold (each term of the
condition left out, and the frequency written at every capture) each failed the run at both periods.

No-estimate word
~~~~~~~~~~~~~~~~

The copy that ``make metal`` builds adds one run, ``+case=no_estimate``, for the no-estimate word. Its 2,800 clk lines
carry 608 valid words, 438 of them 0x8000: runs of 2 to 6 in mixed groups and up to 76 across the applies, with
0x8001, 0x7FFF and 0x0000 directly beside them, and every code one bit away from 0x8000 (0x8001, 0x8002 and so on to
0xC000, and 0x0000) between two 0x8000 words. The integral shift is 5, so one full-scale word moves the integrator by a
quarter bin, and a wrong decision moves the output phase for good. The loop runs enabled, takes a ``load_init`` apply
inside a run of 0x8000, and is disabled and enabled again with each apply inside a run. 0x8000 arrives in the first
cycle after the first reset and after ``rst_n`` alone, and across the end of ``ring_rst_n`` alone as seen from both
clocks. A model run that flipped each decision in turn found every word taken with the loop enabled visible at the
outputs, except two sent while the clk reset was still active and one whose effect falls on the ``load_init`` apply
edge. With ``loop_enable`` at 0 a taken and a dropped word look the same at the outputs, so that part of the run only
holds the design to the model.

In the copy, ``+case=nco_range`` sends -32767 where it sent -32768, so that its extreme words are still taken.

Faults applied by hand to the qualifier on a scratch copy all fail ``no_estimate``: the compare against 0x8001 (and
``nco_range``), against 0x0000 (and ``integrator``, ``latency``, ``nco_range``), the qualifier left out (and
``nco_range``), ``==`` for ``!=`` (every run), and ``step_valid`` fed from the unqualified bit (``no_estimate`` only).
Of 61 single-bit faults on the qualifier and its three uses (a signal stuck or inverted, each bit of the constant, each
input bit of the compare stuck), ``no_estimate`` catches 59, 13 of them caught by no other run. The other two leave the
enable of ``proportional_step`` stuck at 1 or take it from the unqualified bit. Both are equivalent, because ``P`` loads
from that register only when ``step_valid`` is 1, the edge after a word was taken.

In the sign-off of ``ddc_metal`` (run ``metal-spares``) the default draw put one mutant into the tracking loop, at
``tracking_loop.sv:196`` (``offset_addr[0]`` stuck at 0), and ``no_estimate`` caught it. No mutant of that draw fell on
the qualifier or its three uses. Three extra draws with other seeds, run on a scratch copy, put two there (bit 6 of
the proportional term stuck at 1, and ``step_valid`` stuck at 1 where ``P`` loads), and ``no_estimate`` caught both.
The survivors at ``ddc_metal`` were mutants 97 and 105 below; the tool proved 100 equivalent in that run.

Four-state check
----------------

The bench compares two-state values against the model, so reset gaps are checked separately in Icarus.
``tests/xcheck/run_xcheck.sh`` simulates ``claytonia_ddc`` through both resets, a configuration load, a readback and about
900 cycles of traffic, and fails if ``bb_valid``, ``bb_marker``, ``ring_dout`` or ``scan_out`` is unknown after the resets.
It compiles the SystemVerilog directly when Icarus can read it, and otherwise converts the RTL to plain Verilog with Yosys
first (``--yosys`` forces the conversion). The file list comes from ``design.json``, or from ``rtl/*.sv`` before it
exists. The output ends with ``XCHECK PASS`` or ``XCHECK FAIL`` and the exit status follows it.

Status events
-------------

The model places every status event at the edge at which its sticky bit holds it. A flagged bin word and a
saturation in ``X`` are placed exactly where the specification puts them (Status bits). The IFFT events are counted
from the block's read start edge and have a window, and a capture at an edge inside it gives a don't-care status byte.

.. list-table::
   :header-rows: 1

   * - event
     - sticky bit holds it at
   * - IFFT saturation
     - read start + 11 (first butterfly, first output) to read start + 82, depending on the stage and position
   * - rotator saturation
     - the edge at which the sample leaves

The second half of ``+case=fullscale`` places captures at exactly +7 and +10 for a split saturation in read cycle 0,
at +9 and +10 for a first flagged word in read cycle 2, and at +11 and +83 for a first-butterfly saturation, so an
error of one edge in these figures fails the run. The period-8 patterns keep every window bin other than 32 and 64 at
exactly zero, and ``tests/scenarios.py`` checks with the model's arithmetic that in every block of that stretch only
the intended source fires, and that the first flagged word is read in cycle 2.

The flagged-word pattern is four full-scale sample pairs, 32 pairs apart with alternating signs. They meet as
(254, 254) at position 40 of the FFT's first pass, where the twiddle of -45 degrees saturates. The flag reaches every bin
of the form 4 m + 2, while no bin exceeds 8, so neither the split nor the IFFT saturates. The flag comes from the FFT
and not from the bin quantizer, so the pattern holds with rounding in the quantizer as well.

The patterns are set for ``FFT_WIDTH`` 9 and also meet the checks at 10. The first-butterfly pattern puts 123 into bin 64 and 148 into bin 32, so only
their sum passes the limit of 255, and the split pattern drives bin 32 to 263 before the split limits it. The blocks on
either side of a pattern block hold a quarter of the pattern, and their IFFT output must stay within range. With the
split pattern they reach 249, which leaves little room between the two conditions. If a change of width breaks either
condition, ``gen_cases.py`` stops and names the block and the saturation count of every stage, and the patterns must be tuned
again.

Scan shift
----------

``scripts/scan_shift_sim.sh`` (``make scan-sim``, ``SCAN_ODB`` for another database) shifts a pattern through every scan
chain of a layout database in Icarus. It writes the gate-level netlist from the database and builds the cell models from
the ASAP7 Liberty, with its own clock-gate models and empty macro stubs. Each chain is traced from ``scan_out`` back to
its ``scan_in``, which gives its length and whether it inverts. With ``scan_en`` at 1 and both clocks at 10 ns, a random
pattern of twice the longest chain plus 64 bits is shifted into all 12 chains. Each output must show its own input's
pattern after exactly the traced number of cycles, inverted when the chain holds an odd number of flops. Every flop starts
unknown, so a flop that the shift never sets shows as x at the output. The ring clock lags ``clk`` by 2.5 ns, which is the
case that the lockup latch covers; with both edges at once, a zero-delay simulation would also pass without the latch. On
the placed database of run ``place-w9`` all 12 chains pass (689 flops in chains 0 to 6, 688 in chains 7 to 11, one
lockup latch in chain 11). Swapping two flops within a chain keeps its length and inversion, so no shift test of this
kind can see it.

The shift simulation also checks its own stimulus against the shift protocol of the integration notes (Test), on which
the ``scan_shift`` constraints drop the hold check of ``scan_en``. The assertion ``scan_en_protocol`` in
``tests/scan/scan_shift_tb.v`` fails the run when ``scan_en`` is not 1 at a rising edge of either clock, or changes
within half a shift period (5 ns) of one. The bench raises ``scan_en`` 12.5 ns before the first edge and lowers it 15 ns
after the last, so an intact run exercises the rule only at the ends of the shift. On the frozen database of release 1.3
(run ``route-13f``) it held over 1,444 edges of each clock. The check covers the bench's stimulus, not a tester's
pattern.

Loop path of the speed grade
----------------------------

The speed grade's copy carries a third patch, ``eco/loop_path.patch``, which moves the tracking loop's selects from
the head of the integrator's cone to its end. It adds no register, so ``make fast-equiv``
(``tests/equiv/run_loop_path_equiv.sh``) proves the copy with three patches equal to the copy with two, register for
register. Both are read with ``read_slang``, flattened, and cut at every flop and macro, so that each flop's next state,
each flop's clock, each macro input and each output is a point of its own, and ``equiv_simple`` must prove all of them.
An unproven point ends the run with exit 1, and a run that cannot finish with exit 2. The proof takes about 18 minutes
on one thread, so CI leaves it out. It proved 9,645 of 9,645 points (8,478 flop next-state bits, 477 flop clocks, 648
macro input bits and 42 output bits) on the patch of release 1.4.

The bench, coverage and mutants pass on the three-patch copy with the figures of the two-patch copy: 12 of 12 runs,
99.8% of lines, 97.1% of branches, 30 of 30 and 18 of 20 mutants, with the same two survivors. The unit benches of the
tracking loop and the register ring do not build on the copy, because the patch adds the ports ``ifbin`` and
``ifbin_pending``. They were run on copies with the two connections added, which passed, and the committed benches
were left as they are.

Project checks and their failing inputs
---------------------------------------

Each check that the project writes was run once on an input that it must reject.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - bad input, and what it reported
   * - testbench
     - ``tb/ddc_tb.sv``
     - a corrupted expected line, a corrupted ring line, a short case file, a missing case, no ``+case``, a wrong period and
       a forced watchdog, on a stub design: each ended in BENCH FAIL
   * - flagged-word status edge
     - ``obj_dir/Vddc_tb +case=fullscale +period_ns=0.889``
     - a scratch copy of the RTL in which ``real_split`` passes the flagged-word term of ``fft_sat_event`` through one
       more register: ``MISMATCH ring line 1591: expected ring_dout 02, got 00`` (the capture at +10) and BENCH FAIL.
       With the term taken one cycle early: ``MISMATCH ring line 1513: expected ring_dout 00, got 02`` (the capture
       at +9). Both copies pass the cases from before the flagged-word blocks.
   * - bench period and case set
     - ``tests/bench/run_period_negative.sh``
     - a scratch copy whose bench skips the comparison with ``period_ps.txt``: the 800 ps run on ``tests/cases/`` ended
       in BENCH PASS, and the script reported ``fast_on_nominal did not fail`` and exit 1. A copy with 880 in
       ``tests/cases/period_ps.txt``: ``fast_on_nominal failed for another reason`` and ``nominal did not pass``, exit 1
   * - 800 ps cases against the generator
     - ``make fast-source``
     - a scratch clone with one changed line in ``tests/cases/period_800ps/ramp/exp_clk.hex``: the differing line,
       ``tests/cases/period_800ps differs from the patched model, run make fast-cases`` and ``fast_source: FAILED``
   * - 889 ps cases against the generator
     - ``tests/bench/run_cases_regenerate.sh``
     - a scratch copy with one changed byte in ``tests/cases/ramp/exp_clk.hex``: the differing line of that file and
       CASES REGENERATE FAIL, exit 1. The copy with 880 in ``tests/cases/period_ps.txt`` fails the same way
   * - four-state check
     - ``tests/xcheck/run_xcheck.sh``
     - a stub with an unreset flop driving ``bb_marker``: XCHECK FAIL on both the Icarus and the Yosys path
   * - bank conflicts
     - ``python3 model/check_banks.py``
     - ``--mapping m6m5`` (bank from bin bits 6 and 5): 1,984 conflicts and exit 1
   * - phase continuity
     - ``python3 model/quality.py``
     - ``--break-step`` (no NCO phase step): 39.4-degree jumps, and a failure
   * - floorplan and scan targets
     - ``scripts/check_floorplan.tcl``
     - a database with one bin-buffer macro moved 20 um west: the macro's band and keep-out fail; CI repeats this case
   * - fixed outline
     - ``scripts/check_floorplan.tcl``
     - ``tests/floorplan/run_negative.sh`` widens the die by one site and lowers the core by one row:
       ``FAIL  die (0.000, 0.000) to (164.700, 104.490)`` and ``FAIL  core ... to (162.486, 102.060)``; CI repeats this
       case
   * - macro clocks free of clock gates
     - ``scripts/check_floorplan.tcl``
     - ``tests/floorplan/run_negative.sh`` puts an ICGx1 between ``clk`` and one bin-buffer macro's clock pin:
       ``FAIL  u_bin_buffer.g_bank[0].u_ping.u_macro/clk clock traced to ICGx1_ASAP7_75t_R bad_macro_clock_gate``; CI
       repeats this case
   * - power estimate
     - ``scripts/power_estimate.sh``
     - a missing database and a text file given as the database: POWER FAIL and exit 1 in each case
   * - chain stitching
     - ``make check CHECK_CHAINS=1``
     - the globally placed database, before stitching: ``scan chains are stitched`` fails
   * - SLVT share and bin_quant stage slack
     - ``scripts/check_targets.tcl``
     - ``tests/targets/run_negative.sh`` makes two bad databases from a placed one, every cell swapped to SLVT (100%
       SLVT fails) and the bin_quant registers with their data drivers moved to the north-east corner (2.1 ps of
       stage slack fails); CI repeats both
   * - hand-off views
     - ``scripts/check_views.py``
     - an FF timing model written with SS and FF loaded in one session (its nominal voltage, voltage map and the order
       of clock-to-output by corner fail), the stock abstract with its M9 obstruction and two pin directions flipped,
       and an empty folder: each exits with status 1
   * - scan shift
     - ``scripts/scan_shift_sim.sh``
     - ``--break cut`` (one SI tied low), ``--break swap`` (SI of two chains exchanged) and ``--break lockup`` (latch
       bypassed): SCAN FAIL naming the damaged chain in each case
   * - shift protocol
     - ``tests/scan/run_protocol_negative.sh``
     - ``--scan-en-fault early`` (``scan_en`` dropped at the start of the last shift cycle) and ``--scan-en-fault late``
       (raised at the start of the second): ``FAIL  scan_en_protocol: scan_en is 0 at the clk shift edge`` and SCAN FAIL
       in each case, while the intact run passes. With the assertion silenced in a scratch copy, both faults failed only
       through the chain comparison
   * - loop-path equivalence
     - ``tests/equiv/run_loop_path_equiv.sh``
     - ``tests/equiv/run_loop_path_negative.sh`` takes the pending bin's clamp where the current bin's belongs in a
       copy of ``eco/loop_path.patch``: 35 of 9,645 points unproven, all of them ``u_tracking_loop.integrator`` next
       state bits, and exit 1
   * - port skew at the tree stage
     - ``flow/cts.tcl``
     - run ``fast-tree-a``, whose tree left ``u_adc_input.adc_word[16]`` 47.6 ps from the mean at SS: ``cts: port skew
       47.6 ps at SS over 40.0 ps`` and the stage failed
   * - stage record of the grade
     - ``scripts/grade_record.sh``
     - ``tests/record/run_negative.sh`` on a finished record: a missing database or parasitics file, constraints and
       limits of another period, an unreadable database and records with a section or figure removed: RECORD FAIL in
       each of its 17 cases
   * - unit benches
     - ``tests/unit/run_<unit>.sh``
     - a corrupted expected line or a missing vector folder (FFT, bin quantizer, loop, NCO), or deliberate faults in a
       scratch copy of the unit (buffers, split, IFFT, ring): FAIL in each case

Mutants
-------

Sign-off's mutants check plays every run on mutants of the RTL drawn with its default seed. In the runs on the sources
of release 1.1 the runs caught all 30 mutants drawn over all modules and 17 or 18 of the 20 drawn in control logic, and
the tool proved four or five more equivalent and replaced them. Three mutants can survive, and none can change an output
at the nominal clock periods, so no case can catch them. The tool's own proof of mutant 100 ends in time in some runs
and not in others: in run ``release-1.1b`` it proved 100 equivalent at ``ddc`` and left it a survivor at ``ddc_eco``.
The numbers move from run to run with the count of mutants that the tool proves equivalent (96 and 103 in a run on the
sources of release 1.0), so the place in the RTL identifies a survivor.
At ``ddc_fast``, on the sources with both patches and the 800 ps cases, the same two control survivors remained,
``fft_twiddle8.sv:239`` and ``ring_registers.sv:87`` (run ``functions-800``). The answers below do not depend on the
``clk`` period, and that of ``ring_registers.sv:87`` holds with more room at 800 ps, where the clk domain captures the
shadows sooner after the load.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - answer
   * - 97
     - ``rtl/fft_twiddle8.sv:239``, ``product_valid`` stuck at 1 as the enable of ``out_re`` in lanes 2 and 3 of the
       last twiddle stage (``u_fft.u_twiddle3``)
     - equivalent, because the stage's output is invalid and the commutator after it is idle whenever the register
       differs
   * - 100
     - ``rtl/split_lane.sv:167``, ``stage_valid[2]`` stuck at 1 as the enable of the rotated output ``y_re``, ``y_im`` of
       split lane 1
     - equivalent, because the first IFFT stage reads the lane's output only in cycles in which ``y_valid`` is 1
   * - 105
     - ``rtl/ring_registers.sv:87``, ``load_taken`` stuck at 1 as the enable of ``shadow_control``
     - equivalent at the nominal clocks, because the clk domain captures the shadows before the next ring edge

In the last twiddle stage the operands and ``product_time`` load with ``in_valid``, and ``product_valid`` is ``in_valid``
one edge later. A reload of ``out_re`` after a valid product therefore writes the same word again. The mutant differs
from the RTL only after a reset edge that meets a valid input word: the operands load, ``product_valid`` is cleared,
and the mutant's ``out_re`` takes a word that the RTL never writes. That word stays until the next valid product
overwrites it. Until then ``out_valid`` is 0, and the depth-1 commutator that follows, the only reader of ``out_re``,
is idle, because the same reset cleared its busy flag and only a valid word at time 0 starts it again.

With mutant 100, lane 1 reloads ``y_re`` and ``y_im`` from ``split_re``, ``split_im`` and ``block_quarter`` at every
edge instead of only at the edges where ``stage_valid[2]`` is 1. Both load at those edges, and ``y_valid`` is
``stage_valid[2]`` one edge later, so the two agree in every cycle with ``y_valid`` at 1. The only reader is the first
IFFT stage (``u_ifft.u_butterfly1``, no delay line), whose output registers load only while it is active, that is in the
cycle of ``in_first`` (``y_first`` with ``y_valid``) and the 31 cycles after it. The bin buffer's read sequence keeps
``rd_valid`` at 1 for 32 cycles from every ``rd_first``, and a new read start inside that run restarts it with a new
first, so ``y_valid``, four edges later, is 1 in every active cycle of that stage. The same reset clears both counters.
The differential bench below, run on a scratch copy with this mutation, confirms it. A proof was tried and is
undecided: ABC's ``pdr`` on a miter of the real split and the first IFFT stage, with and without the mutant, fed by a
copy of the bin buffer's read sequence and free data, reached frame 9 and was stopped by its 40-minute limit.

With mutant 105, ``shadow_control`` follows R0 at every ring edge instead of holding the value of the last taken load.
The clk domain reads the shadows only at its capture edge, the third clk edge after the ring edge of the load and so at
most 2.67 ns later (3.56 ns if a synchronizer resolves one edge late). R0 can change first at the next ring edge, 5 ns
after the load. A request that arrives while the clk side takes a new reference is dropped rather than delayed, so no
capture comes later. The mutant shows only when three clk periods exceed one ring period, that is with ``clk`` slower
than 1.67 ns, which neither the specification nor the bench allows. The ``+case=ring`` run already shifts in the ring
cycle after a load and loads again before the status returns.

The answers were checked on scratch copies of the RTL with the mutation applied:

- The copies for 97 and 105 pass all eleven runs.
- A differential bench ran each copy beside the RTL for 2,000,000 clk cycles with four seeds, with loads on 8% of the
  ring edges, shifts on 50%, and resets of either domain at random points. No output differed, while the mutated
  register differed from the RTL in 287,600 to 288,300 ring cycles (105), 63,200 to 66,700 clk cycles (97, none of
  them with the twiddle output valid or the commutator active) and 131,500 to 136,000 clk cycles (100, none of them
  with the first IFFT stage active). With ``clk`` at 1.68 ns the same bench sees mutant 105 on the ``bb_`` outputs and
  on ``ring_dout``, and at 1.60 ns it does not. The copies for 97 and 105 were made from the sources of release 1.0,
  whose twiddle stage and ring registers are those of release 1.1; the copy for 100 was made from release 1.1.
- ABC's ``pdr`` proves that the last twiddle stage and its commutator, with and without mutant 97 side by side, every
  input free and a start of zeros, give the same commutator outputs in every cycle (94 s). With the enable taken from
  ``in_valid`` instead, the same miter fails in frame 5.

Limits
------

``scan_out`` is not compared in the bench runs, because after scan insertion it carries the last flop of each chain. The
cases assume the timing constants of the model, so a change to ``SPLIT_START`` or ``L_OUT`` requires new cases. At 889 ps
a clk edge meets a ring edge every 889 ring cycles from ring edge 53, and ring loads and resets keep five ring cycles clear
of those edges, so no run depends on the order of two simultaneous edges. At 800 ps the two clocks never meet.
