Standard-cell power
===================

Release 1.0 spends 31.6 mW in its standard cells on the sustained workload at SS (sign-off's power check, run
``release-1.0``), beside 69.7 mW that the macro views charge. The goal for release 1.1 is 28.4 mW at the same function,
outline and margins. Each step below was judged before routing with ``make power``, which simulates the workload on
the database's gate netlist, annotates every pin from a SAIF of the steady window, and runs ``report_power`` at SS. On
the release 1.0 database it reads 31.79 mW against sign-off's 31.56 mW.

Where the power went
--------------------

Sign-off's instance table of release 1.0, grouped by class and register:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
   * - flops
     - 8,264
     - 11.85
   * - clock buffers
     - 1,154
     - 6.69
   * - hold buffers
     - 3,223
     - 0.82
   * - clock gates
     - 69
     - 0.08
   * - other logic
     - 45,449
     - 12.12

The 69 clock gates already covered 7,384 of the 8,264 flops, and the register groups that carry data only in 32 of
the 48 cycles of a block (butterfly outputs, twiddle products, split lanes, bin-buffer and output-buffer registers)
were enabled in exactly those 32. The groups that were clocked in almost every cycle were the commutator delay lines.
The enable rates below are the gated clock's toggle rate over the clock's, from sign-off's activity.

.. list-table:: The largest gated groups of release 1.0
   :header-rows: 1

   * - group
     - flops
     - enabled
     - mW
   * - FFT commutator 1 (16-word lines)
     - 1,222
     - 1.000
     - 2.12
   * - FFT commutator 2 (8-word lines)
     - 614
     - 0.833
     - 0.94
   * - IFFT stage 2 (16-word lines)
     - 576
     - 1.000
     - 0.96
   * - FFT commutator 3 (4-word lines)
     - 310
     - 0.750
     - 0.42
   * - IFFT stage 3 (8-word lines)
     - 289
     - 0.833
     - 0.44
   * - FFT twiddle 1 and 2 products
     - 267 each
     - 0.667
     - 0.3 each
   * - input-buffer lane pairs
     - 256
     - 0.667
     - 0.17

A 16-word line holds live words in every cycle of the frame and an 8-word line in 40 of them, so no valid signal can
gate them without pushing one block's words into the next. Their cost comes from the structure: every word moves in
every shift.

Delay lines as circular buffers
-------------------------------

A line of 16 words is now a circular buffer of 15 words and an output register. A word is written once and read once,
so each buffer word is clocked once in 15 shifts under a gate of its own, and only the output register clocks in every
shift. The read multiplexer sits between two registers. The unit benches and the locked top-level bench pass
bit-exact, and so do the mutants and coverage bars.

The first version (commit ``1fb47b4``) built every line of 4 words or more this way. Its read multiplexers added
199 um2 of cells (FFT commutators 1 to 3: +87.7, +36.9, +10.7; IFFT stages 2 to 4: +40.6, +17.1, +6.3), and the
starting utilization of the fixed outline rose to 53.27%, outside the 52% +-1 that ``make check`` holds (run
``eco-tree`` failed it). The 8-word and 4-word lines were estimated to save 1.2 mW of the 3.5 mW, so they went back to
shift registers (commit ``3db1e36``): the floorplan now reads 52.82%, with 8,281 flops and 99 clock gates.

No other register group was gated. Every group that carries data in 32 of 48 cycles was already gated by its valid.
The two groups left (line output registers in their dead edges and buffer writes during the drain cycles) would save
about 0.23 mW together, and both would change a line's contents in cycles that the equivalence of old and new lines
was argued on, so they were left as they are.

Clock tree
----------

The tree was studied on the release 1.0 placement (run ``cts-clusters``: the tree alone, then ``make power``'s
activity, placement estimates at SS). The builder's own clustering by buffer load gave 535 leaf buffers of BUFx8 for
761 ungated sinks and the subtrees of the gates. Clusters of up to 30 registers within 25 um gave 175, for 1.3 mW less
clock power, but left leaves that spanned up to 52 um with 80 to 160 ps of slew. Upsizing alone did not mend them,
because their slew came from the wire. The tree script therefore sizes each driver whose sinks see more than 55 ps at
SS, up to BUFx16f, and cuts a leaf that is still slow in two along its longer side, both halves starting again from
BUFx8.

