Claytonia-DDC specification
===========================

Claytonia-DDC is a frequency-domain heterodyne downconverter. It takes a real IF sampled at 4.5 GS/s, four 8-bit samples per
1.125 GHz clock cycle, and delivers complex baseband at 1.125 GS/s, one 10-bit I and Q sample per cycle, with a marker at the
start of every 48-sample block. The carrier position is set from an 8-bit register ring and tracked by a loop that integrates
a frequency-error word from the carrier-recovery block. The block is one flat ASAP7 design, ``claytonia_ddc``, with 14 SRAM
macros.

This document is the specification that the RTL, the reference model and the testbench are written from. The port-level
behaviour, the ring registers and the cases where requests meet are in the interface document.

Signal flow
-----------

The input is cut into blocks of 256 real samples that overlap by 64 (hop 192 samples, one block every 48 cycles). Each block
is packed as 128 complex sample pairs and transformed by a 128-point FFT. A real-input split turns the FFT output into the
positive half of the block's 256-point spectrum. Of that half, the 64 bins around the carrier centre ``c`` are taken, rotated
by the block's quarter-turn phase correction and sent through a 64-point inverse FFT. Of the 64 time samples of each block,
samples 8 to 55 are kept, so that 48 baseband samples leave per block. An NCO rotator then removes the part of the carrier
frequency that is not a whole bin.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - function
   * - ADC input
     - ``adc_input``
     - registers ``adc_data`` at the pins and packs sample pairs
   * - input buffer
     - ``input_buffer``
     - two ``fakeregfile_64x64`` as one 128-word circular buffer, and a 4 x 4 transposer that feeds the FFT lanes
   * - FFT
     - ``fft128``
     - four-lane 128-point radix-2\ :sup:`2` FFT, natural order in, bit-reversed order out
   * - bin quantizer
     - ``bin_quant``
     - drops the FFT's three extra fraction bits, a pipeline stage of its own
   * - bin buffer
     - ``bin_buffer``
     - eight ``fakeram7_64x21`` as four banks in ping and pong, the read address generator and the bank-to-lane crossbar
   * - real split
     - ``real_split``
     - pairs bins k and 128-k, forms the positive-half spectrum, applies the quarter-turn correction
   * - IFFT
     - ``ifft64``
     - two-lane 64-point inverse FFT
   * - output buffer
     - ``output_buffer``
     - four ``fakeram7_64x21``, reorders to time order and keeps samples 8 to 55
   * - NCO rotator
     - ``nco_rotator``
     - phase accumulator, quarter-wave table, complex multiplier, rounding and saturation
   * - tracking loop
     - ``tracking_loop``
     - gains, frequency integrator, bin offset with hysteresis and clamp
   * - register ring
     - ``reg_ring``
     - 8-byte ring in the ``ring_clk`` domain, shadow registers and the crossings to the ``clk`` domain
   * - frame sequencer
     - ``frame_sequencer``
     - 48-cycle frame counter and the start strobes of every unit

Number formats
--------------

``W`` is the FFT word width, parameter ``FFT_WIDTH`` of the top (accepted 9 to 12, set to 9 from the first synthesis, see Size). All data words are two's
complement. Every saturation in the datapath is symmetric: a B-bit value is limited to the range -(2\ :sup:`B-1` - 1) to
2\ :sup:`B-1` - 1, so that a negation or a swap of real and imaginary part is always exact. ``symsat_B(x)`` denotes this
limit, and a saturation event is any case where ``symsat`` changes its argument.

``x >>> s`` is an arithmetic right shift (rounds toward minus infinity). ``round(x)`` of a real coefficient is the nearest
integer with halves rounded away from zero.

.. list-table:: Formats
   :header-rows: 1

   * - quantity
     - format
   * - ADC sample
     - 8-bit signed; -128 is taken as -127
   * - FFT data, stages 1 to 4
     - W bits per component
   * - FFT data after stages 5, 6, 7
     - W+1, W+2, W+3 bits (one more fraction bit each)
   * - bin word in the bin buffer
     - bit 2W: saturation flag; bits 2W-1..W: real; bits W-1..0: imaginary (19 bits at W = 9, in 21-bit macro words whose two upper bits are 0)
   * - twiddle coefficient
     - T+1-bit signed per component with T = W+2, value round(2\ :sup:`T-1` cos), round(2\ :sup:`T-1` sin)
   * - split and IFFT data
     - W bits per component
   * - output buffer word
     - bit 20: unused (0); bits 19..10: I; bits 9..0: Q, each 10-bit and within +-511
   * - ``cr_err``
     - 16-bit signed, LSB 2\ :sup:`-12` bin (range +-8 bins)
   * - frequency integrator ``I``
     - 35-bit signed, LSB 2\ :sup:`-27` bin
   * - proportional term ``P``
     - 21-bit signed, LSB 2\ :sup:`-16` bin
   * - NCO frequency and phase
     - 22-bit unsigned, modulo one cycle (LSB 2\ :sup:`-22` cycle; one bin is 2\ :sup:`16` LSB per output sample)
   * - bin offset ``o``
     - 8-bit signed, whole bins
   * - window centre ``c``
     - 7-bit unsigned, 32 to 96

