Release 1.11
============

Release 1.11 lays out ``rle_slice-900-eco1`` again, so that its setup at
SS meets the aim of release 1.4, release 1.3 less 10 ps or +25.3 ps at
900 MHz (rle_slice release notes, section Aims of release 1.4). Release
1.10 gave +23.3 ps. The RTL, the ECO patch, the start ``rle_slice-900``
and every other configuration stay as in release 1.10.

The slower path
---------------

In run release-1.10-900-eco1 the worst path ran from
``u_out_funnel.stat_bytes[0]`` through the new adder of the stripe length
to ``u_csr.length_entry[0][20]``, a new flop of the length queue.

Run trace-1.9-900-eco1 rebuilt the ECO of release 1.9 in a checkout of
77b1909 on the same start, and its final DEF equals release 1.9's
(eeda28ad9962a2fa). Run trace-1.10-900-eco1 is the final database of
release-1.10-900-eco1 (27ef6079b3956650). Each was timed in one layout
tool session at SS with the layout's constraints, on the wires that
``flow/extract_open.tcl`` (commit c22db50) extracts from its final DEF,
which are those that sign-off times (below):

.. list-table::
   :header-rows: 1

   * - ``stat_bytes[0]`` to ``length_entry[0][20]``
     - trace-1.9-900-eco1
     - trace-1.10-900-eco1
   * - Place of ``length_entry[0][20]``
     - (76.63, 16.47) um
     - (54.49, 12.42) um
   * - Load of the mux that drives its D
     - 2.1 fF
     - 7.8 fF, from (76.63, 25.11) um
   * - Data arrival
     - 1,139.4 ps
     - 1,202.5 ps
   * - Clock at the flop
     - 224.1 ps
     - 204.3 ps, new leaf ``eco1_clock_clk_4``
   * - Slew at D, setup time
     - 44.8 ps, 37.3 ps
     - 127.8 ps, 58.7 ps
   * - Slack
     - +126.8 ps
     - +22.4 ps

With the event hold the patch step placed the new flop 22 um west of its
mux, so the mux drives a long wire, and its new leaf clocks it 20 ps
earlier than in release 1.9. The cause of the move within the patch
step's placement was not traced. In release 1.9 the worst path of the
layout was the start path from ``u_read_datapath.stored[18]`` to
``br_above[3]``.

The repair after the patch should have mended the path, but it judged it
on the layout tool's own extraction. Run trace-1.10-900-eco1 timed the
same database on both extractions:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Layout tool's wires
     - Open extractor's wires
   * - ``u_csr.length_entry[0][20]``
     - +43.9 ps
     - +22.4 ps
   * - ``u_csr.length_entry[1][6]``
     - +36.7 ps
     - +28.3 ps
   * - ``u_csr.length_entry[0][21]``
     - +40.9 ps
     - +30.1 ps
   * - ``u_back_end.u_read_datapath.br_above[3]`` (start path)
     - +16.4 ps
     - +29.9 ps
   * - ``u_back_end.u_read_datapath.head_over[0]`` (start path)
     - +17.6 ps
     - +32.1 ps

The repair's setup margin at 900 MHz is 33 ps, so on its own wires the
path lay above the margin and was left as it was. Sign-off gave +23.3 ps
on it, and the layout tool's timing +22.4 ps on the same wires. Two more
facts came out of the trace:

* The layout tool's extraction wrote the same SPEF, byte for byte, with
  and without the kit's cut resistances set on the cut layers, so it
  takes no via resistance from the database. Its capacitances differ
  from the open extractor's in both directions.
* ``flow/extract_open.tcl`` on the release's final DEF wrote a SPEF equal
  to sign-off's SS SPEF of release-1.10-900-eco1 but for its date line.

The mend
--------

Commit c22db50 makes the repair of ``rle_slice-900-eco1`` read the open
extractor's SPEF of the patched layout (``flow/extract_open.tcl`` on the
DEF that ``flow/write_def.tcl`` writes) in place of its own. The margins
stay. ``rle_slice-eco1`` and ``rle_slice-x4-eco1`` keep their repair, and
both rebuilt at c22db50 to their final DEFs of release 1.10
(4a6bf63a1ea68b42 and 8047bbf1130a9b62).

Run fix-1.11-900-eco1a (c22db50) is that layout. The repair added 166
cells, and the path into ``length_entry[0][20]`` had +70.6 ps on the open
extractor's wires. The worst path there was the start path into
``br_above[3]`` at +29.9 ps, and the worst of the ECO +35.2 ps into
``u_csr.stripe_high_plus_one[25]``, which the layout tool's own timing
reads at +6.2 ps. Two builds gave the same final DEF (5b8388035127d538).

Run record-1.11-900-eco1-first signed off that layout with
``SIGNOFF_ARGS=--record``: SIGNOFF PASS, setup +30.7 ps and hold +16.1 ps
at FF. Its views check failed, on both modes at FF:

::

    FAIL: func ff: input scan_in[7] hold misses its budget by 0.3 ps
    FAIL: shift ff: input scan_in[7] hold misses its budget by 0.3 ps

