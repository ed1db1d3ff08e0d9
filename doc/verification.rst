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
0x34 and above SLVERR in the ``csr`` and ``lengths`` runs.

A model of the interrupt registers predicts ``irq`` at every ``clk_lite``
edge of every run, for any value of IRQ_ENABLE and QUEUE_IRQ[0], and the
bench fails at each edge where the pin differs. The model follows the
rle_slice interface document (sections Register map and Queue-not-empty
interrupt) and sees the design only at its ports:

* IRQ_ENABLE, QUEUE_IRQ[0] and the W1C clears of IRQ_STATUS are taken from
  the write handshakes with ``s_axil_wstrb[0]`` = 1.
* Each IRQ_STATUS bit is set at the first ``clk_lite`` edge two or more
  ``clk`` edges after its event: a ``tlast`` transfer on ``m_axis``, a
  malformed beat taken on ``s_axis``, or a ``tlast`` transfer whose length
  the queue model loses. A clear and a set at one edge leave the bit set.
* The level is the queue model's count at the ``clk`` edge before each
  ``clk_lite`` edge. The queue model empties at the second ``clk`` edge
  that samples ``rst_n`` low, so ``irq`` falls at ``clk`` edge 5 or 6 of
  the reset.
* The registers and ``irq`` are 0 from the ``clk_lite`` edge after the one
  that first samples ``s_axil_aresetn`` low.
* ``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE and of the level AND
  QUEUE_IRQ[0], one ``clk_lite`` cycle earlier.

The comparison runs through both resets. Every read of IRQ_ENABLE,
IRQ_STATUS and QUEUE_IRQ must answer OKAY with the model's registers as
they were before the read's handshake edge, which also makes the level in
QUEUE_IRQ[1] exact. Each run prints the number of edges judged, with those
at which the queue term was high, and fails if the monitor judged no edge,
or if a run that enables the level never saw its term high.

The level is enabled in every run:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Runs
     - Interrupt registers
   * - ``workload``, ``latency``, ``edges``
     - QUEUE_IRQ[0] set after the first reset, IRQ_ENABLE 0. These runs
       measure the throughput and latency figures, so no other access is
       added.
   * - ``basic`` (seeds 1 and 2), both ``stress`` runs, ``modes``
     - QUEUE_IRQ[0] set after the first reset. Every 48 to 447 ``clk``
       cycles, outside the mode writes of ``modes``, one access at random:
       a write of IRQ_ENABLE or QUEUE_IRQ or a W1C write of IRQ_STATUS, with
       random data and strobes (byte 0 strobed in about seven of eight), or
       a read of one of the three.
   * - ``csr``
     - QUEUE_IRQ[0] set with IRQ_ENABLE 2 for the traffic with malformed
       beats.
   * - ``resets`` (both)
     - QUEUE_IRQ[0] set with IRQ_ENABLE 3 before each of the 24 reset
       events, and cleared by each ``s_axil_aresetn``.
   * - ``lengths``
     - The directed checks below.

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

Before the monitor was made exact, the patched bench was run on 11 copies
of the eco3 register block, each with one fault, outside the repository,
and failed on every one: the enable written from bit 1, the level from
count bit 0, ``irq`` without the level term, the SLVERR bound left at 0x30,
the enable reset by ``rst_n``, the enable not registered, the level taken
before the snapshot, the level not gated by the enable, 0x34 answering
OKAY, ``s_axil_wstrb[0]`` ignored, and ``irq`` taken from the count before
the snapshot.

Two further faults passed all twelve runs of that bench. With the exact
monitor, each of the twelve runs was repeated by hand in the simulator on a
copy of the eco3 RTL with the fault, outside the repository:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Fault in ``rle_csr``
     - Runs that fail
   * - ``irq`` taken from IRQ_STATUS after the update of its own edge, one
       ``clk_lite`` cycle early
     - 8 of 12: ``basic`` (both), ``stress`` (both), ``csr``, ``resets``
       (both), ``lengths``
   * - ``irq`` taken from the level alone while QUEUE_IRQ[0] is 1,
       IRQ_STATUS ignored
     - 7 of 12: ``basic`` (both), ``stress`` (both), ``csr``, ``resets``
       (both)

With the first fault the ``basic`` run with seed 1 printed ``BENCH FAIL
cycle 13069: irq is 0 at clk edge 13069, expected 1 from IRQ_STATUS 001,
IRQ_ENABLE 011 and QUEUE_IRQ 01 before clk edge 13067``. The unchanged RTL
passed all twelve runs in the same simulator.

The sign-off checks of the function were run at commit 84d10b9, with this
bench patch in the working tree. Run eco3-bench is ``make signoff-ci
ECO=eco3``, and run eco3-mut is ``signoff run signoff/rle_slice-eco3.toml
-j 4 --only coverage,mutants`` on the copies that it made.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Bench, run eco3-bench
     - 12 of 12 runs pass, 31 s. ``window_cycles`` 522, ``cycles``
       21,135, worst ``latency_cycles`` 277
     - 544, none, 280
   * - Lines, run eco3-mut
     - 99.23% (1,547 of 1,559)
     - 90%
   * - Branches, run eco3-mut
     - 98.39% (610 of 620)
     - 90%
   * - Mutants, all modules, run eco3-mut
     - 29 of 30 caught, one more proved equivalent
     - 26 of 30
   * - Mutants, control logic, run eco3-mut
     - 20 of 20 caught
     - 14 of 20

The workload run takes two ``clk`` cycles more than before (21,133), for
the write of QUEUE_IRQ after the first reset. The survivor is the packer's
``lead[0]`` stuck at 0, as above. The five mutants drawn in ``rle_csr``
were caught: the IRQ_STATUS clear condition stuck at 1, QUEUE_IRQ[0] stuck
at 0, the counters' reset inverted, the reset condition of the write
response stuck at 0, and the rise of ``s_axil_rvalid`` at a read handshake
stuck at 0. Nothing in ``rle_csr`` is left uncovered.

The ``csr`` run also holds STATUS busy at 1 while the last beat of a stripe
waits on ``m_axis`` with ``m_axis_tready`` low and every other stage idle,
and at 0 once the beat is taken. This answers the output funnel's busy term
stuck at 0, which survived the extra eco1 draws. With that fault in a copy
of the RTL, the ``csr`` run fails on this check, and passed without it.

Register-file derivative
========================

``rle_slice-rf`` runs the bench of ``rle_slice-eco3`` (the locked bench
with eco1's and eco3's bench patches) on its own RTL copy, in which the
window-macro wrapper and its clock gate are the register-file forms of
``variants/rf/``. The bench, coverage, mutant and gate-level runs take the
window file from its simulation model,
``variants/rf/models/fakeregfile_128x64.sv``, which the sign-off
configuration names for the macro. The model writes the masked word at the
rising edge of ``wclk`` when ``wen_in`` is 1, and loads ``rdata_out`` at the
rising edge of ``rclk`` when ``ren_in`` is 1. The output holds until the
next read. The clock gates are the kit's cell, whose model the simulator
reads from the platform.

