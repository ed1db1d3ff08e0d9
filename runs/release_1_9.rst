Release 1.9
===========

Release 1.9 changes two assertions, the four-state check, the
``rle_slice-rf-eco4`` bench and the way the test command runs. No logic,
constraint, flow script or layout changed. Release runs were made for each
configuration that a chip takes, so that the four-state check with its new
power-up run judged every final netlist.

Assertions before the first reset
---------------------------------

The power-up bench (rle_slice verification, section Four-state check from
power-up) starts with both resets released. A trial copy of the reset
bench that held both resets high for 20 cycles first, on the
``rle_slice-rf-eco4`` RTL of release 1.8, exited with status 1: the
simulator reported the snapshot check of ``rle_csr.sv`` (line 244 of the
patched copy) failed at each of the 10 ``clk_lite`` edges before the
reset, and the run then passed its own checks. No other assertion fired.
The register block's check and the file wrapper's check are now armed by
the first edge that samples their reset low (890fad9). Synthesis drops
the flags with the assertions: at 8 threads the synthesized netlists are
those of release 1.8.

.. list-table::
   :header-rows: 1

   * - Netlist
     - SHA-256, release 1.8 (first 16 digits)
     - 890fad9 and run release-1.9-rf-eco4
   * - ``rle_slice-rf`` synthesis
     - 54134f5a950b30e8
     - 54134f5a950b30e8
   * - ``rle_slice-rf-eco4`` synthesis
     - 075eb6729a960ee6
     - 075eb6729a960ee6
   * - ``rle_slice-rf`` final DEF
     - 37e7536625011d00
     - 37e7536625011d00
   * - ``rle_slice-rf-eco4`` final DEF
     - daa48504658556db
     - daa48504658556db

``make xcheck-powerup-test MEMORY=rf ECO=eco4`` fails the release 1.8
block on that assertion and passes the released one, and
``make rf-priority-test MEMORY=rf`` does the same for the wrapper, whose
bench no longer turns the assertion off.

Bench runs
----------

Runs eco4-bench-3 and eco4-mut-3 were the sign-off's function checks of
``rle_slice-rf-eco4`` on cc65584 with the new bench (``-j 4``, ``--only
lock,design,bench`` and ``--only mutants,coverage``). Both passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs eco4-bench-2 and eco4-mut-2 (release 1.8)
     - Runs eco4-bench-3 and eco4-mut-3
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Simulation of the twelve runs
     - 6.7 s
     - 9.5 s, on a loaded machine (7.0 s at 6feb1b2, same cycles)
   * - ``bench_cycles`` (workload)
     - 21,135
     - 21,135
   * - Lines, branches
     - 99.23%, 613 of 623 (98.39%)
     - 99.24%, 613 of 625 (98.08%)
   * - Mutants, all and control logic
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The two new branches are those of the armed checks before their first
reset, which the two-state bench never reaches. ``bench_cycles`` did not
move, so the record of run record-1.7-rf-eco4 stands.

Release runs
------------

The four runs were made from one clean checkout of cd74507 with an empty
build folder and the locked copy beside it, each ``make signoff
SIGNOFF_ARGS=--release THREADS=8`` with its selector. Each built its
starts from synthesis. Runs release-1.9-rf-eco4, release-1.9-eco3 and
release-1.9-900-eco1 were started side by side, and release-1.9-x4-eco1
once release-1.9-rf-eco4's sign-off had ended.

The first attempt of release-1.9-eco3 lost its sign-off run to the
machine's memory limit, with three sign-off runs side by side: the kernel
ended a sign-off process, the run printed no verdict, and the own checks
that read its report failed::

    FAIL: cannot read the sign-off timing of func SS: [Errno 2] No such file or directory: 'build/signoff/rle_slice-eco3/timing/func/SS/sta.tsv'
    signoff: FAIL: signoff check-views path-classes path-classes-test power-breakdown

The same make command was run again on the same build once two runs had
ended. It rebuilt nothing, ran the sign-off whole, and ran every own check
whose inputs had changed. Its own checks that had passed in the first
attempt (among them the four-state check of the final netlist, the spare
cost and the spare reach) were up to date and were not run again.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Own checks
     - Time
   * - release-1.9-rf-eco4
     - SIGNOFF PASS, 30 checks, goals 12 of 12, record 20 of 20
     - PASS
     - 36 min 26 s
   * - release-1.9-eco3
     - SIGNOFF PASS, 30 checks, goals 12 of 12, record 20 of 20
     - PASS
     - 28 min 15 s (sign-off and own checks; the first attempt took 18 min 42 s)
   * - release-1.9-900-eco1
     - SIGNOFF PASS, 30 checks, goals 10 of 10, record 20 of 20
     - PASS
     - 34 min 55 s
   * - release-1.9-x4-eco1
     - SIGNOFF PASS, 30 checks, goals 10 of 10, record 20 of 20
     - PASS
     - 31 min 10 s

