=======================
rle_slice release notes
=======================

``rle_slice`` is one slice of a columnar ingest accelerator. It encodes a
stream of 64-bit integers in the ORC integer run-length encoding version 2
and is built in ASAP7 (rle_slice specification, section Design). Each
section below gives one release as it stood at its tag: what changed, the
configurations released with their runs and commits, the targets against
the results, the aims and the open items. The figures and open items of a
release are kept as they were listed at that release, so a later release
may repeat or revise them.

Release 1.0
===========

This is release 1.0 of the block, tagged ``v1.0``. Its figures come from run
release-1.0 at commit a7d9f73: ``make signoff`` from a clean checkout with
an empty build folder and the sign-off command's release bars
(``SIGNOFF_ARGS=--release``). The sign-off gave SIGNOFF PASS in
both modes with nothing open, on the outline frozen at RTL freeze, and every
own check passed (run record *Release 1.0*). The block is closed, and the
hand-off views of both modes are built by ``make views`` (rle_slice
integration notes).

The RTL is frozen (see the specification, section RTL freeze). The outline
is 195.966 x 122.580 um, from 50% starting utilization of the frozen
netlist (7,348.1 um2 of standard cells and 3,357.4 um2 of macros), with the
keep-out from (146.934, 81.540) um to the northeast corner.

In git, the tag ``v1.0`` is on commit 2366188.

Targets and results of release 1.0
----------------------------------

