Four-lane derivative
====================

The derivative ``rle_slice-x4`` is the released RTL at LANES = 4 in an
outline of its own, at 800 MHz (``make ... LANES=4``). Its plan and
floorplan are in the specification, section Four-lane derivative. This
record covers the runs that fixed the outline, the floorplan and the scan
order, the first sign-off run x4-a, the clock pin buffer that its views
check called for, and the sign-off run x4-record.

Outline
-------

The first synthesis of the derivative (commit debaf33) gave 56,431 cells,
11,896 of them registers, with 1,387 clock gates and 11,578.8 um2 with the
macros. The floorplan script's sizing rule, unchanged from the released
slice, then reported::

    floorplan: standard cells 8368.3 um2, macros 3357.4 um2, sum 11725.7 um2
    floorplan: at 50% the core less the keep-out must hold 23451.3 um2
    floorplan: die 204.984 x 128.250 um (aspect 1.598), core margin 1.08 um
    floorplan: keep-out from (153.738, 85.320) to the northeast corner, 51.246 x 42.930 um

That outline was fixed in ``flow/settings_x4.tcl`` and added to the
derivative's sign-off configuration as a die-area goal of 26,289 to
26,290 um2. The floorplan check gives a starting utilization of 49.9% on
the placed design.

Window band, judged at placement
--------------------------------

The same netlist was placed with the window band as a share of the wider
die (15% to 40%) and with the west band at the released width in microns
(29.4 um), which moves the lane pairs 2.5 um west and gives the width the
outline gained to the read side. Both worst paths lie inside the read
datapath (a chain of full adders from ``s1_window``), so the difference is
not a wire effect and may be placement noise. The second setting was kept
because it follows the data flow: the front end is the same at both lane
counts, and the read side doubles.

.. list-table::
   :header-rows: 1

   * - Window band
     - Placed instances
     - Setup at placement
   * - 15% to 40% of 204.984 um
     - 62,650
     - +53.2 ps
   * - west band at 29.4 um, as released
     - 62,948
     - +63.2 ps

Scan order, judged at the clock tree
------------------------------------

Both orders were built from the same synthesis and global placement in
build folders of their own, at commit 83d1a20 with the new ordering code in
the working tree, and compared after the tree's repair. FF hold by class
was read with the flow's constraints at the FF corner from the repaired
tree database.

.. list-table::
   :header-rows: 1

   * - Figure
     - By place (released)
     - By clock gate
   * - Links between flops under different clock gates (of 11,880)
     - 8,708
     - 1,681
   * - Scan link length at global placement
     - 88,305 um
     - 48,949 um
   * - Hold buffers inserted after the tree
     - 3,302
     - 2,361
   * - of which drive an SI pin
     - 924
     - 79
   * - FF hold before repair, scan links
     - -56.2 ps
     - -41.6 ps
   * - FF hold before repair, other endpoints
     - -26.7 ps
     - -26.6 ps
   * - FF hold after repair, both classes
     - +10.0 ps
     - +10.0 ps
   * - SS setup after repair
     - +4.4 ps
     - +0.4 ps
   * - Instances after the tree
     - 66,928
     - 66,100

The repair lifts both orders to its 10 ps margin, so the gain shows in the
buffer count and in the hold before repair, not in the worst slack after
it. The 1,681 links left are one a group boundary inside the fixed regions.
The order by clock gate was kept for the derivative (commit 7e6af0b). The
released grades keep the order by place, and the order by clock gate is
their next step. At two lanes, on a global placement of the 800 MHz grade,
the new order would cut the links across gates from 7,689 to 1,503. That
grade was not taken through the tree with it.

Sign-off, run x4-a
------------------

Run x4-a was ``make signoff LANES=4 THREADS=8 SIGNOFF_ARGS=--record``
from a clean checkout of commit 7e6af0b with an empty build folder. It
built the layout from synthesis to GDS, with the repair stage on the
extracted routes, and wrote the derivative's rows of ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS rle_slice-x4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL: func ff: m_axis_tdata[0] early arc 163.9 ps is +2.6% from the sign-off 159.7 ps, over 2.5%
    FAIL: shift ff: scan_out[0] early arc 178.1 ps is +2.7% from the sign-off 173.5 ps, over 2.5%
    signoff: FAIL: check-views

