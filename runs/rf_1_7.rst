The register-file derivative at its setup aim, and release 1.7
==============================================================

Release 1.7 lays out ``rle_slice-rf`` again to meet the product's setup aim
of +63.6 ps at SS, which release 1.6 missed at +51.7 ps, and adds
``rle_slice-rf-eco4``, a metal-only change on its spare cells (rle_slice
specification, section Release 1.7). Figures named "flow" are the
layout's own timing (``cts:``, ``grt:`` and ``eco:`` lines); sign-off
figures are the worst func SS setup and the worst hold over modes and
corners of a sign-off run.

Released layouts rebuilt
------------------------

The release changes flow scripts that the released configurations also run
(the hold and setup repairs, the repair after routing and the metal-only
stages). Each change is taken only where the derivative's settings ask for
it, or where a held spare is found. Rebuilt from synthesis at 68dae3b in an
empty build folder (``make ECO=eco3``, and ``make`` for the base's final
database), the final DEFs are byte for byte those of release 1.5:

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

Lane order
----------

Both lane orders of the window store were placed again from the released
synthesis with the present column step (east column 32.832 um east of the
west one), with the column order given in ``WINDOW_COLUMNS``, and measured
with ``scripts/read_path_wire.tcl`` and ``scripts/place_congestion.tcl``.
The placement with lanes 0 and 1 west is byte for byte the one released in
1.6.

.. list-table:: Store trials at placement, column step 0.432 um, the scripts of 8f716a3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lanes 0, 1 west, 2, 3 east
     - Lanes 0, 2 west, 1, 3 east
   * - Read path, file to register
     - 7,344 um
     - 11,440 um
   * - Read path, register to loads
     - 6,877 um
     - 5,315 um
   * - Read path, both
     - 14,221 um
     - 16,755 um
   * - Setup WNS after placement repair, ideal clocks
     - +61.5 ps
     - +70.6 ps
   * - Global route wire
     - 525,819 um
     - 526,895 um
   * - Die above 100% of routable tracks
     - 2.2%
     - 1.7%
   * - Overflow after the router's passes
     - none
     - 2 tracks (M6)
   * - Tightest gcell
     - 118% at (30.8, 44.5) um
     - 118% at (30.8, 70.7) um

With lanes 0 and 1 west the read path is 2,534 um shorter and the global
route ends without overflow, so the floorplan keeps that order. The other
order places with 9.1 ps more setup slack before the clock tree, on paths
that the tree and the repairs decide, and leaves two tracks of overflow.
In both the tightest routing lies over the west column, where wires to the
west band cross the store.

Setup attempts
--------------

Each attempt was planned here, with its expected figures, before its run.

Attempt 1, the branch rule and the repair's floor (planned at this commit)
    Every hold repair of the derivative (after the clock tree, on the
    global routes and after routing) leaves the nets from the input ports to
    their input buffers as they are (``port_hold_on_branches`` in
    ``flow/settings_rf.tcl``), so hold delay goes after the input buffer on
    the branches of the flops that need it. The repair after routing repairs
    setup to +64 ps, recovers power above +69 ps, repairs hold with a setup
    floor of +64 ps and repairs setup again after it. The RTL, floorplan,
    placement and clock tree are those of release 1.6.

    Expected: at the clock tree, the ``s_axis`` comparator path near
    +150 ps in the flow's timing, with about as many hold buffers as in
    1.6 (941 after the tree) and FF hold at least +10 ps. The rule was
    first tried on the clock-tree database of release 1.6 while it was
    written: 949 hold buffers against 941, 130 of them behind other cells
    against 481, and the flow's setup WNS after the tree's repair +47.0 ps
    against +4.9 ps, its worst path now a register path in the run splitter.
    After the repair that follows routing, sign-off setup at SS at or
    above +63.6 ps, limited by register paths (the worst was +68.0 ps in
    1.6), hold at FF at least +10 ps in every class and at most 1,617 hold
    buffers.

    Measured (working build at 66b6ce4, sign-off ``--only
    slack,electrical``): at the clock tree, the flow's setup WNS from the
    ``s_axis`` inputs +65.2 ps at SS and their FF hold +10.0 ps, the
    block's worst setup a run-splitter register path at +47.0 ps. After
    the repair that follows routing, sign-off setup at SS +76.2 ps, a
    register path from the input stage's lane select into the run
    splitter; the worst ``s_axis`` setup path, into ``head_equal_q[2]``,
    has +89.8 ps in the flow's timing. Hold at FF +6.6 ps at
    ``scan_in[10]`` into ``u_back_end.u_selector.rec_bytes[17]``, then
    +12.1 ps at ``s_axis_tdata[29]``; 1,572 hold buffers.

    The ``scan_in[10]`` path has no hold buffer. It had +14.3 ps in the
    flow's timing before the repair after routing. Power recovery sized its
    input buffer from ``BUFx3`` to ``BUFx2``, which sent the port's net back
    to the router, and the new route took 5.2 ps off the port's delay after
    hold repair had timed the old one, leaving +8.4 ps. The setup aim is
    met; the hold aim of +10 ps in the scan-in class is not.