The file leaves a read undefined when the same row is written at the same
edge. The model reports a read and a write of one row at one clock edge
with ``$error`` (``read and write of row N in one cycle``), whichever of
the two port edges it sees second, and a run with that report fails. The
first edge of a run is not checked, since it clocks the files with the
power-up state of the wrapper's flops, which gate-level runs set to all
ones. The scan-shift bench turns the check off with the plusarg
``+file_collisions_allowed``, because shift clocks the files with the
chains' contents and the read registers shift then. The wrapper keeps the
single-port form's assertion that the window store never asks one file for
a write and a read in one cycle, and its read enable flop takes a read only
when no write is asked, so the files see no collision even in the runs
that drive the block for 48 cycles before its first reset.

``make rf-collision-test MEMORY=rf`` holds the model's report to a bad
input. It builds a wrapper from ``tests/cases/rf_collision.patch`` in which
every write also reads the row it writes (the registered read enable and
read address follow the write), and runs the bench's ``basic`` test on the
``protocol`` case with seed 1 (379 ``clk`` cycles), once with that wrapper
and once with the released one. It passes only if the first run reports
the read and write of one row and ends in error, and the second reports
none and ends with ``BENCH PASS``. It fails if either simulation does not
run. At commit 84d10b9, with the test in the working tree, the faulty run
reported 104 collisions, the first ``fakeregfile_128x64
rle_slice_tb.dut.u_front_end.u_window_store.u_window_ram_w0_l0.u_macro:
read and write of row 0 in one cycle``, and the test printed
``rf-collision-test: PASS``. With a copy of the model that lacks the check
it printed ``rf-collision-test: FAIL: no read and write of one row reported
with the faulty wrapper``, and with a simulator command that does nothing
``rf-collision-test: FAIL: the faulty simulation did not run``.

At commit d8917a6, with the wrapper's read enable as above and the patch
changed to match, the test passed again.

The bench's own checks pass with the faulty wrapper: the extra reads change
no output byte, so only the model's check sees this fault. The same wrapper
was also built by hand into the bench as sign-off builds it, outside the
repository, and that run stopped at its first collision with the same
message.

The sign-off checks of the function were run at commit 84d10b9, with the
bench patch of the previous section in the working tree. Run rf-bench is
``make signoff-ci MEMORY=rf``, and run rf-mut is ``signoff run
signoff/rle_slice-rf.toml -j 4 --only coverage,mutants`` on the copies that
it made.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Bench, run rf-bench
     - 12 of 12 runs pass, 37 s. ``window_cycles`` 522, ``cycles``
       21,135, worst ``latency_cycles`` 277
     - 544, none, 280
   * - Lines, run rf-mut
     - 99.23% (1,548 of 1,560)
     - 90%
   * - Branches, run rf-mut
     - 98.38% (608 of 618)
     - 90%
   * - Mutants, all modules, run rf-mut
     - 29 of 30 caught, one more proved equivalent
     - 26 of 30
   * - Mutants, control logic, run rf-mut
     - 20 of 20 caught
     - 14 of 20

The sign-off run record-1.6-rf at d8917a6 gave the same figures on the
final RTL: lines 99.23%, branches 98.38%, 29 of 30 mutants and 20 of 20
of control logic, and 24 of 24 gate-level runs on the synthesized and
final netlists.

The survivor is the packer's ``lead[0]`` stuck at 0, as in the product.
The default draw puts two of its mutants in the new sources, and both
were caught: the read enable stuck at 0 in the logic of the registered
read enable of one wrapper, and the clock input of one read port's gate
stuck at 1. Every line and branch of the wrapper is covered.

Two more draws on the derivative, runs rf-seed2 and rf-seed3 (``--only
mutants --seed 2`` and ``--seed 3``, at the same commit and bench), each
put two mutants in the wrapper and its clock gate. Three of the four were
caught: a bit of the registered read address stuck at 1, in each draw, and
the clock input of a write port's gate stuck at 1. The fourth survived.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Survivor
     - Reason it is not caught
   * - rf-seed2
     - ``rle_clock_gate``, the enable of a read port's gate stuck at 1
     - The file's ``ren_in`` still gates the read, so only power changes
       (see the weaknesses below).
   * - rf-seed2
     - ``rle_run_control``, the clear of ``beat_q`` at the decision stuck at
       0
     - Not chased, as in the eco1 draws.
   * - rf-seed2
     - ``rle_patch_builder``, the update of ``distance_q`` with
       ``code_valid`` stuck at 1 (control draw)
     - Not chased, as in the eco1 draws.
   * - rf-seed3
     - ``rle_slice``, the packer's term of ``core_busy`` stuck at 0
     - The packer holds a segment alone, with the front end, back end and
       output funnel idle, only for a few cycles while the segment moves
       on, and no read of STATUS is placed there.
   * - rf-seed3
     - ``rle_csr``, bit 20 of the counter adder stuck at 0
     - No counter passes 2\ :sup:`20` within the bench's time.
   * - rf-seed3
     - ``rle_selector``, ``rec_shift`` loaded with ``d2_valid`` stuck at 1
       (control draw)
     - Not chased, as in the eco1 draws.
   * - rf-seed3
     - ``rle_run_splitter``, ``short_position`` with ``!short_seen`` stuck at
       0 (control draw)
     - Not chased, as in the eco1 draws.

Run rf-seed2 caught 28 of 30 and 19 of 20 control mutants (one more proved
equivalent in each), and rf-seed3 28 of 30 and 18 of 20. In rf-seed2 the
output funnel's busy term stuck at 0, a survivor of the eco1 draws, was
caught by the check of STATUS busy in the ``csr`` run (section
Queue-not-empty interrupt).

Weaknesses of the derivative's verification:

* The clock gates' enables only save power. The file pins ``wen_in`` and
  ``ren_in`` come from the same registered enables, so a gate held open
  changes no output and no run can see it.
* The model compares rows only at one simulation time, which holds because
  both port clocks come from ``clk``. Which of its two comparisons fires
  depends on the order in which the simulator runs the two edges. In both
  simulators the read edge came second, so only the comparison made at the
  read edge has been seen to fire. A wrapper whose writes follow its reads
  (tried by hand) also fired that one.
* ``rf-collision-test`` has one fault, reads that follow the writes.
* The write's priority in the wrapper's read enable (``read_enable &&
  !write_enable``) is never exercised by the slice bench, because the lane
  never asks for a read and a write of one file in one cycle once reset has
  run. The wrapper's own bench reaches it (section Write priority of the
  register-file wrapper), and no draw of the slice bench has placed that
  mutant.
* The wrapper's assertion that a write and a read are never asked together
  is armed whenever ``rst_n`` is high, which includes the cycles before the
  first reset if ``rst_n`` starts high. The wrapper's bench turns it off
  until its reset.
* The model's first edge is not checked, so a collision at the very first
  edge of a run would pass unreported.
* The bench's weaknesses are those of ``rle_slice-eco3`` (section Known
  weaknesses).