Every other own check passed: approved cells in the synthesized, placed,
repair-stage and final netlists (SLVT 0 of 64,067), floorplan and keep-out,
scan shift through all 16 chains, the four-state check, the clock report,
the margin report and each check's bad-input test.

The flow's hold repair added 2,361 buffers after the tree, 678 at global
route and 255 in the repair stage on extracted routes, which rerouted 562
nets and held the clock network. The final netlist holds 3,285 hold
buffers, 5.1% of its instances.

Margins by class (sign-off timing of run x4-a, from ``make
path-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold endpoints under 20 ps
   * - register to register (clk)
     - +68.8
     - +18.9
     - 1 of 11,709
   * - ``s_axis_`` inputs
     - +67.6
     - +20.8
     - 0 of 712
   * - register to macro
     - +812.5
     - +14.8
     - 181 of 740
   * - clk to clk_lite
     - +514.0
     - +16.4
     - 47 of 228
   * - scan links
     - +306.9
     - +14.6
     - 524 of 11,912
   * - ``m_axis_`` outputs
     - +387.1
     - +48.7
     - 0 of 264

The worst hold at FF, +14.6 ps, is a scan link inside the lane 1 channel
of window 1 (``data_q[11]`` to ``data_q[12]``), whose capture clock leaves
the tree 12 ps after its launch clock on another leaf.

Views check and the clock pin buffer
------------------------------------

The views check compares six named outputs' clock-to-output arcs in the
models with the sign-off timing, within 2.5%. In run x4-a the clk-domain
arcs at FF lay 2.1% to 2.7% above the sign-off figure, while those of
clk_lite agreed within 0.2%. The same pattern was seen on the 800 MHz grade
of release 1.1 (``s_axis_tready`` +2.3%, ``m_axis_tdata[0]`` +2.1%).

A probe on the database of x4-a, with the sign-off run's parasitics and
the hand-off constraints at FF, gave an arrival of 170.1 ps at
``m_axis_tdata[0]``, of which the layout's timer puts 5.7 ps in the clk
port's driving cell. The sign-off timing puts 9.4 ps there for the same
total (its hold slack and reference latency give 170.0 ps). The models are
written without a driving cell, so they carry the layout timer's split and
read 163.9 ps, where the check expects 159.7 ps. The sign-off run's
parasitics in place of the flow's moved the model's arc by 0.1 ps only, and
a model written by the sign-off timer itself could not read the layout
tool's database.

The split matters only because the clk port's net is long: it runs from
the pin on the south edge to the root buffer 51 um north of it, near the
centre of the die, and loads the driver with 7.7 fF. The clk_lite pin drives its delay
buffers 2 um away, and its arcs agree. The derivative therefore gets a
``BUFx12f_ASAP7_75t_L`` beside the clk pin after the tree is built
(commit 37538bd), ahead of the clk_lite balancing, which then adds a
fourth delay buffer. On that database, with sign-off timing of the slack
group alone, the views check passed::

    check_views: func ff m_axis_tdata[0] early arc 172.7 ps at 9.2 ps and 5 fF, sign-off 173.2 ps at FF (-0.3%)
    check_views: func ff m_axis_tvalid early arc 198.2 ps at 9.2 ps and 5 fF, sign-off 197.6 ps at FF (+0.3%)
    check_views: shift ff scan_out[0] early arc 187.2 ps at 9.2 ps and 5 fF, sign-off 187.1 ps at FF (+0.0%)
    check_views: func ss m_axis_tvalid late arc 444.8 ps at 19.5 ps and 5 fF, sign-off 439.2 ps at SS (+1.3%)
    check_views: PASS

The released grades keep their clock ports as released. A pin buffer is
the next step for them too, since their clk arcs show the same split.

Sign-off, run x4-record
-----------------------

Run x4-record was ``make signoff LANES=4 THREADS=8 SIGNOFF_ARGS=--record``
from a clean checkout of commit 37538bd, with the clock pin buffer, and an
empty build folder. It wrote the derivative's rows of ``runs/signoff.csv``
again, in 25 min 54 s::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS rle_slice-x4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_views: PASS
    check_cells: SLVT 0 of 64201 standard cells, 0.00%
    signoff: own checks PASS

The hold repair added 2,561 buffers after the tree, 747 at global route and
133 in the repair stage on the extracted routes, which rerouted 284 nets.
The final netlist holds 3,433 hold buffers, 5.3% of its 64,201 standard
cells. With the pin buffer the clk_lite balancing at the tree added a fourth
delay buffer and ended 15.5 ps late against clk, where run x4-a ended
13.3 ps early. Routing brought it back to 0.6 ps by sizing the delay
buffers. The run ended with 148 more hold buffers than run x4-a.

Margins by class (sign-off timing of run x4-record, ``make path-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Hold endpoints at FF under 20 ps
   * - ``s_axis_`` inputs
     - +55.7
     - +52.2
     - +19.0
     - 6 of 712
   * - register to register (clk)
     - +65.6
     - +58.2
     - +20.0
     - 1 of 11,709
   * - register to macro (estimate)
     - +809.7
     - +90.0
     - +15.0
     - 174 of 740
   * - clk to clk_lite
     - +516.7
     - +93.0
     - +20.6
     - 0 of 228
   * - scan links
     - +295.1
     - +40.9
     - +15.2
     - 509 of 11,912
   * - ``m_axis_`` outputs
     - +386.5
     - +116.4
     - +50.2
     - 0 of 264

The worst setup, +55.7 ps, is on the ``s_axis_`` input path into the input
stage's equality flags (``head_equal_q[2]``), 12 ps less than in run x4-a.
The worst hold at FF, +15.0 ps, is a window macro's write data input
(``u_window_ram_w0_l0`` ``wd_in[26]``), which rests on the memory's typical
view and is an estimate. The smallest margin of the views check is 11.1 ps
of hold at ``scan_in[5]`` (FF, both modes).

Function at four lanes
----------------------

``signoff run signoff/rle_slice-x4.toml --only lock,design,bench,mutants,coverage``
(run x4-function, commit 7e6af0b) is described in the verification
document, section Four-lane derivative. The released bench left the
patch builder's gap mutant (``rle_patch_builder.sv`` line 68, drawn at lane
2) alive, since none of its runs has a patched-base run whose widest gap
lies inside one four-value read. The derivative's own bench
(``variants/x4/rle_slice_x4_tb.sv``) catches it. It does not count at a
release, where the mutants figure stays 28 of 30 against the bar of 26.

Figures against the 800 MHz grade
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz grade (release-1.1)
     - Derivative (x4-record)
   * - LANES
     - 2
     - 4
   * - Die
     - 195.966 x 122.580 um
     - 204.984 x 128.250 um
   * - Setup at SS, func
     - +67.3 ps
     - +55.7 ps
   * - Hold at SS, TT, FF
     - +22.8, +14.2, +8.6 ps
     - +40.9, +24.5, +15.0 ps
   * - Scan order, clock pin
     - by place, no pin buffer
     - by clock gate, pin buffer
   * - Hold buffers in the final netlist
     - 3,838 (6.7%)
     - 3,433 (5.3%)
   * - SLVT share
     - 0%
     - 0%
   * - Placed standard cells
     - 57,419
     - 64,201
   * - Cell area, utilization
     - 8,920.9 um2, 52.9%
     - 9,982.0 um2, 52.5%
   * - Power, static IR drop VSS and VDD
     - 57.3 mW, 1.24% and 1.11%
     - 59.4 mW, 1.55% and 1.22%
   * - Window cycles, latency
     - 522 of 544, 277 of 280
     - 266 of 288, 149 of 152

Not run: the new scan order and the clock pin buffer on the released
grades beyond global placement, and routing inside the keep-out.
