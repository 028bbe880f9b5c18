Claytonia-DDC reference model
=============================

The reference model is the executable form of the specification. It computes the block's arithmetic bit for bit and
plays whole test cases cycle by cycle on the time base of the testbench, so that the testbench can compare every output
line of the design with it. It is written in Python 3 with NumPy and runs from the repository root.

.. list-table:: Scripts
   :header-rows: 1

   * - script
     - use
   * - ``model/ddc_arith.py``
     - the arithmetic of every datapath unit, integer-exact, parameter ``W``
   * - ``model/ddc_model.py``
     - the cycle-level model of the whole block; run alone, it plays a short demonstration case
   * - ``model/timing.py``
     - the timing constants that are measured on the RTL
   * - ``model/dump_units.py``
     - unit test vectors in ``build/model/units/`` (format in ``README.txt`` there)
   * - ``model/gen_cases.py``
     - the testbench cases in ``tests/cases/`` from the scenarios in ``tests/scenarios.py``
   * - ``model/check_banks.py``
     - the exhaustive bin-buffer bank conflict check
   * - ``model/quality.py``
     - the signal quality figures below

Arithmetic
----------

``ddc_arith.py`` follows the specification's graphs directly on arrays. Each function is named after its unit and works
on Python integers or int64 arrays, so the last axis may hold a block and leading axes several blocks.

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``adc_clip``, ``adc_scale``, ``block_pairs``
     - ADC samples with -128 replaced, scaled to ``W`` bits, paired
   * - ``fft128``
     - array positions (bin ``bitrev7(p)``) with the saturation flags
   * - ``bin_quant``, ``pack_bin_word``
     - the bin word of the bin buffer
   * - ``bin_bank``, ``bin_address``, ``read_bins``
     - bank and word of a bin, and the four bins fetched in a read cycle
   * - ``real_split``
     - ``Y[d]`` of a window centre ``c`` with the quarter-turn ``q``, and the events that set ``fft_saturated``
   * - ``ifft64``, ``to_output10``
     - array positions (sample ``bitrev6(p)``), saturation events, the 10-bit conversion
   * - ``SIN_TABLE``, ``rotate``
     - the quarter-wave table and one rotator result with its saturation

Cycle-level model
-----------------

``ddc_model.simulate(stimulus, width)`` takes the clk and ring line arrays of a case and returns the expected value of
every output line. The clk edges are at 1000 + P k ps, with P the clk period in ps (``clk_period``, 889 unless given),
and the ring edges at 2700 + 5000 j ps. Both domains are simulated register by register at their own edges, and a
crossing source that changes at an edge of one clock is first seen by the synchronizer of the other at its next edge
strictly after. An edge of one clock at exactly the time of an
edge of the other raises ``CoincidenceError`` if a crossing source (request, acknowledge or either reset state) changes
there, because the design's response is then undefined.

The datapath is computed per block at its read start (``48 b + SPLIT_START`` after cycle 0), with the window centre,
offset and quarter-turn taken there, and each output sample is then passed through the NCO and the rotator stage by stage
along the loop table. A clk-domain reset discards every block in flight, and the output is undefined (care 0) only before
the first reset has acted.

Interpretations
~~~~~~~~~~~~~~~

The model settles these points, and the RTL follows the same reading:

- ``P`` is cleared in every cycle in which ``loop_enable`` is 0, not only when the next error word arrives.
- The integrator is clamped with ``ifbin_next`` in every cycle, also without an error word.
- When the hysteresis holds ``o``, it is not clamped again, so after a change of IF bin ``o`` can lie one bin outside its new
  clamp range until ``I`` moves. The window centre is still clamped to 32 to 96, and ``o_b`` carries the clamped value.
- A ``ring_load`` at the edge at which the status returns is taken, because the transfer completes at that edge.
- Both receivers take the incoming toggle as their reference during the other side's reset, their own reset and the
  three cycles after the later of the two ends. The ring side refuses loads in the same window.
- A rotator saturation sets ``out_saturated`` also in blocks that ``run`` suppresses, and a saturation in the 10-bit
  conversion (``W`` > 10) sets it as well.

Timing constants
~~~~~~~~~~~~~~~~

``model/timing.py`` holds the constants that come from the RTL. ``SPLIT_START`` and ``L_OUT`` are set at integration from
the measured unit latencies. The status constants give the edge at which a sticky bit first holds its event.
``offset_clamped``, the rotator's ``out_saturated`` and both ``fft_saturated`` events (a flagged bin word at read start
+ 7 + n, a saturation in X at + 9 + n) are exact. The IFFT's ``out_saturated`` events have a window, because the edge
depends on the stage and position that saturates: if a capture edge falls inside it, the captured bit is unknown, and the
model marks every ``ring_dout`` line that shows that status byte as care 0.

Test cases
----------

Run ``python3 model/gen_cases.py`` after any change of the scenarios, the model or ``model/timing.py``. It writes one
folder per scenario in the format of the testbench. For latency runs, ``alt_clk.hex`` holds the output with one measured
error word left out, word by word from each measured line to the next, and ``info.hex`` lists every measured line from
line 3 on. Use ``--width`` to generate for another ``FFT_WIDTH`` and ``--only`` to regenerate single cases. The generator
prints, for every measured word, after how many lines the model's output changes (10 in every latency run).

