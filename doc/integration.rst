===========================
rle_slice integration notes
===========================

The block is delivered as a hard macro in two speed grades, 800 and 900
MHz, which share the outline, pins, keep-out and port budgets (rle_slice
specification, section Speed grades), and as the four-lane derivative at
800 MHz in an outline of its own (see Four-lane derivative below). ``make views`` builds every hand-off
view of the 800 MHz grade from the repository into ``build/rle_slice``, and
``make views GRADE=900`` those of the 900 MHz grade into
``build/rle_slice-900``. ``make signoff``, with the same ``GRADE``, signs
off the same database. Both grades' views have the cell name
``rle_slice`` and the same file names, so the chip takes one grade.

Views
=====

``make views`` writes every hand-off view under its hand-off name into
``build/rle_slice/views`` (``build/rle_slice-900/views``), from the final
database of the layout. Each
timing model is written in a session of its own with one corner loaded, so
the fast model never takes the slow clock-to-output. ``flow/views.py``
finishes two of the views: it opens the keep-out in the abstract and
applies the derate to the models' clock-to-output and clock tree arcs.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - View
     - File
     - Contents and omissions
   * - Layout
     - ``rle_slice.gds``
     - Every layer of the routed block, standard cells as instances of the
       kit's cells. Each pin has a shape and a text label on the label layer
       of its metal (M4, M5, M9 for VDD and VSS). The ten memory macros are
       empty cells named ``fakeram7_128x64`` and ``fakeregfile_64x64``, to be
       replaced by the memory views at chip assembly.
   * - Abstract
     - ``rle_slice.lef``
     - Outline, signal pins on M4 (west and east edges) and M5 (south
       edge) and supply pins on M9. The threshold-voltage implants and M1
       to M4 are obstructed over the outline less the keep-out, and V4 to
       M9 over the whole outline. The footprint, the outline less the
       keep-out, is an obstruction on the OVERLAP layer. ``clk`` and
       ``clk_lite`` are clock pins. It has no antenna data, since the kit
       has no antenna rules.
   * - Netlist
     - ``rle_slice.v``
     - Flat netlist of the final database, without taps, fillers and supply
       connections.
   * - Parasitics
     - ``rle_slice.spef``
     - One file, since the layout is extracted once with the kit's single
       rule file. It serves the SS and the FF corner alike, so it carries no
       corner-specific RC. It is the layout tool's extraction, which takes
       no via resistance from the kit's RC settings. Sign-off extracts the
       same layout afresh with the open extractor and the kit's via
       resistances, and the two can differ by some 20 ps on a long path
       (run record *Release 1.11*).
   * - Constraints
     - ``rle_slice_func.sdc``, ``rle_slice_shift.sdc``
     - The functional and scan shift constraints of ``constraints/``, as
       the timing tool applies them to the final layout with both corners
       loaded. The port budgets are written against one register clock pin
       near the mean clock arrival, so the files need none of the procedures
       that the sources call. Driving cells, output loads and derates are
       kept, and the driving cells name the SS library.
   * - Scan chain order
     - ``rle_slice_scan_chains.txt``
     - One line per scan flop: chain, position from ``scan_in``, whether the
       bit is inverted at that flop relative to ``scan_in``, and the
       instance name in the netlist.
   * - Functional models
     - ``rle_slice_func_ss.lib``, ``rle_slice_func_ff.lib``
     - Functional mode with ``scan_en`` held at 0, so ``scan_en`` has no
       arcs. Inputs have setup and hold checks against the rising edge of
       ``clk`` or ``clk_lite``, outputs have early and late clock-to-output
       arcs, and the clock pins carry their early and late tree delays,
       minimum period and pulse width. The 36 AXI4-Lite inputs that no
       register reads have no arcs. The models are written without driving
       cells on the ports, so no arc holds the delay of a clock driver.
   * - Shift models
     - ``rle_slice_shift_ss.lib``, ``rle_slice_shift_ff.lib``
     - Scan shift with the 10 ns test clock on both clock pins. They hold
       the ``scan_in`` checks and the ``scan_out`` clock-to-output arcs at
       the test clock, and ``scan_en`` checks against it, because the chip
       times the change of ``scan_en`` too. Sign-off holds ``scan_en`` at 1
       in shift, so its arcs rest on the layout's own timing, which repairs
       those paths with ``scan_en`` free. The kit's scan flops check D and SI
       whatever the enable, so every other arc equals that of the
       functional models. The minimum period differs by the 40 ps more
       clock uncertainty of shift.

