Sign-off after the reset-valid change
=====================================

After the freeze one RTL change was made (design review, DR-15): the stream
and AXI4-Lite response valids clear at the first reset edge. ``make signoff
SIGNOFF_ARGS=--record`` was run on it twice from the same layout inputs.

The first run, at commit 0480c70, gave SIGNOFF PASS, but the project's scan
shift check stopped before simulating:

::

    scan-shift: FAIL: chain 13: scan_out[13] comes from scan_out_driver_13, not the last flop u_out_funnel.u_skid_buffer.out_data[15]$_DFFE_PP_

Placement had buffered ``scan_out[13]`` with a ``CKINVDCx20`` cell, and the
check traced only BUF, INV and HB cells back from a scan port. It now follows
CKINVDC as an inverter, as the floorplan check already did, and all 16
chains pass; the broken-chain test still fails as it must.

The second run, at commit d4d477a, gave SIGNOFF PASS and every own check
passed. Its figures equal the first run's, since the layout inputs did not
change.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS rle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +67.3
     - +317.4
     - +415.8
   * - Setup slack, shift (ps)
     - +6,596.4
     - +6,703.1
     - +6,747.8
   * - Hold slack, func and shift (ps)
     - +22.8
     - +14.2
     - +8.6

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (bb863db)
     - After DR-15 (d4d477a)
   * - Synthesized cells
     - 49,233
     - 49,321
   * - Placed standard cells
     - 58,198
     - 57,419
   * - Cell area
     - 8,986.2 um2
     - 8,920.9 um2
   * - Worst setup, hold slack
     - +73.5, +8.6 ps
     - +67.3, +8.6 ps
   * - Clock skew, latency at SS
     - 24.6, 216.1 ps
     - 21.1, 220.4 ps
   * - Static drop (worst rail)
     - 1.24%
     - 1.24%
   * - Power at the workload
     - 57.3 mW
     - 57.3 mW
   * - Wire length
     - 444,628 um
     - 440,655 um
   * - DRC markers beyond stock, router violations
     - 0, 0
     - 0, 0

Not judged: antennas (the kit has no antenna rules), frozen (no ECO),
rebuilt views, levels and faults (none configured); record was written by
the run.