All figures are from run release-1.0 at commit a7d9f73 (the sign-off report
and the project's own checks of that run). Figures marked as estimates rest
on the memories' typical-only timing view or on their assumed power.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Setup slack at SS, 5% OCV, both modes
     - >= 0 ps
     - +67.3 ps (func), +6,596 ps (shift); macro paths +848 ps
       (estimate)
   * - Hold slack at SS and FF, both modes
     - >= 0 ps
     - +22.8 ps (SS), +8.6 ps (FF); macro paths +12.5 ps at FF
       (estimate)
   * - Setup and hold uncertainty
     - 40 ps core, 80 ps control; 8 ps hold
     - as limited, plus 40 ps of clock-pin skew between the clocks
   * - Port budgets (s_axis, m_axis, AXI4-Lite; scan in shift)
     - 450, 600, 1,100 ps; 3.0 ns
     - met (sign-off sdc and slack checks, views check)
   * - Outline, fixed at RTL freeze
     - 24,021 to 24,022 um2
     - 24,021.5 um2 (195.966 x 122.580 um)
   * - Starting utilization
     - 50%
     - 50.0% (55.1% placed with taps; 52.9% of the core routed, sign-off)
   * - Unapproved instances, every netlist
     - 0
     - 0 in the synthesized, placed and final netlists
   * - SLVT share of instances
     - at most 35%
     - 0% of the final netlist
   * - Static IR drop per rail
     - at most 2%
     - 1.24% (VSS), 1.11% (VDD) (estimate: assumed macro power)
   * - DRC and router violations
     - 0
     - 0 and 0
   * - Cycles a full window, LANES = 2
     - at most 544
     - 522
   * - Latency without contention, LANES = 2
     - at most 280 cycles
     - 277
   * - Placed standard cells
     - about 50,000 (plan, an estimate before synthesis)
     - 57,419 (49,321 synthesized); LANES = 2 is the nearest supported
       setting
   * - Macro area as placed
     - at least 3,357 um2
     - 3,357.4 um2
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.2% and 98.3%; 29 of 30 and 20 of 20

Open items of release 1.0
-------------------------

Open items and limits, none of them a missed target:

* The thinnest margin is hold at FF, +8.6 ps on ``scan_in`` and scan links
  (run record *Timing margin by class of path*).
* Latency is 277 of 280 cycles at LANES = 2.
* One mutant, unreachable at LANES = 2, survives (rle_slice verification,
  section Coverage and mutants).
* The shift models' ``scan_en`` arcs rest on the layout's own timing, since
  sign-off holds ``scan_en`` constant in both modes.

Release 1.1
===========

This is release 1.1 of the block, tagged ``v1.1``. It carries two grades
built from the same RTL at LANES = 2 in the same outline, with the same
pins, macros, keep-out, port budgets and approved list (rle_slice
specification, section Speed grades):

* 800 MHz, the database of release 1.0 unchanged, run release-1.1 at
  commit af22dec: ``make signoff SIGNOFF_ARGS=--release`` from a clean
  checkout with an empty build folder.
* 900 MHz, for the DDR5-7200 controller's quarter-rate clock, run
  release-1.1-900 at the same commit: ``make signoff GRADE=900
  SIGNOFF_ARGS=--release`` from a clean checkout with an empty build
  folder.

Both gave SIGNOFF PASS with nothing open and every own check passed (run
record *Release 1.1*). The hand-off views of both grades carry the two
fixes of this release: the abstract leaves the keep-out open below V4 for
the chip's cells, and the timing models' clock-to-output and clock tree
arcs carry the on-chip variation derate (rle_slice integration notes,
sections Views and Keep-out; design review, DR-16 and DR-17).

The RTL is frozen (see the specification, section RTL freeze). The outline
is 195.966 x 122.580 um, from 50% starting utilization of the frozen
netlist (7,348.1 um2 of standard cells and 3,357.4 um2 of macros), with the
keep-out from (146.934, 81.540) um to the northeast corner.

In git, the tag ``v1.1`` is on commit 1a14058.

Targets and results of release 1.1
----------------------------------

The 800 MHz figures are from run release-1.1 and the 900 MHz figures from
run release-1.1-900, both at commit af22dec (the sign-off reports and the
project's own checks of those runs). Figures marked as estimates rest on the
memories' typical-only timing view or on their assumed power.

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - Target
     - Limit
     - 800 MHz
     - 900 MHz
   * - Clock ``clk``, ``clk_lite``
     - 
     - 1.25 ns, 2.5 ns
     - 1.111 ns, 2.222 ns
   * - Setup slack at SS, 5% OCV, both modes
     - >= 0 ps
     - +67.3 ps (func), +6,596 ps (shift); macro paths +848 ps
       (estimate)
     - +43.0 ps (func), +6,492 ps (shift); macro paths +663 ps
       (estimate)
   * - Hold slack at SS and FF, both modes
     - >= 0 ps
     - +22.8 ps (SS), +8.6 ps (FF); macro paths +12.5 ps at FF
       (estimate)
     - +37.2 ps (SS), +13.4 ps (FF); macro paths +14.1 ps at FF
       (estimate)
   * - Setup and hold uncertainty
     - 40 ps core, 80 ps control; 8 ps hold
     - as limited, plus 40 ps of clock-pin skew between the clocks
     - as at 800 MHz
   * - Port budgets (s_axis, m_axis, AXI4-Lite; scan in shift)
     - 450, 600, 1,100 ps; 3.0 ns
     - met (sign-off sdc and slack checks, views check)
     - met, the same budgets in ps
   * - Outline, fixed at RTL freeze
     - 24,021 to 24,022 um2
     - 24,021.5 um2 (195.966 x 122.580 um)
     - the same
   * - Utilization of the core, routed
     - 
     - 52.94% (8,920.9 um2 of standard cells)
     - 53.20% (8,980.8 um2)
   * - Unapproved instances, every netlist
     - 0
     - 0 in the synthesized, placed and final netlists
     - 0, and 0 in the repair stage's netlist
   * - SLVT share of instances
     - at most 35%
     - 0% of the final netlist
     - 1.54% (904 of 58,738)
   * - Static IR drop per rail
     - at most 2%
     - 1.24% (VSS), 1.11% (VDD) (estimate: assumed macro power)
     - 1.39% (VSS), 1.53% (VDD); 1.41% and 1.53% with the memory power
       scaled by 900/800 (estimates)
   * - Power at TT, workload
     - 
     - 57.3 mW
     - 61.9 mW; 64.2 mW with the memory power scaled (estimates)
   * - DRC and router violations
     - 0
     - 0 and 0
     - 0 and 0
   * - Cycles a full window, LANES = 2
     - at most 544
     - 522
     - 522
   * - Latency without contention, LANES = 2
     - at most 280 cycles
     - 277
     - 277
   * - Throughput, full windows
     - 
     - 785 million values a second
     - 883 million values a second
   * - Placed standard cells
     - about 50,000 (plan, an estimate before synthesis)
     - 57,419 (49,321 synthesized); LANES = 2 is the nearest supported
       setting
     - 58,738 (49,683 synthesized), with 4,911 hold buffers
   * - Macro area as placed
     - at least 3,357 um2
     - 3,357.4 um2
     - 3,357.4 um2
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.2% and 98.3%; 29 of 30 and 20 of 20
     - the same bench at the 900 MHz period: 99.2% and 98.3%; 29 of 30
       and 20 of 20

Open items of release 1.1
-------------------------

Open items and limits, none of them a missed target:

* The thinnest margin is hold at FF: +8.6 ps on ``scan_in`` and scan links
  at 800 MHz, which stays as released, and +13.4 ps on a scan link between
  two clock gates at 900 MHz, after the repair stage on the extracted
  routes (run records *Timing margin by class of path* and *900 MHz
  grade*).
* The abstract's footprint is given on the OVERLAP layer, which the kit's
  technology LEF leaves undefined: with that LEF the footprint is dropped
  with a warning, so the chip's technology LEF must define it. The layout
  tool's detailed placement takes the block as its whole outline and moves
  cells out of the keep-out, so the chip's cells there must be placed and
  fixed first; OpenROAD's leaves them in place. Routing in the keep-out was
  not tried (rle_slice integration notes, section Keep-out).
* The views check holds the derated clock-to-output arcs to the sign-off
  timing within 2.5%; at 800 MHz the largest difference is +2.3%.
* Latency is 277 of 280 cycles at LANES = 2.
* One mutant, unreachable at LANES = 2, survives (rle_slice verification,
  section Coverage and mutants).
* The shift models' ``scan_en`` arcs rest on the layout's own timing, since
  sign-off holds ``scan_en`` constant in both modes.

Release 1.2
===========

This is release 1.2 of the block, tagged ``v1.2``. Each configuration was
signed off from a clean checkout of commit 4313837 with an empty build
folder and the sign-off command's release bars (run record *Release 1.2*):

* 800 MHz, the database of release 1.0 unchanged, run release-1.2:
  ``make signoff SIGNOFF_ARGS=--release``.
* 900 MHz, for the DDR5-7200 controller's quarter-rate clock, the database
  of release 1.1 unchanged, now held to its own locked limits, run
  release-1.2-900: ``make signoff GRADE=900 SIGNOFF_ARGS=--release``.
* Four lanes, ``rle_slice-x4``, for accelerators that need the full rate of
  a full window in 288 cycles, run release-1.2-x4: ``make signoff LANES=4
  SIGNOFF_ARGS=--release``.

All three gave SIGNOFF PASS with nothing open, and every own check passed.
The two grades share the outline, pins, keep-out and port budgets
(rle_slice specification, section Speed grades). The derivative is the
same RTL with the top's default LANES patched to 4 in a copy in its build
folder, with the same ports, clocks, budgets and approved list, an outline
of 204.984 x 128.250 um fixed at its first synthesis, chains ordered by
clock gate and a buffer beside its ``clk`` pin (specification, section
Four-lane derivative).

The RTL is frozen (see the specification, section RTL freeze). The grades'
outline is 195.966 x 122.580 um, from 50% starting utilization of the
frozen netlist, with the keep-out from (146.934, 81.540) um to the
northeast corner. The derivative's keep-out runs from (153.738, 85.320) um.

In git, the tag ``v1.2`` is on commit 3ea885e.

Targets and results of release 1.2
----------------------------------

The figures are from runs release-1.2, release-1.2-900 and release-1.2-x4
at commit 4313837 (the sign-off reports and the project's own checks of
those runs). Figures marked as estimates rest on the memories'
typical-only timing view or on their assumed power.

.. list-table::
   :header-rows: 1
   :widths: 19 17 21 21 22

   * - Target
     - Limit
     - 800 MHz
     - 900 MHz
     - Four lanes, 800 MHz
   * - Clock ``clk``, ``clk_lite``
     - 
     - 1.25 ns, 2.5 ns
     - 1.111 ns, 2.222 ns
     - 1.25 ns, 2.5 ns
   * - Setup slack at SS, 5% OCV, both modes
     - >= 0 ps
     - +67.3 ps (func), +6,596 ps (shift); macro paths +848 ps
       (estimate)
     - +43.0 ps (func), +6,492 ps (shift); macro paths +663 ps
       (estimate)
     - +55.7 ps (func), +6,578 ps (shift); macro paths +810 ps
       (estimate)
   * - Hold slack at SS and FF, both modes
     - >= 0 ps
     - +22.8 ps (SS), +8.6 ps (FF); macro paths +12.5 ps at FF
       (estimate)
     - +37.2 ps (SS), +13.4 ps (FF); macro paths +14.1 ps at FF
       (estimate)
     - +40.9 ps (SS), +15.0 ps (FF), on a macro input (estimate); scan
       links +15.2 ps at FF
   * - Setup and hold uncertainty
     - 40 ps core, 80 ps control; 8 ps hold
     - as limited, plus 40 ps of clock-pin skew between the clocks
     - as at 800 MHz
     - as at 800 MHz
   * - Port budgets (s_axis, m_axis, AXI4-Lite; scan in shift)
     - 450, 600, 1,100 ps; 3.0 ns
     - met (sign-off sdc and slack checks, views check)
     - met, the same budgets in ps
     - met
   * - Outline
     - grades: 24,021 to 24,022 um2; four lanes: from its first synthesis
     - 24,021.5 um2 (195.966 x 122.580 um)
     - the same
     - 26,289.2 um2 (204.984 x 128.250 um)
   * - Utilization of the core, routed
     - 
     - 52.94% (8,920.9 um2 of standard cells)
     - 53.20% (8,980.8 um2)
     - 52.50% (9,982.0 um2)
   * - Unapproved instances, every netlist
     - 0
     - 0 in the synthesized, placed and final netlists
     - 0, and 0 in the repair stage's netlist
     - 0, and 0 in the repair stage's netlist
   * - SLVT share of instances
     - at most 35%
     - 0% of the final netlist
     - 1.54% (904 of 58,738)
     - 0% of the final netlist
   * - Static IR drop per rail
     - at most 2%
     - 1.24% (VSS), 1.11% (VDD) (estimate: assumed macro power)
     - 1.39% (VSS), 1.53% (VDD); 1.41% and 1.53% with the memory power
       scaled by 900/800 (estimates)
     - 1.55% (VSS), 1.22% (VDD) (estimate: assumed macro power)
   * - Power at TT, workload
     - 
     - 57.3 mW
     - 61.9 mW; 64.2 mW with the memory power scaled (estimates)
     - 59.4 mW
   * - DRC and router violations
     - 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Cycles a full window
     - 1,024/LANES + 32: 544, 544, 288
     - 522
     - 522
     - 266
   * - Latency without contention
     - 512/LANES + 24: 280, 280, 152 cycles
     - 277
     - 277
     - 149
   * - Throughput, full windows
     - 
     - 785 million values a second
     - 883 million values a second
     - 1,540 million values a second
   * - Placed standard cells
     - about 50,000 (plan, an estimate before synthesis); size check at
       1.5 times 100,000
     - 57,419 (49,321 synthesized), with 3,838 hold buffers
     - 58,738 (49,683 synthesized), with 4,911 hold buffers
     - 64,201 (56,421 synthesized), with 3,433 hold buffers
   * - Macro area as placed
     - at least 3,357 um2
     - 3,357.4 um2
     - 3,357.4 um2
     - 3,357.4 um2
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.2% and 98.3%; 29 of 30 and 20 of 20
     - the same bench at the 900 MHz period: 99.2% and 98.3%; 29 of 30
       and 20 of 20
     - 99.3% and 99.0%; 28 of 30 by the released bench and 20 of 20

Open items of release 1.2
-------------------------

Open items and limits, none of them a missed target:

* The thinnest margin is hold at FF: +8.6 ps on ``scan_in`` and scan links
  at 800 MHz, which stays as released, +13.4 ps on a scan link between two
  clock gates at 900 MHz, and +15.0 ps on a window macro's write data at
  four lanes, an estimate on the memory's typical view (run records
  *Timing margin by class of path*, *900 MHz grade* and *Four-lane
  derivative*).
* The derivative's chains are ordered by clock gate, which cut the hold
  buffers at its clock tree from 3,302 to 2,361. The grades keep the order
  by place, and their clock ports keep their long nets to the root. Both
  changes are the next step for them and were not tried there beyond
  global placement.
* The abstract's footprint is given on the OVERLAP layer, which the kit's
  technology LEF leaves undefined: with that LEF the footprint is dropped
  with a warning, so the chip's technology LEF must define it. The layout
  tool's detailed placement takes the block as its whole outline and moves
  cells out of the keep-out, so the chip's cells there must be placed and
  fixed first; OpenROAD's leaves them in place. Routing in the keep-out was
  not tried (rle_slice integration notes, section Keep-out).
* The views check holds the derated clock-to-output arcs to the sign-off
  timing within 2.5%. At 800 MHz the largest difference is +2.3%, on a
  ``clk`` arc whose long port net the two timers share differently between
  the driver and the tree. The derivative's pin buffer brought its arcs
  from +2.7% to within 1.3%.
* Latency is 277 of 280 cycles at two lanes and 149 of 152 at four.
* The packer's ``lead[0]`` mutant survives at both lane counts, because it
  cannot be reached. At four lanes a patch-builder mutant that the released
  bench misses is caught only by the derivative's own bench, which the
  release bars do not count (rle_slice verification, section Coverage and
  mutants).
* The shift models' ``scan_en`` arcs rest on the layout's own timing, since
  sign-off holds ``scan_en`` constant in both modes.

Release 1.3
===========

This is release 1.3 of the block, tagged ``v1.3``. The three
configurations were signed off side by side from one clean checkout of
commit 05a8e7b with an empty build folder and the sign-off command's
release bars (run record *Hold, area and power recovery for release 1.3*):

* 800 MHz, run release-1.3: ``make signoff SIGNOFF_ARGS=--release``.
* 900 MHz, for the DDR5-7200 controller's quarter-rate clock, run
  release-1.3-900: ``make signoff GRADE=900 SIGNOFF_ARGS=--release``.
* Four lanes, ``rle_slice-x4``, for accelerators that need the full rate of
  a full window in 288 cycles, run release-1.3-x4: ``make signoff LANES=4
  SIGNOFF_ARGS=--release``.

All three gave SIGNOFF PASS with nothing open, and every own check passed.
The record runs record-1.3, record-1.3-900 and record-1.3-x4 (``make
signoff SIGNOFF_ARGS=--record`` at 5355f0e, each in its own build folder)
gave the same figures. Release 1.3 keeps the RTL, bench, outlines, pins,
keep-outs and macro places of release 1.2 and changes the layout: chains
ordered by clock gate, a buffer beside the ``clk`` pin, the memory clocks
taken from higher up the tree, hold repair on failing ends only, and the
repair stage after routing with power recovery in every configuration
(specification, sections Clock trees and Speed grades). The two grades
share the outline, pins, keep-out and port budgets. The derivative is the
same RTL with the top's default LANES patched to 4 in a copy in its build
folder, with the same ports, clocks, budgets and approved list and an
outline of 204.984 x 128.250 um fixed at its first synthesis
(specification, section Four-lane derivative).

The RTL is frozen (see the specification, section RTL freeze). The grades'
outline is 195.966 x 122.580 um, from 50% starting utilization of the
frozen netlist, with the keep-out from (146.934, 81.540) um to the
northeast corner. The derivative's keep-out runs from (153.738, 85.320) um.

In git, the tag ``v1.3`` is on commit e586314.

Targets and results of release 1.3
----------------------------------

The figures are from runs release-1.3, release-1.3-900 and release-1.3-x4
at commit 05a8e7b (the sign-off reports and the project's own checks of
those runs). Figures marked as estimates rest on the memories'
typical-only timing view or on their assumed power.

.. list-table::
   :header-rows: 1
   :widths: 19 17 21 21 22

   * - Target
     - Limit
     - 800 MHz
     - 900 MHz
     - Four lanes, 800 MHz
   * - Clock ``clk``, ``clk_lite``
     - 
     - 1.25 ns, 2.5 ns
     - 1.111 ns, 2.222 ns
     - 1.25 ns, 2.5 ns
   * - Setup slack at SS, 5% OCV, both modes
     - >= 0 ps
     - +73.6 ps (func), +6,582 ps (shift); macro paths +835 ps
       (estimate)
     - +35.3 ps (func), +6,556 ps (shift); macro paths +701 ps
       (estimate)
     - +66.1 ps (func), +6,587 ps (shift); macro paths +823 ps
       (estimate)
   * - Hold slack at SS and FF, both modes
     - >= 0 ps
     - +38.2 ps (SS), +14.2 ps (FF, scan links); macro inputs +15.0 ps
       at FF (estimate)
     - +37.6 ps (SS), +13.8 ps (FF, scan links); macro inputs +20.2 ps
       at FF (estimate)
     - +38.2 ps (SS), +14.6 ps (FF, ``m_axis_tready``); macro inputs
       +16.6 ps at FF (estimate)
   * - Setup and hold uncertainty
     - 40 ps core, 80 ps control; 8 ps hold
     - as limited, plus 40 ps of clock-pin skew between the clocks
     - as at 800 MHz
     - as at 800 MHz
   * - Port budgets (s_axis, m_axis, AXI4-Lite; scan in shift)
     - 450, 600, 1,100 ps; 3.0 ns
     - met (sign-off sdc and slack checks, views check)
     - met, the same budgets in ps
     - met
   * - Outline
     - grades: 24,021 to 24,022 um2; four lanes: 26,289 to 26,290 um2
     - 24,021.5 um2 (195.966 x 122.580 um)
     - the same
     - 26,289.2 um2 (204.984 x 128.250 um)
   * - Utilization of the core, routed
     - 
     - 51.93% (8,684.9 um2 of standard cells)
     - 51.70% (8,631.1 um2)
     - 51.69% (9,774.7 um2)
   * - Unapproved instances, every netlist
     - 0
     - 0 in the synthesized, placed, repaired and final netlists
     - the same
     - the same
   * - SLVT share of instances
     - at most 35%
     - 0% of the final netlist
     - 1.34% (736 of 55,098)
     - 0% of the final netlist
   * - Static IR drop per rail
     - at most 2%
     - 1.28% (VSS), 1.17% (VDD) (estimate: assumed macro power)
     - 1.32% (VSS), 1.43% (VDD); 1.39% and 1.43% with the memory power
       scaled by 900/800 (estimates)
     - 1.55% (VSS), 1.22% (VDD) (estimate)
   * - Power at TT, workload
     - 
     - 57.1 mW (estimate, 45.2 mW of it the memories')
     - 61.8 mW; 64.0 mW with the memory power scaled (estimates)
     - 59.2 mW (estimate)
   * - DRC and router violations
     - 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Cycles a full window
     - 1,024/LANES + 32: 544, 544, 288
     - 522
     - 522
     - 266
   * - Latency without contention
     - 512/LANES + 24: 280, 280, 152 cycles
     - 277
     - 277
     - 149
   * - Throughput, full windows
     - 
     - 785 million values a second
     - 883 million values a second
     - 1,540 million values a second
   * - Placed standard cells
     - about 50,000 (plan, an estimate before synthesis); size check at
       1.5 times 100,000
     - 54,795 (49,321 synthesized), with 1,411 hold buffers
     - 55,098 (49,683 synthesized), with 1,431 hold buffers
     - 62,153 (56,421 synthesized), with 1,375 hold buffers
   * - Macro area as placed
     - at least 3,357 um2
     - 3,357.4 um2
     - 3,357.4 um2
     - 3,357.4 um2
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.2% and 98.3%; 29 of 30 and 20 of 20
     - the same bench at the 900 MHz period: 99.2% and 98.3%; 29 of 30
       and 20 of 20
     - 99.3% and 99.0%; 28 of 30 by the released bench and 20 of 20

Aims of release 1.3
-------------------

Release 1.3 was held to these aims against release 1.2 (runs release-1.2,
release-1.2-900 and release-1.2-x4 at 4313837). Hold buffers are counted
in the final netlist by ``make hold-buffers``, power by group by ``make
power-breakdown``, and hold at FF by class by the margin report.

.. list-table::
   :header-rows: 1
   :widths: 28 20 26 26

   * - Aim
     - Bar
     - 800 MHz, release 1.2 to 1.3
     - 900 MHz, release 1.2 to 1.3
   * - Hold buffers, final netlist
     - at most 2,900; 3,700
     - 3,838 to 1,411
     - 4,911 to 1,431
   * - Hold at FF, worst class of path
     - at least +10 ps in every class
     - +8.6 to +14.2 ps (scan links)
     - +13.4 to +13.8 ps (scan links)
   * - Setup at SS, worst path
     - at least +57 ps; +33 ps
     - +67.3 to +73.6 ps
     - +43.0 to +35.3 ps
   * - Views check, largest arc difference
     - at most 1.5%
     - 2.3% to 1.3%
     - 1.6% to 1.3%
   * - Power at TT, workload
     - lower than release 1.2
     - 57.257 to 57.109 mW
     - 61.909 to 61.771 mW
   * - SLVT share
     - 0%; at most 1.54%
     - 0% to 0%
     - 1.54% to 1.34%

Every aim is met at both grades. The derivative, re-recorded on the same
flow, went from 3,433 to 1,375 hold buffers, from +55.7 to +66.1 ps of
setup, from +15.0 to +14.6 ps of FF hold and from 59.360 to 59.225 mW.
Power by group, mW at TT, release 1.2 to 1.3 (run record *Hold, area and
power recovery for release 1.3*):

.. list-table::
   :header-rows: 1

   * - Group
     - 800 MHz
     - 900 MHz
     - Four lanes
   * - Clock network
     - 5.345 to 5.310
     - 5.963 to 5.956
     - 5.747 to 5.752
   * - Registers
     - 5.422 to 5.371
     - 6.041 to 6.013
     - 6.279 to 6.247
   * - Combinational
     - 1.256 to 1.237
     - 1.424 to 1.393
     - 2.062 to 2.053
   * - Hold buffers
     - 0.059 to 0.016
     - 0.093 to 0.021
     - 0.131 to 0.031
   * - Memories (estimate)
     - 45.176 to 45.175
     - 48.388 to 48.388
     - 45.141 to 45.141

Open items of release 1.3
-------------------------

Open items and limits, none of them a missed target:

* Power recovery after routing changes cells only at 900 MHz (2,950
  cells). At 800 MHz and in the derivative sizing cannot lift the worst
  path to the recovery margin, so the router's recovery takes its result
  back. It was tried three ways there (tools README, section Repair after
  routing). Their power fell by the smaller hold-buffer count and shorter
  scan wires alone. Standard-cell leakage is 15 to 25 uW at TT, so no
  threshold-voltage move was made for leakage.
* The thinnest margin is hold at FF: +14.2, +13.8 and +14.6 ps. The
  memories draw 45 to 48 mW of the power, an estimate on their models.
* In the derivative the views check's largest arc difference is 1.6%
  (``s_axis_tready`` late at SS), within the check's 2.5% and above the
  1.5% that this release aimed at for the grades.
* The abstract's footprint is given on the OVERLAP layer, which the kit's
  technology LEF leaves undefined: with that LEF the footprint is dropped
  with a warning, so the chip's technology LEF must define it. The layout
  tool's detailed placement takes the block as its whole outline and moves
  cells out of the keep-out, so the chip's cells there must be placed and
  fixed first; OpenROAD's leaves them in place. Routing in the keep-out was
  not tried (rle_slice integration notes, section Keep-out).
* Latency is 277 of 280 cycles at two lanes and 149 of 152 at four.
* The packer's ``lead[0]`` mutant survives at both lane counts, because it
  cannot be reached. At four lanes a patch-builder mutant that the released
  bench misses is caught only by the derivative's own bench, which the
  release bars do not count (rle_slice verification, section Coverage and
  mutants). The packer's 33-byte segment path is reached by no input at
  either lane count. The argument is reasoned from the RTL, and an
  assertion in the derivative's bench guards it (verification, section
  Segments of 33 bytes).
* The shift models' ``scan_en`` arcs rest on the layout's own timing, since
  sign-off holds ``scan_en`` constant in both modes.

Release 1.4
===========

This is release 1.4 of the block, tagged ``v1.4``. It adds the stripe length
queue (rle_slice interface, section Stripe length queue) by a functional ECO
on each released 1.3 database, so the product is three ECO configurations,
whose starts are the 1.3 bases that make rebuilds unchanged:

* ``rle_slice-eco1``, 800 MHz, run release-1.4: ``make signoff ECO=eco1
  SIGNOFF_ARGS=--release``, started from ``rle_slice`` (release-1.3).
* ``rle_slice-900-eco1``, 900 MHz, run release-1.4-900: ``make signoff
  ECO=eco1 GRADE=900 SIGNOFF_ARGS=--release``, started from ``rle_slice-900``.
* ``rle_slice-x4-eco1``, four lanes, run release-1.4-x4: ``make signoff
  ECO=eco1 LANES=4 SIGNOFF_ARGS=--release``, started from ``rle_slice-x4``.

The three were signed off side by side from one clean checkout of commit
1861377 with an empty build folder and the sign-off command's release bars.
Each gave SIGNOFF PASS with nothing open (30 checks, the frozen check among
them, and the record at 20/20), and every own check passed. The 800 MHz
sign-off was killed by the kernel when the machine ran out of memory with a
fourth run on it, and was started again in the same checkout and build
folder without a rebuild.
The record runs record-1.4, record-1.4-900 and record-1.4-x4 (``make signoff
ECO=eco1 SIGNOFF_ARGS=--record`` at eb089de) gave the same figures. The ECO
script (``flow/function_eco.tcl``, with the netlist patch of
``flow/eco_patch.py``) runs on each base's repaired routed database. It adds
232 scan flops and the logic that the changed RTL's synthesis gives them,
removes the start cells whose function the patch replaces, and moves no
start cell. The frozen check keeps the outline, pins, pin order, ports,
placement and clock tree of the released layout, with the removed cells and
the new sinks as its listed exceptions (specification, section Stripe length
queue (ECO configurations)). The final DEFs of the three bases, rebuilt from
this checkout, are byte for byte those of release 1.3 (run record *Stripe
length queue ECO for release 1.4*).

The RTL is frozen (see the specification, section RTL freeze), and the ECO
configurations change it only by the patch in ``eco/``, applied to a copy. The grades'
outline is 195.966 x 122.580 um, from 50% starting utilization of the
frozen netlist, with the keep-out from (146.934, 81.540) um to the
northeast corner. The derivative's keep-out runs from (153.738, 85.320) um.

In git, the tag ``v1.4`` is on commit fa844cd.

Targets and results of release 1.4
----------------------------------

The figures are from runs release-1.4, release-1.4-900 and release-1.4-x4
at commit 1861377 (the sign-off reports and the project's own checks of
those runs), which equal those of the record runs. Figures marked as
estimates rest on the memories' typical-only timing view or on their
assumed power.

.. list-table::
   :header-rows: 1
   :widths: 19 17 21 21 22

   * - Target
     - Limit
     - ``rle_slice-eco1``, 800 MHz
     - ``rle_slice-900-eco1``, 900 MHz
     - ``rle_slice-x4-eco1``, four lanes, 800 MHz
   * - Clock ``clk``, ``clk_lite``
     - 
     - 1.25 ns, 2.5 ns
     - 1.111 ns, 2.222 ns
     - 1.25 ns, 2.5 ns
   * - Setup slack at SS, 5% OCV, both modes
     - >= 0 ps
     - +60.8 ps (func), +6,582.9 ps (shift); macro paths +835 ps
       (estimate)
     - +28.0 ps (func), +6,556.6 ps (shift); macro paths +701 ps
       (estimate)
     - +48.0 ps (func), +6,587.0 ps (shift); macro paths +823 ps
       (estimate)
   * - Hold slack at SS and FF, both modes
     - >= 0 ps
     - +38.2 ps (SS), +14.4 ps (FF, scan links); macro inputs +15.0 ps
       at FF (estimate)
     - +41.3 ps (SS), +13.9 ps (FF, scan links); macro inputs +20.1 ps
       at FF (estimate)
     - +40.8 ps (SS), +14.3 ps (FF, scan links); macro inputs +16.6 ps
       at FF (estimate)
   * - Setup and hold uncertainty
     - 40 ps core, 80 ps control; 8 ps hold
     - as limited, plus 40 ps of clock-pin skew between the clocks
     - as at 800 MHz
     - as at 800 MHz
   * - Port budgets (s_axis, m_axis, AXI4-Lite; scan in shift)
     - 450, 600, 1,100 ps; 3.0 ns
     - met (sign-off sdc and slack checks, views check)
     - met, the same budgets in ps
     - met
   * - Outline, pins, abstract
     - grades: 24,021 to 24,022 um2; four lanes: 26,289 to 26,290 um2
     - 24,021.5 um2 (195.966 x 122.580 um); outline, pins and ports
       unchanged by the ECO (frozen check), abstract equal to the base's
     - the same
     - 26,289.2 um2 (204.984 x 128.250 um), unchanged as for the grades
   * - Utilization of the core, routed
     - 
     - 52.65% (8,853.3 um2 of standard cells)
     - 52.40% (8,795.1 um2)
     - 52.35% (9,945.9 um2)
   * - Unapproved instances, every netlist
     - 0
     - 0 in the synthesized, patched, repaired and final netlists
     - the same
     - the same
   * - SLVT share of instances
     - at most 35%
     - 0% of the final netlist
     - 1.36% (763 of 56,233)
     - 0% of the final netlist
   * - Static IR drop per rail
     - at most 2%
     - 1.38% (VSS), 1.25% (VDD) (estimate: assumed macro power)
     - 1.37% (VSS), 1.43% (VDD) (estimate)
     - 1.55% (VSS), 1.22% (VDD) (estimate)
   * - Power at TT, workload
     - 
     - 57.5 mW (estimate, 45.2 mW of it the memories')
     - 62.2 mW (estimate)
     - 59.6 mW (estimate)
   * - DRC and router violations
     - 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Cycles a full window
     - 1,024/LANES + 32: 544, 544, 288
     - 522
     - 522
     - 266
   * - Latency without contention
     - 512/LANES + 24: 280, 280, 152 cycles
     - 277
     - 277
     - 149
   * - Throughput, full windows
     - 
     - 785 million values a second
     - 883 million values a second
     - 1,540 million values a second
   * - Placed standard cells
     - about 50,000 (plan, an estimate before synthesis); size check at
       1.5 times 100,000
     - 55,988 (50,434 synthesized), with 1,569 hold buffers
     - 56,233 (50,274 synthesized), with 1,529 hold buffers
     - 63,406 (57,054 synthesized), with 1,589 hold buffers
   * - Macro area as placed
     - at least 3,357 um2
     - 3,357.4 um2
     - 3,357.4 um2
     - 3,357.4 um2
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.2% and 98.4%; 29 of 30 and 20 of 20, by the patched bench
     - the same bench at the 900 MHz period: 99.2% and 98.4%; 29 of 30
       and 20 of 20
     - 99.4% and 99.0%; 29 of 30 and 20 of 20
   * - ECO: cells added, removed, moved (own targets)
     - at most 1,500; 114, 141, 171; 0
     - 1,307; 114; 0 (2,051 nets rerouted)
     - 1,276; 141; 0 (2,115 nets rerouted)
     - 1,424; 171; 0 (2,295 nets rerouted)

Aims of release 1.4
-------------------

Release 1.4 was held to these aims against release 1.3 (runs release-1.3,
release-1.3-900 and release-1.3-x4 at 05a8e7b). Hold at FF by class comes
from the margin report, hold buffers from ``make hold-buffers``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Aim
     - Bar
     - 800 MHz, 1.3 to 1.4
     - 900 MHz, 1.3 to 1.4
     - Four lanes, 1.3 to 1.4
   * - Hold at FF, worst class of path
     - at least +10 ps in every class
     - +14.2 to +14.4 ps (scan links)
     - +13.8 to +13.9 ps (scan links)
     - +14.6 to +14.3 ps (scan links)
   * - Setup at SS, worst path
     - release 1.3 less at most 10 ps: +63.6, +25.3, +56.1 ps
     - +73.6 to **+60.8 ps, missed by 2.8 ps**
     - +35.3 to +28.0 ps
     - +66.1 to **+48.0 ps, missed by 8.1 ps**
   * - Limits, requirements, the ECO's own targets
     - all met
     - met (SIGNOFF PASS, goals passed)
     - met
     - met
   * - Hold buffers, final netlist
     - 
     - 1,409 to 1,569
     - 1,426 to 1,529
     - 1,375 to 1,589
   * - Power at TT, workload
     - 
     - 57.109 to 57.452 mW
     - 61.771 to 62.167 mW
     - 59.225 to 59.569 mW

The setup aim is missed at 800 MHz and in the derivative after the tries
recorded in the run record *Stripe length queue ECO for release 1.4*: new
leaves as copies of the counters' leaves, spread over their parents, of the
smaller buffer, on one branch beside the counters' parent; isolating
buffers for start nets that gain loads; and two RTL forms of the running
length. The limit is in start cells, which the ECO may not move or size: at
800 MHz the counters' 32-bit increments (``counter[4][0]`` to
``counter[4][31]``), which launch a few ps later and drive a little more
wire after the router's incremental pass, and in the derivative an
``s_axis`` input into ``u_in_stage`` behind hold buffers, whose capture
clock moved with the new leaves. Both keep positive slack under every
limit.

Open items of release 1.4
-------------------------

Open items and limits:

* Missed aims: setup at SS of release 1.3 less 10 ps, at 800 MHz (+60.8 of
  +63.6 ps) and in the derivative (+48.0 of +56.1 ps), as above. Every
  limit and requirement holds.
* The ECO adds 1,276 to 1,424 cells, more than the plan's first estimate of
  about 900. The 232 flops include 26 that keep the running length's upper
  increment, added so that no long carry follows the byte count, and the
  patch copies 860 to 921 logic cells, as the changed RTL's synthesis gives
  them (specification, section Stripe length queue (ECO configurations)).
* The netlist patch finds changed registers by random simulation with
  biased inputs and reuses base nets whose values match. It is exact only
  as the equivalence check of the sign-off confirms it, which passed in all
  three configurations.
* The thinnest margin is hold at FF: +14.4, +13.9 and +14.3 ps on scan
  links. The memories draw 45 to 48 mW of the power, an estimate on their
  models.
* The patched bench's check takes 30 to 35 s of its 40 s. A length's wrap
  at 2\ :sup:`32` is not simulated (rle_slice verification, section Known
  weaknesses).
* Power recovery after routing changes cells only in the 900 MHz base, and
  the ECO's repair does none.
* The abstract's footprint is given on the OVERLAP layer, which the kit's
  technology LEF leaves undefined: with that LEF the footprint is dropped
  with a warning, so the chip's technology LEF must define it. The layout
  tool's detailed placement takes the block as its whole outline and moves
  cells out of the keep-out, so the chip's cells there must be placed and
  fixed first; OpenROAD's leaves them in place. Routing in the keep-out was
  not tried (rle_slice integration notes, section Keep-out).
* Latency is 277 of 280 cycles at two lanes and 149 of 152 at four.
* The packer's ``lead[0]`` mutant survives at both lane counts, because it
  cannot be reached. At four lanes a patch-builder mutant that the released
  bench misses is caught only by the derivative's own bench, which the
  release bars do not count (rle_slice verification, section Coverage and
  mutants). The packer's 33-byte segment path is reached by no input at
  either lane count. The argument is reasoned from the RTL, and an
  assertion in the derivative's bench guards it (verification, section
  Segments of 33 bytes).
