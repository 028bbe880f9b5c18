CI time
=======

CI (``bash .ci/run``, which runs ``make ci``) took about 45 minutes from a clean clone, with every step in sequence. The
sign-off function checks (``signoff run --only lock,design,bench,coverage,mutants``) and the four-state check now run in
the background beside synthesis and global placement. They are pinned with ``taskset`` to 6 of the 15 cores, because
sign-off starts one mutant synthesis for every core that it may use (15 ``yosys-abc`` processes were seen unpinned). The
flow keeps the pinned 4 threads of the recorded runs, so that CI places exactly what the flow places: the clean clone's
placed database was identical, byte for byte, to the flow's own in the same session. Eight flow threads shortened global
placement by only a few seconds.

.. list-table:: Clean-clone CI runs (``HOME`` empty, ``build/`` a link to an empty folder)
   :header-rows: 1

   * - commit
     - steps
     - flow threads
     - wall time
     - load average during the run
   * - 0197faf (steps in sequence)
     - 11 passed
     - 4
     - about 45 min
     - not recorded
   * - 5ed9371 with the parallel ``scripts/ci.sh``
     - 11 passed
     - 8
     - 529 s
     - 6.2 to 12.8
   * - e849a04
     - 12 passed (the changed-outline check added)
     - 4
     - 541 s
     - 3 to 5, beside a flow run at 4 to 6 threads

In the last run the flow to global placement took 428 s and the function checks 134 s in its shadow; the checks on the
placed database took the remaining 100 s or so. Global placement alone is 298 s, so CI cannot go much below 8 minutes
without a faster placement. The background steps' pinned cores are fixed numbers, so another job on the same cores slows
them.