Every arc of the models carries the block's 5% on-chip variation derate.
The timer writes the input checks, minimum periods and pulse widths with
the derate in effect, but leaves it out of the clock-to-output and clock
tree arcs. Those are scaled afterwards by the design's derates in the
mode's hand-off constraints: 1.05 on the late arcs and the maximum tree
delay, 0.95 on the early arcs and the minimum tree delay. One factor
serves every arc because the paths to the outputs run through standard
cells and wires alone, without the memories' 10%, which the views session
checks. The chip must not derate the models' arcs again. Macro paths rest on
the memories' typical-only views derated by 10%, so they are estimates.

Views check
-----------

``make check-views``, which ``make signoff`` runs, reads the views together
and fails where they disagree or where a view cannot be read. It compares
the pins and their directions in the LEF, the four models, the netlist and
the SPEF, and requires a GDS label for every LEF pin on a shape of that pin
and layer. It checks the LEF outline against the frozen die, and the
keep-out: no obstruction or pin shape on a layer below V4 may enter it, M1
to M4 must be obstructed over the rest of the outline and V4 to M9 over
the whole outline, and the OVERLAP footprint must be exactly the outline
less the keep-out. It checks the SDC port delays against the budgets of
the rle_slice interface document, section Port timing, at the periods of
the speed grade built (``CLK_PERIOD_PS``, which the build exports).

The models are checked against the budgets as follows. An input must meet
S + L + D + U\ :sub:`setup` <= T and H + U\ :sub:`hold` <= L. An output
must meet C\ :sub:`late` + D + U\ :sub:`setup` <= T + L and
C\ :sub:`early` >= L + U\ :sub:`hold`. S and H are the model's setup and
hold values and C its clock-to-output, all referred to the clock pin. L is
the mean register arrival of the budget's clock, measured in the session
that wrote the model, so it holds no driver delay either. D is the port's
budget, U the clock uncertainty of the mode's SDC and T the time from the
launch to the capture edge, the period or that of ``clk`` where a port's
arcs reach the other clock. Tables are read at an ideal clock edge, input
transitions of 0 to 20 ps and the 5 fF output load of sign-off. The mean
early and late register arrivals must lie within the model's minimum and
maximum tree delay, which they do only with the derate.

The clock-to-output arcs of ``m_axis_tvalid``, ``m_axis_tdata[0]``,
``s_axis_tready``, ``s_axil_rdata[0]`` and ``irq`` (functional) and
``scan_out[0]`` (shift) are compared with the sign-off timing of the same
port, the late arc at SS with its setup path and the early arc at FF with
its hold path. The ports cover both clocks, both stream interfaces and a
scan chain that crosses between the clocks. The check reads the timing
folder of the sign-off run (``timing`` in its output folder, or the one that
``VIEW_SIGNOFF_TIMING`` names), and any file that is missing or cut short
fails it. It turns the port's slack into its arrival after the clock pin
with the output delay, uncertainty and reference register of the sign-off
record and the clock driver of its path reports, and reads the arc at that
driver's transition and the port's load. The record holds the reference
register's latency midway between early and late, so half the spread of
the mean register arrival is added or taken away. The arc must agree with
sign-off within 2.5%, half the derate, because a model without the
derate, or with it twice, is 5% away. The other half covers the layout's
own extraction and the ideal clock pin on which the models rest.

On the database and sign-off timing of run release-1.3 (800 MHz) the check
passes. The smallest margins are 101.1 ps of setup at ``s_axis_tdata[114]``
(functional, SS) and 11.7 ps of hold at ``scan_in[15]`` (FF, both modes),
and on the outputs 23.6 ps of hold at ``scan_out[0]`` (FF). The named arcs
lie within -1.3% and +1.2% of sign-off, against -1.1% to +2.3% in release
1.2, whose ``clk`` port net ran to the tree's root. In run release-1.3-900
the smallest margins are 49.7 ps of setup at ``s_axis_tdata[15]`` and
13.1 ps of hold at ``scan_in[15]``, and the arcs lie within -0.5% and
+1.3%. In run release-1.3-x4 they are 91.3 ps of setup at
``s_axis_tdata[167]`` and 12.2 ps of hold at ``scan_in[11]``, and the arcs
lie within -0.2% and +1.6%. Each configuration's ``clk`` pin drives a
buffer beside it (rle_slice specification, section Clock trees).