Each verdict line read ``SIGNOFF PASS <configuration>: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, with the lock and the
frozen check among the passed. The four-state check of each final netlist
printed, for the reset bench and the power-up bench::

    xcheck: PASS, 12 control outputs known at every cycle after reset
    powerup: PASS, 12 control outputs known at every cycle after a reset from an unknown start

Final DEFs, SHA-256 (first 16 digits):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 1.9
     - On record
   * - ``rle_slice``
     - e2d5ca44254009ef
     - the same (release 1.4)
   * - ``rle_slice-eco1``
     - 4a6bf63a1ea68b42
     - the same (release 1.5)
   * - ``rle_slice-eco2``
     - 2c6ff8f8bbabab7a
     - the same (release 1.5)
   * - ``rle_slice-eco3``
     - 77602b881746da97
     - the same (release 1.5)
   * - ``rle_slice-900``
     - ba4bbfd41e7c9524
     - the same (release 1.4)
   * - ``rle_slice-900-eco1``
     - eeda28ad9962a2fa
     - none
   * - ``rle_slice-x4``
     - 04863e25d1a5f4d3
     - the same (release 1.4)
   * - ``rle_slice-x4-eco1``
     - 9a8df9ccfd8d5ed4
     - none
   * - ``rle_slice-rf``
     - 37e7536625011d00
     - the same (release 1.7)
   * - ``rle_slice-rf-eco4``
     - daa48504658556db
     - the same (release 1.7)

Every figure of the four runs equals that of the configuration's last
release: setup at SS +64.9, +28.0, +48.0 and +163.2 ps, hold at FF +11.2,
+13.9, +14.3 and +12.7 ps, IR drop 1.39%, 1.43%, 1.55% and 1.30%
(estimates), 56,771, 56,233, 63,406 and 58,506 cells, in the order eco3,
900-eco1, x4-eco1, rf-eco4. The spare cost of ``rle_slice-rf-eco4`` is
again 0 of 10,651 ``clk`` endpoints below 104.9 ps, and that of
``rle_slice-eco3`` 660 of 10,595 (6.23%) below 123.2 ps.

The one figure that moved is the mutants of ``rle_slice-x4-eco1``: 28 of
30 caught with one more proved equivalent (20 of 20 of control logic),
against 29 of 30 in release-1.4-x4. The survivors are the packer's
``lead[0]`` stuck at 0 and the patch builder's gap-length condition
(``rle_patch_builder.sv`` line 68) inverted, the four-lane survivor that
only the four-lane testbench catches (rle_slice verification, section
Four-lane derivative). Release 1.2 gave the derivative 28 of 30 with the
same two survivors. The survivor list of release-1.4-x4 was not kept, so
it is not known which mutant its draw held in place of this one. The bar
is 26 of 30, and the design and the bench were not changed for it.

CI
--

The test command now runs its steps as five chains and prints one line
for each step, with its configuration, its elapsed seconds and its
verdict, and one for each chain. A step's time includes what it builds
first: ``check-cells`` synthesizes, and the four-state check of the
four-lane and register-file derivatives synthesizes and places. Three
runs were made on a clean checkout with an empty ``HOME``, one after
another on an otherwise idle machine of 15 cores:

* ci-1.7-timed: ec17a57, the commit of release 1.7's CI, with only its
  test target rewritten into the same chains, one lane.
* ci-1.9-one-lane: cd74507 with ``TEST_LANES=base,900,x4,rf,eco``, the
  chains one after another as before.
* ci-1.9: cd74507, ``.ci/run`` as CI calls it, two lanes.