Attempt 2, input buffers held after routing (planned at this commit)
    Attempt 1, with the nets from the input ports to their input buffers and
    the buffers themselves held through the whole repair after routing, as
    the clock nets are, so that no port net is routed again after hold
    repair has timed it. Only the repair after routing runs again, from the
    routed database of attempt 1.

    Expected: setup at SS within a few picoseconds of +76.2 ps, since the
    held buffers lie off the worst paths; hold at FF at least +10 ps in
    every class, ``scan_in[10]`` near +16 ps with a hold buffer after its
    input buffer; about 1,575 hold buffers.

    Measured (working build at 1fa2c66, sign-off ``--only
    slack,electrical``): setup at SS +81.3 ps, a register path from the run
    splitter into the run queue; hold at FF +12.2 ps at
    ``s_axis_tdata[29]`` into the input stage, the worst of every class;
    1,570 hold buffers. With the port nets held, power recovery kept its
    result this time: it resized 3,173 cells (2,649 to a smaller size, 425
    to another threshold voltage) above +69 ps and the repair sent 6,794
    nets to the router, against 1,457 in attempt 1, with no routing
    violation. The aims of setup and hold are met, so no third attempt was
    made and no leaf of the input stage was moved.

    The record run of attempt 2 (record-1.7-rf-a at 68dae3b) then gave
    SIGNOFF PASS with 46.256 mW at TT, but ``make spare-cost`` found 366 of
    10,651 ``clk`` endpoints (3.44%) with less setup slack than a spare's
    cost of 110.9 ps (24 trials, mean 74.9 ps), against under 3%: release
    1.6 had 302 below 101.5 ps. The power recovery that attempt 1 had taken
    back kept its result in attempt 2, and its downsizing spent the slack
    between +69 ps and about +110 ps on many ``clk`` paths of the west band
    (the run queue's ``head_q``, the run splitter's ``previous_q`` and the
    fill analyzer's ``max_q`` lead the list) for 0.02 mW.

Attempt 3, power recovery above a spare's cost (planned at this commit)
    Attempt 2, with the derivative's power recovery after routing kept to
    paths above +120 ps, over the worst spare cost measured (110.9 ps), so
    that it takes no ``clk`` path below what a spare costs. The layout is
    built again from the floorplan, which gives the same database up to the
    repair after routing.

    Expected: setup at SS near +81 ps and FF hold at least +10 ps in every
    class, as in attempt 2; about 1,570 hold buffers; fewer than 3% of
    ``clk`` endpoints below a spare's cost, near release 1.6's 302; power
    at TT within 0.1 mW of 46.26 mW.

    Measured (working build at 14697f9, sign-off ``--only
    slack,electrical``): power recovery took its result back, as in
    attempt 1, so the layout is attempt 1's with the repair of attempt 2:
    setup at SS +76.2 ps, hold at FF +12.9 ps, 1,573 hold buffers. ``make
    spare-cost MEMORY=rf`` found 729 of 10,651 ``clk`` endpoints (6.84%)
    below 112.8 ps (mean 71.8 ps). The recovery of attempt 2 had sized 99
    cells up as well as 2,649 down, and its setup was 5.1 ps better. The
    count below a spare's cost is therefore set by the many ``clk`` paths
    of the west band whose slack lies between about +76 and +113 ps
    (``u_run_splitter.pending_value_q``, ``u_run_queue.analysis_q``,
    ``u_run_splitter.pending_delta_q`` and ``rec_deltas`` lead), not by
    recovery.

Attempt 4, setup repaired above a spare's cost (planned at this commit)
    The setup aim was met in attempt 1 and the hold aim in attempt 2;
    attempts 3 and 4 are for the spare cost, the last planned. Attempt 3,
    with every setup repair of the derivative (after the tree, on the
    global routes and after routing) aimed at +120 ps, over the 111 to
    113 ps that a spare costs, power recovery above +125 ps and the hold
    repair's setup floor at +64 ps.

    Expected: fewer than 3% of ``clk`` endpoints below a spare's cost;
    setup at SS at or above +81 ps; FF hold at least +10 ps in every class;
    at most 1,617 hold buffers; power at TT up by 0.5 to 2 mW from
    46.26 mW, well under 57.52 mW.

    Measured (working build at 384b5d9, sign-off ``--only
    slack,electrical,power``): the repair met +120 ps at every stage with
    room to spare. The flow's setup WNS at SS was +154.9 ps after the
    tree's repair, +134.5 ps on the global routes and +149.0 ps after the
    repair that follows routing. Sign-off setup at SS +163.2 ps, a register
    path from the run splitter into the run queue's ``head_q``; hold at FF
    +12.7 ps at ``s_axis_tdata[40]`` into the input stage; 1,596 hold
    buffers; power at TT 46.275 mW. ``make spare-cost MEMORY=rf`` found
    no ``clk`` endpoint below a spare's cost of 104.1 ps (24 trials, mean
    67.5 ps). Every aim is met, and the released layout is this one.