Write priority of the register-file wrapper
-------------------------------------------

The bench of the register-file window wrapper (``rle_window_ram_tb`` in
``variants/rf/``) holds the reset high from power-up and asks for a write
and a read in the same cycle for eight cycles before the first reset, four
of them on the same row and four on different rows. It records every
rising edge of the file's write and read clocks with the port enabled and
fails any cycle in which both ports are clocked. After the reset it reads
back each of the eight rows and compares it with the data written. This
reaches the write priority of the wrapper's enable flops, which no run of
the slice bench reaches.

``make rf-priority-test MEMORY=rf`` runs the bench on a copy of the wrapper
without the priority, built from ``tests/cases/rf_priority.patch``, and on
the released wrapper. It passes only if the first run reports a read and a
write in one cycle and fails, and the second reports none and ends with
its PASS line. It fails if either simulation does not print its opening
line. From the working tree at 66b6ce4 the faulty copy failed in all eight
cycles (``rf-priority: FAIL, 8 errors``) and the released wrapper passed
with eight writes and no read clocked with a write, in 0.07 s for both
runs. The target also failed, as it should, with the bench replaced by a
file without its top, with a simulator command that does nothing, with an
empty patch and without ``MEMORY=rf``. A copy of the wrapper that drops
the write when both are asked, built by hand, failed on its eight writes,
each row reading back unknown. The target runs in CI.

Since release 1.9 the wrapper's assertion is armed by its first reset, and
the bench keeps it on from time 0 instead of turning it off until the
reset. ``rf-priority-test`` makes a third run with the wrapper of release
1.8 (``tests/cases/rf_window_ram_1_8.patch``), whose assertion was live
before the first reset, and requires it to exit with status 1 on that
assertion. At c02bb9e it did, and the released wrapper passed with no
simulator error.

Queue-full interrupt (rle_slice-rf-eco4)
========================================

``rle_slice-rf-eco4`` runs a copy of the bench with eco1's, eco3's and then
``eco/eco4_bench.patch`` applied. The twelve runs of eco3's patched bench
stay. The three runs that measure figures (``workload``, ``latency`` and
``edges``) make no random accesses and take the same ``clk`` cycles as
under eco3's bench.

The bench adds QUEUE_FULL_IRQ at offset 0x34 to its register checks. It
checks the reset value, byte-strobe masking, address aliasing within the
word and the OKAY response, and moves the first unmapped offset to 0x38,
which answers SLVERR for reads and writes. A write of QUEUE_IRQ leaves the
queue-full enable unchanged, and a write of QUEUE_FULL_IRQ leaves the
queue-not-empty enable unchanged. The interrupt model keeps the queue-full
enable and level from the register port and the model of the stripe length
queue. It predicts ``irq`` at every ``clk_lite`` edge from all three
sources, for every value of every enable, and checks every read of
QUEUE_FULL_IRQ against the register as it was before the read's handshake
edge. The ``lengths`` run checks the rise of the full level at the fourth
length and its fall at the removal that leaves three, with reads at the
handshake edge and the two edges after it, and ``irq`` with only the full
level enabled. It also covers a push and a removal at one ``clk`` edge
with four lengths held, ``rst_n`` alone and ``s_axil_aresetn`` alone with
four held, a length lost with the full level enabled, and a phase of
random pushes, removals and register writes. Each run reports how many
``clk_lite`` edges had the queue-full term high, and the ``lengths`` and
``resets`` runs fail if that count is zero.

The bench was seen to fail on copies of the patched register block, one
fault each, outside the repository. With the full-level term dropped from
``irq`` the ``lengths`` run stopped with ``irq is 0 at clk edge 23219,
expected 1``, and with the SLVERR bound left above 0x30 the ``csr`` run
stopped with ``read of 0x34 ... rresp 10 ... expected OKAY``. Thirteen
further single-line faults in the new logic (the level stuck at 0 or 1 or
set at other counts, the strobe ignored, the enable from another data bit
or without its reset, the read bits swapped or taken from the other level,
``irq`` from the enable or the level alone, a QUEUE_IRQ write setting the
full enable, and the bound above 0x38) each failed the ``lengths`` run.

The sign-off checks of the function were run on the working tree with the
bench patch as committed at 72a77d3: run eco4-bench is ``signoff run
signoff/rle_slice-rf-eco4.toml -j 4 --only lock,design,bench``, and run
eco4-mut is the same with ``--only mutants,coverage``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Bench, run eco4-bench
     - 12 of 12 runs pass, 6.2 s of simulation together, 39 s for the
       check with the bench's build
     - 40 s of simulation
   * - Lines, run eco4-mut
     - 99.23% (1,555 of 1,567)
     - 90%
   * - Branches, run eco4-mut
     - 98.39% (613 of 623)
     - 90%
   * - Mutants, all modules, run eco4-mut
     - 29 of 30 caught, one more proved equivalent
     - 26 of 30
   * - Mutants, control logic, run eco4-mut
     - 20 of 20 caught
     - 14 of 20

The survivor is the packer's ``lead[0]`` stuck at 0 (``rle_packer.sv``
line 112), the survivor of ``rle_slice-rf``'s draw (section Coverage and
mutants).

The sign-off run record-1.7-rf-eco4 at 384b5d9 gave the same figures on the
final RTL: lines 99.23%, branches 98.39% (given as 98.40% in release 1.7),
29 of 30 mutants and 20 of 20 of control logic, 12 of 12 bench runs with
7.2 s of simulation, and 24 of 24 gate-level runs on the synthesized and
final netlists. Run record-1.7-rf gave those of release 1.6 for
``rle_slice-rf``, with 8.8 s of simulation.

The random register accesses of the traffic runs (section Queue-not-empty
interrupt) now include QUEUE_FULL_IRQ. Each access is a write of
IRQ_ENABLE, QUEUE_IRQ or QUEUE_FULL_IRQ, one in eight each, a W1C write of
IRQ_STATUS, two in eight, or a read of one of the four registers, three in
eight, with random data and strobes as before. Every read of
QUEUE_FULL_IRQ is compared with the interrupt model's register, and a run
with random accesses fails if it checked no read of QUEUE_FULL_IRQ. These
runs have seeds 1, 2, 3 and 7, and the sign-off configuration's seeds are
unchanged. In run eco4-bench-2 (below) they made these accesses:

.. list-table::
   :header-rows: 1

   * - Run
     - Accesses
     - Writes of QUEUE_FULL_IRQ
     - Reads of QUEUE_FULL_IRQ checked
   * - ``basic``, seed 1
     - 63
     - 5
     - 7
   * - ``basic``, seed 2
     - 67
     - 12
     - 5
   * - ``stress``, seed 3
     - 288
     - 35
     - 28
   * - ``stress``, seed 7
     - 90
     - 15
     - 7
   * - ``modes``, seed 1
     - 13
     - 0
     - 1