.. list-table:: Named arcs against sign-off, run release-1.3 (ps)
   :header-rows: 1
   :widths: 28 20 17 17 18

   * - Port
     - Arc
     - Sign-off
     - Model
     - Difference
   * - ``m_axis_tvalid``
     - late, SS
     - 480.7
     - 478.0
     - -0.6%
   * - ``m_axis_tdata[0]``
     - late, SS
     - 397.1
     - 400.9
     - +0.9%
   * - ``s_axis_tready``
     - late, SS
     - 423.0
     - 426.6
     - +0.8%
   * - ``s_axil_rdata[0]``
     - late, SS
     - 385.2
     - 388.9
     - +1.0%
   * - ``irq``
     - late, SS
     - 380.9
     - 385.5
     - +1.2%
   * - ``scan_out[0]``
     - late, SS
     - 423.4
     - 426.6
     - +0.8%
   * - ``m_axis_tvalid``
     - early, FF
     - 214.9
     - 212.1
     - -1.3%
   * - ``m_axis_tdata[0]``
     - early, FF
     - 184.0
     - 183.7
     - -0.2%
   * - ``s_axis_tready``
     - early, FF
     - 193.1
     - 193.2
     - +0.1%
   * - ``s_axil_rdata[0]``
     - early, FF
     - 175.4
     - 176.1
     - +0.4%
   * - ``irq``
     - early, FF
     - 176.0
     - 177.2
     - +0.7%
   * - ``scan_out[0]``
     - early, FF
     - 193.6
     - 193.0
     - -0.3%

The mean register arrivals without a clock driver, in the same run, are
these.

.. list-table:: Mean register arrival, run release-1.3 (ps)
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Clock
     - Corner
     - Early
     - Midway
     - Late
   * - ``clk``
     - SS
     - 180.4
     - 198.0
     - 215.6
   * - ``clk``
     - FF
     - 109.7
     - 119.4
     - 129.0
   * - ``clk_lite``
     - SS
     - 189.2
     - 203.9
     - 218.6
   * - ``clk_lite``
     - FF
     - 110.5
     - 118.8
     - 127.1

Outline and pins
================

The outline is 195.966 x 122.580 um, fixed at RTL freeze. The northeast
corner, from (146.934, 81.540) um to the die's corner, is a keep-out for the
chip's process-monitor ring oscillators (see Keep-out below).

The input stream ``s_axis_*`` has its pins on the west edge and the output
stream ``m_axis_*`` on the east edge below the keep-out. The AXI4-Lite port,
``irq``, the scan pins, ``clk``, ``clk_lite``, ``rst_n`` and
``s_axil_aresetn`` are on the south edge. Signal pins are on M4 (west and
east) and M5 (south). Signal wires use M2 to M7, within the limit of M1 to
M7, and M8 and M9 carry power only.

Keep-out
--------

The keep-out is 49.032 x 41.040 um. The block has no cells there and no
shapes on M1 to M4 or their vias, and its power straps and signal wires on
M5 to M9 cross it. The chip may place its own standard cells in the
keep-out, of any threshold-voltage flavour, and route there on M1 to M4
with the vias V1 to V3. V4 and every layer above it belong to the block
over the whole outline, keep-out included.

Nothing reaches the keep-out from above, and its south and west sides
border the block's own M1 to M4. The chip's cells there therefore take
their supply and signals across the block's north and east edges. The
chip continues its M1 and M2 rails into the keep-out from the rows beyond
those edges, ties them to its own grid outside the block with M3 and M4
straps, and brings its signals in on M2 to M4. The corner lies on the
block's site and row grid (0.054 and 0.270 um, counted from the core
margin of 1.08 um), so the chip's rows continue into the keep-out when the
block is placed on the chip's row grid. The block's own rows stop 0.54 um
short of the keep-out.

The abstract gives the block's footprint, the outline less the keep-out,
as an obstruction on the OVERLAP layer. A tool places cells in the
keep-out only if it reads that layer, and the kit's technology LEF has
the layer's definition commented out. With that LEF the footprint is
dropped with a warning (undefined layer OVERLAP) and the block is taken as
its whole outline, so the chip's technology LEF must define the layer
(``TYPE OVERLAP``).

