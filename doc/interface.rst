Claytonia-DDC interface
=======================

This document gives what you see at the ports and in the ring registers of ``claytonia_ddc``, in enough detail to verify the
block from its pins. The arithmetic behind the baseband samples is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - clk-domain reset, active low
   * - ``adc_data``
     - in
     - 32
     - clk
     - four ADC samples a cycle, sample 0 (oldest) in bits 7:0, no valid and no backpressure
   * - ``cr_err``
     - in
     - 16
     - clk
     - frequency-error word, signed, LSB 2\ :sup:`-12` bin
   * - ``cr_err_valid``
     - in
     - 1
     - clk
     - ``cr_err`` is taken in each cycle in which this is 1
   * - ``bb_i``, ``bb_q``
     - out
     - 10, 10
     - clk
     - baseband sample, signed, within +-511
   * - ``bb_valid``
     - out
     - 1
     - clk
     - a baseband sample is present
   * - ``bb_marker``
     - out
     - 1
     - clk
     - first sample of a 48-sample output block
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring-domain reset, active low
   * - ``ring_din``
     - in
     - 8
     - ring_clk
     - byte shifted into R0
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - shift the ring by one byte
   * - ``ring_load``
     - in
     - 1
     - ring_clk
     - send R0 to R4 to the clk domain and fetch the status
   * - ``ring_dout``
     - out
     - 8
     - ring_clk
     - byte leaving the ring
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - both
     - scan chain outputs

All clk-domain inputs are sampled at the rising edge of ``clk`` by flops at the pins, and all clk-domain outputs come
straight from flops at the pins. Ring inputs are sampled at the rising edge of ``ring_clk``.

Baseband output
---------------

After reset the output is idle (``bb_valid``, ``bb_marker``, ``bb_i`` and ``bb_q`` at 0). The first ADC word after reset is
word 0 (see the specification, Block schedule). The first output sample, sample 8 of block 0, appears ``L_OUT`` edges after
cycle 0, and from then on one sample leaves in every cycle, 48 per block, with ``bb_marker`` at 1 on the first of each block.
The output of block b depends only on ADC words 48b to 48b+63 and on the loop and settings as given below.

The ``run`` bit suppresses whole output blocks: a block is shown with ``bb_valid`` at 0 and zero data if ``run`` is 0 in
the cycle that ends one edge before its first sample leaves (the edge at which that sample enters the rounding register). The datapath keeps running, so a block that starts after ``run`` returns to 1 is complete.

Frequency-error words
---------------------

Each cycle with ``cr_err_valid`` at 1 delivers one error word, normally once per block. Words may arrive in any cycle, also
back to back; each is integrated. An error word sampled at edge n changes the integrator at edge n+2 and the NCO, and so the
output, from edge n+10. The bin offset that it causes reaches the bin-buffer address logic at edge n+5 and applies to every
block whose read starts at edge n+6 or later.

Register ring
-------------

The ring is eight byte registers R0 to R7 and the output register ``ring_dout``, all in the ``ring_clk`` domain. On a
``ring_clk`` edge with ``ring_shift`` at 1, ``ring_din`` enters R0, each Ri moves to R(i+1), and R7 moves to ``ring_dout``. A
byte shifted in therefore leaves on ``ring_dout`` after nine shift edges, so that rings of several blocks can be chained.

.. list-table:: Ring registers
   :header-rows: 1

   * - reg
     - bits
     - name
     - reset default in the clk domain
   * - R0
     - 0
     - ``run``: deliver output blocks
     - 1
   * - R0
     - 1
     - ``loop_enable``: integrate error words and use the proportional term
     - 1
   * - R0
     - 2
     - ``load_init``: load the integrator with the initial frequency when the settings are applied
     - 0
   * - R0
     - 3
     - ``nco_enable``: run the NCO phase accumulator (at 0 the phase is held at 0)
     - 1
   * - R0
     - 7:4
     - unused, read as written
     -
   * - R1
     - 6:0
     - ``ifbin``: IF bin, the nominal window centre
     - 64
   * - R2, R3
     - 7:0
     - ``init`` low and high byte: initial frequency, signed, LSB 2\ :sup:`-8` bin
     - 0
   * - R4
     - 3:0
     - ``pshift``: proportional gain 2\ :sup:`-pshift`
     - 4
   * - R4
     - 7:4
     - ``ishift``: integral gain 2\ :sup:`-ishift`
     - 8
   * - R5
     - 0
     - ``offset_clamped`` (sticky since the last load)
     - status
   * - R5
     - 1
     - ``fft_saturated`` (sticky)
     - status
   * - R5
     - 2
     - ``load_lost`` (sticky, ring side)
     - status
   * - R5
     - 3
     - ``out_saturated`` (sticky)
     - status
   * - R5
     - 7:4
     - 0 after a status return
     - status
   * - R6, R7
     - 7:0
     - frequency readback low and high byte, ``sat16(I >>> 19)``, LSB 2\ :sup:`-8` bin
     - status

