Release 1.8
===========

Release 1.8 changes only the bench of ``rle_slice-rf-eco4`` and the
documents. The bench patch gains both resets together with the queue-full
enable set and four lengths held, and QUEUE_FULL_IRQ among the random
register accesses of the traffic runs (rle_slice verification, section
Queue-full interrupt (rle_slice-rf-eco4)). No RTL, constraint, flow script
or layout changed, so the only release run is that of
``rle_slice-rf-eco4``, which builds ``rle_slice-rf`` as its start.

Bench runs
----------

Runs eco4-bench-2 and eco4-mut-2 were the sign-off's function checks on
6e2d2f2 with the new bench, ``--only lock,design,bench`` and ``--only
coverage,mutants``. Both passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run eco4-bench (release 1.7)
     - Runs eco4-bench-2 and eco4-mut-2
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Simulation of the twelve runs
     - 6.2 s
     - 6.7 s
   * - ``bench_cycles`` (workload)
     - 21,135
     - 21,135
   * - Lines, branches
     - 99.23%, 613 of 623 branches
     - 99.23%, 613 of 623 branches (98.39%)
   * - Mutants, all and control logic
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The ``resets`` runs are 1,028 and 1,052 ``clk`` cycles longer and the
``lengths`` run 798, and no recorded figure moved, so the record of run
record-1.7-rf-eco4 was kept. Release 1.7 gave the branch coverage of 613
of 623 as 98.40%, and it is 98.39%.

In the simulator the register block's assertion that the count snapshot is
at most 4 fails before the first reset of both ``resets`` runs, where the
snapshot is still unknown, and the runs exit with status 1 after ``BENCH
PASS``. The sign-off's bench simulates two states and does not see it, and
``make eco4-bench-test`` takes the ``lengths`` run for the resets. The
RTL was not changed in this release.

Release run
-----------

Run release-1.8-rf-eco4 was ``make signoff MEMORY=rf ECO=eco4
SIGNOFF_ARGS=--release THREADS=8`` from a clean checkout of 7764c8a with an
empty build folder and the locked copy beside it. It took 29 min 55 s from
synthesis of both configurations to the last own check. From its log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 127 s
    PASS  bench        16 of 16 items passed, 293 s
    PASS  coverage     3 of 3 items passed, 556 s
    PASS  gatesim      24 of 24 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 800 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rle_slice-rf-eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    spare cost: 0 of 10651 clk endpoints (0.00%) have less setup slack than 104.9 ps
    signoff: own checks PASS

The final DEFs of ``rle_slice-rf`` and ``rle_slice-rf-eco4`` have the
SHA-256 of release 1.7 (37e7536625011d00... and daa48504658556db...), and
every figure equals that release's: setup +163.2 ps at SS (+6,564.0 ps in
shift), hold +37.8 ps at SS and +12.7 ps at FF, port skew 10.4 ps, IR drop
1.30%, utilization 52.37%, 58,506 cells and 46.276 mW (estimate).

CI
--

``env -i PATH=$PATH HOME= sh -c .ci/run`` on a clean clone of 7764c8a
ended with ``test: PASS`` in 21 min 30 s, with ``make eco4-bench-test``
among its targets. Release 1.7's took 16 min 32 s at ec17a57. The run
was made after the release run had ended, with no other work on the
machine, and the time of each target was not kept.
