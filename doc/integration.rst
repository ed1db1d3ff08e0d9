===========================
rle_slice integration notes
===========================

The block is delivered as a hard macro. ``make views`` builds every hand-off
view from the repository into ``build/rle_slice``, and ``make signoff`` signs
off the same database.

Views
=====

``make views`` writes every hand-off view under its hand-off name into
``build/rle_slice/views``, from the final database of the layout. Each
timing model is written in a session of its own with one corner loaded, so
the fast model never takes the slow clock-to-output.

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
       edge), supply pins on M9, obstructions over the whole outline on M1
       to M9, which cover the keep-out. ``clk`` and ``clk_lite`` are clock
       pins. It has no antenna data, since the kit has no antenna rules.
   * - Netlist
     - ``rle_slice.v``
     - Flat netlist of the final database, without taps, fillers and supply
       connections.
   * - Parasitics
     - ``rle_slice.spef``
     - One file, since the layout is extracted once with the kit's single
       rule file. It serves the SS and the FF corner alike, so it carries no
       corner-specific RC.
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
       arcs, and the clock pins carry their tree delays, minimum period and
       pulse width. The 36 AXI4-Lite inputs that no register reads have no
       arcs. The models are written without driving cells on the ports, so
       no arc holds the delay of a clock driver.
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

Every model shares these limits. Clock-to-output arcs are at nominal delay,
without the block's 5% on-chip variation derate, while the input checks
include it. Macro paths rest on the memories'
typical-only views derated by 10%, so they are estimates.

Views check
-----------

``make check-views``, which ``make signoff`` runs, reads the views together
and fails where they disagree or where a view cannot be read. It compares
the pins and their directions in the LEF, the four models, the netlist and
the SPEF, and requires a GDS label for every LEF pin on a shape of that pin
and layer. It checks the LEF outline against the frozen die, the LEF
obstructions on M1 to M4 over the keep-out, and the SDC port delays
against the budgets of the rle_slice interface document, section Port
timing.

The models are checked against the budgets as follows. An input must meet
S + L + D + U\ :sub:`setup` <= T and H + U\ :sub:`hold` <= L. An output
must meet C\ :sub:`late` + D + U\ :sub:`setup` <= T + L and
C\ :sub:`early` >= L + U\ :sub:`hold`. S and H are the model's setup and
hold values and C its clock-to-output, all referred to the clock pin. L is
the mean register arrival of the budget's clock, measured in the session
that wrote the model, so it holds no driver delay either. D is the port's
budget, U the clock uncertainty of the mode's SDC and T the time from the
launch to the capture edge, the period or 1.25 ns where a port's arcs reach
the other clock. Tables are read at an ideal clock edge, input transitions
of 0 to 20 ps and the 5 fF output load of sign-off.

On the database of run final-signoff the check passes. The smallest
margins are 113.7 ps of setup at ``s_axis_tdata[2]`` (functional, SS) and
7.8 ps of hold at ``scan_in[10]`` (FF, both modes). The mean register
arrivals without a clock driver are 190.7 and 117.9 ps for ``clk`` and
213.4 and 123.3 ps for ``clk_lite`` at SS and FF.

Outline and pins
================

The outline is 195.966 x 122.580 um, fixed at RTL freeze. The northeast
corner, from (146.934, 81.540) um to the die's corner, is a keep-out for the
chip's process-monitor ring oscillators: it holds no cells and no shapes on
M1 to M4. The block's power straps on M5 to M9 cross it.

The input stream ``s_axis_*`` has its pins on the west edge and the output
stream ``m_axis_*`` on the east edge below the keep-out. The AXI4-Lite port,
``irq``, the scan pins, ``clk``, ``clk_lite``, ``rst_n`` and
``s_axil_aresetn`` are on the south edge. Signal wires use M2 to M7 (the
limit is M1 to M7), M8 and M9 carry power only, and VDD and VSS are pins on
M9.

Clocks and resets
=================

``clk`` (1.25 ns) and ``clk_lite`` (2.5 ns, ``clk`` divided by two) must
reach their pins with rising edges aligned within 40 ps. The block's
constraints add this skew to the uncertainty between the two clocks in both
modes, and the block is signed off with it. Inside the block the ``clk_lite``
tree is balanced to the mean register arrival of ``clk`` (219.0 ps at SS
and 128.4 ps at FF for ``clk``, 219.5 and 126.0 ps for ``clk_lite``, from
the clock report of run final-signoff). In scan shift
one 10 ns test clock drives both pins.

Both resets are synchronous and active low: ``rst_n`` to ``clk`` for at
least 4 cycles, ``s_axil_aresetn`` to ``clk_lite`` for at least 2 cycles.

Scan
====

16 chains run from ``scan_in[i]`` to ``scan_out[i]``, 675 or 676 flops each,
with ``scan_en`` high during shift. Each chain returns its input unchanged
after its length in shift cycles. The chain order is written to
``build/rle_slice/scan_chains.txt`` by the flow.

Power
=====

The block's static drop at its workload power (57.2 mW, with 2.0 mW for each
window macro and 1.0 mW for each gap-list macro) is 1.24% on VSS and 1.11%
on VDD, fed at its M9 pins with ideal supplies. The chip's grid must keep its
own drop to the block's pins within the rest of the 2% budget.

Memory macro timing rests on the kit's typical views, derated by 10% at
every corner, so paths to and from the macros are estimates.