One bin is 1/256 of the input sample rate, 17.58 MHz, or 1/64 cycle per output sample.

Block schedule
--------------

Cycle numbering
~~~~~~~~~~~~~~~

Cycle 0 is the first ``clk`` edge at which the synchronized reset is released. If ``rst_n`` rises between edges k-1 and k,
the two-flop synchronizer makes edge k+2 cycle 0. The ADC word sampled at edge n (n >= 0) is word n and holds samples 4n to
4n+3, sample 4n in ``adc_data[7:0]``.

Block b holds words 48b to 48b+63, that is samples 192b to 192b+255. Its pair j (0 to 127) is
``z[j] = x[2j] + i x[2j+1]`` with ``x`` the block's samples, each scaled to W bits as ``x << (W-8)`` after -128 has been
replaced by -127.

The frame sequencer counts frames of 48 cycles from cycle 0: after edge n its counter holds n mod 48 (it resets to 47).
A frame boundary is an edge 48f (f >= 1), where the counter returns to 0. Every unit starts its block at a fixed position in the frame,
so the whole design runs on one schedule and needs no handshakes. The FFT, bin-buffer writes, split and IFFT each take 32
cycles of the 48 and are idle for the other 16, when their clocks are gated. The fixed positions are listed in the timing
table at the end of this section, as measured on the RTL.

Output
~~~~~~

For block b, kept sample m (8 to 55) leaves on ``bb_i`` and ``bb_q`` at edge ``L_OUT + 48b + (m - 8)``, where ``L_OUT`` is
the latency constant of the timing table. ``bb_marker`` is 1 with m = 8. From block 0 on, one sample leaves in every cycle.
``bb_valid`` is 0 before the first sample of block 0, while the clk domain is in reset, and during output blocks that the
``run`` control bit suppresses. While ``bb_valid`` is 0, ``bb_i``, ``bb_q`` and ``bb_marker`` are 0.

Units
-----

ADC input and input buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

``adc_data`` is registered at the pins in every cycle. The input buffer is one circular buffer of 128 words of 64 bits (four
pairs a word) built from two ``fakeregfile_64x64`` macros, the upper address bit selecting the macro. Each cycle writes one
ADC word (two pairs) into half of a buffer word through the write mask, so a buffer word fills in two cycles.

For each block the buffer is read for 32 cycles, one word a cycle, in groups of four words ``u, u+8, u+16, u+24`` (block-relative,
u = 0 to 7). A 4 x 4 pair transposer turns each group into four cycles of FFT input in which lane l carries pair
``t + 32 l`` at FFT input cycle t (t = 0 to 31). Reading starts when the block's last word is in the buffer.

FFT
~~~

The FFT computes ``Z[k] = sum_j z[j] exp(-2 pi i j k / 128) / 128`` by the radix-2\ :sup:`2` decimation-in-frequency graph
below. The model implements this graph directly on arrays; the RTL implements it as a four-lane pipeline with delay
commutators. Both must give identical bits, so the order of every rounding is part of this specification.

The commutators delay words by 16, 8, 4, 2 and 1 cycles, through two delay lines for each pair of lanes. A line of 16
words is built as a circular buffer of 15 words followed by an output register, and the lines of one commutator share a
write pointer. In every cycle in which the line shifts, the output register takes the oldest word, which is the one at
the pointer, the line's input is written in its place, and the pointer advances modulo 15. A word thus leaves exactly
16 shifts after it entered, as from a shift register. Each buffer word is written once in 15 shifts under a clock gate
of its own, so that only the output register is clocked in every shift. Shorter lines are shift registers, because
their read multiplexers would have taken more cell area than the fixed outline leaves at 52% starting utilization.

The graph works on an array ``a[0..127]``, initially ``a[j] = z[j]``. A radix-2\ :sup:`2` pass of length L = 4M is applied to
each aligned sub-array of length L:

1. Butterfly I, span 2M: for each j < 2M, ``u = a[j]``, ``v = a[j+2M]``; ``a[j] = s(u+v)``, ``a[j+2M] = s(u-v)``.
2. Trivial rotation: for j in 3M to 4M-1, ``a[j] = -i a[j]`` (real part becomes the imaginary part, imaginary part becomes
   the negated real part).
3. Butterfly II, span M: within each half, for each j < M, ``u = a[j]``, ``v = a[j+M]``; ``a[j] = s(u+v)``, ``a[j+M] = s(u-v)``.
4. Twiddle: for position ``q M + r`` (q = 0 to 3, r = 0 to M-1), ``a = mul(a, C_L[r e(q)])`` with ``e = [0, 2, 1, 3]``, where
   ``C_L[m] = round(2^(T-1) exp(-2 pi i m / L))``. Positions with exponent 0 are multiplied too; the coefficient is then
   exactly 2\ :sup:`T-1` and the product equals the input.

The passes are L = 128 (M = 32, butterflies 1 and 2 of the seven), L = 32 (M = 8, butterflies 3 and 4) and L = 8 (M = 2,
butterflies 5 and 6), followed by butterfly 7, a radix-2 butterfly of span 1 with no twiddle. After the graph, ``a[p]`` holds
bin ``bitrev7(p)``.

