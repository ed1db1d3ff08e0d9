Stripe length queue ECO for release 1.4
=======================================

The stripe length queue was added by an ECO to each of the three release 1.3
databases (rle_slice specification, section Stripe length queue (ECO
configurations)). The trials below were made from the working tree between
commits 4613e38 and a82066e on the 800 MHz grade first, then on the other
two with the same script. Their figures are the layout's own timing after the
repair stage (``function eco: after``), and where a sign-off run is named,
the sign-off's worst func SS setup and worst hold over modes and corners.

Base rebuilds and own checks side by side
-----------------------------------------

Run race (a clean checkout of 4d77b10 in one empty build folder) started
``make signoff`` at 800 MHz and, one minute later, ``make signoff GRADE=900``.
Both gave ``SIGNOFF PASS ...: 29 passed`` and ``signoff: own checks PASS``, with
every bad-input test writing under its configuration's folder. The three base
layouts were also rebuilt from a checkout of release 1.3 (e586314). Their final
DEFs are byte for byte those of run race and of the derivative built beside it:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF, SHA-256 (first 16 digits)
   * - rle_slice
     - e2d5ca44254009ef
   * - rle_slice-900
     - ba4bbfd41e7c9524
   * - rle_slice-x4
     - 04863e25d1a5f4d3

What failed on the way
----------------------

* The first patch compared each register's cone by structure between the
  base synthesis and the reference. Synthesis had restructured unchanged
  logic all over the block, so 8,567 registers read as changed. The patch
  now compares next states by random simulation of both netlists
  (``flow/eco_patch.py``), which found the 35 registers that changed: the
  read data, both responses and ``irq``.
* The reference gates ``irq_enable`` (three bits) with a clock gate that the
  base (two bits, ungated) lacks. A new register behind a gate that the base
  does not have is built without it, its enable folded into its next state.
* The frozen check counted 68 start cells moved, which repair had shifted by
  a site. They are put back before every legalization, as in the repair after
  routing.
* Sign-off's equivalence found 105 registers different from the reference.
  A scan run inserted after a chain's last flop had taken over a pin whose
  path to ``scan_out`` ran through functional inverters, and cut the fill
  analyzer's logic. Runs now go ahead of a chain flop and take only its SI
  pin. Two reused nets had matched new logic over random cycles with inputs
  at one half, and ``s_axil_rdata[1]`` changed only behind a read enable that
  is seldom on. The simulation now runs seven segments with inputs at 1/2,
  1/4, 3/4, 1/8, 7/8, 1/16 and 15/16, and a register whose reference logic
  reads a new register is changed. Equivalence then passed.
* New flops stitched one by one at their nearest links crossed clock leaves
  at every link, and hold repair put in 1,098 buffers. Runs of flops on one
  leaf go into a chain whole, and hold repair put in 55.
* Sign-off found 85 pins over the slew limit on new nets of many loads, and
  then at 900 MHz one new scan link 3% over it. The repair stage now repairs
  slew and load first, with 10% in hand.

Setup
-----

The new running length first went through a 32-bit carry chain from the
byte count (-398 ps before repair, +40.9 ps after). New leaves on the
counters' parent nets slowed those parents and with them the counters' own
increments, whose start cells repair may not size. These changes were tried
in turn at 800 MHz, each judged at the layout's timing after repair (the
base reads +61.9 ps there and +73.6 ps at sign-off):

.. list-table::
   :header-rows: 1

   * - Change
     - Setup (ps)
     - Limiting path
   * - New leaves as copies of the nearest counter leaf, four on one parent
     - +40.7
     - ``counter[4][0]`` to ``counter[4][31]``, launched 12 ps later
   * - New leaves spread over the three parents of the counters' leaves
     - +49.1
     - ``stat_stripe`` to ``counter[6][31]``, its output 16 ps slower
   * - New leaves of the tree's buffer with the smaller input
     - +50.4
     - as above
   * - Start registers on clk drive their new loads through a buffer beside
       them
     - +54.2
     - ``stat_stripe`` to ``counter[6][31]``
   * - All new clk leaves on one branch buffer beside the counters' parent
     - +50.4
     - ``counter[4][0]`` to ``counter[4][31]``
   * - Every start net with new loads isolated
     - +11.0
     - the new length path, through the isolating buffer
   * - Carry select of the upper 26 bits (RTL), only start nets under 400 ps
       of estimated slack isolated
     - +56.9
     - ``stat_bytes[0]`` to ``counter[5][31]``
   * - Branch of the smaller buffer (900 MHz: +14.9 to +32.2 ps)
     - +58.1
     - counters
   * - Slew repair first, then the upper increment kept in a register
       (RTL, 26 more flops), since repair had left a 26-bit carry chain on
       the length path (+20.8 ps)
     - +41.0 to +44.0
     - ``counter[4][0]`` to ``counter[4][31]``