A scratch top that placed the block and four cells in its keep-out, with
the layer defined, was checked with the layout tool and with OpenROAD.
Both tools' ``check_placement`` accepted the cells in the keep-out and
rejected a cell on the block's own area. OpenROAD's
``detailed_placement`` left the keep-out cells in place. The layout
tool's ``detailed_placement`` took the block as its whole outline and
moved them out, so with that tool the cells of the keep-out must be placed
and fixed before detailed placement. Routing in the keep-out was not
tried.

Four-lane derivative
--------------------

``make views LANES=4`` builds the derivative's views into
``build/rle_slice-x4/views``, under the same cell and file names as the
grades', and ``make signoff LANES=4`` signs off the same database. Its
ports, port budgets, clocks, resets, scan chains (16) and pin layers are
those of the 800 MHz grade, and its status register reads LANES = 4.

The outline is 204.984 x 128.250 um. The keep-out runs from
(153.738, 85.320) um to the northeast corner, 51.246 x 42.930 um, on the
same site and row grid, and the abstract opens it and gives the OVERLAP
footprint as for the grades. The pins keep their sides and spread along
each edge: 262 ``s_axis_`` pins on the west edge, 265 ``m_axis_`` pins on the
east edge below y = 84.0 um, and 136 on the south edge.

Stripe length queue configurations
----------------------------------

Release 1.4 delivers each configuration with the stripe length queue, made
by an ECO on its release 1.3 database: ``rle_slice-eco1``,
``rle_slice-900-eco1`` and ``rle_slice-x4-eco1``. ``make views ECO=eco1``
(with ``GRADE=900`` or ``LANES=4``) builds their views into
``build/rle_slice-eco1/views`` and its siblings, under the same cell and
file names as the bases', and ``make signoff ECO=eco1`` signs off the same
database. The chip takes one of the six.

Only the register map changes: STRIPE_BYTES at 0x2C, which holds the byte
lengths of the last four stripes sent, the count of lengths held in
STATUS[10:8], and the length-lost interrupt in bit 2 of IRQ_ENABLE and
IRQ_STATUS (rle_slice interface, section Stripe length queue). An access at
0x2C answers OKAY where the bases answer SLVERR, and 0x30 and above still
answer SLVERR. Software reads STATUS[10:8] and then reads and removes that
many lengths, because IRQ_STATUS[0] records stripes that end close together
as one event and STRIPE_BYTES reads 0 both for an empty queue and for an
empty stripe.

The ports, pins, pin order, outline and abstract are those of the base.
Every sign-off run of an ECO configuration checks the outline, pins, pin
order and ports unchanged from the base's released layout, and the ECO's
abstract is compared byte for byte with the base's (``make
check-abstract``). The timing models, netlist, parasitics and GDS are the
ECO'd block's own. The scan chains stay 16, each 13 to 15 flops longer, and
their order is the ECO's ``rle_slice_scan_chains.txt``.

Spare cells and the queue-not-empty interrupt
---------------------------------------------

Release 1.5 delivers the 800 MHz grade as ``rle_slice-eco3``: the base
layers of ``rle_slice-eco2``, which adds spare cells to ``rle_slice-eco1``,
with the queue-not-empty interrupt made in metal only. ``make views
ECO=eco3`` builds its views into ``build/rle_slice-eco3/views`` under the
same cell and file names, and ``make signoff ECO=eco3`` signs off the same
database. ``rle_slice-900-eco1`` and ``rle_slice-x4-eco1`` stay as in
release 1.4.

Release 1.11 lays out ``rle_slice-900-eco1`` again on the same start and
patch, with its repair judged on the wires that sign-off times, so its
netlist, parasitics, timing models and GDS are new. Its scan chain order
is that of release 1.10, and its ports, pins, outline and abstract stay
those of the base.

Since release 1.10 the four configurations that a chip takes also keep an
interrupt event's hold through ``rst_n`` (rle_slice specification, section
RTL freeze): ``rle_slice-eco3`` and ``rle_slice-rf-eco4`` in their
metal-only change, ``rle_slice-900-eco1`` and ``rle_slice-x4-eco1`` in
their functional ECO. The other configurations keep the released register
block, which loses an event between ``clk_lite`` edges when the next
``clk`` edge is the first to sample ``rst_n`` low (rle_slice interface,
section Requests that meet).

