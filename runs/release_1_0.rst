Release 1.0
===========

Run release-1.0 is ``make signoff SIGNOFF_ARGS=--release`` at commit
a7d9f73, from a clean checkout with an empty build folder. It built the
layout from synthesis to GDS, ran the whole sign-off with the release bars,
which leave nothing open and compare the figures with ``runs/signoff.csv``,
then every own check with its bad-input test, the hand-off views of both
modes and the margin report. ``make final`` then drew the layout picture
from the same build.

::

    PASS  lock         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_views: PASS
    signoff: own checks PASS

Every figure of the report equals that of run closure, apart from the
simulator's run time. The not-applicable checks have nothing to judge: no
ECO (frozen), no antenna rules in the kit (antenna), no committed view
(rebuilt), no hardened sub-block (levels) and no project-specific planted
fault (faults).

.. list-table:: Views built by the run (``build/rle_slice/views``)
   :header-rows: 1

   * - File
     - Bytes
   * - ``rle_slice.gds``
     - 97,626,658
   * - ``rle_slice.lef``
     - 109,361
   * - ``rle_slice.v``
     - 7,555,188
   * - ``rle_slice.spef``
     - 74,219,087
   * - ``rle_slice_func.sdc``, ``rle_slice_shift.sdc``
     - 328,052 and 327,991
   * - ``rle_slice_func_ss.lib``, ``rle_slice_func_ff.lib``
     - 1,786,192 and 1,761,155
   * - ``rle_slice_shift_ss.lib``, ``rle_slice_shift_ff.lib``
     - 1,791,317 and 1,765,995
   * - ``rle_slice_scan_chains.txt``
     - 649,305

The views check passed on them. Its smallest margins against the port
budgets are 113.7 ps of setup at ``s_axis_tdata[2]`` (functional, SS),
7.8 ps of hold at ``scan_in[10]`` and 4.2 ps of hold at ``scan_en`` (shift,
FF). The ``scan_en`` arcs of the shift models are the only figures of the
views that sign-off does not judge, since it holds ``scan_en`` constant in
both modes.

What stays open is unchanged from run closure: the hold margin at FF on
scan links (+8.6 ps), latency 277 of 280 cycles, one unreachable mutant,
and the figures that rest on the memories' typical-only views, which are
estimates.
