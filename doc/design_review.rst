=======================
rle_slice design review
=======================

Before design work started, the plan was checked against the requirements
by working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. Every fault in the table was shown with a
failing case, and the plan was changed as stated. No requirement was
relaxed. Cases DR-10 to DR-14 came from a second pass over the changed
plan, DR-15 from checking the documents against the frozen RTL, and DR-16
and DR-17 from checking the hand-off views of release 1.0 against the
chip's needs and the sign-off timing.

The last column names the testbench run (``+test=NAME``) or sign-off run
that covers each case. These runs are part of sign-off, and their results
are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With full 32-byte output beats only, a counting stripe (0, 1, 2, ...)
       gives fixed-delta runs of 4 or 5 bytes, so the first run's bytes wait
       for later runs (about 770 cycles). A direct run at width 1 needs 240
       values to fill its first beat (188 cycles). Both exceed the latency
       cap of 152 cycles at the four lanes then planned.
     - high
     - Any beat may carry 1 to 32 bytes. A run's header leaves as soon as
       it is complete, and the funnel sends what it holds in any cycle in
       which no new bytes arrive.
     - ``latency``, ``basic``
   * - DR-2
     - The 24-cycle latency allowance was given to the percentile search and
       selector alone, while the other stages outside the window read add 9
       to 15 cycles. The first beat would leave at cycle 161 to 167 against
       the cap of 152 at four lanes.
     - high
     - The 24 cycles are budgeted end to end (4 + 3 + 2 + 10 + 4 + 1
       spare). A run's descriptor enters the run queue with its final
       minimum and maximum in the cycle of its last values, so pass 1
       starts as soon as the back end takes it.
     - ``latency`` (``latency_cycles`` without back-pressure, at the final
       LANES)
   * - DR-3
     - A gap-list macro has one write port, while pass 2 forms up to LANES
       patch entries a cycle (four at the four lanes then planned). Twelve
       outliers at positions 100 to 111 give four entries in each of three
       cycles, entries are lost, and the run does not decode.
     - medium
     - Entries alternate between the two gap-list macros behind an 8-entry
       FIFO, and pass 2 stalls while it is full. The 32-cycle allowance of a
       window covers the stalls.
     - ``stress`` on the patched case (25 patches in the first 28 values,
       and at the end of a run), with output back-pressure
   * - DR-4
     - A 512-value variable run followed by 1,200 values in repeats of four.
       Repeat runs need no window, so the input never stalls, and about 280
       descriptors (about 21,000 flops) would wait in the run queue.
     - medium
     - The run queue has a fixed depth of 8 entries, and the input stalls
       when it is full.
     - ``stress`` on the queue case (long direct run, then many short
       repeats, with output back-pressure)
   * - DR-5
     - A repeat that starts in the last lane of a beat and continues through
       a one-value beat. A look-ahead of one beat cannot see that the value
       starts a repeat, folds it into the variable run before it, and turns
       a fixed-delta run of the reference writer into a longer direct run.
     - high
     - Look-ahead is counted in values. A value is decided once two later
       values of the stripe, or its ``tlast``, have arrived.
     - ``edges`` (lane counts 1 to 3 without ``tlast`` around repeats),
       the model's comparison with the ORC writer library
   * - DR-6
     - The mode is written to unsigned during stripe A and taken by stripe B
       at once, while A's short repeat still waits in the run queue. A's
       repeat of 5 is written ``00 05`` in place of ``00 0A``.
     - high
     - The mode is sampled at the stripe's first beat and travels with every
       beat, descriptor and window record.
     - ``modes`` (mode register written back to back, as fast as AXI4-Lite
       allows, while the previous stripe is accepted and in flight)
   * - DR-7
     - With the reset registered at its pin, ``s_axis_tready`` and the
       AXI4-Lite ready flops stay high for the first cycle of reset, so a
       transfer is accepted while the logic behind the port is being reset.
     - high
     - The ready outputs are cleared at the same edge as the reset's pin
       register.
     - ``resets`` (each reset alone and together, in mid-traffic, in each
       cycle of a transfer between clocks, an access in the first cycle
       after each reset)
   * - DR-8
     - With ``scan_en`` held constant in the flow's constraints, every clock
       gate's test enable is 1 in shift. The flow leaves gated registers
       untimed, repairs no hold on chain links into them and never times the
       ``scan_en`` tree. Sign-off at FF then fails links whose capture clock
       is about 30 ps late.
     - high
     - The flow's constraints leave ``scan_en`` free with its 3.0 ns input
       delay. Only the sign-off modes hold it (0 functional, 1 shift).
     - ``signoff run`` shift mode, hold at FF, and the scan shift
       simulation through every chain
   * - DR-9
     - The lane channels between paired window macros are about 10 um wide,
       so their rows are under 14 um and the stock tap command leaves them
       bare. Every channel cell is then more than 30 um from a tap along its
       well.
     - medium
     - The floorplan script places taps in every row piece that the tap
       command leaves bare, the channel rows among them, one at each end and
       one every 25 um between.
     - ``signoff run --early`` tap check on the placed DEF, and the
       floorplan check script
   * - DR-10
     - A triple at values 511 to 513 of a variable run with no earlier
       triple. The reference writer closes the run at 512 and starts a new
       run at 513. If look-ahead crossed the limit, a source pause of 1,000
       cycles after value 512 would also hold the run past the latency cap.
     - high
     - A variable run closes at its 512th value unless values 510 to 512 are
       equal. Look-ahead never crosses the limit.
     - ``edges`` (triples at each position around the limit, a pause after
       value 512)
   * - DR-11
     - An empty stripe (one beat with lane count 0 and ``tlast``), or a
       zero-count ``tlast`` beat after a run that closed at 512 values, has
       no legal output beat, so its ``tlast`` is lost.
     - high
     - An end of stripe that no run carries travels through the run queue
       as its own marker. An empty stripe leaves as one beat with byte count
       0 and ``tlast``. After a run that closed at 512 values the funnel
       keeps the stripe's last byte back until the stripe ends, so that byte
       carries the ``tlast``.
     - ``edges``
   * - DR-12
     - Unsigned values from 2\ :sup:`63` up, compared as unsigned, make 0,
       2\ :sup:`63`, 2\ :sup:`63` + 1, 2\ :sup:`63` + 3 a delta run that
       decodes wrongly. The reference writer compares signed values in both
       modes and writes the run as direct.
     - high
     - Minimum, maximum, order, deltas and the overflow test use signed
       64-bit arithmetic in both modes.
     - ``edges`` (unsigned vectors crossing 2\ :sup:`63`), the model's
       comparison with the ORC writer library
   * - DR-13
     - Hold between the two clock pins was signed off with 8 ps of
       uncertainty only, while the chip's branches, about 400 ps each, can
       differ by about 40 ps at the pins at 5% OCV. Paths between the
       domains and scan chains join flops of both clocks.
     - high
     - A skew of at most 40 ps between the pins is specified and given to
       chip integration. The 40 ps is added to the setup and hold
       uncertainty between the clocks in both modes, for repair and
       sign-off.
     - The constraints, and ``signoff run`` timing in both modes
   * - DR-14
     - AXI4-Lite reads were answered through the core domain, so a read
       while ``rst_n`` was low could hang its handshake or return a false
       value.
     - high
     - Counters are copied into ``clk_lite`` snapshots every ``clk_lite``
       cycle and every read is answered from ``clk_lite`` registers. Events
       and commands between the clocks are levels held long enough for the
       other clock, and they recover from either reset alone.
     - ``resets`` (a read while ``rst_n`` is held low, short ``rst_n``
       pulses in mid-read)
   * - DR-15
     - A read or write taken at the edge at which ``s_axil_aresetn`` is
       first sampled low raised BVALID or RVALID for one cycle while the
       reset was low, and ``m_axis_tvalid`` stayed high for one cycle after
       ``rst_n`` was first sampled low, because the registered reset cleared
       them one edge late. Both protocols require valids to be low during
       reset. Found by checking the documents against the RTL after the
       freeze.
     - medium
     - The raw reset pin clears these valids at the same edge as the ready
       outputs.
     - ``resets`` (valids checked at every edge after the first reset edge)
   * - DR-16
     - The abstract of release 1.0, written with every occupied layer
       blocked over the die, obstructs the threshold-voltage implants and
       M1 to M9 over the whole outline, the keep-out included. The chip
       cannot place its process-monitor ring oscillators in the keep-out or
       route to them on M1 to M4.
     - high
     - The abstract leaves the keep-out open on the implants, M1 to M4 and
       V1 to V3, keeps V4 to M9 over the whole outline, where the block's
       straps and wires cross the keep-out, and gives the footprint, the
       outline less the keep-out, on the OVERLAP layer. The pins are
       unchanged.
     - ``make check-views`` keep-out, outline and footprint checks, which
       reject the release 1.0 abstract, and ``make check-views-test``
   * - DR-17
     - The timing models of release 1.0 include the 5% on-chip variation
       derate in their input checks but not in their clock-to-output and
       clock tree arcs. At the sign-off load and clock transition the late
       arc of ``m_axis_tvalid`` at SS is 476.0 ps against 505.1 ps in
       sign-off, and the early arc of ``s_axis_tready`` at FF is 208.9 ps
       against 194.1 ps, so the chip times the outputs optimistically.
     - high
     - After the model is written, its clock-to-output and clock tree arcs
       are scaled by the design's derates, 1.05 on the late arcs and the
       maximum tree delay and 0.95 on the early arcs and the minimum. The
       input checks stay as the timer wrote them.
     - ``make check-views`` comparison of six named outputs with the
       sign-off timing within 2.5%, and the tree delays against the early
       and late register arrivals, which reject the release 1.0 models;
       ``make check-views-test``