The metal-only change is made on ``rle_slice-eco2`` as make rebuilds it from
the frozen RTL and scripts. On the build machine of release 1.10 that final
DEF has the SHA-256 1e9910d3772d3386..., where releases 1.5 to 1.9
recorded 2c6ff8f8bbabab7a.... Its 49 clusters of 735 spare cells, 37 hold
buffers on the spare links and the start cells sized in place (the
committed exception list) are as recorded for release 1.5, but its cell
area is 0.03 um2 below the record, so at least one cell differs. The cause
was not traced.
A chip whose base layers came from an earlier release must compare them
with this database before it takes the metal layers of release 1.10.

The register map gains QUEUE_IRQ at 0x30 (rle_slice interface, section
Queue-not-empty interrupt). Offsets up to 0x30 answer OKAY and 0x34 and
above SLVERR. IRQ_STATUS and IRQ_ENABLE are unchanged, so a driver of
release 1.4 runs unchanged and never enables the new source. With
QUEUE_IRQ[0] set, ``irq`` stays high while any stripe length is held, and
``rst_n`` alone can then take ``irq`` low, which the reset table states.

The base layers hold 49 clusters of 15 spare cells (one
``SDFHx1``, two each of ``INVx1``, ``BUFx2``, ``NAND2x1`` and ``NOR2x1``,
one each of ``AOI22x1``, ``OAI22x1``, ``AO22x1`` and ``XOR2x1``, a TIELO and
a TIEHI), named ``spare_<cluster>_<cell>``. Every standard-cell site lies
within 22.41 um (Manhattan) of a whole cluster, against a limit of 25 um. Spare inputs are tied
to their cluster's tie cells and outputs are open, except the spare flops,
which are clocked and in the scan chains from the start. ``rle_slice-eco3`` uses 37 spare gates and
one spare flop of seven clusters near the register block. A spare gate
put into a ``clk`` path of ``rle_slice-eco3`` with the farthest unused
spare within 25 um costs up to 121.0 ps at SS (23 trials, mean 79.2 ps),
so 636 of its 10,595 ``clk`` endpoints (6.00%) cannot take one (``make
spare-cost ECO=eco3``, run release-1.10-eco3; rle_slice specification,
section Spare cells and the metal-only ECO (release 1.5)).

The ports, pins, pin order, outline and abstract are those of the base:
the sign-off of both configurations checks them unchanged, and their
abstracts equal the base's byte for byte (``make check-abstract``). The
scan chains stay 16, each 3 or 4 flops longer than in release 1.4, and
their order is in ``rle_slice_scan_chains.txt``.

Spare cells
~~~~~~~~~~~

The map below shows where the spare clusters of ``rle_slice-eco3`` lie and
which spares the metal-only change uses. ``make spare-map-doc ECO=eco3``
draws it from the configuration's final DEF with
``scripts/layout_image.tcl`` (``LAYOUT_SPARES=1``) and scales it to 1200
pixels. A spare gate counts as in use when its output reaches another pin,
and a spare flop when its D input has left the tie net, since every spare
flop is clocked and in a scan chain from the start. A tie cell counts as in
use when its net reaches a pin outside its cluster.

.. figure:: images/rle_slice-eco3_spares.png
   :alt: rle_slice-eco3 with its 49 spare clusters marked and the 38 spares in use in seven clusters near the south edge

   The 49 spare clusters of ``rle_slice-eco3`` (cyan squares with their
   numbers) and the 38 spares in use (magenta dots), drawn from the final
   DEF of run release-1.10-eco3.

The map's summary line for that DEF reads ``spare map: 49 clusters, 735
spares, 38 in use``, with the counts by spare below. The 38 are the spares
that the metal-only change was assigned, one for one, in clusters 14, 18,
21, 22, 26, 27 and 30.

.. list-table:: Spares in use in rle_slice-eco3, release 1.10
   :header-rows: 1
   :widths: 30 30 20 20

   * - Spare
     - Cell
     - In use
     - Placed
   * - ``inv``
     - ``INVx1``
     - 12
     - 98
   * - ``nand2``
     - ``NAND2x1``
     - 13
     - 98
   * - ``nor2``
     - ``NOR2x1``
     - 12
     - 98
   * - ``flop``
     - ``SDFHx1``
     - 1
     - 49
   * - ``buf``
     - ``BUFx2``
     - 0
     - 98
   * - ``aoi22``, ``oai22``, ``ao22``, ``xor2``
     - ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1``
     - 0
     - 49 each
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - 0
     - 49 each
   * - All
     -
     - 38
     - 735

Register-file derivative
------------------------

