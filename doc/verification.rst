=========================
rle_slice verification
=========================

The design is verified against the reference model, which encodes each
stripe as the reference writer does. The model's bytes equal those of the ORC
writer library (pyarrow 26.0.1, compression strategy) on 1,971 stripes and
726,489 values, with no difference. Its vectors drive a self-checking
testbench that compares the output stream byte for byte and checks the
register map, the interrupts and both resets. Sign-off runs the bench on the
RTL, draws mutants and measures coverage.

Testbench runs
==============

The bench ``rle_slice_tb`` reads the vectors of ``tests/cases`` (``+case``,
several cases separated by commas) and runs one test (``+test``) with a seed.
Every run checks the output bytes, stripe ends and byte counts against the
model, and the statistics registers against the case's totals.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it covers
   * - ``workload``, case workload
     - Full 512-value windows with the source always valid and the sink
       always ready. Prints ``window_cycles``, ``lanes`` and the latency. The
       power workload.
   * - ``latency``, case latency
     - Each stripe after the design is idle, so no run waits behind
       another. Prints the worst latency of a variable run.
   * - ``basic``, seeds 1 and 2
     - Random stripes of all four sub-encodings in both modes, with random
       valid (70%) and ready (60%).
   * - ``edges``, seed 1
     - Short beats around repeats, triples at every position around the
       512-value limit, a 1,000-cycle source pause after the 512th value of
       14 runs (each held to the latency cap), empty stripes, a zero-count
       ``tlast`` after a 512-value run, unsigned values across 2\ :sup:`63`,
       and runs whose range is exactly 2\ :sup:`63` - 1 or 2\ :sup:`63`.
   * - ``stress`` on patched, queue and repeats, seed 3
     - Clustered outliers, gaps over 255 and of 511, every patch width, the
       90th-percentile boundary runs, a long direct run followed by short
       repeats, and repeats of every length, with ready at 35%.
   * - ``stress`` on edges, seed 7
     - The edges case with output back-pressure.
   * - ``modes``, seed 1
     - CONTROL.signed written back to back while the previous stripe is
       still accepted and in flight.
   * - ``csr`` on protocol, seed 1
     - Register map, reset values, byte strobes, unmapped addresses, W1C
       against an event at the same edge, one transfer outstanding, irq,
       and malformed beats.
   * - ``resets`` on protocol and on basic
     - Random traffic before the first reset, then each reset alone and
       both together, in mid-traffic, at minimum length, at both ``clk``
       phases of a ``clk_lite`` cycle and in each cycle of an AXI4-Lite
       transfer; a read of VALUES_IN while ``rst_n`` is held low; correct
       stripes afterwards. A stream beat and AXI4-Lite requests are
       presented in the first cycle after each reset alone and both
       together, and the edge at which each ready rises, the transfer is
       taken and the response is valid is checked against the interface
       document (section Resets at the ports), as is ``irq``. After both
       resets, and for the next stripe after ``s_axil_aresetn`` alone, the
       beat waits for a CONTROL.enable write and is checked to be taken at
       the second ``clk`` edge after its handshake.

Figures of the sign-off bench check in run final-signoff (commit d4d477a), ``LANES`` = 2:
``window_cycles`` 522 (limit 544), worst ``latency_cycles`` 277 (cap 280).

Coverage and mutants
====================

Sign-off's coverage and mutant checks, in run final-signoff (commit
d4d477a); the runs at e415bc4 and bb863db gave the same figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Lines
     - 99.2% (1,510 of 1,522)
     - 90%
   * - Branches
     - 98.3% (594 of 604)
     - 90%
   * - Mutants, all modules
     - 29 of 30 caught
     - 26 of 30
   * - Mutants, control logic
     - 20 of 20 caught
     - 14 of 20

Two mutants are known that no input catches at two lanes. They are listed
here rather than answered with a test.

* ``rle_packer``, ``lead[0]`` stuck at 0. Every VALUES segment before the
  padded end of a blob carries two values, and byte segments are whole
  bytes, so the bit offset is even in every reachable state. The proof does
  not finish because the fact spans the run control, read datapath and
  patch builder.
* ``rle_patch_builder``, the inner-gap condition of the pass-1 gap tracking
  inverted (not in the current draw). At two lanes it changes only a gap
  length of 1 to 0 inside the first read, and the selector gives both the
  gap width 1. A bench built with the mutation applied passes all runs.

Four-lane derivative
--------------------

