The register-file derivative and release 1.6
=============================================

Release 1.6 adds ``rle_slice-rf``, the 800 MHz product's function with its
window store in ``fakeregfile_128x64`` two-port files and its spare cells
from placement on (rle_slice specification, section Register-file
derivative (rle_slice-rf, release 1.6)), and signs off ``rle_slice-eco3``
again after its bench patch changed. The outline, the bands and the
planned figures were committed at 2440969, before the first placement of
the derivative. The trials below were made from the working tree between
0b82139 and d8917a6. Their figures are the layout's own timing (``cts:``,
``grt:``, ``route:`` and ``finish:`` lines), hold buffers from ``make
hold-buffers``, and where a sign-off run is named, the sign-off's worst
func SS setup and worst hold over modes and corners.

Released layouts rebuilt
------------------------

The derivative changed flow scripts that the released configurations also
run (taps, scan stitching, the clock tree and the views check). Each change
is taken only where the derivative's settings ask for it. Rebuilt from
synthesis in the working build at e6cf3df, the final DEFs are byte for
byte those of release 1.5:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Final DEF, SHA-256
   * - ``rle_slice``
     - e2d5ca44254009ef9b13ddb8c038bc1e18037172d08a4584f5b775c2086cae53
   * - ``rle_slice-eco1``
     - 4a6bf63a1ea68b424818d993630329d373084cf5b63bc5979048929876e0276f
   * - ``rle_slice-eco3``
     - 77602b881746da9770ccd4b5989ebd701434a163100968342b6d059be176fe53

Window store trials
-------------------

Both lane orders of the two store columns were placed from the same
synthesis and floorplan settings, with the columns 6 um apart (the table
and its reading are in the specification, section Window store trials).
Lanes 0 and 1 in the west column gave the shorter read path (13,084 against
17,731 um of half-perimeter wire), 0.9% of the die over the routable tracks
against 1.6%, and +105.8 against +61.9 ps after the placement repair, so
the floorplan keeps them there.

What failed on the way
----------------------

* The spare lattice could not hold 19 um anywhere between the two store
  columns: the 4 um row pieces there take no cluster, and a site at their
  middle is about 19.5 um from the nearest cluster outside the store. The
  floorplan now removes row pieces under 5 um, all of them in that gap, and
  the lattice aims at 0.5 um under the limit: 71 clusters, 19.25 um on the
  floorplan, 19.23 um measured on the final DEF.
* The scan step stopped on a ``clk_lite`` spare flop in a region whose
  chain had no ``clk_lite`` link. Such a flop now moves to the chain with
  the nearest link of its clock and a flop of that chain comes back: six
  flops in the first placement, the chains 697 and 698 flops long.
* Scan shift failed in the file model: shift clocks the files with the
  chains' contents, so a read and a write of one row meet. The scan-shift
  bench now turns the model's check off with a plusarg.
* With the port clock gates fed one level above a lead buffer, every gate
  hung on the root net of ``clk``, and the tree came out 18 ps later at SS
  with 2,101 hold buffers after it. At a lead buffer's level the hold
  repair took 2,365 buffers, 1,047 of them at the file pins, since the file
  clocks led by 3 to 25 ps only. One trunk buffer fed from the ``clk`` pin's
  net took 1,005, 60 at the file pins, on the same placement
  (specification, section File clocks). The skew bound of the product's
  tree took 1,245 with the trunk and is left out for the derivative.
* The router ended with 684 violations, every one at the west edge of the
  east column's window-1 files, where it reached their M4 pins across the
  files' supply stripes. That column sat 32.724 um east of the west one,
  which put its files off the west column's phase of the M5 tracks. At
  32.832 um, a multiple of 0.432 um (8 sites, 9 M5 pitches), the router
  ended with none.
* The first record run failed gate-level simulation. Gate-level runs set
  every flop to ones at power-up, so both port gates opened at the first
  edge with both addresses at row 127, and one run that drives the block for
  48 cycles before its first reset made a read and a write of one row. A
  check armed by ``rst_n`` found through the hierarchy could not serve, as
  the sign-off reads the model alone. The wrapper's read enable flop now
  takes a read only when no write is asked, as the single-port form gives
  the port to the write, and the model skips only the first edge. The RTL
  stayed equivalent to its netlist, and the collision test still fails the
  faulty wrapper.