The ``resets`` runs (seeds 1 and 2), after their last traffic, and the
``lengths`` run, after its random phase, each place both resets together
twice, once from a ``clk_lite`` edge and once from between two. Before
each, empty stripes fill the queue to four lengths, with one more that is
lost in about half the cases. IRQ_ENABLE, QUEUE_IRQ, IRQ_STATUS and CONTROL
are written with random data and QUEUE_FULL_IRQ with bit 0 set, and
QUEUE_FULL_IRQ must read 3. ``rst_n`` and ``s_axil_aresetn`` then fall at
one falling ``clk`` edge and rise four ``clk`` cycles later, which is the
specification's minimum for each, 4 ``clk`` cycles and 2 ``clk_lite``
cycles (rle_slice specification, section Resets). A write of 1 to
QUEUE_FULL_IRQ and a read of it wait in the first cycle after the resets.
The checks follow the rle_slice interface, sections Resets at the ports and
Queue-full interrupt:

* The write and the read are taken at the second ``clk_lite`` edge that
  samples ``s_axil_aresetn`` high, with their readies high from the first,
  and the read returns 0, the enable's reset value with the level of the
  emptied queue.
* ``irq`` is 1 up to ``clk_lite`` edge 2 of the resets and 0 from there
  for 13 ``clk_lite`` edges.
* After the write, QUEUE_FULL_IRQ reads 1, QUEUE_IRQ, IRQ_ENABLE,
  IRQ_STATUS, STRIPE_BYTES and the seven counters read 0, CONTROL reads 2,
  and STATUS reads 0 in busy, core in reset and lengths held.
* Four empty stripes then raise ``irq`` at the fourth push, with only the
  queue-full level enabled.

Against the bench as released, in the simulator, the ``resets`` runs grow
by 1,028 and 1,052 ``clk`` cycles and the ``lengths`` run by 798. The new
mix of random accesses changes the ``basic`` run with seed 1, the
``stress`` run with seed 3 and the ``modes`` run by -6, -12 and -20
cycles.

Each new check was seen to fail on a copy of the register block built from
a faulty replacement of ``eco/eco4_rtl.patch`` in ``tests/cases/``. Both
faults passed all twelve runs of the bench as released, each run ending
with ``BENCH PASS`` in the simulator, so only the new checks catch them.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Faulty patch
     - Fault
     - Runs that fail, and the new check's message
   * - ``eco4_reset_together.patch``
     - QUEUE_FULL_IRQ[0] is not reset while ``rst_n`` holds the core
       domain in reset, as if the enable were kept through ``rst_n``.
     - ``resets`` (both) and ``lengths``, in the case from a ``clk_lite``
       edge: ``rst_n and s_axil_aresetn together from clk edge 25633, four
       lengths held and QUEUE_FULL_IRQ[0] set, QUEUE_FULL_IRQ read in the
       first cycle after them: rresp 00 rdata 0x00000001, expected OKAY and
       0x00000000``
   * - ``eco4_random_access.patch``
     - A write of QUEUE_FULL_IRQ is ignored while STATUS busy is 1, as if
       the enable were a mode taken only between stripes.
     - ``basic`` (both) and ``stress`` (both): ``read of 0x34 taken at clk
       edge 7891: rresp 00 data 0x00000000, expected OKAY and 0x00000001``

From a ``clk_lite`` edge, the second edge of the register domain's reset
still finds the core domain in reset, so the first fault keeps the enable.
From between two edges that edge comes after the core domain has left
reset, and that case passes. In the ``csr``, ``lengths`` and ``resets``
runs only one write of QUEUE_FULL_IRQ, in the random phase of the
``lengths`` run, came while the core was busy, and the second fault
changed no read and no ``irq`` edge there. In the traffic runs every
random write of QUEUE_FULL_IRQ came while the core was busy. The ``modes``
run, which made no random write of QUEUE_FULL_IRQ, passes.

``make eco4-bench-test MEMORY=rf ECO=eco4`` holds the two checks to these
faults. For each faulty patch it builds the register block from eco1's,
eco3's and the faulty patch into the configuration's test folder, fails if
the block equals the released one, and runs one of the sign-off's runs:
``lengths`` with seed 1 for the resets and ``basic`` with seed 1 for the
random accesses. It passes only if the run with the faulty block ends with
``BENCH FAIL`` and reports the check's message, and the same run with the
released block reports none, exits with status 0 and ends with ``BENCH
PASS``. It fails if a simulation does not print its opening line. On
6e2d2f2 with this bench it printed ``eco4-bench-test: PASS`` after its four
runs, in 3.3 s. It also failed, as it should, with the released patch in
place of a faulty one, with a simulator command that does nothing, without
``ECO=eco4``, and with the bench as released, which passed the faulty reset
block. The target runs in CI.

The sign-off checks of the function were run again on 6e2d2f2 with this
bench: run eco4-bench-2 is ``signoff run signoff/rle_slice-rf-eco4.toml -j
4 --only lock,design,bench``, and run eco4-mut-2 is the same with ``--only
coverage,mutants``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Bench, run eco4-bench-2
     - 12 of 12 runs pass, 6.7 s of simulation together, 58 s for the
       check with the bench's build. ``window_cycles`` 522, ``cycles``
       21,135, worst ``latency_cycles`` 277
     - 40 s of simulation
   * - Lines, run eco4-mut-2
     - 99.23% (1,555 of 1,567)
     - 90%
   * - Branches, run eco4-mut-2
     - 98.39% (613 of 623)
     - 90%
   * - Mutants, all modules, run eco4-mut-2
     - 29 of 30 caught, one more proved equivalent
     - 26 of 30
   * - Mutants, control logic, run eco4-mut-2
     - 20 of 20 caught
     - 14 of 20

The simulation time of each run in eco4-bench-2:

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles
     - Simulation
   * - ``workload``
     - 21,175
     - 0.47 s
   * - ``latency``
     - 9,989
     - 0.22 s
   * - ``basic``, seed 1
     - 16,173
     - 0.36 s
   * - ``basic``, seed 2
     - 16,321
     - 0.37 s
   * - ``edges``, seed 1
     - 30,523
     - 0.74 s
   * - ``stress``, seed 3
     - 76,479
     - 1.75 s
   * - ``stress``, seed 7
     - 23,769
     - 0.54 s
   * - ``modes``, seed 1
     - 3,631
     - 0.15 s
   * - ``csr``, seed 1
     - 15,405
     - 0.30 s
   * - ``resets``, seed 1
     - 8,393
     - 0.31 s
   * - ``resets``, seed 2
     - 42,105
     - 0.95 s
   * - ``lengths``, seed 1
     - 26,485
     - 0.54 s