``rle_slice-rf`` is the 800 MHz product's function, ``rle_slice-eco3``'s,
in a layout of its own whose window store is eight ``fakeregfile_128x64``
two-port files from the register-file compiler (rle_slice specification,
section Register-file derivative (rle_slice-rf, release 1.6)). ``make views
MEMORY=rf`` builds its views into ``build/rle_slice-rf/views`` under the
same cell and file names as the grades', and ``make signoff MEMORY=rf``
signs off the same database. Its ports, port budgets, clocks, resets, pin
layers, scan chains (16) and register map are those of ``rle_slice-eco3``,
QUEUE_IRQ at 0x30 included, so a driver of the product runs unchanged.
The GDS holds the eight window files and the two gap-list files as empty
cells named ``fakeregfile_128x64`` and ``fakeregfile_64x64``.

The outline is 192.726 x 120.690 um, 23,260.1 um2, 761 um2 less than the
product's. The keep-out runs from (144.504, 80.460) um to the northeast
corner, 48.222 x 40.230 um, on the same site and row grid, and the
abstract opens it and gives the OVERLAP footprint as for the grades. The
pins keep their sides and spread along each edge: 262 ``s_axis_`` pins on
the west edge, 265 ``m_axis_`` pins on the east edge below y = 79.0 um,
and 136 on the south edge.

The layout holds 71 clusters of 19 spare cells from placement on, all RVT:
four ``NAND2x1`` and one ``AOI22x1`` with inputs on the cluster's TIEHI,
four ``NOR2x1``, three ``INVx1``, one each of ``BUFx2``, ``OAI22x1``,
``AO22x1`` and ``XOR2x1`` with inputs on its TIELO, one ``SDFHx1`` with D
on the TIELO, a TIELO and a TIEHI. They are named ``spare_<cluster>_<cell>``
with the cell's index, for example ``spare_07_nand2_3``. Every
standard-cell site lies within 19.23 um (Manhattan) of a whole cluster,
against a limit of 20 um (``make check-spare-reach MEMORY=rf``). Each spare
flop is a sink of the clock tree on an ungated branch, 63 of ``clk`` and 8
of ``clk_lite`` in the clusters nearest the AXI4-Lite pins, and is in its
scan chain between two flops of its own clock. A spare gate put into a
``clk`` path with the farthest spare within 20 um costs up to 104.1 ps at
SS (24 trials, mean 67.5 ps), and none of the 10,651 ``clk`` endpoints
has less setup slack than that (``make spare-cost MEMORY=rf``, run
record-1.7-rf), since the layout of release 1.7 repairs setup to +120 ps.
In release 1.6, 302 of them (2.84%) had less than 101.5 ps, most of them
in the run queue, the fill analyzers and the run splitter, in the west
band.

.. figure:: images/rle_slice-rf_spares.png
   :alt: rle_slice-rf with its 71 spare clusters marked, none in use

   The 71 spare clusters of ``rle_slice-rf`` (cyan squares with their
   numbers), none in use, drawn by ``make spare-map-doc MEMORY=rf`` from
   the final DEF of run record-1.7-rf.

Queue-full interrupt (rle_slice-rf-eco4)
----------------------------------------

``rle_slice-rf-eco4`` is ``rle_slice-rf`` of release 1.7 with the
queue-full interrupt made in metal only on its spare cells. ``make views
MEMORY=rf ECO=eco4`` builds its views into ``build/rle_slice-rf-eco4/views``
under the same cell and file names, and ``make signoff MEMORY=rf ECO=eco4``
signs off the same database. The change adds, removes, moves and resizes no
cell, and changes no pin, port or abstract: the sign-off's frozen check
finds the base layers, outline, pins, pin order, ports, placement and clock
tree of ``rle_slice-rf`` unchanged, and the abstract equals the
derivative's byte for byte (``make check-abstract MEMORY=rf ECO=eco4``).
The scan chains are the derivative's, in the same order.

The register map gains QUEUE_FULL_IRQ at 0x34 (rle_slice interface,
section Queue-full interrupt). Offsets up to 0x34 answer OKAY and 0x38 and
above SLVERR. QUEUE_IRQ, IRQ_STATUS and IRQ_ENABLE keep their bits, so a
driver of ``rle_slice-rf`` runs unchanged and never enables the new source.
A driver that drains the length queue in batches sets QUEUE_FULL_IRQ[0]
and leaves QUEUE_IRQ[0] at 0. ``irq`` then rises when the fourth length is
held, before a fifth stripe can be lost, and falls two ``clk_lite`` edges
after the handshake of the removing write that leaves three, unless an
enabled IRQ_STATUS bit holds it. The handler reads STRIPE_BYTES and
removes lengths until STATUS[10:8] or QUEUE_FULL_IRQ[1] shows what it
wants, and needs no W1C write for this source, since the level follows the
count. ``rst_n`` alone empties the queue and takes the level and ``irq``
low, as for QUEUE_IRQ.