Scaling ``s`` and widths:

- butterflies 1 to 4: ``s(x) = x >>> 1`` on each component; data stays W bits and cannot overflow;
- butterflies 5, 6 and 7: ``s(x) = x``; the width grows to W+1, W+2 and W+3 bits, each a fraction bit more.

The complex multiply ``mul(x, C)`` on B-bit data (B = W after passes 128 and 32, B = W+2 after pass 8):

- ``pr = xr Cr - xi Ci``, ``pi = xr Ci + xi Cr`` (exact);
- result ``symsat_B((pr + 2^(T-2)) >>> (T-1))``, and the same for ``pi``.

Each data word carries a saturation flag. ``mul`` sets it when either component saturates; a butterfly output carries the OR
of its two input flags; the trivial rotation passes it. The flag of an input pair is 0.

At FFT output cycle t (0 to 31) lane l carries array position ``p = 4t + l``, that is bin ``bitrev7(4t + l)``. The four lanes
therefore differ in bin bits 6:5, and bin bit 4 is bit 0 of t.

Bin quantizer
~~~~~~~~~~~~~

``bin_quant`` takes the W+3-bit FFT output and returns ``v >>> 3`` on each component. A result of -2\ :sup:`W-1` is replaced
by -(2\ :sup:`W-1` - 1) and sets the flag. The flag of the FFT word is passed on. The three dropped bits are not read, so
synthesis removes them and the logic that only they use. The stage is a pipeline register of its own, and its paths keep at
least 300 ps of setup slack at SS so that the later rounding change fits.

Bin buffer
~~~~~~~~~~

Bin m (0 to 127) of a block is stored in bank ``{m[6], m[5] xor m[4]}`` at word ``{m[5], m[3:0]}`` (address bit 5 is 0).
Each bank is two ``fakeram7_64x21`` macros, ping and pong. Block b is written to ping when b is even and to pong when b is odd,
and read from the same side during the next frame, so no macro is ever written and read in one cycle. The four FFT lanes
write four different banks in every cycle.

For block b, the read starts at a fixed frame position (``SPLIT_START`` in the timing table). At that edge the address logic
takes the bin offset ``o`` that the second of its two pipeline registers holds before that edge (see the tracking loop) and the IF bin from the
active settings, and forms

- ``c = clamp(ifbin + o, 32, 96)``, the window centre of the block;
- ``o_b = c - ifbin``, the offset that the block carries to the NCO.

Read cycle n (0 to 31) fetches, for lane 0 the bin ``k0 = c + n`` and for lane 1 the bin ``k1 = c - 32 + n``, the four words
``Z[k0]``, ``Z[(128 - k0) mod 128]``, ``Z[k1]`` and ``Z[(128 - k1) mod 128]``. For every c in 32 to 96 and every n these fall
in four different banks, or two roles read the same word: ``Z[k]`` and ``Z[128 - k]`` are one word for k = 0 and 64, and the
lanes fetch the same two words when ``k0 + k1 = 128`` (c + n = 80). The model checks this exhaustively. The crossbar
routes each bank's read data to its lane and role.

Real split and quarter-turn correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each window bin k with ``A = Z[k]`` and ``B = conj(Z[(128 - k) mod 128])`` (W bits, exact):

- ``S = A + B`` and ``D = A - B`` (W+1 bits, exact);
- ``E = -i D = (Di, -Dr)``;
- ``P = E C256[k]`` with ``C256[k] = round(2^(T-1) exp(-2 pi i k / 256))`` (exact products and sums);
- ``X = symsat_W((S 2^(T-1) + P + 2^(T-1)) >>> T)`` per component.

``X`` is the block's 256-point spectrum at bin k, scaled by 1/128. The block is then rotated by the quarter-turn correction
``Y = i^(q_b) X``, which is exact. ``q`` is a 2-bit register, 0 after reset. At each block's read start, ``q_b`` is the
register's value, and the register then advances by the block's centre: ``q <- (q + c_b) mod 4``. Block b is therefore
rotated by ``i^(c_0 + c_1 + ... + c_(b-1))``. A saturation in ``X`` and the flags of ``A`` and ``B`` set the status bit
``fft_saturated``.

IFFT
~~~~

The IFFT input index d (0 to 63) is the window bin ``k = c + d`` for d < 32 and ``k = c + d - 64`` for d >= 32. At read cycle
n, lane 0 carries d = n and lane 1 carries d = n + 32, which puts the carrier on index 0.

The IFFT computes ``y[m] = sum_d Y[d] exp(+2 pi i d m / 64)`` without scaling, by the same radix-2\ :sup:`2` graph as the FFT
with these changes: passes L = 64 (M = 16), L = 16 (M = 4) and L = 4 (M = 1, no twiddle since r = 0), six butterflies in
all; the trivial rotation is ``+i`` (the imaginary part becomes the real part, the real part becomes the negated imaginary
part); coefficients are ``conj(C_L[m])``; every butterfly output and every product is ``symsat_W``, and each saturation event
sets the status bit ``out_saturated``. After the graph ``a[p]`` holds ``y[bitrev6(p)]``.