The coverage and mutant figures equal those of run eco4-mut. The survivor
is again the packer's ``lead[0]`` stuck at 0, and no line or branch of
``rle_csr`` is left uncovered. The draw's mutant in the reset of the
queue-full enable (``rle_csr.sv`` line 251) was caught, first by the
``resets`` run with seed 1. The figures ``bench_cycles``,
``bench_min_cycles`` and ``bench_max_cycles`` are all 21,135, since only
the ``workload`` run prints ``cycles`` and it does not change. The run
record's row of ``rle_slice-rf-eco4`` holds the same ``bench_cycles`` and
no minimum or maximum. Run release-1.8-rf-eco4, from a clean checkout of
7764c8a, gave the same coverage and mutant figures on the final RTL, 12 of
12 bench runs with 6.6 s of simulation, and 24 of 24 gate-level runs on the
synthesized and final netlists.

Release 1.9 added five checks to ``eco/eco4_bench.patch``, for the cases
that the list of release 1.8 left open. The figures below are from the
sign-off's bench, coverage and mutant checks on cc65584, runs eco4-bench-3
(``--only lock,design,bench``) and eco4-mut-3 (``--only
mutants,coverage``), with ``-j 4``.

Queue held full
---------------

The ``basic`` runs (seeds 1 and 2) and the ``stress`` runs (seeds 3 and 7)
end with a phase of random accesses after their last case. The drain is
stopped, so STRIPE_BYTES is not read and no length is removed, and empty
stripes first fill the queue to four lengths. The phase then makes 48
steps, each a read of QUEUE_FULL_IRQ (two in eight), a write of it with
random data and strobes (three in eight), a write or read of IRQ_ENABLE,
IRQ_STATUS, QUEUE_IRQ or STATUS (one in eight each), or one more empty
stripe, whose length is lost (one in eight), with 4 to 43 idle ``clk``
cycles after each. The interrupt model judges ``irq`` at every
``clk_lite`` edge, STATUS must show four lengths before and after the
phase, and a run fails if it checked fewer than 8 reads with the level at
1, or fewer than 2 writes that set and 2 that clear the enable while full.

.. list-table::
   :header-rows: 1

   * - Run
     - Reads with the level at 1
     - Sets while full
     - Clears while full
   * - ``basic``, seed 1
     - 16
     - 4
     - 3
   * - ``basic``, seed 2
     - 13
     - 4
     - 5
   * - ``stress``, seed 3
     - 10
     - 5
     - 6
   * - ``stress``, seed 7
     - 18
     - 3
     - 2

Address aliases
---------------

The ``lengths`` run reads and writes 0x74, 0xB4 and 0xC0 to 0xF4, the alias
with address bits 7 and 6 set of each of the 14 mapped offsets, in two
passes. Before the first, four lengths are held and one more is lost, so
IRQ_STATUS is 5. The first pass writes all ones with every strobe, and the
second writes 0 after IRQ_ENABLE is written 7 and both queue enables 1.
Every access must answer SLVERR and every read return 0, and after each
pass all 14 registers must read as they did before it.

Resets
------

The ``resets`` runs and the ``lengths`` run place both resets overlapping
in part, after the two placements of both together, each reset at its
minimum length with four lengths held, QUEUE_FULL_IRQ[0] set and the other
registers at random. With ``rst_n`` first, ``rst_n`` falls between two
``clk_lite`` edges and ``s_axil_aresetn`` three ``clk`` edges later. With
``s_axil_aresetn`` first, ``rst_n`` falls one ``clk_lite`` cycle later.
Each is checked as both together are: the write and read of
QUEUE_FULL_IRQ presented in the first cycle after ``s_axil_aresetn``, the
read returning 0, ``irq`` falling at ``clk_lite`` edge 2 of
``s_axil_aresetn`` and staying 0, every register read back, and ``irq``
rising again at the fourth push.

The random phase of the ``lengths`` run (40 steps) places two resets of
different kinds, drawn from ``rst_n`` alone, ``s_axil_aresetn`` alone and
both, at the minimum lengths, with QUEUE_FULL_IRQ[0] set before the first.
``irq`` is judged by the model, and QUEUE_FULL_IRQ and STATUS must read as
the reset leaves them. The run fails unless both were placed. With seed 1
they were ``rst_n`` alone with four lengths held and ``s_axil_aresetn``
alone with one.

The ``lengths`` run also presents a write of 1 and a read of QUEUE_FULL_IRQ
so that both are taken at the first ``clk_lite`` edge of both resets
together, with four lengths held and every enable 0. Neither response may
come in the 24 ``clk`` edges from that edge, ``irq`` must stay 0, and
QUEUE_FULL_IRQ, QUEUE_IRQ and STATUS must then read 0. The access in the
first cycle after both resets is the check of both together above.

Fault trials
------------

Every faulty patch in ``tests/cases`` is the released register block patch
with one fault, and ``make eco4-bench-test MEMORY=rf ECO=eco4`` runs each in
one run, requires the check's message, and requires the same run to pass
the released block. The two patches of release 1.8 were made again from the
released patch.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Faulty patch
     - Fault
     - Run, and the check that reports it
   * - ``eco4_reset_together.patch``
     - The enable is reset only while the core domain runs
     - ``lengths``: both resets together, and the access at their first
       edge (both messages required)
   * - ``eco4_random_access.patch``
     - A write of QUEUE_FULL_IRQ is ignored while STATUS busy is 1
     - ``basic``, seed 1: the random accesses
   * - ``eco4_full_level_read.patch``
     - QUEUE_FULL_IRQ[1] reads 0 while four lengths are held
     - ``basic``, seed 1: the phase with the queue held full
   * - ``eco4_alias_decode.patch``
     - QUEUE_FULL_IRQ is decoded from address bits 5 to 2 alone
     - ``lengths``: ``address alias 0x74: read answered rresp 10 data
       0x00000002, expected SLVERR and 0``
   * - ``eco4_alias_remove.patch``
     - The removing write of STRIPE_BYTES is decoded from address bits 5
       to 2 alone, so a write of 0xEC removes a length
     - ``lengths``: the read-back after the aliases, 0x04 one length short
   * - ``eco4_reset_overlap.patch``
     - The enable is cleared only at the last edge of the register
       domain's reset, and not when ``rst_n`` begins at that edge
     - ``lengths``: ``s_axil_aresetn`` first, then ``rst_n``

The bench of release 1.8 passed all twelve runs with the alias and overlap
faults, and failed the full-level fault only in the ``resets`` and
``lengths`` runs. No fault of its own was built for the ``rst_n``-first
placement, whose reset edges the register domain sees as with
``s_axil_aresetn`` alone, for the resets in the random phase, whose seed 1
placements reach states that the fixed checks reach, or for the access at
the first edge, which only a fault that keeps the enable through the reset
shows, the fault of ``eco4_reset_together.patch``. On cc65584
``eco4-bench-test`` passed its 12 simulations in 14.5 s at four threads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Bench, run eco4-bench-3
     - 12 of 12 runs pass, 9.5 s of simulation together on a loaded
       machine (7.0 s at 6feb1b2, whose runs took the same cycles).
       ``bench_cycles`` 21,135, ``window_cycles`` 522, worst
       ``latency_cycles`` 277
     - 40 s of simulation
   * - Lines, run eco4-mut-3
     - 99.24% (1,559 of 1,571)
     - 90%
   * - Branches, run eco4-mut-3
     - 98.08% (613 of 625)
     - 90%
   * - Mutants, all modules, run eco4-mut-3
     - 29 of 30 caught, one more proved equivalent
     - 26 of 30
   * - Mutants, control logic, run eco4-mut-3
     - 20 of 20 caught
     - 14 of 20