The link from ``scan_in[7]`` ends at a new flop,
``u_csr.length_entry[2][1]``, on the new leaf ``eco1_clock_clk_7``, whose
clock reaches it at 143.9 ps at FF against a mean register arrival of
121.8 ps in the models. In release 1.10 the repair's hold pass on the
layout tool's wires put a buffer on that link (15.8 ps at FF), which left
the models 13.3 ps of margin. In fix-1.11-900-eco1a, without the buffer,
the link's hold slack in the layout's timing is 12.9 ps on the layout
tool's wires, under the repair's margin of 16 ps, and 17.9 ps on the open
extractor's, over it, so the repair added no buffer. The hand-off models
are timed on the layout tool's wires. The run was stopped during its own
checks, after the views check, once the layout had been rebuilt in its
build folder; its record was not kept.

Commit c29dfed repairs hold once more, at the same margin, on the layout
tool's extraction of the routed result, and routes the changed nets
again. It added 3 cells and routed 6 nets. The views check then gave 13.0
ps of hold margin at ``scan_in[7]``, and ``signoff run --only
slack,electrical`` (run fix-1.11-900-eco1b) gave setup +30.7 ps and hold
+16.1 ps.

Record and release runs
-----------------------

Run record-1.11-900-eco1 (c29dfed, ``make signoff GRADE=900 ECO=eco1
SIGNOFF_ARGS=--record``) gave SIGNOFF PASS with 29 checks and every own
check passed. Its figures are the sign-off record of commit 3dffc2b.

Run release-1.11-900-eco1 was made from a clean checkout of 3dffc2b with
an empty build folder and the locked copy beside it (``make signoff
GRADE=900 ECO=eco1 SIGNOFF_ARGS=--release``), building its start from
synthesis. It gave SIGNOFF PASS with 30 checks, the lock, the frozen check
and the record among them, and every own check passed, the four-state check of the final netlist
with its power-up run included, in 37 min 40 s in all. The start's final DEF is that
of release 1.10 (ba4bbfd41e7c9524), and the final DEF (c2f14f9c21ba7c6e)
equals the record run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.10-900-eco1
     - release-1.11-900-eco1
   * - Setup at SS, ``func``; worst path
     - +23.3 ps; ``stat_bytes[0]`` to ``length_entry[0][20]``
     - +30.7 ps; ``stored[18]`` to ``br_above[3]`` (start path)
   * - Setup at SS, ``shift``
     - +6,556.1 ps
     - +6,556.0 ps
   * - Hold at SS, at FF
     - +41.3 ps, +14.2 ps
     - +41.3 ps, +16.1 ps (scan link into ``u_packer.field[40]``)
   * - Hold margin of the models at ``scan_in[7]``, FF
     - 13.3 ps
     - 13.0 ps
   * - Cells added, removed; nets rerouted
     - 1,293, 146; 2,146
     - 1,347, 146; 2,273
   * - Placed standard cells, SLVT share
     - 56,245, 1.35%
     - 56,299, 1.34%
   * - Port skew of ``clk`` at SS
     - 17.1 ps
     - 17.1 ps
   * - Static IR drop, worst rail (estimate)
     - 1.47%
     - 1.47%
   * - Power at TT (estimate)
     - 62.199 mW
     - 62.200 mW
   * - Lines, branches; mutants
     - 99.23%, 98.38%; 29 of 30 and 20 of 20
     - 99.23%, 98.38%; 29 of 30 and 20 of 20

The repair added 169 cells: 27 buffers for slew and load and 139 hold
buffers on the open extractor's wires, and 3 hold buffers on the layout
tool's, where release 1.10's repair added 30 and 85. The layout tool's own
timing now reads +6.2 ps of setup on a path into
``u_csr.stripe_high_plus_one[25]``, the worst path of the ECO, which
sign-off reads at +35.7 ps. No ECO script or patch is left unused:
``rle_slice-eco1`` and ``rle_slice-x4-eco1`` still repair on the layout
tool's extraction alone.

CI
--

Run ci-1.11 (3dffc2b, ``.ci/run`` on a clean checkout with an empty
``HOME``) passed in 1,010 s (16 min 50 s), with release-1.11-900-eco1 on
the machine beside it. Its placed DEFs are those of release 1.10's CI
runs (``rle_slice`` ea3ff9034bf5dd7e, ``-900`` ad012b33986cc794, ``-x4``
52a0b2f51f76d7fc, ``-rf`` b4eb437d9dea532f). The layouts after placement
do not run in CI, so the changed repair does not either.

.. csv-table::
   :header: Lane, Chains and their times (s), Lane (s)
   :widths: 20, 60, 20

   1, "``base`` 454, ``eco3`` 314, ``900-eco1`` 242", "1,010"
   2, "``x4`` 474, ``x4-eco1`` 330, ``eco1`` 65", 869
   3, "``rf`` 346, ``rf-eco4`` 343, ``900`` 274", 963