Four-lane derivative
====================

The plan of the four-lane derivative (rle_slice specification, section
Four-lane derivative) was read against the requirements by one reviewer
who had no part in it. Each finding was shown with a failing case or an
argument. No requirement was eased, and X4-2 was not adopted for the
reason given with it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X4-1
     - The 900 MHz configuration included the locked limits of
       ``rle_slice``, whose ``clk`` entry of 1.25 ns binds first, so a
       ``CLK_PERIOD_PS`` of 1250 would pass every locked limit. Including a
       900 MHz file beside that of ``rle_slice`` would bind nothing, and
       for the derivative the same include would bring in the die-area
       goal of ``rle_slice`` (24,021 um\ :sup:`2`).
     - high
     - Each configuration includes exactly one locked limits file, its
       own, beside the common file. The 900 MHz file holds ``clk`` at
       1.111 ns and ``clk_lite`` at 2.222 ns.
     - ``signoff run signoff/rle_slice-900.toml`` on a fresh build. Run
       r14a at commit 73ac748 gave SIGNOFF PASS with 29 checks passed,
       and its report holds ``target/clk: 1.111 ns (at most 1.111), the
       shortest period of any mode``, ``target/clk_lite: 2.222 ns (at
       most 2.222)`` and the record item ``period_ns`` 1.111.
   * - X4-2
     - The size check fails only above 1.5 times ``cells``, so the
       derivative's 100,000 lets 150,000 synthesized cells pass, three
       times the requirements' 50,000.
     - medium
     - Not adopted. ``cells`` stays at twice the planned 50,000, because
       synthesis settings alone move the count by half. The effective bar
       of 150,000 synthesized cells is stated in the specification,
       section Sizing.
     - size check: ``synth_cells`` 56,421 and ``logic_cells`` 56,281 against
       the 150,000 that pass (run x4-record)
   * - X4-3
     - The plan asked for the packer's ``lead[0]`` mutant to be caught at
       four lanes. Every segment before a padded end still carries an even
       number of values (a read of four, the two values that a delta run's
       first read keeps, the two entries that the gap list drains at a
       time), so ``lead[0]`` is 0 in every reachable state.
     - low
     - The mutant stays a listed survivor with this argument. A mutant that
       four lanes make reachable gets a new test in a bench file of the
       derivative's configuration.
     - ``signoff run signoff/rle_slice-x4.toml --only mutants``, and the
       rle_slice verification document, section Coverage and mutants
   * - X4-4
     - The plan's outline estimate of 207 x 130 um did not follow from the
       11,566.7 um\ :sup:`2` of the LANES trial. The sizing rule gives
       about 203.6 x 127.4 um, and 207.0 x 129.6 um would start at 48.3%,
       outside the floorplan check's 50 +/- 1 points.
     - low
     - The estimate is corrected. The outline is taken only from the
       derivative's first synthesis and then locked.
     - The floorplan check's starting utilization on the derivative's
       placement (49.9% at commit 7e6af0b, ``make check-floorplan
       LANES=4``), and the die-area goal of the derivative's sign-off
       configuration