The derivative ``rle_slice-x4`` is the RTL copy made by ``make rtl
LANES=4``, whose top defaults to ``LANES`` = 4. Its function groups were
run at commit 7e6af0b, with the four-lane testbench described below added
to the working tree::

    signoff run signoff/rle_slice-x4.toml -j 6 --only lock,design,bench,mutants,coverage \
        --out build/signoff/rle_slice-x4.fn

This is run x4-function. All five groups passed and the verdict was
SIGNOFF PARTIAL. The bench printed ``lanes`` 4 in the workload run. Among
the lines not covered is the packer's path for a padded segment of 33
bytes, which no input reaches (section Segments of 33 bytes below).

.. list-table::
   :header-rows: 1

   * - Check
     - Result in run x4-function
     - Bar
   * - ``window_cycles``, workload run
     - 266
     - 288 (1,024/4 + 32)
   * - Worst ``latency_cycles``, workload, latency and edges runs
     - 149
     - 152 (512/4 + 24)
   * - Lines
     - 99.3% (1,510 of 1,520)
     - 90%
   * - Branches
     - 99.0% (599 of 605)
     - 90%
   * - Mutants, all modules
     - 29 of 30 caught, 28 of 30 by the released bench alone
     - 26 of 30
   * - Mutants, control logic
     - 20 of 20 caught
     - 14 of 20

The released bench left two survivors at four lanes.

* ``rle_patch_builder``, the inner-gap condition of the pass-1 gap tracking
  inverted at lane 2 of threshold code 8 (a 9-bit base). At four lanes this
  is reachable. In a patched base run with patches at values 0 and 2, the
  largest gap lies inside the first read, and the mutant drops it, so the
  header gives a gap width of 1 instead of 2. No run of the released bench
  catches it, and it is answered by the four-lane testbench.
* ``rle_packer``, ``lead[0]`` stuck at 0, as at two lanes. The bit offset
  is cleared by reset and by every padded segment. Byte segments leave it
  unchanged. A value segment that is not padded is a read of four values,
  the two values that a delta run's first read keeps, or two drained gap
  entries, because the last read of a run and the last drain of a gap list
  are padded. A delta run has at least four values, so its first read is
  never empty. Every unpadded value segment therefore carries an even
  count, and the offset stays even. The proof does not finish.

The four-lane testbench ``rle_slice_x4_tb`` (``variants/x4``) sends 37
stripes of one patched base run each and compares every output byte and
stripe end with the reference model, then checks STATUS and the
statistics registers. For each base width code 0 to 30 a 60-value run has
patches at values 0, 2 and 3. Further runs put the largest gap at lane 3,
use short input beats, or fill a 512-value window. The expected bytes are
generated by ``variants/x4/gap_vectors.py``. The bench runs with the sink
always ready, and with 60% ready and 80% valid. It fails unless STATUS
reports four lanes. It catches the inner-gap mutant in its first run.
Builds with the condition inverted at lane 2 or at lane 3 of any code 0 to
30 fail both runs. Inverted at lane 1, the condition only turns a gap of 1
into 0, or sets a gap of 1 that the gap from the previous read already
covers, and every run passes. The bench is an extra bench of the sign-off
configuration, which does not count at a release. Without it the mutants
check has 28 of 30, which still meets the bar.

The four-state check on the four-lane RTL, also at commit 7e6af0b, gave
``xcheck: PASS, 12 control outputs known at every cycle after reset``
(``make build/rle_slice-x4/checks/rtl/xcheck.pass LANES=4``). Its bad-input
test gave ``xcheck-test: PASS`` (``make xcheck-test LANES=4``).

Gate-level simulation, equivalence, timing, power, scan shift, the
four-state check on the netlist and the layout and physical checks ran at
four lanes in the sign-off run x4-record (run record *Four-lane
derivative*).

Segments of 33 bytes
--------------------

The packer sends a segment as 32 bytes and then its last byte alone when
the segment's byte count is over 32. That count is the bit offset left by
the previous segment (0 to 7) plus the segment's bits, rounded up to whole
bytes for a padded segment and down otherwise. It is over 32 only for a
padded segment of 257 to 263 bits with the offset, or for any segment of
264 bits or more. No input stream reaches it, at four lanes or at two.

* Byte segments (headers and varints) are never padded and carry at most
  22 bytes.
* A drained gap-list segment carries at most two entries of at most 64
  bits.
* A value segment carries at most ``LANES`` values at the run's width,
  which is one of the format's fixed widths. At two lanes that is at most
  128 bits. At four lanes only a read of four 64-bit values, 256 bits,
  comes near the limit, because four values of 56 bits and the largest
  offset make 231 bits.