The RTL runs the graph on two lanes. Its delay commutators delay words by 16, 8, 4, 2 and 1 cycles, and the lines of 16
words are circular buffers with an output register, built as in the FFT.

For W = 10 the output buffer stores ``y`` as it is, and for W = 9 it stores ``y << 1``. For W > 10 it stores
``symsat_10((y + 2^(W-11)) >>> (W-10))``, and a saturation there sets ``out_saturated`` for any of the 64 samples, the
dropped samples 0 to 7 and 56 to 63 included.

Output buffer
~~~~~~~~~~~~~

The output buffer is four ``fakeram7_64x21`` macros: a bank for each IFFT lane (samples 0 to 31 and 32 to 63), ping and pong
by block parity. It reads samples 8 to 55 of each block in time order, one per cycle, and passes with each the block's
offset ``o_b`` and centre ``c_b`` and a first-sample flag.

NCO rotator
~~~~~~~~~~~

The NCO removes ``F - o_b`` bins, where F is the loop's frequency. For the output sample s the phase advances by

``phase_s = (phase_(s-1) + (I >>> 11) + P - o_s 2^16 - 7 (c_s - c_(s-1)) 2^16) mod 2^22``

where, for the sample that leaves the block at edge X, ``I`` and ``P`` are the values that their registers hold after edge
X - 8, and ``o_s`` and ``c_s`` are the sample's block offset and centre. ``c_(s-1)`` is the centre of the previous sample; for
the first sample after reset it is taken equal to ``c_s``. The last term is a
one-time phase step at the first sample of a block whose centre differs from the previous block's. It keeps the output phase
continuous across a bin step: with samples 8 to 55 kept and the quarter-turn advance by the previous block's centre, the
phase of the window-centre mixing jumps by ``7 (c_b - c_(b-1)) / 64`` cycle between the last sample of a block and the first
of the next, and the step cancels it.

The phase register is 0 after reset and advances with every output sample from block 0 on, including samples that the
``run`` bit suppresses. For the sample that leaves at edge X it is loaded at edge X - 6; if ``nco_enable`` is 0 before that
edge, it is loaded with 0 instead, and the centre of the sample is still recorded as ``c_(s-1)`` for the next one.

The ``run`` bit is sampled for each output block before the edge at which its first sample enters the rounding register
(edge X - 1 for a first sample that leaves at edge X). With ``run`` at 0 the whole block leaves with ``bb_valid`` at 0 and
zero data.

The table address is the upper 10 bits of the phase: quadrant ``Q = phase[21:20]`` and ``a = phase[19:12]``. The angle is
``theta = 2 pi (256 Q + a + 0.5) / 1024``, so that the quarter-wave table is symmetric. ``SIN[a] = round(2047 sin(2 pi (a + 0.5) / 1024))``
for a = 0 to 255 (11-bit unsigned), with ``cos = SIN[255 - a]`` and ``sin = SIN[a]``. The rotator computes, for the sample
``v`` (I and Q within +-511):

1. ``v' = (-i)^Q v`` (exact);
2. ``re = v'r cos + v'i sin``, ``im = v'i cos - v'r sin``;
3. ``bb_i = symsat_10((re + 1024) >>> 11)``, ``bb_q = symsat_10((im + 1024) >>> 11)``; a saturation sets ``out_saturated``,
   also in a block that ``run`` suppresses.

Tracking loop
~~~~~~~~~~~~~

The loop runs in the clk domain. Its settings (``loop_enable``, the gains ``pshift`` and ``ishift``, the IF bin) are the active
settings. Edges are counted from E0, the edge that samples ``cr_err`` with ``cr_err_valid`` at 1 into the east input flops
at the pins.

.. list-table:: Loop timing
   :header-rows: 1

   * - edge
     - registers loaded
   * - E0
     - ``err``, ``valid`` at the pins
   * - E1
     - ``ierr = err << (15 - ishift)`` (35 bits), ``perr = (err << 4) >>> pshift`` (21 bits), both 0 with ``loop_enable`` at 0
   * - E2
     - ``I = clampI(I + ierr)``, ``P = perr``
   * - E3
     - NCO frequency ``(I >>> 11) + P - o_s 2^16 - step``, and the bin offset ``o`` from ``I``
   * - E4
     - NCO phase; first offset pipeline register
   * - E5
     - quarter-wave fold and table address; second offset pipeline register
   * - E6
     - sine and cosine, quadrant rotation of the sample
   * - E7
     - products
   * - E8
     - sums
   * - E9
     - rounding and saturation
   * - E10
     - ``bb_i``, ``bb_q``, ``bb_valid``, ``bb_marker`` output flops at the pins

An error word sampled at E0 changes the output first at E10, a latency of 10 cycles against the limit of 12. E10 is a
register stage without logic, so the output flops sit at the pins with a full cycle for the east budget.

With ``loop_enable`` at 0, ``P`` is cleared in every cycle and ``I`` holds. With the loop enabled, ``P`` holds its value
between error words. ``I``, ``P`` and ``o`` are 0 after reset.

``clampI`` limits ``I`` to ``[(31 - ifbin) 2^27, (97 - ifbin) 2^27]``, one bin beyond the offset clamp on each side, so that
the integrator stops integrating toward a clamped side.