The flow could have repaired setup this far from the start: the margins of
+10 ps at the tree and on the global routes, taken over from the product,
left the west band's paths where the placement put them. The product's
settings are unchanged, so that its layout rebuilds byte for byte.

.. list-table:: Attempts on rle_slice-rf, sign-off figures
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Attempt
     - Setup SS
     - Hold FF
     - Hold buffers
     - Power TT
     - ``clk`` endpoints below a spare's cost
     - Commit
   * - release 1.6
     - +51.7 ps
     - +12.2 ps
     - 1,536
     - 46.275 mW
     - 302 (2.84%) below 101.5 ps
     - d8917a6
   * - 1
     - +76.2 ps
     - +6.6 ps
     - 1,572
     - not run
     - not run
     - 66b6ce4
   * - 2
     - +81.3 ps
     - +12.2 ps
     - 1,570
     - 46.256 mW
     - 366 (3.44%) below 110.9 ps
     - 1fa2c66
   * - 3
     - +76.2 ps
     - +12.9 ps
     - 1,573
     - not run
     - 729 (6.84%) below 112.8 ps
     - 14697f9
   * - 4
     - +163.2 ps
     - +12.7 ps
     - 1,596
     - 46.275 mW
     - 0 below 104.1 ps
     - 384b5d9

What failed on the way
----------------------

* Attempt 1 left ``scan_in[10]`` at +6.6 ps of hold at FF, as above, since
  recovery resized an input buffer after hold repair had timed its port's
  net. Attempt 2 holds the input buffers through the repair after routing.
* The first run of the metal-only stages stopped at the patch step with
  ``ODB-0370`` (a pin of a held instance cannot be disconnected): the
  derivative's spares and tie nets are held against repair from the
  floorplan on, which eco2's were not. The patch step now releases a held
  spare or net before it cuts its pin, and writes the layout as DEF, which
  keeps no hold. The released eco3 has no held spare and is built as
  before.
* A record run of attempt 2 (record-1.7-rf-a at 68dae3b) passed sign-off,
  and its own checks found the spare cost above, which led to attempts 3
  and 4. Its rows were not kept. The derivative's settings were changed
  while its own checks ran, and one of them rebuilt the layout in the
  middle, so its later own checks read attempt 3's layout: the power
  breakdown then failed, finding fill cells that the sign-off's power
  report did not have. A record run and setting changes are no longer made
  in one build at the same time.
* The first ``rle_slice-rf-eco4`` layout was built at four threads, on the
  layout of attempt 2. It was rebuilt at eight threads, the count of every
  other stage, and again on the layout of attempt 4.

The ECO
-------

