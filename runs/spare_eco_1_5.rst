Spare cells and the metal-only ECO for release 1.5
==================================================

Release 1.5 adds spare cells to the base layers of ``rle_slice-eco1`` as
``rle_slice-eco2`` and makes the queue-not-empty interrupt on them in metal
only as ``rle_slice-eco3`` (rle_slice specification, section Spare cells
and the metal-only ECO (release 1.5)). The planned figures were committed
at bd51ef4, before the first run of either ECO script. The trials below
were made from the working tree between bd51ef4 and e0b8e46. Their figures
are the layout's own timing (``spare eco:`` and ``metal eco:`` lines), and
where a sign-off run is named, the sign-off's worst func SS setup and worst
hold over modes and corners.

Start rebuilt
-------------

``make ECO=eco3`` builds ``rle_slice``, then ``rle_slice-eco1``, then
``rle_slice-eco2``, each in its own folder. The final DEF of
``rle_slice-eco1`` built from a clean checkout of e0b8e46 (run
record-1.5-eco2) is byte for byte that of run release-1.4 at 1861377
(SHA-256 4a6bf63a1ea68b42...), and so is the one in the release build. The
final DEFs of ``rle_slice-eco2`` and ``rle_slice-eco3`` from the working
tree at e0b8e46 and from the record build are equal too (2c6ff8f8bbabab7a...
and 77602b881746da97...).

Spare cells: what failed on the way
-----------------------------------

* A greedy cover of the core at half the reach around the register block
  gave 61 to 85 clusters, over the plan's 40 to 50. The planner now lays a
  lattice sized from the core (19.4 by 20.1 um), adds points at half pitch
  over the register block and the AXI4-Lite pins, and fills any site still
  out of reach: 49 clusters, 22.2 um at most on the plan, 22.41 um measured
  on the final DEF to the farthest cell of a cluster.
* The first sign-off (run eco2-try) failed the port skew of ``clk`` at SS,
  67.1 ps against 62.5 ps, at ``u_csr.length_entry[2][20]``: spare flops
  hung on eco1's own late leaves, where the start had 1.3 ps of margin.
  Those leaves now take no spare.
* Sizing in place shifted neighbours by a site or two. Every start cell is
  now put back before the fit check, and a new size that does not fit its
  own sites and the free sites beside it is taken back to the old size at
  the new threshold voltage.
* A cap of 30 um on a spare flop's clock wire made the layout's timing
  worse (hold at FF 7.1 ps, setup at SS 48.5 ps) and was taken out.
* With five ``clk_lite`` spare flops the plan's eight were missed: the
  ``clk_lite`` links lie in chains 0, 1, 4 and 8 only, each chain may gain
  three or four flops, and chain 1's own ``clk_lite`` leaf had room for one.
* The metal-only ECO's first equivalence run on eco2 left 32 spare flops
  undecided. Each was clocked from a clock gate's leaf, so with D tied low
  its next state chose between 0 and its own output by the gate's enable.
  Such a spare would also capture only while its gate is on. Spare flops
  now take only ungated leaves, their neighbours' where it has room and
  otherwise the nearest one of their clock within 12 um (``clk``) or 16 um
  (``clk_lite``). That gave nine ``clk_lite`` spare flops, three each in
  chains 0, 1 and 4, and equivalence passed.
* Hold at FF read +8.1 ps at sign-off in the first version. Two spare flops
  hung 41 um from the sinks of ICGx2 leaves had slowed those leaves, and
  the start's scan links behind them (``fifo_data``, ``fill_analyzer``)
  lost hold. With ungated leaves near the clusters, hold at FF read +12.0
  ps (run eco2-try2), with 35 hold buffers on the spare links.
* Run eco2-try2 then failed the port skew again by 0.004 ps (62.504 ps).
  The scan link of ``spare_14_flop`` ran on M6 for about 15 um beside the
  M6 trunk of eco1's clock branch and added 1.6 fF to it, and a start net
  that the router tore up added 0.8 fF. Limiting the new wires to M2 to M5
  left 9,842 router violations. The spare scan links are now routed with a
  non-default rule at twice the spacing, and the skew read 61.3 ps (run
  eco2-ndr).

Metal-only ECO: what failed on the way
--------------------------------------

* The netlist patch of eco1 found one new register (``queue_irq_enable``)
  and five changed ones (``irq``, ``s_axil_bresp[1]``, ``s_axil_rdata[0]``,
  ``s_axil_rdata[1]``, ``s_axil_rresp[1]``). Their copied cones, 26 cells of
  the reference, would map to 63 spare gates, over the plan's 36. Each
  changed register now keeps its old data net and takes a correction over
  it, and the whole ECO maps to 31 gates.
* Plain incremental routing on a trial layout with a few clusters moved 19
  nets that the change did not touch, one of them the clock leaf
  ``clknet_leaf_212_clk``. The changed nets are now routed in a copy of the
  layout with every other net held as a special net, and their wiring is
  spliced back: 63 nets rerouted and no other.

Figures
-------

