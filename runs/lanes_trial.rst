Choice of LANES
===============

The first synthesis of the full design on the approved list was made at both
supported lane counts, from the same RTL, and each netlist was taken through
floorplan, scan insertion and placement with the project's flow at four
threads. The flow derives the outline from 50% starting utilization, so each
count got its own die.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized instances
     - Flops
     - Clock gates
     - Synthesized area (um2, with macros)
     - Placed instances
     - Die (um)
     - Placed setup WNS at SS
   * - 4
     - 56,204
     - 11,896
     - 1,388
     - 11,566.7
     - 62,670 to 63,091
     - 207.0 x 129.6
     - +69 to +78 ps
   * - 2
     - 49,316
     - 10,802
     - 1,246
     - 10,558.3
     - 55,330
     - 196.0 x 122.6
     - +59 ps

The placed count at two lanes lies 5,330 instances from the plan's 50,000, and
at four lanes at least 12,670, so ``LANES`` is set to 2. The front end takes four values
a beat at either setting, which is why halving the read side saves only about
7,000 cells: the fill analyzer, splitter and run queue stay as they are.

At two lanes the bench's workload run measured 522 cycles a full window
(limit 544) and a worst latency of 277 cycles (cap 280), from sign-off's bench
check on the RTL with ``LANES = 2``. At four lanes the same runs gave 266
(limit 288) and 149 (cap 152).

Not measured: power was not compared between the two settings.