The change uses 32 spare gates (11 ``INVx1``, 12 ``NAND2x1``, 8
``NOR2x1`` and one ``OAI22x1``) and the ``clk_lite`` spare flop of cluster
03, in clusters 03, 06, 10, 11 and 19 beside the register block, and
reroutes 62 nets. Beside the register block, the clusters on the south
edge (02, 04, 09) are untouched, clusters 06, 11 and 19 keep 14, 18 and 16
of their 19 spares, and seven ``clk_lite`` spare flops are left (clusters
02, 06, 09, 10, 14, 18 and 23). A spare gate put into a ``clk`` path with
the farthest unused spare within 20 um costs up to 104.9 ps at SS (23
trials, mean 67.2 ps), and no ``clk`` endpoint of the 10,651 has less
setup slack than that (``make spare-cost MEMORY=rf ECO=eco4``, run
release-1.10-rf-eco4).

.. figure:: images/rle_slice-rf-eco4_spares.png
   :alt: rle_slice-rf-eco4 with its 71 spare clusters marked and the 33 spares in use in clusters 03, 06, 10, 11 and 19 near the south edge

   The 71 spare clusters of ``rle_slice-rf-eco4`` (cyan squares with their
   numbers) and the 33 spares in use (magenta dots), drawn by ``make
   spare-map-doc MEMORY=rf ECO=eco4`` from the final DEF of run
   release-1.10-rf-eco4.

The map's summary line reads ``spare map: 71 clusters, 1349 spares, 33 in
use``: 1 of 71 flops, 11 of 213 INV, 12 of 284 NAND2, 8 of 284 NOR2 and 1
of 71 OAI22, and no BUF, AOI22, AO22, XOR2 or tie cell.

Supply pins
-----------

VDD and VSS are pins on M9: vertical straps 1.6 um wide over the whole
height of the block, alternating between the two nets, 21.6 um apart for
each net. The derivative's grid is built by the same script over its own
outline. The block's grid runs from the M1 and M2 rails through M5 to M8
straps up to them, and the memory macros have their own M5 and M6 grids
down to their M4 supply pins.

Clocks
======

``clk`` (1.25 ns, or 1.111 ns in the 900 MHz grade) and ``clk_lite`` (2.5
or 2.222 ns, ``clk`` divided by two) must reach their pins with rising
edges aligned within 40 ps. In every configuration the ``clk`` pin drives
a ``BUFx12f_ASAP7_75t_L`` beside it, whose input is the pin's load, and
the ``clk_lite`` pin drives the delay buffers that balance its tree. The block's
constraints add this skew to the uncertainty between the two clocks in both
modes, and the block is signed off with it. Inside the block the ``clk_lite``
tree is balanced to the mean register arrival of ``clk``. The chip must clock
its own registers at the ports at the block's mean register arrival, since
the port budgets count from there (the models' clock-tree arcs give the
insertion delay, and the mean arrivals are listed under Views check). In
scan shift one 10 ns test clock drives both pins.

Resets
======

Both resets are synchronous and active low, each registered once at its
pin. ``rst_n`` belongs to ``clk`` and must be held low for at least 4
``clk`` cycles. ``s_axil_aresetn`` belongs to ``clk_lite`` and must be held
low for at least 2 ``clk_lite`` cycles. Either can be asserted alone. What
each does to the ports, and the edge at which each ready output rises after
the release, are given in the rle_slice interface document, section Resets
at the ports.

In a four-state simulation of the chip the slice may start with both
resets released and every register unknown. Its outputs are unknown until
both resets have been applied. The checks of the queue-full register block
and of the register-file wrapper are armed by the first edge that samples
their reset low. In the power-up run of the four-state check (``make
xcheck``), with idle and then random requests at the inputs before the
reset, no assertion fired on the RTL of ``rle_slice``, ``rle_slice-x4``,
``rle_slice-rf`` and the four configurations that a chip takes. From
random two-state start values instead, the patch builder's assertion that
its gap list holds as many entries as its header says can fire before the
first reset (rle_slice verification, section Four-state check from
power-up).

