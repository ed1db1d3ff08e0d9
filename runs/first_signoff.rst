First full sign-off
===================

The first whole sign-off of the routed block (``make signoff`` from an empty
build folder at commit df73aec, eight threads, 15 minutes 43 seconds from
synthesis to the last own check) passed 27 checks and failed one: the static
drop on VSS.

::

    FAIL  ir           1 of 2 items passed, 735 s
            fail drop/VSS: 2.1976 % (at most 2), 15.4 mV at u_back_end.u_gap_ram.u_gap_ram_0 (151.114, 67.392)
    SIGNOFF FAIL rle_slice (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cause
-----

The voltage map of the run put the two worst points on the gap-list macros
(15.4 and 15.1 mV on VSS, 9.8 and 10.5 mV on VDD), while the standard cells
between them saw at most 9.3 mV and the window macros at most 8.7 mV. The
gap-list macros sit against the keep-out's south edge, and their supply pins
(M4 stripes) reached the core grid only through 0.12 um M5 straps of the
macro grid, which met core M6 straps every 10.8 um. About 6 mV of the drop
lay in those M5 straps.

Fix
---

The gap-list macros got a macro grid of their own: M5 straps of 0.216 um
(the next legal width up from 0.12 um is 0.216 um), M6 straps every 2.7 um,
and vias from M6 to M7 at the cut pitch that the V6 spacing rule needs. The
window macros keep their grid. Only the power grid stage changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (df73aec)
     - After (the commit that adds the gap-list grid)
   * - Drop on VSS
     - 2.20% (15.4 mV)
     - 1.24% (8.7 mV)
   * - Drop on VDD
     - 1.50% (10.5 mV)
     - 1.12% (7.8 mV)
   * - Power at the workload
     - 57.2 mW
     - 57.2 mW

The after figures come from ``signoff run --only power,ir`` on the rebuilt
layout. The whole sign-off run on it then failed DRC alone: 16 V6 spacing
markers where a core M7 strap crossed the new grid's west edge, so that
core and macro grid each made part of its M6 to M7 vias, 0.2 um apart. A
halo of 0.6 um around the gap-list macro grid put that strap wholly inside
it, and DRC came out clean (record *Sign-off of the frozen RTL*).

Other figures of the first run
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +67.4 / +296.6 / +372.2 ps
   * - Setup slack, shift, SS / TT / FF
     - +6,590.8 / +6,701.8 / +6,762.4 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +27.9 / +17.7 / +8.4 ps
   * - Clock skew, latency (clk, SS)
     - 23.7 ps, 215.9 ps
   * - Router violations, DRC markers beyond the stock ones
     - 0, 0
   * - Placed cells, synthesized cells
     - 57,781, 49,233
   * - Utilization as placed and routed
     - 53.0%
   * - Bench figures
     - window_cycles 522, latency 277, lanes 2

Not judged by this run: antennas (the kit has no antenna rules), levels,
faults and rebuilt views (none configured), record (written by this run).