.. list-table:: Tree variants on the release 1.0 placement (estimates at SS)
   :header-rows: 1

   * - variant
     - clock buffers
     - worst clock-pin slew (ps)
     - clock power (mW)
   * - builder's clustering, sized
     - 1,142
     - 59.9, 3 pins over 55
     - 6.98
   * - 30 registers within 60 um, sized
     - 720
     - 148, 135 pins over 55
     - 5.34
   * - 30 registers within 25 um, sized and split
     - 771
     - 64.3, 1 pin over 55 (10 rounds)
     - 5.44

Three more changes went into the tree script with it:

- Each macro gets a leaf buffer of its own, driven from the parent of the nearest register leaf. The TT slew of 59.1 ps
  in release 1.0 was on the leaf that carried both clock pins of an input-buffer regfile beside its registers.
- Port registers on clk that arrive more than 15 ps after the mean move one level up their tree, never past a clock
  gate, while that brings them nearer. In the estimate they arrived up to 65 ps late (the limit is 44 ps), and the
  release 1.0 port skew was set by ``u_real_split.g_lane[0].u_lane.saturated``, which sits two buffers below a clock
  gate. 63 registers moved, and all now sit within -18 to +14 ps of the mean in the estimate.
- The ring clock's delay buffers are counted again against the new insertion: 10 (was 12).

First routed run
----------------

Run ``route-tree`` took the first version of the RTL and the new tree script through detailed routing and extraction
(``make route``, 4 threads to placement and 6 after). At the clock tree ``make power`` read 26.90 mW, and on the routed
database 26.93 mW, against 31.78 and 31.79 mW for release 1.0 at the same stages.

.. list-table:: ``make power`` at the clock tree (mW, SS, workload)
   :header-rows: 1

   * - figure
     - release 1.0
     - ``route-tree``
   * - clock network
     - 6.93
     - 4.79
   * - sequential
     - 11.90
     - 8.40
   * - combinational
     - 12.94
     - 13.71
   * - standard cells
     - 31.78
     - 26.90

The combinational rise is the read multiplexers. The tree had 990 clock buffers (was 1,112), 2,919 hold buffers (was
3,164) and a mean insertion of 311.5 ps at SS (was 318.1); setup was +25.5 ps at SS after extraction. Hold at FF was
+2.9 ps, from +13.9 ps in the clock-tree estimate. The worst paths were scan inputs whose capture clock runs through
two split leaves, and an extracted FF corner read them 11 to 12 ps worse than the estimate, against 4 ps in release
1.0. Only three endpoints were under 10 ps, two of them scan inputs fed from another leaf or a port.

A first try with a 25 ps margin on every path (the first attempt of run ``route-power``) stopped at the clock tree:
about 10,000 endpoints, mostly shift paths, sat between 15 and 25 ps, and the repair ran out of buffers after 11,437
(RSZ-0060). The margin went back to 15 ps, and during the repair the 976 scan flops whose scan input comes from a flop
on another leaf, or from a port, get 10 ps more hold uncertainty on their clock pins, as the macro clock pins get 20.
The ECO on this database (run ``eco-tree``) stitched two flops into each chain at their nearest places, 0.2 to
75 um away (the chains far from the FFT output take the longest wires), gave chains of 692 and 693 flops, and
rerouted 885 nets.

Threshold voltage
-----------------