The ``basic`` runs grew by 1,774 and 1,824 ``clk`` cycles, the ``stress``
runs by 1,686 and 1,772, the ``resets`` runs by 856 each and the
``lengths`` run by 2,390. The ``workload`` run is unchanged, so
``bench_cycles`` and the sign-off record stand. The two branches added are
the register domain running before the armed check of the register block
and of the wrapper (rle_slice specification, section RTL freeze), which
the sign-off's two-state bench never reaches because its first edges find
the synchronized resets low. All twelve runs now exit with status 0 in the
project's four-state simulator too.

Weaknesses of the eco4 bench, and what it still does not cover:

* The random reads of QUEUE_FULL_IRQ during traffic still find the queue
  empty and see the level only at 0. The level at 1 is read in the phase
  with the queue held full, which has only empty stripes, so no access
  with four lengths held is made while the core is busy. The fault of
  ``eco4_random_access.patch`` is caught only by the accesses during
  traffic.
* The held-full phase has little margin in the ``stress`` run with seed 7
  (2 clears against a minimum of 2). It runs only in the ``basic`` and
  ``stress`` runs, and the ``modes`` run makes no random write of
  QUEUE_FULL_IRQ. STRIPE_BYTES is not read in the phase, so the held
  lengths are checked by the drain after it.
* The aliases are accessed in the ``lengths`` run only, with every strobe
  set, data of all ones or 0, and no traffic. The aliases with only bit 6
  or only bit 7 set are not accessed for the other registers (0x40 and
  0x80 are among the unmapped offsets), so a decode of another register
  that ignored only one of those bits would pass. 0xF8 is not accessed.
* Each partial overlap is placed at one alignment, at the minimum lengths.
  ``rst_n`` held longer than its minimum is not placed, nor the
  ``rst_n``-first placement from a ``clk_lite`` edge.
* The resets in the random phase run in the ``lengths`` run only, so their
  kinds are fixed by its seed and both together is not drawn.
* The access at the first edge of both resets is placed once, from a
  ``clk_lite`` edge, as a write of 1 with the enable 0.
* Three of the new checks have no fault of their own (above), and
  ``eco4_reset_overlap.patch`` is a constructed fault. ``eco4-bench-test``
  holds each check to one fault in one run.
* The full level is predicted from the same queue model as the
  queue-not-empty level, so an error in that model would affect both. The
  explicit edge checks do not depend on it.
* The ``csr`` run alone misses five of the thirteen faults of release 1.7,
  which only the ``lengths`` run catches, and the alias faults are caught
  only by the ``lengths`` run.
* The two simulators differ in the cycle counts of the ``latency`` run
  (10,007 in the four-state simulator, 9,989 in the sign-off's) and of the
  ``resets`` runs (9,279 and 42,985 against 9,249 and 42,961).

Interrupt events near rst_n
===========================

The register block holds each ``clk`` event for two ``clk`` cycles, so
that one ``clk_lite`` edge samples it. As released, ``rst_n`` clears the
hold, so an event whose transfer is at a ``clk`` edge between two
``clk_lite`` edges, with ``rst_n`` first sampled low at the next ``clk``
edge, loses its second cycle before any ``clk_lite`` edge has seen it.
IRQ_STATUS stays 0 and ``irq`` never rises. The rle_slice interface
(section Register map) sets the bit at the first ``clk_lite`` edge two or
more ``clk`` edges after the event, and the rle_slice specification
(section Resets) discards only a transfer that completes at the first edge
that samples ``rst_n`` low. ``eco/event_hold_rtl.patch`` makes each hold
take its event flop's value when ``rst_n`` is low. It is the last register
block patch of ``rle_slice-900-eco1``, ``rle_slice-x4-eco1``,
``rle_slice-eco3`` and ``rle_slice-rf-eco4``.

The bench of these four configurations takes ``eco/event_hold_bench.patch``
last, after the patches of its ECOs, and the benches of ``rle_slice-eco3``
and ``rle_slice-rf-eco4`` then take ``eco/event_model_bench.patch``. Both
``resets`` runs (seeds 1 and 2) place the test after their 24 reset events.
The queue is drained, 0 is written to 0x30 and 0x34 (QUEUE_IRQ and
QUEUE_FULL_IRQ where they are mapped, SLVERR elsewhere), CONTROL is written
1 and IRQ_ENABLE 7. Each case then clears IRQ_STATUS and places one event:

* stripe done, the ``tlast`` transfer of an empty stripe on ``m_axis``,
* protocol error, a one-beat stripe of lane count 6 with ``tlast`` taken on
  ``s_axis``,
* length lost, the ``tlast`` transfer of an empty stripe with four lengths
  held, which also sets bit 0.

Each event is placed at a ``clk`` edge on a ``clk_lite`` edge and at one
between two, and ``rst_n`` is first sampled low 0, 1, 2 and 3 ``clk`` edges
after it and held low for 4 ``clk`` cycles, its minimum (rle_slice
specification, section Resets). ``s_axil_aresetn`` stays high. That makes
24 cases. With ``rst_n`` first sampled low at the event's own edge, the
transfer is discarded (rle_slice interface, section Requests that meet, a
stream beat taken at that edge), so the bench expects no bit and no
``irq``. In the other cases the bit is set at the first ``clk_lite`` edge
*S* two or more ``clk`` edges after the event.

After the reset, IRQ_STATUS is read and must give the event's bits (1, 2,
or 5 for a lost length), or 0. W1C writes then clear the bits, for a lost
length bit 0 first, so that bit 2 alone holds ``irq`` until the second
write, and a read after each write must give the bits left. ``irq`` is
checked at every ``clk_lite`` edge from 8 ``clk`` edges before the event to
12 after the handshake *W* of the last W1C write: it must rise at the
``clk_lite`` edge after *S* and fall at the one after *W*, and stay 0 where
the transfer is discarded. An event that misses its planned edge is placed
again, up to four times, and a case that is never placed fails the run.
Each message names the event, its edge, the parity and the reset offset,
and gives the value read and the one expected, for example::

    BENCH FAIL cycle 7429: stripe done at clk edge 7410 between clk_lite edges, rst_n first sampled low at the event's edge + 1: IRQ_STATUS read after the reset gives rresp 00 data 0x00000000, expected OKAY and 0x00000001

These messages are printed even after the bench's first 25 errors, since
the interrupt model of ``rle_slice-eco3`` and ``rle_slice-rf-eco4`` reports
the same fault at each ``clk_lite`` edge and would use up the count first.
Against the benches of 2b49784, run by hand in the project's simulator,
each ``resets`` run grows by 3,470 to 3,512 ``clk`` cycles.