The last row is the flow as committed. The sign-off reads 13 to 17 ps
above the layout here. The counters' increments launch a few ps later and
drive more wire after the router's incremental pass, and repair holds
every start cell, so the ECO's setup at 800 MHz and in the derivative stays
under the aim of the release 1.3 figure less 10 ps. The record and release
runs below give the figures.

Record and release runs
-----------------------

Record runs record-1.4, record-1.4-900 and record-1.4-x4 (``make signoff
ECO=eco1 SIGNOFF_ARGS=--record`` from a clean checkout of eb089de, side by
side at five threads) each gave ``SIGNOFF PASS ...: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``, with the frozen
check passed, and ``signoff: own checks PASS``. An earlier start at bbe975e
passed the sign-off but failed the floorplan check: the new flops had taken
the scan_en net of their chain neighbour, and one net drove 44 pins, over
the limit of 32. Each new flop now takes the nearest scan_en net with room.

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz, 1.3 to 1.4
     - 900 MHz, 1.3 to 1.4
     - Four lanes, 1.3 to 1.4
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - 1,307, 114, 0
     - 1,276, 141, 0
     - 1,424, 171, 0
   * - ``nets_rerouted``
     - 2,051
     - 2,115
     - 2,295
   * - Setup at SS (func)
     - +73.6 to +60.8 ps
     - +35.3 to +28.0 ps
     - +66.1 to +48.0 ps
   * - Hold at SS, FF
     - +38.2, +14.2 to +38.2, +14.4 ps
     - +37.6, +13.8 to +41.3, +13.9 ps
     - +38.2, +14.6 to +40.8, +14.3 ps
   * - Hold buffers in the final netlist
     - 1,409 to 1,569
     - 1,426 to 1,529
     - 1,375 to 1,589
   * - Placed cells, utilization
     - 54,795 to 55,988, 51.93 to 52.65%
     - 55,098 to 56,233, 51.70 to 52.40%
     - 62,153 to 63,406, 51.69 to 52.35%
   * - Power at TT (estimate)
     - 57.109 to 57.452 mW
     - 61.771 to 62.167 mW
     - 59.225 to 59.569 mW
   * - Scan chains
     - 16 of 675 or 676 to 16 of 689 or 690
     - the same
     - 16 of 758, 14 or 15 flops more each

Hold at FF and setup at SS by class of path, 800 MHz, base (run race, equal
to release-1.3) to record-1.4, from the margin report:

.. list-table::
   :header-rows: 1

   * - Class
     - Hold at FF (ps)
     - Endpoints
     - Setup at SS (ps)
   * - clk to clk
     - +14.66 to +14.58
     - 10,409 to 10,603
     - +73.61 to +60.81
   * - clk to clk_lite
     - +16.35 to +15.67
     - 228 to 264
     - +553.79 to +361.30
   * - clk_lite to clk
     - +21.07 to +24.51
     - 228 to 364
     - 
   * - clk_lite to clk_lite
     - +39.37 to +33.28
     - 279 to 317
     - 
   * - register to macro (estimate)
     - +14.97 to +14.95
     - 740
     - +834.99 to +834.99
   * - s_axis inputs
     - +15.15 to +17.13
     - 712
     - 
   * - s_axil inputs
     - +16.00 to +16.71
     - 52 to 55
     - 
   * - scan links
     - +14.25 to +14.39
     - 10,818 to 11,050
     - 

At 900 MHz the worst FF hold by class is +13.87 ps on scan links (base
+13.82), and at four lanes +14.33 ps on scan links. At 900 MHz setup is
limited by ``u_read_datapath.stored[18]`` to ``br_above[3]`` (+28.0 ps), and
at four lanes by ``s_axis_tdata[97]`` into ``u_in_stage.head_equal_q[1]``
(+48.0 ps), an input that gained hold buffers when the new leaves moved its
capture clock.

Release runs release-1.4, release-1.4-900 and release-1.4-x4 (``make
signoff ECO=eco1 SIGNOFF_ARGS=--release`` at five threads) were started at
once from one clean checkout of 1861377 in one empty build folder, so that
the three bases and the three ECOs were built side by side. The 900 MHz and
four-lane runs each gave ``SIGNOFF PASS ...: 30 passed; not applicable:
antenna, rebuilt, levels, faults``, with the frozen check, the goals (10 of
10) and the record (20 of 20) passed, and ``signoff: own checks PASS``. The
800 MHz sign-off process was killed by the kernel for memory (``Out of
memory: Killed process ... (python3)``) while the own checks of
record-1.4-x4 still ran beside the three. It was started again by the same
command in the same checkout and build folder, which rebuilt nothing, and
gave the same verdict and own checks. The three bases' final DEFs in this
build equal those of release 1.3 (table above), and the three ECO final
DEFs equal those of the record runs.