Release 1.3 layout changes
==========================

The layout changes of release 1.3 (rle_slice specification, sections Clock
trees, Speed grades and Scan order) were read against the requirements by
one reviewer who had no part in them, with the trial databases of both
grades. The cases worked without a fault were hold and setup at the memory
inputs and outputs with the earlier memory clock, scan shift on the new
chain order, the ``clk`` pin buffer against the ``clk_lite`` balance and
the 40 ps pin skew, the timing models, recovery against the rule that
flops, latches and clock gates never go to SLVT, and cells moved to
another threshold voltage keeping their wires.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - The global-route and routed repair scripts gave ``repair_timing``
       two options that OpenROAD's command does not have, so the layout
       scripts did not keep to OpenROAD's commands.
     - medium
     - The options come from the make include of the tools, as the tree
       builder's do, and the commands given to the router are unchanged.
     - Release runs of all three configurations, whose databases equal
       those of the record runs
   * - R13-2
     - At 800 MHz setup repair ends at 61.9 ps, under the recovery margin
       of 62 ps, so recovery takes its whole result back, while the
       specification said both grades recover power.
     - low
     - None in the flow, since sizing cannot lift the path further. The
       specification states that recovery changes nothing at 800 MHz and
       in the derivative.
     - Run record *Hold, area and power recovery for release 1.3*, trials
       c and d
   * - R13-3
     - The section Test and DFT still said only the derivative orders its
       chains by clock gate.
     - low
     - Corrected.
     - This document set
   * - R13-4
     - The trials were signed off for slack and power alone, and the
       project's own checks were not run on their netlists.
     - low
     - Listed in the trials' run record. The checks run in the record and
       release runs.
     - Record and release runs of release 1.3