The interrupt model of ``rle_slice-eco3`` and ``rle_slice-rf-eco4``
(``eco/event_model_bench.patch`` on the eco3 bench) follows the interface:
an event at ``clk`` edge *E*, the edge of its transfer, is lost only when
*E* samples ``rst_n`` low. With this rule the model also reports the
released block's fault (``irq is 0 at clk edge 7657, expected 1 from
IRQ_STATUS 001``). ``rle_slice-rf`` has the eco3 bench without the patch,
and its model keeps the rule of its released block (section Known
weaknesses).

Fail test
---------

``make event-hold-test`` with the selectors of one of the four
configurations builds the register block from the configuration's patches
without ``eco/event_hold_rtl.patch`` into its test folder, fails if that
block equals the configuration's own, and runs the ``resets`` run on
``protocol`` with seed 1 twice, at the grade's ``clk`` period. With the
block without the mend the run must end in ``BENCH FAIL`` with exactly
seven messages of the test: the read and ``irq`` messages of each event
placed between two ``clk_lite`` edges with ``rst_n`` first sampled low one
edge after it, and for the lost length the read after the W1C write of
bit 0. With the configuration's own block the run must give no message of
the test, exit with status 0 and end with ``BENCH PASS``. Each run must
print its opening line and place all 24 cases, so a simulation that did not
run fails the target, as does any other configuration.

At commit 914c612 the target passed for each of the four configurations in
about 1 s, and the run without the mend failed, as required. It also
failed, as it should, with a simulator command that does nothing, with the
``rle_slice-eco3`` bench without ``eco/event_hold_bench.patch``, with the
released block given as the configuration's own, and for ``rle_slice``,
``rle_slice-eco1``, ``rle_slice-eco2`` and ``rle_slice-rf``. CI runs it
for each of the four configurations.

Single faults in the mended hold, each built by hand into a copy of the
register block of ``rle_slice-900-eco1`` outside the repository, failed the
``resets`` run on ``protocol`` with seed 1 of the bench of 914c612 with
messages of the test:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Fault in the reset branch of the hold
     - Messages of the test
   * - Stripe hold set to 1
     - 30
   * - Error hold taken from the stripe event
     - 9
   * - Length-lost hold cleared (the fault of the released block for bit
       2 alone)
     - 3
   * - Length-lost hold set to 1
     - 48
   * - Error hold cleared
     - 2
   * - Each hold keeps the event of its own edge as well, so that an event
       at the reset's first edge is kept
     - 6, all on a ``clk_lite`` edge at offset 0

Figures
-------

At commit 914c612, run event-ci is ``make signoff-ci`` and run event-mc is
``signoff run signoff/<configuration>.toml -j 8 --only
lock,design,bench,mutants,coverage``, each at eight threads.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - ``rle_slice-900-eco1``
     - ``rle_slice-x4-eco1``
     - ``rle_slice-eco3``
     - ``rle_slice-rf-eco4``
   * - Bench, event-ci
     - 12 of 12 pass
     - 12 of 12 pass
     - 12 of 12 pass
     - 12 of 12 pass
   * - ``rtl_simulation_s`` (bar 40 s), event-ci and event-mc
     - 6.80 s, 5.75 s
     - 9.79 s, 8.22 s
     - 7.24 s, 7.00 s
     - 6.19 s, 8.10 s
   * - ``resets`` runs with seeds 1 and 2 in the sign-off's simulator,
       ``clk`` cycles
     - 10,629 and 44,327
     - 10,211 and 33,841
     - 10,869 and 44,567
     - 12,721 and 46,475
   * - ``bench_cycles``, ``window_cycles``, worst ``latency_cycles``
     - 21,133, 522, 277
     - 10,893, 266, 149
     - 21,135, 522, 277
     - 21,135, 522, 277
   * - Lines, event-mc
     - 99.23% (1,543 of 1,555)
     - 99.36% (1,543 of 1,553)
     - 99.23% (1,547 of 1,559)
     - 99.24% (1,559 of 1,571)
   * - Branches, event-mc
     - 98.38% (607 of 617)
     - 99.03% (612 of 618)
     - 98.39% (610 of 620)
     - 98.08% (613 of 625)
   * - Mutants, all modules and control logic, event-mc
     - 29 of 30, 20 of 20
     - 29 of 30 (28 by the configuration's own bench), 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ``event-hold-test``
     - PASS
     - PASS
     - PASS
     - PASS

In each run event-mc one more mutant was proved equivalent, and the
survivor is the packer's ``lead[0]`` stuck at 0 (section Coverage and
mutants). The draw placed no mutant in the changed lines of the hold, and
no line or branch of the hold is left uncovered. The coverage and mutant
figures round to those of the release 1.9 runs (rle_slice release notes,
section 1.9), which count the four-lane derivative's own bench alone.

Weaknesses of the test:

* Each case is placed once, at one alignment, in the ``resets`` runs alone,
  with ``rst_n`` at its minimum length and ``s_axil_aresetn`` high. A
  longer ``rst_n``, both resets and two events near one reset are not
  placed.
* The protocol error is placed only as a one-beat stripe of lane count 6
  with ``tlast``. The other malformed beats are not placed near ``rst_n``.
* The lost length's transfer also sets bit 0, so ``irq`` shows bit 2 alone
  only between the two W1C writes.
* The case at the event's own edge rests on the interface's row for a
  stream beat taken at that edge, which does not name IRQ_STATUS.
* The benches of ``rle_slice-900-eco1`` and ``rle_slice-x4-eco1`` have no
  interrupt model, so an event near a reset elsewhere in their runs is not
  judged at its exact edge.
* The fail test has one fault, the released block. The faults of the table
  above were tried by hand and are not kept.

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
       the netlist. A second run starts with both resets released, takes
       random register and stream requests before resets of minimum length,
       and fails on any assertion. ``xcheck-rtl`` runs the RTL alone.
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
   * - Window file read and write, ``rle_slice-rf``
     - assertion in the file's simulation model (test
       ``rf-collision-test``)
     - No read and write of one row of a window file at one clock edge
       (section Register-file derivative).
   * - Write priority of the window wrapper, ``rle_slice-rf``
     - the wrapper's own bench (test ``rf-priority-test``)
     - A write and a read asked together before the first reset clock the
       file's write port alone, and the write lands (section Write
       priority of the register-file wrapper).
   * - Resets, random accesses and aliases of QUEUE_FULL_IRQ,
       ``rle_slice-rf-eco4``
     - checks in the configuration's bench (test ``eco4-bench-test``)
     - After both resets, together or overlapping in part, QUEUE_FULL_IRQ
       and ``irq`` take their reset values, every random read of
       QUEUE_FULL_IRQ returns the model's value, also with the queue held
       full, and the aliases of 0x34 and of every register answer SLVERR
       and change nothing (section Queue-full interrupt).
   * - No assertion before the first reset
     - the power-up run of ``xcheck`` (test ``xcheck-powerup-test``)
     - A four-state run that starts with both resets released trips no
       assertion (section Four-state check from power-up).
   * - Interrupt events near ``rst_n``, the four configurations that a chip
       takes
     - checks in the configuration's bench (test ``event-hold-test``)
     - An event one to three ``clk`` edges before ``rst_n`` sets its
       IRQ_STATUS bit and raises ``irq`` at the edges that the interface
       gives, and one at the reset's first edge is discarded (section
       Interrupt events near rst_n).