``make MEMORY=rf ECO=eco4`` took 1 min 17 s from the derivative's final
database to the ECO's GDS at eight threads. The patch found five changed
registers and one new one (``u_csr.queue_full_irq_enable``), with 16
inputs. Synthesis mapped the corrections onto 29 spare gates (9
``INVx1``, 11 ``NAND2x1``, 9 ``NOR2x1``), and the new register took
``spare_03_flop``, the ``clk_lite`` spare flop nearest the register block.
The gates went to clusters 03, 06, 10 and 19, and 52 nets were rerouted
with no router violation, wiring fault or antenna violation. Into the six
patched data pins the setup slack is +766.6 ps at SS and the hold slack
+31.7 ps at FF in the flow's timing.

.. list-table:: rle_slice-rf-eco4 against its start, runs record-1.7-rf and record-1.7-rf-eco4 at 384b5d9
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan
     - ``rle_slice-rf``
     - ``rle_slice-rf-eco4``
   * - Spare gates and flops in use
     - at most 40; 1
     - 0; 0
     - 29; 1
   * - Clusters used
     - three to five of 11, 03, 04, 19, 10
     - none
     - 03, 06, 10, 19
   * - ``nets_rerouted``
     - at most 120
     - 
     - 52
   * - ``cells_added``, ``removed``, ``moved``, ``resized``
     - 0 each
     - 
     - 0 each
   * - Setup at SS
     - the start's within 1 ps
     - +163.2 ps
     - +163.2 ps
   * - Hold at FF
     - the start's within 1 ps
     - +12.7 ps
     - +12.7 ps
   * - Power at TT
     - within 0.1 mW
     - 46.275 mW
     - 46.276 mW
   * - ``clk`` endpoints below a spare's cost
     - under 3%
     - none below 104.1 ps
     - none below 104.9 ps
   * - Spare reach
     - at most 20 um
     - 19.23 um
     - 19.23 um

Record runs
-----------

Run record-1.7-rf is ``make signoff MEMORY=rf SIGNOFF_ARGS=--record
THREADS=8`` and run record-1.7-rf-eco4 ``make signoff MEMORY=rf ECO=eco4
SIGNOFF_ARGS=--record THREADS=8``, both at 384b5d9 in the working build,
side by side. Both gave SIGNOFF PASS, and every own check passed. The
last lines of the two reports::

    PASS  goals        7 of 7 items passed, 0 s
    figures: ... power_mw=46.275 period_ns=1.25 setup_slack_ns=0.16322 hold_slack_ns=0.012711 ...
    SIGNOFF PASS rle_slice-rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  frozen       7 of 7 items passed, 243 s
    PASS  goals        12 of 12 items passed, 0 s
    figures: ... power_mw=46.276 period_ns=1.25 setup_slack_ns=0.16322 hold_slack_ns=0.012668 ...
    SIGNOFF PASS rle_slice-rf-eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals of the ECO read ``cells_added 0``, ``cells_removed 0``,
``cells_moved 0``, ``cells_resized 0`` and ``nets_rerouted 52 (at most
120)``, and equivalence proved 11,167 registers' next states and 307
outputs equal to the synthesis of the RTL with the three patches. The
margin report of the derivative gives hold at FF by class from +12.7 ps
(``s_axis`` inputs) and +14.6 ps (scan inputs and links) up, every class
at least +10 ps, with 1,596 hold buffers (1,185 on data, 358 on scan
links, 40 at the files' inputs).

Release runs
------------

Runs release-1.7-rf and release-1.7-rf-eco4 are ``make signoff MEMORY=rf
SIGNOFF_ARGS=--release THREADS=8`` and ``make signoff MEMORY=rf ECO=eco4
SIGNOFF_ARGS=--release THREADS=8``, from one clean checkout of ee5683b with
an empty build folder and the locked copy beside it. The ECO's run was
started when the derivative's final database was built, because the
derivative's own make does not take the lock under which the ECO builds
its start; a first start of both at once was stopped while the approved
cell list was being written. The final DEFs equal those of the record
builds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Final DEF, SHA-256
   * - ``rle_slice-rf``
     - 37e7536625011d00d523da93325cc9402f2fcc8537c7c8faa073b53d754fab3d
   * - ``rle_slice-rf-eco4``
     - daa48504658556db646cd9e9294571c0c0a9756a2a992bcf6813d863a798db6e

The last lines of the two reports::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rle_slice-rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 208 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rle_slice-rf-eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