Stripe length queue
===================

The plan of the stripe length queue (rle_slice specification, section
Stripe length queue (ECO configurations)) and its ECO flow were checked
against the requirements of the change and the released interface. Each
finding was shown with a failing case, and the plan was changed as stated.
No requirement was eased. The last column names the testbench run or
check that covers each case in the sign-off of the three ECO
configurations. Each of them passed in the record runs (eb089de) and the
release runs (1861377).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - A stripe of 40 bytes followed by an empty stripe. The plan took every
       output beat to carry 1 to 32 bytes, but the released interface sends
       an empty stripe as a single ``tlast`` beat of byte count 0. Under the
       plan the length held after the empty stripe would still read 40.
     - medium
     - A length is pushed at the beat and ``clk`` edge at which
       STRIPES_DONE counts the stripe, whatever its byte count, so an empty
       stripe pushes 0.
     - ``lengths`` on protocol (an empty stripe right after a non-empty
       one, with STRIPES_DONE read beside the lengths held)
   * - E1-2
     - Two stripes, each one short repeat in a single beat, end a few
       ``clk`` cycles apart. With one length register, stripe *N* + 1
       overwrites the length of stripe *N* before software can read it.
     - high
     - A queue of four lengths, read without side effect and removed by a
       write of STRIPE_BYTES. STATUS[10:8] gives the count, and
       IRQ_STATUS[2] records a lost length.
     - ``lengths`` on protocol (six stripes back to back with no removal:
       the four oldest read in order, IRQ_STATUS[2] and ``irq``), and the
       read and removal of every length in the other runs of the patched
       bench
   * - E1-3
     - The patch removes start cells whose function it replaces, while the
       ``[frozen]`` table of the sign-off configuration keeps
       ``placement``, which fails on any start cell moved or removed.
     - high
     - The specification gives the number of start cells removed, and each
       of them is listed under ``except`` of the frozen table, whose
       reason names the ECO. The patch step writes the list, and the build compares it
       with the committed one.
     - ``signoff run`` frozen check of each ECO configuration with its
       ``cells_removed`` figure, and ``make check-except``
   * - E1-4
     - Stitching every new flop into one chain lengthens that chain alone,
       and the chains are no longer balanced within one flop.
     - medium
     - The new flops are spread over the 16 chains so that the balance
       within one flop holds, in runs inserted whole ahead of a chain flop.
     - The chain check of ``make check-floorplan`` and the scan shift
       simulation (``make scan-shift``) on the final layout of each ECO
       configuration
   * - E1-5
     - Hanging every new flop on the counters' ``clk`` leaves puts the
       ``clk_lite`` snapshots of the queue, and the other new ``clk_lite``
       flops, on the wrong clock.
     - medium
     - New ``clk`` flops are clocked from the counters' leaves or from new
       leaves beside them, and new ``clk_lite`` flops from the snapshots'
       leaves, each by the clock that the reference netlist gives it.
     - ``signoff run`` equivalence of the final netlist with the patched
       RTL's synthesis, and ``make clock-report``
   * - E1-6
     - New sinks on a leaf slow the clock at its old sinks. A ``clk`` to
       ``clk_lite`` path that the base's repair left with hold slack near
       zero at FF then fails hold, although the patch did not touch it.
     - medium
     - No leaf is loaded past the tree's cluster size of 24 sinks. After
       the patch, setup and hold are repaired on the extracted wires
       wherever they fail, not only on new paths.
     - ``signoff run`` hold at FF in both modes, and the margin report by
       class of path (``make path-classes``)