* The offset is cleared by reset and by every padded segment, and byte
  segments leave it unchanged. The data blob and the gap list each end
  with a padded segment, so every blob starts at offset 0. Values of 64
  bits keep it at 0, so a padded read of four of them is exactly 32
  bytes.

The four-lane testbench binds an assertion into the packer that its input
register never holds a valid segment of more than 32 bytes (``in_bytes``),
checked at every ``clk`` edge after reset. It is active in both runs of the
bench in the coverage check. The mutant runs simulate a flattened netlist,
which has no packer to bind to, so they run without it. With
``+force_extra`` the bench forces the first padded segment to 33 bytes for
one cycle and stops. ``make packer-check-test LANES=4`` runs it that way
and passes only when the bench reports that segment and no other error.
At commit 666ea9b, with the bench in the working tree, it printed::

    BENCH FAIL cycle 106: packer: segment of 33 bytes, padded 1
    BENCH FAIL: 1 errors

The argument is reasoned from the RTL and is not a proof. The assertion
sees only the segments that the bench's stripes produce.

Stripe length queue
===================

The ECO configurations run a copy of the bench with ``eco/eco1_bench.patch``
applied, which ``make rtl ECO=eco1`` writes into the configuration's build
folder. The patched bench keeps every run of the released bench and changes
a run only where the register map changed. It models the queue: each
stripe's length, the sum of the byte counts of its beats in the case's
``out.hex``, is pushed one ``clk`` edge after the stripe's ``tlast``
transfer, a removal takes effect one edge after the removing write's
handshake, and a push into a full queue without a removal sets the lost bit.
Every read of STRIPE_BYTES and STATUS[10:8] in every run is compared with
the model under the read-age rule, and after every stripe a drain process
reads the oldest length and removes it. At the end of each run the queue
must be empty and IRQ_STATUS[2] must match the losses. The released ``csr``
run now expects OKAY at 0x2C, SLVERR at 0x30 and 0x34, and three bits of
IRQ_ENABLE.

The twelfth run, ``lengths``, covers the review's cases (rle_slice design
review, section Stripe length queue): the responses at 0x2C to 0x34, a read
of the empty queue, a removing write to the empty queue and one with
``s_axil_wstrb[0]`` = 0, an empty stripe after a non-empty one with
STRIPES_DONE in step, six stripes back to back with the four oldest read in
order, IRQ_STATUS[2] and ``irq``, reads at the removal's handshake edge and
one and two ``clk_lite`` edges later, a removal at every ``clk`` edge from
three before to five after a push with four, three and no lengths held, the
W1C race of bit 2, CONTROL.clear in mid-stripe, ``rst_n`` alone in
mid-stripe with a removing write while it is low, and ``s_axil_aresetn``
alone in mid-stripe with a removal at its first edge.

Before the record runs, with the bench and RTL that were then committed at
c1658fb, the sign-off's bench check passed on all three ECO configurations
in 30 to 31 s, with the throughput and latency of the bases (window 522,
21,133 cycles, latency 277; four lanes 266, 10,893 and 149). Coverage was
99.23% of lines and 98.38% of branches, with nothing in ``rle_csr``
uncovered. The default mutant draw caught 29 of 30 mutants and 20 of 20
control mutants. The one survivor is the packer's ``lead[0]``, listed
above, and the only mutant in the new logic was caught. Two more draws
(seeds 2 and 3) caught every mutant in the new logic and left seven
survivors elsewhere, which are listed below and were not chased.

The patched bench was run on 24 copies of the patched register block, each
with one fault in the new logic, outside the repository, and failed on
every one. Among them were a length one too high, the carry of the lower
six bits lost, the lost bit never set or set with three held, a push lost
when a removal meets it, SLVERR at 0x2C, OKAY at 0x30, the queue kept
through ``rst_n`` or cleared by ``s_axil_aresetn``, a removal one edge
late, and ``irq`` blind to bit 2. For example, with the length one too high
it printed ``STRIPE_BYTES read at clk edge 5413 gives 11918, expected 11917
(oldest length held: case workload stripe 0)``.

Queue-not-empty interrupt
=========================

