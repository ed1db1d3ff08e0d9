Release 1.2
===========

Release 1.2 adds the four-lane derivative ``rle_slice-x4`` and holds the
900 MHz grade to its own locked limits. Each configuration was built and
signed off from a clean checkout of commit 4313837 with an empty build
folder, five threads, and the sign-off command's release bars, which leave
nothing open and compare the figures with ``runs/signoff.csv``. The three
runs ran side by side:

* run release-1.2: ``make signoff SIGNOFF_ARGS=--release``, the 800 MHz
  grade;
* run release-1.2-900: ``make signoff GRADE=900 SIGNOFF_ARGS=--release``;
* run release-1.2-x4: ``make signoff LANES=4 SIGNOFF_ARGS=--release``.

Each built the layout from synthesis to GDS, ran the whole sign-off, then
every own check with its bad-input test, the hand-off views and the margin
report::

    release-1.2 (29 min 57 s)
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_views: PASS
    signoff: own checks PASS

    release-1.2-900 (31 min 54 s)
    PASS  slack        36 of 36 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rle_slice-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_views: PASS
    check_cells: SLVT 904 of 58738 standard cells, 1.54%
    signoff: own checks PASS

    release-1.2-x4 (33 min 58 s)
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rle_slice-x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_views: PASS
    check_cells: SLVT 0 of 64201 standard cells, 0.00%
    signoff: own checks PASS

The 800 MHz grade's final DEF, netlist and SPEF are byte for byte those of
run release-1.0, and the 900 MHz grade's final DEF and netlist those of run
closure-900, so the records of both grades are unchanged. The derivative's
final DEF and netlist are those of run x4-record, whose rows of the record
it matched, and its figures are those of the run record *Four-lane
derivative*. The derivative's mutants figure at the release is 28 of 30,
from the released bench alone, since its own bench does not count there.

The 900 MHz grade's own limits
------------------------------

Until this release the 900 MHz configuration included the 800 MHz grade's
locked limits, whose ``clk`` entry of 1.25 ns binds first, so a period of
1,250 ps would have passed every locked limit (design review, X4-1). It now
includes ``rle_slice-900.limits.toml`` alone with the common file. Run
limits-900, ``make signoff GRADE=900 THREADS=6`` from a clean checkout of
commit 73ac748, gave SIGNOFF PASS with 29 checks passed and every own
check, on a final DEF byte for byte that of run closure-900. Its report
holds the periods of the new limits::

    sdc     target/clk      1.111 ns (at most 1.111), the shortest period of any mode, against the design's target_ns
    sdc     target/clk_lite 2.222 ns (at most 2.222), the shortest period of any mode, against the design's target_ns
    bench   clock/clk       period_ns is 1.111; the runs applied 1.112 ns
    record  period_ns       1.111, recorded as 1.111 (within 0.0222)

Not checked in this release: the grades were not taken through the scan
order by clock gate or the clock pin buffer, which the derivative uses.
