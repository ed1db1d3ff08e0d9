===========================
rle_slice integration notes
===========================

The block is delivered as a hard macro. ``make views`` builds every hand-off
view from the repository into ``build/rle_slice``, and ``make signoff`` signs
off the same database.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``6_final.gds``
     - Standard cells as instances of the kit's cells. The ten memory macros
       are empty cells named ``fakeram7_128x64`` and ``fakeregfile_64x64``,
       to be replaced by the memory views at chip assembly.
   * - Abstract
     - ``rle_slice.lef``
     - Outline, signal pins on M4 (west and east edges) and M5 (south
       edge), supply pins on M9, obstructions on M1 to M9.
   * - Timing models
     - ``rle_slice_ss.lib``, ``rle_slice_ff.lib``
     - Functional mode (``scan_en`` held at 0), one corner a session, written
       from constraints without driving cells on the ports.
   * - Netlist
     - ``6_final.v``
     - Without taps and fillers.
   * - Parasitics
     - ``6_final.spef``
     - Extracted from the final layout.
   * - Constraints
     - ``6_final.sdc``, ``constraints/``
     - Functional mode; the shift mode is ``constraints/rle_slice.shift.sdc``.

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