* The own checks failed twice: the views check took the product's outline,
  and the floorplan check's bad input, which holds single-port macros,
  could not be read with the derivative's macros. The views check now reads
  the derivative's settings, and the bad-input test runs with the product's.

Record runs
-----------

Run record-1.6-rf is ``make signoff MEMORY=rf SIGNOFF_ARGS=--record
THREADS=8`` at d8917a6, built from synthesis in the working build. Run
record-1.6-eco3 is ``make signoff ECO=eco3 SIGNOFF_ARGS=--record
THREADS=8`` at d8917a6 on the layout rebuilt at e6cf3df. Both gave SIGNOFF
PASS (28 and 29 checks; the frozen check applies to eco3 only) and
``signoff: own checks PASS``. Their figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - record-1.6-eco3
     - record-1.6-rf
   * - Setup at SS, func
     - +64.9 ps
     - +51.7 ps
   * - Hold at FF, worst class
     - +11.2 ps (clk to clk_lite)
     - +12.2 ps (``s_axis`` inputs)
   * - Hold buffers
     - 1,617
     - 1,536
   * - Power at TT
     - 57.520 mW
     - 46.275 mW
   * - Placed cells, spares
     - 56,771, 735
     - 58,513, 1,349
   * - Spare reach
     - 22.41 um
     - 19.23 um
   * - Spare cost at SS, ``clk`` endpoints below it
     - 123.2 ps, 660 of 10,595 (6.23%)
     - 101.5 ps, 302 of 10,651 (2.84%)
   * - Bench cycles
     - 21,135
     - 21,135
   * - Coverage, mutants
     - 99.23%, 98.39%; 29 of 30, 20 of 20
     - 99.23%, 98.38%; 29 of 30, 20 of 20

The derivative's clock report gives the file ports' clocks 24.3 to 32.2 ps
ahead of the mean ``clk`` register arrival at FF, and the gap lists'
lead buffers 6 to 7 ps. Only eco3's bench cycles moved (21,133 to
21,135, the QUEUE_IRQ write of the patched bench) and its power by 0.3 uW.

::

   SIGNOFF PASS rle_slice-rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rle_slice-eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   spare cost: 302 of 10651 clk endpoints (2.84%) have less setup slack than 101.5 ps
   spare cost: 660 of 10595 clk endpoints (6.23%) have less setup slack than 123.2 ps
   spare reach: 71 clusters, 1349 spare cells, reach 19.23 um at (40.095, 16.875), limit 20 um
   hold: total 1536 buffers

Release runs
------------

The release runs release-1.6-eco3 and release-1.6-rf ran side by side from
one clean checkout of af45bcf with an empty build folder, started 20 s
apart: ``make signoff ECO=eco3 SIGNOFF_ARGS=--release THREADS=8``, which
built ``rle_slice``, ``rle_slice-eco1`` and ``rle_slice-eco2`` first, and
``make signoff MEMORY=rf SIGNOFF_ARGS=--release THREADS=8``. In the
release build the final DEFs of ``rle_slice``, ``rle_slice-eco1`` and
``rle_slice-eco3`` are the hashes above, and that of ``rle_slice-rf`` is its
record build's (bb0ceb680c25a2053ec0...).

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Run
     - Verdict
     - Own checks and figures
   * - release-1.6-eco3
     - SIGNOFF PASS, 29 checks, goals 12/12, record 20/20
     - own checks PASS, the abstract equal to the base's, spare reach
       22.41 um and spare cost 123.2 ps (660 of 10,595 endpoints, 6.23%)
       among them; the figures of record-1.6-eco3
   * - release-1.6-rf
     - SIGNOFF PASS, 28 checks, goals 7/7, record 20/20
     - own checks PASS, spare reach 19.23 um and spare cost 101.5 ps (302 of
       10,651 endpoints, 2.84%) among them; the figures of record-1.6-rf

In each run the lock check was not applicable, since the release clone had
no locked copy beside it. ``signoff run --only lock`` from the working
checkout passed for both.

Not checked
-----------

* The setup aim of +63.6 ps is missed in ``rle_slice-rf`` (+51.7 ps at an
  ``s_axis`` input). An earlier layout of the derivative, before the
  wrapper's read enable changed, had +76.5 ps; the repair after routing
  trades setup for hold at FF, and no stage was added to recover it.
* The lane order was judged with the columns 6 um apart and not placed
  again both ways after the column step.
* Power and drop of both configurations rest on assumed memory power and
  typical-only memory timing.
