Sign-off of the frozen RTL
==========================

``make signoff SIGNOFF_ARGS=--record`` at commit bb863db (frozen RTL and
outline, eight threads) rebuilt the layout from the floorplan on, ran the
whole sign-off and then every own check. It took 15 minutes 55 seconds.

::

    PASS  slack        36 of 36 items passed, 197 s
    PASS  drc          3 of 3 items passed, 768 s
    PASS  ir           2 of 2 items passed, 738 s
    PASS  mutants      2 of 2 items passed, 832 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks PASS

The two runs before it each failed one check, and the fixes between them
changed only the power grid of the gap-list macros (record *First full
sign-off*):

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Verdict
     - Failed item
     - Cause and fix
   * - df73aec
     - FAIL
     - drop/VSS 2.20% (limit 2%)
     - thin M5 straps on the gap-list macros; own grid with M6 straps
   * - 2499163
     - FAIL
     - V6.S.1-2-3, 16 markers
     - a core M7 strap split by the new grid's edge; grid halo of 0.6 um
   * - bb863db
     - PASS
     -
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +73.5
     - +297.5
     - +371.7
   * - Setup slack, shift (ps)
     - +6,584.3
     - +6,697.7
     - +6,760.3
   * - Hold slack, func and shift (ps)
     - +27.7
     - +17.7
     - +8.6
   * - Mean register arrival, clk / clk_lite (ps)
     - 214.2 / 213.7
     -
     - 125.7 / 119.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock skew at the registers, latency (sign-off)
     - 24.6 ps, 216.1 ps
   * - Clock slew at register pins, typical
     - 30.3 ps (limit 60)
   * - Port skew
     - 10.7 ps
   * - Static drop, VSS / VDD
     - 1.24% / 1.12% (limit 2%)
   * - Power at the workload
     - 57.3 mW (45.2 mW of it in the macros)
   * - Router violations, DRC markers beyond the stock ones
     - 0, 0
   * - Synthesized cells, placed cells
     - 49,233, 58,198
   * - Cell area, utilization of the core
     - 8,986.2 um2, 53.2%
   * - SLVT share of the final netlist
     - 0%
   * - Wire length
     - 444,628 um

The mean arrivals come from the project's clock report of the final layout;
the other figures from sign-off's report of this run. Paths to and from the
memory macros rest on their typical views, derated by 10%, and are
estimates.

Not judged: antennas (the kit has no antenna rules), frozen (no ECO yet),
rebuilt views, levels and faults (none configured); record was written by
this run.