Spare cells and the metal-only ECO
==================================

The plan of the spare cells and the metal-only ECO (rle_slice
specification, section Spare cells and the metal-only ECO (release 1.5))
was checked against the requirements of the change, the released interface
and the common sign-off configuration. Each finding was shown with a
failing case, and the plan was changed as stated. The last column names the
check or run that covers each case in the sign-off of ``rle_slice-eco2``
and ``rle_slice-eco3``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2-1
     - A ``clk_lite`` spare flop stitched at its nearest link lands between
       two ``clk`` counter flops. The new ``clk`` to ``clk_lite`` link has
       48 ps of hold uncertainty in shift against about 40 ps of
       clock-to-output at FF, about -13 ps, and -20 ps with OCV. Spare flops
       on other leaves than their neighbours cross leaves at every link
       (1,098 hold buffers in eco1 when flops went in one by one, 55 in
       runs). The plan allowed no added cell but spares.
     - high
     - Spare flops are stitched only between flops of their own clock and
       clocked from their neighbours' leaf where it has room, or else from
       the nearest ungated leaf of their clock. Hold is repaired at FF in
       both modes, with hold buffers under a planned ceiling.
     - ``signoff run`` hold at FF in shift on ``rle_slice-eco2``, the
       margin report by class (scan links), and the hold buffer count
       against the ceiling
   * - E2-2
     - With the enable at IRQ_ENABLE[3], eco3 reads ``s_axil_wdata[3]``,
       which the common sign-off file lists as an unread input, so the
       structure check fails on a listed name that matches nothing. The
       port also has no input buffer, since it had no load, so a direct
       connection fails the port buffer rule of the electrical check.
     - medium
     - The enable moves to bit 0 of a new register at 0x30 (E2-3), which
       takes ``s_axil_wdata[0]``, already read and buffered. No unread
       input changes.
     - Structure and electrical checks of ``signoff run`` on
       ``rle_slice-eco3``
   * - E2-3
     - The released interface says that bits without a field are ignored
       on write, and the released bench writes IRQ_ENABLE = 0xFFFFFFFF.
       Such a driver on eco3 with the enable at IRQ_ENABLE[3] enables the
       level, never drains the queue, and ``irq`` never falls. A driver
       that loops while IRQ_STATUS is nonzero never leaves the loop.
     - medium
     - The level and its enable go into QUEUE_IRQ at 0x30, which answers
       SLVERR in release 1.4, so no released driver writes it. IRQ_STATUS
       and IRQ_ENABLE are unchanged, and SLVERR starts at 0x34.
     - Patched bench: IRQ_ENABLE written with all ones while lengths are
       held and QUEUE_IRQ is 0, with ``irq`` following bits 0 to 2 alone,
       and the 0x30 and 0x34 responses
   * - E2-4
     - With the level enabled and two lengths held, ``rst_n`` alone clears
       the queue, the count snapshot loads 0 and ``irq`` falls at ``clk``
       edge 5 or 6, against the released reset table, in which ``rst_n``
       leaves ``irq`` unchanged.
     - medium
     - The reset table of the interface states for ``rle_slice-eco3`` that
       ``rst_n`` clears the level and when ``irq`` falls.
     - Patched bench: ``rst_n`` alone with lengths held and the level
       enabled, ``irq`` checked at the stated edge
   * - E2-5
     - A grid of 25 um pitch anchored at 12.5 um drops its points inside
       the window memories and leaves the lowest lane channel about 41 um
       from a cluster. A spare 25 um away costs about 70 ps at SS, more than
       the +60.8 ps of the register block's worst ``clk`` path.
     - low
     - The largest distance from a site to a cluster is measured and held
       to 25 um, with clusters in the lane channels, and the pitch is
       halved around the register block and the AXI4-Lite pins. The
       specification states the cost of a spare at SS and which paths
       cannot take one.
     - The spare reach check (``make check-spare-reach``) on
       ``rle_slice-eco2`` with its bad-input test, and the placement of
       the eco3 gates in its run record

