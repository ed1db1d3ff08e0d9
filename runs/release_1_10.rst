Release 1.10
============

Release 1.10 mends the register block of the four configurations that a
chip takes, so that an interrupt event just before ``rst_n`` is recorded
as the interface states, and lays out each of them again on its released
start. CI now runs mutants and coverage on those four configurations.

The fault
---------

The register block holds each ``clk`` event for two ``clk`` cycles
(``stripe_hold``, ``error_hold``, and ``lost_hold`` in eco1's patch), so
that one ``clk_lite`` edge samples it. The hold's ``always_ff`` cleared it
while ``core_rst_n``, the ``rst_n`` pin register, was low. With the
``clk`` edges numbered so that ``clk_lite`` rises at the even ones, a
transfer at an odd edge *T* raises the hold at *T* + 1. If *T* + 1 is the
first edge that samples ``rst_n`` low, the pin register is low from *T* +
1, the hold falls at *T* + 2, and the ``clk_lite`` edges at *T* + 1 and *T*
+ 3 both sample 0: IRQ_STATUS stays 0 and ``irq`` never rises. The
interface sets the bit at *T* + 3, and ``rst_n`` alone leaves IRQ_STATUS as
it is. The same holds for a malformed beat (bit 1) and, with the stripe
length queue, a lost length (bit 2).

``eco/event_hold_rtl.patch`` makes each hold take its event flop's value
in the reset branch. It is applied last in ``rle_slice-eco3``,
``rle_slice-900-eco1``, ``rle_slice-x4-eco1`` and ``rle_slice-rf-eco4``,
and in no start of another ECO, so ``rle_slice``, ``-900``, ``-x4``,
``-eco1``, ``-eco2`` and ``-rf`` keep their released function and layout.

Bench
-----

The directed test, its fail test and the interrupt model's rule are
described in the verification notes (section Interrupt events near
rst_n). Runs event-ci and event-mc were the sign-off's function checks of
the four configurations at 914c612 (``--only lock,design,bench`` and
``--only lock,design,bench,mutants,coverage``, ``-j 8``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``-900-eco1``
     - ``-x4-eco1``
     - ``-eco3``
     - ``-rf-eco4``
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Lines, branches
     - 99.23%, 98.38%
     - 99.36%, 99.03%
     - 99.23%, 98.39%
     - 99.24%, 98.08%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Without the mend, the ``resets`` run of each configuration failed with the
seven messages of the test for the three events placed between
``clk_lite`` edges with ``rst_n`` first sampled low one edge later, and no
other. With the old rule of the eco3 interrupt model, both ``resets`` runs
of ``rle_slice-eco3`` failed on the mended block with 45 errors, the model
expecting ``irq`` low where the block now raises it.

The ECO scripts
---------------

The first layouts of the mended configurations stopped in the patch step.
With the reset value of a hold now taken from another flop, synthesis
infers a plain flop and names it ``u_csr.stripe_hold$_DFF_P_`` where the
start has ``u_csr.stripe_hold$_SDFF_PP0_``. The netlist patch saw a
register removed and one added::

    metal eco: FAIL: build/rle_slice-rf-eco4/eco/patch.txt: the patch removes u_csr.error_hold$_SDFF_PP0_, which a metal-only change cannot do
    Error: function_eco.tcl, 828 function eco: no cell u_csr.error_hold$_SDFF_PP0_

The patch now matches a register to the start's by its name without the
inferred type when exactly one register of either netlist has that stem
(950f2e6). The holds are changed registers: the metal-only changes give
each an OR correction over one net of the layout, and the functional ECOs
copy their new data cones. ``rle_slice-eco1`` and ``rle_slice-eco2``
rebuilt to the same final DEFs with the new script.

Early sign-off runs of the timing, frozen and clock checks (``pre-*`` and
``clk-*``, ``--only``, not release runs) then judged the layouts. The metal-only
changes passed. The functional ECOs did not:

* pre-900-eco1: the frozen check found the exception list of release 1.9
  (the patch removes five more start cells, 146), and the port skew of
  ``clk`` at SS was 55.9 ps against 55.6 ps, at
  ``u_csr.stripe_length[1]`` (0.268 ns against a mean of 0.212 ns).
* pre-x4-eco1: the clock slew at TT was 61.5 ps against 60 ps at two pins
  of ``u_csr.stripe_high_plus_one``.

Both came from the new clock leaves. The patch step hangs the new flops
that find no room on the counters' leaves on leaves of their own, cut in
rows of 20 um and hung on one branch buffer beside the counters' parent
buffer. The changed patch moved the new cells, and at 900 MHz one leaf
joined flops at (78, 26) um and (123, 63) um, 89 um of half perimeter.

.. list-table::
   :header-rows: 1

   * - Try
     - New leaves
     - Result
   * - Rows of 20 um, one branch (as released)
     - 9 at 900 MHz, 8 at four lanes, up to 89 and 60 um
     - port skew 55.9 ps of 55.6 (900 MHz), slew 61.5 ps of 60 (four lanes)
   * - Cut by count across the longer side, one branch
     - 9 and 8, one still 92 um
     - not judged
   * - Cut at the widest gap until each is within 30 um, one branch
     - 18 and 13, each within 17.4 um
     - run clk-900-eco1: port skew 70.0 ps at SS, ``u_csr.stripe_high_plus_one[4]`` at 0.282 ns, since the branch net ran 125 um and drove 18 leaves; run clk-x4-eco1 passed its clock checks
   * - As above, each leaf beside the nearest leaf of an ungated start flop, on its parent net
     - 18 and 13
     - in the layout's timing at SS every new leaf within 20 ps of the start flops' mean; run record-1.10-900-eco1 passed, run record-1.10-x4-eco1 failed the clock slew at TT, 62.1 ps of 60 at two pins of ``u_csr.stripe_high_plus_one``
   * - As above, and a new flop takes a counters' leaf only within 40 um of its buffer
     - 18 and 14
     - at 900 MHz no flop was farther, so the layout stayed; run record-1.10-x4-eco1b passed

At four lanes the slew came from six new flops that the first step of the
clock assignment hung on counters' leaves 119 to 134 um from their
buffers, the nearest leaves with room, whose parent net now also drove two
new leaves. At 900 MHz every such flop lay within 28.4 um.

``rle_slice-eco1`` keeps its rows and branch, since its database is the
start of ``rle_slice-eco2``, and its final DEF is unchanged
(4a6bf63a1ea68b42). The exception lists and the removal targets of both
functional ECOs were renewed from the patch step: 146 start cells at 900
MHz and 177 at four lanes.

The start of the product
------------------------

On this build machine ``rle_slice-eco2`` rebuilds with a final DEF of
SHA-256 1e9910d3772d3386..., where releases 1.5 to 1.9 recorded
2c6ff8f8bbabab7a.... Two builds here, from the working tree and from a
clean checkout of ``v1.9``, gave the same hash, and ``rle_slice-eco1``,
the start of both, is 4a6bf63a1ea68b42 as on record. The spare plan is the
same with either of the machine's Python interpreters, the repair step's
exception list equals the committed one, and the build has 49 clusters,
735 spare cells and 37 hold buffers on the spare links, as recorded for
release 1.5. Its cell area is 0.03 um2 below the record (eco3's record
cell area moved from 8,936.97 to 8,936.94 um2), so at least one cell
differs. The cause was not traced. ``rle_slice-eco3`` is made on this
database, and the frozen check compares it with the same.

Record and release runs
-----------------------

Each record run was ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in
the working build, and each release run ``make signoff
SIGNOFF_ARGS=--release THREADS=8`` from a clean checkout with an empty
build folder and the locked copy beside it, building its starts from
synthesis. Run release-1.10-eco3 was made from 746c34f while
record-1.10-x4-eco1b ran, and the other three from 1b2f3c3, which adds
documents and the record rows and exception list of ``rle_slice-x4-eco1``
alone.

Two sign-off runs lost a process to the machine's memory limit: the first
attempt of record-1.10-eco3, beside another record run and two runs of the
clock checks, and the first attempt of release-1.10-x4-eco1, the third
sign-off run on the machine. Each printed no verdict, and the own checks
that read its report failed::

    Killed
    signoff: FAIL: signoff path-classes path-classes-test power-breakdown

Each was run again on the same build once fewer runs were on the machine.
The second attempt rebuilt nothing and ran the sign-off whole, and its own
checks that had passed in the first attempt were up to date and were not
run again.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Own checks
   * - release-1.10-eco3
     - SIGNOFF PASS, 30 checks, record among them
     - PASS
   * - release-1.10-rf-eco4
     - SIGNOFF PASS, 30 checks
     - PASS
   * - release-1.10-900-eco1
     - SIGNOFF PASS, 30 checks
     - PASS
   * - release-1.10-x4-eco1
     - SIGNOFF PASS, 30 checks (second attempt)
     - PASS

The timing, area, power and ECO figures of each release run equal those
of its record run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``-eco3``
     - ``-900-eco1``
     - ``-x4-eco1``
     - ``-rf-eco4``
   * - Setup at SS, ``func`` (release 1.9)
     - +64.6 ps (+64.9)
     - +23.3 ps (+28.0)
     - +48.7 ps (+48.0)
     - +163.2 ps (+163.2)
   * - Hold at FF (release 1.9)
     - +11.6 ps (+11.2)
     - +14.2 ps (+13.9)
     - +14.8 ps (+14.3)
     - +13.3 ps (+12.7)
   * - Port skew of ``clk`` at SS
     - 61.5 ps
     - 17.1 ps
     - 15.3 ps
     - 10.4 ps
   * - Cells added, removed; nets rerouted (release 1.9)
     - 0, 0; 76 (63)
     - 1,293, 146; 2,146 (1,276, 141; 2,115)
     - 1,426, 177; 2,303 (1,424, 171; 2,295)
     - 0, 0; 62 (52)
   * - Power at TT
     - 57.519 mW
     - 62.199 mW
     - 59.575 mW
     - 46.276 mW

At 900 MHz setup lost 4.7 ps. The limit is now a path of the ECO, from
the output funnel's byte count into an entry of the length queue
(``u_out_funnel.stat_bytes[0]`` to ``u_csr.length_entry[0][20]``), whose
new cells and clock leaf both moved with the changed patch. The cause was
not traced further. The spare cost of
``rle_slice-eco3`` fell from 660 to 636 endpoints (6.00%), since the
farthest unused spare of some trials now lies nearer.

Final DEFs, SHA-256 (first 16 digits):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 1.10
     - On record
   * - ``rle_slice``
     - e2d5ca44254009ef
     - the same (release 1.4)
   * - ``rle_slice-eco1``
     - 4a6bf63a1ea68b42
     - the same (release 1.5)
   * - ``rle_slice-eco2``
     - 1e9910d3772d3386
     - 2c6ff8f8bbabab7a (releases 1.5 to 1.9)
   * - ``rle_slice-eco3``
     - 2db702b82b7414ba
     - none with the event hold
   * - ``rle_slice-900``
     - ba4bbfd41e7c9524
     - the same (release 1.4)
   * - ``rle_slice-900-eco1``
     - 27ef6079b3956650
     - none with the event hold
   * - ``rle_slice-x4``
     - 04863e25d1a5f4d3
     - the same (release 1.4)
   * - ``rle_slice-x4-eco1``
     - 8047bbf1130a9b62
     - none with the event hold
   * - ``rle_slice-rf``
     - 37e7536625011d00
     - the same (release 1.7)
   * - ``rle_slice-rf-eco4``
     - 6b0023972f5df1ab
     - none with the event hold

Each final DEF of the four configurations equals that of its record run.
The mutants of release-1.10-x4-eco1 were 28 of 30 where record-1.10-x4-eco1b
drew 29: the patch builder's gap condition (``rle_patch_builder.sv`` line
68 inverted) survived beside the packer's ``lead[0]``, the four-lane
survivor of release 1.9 that only the derivative's own bench catches.

CI
--

Run ci-1.10-first (cab171d, three lanes: base and 900; four lanes and
register files; the ECO configurations) passed in 1,252 s, with two
sign-off runs on the machine beside it. Its ECO lane took 1,252 s against
850 and 966 s, since each configuration that a chip takes now runs
mutants and coverage (265 to 342 s a step where 33 to 57 s was enough for
lock, design and bench in release 1.9). The chains were then cut by
configuration and balanced on those times.

Run ci-1.10 (075fa71, ``.ci/run`` on a clean checkout with an empty
``HOME``, the lanes as CI runs them) passed in 1,098 s (18 min 18 s), with
the sign-off run record-1.10-x4-eco1 on the machine beside it:

.. csv-table::
   :header: Lane, Chains and their times (s), Lane (s)
   :widths: 20, 60, 20

   1, "``base`` 572, ``eco3`` 301, ``900-eco1`` 225", "1,098"
   2, "``x4`` 621, ``x4-eco1`` 318, ``eco1`` 54", 993
   3, "``rf`` 446, ``rf-eco4`` 343, ``900`` 222", "1,011"

The function checks of the four configurations that a chip takes took 224
to 325 s each in the two runs, against 33 to 59 s without mutants and
coverage in release 1.9. Every other step took about what it took in
release 1.9's runs, or up to 1.6 times that with the sign-off runs beside
it, and the largest, ``signoff-ci`` of ``rle_slice-x4`` and
``rle_slice``, took 260 to 327 s. Both runs passed every step, and their
placed DEFs are those of release 1.9 (``rle_slice`` ea3ff9034bf5dd7e,
``-900`` ad012b33986cc794, ``-x4`` 52a0b2f51f76d7fc, ``-rf``
b4eb437d9dea532f in ci-1.10-first). No run was made on an idle machine,
so the time that CI itself will take is not measured here.