Four-state check from power-up
==============================

The reset bench of ``xcheck`` (``tb/rle_xcheck_tb.sv``) holds both resets
low from time 0, so it never sees the design before its first reset. A
chip's simulation starts with the resets released and every register
unknown. The power-up bench ``rle_powerup_tb`` (``tb/rle_powerup_tb.sv``)
does that. It runs 10 idle ``clk`` cycles and then 40 of random, known
register and stream requests (seed 1), applies both resets at their
minimum lengths as the reset bench does, and then checks every control
output in every cycle while one stripe passes and registers are read and
written, including VALUES_IN (8) and STRIPES_DONE (1). It fails if no
output was unknown before the reset, which would mean that the run did not
start unknown, and any failed assertion makes the simulator exit with
status 1, which fails the run.

``make xcheck`` runs both benches on the RTL and on the netlist, each with
its own log and pass file, and ``make signoff`` runs it on the final
netlist of every configuration. ``make xcheck-rtl`` runs the two RTL runs
alone. CI runs ``xcheck`` on ``rle_slice``, ``rle_slice-x4`` and
``rle_slice-rf`` (RTL and placed netlist), and ``xcheck-rtl`` on
``rle_slice-eco3``, ``rle_slice-900-eco1``, ``rle_slice-x4-eco1`` and
``rle_slice-rf-eco4``, which have no placed netlist there.

Two tests see the power-up run fail. ``xcheck-test`` gives it RTL whose
input stripe flop has lost its reset, and requires ``s_axis_tready``
unknown from cycle 60. The bvalid fault of the reset bench is not used
for it, because the requests before the reset leave bvalid known.
``xcheck-powerup-test MEMORY=rf ECO=eco4`` builds the register block from
the eco4 patch of release 1.8 (``tests/cases/eco4_rtl_1_8.patch``) and
requires the run to exit with status 1 on its snapshot check, and the same
run to pass the released block. At 5168119 it did, and by hand the old
block failed with seeds 2 to 6 as well. The wrapper of release 1.8 does
not fail this run: at RTL the core's window write enables are known 0 from
the second cycle, so the wrapper is never asked for a read and a write
together before the reset here. ``rf-priority-test`` covers it (section
Write priority of the register-file wrapper).

At c02bb9e, at four threads, ``xcheck-rtl`` passed for ``rle_slice`` and
the four configurations that a chip takes, ``xcheck MEMORY=rf`` passed its
four runs on the RTL and placed netlist, and both benches passed on the
synthesized netlists of ``rle_slice`` and those four configurations. The
runs on the final netlists are those of the release runs (rle_slice
release notes, section 1.9).

The power-up bench has these weaknesses:

* Its requests before the reset leave some flops known, so a lost reset
  there can pass it. The reset bench still catches the bvalid fault.
* No stream beat is taken before the reset at RTL, because
  ``s_axis_tready`` stays unknown. Register requests are taken.
* It places one reset, both together at one clock phase, with no reset
  alone and no reset during traffic.
* Its own PASS line is printed even after a failed assertion. The status
  check catches that, and the simulator's error lines are shown above it.
* The check that the run started unknown has no test of its own. It was
  seen to fail once by hand with the simulator's random two-state start,
  in which the frozen RTL's patch builder assertion that the gap list
  holds as many entries as its header says (``rle_patch_builder.sv`` line
  306) also fired before the reset. A simulation that starts from random
  two-state values with the resets released would stop there. The frozen
  RTL was not changed.

Known weaknesses
================

* In the ECO configurations the wrap of a stripe length at 2\ :sup:`32`
  is not simulated, since it needs a stripe of 4 GiB. The read checker of
  the patched bench accepts any of the four ``clk`` edges that the read-age
  rule allows, and the exact removal timing is checked in the ``lengths``
  run alone. The first read after ``s_axil_aresetn`` may return the
  snapshot's reset value or the reloaded one, and the bench accepts both.
  The removing write during ``rst_n`` and a length lost during
  ``s_axil_aresetn`` are placed at one edge each. In the eco1 and eco2
  configurations ``irq`` for bit 2 is checked after it settles, not at its
  exact cycle.
* The bench's 40 s is the simulation time of its runs together, which
  sign-off reports as ``rtl_simulation_s``: 5.7 s for ``rle_slice-rf`` in
  run rf-bench, and 6.2 s for ``rle_slice-rf-eco4`` in run eco4-bench and
  6.7 s in run eco4-bench-2, with the checks of both resets together and
  the random accesses of QUEUE_FULL_IRQ. The sign-off check's own time, 30
  to 58 s in the runs of this document, is mostly the bench's build, which
  is not held against the 40 s, and no run is shortened for it.
* Extra mutant draws (seeds 2 and 3) on the ECO configuration left seven
  survivors outside the new logic: the output funnel's busy, the run
  control's ``beat_q``, the patch builder's ``distance_q``, the packer's
  ``core_busy``, a counter adder bit, the selector's ``rec_shift`` and the
  run splitter's ``short_position``. They are not in the default draw and
  were not chased, except the output funnel's busy, which the ``csr`` run of
  ``rle_slice-eco3`` and ``rle_slice-rf`` now catches.

* ``rle_slice``, ``rle_slice-900``, ``rle_slice-x4``, ``rle_slice-eco1``,
  ``rle_slice-eco2`` and ``rle_slice-rf`` keep the released register block
  and its fault, so an event between two ``clk_lite`` edges is lost when
  ``rst_n`` is first sampled low at the next ``clk`` edge (section
  Interrupt events near rst_n). Their benches keep the released rule: the
  bench of ``rle_slice-rf`` runs eco3's interrupt model without
  ``eco/event_model_bench.patch``, and the others place no such event.
* In the benches of ``rle_slice-eco3`` and ``rle_slice-rf`` the random
  register accesses run in five of the twelve runs, not in those that
  measure figures. A read of QUEUE_IRQ one edge after the removing write of
  the last length, a push and a removal at one edge with two or more
  lengths held and the level enabled, and a write of QUEUE_IRQ at the first
  edge of ``s_axil_aresetn`` are not placed on purpose, and are checked only
  where random traffic meets them.
* The eco3 bench check took 34.7 to 49 s against 34.2 to 45 s for the eco1
  bench when measured back to back under load, and 33.5 and 35.7 s against
  34.8 s alone on the machine at 961bdad, within the bench's 40 s. With the
  exact monitor it took 31 s in run eco3-bench, and 37 s in run rf-bench
  and 45 to 47 s in three later runs of it under more load. These are the
  check's times with the bench's build. The twelve runs take 5.7 s of
  simulation together (5.5 s with the previous monitor).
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