Port budgets
============

The chip's paths to and from the block's ports get the share of the period
below, in both grades. An input must arrive at its pin within the budget
after the clock edge at the block's registers, and an output is valid at its pin no later
than the budget before the next edge. Hold is met with inputs held to the
edge (a minimum delay of 0).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Ports
     - Mode
     - Clock
     - Period
     - Chip's input path
     - Chip's output path
   * - ``s_axis_``
     - functional
     - ``clk``
     - 1.25 (1.111) ns
     - 450 ps
     - 450 ps
   * - ``m_axis_``
     - functional
     - ``clk``
     - 1.25 (1.111) ns
     - 600 ps
     - 600 ps
   * - ``s_axil_``, ``irq``, ``s_axil_aresetn``
     - functional
     - ``clk_lite``
     - 2.5 (2.222) ns
     - 1.1 ns
     - 1.1 ns
   * - ``rst_n``
     - functional
     - ``clk``
     - 1.25 (1.111) ns
     - 450 ps
     -
   * - ``scan_``
     - functional
     - ``clk``
     - 1.25 (1.111) ns
     - 450 ps
     - 600 ps
   * - ``scan_``
     - shift
     - test clock
     - 10 ns
     - 3.0 ns
     - 3.0 ns
   * - All other ports
     - shift
     - test clock
     - 10 ns
     - 450 ps
     - 600 ps

Periods in parentheses are those of the 900 MHz grade. Inputs are driven
in sign-off by a ``BUFx2_ASAP7_75t_R`` and the clock
pins by a ``BUFx4_ASAP7_75t_R``, and every output drives 5 fF. The same
budgets are defined for the block in the rle_slice interface document,
section Port timing.

Scan
====

16 chains run from ``scan_in[i]`` to ``scan_out[i]``, 675 or 676 flops each,
with ``scan_en`` high during shift. Each chain returns its input unchanged
after its length in shift cycles. The order of the flops in every chain is
the view ``rle_slice_scan_chains.txt``. The scan pins are timed in shift
against the 10 ns test clock, and the shift models carry them.

Power
=====

The block's static drop at its workload power, with the whole length of
each M9 strap held at the supply, is given below. The drop of the chip's
grid to those straps adds to it, and must stay within the rest of the 2%
budget.

.. list-table::
   :header-rows: 1

   * - Grade
     - Run
     - Power at TT (memories)
     - Drop VSS / VDD
     - Left to the chip, VSS / VDD
   * - 800 MHz
     - release-1.3
     - 57.1 mW (45.2 mW)
     - 1.28% / 1.17%
     - 0.72% / 0.83%
   * - 900 MHz
     - release-1.3-900
     - 61.8 mW (48.4 mW)
     - 1.32% / 1.43%
     - 0.68% / 0.57%
   * - 900 MHz, memory power scaled by 900/800 (estimate)
     - release-1.3-900, ``make ir-estimate GRADE=900``
     - 64.0 mW (50.6 mW)
     - 1.39% / 1.43%
     - 0.61% / 0.57%
   * - Four-lane derivative, 800 MHz
     - release-1.3-x4
     - 59.2 mW (45.1 mW)
     - 1.55% / 1.22%
     - 0.45% / 0.78%

The workload runs at the grade's period. The memories' power is the
Liberty's internal power at that activity plus the specification's 2.0 mW
for each window macro and 1.0 mW for each gap-list macro, which are stated
at 800 MHz. The last row scales those by 900/800 in a copy of the sign-off
configuration that runs only the power and drop checks.

Memory macros
=============

The GDS holds the eight ``fakeram7_128x64`` and two ``fakeregfile_64x64``
instances as empty cells of those names, because the kit has no layout for
them. Chip assembly must merge the memories' layouts under the same cell
names. The block was placed, routed and checked against the kit's LEF of
each memory, and its layout checks took each memory as a black box with
the pins of that LEF.

Estimates
=========

The kit gives each memory a typical timing view only, which sign-off
derates by 10% at every corner, and no power view beyond that Liberty. The
drop analysis assumes 2.0 mW for each window macro and 1.0 mW for each
gap-list macro. These figures rest on them and are estimates:

* the slack of every path to and from a memory macro, and the minimum
  period of ``clk`` in the timing models where such a path sets it;
* the workload power and the memory macros' part of it;
* the static drop on both rails.