The cases are timed for a ``clk`` period of 889 ps unless ``--period-ns`` gives another, rounded to whole picoseconds. A
set for another period of P ps goes into ``tests/cases/period_<P>ps/`` unless ``--output`` names a folder. Every set
holds ``period_ps.txt`` at its root, with the period in ps after the header line, and the testbench plays a set only at
that period. ``--only`` refuses a folder whose set has another period.

Bank check
----------

``python3 model/check_banks.py`` checks that the mapping gives every bin its own bank and word, that the four FFT lanes
write four banks in every write cycle, and that the four reads of every read cycle, for every window centre from 32 to
96, fall in four banks or repeat one word. It exits with 1 on a conflict. ``--mapping m6m5`` selects bank
``{m[6], m[5]}``, which fails with 1,984 conflicts.

Quality figures
---------------

``python3 model/quality.py`` prints the figures below. Every run goes through the cycle-level model with the loop off and
the NCO set by ``load_init``. The first six blocks are skipped. The reference is computed from the same 8-bit ADC
samples, so the ADC's own quantization is not counted, and a complex gain is fitted.

Signal to noise ratio, with a full-scale tone (amplitude 127, at 64 + 77/256 bins, NCO at 77/256 bin) and 16-QAM
(root-raised-cosine, roll-off 0.25, 16 samples a symbol, rms 32, 1.3 bins above the NCO frequency):

.. list-table:: SNR in dB
   :header-rows: 1

   * - signal, reference
     - W = 9
     - W = 10
     - W = 11
     - W = 12
   * - tone, ideal downconverter
     - 33.7
     - 36.9
     - 38.3
     - 38.8
   * - tone, floating-point block algorithm
     - 35.1
     - 41.0
     - 45.9
     - 49.9
   * - 16-QAM, ideal downconverter
     - 25.7
     - 31.0
     - 35.1
     - 37.6
   * - 16-QAM, floating-point block algorithm
     - 25.9
     - 31.5
     - 36.9
     - 42.1

The ideal downconverter mixes with ``exp(-2 pi i F n / 256)``, keeps the 64 bins around the carrier with an ideal low
pass, and decimates by 4. The floating-point block algorithm is the same chain of 256-point blocks, window and quarter
turns without rounding, so the difference between the two rows is the error of the block method itself. That error
comes from the rectangular block: a carrier between bins leaks into bins outside the window, and the loss shows near the
block ends. It limits the chain to about 39 dB for a tone, whatever the word width.

Error per sample position, with a carrier half a bin above the window centre (amplitude 100, NCO at 0.5 bin, W = 10,
output level 400 LSB), as rms over 50 blocks:

.. list-table:: Error in LSB
   :header-rows: 1

   * - position m
     - 0
     - 1
     - 4
     - 7
     - 8
     - 9
     - 16
     - 31
     - 47
     - 54
     - 55
     - 56
     - 59
     - 63
   * - block output before the NCO
     - 318
     - 74
     - 18
     - 17
     - 8.1
     - 14
     - 8.0
     - 4.3
     - 6.1
     - 9.1
     - 11
     - 11
     - 22
     - 70
   * - chain output
     - 
     - 
     - 
     - 
     - 10
     - 12
     - 6.7
     - 5.6
     - 6.2
     - 9.6
     - 9.4
     - 
     - 
     - 

Dropping samples 0 to 7 and 56 to 63 removes the wrap-around of the block ends. The kept samples still carry the
leakage error of a carrier between bins, at most 12 LSB rms (30.6 dB below the carrier) at the first and last kept
positions and about 5 LSB in mid-block.

Phase continuity across a bin step, at the delivered width W = 9: the loop frequency is ramped by 1/8 bin per error
word from 0 to +1.5, down to -1.5 and back, so that the bin offset steps up and down, with four start delays that put
the steps at every block number modulo 4 (16 steps per tone). The tone has amplitude 100 and one fixed phase. The phase
jump is the change of output phase from one sample to the next minus the tone's own advance at the loop frequency of
that sample. ``quality.py`` runs this part at W = 9, or at the width given with ``--phase-width``.

.. list-table:: Largest phase jump in degrees at W = 9
   :header-rows: 1

   * - tone
     - at a bin step
     - at other block starts
     - anywhere
   * - 64.00 bins (on a bin)
     - 0.28
     - 0.30
     - 0.46
   * - 64.25 bins
     - 1.64
     - 2.83
     - 5.92
   * - 64.40 bins
     - 4.34
     - 4.44
     - 5.44

With the carrier on a bin the step is continuous to 0.28 degree, under the limit of 1 degree. Without the phase step a
step jumps by about 39.4 degrees (7/64 cycle), which ``quality.py --break-step`` shows. A carrier between bins jumps by up
to 4.34 degrees at a bin step, against up to 4.44 degrees at block starts without a step and up to 5.92 degrees inside
the blocks, from the same block-end leakage as above. At W = 12 a step on the 64.40-bin tone jumps 1.52 degrees against
0.95 at other block starts, which the check below rejects. ``quality.py`` fails when the on-bin jump reaches 1 degree,
when a step is larger than 0.5 degree above the other block starts, or when a direction misses a block number modulo 4.
