900 MHz grade
=============

The 900 MHz grade is the released RTL at LANES = 2 in the frozen outline,
with ``clk`` at 1.111 ns and ``clk_lite`` at 2.222 ns. Pins, macros,
keep-out, port budgets in ps and the approved cell list are those of the
800 MHz grade. ``make ... GRADE=900`` builds it in ``build/rle_slice-900``
and signs it off with ``signoff/rle_slice-900.toml``.

Plan
----

At 1.111 ns every path loses 139 ps against 800 MHz. The margin report of
run closure (run record *Timing margin by class of path*) then leaves two
classes short, and every other class more than 100 ps in hand.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Class
     - At 800 MHz (ps)
     - At 900 MHz, estimated (ps)
     - Worst path at 800 MHz
   * - Register to register, ``clk``
     - +67.3
     - -72
     - ``s1_window`` to ``br_above[31]``, 31 cells, 1,026 ps of logic:
       604 ps in RVT cells (an AND chain to the end) and 423 ps in LVT
   * - ``s_axis_`` inputs
     - +96.4
     - -43
     - ``s_axis_tdata[2]`` to ``head_equal_q[1]``, 590 ps after the pin,
       all RVT: two hold buffers (70 ps), the input buffer (54 ps), then
       XOR, AO221, OR5 (103 ps), OR4 (114 ps), NOR2 and AO332

The kit's SS Liberty gives LVT cells 0.76 to 0.81 of the RVT delay and SLVT
cells 0.81 to 0.85 of the LVT delay (INVx1, BUFx2, NAND2xp5, AND3x1, OR2x2,
AO21x1, AO32x1, XNOR2x2 and MAJx2 at 20 ps input transition and 23 fF).
Both short paths are made of small RVT and LVT cells, so the threshold
voltage of the critical cells alone covers them: RVT to LVT is worth about
140 ps on the register path and 135 ps on the input path, and LVT to SLVT a
further 75 ps on the register path. The plan was therefore, per class:

* Register to register: repair's threshold-voltage swap on the critical
  cells, with the SLVT views added to the layout. RVT stays the first
  flavor, so flops and clock gates stay RVT and LVT, and the approved list
  bars SLVT flops, latches and clock gates.
* ``s_axis_`` inputs: the same swap. Placement of the compare logic against
  the west pins, the tree's latency at the input registers and useful skew
  were held back for a second attempt, since each costs hold at FF on the
  same paths.
* Every other class: nothing.

Each idea was to be judged at placement and at global route before
detailed routing, and the SLVT share against its limit of 35%.

Trial 900-a (commit 0646e06)
----------------------------

The flow of release 1.0 with the SLVT views read in layout. Its own timing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - 800 MHz, release 1.0 (ps)
   * - Placement, after repair
     - +60.4
     - not timed
     - +71.0
   * - Clock tree, after repair
     - +4.8
     - +10.0
     - +36.9 / +9.9
   * - Global route, before repair
     - -12.2
     - -1.1
     -
   * - Global route, after repair
     - +26.7
     - +10.8
     - +41.2 / +11.0
   * - Detailed route, extracted
     - +37.7
     - +9.3
     - +55.8 / +9.3

Both classes closed at placement, global routing had no overflow beyond
six gcell edges over the adjusted capacity with free tracks (as at 800
MHz), and the router left no violation. Repair changed the threshold
voltage of 13,333 cells at placement, 4,723 after the tree and 7,634 at
global route (7,232, 2,676 and 1,513 at 800 MHz). Of the 58,261 standard
cells of the final netlist, 904 are SLVT (1.55%). The sign-off run of this layout
(``signoff run signoff/rle_slice-900.toml``, not recorded) passed every
check but the record, which had no row for the grade yet: setup +42.9 ps
and hold +9.2 ps. The hold at FF sat on scan links, as at 800 MHz, and the
second and third attempts were not needed for setup.

Closure 900 (commit 3106199)
----------------------------

The repair stage on the extracted routes (``flow/eco.tcl``, database
``5_2_eco.odb``) was added between detailed routing and the final
database, for this grade only. It extracts the routed database, repairs
setup and then hold to a margin of 16 ps at the ends that miss it, with the
clock network held and every unchanged cell locked, and routes the changed
nets again::

    eco: before at ff, setup WNS 305.2 ps TNS 0.0 ps, hold WNS 9.3 ps TNS 0.0 ps
    eco: 477 cells added, 5 resized, 0 removed, 1 unchanged cells put back in place
    eco: 965 nets to route again, 0 of them clock nets
    eco: 0 router violations
    eco: after at ss, setup WNS 37.7 ps TNS 0.0 ps, hold WNS 37.4 ps TNS 0.0 ps
    eco: after at ff, setup WNS 305.2 ps TNS 0.0 ps, hold WNS 15.6 ps TNS 0.0 ps

Run closure-900 is ``signoff run signoff/rle_slice-900.toml --record`` on
that layout, which wrote the grade's rows of ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rle_slice-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks then passed on the same build, with ``GRADE=900``, as listed
in the last section.