* The shift models' ``scan_en`` arcs rest on the layout's own timing, since
  sign-off holds ``scan_en`` constant in both modes.

Release 1.5
===========

This is release 1.5 of the block, tagged ``v1.5``. The chip carries eight
slices of the 800 MHz grade, so release 1.5 prepares that grade for changes
after fabrication and makes the first one:

* ``rle_slice-eco2`` adds 49 clusters of 15 spare cells to the base layers
  of ``rle_slice-eco1``, with eco1's function (specification, section Spare
  cells and the metal-only ECO (release 1.5)). Run release-1.5-eco2:
  ``make signoff ECO=eco2 SIGNOFF_ARGS=--release``.
* ``rle_slice-eco3``, the 800 MHz product, adds the queue-not-empty
  interrupt, QUEUE_IRQ at 0x30 (rle_slice interface, section
  Queue-not-empty interrupt), in metal only on the spares of eco2: no cell
  added, removed, moved or resized, and fill unchanged. Run
  release-1.5-eco3: ``make signoff ECO=eco3 SIGNOFF_ARGS=--release``.
* ``rle_slice-eco1``, the start of both, was signed off again beside them
  as released in 1.4 (run release-1.5-eco1), and its final DEF is byte for
  byte that of release 1.4. ``rle_slice-900-eco1`` and ``rle_slice-x4-eco1``
  stay as in release 1.4 (runs release-1.4-900 and release-1.4-x4 at
  1861377).

The three were signed off side by side from one clean checkout of commit
961bdad with an empty build folder and the sign-off command's release bars,
three runs at once, which the machine's 47 GB hold. ``make`` builds each
start as released, ``rle_slice``, then ``rle_slice-eco1``, then
``rle_slice-eco2``, each in its own folder, and the final DEFs of the
release build are byte for byte those of the record build, and that of
``rle_slice-eco1`` that of release 1.4 (SHA-256 4a6bf63a1ea68b42...). Each
run gave SIGNOFF PASS with nothing open (29 checks, the frozen check among
them, goals 10/10 and 12/12 and the record 20/20), and every own check
passed. The lock check had no locked copy beside the release clone and was
not applicable there. Run from the working checkout, which has one, it
passed for all three. The record runs
record-1.5-eco2 and record-1.5-eco3 (``SIGNOFF_ARGS=--record`` at e0b8e46)
gave the same figures.

The RTL is frozen (see the specification, section RTL freeze), and the ECO
configurations change it only by the patches in ``eco/``, applied to a copy.
The grades' outline is 195.966 x 122.580 um, from 50% starting utilization
of the frozen netlist, with the keep-out from (146.934, 81.540) um to the
northeast corner. The derivative's keep-out runs from (153.738, 85.320) um.

In git, the tag ``v1.5`` is on commit 1031fd3.

Targets and results of release 1.5
----------------------------------

