Closure on the frozen outline
=============================

The locked limits gained a goal on the die area, 24,021 to 24,022 um2, which
is the outline fixed at RTL freeze (195.966 x 122.580 um). The bench now
checks the exact ready and response edges after each reset. Run closure,
at commit b1b6798, is ``make signoff SIGNOFF_ARGS=--record`` on these.

The layout was built from an empty build folder, from a clean checkout, in
a first call that also asked for the release bars. The sign-off command
refused that call before judging anything::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The closure run then ran the sign-off and the own checks on that layout,
with nothing rebuilt::

    PASS  lock         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS rle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks PASS

The die area reads 24,021.5 um2 and meets both bounds of the goal. The
record it wrote equals the committed ``runs/signoff.csv``, because every
figure equals that of run final-signoff: the RTL, constraints and layout
scripts are those of that run, and only the bench, the views and the own
checks changed. The own checks now include the views check and the margin
report (run record *Timing margin by class of path*), each with its
bad-input test.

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

Not changed by this run, and still open as limits rather than misses: the
hold margin at FF on scan links, latency 277 of 280 cycles, and one
unreachable mutant.
