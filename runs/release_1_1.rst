Release 1.1
===========

Release 1.1 carries both speed grades. Each was built and signed off from
a clean checkout of commit af22dec with an empty build folder, eight
threads, and the sign-off command's release bars, which leave nothing open
and compare the figures with ``runs/signoff.csv``:

* run release-1.1: ``make signoff SIGNOFF_ARGS=--release``, the 800 MHz
  grade;
* run release-1.1-900: ``make signoff GRADE=900 SIGNOFF_ARGS=--release``.

Each built the layout from synthesis to GDS, ran the whole sign-off, then
every own check with its bad-input test, the hand-off views and the margin
report::

    release-1.1
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_views: PASS
    signoff: own checks PASS

    release-1.1-900
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rle_slice-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_views: PASS
    check_cells: build/rle_slice-900/netlists/5_2_eco.v, top rle_slice
    check_cells: SLVT 904 of 58738 standard cells, 1.54%
    signoff: own checks PASS

The 800 MHz grade's final DEF, netlist and SPEF are byte for byte those of
run release-1.0, so the record check compared the figures of release 1.0
and the record is unchanged. The 900 MHz grade's final DEF and netlist are
those of run closure-900, whose rows of the record it matched. The figures
of both runs are those of the target table in rle_slice release notes,
section Release 1.1, and of the run records *Release 1.0* and *900 MHz
grade*.

The views of both grades come from the same scripts and carry the two
fixes of this release, which the views check proved on each: the abstract
leaves the keep-out open below V4 with the OVERLAP footprint of the outline
less the keep-out, and the models' clock-to-output and clock tree arcs
carry the 5% derate.

The views check was also run once on the views of release 1.0
(``build/rle_slice/views`` of run release-1.0), with the latency reports
and sign-off timing of run release-1.1, which come from the same database.
It failed with 32 messages, among them::

    FAIL: LEF obstruction on M1 enters the keep-out from (146.934, 81.540)
    FAIL: LEF obstruction on RVTN enters the keep-out from (146.934, 81.540)
    FAIL: LEF obstructions on V4 leave part of the outline open
    FAIL: LEF has no OVERLAP footprint
    FAIL: func ss: mean register arrival of clk, early 173.8 and late 207.7 ps, lies outside the model's tree, 176.1 to 221.8 ps
    FAIL: func ss: m_axis_tvalid late arc 476.0 ps is -5.8% from the sign-off 505.1 ps, over 2.5%
    FAIL: func ff: s_axis_tready early arc 208.9 ps is +7.6% from the sign-off 194.1 ps, over 2.5%

The same check passed on the views of both release runs. Its smallest
margins against the port budgets are 7.8 ps of hold at ``scan_in[10]`` and
4.2 ps at ``scan_en`` (shift, FF) at 800 MHz, and 22.3 ps of setup at
``scan_out[3]`` (functional, SS) and 23.3 ps of hold at ``s_axil_aresetn``
(FF) at 900 MHz.

.. list-table:: Views of run release-1.1-900 (``build/rle_slice-900/views``)
   :header-rows: 1

   * - File
     - Bytes
   * - ``rle_slice.gds``
     - 98,370,012
   * - ``rle_slice.lef``
     - 110,263
   * - ``rle_slice.v``
     - 7,639,720
   * - ``rle_slice.spef``
     - 75,022,603
   * - ``rle_slice_func.sdc``, ``rle_slice_shift.sdc``
     - 327,482 and 327,421
   * - ``rle_slice_func_ss.lib``, ``rle_slice_func_ff.lib``
     - 1,790,407 and 1,798,880
   * - ``rle_slice_shift_ss.lib``, ``rle_slice_shift_ff.lib``
     - 1,794,988 and 1,803,283
   * - ``rle_slice_scan_chains.txt``
     - 649,305

Each run took about 25 minutes at eight threads, layout included
(23 min 4 s for release-1.1 and 24 min 1 s for release-1.1-900, run side
by side). A first pair of these runs at commit 416a63e gave the same
results and the same databases. The commit after it drops an empty
Liberty entry from the equivalence job of ``make test``, which had stopped
the 800 MHz proof after placement in CI and which no sign-off step reads,
so both runs were made again at af22dec.

What stays open is listed in rle_slice release notes, section Release 1.1:
the hold margins at FF on scan links, the OVERLAP layer that the kit's
technology LEF leaves undefined and the layout tool's legalizer, the thin
tolerance of the arc comparison at 800 MHz, latency 277 of 280 cycles, one
unreachable mutant, and the figures that rest on the memories' typical-only
views and assumed power.
