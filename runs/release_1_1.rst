Release 1.1
===========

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
equal to that of ``eco-power``. Every sign-off figure below equals those runs'. The ECO routed its touched nets in one round and met no
DRT-1231, so its restart was not exercised in this run either.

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
     - 96.94
     - 97.08
   * - macros (mW)
     - 69.75
     - 69.75
     - 69.72
     - 69.72
   * - standard cells (mW)
     - 31.56
     - 31.69
     - 27.22
     - 27.36
   * - clock network (mW)
     - 6.77
     - 6.78
     - 4.80
     - 4.81
   * - sequential (mW)
     - 11.85
     - 11.88
     - 9.59
     - 9.63
   * - combinational (mW)
     - 12.94
     - 13.03
     - 12.83
     - 12.92
   * - leakage, all cells and macros (mW)
     - 2.45
     - 2.46
     - 2.33
     - 2.34
   * - setup, func, SS
     - +15.4 ps
     - +14.8 ps
     - +3.4 ps
     - +3.0 ps
   * - hold, func, SS
     - +19.3 ps
     - +19.4 ps
     - +27.3 ps
     - +11.9 ps
   * - setup, func, TT
     - +129.8 ps
     - +131.3 ps
     - +136.1 ps
     - +135.5 ps
   * - hold, func, TT
     - +19.0 ps
     - +17.8 ps
     - +17.3 ps
     - +7.6 ps
   * - setup, func, FF
     - +171.8 ps
     - +171.8 ps
     - +171.9 ps
     - +172.8 ps
   * - hold, func, FF
     - +11.1 ps
     - +10.0 ps
     - +8.2 ps
     - +1.6 ps
   * - hold, scan_shift, FF
     - +11.1 ps
     - +10.0 ps
     - +8.2 ps
     - +1.6 ps
   * - setup, scan_shift, SS
     - +3.60 ns
     - +3.60 ns
     - +3.58 ns
     - +3.58 ns
   * - clk mean insertion, SS
     - 301.7 ps
     - 301.9 ps
     - 307.9 ps
     - 308.6 ps
   * - ring_clk mean insertion, SS
     - 321.3 ps
     - 321.3 ps
     - 317.7 ps
     - 317.7 ps
   * - clk mean insertion, FF
     - 172.2 ps
     - 172.3 ps
     - 175.5 ps
     - 175.9 ps
   * - ring_clk mean insertion, FF
     - 180.1 ps
     - 180.1 ps
     - 178.0 ps
     - 178.0 ps
   * - port skew
     - 41.1 ps
     - 41.1 ps
     - 35.7 ps
     - 35.2 ps
   * - clock-pin slew at TT
     - 59.1 ps
     - 59.1 ps
     - 41.3 ps
     - 45.4 ps
   * - IR drop, worse rail
     - 1.71%
     - 1.71%
     - 2.01%
     - 2.01%
   * - placed cells
     - 58,159
     - 58,608
     - 58,318
     - 58,753
   * - cell area
     - 8,252 um2
     - 8,301 um2
     - 8,378 um2
     - 8,428 um2
   * - wire length
     - 227,413 um
     - 230,294 um
     - 247,320 um
     - 250,733 um
   * - nets rerouted by the ECO
     - 
     - 914
     - 
     - 907
   * - cells added / removed by the ECO
     - 
     - 575
     - 
     - 561
   * - hold buffers (scripts/hold_buffers.tcl)
     - 3,223
     - 
     - 3,801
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

The four rows of ``signoff/pending`` are the setup and hold goals at both levels, with their causes; the record of the
power work (``power_recovery.rst``) traces both paths. Every other check of both levels passes, the standard-cell power
goal included, and the lock is judged in the same run.