.. csv-table::
   :header: Configuration, Step, "ec17a57, one lane (s)", "cd74507, one lane (s)", "cd74507, two lanes (s)"
   :widths: 22, 22, 18, 18, 18

   ``rle_slice``, ``model-check``, 12, 36, 13
   ``rle_slice``, ``signoff-ci``, 129, 183, 133
   ``rle_slice``, ``check-cells``, 23, 25, 23
   ``rle_slice``, ``place``, 10, 12, 12
   ``rle_slice``, ``equiv-place``, 9, 9, 11
   ``rle_slice``, ``signoff-early``, 84, 87, 81
   ``rle_slice-900``, ``check-cells``, 9, 10, 9
   ``rle_slice-900``, ``place``, 13, 12, 12
   ``rle_slice-900``, ``equiv-place``, 10, 9, 9
   ``rle_slice-900``, ``signoff-early``, 85, 85, 97
   ``rle_slice-x4``, ``signoff-ci``, 194, 192, 174
   ``rle_slice-x4``, ``xcheck``, 23, 25, 22
   ``rle_slice-x4``, ``equiv-place``, 14, 14, 13
   ``rle_slice-x4``, ``signoff-early``, 89, 93, 88
   ``rle_slice-rf``, ``signoff-ci``, 37, 38, 41
   ``rle_slice-rf``, ``xcheck``, 26, 29, 34
   ``rle_slice-rf``, ``equiv-place``, 9, 10, 12
   ``rle_slice-rf``, ``signoff-early``, 82, 84, 101
   ``rle_slice-eco1``, ``signoff-ci``, 32, 57, 42
   ``rle_slice-900-eco1``, ``signoff-ci``, 33, 59, 35
   ``rle_slice-x4-eco1``, ``signoff-ci``, 35, 55, 33
   ``rle_slice-eco3``, ``signoff-ci``, 37, 53, 38
   ``rle_slice-rf-eco4``, ``signoff-ci``, 41, 52, 57
   ``rle_slice-rf-eco4``, ``eco4-bench-test``, , 9, 16
   all, "other steps, under 5 s each", 26, 30, 30
   chain ``base``, whole chain, 277, 362, 282
   chain ``900``, whole chain, 119, 119, 129
   chain ``x4``, whole chain, 328, 333, 305
   chain ``rf``, whole chain, 161, 168, 199
   chain ``eco``, whole chain, 178, 286, 222
   all, test command, 1063, 1268, 634

Four fifths of the time is the sign-off command's own runs: the function
checks (``signoff-ci``, with mutants and coverage for the three
configurations that have no ECO) and the early sign-off of each placed
design. In ci-1.9-one-lane they took 1,038 of the 1,268 s. Synthesis,
placement, the equivalence proof and the project's own checks take
seconds each.

Nothing that the test command runs grew much in content since ec17a57.
``eco4-bench-test`` (9 to 16 s), the four-state checks of the ECO
configurations' RTL and the power-up runs (under 2 s each) are new. The
rest of the 205 s between ci-1.7-timed and ci-1.9-one-lane is the spread
of unchanged steps from run to run: the reference model's package install
took 12 to 36 s, ``rle_slice``'s function checks 129 to 183 s and those
of ``rle_slice-eco1``, whose inputs did not change, 32 to 57 s. The 298 s
between the CI of release 1.7 (16 min 32 s) and of release 1.8 (21 min
30 s), whose steps differ by ``eco4-bench-test`` alone, is of the same
kind: these runs show no step that its content made longer.

In two lanes (base, 900 and the ECO checks; four lanes and register
files) ci-1.9 took 10 min 34 s (634 s in the test command), with 5.7
cores busy on average. Each step runs at the thread count that make test
is given, eight in CI as in the release runs, so a lane has at most eight
threads and the two lanes at most 16 on the 15 cores, for the minutes in
which both run a sign-off. The placed DEFs of CI are those of a
standalone build:

.. list-table::
   :header-rows: 1

   * - Placed DEF, SHA-256 (first 16 digits)
     - ci-1.9 (two lanes)
     - ci-1.9-one-lane
     - release runs, and ``make place MEMORY=rf`` alone
   * - ``rle_slice``
     - ea3ff9034bf5dd7e
     - ea3ff9034bf5dd7e
     - ea3ff9034bf5dd7e
   * - ``rle_slice-900``
     - ad012b33986cc794
     - ad012b33986cc794
     - ad012b33986cc794
   * - ``rle_slice-x4``
     - 52a0b2f51f76d7fc
     - 52a0b2f51f76d7fc
     - 52a0b2f51f76d7fc
   * - ``rle_slice-rf``
     - b4eb437d9dea532f
     - b4eb437d9dea532f
     - b4eb437d9dea532f

A failed step fails its chain and the test command, whose last line names
the chain and the step. A trial with three made-up chains, one with a
missing target and one with an unknown configuration, ended with ``test:
FAIL: b(rle_slice-x4 nonexistent) c(? test-name)``.