The record runs record-1.5-eco2 and record-1.5-eco3 ran side by side
from one clean checkout of e0b8e46, after the build of all four folders
(``make ECO=eco3``), two sign-off runs at once. Both gave ``SIGNOFF PASS``
(28 passed, the frozen check and the goals among them). Every own check of
eco2 passed. Of eco3's, ``check-abstract`` failed and all others passed:
its layout, read back from DEF after the splice, lists the supply pins
first in the abstract, with every shape the base's. The comparison now
takes the pin records in name order. The two runs had also rebuilt the
base's abstract at the same moment, so the builds of a shared start now
take a lock.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``rle_slice-eco1`` (release-1.4)
     - ``rle_slice-eco2`` (record-1.5-eco2)
     - ``rle_slice-eco3`` (record-1.5-eco3)
   * - ``cells_added``, ``cells_removed``, ``cells_resized``,
       ``cells_moved``
     - 1,307, 114, 0, 0 (against rle_slice)
     - 783, 0, 16, 0 (against eco1)
     - 0, 0, 0, 0 (against eco2)
   * - ``nets_rerouted``
     - 2,051
     - 668
     - 63
   * - Setup at SS, func and shift
     - +60.8, +6,582.9 ps
     - +65.4, +6,575.3 ps
     - +64.9, +6,577.8 ps
   * - Hold at SS, at FF
     - +38.2, +14.4 ps
     - +40.1, +11.6 ps
     - +40.1, +11.2 ps
   * - Hold at FF, worst classes (margin report)
     - scan links +14.4 ps
     - scan links +11.6, clk to clk_lite +12.8, clk to clk +14.5 ps
     - clk to clk_lite +11.2, scan links +11.6, clk to clk +14.5 ps
   * - Port skew at SS, ``clk``
     - 61.2 ps
     - 61.3 ps
     - 61.6 ps
   * - Hold buffers (``make hold-buffers``)
     - 1,569
     - 1,617
     - 1,617
   * - Power at TT, workload (estimate)
     - 57.452 mW
     - 57.518 mW
     - 57.520 mW
   * - Utilization, placed cells
     - 52.65%, 55,988
     - 53.01%, 56,771
     - 53.01%, 56,771
   * - Scan chains
     - 16 of 689 and 690 flops
     - 16 of 692 and 693 flops, 11 inverters in new links
     - as eco2
   * - Static IR drop, VSS and VDD (estimate)
     - 1.38%, 1.25%
     - 1.38%, 1.26%
     - 1.39%, 1.26%

The setup of the 800 MHz grade, +60.8 ps after eco1, is +65.4 ps after
sizing 16 start cells in place in eco2 (threshold voltage swaps and larger
drives that fit their own and free neighbouring sites), against the aim of
+63.6 ps. Hold at FF fell from +14.4 to +11.6 ps on the scan links of
the spare flops' leaves, above the aim of +10 ps in every class.

The metal-only ECO used 31 spare gates and one spare flop:

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Cluster
     - Centre (um)
     - Spares used
   * - 14
     - (50.2, 11.6)
     - ``nand2_1``
   * - 18
     - (57.9, 2.2)
     - ``inv_0``, ``inv_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
   * - 21
     - (80.8, 2.0)
     - ``flop`` (``queue_irq_enable``, on ``clk_lite``), ``inv_0``,
       ``inv_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
   * - 22
     - (77.8, 21.5)
     - ``inv_0``, ``inv_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
   * - 26
     - (87.7, 11.2)
     - ``inv_0``, ``inv_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
   * - 27
     - (97.9, 21.4)
     - ``nand2_0``, ``nand2_1``, ``nor2_0``
   * - 30
     - (107.9, 11.6)
     - ``inv_1``, ``nand2_0``, ``nor2_0``

All seven lie in the register block, beside the AXI4-Lite pins on the south
edge. The six patched data pins keep at least 476 ps of setup slack at SS
and 39 ps of hold at FF in the layout's timing, and no spare buffer was
needed for hold.

Release runs
------------

The release runs release-1.5-eco1, release-1.5-eco2 and release-1.5-eco3
ran side by side from one clean checkout of 961bdad with an empty build
folder: the four folders were built first (``make ECO=eco3``, then the GDS
of eco2 and eco1 and the base's abstract), and then the three sign-off runs
started 20 s apart, three at once, which took up to 32 GB of the machine's
47 GB. The final DEFs are byte for byte those of the record build, and
eco1's that of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Run
     - Verdict
     - Own checks and figures
   * - release-1.5-eco1
     - SIGNOFF PASS, 29 checks, goals 10/10, record 20/20
     - own checks PASS; the figures of release-1.4, setup +60.8 ps,
       hold at FF +14.4 ps, 57.452 mW
   * - release-1.5-eco2
     - SIGNOFF PASS, 29 checks, goals 10/10, record 20/20
     - own checks PASS, spare reach 22.41 um and spare cost 120.9 ps
       among them; the figures of record-1.5-eco2
   * - release-1.5-eco3
     - SIGNOFF PASS, 29 checks, goals 12/12, record 20/20
     - own checks PASS, the abstract equal to the base's with pin records
       in name order; the figures of record-1.5-eco3

In each run the lock check was not applicable, since the release clone had
no locked copy beside it. ``signoff run --only lock`` from the working
checkout passed for all three. The bench check took 446 to 607 s in these
runs, with three sign-off runs on the machine. Alone on the machine at
961bdad it took 33.5 and 35.7 s for eco3 and 34.8 s for eco1, within the
bench's 40 s.