The bin offset follows ``I`` with hysteresis. In each cycle, if ``|I - o 2^27| >= 3 2^25`` (0.75 bin), then
``o_raw = (I + 2^26) >>> 27`` and ``o = clamp(o_raw, 32 - ifbin, 96 - ifbin)``; otherwise ``o`` holds. When ``o_raw`` is
outside the clamp, the status bit ``offset_clamped`` is set. While the hysteresis holds ``o``, it is not clamped again, so
after a change of the IF bin ``o`` can lie one bin outside its new range until ``I`` moves; the clamp of ``c`` at the read
start keeps the window inside bins 0 to 128 in that case. The offset then passes through two pipeline registers toward the
bin-buffer address logic (E4 and E5), which samples the second at the read start of each block.

Every clamp uses the IF bin that is active after the edge being computed, so when new settings are applied (see the
register ring) ``I`` is clamped with the new IF bin in the same edge, and so is ``o`` whenever it moves. All other loop registers use the settings
active before the edge. If the applied control register has ``load_init`` set, the same edge loads ``I = clampI(init << 19)`` and ``P = 0``.

The frequency readback is ``sat16(I >>> 19)`` (LSB 2\ :sup:`-8` bin).

Register ring and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring is eight byte registers R0 to R7 and an output register, clocked by ``ring_clk``. The registers and the transfer to
the clk domain are specified in the interface document. The transfer is a toggle handshake with these properties:

- ``ring_load`` copies R0 to R4 into shadow registers and toggles a request. The clk domain synchronizes the request with two
  flops, copies the shadow registers into holding registers at once, captures its status into status holding registers,
  clears its sticky status bits and toggles an acknowledge. The holding registers become the active settings at the next
  frame boundary (frame counter at 0).
- The acknowledge returns through two flops. The ring side then copies the status holding registers into R5 to R7 at the
  first edge with ``ring_shift`` at 0 and is ready for the next load.
- A ``ring_load`` while a transfer is outstanding, while the clk domain is in reset, or in the three ring cycles after the
  ring reset ends is not taken and sets the sticky bit ``load_lost``.
- Each domain's reset state crosses to the other through two flops. A receiver takes the incoming toggle as its reference,
  without acting on it, while the other side is in reset, during its own reset, and for three cycles after either ends.
  A sender with an outstanding transfer abandons it, and sets ``load_lost``, when it sees the other side in reset.

Loads at the minimum spacing of seven ring cycles (35 ns) can both be captured before one frame boundary, because a frame
is 48 clk cycles (42.7 ns at 889 ps, 38.4 ns at 800 ps). Both are then taken and acknowledged, and both act at that
boundary, where the later load's settings become active. If the earlier load has ``load_init`` set, the integrator is
still loaded at that boundary with the earlier load's initial frequency, unless the later load sets ``load_init`` itself,
in which case the later load's initial frequency is loaded. A load captured on the edge at which an earlier pending load
applies waits for the next boundary, and the earlier load applies with its own settings.

The status holding registers have no reset. A status captured before a reset of the clk domain returns intact only if it
reaches R5 to R7 before the ring side sees the reset. Otherwise the ring side abandons the transfer and sets
``load_lost``. A ring reset discards a status that has not yet been copied into R5 to R7, so the events that its capture
took from the sticky bits are not reported. The ring domain counts its reset like the clk domain: if ``ring_rst_n`` rises
between ring edges j-1 and j, edge j+2 is the ring domain's first edge out of reset.

A reset of the clk domain alone therefore leaves the ring and its registers as they are; the clk domain runs on reset
defaults until the next ``ring_load``. A reset of the ring domain alone clears the ring and its shadow registers; the clk
domain keeps its active settings and its traffic.

Status bits
~~~~~~~~~~~

``offset_clamped``, ``fft_saturated`` and ``out_saturated`` are sticky bits in the clk domain. An event counts from the
edge at which its sticky bit first holds it. A capture at a later edge reports the event, and a capture at that edge or
earlier leaves it for the next load.

Events of the split and the IFFT are counted from the block's read start edge (``SPLIT_START + 48 b``), with n the read
cycle of the word (0 to 31). E3 and E10 are the stages of the loop timing table.

.. list-table::
   :header-rows: 1

   * - bit
     - event
     - held from edge
   * - ``offset_clamped``
     - ``o_raw`` outside the clamp
     - E3 + 1, the edge after the one that computes ``o``
   * - ``fft_saturated``
     - a bin word read with its flag set, as ``A`` or ``B`` of either lane
     - read start + 7 + n
   * - ``fft_saturated``
     - a saturation in ``X``
     - read start + 9 + n
   * - ``out_saturated``
     - a saturation in the IFFT or in the 10-bit conversion
     - an edge from read start + 11 to read start + 82, by stage and position
   * - ``out_saturated``
     - a saturation in the rotator
     - E10, the edge at which that sample is on ``bb_i`` and ``bb_q``

A capture from read start + 11 to read start + 82 may report an IFFT or conversion saturation of that block or leave it
for the next load.

Resets
------

