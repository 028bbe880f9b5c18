Hold buffers and hold margin
============================

Run ``route-chains``: the frozen database rebuilt from synthesis with ``make gds`` (4 threads to placement, 6 from the
clock tree on), after three changes to the flow. It replaces ``route-grid`` as the frozen database, and
``signoff run signoff/ddc.toml --record`` on it gives SIGNOFF PASS. The outline is the fixed one of RTL freeze, and the
RTL did not change.

Hold buffers by cause
---------------------

``route-grid`` carried 6,652 hold buffers, 11% of its 61,553 placed cells. ``scripts/hold_buffers.tcl`` follows each chain
of hold buffers to the pin that it delays, traces the launching and capturing registers through logic, and sorts the
buffers by that endpoint. A scan input counts as "same leaf" when both flops hang on one net of the clock tree, and as
"same clock gate" when both sit below one ICG.

.. list-table:: Hold buffers by endpoint class (``scripts/hold_buffers.tcl`` on each run's final database)
   :header-rows: 1

   * - class
     - ``route-grid``
     - ``route-chains``
   * - scan input, other clock gate
     - 3,853
     - 52
   * - scan input, same clock gate
     - 245
     - 318
   * - scan input, same leaf
     - 0
     - 69
   * - between clk and ring_clk
     - 576
     - 144
   * - macro input
     - 1,448
     - 1,711
   * - register data, direct
     - 32
     - 87
   * - register data, through logic
     - 169
     - 492
   * - input port to register
     - 329
     - 350
   * - total
     - 6,652
     - 3,223

Most buffers delayed shift paths between flops below different clock gates. The chains had been stitched by location
alone, so almost every shift path left one gate's branch for another's, with up to 300 ps of clock path that launch and
capture do not share. The 5% derates on that path outweigh the short QN-to-SI wire. The second cause was the ring clock:
its tree is about 215 ps shorter than the clk tree, and ``scan_shift`` times hold on the 38 paths between the clocks,
because the tester runs both clocks in phase.

Fixes
-----

- The chains are stitched by clock and clock gate. A gate's flops are cut into 40 um columns where they spread wider, the
  groups follow one another by the x of their centre, and each is crossed in a snake of 5 um columns. The sequence is cut
  into 12 chains balanced to one flop, as before.
- After the tree is built, each chain is reordered between its lockup latches so that flops on one leaf follow one
  another, with leaves of one gate kept together. The last flop of each run stays, so chain ends and lockup latches are
  unchanged. The shift paths that change leaf fell from 3,862 to 1,024.
- Twelve BUFx2 at the ``ring_clk`` root bring its mean arrival to clk's at SS (214.5 ps apart before, 0.9 ps after, 3.3 ps
  at FF). The buffers are added one at a time until the gap is under 12 ps.
- Hold is repaired to 15 ps at the tree and at global route, in place of 10, for the margin below.

.. code-block:: text

   cts: shift paths between tree leaves, 3862 before reordering and 1024 after
   cts: 12 ring clock delay buffers, ring_clk now -0.9 ps before clk at SS and 3.3 ps at FF
   cts: hold_buffers 3164      groute: hold_wns_ff_ps 15.0      final: hold_wns_ff_ps 9.9

The macro inputs are now the largest class. The fakeram views ask for about 50 ps of hold at every corner, and the SRAM
clock pins keep 20 ps of extra hold uncertainty during repair at the tree. That uncertainty was tested once more (run
``route-chains-nomacro``, the same flow without it, routed and extracted). Global routing then read the macro inputs
15 ps worse than the tree's estimate, and extraction another 7 ps worse than global routing. Repair at global route made
up most of it: 2,804 hold buffers in all (1,246 at macros), and sign-off's slack check read +10.6 ps of hold at FF. The
uncertainty saves no hold margin that the target needs, but it leaves 0.5 ps more. It was kept, because the ECO's
routing can take a few tenths of a ps from the frozen figure, at a cost of 419 buffers.

Hold margin at FF
-----------------

On ``route-grid`` the worst hold paths at FF (+6.1 ps) were register pairs of the FFT's first twiddle stage, the IFFT's
commutators and the bin-buffer write path, all within 1 ps of each other. Nothing structural set them. Repair stopped at
its 10 ps margin on the placement and global-route estimates, and extraction read those paths about 4 ps worse. With
15 ps of margin the worst paths at FF are the input buffer's macro inputs (``adc_word`` to the regfile), at +11.1 ps in
both modes. Flat timing of two instances at the chip can take 4 to 6 ps from a block, which leaves it at least 5 ps.

Clock insertion delay
---------------------

The mean clk insertion is 318 ps at SS and 182 ps at FF, the same as before. A typical clk sink lies 8 cells deep: the
root BUFx12, one branch buffer, two buffers that balance the ungated branches against the gated ones, a leaf BUFx8, the
ICGx1, and two BUFx12 below the gate, at 30 to 45 ps each at SS, plus 37 ps from the port. The gated branches set the
depth. An ICGx1 cannot drive its up to 1,222 flops, so two or three levels follow it, and every ungated branch is padded
to match. Fewer levels would need clock gates cloned per leaf cluster or a stronger gate cell, and neither was tried.

Faster cells were tried at the tree stage only (run ``cts-slvt``: BUFx4, BUFx8 and BUFx12 in SLVT for the tree). The
mean insertion fell to 277 ps at SS and 170 ps at FF, and hold repair at the tree added 2,937 buffers in place of 3,164.
It adds about 1,100 SLVT cells (2% against the 28% allowed) and their leakage. It was not routed, so its effect on
sign-off slack, clock slew and power is not measured. It stays the next change for the tree.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-grid``
     - ``route-chains``
   * - hold buffers
     - 6,652
     - 3,223
   * - placed cells (sign-off)
     - 61,553
     - 58,159
   * - setup slack at SS, sign-off
     - +13.2 ps
     - +15.4 ps
   * - hold slack at FF, sign-off, func and scan_shift
     - +6.1 ps
     - +11.1 ps
   * - mean insertion, clk, SS / FF
     - 318.2 / 182.3 ps
     - 318.1 / 182.3 ps
   * - mean insertion, ring_clk, SS / FF
     - 103.8 / 59.4 ps
     - 329.6 / 184.0 ps
   * - clock slew at TT, sign-off (limit 60 ps)
     - 52.7 ps
     - 59.1 ps
   * - port skew at SS, sign-off (limit 44.5 ps)
     - 35 ps
     - 41.1 ps
   * - wire length
     - 219,020 um
     - 227,413 um
   * - bin_quant stage slack at SS (``make targets``)
     - 485.0 ps
     - 437.3 ps

Not checked, and weak points
----------------------------

The clock slew at TT is 59.1 ps against the 60 ps limit, at ``u_input_buffer.data_macro`` on the leaf that also clocks both
ports of an input-buffer regfile. The port skew is 41.1 ps against 44.5, set by ``u_real_split.g_lane[0].u_lane.saturated``,
the first flop of chain 9, which is a port register of ``scan_in[9]``. The chains now start and end wherever their clock
gates' groups do, not near the south edge, so the scan ports' wires are longer, and their first and last flops are not
chosen for their clock arrival. Run ``route-chains-nomacro`` was checked by sign-off's
parasitics, slack, clocks, corners and electrical checks only, and run ``cts-slvt`` stopped after the tree.