A ring reset clears R0 to R7, ``ring_dout`` and the shadow registers. The clk-domain settings are not changed by it.

Load and status transfer
~~~~~~~~~~~~~~~~~~~~~~~~

You configure the block by shifting eight bytes in (R7's byte first) and pulsing ``ring_load`` for one ``ring_clk`` edge.
On that edge R0 to R4, as they were before the edge, are copied into the shadow registers, so ``ring_load`` and
``ring_shift`` may be high together. The transfer then runs as follows.

1. The request crosses to the clk domain through a two-flop synchronizer. On the clk edge after the synchronizer's output
   changes (the capture edge), the clk domain copies the shadow registers into its holding registers, copies its sticky
   status bits and the frequency readback into the status holding registers, clears the sticky bits (an event in the
   capture cycle itself is kept for the next load), and toggles the acknowledge. The readback is the one from before the
   capture edge, so an error word that reaches the integrator (E2 in the specification, Tracking loop) on that edge is
   not in it.
2. The holding registers become the active settings at the first frame boundary after the capture edge, that is the first
   edge after it at which the frame counter returns to 0. A capture on a frame boundary edge waits for the next one.
3. The acknowledge crosses back through a two-flop synchronizer. From the ring edge after the synchronizer's output changes,
   at the first edge with ``ring_shift`` at 0, the ring copies the status holding registers into R5 to R7 (``load_lost``
   from the ring side) and clears ``load_lost``. The transfer is then complete.

With the clocks at their nominal periods the status is in R5 to R7 about three ring cycles after ``ring_load`` if you do not
shift in between; shifting only delays it. Wait for seven ring cycles after ``ring_load`` before shifting the status out, and
space loads at least seven ring cycles apart.

A ``ring_load`` is not taken, and sets ``load_lost``, while a transfer is outstanding, while the ring side sees the clk domain
in reset, and in the three ring cycles after either reset ends. During the ring side's own reset it is ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - error word near a block's read start
     - the block uses the offset if the word was sampled at least six edges before the read start edge, else the next block does
   * - error words in consecutive cycles
     - each is integrated; ``P`` takes the last
   * - settings applied in the cycle in which an error word reaches E2
     - with ``load_init`` set, the integrator takes the initial frequency and that error word's integral part is dropped;
       otherwise the word is integrated and clamped with the new IF bin
   * - ``ring_load`` in mid-block
     - the settings apply at the next frame boundary after the capture edge
   * - two loads captured before one frame boundary (possible with loads seven ring cycles apart)
     - both are taken and acknowledged, and both act at that boundary with the later load's settings. A ``load_init`` of
       the earlier load still loads the earlier load's initial frequency there, unless the later load sets ``load_init``
       itself and so loads its own
   * - a capture on the edge at which an earlier pending load applies
     - the earlier load applies with its own settings, and the later one waits for the next boundary
   * - ``ring_load`` and ``ring_shift`` on one edge
     - the load takes R0 to R4 from before the shift
   * - a second ``ring_load`` before the status has returned
     - not taken; ``load_lost`` is set and reported with the next status
   * - status return while the host shifts
     - the status waits for the first edge without ``ring_shift``
   * - ``ring_load`` on the edge at which the status returns
     - taken, since the transfer completes on that edge
   * - ``rst_n`` alone, at any point of a transfer
     - the clk domain returns to its reset defaults and stays on them until the next ``ring_load``; an outstanding transfer
       is abandoned by the ring side and reported as ``load_lost``; the ring registers keep their contents
   * - ``ring_rst_n`` alone, at any point of a transfer
     - the ring is cleared; the clk domain keeps its active settings and traffic, and an already captured transfer still
       applies; no acknowledge is lost or taken twice after the reset
   * - both resets together
     - both domains return to their defaults; the first ``ring_load`` after both have ended and the three-cycle windows have
       passed is taken normally
   * - access in the first cycle after a reset
     - the ADC word sampled at cycle 0 is word 0 of block 0; an error word at cycle 0 is taken; a ``ring_load`` on the
       first ring edges after ring reset is not taken (see above)

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes two synchronizer flops in its own domain and then
resets the logic synchronously. If a reset pin falls between edges k-1 and k of its clock, edges k and k+1 still run
normally (inputs are taken, and the outputs and ``ring_dout`` keep running), and the reset acts from edge k+2. With a
ring reset, a ``ring_load`` on ring edge k or k+1 may or may not apply.

From the edge at which the clk reset acts until cycle 0, ``adc_data`` and ``cr_err`` are ignored and the outputs are idle.
While the ring reset acts, ``ring_shift`` and ``ring_load`` are ignored and ``ring_dout`` is 0.

Hold ``ring_rst_n`` low for at least 20 ns. Hold ``rst_n`` low for at least 20 ns and at least four ``ring_clk`` cycles,
because the ring side sees the clk reset only through its own two-flop synchronizer and must see it to abandon an
outstanding transfer. Both clocks must run during either reset.
