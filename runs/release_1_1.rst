Release 1.1
===========

Run ``release-1.1b``: one ``make signoff`` from a fresh clone of commit fc73459, placed beside the locked limits so
that sign-off's lock check compares the project with them, with ``build/`` a link to an empty folder under
``/var/cache``, at the pinned thread counts (4 to placement and for the ECO, 6 from the clock tree to the GDS). No stage
was run by hand and nothing was taken from an earlier build. The command rebuilt the frozen database to GDS, with the
hold repair on extracted wires (``hold_on_extracted_wires.rst``), ran the whole ``signoff run`` of ``ddc``, the
project's checks and the views on it, applied the rounding ECO with its own hold repair, and ran the same on the ECO
database. It ended with exit 0 after 7,374 s and gives SIGNOFF PASS at both levels, with the lock and record checks
passed inside the run and the project's own checks and the views passed on both databases. ``signoff run --release``,
run afterwards on the same build with outputs of its own, passes at both levels.

.. code-block:: text

   SIGNOFF PASS ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ddc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed          (ddc; 2 of 2 at ddc_eco)
   PASS  record       21 of 21 items passed        (ddc; 22 of 22 at ddc_eco)
   check_floorplan: 109 passed, 0 failed           (frozen and ECO databases)
   check_targets: 0 failed                         (bin_quant 392.5 ps frozen, 359.5 ps after the ECO)
   SCAN PASS, XCHECK PASS, VIEWS PASS (0 failed)   (both)
   make signoff exit 0 after 7374 s
   signoff run signoff/ddc.toml --release          SIGNOFF PASS ddc: 29 passed
   signoff run signoff/ddc_eco.toml --release      SIGNOFF PASS ddc_eco: 30 passed

The frozen database of this run is the one of run ``route-fix``, built stage by stage in the working checkout: the
synthesized netlist and the placed, clock-tree, repaired and final databases compare equal byte for byte, and so do the
final reports. The ECO's patched and final databases compare equal to those of ``eco-fix``. Every sign-off figure
equals those runs', except the mutants check, whose own proof of mutant 100 ended in time at ``ddc`` in this run
(18 of 20 control mutants caught, 4 proved equivalent) and not in ``route-fix`` (17 of 20, 3), and the simulator's run
time. No stage met DRT-1231, so the restart was not exercised in this run either. The hold repair routed 364 buffers
in one round of the frozen flow and 18 in one round of the ECO.

Before and after
----------------

Sign-off's figures of release 1.0 (run ``release-1.0``) and release 1.1 (this run). Power and IR drop are estimates,
because the SRAM views are typical only and sign-off adds the specification's macro powers to them.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 frozen
     - 1.0 ECO
     - 1.1 frozen
     - 1.1 ECO
   * - total power (mW)
     - 101.31
     - 101.44
     - 97.16
     - 97.31
   * - macros (mW)
     - 69.75
     - 69.75
     - 69.72
     - 69.72
   * - standard cells (mW)
     - 31.56
     - 31.69
     - 27.44
     - 27.59
   * - clock network (mW)
     - 6.77
     - 6.78
     - 4.80
     - 4.81
   * - sequential (mW)
     - 11.85
     - 11.88
     - 9.58
     - 9.62
   * - combinational (mW)
     - 12.94
     - 13.03
     - 13.06
     - 13.17
   * - leakage, all cells and macros (mW)
     - 2.45
     - 2.46
     - 2.38
     - 2.39
   * - setup, func, SS
     - +15.4 ps
     - +14.8 ps
     - +35.2 ps
     - +35.1 ps
   * - hold, func, SS
     - +19.3 ps
     - +19.4 ps
     - +38.0 ps
     - +37.8 ps
   * - setup, func, TT
     - +129.8 ps
     - +131.3 ps
     - +137.2 ps
     - +136.9 ps
   * - hold, func, TT
     - +19.0 ps
     - +17.8 ps
     - +22.7 ps
     - +22.7 ps
   * - setup, func, FF
     - +171.8 ps
     - +171.8 ps
     - +174.1 ps
     - +173.7 ps
   * - hold, func, FF
     - +11.1 ps
     - +10.0 ps
     - +14.1 ps
     - +14.1 ps
   * - hold, scan_shift, FF
     - +11.1 ps
     - +10.0 ps
     - +14.1 ps
     - +14.1 ps
   * - setup, scan_shift, SS
     - +3.60 ns
     - +3.60 ns
     - +3.59 ns
     - +3.59 ns
   * - clk mean insertion, SS
     - 301.7 ps
     - 301.9 ps
     - 305.9 ps
     - 306.3 ps
   * - ring_clk mean insertion, SS
     - 321.3 ps
     - 321.3 ps
     - 317.0 ps
     - 317.0 ps
   * - clk mean insertion, FF
     - 172.2 ps
     - 172.3 ps
     - 174.2 ps
     - 174.5 ps
   * - ring_clk mean insertion, FF
     - 180.1 ps
     - 180.1 ps
     - 177.5 ps
     - 177.5 ps
   * - port skew
     - 41.1 ps
     - 41.1 ps
     - 35.8 ps
     - 35.5 ps
   * - clock-pin slew at TT
     - 59.1 ps
     - 59.1 ps
     - 41.4 ps
     - 44.4 ps
   * - IR drop, worse rail
     - 1.71%
     - 1.71%
     - 2.01%
     - 2.01%
   * - placed cells
     - 58,159
     - 58,608
     - 58,805
     - 59,269
   * - cell area
     - 8,252 um2
     - 8,301 um2
     - 8,414 um2
     - 8,466 um2
   * - wire length
     - 227,413 um
     - 230,294 um
     - 247,621 um
     - 251,161 um
   * - nets rerouted by the ECO
     - 
     - 914
     - 
     - 754
   * - cells added / removed by the ECO
     - 
     - 575
     - 
     - 590
   * - hold buffers (scripts/hold_buffers.tcl)
     - 3,223
     - 
     - 4,284
     - 
   * - clock buffers (scripts/cell_classes.tcl)
     - 1,154
     - 
     - 923
     - 
   * - clock gates
     - 69
     - 69
     - 99
     - 99
   * - scan chain lengths
     - 688 and 689
     - 690 and 691
     - 689 and 690
     - 691 and 692