The figures are from runs release-1.5-eco3 and release-1.5-eco2 at commit
961bdad (the sign-off reports and the project's own checks of those runs),
which equal those of the record runs. Figures marked as estimates rest on
the memories' typical-only timing view or on their assumed power.

.. list-table::
   :header-rows: 1
   :widths: 24 22 27 27

   * - Target
     - Limit
     - ``rle_slice-eco3``, the 800 MHz product
     - ``rle_slice-eco2``, spare cells
   * - Setup slack at SS, 5% OCV, both modes
     - >= 0 ps
     - +64.9 ps (func), +6,577.8 ps (shift)
     - +65.4 ps (func), +6,575.3 ps (shift)
   * - Hold slack at SS and FF, both modes
     - >= 0 ps
     - +40.1 ps (SS), +11.2 ps (FF)
     - +40.1 ps (SS), +11.6 ps (FF)
   * - Port skew at SS, ``clk``
     - at most 62.5 ps
     - 61.6 ps
     - 61.3 ps
   * - Port budgets, outline, pins, abstract
     - as release 1.4
     - met; outline, pins, pin order and ports unchanged (frozen check),
       abstract equal to the base's
     - the same
   * - Utilization of the core, routed
     - 
     - 53.01% (8,937.0 um2 of standard cells, spares included)
     - 53.01%
   * - Unapproved instances, every netlist
     - 0
     - 0 in the synthesized and final netlists and the ECO's netlist
     - 0 in the synthesized, spare, repaired and final netlists
   * - SLVT share of instances
     - at most 35%
     - 0%
     - 0%
   * - Static IR drop per rail
     - at most 2%
     - 1.39% (VSS), 1.26% (VDD) (estimate)
     - 1.38% (VSS), 1.26% (VDD) (estimate)
   * - Power at TT, workload
     - 
     - 57.520 mW (estimate, 45.2 mW of it the memories')
     - 57.518 mW (estimate)
   * - DRC and router violations
     - 0
     - 0 and 0
     - 0 and 0
   * - Placed standard cells
     - 
     - 56,771, of them 735 spares (32 in use)
     - 56,771
   * - Spare reach, largest distance from a site
     - at most 25 um
     - 22.41 um (``make check-spare-reach``)
     - 22.41 um
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.23% and 98.39%; 29 of 30 and 20 of 20, by the eco3 bench
     - 99.23% and 98.38%; 29 of 30 and 20 of 20
   * - ECO: cells added, removed, resized, moved; nets rerouted (own
       targets)
     - eco3: 0, 0, 0, 0; at most 120. eco2: at most 870, 0, not set, 0
     - 0, 0, 0, 0; 63
     - 783, 0, 16, 0; 668

Aims of release 1.5
-------------------

Hold at FF by class comes from the margin report, hold buffers from ``make
hold-buffers``, and the ECOs' own targets from the planned figures in the
specification, which were committed before the first run of either ECO.

.. list-table::
   :header-rows: 1
   :widths: 30 25 22 23

   * - Aim
     - Bar
     - ``rle_slice-eco3``
     - ``rle_slice-eco2``
   * - Hold at FF, worst class of path
     - at least +10 ps in every class
     - +11.2 ps (clk to clk_lite); scan links +11.6 ps
     - +11.6 ps (scan links); clk to clk_lite +12.8 ps
   * - Setup at SS, worst path
     - at least +63.6 ps (release 1.3 less 10 ps)
     - +64.9 ps
     - +65.4 ps (eco1: +60.8 ps)
   * - Limits, requirements, the ECOs' own targets
     - all met
     - met (SIGNOFF PASS, goals passed): 31 spare gates of 36, 1 spare
       flop, 63 nets rerouted of 120
     - met: 49 clusters, 735 spares, 9 ``clk_lite`` spare flops, 37 hold
       buffers of 98, 783 cells added of 870
   * - Hold buffers, final netlist
     - 
     - 1,617
     - 1,617 (eco1: 1,569)

Open items of release 1.5
-------------------------

Open items and limits:

* Release 1.5, 800 MHz: a spare gate within 25 um costs up to 121 ps at
  SS, so 627 of the 10,595 ``clk`` endpoints (run splitter, run queue, fill
  analyzer, the register block's counters and length entries among them)
  cannot take one without a closer cluster (specification, section Spare
  cells and the metal-only ECO (release 1.5)). The measurement rests on
  wires estimated from placement.
* Release 1.5, 800 MHz: hold at FF is +11.2 ps, down from +14.4 ps in
  release 1.4, and is the thinnest margin. The spare flops hang on ungated
  leaves, most of which drive clock gates, so they are clocked early: the
  clock skew of ``clk`` reads 117 ps against 77 ps before, with no limit
  failed, and 37 hold buffers serve their links. Eleven clusters have no
  ungated leaf within 12 um and take one up to 24.6 um away.
* Release 1.5, 800 MHz: eco2 rerouted 668 nets, about 100 more than those
  it connected, because the router tore up neighbouring start nets. Its
  plan set no target for it. The halved pitch around the register block
  added six clusters but left the largest distance there at 21.6 um.
* Release 1.5, 800 MHz: the metal-only ECO builds corrections over the old
  data nets of the changed registers, chosen by random simulation. Only the
  equivalence check of the sign-off proves them, which passed. Its 31
  gates took seven clusters, not the three of the plan, since a cluster
  holds two NAND2, two NOR2 and two INV gates.
* Release 1.5: the eco3 bench's check took 33.5 and 35.7 s alone on the
  machine at 961bdad (eco1's 34.8 s), within its 40 s, and several minutes
  in the release runs with three sign-off runs on the machine.
* Release 1.5: the ECO's abstract is compared with the base's with its pin
  records in name order, since the metal-only layout, read back from DEF,
  lists the supply pins first.
* Missed aims of release 1.4: setup at SS of release 1.3 less 10 ps in the
  derivative (+48.0 of +56.1 ps), as in section Release 1.4, which release
  1.5 leaves as it was. At 800 MHz the aim (+60.8 of +63.6 ps in 1.4) is
  met by
  ``rle_slice-eco2`` and ``rle_slice-eco3`` with 16 start cells sized in
  place. Every limit and requirement holds.
* The ECO adds 1,276 to 1,424 cells, more than the plan's first estimate of
  about 900. The 232 flops include 26 that keep the running length's upper
  increment, added so that no long carry follows the byte count, and the
  patch copies 860 to 921 logic cells, as the changed RTL's synthesis gives
  them (specification, section Stripe length queue (ECO configurations)).
* The netlist patch finds changed registers by random simulation with
  biased inputs and reuses base nets whose values match. It is exact only
  as the equivalence check of the sign-off confirms it, which passed in all
  three configurations.
* The thinnest margin is hold at FF: +14.4, +13.9 and +14.3 ps on scan
  links. The memories draw 45 to 48 mW of the power, an estimate on their
  models.
* The patched bench's check takes 30 to 35 s of its 40 s. A length's wrap
  at 2\ :sup:`32` is not simulated (rle_slice verification, section Known
  weaknesses).
* Power recovery after routing changes cells only in the 900 MHz base, and
  the ECO's repair does none.
* The abstract's footprint is given on the OVERLAP layer, which the kit's
  technology LEF leaves undefined: with that LEF the footprint is dropped
  with a warning, so the chip's technology LEF must define it. The layout
  tool's detailed placement takes the block as its whole outline and moves
  cells out of the keep-out, so the chip's cells there must be placed and
  fixed first; OpenROAD's leaves them in place. Routing in the keep-out was
  not tried (rle_slice integration notes, section Keep-out).
* Latency is 277 of 280 cycles at two lanes and 149 of 152 at four.
* The packer's ``lead[0]`` mutant survives at both lane counts, because it
  cannot be reached. At four lanes a patch-builder mutant that the released
  bench misses is caught only by the derivative's own bench, which the
  release bars do not count (rle_slice verification, section Coverage and
  mutants). The packer's 33-byte segment path is reached by no input at
  either lane count. The argument is reasoned from the RTL, and an
  assertion in the derivative's bench guards it (verification, section
  Segments of 33 bytes).
* The shift models' ``scan_en`` arcs rest on the layout's own timing, since
  sign-off holds ``scan_en`` constant in both modes.

Release 1.6
===========

This is release 1.6 of the block, tagged ``v1.6``:

* ``rle_slice-eco3`` stays the 800 MHz product, with the queue-not-empty
  interrupt made in metal only on the spare cells of ``rle_slice-eco2``
  (release 1.5). Its layout is unchanged: rebuilt from synthesis, its final
  DEF is byte for byte that of release 1.5, and so are those of
  ``rle_slice`` and ``rle_slice-eco1`` (run record The register-file derivative
  and release 1.6). Its bench now predicts ``irq`` for every IRQ_ENABLE and
  QUEUE_IRQ[0] value and runs with the level enabled (rle_slice
  verification, section Queue-not-empty interrupt). Run release-1.6-eco3:
  ``make signoff ECO=eco3 SIGNOFF_ARGS=--release``.
* ``rle_slice-rf`` carries the product's function, the RTL with eco1's and
  eco3's patches, in a new layout whose window store is eight
  ``fakeregfile_128x64`` files, so the slice holds one memory type, on a
  23,260.1 um2 outline, 761 um2 less than the product. It carries 71
  clusters of 19 spare cells from placement on, with their flops on the
  clock tree from its first run (rle_slice specification, section
  Register-file derivative (rle_slice-rf, release 1.6)). ``make MEMORY=rf``
  selects it. Run release-1.6-rf: ``make signoff MEMORY=rf
  SIGNOFF_ARGS=--release``.
* ``rle_slice-900-eco1`` and ``rle_slice-x4-eco1`` stay as in release 1.4
  (runs release-1.4-900 and release-1.4-x4 at 1861377).

The two were signed off side by side from one clean checkout of commit
af45bcf with an empty build folder and the sign-off command's release
bars. ``make`` builds eco3's starts as released, ``rle_slice``, then
``rle_slice-eco1``, then ``rle_slice-eco2``, each in its own folder. In the
release build the final DEFs of ``rle_slice``, ``rle_slice-eco1`` and
``rle_slice-eco3`` are byte for byte those of release 1.5 (SHA-256
e2d5ca44254009ef..., 4a6bf63a1ea68b42... and 77602b881746da97...), and
that of ``rle_slice-rf`` is that of its record build (bb0ceb680c25a205...).
Each run gave SIGNOFF PASS with nothing open (29 checks for eco3 with the
frozen check among them, 28 for the derivative, goals 12/12 and 7/7, the
record 20/20), and every own check passed, the spare reach and spare cost
of both among them. The lock check had no locked copy beside the release
clone and was not applicable there. Run from the working checkout, which
has one, it passed for both.

The RTL is frozen (see the specification, section RTL freeze), and the ECO
configurations and the derivative change it only by the patches in
``eco/`` and the files of ``variants/``, applied to a copy. The grades'
outline is 195.966 x 122.580 um, with the keep-out from (146.934, 81.540)
um to the northeast corner. The four-lane derivative's keep-out runs from
(153.738, 85.320) um, and ``rle_slice-rf``'s outline is 192.726 x 120.690
um with the keep-out from (144.504, 80.460) um.

In git, the tag ``v1.6`` is on commit 5efbcaf.

Targets and results of release 1.6
----------------------------------

The figures are from the record runs record-1.6-eco3 and record-1.6-rf at
d8917a6 (the sign-off reports and the project's own checks of those runs),
which equal those of the release runs release-1.6-eco3 and release-1.6-rf
at af45bcf. Figures marked as estimates rest on the memories'
typical-only timing views or on their assumed power.

.. list-table::
   :header-rows: 1
   :widths: 24 22 27 27

   * - Target
     - Limit
     - ``rle_slice-eco3``, the 800 MHz product
     - ``rle_slice-rf``, register-file derivative
   * - Setup slack at SS, 5% OCV, both modes
     - >= 0 ps
     - +64.9 ps (func), +6,577.8 ps (shift)
     - +51.7 ps (func), +6,593.5 ps (shift)
   * - Hold slack at SS and FF, both modes
     - >= 0 ps
     - +40.1 ps (SS), +11.2 ps (FF)
     - +39.4 ps (SS), +12.2 ps (FF)
   * - Port skew at SS, ``clk``
     - at most 62.5 ps
     - 61.6 ps
     - 10.2 ps
   * - Outline
     - eco3: 24,021 to 24,022 um2; rf: 23,260 to 23,261 um2 (goal)
     - 24,021.5 um2; outline, pins, pin order and ports unchanged (frozen
       check), abstract equal to the base's
     - 23,260.1 um2 (192.726 x 120.690 um)
   * - Macro area as placed
     - eco3: at least 3,357 um2; rf: at least 2,715 um2
     - 3,357.4 um2
     - 2,715.3 um2
   * - Utilization of the core, routed
     - 
     - 53.01% (8,937.0 um2 of standard cells, spares included)
     - 52.48% (9,052.8 um2, spares included)
   * - Unapproved instances, every netlist
     - 0
     - 0
     - 0 in the synthesized and final netlists
   * - SLVT share of instances
     - at most 35%
     - 0%
     - 0%
   * - Static IR drop, worst rail
     - at most 2%
     - 1.39% (estimate)
     - 1.30% (estimate)
   * - Power at TT, workload
     - 
     - 57.520 mW (estimate, 45.2 mW of it the memories')
     - 46.275 mW (estimate, 34.2 mW of it the files', 18.0 mW of that
       assumed by the limits)
   * - DRC and router violations
     - 0
     - 0 and 0
     - 0 and 0
   * - Placed standard cells
     - 
     - 56,771, of them 735 spares (32 in use)
     - 58,513, of them 1,349 spares
   * - Spare reach, largest distance from a site
     - eco3: at most 25 um; rf: at most 20 um
     - 22.41 um
     - 19.23 um
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.23% and 98.39%; 29 of 30 and 20 of 20
     - 99.23% and 98.38%; 29 of 30 and 20 of 20
   * - Cycles a full window, latency
     - 544; 280 cycles
     - 522; 277
     - 522; 277

Aims of release 1.6
-------------------

Hold at FF by class comes from the margin report, hold buffers from ``make
hold-buffers``, the spare cost from ``make spare-cost``, and the planned
figures of the derivative were committed before its first placement.

.. list-table::
   :header-rows: 1
   :widths: 30 25 22 23

   * - Aim
     - Bar
     - ``rle_slice-eco3``
     - ``rle_slice-rf``
   * - Setup at SS, worst path
     - at least +63.6 ps (release 1.3 less 10 ps)
     - +64.9 ps
     - **+51.7 ps, missed by 11.9 ps** (an ``s_axis`` input; worst
       register path +68.0 ps)
   * - Hold at FF, worst class of path
     - at least +10 ps in every class
     - +11.2 ps (clk to clk_lite)
     - +12.2 ps (``s_axis`` inputs); scan links +14.3 ps
   * - Hold buffers, final netlist
     - at most 1,617 (``rle_slice-eco3``)
     - 1,617
     - 1,536
   * - Power at TT, workload
     - at most 57.52 mW
     - 57.520 mW
     - 46.275 mW (estimate)
   * - Die area
     - below 24,021.5 um2
     - 24,021.5 um2
     - 23,260.1 um2
   * - Spare reach
     - at most 20 um (rf)
     - 22.41 um (25 um limit of release 1.5)
     - 19.23 um
   * - ``clk`` endpoints below a spare's cost at SS
     - under 3% (rf)
     - 660 of 10,595 (6.23%), below 123.2 ps
     - 302 of 10,651 (2.84%), below 101.5 ps
   * - Spare flops on the clock tree
     - sinks from the first tree, at least 8 on ``clk_lite``
     - hung on leaves after routing (release 1.5)
     - 63 on ``clk`` and 8 on ``clk_lite``, sinks from the first tree

Open items of release 1.6
-------------------------

Open items and limits:

* Release 1.6, ``rle_slice-rf``: setup at SS is +51.7 ps, 11.9 ps under
  the aim of +63.6 ps, at an ``s_axis`` input into the input stage; the
  worst register path has +68.0 ps. The flow's repair after routing took
  setup from +53.3 to +36.6 ps in its own timing while it fixed hold at
  FF. Every limit holds (run record The register-file derivative and release
  1.6).
* Release 1.6, ``rle_slice-rf``: 18.0 mW of its 46.275 mW is the power
  that the sign-off limits assume for the files beside their Liberty, and
  the files' timing views are typical only, so power, drop and the file
  paths are estimates, as in the product.
* Release 1.6, ``rle_slice-rf``: the lane order of the store was chosen at
  placement with the columns 6 um apart, before the column step moved the
  east column by 0.108 um, and was not placed again both ways.
* Release 1.6, ``rle_slice-rf``: the file model does not check the first
  edge of a run, and the write's priority in the wrapper's read enable is
  never exercised by the bench, so a mutant that drops it would survive
  (rle_slice verification, section Register-file derivative).
* Release 1.6, ``rle_slice-rf``: its bench check took 37 s in run
  rf-bench and up to 47 s in later runs with other work on the machine,
  against the 30 to 35 s of the product's, near the bench's 40 s
  (rle_slice verification, section Register-file derivative).
* Release 1.6, 800 MHz: in ``rle_slice-eco3`` a spare gate within 25 um
  costs up to 123.2 ps at SS, so 660 of the 10,595 ``clk`` endpoints
  (6.23%) cannot take one (run record-1.6-eco3, ``make spare-cost
  ECO=eco3``); the run splitter, run queue and fill analyzer hold most of
  them. In ``rle_slice-rf`` it is 302 of 10,651 (2.84%) at 101.5 ps. Both
  measurements rest on wires estimated from placement.
* Release 1.5, 800 MHz: hold at FF is +11.2 ps, down from +14.4 ps in
  release 1.4, and is the thinnest margin. The spare flops hang on ungated
  leaves, most of which drive clock gates, so they are clocked early: the
  clock skew of ``clk`` reads 117 ps against 77 ps before, with no limit
  failed, and 37 hold buffers serve their links. Eleven clusters have no
  ungated leaf within 12 um and take one up to 24.6 um away.
* Release 1.5, 800 MHz: eco2 rerouted 668 nets, about 100 more than those
  it connected, because the router tore up neighbouring start nets. Its
  plan set no target for it. The halved pitch around the register block
  added six clusters but left the largest distance there at 21.6 um.
* Release 1.5, 800 MHz: the metal-only ECO builds corrections over the old
  data nets of the changed registers, chosen by random simulation. Only the
  equivalence check of the sign-off proves them, which passed. Its 31
  gates took seven clusters, not the three of the plan, since a cluster
  holds two NAND2, two NOR2 and two INV gates.
* Release 1.5: the eco3 bench's check took 33.5 and 35.7 s alone on the
  machine at 961bdad (eco1's 34.8 s), within its 40 s, and several minutes
  in the release runs with three sign-off runs on the machine.
* Release 1.5: the ECO's abstract is compared with the base's with its pin
  records in name order, since the metal-only layout, read back from DEF,
  lists the supply pins first.
* Missed aims of release 1.4: setup at SS of release 1.3 less 10 ps in the
  derivative (+48.0 of +56.1 ps), as in section Release 1.4, which release
  1.5 leaves as it was. At 800 MHz the aim (+60.8 of +63.6 ps in 1.4) is
  met by
  ``rle_slice-eco2`` and ``rle_slice-eco3`` with 16 start cells sized in
  place. Every limit and requirement holds.
* The ECO adds 1,276 to 1,424 cells, more than the plan's first estimate of
  about 900. The 232 flops include 26 that keep the running length's upper
  increment, added so that no long carry follows the byte count, and the
  patch copies 860 to 921 logic cells, as the changed RTL's synthesis gives
  them (specification, section Stripe length queue (ECO configurations)).
* The netlist patch finds changed registers by random simulation with
  biased inputs and reuses base nets whose values match. It is exact only
  as the equivalence check of the sign-off confirms it, which passed in all
  three configurations.
* The thinnest margin is hold at FF: +14.4, +13.9 and +14.3 ps on scan
  links. The memories draw 45 to 48 mW of the power, an estimate on their
  models.
* The patched bench's check takes 30 to 35 s of its 40 s. A length's wrap
  at 2\ :sup:`32` is not simulated (rle_slice verification, section Known
  weaknesses).
* Power recovery after routing changes cells only in the 900 MHz base, and
  the ECO's repair does none.
* The abstract's footprint is given on the OVERLAP layer, which the kit's
  technology LEF leaves undefined: with that LEF the footprint is dropped
  with a warning, so the chip's technology LEF must define it. The layout
  tool's detailed placement takes the block as its whole outline and moves
  cells out of the keep-out, so the chip's cells there must be placed and
  fixed first; OpenROAD's leaves them in place. Routing in the keep-out was
  not tried (rle_slice integration notes, section Keep-out).
* Latency is 277 of 280 cycles at two lanes and 149 of 152 at four.
* The packer's ``lead[0]`` mutant survives at both lane counts, because it
  cannot be reached. At four lanes a patch-builder mutant that the released
  bench misses is caught only by the derivative's own bench, which the
  release bars do not count (rle_slice verification, section Coverage and
  mutants). The packer's 33-byte segment path is reached by no input at
  either lane count. The argument is reasoned from the RTL, and an
  assertion in the derivative's bench guards it (verification, section
  Segments of 33 bytes).
* The shift models' ``scan_en`` arcs rest on the layout's own timing, since
  sign-off holds ``scan_en`` constant in both modes.

Release 1.7
===========

This is release 1.7 of the block, tagged ``v1.7``:

* ``rle_slice-eco3`` stays the 800 MHz product, as in release 1.6. Rebuilt
  from synthesis after this release's changes, its final DEF is byte for
  byte that of release 1.5, and so are those of ``rle_slice`` and
  ``rle_slice-eco1`` (run record The register-file derivative at its setup
  aim, section Released layouts rebuilt).
* ``rle_slice-rf`` is laid out again from the same RTL, floorplan,
  placement and clock tree, and now meets the product's setup aim: every
  hold repair keeps its delay off the nets from the input ports to their
  input buffers, and every setup repair aims at +120 ps, over the cost of
  a spare gate (rle_slice specification, section Release 1.7: the
  derivative at its setup aim and its metal-only ECO). Run
  release-1.7-rf: ``make signoff MEMORY=rf SIGNOFF_ARGS=--release``.
* ``rle_slice-rf-eco4`` is the derivative's first metal-only change on its
  spare cells, the queue-full interrupt QUEUE_FULL_IRQ at 0x34 (rle_slice
  interface, section Queue-full interrupt): 29 spare gates and one spare
  flop rewired, 52 nets rerouted, no cell added, removed, moved or resized.
  ``make MEMORY=rf ECO=eco4`` selects it and builds ``rle_slice-rf``
  first. Run release-1.7-rf-eco4: ``make signoff MEMORY=rf ECO=eco4
  SIGNOFF_ARGS=--release``.
* ``rle_slice-900-eco1`` and ``rle_slice-x4-eco1`` stay as in release 1.4
  (runs release-1.4-900 and release-1.4-x4 at 1861377).

The two were signed off from one clean checkout of commit ee5683b, with an
empty build folder, the locked copy beside it and the sign-off command's
release bars. The derivative's run started first, and the ECO's once the
derivative's final database was built, since the ECO starts from it. The
final DEFs are those of the record builds (SHA-256 of ``rle_slice-rf``
37e7536625011d00..., of ``rle_slice-rf-eco4`` daa48504658556db...). Each
run gave SIGNOFF PASS with nothing open and the lock among its checks (29
checks for the derivative, 30 for the ECO with the frozen check, goals 7/7
and 12/12, the record 20/20), and every own check passed, the spare reach
and spare cost of both, and the ECO's abstract, splice and cell checks
among them. Rebuilt from synthesis at 68dae3b, the final DEFs of
``rle_slice``, ``rle_slice-eco1`` and ``rle_slice-eco3`` are byte for byte
those of release 1.5 (e2d5ca44254009ef..., 4a6bf63a1ea68b42... and
77602b881746da97...).

The RTL is frozen (see the specification, section RTL freeze), and the ECO
configurations and the derivative change it only by the patches in
``eco/`` and the files of ``variants/``, applied to a copy. The grades'
outline is 195.966 x 122.580 um, with the keep-out from (146.934, 81.540)
um to the northeast corner. The four-lane derivative's keep-out runs from
(153.738, 85.320) um, and ``rle_slice-rf``'s outline is 192.726 x 120.690
um with the keep-out from (144.504, 80.460) um.

In git, the tag ``v1.7`` is on commit d8803a4.

Targets and results of release 1.7
----------------------------------

The figures of ``rle_slice-rf`` and ``rle_slice-rf-eco4`` are from the
record runs record-1.7-rf and record-1.7-rf-eco4 at 384b5d9
(the sign-off reports and the project's own checks of those runs), which
equal those of the release runs. Those of ``rle_slice-eco3``, whose layout
is unchanged, are from run record-1.6-eco3 at d8917a6. Figures marked as
estimates rest on the memories' typical-only timing views or on their
assumed power.

.. list-table::
   :header-rows: 1
   :widths: 19 17 21 21 22

   * - Target
     - Limit
     - ``rle_slice-eco3``, the 800 MHz product
     - ``rle_slice-rf``, register-file derivative
     - ``rle_slice-rf-eco4``, its metal-only ECO
   * - Setup slack at SS, 5% OCV, both modes
     - >= 0 ps
     - +64.9 ps (func), +6,577.8 ps (shift)
     - +163.2 ps (func), +6,570.3 ps (shift)
     - +163.2 ps (func), +6,564.0 ps (shift)
   * - Hold slack at SS and FF, both modes
     - >= 0 ps
     - +40.1 ps (SS), +11.2 ps (FF)
     - +39.0 ps (SS), +12.7 ps (FF)
     - +37.8 ps (SS), +12.7 ps (FF)
   * - Port skew at SS, ``clk``
     - at most 62.5 ps
     - 61.6 ps
     - 10.4 ps
     - 10.4 ps
   * - Outline
     - eco3: 24,021 to 24,022 um2; rf and rf-eco4: 23,260 to 23,261 um2
     - 24,021.5 um2; outline, pins, pin order and ports unchanged (frozen
       check), abstract equal to the base's
     - 23,260.1 um2 (192.726 x 120.690 um)
     - 23,260.1 um2; base layers, outline, pins, pin order, ports,
       placement and clock tree unchanged (frozen check), abstract equal
       to the base's
   * - Macro area as placed
     - eco3: at least 3,357 um2; rf: at least 2,715 um2
     - 3,357.4 um2
     - 2,715.3 um2
     - 2,715.3 um2
   * - Utilization of the core, routed
     - 
     - 53.01% (8,937.0 um2 of standard cells, spares included)
     - 52.37% (9,028.9 um2, spares included)
     - 52.37% (9,028.9 um2)
   * - Unapproved instances, every netlist
     - 0
     - 0
     - 0 in the synthesized, repaired and final netlists
     - 0 in the synthesized and final netlists
   * - SLVT share of instances
     - at most 35%
     - 0%
     - 0%
     - 0%
   * - Static IR drop, worst rail
     - at most 2%
     - 1.39% (estimate)
     - 1.30% (estimate)
     - 1.30% (estimate)
   * - Power at TT, workload
     - 
     - 57.520 mW (estimate, 45.2 mW of it the memories')
     - 46.275 mW (estimate, 34.2 mW of it the files', 18.0 mW of that
       assumed by the limits)
     - 46.276 mW (estimate)
   * - DRC and router violations
     - 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Placed standard cells
     - 
     - 56,771, of them 735 spares (32 in use)
     - 58,506, of them 1,349 spares
     - 58,506, of them 1,349 spares (30 in use)
   * - ECO: cells added, removed, moved, resized; nets rerouted (own
       targets)
     - 0, 0, 0, 0; eco3 and rf-eco4 at most 120
     - 0, 0, 0, 0; 63
     - 
     - 0, 0, 0, 0; 52
   * - Spare reach, largest distance from a site
     - eco3: at most 25 um; rf: at most 20 um
     - 22.41 um
     - 19.23 um
     - 19.23 um
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.23% and 98.39%; 29 of 30 and 20 of 20
     - 99.23% and 98.38%; 29 of 30 and 20 of 20
     - 99.23% and 98.40%; 29 of 30 and 20 of 20
   * - Cycles a full window, latency
     - 544; 280 cycles
     - 522; 277
     - 522; 277
     - 522; 277

Aims of release 1.7
-------------------

Hold at FF by class comes from the margin report, hold buffers from ``make
hold-buffers``, the spare cost from ``make spare-cost``, and the planned
figures of the ECO were committed before its first run (rle_slice
specification, section Planned figures of rle_slice-rf-eco4).

.. list-table::
   :header-rows: 1
   :widths: 22 24 18 18 18

   * - Aim
     - Bar
     - ``rle_slice-eco3``
     - ``rle_slice-rf``
     - ``rle_slice-rf-eco4``
   * - Setup at SS, worst path
     - at least +63.6 ps (release 1.3 less 10 ps)
     - +64.9 ps
     - +163.2 ps (+51.7 ps in release 1.6)
     - +163.2 ps
   * - Hold at FF, worst class of path
     - at least +10 ps in every class
     - +11.2 ps (clk to clk_lite)
     - +12.7 ps (``s_axis`` inputs); scan links +14.6 ps
     - +12.7 ps (``s_axis`` inputs); scan links +14.5 ps
   * - Hold buffers, final netlist
     - at most 1,617 (``rle_slice-eco3``)
     - 1,617
     - 1,596
     - 1,596
   * - Power at TT, workload
     - at most 57.52 mW; the ECO within 0.1 mW of ``rle_slice-rf``
     - 57.520 mW
     - 46.275 mW (estimate)
     - 46.276 mW (estimate), 0.001 mW over ``rle_slice-rf``
   * - Spare reach
     - at most 20 um (rf)
     - 22.41 um (25 um limit of release 1.5)
     - 19.23 um
     - 19.23 um
   * - ``clk`` endpoints below a spare's cost at SS
     - under 3% (rf)
     - 660 of 10,595 (6.23%), below 123.2 ps
     - none of 10,651, below 104.1 ps
     - none of 10,651, below 104.9 ps (after the change)

Open items of release 1.7
-------------------------

Open items and limits:

* Release 1.7, ``rle_slice-rf``: four layout attempts were made against a
  plan of at most three. The first met the setup aim, the second the hold
  aim, and two more were made for the spare cost, which the second missed
  with 366 of 10,651 ``clk`` endpoints (3.44%) below 110.9 ps (run record
  The register-file derivative at its setup aim, section Setup attempts).
  The leaves of the input stage were not moved, since the aims were met
  without it.
* Release 1.7, ``rle_slice-rf``: its setup repairs aim at +120 ps, where
  the product's aim at +10 ps before routing and +57 ps after it. The
  product's settings are unchanged, so that its layout rebuilds byte for
  byte, and its spare cost stays at 6.23% of ``clk`` endpoints. The
  thinnest margin of the derivative is hold at FF, +12.7 ps at the
  ``s_axis`` inputs.
* Release 1.7, ``rle_slice-rf-eco4``: the plan named clusters 11, 03, 04,
  19 and 10 for the change, and it used 03, 06, 10 and 19: the assignment
  gives each gate the nearest free spare of its type to the pins that it
  joins, which put six gates in cluster 06 and none in cluster 11. Gates (29 of at most 40), flops (1)
  and rerouted nets (52 of at most 120) are within the plan (rle_slice
  specification, section Planned figures of rle_slice-rf-eco4).
* Release 1.7, ``rle_slice-rf-eco4``: the bench places both resets together
  with the full level enabled nowhere, and its random register accesses
  touch QUEUE_FULL_IRQ only in a 40-step phase of the ``lengths`` run with
  one seed (rle_slice verification, section Queue-full interrupt
  (rle_slice-rf-eco4)).
* Release 1.7, ``rle_slice-rf``: the wrapper's assertion that no write and
  read are asked together is armed whenever ``rst_n`` is high, also before
  the first reset, so the wrapper's own bench turns it off until its reset.
  The file model still does not check the first edge of a run.
* Release 1.7: the bench's 40 s is the runs' simulation time together,
  8.8 s for ``rle_slice-rf`` and 7.2 s for ``rle_slice-rf-eco4`` in the
  record runs, with other work on the machine. The sign-off check's own
  time, 30 to 49 s in earlier runs, is mostly the bench's build, which is
  not held against the 40 s, and no run was shortened (rle_slice
  verification, section Known weaknesses).
* Release 1.6, ``rle_slice-rf``: 18.0 mW of its 46.275 mW is the power
  that the sign-off limits assume for the files beside their Liberty, and
  the files' timing views are typical only, so power, drop and the file
  paths are estimates, as in the product. The same holds in
  ``rle_slice-rf-eco4``.
* Release 1.6, 800 MHz: in ``rle_slice-eco3`` a spare gate within 25 um
  costs up to 123.2 ps at SS, so 660 of the 10,595 ``clk`` endpoints
  (6.23%) cannot take one (run record-1.6-eco3, ``make spare-cost
  ECO=eco3``); the run splitter, run queue and fill analyzer hold most of
  them. In ``rle_slice-rf`` it was 302 of 10,651 (2.84%) at 101.5 ps in release 1.6, and none in release 1.7. Both
  measurements rest on wires estimated from placement.
* Release 1.5, 800 MHz: hold at FF is +11.2 ps, down from +14.4 ps in
  release 1.4, and is the thinnest margin. The spare flops hang on ungated
  leaves, most of which drive clock gates, so they are clocked early: the
  clock skew of ``clk`` reads 117 ps against 77 ps before, with no limit
  failed, and 37 hold buffers serve their links. Eleven clusters have no
  ungated leaf within 12 um and take one up to 24.6 um away.
* Release 1.5, 800 MHz: eco2 rerouted 668 nets, about 100 more than those
  it connected, because the router tore up neighbouring start nets. Its
  plan set no target for it. The halved pitch around the register block
  added six clusters but left the largest distance there at 21.6 um.
* Release 1.5, 800 MHz: the metal-only ECO builds corrections over the old
  data nets of the changed registers, chosen by random simulation. Only the
  equivalence check of the sign-off proves them, which passed. Its 31
  gates took seven clusters, not the three of the plan, since a cluster
  holds two NAND2, two NOR2 and two INV gates.
* Release 1.5: the eco3 bench's check took 33.5 and 35.7 s alone on the
  machine at 961bdad (eco1's 34.8 s), within its 40 s, and several minutes
  in the release runs with three sign-off runs on the machine.
* Release 1.5: the ECO's abstract is compared with the base's with its pin
  records in name order, since the metal-only layout, read back from DEF,
  lists the supply pins first.
* Missed aims of release 1.4: setup at SS of release 1.3 less 10 ps in the
  derivative (+48.0 of +56.1 ps), as in section Release 1.4, which release
  1.5 leaves as it was. At 800 MHz the aim (+60.8 of +63.6 ps in 1.4) is
  met by
  ``rle_slice-eco2`` and ``rle_slice-eco3`` with 16 start cells sized in
  place. Every limit and requirement holds.
* The ECO adds 1,276 to 1,424 cells, more than the plan's first estimate of
  about 900. The 232 flops include 26 that keep the running length's upper
  increment, added so that no long carry follows the byte count, and the
  patch copies 860 to 921 logic cells, as the changed RTL's synthesis gives
  them (specification, section Stripe length queue (ECO configurations)).
* The netlist patch finds changed registers by random simulation with
  biased inputs and reuses base nets whose values match. It is exact only
  as the equivalence check of the sign-off confirms it, which passed in all
  three configurations.
* The thinnest margin is hold at FF: +14.4, +13.9 and +14.3 ps on scan
  links. The memories draw 45 to 48 mW of the power, an estimate on their
  models.
* The patched bench's check takes 30 to 35 s of its 40 s. A length's wrap
  at 2\ :sup:`32` is not simulated (rle_slice verification, section Known
  weaknesses).
* Power recovery after routing changes cells only in the 900 MHz base, and
  the ECO's repair does none.
* The abstract's footprint is given on the OVERLAP layer, which the kit's
  technology LEF leaves undefined: with that LEF the footprint is dropped
  with a warning, so the chip's technology LEF must define it. The layout
  tool's detailed placement takes the block as its whole outline and moves
  cells out of the keep-out, so the chip's cells there must be placed and
  fixed first; OpenROAD's leaves them in place. Routing in the keep-out was
  not tried (rle_slice integration notes, section Keep-out).
* Latency is 277 of 280 cycles at two lanes and 149 of 152 at four.
* The packer's ``lead[0]`` mutant survives at both lane counts, because it
  cannot be reached. At four lanes a patch-builder mutant that the released
  bench misses is caught only by the derivative's own bench, which the
  release bars do not count (rle_slice verification, section Coverage and
  mutants). The packer's 33-byte segment path is reached by no input at
  either lane count. The argument is reasoned from the RTL, and an
  assertion in the derivative's bench guards it (verification, section
  Segments of 33 bytes).
* The shift models' ``scan_en`` arcs rest on the layout's own timing, since
  sign-off holds ``scan_en`` constant in both modes.

Release 1.8
===========

This is release 1.8 of the block, tagged ``v1.8``. It changes no RTL,
constraint, flow script or layout. ``rle_slice-rf-eco4``'s bench gains two
cases, and the README is cut down to the configurations, the targets
against the results and the open items of the present release, with the
earlier releases moved to these notes:

* Both resets asserted together, each at the specification's minimum
  length, in the ``resets`` runs and the ``lengths`` run, from a random
  start state with four lengths held and QUEUE_FULL_IRQ[0] set, then the
  level, ``irq`` and the registers read back after the resets end.
* QUEUE_FULL_IRQ among the random register accesses of the five traffic
  runs, with seeds 1, 2, 3 and 7, every read predicted exactly.
* ``make eco4-bench-test MEMORY=rf ECO=eco4`` sees each new check fail on a
  faulty copy of the register block patch and pass the released one. It
  runs in CI (rle_slice verification, section Queue-full interrupt
  (rle_slice-rf-eco4)).

Run release-1.8-rf-eco4 was made from one clean checkout of commit 7764c8a,
with an empty build folder, the locked copy beside it and the sign-off
command's release bars: ``make signoff MEMORY=rf ECO=eco4
SIGNOFF_ARGS=--release``. It built ``rle_slice-rf`` as its start. It gave
SIGNOFF PASS with nothing open, 30 checks with the lock and the frozen
check among them, goals 12/12 and the record 20/20, and every own check
passed. The final DEFs are byte for byte those of release 1.7, and every
figure equals that release's. The bench's cycle figures did not change, so
the sign-off record of ``rle_slice-rf-eco4`` from run record-1.7-rf-eco4
stands. ``rle_slice-eco3``, ``rle_slice-900-eco1`` and
``rle_slice-x4-eco1`` stay as their last releases built them. CI ran the
test command on a clean checkout of 7764c8a and passed in 21 min 30 s (run
record *Release 1.8*).

Release 1.7 gave the branch coverage of ``rle_slice-rf-eco4``, 613 of
623, as 98.40%. It is 98.39%, as given here.

Configurations of release 1.8
-----------------------------

The RTL is frozen (rle_slice specification, section RTL freeze). Every
other configuration changes it only by the patches in ``eco/`` and the
files of ``variants/``, applied to a copy in its build folder. An ECO
configuration builds its start first, as released, and changes that
database. The four configurations in bold are the ones a chip takes.

.. csv-table::
   :header: Configuration, What it is, make selector, Last built, Start, Figures from
   :widths: 17, 29, 16, 8, 12, 18

   ``rle_slice``, "800 MHz, two lanes, window memories in ``fakeram7_128x64``", (default), 1.6, , release-1.3 at 05a8e7b
   ``rle_slice-900``, "the same RTL, outline and pins at 900 MHz", ``GRADE=900``, 1.4, , release-1.3-900 at 05a8e7b
   ``rle_slice-x4``, "four analyzer and packer lanes at 800 MHz, own outline", ``LANES=4``, 1.4, , release-1.3-x4 at 05a8e7b
   ``rle_slice-eco1``, "stripe length queue at 0x2C, functional ECO", ``ECO=eco1``, 1.6, ``rle_slice``, release-1.5-eco1 at 961bdad
   **rle_slice-900-eco1**, "stripe length queue at 900 MHz", ``GRADE=900 ECO=eco1``, 1.4, ``rle_slice-900``, release-1.4-900 at 1861377
   **rle_slice-x4-eco1**, "stripe length queue at four lanes", ``LANES=4 ECO=eco1``, 1.4, ``rle_slice-x4``, release-1.4-x4 at 1861377
   ``rle_slice-eco2``, "spare cells added to eco1, base-layer revision", ``ECO=eco2``, 1.6, ``rle_slice-eco1``, release-1.5-eco2 at 961bdad
   **rle_slice-eco3**, "the 800 MHz product, queue-not-empty interrupt at 0x30, metal-only", ``ECO=eco3``, 1.6, ``rle_slice-eco2``, release-1.6-eco3 at af45bcf
   ``rle_slice-rf``, "the product's function with the window store in ``fakeregfile_128x64`` two-port files and spare cells from placement, own outline", ``MEMORY=rf``, 1.8, , release-1.7-rf at ee5683b
   **rle_slice-rf-eco4**, "queue-full interrupt at 0x34 on ``rle_slice-rf``, metal-only", ``MEMORY=rf ECO=eco4``, 1.8, ``rle_slice-rf``, release-1.8-rf-eco4 at 7764c8a

"Last built" is the last release whose release run built the
configuration, as the run's own configuration or as a start. The final
DEFs of ``rle_slice``, ``rle_slice-eco1`` and ``rle_slice-eco3``, rebuilt
from synthesis at 68dae3b, are byte for byte those of release 1.5. Each
run named above gave SIGNOFF PASS under the release bars, which hold its
figures to the sign-off record, and every own check passed. The register
maps, resets and interrupts of each configuration are in the rle_slice
interface, and their outlines, pins and hand-off views in the rle_slice
integration notes.

Targets and results of release 1.8
----------------------------------

Each column's figures are from the run in its heading, from its sign-off
report and the project's own checks. Figures marked as estimates rest on
the memories' typical-only timing views or on the memory power that the
limits assume.

.. csv-table::
   :header: Target, Limit, "``rle_slice-eco3``, release-1.6-eco3", "``rle_slice-900-eco1``, release-1.4-900", "``rle_slice-x4-eco1``, release-1.4-x4", "``rle_slice-rf-eco4``, release-1.8-rf-eco4"
   :widths: 20, 16, 16, 16, 16, 16

   "Clock ``clk``, ``clk_lite``", , "1.25, 2.5 ns", "1.111, 2.222 ns", "1.25, 2.5 ns", "1.25, 2.5 ns"
   "Setup slack at SS, 5% OCV, ``func`` and ``shift``", >= 0 ps, "+64.9, +6,577.8 ps", "+28.0, +6,556.6 ps", "+48.0, +6,587.0 ps", "+163.2, +6,564.0 ps"
   "Hold slack at SS and FF, both modes", >= 0 ps, "+40.1, +11.2 ps", "+41.3, +13.9 ps", "+40.8, +14.3 ps", "+37.8, +12.7 ps"
   "Uncertainty, setup and hold", "40 ps core, 80 ps control; 8 ps", as limited, as limited, as limited, as limited
   "Port budgets: ``s_axis``, ``m_axis``, AXI4-Lite; scan", "450, 600, 1,100 ps; 3.0 ns", met, met, met, met
   "Die area, fixed at 50% starting utilization", "24,021 to 24,022 um2; x4: 26,289 to 26,290; rf: 23,260 to 23,261", "24,021.5 um2", "24,021.5 um2", "26,289.2 um2", "23,260.1 um2"
   "Utilization of the core, routed", , 53.01%, 52.40%, 52.35%, 52.37%
   "Macro area as placed", "at least 3,357 um2; rf: 2,715 um2", "3,357.4 um2", "3,357.4 um2", "3,357.4 um2", "2,715.3 um2"
   "Placed standard cells", "about 50,000 (plan)", "56,771", "56,233", "63,406", "58,506"
   "Unapproved instances, every netlist", 0, 0, 0, 0, 0
   "SLVT share of instances", at most 35%, 0%, 1.36%, 0%, 0%
   "Static IR drop, worst rail", at most 2%, 1.39% (estimate), 1.43% (estimate), 1.55% (estimate), 1.30% (estimate)
   "DRC and router violations", 0, 0 and 0, 0 and 0, 0 and 0, 0 and 0
   "Lanes", 2 to 4, 2, 2, 4, 2
   "Cycles a full window", "1,024/lanes + 32: 544; x4: 288", 522, 522, 266, 522
   "Latency without contention", "512/lanes + 24: 280; x4: 152 cycles", 277, 277, 149, 277
   "ECO: cells added, removed, moved, resized; nets rerouted", "at most 0, 0, 0, 0; 120 (eco3, rf-eco4), and 1,500, 141 (x4: 171), 0 (eco1)", "0, 0, 0, 0; 63", "1,276, 141, 0, not kept; 2,115", "1,424, 171, 0, not kept; 2,295", "0, 0, 0, 0; 52"
   "Spare reach", "eco3: 25 um; rf-eco4: 20 um", 22.41 um, no spares, no spares, 19.23 um
   "Coverage of lines and branches; mutants", "90%; 26 of 30 and 14 of 20", "99.23%, 98.39%; 29 and 20", "99.2%, 98.4%; 29 and 20", "99.4%, 99.0%; 29 and 20", "99.23%, 98.39%; 29 and 20"

Power at TT on the workload is 57.520, 62.2, 59.6 and 46.276 mW, in the
columns' order (estimates, most of it the memories'). The release bars
hold every sign-off limit, the locked goals (lanes, window cycles,
latency, macro area, die area) and the ECOs' own targets, and every one
passed in each run.

Open items of release 1.8
-------------------------

None of these fails a limit. Each is listed with its figure, its cause and
the record that holds it.

* **Setup aim of the four-lane ECO missed.** ``rle_slice-x4-eco1`` has
  +48.0 ps against the aim of +56.1 ps (release 1.3 less 10 ps), after the
  tries of the run record *Stripe length queue ECO for release 1.4*. The
  limit is an ``s_axis`` input into ``u_in_stage`` behind hold buffers,
  start cells that the ECO may not move or size.
* **Thinnest margins.** Hold at FF is +11.2 ps in ``rle_slice-eco3``
  (``clk`` to ``clk_lite``), +12.7 ps in ``rle_slice-rf-eco4`` (``s_axis``
  inputs), +13.9 and +14.3 ps on scan links in the 900 MHz and four-lane
  ECOs. Setup at 900 MHz is +28.0 ps. The port skew of ``clk`` in
  ``rle_slice-eco3`` is 61.6 ps against 62.5 ps, since its spare flops hang
  on ungated leaves and are clocked early (run record *Spare cells and the
  metal-only ECO for release 1.5*).
* **The product's spare cost.** In ``rle_slice-eco3`` a spare gate within
  25 um costs up to 123.2 ps at SS, so 660 of the 10,595 ``clk`` endpoints
  (6.23%) cannot take one (run record-1.6-eco3, ``make spare-cost
  ECO=eco3``). The product keeps its repair margins so that its layout
  rebuilds byte for byte. ``rle_slice-rf-eco4`` has no such endpoint.
* **Estimates.** Power, IR drop and the memory paths rest on the memories'
  typical-only timing views and on the power that the limits assume beside
  their Liberty (18.0 mW of ``rle_slice-rf-eco4``'s figure). The 900 MHz
  drop with the memory power scaled by the clock is given by ``make
  ir-estimate GRADE=900`` (rle_slice integration notes).
* **Open bench cases of the queue-full interrupt.** Every random read of
  QUEUE_FULL_IRQ in the traffic runs finds the level at 0, since the drain
  empties the queue soon after each push. Resets that overlap only in part,
  a reset inside the random phase of the ``lengths`` run and an access at
  the first edge of both resets are not placed. No check reads 0x74, 0xB4
  or 0xF4, so a decode of 0x34 that ignored address bits 7 and 6 would
  pass. Each new check is held to one fault by ``make eco4-bench-test``
  (rle_slice verification, section Queue-full interrupt (rle_slice-rf-eco4)).
* **Assertions before the first reset.** In a four-state simulation the
  register block's assertion that the count snapshot is at most 4 fails
  while the snapshot is still unknown before the first reset, so both
  ``resets`` runs of ``rle_slice-rf-eco4`` exit with status 1 in the
  simulator although they end with ``BENCH PASS``. The sign-off's bench
  simulates two states and does not see it. The file wrapper's assertion
  in ``rle_slice-rf`` is armed whenever ``rst_n`` is high, also before the
  first reset, and the file model does not check the first edge of a run.
* **Other bench cases.** The wrap of a stripe length at 2\ :sup:`32` is not
  simulated, and the interrupt model's rule for an event during ``rst_n``
  is taken from the design (rle_slice verification, section Known
  weaknesses).
* **Packer cases that no input reaches.** The packer's ``lead[0]`` mutant
  survives at both lane counts, and its 33-byte segment path is reached by
  no input. The argument is reasoned from the RTL, and an assertion in the
  four-lane bench guards it (rle_slice verification, section Segments of 33
  bytes). At four lanes a patch-builder mutant is caught only by the
  derivative's own bench, which the release bars do not count.
* **Keep-out.** The abstract gives the footprint on the OVERLAP layer,
  which the kit's technology LEF leaves undefined, so the chip's technology
  LEF must define it. One layout tool moves the chip's cells out of the
  keep-out in detailed placement unless they are fixed first. Routing in
  the keep-out was not tried (rle_slice integration notes, section
  Keep-out).
* **Shift models.** The ``scan_en`` arcs of the shift timing models rest on
  the layout's own timing, since sign-off holds ``scan_en`` constant in
  both modes.

Release 1.9
===========

This is release 1.9 of the block, tagged ``v1.9``. It changes no logic,
constraint, flow script or layout:

* The queue-full register block's check that the count snapshot is at
  most 4 and the register-file wrapper's check that the file is never
  asked for a read and a write in one cycle are armed by the first edge
  that samples their reset low, so a four-state simulation that starts
  with the resets released no longer trips them (rle_slice
  specification, section RTL freeze). The synthesized netlists and final
  DEFs of ``rle_slice-rf`` and ``rle_slice-rf-eco4`` keep their hashes.
* The four-state check gains a power-up run, which starts with both
  resets released and every register unknown and fails on any assertion.
  ``make signoff`` runs it on every final netlist, and CI on the RTL of
  each configuration that a chip takes. ``make xcheck-powerup-test`` sees
  it fail on the register block of release 1.8, and ``make
  rf-priority-test`` sees the wrapper's bench, with the assertion on from
  time 0, fail on the wrapper of release 1.8 (rle_slice verification,
  section Four-state check from power-up).
* ``rle_slice-rf-eco4``'s bench gains a phase with the queue held full,
  the address aliases, resets that overlap in part, resets in the random
  phase and an access at the first edge of both resets, each seen to fail
  on a faulty register block by ``make eco4-bench-test`` (rle_slice
  verification, section Queue-full interrupt (rle_slice-rf-eco4)).
* The test command runs as five chains in two lanes side by side and
  prints the time of every step.

Runs release-1.9-rf-eco4, release-1.9-eco3, release-1.9-900-eco1 and
release-1.9-x4-eco1 were made from one clean checkout of commit cd74507,
with an empty build folder, the locked copy beside it and the sign-off
command's release bars (``make signoff SIGNOFF_ARGS=--release`` with each
selector), each building its starts from synthesis. Each gave SIGNOFF PASS
with nothing open, 30 checks with the lock and the frozen check among
them, and every own check passed, the four-state check of the final
netlist with its power-up run included. The sign-off of release-1.9-eco3
was run a second time on the same build, after the first lost a process to
the machine's memory limit with three sign-off runs side by side. Every
final DEF on record was rebuilt byte for byte, and every figure equals the
configuration's last release but the mutants of ``rle_slice-x4-eco1``, 28
of 30 where release 1.4 listed 29. CI ran the test command on a clean
checkout of cd74507 in two lanes and passed in 10 min 34 s, and the time
of each step, against a run of release 1.7's steps, is in the run record
*Release 1.9*.

Configurations of release 1.9
-----------------------------

The RTL is frozen (rle_slice specification, section RTL freeze). Every
other configuration changes it only by the patches in ``eco/`` and the
files of ``variants/``, applied to a copy in its build folder. An ECO
configuration builds its start first, as released, and changes that
database. The four configurations in bold are the ones a chip takes.

.. csv-table::
   :header: Configuration, What it is, make selector, Last built, Start, Figures from
   :widths: 17, 29, 16, 8, 12, 18

   ``rle_slice``, "800 MHz, two lanes, window memories in ``fakeram7_128x64``", (default), 1.9, , release-1.3 at 05a8e7b
   ``rle_slice-900``, "the same RTL, outline and pins at 900 MHz", ``GRADE=900``, 1.9, , release-1.3-900 at 05a8e7b
   ``rle_slice-x4``, "four analyzer and packer lanes at 800 MHz, own outline", ``LANES=4``, 1.9, , release-1.3-x4 at 05a8e7b
   ``rle_slice-eco1``, "stripe length queue at 0x2C, functional ECO", ``ECO=eco1``, 1.9, ``rle_slice``, release-1.5-eco1 at 961bdad
   **rle_slice-900-eco1**, "stripe length queue at 900 MHz", ``GRADE=900 ECO=eco1``, 1.9, ``rle_slice-900``, release-1.9-900-eco1 at cd74507
   **rle_slice-x4-eco1**, "stripe length queue at four lanes", ``LANES=4 ECO=eco1``, 1.9, ``rle_slice-x4``, release-1.9-x4-eco1 at cd74507
   ``rle_slice-eco2``, "spare cells added to eco1, base-layer revision", ``ECO=eco2``, 1.9, ``rle_slice-eco1``, release-1.5-eco2 at 961bdad
   **rle_slice-eco3**, "the 800 MHz product, queue-not-empty interrupt at 0x30, metal-only", ``ECO=eco3``, 1.9, ``rle_slice-eco2``, release-1.9-eco3 at cd74507
   ``rle_slice-rf``, "the product's function with the window store in ``fakeregfile_128x64`` two-port files and spare cells from placement, own outline", ``MEMORY=rf``, 1.9, , release-1.7-rf at ee5683b
   **rle_slice-rf-eco4**, "queue-full interrupt at 0x34 on ``rle_slice-rf``, metal-only", ``MEMORY=rf ECO=eco4``, 1.9, ``rle_slice-rf``, release-1.9-rf-eco4 at cd74507

"Last built" is the last release whose release run built the
configuration, as its own configuration or as a start. Release 1.9 rebuilt
every final DEF byte for byte where a hash is on record (all but
``-900-eco1`` and ``-x4-eco1``, first recorded now), and its four runs
repeat the last release's figures but for the mutants of
``rle_slice-x4-eco1`` (below). Each run named above gave SIGNOFF PASS
under the release bars, which hold its figures to the sign-off record, and
every own check passed. The rle_slice interface gives each configuration's
registers, resets and interrupts, and the integration notes its outline,
pins and hand-off views.

Targets and results of release 1.9
----------------------------------

Each column's figures are from the sign-off report and own checks of the
run in its heading. Estimates rest on the memories' typical-only timing
views or on the memory power that the limits assume.

.. csv-table::
   :header: Target, Limit, "``rle_slice-eco3``, release-1.9-eco3", "``rle_slice-900-eco1``, release-1.9-900-eco1", "``rle_slice-x4-eco1``, release-1.9-x4-eco1", "``rle_slice-rf-eco4``, release-1.9-rf-eco4"
   :widths: 20, 16, 16, 16, 16, 16

   "Clock ``clk``, ``clk_lite``", , "1.25, 2.5 ns", "1.111, 2.222 ns", "1.25, 2.5 ns", "1.25, 2.5 ns"
   "Setup slack at SS, 5% OCV, ``func`` and ``shift``", >= 0 ps, "+64.9, +6,577.8 ps", "+28.0, +6,556.6 ps", "+48.0, +6,587.0 ps", "+163.2, +6,564.0 ps"
   "Hold slack at SS and FF, both modes", >= 0 ps, "+40.1, +11.2 ps", "+41.3, +13.9 ps", "+40.8, +14.3 ps", "+37.8, +12.7 ps"
   "Uncertainty, setup and hold", "40 ps core, 80 ps control; 8 ps", as limited, as limited, as limited, as limited
   "Port budgets: ``s_axis``, ``m_axis``, AXI4-Lite; scan", "450, 600, 1,100 ps; 3.0 ns", met, met, met, met
   "Die area, fixed at 50% starting utilization", "24,021 to 24,022 um2; x4: 26,289 to 26,290; rf: 23,260 to 23,261", "24,021.5 um2", "24,021.5 um2", "26,289.2 um2", "23,260.1 um2"
   "Utilization of the core, routed", , 53.01%, 52.40%, 52.35%, 52.37%
   "Macro area as placed", "at least 3,357 um2; rf: 2,715 um2", "3,357.4 um2", "3,357.4 um2", "3,357.4 um2", "2,715.3 um2"
   "Placed standard cells", "about 50,000 (plan)", "56,771", "56,233", "63,406", "58,506"
   "Unapproved instances, every netlist", 0, 0, 0, 0, 0
   "SLVT share of instances", at most 35%, 0%, 1.36%, 0%, 0%
   "Static IR drop, worst rail", at most 2%, 1.39% (estimate), 1.43% (estimate), 1.55% (estimate), 1.30% (estimate)
   "DRC and router violations", 0, 0 and 0, 0 and 0, 0 and 0, 0 and 0
   "Lanes", 2 to 4, 2, 2, 4, 2
   "Cycles a full window", "1,024/lanes + 32: 544; x4: 288", 522, 522, 266, 522
   "Latency without contention", "512/lanes + 24: 280; x4: 152 cycles", 277, 277, 149, 277
   "ECO: cells added, removed, moved, resized; nets rerouted", "at most 0, 0, 0, 0; 120 (eco3, rf-eco4), and 1,500, 141 (x4: 171), 0 (eco1)", "0, 0, 0, 0; 63", "1,276, 141, 0, not kept; 2,115", "1,424, 171, 0, not kept; 2,295", "0, 0, 0, 0; 52"
   "Spare reach", "eco3: 25 um; rf-eco4: 20 um", 22.41 um, no spares, no spares, 19.23 um
   "Coverage of lines and branches; mutants", "90%; 26 of 30 and 14 of 20", "99.23%, 98.39%; 29 and 20", "99.2%, 98.4%; 29 and 20", "99.4%, 99.0%; 28 and 20", "99.24%, 98.08%; 29 and 20"
   "No control output unknown after reset, and no assertion from power-up (own check), final netlist", pass, pass, pass, pass, pass

Power at TT on the workload is 57.520, 62.2, 59.6 and 46.276 mW, in the
columns' order (estimates, most of it the memories'). The release bars
hold every sign-off limit, the locked goals and the ECOs' own targets,
and every one passed in each run.

Open items of release 1.9
-------------------------

None of these fails a limit. Each is listed with its figure, its cause and
the record that holds it.

* **Setup aim of the four-lane ECO missed.** ``rle_slice-x4-eco1`` has
  +48.0 ps against the aim of +56.1 ps (release 1.3 less 10 ps), after the
  tries of the run record *Stripe length queue ECO for release 1.4*. The
  limit is an ``s_axis`` input into ``u_in_stage`` behind hold buffers,
  start cells that the ECO may not move or size.
* **Thinnest margins.** Hold at FF is +11.2 ps in ``rle_slice-eco3``
  (``clk`` to ``clk_lite``), +12.7 ps in ``rle_slice-rf-eco4`` (``s_axis``
  inputs), +13.9 and +14.3 ps on scan links in the 900 MHz and four-lane
  ECOs. Setup at 900 MHz is +28.0 ps. The port skew of ``clk`` in
  ``rle_slice-eco3`` is 61.6 ps against 62.5 ps, since its spare flops hang
  on ungated leaves and are clocked early (run record *Spare cells and the
  metal-only ECO for release 1.5*).
* **The product's spare cost.** In ``rle_slice-eco3`` a spare gate within
  25 um costs up to 123.2 ps at SS, so 660 of the 10,595 ``clk`` endpoints
  (6.23%) cannot take one (run record-1.6-eco3, ``make spare-cost
  ECO=eco3``). The product keeps its repair margins so that its layout
  rebuilds byte for byte. ``rle_slice-rf-eco4`` has no such endpoint.
* **Estimates.** Power, IR drop and the memory paths rest on the memories'
  typical-only timing views and on the power that the limits assume beside
  their Liberty (18.0 mW of ``rle_slice-rf-eco4``'s figure). The 900 MHz
  drop with the memory power scaled by the clock is given by ``make
  ir-estimate GRADE=900`` (rle_slice integration notes).
* **Open bench cases of the queue-full interrupt.** The random reads of
  QUEUE_FULL_IRQ during traffic still see the level only at 0, and the
  phase with the queue held full has empty stripes only. The aliases are
  accessed in one run, without those with only bit 6 or only bit 7 set
  for the other registers. Each partial overlap of the resets is placed at
  one alignment, the resets in the random phase are fixed by one seed, and
  three new checks have no fault of their own (rle_slice verification,
  section Queue-full interrupt (rle_slice-rf-eco4)).
* **Power-up.** The power-up run places one reset, both together. From
  random two-state values with the resets released, the frozen patch
  builder's gap-list assertion fires before the first reset. The two-state
  bench never reaches the armed checks before their reset, so
  ``rle_slice-rf-eco4`` has 613 of 625 branches (rle_slice verification,
  section Four-state check from power-up).
* **Other bench cases.** The wrap of a stripe length at 2\ :sup:`32` is not
  simulated, the interrupt model's rule for an event during ``rst_n`` is
  taken from the design, and the file model does not check the first edge
  of a run (rle_slice verification, section Known weaknesses).
* **Packer cases that no input reaches.** The packer's ``lead[0]`` mutant
  survives at both lane counts, and its 33-byte segment path is reached by
  no input. The argument is reasoned from the RTL, and an assertion in the
  four-lane bench guards it (rle_slice verification, section Segments of 33
  bytes). At four lanes a patch-builder mutant is caught only by the
  derivative's own bench, and release-1.9-x4-eco1 drew it (28 of 30).
* **Keep-out.** The abstract gives the footprint on the OVERLAP layer,
  which the kit's technology LEF leaves undefined, so the chip's technology
  LEF must define it. One layout tool moves the chip's cells out of the
  keep-out in detailed placement unless they are fixed first. Routing in
  the keep-out was not tried (rle_slice integration notes, section
  Keep-out).
* **Shift models.** The ``scan_en`` arcs of the shift timing models rest on
  the layout's own timing, since sign-off holds ``scan_en`` constant in
  both modes.

Release 1.10
============

This is release 1.10 of the block, tagged ``v1.10``. It changes the
register block of the four configurations that a chip takes, their
layouts and the test command:

* Each interrupt event's hold keeps its second cycle when ``rst_n`` falls,
  so an event between ``clk_lite`` edges just before the reset sets its
  IRQ_STATUS bit as the interface states (rle_slice specification, section
  RTL freeze). ``eco/event_hold_rtl.patch`` is applied last in
  ``rle_slice-eco3`` and ``rle_slice-rf-eco4``, whose metal-only changes
  now also carry it, and in ``rle_slice-900-eco1`` and
  ``rle_slice-x4-eco1``, whose functional ECOs were made again on their
  released starts. No start changes, and the six other configurations keep
  the released register block and its fault.
* The benches of the four configurations place each event between and on
  ``clk_lite`` edges with ``rst_n`` first sampled low zero to three edges
  later, and ``make event-hold-test`` sees the test fail on the released
  register block. The exact interrupt model of ``rle_slice-eco3`` and
  ``rle_slice-rf-eco4`` follows the interface's rule (rle_slice
  verification, section Interrupt events near rst_n).
* The ECO netlist patch matches a register whose inferred flop type
  changed by its name, and the functional ECO cuts its new clock leaves by
  place and hangs each beside the nearest start leaf at 900 MHz and four
  lanes (rle_slice specification, sections ECO flow and Event hold in the
  ECOs (release 1.10)).
* CI runs mutants and coverage on the four configurations that a chip
  takes, in nine chains and three lanes.
* The interface and the integration notes state the register port's
  handshake edges, the counter clear's edges, the counting edges, the
  snapshots' reload after ``s_axil_aresetn``, STATUS busy, the steady
  output bytes, a CONTROL write at a first beat and the drain of the stripe
  length queue.

Run release-1.10-eco3 was made from a clean checkout of commit 746c34f,
and runs release-1.10-rf-eco4, release-1.10-900-eco1 and
release-1.10-x4-eco1 from one of commit 1b2f3c3, which adds documents and
the sign-off record and exception list of ``rle_slice-x4-eco1``. Each had
an empty build folder, the locked copy beside it and the sign-off
command's release bars (``make signoff SIGNOFF_ARGS=--release`` with each
selector), each building its starts from synthesis. Each gave SIGNOFF PASS
with nothing open, 30 checks with the lock, the frozen check and the
record among them, and every own check passed, the four-state check of
the final netlist with its power-up run included. Every start but
``rle_slice-eco2`` was rebuilt byte for byte (run record *Release 1.10*).
CI ran the test command on a clean checkout of 075fa71 in three lanes and
passed in 18 min 18 s, with one sign-off run beside it on the machine.

Configurations of release 1.10
------------------------------

The RTL is frozen (rle_slice specification, section RTL freeze). Every
other configuration changes it only by the patches in ``eco/`` and the
files of ``variants/``, applied to a copy in its build folder. An ECO
configuration builds its start first, as released, and changes that
database. The four configurations in bold are the ones a chip takes.

.. csv-table::
   :header: Configuration, What it is, make selector, Last built, Start, Figures from
   :widths: 17, 29, 16, 8, 12, 18

   ``rle_slice``, "800 MHz, two lanes, window memories in ``fakeram7_128x64``", (default), 1.10, , release-1.3 at 05a8e7b
   ``rle_slice-900``, "the same RTL, outline and pins at 900 MHz", ``GRADE=900``, 1.10, , release-1.3-900 at 05a8e7b
   ``rle_slice-x4``, "four analyzer and packer lanes at 800 MHz, own outline", ``LANES=4``, 1.10, , release-1.3-x4 at 05a8e7b
   ``rle_slice-eco1``, "stripe length queue at 0x2C, functional ECO", ``ECO=eco1``, 1.10, ``rle_slice``, release-1.5-eco1 at 961bdad
   **rle_slice-900-eco1**, "stripe length queue and event hold at 900 MHz", ``GRADE=900 ECO=eco1``, 1.10, ``rle_slice-900``, release-1.10-900-eco1 at 1b2f3c3
   **rle_slice-x4-eco1**, "stripe length queue and event hold at four lanes", ``LANES=4 ECO=eco1``, 1.10, ``rle_slice-x4``, release-1.10-x4-eco1 at 1b2f3c3
   ``rle_slice-eco2``, "spare cells added to eco1, base-layer revision", ``ECO=eco2``, 1.10, ``rle_slice-eco1``, release-1.5-eco2 at 961bdad
   **rle_slice-eco3**, "the 800 MHz product, queue-not-empty interrupt at 0x30 and event hold, metal-only", ``ECO=eco3``, 1.10, ``rle_slice-eco2``, release-1.10-eco3 at 746c34f
   ``rle_slice-rf``, "the product's function with the window store in ``fakeregfile_128x64`` two-port files and spare cells from placement, own outline", ``MEMORY=rf``, 1.10, , release-1.7-rf at ee5683b
   **rle_slice-rf-eco4**, "queue-full interrupt at 0x34 and event hold on ``rle_slice-rf``, metal-only", ``MEMORY=rf ECO=eco4``, 1.10, ``rle_slice-rf``, release-1.10-rf-eco4 at 1b2f3c3

"Last built" is the last release whose release run built the
configuration, as its own configuration or as a start. The event hold
keeps an interrupt event that comes just before ``rst_n`` (rle_slice
specification, section RTL freeze). Only the four configurations in bold
have it, so every start keeps its released layout. The six others keep a
register block that loses an event between ``clk_lite`` edges when the
next ``clk`` edge is the first to sample ``rst_n`` low (rle_slice
interface, section Requests that meet). Release 1.10 rebuilt the final
DEF of every start byte for byte but that of ``rle_slice-eco2`` (Open
items). Each run named above gave SIGNOFF PASS under the release bars,
which hold its figures to the sign-off record, and
every own check passed. The rle_slice interface gives each configuration's
registers, resets and interrupts, and the integration notes its outline,
pins and hand-off views.

Targets and results of release 1.10
-----------------------------------

Each column's figures are from the sign-off report and own checks of the
run in its heading. Estimates rest on the memories' typical-only timing
views or on the memory power that the limits assume.

.. csv-table::
   :header: Target, Limit, "``rle_slice-eco3``, release-1.10-eco3", "``rle_slice-900-eco1``, release-1.10-900-eco1", "``rle_slice-x4-eco1``, release-1.10-x4-eco1", "``rle_slice-rf-eco4``, release-1.10-rf-eco4"
   :widths: 20, 16, 16, 16, 16, 16

   "Clock ``clk``, ``clk_lite``", , "1.25, 2.5 ns", "1.111, 2.222 ns", "1.25, 2.5 ns", "1.25, 2.5 ns"
   "Setup slack at SS, 5% OCV, ``func`` and ``shift``", >= 0 ps, "+64.6, +6,577.7 ps", "+23.3, +6,556.1 ps", "+48.7, +6,559.1 ps", "+163.2, +6,564.4 ps"
   "Hold slack at SS and FF, both modes", >= 0 ps, "+40.1, +11.6 ps", "+41.3, +14.2 ps", "+40.8, +14.8 ps", "+39.0, +13.3 ps"
   "Uncertainty, setup and hold", "40 ps core, 80 ps control; 8 ps", as limited, as limited, as limited, as limited
   "Port budgets: ``s_axis``, ``m_axis``, AXI4-Lite; scan", "450, 600, 1,100 ps; 3.0 ns", met, met, met, met
   "Die area, fixed at 50% starting utilization", "24,021 to 24,022 um2; x4: 26,289 to 26,290; rf: 23,260 to 23,261", "24,021.5 um2", "24,021.5 um2", "26,289.2 um2", "23,260.1 um2"
   "Utilization of the core, routed", , 53.01%, 52.41%, 52.36%, 52.37%
   "Macro area as placed", "at least 3,357 um2; rf: 2,715 um2", "3,357.4 um2", "3,357.4 um2", "3,357.4 um2", "2,715.3 um2"
   "Placed standard cells", "about 50,000 (plan)", "56,771", "56,245", "63,402", "58,506"
   "Unapproved instances, every netlist", 0, 0, 0, 0, 0
   "SLVT share of instances", at most 35%, 0%, 1.35%, 0%, 0%
   "Static IR drop, worst rail", at most 2%, 1.39% (estimate), 1.47% (estimate), 1.55% (estimate), 1.30% (estimate)
   "DRC and router violations", 0, 0 and 0, 0 and 0, 0 and 0, 0 and 0
   "Lanes", 2 to 4, 2, 2, 4, 2
   "Cycles a full window", "1,024/lanes + 32: 544; x4: 288", 522, 522, 266, 522
   "Latency without contention", "512/lanes + 24: 280; x4: 152 cycles", 277, 277, 149, 277
   "ECO: cells added, removed, moved, resized; nets rerouted", "at most 0, 0, 0, 0; 120 (eco3, rf-eco4), and 1,500, 146 (x4: 177), 0 (eco1)", "0, 0, 0, 0; 76", "1,293, 146, 0, not kept; 2,146", "1,426, 177, 0, not kept; 2,303", "0, 0, 0, 0; 62"
   "Spare reach", "eco3: 25 um; rf-eco4: 20 um", 22.41 um, no spares, no spares, 19.23 um
   "Coverage of lines and branches; mutants", "90%; 26 of 30 and 14 of 20", "99.23%, 98.39%; 29 and 20", "99.23%, 98.38%; 29 and 20", "99.36%, 99.03%; 28 and 20", "99.24%, 98.08%; 29 and 20"
   "No control output unknown after reset, and no assertion from power-up (own check), final netlist", pass, pass, pass, pass, pass

Power at TT on the workload is 57.519, 62.2, 59.6 and 46.276 mW, in the
columns' order (estimates, most of it the memories'). The release bars
hold every sign-off limit, the locked goals and the ECOs' own targets,
and every one passed in each run.

Open items of release 1.10
--------------------------

None of these fails a limit. Each is listed with its figure, its cause and
the record that holds it.

* **Setup aim of the four-lane ECO missed.** ``rle_slice-x4-eco1`` has
  +48.7 ps against the aim of +56.1 ps (release 1.3 less 10 ps), after the
  tries of the run record *Stripe length queue ECO for release 1.4*. The
  limit is an ``s_axis`` input into ``u_in_stage`` behind hold buffers,
  start cells that the ECO may not move or size.
* **Thinnest margins.** Hold at FF is +11.6 ps in ``rle_slice-eco3`` (a
  scan link), +13.3 ps in ``rle_slice-rf-eco4`` (``s_axis``
  inputs), +14.2 and +14.8 ps on scan links in the 900 MHz and four-lane
  ECOs. Setup at 900 MHz is +23.3 ps, 4.7 ps less than before the event
  hold, on an ECO path into the length queue (run record *Release 1.10*). The port skew of ``clk`` in ``rle_slice-eco3`` is 61.5 ps against
  62.5 ps, since its spare flops hang on ungated leaves and are clocked
  early (run record *Spare cells and the metal-only ECO for release 1.5*).
* **The product's spare cost.** In ``rle_slice-eco3`` a spare gate within
  25 um costs up to 121.0 ps at SS, so 636 of the 10,595 ``clk`` endpoints
  (6.00%) cannot take one (run release-1.10-eco3, ``make spare-cost
  ECO=eco3``). The product keeps its repair margins so that its layout
  rebuilds byte for byte. ``rle_slice-rf-eco4`` has no such endpoint. The
  event hold took ``rle_slice-eco3`` to 37 spare gates, one more than the
  plan of release 1.5 for the queue-not-empty interrupt alone.
* **The product's start rebuilt on another machine.** ``rle_slice-eco2``
  rebuilds with a final DEF that differs from the hash of releases 1.5 to
  1.9, with 0.03 um2 less cell area, for a cause not traced. The metal-only
  change of ``rle_slice-eco3`` is made and signed off on the database as
  rebuilt (rle_slice integration notes, section Spare cells and the
  queue-not-empty interrupt; run record *Release 1.10*).
* **Estimates.** Power, IR drop and the memory paths rest on the memories'
  typical-only timing views and on the power that the limits assume beside
  their Liberty (18.0 mW of ``rle_slice-rf-eco4``'s figure). The 900 MHz
  drop with the memory power scaled by the clock is given by ``make
  ir-estimate GRADE=900`` (rle_slice integration notes).
* **Open bench cases of the queue-full interrupt.** The random reads of
  QUEUE_FULL_IRQ during traffic still see the level only at 0, and the
  phase with the queue held full has empty stripes only. The aliases are
  accessed in one run, without those with only bit 6 or only bit 7 set
  for the other registers. Each partial overlap of the resets is placed at
  one alignment, the resets in the random phase are fixed by one seed, and
  three new checks have no fault of their own (rle_slice verification,
  section Queue-full interrupt (rle_slice-rf-eco4)).
* **Power-up.** The power-up run places one reset, both together. From
  random two-state values with the resets released, the frozen patch
  builder's gap-list assertion fires before the first reset. The two-state
  bench never reaches the armed checks before their reset, so
  ``rle_slice-rf-eco4`` has 613 of 625 branches (rle_slice verification,
  section Four-state check from power-up).
* **Interrupt events near rst_n.** The six configurations that no chip
  takes keep the released register block, which loses an event between
  ``clk_lite`` edges when the next ``clk`` edge is the first to sample
  ``rst_n`` low. The directed test places each case once, at the minimum
  ``rst_n`` length with ``s_axil_aresetn`` high, and the benches of
  ``rle_slice-900-eco1`` and ``rle_slice-x4-eco1`` judge ``irq`` at exact
  edges only in that test (rle_slice verification, section Interrupt
  events near rst_n).
* **Other bench cases.** The wrap of a stripe length at 2\ :sup:`32` is not
  simulated, and the file model does not check the first edge of a run
  (rle_slice verification, section Known weaknesses).
* **Packer cases that no input reaches.** The packer's ``lead[0]`` mutant
  survives at both lane counts, and its 33-byte segment path is reached by
  no input. The argument is reasoned from the RTL, and an assertion in the
  four-lane bench guards it (rle_slice verification, section Segments of 33
  bytes). At four lanes a patch-builder mutant is caught only by the
  derivative's own bench, and release-1.10-x4-eco1 drew it (28 of 30,
  where its record run drew 29).
* **Keep-out.** The abstract gives the footprint on the OVERLAP layer,
  which the kit's technology LEF leaves undefined, so the chip's technology
  LEF must define it. One layout tool moves the chip's cells out of the
  keep-out in detailed placement unless they are fixed first. Routing in
  the keep-out was not tried (rle_slice integration notes, section
  Keep-out).
* **Shift models.** The ``scan_en`` arcs of the shift timing models rest on
  the layout's own timing, since sign-off holds ``scan_en`` constant in
  both modes.

Release 1.11
============

This is release 1.11 of the block, tagged ``v1.11``. It changes the
layout of ``rle_slice-900-eco1`` alone:

* Its functional ECO repairs setup and hold on the patched layout's wires
  as the open extractor reads them, the extraction that sign-off times,
  and then hold once more on the layout tool's own extraction, on which
  the hand-off models are timed (rle_slice specification, section ECO
  flow). On the layout tool's wires the new path from
  ``u_out_funnel.stat_bytes[0]`` into ``u_csr.length_entry[0][20]`` had
  read +43.9 ps, above the repair's margin of 33 ps, where sign-off read
  +23.3 ps, under the aim of +25.3 ps (section Aims of release 1.4).
  Setup at SS is now +30.7 ps, on a start path, and hold at FF +16.1 ps.
* The RTL, the patch, the start and every other configuration are
  unchanged. ``rle_slice-eco1`` and ``rle_slice-x4-eco1``, which the
  changed scripts also build, rebuilt to their final DEFs of release 1.10.

Run release-1.11-900-eco1 was made from a clean checkout of commit
3dffc2b, with an empty build folder, the locked copy beside it and the
sign-off command's release bars (``make signoff GRADE=900 ECO=eco1
SIGNOFF_ARGS=--release``), building its start from synthesis. It gave
SIGNOFF PASS with nothing open, 30 checks with the lock, the frozen
check and the record among them, and every own check passed, the
four-state check of the final netlist with its power-up run included. Its
start rebuilt byte for byte, and its final DEF equals that of run
record-1.11-900-eco1 (run record *Release 1.11*). The release runs of
the other three configurations that a chip takes are those of release
1.10. CI ran the test command on a clean checkout of
3dffc2b in three lanes and passed in 16 min 50 s, with that release run
beside it on the machine.

Configurations of release 1.11
------------------------------

The RTL is frozen (rle_slice specification, section RTL freeze). Every
other configuration changes it only by the patches in ``eco/`` and the
files of ``variants/``, applied to a copy in its build folder. An ECO
configuration builds its start first, as released, and changes that
database. The four configurations in bold are the ones a chip takes.

.. csv-table::
   :header: Configuration, What it is, make selector, Last built, Start, Figures from
   :widths: 17, 29, 16, 8, 12, 18

   ``rle_slice``, "800 MHz, two lanes, window memories in ``fakeram7_128x64``", (default), 1.10, , release-1.3 at 05a8e7b
   ``rle_slice-900``, "the same RTL, outline and pins at 900 MHz", ``GRADE=900``, 1.11, , release-1.3-900 at 05a8e7b
   ``rle_slice-x4``, "four analyzer and packer lanes at 800 MHz, own outline", ``LANES=4``, 1.10, , release-1.3-x4 at 05a8e7b
   ``rle_slice-eco1``, "stripe length queue at 0x2C, functional ECO", ``ECO=eco1``, 1.10, ``rle_slice``, release-1.5-eco1 at 961bdad
   **rle_slice-900-eco1**, "stripe length queue and event hold at 900 MHz", ``GRADE=900 ECO=eco1``, 1.11, ``rle_slice-900``, release-1.11-900-eco1 at 3dffc2b
   **rle_slice-x4-eco1**, "stripe length queue and event hold at four lanes", ``LANES=4 ECO=eco1``, 1.10, ``rle_slice-x4``, release-1.10-x4-eco1 at 1b2f3c3
   ``rle_slice-eco2``, "spare cells added to eco1, base-layer revision", ``ECO=eco2``, 1.10, ``rle_slice-eco1``, release-1.5-eco2 at 961bdad
   **rle_slice-eco3**, "the 800 MHz product, queue-not-empty interrupt at 0x30 and event hold, metal-only", ``ECO=eco3``, 1.10, ``rle_slice-eco2``, release-1.10-eco3 at 746c34f
   ``rle_slice-rf``, "the product's function with the window store in ``fakeregfile_128x64`` two-port files and spare cells from placement, own outline", ``MEMORY=rf``, 1.10, , release-1.7-rf at ee5683b
   **rle_slice-rf-eco4**, "queue-full interrupt at 0x34 and event hold on ``rle_slice-rf``, metal-only", ``MEMORY=rf ECO=eco4``, 1.10, ``rle_slice-rf``, release-1.10-rf-eco4 at 1b2f3c3

"Last built" is the last release whose release run built the
configuration, as its own configuration or as a start. The event hold
keeps an interrupt event that comes just before ``rst_n`` (rle_slice
specification, section RTL freeze). Only the four configurations in bold
have it, so every start keeps its released layout. The six others keep a
register block that loses an event between ``clk_lite`` edges when the
next ``clk`` edge is the first to sample ``rst_n`` low (rle_slice
interface, section Requests that meet). Releases 1.10 and 1.11 rebuilt
the final DEF of every start byte for byte but that of ``rle_slice-eco2``
(Open items). Each run named above gave SIGNOFF PASS under the release bars,
which hold its figures to the sign-off record, and
every own check passed. The rle_slice interface gives each configuration's
registers, resets and interrupts, and the integration notes its outline,
pins and hand-off views.

Targets and results of release 1.11
-----------------------------------

Each column's figures are from the sign-off report and own checks of the
run in its heading. Estimates rest on the memories' typical-only timing
views or on the memory power that the limits assume.

.. csv-table::
   :header: Target, Limit, "``rle_slice-eco3``, release-1.10-eco3", "``rle_slice-900-eco1``, release-1.11-900-eco1", "``rle_slice-x4-eco1``, release-1.10-x4-eco1", "``rle_slice-rf-eco4``, release-1.10-rf-eco4"
   :widths: 20, 16, 16, 16, 16, 16

   "Clock ``clk``, ``clk_lite``", , "1.25, 2.5 ns", "1.111, 2.222 ns", "1.25, 2.5 ns", "1.25, 2.5 ns"
   "Setup slack at SS, 5% OCV, ``func`` and ``shift``", >= 0 ps, "+64.6, +6,577.7 ps", "+30.7, +6,556.0 ps", "+48.7, +6,559.1 ps", "+163.2, +6,564.4 ps"
   "Hold slack at SS and FF, both modes", >= 0 ps, "+40.1, +11.6 ps", "+41.3, +16.1 ps", "+40.8, +14.8 ps", "+39.0, +13.3 ps"
   "Uncertainty, setup and hold", "40 ps core, 80 ps control; 8 ps", as limited, as limited, as limited, as limited
   "Port budgets: ``s_axis``, ``m_axis``, AXI4-Lite; scan", "450, 600, 1,100 ps; 3.0 ns", met, met, met, met
   "Die area, fixed at 50% starting utilization", "24,021 to 24,022 um2; x4: 26,289 to 26,290; rf: 23,260 to 23,261", "24,021.5 um2", "24,021.5 um2", "26,289.2 um2", "23,260.1 um2"
   "Utilization of the core, routed", , 53.01%, 52.42%, 52.36%, 52.37%
   "Macro area as placed", "at least 3,357 um2; rf: 2,715 um2", "3,357.4 um2", "3,357.4 um2", "3,357.4 um2", "2,715.3 um2"
   "Placed standard cells", "about 50,000 (plan)", "56,771", "56,299", "63,402", "58,506"
   "Unapproved instances, every netlist", 0, 0, 0, 0, 0
   "SLVT share of instances", at most 35%, 0%, 1.34%, 0%, 0%
   "Static IR drop, worst rail", at most 2%, 1.39% (estimate), 1.47% (estimate), 1.55% (estimate), 1.30% (estimate)
   "DRC and router violations", 0, 0 and 0, 0 and 0, 0 and 0, 0 and 0
   "Lanes", 2 to 4, 2, 2, 4, 2
   "Cycles a full window", "1,024/lanes + 32: 544; x4: 288", 522, 522, 266, 522
   "Latency without contention", "512/lanes + 24: 280; x4: 152 cycles", 277, 277, 149, 277
   "ECO: cells added, removed, moved, resized; nets rerouted", "at most 0, 0, 0, 0; 120 (eco3, rf-eco4), and 1,500, 146 (x4: 177), 0 (eco1)", "0, 0, 0, 0; 76", "1,347, 146, 0, not kept; 2,273", "1,426, 177, 0, not kept; 2,303", "0, 0, 0, 0; 62"
   "Spare reach", "eco3: 25 um; rf-eco4: 20 um", 22.41 um, no spares, no spares, 19.23 um
   "Coverage of lines and branches; mutants", "90%; 26 of 30 and 14 of 20", "99.23%, 98.39%; 29 and 20", "99.23%, 98.38%; 29 and 20", "99.36%, 99.03%; 28 and 20", "99.24%, 98.08%; 29 and 20"
   "No control output unknown after reset, and no assertion from power-up (own check), final netlist", pass, pass, pass, pass, pass

Power at TT on the workload is 57.519, 62.2, 59.6 and 46.276 mW, in the
columns' order (estimates, most of it the memories'). The release bars
hold every sign-off limit, the locked goals and the ECOs' own targets,
and every one passed in each run.

Open items of release 1.11
--------------------------

None of these fails a limit. Each is listed with its figure, its cause and
the record that holds it.

* **Setup aim of the four-lane ECO missed.** ``rle_slice-x4-eco1`` has
  +48.7 ps against the aim of +56.1 ps (release 1.3 less 10 ps), after the
  tries of the run record *Stripe length queue ECO for release 1.4*. The
  limit is an ``s_axis`` input into ``u_in_stage`` behind hold buffers,
  start cells that the ECO may not move or size.
* **Thinnest margins.** Hold at FF is +11.6 ps in ``rle_slice-eco3`` (a
  scan link), +13.3 ps in ``rle_slice-rf-eco4`` (``s_axis``
  inputs), +16.1 and +14.8 ps on scan links in the 900 MHz and four-lane
  ECOs. The port skew of ``clk`` in ``rle_slice-eco3`` is 61.5 ps against
  62.5 ps, since its spare flops hang on ungated leaves and are clocked
  early (run record *Spare cells and the metal-only ECO for release 1.5*).
* **Two extractions.** The layout tool's extraction, on which every
  repair but that of the 900 MHz ECO is judged and the hand-off models and
  SPEF of every configuration are made, takes no via resistance from
  the kit's RC settings and differs from sign-off's on the same wires in both directions. On the
  final database of ``rle_slice-900-eco1`` in release 1.10 it read a path
  of the ECO 21.5 ps faster and a start path 13.5 ps slower (run record
  *Release 1.11*). The 900 MHz ECO repairs setup and hold on
  sign-off's extraction and hold once more on the layout tool's, whose
  timing reads that layout at +6.2 ps of setup where sign-off reads
  +30.7 ps. The other configurations keep repair margins set on the
  layout tool's timing, and their sign-off figures pass with them.
* **The product's spare cost.** In ``rle_slice-eco3`` a spare gate within
  25 um costs up to 121.0 ps at SS, so 636 of the 10,595 ``clk`` endpoints
  (6.00%) cannot take one (run release-1.10-eco3, ``make spare-cost
  ECO=eco3``). The product keeps its repair margins so that its layout
  rebuilds byte for byte. ``rle_slice-rf-eco4`` has no such endpoint. The
  event hold took ``rle_slice-eco3`` to 37 spare gates, one more than the
  plan of release 1.5 for the queue-not-empty interrupt alone.
* **The product's start rebuilt on another machine.** ``rle_slice-eco2``
  rebuilds with a final DEF that differs from the hash of releases 1.5 to
  1.9, with 0.03 um2 less cell area, for a cause not traced. The metal-only
  change of ``rle_slice-eco3`` is made and signed off on the database as
  rebuilt (rle_slice integration notes, section Spare cells and the
  queue-not-empty interrupt; run record *Release 1.10*).
* **Estimates.** Power, IR drop and the memory paths rest on the memories'
  typical-only timing views and on the power that the limits assume beside
  their Liberty (18.0 mW of ``rle_slice-rf-eco4``'s figure). The 900 MHz
  drop with the memory power scaled by the clock is given by ``make
  ir-estimate GRADE=900`` (rle_slice integration notes).
* **Open bench cases of the queue-full interrupt.** The random reads of
  QUEUE_FULL_IRQ during traffic still see the level only at 0, and the
  phase with the queue held full has empty stripes only. The aliases are
  accessed in one run, without those with only bit 6 or only bit 7 set
  for the other registers. Each partial overlap of the resets is placed at
  one alignment, the resets in the random phase are fixed by one seed, and
  three new checks have no fault of their own (rle_slice verification,
  section Queue-full interrupt (rle_slice-rf-eco4)).
* **Power-up.** The power-up run places one reset, both together. From
  random two-state values with the resets released, the frozen patch
  builder's gap-list assertion fires before the first reset. The two-state
  bench never reaches the armed checks before their reset, so
  ``rle_slice-rf-eco4`` has 613 of 625 branches (rle_slice verification,
  section Four-state check from power-up).
* **Interrupt events near rst_n.** The six configurations that no chip
  takes keep the released register block, which loses an event between
  ``clk_lite`` edges when the next ``clk`` edge is the first to sample
  ``rst_n`` low. The directed test places each case once, at the minimum
  ``rst_n`` length with ``s_axil_aresetn`` high, and the benches of
  ``rle_slice-900-eco1`` and ``rle_slice-x4-eco1`` judge ``irq`` at exact
  edges only in that test (rle_slice verification, section Interrupt
  events near rst_n).
* **Other bench cases.** The wrap of a stripe length at 2\ :sup:`32` is not
  simulated, and the file model does not check the first edge of a run
  (rle_slice verification, section Known weaknesses).
* **Packer cases that no input reaches.** The packer's ``lead[0]`` mutant
  survives at both lane counts, and its 33-byte segment path is reached by
  no input. The argument is reasoned from the RTL, and an assertion in the
  four-lane bench guards it (rle_slice verification, section Segments of 33
  bytes). At four lanes a patch-builder mutant is caught only by the
  derivative's own bench, and release-1.10-x4-eco1 drew it (28 of 30,
  where its record run drew 29).
* **Keep-out.** The abstract gives the footprint on the OVERLAP layer,
  which the kit's technology LEF leaves undefined, so the chip's technology
  LEF must define it. One layout tool moves the chip's cells out of the
  keep-out in detailed placement unless they are fixed first. Routing in
  the keep-out was not tried (rle_slice integration notes, section
  Keep-out).
* **Shift models.** The ``scan_en`` arcs of the shift timing models rest on
  the layout's own timing, since sign-off holds ``scan_en`` constant in
  both modes.
