Timing count at 800 ps
======================

Run ``count-800`` timed the delivered database of release 1.3 (``ddc_metal``, ``build/metal/final.odb`` with
sign-off's own SS, TT and FF parasitics) against the functional constraints of the 1.25 GHz speed grade,
``constraints/fast/func.sdc``, and priced an SLVT swap of the cells on the failing paths. No database was written. The
swaps were made with ``replace_cell`` in the timer's session and held there. The bars are those of
``signoff/ddc_fast.limits.toml``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit at 800 ps
   * - setup at SS, hold at FF
     - at least +10 ps
   * - ADC inputs (``adc_*``)
     - 320 ps input budget
   * - carrier-recovery inputs (``cr_*``) and baseband outputs (``bb_*``)
     - 520 ps budget
   * - port skew
     - at most 40 ps (5% of the period)
   * - SLVT share of placed cells
     - at most 28%
   * - standard-cell power on the workload at SS
     - at most 31.6 mW

How it was run
--------------

``scripts/fast_count.tcl`` times one mode at one corner in each OpenROAD session, as sign-off does, with 4 threads.
It takes the Liberty list and the parasitics from sign-off's own session scripts of ``ddc_metal``, because sign-off
times with its own copy of the sequential Liberty, in which the clock gates' arcs are mended. It reads the SPEF before
and after the SDC, propagates the clocks and times with on-chip variation, recovery, removal and gating checks. Every
figure comes from a fresh path search with the worst path of each endpoint, because the incremental worst slack has
been seen to go stale after thousands of swaps. The power session repeats sign-off's power run of ``ddc_metal`` with its
Liberty, port loads and workload activity. ``scripts/fast_count.py`` prices the swaps from the Liberty and writes the
tables.

``make fast-count`` (``scripts/fast_count.sh``) runs every session into ``build/fast/count/`` and writes the tables:

.. code-block:: text

   COUNT_OUT=$OUT openroad -no_splash -no_init -exit scripts/fast_count.tcl
   COUNT_OUT=$OUT COUNT_SWAPS=$OUT/swaps.tsv COUNT_CORNER=FF openroad -no_splash -no_init -exit scripts/fast_count.tcl
   COUNT_OUT=$OUT COUNT_SWAPS=$OUT/swaps.tsv COUNT_CORNER=TT openroad ...
   COUNT_OUT=$OUT COUNT_SWAPS=$OUT/swaps.tsv COUNT_MODE=scan_shift COUNT_CORNER=SS openroad ...   (and FF)
   COUNT_OUT=$OUT COUNT_SWAPS=$OUT/swaps.tsv COUNT_MODE=power openroad ...
   COUNT_OUT=$OUT/replay COUNT_SWAPS=$OUT/swaps.tsv openroad ...
   python3 scripts/fast_count.py $OUT --replay $OUT/replay

The first session counts, swaps and writes ``swaps.tsv``, and the others apply that list. The SS session took 90 s
and the seven sessions 5 minutes, two at a time. The reports (``summary.txt``, ``ports.tsv``, ``swaps.tsv``,
``cells_by_master.tsv`` and the leakage tables) stay in the build folder, and the tables below are taken from them.

The session reproduces sign-off's figures. With ``COUNT_SDC=constraints/func.sdc`` (889 ps) the SS session reads
+25.27 ps of setup, +20.39 ps of hold, +64.30 ps on ``bb_q[0]`` and 36.20 ps of port skew, where sign-off's report of
``ddc_metal`` gives +25.275, +20.391, +64.304 and 36.197 ps. The power session gives 26.946 mW for the standard cells,
which is sign-off's ``power_mw - macro_power_mw``. A fresh session that applied ``swaps.tsv`` read every one of the
17,231 setup endpoints to the same 0.01 ps as the session that made the swaps.

The script stops on a swap list whose master does not match the design (``_71099_ is AO21x1_ASAP7_75t_R, and the swap
list expects NAND2xp5_ASAP7_75t_L``), on a row it cannot parse and when ``COUNT_OUT`` is not set, and the summary
stops when a table is missing (``power.tsv is missing``). Each of these was run once.

Setup at SS before the swap
---------------------------

At 800 ps, 526 of the 17,231 setup endpoints are under +10 ps, 381 of them negative, with a worst slack of -63.73 ps
and a TNS of -9,466.6 ps. They lie in five units (``u_ifft`` 224, ``u_fft`` 197, ``u_tracking_loop`` 43,
``u_nco_rotator`` 34 and ``u_real_split`` 28). A path's class is named by its start and end, and the first rule that
matches wins: ports, clock crossings, scan chain, macro reads and writes, the frame sequencer into the loop, the NCO
frequency and phase registers (NCO recursion), then the FFT and IFFT, then the units at both ends.

.. list-table:: Setup at SS by path class (ps)
   :header-rows: 1

   * - class
     - under +10 ps
     - worst
     - TNS
     - under +10 ps after the swap
     - worst after the swap
   * - IFFT arithmetic
     - 214
     - -63.73
     - -4,333.0
     - 0
     - +18.67
   * - frame sequencer to loop
     - 43
     - -63.47
     - -2,251.8
     - 35
     - -35.62
   * - NCO rotator products (``u_nco_rotator`` inside)
     - 28
     - -60.36
     - -402.3
     - 0
     - +20.09
   * - NCO recursion (frequency and phase)
     - 6
     - -53.01
     - -109.8
     - 0
     - +22.79
   * - FFT arithmetic
     - 197
     - -51.26
     - -2,086.3
     - 0
     - +10.64
   * - real split into the IFFT
     - 10
     - -51.30
     - -178.3
     - 0
     - +87.21
   * - real split arithmetic (``u_real_split`` inside)
     - 28
     - -19.33
     - -105.0
     - 0
     - +14.60
   * - clock-gate enables
     - 0
     - +28.51
     - 0
     - 0
     - +33.95
   * - east port, ``bb_`` out
     - 0
     - +33.30
     - 0
     - 0
     - +33.30
   * - east port, ``cr_`` in
     - 0
     - +44.05
     - 0
     - 0
     - +44.05
   * - scan ports
     - 0
     - +185.80
     - 0
     - 0
     - +185.80
   * - west port, ``adc_`` in
     - 0
     - +239.59
     - 0
     - 0
     - +239.59
   * - macro reads
     - 0
     - +255.87
     - 0
     - 0
     - +255.87
   * - all endpoints
     - 526
     - -63.73
     - -9,466.6
     - 35
     - -35.62

The scan-shift mode at 10 ns is unchanged: +2,373.03 ps of setup at SS before and after every swap, nothing under
+10 ps. The other classes (reset inputs, ring ports, crossings, macro writes, the remaining unit pairs) keep more than
+11 ps. The least of them is inside ``u_bin_buffer``, at +11.44 ps.

Cells on the failing paths
--------------------------

From each failing endpoint, worst first, the script walks back through every pin under +10 ps and stops at registers,
ports and pins already walked. That gives exactly the cells that lie on some path under the margin, 7,904 of them, and
each is charged to the class of the worst endpoint that reaches it. ``cells_by_master.tsv`` gives them by master.

.. list-table:: Cells on the paths under +10 ps at SS, delivered design (flavours count every cell, flops included)
   :header-rows: 1

   * - class
     - cells
     - LVT
     - RVT
     - SLVT
     - flops
     - swapped
   * - IFFT arithmetic
     - 3,087
     - 2,844
     - 229
     - 14
     - 105
     - 2,968
   * - FFT arithmetic
     - 2,327
     - 1,920
     - 403
     - 4
     - 139
     - 2,183
   * - NCO rotator products
     - 1,124
     - 1,100
     - 16
     - 8
     - 33
     - 1,083
   * - frame sequencer to loop
     - 778
     - 643
     - 0
     - 135
     - 7
     - 636
   * - real split arithmetic
     - 376
     - 246
     - 130
     - 0
     - 43
     - 333
   * - real split into the IFFT
     - 111
     - 54
     - 56
     - 1
     - 10
     - 100
   * - NCO recursion
     - 101
     - 52
     - 49
     - 0
     - 19
     - 82
   * - all classes
     - 7,904
     - 6,859
     - 883
     - 162
     - 356
     - 7,385

The arithmetic cones are mostly XNOR2x2, XOR2x2, MAJx2 and AO21x1 (the IFFT alone has 990 XNOR2x2 and 334 MAJx2). The
frame-sequencer path already held 135 of the design's 162 SLVT cells, which the setup repair at 889 ps had placed.
One FFT cell is a hold delay cell and is left alone.

The flops keep their masters. Their outputs also start the scan chain's shift paths, whose FF hold (+12.24 ps) is the
least in the design, and their clock pins are sinks of the tree that sets the port skew. The clock tree, the spare
groups, the tie cells and the hold delay cells are never swapped.

SLVT swap
---------

The first round took 7,385 cells to their SLVT twins (6,502 LVT and 883 RVT). It closed every class but one. The
second round found no cell left to swap, since every cell on the remaining paths is SLVT or a flop.

.. code-block:: text

   fast_count: cells delivered: 7904 on failing paths, SLVT 162, flop 356, hold cell 1, to swap 7385
   fast_count: round 1: 7385 cells to SLVT
   fast_count: setup slvt_1: 17231 endpoints, worst -35.62 ps, 35 under +10.0 ps, 35 negative, TNS -817.5 ps
   fast_count:   class frame sequencer to loop               35 under, worst   -35.62 ps, TNS    -817.5 ps
   fast_count: cells slvt_1: 455 on failing paths, SLVT 449, flop 6
   fast_count: round 2: no cell left to swap

The 35 endpoints left are 19 bits of the integrator output ``integ`` and 16 of ``freq_readback`` in
``u_tracking_loop``, all launched from ``u_frame_sequencer.count``. The frame end is decoded from the count
(``count == 47``) and becomes the ring settings' ``apply`` and then the loop's initial-load select, ahead of the
35-bit adder and its clamp. The worst path of the end state:

.. code-block:: text

   Fanout     Cap    Slew   Delay    Time   Description
                    48.71    3.02  367.28 ^ u_frame_sequencer.count[0]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.25   29.05   70.82  438.10 ^ u_frame_sequencer.count[0]$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_L)
        2    1.62   21.24   22.31  460.41 ^ _68304_/Y (OR4x1_ASAP7_75t_SL)
        2    1.35   18.26   19.88  480.29 ^ _68320_/Y (OR3x1_ASAP7_75t_SL)
        2    1.80   18.36   12.83  493.12 v _68329_/Y (INVx1_ASAP7_75t_SL)
        2   10.07   21.26   21.86  514.98 v place1597/Y (BUFx6f_ASAP7_75t_SL)
        3    7.35   50.14   37.71  552.69 ^ _91333_/Y (NAND2x2_ASAP7_75t_SL)
        2    3.24   37.01   21.48  574.17 v _91450_/Y (NOR2x2_ASAP7_75t_SL)
        6    6.54   22.80   32.18  606.35 v clone2648/Y (BUFx3_ASAP7_75t_SL)
        2    1.50   12.06   23.22  629.57 v rebuffer4986/Y (BUFx2_ASAP7_75t_SL)
        2    1.33   19.88   27.76  657.33 v _92090_/Y (AO22x1_ASAP7_75t_SL)
        3    2.92   16.55   25.51  682.85 v place1438/Y (BUFx2_ASAP7_75t_SL)
      ... 16 more SLVT cells of the adder and clamp ...
                    21.45    0.03 1126.78 v u_tracking_loop.integ[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                    35.62    2.07 1111.01 ^ u_tracking_loop.integ[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                           -27.00 1084.01   clock uncertainty
                            22.95 1106.96   clock reconvergence pessimism
                           -15.44 1091.52   library setup time
                                  -35.27   slack (VIOLATED)

Taking the six ``count`` flops to SLVT as well, for one timing, gives -21.03 ps and a TNS of -323.7 ps on the same 35
endpoints. The flops were then put back, and the worst slack read -35.62 ps again.

The delivered design has 16,590 RVT cells, and at 800 ps 8,874 of them are under the flow's RVT threshold of +150 ps
(at 889 ps 3,722 already are). 883 of those are in the SLVT swap, and the other 7,991 went back to LVT. The LVT inputs
load their drivers about 4% more than the RVT ones, which took three FFT twiddle-product endpoints to +9.65 ps. A round
after the LVT step swapped 45 more cells and restored them. The end state (7,430 cells to SLVT, 7,991 to LVT) has the
same 35 endpoints, with a worst slack of -35.27 ps and a TNS of -805.1 ps.

Hold, other corners and shift mode
----------------------------------

.. list-table:: Worst hold slack (ps)
   :header-rows: 1

   * - session
     - delivered
     - SLVT swap
     - end state
   * - functional, FF
     - +12.24
     - +7.51 (1 under +10)
     - +7.61 (1 under +10)
   * - scan shift, FF
     - +12.24
     - +7.51 (1 under +10)
     - +7.61 (1 under +10)
   * - functional, TT
     - +16.54
     - +16.54
     - +16.54
   * - functional, SS
     - +20.39
     - +20.39
     - +20.39

The one endpoint under +10 ps is ``u_ifft.u_twiddle64.saturated`` D, which had +17.76 ps. Three of the four cells on
its shortest path were swapped, and its capture clock arrives 60 ps after the launch clock. One hold delay cell at the
pin, as the flow's repair on extracted wires places, would cover it. The swap takes more than 1 ps of hold from 2,344
endpoints at FF and at most 19.7 ps, and the 22 endpoints that lose more than 15 ps all keep at least +23.4 ps. Three
more come near the margin, ``u_fft.u_twiddle2.out_re[12]`` (+16.88 to +11.33 ps) and
``u_ifft.u_butterfly2.g_commutator.top_delayed_re[1]`` and ``[0]`` (+11.73 and +11.97 ps). Setup at TT is
+106.30 ps and at FF +147.32 ps, both on ``bb_q[0]`` and unchanged by the swap.

East and west ports
-------------------

No port path is under the margin, and no port bit changes with the swap. Setup is at SS and hold at FF, both against
the new budgets (the hold budget is 0).

.. csv-table:: Port slack (ps), the same before and after the swap
   :header: port, direction, budget, setup at SS, hold at FF

   adc_data[0], input, 320, +256.93, +24.52
   adc_data[1], input, 320, +239.59, +32.72
   adc_data[2], input, 320, +260.42, +23.00
   adc_data[3], input, 320, +271.15, +16.95
   adc_data[4], input, 320, +260.60, +22.73
   adc_data[5], input, 320, +259.63, +23.38
   adc_data[6], input, 320, +259.92, +23.29
   adc_data[7], input, 320, +249.86, +26.66
   adc_data[8], input, 320, +259.97, +23.34
   adc_data[9], input, 320, +259.31, +23.63
   adc_data[10], input, 320, +260.26, +23.08
   adc_data[11], input, 320, +259.35, +23.45
   adc_data[12], input, 320, +259.00, +24.21
   adc_data[13], input, 320, +259.03, +23.68
   adc_data[14], input, 320, +258.46, +24.09
   adc_data[15], input, 320, +258.45, +23.98
   adc_data[16], input, 320, +259.68, +24.62
   adc_data[17], input, 320, +241.21, +32.89
   adc_data[18], input, 320, +259.46, +24.80
   adc_data[19], input, 320, +259.75, +24.61
   adc_data[20], input, 320, +261.69, +23.28
   adc_data[21], input, 320, +257.03, +25.26
   adc_data[22], input, 320, +257.22, +25.14
   adc_data[23], input, 320, +257.07, +25.32
   adc_data[24], input, 320, +258.58, +24.58
   adc_data[25], input, 320, +257.29, +25.44
   adc_data[26], input, 320, +258.28, +25.07
   adc_data[27], input, 320, +258.01, +25.19
   adc_data[28], input, 320, +256.63, +25.23
   adc_data[29], input, 320, +260.76, +23.44
   adc_data[30], input, 320, +260.88, +23.34
   adc_data[31], input, 320, +261.77, +22.96
   bb_i[0], output, 520, +129.37, +50.96
   bb_i[1], output, 520, +113.70, +58.34
   bb_i[2], output, 520, +114.38, +57.27
   bb_i[3], output, 520, +132.19, +49.85
   bb_i[4], output, 520, +121.76, +54.14
   bb_i[5], output, 520, +125.33, +52.47
   bb_i[6], output, 520, +127.86, +51.71
   bb_i[7], output, 520, +133.18, +49.45
   bb_i[8], output, 520, +121.57, +54.67
   bb_i[9], output, 520, +126.08, +52.42
   bb_marker, output, 520, +123.75, +53.33
   bb_q[0], output, 520, +33.30, +86.54
   bb_q[1], output, 520, +118.93, +55.47
   bb_q[2], output, 520, +132.64, +49.71
   bb_q[3], output, 520, +132.76, +49.70
   bb_q[4], output, 520, +137.59, +48.64
   bb_q[5], output, 520, +138.23, +47.39
   bb_q[6], output, 520, +139.48, +46.97
   bb_q[7], output, 520, +137.53, +47.78
   bb_q[8], output, 520, +146.02, +44.33
   bb_q[9], output, 520, +140.45, +46.75
   bb_valid, output, 520, +115.52, +56.84
   cr_err[0], input, 520, +73.20, +15.19
   cr_err[1], input, 520, +71.62, +16.95
   cr_err[2], input, 520, +70.98, +17.62
   cr_err[3], input, 520, +44.05, +29.67
   cr_err[4], input, 520, +70.79, +17.47
   cr_err[5], input, 520, +69.46, +18.12
   cr_err[6], input, 520, +67.46, +18.67
   cr_err[7], input, 520, +68.75, +17.74
   cr_err[8], input, 520, +68.26, +18.28
   cr_err[9], input, 520, +68.68, +18.70
   cr_err[10], input, 520, +65.73, +19.17
   cr_err[11], input, 520, +59.68, +23.22
   cr_err[12], input, 520, +64.20, +21.04
   cr_err[13], input, 520, +64.76, +20.11
   cr_err[14], input, 520, +64.26, +20.73
   cr_err[15], input, 520, +61.46, +22.63
   cr_err_valid, input, 520, +63.31, +23.86

The worst bits for setup are ``bb_q[0]`` (+33.30 ps), ``cr_err[3]`` (+44.05 ps) and ``adc_data[1]`` (+239.59 ps),
and for hold ``cr_err[0]`` (+15.19 ps) and ``adc_data[3]`` (+16.95 ps).

Port skew is measured as sign-off measures it, over the 94 registers on ``clk`` port paths, each at the midpoint of its
early and late arrival, against the mean arrival of all the clock's registers. The tree was not touched, so the figures
are those of release 1.3 against a limit that falls from 44.45 to 40 ps.

.. list-table:: Port skew of ``clk`` (ps), before and after the swap
   :header-rows: 1

   * - corner
     - port skew
     - farthest register
     - mean arrival
   * - SS
     - 36.20
     - ``u_input_buffer.lane_pairs[244]``
     - 301.14
   * - TT
     - 27.07
     - ``u_ifft.u_butterfly4.out_valid``
     - 217.94
   * - FF
     - 23.27
     - ``u_ifft.u_butterfly4.out_valid``
     - 171.45

The port skew of ``ring_clk`` is 2.16 ps at SS against 250 ps.

Leakage and power
-----------------

The swaps are priced from the SS Liberty of sign-off's power run (the power corner of the limits is SS), with each
cell's leakage group that has no condition, which is the Liberty's mean over the cell's states.

.. list-table:: Leakage of the swapped cells at SS, Liberty state means
   :header-rows: 1

   * - swap
     - cells
     - before (uW)
     - after (uW)
     - added (uW)
   * - to SLVT (all masters)
     - 7,430
     - 108.5
     - 753.4
     - +644.9
   * - of which XNOR2x2 L to SL
     - 1,984
     - 44.5
     - 284.2
     - +239.7
   * - of which XOR2x2 L to SL
     - 638
     - 14.4
     - 91.7
     - +77.3
   * - of which MAJx2 L to SL
     - 574
     - 10.6
     - 67.5
     - +56.9
   * - RVT back to LVT
     - 7,991
     - 15.1
     - 103.0
     - +87.9

An SLVT XNOR2x2 leaks 143.3 nW at SS against 22.4 nW in LVT, and an LVT MAJx2 18.4 nW against 2.7 nW in RVT.
``leakage_slvt.tsv`` and ``leakage_lvt.tsv`` give every master.

The power at 800 ps is sign-off's power of ``ddc_metal`` at 889 ps with internal and switching power scaled by
889/800, because the workload's activity was simulated at 889 ps and the activity per cycle stays the same. Leakage
does not scale. The power session also applied the swaps, which gives their internal and switching power too.

.. list-table:: Standard-cell power on the workload at SS (mW)
   :header-rows: 1

   * - state
     - internal
     - switching
     - leakage
     - total at 889 ps
     - at 800 ps
   * - delivered
     - 16.536
     - 9.860
     - 0.550
     - 26.946
     - 29.88
   * - SLVT swap
     - 17.299
     - 9.894
     - 0.921
     - 28.114
     - 31.14
   * - SLVT swap and RVT to LVT
     - 17.581
     - 9.933
     - 0.978
     - 28.492
     - 31.55

Against the goal of 31.6 mW there are three readings:

- The delivered power scaled, plus the Liberty's leakage of the swaps (+0.645 and +0.088 mW), gives 30.62 mW.
- The session with every swap gives 31.55 mW, 0.05 mW under the goal. The SLVT and LVT masters also draw 1.04 mW more
  internal power at 889 ps, which the first reading leaves out. This reading is computed as sign-off's power run
  computes it.
- The timer weighs each leakage state by the product of its pins' probabilities, output pins included, so for an
  XNOR2x2 it reads half the Liberty's mean (71.6 against 143.3 nW). With every cell at the Liberty's mean the leakage
  is 0.754 mW delivered and 1.486 mW with every swap, and the total 32.06 mW, 0.46 mW over.

Without the RVT-to-LVT step the session gives 31.14 mW. For the delivered design the scaling gives 29.88 mW, and the
project's power estimate that simulates the workload at 800 ps reads 29.90 mW on the delivered design (run
``power-800``, ``runs/release_1_4_groundwork.rst``).

The SLVT share rises from 162 of the 56,388 placed cells (0.3%) to 7,592 (13.5%), against 28%.

Conclusion
----------

.. list-table:: Levers at 800 ps
   :header-rows: 1

   * - lever
     - what this count shows
   * - SLVT on the failing cones
     - closes 491 of the 526 endpoints and every class but one, worst -63.73 to -35.62 ps, with 7,430 cells (13.5%
       SLVT) and 0.37 mW (timer) to 0.65 mW (Liberty) of leakage
   * - SLVT flops on the remaining paths
     - 14.6 ps more on the frame-sequencer path (-35.62 to -21.03 ps), not enough alone
   * - synthesis and repair at 800 ps
     - not run. A repair that sizes and swaps only what each path needs should use fewer SLVT cells than whole
       cones, and the power margin of 0.05 mW needs that
   * - shorter clock insertion
     - on the remaining path the 5% derates on the two branches below the common point (161 and 128 ps) cost
       14.4 ps, the most that a shorter tree could give back there
   * - placement
     - the remaining path carries four repair buffers (103 ps), and its launch branch is 18.9 ps longer than the
       capture branch at nominal delay. Neither was measured further
   * - RTL restructuring
     - the ``count == 47`` decode (OR4, OR3 and INV, 55.0 ps) sits ahead of the loop's load select. A frame end
       loaded from a register one edge earlier, as the sequencer already does for its start strobes, would remove it,
       about +19.7 ps on the worst endpoint by the path's own delays (not timed)

Only the frame sequencer to loop class remains after the swap, with 35 endpoints at -35.27 ps, and every cell on it is
SLVT already. SLVT flops (14.6 ps) and the whole tree skew of the path (18.9 ps) together would still leave it under
the margin, so it needs an RTL change, a registered frame end in ``frame_sequencer``. Every other class passes with
the swap, the FFT closest at +11.40 ps. The ports pass with at least +33 ps of setup and +15 ps of hold, and the port
skew keeps 3.8 ps under the new 40 ps. The power estimate sits at the goal, so the swap as counted here leaves no
room, and the RVT-to-LVT step (0.41 mW) is the first to drop.

Not checked
-----------

- No database was written, placed or routed. The swapped cells share the footprints of their masters, but legality,
  DRC and extraction were not run, and the parasitics are release 1.3's.
- The power of the swapped design is an estimate from the activity simulated at 889 ps. The workload was simulated at
  800 ps on the delivered design only (run ``power-800``), and the macros' power was not estimated.
- Hold after the swap is short at one endpoint (+7.61 ps at FF), and no hold cell was added or timed.
- The RTL change for the frame sequencer was neither written nor timed. Its +19.7 ps is read from the path's delays.
- TT was timed in the functional mode only, and scan shift at SS and FF only. Pulse width, minimum period and the
  other checks of sign-off were not run, and sign-off itself was not run on anything.
- The cell area was not recounted. The L, R and SL masters of a cell have the same size, so the swap leaves the
  8,297.7 um2 of release 1.3 unchanged against the 8,800 um2 goal.