Open items
----------

``signoff/pending`` is empty. What remains weak is listed in the README: more hold buffers than in release 1.0, the
repair on extracted wires timing shift mode through the functional constraints, the answer for mutant survivor 100
resting on a differential run with an undecided proof, and the DRT-1231 restart still not exercised by a routed run.

First build
-----------

Run ``release-1.1``: one ``make signoff`` from a fresh clone of commit 220b6fd, placed beside the locked limits so that
sign-off's lock check compares the project with them, with ``build/`` a link to an empty folder under ``/var/cache``, at
the pinned thread counts (4 to placement and for the ECO, 6 from the clock tree to the GDS). No stage was run by hand and
nothing was taken from an earlier build. The command rebuilt the frozen database to GDS, ran the whole ``signoff run`` of
``ddc``, the project's checks and the views on it, applied the rounding ECO, and ran the same on the ECO database.
It ended with exit 0 after 6,013 s. Sign-off gives SIGNOFF OPEN at both levels: every check passes except the goals,
where the setup and hold margins fail and stand in ``signoff/pending`` with their causes. The standard-cell power goal
passes at both levels (27.22 and 27.36 mW against 28.4). The lock check passed inside the run, and so did the record
check against ``runs/signoff.csv``. The project's own checks and the views passed on both databases. ``signoff run
--release``, run afterwards on the same build, fails at both levels, because it allows nothing to be open.

.. code-block:: text

   SIGNOFF OPEN ddc (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ddc_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
           fail setup_slack_ns: 0.003449 (at least 0.01) [open: ...]
           fail hold_slack_ns: 0.008244 (at least 0.01) [open: ...]
           fail setup_slack_ns: 0.002995 (at least 0.01) [open: ...]
           fail hold_slack_ns: 0.001608 (at least 0.01) [open: ...]
   PASS  lock         3 of 3 items passed
   PASS  record       21 of 21 items passed
   check_floorplan: 109 passed, 0 failed      (frozen and ECO databases)
   check_targets: 0 failed                    (both)
   SCAN PASS, XCHECK PASS, VIEWS PASS          (both)
   make signoff exit 0 after 6013 s
   signoff run signoff/ddc.toml --release      SIGNOFF FAIL ddc: 28 passed; failed: goals
   signoff run signoff/ddc_eco.toml --release  SIGNOFF FAIL ddc_eco: 29 passed; failed: goals

The frozen database of this run is the one of run ``route-power``, built stage by stage in the working checkout: the
placed and clock-tree databases compare equal byte for byte, and so do the final reports. The ECO database compares
equal to that of ``eco-power``, and every sign-off figure equals those runs' (``power_recovery.rst``). The ECO routed
its touched nets in one round and met no DRT-1231, so its restart was not exercised in that run either.