Leakage is 0.7 mW of the standard-cell power at SS, but RVT cells also spend less internal power. On the tree of
``route-tree`` (run ``cts-rvt``, one SS session with the workload's SAIF):

.. list-table::
   :header-rows: 1

   * - LVT logic with setup slack above
     - cells moved to RVT
     - standard cells (mW)
     - setup after repair (ps)
   * - (none)
     - 0
     - 26.90
     - +15.1
   * - 150 ps
     - 31,387
     - 25.82
     - +15.5, repair took 10 s
   * - 100 ps
     - 40,739
     - 25.58
     - +15.0, repair took 140 s

``repair_timing -recover_power 100`` alone changed nothing (26.97 mW). The tree script now moves logic with more than
150 ps of slack, before its setup repair. XOR, XNOR and half-adder cells stay LVT: their RVT views at FF and SS have
different arcs (STA-1111), so a session that holds both corners would time them wrongly at one.

Run route-power
---------------

Run ``route-power`` is the frozen database of release 1.1, built stage by stage in the working checkout with the 16-word
circular lines, the tree script, the RVT swap and the 10 ps of extra hold uncertainty on the 976 scan flops fed from
another leaf. Its first attempt, with a 25 ps margin everywhere, stopped at the clock tree (above). Its second attempt
also moved the 11 ring-clock delay buffers to RVT, so ``ring_clk`` arrived 80 ps after ``clk`` at SS (400.7 against
320.1 ps in the estimate), and it chose the cells one by one with the timing updated after each swap, which took about
15 minutes. The swap now keeps the ring delay buffers, and chooses its 23,234 cells on the slack before any swap.

At the clock tree ``make power`` read 27.37 mW. Sign-off (``signoff run signoff/ddc.toml --record``) reads:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  goals        5 of 8 items passed
           fail setup_slack_ns: 0.003449 (at least 0.01)
           fail hold_slack_ns: 0.008244 (at least 0.01)
   figures: ... power_mw=96.94 ... setup_slack_ns=0.003449 hold_slack_ns=0.008244 ... cell_power_mw=27.217

Every other check passes. The standard cells spend 27.22 mW (clock 4.80, sequential 9.59, combinational 12.83, against
6.77, 11.85 and 12.94 in release 1.0). The clock-pin slew at TT is 41.3 ps (was 59.1), the port skew 35.7 ps (was
41.1), set by ``u_ifft.u_butterfly2.g_commutator.g_circular.bottom_line_re[4]``, and the worse rail drops 2.01%. The
database holds 58,318 placed cells, 923 of them clock buffers and 3,801 hold buffers.

.. list-table:: Hold buffers by endpoint class (``scripts/hold_buffers.tcl`` on the final database)
   :header-rows: 1

   * - class
     - ``route-chains`` (release 1.0)
     - ``route-power``
   * - scan input, other clock gate
     - 52
     - 165
   * - scan input, same clock gate
     - 318
     - 662
   * - scan input, same leaf
     - 69
     - 258
   * - scan input from a port buffer
     - (not a class then)
     - 1
   * - between clk and ring_clk
     - 144
     - 65
   * - macro input
     - 1,711
     - 1,782
   * - register data, direct
     - 87
     - 131
   * - register data, through logic
     - 492
     - 507
   * - input port to register
     - 350
     - 230
   * - total
     - 3,223
     - 3,801

The shift paths took more buffers. The 976 flops fed from another leaf were repaired to 25 ps, which accounts for part
of it; the rest was not traced further. The RVT swap and the tree together still leave 4.3 mW less
standard-cell power than release 1.0.

Two margins are missed. The worst setup path (+3.4 ps at SS) runs from the write pointer of FFT commutator 1 through
its select buffers to the line's output register. The RVT swap took buffers on those high-fanout select nets when they
still had slack, and the global-route repair only restores 0 ps of setup, so extraction left 3.4 ps. The worst hold path
(+8.2 ps at FF) is a shift path with no hold buffer between the subtrees of two clock gates, each reached through
delay buffers that the tree builder added; the estimate at the clock tree read it about 17 ps better than extraction.

Run route-margin
----------------

Run ``route-margin`` tried the next step on the placement of ``route-power``, through detailed routing and extraction
(``make route``), without sign-off: the RVT swap also kept buffers and inverters LVT (16,243 cells moved), the 976 scan
flops fed from another leaf were held to 20 ps more hold uncertainty instead of 10, and the global-route repair restored
10 ps of setup margin instead of 0. These changes are not in the flow.

.. list-table:: Final report (extracted wires) and ``make power`` on the routed database
   :header-rows: 1

   * - figure
     - ``route-power``
     - ``route-margin``
   * - setup at SS
     - +3.4 ps
     - +33.8 ps
   * - hold at FF
     - +8.1 ps
     - +8.9 ps
   * - hold buffers
     - 3,736 at the clock tree, 3,801 final
     - 5,022 at the clock tree
   * - standard-cell power (``make power``)
     - 27.37 mW at the clock tree
     - 27.71 mW routed

Setup is mended. Hold is not: its worst path is now a data path from a register under a clock gate to one on the
ungated tree, captured through two split leaves (``clkbuf_split_12``, ``clkbuf_split_5``), and five endpoints sit between
8.9 and 9.9 ps. The estimate-to-extraction gap on clock branches through split leaves and the tree builder's delay
buffers therefore reaches data paths as well, and a margin on scan flops alone does not cover it. The next attempt
should measure that gap on the extracted tree after global routing and repair hold there, or keep the split leaves off
the paths between gated and ungated subtrees.