Both resets are asynchronous at the pins, synchronized by two flops in their own domain, and synchronous inside; no flop has an
asynchronous reset. Both clocks must run during a reset. ``rst_n`` must stay low for at least 20 ns and at least four
``ring_clk`` cycles, so that the ring domain sees it through its synchronizer at any ring clock period, and ``ring_rst_n``
for at least 20 ns. Counted in whole cycles, rounded up, 20 ns is 23 clk cycles at 889 ps, 25 at 800 ps, and 4 ring
cycles at 5 ns. No port accepts a transfer while the logic behind it is in reset: ADC words and error words are ignored,
and ``ring_load`` and ``ring_shift`` are ignored in ring reset.

Timing table
------------

These constants follow from the unit latencies and the frame sequencer's start positions. They are part of the
specification, and the reference model uses them (``model/timing.py``).

.. list-table::
   :header-rows: 1

   * - constant
     - meaning
     - value
   * - ``IB_START``
     - edge of block 0's input-buffer read start (block b at ``48 b + IB_START``)
     - 64
   * - ``SPLIT_START``
     - edge of block 0's bin-buffer read start, where the offset is sampled
     - 150
   * - ``OUT_START``
     - edge of block 0's output-buffer read start
     - 234
   * - ``L_OUT``
     - edge at which block 0's sample 8 is on ``bb_i`` and ``bb_q``
     - 244

.. list-table:: Unit latencies
   :header-rows: 1

   * - unit
     - from
     - to
     - cycles
   * - input buffer
     - read start edge
     - FFT samples its first input
     - 7
   * - FFT
     - first input sampled
     - bin quantizer samples the first output
     - 44
   * - bin quantizer
     - first input sampled
     - bin buffer samples the first word
     - 1
   * - bin buffer
     - read start edge
     - split samples the first read
     - 5
   * - real split
     - first read sampled
     - IFFT samples its first input
     - 4
   * - IFFT
     - first input sampled
     - output buffer samples the first output
     - 42
   * - output buffer
     - read start edge
     - first sample leaves on ``bb_``
     - 10

The bin buffer accepts a read start from 32 to 62 edges after the edge at which it sampled the block's first write, and
the output buffer from 32 to 48 edges after its first write. The start positions lie two edges (bin buffer) and one edge (output buffer) inside those windows.

Size
----

The first synthesis sets the FFT word width: the logic plus an allowance of 7,000 to 8,000 cells for scan, the clock tree
and hold buffers should come nearest 50,000 placed cells. Synthesis gave 53,944 cells at width 9 and 58,764 at width 10,
so ``FFT_WIDTH`` is 9. Widths 11 and 12 would also need the wider bin-buffer macros and a floorplan of their own.

.. list-table:: Cells by unit at FFT_WIDTH 9 (synthesis, run ``place-w9``)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
     - area (um2)
   * - FFT
     - 23,899
     - 4,081
     - 20
     - 3,200
   * - IFFT
     - 13,629
     - 1,914
     - 19
     - 1,811
   * - real split
     - 6,182
     - 446
     - 9
     - 791
   * - NCO rotator
     - 4,140
     - 337
     - 0
     - 514
   * - input buffer and ADC input
     - 1,666
     - 583
     - 5
     - 253
   * - bin buffer and bin quantizer
     - 1,853
     - 444
     - 10
     - 255
   * - tracking loop
     - 1,388
     - 149
     - 1
     - 160
   * - register ring, sequencer, reset synchronizers
     - 803
     - 218
     - 1
     - 113
   * - output buffer
     - 531
     - 146
     - 4
     - 74
   * - total
     - 54,091
     - 8,318
     - 69
     - 7,171

The FFT, IFFT and split are larger than the plan's estimates (22,000, 7,000 and 4,500 cells), mainly because each
general complex product takes four Booth multipliers. The total is within 10% of the plan's 7,200 um2 of cells.

Placed size
~~~~~~~~~~~

The statement of work estimates about 50,000 placed cells. At ``FFT_WIDTH`` 9, the lowest accepted width, the function
alone synthesizes to about 53,900 cells, so the planned placed size is corrected to about 58,000 cells: the synthesized
logic and flops, plus about 4,200 cells that scan, the clock tree, port and tie cells, timing repair and hold repair add.
Nothing is padded and no function is cut. The table counts the frozen database by class (``scripts/cell_classes.tcl``,
run ``route-chains``). Taps and fill are not counted as placed cells.

.. list-table:: Placed cells by class (run ``route-chains``)
   :header-rows: 1

   * - class
     - cells
   * - logic (gates and inverters from synthesis, resized by repair)
     - 43,042
   * - flops (SDFH scan flops)
     - 8,263
   * - clock gates (ICGx1)
     - 69
   * - lockup latches
     - 1
   * - tie cells
     - 731
   * - port buffers
     - 115
   * - repair buffers (placement and routing repair)
     - 1,561
   * - clock buffers (tree and ring clock delay)
     - 1,154
   * - hold buffers
     - 3,223
   * - placed cells
     - 58,159
   * - taps (not counted above)
     - 2,643

Hold buffers are 5.5% of the placed cells. Most of them (1,711) delay the SRAM inputs, whose Liberty asks for about 50 ps
of hold at every corner. The scan chains are ordered along the clock tree, so shift paths take 439 of them. The frozen
database of release 1.1 (run ``route-fix``) places 58,805 cells, 4,284 of them hold buffers, and 364 of those come from
the hold repair on extracted wires after routing.