``rle_slice-eco3`` runs a copy of the bench with ``eco/eco1_bench.patch``
and then ``eco/eco3_bench.patch`` applied. The twelve runs of the eco1 bench
stay, changed only where the register map changed: 0x30 answers OKAY and
0x34 and above SLVERR in the ``csr`` and ``lengths`` runs. A monitor in
every run derives the queue term of ``irq`` (the level AND the enable, from
the bench's queue model and a copy of the written registers) at every
``clk_lite`` edge, one cycle earlier as the interface states. While
IRQ_ENABLE is 0, ``irq`` must equal it, and otherwise ``irq`` must be high
whenever it is. Every read of QUEUE_IRQ must answer OKAY with bits 31:2 at
0, the enable exact and the level equal to the count at one of the four
``clk`` edges that the read-age rule allows.

The ``lengths`` run then checks, in order: a write with ``s_axil_wstrb[0]``
= 0 leaves the enable; a push into the empty queue raises ``irq`` at the
second ``clk_lite`` edge after the push edge, and the level agrees with
STATUS at one to four lengths held; writes of bit 1, of other strobes, of
0x34 and of IRQ_STATUS leave level and enable; clearing the enable at edge
*W* lowers ``irq`` at *W* + 1; IRQ_ENABLE written with all ones while
lengths are held and QUEUE_IRQ is 0 leaves ``irq`` low until a lost length
sets IRQ_STATUS[2], and low again once it is cleared; setting the enable at
*W* raises ``irq`` at *W* + 1; the removing write of the last length at *W*
reads the level 1 at *W* and lowers ``irq`` at *W* + 2; a push and a
removal at one ``clk`` edge with none and with one length held; ``rst_n``
alone, starting on a ``clk_lite`` edge and between two, lowers ``irq`` at
``clk`` edge 5 and 6 and the next push raises it again; and
``s_axil_aresetn`` alone clears the enable, holds ``irq`` at 0 from edge 2
and keeps the lengths. The ``lengths`` run grows by 1,134 ``clk`` cycles
and the ``csr`` run by 100.

The patched bench was run on 11 copies of the eco3 register block, each
with one fault, outside the repository, and failed on every one: the enable
written from bit 1, the level from count bit 0, ``irq`` without the level
term, the SLVERR bound left at 0x30, the enable reset by ``rst_n``, the
enable not registered, the level taken before the snapshot, the level not
gated by the enable, 0x34 answering OKAY, ``s_axil_wstrb[0]`` ignored, and
``irq`` taken from the count before the snapshot. Mutants and coverage on
the eco3 RTL, before the record runs: 29 of 30 mutants and 20 of 20 control
mutants caught, the survivor the packer's ``lead[0]`` as above, and the one
mutant drawn in the new logic (the enable stuck at 0) caught; 99.23% of
lines and 98.39% of branches, with nothing uncovered in ``rle_csr``.

Own checks
==========

Each of these is seen to fail on a committed or generated bad input by its
``-test`` target.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - What it holds
   * - Approved cells
     - ``check-cells``, ``check-cells-place``
     - No unapproved instance, and the SLVT share, in each netlist: the
       synthesized, placed and final netlists, and the netlist of the
       repair stage after routing (``check_cells.eco.log``).
   * - Floorplan and scan
     - ``check-floorplan``
     - Outline and utilization, keep-out, pin sides, macro orientation,
       taps, 16 balanced chains, scan_en tree, routing layers.
   * - Scan shift
     - ``scan-shift``
     - A distinct pattern through each of the 16 chains of the stitched
       netlist returns after exactly the chain's length.
   * - Keep-out of the routed design
     - ``check-keepout``
     - No cell and no M1 to M4 shape in the keep-out of the final DEF.
   * - Known outputs after reset
     - ``xcheck``
     - In a four-state simulation from an unknown start, every control
       output is 0 or 1 in every cycle after both resets, on the RTL and on
       the netlist.
   * - Hand-off views
     - ``check-views``
     - The views of both modes agree on pins and directions, the LEF
       outline is the frozen die, the keep-out is open below V4 with the
       OVERLAP footprint of the outline less the keep-out, the SDC and
       models meet the port budgets at the grade's periods, and six named
       clock-to-output arcs agree with the sign-off timing within 2.5%
       (rle_slice integration notes, section Views check).
   * - Margin report
     - ``path-classes``
     - The sign-off run's slack by class of path, which must reproduce the
       run's worst setup and hold at every mode and corner and leave no
       endpoint outside a class (run record *Timing margin by class of
       path*).
   * - Hold buffers and power
     - ``hold-buffers``, ``power-breakdown`` (test ``measure-test``)
     - Every hold buffer of the final netlist classed by the endpoints it
       serves, and the sign-off's per-instance power summed by group,
       component and threshold voltage, equal to its totals within
       0.01 mW (run record *Hold buffers and power of release 1.2*).
   * - ECO exceptions and abstract
     - ``check-except``, ``check-abstract`` (test ``check-abstract-test``)
     - In an ECO configuration, the frozen exceptions that the patch step
       writes equal the committed file, the cells of the patched database
       before repair are approved (``check_cells.patch.log``), and the
       abstract equals the base's byte for byte.
   * - Spare reach
     - ``check-spare-reach`` (test ``check-spare-reach-test``)
     - In ``rle_slice-eco2`` and ``rle_slice-eco3``, every cluster is whole
       (15 cells of the right types) and every standard-cell site outside
       the keep-out and the macros with their halos lies within 25 um of
       the farthest cell of a cluster. The test takes out the cluster
       whose removal raises the distance most and reads a small bad layout
       (``tests/cases/spare_reach_bad.def``).
   * - Spare cost
     - ``spare-cost`` (test ``spare-cost-test``)
     - A measurement, not a pass or fail: the delay at SS that a spare
       gate within 25 um adds to ``clk`` paths, and the ``clk`` endpoints
       with less slack. It fails on a database without spares.
   * - Metal-only splice
     - ``metal-splice-test``
     - The splice of the routed changed nets into the patched layout
       refuses a start layout in which one cell has moved by one site.
   * - Packer segment size, four lanes
     - assertion in the derivative's bench (test ``packer-check-test``)
     - No segment of more than 32 bytes enters the packer (section
       Segments of 33 bytes).

Known weaknesses
================

* In the ECO configurations the wrap of a stripe length at 2\ :sup:`32`
  is not simulated, since it needs a stripe of 4 GiB. The read checker of
  the patched bench accepts any of the four ``clk`` edges that the read-age
  rule allows, and the exact removal timing is checked in the ``lengths``
  run alone. The first read after ``s_axil_aresetn`` may return the
  snapshot's reset value or the reloaded one, and the bench accepts both.
  The removing write during ``rst_n`` and a length lost during
  ``s_axil_aresetn`` are placed at one edge each, and ``irq`` for bit 2 is
  checked after it settles, not at its exact cycle.
* The patched bench's sign-off check takes 30 to 31 s of its 40 s, and 34 s
  under load.
* Extra mutant draws (seeds 2 and 3) on the ECO configuration left seven
  survivors outside the new logic: the output funnel's busy, the run
  control's ``beat_q``, the patch builder's ``distance_q``, the packer's
  ``core_busy``, a counter adder bit, the selector's ``rec_shift`` and the
  run splitter's ``short_position``. They are not in the default draw and
  were not chased.

* In ``rle_slice-eco3`` the ``irq`` monitor is exact only while IRQ_ENABLE
  is 0, and it is not judged for five ``clk_lite`` cycles around each
  reset, where only the directed reset checks cover ``irq``. The level is
  enabled only in the ``lengths`` run, with one seed. A read of QUEUE_IRQ
  one edge after the removing write of the last length is not checked (the
  read at the handshake edge and the fall of ``irq`` are). A push and a
  removal at one edge is checked with the level enabled at none and one
  length held only, ``rst_n`` only with the stream idle, and a write of
  QUEUE_IRQ at the first edge of ``s_axil_aresetn`` not at all.
* The eco3 bench check took 34.7 to 49 s against 34.2 to 45 s for the eco1
  bench when measured back to back under load, and 33.5 and 35.7 s against
  34.8 s alone on the machine at 961bdad, within the bench's 40 s.
* The metal-only ECO's corrections rest on random simulation; rows of a
  truth table that no random cycle showed are left to synthesis, and only
  the sign-off's equivalence proof settles them.

* The model is compared with the library in unsigned mode only up to
  2\ :sup:`24`, because the library writes unsigned streams only for string
  lengths; larger unsigned values and empty stripes rest on the model's own
  decoder.
* A counter clear and an event in the same cycle are not tested exactly
  (the bench sees the counters only through the snapshots), nor the
  snapshot age of two ``clk_lite`` cycles. Counter wrap and unaligned
  register addresses are not exercised.
* ``irq`` is checked as a settled level, not for coming from a flop.
* At the minimum ``rst_n`` length the bench does not check the edge at which
  the snapshots read 0, since the interface gives it to within two
  ``clk_lite`` cycles; a read of VALUES_IN during a 60-cycle ``rst_n``
  checks the value.
* Bytes of ``m_axis_tdata`` beyond the byte count are not checked, since
  they are not defined.
* The views check compares the derated clock-to-output arcs with sign-off
  within 2.5%. In release 1.3 the largest difference is 1.3% at each grade
  and 1.6% in the derivative (runs release-1.3, release-1.3-900 and
  release-1.3-x4); in release 1.2 it was +2.3% at 800 MHz. A model
  without the derate was 3.0% to 7.6% away in release 1.0.
* The scan shift and reset checks run without delays, so hold on chain
  links is left to sign-off's timing. The chain's net inversion is taken
  from the netlist.