.. list-table:: Trial 900-a and closure-900, sign-off figures
   :header-rows: 1

   * - Figure
     - 900-a
     - closure-900
     - release-1.0 (800 MHz)
   * - Setup, func SS / TT / FF (ps)
     - +42.9 / +191.1 / +276.9
     - +43.0 / +192.5 / +277.0
     - +67.3 / +317.4 / +415.8
   * - Setup, shift SS (ps)
     - +6,491.9
     - +6,492.0
     - +6,596.4
   * - Hold, SS / TT / FF (ps)
     - +33.5 / +20.3 / +9.2
     - +37.2 / +24.4 / +13.4
     - +22.8 / +14.2 / +8.6
   * - SLVT share of the final netlist
     - 904 of 58,261, 1.55%
     - 904 of 58,738, 1.54%
     - 0
   * - Hold buffers inserted (tree / global route / repair stage)
     - 3,404 / 1,029 / none
     - 3,404 / 1,029 / 477
     - 2,946 / 894 / none
   * - Hold buffers in the final netlist
     - not counted
     - 4,911
     - 3,838
   * - Placed cells
     - 58,261
     - 58,738
     - 57,419
   * - Standard-cell area (um2)
     - 8,945.9
     - 8,980.8
     - 8,920.9
   * - Utilization of the core (%)
     - 53.05
     - 53.20
     - 52.94
   * - Power at TT (mW)
     - 61.90
     - 61.91
     - 57.3
   * - IR drop VDD / VSS (%)
     - 1.525 / 1.395
     - 1.525 / 1.395
     - 1.11 / 1.24
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The power run simulates the workload at the grade's period, so the logic's
share follows the clock. The memories' power is the specification's, 2.0
and 1.0 mW a macro, stated at 800 MHz. ``make ir-estimate GRADE=900``
scales that by 900/800 in a copy of the configuration and runs the power
and drop checks alone: 64.2 mW, and a drop of 1.525% on VDD and 1.41% on
VSS. That figure is an estimate.

Margin by class
---------------

``make path-classes GRADE=900`` on run closure-900, functional mode. The
800 MHz column is run closure.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 12 28

   * - Class
     - Setup SS
     - Hold FF
     - Setup SS, 800 MHz
     - Hold FF, 800 MHz
     - Path that sets the worst at 900 MHz
   * - Register to register, ``clk``
     - 49.9
     - 16.8
     - 67.3
     - 19.0
     - setup: ``length_q[7]`` to ``pending_delta_q[0][51]`` (run
       splitter)
   * - ``s_axis_`` inputs
     - 47.4
     - 24.2
     - 96.4
     - 13.8
     - setup: ``s_axis_tdata[182]`` to ``head_equal_q[3]``
   * - ``scan_out``, functional mode
     - 43.0
     - 26.8
     - 286.4
     - 18.9
     - setup: ``stored_or_q[43]`` to ``scan_out[3]``, 600 ps budget
   * - ``m_axis_`` inputs
     - 151.6
     - 35.7
     - 248.9
     - 27.7
     - ``m_axis_tready`` to ``out_data[262]``
   * - ``m_axis_`` outputs
     - 207.4
     - 53.4
     - 319.5
     - 52.1
     - ``m_axis_tdata[0]``
   * - Register to macro
     - 663.4
     - 14.1
     - 848.3
     - 12.5
     - hold: ``data_q[46]`` to a window macro's ``wd_in[46]``
   * - ``clk`` to ``clk_lite``
     - 402.9
     - 17.9
     - 539.3
     - 13.5
     - hold: ``counter[0][27]`` to ``snapshot[0][27]``
   * - ``rst_n``, ``s_axil_aresetn``
     - 267.3
     - 16.4
     - 423.6
     - 12.8
     - hold: ``s_axil_aresetn`` to the reset synchronizer
   * - ``s_axil_`` inputs
     - 454.5
     - 16.4
     - 681.3
     - 12.4
     - hold: ``s_axil_wvalid`` to ``s_axil_awready``
   * - ``scan_in``
     - 271.2
     - 22.3
     - 419.0
     - 8.6
     - hold: ``scan_in[3]`` to ``rec_deltas[62]/SI``
   * - Scan links
     - 43.0
     - 13.4
     - 286.4
     - 8.6
     - hold: ``fifo_data[20]`` to ``fifo_data[259]/SI`` (read datapath),
       under two clock gates 24 ps apart

The worst hold is now a scan link between registers of two clock gates,
not a port wire, and the ``scan_in`` class gained 13.7 ps from the repair
stage.

What stays open
---------------

* The hold margin at FF is 13.4 ps on a scan link. Chain ordering under one
  clock gate (run record *Timing margin by class of path*) was not tried.
* The second and third attempts of the plan (input placement, tree latency
  at the input registers, useful skew) were not needed and not run.
* Memory power, timing and drop rest on typical-only views and the
  specification's macro power, so they are estimates, as at 800 MHz.