Release 1.3 repairs hold with the LVT delay cells HB1xp67 to HB4xp67, sized down to the margin, stitches the chains
again along the finished tree, and shares tie cells among nearby constant pins. Its frozen database (run
``route-13f``) places 55,948 cells in 8,247.8 um2, with 1,414 hold cells and 144 tie cells, against 59,462 cells,
4,337 hold buffers and 731 tie cells in release 1.2 (``runs/release_1_3.rst``).

Floorplan
---------

The outline follows from the synthesized area: cells (7,171 um2) and macros (1,209 um2) fill 52% of the core, with a
width to height of 1.6. That gives a core of 160.3 x 100.2 um. Data flows from west to east in bands of the core width.

.. list-table::
   :header-rows: 1

   * - band
     - contents
   * - 0 to 0.10
     - ADC registers and the input buffer; both register files against the west edge, stacked at mid-height, pins east
   * - 0.10 to 0.50
     - FFT
   * - 0.50 to 0.70
     - bin buffer: two columns of four macros (ping west, pong east), pins facing a channel for hold buffers, address
       drivers and the read crossbar; bin quantizer and write registers at the channel's mouths
   * - 0.70 to 0.91
     - split and IFFT, and the output buffer as a column of four macros with pins facing west
   * - 0.91 to 1.0
     - NCO, rotator and loop, with the ``cr_`` and ``bb_`` flops at the east pins
   * - north strip
     - register ring and its crossings, under the ``ring_`` pins

Macros sit on the manufacturing grid, against the core edge or at least 14 um from it, with room for about five hold
buffers at each input. Signals use M1 to M7; M8 and M9 carry the power mesh.