Register-file derivative
========================

The plan of ``rle_slice-rf`` (rle_slice specification, section
Register-file derivative (rle_slice-rf, release 1.6)) was checked against
the requirements in the same way before its first layout. The four faults
found are below, with the fix taken into the plan and the check or run that
covers each case in the sign-off of ``rle_slice-rf``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - The product's clock-tree step takes every macro clock pin off the
       tree and hangs it on a lead buffer two levels above the nearest
       register leaf. With a clock gate per file port in the wrapper, that
       step cuts the gates off ``wclk`` and ``rclk``: the final netlist
       clocks the files ungated while the RTL gates them, so equivalence
       fails, and sixteen ungated pins at 1.345 pJ an edge add about 17 mW
       (about 74.7 mW against the 57.52 mW aim). Gates left behind the lead
       buffers would instead lose the 20 to 30 ps lead, and release 1.3's
       trial with the memory clock 22 ps late needed 1,602 hold buffers on
       memory inputs.
     - high
     - Each port's gate takes the place of the lead buffer, fed higher in
       the tree to cover its own delay. The step moves the gate's clock
       input, never the files' pins, and the gates' test enable is
       ``scan_en``. One level higher was the root net itself, so the layout
       hangs the sixteen gates on one trunk buffer fed from the ``clk``
       pin's net (specification, section File clocks).
     - Sign-off equivalence on ``rle_slice-rf``, the clock report of the
       file ports' arrival against their registers (24 to 32 ps ahead at
       FF), power at TT against 57.52 mW (46.275 mW), hold buffers against
       1,617 (1,536), all in run record-1.6-rf
   * - RF-2
     - Limits written as rle_slice's with only the macro list and macro area
       changed keep the product's die-area goal (24,021 to 24,022 um2). A
       derivative of about 23,300 um2 fails it, and one of 24,021.5 um2
       misses its own aim of a smaller outline.
     - high
     - The limits are rle_slice's without the outline goal, as for the
       four-lane derivative. The outline is fixed at the first synthesis,
       as a die-area goal of the configuration, to be locked then.
     - ``signoff validate`` of the limits, ``signoff lock``, and the goals
       of ``signoff run`` on ``rle_slice-rf``
   * - RF-3
     - 642 um2 less macro area gives about 1,400 um2 less outline only for
       the same netlist. The derivative also sizes in eco1's and eco3's
       logic (about 180 um2) and 60 to 80 spare clusters (about 140 um2),
       so its real saving against the product is about 700 um2.
     - medium
     - The specification states both figures: the outline of the same
       netlist with the single-port wrapper beside the derivative's, and
       the saving against the product.
     - The outline derivation from the first synthesis in the
       specification (floorplan log of ``make floorplan MEMORY=rf``)
   * - RF-4
     - Two columns of two lane pairs are about 60 um wide against a band of
       15 to 40% of the width, about 48 um. Centred on that band as the
       product's macro script does, the store starts near 23 um and narrows
       the west band from 29 to about 23 um, where the run splitter, run
       queue and fill analyzers hold most of the tight ``clk`` endpoints
       (the four-lane layout gained about 10 ps by keeping that band's
       width).
     - medium
     - The store starts at the west band's edge (15%, 28.9 um) and runs to
       about 46%, taking the extra width from the centre band.
     - The floorplan check of the store's west edge and columns, and setup
       at SS by class in the margin report