The chip feeds the block from VDD and VSS bumps on a 40 um checkerboard, each bump a 16 um pad over the M9 straps, so
each rail has one bump for every 3,200 um2. Sign-off reads M7 to M9 at 0.4 ohm a square, and counts about 100 mW at the
workload, 70 mW of it in the macros (each macro's view at the workload plus the stated 1.2 or 2.5 mW). The grid is
sized for that.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - straps of each net
     - where
   * - M1, M2
     - 0.018 um rails on every row
     - cells
   * - M5
     - 0.12 um every 5.4 um (0.216 um every 1.35 um over macros, down to their M4 stripes)
     - core
   * - M6
     - 0.544 um every 5.4 um (every 2.7 um over macros)
     - core
   * - M7
     - 0.544 um every 2.7 um
     - core
   * - M8, M9
     - 2.0 um every 6.0 um, the block's pins on M9
     - core

M6 and M7 straps are at the widest entry of their width tables, and M8 at its maximum width. The static IR drop at the
floorplan, with each macro at the power that sign-off counts for it and without the cells, is 1.37% (VDD) and 1.41%
(VSS). The drop with the cells' power at the workload is judged by sign-off. The sizing study is recorded in the run
records (Power grid for the static IR drop).

Signal quality
--------------

The reference model measures the chain against a floating-point downconverter (``model/quality.py``). The SNR of a tone
between bins is limited to about 39 dB by the rectangular 256-sample block at every word width, because the leakage
outside the 64 selected bins is lost; the floating-point version of the same block method shares that limit.

.. list-table:: SNR in dB at FFT_WIDTH 9, 10, 11, 12
   :header-rows: 1

   * - signal
     - against an ideal downconverter
     - against the floating-point block method
   * - full-scale tone
     - 33.7, 36.9, 38.3, 38.8
     - 35.1, 41.0, 45.9, 49.9
   * - 16-QAM, root-raised cosine, 32 LSB rms
     - 25.7, 31.0, 35.1, 37.6
     - 25.9, 31.5, 36.9, 42.1

With a carrier half a bin above ``c``, loop off, the kept samples 8 to 55 carry 5 to 12 LSB rms of error at an output level
of 400 LSB (up to 3%), worst at the first and last kept positions, against 318 LSB rms at sample 0 and 70 at sample 63.

At the delivered width (W = 9) and a bin step, the output phase is continuous to 0.28 degree for a carrier on a bin. For a
carrier between bins, block starts without a step already jump by up to 4.44 degrees from the block method itself, and a
bin step jumps by up to 4.34 degrees, measured with one tone phase by the phase run at W = 9 (reference model,
Quality figures). Without the NCO phase step the jump would be 39.4 degrees (7/64 cycle).

Clocks
------

``clk`` (889 ps) enters at the centre of the east edge, next to the chip's clock spine, and clocks every register of the
datapath, the loop and the clk half of the ring crossings. ``ring_clk`` (5 ns) enters on the north edge and clocks only the
ring and its half of the crossings. The two clocks are asynchronous; every signal that crosses goes through a two-flop
synchronizer (``sync_2ff``), and the multi-bit settings and status cross as qualified data that is stable while the
synchronized toggle that enables its capture changes.

Clock gates are inserted by synthesis (ICGx1, test enable on ``scan_en``) on every enable that holds 8 or more flops. The
FFT, bin-buffer write path, split and IFFT idle for 16 of every 48 cycles and are gated then.

The clock tree is built from the east-edge pin. The SRAM clock pins are taken off while the tree is built and then connected
to the register tree next to them, so that each macro is clocked with the flops that face it. The ``bb_`` and ``cr_`` flops
at the east pins sit closest to the root, so that their insertion delay stays small against the 578 ps port budgets.

The ``ring_clk`` tree is much smaller than the ``clk`` tree, and buffers at its root delay it to the mean insertion of
``clk`` at SS, nine in the delivered tree and ten in the speed grade's (integration notes, Clock insertion delay). In
``scan_shift`` both clocks come from the tester in phase, and the paths between them are
timed for hold, so the equal insertion keeps them from needing hold buffers. In ``func`` the two clocks are asynchronous,
and the delay only moves the ring's port budgets, which count from the mean arrival.

Test
----

Every flop is a scan flop (SDFH, whose inverted output makes the chains invert) in one of 12 chains on ``scan_in[11:0]`` and
``scan_out[11:0]``, balanced to within one flop. Placement stitches them by clock, clock gate and place. Once the clock
tree is built, they are stitched again along the tree: its leaves are walked depth first from each clock port, ``clk``
before ``ring_clk``, each leaf is entered once, and the leaves of one driver follow one another latest clock first. Shift
paths then share most of their clock path, and few of them need hold cells. A DLLx1 lockup latch sits only where a chain
passes from ``clk`` to ``ring_clk``, and no chain ends on the first stage of a synchronizer. In ``scan_shift`` mode
``scan_en`` is 1 and both clocks run at 10 ns from the tester. Clock gates are held open by ``scan_en`` during shift.

Spare cells
-----------

From release 1.2 the base layers hold spare cells, so that a later functional fix needs new metal only. They are placed in
groups on a regular grid after global placement. A group sits at the centre of each grid cell, so the farthest point of
a cell is half its diagonal away. A reach of 15 um gives a pitch of at most 15 x 1.414 = 21.2 um, which divides the
core into 8 columns of 20.04 um and 5 rows of 20.03 um, 40 groups in all. A grid point that falls on a macro, or within
4 um of one (the deepest pin-edge keep-out), moves to the nearest row stretch that takes the whole group, up to 9 um away,
so the farthest row point lies about 16 um from a group. The bin-buffer channel takes groups beyond those 4 um, because
with the channel barred its middle would lie 20.5 um from the nearest group.

.. list-table:: Spare group
   :header-rows: 1

   * - cells
     - use
   * - NAND2xp5, NOR2xp33, AND2x2, OR2x2
     - two-input logic
   * - two INVx1
     - inversion, or a delay pair
   * - XOR2xp5, XNOR2xp5
     - compare and parity
   * - NAND4xp75, NOR4xp75
     - wide decodes
   * - AOI21xp5, OAI21xp5
     - gating and muxing
   * - BUFx4
     - a long net or a new fanout
   * - SDFHx1
     - a new register, with scan pins so that it can join a chain in metal
   * - TIELOx1
     - the group's constant

Every cell is LVT. Every input is tied low through the group's own tie cell and every output is open. A group holds 15
cells (6.3 um of row), so the 40 groups hold 600 cells, about 1% of the placed cells, and take 68 um2, 0.4% of the
core. Their power is leakage only. All names start with ``spare_`` (``spare_<group>_<cell>``, ``spare_<group>_tie`` for
the tie cell and ``spare_<group>_low`` for its net). Gates, buffer, tie cell and tie net are dont_touch, so that repair passes them by. The
flop is left free, because the tree builder stops on a dont_touch flop. Every stage that picks cells by master skips the
prefix: tie-fanout repair, the RVT swap, idle-buffer removal, scan stitching and the clock tree.

A spare flop is tied off, so its clock pin is on no clock net. The floorplan check counts every flop on a clock net and
compares the count with the length of the 12 chains, so a used spare flop that was left out of the chains fails it.

No-estimate word
----------------

Release 1.2 adds one change to the delivered design (the rounding ECO) in metal only, as a proof of the spare cells: the
carrier-recovery block's no-estimate word 0x8000 is dropped (Frequency-error words in the interface description). It is
held in ``eco/no_estimate_word.patch``, which ``make metal`` applies to a copy of the tree after the rounding patch. The
copy's tracking loop, interface and model then describe it. The layout change uses spare gates only, and you sign it off
with ``signoff/ddc_metal.toml``.

Late rounding change
--------------------

After sign-off, the bin quantizer changes from truncation to rounding where the FFT outputs enter the bin buffer.
Truncation biases every bin word toward minus infinity and leaves a DC spur, which rounding removes. The rounded value is
limited symmetrically, and either limit sets the flag.

The change is made as an ECO on the frozen, signed-off database, and the outline, pins and macros stay where they are. It
is held in ``eco/bin_quant_rounding.patch``. ``make eco`` exports the committed tree, applies the patch to that copy and
builds the ECO from it, and the copy's RTL, model, unit bench and bin quantizer text then describe the rounding. You sign
off the result with ``signoff/ddc_eco.toml``. The rest of this specification describes the design before the change.