Derivative closure and its metal-only ECO
=========================================

The plan of release 1.7 (rle_slice specification, section Release 1.7:
the derivative at its setup aim and its metal-only ECO) was checked in the
same way, against the requirements, the interface's register, queue,
interrupt, requests and reset sections, the register block and eco3's
patch, the register-file wrapper, the constraints and flow settings, the
repair stage after routing, the input stage and the ten worst setup paths
at SS of the derivative's release 1.6 sign-off. No requirement or aim was
eased.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF7-1
     - An attempt judged only at placement and clock tree can lose its
       margin after routing. In release 1.6 the repair after routing
       repaired setup to +57 ps, recovered power above +62 ps and then
       repaired hold at FF with no setup floor, and the flow's setup fell
       from +53.3 to +36.6 ps while about 500 of the 1,536 hold buffers
       went in. Those margins lie below the +63.6 ps aim, so even the
       +68.0 ps register path was unprotected.
     - high
     - The port-input rule for hold delay holds in the repair after
       routing too. The derivative's own settings set that repair's setup
       and recovery margins at or above +63.6 ps, keep hold repair from
       taking a path below it, and add a setup pass after it. Each attempt
       is also judged on the figures after that repair. The released
       configurations' settings are unchanged.
     - Setup at SS of the sign-off of ``rle_slice-rf``; the attempt table
       of the run record; hold buffers against 1,617; the final DEFs of
       the released configurations, byte for byte
   * - RF7-2
     - A later leaf for the input stage also delays the launch of its
       ungated head flops (``head_equal_q``, ``head_valid_q``,
       ``head_count_q``, ``head_last_q``) into the run splitter by the same
       46 ps. A launch path under +109.6 ps would fall below the aim, and
       one under +147.5 ps would join the spare-cost count, which had 17
       endpoints of room (302 of 10,651 against 319 at 3%).
     - medium
     - The first attempt is the port-input rule alone, which takes the
       99.7 ps of hold buffers off the comparator path. A leaf is moved
       only if that falls short, and is then judged on the head flops'
       launch paths and the spare-cost count as well.
     - The run record's attempts; ``make spare-cost MEMORY=rf`` against
       3%; setup at SS by class in the margin report
   * - RF7-3
     - With the full enable and level in QUEUE_IRQ bits 2 and 3, which
       read 0 and ignore writes in ``rle_slice-rf``, a driver that enabled
       QUEUE_IRQ by writing all ones and later masks it by
       read-modify-write reads bit 2 back as 1, writes 0x4 and keeps the
       full enable set. With four lengths held ``irq`` then rises with
       QUEUE_IRQ[0] at 0 and no enabled IRQ_STATUS bit, a cause that the
       handler does not know and cannot clear until the queue drains.
     - high
     - A register of its own, QUEUE_FULL_IRQ at 0x34 (bit 0 enable, bit 1
       level), where ``rle_slice-rf`` answers SLVERR, so no driver can hold
       a bit there. OKAY up to 0x34 and SLVERR from 0x38. The gates are
       planned again at about eco3's 31, in three to five clusters.
     - The eco4 bench patch's runs on the 0x34 and 0x38 responses, the full
       level's edges and ``irq`` with only it enabled; the eco3 bench
       unchanged on ``rle_slice-rf``; sign-off equivalence of
       ``rle_slice-rf-eco4``
   * - RF7-4
     - The plan asked to bring the derivative's bench under 40 s by shorter
       runs or a faster file model. The 40 s is the runs' simulation time
       together, 5.7 s, and the rest of the check's 37 to 47 s is the
       bench's build, so shorter runs would save seconds at most and would
       cut the workload run that gives the window cycles and the power
       activity.
     - low
     - The runs' simulation time is held against 40 s and the build time
       is stated apart. No run is shortened for it.
     - The timing of the bench check, simulation and build apart, in the
       verification notes and in rle_slice release notes, section Release
       1.7
